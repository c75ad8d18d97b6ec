# physical checks on the block's databases
OWN_CHECKS += rc-correlation slvt-share region-density stage-margins shift-exceptions

CHECKS_DIR ?= $(BLOCK_DIR)/checks
PLACED_DB ?= $(BLOCK_DIR)/3_place.odb
ROUTED_DB ?= $(BLOCK_DIR)/6_final.odb
FINAL_DB ?= $(BLOCK_DIR)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
CHECK_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)

# Bounds on the cell area of a floorplan region over the area that its macros
# leave free. A region at 62 to 72% lost 130 ps in legalization on this kit,
# and cell area grew by up to 24% from placement to routing, so a region must
# stay under 62% at the end and under 50% after placement.
PLACED_DENSITY_LIMIT = 50
FINAL_DENSITY_LIMIT = 62

.PHONY: rc-correlation slvt-share region-density stage-margins shift-exceptions physical-checks-bad eco-drift reset-timing

# LAYER_RC=file judges another layer RC file than the kit's
rc-correlation:
	env KIT_DIR=$(KIT_DIR) IN_DB=$(ROUTED_DB) NUM_CORES=$(NUM_CORES) OUT_DIR=$(CHECKS_DIR)/rc_correlation \
		$(if $(LAYER_RC),LAYER_RC=$(LAYER_RC)) $(CHECK_OPENROAD) scripts/rc_correlation.tcl

# the scan enables and first synchronizer stages that the shift constraints' hold exceptions rest on
shift-exceptions:
	env IN_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/shift_exceptions.tcl

slvt-share:
	env KIT_DIR=$(KIT_DIR) IN_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

region-density:
	env IN_DB=$(PLACED_DB) DENSITY_LIMIT=$(PLACED_DENSITY_LIMIT) $(CHECK_OPENROAD) scripts/region_density.tcl
	env IN_DB=$(FINAL_DB) DENSITY_LIMIT=$(FINAL_DENSITY_LIMIT) $(CHECK_OPENROAD) scripts/region_density.tcl

stage-margins:
	$(PYTHON) scripts/stage_margins.py --reports $(REPORTS_DIR) --settings flow/spc/config.mk --signoff $(SIGNOFF_REPORT) \
		--database $(FINAL_DB)

# Report, not a check: slack drift of the ECO on endpoints whose nets kept their wires, and on those
# whose nets also kept their capacitance, against the routed block extracted again.
eco-drift:
	$(PYTHON) scripts/eco_drift.py --routed $(BLOCK_DIR)/5_route.odb --eco $(BLOCK_DIR)/5_eco.odb \
		--eco-spef $(BLOCK_DIR)/5_eco.spef --kit $(KIT_DIR) --sdc $(SDC_FUNC) --out $(CHECKS_DIR)/eco_drift \
		--openroad $(OPENROAD) --threads $(NUM_CORES)

# reset edges against the propagated clocks, each mode and corner in a session of its own (a report)
RESET_TIMING = $(foreach mode,func shift,$(foreach corner,ss ff,$(CHECKS_DIR)/reset_timing/$(mode)_$(corner).txt))

reset-timing: $(RESET_TIMING)

$(CHECKS_DIR)/reset_timing/%.txt: FORCE
	mkdir -p $(@D)
	env KIT_DIR=$(KIT_DIR) IN_DB=$(FINAL_DB) SPEF=$(VIEW_DIR)/$(DESIGN).spef NUM_CORES=$(NUM_CORES) \
		MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SDC=constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc OUT=$@ $(CHECK_OPENROAD) scripts/reset_timing.tcl

# Each check on a bad input from tests/cases, where it must fail with its own
# verdict line. The bad databases are made from the placed block.
BAD_DIR = $(CHECKS_DIR)/bad

# $(call expect_fail,name,verdict text,command)
expect_fail = if $(3) > $(BAD_DIR)/$(1).log 2>&1; then echo "$(1) passed a bad input"; exit 1; fi; \
	grep "^$(1): FAIL, .*$(2)" $(BAD_DIR)/$(1).log

