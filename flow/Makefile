# Implementation flow of the tile and its partitions

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PARTITIONS = zgemm_engine zgemm_combiner
LEVELS = $(PARTITIONS) zgemm_tile
STAGES = synth floorplan tapcell pdn place cts global_route route eco slew split split2 skew final gds abstract

NUM_CORES ?= 8
# Threads of each level's tools. A detailed route repeats exactly only at
# a fixed count, so make signoff pins each level to the count that its
# signed-off layout was routed with; other targets use NUM_CORES.
$(foreach level,$(LEVELS),$(eval THREADS_$(level) ?= $(NUM_CORES)))
THREADS_revb_zgemm_combiner ?= $(NUM_CORES)
THREADS_revb_zgemm_tile ?= $(NUM_CORES)
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/level.mk

.PHONY: all place synth final early ci ci-place check
all: place

# Stage targets such as place-zgemm_engine
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval .PHONY: $(stage)-$(level))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): ; +$$(LEVEL_MAKE) NUM_CORES=$$(THREADS_$(level)) LEVEL=$(level) $(stage))))

# The top is built against the views of the routed partitions, and its
# layout holds their GDS
$(addsuffix -zgemm_tile,floorplan tapcell pdn place cts global_route route eco slew split split2 skew final gds): abstract-zgemm_engine abstract-zgemm_combiner
gds-zgemm_tile: gds-zgemm_engine gds-zgemm_combiner

# Each stage target runs the level's make of its own, so two targets of
# one level must not run side by side under make -j: a partition's views
# wait for its GDS, which holds every stage before them
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): gds-$(level)))

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Every level to GDS, with the partitions' views
final: $(addprefix gds-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

# Hand-off views of each level, from its final layout and, for a
# partition, the views its abstract stage wrote
.PHONY: handoff $(addprefix handoff-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval handoff-$(level): gds-$(level)))
$(foreach level,$(PARTITIONS),$(eval handoff-$(level): abstract-$(level)))
$(addprefix handoff-,$(LEVELS)): handoff-%:
	+$(LEVEL_MAKE) NUM_CORES=$(THREADS_$*) LEVEL=$* handoff
handoff: $(addprefix handoff-,$(LEVELS))

# Floorplan and settings check of each placed level
.PHONY: $(addprefix check-,$(LEVELS))
$(addprefix check-,$(LEVELS)): check-%: place-%
	+$(LEVEL_MAKE) NUM_CORES=$(THREADS_$*) LEVEL=$* check
check: $(addprefix check-,$(LEVELS))

# Early sign-off of each level, on its placed database or on its netlist
EARLY_zgemm_engine ?= place
EARLY_zgemm_combiner ?= place
EARLY_zgemm_tile ?= synth
early_input = build/flow/$(1)/$(if $(filter place,$(EARLY_$(1))),3_place.odb,1_synth.v)

.PHONY: $(addprefix early-,$(LEVELS))
.SECONDEXPANSION:
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)-$$*
	cd $(ROOT) && signoff run signoff/$*.toml --early $(call early_input,$*) 2>&1 | tee build/flow/$*/logs/early.log
	@tail -1 $(ROOT)/build/flow/$*/logs/early.log | grep -q '^SIGNOFF PARTIAL' || { echo "$*: early sign-off did not pass"; exit 1; }
early: $(addprefix early-,$(LEVELS))

# Continuous integration: the combiner through global placement with its
# floorplan check, and the early sign-off of every level. The engine is
# placed too, because its scan exceptions match paths only once its chains
# are stitched; the top is judged on its netlist.
ci-place: check-zgemm_combiner
ci: ci-place
	+$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile early NUM_CORES=$(NUM_CORES)

# Revision B of the combiner: the overflow guard as an ECO on revision A's
# routed database (flow/revb.mk), and its views for the tile
REVB_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/flow/revb.mk
.PHONY: eco_revb-zgemm_combiner eco_revb-zgemm_tile final-revb
eco_revb-zgemm_combiner: gds-zgemm_combiner
	$(MAKE) --no-print-directory -C $(ROOT) revb-rtl
	+$(REVB_MAKE) LEVEL=zgemm_combiner NUM_CORES=$(THREADS_revb_zgemm_combiner) eco_revb

# Revision B of the tile: the overflow synchronizer and STATUS read as an
# ECO on revision A's routed tile, with the combiner's revision B views
eco_revb-zgemm_tile: eco_revb-zgemm_combiner gds-zgemm_tile abstract-zgemm_engine
	$(MAKE) --no-print-directory -C $(ROOT) revb-rtl
	+$(REVB_MAKE) LEVEL=zgemm_tile NUM_CORES=$(THREADS_revb_zgemm_tile) eco_revb

final-revb: eco_revb-zgemm_combiner eco_revb-zgemm_tile

# Hand-off views of each revision B level in build/handoff/LEVEL_revb
REVB_LEVELS = zgemm_combiner zgemm_tile
.PHONY: handoff-revb $(addprefix handoff_revb-,$(REVB_LEVELS))
$(addprefix handoff_revb-,$(REVB_LEVELS)): handoff_revb-%: eco_revb-%
	+$(REVB_MAKE) LEVEL=$* NUM_CORES=$(THREADS_revb_$*) handoff_revb
handoff-revb: $(addprefix handoff_revb-,$(REVB_LEVELS))

# Sign-off of each configuration as soon as its layout is built, so that
# the partitions' runs go side by side with the top's flow under make -j.
# A run's exit status is kept in build/logs/signoff_NAME.rc and never stops
# the make, so that every configuration is judged; make signoff reads them.
# The recipe's shell stops at the first failing command, so the status is
# caught before it is written.
SIGNOFF_CONFIGS = $(LEVELS) zgemm_combiner_revb zgemm_tile_revb
$(foreach config,$(SIGNOFF_CONFIGS),$(eval SIGNOFF_JOBS_$(config) ?= $(NUM_CORES)))
.PHONY: signoff-levels $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff-zgemm_engine: gds-zgemm_engine abstract-zgemm_engine
signoff-zgemm_combiner: gds-zgemm_combiner abstract-zgemm_combiner
# The tile's run reads the partitions' sign-off reports (the levels check,
# and each partition's power), and a partition's run empties its folder
# when it starts, so the tile's run waits for theirs.
signoff-zgemm_tile: gds-zgemm_tile signoff-zgemm_engine signoff-zgemm_combiner
signoff-zgemm_combiner_revb: eco_revb-zgemm_combiner
signoff-zgemm_tile_revb: eco_revb-zgemm_tile
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	mkdir -p $(ROOT)/build/logs
	cd $(ROOT) && rm -f build/logs/signoff_$*.rc && \
	{ rc=0; signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) > build/logs/signoff_$*.log 2>&1 || rc=$$?; echo $$rc > build/logs/signoff_$*.rc; }
	@echo "$*: $$(tail -1 $(ROOT)/build/logs/signoff_$*.log)"
signoff-levels: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
