# Revision B of a level

# Revision B is revision A's routed layout with the overflow guard added
# by a scripted ECO: flow/eco_revb.tcl in the combiner, and
# flow/eco_revb_tile.tcl at the tile, which takes the combiner's revision B
# views. Its netlist for the equivalence check is the patched RTL
# synthesized with revision A's settings.

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

NUM_CORES ?= 3
export NUM_CORES
export BUILD_DIR = $(ROOT)/build/revb/flow/$(LEVEL)
B := $(BUILD_DIR)
export REVISION_A_DIR = $(ROOT)/build/flow/$(LEVEL)
export FINAL_INPUT = 5_eco
VIEW_CORNERS = slow fast typical

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIME = env time -f '$(LEVEL) revision B $@: %e s, %M kB peak'
SETTINGS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_DIR)/revb.mk

# The tile reads the combiner's revision B views and layout in place of
# revision A's, and the engine's as they are
revb_paths = $(subst /build/flow/zgemm_combiner/,/build/revb/flow/zgemm_combiner/,$(1))
ifneq ($(BLOCK_LEFS),)
export BLOCK_LEFS := $(call revb_paths,$(BLOCK_LEFS))
export BLOCK_LIBS := $(call revb_paths,$(BLOCK_LIBS))
export BLOCK_GDS := $(call revb_paths,$(BLOCK_GDS))
ECO_SCRIPT = eco_revb_tile
else
ECO_SCRIPT = eco_revb
endif

# Partition abstracts with M5 as routed, as revision A writes them
ABSTRACT_M5_SHAPES ?= 1
export ABSTRACT_M5_SHAPES

.PHONY: synth_revb eco_revb views_revb handoff_revb
synth_revb: $(B)/1_synth.v
eco_revb: $(B)/1_synth.v $(B)/6_final.gds $(B)/reports/eco_revb.rpt $(B)/reports/6_final_shift.rpt \
	$(if $(BLOCK_LEFS),,views_revb)

# Patched copy of the RTL. The top Makefile writes it, and flow/Makefile
# brings it up to date before it starts this file.
REVB_RTL_STAMP = $(ROOT)/build/revb/rtl/patched.stamp
$(REVB_RTL_STAMP):
	$(MAKE) --no-print-directory -C $(ROOT) revb-rtl

