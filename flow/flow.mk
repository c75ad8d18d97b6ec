include flow/spc/config.mk

NUM_CORES ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
TIME ?= /usr/bin/time
KLAYOUT ?= klayout

KIT_DIR = build/kit
BLOCK_DIR ?= build/$(DESIGN)
REPORTS_DIR = $(BLOCK_DIR)/reports
LOG_DIR = $(BLOCK_DIR)/logs
STAMP = $(PYTHON) flow/stamp.py
SDC_FUNC = constraints/$(DESIGN)_func.sdc

# sources from design.json, less the macros' simulation models
SYNTH_FILES ?= $(shell $(PYTHON) -c 'import json, os; d = json.load(open("design.json")); \
	print(" ".join(f for f in d["files"] if os.path.splitext(os.path.basename(f))[0] not in d["macros"]))' 2>/dev/null)

# a stage's time and peak memory go to its log folder
define timed
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(TIME) -o $(LOG_DIR)/$(1).memory -f "%M" $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOG_DIR)/$(1).memory) / 1024 )) MB" | tee $(LOG_DIR)/$(1).time
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)
STAGE_ENV = KIT_DIR=$(KIT_DIR) TOP=$(TOP) NUM_CORES=$(NUM_CORES) FLOW_DIR=flow \
	SDC_FUNC=$(SDC_FUNC) REPORTS_DIR=$(REPORTS_DIR) PYTHON=$(PYTHON)

.PHONY: kit synth floorplan scan global-place place cts global-route route finish gds views ci-flow flow-clean FORCE

kit: $(KIT_DIR)/kit.tcl
synth: $(BLOCK_DIR)/1_synth.v
floorplan: $(BLOCK_DIR)/2_floorplan.odb
scan: $(BLOCK_DIR)/2_scan.odb
global-place: $(BLOCK_DIR)/3_global_place.odb
place: $(BLOCK_DIR)/3_place.odb
cts: $(BLOCK_DIR)/4_cts.odb
global-route: $(BLOCK_DIR)/5_global_route.odb
route: $(BLOCK_DIR)/5_route.odb
finish: $(BLOCK_DIR)/6_final.odb
gds: $(BLOCK_DIR)/6_final.gds

# kit
KIT_ARGS = --vts $(KIT_VTS) --synth-vts $(SYNTH_VTS) --slvt-cap $(SLVT_CAP_PCT) --clock-gate $(CLOCK_GATE_CELL) \
	--layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --clock-layers $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(KIT_DIR)/kit.stamp: FORCE
	@$(STAMP) $@ flow/kit_setup.py flow/fit_layer_rc.py $(FLOORPLAN_DIR)/layer_rc.tcl -- $(KIT_ARGS) FLOW_HOME=$(FLOW_HOME)

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/kit.stamp
	$(PYTHON) flow/kit_setup.py --out $(KIT_DIR) $(KIT_ARGS)

# synthesis
$(BLOCK_DIR)/1_synth.stamp: $(KIT_DIR)/kit.tcl FORCE
	@test -n "$(SYNTH_FILES)" || { echo "no sources: design.json has no files"; exit 1; }
	@$(STAMP) $@ $(SYNTH_FILES) flow/synth.tcl flow/check_gated_resets.tcl flow/synth_cells.py $(CLOCK_GATE_MAP) $(KIT_DIR)/kit.tcl $(ABC_SCRIPT) \
		-- FFT_WIDTH=$(FFT_WIDTH) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TOP=$(TOP) YOSYS=$$($(YOSYS) -V)

$(BLOCK_DIR)/1_synth.v: $(BLOCK_DIR)/1_synth.stamp
	$(call timed,synth,env KIT_DIR=$(KIT_DIR) OUT_DIR=$(BLOCK_DIR) TOP=$(TOP) SYNTH_FILES="$(SYNTH_FILES)" \
		FFT_WIDTH=$(FFT_WIDTH) CLOCK_GATE_MAP=$(CLOCK_GATE_MAP) ABC_SCRIPT=$(ABC_SCRIPT) \
		CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/synth.tcl)
	$(PYTHON) flow/synth_cells.py $(BLOCK_DIR)/synth_stat.json $(BLOCK_DIR)/synth_units.txt --top $(TOP) \
		--out $(BLOCK_DIR)/synth_cells.txt
	@cat $(BLOCK_DIR)/synth_cells.txt

