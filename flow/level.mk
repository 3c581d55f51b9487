# Stages of one level, from synthesis to global placement

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk
# Settings of the detailed route and of the ECO, which rerun those stages
# and the ones after them when they change
ROUTE_SETTINGS = $(wildcard $(FLOW_DIR)/$(LEVEL)/route.mk)
ifneq ($(ROUTE_SETTINGS),)
include $(ROUTE_SETTINGS)
endif
ECO_SETTINGS = $(wildcard $(FLOW_DIR)/$(LEVEL)/eco.mk)
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif
# A level with slew settings sizes the drivers of its routed slew misses
# in a stage of its own, which the final stage then reads
SLEW_SETTINGS = $(wildcard $(FLOW_DIR)/$(LEVEL)/slew.mk)
ifneq ($(SLEW_SETTINGS),)
include $(SLEW_SETTINGS)
endif
# A level with split settings then drives the far loads of its long nets
# near the slew limit through repeaters, in a stage after the slew stage
SPLIT_SETTINGS = $(wildcard $(FLOW_DIR)/$(LEVEL)/split.mk)
ifneq ($(SPLIT_SETTINGS),)
ifeq ($(SLEW_SETTINGS),)
$(error $(LEVEL) has split settings but no slew settings)
endif
include $(SPLIT_SETTINGS)
endif
# A level with port skew settings then swaps thresholds on the clock paths
# of its late port registers, the scan chains' ends among them
SKEW_SETTINGS = $(wildcard $(FLOW_DIR)/$(LEVEL)/skew.mk)
ifneq ($(SKEW_SETTINGS),)
include $(SKEW_SETTINGS)
endif
# A level with settings splitN.mk (N = 2, 3) runs the split stage again,
# round N on round N-1's database (5_splitN.odb)
SPLIT_MORE_ROUNDS = $(foreach n,2 3,$(if $(wildcard $(FLOW_DIR)/$(LEVEL)/split$(n).mk),$(n)))
$(foreach n,$(SPLIT_MORE_ROUNDS),$(eval include $(FLOW_DIR)/$(LEVEL)/split$(n).mk))
SPLIT_OUTPUT = $(if $(SPLIT_MORE_ROUNDS),5_split$(lastword $(SPLIT_MORE_ROUNDS)),5_split)
SPLIT_PREVIOUS_2 = 5_split
SPLIT_PREVIOUS_3 = 5_split2
export SKEW_INPUT = $(if $(SPLIT_SETTINGS),$(SPLIT_OUTPUT),$(if $(SLEW_SETTINGS),5_slew,5_eco))
export FINAL_INPUT = $(if $(SKEW_SETTINGS),5_skew,$(SKEW_INPUT))

NUM_CORES ?= 8
export NUM_CORES
export BUILD_DIR = $(ROOT)/build/flow/$(LEVEL)
B := $(BUILD_DIR)
VIEW_CORNERS = slow fast typical
PICTURE_WIDTH = 800

# Run ORFS in a clean environment, so that the lists this file exports are not appended twice
ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" TMPDIR=/tmp \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk WORK_HOME=$(B)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(B)/orfs/results/asap7/$(LEVEL)/base

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIME = env time -f '$(LEVEL) $@: %e s, %M kB peak'

SETTINGS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(LEVEL)/config.mk
CONSTRAINTS = $(ROOT)/constraints/common.sdc $(sort $(wildcard $(ROOT)/constraints/$(LEVEL).*.sdc)) \
	$(if $(BLOCK_LEFS),$(ROOT)/constraints/$(LEVEL).sdc,$(ROOT)/constraints/partition.sdc)
LOAD = $(FLOW_DIR)/load.tcl

# Partition abstracts that give M5 as the routed wires instead of a cover
# (flow/abstract.tcl), with an M5 blockage over the partitions at the top.
# The global router halves M6 over an M5 cover, and the link needs M6 over
# every partition (runs/partition_abstract_m5.rst). ABSTRACT_M5_SHAPES=0
# writes the covered abstracts.
ABSTRACT_M5_SHAPES ?= 1
export ABSTRACT_M5_SHAPES
M5_SHAPES_SETTING = $(if $(filter-out 0,$(ABSTRACT_M5_SHAPES)),ABSTRACT_M5_SHAPES=$(ABSTRACT_M5_SHAPES))

# Settings that a stamp holds besides the hashes of its files, only while
# they differ from the default, so that the default leaves stamps as they are
STAMP_SETTINGS_abstract.stamp = $(M5_SHAPES_SETTING)
STAMP_SETTINGS_2_floorplan.stamp = $(if $(BLOCK_LEFS),$(M5_SHAPES_SETTING))

