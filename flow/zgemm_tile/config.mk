# Tile top-level settings

export DESIGN_NAME = zgemm_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis keeps the partitions as black boxes
export SYNTH_BLACKBOXES = zgemm_engine zgemm_combiner

# Views and layouts of the routed partitions
PARTITIONS = zgemm_engine zgemm_combiner
export BLOCK_LEFS = $(foreach name,$(PARTITIONS),$(ROOT)/build/flow/$(name)/$(name).lef)
export BLOCK_LIBS = $(foreach name,$(PARTITIONS),$(foreach corner,slow fast,$(ROOT)/build/flow/$(name)/$(name)_$(corner).lib))
export BLOCK_GDS = $(foreach name,$(PARTITIONS),$(ROOT)/build/flow/$(name)/6_final.gds)

# Floorplan, in um
export CORE_MARGIN = 1.08
export PARTITION_CHANNEL = 11.88
export LINK_STRIP = 8
export SOUTH_STRIP = 6
export NORTH_STRIP = 5
export SRAM_CLEARANCE = 4
export SRAM_GAP = 40
# Centre region from the combiner to the north die edge. It holds the
# staging SRAMs and about 4,200 um2 of the top's cells after the clock
# tree and repair, at about 55% of the free rows.
export CENTRE_HEIGHT = 68
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Global routing keeps no track of M6 and M7 free, because it already
# counts fewer than half of the M6 tracks over the partitions
export ROUTING_LAYER_ADJUSTMENTS = M6 0 M7 0

# Global routing stops after 15 extra iterations, which take about a
# minute each here, and leaves at most 300 congested places to the detailed
# router
export ROUTE_CONGESTION_ITERATIONS = 15
export ROUTE_OVERFLOW_LIMIT = 300

# Power grid
export PDN_GRID = grid_top.tcl

# Scan chains by clock domain and scan port bits. The partitions own bits
# 0 to 16.
export SCAN_CHAINS = clk_core:17-25 clk_cfg:26

# Global placement
export PLACE_DENSITY = 0.65

# Clock tree, by the top's own script. Clock gates are split into groups of
# at most CTS_GATE_SINKS registers on CTS_GATE_CELL copies, with up to
# CTS_GATE_CLUSTER_SIZE gates on a leaf buffer. Each partition gets a chain
# of buffers CTS_TAP_SPACING um apart, ending CTS_TAP_OFFSET um outside its
# clock pin, and delay buffers of about CTS_TAP_STEP ps balance the chains.
export CTS_SCRIPT = zgemm_tile/cts
export CTS_GATE_SINKS = 10
export CTS_GATE_CELL = ICGx3_ASAP7_75t_R
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_TAP_SPACING = 50
export CTS_TAP_OFFSET = 4
export CTS_TAP_STEP = 40

# Setup checks: the resets are bounded by a maximum delay only
export ASYNC_INPUTS = rst_core_n rst_cfg_n
