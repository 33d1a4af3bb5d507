# Technology set-up

TECH_DIR ?= build/tech
TECH_JOBS ?= 4
TECH_KIT := $(FLOW_HOME)/platforms/asap7
TECH_INPUTS := scripts/setup_tech.py \
    $(sort $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
        $(wildcard $(TECH_KIT)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))) \
    $(TECH_KIT)/lib/NLDM/fakeram_256x64.lib $(TECH_KIT)/lib/NLDM/fakeram7_64x256.lib

# Hash the inputs by content
# The stamp is rewritten only when the hash moves, so a touched but unchanged
# kit or script does not rebuild the views.
TECH_HASH := $(shell sha256sum $(TECH_INPUTS) | sha256sum | cut -c1-64)
TECH_STAMP := $(TECH_DIR)/.inputs.sha256
$(shell mkdir -p $(TECH_DIR) && { [ "$$(cat $(TECH_STAMP) 2>/dev/null)" = "$(TECH_HASH)" ] || echo $(TECH_HASH) > $(TECH_STAMP); })

.PHONY: tech
tech: $(TECH_DIR)/manifest.json

$(TECH_DIR)/manifest.json: $(TECH_STAMP)
	python3 scripts/setup_tech.py --out $(TECH_DIR) --jobs $(TECH_JOBS)
	touch $@ $(TECH_DIR)/libs.mk

# Corner lists for the later stages
$(TECH_DIR)/libs.mk: $(TECH_DIR)/manifest.json ;
-include $(TECH_DIR)/libs.mk
