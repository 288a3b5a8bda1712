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
