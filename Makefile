# totana_psx build

FLOW_DIR := build/flow
THREADS := 4

# The kit's ASAP7 platform folder, for every script and tool
ASAP7_PLATFORM ?= /opt/orfs/flow/platforms/asap7
export ASAP7_PLATFORM

# Run-time copies of the kit's sequential views, in which a clock gate with its test enable held
# high still passes the clock (scripts/gate_liberty). Every timing run of the layout reads them,
# and the list holds their hashes, so that a stage reruns only when their content changes.
GATE_LIB_DIR := build/lib
GATE_LIBS := $(GATE_LIB_DIR)/views.sha256
export GATE_LIB_DIR

$(GATE_LIBS): scripts/gate_liberty
	python3 scripts/gate_liberty --out $(GATE_LIB_DIR)
	cd $(GATE_LIB_DIR) && sha256sum *.lib > views.sha256

# RTL: design.json's file list where there is one, else every file in rtl/. The SRAM models
# in macros/ are for simulation only; synthesis takes the macros from their Liberty views.
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
RTL_FILES := $(filter-out macros/%,$(RTL_FILES))

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/grades.sdc
STANDARD_CONSTRAINTS := constraints/standard/func.sdc constraints/standard/shift.sdc
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail

# Clock tree, routing and hand-off
# The long stages run pinned to ROUTE_CPUS with ROUTE_THREADS threads. final.tcl reads the last
# routed database that settings.tcl names.
ROUTE_DIR := build/route
ROUTE_THREADS ?= 8
ROUTE_CPUS ?= 0-$(shell expr $(ROUTE_THREADS) - 1)
ROUTE_STAGES := 1_cts 2_global_route 3_detail_route 4_eco
FINAL_SOURCE ?= $(shell sed -n 's/^set final_source //p' flow/settings.tcl)

# The metal-only change (4_eco) starts from release 1.6's routed database, which start.mk
# rebuilds, and keeps its scan chains. The spare gates that it takes are listed beside it.
ECO_START = $(START_ROUTE)/final.odb
export ECO_START
LAYOUT_SCAN_CHAINS = $(if $(filter 4_eco,$(FINAL_SOURCE)),$(START_SRC)/build/flow/scan_chains.txt,$(FLOW_DIR)/scan_chains.txt)
SPARES_TAKEN = $(if $(filter 4_eco,$(FINAL_SOURCE)),$(ROUTE_DIR)/eco_spares.txt)
HANDOFF_DIR := build/handoff
HANDOFF_RAW := $(HANDOFF_DIR)/raw
HANDOFF_MODES := func shift
CORNERS := slow fast
PROJECT_CHECKS := gray_buses clock_tree slvt_share gate_enables
# At the standard grade the same layout is timed again; its Vt share is the same.
STANDARD_CHECKS := gray_buses clock_tree gate_enables
STANDARD_OUT := build/signoff-standard

.PHONY: all synth place ci-flow route signoff handoff project-checks check-floorplan count-cells clean-flow FORCE
all: place

synth: $(FLOW_DIR)/synth/totana_psx.v
place: $(FLOW_DIR)/reports/summary.txt $(FLOW_DIR)/placed.png
ci-flow: $(FLOW_DIR)/checks/shift.txt $(FLOW_DIR)/checks/pin_order.txt check-floorplan $(FLOW_DIR)/equivalence/passed
route: $(ROUTE_DIR)/final.gds $(ROUTE_DIR)/routed.png $(ROUTE_DIR)/spares.txt $(ROUTE_DIR)/marked.png

