# protocol models of the context unit; run by hand, not in CI
MODEL_DIR := $(BUILD)/context/murphi
# release 2.2's models are those of the patched copy that make VARIANT=mended design-file writes
MODEL_SOURCE ?= $(if $(filter mended,$(VARIANT)),$(BUILD)/source/murphi,murphi)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

MODELS := association context_pipeline
ASSOCIATION_FAULTS := SET_ON_ANY_DONE CLEAR_ON_ANY_ACCEPT KEEP_NEXT_READY_ON_ACCEPT \
	GO_WITHOUT_IN_USE_WAIT KEEP_NEXT_READY_ON_AN_WRITE REKEY_WHILE_NEXT_READY \
	ENABLE_DURING_INSTALL
CONTEXT_PIPELINE_FAULTS := FORWARD_ON_STREAM_ONLY READ_SWITCHED_AN_FROM_TABLE \
	FORWARD_ONE_AFTER_EXHAUSTED ACCESS_WITHOUT_DRAIN ADMIT_AT_REQUEST
# ECO 04's rules in release 2.2's models
ifeq ($(VARIANT),mended)
ASSOCIATION_FAULTS += ACCEPT_SAME_STORAGE SEND_WITHOUT_RECORD RECORD_AT_DONE RESET_CLEARS_RECORD \
	KEEP_KEY_AFTER_PN_WRITE
CONTEXT_PIPELINE_FAULTS += ACCESS_KEEPS_PORT_OPEN INSTALL_KEEPS_PORT_OPEN INSTALL_BESIDE_OPEN_PORT \
	DRAIN_C0_C1_ONLY ACCESS_WAITS_FOR_OUTPUT CREDIT_AT_C1 USABLE_WITHOUT_RECORD C0_READS_ENABLE
endif

# build and run one verifier: $(1) model source, $(2) name in MODEL_DIR
define model_build
	$(RUMUR) -q --deadlock-detection stuck --threads $(MODEL_THREADS) -o $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

.PHONY: model model-faults $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_DIR)
	$(call model_build,$<,$*)
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@grep "states," $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /'

# every faulty rule set must make its model fail
model-faults:
	@test -d $(MODEL_SOURCE) || { echo "no models in $(MODEL_SOURCE)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for model in $(MODELS); do \
	  case $$model in association) faults="$(ASSOCIATION_FAULTS)";; *) faults="$(CONTEXT_PIPELINE_FAULTS)";; esac; \
	  for fault in $$faults; do \
	    grep -q "^  $$fault: false;" $(MODEL_SOURCE)/$$model.m || { echo "$$model: no constant $$fault"; exit 1; }; \
	    sed "s/^  $$fault: false;/  $$fault: true;/" $(MODEL_SOURCE)/$$model.m > $(MODEL_DIR)/$$model-$$fault.m; \
	    $(RUMUR) -q --deadlock-detection stuck --threads $(MODEL_THREADS) -o $(MODEL_DIR)/$$model-$$fault.c $(MODEL_DIR)/$$model-$$fault.m; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$model-$$fault $(MODEL_DIR)/$$model-$$fault.c -lpthread; \
	    if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$model-$$fault > $(MODEL_DIR)/$$model-$$fault.log 2>&1; then \
	      echo "$$model $$fault: no error found"; exit 1; fi; \
	    grep -q "error trace for the error" $(MODEL_DIR)/$$model-$$fault.log || { echo "$$model $$fault: no trace"; exit 1; }; \
	    echo "$$model $$fault: $$(grep -A2 'error trace for the error' $(MODEL_DIR)/$$model-$$fault.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  done; \
	done