# floorplan, macros, pins, fences and grid
FLOORPLAN_SCRIPTS = $(addprefix $(FLOORPLAN_DIR)/,outline.py macros.tcl pins.tcl pdn.tcl)

$(BLOCK_DIR)/2_floorplan.stamp: $(BLOCK_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(FLOORPLAN_SCRIPTS) $(SDC_FUNC) $(KIT_DIR)/kit.tcl $(KIT_DIR)/setup.tcl \
		$(KIT_DIR)/design.tcl -- OPENROAD=$$($(OPENROAD) -version)

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/2_floorplan.stamp
	$(call timed,floorplan,env $(STAGE_ENV) SYNTH_NETLIST=$(BLOCK_DIR)/1_synth.v FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
		OUT_DB=$@ $(OPENROAD_RUN) flow/floorplan.tcl)

# scan flops
$(BLOCK_DIR)/2_scan.stamp: $(BLOCK_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl flow/scan_swap.tcl $(FLOORPLAN_DIR)/fences.tcl $(KIT_DIR)/kit.tcl

$(BLOCK_DIR)/2_scan.odb: $(BLOCK_DIR)/2_scan.stamp
	$(call timed,scan,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/2_floorplan.odb FLOORPLAN_DIR=$(FLOORPLAN_DIR) OUT_DB=$@ \
		$(OPENROAD_RUN) flow/scan.tcl)

# global placement, clock leaves and chains
LEAF_VARS = CLOCK_LEAF_SIZE=$(CLOCK_LEAF_SIZE) CLOCK_LEAF_DIAMETER=$(CLOCK_LEAF_DIAMETER) \
	CLOCK_LEAF_GATE=$(CLOCK_LEAF_GATE) CLOCK_LEAF_BUFFER=$(CLOCK_LEAF_BUFFER)

$(BLOCK_DIR)/3_global_place.stamp: $(BLOCK_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/scan_stitch.tcl $(CLOCK_LEAVES_SCRIPT) $(SDC_FUNC) $(KIT_DIR)/design.tcl \
		-- PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) $(LEAF_VARS)

$(BLOCK_DIR)/3_global_place.odb: $(BLOCK_DIR)/3_global_place.stamp
	$(call timed,global_place,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/2_scan.odb OUT_DB=$@ \
		CHAINS=$(BLOCK_DIR)/scan_chains.txt OUT_DEF=$(BLOCK_DIR)/3_global_place.def PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) \
		GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) CLOCK_LEAVES_SCRIPT=$(CLOCK_LEAVES_SCRIPT) $(LEAF_VARS) \
		$(OPENROAD_RUN) flow/global_place.tcl)

# repair and detailed placement
$(BLOCK_DIR)/3_place.stamp: $(BLOCK_DIR)/3_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(SDC_FUNC) $(KIT_DIR)/design.tcl \
		-- PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) PLACE_REPAIR_TNS=$(PLACE_REPAIR_TNS) MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH)

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/3_place.stamp
	$(call timed,place,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/3_global_place.odb OUT_DB=$@ \
		PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) PLACE_REPAIR_TNS=$(PLACE_REPAIR_TNS) MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) \
		$(OPENROAD_RUN) flow/place.tcl)
	@head -8 $(REPORTS_DIR)/place_timing.txt

# clock trees, memory taps and repair at both corners
CTS_VARS = CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) MEMORY_CLOCK_LEAD=$(MEMORY_CLOCK_LEAD) \
	MEMORY_GATE_CELL=$(MEMORY_GATE_CELL) SKEW_PORTS="$(SKEW_PORTS)" \
	CLOCK_LEAF_GATE=$(CLOCK_LEAF_GATE) CLOCK_LEAF_BUFFER=$(CLOCK_LEAF_BUFFER) CLOCK_LEAF_TOLERANCE=$(CLOCK_LEAF_TOLERANCE) \
	CLOCK_TAP_REACH=$(CLOCK_TAP_REACH) CLOCK_TAP_BUFFER=$(CLOCK_TAP_BUFFER) \
	CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) CTS_REPAIR_TNS=$(CTS_REPAIR_TNS)

