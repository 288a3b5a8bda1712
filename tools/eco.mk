# Sessions of the metal change in eco/, outside the build; they run with eco/eco.mk at commit 9a9ca88

# Metal-only change sessions
# One laypnr session for the survey and one for the estimate at each corner, pinned to HANDOFF_CPUS.
define eco_logged
	@mkdir -p $(ECO_DIR)/survey
	@echo "$(1): log in $(ECO_DIR)/survey/$(1).log"
	@FLOW_DIR=$(FLOW_DIR) ROUTE_DIR=$(ROUTE_DIR) THREADS=$(HANDOFF_THREADS) $(3) \
	    taskset -c $(HANDOFF_CPUS) $(LAYOUT) -exit $(2) > $(ECO_DIR)/survey/$(1).log 2>&1 \
	    || { tail -25 $(ECO_DIR)/survey/$(1).log; exit 1; }
endef

$(ECO_DIR)/survey/slow.txt $(ECO_DIR)/survey/fast.txt: $(ECO_DIR)/survey/%.txt: $(ECO_DIR)/stamps/estimate
	$(call eco_logged,survey_$*,flow/eco_survey.tcl,CORNER=$* SURVEY_OUT=$@)

$(ECO_DIR)/survey/estimate_slow.txt $(ECO_DIR)/survey/estimate_fast.txt: $(ECO_DIR)/survey/estimate_%.txt: $(ECO_DIR)/stamps/estimate
	$(call eco_logged,estimate_$*,flow/eco_idle_level.tcl,CORNER=$* ECO_OUT=$@)
