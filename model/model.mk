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

# Explicit-state model of the two-clock FIFO restart handshake, in C++ because it follows every
# bit of the crossing buses. Each configuration must pass within five minutes.
FIFO_MODEL_RUNS := "--aw 1 --ratio 2 --resets 1" "--aw 1 --ratio 0 --resets 1" \
                   "--aw 1 --ratio 2 --resets 1 --overflow-restart"

.PHONY: fifo-model
model: fifo-model
fifo-model:
	@mkdir -p $(MODEL_DIR)
	@$(CXX) -O2 -std=c++17 -o $(MODEL_DIR)/fifo_restart model/fifo_restart.cpp
	@for run in $(FIFO_MODEL_RUNS); do \
	  if timeout 300 $(MODEL_DIR)/fifo_restart $$run > $(MODEL_DIR)/fifo_restart.log 2>&1 \
	     && tail -1 $(MODEL_DIR)/fifo_restart.log | grep -qx PASS; then \
	    echo "model fifo_restart $$run: passed, $$(grep '^reachable' $(MODEL_DIR)/fifo_restart.log)"; \
	  else \
	    echo "model fifo_restart $$run: FAILED, see $(MODEL_DIR)/fifo_restart.log" >&2; exit 1; \
	  fi; \
	done