# Sign-off: the whole layout from this checkout, release 1.4 rebuilt from its commit as the start
# that the sign-off holds this layout to, the sign-off command at the fast grade, then the
# project's own checks of what the command does not measure, the scan and reset simulations of
# the final netlist, and the standard grade's partial run on the same layout. Every part runs,
# and any failure fails the target. SIGNOFF_FLAGS passes --record or --release to the fast
# grade's run.
SIGNOFF_FLAGS ?=
signoff: route start
	@status=0; \
	signoff run signoff/totana_psx.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ROUTE_DIR)/final.v SCAN_CHAINS=$(LAYOUT_SCAN_CHAINS) || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(ROUTE_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory signoff-standard || status=1; \
	exit $$status

# The standard grade on the same layout: the design, bench and timing checks of the sign-off, and
# the project's clock, crossing and gate enable checks, at the standard grade's constraints
.PHONY: signoff-standard project-checks-standard
signoff-standard: route
	@status=0; \
	signoff run signoff/standard_grade.toml --only design,bench,timing --out $(STANDARD_OUT) || status=1; \
	$(MAKE) --no-print-directory project-checks-standard || status=1; \
	exit $$status

project-checks-standard: $(GATE_LIBS) $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef $(ROUTE_DIR)/final.def $(STANDARD_CONSTRAINTS)
	@mkdir -p $(ROUTE_DIR)/checks/standard
	@status=0; for check in $(STANDARD_CHECKS); do \
	    CONSTRAINTS_DIR=constraints/standard python3 scripts/$$check --dir $(ROUTE_DIR) \
	        > $(ROUTE_DIR)/checks/standard/$$check.txt 2>&1 || status=1; \
	    cat $(ROUTE_DIR)/checks/standard/$$check.txt; \
	done; exit $$status

project-checks: $(GATE_LIBS) $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef $(ROUTE_DIR)/final.def
	@mkdir -p $(ROUTE_DIR)/checks
	@status=0; for check in $(PROJECT_CHECKS); do \
	    python3 scripts/$$check --dir $(ROUTE_DIR) > $(ROUTE_DIR)/checks/$$check.txt 2>&1 || status=1; \
	    cat $(ROUTE_DIR)/checks/$$check.txt; \
	done; exit $$status

handoff: $(addprefix $(HANDOFF_DIR)/totana_psx,.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc $(HANDOFF_DIR)/constraints/standard/$(mode).sdc) \
         $(HANDOFF_DIR)/pin_order.txt

# Stamps
# A stamp lists the hashes of a step's inputs and is rewritten only when one of them changes,
# so a step reruns on new content and not on a new date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/stamps/synth: tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/1_floorplan: flow/floorplan.tcl flow/settings.tcl $(FLOW_DIR)/synth/totana_psx.v $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/2_pdn: flow/pdn.tcl flow/settings.tcl $(FLOW_DIR)/1_floorplan.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/3_scan_swap: flow/scan_swap.tcl flow/settings.tcl $(FLOW_DIR)/2_pdn.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/4_place_global: flow/place_global.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/3_scan_swap.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/5_scan_stitch: flow/scan_stitch.tcl flow/gate_clones.tcl flow/settings.tcl $(FLOW_DIR)/4_place_global.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/6_place_detail: flow/place_detail.tcl flow/gate_clones.tcl flow/spares.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/5_scan_stitch.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/report: flow/report.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/6_place_detail.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/check_func: flow/check.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/5_scan_stitch.odb $(GATE_LIBS) FORCE
	$(stamp)
$(FLOW_DIR)/stamps/check_shift: $(FLOW_DIR)/stamps/check_func $(FLOW_DIR)/checks/func.txt FORCE
	$(stamp)
$(FLOW_DIR)/stamps/equivalence: $(RTL_FILES) $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/picture: flow/picture.tcl $(FLOW_DIR)/6_place_detail.def FORCE
	$(stamp)

$(ROUTE_DIR)/stamps/1_cts: flow/cts.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/6_place_detail.odb $(GATE_LIBS) FORCE
	$(stamp)
$(ROUTE_DIR)/stamps/2_global_route: flow/global_route.tcl flow/settings.tcl $(CONSTRAINTS) $(ROUTE_DIR)/1_cts.odb $(GATE_LIBS) FORCE
	$(stamp)
$(ROUTE_DIR)/stamps/3_detail_route: flow/detail_route.tcl flow/settings.tcl $(CONSTRAINTS) $(ROUTE_DIR)/2_global_route.odb $(GATE_LIBS) FORCE
	$(stamp)
$(ROUTE_DIR)/stamps/final: flow/final.tcl flow/settings.tcl $(CONSTRAINTS) $(ROUTE_DIR)/$(FINAL_SOURCE).odb $(GATE_LIBS) FORCE
	$(stamp)
$(ROUTE_DIR)/stamps/gds: flow/gds.py $(ROUTE_DIR)/final.def FORCE
	$(stamp)
$(ROUTE_DIR)/stamps/picture: flow/picture.tcl $(ROUTE_DIR)/final.def FORCE
	$(stamp)
$(HANDOFF_DIR)/stamps/constraints: flow/handoff_sdc.tcl flow/settings.tcl $(GATE_LIBS) $(CONSTRAINTS) $(STANDARD_CONSTRAINTS) $(ROUTE_DIR)/final.odb \
        $(ROUTE_DIR)/final.spef FORCE
	$(stamp)
$(HANDOFF_DIR)/stamps/abstract: flow/abstract.tcl flow/settings.tcl $(GATE_LIBS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RAW)/model_$(mode).sdc) \
        $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef FORCE
	$(stamp)

