# Revision B of a partition

# Revision B is revision A's routed layout with the overflow guard added
# by a scripted ECO (flow/eco_revb.tcl). Its netlist for the equivalence
# check is the patched RTL synthesized with revision A's settings.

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

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIME = env time -f '$(LEVEL) revision B $@: %e s, %M kB peak'
SETTINGS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_DIR)/revb.mk

.PHONY: synth_revb eco_revb
synth_revb: $(B)/1_synth.v
eco_revb: $(B)/1_synth.v $(B)/6_final.gds $(B)/reports/eco_revb.rpt $(B)/reports/6_final_shift.rpt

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
$(B)/5_eco.odb: $(REVISION_A_DIR)/6_final.stamp $(REVISION_A_DIR)/scan_chains.tsv $(SETTINGS) \
		$(FLOW_DIR)/load.tcl $(FLOW_DIR)/eco_revb.tcl | $(REVISION_A_DIR)/6_final.odb
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(LEVEL): running the revision B ECO"
	cd $(ROOT) && $(TIME) $(OPENROAD) flow/eco_revb.tcl 2>&1 | tee $(B)/logs/5_eco_revb.log

$(B)/6_final.odb: $(B)/5_eco.odb $(FLOW_DIR)/final.tcl
	@echo "$(LEVEL): running the final stage of revision B"
	cd $(ROOT) && $(TIME) $(OPENROAD) flow/final.tcl 2>&1 | tee $(B)/logs/6_final.log

# Timing of the guard paths and of scan shift
$(B)/reports/eco_revb.rpt: $(B)/6_final.odb $(FLOW_DIR)/eco_revb_report.tcl
	cd $(ROOT) && $(OPENROAD) flow/eco_revb_report.tcl 2>&1 | tee $(B)/logs/eco_revb_report.log

$(B)/reports/6_final_shift.rpt: $(B)/6_final.odb $(FLOW_DIR)/mode_report.tcl
	cd $(ROOT) && MODE_SDC=$(ROOT)/constraints/$(LEVEL).shift.sdc $(OPENROAD) flow/mode_report.tcl 2>&1 | tee $(B)/logs/6_final_shift.log

# Stream the layout with the kit's cells, as revision A does
$(B)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(SETTINGS)
	@mkdir -p $(B)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(B)

$(B)/6_final.gds: $(B)/6_final.odb $(B)/klayout.lyt
	@echo "$(LEVEL): streaming the revision B layout"
	cd $(B) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) klayout -zz -rd design_name=$(LEVEL) \
		-rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
		-rd out_file=$(B)/6_final.tmp.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/6_gds.log
	@! grep -q '^\[ERROR\]' $(B)/logs/6_gds.log
	mv $(B)/6_final.tmp.gds $@

# Run one Tcl script in revision B's environment, for reports by hand
.PHONY: script
script:
	cd $(ROOT) && $(OPENROAD) $(SCRIPT)
