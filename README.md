# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![run r33, the live-view revision's final database](runs/r33-revision.png)

The design is **not signed off**, and not at the specified 48% utilization.
Its layout is routed clean on an outline sized for 30% utilization, because no
arrangement at the specified 48% routed. The last finished layout breaks the
kit's antenna rule, and its live-view revision misses setup at 80 MHz.

The last finished layout of both revisions is run r33's, of `e23898e`: `make
-k -j2 eco-signoff eco-handoff THREADS=10` from a clean clone, with `build/`
linked to an empty folder, which built the base and laid out the live-view
revision as an ECO on the base's final database (runs/r33). Its flow predates
the antenna mend of `ea527b4` and the slew checks' parasitics of `5396a28`, so
the committed flow no longer builds those databases, and no build folder of
r33 is left:

- The base: **SIGNOFF OPEN** in sign-off of runs r30, r31 and r33, open only
  the die area goal. Its GDS breaks the kit's antenna rule on at least 181
  nets, measured with the metal and gates inside the macros and a driver or
  diode counted only from the metal that joins it, where sign-off's `antenna`
  check passed.
- The live-view revision: **SIGNOFF OPEN** in run r33 (`signoff run
  signoff/dbf_eco.toml`), 28 groups passed, open `slack` and `goals`. Setup at
  ss misses by 1.327 ns (`dbf_eco:slack`), so the revision does not run at
  80 MHz. The ECO budget was met (249 cells added, at most 250; 118 moved, at
  most 360). Its GDS, built on r33's base, was not measured for antennas.

Run r34 laid the base out again with the present flow (`make -k gds
THREADS=14` from a clean clone of `b4831a8`): the run-time copy of the cell
LEF without the antenna diode's gate area, read from the floorplan on, SRAM
LEF copies with a gate area of 0.06 on each input, and slew checks that read
the extracted parasitics back. It did not reach its final database: it stopped
in the antenna rounds of the repair stage's third round, so it has no GDS or
sign-off, and the revision was not laid out on it. Its routed database, before the repair stage,
still breaks the antenna rule: `make gds-antenna` fails on its GDS with 37
pieces over their limits, and the router's own check finds 34 nets (runs/r34).

The base's figures below come from runs r30, r31 and r33 (the same figures),
the revision's from run r33, except where a row names run r34.

| target | specification | base revision | live-view revision | source |
|---|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | met: +0.144 ns in sign-off (+0.151 ns in the flow's extraction); -0.473 ns routed, before the three repair rounds. The switch path, on the flow's extraction: +0.16 ns into the bank addresses, +0.72 ns into `next_row` | missed: -1.327 ns at ss in sign-off, 35 of 30,641 endpoints (-36.44 ns in all); -5.603 ns routed, before the last repair round. The worst path runs from `sched.open[1]` through the base's grant logic and six gates of the edit list to `next_row[15]`; the ECO's routes of the changed nets run several times longer than their pins' spread | sign-off, runs/r30, runs/r33 |
| hold | at ss, tt and ff | met in both modes: +0.164 ns (ss), +0.089 ns (tt), +0.051 ns (ff) in sign-off | met in both modes: +0.164 ns (ss), +0.089 ns (tt), +0.048 ns (ff) in sign-off | sign-off, runs/r30, runs/r33 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | 16 cycles, with priority in use | bench, test=workload |
| stream switch | at most 5 idle filter cycles | `MAX_GAP` reads 1 (`FIGURE switch_idle_cycles`), its count for rows back to back, so no idle cycle at a switch | the same, with priority in use | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | the recurrence is spread over four register stages by the segment order, with one segment issued and written back every cycle and no bubble; output trace equal to the frozen RTL's (`4df1a7a`) and to the single-cycle plain form's (`e0efd73`) over 27,715 cycles, 17 ports, each with the scheduler repairs applied (below). This reading of "the loop in one cycle" is for the block owner to accept | the same loop (the patch changes only the scheduler and the register bit) | `make trace-match` |
| size | about 36,000 cells | 84,388 cells after synthesis, with `SAO_LANES` = 8, the smallest block (6 lanes synthesize larger). The estimate left out most of the slot storage: about 14,000 flops hold the samples of blocks in flight, and delay-driven mapping adds buffers and wide gates (runs/r01). Nothing is padded or cut to meet the estimate | 84,284 cells after synthesis of the patched RTL, with 25 registers more | runs/r01, sign-off of r30 and r31 |
| ECO: cells added | at most 250 | | met: 249 in sign-off (239 of the edit list, the mapped list's 215 gates and 25 registers less one recycled gate; three buffers of the repair at placement; seven of the last repair round). The ECO script also counts its 48 antenna diodes (290), which sign-off's count leaves out | sign-off, runs/r33 |
| ECO: cells moved | at most 1% of the base's instances (360) | | met: 118 in sign-off (33 by the ECO script, 0.022%; sign-off also counts 188 cells resized) | sign-off, runs/r33 |
| ECO: frozen items | the base's clock tree, pins, pin order and outline | | met: sign-off's `frozen` passes; the hand-off pin order equals the base's | sign-off, runs/r33 |
| outline | 48% utilization at 1.6:1 | missed: die sized for 30% at 1.59:1 (5.83 mm2 in sign-off); 26.34% placed (`make check-floorplan`) | the base's outline, a frozen item (5.83 mm2 in sign-off) | runs/r30, runs/r31 |
| routing | met1 to met5, clean | global routing 0 overflows; detailed route clean in 13 passes, and every incremental route of the repair rounds clean in the database; sign-off's routing, DRC (0) and LVS pass | 526 changed nets routed again, clean in the database; sign-off's routing, DRC (0) and LVS pass | runs/r30, runs/r33 |
| antennas | none | missed: sign-off's `antenna` check passes (runs r30, r31 and r33), but r33's GDS breaks the kit's rule on at least 181 nets, measured with the macros' metal and gates; run r34's routed database, built with the mend, fails `make gds-antenna` with 37 pieces over and `check_antennas` with 34 nets; the repair rounds left 8, 7 and 11 (see Known issues) | run r33: sign-off's `antenna` check passes (48 diodes in the ECO's antenna rounds); its base's GDS breaks the kit's rule (see above), and `make gds-antenna` was not run on the revision's GDS | sign-off, runs/r33, runs/r34 |
| electrical | the Liberty limits at every corner | met: no slew, capacitance or fanout miss at ss, tt or ff in either mode | met, as the base | sign-off, runs/r30, runs/r33 |
| SRAM address and mask pins | 0.08 ns, in the flow's copies of the SRAM views | met on the final database of runs r30 and r33 in mode shift, whose session read the extracted SPEF: 196 pins, worst 74.2 ps at ss (`make sram-slew`); an estimate, on the typical-only views. Mode func has the same wires; its figure of 59.9 ps was timed without them and is not a measurement | run r33: 74.2 ps at ss in mode shift, an estimate; its figure for mode func (59.9 ps) was timed without the extracted wires and is not a measurement, and the check with the parasitics read back was not run on r33's databases | `make sram-slew`, runs/r33, runs/r34 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers, clock pin slew 150 ps at tt | met in sign-off: clock pin slew 104.96 ps at tt; port register skew 0.264 ns at ss against 0.5 ns | met in sign-off: clock pin slew 116.7 ps at tt; port register skew 0.263 ns | sign-off, runs/r30, runs/r33 |
| clock path limit | 150 ps at every clock pin (`set_max_transition -clock_path`) | missed: on run r34's routed database (the same tree) with the parasitics read back, 2,848 of 22,949 clock pins over 150 ps at ss in both modes (worst 992.2 ps), 1,753 at tt (609.7 ps), 1,183 at ff (424.1 ps); see Known issues | missed: the base's tree; not measured with the parasitics read back | `make clock-slew`, runs/r34 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.317% (5.71 mV worst), fed at the met5 strap ends on the die edges; an estimate, since the SRAMs' power is the 4 mW figure | 0.317% (5.71 mV); an estimate, as the base's | sign-off, runs r30, r31 and r33 |
| power | | 125.1 mW at tt on the workload; an estimate (the SRAMs' typical-only views) | 125.0 mW at tt; an estimate | sign-off, runs r30, r31 and r33 |
| scan | full scan, eight chains | 15,082 flops; `make scan-sim` passes on the final database (2,177 shifts, 17,424 checks) | 15,107 flops; `make scan-sim` passes (2,192 shifts, 17,544 checks) | runs/r30, runs/r33 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off, runs r30, r31 and r33 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (90% and 90%); survivors 10, 27, 28 and control 92 and 98 (see Open) | 27 of 30 and 19 of 20 (90% and 95%); survivors 10, 28, 29 and control 99, the same faults as the base's 10, 27, 28 and 98; 20 and control 92 proven equivalent (run r33, as r31) | sign-off, runs r30, r31 and r33 |

Timing that involves the SRAMs rests on the kit's typical-only view, derated by
10%, so those slacks are estimates.

The trace match compares with two reference commits that hold the scheduler,
register file and top of the RTL before its functional repairs. Each is built
with `tests/trace/scheduler_repairs.patch` applied, the diff of those three
files from the references to the present RTL, so that both sides carry the same
scheduler, the flush requests' `flush_again` included. The repairs change
STATUS in cycles that the trace's case reads, which is why the references need
them.

## Known issues

Misses that the sign-off command does not show, each by the name of the check
that finds it, with the figure measured on run r34's final database:

Misses that the sign-off command does not show, each by the name of the check
that finds it, with the figure measured on run r34's routed database before its
repair stage (its clock tree is the tree of runs r30 to r33: the same netlist,
placement and tree stage, with the same figures up to global routing). `make
clock-slew` extracted it, wrote the SPEF and read it back in mode func, and
read the same SPEF in mode shift, so both modes give the same figures. The
first four items also fail in a measurement of r33's base with the limit
applied to the clock paths (2,656, 1,621, 1,112 and 2,656 pins over, worst
0.978 ns at ss), which counted two more items of `dbf:electrical` as failing
without naming them; the last two below are the rest of the six that
`make clock-slew` measures.

- `dbf:electrical:slew/func/ss_100C_1v60`: 2,848 of 22,949 clock pins over
  150 ps, worst 992.2 ps at `clkbuf_leaf_6_clk/A` and `clkbuf_leaf_5_clk/A`.
- `dbf:electrical:slew/func/tt_025C_1v80`: 1,753 pins over, worst 609.7 ps
  at `clkbuf_leaf_5_clk/A`.
- `dbf:electrical:slew/func/ff_n40C_1v95`: 1,183 pins over, worst 424.1 ps
  at `clkbuf_leaf_6_clk/A`.
- `dbf:electrical:slew/shift/ss_100C_1v60`: 2,848 pins over, worst 992.2 ps,
  the same pins.
- `dbf:electrical:slew/shift/tt_025C_1v80`: 1,753 pins over, worst 609.7 ps.
- `dbf:electrical:slew/shift/ff_n40C_1v95`: 1,183 pins over, worst 424.1 ps.

The worst pins are the inputs of the `clk` tree's upper buffers and of the
clock gate delay cells that balance the gated subtrees, all on the net of
`clkbuf_1_1_0_clk` (a `clkbuf_16`), whose 14 input pins, antenna diodes among
them, span 866 by 645 um; below them the slew carries down the tree, and
registers read up to 160.2 ps at ss. The tree
stage builds to the tree builder's own slew target, not to the constraints'
150 ps, and the tree was not rebuilt. A tree built to the limit (run r26) met
it at the tree stage but for the two clock ports, at a cost of 2.9 ns of skew
and -0.920 ns of setup; its scripts are kept as `runs/r26-clock-slew.patch`,
outside the flow, and apply to the flow of `e106d8a`.

- `make gds-antenna` on run r34's routed database: FAIL, 37 of 1,032,553
  judged pieces over their limits (26 on met3, 5 on met5, 3 each on met1 and
  met2). The worst by its ratio over the limit is `_084917_/A` (`net26460`),
  1,915 on met3 against 400; most of the rest are the inputs of the SRAM read
  data's bank buffers, whose nets come from a `buf_12` over long met3 and met5
  wires and already carry up to 33 diodes (`bank_buffer_18128841/A`:
  13,198 against 7,295 with 27 diodes joined). The router's `check_antennas`
  finds 34 nets on the same database. The repair stage's rounds left 8, 7
  and (after the third round's route, before its antenna rounds) 11 nets;
  the final database was not reached.

## Release 1.0

Release 1.0 is commit `8c2cb06`, made by run r20 (`make -k -j3 signoff
THREADS=11` from a clean clone of `b42b632`). It holds both revisions of the
RTL before the functional repairs, each SIGNOFF OPEN with only the die area
goal open, and `signoff run --release` fails on that goal alone in both. Its
figures are in runs/r20. The present RTL's layout is runs r30, r31 and r33 above,
new runs of both revisions from the flow, so no ECO or metal-change script was
written for release 1.0's databases and none is kept for them.

## What is needed

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs the
  design off; the project neither wraps nor tests it.
- Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout
  with its Python module, and the sky130A PDK with the sky130 SRAM macros under
  `PDK_ROOT` (default `/opt/pdk`); `FLOW_HOME` for two run-time files of the flow
  (the Kogge-Stone carry map and the RC settings).
- Python 3 with numpy and pytest (installed by `.ci/run`).

## Running

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It writes the test cases and then runs three parts side by side: the model's
tests with `signoff run --only lock,design,bench,mutants,coverage`; the flow
through global placement with `signoff run --early`, the scan shift simulation
and the floorplan check on the placed database; and the four-state simulation,
the bench's stall and workload runs at 6 and 12 SAO lanes (`make lanes-bench`)
and the self-tests of our own checks (four-state run, trace match, npc.2 pair
judge, GDS antenna check). Global placement alone takes 19 to 25 minutes of that on its four
threads (its result follows the thread count), so the 20-minute aim is not
met; the time measured is under Open.

| command | what it does |
|---|---|
| `make cases` | writes the test cases of the reference model into `tests/cases/` |
| `make bench` | the testbench's runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement into `build/dbf/` |
| `make cts` | clock trees without the builder's delay buffers, register leaves bounded, every group balanced on legal placement, repair |
| `make groute` | global routing with layer RC fitted to extraction, clock groups balanced again on its parasitics, repair, antenna diodes |
| `make route` | detailed routing, up to sixteen passes, then two rounds of antenna repair and routing again |
| `make repair` | three incremental rounds on extracted parasitics: repair, cells moved out of npc.2 abutments, only the touched nets routed again and checked in the database (a marker left after three routes of its nets is listed and counted, for sign-off's DRC), antenna rounds; the last round repairs slew and capacitance to a 2% margin, splits the long nets still over their limits and repairs hold to a wider margin; then fill and the final database, DEF and netlist (`REPAIR=0` keeps the routed database up to fill) |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, pin order, the SDC of both modes, and SPEF and Liberty for each corner, one session a corner |
| `make eco-src` | the live-view revision's sources: the frozen ones with `eco/*.patch` applied, in `build/eco/src/` |
| `make eco-bench` | the live-view revision's bench runs through `signoff run signoff/dbf_eco.toml --only lock,design,bench` |
| `make eco-synth` | the live-view revision's netlist, by the base's synthesis script |
| `make eco-final` | the live-view revision's layout: the edit list from both netlists (`scripts/eco_cones.py`), its new gates mapped again for area and proven equal to it by yosys' equivalence passes (`scripts/eco_resynth.py`; `make eco-resynth-selftest` must see that proof refuse a list with one gate changed), then one ECO round on the base's final database (`flow/eco.tcl`: the edits, the new cells dealt over the ECO room, or over a square of twice its side where they are wanted when the room lies farther from them, sizing of the changed nets, and the whole design routed again, globally and in detail; `ECO_ROUTE=0` or `global` stops after legalization or the global route for trials); `BASE_READY=1` takes the base's database as it stands |
| `make eco-gds`, `make eco-handoff` | the revision's GDS, and its hand-off views, with its pin order compared with the base's |
| `make eco-signoff` | `signoff run signoff/dbf_eco.toml` and the scan shift simulation on the revision |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make clock-slew` | the transition at every pin of both clock trees (buffers, gates, registers, SRAMs, ports) at ss, tt and ff in both modes against the 150 ps of the constraints' clock path limit, on the extracted final database (`ODB=...`, or `ESTIMATE=placement` or `global` for one not routed); it fails where a pin is over, and where it cannot extract or read a file |
| `make sram-slew` | the transition at the address and mask pins of the nine SRAMs (196 pins) at ss, tt and ff in both modes against the 0.08 ns that the flow's copies of the SRAM views carry, on the same parasitics as `make clock-slew`; it fails where a pin is over |
| `make gds-antenna` | the antenna ratios of the final GDS (`GDS=...`) by the technology LEF's OXIDE1 rules, each layer on the connections up to it, with the metal and gates inside the cells and SRAM macros; a piece that the routing reaches is judged, one wholly inside a kit cell or macro is counted only; it fails where a judged piece is over its limit, and where it cannot read a file or layer or finds nothing to judge |
| `make gds-antenna-selftest` | ten small layouts, written at test time by `tests/cases/antenna/make_cases.py`, each held to its verdict and worst piece (`tests/cases/antenna/expected.txt`) |
| `make scan-sim` | the scan shift simulation of a placed or routed database (`SCAN_ODB=...`) |
| `make xprop` | the four-state simulation of the RTL in Icarus |
| `make check-floorplan` | the project's floorplan and scan target check on the placed database |
| `make npc-selftest` | the self-test of `scripts/npc_pairs.py`, which judges abutting cells against npc.2 |
| `make picture` | a small PNG of the placed (or a named, `PICTURE_ODB=...`) database, fill cells left out |
| `make area-breakdown` | the standard-cell area of a database (`ODB=...`, default the final one) by class and by unit, and its walk from the synthesized netlist (`SYNTH=...`), into `NAME_area.rpt` and `NAME_area.csv` in the build folder; it stops when a cell fits no class or the classes do not add up to the database's cell area |
| `make lanes-bench` | the bench's stall and workload runs at 6 and 12 SAO lanes, each built against a copy of the RTL whose `dbf_top` default is changed, since the sign-off bench cannot set the dut's parameters; it fails when a run does not end in BENCH PASS, or when the copy does not hold that default exactly once |
| `make trace-match` | the output trace of the RTL against the frozen RTL's and the single-cycle plain form's, each with the scheduler's repairs applied (`tests/trace/reference.txt`) |
| `make signoff` | both revisions to GDS, every sign-off check on each, the hand-off views of both, and our own checks; run it as `make -k`, so that a miss in one revision leaves the other's checks running |

Each flow stage saves its database in `build/dbf/` and is redone only when the
content of its inputs changes. A run elsewhere names its folder with
`BUILD_DIR=build/NAME`, and sign-off then takes `-D build=build/NAME`.

`make` builds release 1.0's outline (`FLOORPLAN=rows`, 5.83 mm2 in runs r30 and r31, in
`build/dbf/`) by default. The arrangements on the die area goal build beside
it in folders of their own, named after the arrangement, the die area and the
ratio: `FLOORPLAN=tight-rows` (two rows of four banks with narrow gaps, on
4.58 mm2 at 1.7:1 unless `DIE_AREA=` and `ASPECT=` say otherwise),
`FLOORPLAN=ring` and `FLOORPLAN=island` (rows of three along the north and
south edges, at 1.6:1). For example `make groute FLOORPLAN=tight-rows
DIE_AREA=5000000 ASPECT=1.65` builds into `build/tight-rows-5000000-1.65/`,
and sign-off then takes `-D build=build/tight-rows-5000000-1.65`. The default
stays release 1.0's outline until one of these signs off at least as well.

## Status

The RTL is frozen at commit `4df1a7a`, with the reset synchroniser's copy (see
the specification, section RTL freeze) and the functional repairs since. From
then on an RTL change needs a reason from a report, a review or a failing test,
and any later restructuring of the loop must reproduce the frozen RTL's output
trace.

The RTL follows the interface specification in these cases, each with a bench
phase (or, for the lane count, `make lanes-bench`) that fails without the
repair: a Bs of 3 filters nothing; chroma tags are right below chroma row 1024;
a register write that gives a waiting stream a configuration error keeps its
picture from starting; a picture of 128 CTU rows ends; every flush request made
while the stream's previous flush runs, however many, is kept until a flush has
served it; a flush or disable between the first grant after a core reset and
that row's data ends the picture; at 6 SAO lanes a slot waits until the output
buffer has room for the beats still on their way; and in the live-view revision
the round robin is bounded after a priority grant, so a stream enabled after it
waits through no more than two grants.

Closed: the specification (`doc/`), the bit-exact reference model and its cases,
the RTL of every unit at full size with `SAO_LANES` = 8, the testbench
(coverage and mutants above their bars), the edge loop in four stages proved by
the trace match and reviewed (row G of the design review), full scan with eight
chains checked by our own shift simulation on the final database, the
four-state simulation, the constraints of both modes, and a flow that rebuilds
both revisions from a clean checkout to their GDS, sign-off and hand-off views
(runs r20, r30, r31 and r33, with the flow of those runs). On runs r30 and r31
(and in sign-off on run r33's base, with the same figures) the base's sign-off
closes setup and hold at every corner in both modes, the electrical limits,
DRC, LVS, sign-off's antenna check, IR drop and the tree's clock pin slew at tt,
and the SRAM address and mask pins meet 0.08 ns at every corner in mode shift,
whose session read the extracted wires. The repair stage repairs the routed database in three incremental
rounds and routes again only the touched nets, checked in the database after
each route; its last round sizes the SRAM pin drivers to `buf_8` before it
splits the long nets, repairs setup without cloning gates, and clears the tie
cells' padding before fill (runs/r28).

The live-view revision (`eco/`, `signoff/dbf_eco.toml`) is built by its RTL and
bench patches and the ECO on the base's final database. The ECO's edit list
comes from the cones of the two synthesized netlists, mapped again for area and
proven equal (215 gates and 25 registers in runs r31 to r33). The scheduler
lies 207 um from the ECO room that the floorplan keeps. The gates that lead
into the base's logic without a register between, and their fan-in back to a
register (31 gates in run r33), stay where they are wanted; the rest of the
new cells are dealt over a square of twice the room's side centred where they
are wanted, in columns by their order in x and each by its order in y. The
changed nets are sized, not buffered, at placement, routed again among the
base's wires, and the base's last repair round finishes the database. In run
r33 its sign-off meets the ECO budget (249 added, 118 moved), the frozen
items, hold, the electrical limits, DRC, LVS and sign-off's antenna check, and its pin order
equals the base's.

Open, with figures in `signoff/pending` and the run records:

- The live-view revision misses setup at ss by 1.327 ns in sign-off (35 of
  30,641 endpoints, -36.44 ns in all), so it does not meet 80 MHz as laid out
  in run r33. The worst path runs from `sched.open[1]` through the base's
  grant logic (`clkinv_1` into 0.03 pF and `a31oi_4` into 0.09 pF, which the
  last round did not size) and six gates of the edit list to `next_row[15]`.
  The ECO routes the changed nets among the base's wires several times longer
  than their pins' spread, the critical cone's own nets too (`eco_net_98`:
  0.098 pF for 118 um of half-perimeter); before the last repair round setup
  read -5.603 ns, led by the register file's new priority registers, which sit
  on a `cfg_clk` leaf 170 to 207 um from their loads (0.188 pF on an
  `sdfrtp_1`). The last round sizes gates only (227 for setup); a second such
  round, tried in a copy of the folder, stopped in its first iteration with
  RSZ-0074 on a global route that missed pins (runs/r33). The repair at
  placement buffers nothing, because the edit list alone is 239 of the 250
  cells, and sign-off counts 249. The patched RTL itself costs little: on the
  two synthesized netlists with no wires the worst path into `next_row` reads
  +4.775 ns in the base and +4.617 ns in the revision (runs/r32). Run r31,
  with every new cell dealt over the square (`ECO_CRITICAL=0`), missed by
  1.857 ns (278 endpoints, -219.7 ns).
- The ECO script counts 48 antenna diodes that sign-off does not count as
  added cells. `repair_antennas -jumper_only` in their place added no cell in
  a trial of run r31, but the route after it changed nothing by the router's
  count, and the trial was stopped before its next antenna check (trial N,
  runs/r31).
- The design is not at the specified 48% utilization. At 48% global routing
  overflowed with three arrangements of the banks and with a netlist of 26%
  fewer cells (runs r05 to r07). Two rows of four banks along the long edges
  route, but four banks and three gaps need the width of the outline for 30%
  at 1.6:1, a die of 5.83 mm2 against the die area goal of 4.58 mm2. Whether
  the target stays at this cell count is the block owner's call.
- No arrangement on the die area goal has been routed in detail. The best
  global routes are the tight rows (two rows of four banks with narrow gaps):
  on 5.2 mm2 placed at a target density of 0.40 they routed globally with 76
  overflows and -0.186 ns after the global-route repair, and on 4.8 mm2 at 0.44
  with 161 and -1.426 ns (run r27). The flow's placement density stays 0.52,
  at which the logic clumps in the band's middle (runs r22, r27).
- Area recovery has not been worked on. Run r23 splits release 1.0's area by
  class and stage; upsizing with 2 ns or more of slack and the global-route
  stage's diodes look unneeded by estimates in scratch sessions.
- The clock path limit of 150 ps (`set_max_transition -clock_path`) is missed
  at every corner in both modes (the six `dbf:electrical:slew` items under
  Known issues). OpenSTA here accepts the command but applies it to no pin,
  so the tree must meet it by construction, and the tree stage does not.
- The kit's antenna rule is not met in a finished layout: r33's GDS breaks it,
  and run r34, the first layout with the mend, did not reach its final
  database (Known issues; runs/r34).
- Run r34 did not finish, so the base with the present flow has no sign-off,
  hand-off views, scan shift simulation, SRAM pin figures or layout picture of
  a final database, and the live-view revision has no layout on it.
- The `clk` and `cfg_clk` trees are not balanced to each other at the
  registers (`cfg_clk`'s arrive 0.14 to 0.22 ns later on release 1.0's global
  routes, run r25); a fix has been described in the integration notes and not
  run.
- Mutants that survive while the bars are met (the base in runs r30 and r31:
  27 of 30 and 18 of 20; the revision in r31 and r33, where the same faults are
  numbered 10, 28, 29 and control 99: 27 of 30 and 19 of 20): `par_word_valid` without its reset (10), bit 7 of `dp3` in
  `dp_margin` (27), the `la_ready` bank count (28), and control mutants 92
  (`above_loaded` set at every slot start) and 98 (`row_stream` loaded on every
  cycle but a grant). For each, an argument from the specification's input
  rules says that no legal input changes an output, and no test kills it. The
  command sets 92 aside only when its own proof ends within its time limit.
- Test weaknesses. The SRANGE and SPIC form of the configuration error at the
  grant has no test that fails without the repair; only the SCTRL form is
  shown failing. The revision bench's pass-bound check sees only grants with a
  `sched_valid` pulse, so it skips streams that may have a flush waiting and
  waits during which all four streams were enabled or flushing. No bench phase
  runs the bound's off state with four streams, and the lowest-numbered
  tie-break of the grant-order model is never exercised.
- The router counts markers that the database does not have: about 1,500 in
  the first repair round, so each of its routes runs all its passes. The
  written database is checked instead (the repair stage's notes).
- `global_route -end_incremental` writes its congestion report to a file whose
  name is one control character; the file is ignored (`.gitignore`).
- Build times: the sign-off build of the bench takes about 3.5 minutes and the
  revision's about 15, because Verilator compiles the bench's main process as
  one very large function; `make lanes-bench` builds without optimization and
  takes 8 to 10 minutes.
- `eco/live_view_rtl.patch` applies with line offsets (hunks 3 to 5) since the
  scheduler's `flush_again` change; its content is unchanged.
- CI is over its 20-minute aim. A clean clone of `ec35af7` with an empty HOME
  passed `.ci/run` (rc 0) in 39.6 minutes (2,377 s) on this machine with no
  layout run beside it, above the 33.1 minutes measured on `f1c84ed` and
  release 1.0's 31.2 minutes (`7035ec7`). Between those two measurements only
  the ECO script, the pending list, run records and documents changed, and CI
  reads neither the ECO script nor the records, so the difference was not
  explained; it was not measured again. The time added since release 1.0 comes from `make
  lanes-bench` (built without optimization) and the longer bench builds;
  global placement alone takes about 20 minutes on its four threads. The later
  commits change only this README and the runs table.
