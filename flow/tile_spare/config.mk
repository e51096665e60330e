# attn_tile layout settings of release 1.5: those of the 1.2 GHz grade with spare-cell islands

export TILE_SPARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_SPARE_FLOW_DIR)/../tile_1200/config.mk
export SPARE_FLOW_DIR = $(abspath $(TILE_SPARE_FLOW_DIR)/../spare)

# Spare islands
# Fifteen islands on a 20 um grid over the L-shape, so that every cell is within about 15 um of one. They
# are placed after the first global placement and before the chains are stitched.
export SPARE_GRID = 20
export SPARE_ISLANDS = 15
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SPARE_FLOW_DIR)/scan_stitch.tcl

# Clock tree
# With the islands the tree builder aimed its leaves at the libraries' 37.5 ps slew and cut the registers into
# clusters of 20 to 30: 221 buffers, 25 ps more insertion delay at SS and 0.49 mW more clock power at the
# virus than release 1.4's tile, whose leaves took 40 registers at up to 51 ps. The leaves aim at 50 ps.
export CTS_ARGS = -max_skew 20 -sink_clustering_size 40 -max_slew 50 -buf_list {$(TILE_POWER_CLOCK_BUFFERS)}
