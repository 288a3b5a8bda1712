# totana_psx build

FLOW_DIR := build/flow
THREADS := 4

# RTL: design.json's file list where there is one, else every file in rtl/. The SRAM models
# in macros/ are for simulation only; synthesis takes the macros from their Liberty views.
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
RTL_FILES := $(filter-out macros/%,$(RTL_FILES))

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail

.PHONY: all synth place ci-flow signoff check-floorplan count-cells clean-flow FORCE
all: place

synth: $(FLOW_DIR)/synth/totana_psx.v
place: $(FLOW_DIR)/reports/summary.txt $(FLOW_DIR)/placed.png
ci-flow: $(FLOW_DIR)/checks/shift.txt $(FLOW_DIR)/checks/pin_order.txt check-floorplan $(FLOW_DIR)/equivalence/passed

signoff:
	@echo "make signoff: clock tree, routing and the hand-off views are not in the flow yet" >&2
	@exit 1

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
$(FLOW_DIR)/stamps/1_floorplan: flow/floorplan.tcl flow/settings.tcl $(FLOW_DIR)/synth/totana_psx.v FORCE
	$(stamp)
$(FLOW_DIR)/stamps/2_pdn: flow/pdn.tcl flow/settings.tcl $(FLOW_DIR)/1_floorplan.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/3_scan_swap: flow/scan_swap.tcl flow/settings.tcl $(FLOW_DIR)/2_pdn.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/4_place_global: flow/place_global.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/3_scan_swap.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/5_scan_stitch: flow/scan_stitch.tcl flow/settings.tcl $(FLOW_DIR)/4_place_global.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/6_place_detail: flow/place_detail.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/report: flow/report.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/6_place_detail.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/check_func: flow/check.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/check_shift: $(FLOW_DIR)/stamps/check_func $(FLOW_DIR)/checks/func.txt FORCE
	$(stamp)
$(FLOW_DIR)/stamps/equivalence: $(RTL_FILES) $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(stamp)
$(FLOW_DIR)/stamps/picture: flow/picture.tcl $(FLOW_DIR)/6_place_detail.def FORCE
	$(stamp)

$(FLOW_DIR)/5_scan_stitch.v $(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_scan_stitch.odb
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

include tools/tools.mk
include verify.mk