# Hash the inputs of a stage and replace its stamp only when a hash
# changes. The stage reruns when its stamp is newer than its output.
define stamp
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; $(if $(STAMP_SETTINGS_$(@F)),echo '$(STAMP_SETTINGS_$(@F))';) } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(LEVEL): inputs of $(basename $(@F)) changed"; fi
endef

define openroad_stage
	@echo "$(LEVEL): running $(1)"
	cd $(ROOT) && $(TIME) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(B)/logs/$(2).log
endef

.PHONY: synth floorplan tapcell pdn place cts global_route route eco slew split skew final gds abstract check FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
tapcell: $(B)/2_tapcell.odb
pdn: $(B)/2_pdn.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
global_route: $(B)/5_global_route.odb
route: $(B)/5_route.odb
eco: $(B)/5_eco.odb
slew: $(B)/5_slew.odb
split: $(B)/5_split.odb
skew: $(B)/5_skew.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds
abstract: $(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib)

# Synthesis: ORFS reduces the RTL to the modules under this level first,
# and only a change in that reduced design reruns the mapping
$(B)/1_canonical.rtlil: FORCE
	@mkdir -p $(B)/logs
	$(ORFS) do-yosys-canonicalize > $(B)/logs/1_canonical.log 2>&1 || { tail -20 $(B)/logs/1_canonical.log; exit 1; }
	@if ! cmp -s $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $@; then cp $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $@; fi

$(B)/1_synth.stamp: $(B)/1_canonical.rtlil $(SETTINGS) FORCE
	$(stamp)

