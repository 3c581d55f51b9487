# Tile top-level settings

export DESIGN_NAME = zgemm_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis keeps the partitions as black boxes
export SYNTH_BLACKBOXES = zgemm_engine zgemm_combiner

# Abstracts of the placed partitions
PARTITIONS = zgemm_engine zgemm_combiner
export BLOCK_LEFS = $(foreach name,$(PARTITIONS),$(ROOT)/build/flow/$(name)/$(name).lef)
export BLOCK_LIBS = $(foreach name,$(PARTITIONS),$(ROOT)/build/flow/$(name)/$(name)_slow.lib)

# Floorplan, in um
export CORE_MARGIN = 1.08
export PARTITION_CHANNEL = 11.88
export LINK_STRIP = 8
export SOUTH_STRIP = 6
export NORTH_STRIP = 5
export SRAM_CLEARANCE = 4
export SRAM_GAP = 10
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_GRID = grid_top.tcl

# Global placement
export PLACE_DENSITY = 0.65

# Setup checks: the resets are bounded by a maximum delay only, and the
# partitions' scan outputs have no timing arc until the chains are stitched
export ASYNC_INPUTS = rst_core_n rst_cfg_n
export UNTIMED_SCAN_OUTPUTS = scan_out*
