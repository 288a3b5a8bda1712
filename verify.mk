# Verification: the landing checks, the bench through the sign-off command, unit benches and models

.PHONY: ci bench bench-clocks

# Every check that runs on a landing; ends with 'N passed, N failed'
ci:
	scripts/ci_checks

bench:
	signoff run signoff/totana_psx.toml --only lock,design,bench --out build/signoff-bench

# The top-level bench at any clocks
# Every run of a sign-off configuration's bench and its extra one (BENCH_CONFIG, the fast grade's
# by default), in the four-state simulator, with BENCH_CLOCKS added last. A run passes when it exits 0 and its
# last line is BENCH PASS. The simulator's command line comes from the tools include as
# $(call bench_sim,FILES,TOP,PLUSARGS).
BENCH_CLOCKS ?= +period_ns=0.8
BENCH_CONFIG ?= signoff/totana_psx.toml
BENCH_DIR ?= build/bench
BENCH_FILES = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]))') \
              $(RTL_FILES) macros/*.v $(UNIT_CELLS)

bench-clocks:
	@mkdir -p $(BENCH_DIR)
	@python3 scripts/bench_runs $(BENCH_CONFIG) > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	    if $(call bench_sim,$(BENCH_FILES),totana_psx_tb,$$run $(BENCH_CLOCKS)) > $(BENCH_DIR)/$$name.log 2>&1 \
	        && [ "$$(grep -v '^ *$$' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	        passed=$$((passed + 1)); echo "pass  $$name  $$(grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$name"; grep -h 'ERROR' $(BENCH_DIR)/$$name.log | head -3 | sed 's/^/      /'; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench-clocks ($(BENCH_CLOCKS)): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Seed regression of the top-level bench
# Every run of both grades at the seeds of SEEDS, in Verilator and the four-state simulator, SEED_JOBS
# at a time on SEED_CPUS. A run passes when it exits 0 within SEED_TIMEOUT seconds and its bench ends
# in BENCH PASS. SEED_TESTS picks tests by name and is empty for all of them, and SEED_PLUSARGS is
# added to every run. The output is kept in SEED_DIR/output.txt, each run's log in SEED_DIR/logs.
SEEDS ?= 1-24
SEED_GRADES ?= fast standard
SEED_SIMULATORS ?= verilator four-state
SEED_TESTS ?=
SEED_JOBS ?= 4
SEED_CPUS ?= 0-$(shell expr $(SEED_JOBS) - 1)
SEED_TIMEOUT ?= 120
SEED_DIR ?= build/seeds
SEED_CXX_OPT ?=
SEED_PLUSARGS ?=

.PHONY: seeds
seeds:
	@python3 scripts/seed_regression --seeds "$(SEEDS)" --grades "$(SEED_GRADES)" --simulators "$(SEED_SIMULATORS)" \
	    --tests "$(SEED_TESTS)" --jobs $(SEED_JOBS) --cpus $(SEED_CPUS) --timeout $(SEED_TIMEOUT) --out $(SEED_DIR) \
	    --cxx-opt="$(SEED_CXX_OPT)" --plusargs="$(SEED_PLUSARGS)" --verilator $(VERILATOR) --files "$(BENCH_FILES)" \
	    --four-state '$(call bench_sim,$(BENCH_FILES),totana_psx_tb,@PLUSARGS@,1)'

include tests/unit/unit.mk
include model/model.mk
