# Hand-off views

VIEWS_DIR ?= build/views
VIEW_CORNERS := SS_aged SS TT FF
VIEW_MODES := func shift
# Run name written into the manifest
# RUN names a whole make signoff run. Without it the run is named after the
# commit, so that a manifest never goes without a name.
RUN ?= commit-$(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
VIEWS_RUN ?= $(RUN)
VIEWS_RUN_STAMP := $(VIEWS_DIR)/.run
$(shell mkdir -p $(VIEWS_DIR) && { [ "$$(cat $(VIEWS_RUN_STAMP) 2>/dev/null)" = "$(VIEWS_RUN)" ] || echo "$(VIEWS_RUN)" > $(VIEWS_RUN_STAMP); })
VIEWS_JOBS ?= 4
VIEW_FILES := $(VIEWS_DIR)/scone_sdm.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/scone_sdm_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/scone_sdm_$(mode).sdc) \
    $(VIEWS_DIR)/scone_sdm.gds $(VIEWS_DIR)/scone_sdm.v $(VIEWS_DIR)/scone_sdm.spef $(VIEWS_DIR)/setup_tech.py

# Run views.tcl for one view with its log
define views_run
	@mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	@echo "== views: $(1)"
	@PNR_DIR=$(PNR_DIR) TECH_DIR=$(TECH_DIR) VIEWS_DIR=$(VIEWS_DIR) $(2) \
	    openroad -no_init -exit $(PNR_SCRIPTS)/views.tcl > $(PNR_DIR)/logs/views_$(1).log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/views_$(1).log; exit 1; }
endef

.PHONY: views check-views signoff
views: $(VIEWS_DIR)/manifest.csv

$(VIEWS_DIR)/scone_sdm.lef: $(PNR_DIR)/final.odb $(PNR_SCRIPTS)/views.tcl
	$(call views_run,lef,VIEW=abstract)

$(VIEWS_DIR)/scone_sdm_%.lib: $(PNR_DIR)/final.odb $(PNR_SCRIPTS)/views.tcl flow/constraints/func.sdc flow/constraints/common.sdc
	$(call views_run,$*,VIEW=model VIEW_CORNER=$*)

$(VIEWS_DIR)/scone_sdm_%.sdc: $(PNR_DIR)/final.odb $(PNR_SCRIPTS)/views.tcl flow/constraints/%.sdc flow/constraints/common.sdc
	$(call views_run,$*_sdc,VIEW=sdc VIEW_MODE=$*)

$(VIEWS_DIR)/scone_sdm.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/scone_sdm.v: $(PNR_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/final.v $@

$(VIEWS_DIR)/scone_sdm.spef: $(PNR_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/final.spef $@

$(VIEWS_DIR)/setup_tech.py: scripts/setup_tech.py
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the manifest last, once every view is in place
$(VIEWS_DIR)/manifest.csv: $(VIEW_FILES) $(VIEWS_RUN_STAMP) scripts/views_manifest.py
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --run "$(VIEWS_RUN)" $(VIEW_FILES)

# Own checks of the views: abstract, constraints and timing models
check-views: views
	@mkdir -p $(PNR_DIR)/logs
	@echo "== check: scripts/check_views.py"
	python3 scripts/check_views.py --views $(VIEWS_DIR) --pnr $(PNR_DIR) --tech $(TECH_DIR) \
	    --work $(PNR_DIR)/views_check --jobs $(VIEWS_JOBS) 2>&1 | tee $(PNR_DIR)/logs/check_views.log

# Whole sign-off: the final layout, the views, the own checks and the command
signoff: $(PNR_DIR)/final.gds views
	THREADS=$(THREADS) RUN="$(VIEWS_RUN)" bash scripts/run_signoff.sh
