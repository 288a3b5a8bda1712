# Release 1.4, the start of this layout
# The 1.25 GHz grade is laid out again on release 1.4's die with its ports, pin shapes and pin
# order, and the sign-off holds them to release 1.4's routed DEF ([frozen] in
# signoff/frozen.toml). That DEF is rebuilt here by release 1.4's own make route, which needs
# nothing from earlier releases, and it must hash as flow/start.sha256 says (runs 023 and 024).
# A copy of a release 1.4 build folder with its stamps, put in build/start/src/build, is taken
# as up to date.

START_COMMIT := c5390b2bd230762e4e2a95c29460343574c43b8d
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
	@echo "start: release 1.4 in $(START_SRC), log in $(START_DIR)/route.log"
	@$(MAKE) --no-print-directory -C $(START_SRC) route $(START_MAKE) > $(START_DIR)/route.log 2>&1 \
	    || { tail -20 $(START_DIR)/route.log; exit 1; }
	@cd $(START_SRC) && grep -v '^#' $(CURDIR)/flow/start.sha256 | sha256sum --check --strict --quiet \
	    || { echo "start: $(START_ROUTE)/final.def is not release 1.4's routed DEF" >&2; exit 1; }
	@echo "start: $(START_ROUTE)/final.def is release 1.4's"
	@touch $@
