# attn_cluster layout settings of the 1.2 GHz grade: those of release 1.0 at the grade's period

CLUSTER_1200_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CLUSTER_1200_FLOW_DIR)/../cluster/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/cluster_1200.sdc
export CLUSTER_VIEW_SDC = $(PROJECT_DIR)/constraints/cluster_1200_views.sdc
