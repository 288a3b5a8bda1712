# Release 1.2, the start of this layout
# Release 1.3 is laid out anew on release 1.2's outline, macro places, pin order and pin shapes,
# and the sign-off holds its ports, pins, pin order and outline to release 1.2's routed DEF
# ([frozen] in signoff/totana_psx.toml). That DEF is rebuilt here from release 1.2's own commit,
# whose make builds release 1.1 from its commit in turn and applies the ECO, and it must hash as
# flow/start.sha256 says (run 016). GIT_DIR lets the nested builds take their sources from this
# clone's history. A copy of a release 1.2 build folder with its stamps, put in
# build/start/src/build, is taken as up to date.

START_COMMIT := f822f23a547d8f39b93348a28a9b80bca23a26f4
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
	@echo "start: release 1.2 in $(START_SRC), log in $(START_DIR)/route.log"
	@GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(START_SRC) route $(START_MAKE) > $(START_DIR)/route.log 2>&1 \
	    || { tail -20 $(START_DIR)/route.log; exit 1; }
	@cd $(START_SRC) && grep -v '^#' $(CURDIR)/flow/start.sha256 | sha256sum --check --strict --quiet \
	    || { echo "start: $(START_ROUTE)/final.def is not release 1.2's routed DEF" >&2; exit 1; }
	@echo "start: $(START_ROUTE)/final.def is release 1.2's"
	@touch $@
