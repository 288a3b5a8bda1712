# Functional ECO on release 1.1's routed block
# The start is release 1.1 built from its own commit in build/start/src, whose build/ lands in
# build/start/src/build. Its whole flow, from synthesis to the routed DEF, stays runnable there:
# an empty build/start rebuilds it (about 6 minutes on 8 threads), and the routed DEF must then
# hash as flow/start.sha256 says. A copy of that build folder with its stamps, put in place,
# is taken as up to date.

START_COMMIT := 7962f22a678393ddce17da2402eac731b3b1139c
START_DIR := build/start
START_SRC := $(START_DIR)/src
START_FLOW := $(START_SRC)/build/flow
START_ROUTE := $(START_SRC)/build/route

.PHONY: start start-route
start: start-route

# Start sources
$(START_DIR)/stamps/source: FORCE
	@mkdir -p $(dir $@)
	@echo $(START_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_SRC)/commit.txt: $(START_DIR)/stamps/source
	@mkdir -p $(START_SRC)
	git archive $(START_COMMIT) | tar -x -m -C $(START_SRC)
	cp $< $@

# Start layout
# The start tree's own make decides what to redo. Its routed DEF must be release 1.1's.
start-route: $(START_SRC)/commit.txt
	$(MAKE) --no-print-directory -C $(START_SRC) route
	@cd $(START_SRC) && grep -v '^#' $(CURDIR)/flow/start.sha256 | sha256sum --check --strict --quiet \
	    || { echo "start: $(START_ROUTE)/final.def is not release 1.1's routed DEF" >&2; exit 1; }
	@echo "start: $(START_ROUTE)/final.def is release 1.1's"

$(START_ROUTE)/final.odb $(START_ROUTE)/final.def $(START_ROUTE)/final.v $(START_FLOW)/scan_chains.txt \
        $(START_FLOW)/synth/totana_psx.v: start-route

# Patch
# The change from the start's synthesized netlist to that of this checkout's RTL, both from
# tools/synth.tcl: registers kept, added and removed, and the new cones of the endpoints whose
# function changed, cut where the start's routed netlist already carries a net. The proofs
# behind it run in build/eco/proof.
ECO_DIR := build/eco
ECO_PATCH := $(ECO_DIR)/patch.tcl

.PHONY: eco-patch eco
eco-patch: $(ECO_PATCH)
eco: $(ROUTE_DIR)/reports/eco_figures.txt

$(ECO_DIR)/stamps/patch: scripts/eco_patch $(START_FLOW)/synth/totana_psx.v $(START_ROUTE)/final.v \
        $(FLOW_DIR)/synth/totana_psx.v FORCE
	$(stamp)

$(ECO_PATCH): $(ECO_DIR)/stamps/patch
	@echo "eco patch: log in $(ECO_DIR)/patch.log"
	@python3 scripts/eco_patch patch --old $(START_FLOW)/synth/totana_psx.v --new $(FLOW_DIR)/synth/totana_psx.v \
	    --start $(START_ROUTE)/final.v \
	    --lib $(CELL_LIBS) $(MACRO_LIBS) --patch $@.new --work $(ECO_DIR)/proof > $(ECO_DIR)/patch.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(ECO_DIR)/patch.log

# ECO stage
# flow/eco.tcl edits the start's routed database into 4_eco, which settings.tcl names as the
# final source, and writes the scan chains with the new flops in them.
$(ROUTE_DIR)/stamps/4_eco: flow/eco.tcl flow/settings.tcl $(CONSTRAINTS) $(START_ROUTE)/final.odb \
        $(START_FLOW)/scan_chains.txt $(ECO_PATCH) FORCE
	$(stamp)

$(ROUTE_DIR)/scan_chains.txt $(ROUTE_DIR)/reports/eco.txt $(ROUTE_DIR)/reports/eco_removed.txt: $(ROUTE_DIR)/4_eco.odb

FINAL_SCAN_CHAINS := $(if $(filter 4_eco,$(FINAL_SOURCE)),$(ROUTE_DIR)/scan_chains.txt,$(FLOW_DIR)/scan_chains.txt)

# Figures
# Cells added, removed, resized and moved and nets rerouted, from the start's routed DEF and the
# final one, with the worst slacks of final.tcl's timing. A start cell that moved fails it.
$(ROUTE_DIR)/reports/eco_figures.txt: scripts/eco_patch $(START_ROUTE)/final.def $(ROUTE_DIR)/final.def \
        $(ROUTE_DIR)/reports/eco.txt
	python3 scripts/eco_patch figures --start $(START_ROUTE)/final.def --final $(ROUTE_DIR)/final.def \
	    --stage $(ROUTE_DIR)/reports/eco.txt --timing $(ROUTE_DIR)/reports/final_timing.txt \
	    --start-timing $(START_ROUTE)/reports/final_timing.txt --out $@ --added $(ROUTE_DIR)/reports/eco_added.txt

$(ROUTE_DIR)/reports/eco_added.txt: $(ROUTE_DIR)/reports/eco_figures.txt

# Picture of the routed die with the cells that the ECO added marked in red
$(ROUTE_DIR)/eco_marked.png: flow/eco_picture.tcl scripts/eco_marks $(ROUTE_DIR)/final.def $(ROUTE_DIR)/reports/eco_added.txt
	QT_QPA_PLATFORM=offscreen DEF=$(ROUTE_DIR)/final.def PNG=$(ROUTE_DIR)/eco_die.png \
	    openroad -exit -no_init -threads $(THREADS) flow/eco_picture.tcl > $(ROUTE_DIR)/logs/eco_picture.log 2>&1
	python3 scripts/eco_marks --def $(ROUTE_DIR)/final.def --added $(ROUTE_DIR)/reports/eco_added.txt \
	    --picture $(ROUTE_DIR)/eco_die.png --out $@

ifeq ($(FINAL_SOURCE),4_eco)
route: $(ROUTE_DIR)/reports/eco_figures.txt $(ROUTE_DIR)/eco_marked.png
endif

include tools/eco.mk

# Frozen list
# The sign-off holds the ECO's result to its start; signoff/frozen.toml names the cells that the
# change replaces, from the stage's own lists. frozen-list renews it after a change of the patch,
# and the sign-off's frozen check fails until it is renewed.
.PHONY: frozen-list
frozen-list: $(ROUTE_DIR)/reports/eco_removed.txt $(ECO_PATCH)
	python3 scripts/frozen_list --removed $(ROUTE_DIR)/reports/eco_removed.txt --patch $(ECO_PATCH) \
	    --start $(START_ROUTE)/final.def --out signoff/frozen.toml
