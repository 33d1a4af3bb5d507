# Synthesis

SYNTH_DIR ?= build/synth
NUM_CLASSES ?=
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json flow/synth.tcl $(SYNTH_RTL)

# Hash the inputs by content
SYNTH_HASH := $(shell { sha256sum $(SYNTH_INPUTS) 2>&1; echo tech $(TECH_HASH) classes $(NUM_CLASSES); } | sha256sum | cut -c1-64)
SYNTH_STAMP := $(SYNTH_DIR)/.inputs.sha256
$(shell mkdir -p $(SYNTH_DIR) && { [ "$$(cat $(SYNTH_STAMP) 2>/dev/null)" = "$(SYNTH_HASH)" ] || echo $(SYNTH_HASH) > $(SYNTH_STAMP); })

.PHONY: synth
synth: $(SYNTH_DIR)/scone_sdm.v

$(SYNTH_DIR)/scone_sdm.v: $(SYNTH_STAMP) $(TECH_DIR)/manifest.json
	TMPDIR=/tmp NUM_CLASSES=$(NUM_CLASSES) SYNTH_OUT=$(SYNTH_DIR) TECH_DIR=$(TECH_DIR) \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
