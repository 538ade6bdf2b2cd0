# HAND-OFF VIEWS
# Written from the routed databases of both levels, never built here: make bank and make slice come
# first. Each view is redone when the content of its database or of its script changes.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func mbist shift capture
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7

STAMP_views_bank = $(BANK_FINAL)/6_final.odb $(BANK_FINAL)/6_final.spef $(BANK_FINAL)/6_final.v \
                   $(BANK_FINAL)/6_final.gds
STAMP_views_slice = $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.spef $(SLICE_FINAL)/6_final.v \
                    $(SLICE_FINAL)/6_final.gds
VIEWS_BANK_STAMP = $(BUILD)/stamps/views_bank.sha
VIEWS_SLICE_STAMP = $(BUILD)/stamps/views_slice.sha

VIEW_FILES = $(VIEWS)/l3d_bank.gds $(VIEWS)/l3d_slice.gds \
             $(VIEWS)/l3d_bank.lef $(VIEWS)/l3d_slice.lef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/l3d_bank_$(corner).lib $(VIEWS)/l3d_slice_$(corner).lib) \
             $(VIEWS)/l3d_bank.v $(VIEWS)/l3d_slice.v \
             $(VIEWS)/l3d_bank.spef $(VIEWS)/l3d_slice.spef \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/l3d_bank_$(mode).sdc $(VIEWS)/l3d_slice_$(mode).sdc) \
             $(VIEWS)/l3d_slice_ring_pins.tsv \
             $(VIEWS)/l3d_slice_clock_slow.rpt $(VIEWS)/l3d_slice_clock_fast.rpt

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/logs:
	mkdir -p $@

# LAYOUT
$(VIEWS)/l3d_bank.gds: $(VIEWS_BANK_STAMP) | $(VIEWS)/logs
	cp $(BANK_FINAL)/6_final.gds $@

# The top's GDS from the flow already holds the routed bank. Its bank cell must match the bank's own
# GDS, once the check has rejected the SRAM cell of that file, an abstract with no layout.
$(VIEWS)/l3d_slice.gds: $(VIEWS_SLICE_STAMP) $(VIEWS_BANK_STAMP) scripts/gds_merged.py | $(VIEWS)/logs
	! klayout -zz -rd gds=$(BANK_FINAL)/6_final.gds -rd cell=fakeram_256x64 -r $(ROOT)/scripts/gds_merged.py \
	  > $(VIEWS)/logs/gds_merged_bad.log 2>&1
	grep -q 'is empty' $(VIEWS)/logs/gds_merged_bad.log
	klayout -zz -rd gds=$(SLICE_FINAL)/6_final.gds -rd cell=l3d_bank -rd reference=$(BANK_FINAL)/6_final.gds \
	  -rd empty=fakeram_256x64 -r $(ROOT)/scripts/gds_merged.py
	cp $(SLICE_FINAL)/6_final.gds $@

# ABSTRACTS
$(VIEWS)/l3d_bank.lef: $(VIEWS_BANK_STAMP) flow/bank/views_abstract.tcl | $(VIEWS)/logs
	BANK_ODB=$(BANK_FINAL)/6_final.odb BANK_LEF=$@.part \
	  openroad -threads 1 -exit -no_init flow/bank/views_abstract.tcl > $(VIEWS)/logs/l3d_bank_lef.log 2>&1
	mv $@.part $@

$(VIEWS)/l3d_slice.lef: $(VIEWS_SLICE_STAMP) flow/views/slice_abstract.tcl | $(VIEWS)/logs
	VIEW_ODB=$(SLICE_FINAL)/6_final.odb VIEW_LEF=$@.part \
	  openroad -threads 1 -exit -no_init flow/views/slice_abstract.tcl > $(VIEWS)/logs/l3d_slice_lef.log 2>&1
	mv $@.part $@

# LIBERTY
# One corner a session, from the extracted parasitics. The top times its banks with their own view of
# the same corner.
$(VIEWS)/l3d_bank_%.lib: $(VIEWS_BANK_STAMP) flow/bank/views_timing.tcl flow/constraints/l3d_bank_views.sdc | $(VIEWS)/logs
	BANK_ODB=$(BANK_FINAL)/6_final.odb BANK_SPEF=$(BANK_FINAL)/6_final.spef BANK_LIB=$@.part VIEW_CORNER=$* \
	  PLATFORM_DIR=$(VIEW_PLATFORM) L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	  openroad -threads 1 -exit -no_init flow/bank/views_timing.tcl > $(VIEWS)/logs/l3d_bank_$*_lib.log 2>&1
	mv $@.part $@

$(VIEWS)/l3d_slice_%.lib: $(VIEWS)/l3d_bank_%.lib $(VIEWS_SLICE_STAMP) flow/views/slice_timing.tcl \
                          flow/constraints/l3d_slice_views.sdc | $(VIEWS)/logs
	VIEW_ODB=$(SLICE_FINAL)/6_final.odb VIEW_SPEF=$(SLICE_FINAL)/6_final.spef VIEW_BANK_LIB=$< VIEW_LIB=$@.part \
	  VIEW_CORNER=$* PLATFORM_DIR=$(VIEW_PLATFORM) L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	  openroad -threads 1 -exit -no_init flow/views/slice_timing.tcl > $(VIEWS)/logs/l3d_slice_$*_lib.log 2>&1
	mv $@.part $@