$(FLOW_DIR)/5_scan_stitch.v $(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_scan_stitch.odb
$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef $(ROUTE_DIR)/final.sdc: $(ROUTE_DIR)/final.odb
$(FLOW_DIR)/6_place_detail.def: $(FLOW_DIR)/6_place_detail.odb

# Pin order
# floorplan.tcl writes the order it placed; the committed copy for the integrator must match.
$(FLOW_DIR)/pin_order.txt: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/checks/pin_order.txt: $(FLOW_DIR)/pin_order.txt constraints/pin_order.txt
	@mkdir -p $(dir $@)
	@cmp -s $^ || { echo "constraints/pin_order.txt differs from $<, which floorplan.tcl wrote" >&2; exit 1; }
	@echo "pin order: $$(grep -vc '^#' $<) ports as committed" > $@

# Picture of the placed layout
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/stamps/picture
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/6_place_detail.def PNG=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# GDS and picture of the routed layout
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/stamps/gds
	python3 flow/gds.py --def $(ROUTE_DIR)/final.def --out $@ > $(ROUTE_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(ROUTE_DIR)/logs/gds.log; exit 1; }

$(ROUTE_DIR)/routed.png: $(ROUTE_DIR)/stamps/picture
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTE_DIR)/final.def PNG=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(ROUTE_DIR)/logs/picture.log 2>&1

# Spare cells and the marked picture
# The list of spares comes from the routed DEF and is also committed as views/spare_cells.txt.
# The picture marks the clock gates and the spares on the routed die, and the spare gates that
# the metal-only change took.
$(ROUTE_DIR)/spares.txt: scripts/spare_list $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v $(SPARES_TAKEN)
	python3 scripts/spare_list --def $(ROUTE_DIR)/final.def --netlist $(ROUTE_DIR)/final.v \
	    $(addprefix --taken ,$(SPARES_TAKEN)) --out $@

# The tie cells that hold the spares' inputs are counted and marked apart from the spares.
$(ROUTE_DIR)/marked.png: flow/marks_picture.tcl scripts/layout_marks $(ROUTE_DIR)/final.def $(ROUTE_DIR)/spares.txt $(SPARES_TAKEN)
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTE_DIR)/final.def PNG=$(ROUTE_DIR)/die.png \
	    openroad -exit -no_init -threads $(THREADS) flow/marks_picture.tcl > $(ROUTE_DIR)/logs/marks_picture.log 2>&1
	awk '!/^#/ && $$2 !~ /^TIE/' $(ROUTE_DIR)/spares.txt > $(ROUTE_DIR)/spare_cells.txt
	awk '!/^#/ && $$2 ~ /^TIE/' $(ROUTE_DIR)/spares.txt > $(ROUTE_DIR)/spare_ties.txt
	python3 scripts/layout_marks --def $(ROUTE_DIR)/final.def --picture $(ROUTE_DIR)/die.png --out $@ \
	    --master-group 'clock gates=blue=ICGx*' --group 'spares=red=$(ROUTE_DIR)/spare_cells.txt' \
	    --group 'spare ties=orange=$(ROUTE_DIR)/spare_ties.txt' \
	    $(if $(SPARES_TAKEN),--group 'metal change=green=$(SPARES_TAKEN)')

# Hand-off views
# The constraints are read on the routed layout and written out with the port budgets resolved,
# one file a mode, so that they need nothing but the netlist and the libraries. The timing models
# come from those files without the input drivers, one session a corner and mode, and each
# corner's model takes the scan ports' arcs from shift mode and the rest from functional mode.
# Supply pins are the straps on SUPPLY_LAYER, which the abstract leaves open over the block.
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?= 0-$(shell expr $(HANDOFF_THREADS) - 1)
SHIFT_PORTS := scan_in scan_out
SUPPLY_LAYER := M9
VIEWS_DIR := views

