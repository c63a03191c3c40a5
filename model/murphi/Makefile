BUILD ?= ../../build/murphi
THREADS ?= 4
RUMURFLAGS = --threads $(THREADS) --pack-state off
MODELFLAGS = -O2 -mcx16
MODELS = vxu_messages vxu_pipeline vxu_store_queue

.PHONY: all cases $(MODELS)
.SECONDARY:

all: $(MODELS)

# A run fails on any error the verifier reports and on the five minute limit.
$(MODELS): %: $(BUILD)/%
	timeout 300 $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { grep -v "thread [0-9]*: " $(BUILD)/$@.log | tail -n 80; echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "cover|states, " $(BUILD)/$@.log

# Every case removes one rule from a model copy, which must then stop with the listed error.
CASES = ../../tests/cases/murphi_rules.tcl
CASE_SECONDS ?= 60

cases:
	tclsh cases.tcl $(CASES) $(abspath $(BUILD))/cases $(THREADS) $(CASE_SECONDS)

$(BUILD)/%: $(BUILD)/%.c
	cc $(MODELFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMURFLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@
