# Flow settings shared by every level

export PLATFORM = asap7
export ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 937
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/*.v))
export SDC_FILE = $(ROOT)/constraints/$(DESIGN_NAME).func.sdc

# Cells kept out of mapping, passed to ORFS on its command line because the
# platform would overwrite the list here. DFFHQx4 has no scan twin, and
# SLVT is left to repair so that it stays under its share of the cells.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ*

# Kit macros, with their only (typical) view in both corners
export MACRO_NAMES = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Analysis corners. The typical one serves the partition views only.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export CTS_EARLY_LEAF = 15

# Timing repair margins, in ps. Hold keeps 10 ps: a partition's hold
# slack fell by 5.4 ps from global routing to sign-off (combiner scan-in
# paths, +5.1 to -0.3 ps), and a block's hold reads 4 to 6 ps worse in
# flat timing than alone.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

# Slew and capacitance margin of the design repairs after placement, in
# percent of the limits. Sign-off's extraction read a 143-load net of the
# combiner 0.8% over the slew limit where the flow's own had it under.
export REPAIR_MARGIN = 5

# Global routing keeps a quarter of each layer's tracks free
export ROUTING_ADJUSTMENT = 0.25
