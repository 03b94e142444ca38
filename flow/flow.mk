# Flow targets, included by the top-level Makefile

THREADS ?= 8
DESIGN_JSON ?= design.json

# FLOORPLAN=rows builds release 1.0's outline in build/dbf; the arrangements on the die
# area goal build in folders of their own. DIE_AREA steps the outline of those.
FLOORPLAN ?= rows
DIE_AREA ?=
ASPECT ?=
ifeq ($(FLOORPLAN),rows)
BUILD_DIR ?= build/dbf
else
BUILD_DIR ?= build/$(FLOORPLAN)$(if $(DIE_AREA),-$(DIE_AREA))$(if $(ASPECT),-$(ASPECT))
endif
export THREADS DESIGN_JSON BUILD_DIR FLOORPLAN DIE_AREA ASPECT
export TMPDIR := /tmp

STAGE := scripts/stage_hash.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/report.tcl scripts/utilization.tcl
SETTINGS := THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
    FLOORPLAN=$(FLOORPLAN) DIE_AREA=$(DIE_AREA) ASPECT=$(ASPECT)

.PHONY: views synth floorplan pdn global place cts groute route repair gds handoff clock-report clock-slew sram-slew \
    npc-selftest ci-place check-floorplan check-floorplan-selftest area-breakdown

views:
	@mkdir -p $(BUILD_DIR)
	@$(STAGE) $(BUILD_DIR)/views flow/views.tcl flow/settings.tcl -- "$(SETTINGS)" -- \
	    tclsh flow/views.tcl

synth: views
	@$(STAGE) $(BUILD_DIR)/synth.v flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES) \
	    $(BUILD_DIR)/views -- "$(SETTINGS)" -- \
	    yosys -q -c flow/synth.tcl -l $(BUILD_DIR)/synth.log

