# Tool commands and the rules that run them; the Makefile includes this file.
# gatesyn synthesizes, laypnr runs the layout stages in flow/, eqcheck proves the netlist.

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# The tool commands, for the landing checks
.PHONY: print-tools
print-tools:
	@echo $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR)

ASAP7_LIB := $(ASAP7_PLATFORM)/lib/NLDM
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))
MACRO_LIBS := $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_64x64,$(ASAP7_LIB)/$(macro).lib)

# Runs a command with its output in a log, and shows the log's end if it fails.
define logged
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): log in $(FLOW_DIR)/logs/$(1).log"
	@$(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -25 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# Synthesis
# --sdc-dir lets the constraints source /opt/signoff/sdc.tcl for the port budgets.
$(FLOW_DIR)/synth/totana_psx.v: $(FLOW_DIR)/stamps/synth
	@rm -rf $(FLOW_DIR)/synth/stages $(FLOW_DIR)/synth/hints
	$(call logged,synth,$(SYNTHESIS) tools/synth.tcl $(FLOW_DIR)/synth constraints/func.sdc $(RTL_FILES))

# Layout stages
# Each stage reads the database of the one before and writes its own.
$(addprefix $(FLOW_DIR)/,$(addsuffix .odb,$(STAGES))): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/stamps/%
	$(call logged,$*,FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(FLOW_DIR)/synth/totana_psx.v THREADS=$(THREADS) \
	    $(LAYOUT) -exit flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl)

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/stamps/report
	$(call logged,report,FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -exit flow/report.tcl)

# Checks after global placement
# Under --no-guess a constraint whose query matches nothing stops the run. The count of
# unconstrained endpoints is allowed through here, as flow/check.tcl judges it over both modes,
# and laypnr/check.tcl turns laypnr's own end-of-run checks off.
$(FLOW_DIR)/stamps/check_func: tools/laypnr/check.tcl

$(FLOW_DIR)/checks/func.txt: $(FLOW_DIR)/stamps/check_func
	$(call logged,check_func,FLOW_DIR=$(FLOW_DIR) CHECK_MODE=func \
	    $(LAYOUT) --no-guess --allow STA-9764 -exit tools/laypnr/check.tcl)

$(FLOW_DIR)/checks/shift.txt: $(FLOW_DIR)/stamps/check_shift
	$(call logged,check_shift,FLOW_DIR=$(FLOW_DIR) CHECK_MODE=shift \
	    $(LAYOUT) --no-guess --allow STA-9764 -exit tools/laypnr/check.tcl)

# Equivalence
# The reference and the netlist lose scan_out, and scan_en is held at 0. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
$(FLOW_DIR)/stamps/equivalence: tools/eqcheck/job.yaml.in

$(FLOW_DIR)/equivalence/passed: $(FLOW_DIR)/stamps/equivalence $(FLOW_DIR)/5_scan_stitch.v
	@rm -rf $(FLOW_DIR)/equivalence && mkdir -p $(FLOW_DIR)/equivalence/in
	$(call logged,reference,$(SYNTHESIS) ref --top totana_psx $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(FLOW_DIR)/equivalence/in/ref.findings -o $(FLOW_DIR)/equivalence/in/ref.v $(RTL_FILES))
	cp -r $(FLOW_DIR)/synth/hints $(FLOW_DIR)/equivalence/in/hints
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	    $(FLOW_DIR)/5_scan_stitch.v > $(FLOW_DIR)/equivalence/in/net.v
	@grep -q '^ wire \[15:0\] scan_out;$$' $(FLOW_DIR)/equivalence/in/net.v || { echo "eqcheck: scan_out not taken off the netlist" >&2; exit 1; }
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLOW_DIR)/equivalence/in/ref.findings && golden_x=dont_care; \
	    sed -e "s#@LIBERTY@#$(subst $(space),$(comma)$(space),$(strip $(CELL_LIBS) $(MACRO_LIBS)))#" -e "s#@GOLDEN_X@#$$golden_x#" \
	    tools/eqcheck/job.yaml.in > $(FLOW_DIR)/equivalence/job.yaml
	$(call logged,eqcheck,(cd $$(realpath $(FLOW_DIR)/equivalence) && $(EQUIVALENCE) --config job.yaml))
	@tail -1 $(FLOW_DIR)/logs/eqcheck.log | cut -c1-200
	@touch $@

