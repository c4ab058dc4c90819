# Murphi models of the tile cache fill protocol (make model, make model-faults)

MODEL_DIR := build/model
MODEL_NAMES := fill_messages fill_pipeline
MODEL_RUMUR := rumur --quiet --threads 2 --deadlock-detection off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# Seeded faults that each model must catch
MODEL_FAULTS_fill_messages := 1 2 3 4
MODEL_FAULTS_fill_pipeline := 1 2 3 4 5 6 7 8 9 10

.PHONY: model model-faults

$(addprefix $(MODEL_DIR)/,$(MODEL_NAMES)): $(MODEL_DIR)/%: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# A run passes only when the verifier exits 0 and says so within the time limit.
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "== $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "FAIL $$name (exit $$status, see $(MODEL_DIR)/$$name.log)"; exit 1; \
	  fi; \
	done

# Each fault is switched on through the FAULT constant. A run that finds no
# error is a miss, and so is one that stops on a time-out or a crash.
model-faults:
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  faults="$(MODEL_FAULTS_fill_messages)"; \
	  [ $$name = fill_pipeline ] && faults="$(MODEL_FAULTS_fill_pipeline)"; \
	  for fault in $$faults; do \
	    variant=$(MODEL_DIR)/$$name-fault$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" murphi/$$name.m > $$variant.m; \
	    grep -q "^  FAULT: $$fault;" $$variant.m || { echo "FAIL $$name: no FAULT constant"; exit 1; }; \
	    $(MODEL_RUMUR) --output $$variant.c $$variant.m || exit 1; \
	    $(MODEL_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	    status=$$?; \
	    found=$$(grep -m1 -E "Assertion failed|invariant .* failed|liveness property .* violated" $$variant.log); \
	    if [ $$status -ne 1 ] || [ -z "$$found" ]; then \
	      echo "FAIL $$name fault $$fault not caught (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$name fault $$fault caught:$$found ($$(grep -c 'fired\.$$' $$variant.log) steps)"; \
	  done; \
	done
