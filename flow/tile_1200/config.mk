# attn_tile layout settings of the 1.2 GHz grade: those of release 1.2 at the grade's period

export TILE_1200_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_1200_FLOW_DIR)/../tile_power/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_1200.sdc
export TILE_VIEW_SDC = $(PROJECT_DIR)/constraints/tile_1200_views.sdc
