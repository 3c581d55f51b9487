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

NUM_CORES ?= 8
export NUM_CORES
export BUILD_DIR = $(ROOT)/build/flow/$(LEVEL)
B := $(BUILD_DIR)

# Run ORFS in a clean environment, so that the lists this file exports are not appended twice
ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" TMPDIR=/tmp \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk WORK_HOME=$(B)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_RESULTS = $(B)/orfs/results/asap7/$(LEVEL)/base

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIME = env time -f '$(LEVEL) $@: %e s, %M kB peak'

SETTINGS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(LEVEL)/config.mk
CONSTRAINTS = $(sort $(wildcard $(ROOT)/constraints/*.sdc))
LOAD = $(FLOW_DIR)/load.tcl

# Hash the inputs of a stage and replace its stamp only when a hash
# changes. The stage reruns when its stamp is newer than its output.
define stamp
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@sha256sum $(filter-out FORCE,$^) | cut -c1-64 > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(LEVEL): inputs of $(basename $(@F)) changed"; fi
endef

define openroad_stage
	@echo "$(LEVEL): running $(1)"
	cd $(ROOT) && $(TIME) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(B)/logs/$(2).log
endef

.PHONY: synth floorplan tapcell pdn place abstract check FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
tapcell: $(B)/2_tapcell.odb
pdn: $(B)/2_pdn.odb
place: $(B)/3_place.odb
abstract: $(B)/$(LEVEL).lef $(B)/$(LEVEL)_slow.lib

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

$(B)/3_place.stamp: $(B)/2_pdn.stamp $(CONSTRAINTS) $(LOAD) $(FLOW_DIR)/place.tcl FORCE
	$(stamp)

$(B)/3_place.odb: $(B)/3_place.stamp | $(B)/2_pdn.odb
	$(call openroad_stage,place,3_place)

# Abstract of a placed partition for the top
$(B)/abstract.stamp: $(B)/3_place.stamp $(FLOW_DIR)/abstract.tcl FORCE
	$(stamp)

$(B)/$(LEVEL).lef $(B)/$(LEVEL)_slow.lib &: $(B)/abstract.stamp | $(B)/3_place.odb
	$(call openroad_stage,abstract,abstract)

# Floorplan and settings check of the placed level
check: $(B)/3_place.odb
	cd $(ROOT) && $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log
