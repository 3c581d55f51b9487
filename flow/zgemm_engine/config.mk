# Engine partition settings

export DESIGN_NAME = zgemm_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.93
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Power grid
export PDN_GRID = grid_partition.tcl

# Scan chains by clock domain and scan port bits
export SCAN_CHAINS = clk_core:0-2

# Global placement
export PLACE_DENSITY = 0.62
