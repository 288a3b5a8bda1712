# Release 1.6, the start of this layout
# Revision 4 is a metal-only change of release 1.6's routed block (flow/eco.tcl), and the
# sign-off holds every cell and its place, the ports, pin shapes, pin order and outline to
# release 1.6's routed DEF ([frozen] in signoff/frozen.toml). That database is rebuilt here by
# release 1.6's own make route, which needs nothing from earlier releases, and its DEF must hash
# as flow/start.sha256 says (runs 032 and 033). A copy of a release 1.6 build folder with its
# stamps, put in build/start/src/build, is taken as up to date.

START_COMMIT := ae41d01ee0b8a1b72fca4043ad2b46b21f35eded
START_DIR := build/start
START_SRC := $(START_DIR)/src
START_ROUTE := $(START_SRC)/build/route
START_MAKE := THREADS=4 ROUTE_THREADS=8 HANDOFF_THREADS=4

.PHONY: start
start: $(START_DIR)/checked

$(START_DIR)/stamps/source: FORCE
	@mkdir -p $(dir $@)
	@echo $(START_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_SRC)/commit.txt: $(START_DIR)/stamps/source
	@mkdir -p $(START_SRC)
	git archive $(START_COMMIT) | tar -x -m -C $(START_SRC)
	cp $< $@

# The start tree's own make decides what to redo.
$(START_DIR)/checked: $(START_SRC)/commit.txt flow/start.sha256 FORCE
	@echo "start: release 1.6 in $(START_SRC), log in $(START_DIR)/route.log"
	@$(MAKE) --no-print-directory -C $(START_SRC) route $(START_MAKE) > $(START_DIR)/route.log 2>&1 \
	    || { tail -20 $(START_DIR)/route.log; exit 1; }
	@cd $(START_SRC) && grep -v '^#' $(CURDIR)/flow/start.sha256 | sha256sum --check --strict --quiet \
	    || { echo "start: $(START_ROUTE)/final.def is not release 1.6's routed DEF" >&2; exit 1; }
	@echo "start: $(START_ROUTE)/final.def is release 1.6's"
	@touch $@

$(START_ROUTE)/final.odb $(START_ROUTE)/final.def $(START_SRC)/build/flow/scan_chains.txt: $(START_DIR)/checked
