# ZGEMM tile

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

NUM_CORES ?= 8
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: test model cases views function function-revb checks flow-ci place final handoff signoff revb-rtl clean

# Continuous integration: every step runs, and the count of passed and
# failed steps closes the output
CI_STEPS = model cases function checks flow-ci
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

# Combiner through global placement, floorplan checks and early sign-off of every level
flow-ci:
	$(FLOW) ci

# Every level through global placement
place:
	$(FLOW) place

# Every level rebuilt to GDS, with the partitions' views
final:
	$(FLOW) final

# Hand-off views of every level in build/handoff, after the layouts
handoff: final
	$(FLOW) handoff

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
# combiner. The tile's ECO is not written yet.
.PHONY: final-revb
final-revb: final revb-rtl
	$(FLOW) eco_revb-zgemm_combiner

# Every level of both revisions signed off, then the project's own checks
# on revision A's final layouts
LEVELS = zgemm_engine zgemm_combiner zgemm_tile zgemm_combiner_revb
signoff: final final-revb handoff views
	@failed=0; \
	for level in $(LEVELS); do \
	    mkdir -p build/logs; \
	    signoff run signoff/$$level.toml -j $(NUM_CORES) 2>&1 | tee build/logs/signoff_$$level.log || failed=1; \
	done; \
	tclsh scripts/check_scan.tcl || failed=1; \
	tclsh scripts/check_flat_timing.tcl || failed=1; \
	tclsh scripts/check_targets.tcl --stage final || failed=1; \
	tclsh scripts/check_latency.tcl || failed=1; \
	tclsh scripts/check_four_state.tcl || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf build/ci build/flow build/signoff
