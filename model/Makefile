BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --pack-state off
CC := cc
CFLAGS := -O2 -mcx16 -pthread

MODELS := redundancy pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# the log is kept only when the verifier finds no error
$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@/usr/bin/time -f "$* run time %e s, peak memory %M KB" $< > $@.run 2>&1 || \
	  { grep -A2 "error trace for the error" $@.run; tail -n 4 $@.run; echo "trace in $@.run"; exit 1; }
	@mv $@.run $@
	@grep -h -A2 -e "^Status" -e "^State Space Explored" $@ | grep -v -e "^--" -e "^$$"
	@tail -n 1 $@

clean:
	rm -rf $(BUILD)
