ROOT := $(abspath .)
BUILD := build
NUM_CORES ?= 8
# The top's clock tree and routing run with the bank done, on twelve threads. The detailed router's result
# depends on its thread count, so both counts are fixed.
SLICE_ROUTE_CORES ?= 12
PYTHON ?= /usr/bin/python3
# The flow's own makefile is not safe under a parallel parent, so it always runs serially.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=base

BANK_WORK := $(BUILD)/l3d_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/l3d_bank/base
SLICE_WORK := $(BUILD)/l3d_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/l3d_slice/base
# The routed bank goes through the ECO stage (flow/eco.tcl) in flow variants of its own, whose last 6_final
# files are its product. The top's ECO runs the same way in two rounds (eco, then eco2), and the second
# round's 6_final files are the top's product (runs/slice-eco.rst, runs/release-6.rst).
BANK_FINAL := $(BANK_WORK)/results/asap7/l3d_bank/eco
BANK_ECO1 := $(BANK_WORK)/results/asap7/l3d_bank/eco1
SLICE_ECO := $(SLICE_WORK)/results/asap7/l3d_slice/eco
SLICE_ECO2 := $(SLICE_WORK)/results/asap7/l3d_slice/eco2
SLICE_FINAL := $(SLICE_ECO2)

BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/bank/config.mk WORK_HOME=$(ROOT)/$(BANK_WORK)
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(ROOT)/$(SLICE_WORK)
BANK_ECO1_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco1 \
                DESIGN_CONFIG=$(ROOT)/flow/bank/config.mk WORK_HOME=$(ROOT)/$(BANK_WORK)
BANK_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco \
                DESIGN_CONFIG=$(ROOT)/flow/bank/config.mk WORK_HOME=$(ROOT)/$(BANK_WORK)
SLICE_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(SLICE_ROUTE_CORES) FLOW_VARIANT=eco \
                 DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(ROOT)/$(SLICE_WORK) \
                 BANK_VIEWS=$(ROOT)/$(BANK_FINAL) BANK_LEF=$(ROOT)/$(BANK_PLACED_VIEWS)/l3d_bank.lef
SLICE_ECO2_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(SLICE_ROUTE_CORES) FLOW_VARIANT=eco2 \
                 DESIGN_CONFIG=$(ROOT)/flow/slice/config.mk WORK_HOME=$(ROOT)/$(SLICE_WORK) \
                 BANK_VIEWS=$(ROOT)/$(BANK_FINAL) BANK_LEF=$(ROOT)/$(BANK_PLACED_VIEWS)/l3d_bank.lef

# BANK VIEWS
# The top is synthesized and placed against views of the placed bank, written as soon as the bank is
# placed, so that the top's placement runs beside the bank's routing (make -j2). From the clock tree on it
# reads the views of the routed bank, with its extracted parasitics and its GDS beside them.
BANK_PLACED_VIEWS := $(BANK_WORK)/placed_views
BANK_VIEW_NAMES = l3d_bank.lef l3d_bank_slow.lib l3d_bank_typical.lib l3d_bank_fast.lib
BANK_PLACED_VIEW_FILES = $(addprefix $(BANK_PLACED_VIEWS)/,$(BANK_VIEW_NAMES))
BANK_VIEWS = $(addprefix $(BANK_RESULTS)/,$(BANK_VIEW_NAMES))
BANK_FINAL_VIEWS = $(addprefix $(BANK_FINAL)/,$(BANK_VIEW_NAMES))


.PHONY: ci ci-function ci-layout test model bench lanes4 early floorplan-check bank-place bank bank-views bank-placed-views \
        bank-route slice-synth slice-place slice-route slice slice-eco pictures clean FORCE signoff signoff-bank signoff-slice checks \
        signoff-bank-record signoff-bank-release signoff-slice-record signoff-slice-release \
        reset-check scan-tiny scan-bank scan-slice flat-timing sram-pins scan-enable slvt-share

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: a stamp is rewritten only
# when the checksum of what it covers differs from the one it holds.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(STAMP_$*) | cmp -s - $@ || sha256sum $(STAMP_$*) > $@

