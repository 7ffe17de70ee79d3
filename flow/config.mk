OTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = otx_top
export DESIGN_NICKNAME = otx_top

# synthesis
export VERILOG_FILES = $(OTX_ROOT)/rtl/otx_pkg.sv $(filter-out %/otx_pkg.sv,$(sort $(wildcard $(OTX_ROOT)/rtl/*.sv)))
export SDC_FILE = $(OTX_ROOT)/constraints/func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=

# the platform sets its own list after this file; scan and gating cells come in by the flow's own scripts.
# The platform bars every cell under x1 drive; here the delay cells (HB1xp67 to HB4xp67) stay free for
# hold repair, which needed a buffer on most scan links and took the block over its instance ceiling.
XP_FAMILIES = A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 \
  AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I OAI21 \
  OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)xp*_ASAP7*) SDF* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# macros, with their typical view at both corners
OTX_MACROS = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(OTX_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OTX_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: the 3:2 outline frozen with the RTL (63% utilization of the frozen netlist), given
# directly so that a netlist change cannot move the die
export DIE_AREA = 0 0 296.27 198.856
export CORE_AREA = 2.052 2.16 294.246 196.83
export FOOTPRINT_TCL = $(OTX_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(OTX_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OTX_ROOT)/flow/scan_stitch.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OTX_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(OTX_ROOT)/flow/supplies.tcl
export LAYER_PARASITICS_FILE = $(OTX_ROOT)/flow/rc.tcl

# signals on M2 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(OTX_ROOT)/flow/domains.tcl
export PRE_RESIZE_TCL = $(OTX_ROOT)/flow/port_registers.tcl
export OTX_PORT_REGISTER_REACH = 150
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 0
export OTX_FLOW_DIR = $(OTX_ROOT)/flow
export OTX_SDC = $(OTX_ROOT)/constraints/func.sdc

# the layout times the shift paths too, so that their hold is repaired; sign-off's func and
# upper_off hold scan_en at 0 by case analysis, and shift times it as an input
export OTX_SCAN_EN_FREE = 1

# scan_en's tree (flow/scan_enable_tree.tcl): leaves of at most 24 SE pins, at most 16 buffers on
# each net above them
export OTX_SCAN_EN_LEAF = 24
export OTX_SCAN_EN_FANOUT = 16
export OTX_SCAN_EN_LEAF_CELL = BUFx6f_ASAP7_75t_L
export OTX_SCAN_EN_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export OTX_SCAN_EN_ROOT_CELL = BUFx16f_ASAP7_75t_SL

# clock tree: the project's own script, SLVT buffers; leaves of at most 20 sinks within 30 um, and a
# slew aim of 60 ps at the slow corner (doc/spec.rst, Clocking). Cells carried 86 to 91% of release
# 1.2's insertion at SS, and a buffer stood behind each clock gate: SLVT cells and gates sized to drive
# their registers took the mean from 382.5 to 303.3 ps (runs/017-clock-trunk.rst)
export OTX_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export OTX_CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export OTX_CTS_GATE_CELL = ICGx5_ASAP7_75t_SL
export OTX_CTS_GATE_SINKS = 64
export OTX_CTS_SLEW = 60
export OTX_CLOCK_SLEW_LIMIT = 80
export OTX_CTS_LEAF_SINKS = 20
export OTX_CTS_LEAF_SPAN = 30
export OTX_CTS_ARGS ?=
export OTX_SCAN_ORDER ?= leaf

# ECO rounds on the routed database; hold is repaired to 3 ps over the 8 ps uncertainty here and
# before routing, since a 10 ps margin padded thousands of endpoints that met hold (run 011)
export OTX_ECO_ROUNDS ?= 6
export OTX_ECO_HOLD_MARGIN ?= 3

# setup is repaired again in sign-off's modes, one after the other, at the slow corner, to this margin:
# on run 014 the flow read the 20 worst endpoints of each mode from 11.9 ps worse to 2.9 ps better than
# sign-off (runs/015-eco-in-signoff-modes.rst); with the SLVT tree the flow read the worst input path
# 13 ps better than sign-off, and of the margins tried on run 020, 12 ps left sign-off's worst setup
# highest (runs/020-eco-margins.rst)
export OTX_ECO_SETUP_MARGIN ?= 12
export OTX_CONSTRAINTS_DIR = $(OTX_ROOT)/constraints
# delay cells of hold repair on paths within this many ps of setup are taken out where hold has room
export OTX_ECO_SURPLUS_SETUP ?= 8

# the last hold repair, in sign-off's modes at the fast corner: the flow read these modes' hold 0.9 to
# 1.4 ps under sign-off (runs 015 and 016). At 6 ps it padded an egress register short by 0.4 ps and
# took 12 ps of its setup on release 1.1's tree; 6.5 ps, tried with the setup margin above on run 020,
# left sign-off's worst hold at +6.65 ps
export OTX_ECO_HOLD_SIGNOFF_MARGIN ?= 6.5

# an end with no side pin is padded at its own pin only with this much setup at the fast corner: a
# path that needs under 140 ps there keeps 100 ps at the slow one, which is about 1.7 times slower
export OTX_ECO_HOLD_OWN_PIN_SETUP ?= 200
export OTX_ECO_HOLD_ROUNDS ?= 3

# port registers stand within this many ps of the mean clock arrival, after the tree and again on
# the routed and extracted design
export OTX_PORT_CLOCK_TOLERANCE = 10

# slew repair at global route keeps this share of each limit in hand, in percent: sign-off's
# extraction read the far end of a 651 um net at 363 ps where the flow read 312 (limit 320, run 023)
export OTX_GRT_SLEW_MARGIN = 20

# a net of more than 16 loads whose pins span more than 200 um (half the box's perimeter) is cut
# into buffered halves at global route, since repair keeps it whole (flow/long_nets.tcl)
export OTX_LONG_NET_LOADS = 16
export OTX_LONG_NET_SPAN = 200
export OTX_LONG_NET_BUFFER = BUFx12f_ASAP7_75t_L

# routing and final report; the drop analysis is the project's own, fed at the bumps
export PRE_FINAL_REPORT_TCL = $(OTX_ROOT)/flow/final_supplies.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
