# ECO revisions: the frozen sources with the patches of eco/ applied, in a tree of their own

ECO_SRC := $(patsubst $(CURDIR)/%,%,$(abspath $(BUILD_DIR)/../eco/src))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-src eco-bench

# The tree is rebuilt whole, so a patch never meets an earlier copy.
eco-src: cases-big
	@mkdir -p $(dir $(ECO_SRC))
	@$(STAGE) $(ECO_SRC) $(ECO_INPUTS) design.json eco/eco_design.py $(ECO_PATCHES) -- "$(ECO_PATCHES)" -- \
	    sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -cf - --exclude=__pycache__ rtl tb tests model design.json | tar -xf - -C $(ECO_SRC) && \
	    for file in $(ECO_PATCHES); do \
	        echo "applying $$file"; \
	        patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	    done && \
	    $(PYTHON) eco/eco_design.py $(ECO_SRC)'

eco-bench: eco-src
	$(SIGNOFF) run signoff/dbf_eco.toml --only lock,design,bench --out build/signoff/eco-bench

# The revision's netlist, synthesized from the patched copy by the base's own script
ECO_BUILD := $(patsubst %/src,%/dbf,$(ECO_SRC))

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json

# The revision's layout: the edit list from the two synthesized netlists, then one ECO
# round on the base's final database (BUILD_DIR). BASE_READY=1 takes that database as it
# stands instead of bringing the base's stages up to date first.
.PHONY: eco-edits eco-resynth-selftest eco-final eco-gds eco-handoff eco-signoff

ECO_BASE_STAGE := $(if $(filter 1,$(BASE_READY)),,repair)
ECO_LIBERTY = --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach master,$(SRAM_MASTERS),--liberty $(ECO_BUILD)/views/$(master).lib)

# The cones' edit list is mapped again for area, and the result must be proven equal to it.
ECO_CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

eco-edits: eco-synth $(ECO_BASE_STAGE)
	@$(STAGE) $(ECO_BUILD)/eco_edits.txt scripts/eco_cones.py scripts/eco_resynth.py $(BUILD_DIR)/synth.v \
	    $(ECO_BUILD)/synth.v $(BUILD_DIR)/final.v -- "$(SETTINGS)" -- \
	    sh -c '$(PYTHON_EXE) scripts/eco_cones.py --base $(BUILD_DIR)/synth.v --patched $(ECO_BUILD)/synth.v \
	    --final $(BUILD_DIR)/final.v $(ECO_LIBERTY) \
	    --edits $(ECO_BUILD)/eco_cones_edits.txt --report $(ECO_BUILD)/eco_cones.rpt && \
	    $(PYTHON_EXE) scripts/eco_resynth.py --edits $(ECO_BUILD)/eco_cones_edits.txt \
	    --out $(ECO_BUILD)/eco_edits.txt --liberty $(ECO_CELL_LIBERTY) --work $(ECO_BUILD)/resynth'

# The proof of the mapped list must refuse a list with one gate changed.
eco-resynth-selftest:
	if $(PYTHON_EXE) scripts/eco_resynth.py --edits $(ECO_BUILD)/eco_cones_edits.txt \
	    --out $(ECO_BUILD)/eco_edits_broken.txt --liberty $(ECO_CELL_LIBERTY) \
	    --work $(ECO_BUILD)/resynth_selftest --break-one; then \
	    echo "eco_resynth passed a list with one gate changed"; exit 1; fi

# The ECO script edits, places and routes; the base's last repair round, started on that
# routed database, repairs it on its extracted parasitics, fills it and writes the views.
ECO_ROOM_NETS ?= 0
eco-final: eco-edits
	@$(STAGE) $(ECO_BUILD)/final.odb flow/eco.tcl flow/incremental.tcl flow/extract.tcl flow/repair.tcl flow/sram_drive.tcl \
	    flow/npc.tcl flow/scan.tcl flow/groute_common.tcl scripts/npc_pairs.py $(FLOW_COMMON) \
	    constraints/func.sdc $(ECO_BUILD)/eco_edits.txt $(BUILD_DIR)/final.odb \
	    -- "$(SETTINGS) ECO_ROOM_NETS=$(ECO_ROOM_NETS)" -- \
	    sh -c 'export BUILD_DIR=$(ECO_BUILD) && \
	    BASE_ODB=$(BUILD_DIR)/final.odb ECO_ROOM_NETS=$(ECO_ROOM_NETS) $(OPENROAD) -log $(ECO_BUILD)/eco.log flow/eco.tcl && \
	    STAGE=eco_routed $(OPENROAD) -log $(ECO_BUILD)/extract.log flow/extract.tcl && \
	    ROUND=3 START=eco_routed REPAIR=1 $(OPENROAD) -log $(ECO_BUILD)/repair3.log flow/repair.tcl'

eco-gds: eco-final
	@$(STAGE) $(ECO_BUILD)/final.gds scripts/stream_gds.py $(ECO_BUILD)/final.odb -- "$(SETTINGS)" -- \
	    $(PYTHON_EXE) scripts/stream_gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds dbf_top \
	    $(subst $(BUILD_DIR)/views,$(ECO_BUILD)/views,$(STREAM_ARGS))

# The revision's hand-off views, made as the base's are. Both revisions must have the same
# pin order, so the two files are compared.
eco-handoff: eco-gds handoff
	mkdir -p $(ECO_BUILD)/handoff
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/handoff/
	ODB=$(ECO_BUILD)/final.odb OUT=$(ECO_BUILD)/handoff/pin_order.csv $(OPENROAD) scripts/pin_order.tcl
	for mode in func shift; do BUILD_DIR=$(ECO_BUILD) MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl || exit 1; done
	for corner in ss tt ff; do \
	    BUILD_DIR=$(ECO_BUILD) CORNER=$$corner $(OPENROAD) -log $(ECO_BUILD)/handoff/$$corner.log flow/handoff.tcl || exit 1; \
	done
	diff $(BUILD_DIR)/handoff/pin_order.csv $(ECO_BUILD)/handoff/pin_order.csv

# The revision's sign-off, scan shift simulation and clock tree slew. make signoff runs them
# with the base's.
# The live-view change adds 21 registers on clk, and each joins the chain of the register
# nearest it (18 of the 19 of release 1.0 joined chain 2 on run r16's database), so the core
# chains may differ by up to 21 flops more than the base's one.
ECO_SCAN_SPREAD := 22
eco-signoff: eco-gds
	status=0; \
	$(SIGNOFF) run signoff/dbf_eco.toml -D base=$(BUILD_DIR) -D build=$(ECO_BUILD) --record || status=1; \
	$(MAKE) scan-sim SCAN_ODB=$(ECO_BUILD)/final.odb SCAN_DIR=$(ECO_BUILD)/scan SCAN_SPREAD=$(ECO_SCAN_SPREAD) || status=1; \
	$(MAKE) clock-slew BUILD_DIR=$(ECO_BUILD) ODB=$(ECO_BUILD)/final.odb || status=1; \
	$(MAKE) sram-slew BUILD_DIR=$(ECO_BUILD) ODB=$(ECO_BUILD)/final.odb || status=1; \
	$(MAKE) gds-antenna BUILD_DIR=$(ECO_BUILD) || status=1; \
	exit $$status

signoff: eco-signoff eco-handoff
