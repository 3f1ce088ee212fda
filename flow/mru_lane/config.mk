# DESIGN
export DESIGN_NAME = mru_lane
export DESIGN_NICKNAME = mru_lane
export PLATFORM = asap7
export SDC_FILE = constraints/mru_lane.func.sdc
export VERILOG_FILES = build/mru_lane/synth/mru_lane.v

# LIBRARIES
# RVT comes first, so flops, clock buffers, taps and ties are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Outline frozen with the RTL: 1.5:1 at 60% starting utilization with the
# scan flops. The top, the feed points and the abstract are built around
# it, so it stays fixed whatever the netlist. The 1.08 um margin is four
# rows, so the core starts on the row and site grid.
export DIE_AREA = 0 0 63.684 94.446
export CORE_AREA = 1.08 1.08 62.604 93.366
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = flow/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export PDN_TCL = flow/scripts/lane_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl

# SCAN
# Chain 0 holds the lane clock's flops, the other seven the core clock's.
export SCAN_DOMAINS = lane_rclk 1 core_clk 7

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read
# again against the built tree.
export PRE_CTS_TCL = flow/scripts/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_repair.tcl
export LEVEL_SDC = constraints/mru_lane.func.sdc
export HOLD_SLACK_MARGIN = 10

# ECO
# Hold in scan shift is repaired on the routed database. Its flop-to-flop
# paths stay inside the partition, so they get half the functional margin.
export ECO_HOLD_MARGIN = 5