floorplan: synth
	@$(STAGE) $(BUILD_DIR)/floorplan.odb flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl \
	    flow/blockages.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD_DIR)/synth.v $(BUILD_DIR)/views -- "$(SETTINGS)" -- \
	    $(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(BUILD_DIR)/pdn.odb flow/pdn.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/floorplan.odb -- "$(SETTINGS)" -- \
	    $(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

# Global placement always runs on 4 threads, because its result follows the thread
# count. The placement of run r07 (trial bu36) was made on 4.
GLOBAL_THREADS := 4
GLOBAL_SETTINGS = $(subst THREADS=$(THREADS),THREADS=$(GLOBAL_THREADS),$(SETTINGS))

global: pdn
	@$(STAGE) $(BUILD_DIR)/global.odb flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/pdn.odb -- "$(GLOBAL_SETTINGS)" -- \
	    env THREADS=$(GLOBAL_THREADS) openroad -exit -no_init -threads $(GLOBAL_THREADS) \
	    -log $(BUILD_DIR)/global.log flow/global_place.tcl

place: global
	@$(STAGE) $(BUILD_DIR)/place.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/global.odb -- "$(SETTINGS)" -- \
	    $(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

cts: place
	@$(STAGE) $(BUILD_DIR)/cts.odb flow/cts.tcl flow/clock_balance.tcl scripts/clock_report.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/place.odb -- "$(SETTINGS)" -- \
	    $(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

groute: cts
	@$(STAGE) $(BUILD_DIR)/groute.odb flow/groute.tcl flow/groute_clocks.tcl flow/groute_common.tcl \
	    flow/clock_balance.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/cts.odb -- "$(SETTINGS)" -- \
	    sh -c '$(OPENROAD) -log $(BUILD_DIR)/groute_clocks.log flow/groute_clocks.tcl && \
	    $(OPENROAD) -log $(BUILD_DIR)/groute.log flow/groute.tcl'

route: groute
	@$(STAGE) $(BUILD_DIR)/routed.odb flow/droute.tcl $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/groute.odb -- "$(SETTINGS)" -- \
	    $(OPENROAD) -log $(BUILD_DIR)/droute.log flow/droute.tcl

# REPAIR=0 takes the routed database to fill without repair.
REPAIR ?= 1
export REPAIR

export PYTHON_EXE

repair: route
	@$(STAGE) $(BUILD_DIR)/final.odb flow/extract.tcl flow/repair.tcl flow/incremental.tcl flow/npc.tcl flow/sram_drive.tcl \
	    flow/scan.tcl flow/groute_common.tcl scripts/npc_pairs.py $(FLOW_COMMON) constraints/func.sdc \
	    $(BUILD_DIR)/routed.odb -- "$(SETTINGS) REPAIR=$(REPAIR)" -- \
	    sh -c 'STAGE=routed $(OPENROAD) -log $(BUILD_DIR)/extract.log flow/extract.tcl && \
	    ROUND=1 $(OPENROAD) -log $(BUILD_DIR)/repair1.log flow/repair.tcl && \
	    STAGE=repaired $(OPENROAD) -log $(BUILD_DIR)/extract2.log flow/extract.tcl && \
	    ROUND=2 $(OPENROAD) -log $(BUILD_DIR)/repair2.log flow/repair.tcl && \
	    STAGE=repaired2 $(OPENROAD) -log $(BUILD_DIR)/extract3.log flow/extract.tcl && \
	    ROUND=3 $(OPENROAD) -log $(BUILD_DIR)/repair3.log flow/repair.tcl'

KIT_REF ?= $(PDK_ROOT)/sky130A/libs.ref
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
STREAM_ARGS = --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	--lef $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	--lef $(BUILD_DIR)/views/sky130_fd_sc_hd.lef \
	$(foreach master,$(SRAM_MASTERS),--lef $(BUILD_DIR)/views/$(master).lef) \
	--layout $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach master,$(SRAM_MASTERS),--layout $(KIT_REF)/sky130_sram_macros/gds/$(master).gds)

gds: repair
	@$(STAGE) $(BUILD_DIR)/final.gds scripts/stream_gds.py $(BUILD_DIR)/final.odb -- "$(SETTINGS)" -- \
	    $(PYTHON_EXE) scripts/stream_gds.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds dbf_top $(STREAM_ARGS)

# insertion delay and skew of both clocks at every corner, on the routed database
clock-report: repair
	for corner in ss tt ff; do \
	    CORNER=$$corner ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# standard-cell area of a database by class and unit, against the synthesized netlist,
# as a table in NAME_area.rpt and a CSV in NAME_area.csv beside the build's databases
ODB ?= $(BUILD_DIR)/final.odb
SYNTH ?= $(BUILD_DIR)/synth.v
AREA_NAME = $(BUILD_DIR)/$(basename $(notdir $(ODB)))_area

area-breakdown:
	ODB=$(ODB) SYNTH=$(SYNTH) CSV=$(AREA_NAME).csv \
	    openroad -exit -no_init -threads 1 -log $(AREA_NAME).rpt scripts/area_breakdown.tcl

# Slew at every pin of both clock trees against the clock path limit, at each corner in
# both modes, one session a corner and mode. The functional session extracts the database
# and the shift session reads its SPEF. A database without detailed routing takes
# ESTIMATE=placement or ESTIMATE=global instead.
CLOCK_SLEW_LIMIT ?= 0.150
CLOCK_SLEW_DIR = $(BUILD_DIR)/clock_slew
SRAM_SLEW_LIMIT ?=
SRAM_SLEW_DIR = $(BUILD_DIR)/sram_slew

# $(call slew_check,script,folder,limit,first line of the report)
define slew_check
	@mkdir -p $2
	status=0; \
	for corner in ss tt ff; do \
	    spef=$2/$$corner.spef; \
	    rm -f $$spef; \
	    for mode in func shift; do \
	        if [ -n "$(ESTIMATE)" ]; then parasitics="ESTIMATE=$(ESTIMATE)"; \
	        elif [ $$mode = func ]; then parasitics="SPEF_OUT=$$spef"; \
	        else parasitics="SPEF=$$spef"; fi; \
	        env CORNER=$$corner MODE=$$mode ODB=$(ODB) LIMIT=$3 $$parasitics \
	            $(OPENROAD) $1 > $2/$${corner}_$$mode.log 2>&1 || status=1; \
	        sed -n '/^$4 at/,$$p' $2/$${corner}_$$mode.log; \
	        grep -h '^\[ERROR\|^Error' $2/$${corner}_$$mode.log; \
	    done; \
	done; \
	exit $$status
endef

clock-slew:
	$(call slew_check,scripts/clock_slew.tcl,$(CLOCK_SLEW_DIR),$(CLOCK_SLEW_LIMIT),clock slew)

# The SRAM address and mask pins against the limit of the flow's views (flow/settings.tcl).
sram-slew:
	$(call slew_check,scripts/sram_slew.tcl,$(SRAM_SLEW_DIR),$(SRAM_SLEW_LIMIT),sram slew)

# hand-off views: GDS, abstract LEF, netlist, pin order, the SDC of each mode, and SPEF
# and Liberty for each corner, one session a corner
handoff: gds
	mkdir -p $(BUILD_DIR)/handoff
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(BUILD_DIR)/handoff/
	ODB=$(BUILD_DIR)/final.odb OUT=$(BUILD_DIR)/handoff/pin_order.csv $(OPENROAD) scripts/pin_order.tcl
	for mode in func shift; do MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl || exit 1; done
	for corner in ss tt ff; do \
	    CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/handoff/$$corner.log flow/handoff.tcl || exit 1; \
	done

# CI: the flow through global placement, the early sign-off and the floorplan check
ci-place: global
	signoff run signoff/dbf.toml --early $(BUILD_DIR)/global.odb
	ODB=$(BUILD_DIR)/global.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the CI database with one bank turned by 90 degrees.
check-floorplan-selftest:
	echo 'read_db $(BUILD_DIR)/global.odb; foreach inst [[ord::get_db_block] getInsts] {' \
	    'if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90;' \
	    '$$inst setPlacementStatus FIRM; break } }; write_db $(BUILD_DIR)/rotated.odb' \
	    > $(BUILD_DIR)/rotate_bank.tcl
	$(OPENROAD) $(BUILD_DIR)/rotate_bank.tcl
	if ODB=$(BUILD_DIR)/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a rotated bank"; exit 1; fi

# The npc.2 pair judge must name o21ai_0 beside and2_0 (the pair of run r09's npc.2
# error), pass two abutting inverters, and stop on a line that does not parse.
npc-selftest:
	@mkdir -p $(BUILD_DIR)
	printf 'sky130_fd_sc_hd__o21ai_0 MX sky130_fd_sc_hd__and2_0 MX\nsky130_fd_sc_hd__inv_1 R0 sky130_fd_sc_hd__inv_1 R0\n' \
	    > $(BUILD_DIR)/npc_selftest.txt
	$(PYTHON_EXE) scripts/npc_pairs.py $(BUILD_DIR)/npc_selftest.txt $(BUILD_DIR)/npc_selftest.out
	test "$$(cat $(BUILD_DIR)/npc_selftest.out)" = "sky130_fd_sc_hd__o21ai_0 MX sky130_fd_sc_hd__and2_0 MX"
	echo 'sky130_fd_sc_hd__o21ai_0 MX' > $(BUILD_DIR)/npc_selftest_bad.txt
	! $(PYTHON_EXE) scripts/npc_pairs.py $(BUILD_DIR)/npc_selftest_bad.txt $(BUILD_DIR)/npc_selftest_bad.out
