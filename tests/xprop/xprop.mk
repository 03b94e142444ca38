# Four-state run of the RTL in Icarus: no control output unknown after reset

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
XPROP_DIR := build/scanwork/xprop
XPROP_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

XPROP_FILE_LIST = import json, os, sys; \
	root = sys.argv[1]; \
	design = json.load(open(os.path.join(root, "design.json"))); \
	paths = design["files"] + [macro["model"] for macro in design["macros"]]; \
	print("\n".join(os.path.join(root, path) for path in paths))

# Icarus reports every always_comb that reads a constant part select as
# "sorry", although it only widens the sensitivity. Any other sorry or error
# stops the run, because the model would then differ from the RTL.
XPROP_KNOWN_SORRY := sorry: constant selects in always_\* processes are not fully supported

# $(call xprop_run,source tree,work folder)
define xprop_run
	rm -rf $2
	mkdir -p $2
	$(PYTHON) -c '$(XPROP_FILE_LIST)' $1 > $2/files.f
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xprop_tb -o $2/xprop.vvp \
		$(XPROP_KIT)/primitives.v $(XPROP_KIT)/sky130_fd_sc_hd.v \
		-f $2/files.f $(CURDIR)/tests/xprop/xprop_tb.sv > $2/build.log 2>&1 \
		|| { tail -n 20 $2/build.log; echo "xprop: build of $1 failed, see $2/build.log"; exit 1; }
	! grep -v '$(XPROP_KNOWN_SORRY)' $2/build.log | grep -i 'sorry\|error' \
		|| { echo "xprop: Icarus does not support all of $1, see $2/build.log"; exit 1; }
	timeout 300 vvp -n $2/xprop.vvp > $2/run.log 2>&1; status=$$?; \
		grep '^xprop:' $2/run.log; \
		test $$status -eq 0 && grep -qx 'xprop: PASS' $2/run.log \
		|| { echo "xprop: FAIL on $1 (vvp exit $$status), see $2/run.log"; exit 1; }
endef

.PHONY: xprop xprop-selftest

xprop:
	$(call xprop_run,$(CURDIR),$(XPROP_DIR)/rtl)

# A copy of the RTL in which one control flop of each clock domain loses its
# reset must fail, naming that output. rtl/ itself is never touched.
XPROP_MUTANTS := sched_stream:rtl/dbf_top.sv axi_bvalid:rtl/dbf_regs.sv

xprop-selftest:
	@for mutant in $(XPROP_MUTANTS); do \
	    register=$${mutant%%:*}; file=$${mutant#*:}; tree=$(XPROP_DIR)/no-reset-$$register; \
	    rm -rf $$tree && mkdir -p $$tree || exit 1; \
	    $(PYTHON) -c '$(XPROP_FILE_LIST)' . | xargs -I{} cp --parents {} $$tree/ || exit 1; \
	    cp design.json $$tree/ || exit 1; \
	    $(PYTHON) tests/xprop/drop_reset.py $$file $$tree/$$file $$register || exit 1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-tree XPROP_TREE=$$tree > $$tree.log 2>&1; then \
	        echo "xprop-selftest: passed with $$register out of reset"; exit 1; \
	    fi; \
	    grep -m 1 "^xprop: X on $$register " $$tree.log \
	        || { tail -n 5 $$tree.log; echo "xprop-selftest: no X reported on $$register"; exit 1; }; \
	done
	@echo "xprop-selftest: 2 passed, 0 failed"

.PHONY: xprop-tree
xprop-tree:
	$(call xprop_run,$(abspath $(XPROP_TREE)),$(XPROP_TREE)/work)
