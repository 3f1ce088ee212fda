# DESIGN
export DESIGN_NAME = sheratan_mru
export DESIGN_NICKNAME = sheratan_mru
export PLATFORM = asap7
export SDC_FILE = constraints/sheratan_mru.func.sdc
export VERILOG_FILES = build/sheratan_mru/synth/sheratan_mru.v

# PARTITION AND MEMORIES
# The partition's abstract (LEF and a Liberty view at each corner) is read
# from the lane's build, unless LANE_VIEWS_DIR names another folder.
LANE_VIEWS_DIR ?= build/mru_lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(LANE_VIEWS_DIR)/mru_lane.lef
# The partition's GDS is merged into the top's. The memories have no
# layout, so the GDS keeps them as empty cells.
export ADDITIONAL_GDS = build/mru_lane/results/asap7/mru_lane/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# LIBRARIES
# The memories have a typical view only, which serves every corner. The
# flow times WC and BC; TC is read only by the typical abstract view. The
# partition's views are those of the functional mode, except where a stage
# in shift asks for the shift views.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
LANE_VIEW_MODE ?= func
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS_DIR)/mru_lane_$(LANE_VIEW_MODE)_slow.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS_DIR)/mru_lane_$(LANE_VIEW_MODE)_typical.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS_DIR)/mru_lane_$(LANE_VIEW_MODE)_fast.lib

# FLOORPLAN
# Core: the row of eight partitions with 10 um channels and 10 um at each
# end, then a 10 um channel and the 100 um north band. The margin of 2.16 um
# is eight rows, so the partitions' rows fall on the top's.
TOP_OUTLINE := $(shell awk '$$1 == "SIZE" { \
    width = 0.432 * int((8 * $$2 + 7 * 10 + 2 * 10) / 0.432 + 1); \
    height = 2.16 * int(($$4 + 10 + 100) / 2.16 + 1); \
    printf "%.3f %.3f %.3f %.3f", width + 2.16, height + 2.16, width + 4.32, height + 4.32; exit }' \
    $(LANE_VIEWS_DIR)/mru_lane.lef)
export CORE_AREA = 2.16 2.16 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export DIE_AREA = 0 0 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = flow/scripts/clock_root.tcl
export POST_RESIZE_TCL = flow/scripts/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_checks.tcl

# SCAN
# The top's own flops are all on the core clock: four chains on scan_in[67:64].
export SCAN_DOMAINS = core_clk 4

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read
# again against the built tree.
# Before the tree, the scan clock's trunk to the partitions' scan_clk pins.
# Along the trunk the pins saw scan_clk at about 84 + 44 k ps at SS for
# partition k (flat timing in shift), and the lanes' own scan trees add about
# 130 ps. Small buffers of about 24 ps each delay the near partitions toward
# 300 ps, so that their shift registers are clocked near the mean arrival of
# the top's registers, against which the scan ports are timed.
export PRE_CTS_TCL = flow/scripts/scan_clock.tcl
export SCAN_CLOCK_PADS = 9 7 5 3 2 0 0 0
# The tree runs about 640 um from the northwest corner to the farthest
# partition pin, so it is built of SLVT buffers to stay in its budget.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# After the tree, delay pads bring the partitions' core_clk pins to the
# latest one, and the top's own registers to that pin's arrival plus 200 ps,
# all at SS. The partition's own insertion is 189 ps in its sign-off; the
# extra 11 ps centre the top's registers between the partitions' earliest
# and latest registers (runs/clock_skew.rst).
export POST_CTS_TCL = flow/scripts/clock_balance.tcl
export CLOCK_BALANCE_CORNER = WC
export CLOCK_BALANCE_TOLERANCE = 2
export CORE_CLOCK_PARTITION_LATENCY = 200
export LEVEL_SDC = constraints/sheratan_mru.func.sdc
export HOLD_SLACK_MARGIN = 10

# ECO
# Hold in scan shift is repaired on the routed database, with half the
# functional margin. Ahead of it the clock pads are trimmed on the
# extracted wires.
export ECO_HOLD_MARGIN = 5
export CLOCK_TRIM_TCL = flow/scripts/clock_trim.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = flow/scripts/final_layers.tcl
