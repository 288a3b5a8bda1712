# Murphi models of the training handshake (run outside CI)

MODEL_DIR ?= build/model
MURPHI_MODELS := training_handshake trainer_pipeline

.PHONY: model

# A model that runs past five minutes fails here and must be cut down
model:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@mkdir -p $(MODEL_DIR)
	@for name in $(MURPHI_MODELS); do \
	  rumur --quiet --threads 4 --deadlock-detection stuck \
	    --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  if timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "model $$name: passed, $$(grep 'rules fired in' $(MODEL_DIR)/$$name.log | grep -v explored | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAILED, see $(MODEL_DIR)/$$name.log" >&2; exit 1; \
	  fi; \
	done

# Explicit-state model of the two-clock FIFO restart, in C++ because it follows every bit of the
# crossing buses. Each configuration must pass within 20 minutes; the whole set takes about 30
# minutes and 12 GB. --bound holds the restart to the interface document's bound in edges of the
# slower clock: 70 for any pattern from 1:2 to 2:1, 46 where the clocks alternate.
FIFO_MODEL_RUNS := "--aw 1 --ratio 2 --resets 1 --bound 70" "--aw 1 --ratio 1 --resets 1 --bound 46" \
                   "--aw 1 --ratio 0 --resets 1" "--aw 1 --ratio 2 --resets 1 --stops 1 --bound 70" \
                   "--aw 1 --ratio 2 --resets 1 --powerup --bound 70" \
                   "--aw 1 --ratio 2 --resets 1 --overflow-restart --bound 70" \
                   "--aw 2 --ratio 2 --resets 1 --stale-check --bound 70"

# Runs that must fail, each with the message it fails with: release 1.1's rule without the wait
# of rule 5, phase views reset to phase 0 instead of 3, and a bound set below the proved one
FIFO_MODEL_FAILS := "--aw 1 --ratio 2 --resets 1 --cycle-check --no-settle|a schedule of the clocks that restarts for ever" \
                    "--aw 1 --ratio 2 --resets 1 --cycle-check --views-at-0|a schedule of the clocks that restarts for ever" \
                    "--aw 1 --ratio 2 --resets 1 --bound 68|the restart takes more than the 68 edges"

# Release 1.0's one-sided handshake, kept as the record of the power-up rules that failed on it:
# it passes from a running start and must still fail the power-up check
ONE_SIDED_RUNS := "--aw 1 --ratio 2 --resets 1"

.PHONY: fifo-model
model: fifo-model
fifo-model:
	@mkdir -p $(MODEL_DIR)
	@$(CXX) -O2 -std=c++17 -o $(MODEL_DIR)/fifo_restart model/fifo_restart.cpp
	@$(CXX) -O2 -std=c++17 -o $(MODEL_DIR)/one_sided_restart model/one_sided_restart.cpp
	@for run in $(FIFO_MODEL_RUNS); do \
	  if timeout 1200 $(MODEL_DIR)/fifo_restart $$run > $(MODEL_DIR)/fifo_restart.log 2>&1 \
	     && tail -1 $(MODEL_DIR)/fifo_restart.log | grep -qx PASS; then \
	    echo "model fifo_restart $$run: passed, $$(grep '^reachable' $(MODEL_DIR)/fifo_restart.log)$$(grep '^bound in' $(MODEL_DIR)/fifo_restart.log | sed 's/^/, /')"; \
	  else \
	    echo "model fifo_restart $$run: FAILED, see $(MODEL_DIR)/fifo_restart.log" >&2; exit 1; \
	  fi; \
	done
	@for run in $(ONE_SIDED_RUNS); do \
	  if timeout 600 $(MODEL_DIR)/one_sided_restart $$run > $(MODEL_DIR)/one_sided.log 2>&1 \
	     && tail -1 $(MODEL_DIR)/one_sided.log | grep -qx PASS; then \
	    echo "model one_sided_restart $$run: passed"; \
	  else \
	    echo "model one_sided_restart $$run: FAILED, see $(MODEL_DIR)/one_sided.log" >&2; exit 1; \
	  fi; \
	done
	@for run in $(FIFO_MODEL_FAILS); do \
	  options=$${run%%|*}; expected=$${run#*|}; \
	  timeout 600 $(MODEL_DIR)/fifo_restart $$options > $(MODEL_DIR)/fifo_restart_fail.log 2>&1; \
	  if grep -qF "FAIL: $$expected" $(MODEL_DIR)/fifo_restart_fail.log; then \
	    echo "model fifo_restart $$options: fails as recorded ($$expected)"; \
	  else \
	    echo "model fifo_restart $$options: did not fail as recorded, see $(MODEL_DIR)/fifo_restart_fail.log" >&2; \
	    exit 1; \
	  fi; \
	done
	@timeout 600 $(MODEL_DIR)/one_sided_restart --aw 1 --ratio 2 --resets 1 --powerup \
	    > $(MODEL_DIR)/one_sided_powerup.log 2>&1; \
	if grep -q '^FAIL: handshake registers differ' $(MODEL_DIR)/one_sided_powerup.log; then \
	  echo "model one_sided_restart --powerup: fails the power-up check, as recorded"; \
	else \
	  echo "model one_sided_restart --powerup: did not fail as recorded, see $(MODEL_DIR)/one_sided_powerup.log" >&2; \
	  exit 1; \
	fi