$(B)/1_synth.v: $(B)/1_synth.stamp
	@echo "$(LEVEL): running synthesis"
	$(TIME) $(ORFS) do-yosys 2>&1 | tee $(B)/logs/1_synth.log | grep -E '^(Chip area|Elapsed|ERROR)' || true
	@grep -q 'End of script' $(B)/logs/1_synth.log || { echo "$(LEVEL): synthesis failed, see $(B)/logs/1_synth.log"; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(B)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(B)/reports/1_synth_stat.txt

# Floorplan, taps, power grid and global placement
$(B)/2_floorplan.stamp: $(B)/1_synth.v $(SETTINGS) $(CONSTRAINTS) $(LOAD) $(BLOCK_LEFS) $(BLOCK_LIBS) \
		$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/$(LEVEL)/floorplan.tcl FORCE
	$(stamp)

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp | $(B)/1_synth.v
	$(call openroad_stage,floorplan,2_floorplan)

$(B)/2_tapcell.stamp: $(B)/2_floorplan.stamp $(FLOW_DIR)/tapcell.tcl FORCE
	$(stamp)

$(B)/2_tapcell.odb: $(B)/2_tapcell.stamp | $(B)/2_floorplan.odb
	$(call openroad_stage,tapcell,2_tapcell)

$(B)/2_pdn.stamp: $(B)/2_tapcell.stamp $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/$(PDN_GRID) FORCE
	$(stamp)

$(B)/2_pdn.odb: $(B)/2_pdn.stamp | $(B)/2_tapcell.odb
	$(call openroad_stage,pdn,2_pdn)

$(B)/3_place.stamp: $(B)/2_pdn.stamp $(CONSTRAINTS) $(LOAD) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
		$(if $(PLACE_FIXED_SCRIPT),$(FLOW_DIR)/$(PLACE_FIXED_SCRIPT).tcl) FORCE
	$(stamp)

$(B)/3_place.odb: $(B)/3_place.stamp | $(B)/2_pdn.odb
	$(call openroad_stage,place,3_place)

# Clock tree, routing and the final database
CTS_SCRIPT ?= cts
$(B)/4_cts.stamp: $(B)/3_place.stamp $(FLOW_DIR)/$(CTS_SCRIPT).tcl FORCE
	$(stamp)

$(B)/4_cts.odb: $(B)/4_cts.stamp | $(B)/3_place.odb
	$(call openroad_stage,$(CTS_SCRIPT),4_cts)

$(B)/5_global_route.stamp: $(B)/4_cts.stamp $(FLOW_DIR)/global_route.tcl FORCE
	$(stamp)

$(B)/5_global_route.odb: $(B)/5_global_route.stamp | $(B)/4_cts.odb
	$(call openroad_stage,global_route,5_global_route)

$(B)/5_route.stamp: $(B)/5_global_route.stamp $(FLOW_DIR)/route.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(B)/5_route.odb: $(B)/5_route.stamp | $(B)/5_global_route.odb
	$(call openroad_stage,route,5_route)

$(B)/5_eco.stamp: $(B)/5_route.stamp $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(ECO_SETTINGS) FORCE
	$(stamp)

$(B)/5_eco.odb: $(B)/5_eco.stamp | $(B)/5_route.odb
	$(call openroad_stage,eco,5_eco)

$(B)/5_slew.stamp: $(B)/5_eco.stamp $(FLOW_DIR)/eco_slew.tcl $(FLOW_DIR)/eco_common.tcl $(SLEW_SETTINGS) FORCE
	$(stamp)

$(B)/5_slew.odb: $(B)/5_slew.stamp | $(B)/5_eco.odb
	$(call openroad_stage,eco_slew,5_slew)

$(B)/5_split.stamp: $(B)/5_slew.stamp $(FLOW_DIR)/eco_split.tcl $(FLOW_DIR)/eco_repeat.tcl $(FLOW_DIR)/eco_common.tcl \
		$(SPLIT_SETTINGS) FORCE
	$(stamp)

$(B)/5_split.odb: $(B)/5_split.stamp | $(B)/5_slew.odb
	$(call openroad_stage,eco_split,5_split)

# Split round N runs the split stage in build/flow/LEVEL/splitN, where
# round N-1's database stands as its input, with the setup repair margin
# of SPLITN_SETUP_MARGIN_PS and cell names of its own
define split_round
$(B)/5_split$(1).stamp: $(B)/$(SPLIT_PREVIOUS_$(1)).stamp $(FLOW_DIR)/eco_split.tcl $(FLOW_DIR)/eco_repeat.tcl \
		$(FLOW_DIR)/eco_common.tcl $(SPLIT_SETTINGS) $(FLOW_DIR)/$(LEVEL)/split$(1).mk FORCE
	$$(stamp)

$(B)/5_split$(1).odb: $(B)/5_split$(1).stamp | $(B)/$(SPLIT_PREVIOUS_$(1)).odb
	@echo "$(LEVEL): running split round $(1)"
	rm -rf $(B)/split$(1)
	mkdir -p $(B)/split$(1)/logs $(B)/split$(1)/reports
	ln -s ../$(SPLIT_PREVIOUS_$(1)).odb $(B)/split$(1)/5_slew.odb
	cd $(ROOT) && BUILD_DIR=$(B)/split$(1) SPLIT_SETUP_MARGIN_PS=$(SPLIT$(1)_SETUP_MARGIN_PS) SPLIT_NAME_PREFIX=split$(1) \
		$$(TIME) $(OPENROAD) flow/eco_split.tcl 2>&1 | tee $(B)/logs/5_split$(1).log
	cp $(B)/split$(1)/5_split.odb $$@.tmp
	mv $$@.tmp $$@

.PHONY: split$(1)
split$(1): $(B)/5_split$(1).odb
endef
$(foreach n,$(SPLIT_MORE_ROUNDS),$(eval $(call split_round,$(n))))

$(B)/5_skew.stamp: $(B)/$(SKEW_INPUT).stamp $(FLOW_DIR)/eco_port_skew.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl \
		$(SKEW_SETTINGS) FORCE
	$(stamp)

$(B)/5_skew.odb: $(B)/5_skew.stamp | $(B)/$(SKEW_INPUT).odb
	$(call openroad_stage,eco_port_skew,5_skew)

$(B)/6_final.stamp: $(B)/$(FINAL_INPUT).stamp $(FLOW_DIR)/final.tcl FORCE
	$(stamp)

$(B)/6_final.odb: $(B)/6_final.stamp | $(B)/$(FINAL_INPUT).odb
	$(call openroad_stage,final,6_final)

# Timing of the routed level in scan shift
.PHONY: shift-report
shift-report: $(B)/6_final.odb
	cd $(ROOT) && MODE_SDC=$(ROOT)/constraints/$(LEVEL).shift.sdc $(OPENROAD) flow/mode_report.tcl 2>&1 | tee $(B)/logs/6_final_shift.log

# Stream the routed level with the kit's cells, and the partitions' own
# GDS at the top. The kit macros have no layout.
$(B)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(SETTINGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(BLOCK_LEFS) --reference-dir $(B)

$(B)/6_final.gds: $(B)/6_final.stamp $(B)/klayout.lyt $(BLOCK_GDS) | $(B)/6_final.odb
	@echo "$(LEVEL): streaming the layout"
	cd $(B) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) klayout -zz -rd design_name=$(LEVEL) \
		-rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES) $(BLOCK_GDS)" -rd seal_file= \
		-rd out_file=$(B)/6_final.tmp.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/6_gds.log
	@! grep -q '^\[ERROR\]' $(B)/logs/6_gds.log
	python3 $(FLOW_DIR)/gds_dates.py $(B)/6_final.tmp.gds
	mv $(B)/6_final.tmp.gds $@

