# Metal-only change for the IDLE_LEVEL erratum, on release 1.5's routed database
# Outside the build, whose own metal change is revision 4's (flow/eco.tcl, on release 1.6's
# routed database). These rules run at commit 9a9ca88, where the
# Makefile includes this file and the tools include holds the sessions now in tools/eco.mk.
# Release 1.5's RTL and scripts stay as they are. The RTL change is eco/idle_level.patch, applied
# to a copy in build/eco/rtl. The gate change and its timing on estimated wires come from
# flow/eco_idle_level.tcl, one session a corner, after the survey of flow/eco_survey.tcl.

ECO_DIR := build/eco
ECO_PATCH := eco/idle_level.patch
ECO_RTL := $(ECO_DIR)/rtl
ECO_CORNERS := slow fast

.PHONY: eco-rtl eco-estimate eco-unit eco-seeds eco-picture

eco-rtl: $(ECO_RTL)/patched

$(ECO_DIR)/stamps/rtl: $(ECO_PATCH) $(sort $(wildcard rtl/*.sv)) FORCE
	$(stamp)

$(ECO_RTL)/patched: $(ECO_DIR)/stamps/rtl
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_DIR) -p0 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

# The unit benches on the patched copy, where the idle level entries pass and only the full FIFO
# behind a stopped tx_clk, which the change does not touch, stays a listed miss
ECO_UNIT_MISSES := tx_stop_full

eco-unit: $(ECO_RTL)/patched
	$(MAKE) --no-print-directory unit UNIT_RTL=$(ECO_RTL) UNIT_BUILD=$(ECO_DIR)/unit \
	    UNIT_REVISION=3 UNIT_MISSES="$(ECO_UNIT_MISSES)"

# The top-level bench's seed regression on the patched copy at revision 3
ECO_SEED_JOBS ?= 4

eco-seeds: $(ECO_RTL)/patched
	$(MAKE) --no-print-directory seeds RTL_FILES="$(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))" \
	    SEED_PLUSARGS=+revision=3 SEED_DIR=$(ECO_DIR)/seeds SEED_JOBS=$(ECO_SEED_JOBS)

# Survey and estimate at both corners, on the routed database with its extraction
eco-estimate: $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/survey/$(corner).txt $(ECO_DIR)/survey/estimate_$(corner).txt)
	@grep -h "^through\|^free\|^moved" $(ECO_DIR)/survey/estimate_*.txt

$(ECO_DIR)/stamps/estimate: flow/eco_survey.tcl flow/eco_idle_level.tcl flow/settings.tcl $(CONSTRAINTS) \
        $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef $(GATE_LIBS) FORCE
	$(stamp)

# Picture of the two spare groups and the registers that the change joins
ECO_MARKS := $(ECO_DIR)/marks

eco-picture: $(ECO_DIR)/spares.png

$(ECO_DIR)/spares.png: scripts/layout_marks $(ROUTE_DIR)/final.def $(ROUTE_DIR)/marked.png
	@mkdir -p $(ECO_MARKS)
	awk '$$1 ~ /^spare_g03_2_/ && $$2 !~ /^TIE/ {print $$1}' views/spare_cells.txt > $(ECO_MARKS)/idle_spares.txt
	awk '$$1 ~ /^spare_g04_2_/ && $$2 !~ /^TIE/ {print $$1}' views/spare_cells.txt > $(ECO_MARKS)/id_spares.txt
	sed -n 's/^ *- \(u_ingress\.idle_level_q\\\[[0-5]\\\]\S*\) .*/\1/p' $(ROUTE_DIR)/final.def > $(ECO_MARKS)/idle_registers.txt
	sed -n 's/^ *- \(u_ingress\.\(head_data_q\\\[10[4-7]\\\]\|read_value_q\\\[[01]\\\]\)\S*\) .*/\1/p' \
	    $(ROUTE_DIR)/final.def > $(ECO_MARKS)/id_registers.txt
	python3 scripts/layout_marks --def $(ROUTE_DIR)/final.def --picture $(ROUTE_DIR)/die.png --out $@ \
	    --group 'idle level spares=red=$(ECO_MARKS)/idle_spares.txt' \
	    --group 'IDLE_LEVEL registers=blue=$(ECO_MARKS)/idle_registers.txt' \
	    --group 'ID spares=orange=$(ECO_MARKS)/id_spares.txt' \
	    --group 'register number and read-back bits=green=$(ECO_MARKS)/id_registers.txt'