# Synthesis with revision A's settings on the patched RTL. Only the source
# list and the work folder differ.
ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" TMPDIR=/tmp \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk WORK_HOME=$(B)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	VERILOG_FILES="$(sort $(wildcard $(ROOT)/build/revb/rtl/*.v))"
ORFS_RESULTS = $(B)/orfs/results/asap7/$(LEVEL)/base

$(B)/1_synth.v: $(REVB_RTL_STAMP) $(SETTINGS)
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(LEVEL): synthesizing revision B"
	$(ORFS) do-yosys-canonicalize > $(B)/logs/1_canonical.log 2>&1 || { tail -20 $(B)/logs/1_canonical.log; exit 1; }
	$(TIME) $(ORFS) do-yosys 2>&1 | tee $(B)/logs/1_synth.log | grep -E '^(Chip area|Elapsed|ERROR)' || true
	@grep -q 'End of script' $(B)/logs/1_synth.log || { echo "$(LEVEL): synthesis failed, see $(B)/logs/1_synth.log"; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(B)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(B)/reports/1_synth_stat.txt

# ECO on revision A's final database, then the final stage of revision A
# on its result. Revision A's make rewrites its database unchanged unless
# its stamp changes, so the ECO follows the stamp.
# The tile's ECO starts again, up to three times, when the router stops on
# a pin without an access point (FLW-0183), with that pin's net rerouted too.
# Any other failure, and a third FLW-0183, fails the stage.
$(B)/5_eco.odb: $(REVISION_A_DIR)/6_final.stamp $(REVISION_A_DIR)/scan_chains.tsv $(SETTINGS) \
		$(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(ECO_SCRIPT).tcl $(FLOW_DIR)/eco_common.tcl $(if $(BLOCK_LEFS),$(FLOW_DIR)/eco_repeat.tcl) $(BLOCK_LEFS) $(BLOCK_LIBS) | $(REVISION_A_DIR)/6_final.odb
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(LEVEL): running the revision B ECO"
	rm -f $(B)/eco_extra_nets.txt
	cd $(ROOT) && for attempt in 1 2 3; do \
	    if $(TIME) $(OPENROAD) flow/$(ECO_SCRIPT).tcl 2>&1 | tee $(B)/logs/5_eco_revb.log; then break; fi; \
	    if ! grep -q 'FLW-0183' $(B)/logs/5_eco_revb.log || test $$attempt -eq 3; then exit 1; fi; \
	    echo "$(LEVEL): routing the ECO again with the nets of $(B)/eco_extra_nets.txt"; \
	done

$(B)/6_final.odb: $(B)/5_eco.odb $(FLOW_DIR)/final.tcl
	@echo "$(LEVEL): running the final stage of revision B"
	cd $(ROOT) && $(TIME) $(OPENROAD) flow/final.tcl 2>&1 | tee $(B)/logs/6_final.log

# Timing of the new paths and of scan shift
$(B)/reports/eco_revb.rpt: $(B)/6_final.odb $(FLOW_DIR)/eco_revb_report.tcl
	cd $(ROOT) && $(OPENROAD) flow/eco_revb_report.tcl 2>&1 | tee $(B)/logs/eco_revb_report.log

$(B)/reports/6_final_shift.rpt: $(B)/6_final.odb $(FLOW_DIR)/mode_report.tcl
	cd $(ROOT) && MODE_SDC=$(ROOT)/constraints/$(LEVEL).shift.sdc $(OPENROAD) flow/mode_report.tcl 2>&1 | tee $(B)/logs/6_final_shift.log

# Stream the layout with the kit's cells, and at the tile the partitions'
# own GDS, as revision A does
$(B)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(SETTINGS)
	@mkdir -p $(B)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(BLOCK_LEFS) --reference-dir $(B)

$(B)/6_final.gds: $(B)/6_final.odb $(B)/klayout.lyt $(BLOCK_GDS)
	@echo "$(LEVEL): streaming the revision B layout"
	cd $(B) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) klayout -zz -rd design_name=$(LEVEL) \
		-rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES) $(BLOCK_GDS)" -rd seal_file= \
		-rd out_file=$(B)/6_final.tmp.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/6_gds.log
	@! grep -q '^\[ERROR\]' $(B)/logs/6_gds.log
	python3 $(FLOW_DIR)/gds_dates.py $(B)/6_final.tmp.gds
	mv $(B)/6_final.tmp.gds $@

# Views of a revision B partition for the tile: the LEF, and a timing
# model for each corner, each written in a session that holds that corner
# only
PARTITION_VIEWS = $(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib)
views_revb: $(PARTITION_VIEWS)

$(PARTITION_VIEWS) &: $(B)/6_final.odb $(FLOW_DIR)/abstract.tcl
	@echo "$(LEVEL): writing the revision B views"
	cd $(ROOT) && $(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) $(TIME) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/abstract_$(corner).log &&) true

# Hand-off views of the revision B level in build/handoff/LEVEL_revb, as
# revision A writes its own
HANDOFF_DIR = $(ROOT)/build/handoff/$(LEVEL)_revb
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .v .spef .scan_chains.tsv .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

ifeq ($(BLOCK_LEFS),)
HANDOFF_MODELS = $(PARTITION_VIEWS)
define handoff_models
	cp $(HANDOFF_MODELS) $(HANDOFF_DIR)/
endef
else
# The tile's views come from the partitions' script, one corner a session,
# with a cover on every layer. Its typical model needs the partitions'
# typical models, which the tile's flow does not read.
HANDOFF_MODELS = $(patsubst %_slow.lib,%_typical.lib,$(filter %_slow.lib,$(BLOCK_LIBS)))
define handoff_models
	cd $(ROOT) && $(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) ABSTRACT_M5_SHAPES=0 \
		BLOCK_LIBS="$(BLOCK_LIBS) $(HANDOFF_MODELS)" $(TIME) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(B)/logs/handoff_$(corner).log &&) true
	mv $(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/
endef
endif

handoff_revb: $(HANDOFF_VIEWS)

# Remove the old views first, so that a failed run leaves none of them
$(HANDOFF_VIEWS) &: $(B)/6_final.odb $(B)/6_final.gds $(HANDOFF_MODELS) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/abstract.tcl
	@echo "$(LEVEL): writing the revision B hand-off views in $(HANDOFF_DIR)"
	rm -f $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $(B)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(B)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(B)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(B)/scan_chains.tsv $(HANDOFF_DIR)/$(LEVEL).scan_chains.tsv
	$(handoff_models)
	cd $(ROOT) && $(foreach mode,$(HANDOFF_MODES),HANDOFF_DIR=$(HANDOFF_DIR) \
		MODE_SDC=$(ROOT)/constraints/$(LEVEL).$(mode).sdc $(TIME) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(B)/logs/handoff_$(mode).log &&) true
	@ls -l $(HANDOFF_VIEWS)

# Run one Tcl script in revision B's environment, for reports by hand
.PHONY: script
script:
	cd $(ROOT) && $(OPENROAD) $(SCRIPT)
