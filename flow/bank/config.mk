export PLATFORM = asap7
export DESIGN_NAME = l3d_bank
export DESIGN_NICKNAME = l3d_bank

L3D_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export L3D_BANK_FLOW = $(L3D_ROOT)/flow/bank
export L3D_CONSTRAINTS = $(L3D_ROOT)/flow/constraints

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SOURCES
export VERILOG_FILES = $(L3D_ROOT)/rtl/l3d_pkg.sv \
                       $(L3D_ROOT)/rtl/l3d_sram_256x64.sv \
                       $(L3D_ROOT)/rtl/l3d_clock_gate.sv \
                       $(wildcard $(L3D_ROOT)/rtl/l3d_ecc_*.sv) \
                       $(wildcard $(L3D_ROOT)/rtl/l3d_bank*.sv)
export SDC_FILE = $(L3D_CONSTRAINTS)/l3d_bank_flow.sdc
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# CORNERS
# The SRAM has one typical view, which serves both corners behind its own derate.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# SYNTHESIS
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# DFFHQx4 has no scan twin, and the platform sets the list after this file, hence the override.
# The platform bars every xp cell. The list names them by family instead, which leaves the HB delay
# cells to hold repair: with BUFx2 alone it stalled on the scan inputs and hit its buffer limit.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* \
  XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# Outline and band height are derived in floorplan.tcl.
export DIE_AREA = 0 0 108.0 143.64
# The rows start a row pair above the south edge, whose rail would lie half outside the die.
export CORE_AREA = 0 0.54 108.0 143.64
export FOOTPRINT_TCL = $(L3D_BANK_FLOW)/pins.tcl
export PRE_FLOORPLAN_TCL = $(L3D_BANK_FLOW)/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(L3D_BANK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# POWER
# The M5 strap geometry is shared with pins.tcl, which keeps signal pins off the straps.
export PDN_TCL = $(L3D_BANK_FLOW)/pdn.tcl
export L3D_STRAP_WIDTH = 0.12
export L3D_STRAP_SPACING = 0.072
export L3D_STRAP_PITCH = 5.4
export L3D_STRAP_OFFSET = 0.3

# PLACEMENT
export PLACE_DENSITY = 0.62
# buffer_ports takes the smallest buffer it may use, and the DONT_USE list leaves the HB delay cells to
# hold repair, so every port buffer was an HB3 delay cell: 405 ps at a broadcast input at SS in flat
# timing, and the output buffer on the worst setup path (bank-route-2).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(L3D_BANK_FLOW)/scan_stitch.tcl

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again against the built tree.
export PRE_CTS_TCL = $(L3D_BANK_FLOW)/cts_detach.tcl
export POST_CTS_TCL = $(L3D_BANK_FLOW)/cts_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
# The layer settings are read at the floorplan and again ahead of global route.
export FASTROUTE_TCL = $(L3D_BANK_FLOW)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(L3D_BANK_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(L3D_BANK_FLOW)/sram_clock_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
# In bank-route-2 global route held at about 100 overflow from its 20th iteration on, up to five
# tracks on an edge in the mouths of the middle and east channels, which is within the 25% of the
# tracks it holds back. It stops after ten iterations with its overflow, which detailed route takes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# repair_design on global-route parasitics stalled for over 20 minutes at its 3,000th net after a
# clean route (bank-route-1), so the flow's repair there is skipped. Setup and hold alone are
# repaired on global route in sram_clock_route.tcl, after the SRAM clock nets are routed.
export SKIP_INCREMENTAL_REPAIR = 1
# The antenna pass after a global route with overflow left the flow without routes to estimate
# (bank-route-2). ASAP7 has no antenna rules and no diode, so the pass is skipped.
export SKIP_ANTENNA_REPAIR = 1
# In bank-route-1 the detailed router reached 17 violations by its tenth pass and held there, all
# between a port's wire and the via stack of the supply strap one track beside it. It stops after
# ten passes, and the violations are counted and listed.
export DETAILED_ROUTE_END_ITERATION = 10

# GDS
# The SRAM is an abstract without layout, so the merge leaves its cell empty.
export GDS_ALLOW_EMPTY = fakeram_256x64

# REPAIR
# Routed parasitics took up to 72 ps of setup slack that the tree stage had shown (bank-route-1),
# so setup is repaired there with 50 ps in hand.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 50
