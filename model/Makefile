# make -C model: every Murphi model under murphi/, the Python model's self-test and its vectors
BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 600
MODELS := $(basename $(notdir $(wildcard murphi/*.m)))

# The link model ends in a rule that leaves the state unchanged.
ulm_link_FLAGS := --deadlock-detection stuck

.PHONY: all murphi selftest vectors
.SECONDARY:
all: murphi selftest vectors

murphi: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: murphi/%.m | $(BUILD)
	rumur --threads $(THREADS) $($*_FLAGS) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { grep -v "states explored" $(BUILD)/$*.log | tail -n 60; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, " $(BUILD)/$*.log
	touch $@

selftest:
	cd .. && python3 -m model.ulm_link --self-test

vectors: | $(BUILD)
	cd .. && python3 -m model.ulm_link --write $(abspath $(BUILD))/cases
	cmp $(BUILD)/cases/model_crc.hex ../tests/cases/model_crc.hex
	cmp $(BUILD)/cases/model_ctrl.hex ../tests/cases/model_ctrl.hex
