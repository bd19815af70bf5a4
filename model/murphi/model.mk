# PROTOCOL MODELS
# Each run takes a model with some of its constants set, builds the verifier with rumur and runs it. A run that
# must pass ends with no error. A variant run must end with the error that its check names.
MODEL_SOURCE = model/murphi
MODEL_DIR = build/model
MODEL_THREADS = 6
MODEL_SECONDS = 300
MODEL_CFLAGS = -std=c11 -O2 -mcx16

PIPELINE_RECOVERY = SECOND_READ=false LOSSES=1 STALE=1
PIPELINE_ABORT = SECOND_READ=false ABORTS=1 LEAVES=1

.PHONY: model model-variants model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "gcc is not installed"; exit 1; }

# $(1) run name, $(2) model, $(3) constants as NAME=value, $(4) empty to pass, else the expected error
define run-model
	@rm -rf $(MODEL_DIR)/$(1)
	@mkdir -p $(MODEL_DIR)/$(1)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_DIR)/$(1)/$(1).m
	@$(foreach setting,$(3),sed -i 's/^\(  $(word 1,$(subst =, ,$(setting))): \)[^;]*;/\1$(word 2,$(subst =, ,$(setting)));/' $(MODEL_DIR)/$(1)/$(1).m && \
	  grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(MODEL_DIR)/$(1)/$(1).m || \
	  { echo "$(1): constant $(setting) not found in $(2).m"; exit 1; } ; )
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff \
	  --output $(MODEL_DIR)/$(1)/$(1).c $(MODEL_DIR)/$(1)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)/verifier $(MODEL_DIR)/$(1)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1)/verifier > $(MODEL_DIR)/$(1)/run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$(1)/run.log | awk '{print $$1}'); \
	message=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$(1)/run.log | sed -n '3p' | sed 's/^\s*//'); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result in $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "$(1): FAIL, no state count in the log (exit $$status)"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1)/run.log; then \
	    echo "$(1): PASS, $$states states in $$seconds s"; \
	  else \
	    echo "$(1): FAIL, $$message"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && echo "$$message" | grep -q -- '$(4)'; then \
	    echo "$(1): REJECTED as expected, $$message, $$states states in $$seconds s"; \
	  else \
	    echo "$(1): FAIL, expected '$(4)', got '$$message' (exit $$status)"; exit 1; \
	  fi; \
	fi
endef

# RUNS THAT MUST PASS
model: model-tools
	$(call run-model,messages,messages,,)
	$(call run-model,pipeline-collide,pipeline,,)
	$(call run-model,pipeline-recovery,pipeline,$(PIPELINE_RECOVERY),)
	$(call run-model,pipeline-abort,pipeline,$(PIPELINE_ABORT),)

# VARIANTS THAT THE CHECKS MUST REJECT
model-variants: model-tools
	$(call run-model,pipeline-no-bypass,pipeline,NO_BYPASS=true,stale bank word)
	$(call run-model,pipeline-no-stall,pipeline,NO_STALL=true,bank read and write of two QPs)
	$(call run-model,pipeline-no-reservation,pipeline,NO_RESERVATION=true,no place at the read issuer)
	$(call run-model,pipeline-timer-ignores-ack,pipeline,TIMER_IGNORES_ACK=true,expiry re-read an acknowledged PSN)
	$(call run-model,pipeline-late-count,pipeline,LATE_COUNT=true,entry freed with a read outstanding)
	$(call run-model,pipeline-no-range-check,pipeline,$(PIPELINE_RECOVERY) NO_RANGE_CHECK=true,never received)
	$(call run-model,pipeline-no-retry-limit,pipeline,SECOND_READ=false LEAVES=1 NO_RETRY_LIMIT=true,deadlock)
	$(call run-model,messages-early-release,messages,EARLY_RELEASE=true,ended entry)
	$(call run-model,messages-sent-clears-ack,messages,SENT_CLEARS_ACK=true,acked slot returned)
	$(call run-model,messages-keep-stale-sent,messages,KEEP_STALE_SENT=true,sent update of an ended READ)
	$(call run-model,messages-timer-before-first,messages,TIMER_BEFORE_FIRST=true,still in flight)
