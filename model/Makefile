MODELS := frames hole_pipe
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS := -O2 -mcx16

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@ -lpthread

# A run passes only when the verifier finds no error within the time limit.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.new 2>&1; \
	  status=$$?; \
	  tail -4 $@.new; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.new; then \
	    echo "$*: FAIL, log in $@.new"; exit 1; fi
	mv -f $@.new $@

clean:
	rm -rf $(BUILD)
