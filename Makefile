# ZGEMM tile

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

NUM_CORES ?= 8
FLOW = $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: test model cases function checks flow-ci place signoff clean

# Continuous integration
test: model cases function checks flow-ci

# Reference model tests
model:
	python3 -m unittest model/test_model.py

# Bench cases against their generator
cases:
	python3 model/gen_cases.py --check

# Lock, design description, bench runs and mutants of the RTL
function:
	mkdir -p build/ci
	signoff run signoff/zgemm_tile.toml --only lock,design,bench,mutants --out build/ci/function -j $(NUM_CORES) 2>&1 | tee build/ci/function.log
	tail -1 build/ci/function.log | grep -q '^SIGNOFF PARTIAL'

# Element latency and four-state reset behaviour of the RTL
checks:
	tclsh scripts/check_latency.tcl
	tclsh scripts/check_four_state.tcl

# Combiner through global placement, floorplan checks and early sign-off of every level
flow-ci:
	$(FLOW) ci

# Every level through global placement
place:
	$(FLOW) place

clean:
	rm -rf build/ci build/flow build/signoff