# NETLISTS AND PARASITICS
# The kit has one extraction rule set, so each level has one SPEF, which serves every corner.
$(VIEWS)/l3d_bank.v: $(VIEWS_BANK_STAMP) | $(VIEWS)/logs
	cp $(BANK_FINAL)/6_final.v $@

$(VIEWS)/l3d_slice.v: $(VIEWS_SLICE_STAMP) | $(VIEWS)/logs
	cp $(SLICE_FINAL)/6_final.v $@

$(VIEWS)/l3d_bank.spef: $(VIEWS_BANK_STAMP) | $(VIEWS)/logs
	cp $(BANK_FINAL)/6_final.spef $@

$(VIEWS)/l3d_slice.spef: $(VIEWS_SLICE_STAMP) | $(VIEWS)/logs
	cp $(SLICE_FINAL)/6_final.spef $@

# CONSTRAINTS
# The sign-off SDCs of each mode, as the sign-off configurations list them, resolved against the routed
# database at SS and written out as plain SDC.
$(VIEWS)/l3d_bank_%.sdc: $(VIEWS_BANK_STAMP) flow/views/mode_sdc.tcl scripts/mode_constraints.py signoff/l3d_bank.toml \
                         $(STAMP_bank_flow) | $(VIEWS)/logs
	files=$$($(PYTHON) scripts/mode_constraints.py signoff/l3d_bank.toml $*) && \
	VIEW_LEVEL=l3d_bank VIEW_MODE=$* VIEW_SDC_FILES="$$files" VIEW_ODB=$(BANK_FINAL)/6_final.odb \
	  VIEW_SPEF=$(BANK_FINAL)/6_final.spef VIEW_OUT=$@.part PLATFORM_DIR=$(VIEW_PLATFORM) \
	  L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	  openroad -threads 1 -exit -no_init flow/views/mode_sdc.tcl > $(VIEWS)/logs/l3d_bank_$*_sdc.log 2>&1
	mv $@.part $@

$(VIEWS)/l3d_slice_%.sdc: $(VIEWS)/l3d_bank_slow.lib $(VIEWS_SLICE_STAMP) flow/views/mode_sdc.tcl \
                          scripts/mode_constraints.py signoff/l3d_slice.toml $(STAMP_slice_flow) | $(VIEWS)/logs
	files=$$($(PYTHON) scripts/mode_constraints.py signoff/l3d_slice.toml $*) && \
	VIEW_LEVEL=l3d_slice VIEW_MODE=$* VIEW_SDC_FILES="$$files" VIEW_ODB=$(SLICE_FINAL)/6_final.odb \
	  VIEW_SPEF=$(SLICE_FINAL)/6_final.spef VIEW_BANK_LIB=$(VIEWS)/l3d_bank_slow.lib VIEW_OUT=$@.part \
	  PLATFORM_DIR=$(VIEW_PLATFORM) L3D_CONSTRAINTS=$(ROOT)/flow/constraints \
	  openroad -threads 1 -exit -no_init flow/views/mode_sdc.tcl > $(VIEWS)/logs/l3d_slice_$*_sdc.log 2>&1
	mv $@.part $@

# RING PIN ORDER
# The check must reject a ring with one bit out of line before its pass on the routed top counts.
$(VIEWS)/l3d_slice_ring_pins.tsv: $(VIEWS_SLICE_STAMP) scripts/ring_pin_order.py tests/cases/ring_pins_offset.def \
                                  | $(VIEWS)/logs
	! openroad -exit -no_init -python scripts/ring_pin_order.py tests/cases/ring_pins_offset.def \
	  $(VIEWS)/logs/ring_pins_bad.tsv > $(VIEWS)/logs/ring_pins_bad.log 2>&1
	grep -q 'not at one height' $(VIEWS)/logs/ring_pins_bad.log
	openroad -exit -no_init -python scripts/ring_pin_order.py $(SLICE_FINAL)/6_final.odb $@ --width 288

# CLOCK INSERTION
# Both levels flat with their extracted parasitics, at SS and FF.
$(VIEWS)/l3d_slice_clock_%.rpt: $(VIEWS_BANK_STAMP) $(VIEWS_SLICE_STAMP) flow/views/clock_report.tcl | $(VIEWS)/logs
	VIEW_CORNER=$* PLATFORM_DIR=$(VIEW_PLATFORM) VIEW_REPORT=$@.part \
	  VIEW_BANK_NETLIST=$(BANK_FINAL)/6_final.v VIEW_BANK_SPEF=$(BANK_FINAL)/6_final.spef \
	  VIEW_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v VIEW_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
	  sta -no_init -no_splash -threads 1 -exit flow/views/clock_report.tcl > $(VIEWS)/logs/l3d_slice_clock_$*.log 2>&1
	mv $@.part $@