STAMP_rtl = $(sort $(wildcard rtl/*.sv))
STAMP_bank_rtl = rtl/l3d_pkg.sv rtl/l3d_sram_256x64.sv rtl/l3d_clock_gate.sv $(sort $(wildcard rtl/l3d_ecc_*.sv rtl/l3d_bank*.sv))
STAMP_bank_flow = $(sort $(wildcard flow/bank/*.mk flow/bank/*.tcl flow/constraints/l3d_bank*))
STAMP_slice_flow = $(filter-out flow/constraints/l3d_slice_views.sdc,$(sort $(wildcard flow/slice/*.mk flow/slice/*.tcl flow/constraints/l3d_slice*)))
STAMP_bank_eco = flow/eco.tcl flow/eco_bank.tcl
STAMP_slice_eco = flow/eco.tcl flow/eco_slice.tcl flow/eco_slice_route.tcl

# CI
ci:
	$(MAKE) test
	$(MAKE) -j2 ci-function ci-layout

ci-function: bench

ci-layout: floorplan-check early scan-bank slvt-share-placed reset-check

test:
	$(PYTHON) -m pytest -q model

model:
	$(MAKE) -C model model

# The bench at 4 decode lanes, from a copy of the RTL (the sign-off bench runs at 8 only).
lanes4:
	scripts/lanes4_bench.sh

bench:
	signoff run signoff/l3d_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/slice-function
	signoff run signoff/l3d_bank.toml --only lock,design,bench --out $(BUILD)/ci/bank-function

# BANK PARTITION
# The flow's own makefile redoes a stage only when an earlier result is newer, and never when a hook
# script or setting changes, so a changed stamp clears the level's results first.
$(BANK_RESULTS)/3_place.odb: $(BUILD)/stamps/bank_rtl.sha $(BUILD)/stamps/bank_flow.sha
	rm -rf $(BANK_WORK)/results $(BANK_WORK)/logs $(BANK_WORK)/reports $(BANK_WORK)/objects
	$(BANK_ORFS) place

bank-place: $(BANK_RESULTS)/3_place.odb

# The check must reject a bad settings file before its pass on the real one counts.
floorplan-check: $(BANK_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/ci
	! openroad -exit -no_init -python scripts/check_floorplan.py $(BANK_RESULTS)/3_place.odb tests/cases/bank_config_m7.mk > $(BUILD)/ci/floorplan-bad.log 2>&1
	openroad -exit -no_init -python scripts/check_floorplan.py $(BANK_RESULTS)/3_place.odb flow/bank/config.mk

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) finish

bank-route: $(BANK_RESULTS)/6_final.odb

# ECO stage. The tool reads its script as it goes, so it runs a copy. The flow's run target pipes the
# tool through tee, so the result's presence is what tells that the script finished.
define eco_inputs
rm -rf $(1) && mkdir -p $(1)
cp flow/eco.tcl $(1)/6_0_eco.tcl
cp $(2)/6_final.odb $(1)/6_0_eco_in.odb
cp $(2)/6_final.sdc $(1)/6_0_eco_in.sdc
cp $(2)/6_final.spef $(1)/6_0_eco_in.spef
endef

define eco_outputs
test -f $(1)/6_1_fill.odb
cp $(1)/6_1_fill.sdc $(1)/6_final.sdc
$(2) do-6_report do-gds
test -f $(1)/6_final.gds
endef

# The bank's ECO runs twice. The second round repairs what the first round's own extraction shows: the
# nets that the first round's repair_design split routed up to 10% slower than their placement estimates,
# which left 8 slew misses at SS (bank-eco-4 and bank-eco-10). Its markers are the first round's.
BANK_ECO_ENV = L3D_ECO_SDC=$(ROOT)/flow/constraints/l3d_bank_flow.sdc L3D_ECO_LEVEL_TCL=$(ROOT)/flow/eco_bank.tcl \
               L3D_ECO_SETUP_MARGIN=30 L3D_ECO_HOLD_MARGIN=10 L3D_ECO_ROUTE_PASSES=10 L3D_ECO_SLEW_WIRE_UM=30

$(BANK_ECO1)/6_final.odb: $(BANK_RESULTS)/6_final.odb $(BUILD)/stamps/bank_eco.sha
	$(call eco_inputs,$(BANK_ECO1),$(BANK_RESULTS))
	$(BANK_ECO_ENV) L3D_ECO_MARKERS=$(ROOT)/$(BANK_WORK)/reports/asap7/l3d_bank/base/5_route_drc.rpt \
	$(BANK_ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/$(BANK_ECO1)/6_0_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_outputs,$(BANK_ECO1),$(BANK_ECO1_ORFS))

$(BANK_FINAL)/6_final.odb: $(BANK_ECO1)/6_final.odb
	$(call eco_inputs,$(BANK_FINAL),$(BANK_ECO1))
	$(BANK_ECO_ENV) L3D_ECO_MARKERS=$(ROOT)/$(BANK_WORK)/reports/asap7/l3d_bank/eco1/6_0_eco_drc.rpt \
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/$(BANK_FINAL)/6_0_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_outputs,$(BANK_FINAL),$(BANK_ECO_ORFS))

bank: $(BANK_FINAL)/6_final.odb

# The second round's recipe writes the final GDS beside the database. The top's ECO merges that GDS,
# so a clean build needs a rule that names it.
$(BANK_FINAL)/6_final.gds: $(BANK_FINAL)/6_final.odb
	test -f $@

# Each timing view is written in a session of its own (views_timing.tcl).
$(BANK_PLACED_VIEWS)/l3d_bank.lef: $(BANK_RESULTS)/3_place.odb
	mkdir -p $(BANK_PLACED_VIEWS)
	BANK_ODB=$< BANK_LEF=$@ openroad -exit -no_init flow/bank/views_abstract.tcl > $(BANK_PLACED_VIEWS)/views_abstract.log 2>&1

$(BANK_PLACED_VIEWS)/l3d_bank_%.lib: $(BANK_RESULTS)/3_place.odb
	mkdir -p $(BANK_PLACED_VIEWS)
	BANK_ODB=$< BANK_SPEF= BANK_LIB=$@ VIEW_CORNER=$* \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	openroad -exit -no_init flow/bank/views_timing.tcl > $(BANK_PLACED_VIEWS)/views_$*.log 2>&1

# The views of the routed bank, and those of the final bank after its ECO.
define routed_bank_views
$(1)/l3d_bank.lef: $(1)/6_final.odb
	BANK_ODB=$$< BANK_LEF=$$@ openroad -exit -no_init flow/bank/views_abstract.tcl > $(1)/views_abstract.log 2>&1

$(1)/l3d_bank_%.lib: $(1)/6_final.odb
	BANK_ODB=$$< BANK_SPEF=$(1)/6_final.spef BANK_LIB=$$@ VIEW_CORNER=$$* \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	openroad -exit -no_init flow/bank/views_timing.tcl > $(1)/views_$$*.log 2>&1
endef

$(eval $(call routed_bank_views,$(BANK_RESULTS)))
$(eval $(call routed_bank_views,$(BANK_FINAL)))

bank-placed-views: $(BANK_PLACED_VIEW_FILES)

bank-views: $(BANK_VIEWS) $(BANK_FINAL_VIEWS)

# TOP
# The top's synthesis stage reads the bank's abstract too.
$(SLICE_RESULTS)/1_2_yosys.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/slice_flow.sha $(BANK_PLACED_VIEW_FILES)
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
	$(SLICE_ORFS) BANK_VIEWS=$(ROOT)/$(BANK_PLACED_VIEWS) synth

slice-synth: $(SLICE_RESULTS)/1_2_yosys.v

# New bank views redo the top's stages that read them.
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/1_2_yosys.v $(BANK_PLACED_VIEW_FILES)
	rm -f $(SLICE_RESULTS)/[2-6]_*
	$(SLICE_ORFS) BANK_VIEWS=$(ROOT)/$(BANK_PLACED_VIEWS) place

slice-place: $(SLICE_RESULTS)/3_place.odb

# The abstract holds the bank's pins, supply pins and blockages alone, all fixed at its floorplan, so
# the routed bank's abstract must equal the placed bank's. The top keeps the placed one: the flow's
# makefile would place the top again for a newer abstract.
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/3_place.odb $(BANK_VIEWS)
	cmp $(BANK_PLACED_VIEWS)/l3d_bank.lef $(BANK_RESULTS)/l3d_bank.lef
	rm -f $(SLICE_RESULTS)/[4-6]_*
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) BANK_LEF=$(ROOT)/$(BANK_PLACED_VIEWS)/l3d_bank.lef finish

slice-route: $(SLICE_RESULTS)/6_final.odb

# The top is routed against the views of the bank as routed, and its ECO reads those of the final bank.
# The ECO leaves the bank's clock tree and pins as they were. Its setup margin of 5 ps covers the
# reference register of the port budgets, which the stage picks with both corners loaded and sign-off
# with one: on release-4's top the two stood 1.7 ps apart at SS.
$(SLICE_ECO)/6_final.odb: $(SLICE_RESULTS)/6_final.odb $(BANK_FINAL_VIEWS) $(BANK_FINAL)/6_final.gds $(BUILD)/stamps/slice_eco.sha
	cmp $(BANK_PLACED_VIEWS)/l3d_bank.lef $(BANK_FINAL)/l3d_bank.lef
	$(call eco_inputs,$(SLICE_ECO),$(SLICE_RESULTS))
	$(SLICE_ECO_ENV) $(SLICE_ECO_LEVEL_ENV) L3D_ECO_MARKERS=$(ROOT)/$(SLICE_WORK)/reports/asap7/l3d_slice/base/5_route_drc.rpt \
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/$(SLICE_ECO)/6_0_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_outputs,$(SLICE_ECO),$(SLICE_ECO_ORFS))

# The top's ECO also runs twice. The first round repairs hold on estimates of the clock nets that it
# changed, and on its extraction three u_steer registers missed hold by up to 6.4 ps at FF, launched
# from a leaf of clknet_4_4__leaf_clk_regs that the round had shortened (release-6). The second round
# repairs what the first round's own extraction shows, without the level's own changes, whose rules
# would act again on the clock arrivals that the first round made.
$(SLICE_ECO2)/6_final.odb: $(SLICE_ECO)/6_final.odb
	$(call eco_inputs,$(SLICE_ECO2),$(SLICE_ECO))
	$(SLICE_ECO_ENV) L3D_ECO_MARKERS=$(ROOT)/$(SLICE_WORK)/reports/asap7/l3d_slice/eco/6_0_eco_drc.rpt \
	$(SLICE_ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/$(SLICE_ECO2)/6_0_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_outputs,$(SLICE_ECO2),$(SLICE_ECO2_ORFS))

SLICE_ECO_ENV = L3D_ECO_SDC=$(ROOT)/flow/constraints/l3d_slice_flow.sdc L3D_ECO_ROUTE_TCL=$(ROOT)/flow/eco_slice_route.tcl \
                L3D_ECO_SETUP_MARGIN=5 L3D_ECO_HOLD_MARGIN=10 L3D_ECO_ROUTE_PASSES=8
SLICE_ECO_LEVEL_ENV = L3D_ECO_LEVEL_TCL=$(ROOT)/flow/eco_slice.tcl L3D_ECO_HOLD_KEEP=20 L3D_ECO_CLOCK_SINK_UM=25 \
                      L3D_ECO_SPLIT_STUB_UM=60 L3D_ECO_PORT_SLEW_PS=288

slice-eco: $(SLICE_FINAL)/6_final.odb

# The top's ECO merges its GDS with the final bank's layout (its flow reads the final bank's views), which
# sign-off reads as the bank's own.
$(SLICE_FINAL)/6_final.gds: $(SLICE_FINAL)/6_final.odb
	test -f $@

$(SLICE_FINAL)/6_final_bank.gds: $(SLICE_FINAL)/6_final.gds
	cp $< $@

slice: $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final_bank.gds $(BANK_FINAL_VIEWS)

# EARLY SIGN-OFF
early: $(BANK_RESULTS)/3_place.odb $(SLICE_RESULTS)/1_2_yosys.v
	signoff run signoff/l3d_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(BUILD)/ci/bank-early
	signoff run signoff/l3d_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v --out $(BUILD)/ci/slice-early

# OWN CHECKS
# Each check must reject its bad input, for the expected reason, before its pass counts.
reset-check:
	mkdir -p $(BUILD)/ci
	! scripts/reset_four_state.sh --work $(BUILD)/reset_bad tests/cases/l3d_return_no_valid_reset.sv > $(BUILD)/ci/reset-bad.log 2>&1
	grep -q 'unknown values on control outputs' $(BUILD)/ci/reset-bad.log
	scripts/reset_four_state.sh --work $(BUILD)/reset_four_state

scan-tiny:
	mkdir -p $(BUILD)/ci
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_tiny.v scan_tiny --work $(BUILD)/scan_tiny
	! $(PYTHON) scripts/scan_shift.py tests/cases/scan_tiny.v scan_tiny --netlist tests/cases/scan_tiny_crossed.v \
	  --work $(BUILD)/scan_tiny_bad > $(BUILD)/ci/scan-bad.log 2>&1
	grep -q 'do not shift as traced' $(BUILD)/ci/scan-bad.log

# The bank netlist written here is the one the top's check simulates.
SCAN_BANK_ODB ?= $(BANK_RESULTS)/3_place.odb
SCAN_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
scan-bank: scan-tiny $(SCAN_BANK_ODB)
	$(PYTHON) scripts/scan_shift.py $(SCAN_BANK_ODB) l3d_bank --chains 4 --work $(BUILD)/scan_bank

scan-slice: scan-bank $(SCAN_SLICE_ODB)
	$(PYTHON) scripts/scan_shift.py $(SCAN_SLICE_ODB) l3d_slice --chains 36 --block $(BUILD)/scan_bank/l3d_bank.v \
	  --work $(BUILD)/scan_slice

slvt-share-placed: $(BANK_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/ci
	! openroad -exit -no_init -python scripts/slvt_share.py tests/cases/slvt_heavy.def > $(BUILD)/ci/slvt-bad.log 2>&1
	openroad -exit -no_init -python scripts/slvt_share.py $(BANK_RESULTS)/3_place.odb

FLAT_TOP ?= $(SLICE_FINAL)/6_final.v
FLAT_BANK ?= $(BANK_FINAL)/6_final.v

flat-timing: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/flat
	! FLAT_MODES=func FLAT_CORNERS=SS FLAT_EXTRA_SDC=tests/cases/clock_uncertainty_900.sdc \
	  scripts/flat_timing.sh $(BUILD)/flat/bad $(FLAT_TOP) $(FLAT_BANK) > $(BUILD)/flat/bad.log 2>&1
	scripts/flat_timing.sh $(BUILD)/flat/all $(FLAT_TOP) $(FLAT_BANK)

sram-pins: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/flat
	! SRAM_DATABASE=$(BANK_FINAL)/6_final.odb SRAM_SPEF=$(BANK_FINAL)/6_final.spef \
	  SRAM_EXTRA_SDC=tests/cases/clock_uncertainty_900.sdc \
	  openroad -threads 2 -exit -no_init scripts/sram_pin_slack.tcl > $(BUILD)/flat/sram-bad.log 2>&1
	status=0; \
	for mode in func capture; do \
	  SRAM_MODE=$$mode SRAM_DATABASE=$(BANK_FINAL)/6_final.odb SRAM_SPEF=$(BANK_FINAL)/6_final.spef \
	    openroad -threads 2 -exit -no_init scripts/sram_pin_slack.tcl || status=1; \
	done; \
	scripts/flat_timing.sh --sram-pins $(BUILD)/flat/sram $(FLAT_TOP) $(FLAT_BANK) || status=1; \
	exit $$status

# scan_en in shift, with its case analysis lifted: each level alone and flat, at SS and FF.
SCAN_ENABLE_TIMING = openroad -threads 2 -exit -no_init scripts/scan_enable_timing.tcl
BANK_SCAN_ENABLE = SCAN_LEVEL=bank SCAN_DATABASE=$(BANK_FINAL)/6_final.odb SCAN_SPEF=$(BANK_FINAL)/6_final.spef
SLICE_SCAN_ENABLE = SCAN_LEVEL=slice SCAN_DATABASE=$(SLICE_FINAL)/6_final.odb SCAN_SPEF=$(SLICE_FINAL)/6_final.spef \
                    SCAN_BANK_VIEWS=$(BANK_FINAL)

scan-enable: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/scan-enable
	! $(BANK_SCAN_ENABLE) SCAN_CORNER=SS SCAN_EXTRA_SDC=tests/cases/scan_enable_late.sdc \
	  $(SCAN_ENABLE_TIMING) > $(BUILD)/scan-enable/bad.log 2>&1
	status=0; \
	for corner in SS FF; do \
	  $(BANK_SCAN_ENABLE) SCAN_CORNER=$$corner $(SCAN_ENABLE_TIMING) > $(BUILD)/scan-enable/bank_$$corner.log 2>&1 || status=1; \
	  $(SLICE_SCAN_ENABLE) SCAN_CORNER=$$corner $(SCAN_ENABLE_TIMING) > $(BUILD)/scan-enable/slice_$$corner.log 2>&1 || status=1; \
	done; \
	for log in $(BUILD)/scan-enable/bank_*.log $(BUILD)/scan-enable/slice_*.log; do \
	  grep "scan_en timing level=" $$log || { echo "FAIL scan_en timing: no result in $$log"; status=1; }; \
	done; \
	scripts/flat_timing.sh --scan-enable $(BUILD)/scan-enable/flat $(FLAT_TOP) $(FLAT_BANK) || status=1; \
	exit $$status

slvt-share: $(SLICE_FINAL)/6_final.odb $(BANK_FINAL)/6_final.odb
	mkdir -p $(BUILD)/ci
	! openroad -exit -no_init -python scripts/slvt_share.py tests/cases/slvt_heavy.def > $(BUILD)/ci/slvt-bad.log 2>&1
	openroad -exit -no_init -python scripts/slvt_share.py $(BANK_FINAL)/6_final.odb
	openroad -exit -no_init -python scripts/slvt_share.py $(SLICE_FINAL)/6_final.odb

# SIGN-OFF
# Both levels from a clean checkout to GDS, the command on each, then the project's own checks on
# the routed databases. The bank's routing and the top's placement run side by side. The top's clock
# tree and routing need only the routed bank's views, so the bank's ECO and sign-off run beside them,
# and the top's sign-off and the project's checks start as soon as the top is done.
# RELEASE=1 runs the command twice on each level: once with --record, which writes the level's figures
# to runs/signoff.csv, then once with the release bars (--release) into a folder of its own,
# build/signoff-release/NAME. The command takes the two flags only in separate runs. The release run
# compares its figures with runs/signoff.csv, so it follows the recorded run and judges its figures.
ifeq ($(RELEASE),1)
BANK_SIGNOFF_JOBS ?= 3
SLICE_SIGNOFF_JOBS ?= 8
signoff-bank: bank
	status=0; \
	$(MAKE) signoff-bank-record || status=1; \
	$(MAKE) signoff-bank-release || status=1; \
	exit $$status

signoff-slice: slice
	status=0; \
	$(MAKE) signoff-slice-record || status=1; \
	$(MAKE) signoff-slice-release || status=1; \
	exit $$status
else
BANK_SIGNOFF_JOBS ?= 3
SLICE_SIGNOFF_JOBS ?= 10
signoff-bank: bank
	signoff run signoff/l3d_bank.toml -j $(BANK_SIGNOFF_JOBS)

signoff-slice: slice
	signoff run signoff/l3d_slice.toml -j $(SLICE_SIGNOFF_JOBS)
endif

signoff-bank-record: bank
	signoff run signoff/l3d_bank.toml -j $(BANK_SIGNOFF_JOBS) --record

signoff-bank-release: bank
	signoff run signoff/l3d_bank.toml -j $(BANK_SIGNOFF_JOBS) --release --out $(BUILD)/signoff-release/l3d_bank

signoff-slice-record: slice
	signoff run signoff/l3d_slice.toml -j $(SLICE_SIGNOFF_JOBS) --record

signoff-slice-release: slice
	signoff run signoff/l3d_slice.toml -j $(SLICE_SIGNOFF_JOBS) --release --out $(BUILD)/signoff-release/l3d_slice

# Each check runs even when an earlier one fails; make reports every failure at the end.
checks: bank slice
	$(MAKE) -k floorplan-check reset-check netlist-checks flat-timing sram-pins scan-enable slvt-share clock-arrivals

# A verdict that is not PASS, or a failed check, does not stop the other runs: a failure is written
# down, and make signoff fails at the end if anything did.
SIGNOFF_FAILED := $(BUILD)/signoff-failed.txt
signoff:
	mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j2 $(BANK_VIEWS) slice-place
	$(MAKE) -k -j3 signoff-bank signoff-slice checks || echo "a sign-off run or check failed" >> $(SIGNOFF_FAILED)
	@if test -s $(SIGNOFF_FAILED); then cat $(SIGNOFF_FAILED); exit 1; fi

# PICTURES
define picture
runs/$(1)_placed.png: $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb scripts/picture_boxes.tcl scripts/picture_draw.py
	ODB=$$< BOXES=$(BUILD)/$(1)/placed_boxes.txt openroad -exit -no_init scripts/picture_boxes.tcl > /dev/null
	klayout -zz -rd boxes=$(BUILD)/$(1)/placed_boxes.txt -rd png=$$@ -rd width=$(2) -rd height=$(3) -r scripts/picture_draw.py
endef

$(eval $(call picture,l3d_bank,540,650))
$(eval $(call picture,l3d_slice,900,590))

# The routed bank, drawn from its GDS with the layer colours of KLayout.
runs/l3d_bank_routed.png: $(BANK_FINAL)/6_final.gds scripts/picture_gds.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=540 -rd height=720 -r scripts/picture_gds.py

runs/l3d_slice_routed.png: $(SLICE_FINAL)/6_final.gds scripts/picture_gds.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=900 -rd height=726 -r scripts/picture_gds.py

pictures: runs/l3d_bank_placed.png runs/l3d_slice_placed.png runs/l3d_bank_routed.png runs/l3d_slice_routed.png

clean:
	rm -rf $(BUILD)/*

FORCE:

# OWN CHECKS IN FILES OF THEIR OWN
include flow/clock_arrivals.mk
include flow/netlist_checks.mk
include flow/views.mk
