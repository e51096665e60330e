# attn_cluster layout settings of release 1.5: those of the 1.2 GHz grade with spare-cell islands and the
# revision pairs

CLUSTER_SPARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CLUSTER_SPARE_FLOW_DIR)/../cluster_1200/config.mk
export CLUSTER_SPARE_FLOW_DIR
export SPARE_FLOW_DIR = $(abspath $(CLUSTER_SPARE_FLOW_DIR)/../spare)

# Revision pairs
# Eight pairs of tie cells that give ID's revision byte, kept through the floorplan's repairs and placed
# beside the ID read register's bits with the islands.
export SPARE_REVISION_CELLS = u_ahb_slave.u_revision.gen_bit*
export SPARE_REVISION_PATTERN = ^u_ahb_slave\.u_revision\.gen_bit\[([0-9])\]\.(u_high|u_low)$$
export SPARE_REVISION_READ = u_ahb_slave.read_data\[%d\]*
export PRE_FLOORPLAN_TCL = $(CLUSTER_SPARE_FLOW_DIR)/floorplan.tcl

# Spare islands
# About 40 um apart along the strips, 25 in all. The west island beside the AHB-Lite slave is on hclk.
export SPARE_WEST = 4
export SPARE_EAST = 5
export SPARE_NORTH_SOUTH = 8
export SPARE_HCLK_UNIT = u_ahb_slave.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_SPARE_FLOW_DIR)/scan_stitch.tcl
