# Protocol models

MODEL_DIR    := $(BUILD)/models
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIMIT  := 300
MODELS       := rdm_messages rdm_slice_rmw

# Check deadlock where a state can get stuck. The pipeline can always idle.
MODEL_DEADLOCK_rdm_messages  := stuck
MODEL_DEADLOCK_rdm_slice_rmw := off

.PHONY: model rumur-present

model: $(addprefix model-,$(MODELS))

rumur-present:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (Debian package rumur: apt-get install rumur)"; \
	  exit 1; }

model-%: models/%.m | rumur-present
	@mkdir -p $(MODEL_DIR)
	@echo "model $*: generating the checker"
	rumur --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $(MODEL_DIR)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "error|deadlock|failed|states, .* rules fired" $(MODEL_DIR)/$*.log | grep -v "error trace" | head -n 5; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL after $$((end - start)) s, trace in $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: PASS in $$((end - start)) s"
