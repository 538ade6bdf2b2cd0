export DESIGN_NAME = l3d_slice
export PLATFORM = asap7

SLICE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(SLICE_DIR)/../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(ROOT_DIR)/rtl/*.sv))
export L3D_CONSTRAINTS = $(ROOT_DIR)/flow/constraints
export SDC_FILE = $(L3D_CONSTRAINTS)/l3d_slice_flow.sdc

# BANK VIEWS
# The bank is a hardened block. Its abstract and timing views come from its own
# flow; without Liberty it is placed and timed as a black box with no arcs.
# Synthesis reads the bank's RTL as a black box and never its Liberty.
BANK_VIEWS ?= $(ROOT_DIR)/build/l3d_bank/results/asap7/l3d_bank/base
BANK_LEF ?= $(BANK_VIEWS)/l3d_bank.lef
BANK_SLOW_LIB ?= $(wildcard $(BANK_VIEWS)/l3d_bank_slow.lib)
BANK_FAST_LIB ?= $(wildcard $(BANK_VIEWS)/l3d_bank_fast.lib)
BANK_GDS ?= $(wildcard $(BANK_VIEWS)/6_final.gds)
export ADDITIONAL_LEFS += $(BANK_LEF)
export ADDITIONAL_GDS += $(BANK_GDS)

# Views of a bank that is not yet routed come without layout, and the merge
# then leaves the bank's cell empty.
ifeq ($(BANK_GDS),)
export GDS_ALLOW_EMPTY = l3d_bank
endif

# SYNTHESIS
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = l3d_bank
export SYNTH_CANONICALIZE_TCL = $(SLICE_DIR)/synth_canonicalize.tcl

# The bank's RTL is read for its ports alone, but slang checks its body too,
# so the SRAM cell that it instantiates must be known.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, so it is kept out of mapping. The platform assigns
# this list after the design configuration, hence the override. It bars every
# xp cell; the list names them by family, which leaves the HB delay cells to
# hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* \
  XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/ring.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl

# Half the 10.4 um channel on each side of a bank, so that no row is left
# between two banks. Two row pairs above and below a bank stay free for pin access.
export MACRO_ROWS_HALO_X = 5.184
export MACRO_ROWS_HALO_Y = 1.08

# POWER
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree is estimated on M5, so it is routed on M4 and above, as the bank's is.
export MIN_CLK_ROUTING_LAYER = M4

# The first full pass routes the top however dirty: global route left 6,453 overflow in the middle of
# the spine after five iterations (slice-route-1), and its remainder goes to the detailed router,
# whose violations are counted and listed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/route_repair.tcl
# The platform has no antenna diode, so the repair can change nothing, and with overflow left after
# global route its attempt dropped the routes, after which the stage stopped (EST-0005, slice-route-2).
export SKIP_ANTENNA_REPAIR = 1
# The flow's repair on global-route parasitics (repair_design) stalled in the bank for over 20 minutes
# (bank-route-1). The top repairs there in route_repair.tcl instead, with its own incremental routes.
export SKIP_INCREMENTAL_REPAIR = 1
# With global route left with overflow the router never converged, and four passes were run
# (slice-route-3). With none left it may run eight (passes count from 0); it stops early once clean, as
# it did after four in slice-route-4 (2 h 4 min on ten threads). It writes its violation markers after
# every pass, so that each pass can be read while the next runs.
export DETAILED_ROUTE_ARGS = -droute_end_iter 7 -verbose 1 -drc_report_iter_step 1

# PLACEMENT
export PLACE_DENSITY = 0.50
# buffer_ports takes the smallest buffer it may use, and the DONT_USE list leaves the HB delay cells to
# hold repair, so every port buffer was an HB3 delay cell (output972 drove 49 fF at 960 ps of slew,
# slice-route-3).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_DIR)/detail_place.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again against the built tree.
export PRE_CTS_TCL = $(SLICE_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(SLICE_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The builder's 976 dummy loads drove nothing (slice-route-3), and unbuffered wires of more than
# 60 um left the ring stages' clocks mostly wire, 97 ps early at SS and 90 ps late at FF. Both off,
# the tree's mean arrival came 22 ps earlier on the placed top. The -balance_levels flag that stood
# here did nothing: the tool reports it obsolete (CTS-0132). A cluster size or diameter made more
# wide leaves, not fewer (runs/slice-clock-2.rst); cts_repair.tcl splits the wide ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 60

# The bank clock pins join the tree after it is built, at the bank's insertion
# delay ahead of the top's registers (cts_repair.tcl). Only the views of a routed
# bank carry one, the mean arrival at its registers at SS.
export L3D_BANK_INSERTION = $(if $(BANK_GDS),$(BANK_VIEWS)/l3d_bank_slow.insertion,none)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(SLICE_DIR)/final_report.tcl
