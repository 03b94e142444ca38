# Scan shift simulation of the stitched chains, from a placed or routed database

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SCAN_ODB ?= build/dbf/final.odb
SCAN_DIR := build/scanwork
SCAN_JOBS ?= 3
# The core chains are stitched to lengths that differ by one flop at most. A revision that
# adds registers to the chains nearest them may allow more (eco/eco.mk).
SCAN_SPREAD ?= 1
SCAN_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SCAN_LIBERTY = $(SCAN_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SCAN_MACRO_MODELS = $(shell $(PYTHON) -c 'import json; print(" ".join(macro["model"] for macro in json.load(open("design.json"))["macros"]))')
SCAN_PIN_MODELS = $(SCAN_KIT)/verilog/sky130_fd_sc_hd__blackbox.v $(SCAN_MACRO_MODELS)

# At 100,000 cells Verilator's data-flow pass and the C++ optimiser take most of
# the build, and the run is only 2,000 cycles, so both are turned off.
SCAN_VERILATOR_FLAGS = --binary --timing -j $(SCAN_JOBS) -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --top-module scan_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(call scan_netlist,database,work folder)
define scan_netlist
	@test -f $1 || { echo "scan: no database $1"; exit 1; }
	rm -rf $2
	mkdir -p $2
	SCAN_ODB=$1 SCAN_NETLIST=$2/netlist.v openroad -exit -no_init tests/scan/write_netlist.tcl \
		> $2/netlist.log 2>&1 && test -s $2/netlist.v \
		|| { tail -n 20 $2/netlist.log; echo "scan: no netlist written from $1"; exit 1; }
endef

# $(call scan_check,work folder)
define scan_check
	$(PYTHON) tests/scan/scan_chains.py check $1/netlist.v --models $(SCAN_PIN_MODELS) --out $1 \
		--max-spread $(SCAN_SPREAD)
	SCAN_LIBERTY=$(SCAN_LIBERTY) SCAN_MACRO_MODELS="$(SCAN_MACRO_MODELS)" \
		SCAN_NETLIST=$1/netlist.v SCAN_FLAT=$1/flat.v \
		yosys -q -l $1/flatten.log -c tests/scan/flatten.tcl > /dev/null 2>&1 \
		|| { tail -n 20 $1/flatten.log; echo "scan: flattening failed, see $1/flatten.log"; exit 1; }
	verilator $(SCAN_VERILATOR_FLAGS) +incdir+$1 $(SCAN_MACRO_MODELS) $1/flat.v tests/scan/scan_tb.sv \
		--Mdir $1/obj -o scan_sim > $1/build.log 2>&1 \
		|| { tail -n 20 $1/build.log; echo "scan: build failed, see $1/build.log"; exit 1; }
	timeout 600 $1/obj/scan_sim +chains=$1/chains.txt > $1/run.log 2>&1; status=$$?; \
		grep '^scan:' $1/run.log; \
		test $$status -eq 0 && grep -qx 'scan: PASS' $1/run.log \
		|| { echo "scan: FAIL (exit $$status), see $1/run.log"; exit 1; }
endef

.PHONY: scan-sim scan-sim-selftest scan-check

scan-sim:
	$(call scan_netlist,$(SCAN_ODB),$(SCAN_DIR)/sim)
	$(call scan_check,$(SCAN_DIR)/sim)

# one work folder with its own netlist.v
scan-check:
	$(call scan_check,$(SCAN_WORK))

# Each corruption of a copy of the netlist must fail, with its own message.
# Only the reset case gets past the chain trace into simulation.
SCAN_SELFTEST := $(SCAN_DIR)/selftest

scan-sim-selftest:
	$(call scan_netlist,$(SCAN_ODB),$(SCAN_SELFTEST))
	@for kind in cut cross length reset; do \
	    case $$kind in \
	        cut) expected='chain 2 is broken after' ;; \
	        cross) expected='chain 1 from scan_in\[1\] ends at scan_out\[4\]' ;; \
	        length) expected='core chain lengths differ by more than one flop' ;; \
	        reset) expected='scan: MISMATCH chain [0-9]* flop' ;; \
	    esac; \
	    mkdir -p $(SCAN_SELFTEST)/$$kind || exit 1; \
	    $(PYTHON) tests/scan/scan_chains.py corrupt $$kind $(SCAN_SELFTEST)/netlist.v \
	        --models $(SCAN_PIN_MODELS) --out $(SCAN_SELFTEST)/$$kind/netlist.v || exit 1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check \
	        SCAN_WORK=$(SCAN_SELFTEST)/$$kind > $(SCAN_SELFTEST)/$$kind.log 2>&1; then \
	        echo "scan-sim-selftest: the check passed with $$kind"; exit 1; \
	    fi; \
	    grep -m 1 "$$expected" $(SCAN_SELFTEST)/$$kind.log \
	        || { tail -n 5 $(SCAN_SELFTEST)/$$kind.log; echo "scan-sim-selftest: $$kind failed for another reason"; exit 1; }; \
	done
	@echo "scan-sim-selftest: 4 passed, 0 failed"
