# Ickworth-DBF build and verification

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/dbf.toml
export TMPDIR ?= /tmp

.PHONY: all cases cases-big model-test bench mutants coverage ci ci-function ci-layout ci-own signoff help picture

all: bench

help:
	@echo "cases model-test bench mutants coverage lanes-bench ci-place ci signoff"

# reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py

cases-big:
	$(PYTHON) model/gen_cases.py --big

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# sign-off groups while working; each gets its own folder
bench: cases-big
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: cases-big
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage: cases-big
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/coverage

# the whole sign-off: both revisions to GDS, the command on each configuration, and the
# project's own checks. Each part runs all of its checks and fails at its end if one
# failed, so that under make -k a miss in one revision does not stop the other's checks.
.PHONY: signoff-base
signoff: signoff-base
signoff-base: cases-big gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record || status=1; \
	$(MAKE) scan-sim SCAN_ODB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) clock-slew ODB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) sram-slew ODB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) gds-antenna || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) trace-match || status=1; \
	exit $$status

# CI: model tests, the bench with mutants and coverage, the flow through global placement
# with the early sign-off and the floorplan check, and the self-tests of the project's own checks
ci-function: model-test cases-big
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# The three parts share nothing but the test cases, so they run side by side: the layout
# part (synthesis and global placement) takes most of the time.
ci: cases-big
	$(MAKE) -j 3 --output-sync=recurse ci-function ci-layout ci-own

ci-layout:
	$(MAKE) ci-place
	$(MAKE) scan-sim SCAN_ODB=$(BUILD_DIR)/global.odb
	$(MAKE) check-floorplan-selftest

ci-own:
	$(MAKE) xprop
	$(MAKE) lanes-bench
	$(MAKE) xprop-selftest
	$(MAKE) trace-selftest
	$(MAKE) npc-selftest
	$(MAKE) gds-antenna-selftest

-include flow/flow.mk
-include tests/trace/trace.mk
-include tests/scan/scan.mk
-include tests/xprop/xprop.mk
-include tests/lanes/lanes.mk
-include tests/antenna/antenna.mk
-include eco/eco.mk

# layout picture of the placed (or a named) database, fill cells left out so that the
# final database shows its placement
PICTURE_ODB ?= $(BUILD_DIR)/place.odb
KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
picture:
	echo 'read_db $(PICTURE_ODB); remove_fillers; write_def $(BUILD_DIR)/picture.def' > $(BUILD_DIR)/picture.tcl
	openroad -exit -no_init $(BUILD_DIR)/picture.tcl > $(BUILD_DIR)/picture.log
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/picture.def $(BUILD_DIR)/picture.png \
	    --lef $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	    --lef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	    --lef $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    --lef $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
