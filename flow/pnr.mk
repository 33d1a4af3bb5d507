# Floorplan, power grid, scan and placement

PNR_DIR ?= build/pnr
PNR_SCRIPTS := flow/openroad
PNR_SDC := flow/constraints/flow.sdc flow/constraints/func.sdc flow/constraints/common.sdc
PNR_NETLIST ?= $(SYNTH_DIR)/scone_sdm.v

# Hash each stage's own inputs by content
# A stamp is rewritten only when its hash moves, and the databases from the
# stage before are taken by date, since each is rewritten only when its own
# stamp moved.
pnr_hash = $(shell { sha256sum $(1) 2>&1; echo $(2); } | sha256sum | cut -c1-64)
define pnr_stamp
$(1)_HASH := $$(call pnr_hash,$(PNR_SCRIPTS)/common.tcl $(PNR_SCRIPTS)/$(1).tcl $(2),$(3))
$$(shell mkdir -p $(PNR_DIR) && { [ "$$$$(cat $(PNR_DIR)/.$(1).sha256 2>/dev/null)" = "$$($(1)_HASH)" ] || echo $$($(1)_HASH) > $(PNR_DIR)/.$(1).sha256; })
endef
$(eval $(call pnr_stamp,floorplan,$(PNR_SDC),tech $(TECH_HASH)))
$(eval $(call pnr_stamp,macros,,))
$(eval $(call pnr_stamp,pins,,))
$(eval $(call pnr_stamp,pdn,,))
$(eval $(call pnr_stamp,scan,,))
$(eval $(call pnr_stamp,place,$(PNR_SDC) $(PNR_SCRIPTS)/scan.tcl,))
$(eval $(call pnr_stamp,repair,$(PNR_SDC),))

# Run one stage script with its log
# A second argument names the ECO round, which gets a log of its own.
define pnr_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "== $(1)$(2): $(PNR_SCRIPTS)/$(1).tcl, $(THREADS) threads"
	@start=$$SECONDS; \
	PNR_DIR=$(PNR_DIR) TECH_DIR=$(TECH_DIR) NETLIST=$(PNR_NETLIST) FLOW_SDC=flow/constraints/flow.sdc THREADS=$(THREADS) ECO_ROUND=$(2) \
	    openroad -no_init -exit $(PNR_SCRIPTS)/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1)$(2).log | grep --line-buffered -E '^\[flow\]|ERROR|^Error'; \
	status=$${PIPESTATUS[0]}; \
	echo "== $(1)$(2): exit $$status after $$((SECONDS - start)) s" | tee -a $(PNR_DIR)/logs/$(1)$(2).log; \
	exit $$status
endef

.PHONY: floorplan pdn scan place repair check picture

floorplan: $(PNR_DIR)/2_pins.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/2_scan.odb
place: $(PNR_DIR)/3_place.odb
repair: $(PNR_DIR)/3_repair.odb

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/.floorplan.sha256 $(PNR_NETLIST) $(TECH_DIR)/manifest.json
	$(call pnr_run,floorplan)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/.macros.sha256 $(PNR_DIR)/2_floorplan.odb
	$(call pnr_run,macros)

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/.pins.sha256 $(PNR_DIR)/2_macros.odb
	$(call pnr_run,pins)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/.pdn.sha256 $(PNR_DIR)/2_pins.odb
	$(call pnr_run,pdn)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/.scan.sha256 $(PNR_DIR)/2_pdn.odb
	$(call pnr_run,scan)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/.place.sha256 $(PNR_DIR)/2_scan.odb
	$(call pnr_run,place)

$(PNR_DIR)/3_repair.odb: $(PNR_DIR)/.repair.sha256 $(PNR_DIR)/3_place.odb
	$(call pnr_run,repair)

