# attn_tile layout settings of release 1.2: those of release 1.0 with the power fixes

export TILE_POWER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_POWER_FLOW_DIR)/../tile/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_power.sdc
export TILE_VIEW_SDC = $(PROJECT_DIR)/constraints/tile_power_views.sdc

# Scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_POWER_FLOW_DIR)/scan_stitch.tcl

# Hold repair
# The platform bars every cell of a fractional drive, the kit's delay cells among them. Hold repair takes
# those here, because one delay cell replaces several buffers. The list is the platform's without HB*.
TILE_HOLD_CELLS ?= 1
ifeq ($(TILE_HOLD_CELLS),1)
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*
endif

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
