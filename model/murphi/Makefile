# ----------------------------------------------------------------------------
# Makefile
# Murphi models of the handover protocol, checked with rumur
# ----------------------------------------------------------------------------

BUILD   ?= ../../build/murphi
THREADS ?= 4
CC      ?= cc
MODELS  := handover handover_pipeline

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits nonzero on any error, so a failed model stops make
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	grep -h "No error found\|states," $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
