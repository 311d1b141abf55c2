FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = l1c_pair
export DESIGN_NICKNAME = l1c_pair
export PLATFORM = asap7
export LINE_BUFFERS ?= 2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LINE_BUFFERS $(LINE_BUFFERS)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# MACROS
SRAM_MACROS = fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, and the flow repairs at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map is built from FAx1 and HAxp5, which are slow
# at the slow corner, so it is left out with yosys's own ABC pass, and the flow's ABC run maps for delay at the core period.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# The stock synthesis script runs unchanged, and our own then names the flops of widened register arrays after
# the RTL's word and bit. -nofsm keeps the RTL's state encoding: Yosys's FSM pass recoded each snoop unit's three-bit
# step into seven one-hot flops, and sign-off's comparison with the RTL could not pair them (signoff-r14); without
# it, that comparison passed on the synthesised netlist (rtl-p1).
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
include $(FLOW_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_insert.tcl)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_KEEPOUT = 1.0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Global routing of a placement made without the routability mode closed with no overflow at 23% usage, while that
# mode never brought its own estimate below 26% overflowed tiles and took ten minutes over it. It is left off.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# CLOCK TREE
# CTS_ARGS replaces the stock flags, so clustering and clock net repair are named again. On the L outline the
# obstruction-aware tree sent branches from the joint to clusters up to 200 um away, which cost 30 to 60 ps of insertion,
# so it is left off and detailed placement legalizes the tree's buffers instead.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# BUFx16f at the root, along the tree and at the leaves took 30 to 70 ps off the arrivals of the BUFx12 tree, whose
# upper levels drive long branches across both arms.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -root_buf BUFx16f_ASAP7_75t_L \
	-tree_buf BUFx16f_ASAP7_75t_L -buf_list BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Margins of the repair after the tree, in ps. Wires estimated from placement read setup about 46 ps better than the
# routed extraction on route-4's endpoints near the limit, and global route closes the rest.
export CTS_SETUP_MARGIN = 50
export CTS_HOLD_MARGIN = 10
# Registers more than 35 um from their leaf buffer are moved to within 12 um of it (clock_sinks.tcl). On route-6
# every clock pin over 45 ps of slew at SS lay 35.9 to 134 um from its leaf buffer (73 to 116 ps), and every pin
# within 34 um read under 45 ps.
export CTS_SINK_LIMIT = 35
export CTS_SINK_REACH = 12
# Port buffers more than 15 um from their pin move to it, and input port buffers whose loads span more than 80 um take
# BUFx6f (cts_post.tcl).
export CTS_PORT_REACH = 15
export CTS_PORT_WIRE_LENGTH = 80
export CTS_LEAF_REACH = 60

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# Margins of the repair at global route, in ps, which grt_pre.tcl hands to the stock stage. Global-route parasitics
# read setup up to 71 ps and fast-corner hold up to 21 ps better than the routed extraction on route-4. A hold margin
# of 20 ps put 8,787 endpoints of route-5 under target and added about one buffer per endpoint, so hold keeps 10 ps
# here and the ECO stage mends the few endpoints that extraction moves further.
export GRT_SETUP_MARGIN = 70
export GRT_HOLD_MARGIN = 10
# Slew is repaired to 65% of the limit, because the routed extraction read up to 1.55 times the global-route slew
# on route-4's nets over the limit.
export SLEW_MARGIN = 35
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# TIMING ECO
# The stock margin, which the stages before the ECO stage replace with their own. The ECO stage repairs hold on the
# routed extraction to a target of its own (eco.tcl).
export HOLD_SLACK_MARGIN = 10
# The ECO stage gives a buffer of their own to clock pins over 50 ps at the slow corner (route-6 read 111 ps at
# typical where the slow corner read 116 ps, against the typical limit of 60 ps), and a repeater to nets with signal
# pins over 95% of the 320 ps limit. Its extraction read route-13's worst signal pin at 289.0 ps, as sign-off did
# (signoff-r13), so the three repeaters that it gave nets between 85% of the limit and that figure served no check,
# and they stood in the port channel at the bottom edge, where route-13's ECO route stalled.
export ECO_CLOCK_SLEW_TARGET = 50
export ECO_SLEW_TARGET = 304
# SRAM clock pins are kept within 72 ps of the latest register, 8 ps under the skew limit.
export ECO_CLOCK_SKEW_TARGET = 72
