# ZGEMM tile

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

NUM_CORES ?= 8
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: test model cases views function function-revb checks flow-ci place final handoff signoff release revb-rtl clean

# Continuous integration: every step runs, and the count of passed and
# failed steps closes the output
CI_STEPS = model cases function function-revb checks flow-ci
test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model tests
model:
	python3 -m unittest model/test_model.py

# Bench cases against their generator
cases:
	python3 model/gen_cases.py --check

# Macro views for power without the kit's placeholder clock energy
views:
	tclsh scripts/macro_power_views.tcl build/views

# Lock, design description, bench runs, mutants and coverage of the RTL
function: views
	mkdir -p build/ci
	signoff run signoff/zgemm_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j $(NUM_CORES) 2>&1 | tee build/ci/function.log
	tail -1 build/ci/function.log | grep -q '^SIGNOFF PARTIAL'

# The same for revision B, on the patched copy of the RTL
function-revb: views revb-rtl
	mkdir -p build/ci
	signoff run signoff/zgemm_tile_revb.toml --only lock,design,bench,mutants,coverage --out build/ci/function-revb -j $(NUM_CORES) 2>&1 | tee build/ci/function-revb.log
	tail -1 build/ci/function-revb.log | grep -q '^SIGNOFF PARTIAL'

# Element latency, four-state reset behaviour and plane read order of the RTL
checks:
	tclsh scripts/check_latency.tcl
	tclsh scripts/check_four_state.tcl
	tclsh scripts/check_plane_reads.tcl

# Combiner through global placement, floorplan checks and early sign-off of
# every level, then the register file's core reset decode in the top's
# netlist and the self-test of the ECO repeater procedures on the combiner
flow-ci: views
	$(FLOW) ci
	python3 scripts/check_reset_decode.py build/flow/zgemm_tile/1_synth.v
	mkdir -p build/ci
	openroad -no_init -no_splash -threads 1 -exit tests/flow/eco_repeat.tcl 2>&1 | tee build/ci/eco_repeat.log
	grep -q '^eco_repeat test: all passed$$' build/ci/eco_repeat.log

# Every level through global placement
place:
	$(FLOW) place

# Every level rebuilt to GDS, with the partitions' views
final:
	$(FLOW) final

# Hand-off views of every level of both revisions in build/handoff, after
# the layouts
handoff: final final-revb
	$(FLOW) handoff handoff-revb

# Revision B RTL: the frozen RTL with the overflow guard patch from eco/
REVB = build/revb
revb-rtl: $(REVB)/rtl/patched.stamp