physical-checks-bad:
	@mkdir -p $(BAD_DIR)
	env IN_DB=$(PLACED_DB) OUT_DB=$(BAD_DIR)/slvt_swapped.odb $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl
	env IN_DB=$(PLACED_DB) OUT_DB=$(BAD_DIR)/scan_enable_cut.odb $(CHECK_OPENROAD) tests/cases/scan_enable_cut.tcl
	@$(call expect_fail,shift_exceptions,scan enable that is not scan_en,env IN_DB=$(BAD_DIR)/scan_enable_cut.odb $(CHECK_OPENROAD) scripts/shift_exceptions.tcl)
	@$(call expect_fail,slvt_share,SLVT against,env KIT_DIR=$(KIT_DIR) IN_DB=$(BAD_DIR)/slvt_swapped.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl)
	env IN_DB=$(PLACED_DB) OUT_DB=$(BAD_DIR)/region_crowded.odb $(CHECK_OPENROAD) tests/cases/region_crowd.tcl
	@$(call expect_fail,region_density,fft .* against,env IN_DB=$(BAD_DIR)/region_crowded.odb DENSITY_LIMIT=$(PLACED_DENSITY_LIMIT) \
		$(CHECK_OPENROAD) scripts/region_density.tcl)
	@$(call expect_fail,stage_margins,has no setup row,$(PYTHON) scripts/stage_margins.py --reports tests/cases/stage_margins_missing \
		--settings tests/cases/stage_margins_missing/settings.mk --signoff tests/cases/stage_margins_missing/report.json)
	@$(call expect_fail,rc_correlation,nets within,env KIT_DIR=$(KIT_DIR) IN_DB=$(ROUTED_DB) NUM_CORES=$(NUM_CORES) \
		OUT_DIR=$(BAD_DIR)/rc_correlation LAYER_RC=tests/cases/layer_rc_half_cap.tcl $(CHECK_OPENROAD) scripts/rc_correlation.tcl)

# scan flush and four-state reset simulation
OWN_CHECKS += scan-flush reset-xsim

.PHONY: scan-flush reset-xsim sim-checks-bad

# the routed database, or the placed one before routing
SCAN_DB ?= $(firstword $(wildcard $(BLOCK_DIR)/6_final.odb) $(BLOCK_DIR)/3_place.odb)
SCAN_CUT_CHAIN ?=

scan-flush:
	$(PYTHON) scripts/scan_flush.py --db $(SCAN_DB) --chains $(BLOCK_DIR)/scan_chains.txt --kit $(KIT_DIR)/kit.tcl \
		--memories rtl/models --out $(CHECKS_DIR)/scan_flush $(if $(SCAN_CUT_CHAIN),--cut-chain $(SCAN_CUT_CHAIN))

# resets held for their minimum lengths in Interface of the spur canceller block
RESET_NETLIST ?= $(BLOCK_DIR)/1_synth.v
CORE_RESET_CYCLES ?= 16
CORE_RELEASE_EDGES ?= 3
RING_RESET_CYCLES ?= 4
RESET_MODELS ?=

reset-xsim:
	$(PYTHON) scripts/reset_xsim.py --netlist $(RESET_NETLIST) --kit $(KIT_DIR)/kit.tcl --memories rtl/models \
		--out $(CHECKS_DIR)/reset_xsim --core-reset-cycles $(CORE_RESET_CYCLES) --core-release-edges $(CORE_RELEASE_EDGES) \
		--ring-reset-cycles $(RING_RESET_CYCLES) \
		$(if $(RESET_MODELS),--replace-models $(RESET_MODELS))

# both on a broken input, where they must fail: chain 3 cut in the middle, and reset synchronizer flops without reset
sim-checks-bad:
	! $(MAKE) scan-flush SCAN_CUT_CHAIN=3 CHECKS_DIR=$(CHECKS_DIR)/bad
	! $(MAKE) reset-xsim RESET_MODELS=tests/cases/reset_xsim_flop_without_reset.v CHECKS_DIR=$(CHECKS_DIR)/bad