.PHONY: handoff-checks handoff-views
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RAW)/resolved_$(mode).sdc $(HANDOFF_RAW)/model_$(mode).sdc \
              $(HANDOFF_RAW)/resolved_standard_$(mode).sdc \
              $(foreach corner,$(CORNERS),$(HANDOFF_RAW)/totana_psx_$(corner)_$(mode).lib))

$(HANDOFF_DIR)/constraints/%.sdc $(HANDOFF_RAW)/model_%.sdc: $(HANDOFF_RAW)/resolved_%.sdc flow/handoff.py
	python3 flow/handoff.py sdc --mode $* $< $(HANDOFF_DIR)/constraints/$*.sdc $(HANDOFF_RAW)/model_$*.sdc

# The standard grade's constraints on the same layout; its timing models are not made.
$(HANDOFF_DIR)/constraints/standard/%.sdc: $(HANDOFF_RAW)/resolved_standard_%.sdc flow/handoff.py
	@mkdir -p $(dir $@)
	python3 flow/handoff.py sdc --mode $* $< $@ $(HANDOFF_RAW)/model_standard_$*.sdc

$(HANDOFF_DIR)/totana_psx_%.lib: $(HANDOFF_RAW)/totana_psx_%_func.lib $(HANDOFF_RAW)/totana_psx_%_shift.lib flow/handoff.py
	python3 flow/handoff.py liberty --corner $(if $(filter slow,$*),SS,FF) $(addprefix --shift-port ,$(SHIFT_PORTS)) \
	    $(word 1,$^) $(word 2,$^) $@

$(HANDOFF_DIR)/totana_psx.lef: $(HANDOFF_RAW)/totana_psx.lef flow/handoff.py
	python3 flow/handoff.py lef --open $(SUPPLY_LAYER) $< $@

$(HANDOFF_DIR)/totana_psx.gds: $(ROUTE_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/totana_psx.v: $(ROUTE_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/pin_order.txt: $(FLOW_DIR)/pin_order.txt
	@mkdir -p $(dir $@)
	cp $< $@
$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/totana_psx_$(corner).spef): $(ROUTE_DIR)/final.spef
	@mkdir -p $(dir $@)
	cp $< $@

# The committed LEF and models in views/ are copies of the built ones, which sign-off compares
# with each rebuild ([[rebuilt]]). handoff-views renews them.
handoff-views: $(HANDOFF_DIR)/totana_psx.lef $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/totana_psx_$(corner).lib) \
        $(ROUTE_DIR)/spares.txt
	@mkdir -p $(VIEWS_DIR)
	cp $(filter-out %/spares.txt,$^) $(VIEWS_DIR)/
	cp $(ROUTE_DIR)/spares.txt $(VIEWS_DIR)/spare_cells.txt

# Sign-off holds the committed views to the ones built from its layout.
signoff: handoff

# Checks of the views alone, after make handoff: the constraints read cleanly, the abstract has
# its pins and obstructions where they belong, and the models agree with the block's own timing.
# Every check runs, and its report goes to build/handoff/checks.
PIN_LAYERS := north=M5 south=M5 west=M4 east=M4
OBSTRUCTED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
handoff_check = start=$$(date +%s); \
    taskset -c $(HANDOFF_CPUS) python3 $(2) > $(HANDOFF_DIR)/checks/$(1).txt 2>&1 || status=1; \
    cat $(HANDOFF_DIR)/checks/$(1).txt; echo "$(1): $$(( $$(date +%s) - start )) s";

handoff-checks: handoff $(GATE_LIBS)
	@mkdir -p $(HANDOFF_DIR)/checks
	@status=0; \
	$(call handoff_check,handoff_sdc,scripts/check_handoff_sdc --dir $(HANDOFF_DIR)) \
	$(call handoff_check,abstract,scripts/check_abstract --lef $(HANDOFF_DIR)/totana_psx.lef \
	    --pin-order constraints/pin_order.txt --pin-layers $(PIN_LAYERS) --obstructed $(OBSTRUCTED_LAYERS) \
	    --supply-layer $(SUPPLY_LAYER)) \
	$(call handoff_check,models,scripts/check_models --dir $(HANDOFF_DIR) --route $(ROUTE_DIR)) \
	exit $$status