$(BLOCK_DIR)/4_cts.stamp: $(BLOCK_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/report.tcl $(CLOCK_SCRIPT) $(SDC_FUNC) $(KIT_DIR)/design.tcl -- $(CTS_VARS)

$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/4_cts.stamp
	$(call timed,cts,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/3_place.odb OUT_DB=$@ CLOCK_SCRIPT=$(CLOCK_SCRIPT) $(CTS_VARS) \
		$(OPENROAD_RUN) flow/cts.tcl)
	@cat $(REPORTS_DIR)/cts_clock.txt | head -12

# global route and its repair
GRT_VARS = GRT_LAYER_ADJUSTMENT=$(GRT_LAYER_ADJUSTMENT) GRT_UPPER_LAYER_ADJUSTMENT=$(GRT_UPPER_LAYER_ADJUSTMENT) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) \
	GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) GRT_REPAIR_TNS=$(GRT_REPAIR_TNS) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) SKEW_PORTS="$(SKEW_PORTS)" \
	MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH)

$(BLOCK_DIR)/5_global_route.stamp: $(BLOCK_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/report.tcl $(SDC_FUNC) $(KIT_DIR)/design.tcl -- $(GRT_VARS)

$(BLOCK_DIR)/5_global_route.odb: $(BLOCK_DIR)/5_global_route.stamp
	$(call timed,global_route,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/4_cts.odb OUT_DB=$@ $(GRT_VARS) \
		$(OPENROAD_RUN) flow/global_route.tcl)
	@head -4 $(REPORTS_DIR)/global_route_timing.txt

# detailed route
$(BLOCK_DIR)/5_route.stamp: $(BLOCK_DIR)/5_global_route.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl $(KIT_DIR)/design.tcl

$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/5_route.stamp
	$(call timed,detail_route,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/5_global_route.odb OUT_DB=$@ \
		$(OPENROAD_RUN) flow/detail_route.tcl)
	@cat $(REPORTS_DIR)/route_drc_count.txt

# post-route ECO on extracted parasitics, func mode in the first session and shift mode in the second
SDC_SHIFT = constraints/$(DESIGN)_shift.sdc
ECO_VARS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_REPAIR_TNS=$(ECO_REPAIR_TNS) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_HELD_ROUTE=$(ECO_HELD_ROUTE) ECO_ROUTE_CHECKS=$(ECO_ROUTE_CHECKS) \
	ECO_ACCESS_RETRIES=$(ECO_ACCESS_RETRIES)

.PHONY: eco
eco: $(BLOCK_DIR)/5_eco.odb

$(BLOCK_DIR)/5_eco.stamp: $(BLOCK_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(KIT_DIR)/design.tcl -- $(ECO_VARS)

$(BLOCK_DIR)/5_eco.odb: $(BLOCK_DIR)/5_eco.stamp
	$(call timed,eco,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/5_route.odb OUT_DB=$@ ECO_SPEF=$(BLOCK_DIR)/5_eco.spef \
		ECO_MODE=func $(ECO_VARS) $(OPENROAD_RUN) flow/eco.tcl)
	$(call timed,eco_shift,env $(STAGE_ENV) IN_DB=$@ ECO_SPEF=$(BLOCK_DIR)/5_eco.spef ECO_MODE=shift \
		ECO_SDC=$(SDC_SHIFT) $(OPENROAD_RUN) flow/eco.tcl)
	@head -12 $(REPORTS_DIR)/eco_timing.txt

# threshold swaps on the ECO's database, which keep every wire and so its parasitics, with clock
# slew judged at TT first, then func mode at SS and FF, and shift mode reported
VT_VARS = VT_CLOCK_SLEW=$(VT_CLOCK_SLEW) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	VT_PASSES=$(VT_PASSES) VT_REGISTER_SKEW=$(VT_REGISTER_SKEW)

.PHONY: vt
vt: $(BLOCK_DIR)/5_vt.odb

$(BLOCK_DIR)/5_vt.stamp: $(BLOCK_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ $< flow/eco_vt.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(KIT_DIR)/design.tcl -- $(VT_VARS) \
		SKEW_PORTS="$(SKEW_PORTS)"

$(BLOCK_DIR)/5_vt.odb: $(BLOCK_DIR)/5_vt.stamp
	$(call timed,vt_clock,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/5_eco.odb OUT_DB=$@ ECO_SPEF=$(BLOCK_DIR)/5_eco.spef \
		VT_MODE=clock $(VT_VARS) $(OPENROAD_RUN) flow/eco_vt.tcl)
	$(call timed,vt,env $(STAGE_ENV) IN_DB=$@ OUT_DB=$@ ECO_SPEF=$(BLOCK_DIR)/5_eco.spef \
		VT_MODE=func $(VT_VARS) SKEW_PORTS="$(SKEW_PORTS)" $(OPENROAD_RUN) flow/eco_vt.tcl)
	$(call timed,vt_shift,env $(STAGE_ENV) IN_DB=$@ ECO_SPEF=$(BLOCK_DIR)/5_eco.spef VT_MODE=shift \
		VT_SDC=$(SDC_SHIFT) $(OPENROAD_RUN) flow/eco_vt.tcl)
	@head -16 $(REPORTS_DIR)/vt_timing.txt

# fill, final database and layout
$(BLOCK_DIR)/6_final.stamp: $(BLOCK_DIR)/5_vt.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/stream.py $(KIT_DIR)/kit.tcl -- FILL_CELLS="$(FILL_CELLS)" \
		GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/6_final.stamp
	$(call timed,finish,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/5_vt.odb OUT_DB=$@ OUT_DEF=$(BLOCK_DIR)/6_final.def \
		FILL_CELLS="$(FILL_CELLS)" $(OPENROAD_RUN) flow/finish.tcl)

$(BLOCK_DIR)/6_final.gds: $(BLOCK_DIR)/6_final.odb
	$(call timed,stream,env KIT_DIR=$(KIT_DIR) GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" $(KLAYOUT) -zz -r flow/stream.py \
		-rd kit_file=$(KIT_DIR)/kit.tcl -rd def_file=$(BLOCK_DIR)/6_final.def -rd top_name=$(TOP) -rd out_file=$@)

# hand-off views, one corner or mode a session
VIEW_DIR = $(BLOCK_DIR)/views
VIEW_MODES = func shift
VIEW_LAYOUT = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_pg.v $(VIEW_DIR)/$(DESIGN).spef
VIEW_FILES = $(VIEW_LAYOUT) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff

views: $(BLOCK_DIR)/6_final.gds $(VIEW_FILES)

# the chain order and polarity go with the views, for the modem's test patterns
handoff: views
	@ls -l $(BLOCK_DIR)/6_final.gds $(VIEW_FILES) $(BLOCK_DIR)/scan_chains.txt

$(VIEW_LAYOUT) &: $(BLOCK_DIR)/6_final.odb flow/views.tcl
	$(call timed,view_layout,env $(STAGE_ENV) IN_DB=$< VIEW_DIR=$(VIEW_DIR) $(OPENROAD_RUN) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN).spef $(BLOCK_DIR)/6_final.odb flow/corner_view.tcl flow/report.tcl \
		$(SDC_FUNC)
	$(call timed,view_$*,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_SPEF=$< \
		SKEW_PORTS="$(SKEW_PORTS)" $(OPENROAD_RUN) flow/corner_view.tcl)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN).spef $(BLOCK_DIR)/6_final.odb flow/mode_view.tcl constraints/$(DESIGN)_%.sdc
	$(call timed,view_sdc_$*,env $(STAGE_ENV) IN_DB=$(BLOCK_DIR)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$* VIEW_SPEF=$< \
		VIEW_SDC=constraints/$(DESIGN)_$*.sdc $(OPENROAD_RUN) flow/mode_view.tcl)

# continuous integration: through global placement, then the floorplan targets and the early sign-off
ci-flow: $(BLOCK_DIR)/3_global_place.odb
	$(PYTHON) flow/check_floorplan.py $(BLOCK_DIR)/3_global_place.def --settings flow/spc/config.mk
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BLOCK_DIR)/3_global_place.odb

flow-clean:
	rm -rf $(BLOCK_DIR) $(KIT_DIR)

FORCE:

# layout pictures of the placed and the routed block, for the README
picture: $(BLOCK_DIR)/3_global_place.odb
	env IN_DB=$< OUT_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

picture-routed: $(BLOCK_DIR)/6_final.odb
	env IN_DB=$< OUT_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

# feed points of the sign-off drop analysis, from the floorplan's M9 straps; committed in signoff/
feeds: $(BLOCK_DIR)/2_floorplan.odb
	env IN_DB=$< OUT_TOML=signoff/$(DESIGN).feeds.toml $(OPENROAD) -exit -no_splash $(FLOORPLAN_DIR)/feed_points.tcl