# Views of a routed partition for the top: the LEF, and a timing model
# for each corner, each written in a session that holds that corner only
$(B)/abstract.stamp: $(B)/6_final.stamp $(FLOW_DIR)/abstract.tcl FORCE
	$(stamp)

$(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib) &: $(B)/abstract.stamp | $(B)/6_final.odb
	@echo "$(LEVEL): writing the views"
	cd $(ROOT) && $(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) $(TIME) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/abstract_$(corner).log &&) true

# Hand-off views of the routed level in build/handoff/LEVEL: the layout,
# netlist, parasitics and scan chain table of the final stage, the
# abstract, a timing model for each corner and the SDC of each mode.
# HANDOFF_FROM names the folder that holds the final database, which for
# revision A is the level's own.
HANDOFF_FROM = $(B)
HANDOFF_DIR = $(ROOT)/build/handoff/$(LEVEL)
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .v .spef .scan_chains.tsv .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

ifeq ($(BLOCK_LEFS),)
# A partition hands off the views that its abstract stage wrote for the top
HANDOFF_MODELS = $(HANDOFF_FROM)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_FROM)/$(LEVEL)_$(corner).lib)
define handoff_models
	cp $(HANDOFF_MODELS) $(HANDOFF_DIR)/
endef
else
# The top's views come from the partitions' script, one corner a session,
# with a cover on every layer that the tile uses. Its typical model needs
# the partitions' typical models, which the top's flow does not read. The
# script writes beside the database, so the views are moved from there.
HANDOFF_MODELS = $(patsubst %_slow.lib,%_typical.lib,$(filter %_slow.lib,$(BLOCK_LIBS)))
define handoff_models
	cd $(ROOT) && $(foreach corner,$(VIEW_CORNERS),BUILD_DIR=$(HANDOFF_FROM) CORNERS=$(corner) ABSTRACT_M5_SHAPES=0 \
		BLOCK_LIBS="$(BLOCK_LIBS) $(HANDOFF_MODELS)" $(TIME) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/handoff_$(corner).log &&) true
	mv $(HANDOFF_FROM)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_FROM)/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/
endef
endif

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(B)/handoff.stamp: $(HANDOFF_FROM)/6_final.stamp $(FLOW_DIR)/handoff.tcl $(if $(BLOCK_LEFS),$(FLOW_DIR)/abstract.tcl) FORCE
	$(stamp)

# Remove the old views first, so that a failed run leaves none of them
$(HANDOFF_VIEWS) &: $(B)/handoff.stamp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_MODELS) | $(HANDOFF_FROM)/6_final.odb
	@echo "$(LEVEL): writing the hand-off views in $(HANDOFF_DIR)"
	rm -f $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(HANDOFF_FROM)/scan_chains.tsv $(HANDOFF_DIR)/$(LEVEL).scan_chains.tsv
	$(handoff_models)
	cd $(ROOT) && $(foreach mode,$(HANDOFF_MODES),BUILD_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) \
		MODE_SDC=$(ROOT)/constraints/$(LEVEL).$(mode).sdc $(TIME) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(B)/logs/handoff_$(mode).log &&) true
	@ls -l $(HANDOFF_VIEWS)

# Floorplan and settings check of the placed level
check: $(B)/3_place.odb
	cd $(ROOT) && $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

# Layout picture for the documents
.PHONY: picture
picture: $(ROOT)/doc/images/$(LEVEL).png
$(ROOT)/doc/images/$(LEVEL).png: $(B)/6_final.gds $(FLOW_DIR)/picture.py
	@mkdir -p $(@D)
	klayout -zz -rd gds=$< -rd png=$@ -rd size=$(PICTURE_WIDTH) \
		-r $(FLOW_DIR)/picture.py

# Run one Tcl script in the level's environment, for reports by hand:
# make -f flow/level.mk LEVEL=zgemm_tile script SCRIPT=path/to/script.tcl
.PHONY: script
script:
	cd $(ROOT) && $(OPENROAD) $(SCRIPT)
