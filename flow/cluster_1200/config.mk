# attn_cluster layout settings of the 1.2 GHz grade: those of release 1.0 at the grade's period

CLUSTER_1200_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CLUSTER_1200_FLOW_DIR)/../cluster/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/cluster_1200.sdc
export CLUSTER_VIEW_SDC = $(PROJECT_DIR)/constraints/cluster_1200_views.sdc

# Repair after the tree
# Repair that stops at zero left a west lane's valid pin, which enables 40 data registers through their input
# muxes behind three hold buffers, at +17.7 ps at SS in the first layout of the grade. Repair therefore aims at
# the 20 ps that the grade keeps at SS, as in the tile.
export SETUP_SLACK_MARGIN = 20
