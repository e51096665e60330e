# attn_tile layout settings of release 1.2: those of release 1.0 with the power fixes

export TILE_POWER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_POWER_FLOW_DIR)/../tile/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_power.sdc
export TILE_VIEW_SDC = $(PROJECT_DIR)/constraints/tile_power_views.sdc

# Scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_POWER_FLOW_DIR)/scan_stitch.tcl

# Hold repair
# The platform bars every cell of a fractional drive, the kit's delay cells among them. The hook after the
# tree frees the delay cells for the hold repair there, because one delay cell replaces several buffers.
# Placement keeps the platform's list: with the delay cells free, it took them for port buffers, whose drive
# then could not carry the cluster's wires.
export TILE_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Clock tree
# Leaf clusters of up to 40 registers, and buffers no larger than BUFx8, which the tree builder otherwise
# takes up to BUFx24 for upper levels and leaves. At the clock tree stage this took the tree from 2.43 to
# 2.11 mW at the virus, with 6.4 ps more insertion delay at SS than release 1.0 and 2.7 ps less at FF, on
# placement estimates.
export TILE_POWER_CLOCK_BUFFERS = $(foreach drive,4 6f 8,BUFx$(drive)_ASAP7_75t_SL)
export CTS_ARGS = -max_skew 20 -sink_clustering_size 40 -buf_list {$(TILE_POWER_CLOCK_BUFFERS)}

# Repair after the tree
export TILE_PORT_FLOP_VT ?= SL
export POST_CTS_TCL = $(TILE_POWER_FLOW_DIR)/post_cts.tcl