comma := ,
space := $() $()

# Unit testbenches in the four-state simulator
unit_sim = $(SIMULATOR) sim $(1) --top $(2) $(foreach p,$(3),-G $(p)) --timescale 1ns/1ps $(4)

# Clock tree, routing and the final database
# Each stage reads the database of the one before and writes its own, pinned to ROUTE_CPUS. The
# log ends with the stage's wall time.
define route_logged
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "$(1): log in $(ROUTE_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) ROUTE_DIR=$(ROUTE_DIR) THREADS=$(ROUTE_THREADS) $(3) taskset -c $(ROUTE_CPUS) \
	    $(LAYOUT) -exit $(2) > $(ROUTE_DIR)/logs/$(1).log 2>&1 || { tail -25 $(ROUTE_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ROUTE_DIR)/logs/$(1).log
endef

$(addprefix $(ROUTE_DIR)/,$(addsuffix .odb,$(ROUTE_STAGES))): $(ROUTE_DIR)/%.odb: $(ROUTE_DIR)/stamps/%
	$(call route_logged,$*,flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl)

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/stamps/final
	$(call route_logged,final,flow/final.tcl,FINAL_SOURCE=$(FINAL_SOURCE))

# Hand-off views
# One laypnr session for each mode's constraints, and one for each corner and mode's model, each
# pinned to HANDOFF_CPUS. The models run through tools/laypnr/abstract.tcl, and the log of every
# session ends with its wall time.
define handoff_logged
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "$(1): log in $(HANDOFF_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) ROUTE_DIR=$(ROUTE_DIR) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) $(3) \
	    taskset -c $(HANDOFF_CPUS) $(LAYOUT) -exit $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	    || { tail -25 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/logs/$(1).log
endef

$(HANDOFF_RAW)/resolved_%.sdc: $(HANDOFF_DIR)/stamps/constraints
	$(call handoff_logged,constraints_$*,flow/handoff_sdc.tcl,MODE=$*)

$(HANDOFF_DIR)/stamps/abstract: tools/laypnr/abstract.tcl

$(HANDOFF_RAW)/totana_psx_%.lib: $(HANDOFF_DIR)/stamps/abstract
	$(call handoff_logged,model_$*,tools/laypnr/abstract.tcl,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)))

$(HANDOFF_RAW)/totana_psx.lef: $(HANDOFF_RAW)/totana_psx_slow_func.lib

# Scan shift and reset checks
# Specify blocks are off, so the netlist runs on the functions of the kit's cells.
check_sim = $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(1)$(if $(2), +incdir+$(2))

# Census sessions
# One laypnr session for each grade, mode and corner (named grade_mode_corner), and one for the
# port depths, each pinned to HANDOFF_CPUS.
define census_logged
	@mkdir -p $(CENSUS_DIR)/logs
	@echo "$(1): log in $(CENSUS_DIR)/logs/$(1).log"
	@FLOW_DIR=$(FLOW_DIR) ROUTE_DIR=$(ROUTE_DIR) CENSUS_DIR=$(CENSUS_DIR) THREADS=$(HANDOFF_THREADS) $(3) \
	    taskset -c $(HANDOFF_CPUS) $(LAYOUT) -exit $(2) > $(CENSUS_DIR)/logs/$(1).log 2>&1 \
	    || { tail -25 $(CENSUS_DIR)/logs/$(1).log; exit 1; }
endef

$(CENSUS_DIR)/%_groups.txt: $(CENSUS_DIR)/stamps/census
	$(call census_logged,$*,flow/grade_census.tcl,GRADE=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)))

$(CENSUS_DIR)/port_depth.txt: $(CENSUS_DIR)/stamps/census
	$(call census_logged,port_depth,flow/port_depth.tcl)

# Top-level bench in the four-state simulator
# A fourth argument caps the run's threads, for runs side by side.
bench_sim = $(SIMULATOR) sim $(1) --top $(2) --timescale 1ns/1ps$(if $(4), --threads $(4) --build-threads $(4)) $(3)

