# attn_cluster layout settings for OpenROAD-flow-scripts

CLUSTER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CLUSTER_FLOW_DIR)/../..)

export DESIGN_NAME = attn_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM = asap7
export CLUSTER_FLOW_DIR
export NUM_CORES ?= 4

# Tile views
export TILE_VIEWS ?= $(PROJECT_DIR)/build/tile
export TILE_LEF ?= $(TILE_VIEWS)/attn_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/attn_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/attn_tile_fast.lib
export TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/attn_tile_typical.lib
export TILE_GDS ?= $(TILE_VIEWS)/final.gds

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB)
export CLUSTER_VIEW_SDC = $(PROJECT_DIR)/constraints/cluster_views.sdc
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)
export ADDITIONAL_LEFS = $(TILE_LEF)
export SDC_FILE = $(PROJECT_DIR)/constraints/cluster.sdc
export CLUSTER_SDC = $(SDC_FILE)
export ADDITIONAL_GDS = $(TILE_GDS)
# The thermal sensor inside each tile belongs to the chip and has no layout here.
export GDS_ALLOW_EMPTY = thermal_sensor

# Floorplan
# Tiles sit in a two-by-four grid with channels of at most 10 um. The strips around it are sized from
# the top's own cells at the target utilization, and none is narrower than 5 um.
export CLUSTER_UTILIZATION = 58
# Repair, hold and clock buffers grew the east strip's cells by 11% from synthesis to the global route.
export CLUSTER_AREA_GROWTH = 1.15
export CLUSTER_CHANNEL = 10
export CLUSTER_STRIP_MIN = 5
# The west strip holds the control logic beside some 400 pins whose nets turn into the centre channel. At
# the 5 um that its cells need, it routed as a column 2.9 um wide, with up to 30 nets on 21 vertical tracks
# per gcell, so it is widened by that ratio and a third more for the detailed router.
export CLUSTER_WEST_STRIP_MIN = 10
export CLUSTER_CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The rows already stop 1.08 um short of every tile, so the macro step adds no soft halo of its own,
# which would take most of a 5 um strip.
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW_DIR)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(CLUSTER_FLOW_DIR)/pins.tcl

# Routing layers
# Tiles use M1 to M6, so the top crosses them on M7 alone. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Power grid
# Straps as width, spacing, pitch and offset in um. Each supply takes 16% of M8 and 20% of M9. The finer
# M9 pitch puts two straps of each supply under every 16 um bump pad.
export CLUSTER_M7_STRAPS = 0.544 0.5 5.4 0.2
export CLUSTER_M8_STRAPS = 1.6 3.4 10.0 1.0
export CLUSTER_M9_STRAPS = 1.6 2.4 8.0 1.0
export PDN_TCL = $(CLUSTER_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/supply_rc.tcl

# Scan
# The top's own flops are swapped after the floorplan and stitched after a first placement.
export CLUSTER_CHAIN_LENGTH = 250
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The trunk and the H-tree to the tiles are built from placed buffers before the tree builder runs,
# which then works only below their taps.
export CLUSTER_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export CLUSTER_CLOCK_SEGMENT = 45
export CLUSTER_CLOCK_TAP_OFFSET = 2.5
export CLUSTER_CLOCK_MAX_SKEW = 30
export PRE_CTS_TCL = $(CLUSTER_FLOW_DIR)/clock_tree.tcl

# Repair after the tree
# The port budgets count from the built tree, so repair waits until the constraints are read again.
export CLUSTER_TAP_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLUSTER_TAP_TOLERANCE = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW_DIR)/tree_repair.tcl
# Every input port needs about three hold buffers against the 5% derate between its reference register and
# its own, so the margin is kept small. Sign-off reads the AHB ports' hold about 1 ps worse than the flow, and
# a margin of 5 ps left them at +4.0 ps at FF.
export HOLD_SLACK_MARGIN = 8

# Global placement
# The strips are sized for 58%, and the tree, hold buffers and repair add about ten points. At a target of
# 0.64 the first routed run had the east edge of row 0 spilled into the north strip above tile 0,3, where
# it crowded the key lanes, so the target sits above what the strips hold after repair.
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ECO of release 1.1
# Leaf nets of the clock tree take added flops up to this many sinks. Leaves of release 1.0 carry 24 to 41.
export ECO_LEAF_SINKS = 36
# Nets of more pins than this (resets, enables) do not pull added cells towards their other pins.
export ECO_PULL_PINS = 16
