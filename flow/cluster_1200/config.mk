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

# Floorplan
# The strips of release 1.0, as west, east, north and south in um. Synthesis at the grade's period gives the
# east strip 4.5% more cell area (1,422.7 against 1,361.1 um2), which sized it 0.672 um wider in the first
# layouts of the grade, past the outline that both grades must share.
export CLUSTER_STRIPS = 10.032 17.184 5.040 5.040