# Floorplan and scan targets, on the stitched design after global placement
check-floorplan: $(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/synth/totana_psx.v
	@python3 scripts/check_floorplan --def $(FLOW_DIR)/5_scan_stitch.def --synth $(FLOW_DIR)/synth/totana_psx.v \
	    --settings flow/settings.tcl > $(FLOW_DIR)/logs/check_floorplan.log \
	    || { grep -v '^ok' $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/check_floorplan.log

count-cells: $(FLOW_DIR)/5_scan_stitch.v
	python3 scripts/count_cells $(FLOW_DIR)/5_scan_stitch.v

clean-flow:
	rm -rf $(FLOW_DIR)

# Census of a faster grade
# The routed database timed at each grade's clocks in both modes and at both corners, one corner
# a session, and the logic between each port and its first or last register.
CENSUS_DIR := build/census
CENSUS_GRADES := standard fast
CENSUS_SESSIONS := $(foreach grade,$(CENSUS_GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,$(grade)_$(mode)_$(corner))))

.PHONY: census
census: $(CENSUS_DIR)/census.txt $(CENSUS_DIR)/port_depth.txt
	@cat $(CENSUS_DIR)/census.txt $(CENSUS_DIR)/port_depth.txt

# CENSUS_STAGE=1_cts or 2_global_route takes that stage's database on estimated wires, for judging
# a layout before detailed routing.
CENSUS_STAGE ?= final
export CENSUS_STAGE
CENSUS_INPUTS := $(if $(filter final,$(CENSUS_STAGE)),$(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef,$(ROUTE_DIR)/$(CENSUS_STAGE).odb)
$(CENSUS_DIR)/stamps/census: flow/grade_census.tcl flow/port_depth.tcl flow/settings.tcl $(CONSTRAINTS) $(STANDARD_CONSTRAINTS) \
        $(CENSUS_INPUTS) $(GATE_LIBS) FORCE
	$(stamp)

$(CENSUS_DIR)/census.txt: scripts/grade_census $(foreach session,$(CENSUS_SESSIONS),$(CENSUS_DIR)/$(session)_groups.txt)
	python3 scripts/grade_census --dir $(CENSUS_DIR) --grade fast --stage $(CENSUS_STAGE) > $@.new
	python3 scripts/grade_census --dir $(CENSUS_DIR) --grade standard --stage $(CENSUS_STAGE) >> $@.new
	mv $@.new $@

include tools/tools.mk
include start.mk

# The metal-only change, after start.mk, which names its start
$(ROUTE_DIR)/stamps/4_eco: flow/eco.tcl flow/settings.tcl $(CONSTRAINTS) $(ECO_START) $(GATE_LIBS) FORCE
	$(stamp)
$(ROUTE_DIR)/eco_spares.txt: $(ROUTE_DIR)/4_eco.odb
include verify.mk

# ---------------------------------------------------------------------------------------------
# Scan shift and reset checks
# Both run in the four-state simulator. NETLIST defaults to the stitched netlist of the flow, and
# the scan shift takes each chain's clock, length and flops from SCAN_CHAINS. Inputs that the flow
# makes are brought up to date first.

DFT_DIR := build/dft
NETLIST ?= $(FLOW_DIR)/5_scan_stitch.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SRAM_MODELS := macros/fakeram7_128x64.v macros/fakeram_256x64.v macros/fakeregfile_64x64.v

.PHONY: scan-shift xcheck

$(DFT_DIR)/asap7_cells.v: scripts/cell_models
	python3 scripts/cell_models $@

scan-shift: $(DFT_DIR)/asap7_cells.v $(filter $(FLOW_DIR)/%,$(NETLIST) $(SCAN_CHAINS))
	@python3 scripts/scan_shift --netlist $(NETLIST) --chains $(SCAN_CHAINS) --cells $(DFT_DIR)/asap7_cells.v \
	    --macros $(SRAM_MODELS) --bench tb/scan_shift_tb.sv --work $(DFT_DIR)/scan_shift \
	    --simulator "$(call check_sim,scan_shift_tb,$(DFT_DIR)/scan_shift)"

xcheck: $(DFT_DIR)/asap7_cells.v $(filter $(FLOW_DIR)/%,$(NETLIST))
	@python3 scripts/xcheck_reset --rtl $(RTL_FILES) --netlist $(NETLIST) --cells $(DFT_DIR)/asap7_cells.v \
	    --macros $(SRAM_MODELS) --bench tb/xcheck_reset_tb.sv --work $(DFT_DIR)/xcheck \
	    --simulator "$(call check_sim,xcheck_reset_tb)"