# Own floorplan and scan check on the placed database
check: $(PNR_DIR)/3_place.odb
	@echo "== check: scripts/check_floorplan.tcl"
	PNR_DIR=$(PNR_DIR) CHECK_FLOORPLAN_DB=$(PNR_DIR)/2_scan.odb CHECK_PLACED_DB=$(PNR_DIR)/3_place.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check.log | grep -E '^(PASS|FAIL|reading)|failed|Error'

picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PNR_DIR)/3_repair.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PNR_DIR)/3_repair.def --out $@

# Clock tree, routing and final views
LATE_SCRIPTS := $(PNR_SCRIPTS)/corners.tcl $(TECH_DIR)/libs.tcl
$(eval $(call pnr_stamp,cts,$(PNR_SDC) $(LATE_SCRIPTS) $(PNR_SCRIPTS)/scan.tcl $(PNR_SCRIPTS)/cts_repair.tcl,))
$(eval $(call pnr_stamp,grt,$(PNR_SDC) $(LATE_SCRIPTS),))
$(eval $(call pnr_stamp,route,$(PNR_SDC) $(LATE_SCRIPTS),))
$(eval $(call pnr_stamp,eco,$(PNR_SDC) $(LATE_SCRIPTS),))
$(eval $(call pnr_stamp,fill,$(LATE_SCRIPTS),))
$(eval $(call pnr_stamp,trunk_eco,$(PNR_SDC) $(LATE_SCRIPTS) $(PNR_SCRIPTS)/trunks.tcl $(PNR_SCRIPTS)/trunk_final.tcl,))

.PHONY: cts grt route eco fill final check-clock-layers

cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_grt.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/6_eco.odb
fill: $(PNR_DIR)/6_fill.odb
final: $(PNR_DIR)/final.gds

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/.cts.sha256 $(PNR_DIR)/3_repair.odb
	$(call pnr_run,cts)
	$(call pnr_run,cts_repair)

$(PNR_DIR)/5_grt.odb: $(PNR_DIR)/.grt.sha256 $(PNR_DIR)/4_cts.odb
	$(call pnr_run,grt)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/.route.sha256 $(PNR_DIR)/5_grt.odb
	$(call pnr_run,route)

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/.eco.sha256 $(PNR_DIR)/6_route.odb
	$(call pnr_run,eco,1)
	$(call pnr_run,eco,2)
	$(call pnr_run,eco,3)
	$(call pnr_run,eco,4)
	$(call pnr_run,eco,5)

$(PNR_DIR)/6_fill.odb: $(PNR_DIR)/.fill.sha256 $(PNR_DIR)/6_eco.odb
	$(call pnr_run,fill)

# Metal-only ECO of the clock trunks on the filled layout
$(PNR_DIR)/final.odb: $(PNR_DIR)/.trunk_eco.sha256 $(PNR_DIR)/6_fill.odb
	$(call pnr_run,trunk_eco,1)
	$(call pnr_run,trunk_eco,2)
	$(call pnr_run,trunk_eco,3)
	$(call pnr_run,trunk_eco,4)
	$(call pnr_run,trunk_eco,5)
	$(call pnr_run,trunk_eco,6)
	$(call pnr_run,trunk_eco,7)
	$(call pnr_run,trunk_eco,8)
	$(call pnr_run,trunk_eco,9)
	$(call pnr_run,trunk_final)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb scripts/stream_gds.py
	@echo "== gds: scripts/stream_gds.py"
	$(PYTHON_EXE) scripts/stream_gds.py --def $(PNR_DIR)/final.def --out $@

# Own clock trunk layer check, on the routed database or else on the guides
CLOCK_LAYER_DB ?= $(PNR_DIR)/final.odb
check-clock-layers:
	@echo "== check: scripts/check_clock_layers.tcl on $(CLOCK_LAYER_DB)"
	CHECK_CLOCK_DB=$(CLOCK_LAYER_DB) openroad -no_init -exit scripts/check_clock_layers.tcl 2>&1 | tee $(PNR_DIR)/logs/check_clock_layers.log | grep -E '^(PASS|FAIL|reading|clock network|checked)|Error'