$(REVB)/rtl/patched.stamp: eco/revb.patch $(wildcard rtl/*.v)
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)/rtl
	cp rtl/*.v $(REVB)/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(REVB) < eco/revb.patch
	touch $@

# Revision B layouts: the overflow guard as an ECO on revision A's routed
# combiner, with its views, and the overflow synchronizer as an ECO on
# revision A's routed tile
.PHONY: final-revb
final-revb: final revb-rtl
	$(FLOW) final-revb

# Every level of both revisions signed off, then the project's own checks
# on revision A (the floorplan check of every level on its placed database,
# one level at a time, since the tile's check brings the partitions' stages
# up to date and two makes of one level must not run side by side, and the
# checks of the final layouts and the RTL) and those that read
# layouts on revision B's, then the hand-off views. Under make -j3 the
# partitions build side by side and their sign-off runs go beside the top's
# flow. Each level's tools run at the thread count its signed-off layout was
# routed with, since a detailed route repeats exactly only at a fixed count.
SIGNOFF_CONFIGS = zgemm_engine zgemm_combiner zgemm_tile zgemm_combiner_revb zgemm_tile_revb
PINNED = THREADS_zgemm_engine=7 THREADS_zgemm_combiner=7 THREADS_zgemm_tile=12 \
	THREADS_revb_zgemm_combiner=4 THREADS_revb_zgemm_tile=12 \
	SIGNOFF_JOBS_zgemm_engine=3 SIGNOFF_JOBS_zgemm_combiner=3 SIGNOFF_JOBS_zgemm_tile=12 \
	SIGNOFF_JOBS_zgemm_combiner_revb=3 SIGNOFF_JOBS_zgemm_tile_revb=12

# The tile's revision B waits for revision A's sign-off, since the two do
# not fit in memory side by side. A level that fails to build leaves its
# configuration without a verdict, and the others go on.
signoff: views revb-rtl
	mkdir -p build/logs
	rm -f build/logs/signoff_*.rc
	$(FLOW) -k $(PINNED) $(addprefix signoff-,$(filter-out zgemm_tile_revb,$(SIGNOFF_CONFIGS))) || true
	$(FLOW) -k $(PINNED) signoff-zgemm_tile_revb || true
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    rc=$$(cat build/logs/signoff_$$config.rc 2>/dev/null || echo missing); \
	    echo "signoff $$config: exit $$rc: $$(tail -1 build/logs/signoff_$$config.log 2>/dev/null)"; \
	    test "$$rc" = 0 || failed=1; \
	done; \
	echo "own check: core reset decode"; \
	python3 scripts/check_reset_decode.py build/flow/zgemm_tile/1_synth.v || { echo "own check failed: core reset decode"; failed=1; }; \
	for level in zgemm_engine zgemm_combiner zgemm_tile; do \
	    echo "own check: floorplan of $$level"; \
	    $(FLOW) $(PINNED) check-$$level || { echo "own check failed: floorplan of $$level"; failed=1; }; \
	done; \
	for check in check_scan.tcl check_flat_timing.tcl "check_targets.tcl --stage final" check_latency.tcl check_four_state.tcl; do \
	    echo "own check: $$check"; \
	    tclsh scripts/$$check || { echo "own check failed: $$check"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks-revb || { echo "own checks of revision B failed"; failed=1; }; \
	$(FLOW) $(PINNED) handoff handoff-revb || { echo "hand-off views failed"; failed=1; }; \
	test $$failed -eq 0

# The own checks that read layouts, on revision B's: scan shift, flat timing
# and the targets with the IR shares. Revision B keeps revision A's engine,
# so the checks read folders of links, one for the flow outputs and one for
# the sign-off runs, that put the engine's revision A outputs beside
# revision B's combiner and tile. They run after revision A's checks, whose
# work folders they reuse.
REVB_CHECKS = build/revb/checks
.PHONY: own-checks-revb
own-checks-revb:
	rm -rf $(REVB_CHECKS)
	mkdir -p $(REVB_CHECKS)/flow $(REVB_CHECKS)/signoff
	ln -s $(CURDIR)/build/flow/zgemm_engine $(REVB_CHECKS)/flow/zgemm_engine
	ln -s $(CURDIR)/build/revb/flow/zgemm_combiner $(REVB_CHECKS)/flow/zgemm_combiner
	ln -s $(CURDIR)/build/revb/flow/zgemm_tile $(REVB_CHECKS)/flow/zgemm_tile
	ln -s $(CURDIR)/build/signoff/zgemm_engine $(REVB_CHECKS)/signoff/zgemm_engine
	ln -s $(CURDIR)/build/signoff/zgemm_combiner_revb $(REVB_CHECKS)/signoff/zgemm_combiner
	ln -s $(CURDIR)/build/signoff/zgemm_tile_revb $(REVB_CHECKS)/signoff/zgemm_tile
	@failed=0; \
	echo "own check of revision B: check_scan.tcl"; \
	tclsh scripts/check_scan.tcl --flow $(REVB_CHECKS)/flow || failed=1; \
	echo "own check of revision B: check_flat_timing.tcl"; \
	tclsh scripts/check_flat_timing.tcl --flow $(REVB_CHECKS)/flow --signoff $(REVB_CHECKS)/signoff || failed=1; \
	echo "own check of revision B: check_targets.tcl --stage final"; \
	tclsh scripts/check_targets.tcl --stage final --flow $(REVB_CHECKS)/flow --reports $(REVB_CHECKS)/signoff || failed=1; \
	test $$failed -eq 0

# The release bars on the layouts that make signoff built: signoff run
# --release of every configuration, each in a folder of its own so that the
# sign-off runs' reports stay. An open item fails a configuration here.
release:
	mkdir -p build/logs build/release
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    rc=0; \
	    signoff run signoff/$$config.toml --release -j $(NUM_CORES) --out build/release/$$config > build/logs/release_$$config.log 2>&1 || rc=$$?; \
	    echo "release $$config: exit $$rc: $$(tail -1 build/logs/release_$$config.log)"; \
	    test $$rc = 0 || failed=1; \
	done; \
	test $$failed -eq 0

clean:
	rm -rf build/ci build/flow build/signoff build/release
