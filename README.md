# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![run r20, the base's final database](runs/r20-release-run.png)

The design is **not signed off**, and not at the specified 48% utilization.
Its layout is routed clean on an outline sized for 30% utilization, because no
arrangement at the specified 48% routed.

The RTL here is release 1.0's with functional repairs that no signed-off layout
holds yet. They make the block follow the interface specification where it did
not: a Bs of 3 filters nothing, chroma tags are right below chroma row 1024, a
register write that gives a waiting stream a configuration error keeps its
picture from starting, a picture of 128 CTU rows ends, a flush requested while
the stream's previous flush runs is kept, a flush or disable between the first
grant after a core reset and that row's data ends the picture, at 6 SAO lanes
a slot waits until the output buffer has room for the beats still on their way,
and in the live-view revision a stream enabled after a priority grant no
longer makes another wait through three grants (the round robin is bounded). Each has a test in the bench (or, for the lane count, in `make
lanes-bench`) that fails on release 1.0's RTL and passes on this one. The table
below gives release 1.0's layout (run r20), which is of the RTL before these
repairs. The release run of the repaired RTL on release 1.0's outline (run r28)
was started and had not finished when this was written; see Open.

Run r20 is the release run: one `make -k -j3 signoff THREADS=11` from a clean
clone of `b42b632`, with `build/` linked to an empty folder. Commit `4ac8753`,
which changes only the ECO script (`flow/eco.tcl`), was pulled into the clone
during the base's repair stage, before the ECO stage that reads it, and
commit `8c2cb06`, which removes the revision's setup row from `signoff/pending`, was pulled in once the revision's final report read setup at ss at +0.062 ns, before its sign-off (runs/r20). No stage of the base reads a file that these commits change (the
base's sign-off had ended before `8c2cb06`, whose row concerns the revision only), and the
base's stages came out equal to run r17's, figure for figure. The one `make` built both
revisions to GDS, ran the sign-off command on both configurations, our own
checks, and the hand-off views of both.

- The base: **SIGNOFF OPEN**, 28 groups passed, open only the die area goal
  (`signoff run signoff/dbf.toml --record`).
- The live-view revision, built as a functional ECO on the base's final
  database: **SIGNOFF OPEN**, 29 groups passed, open only the die area goal, which the revision keeps as a frozen item (`signoff run signoff/dbf_eco.toml -D base=build/dbf -D build=build/eco/dbf --record`).
- `signoff run --release` on each configuration: **SIGNOFF FAIL** for both, on the goals alone (the base: 29 groups passed; the revision: 30). The release bars leave nothing open, and the die area goal is open in both.

The figures below come from run r20 unless named otherwise.

| target | specification | base revision | live-view revision | source |
|---|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | met: +0.159 ns in sign-off (+0.171 ns in the flow's extraction); -0.738 ns routed, before the three repair rounds | met: +0.062 ns in sign-off (the flow's extraction +0.062 ns); -0.520 ns routed, before the last repair round | sign-off, runs/r20 |
| hold | at ss, tt and ff | met in both modes: +0.278 ns (ss), +0.116 ns (tt), +0.072 ns (ff) in sign-off | met in both modes: +0.278 ns (ss), +0.116 ns (tt), +0.072 ns (ff) in sign-off | sign-off, runs/r20 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | 16 cycles, with priority in use | bench, test=workload |
| stream switch | at most 5 idle filter cycles | `MAX_GAP` reads 1 (`FIGURE switch_idle_cycles`), its count for rows back to back, so no idle cycle at a switch | the same, with priority in use | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | the recurrence is spread over four register stages by the segment order, with one segment issued and written back every cycle and no bubble; output trace equal to the frozen RTL's (`4df1a7a`) and to the single-cycle plain form's (`e0efd73`) over 27,715 cycles, 17 ports. This reading of "the loop in one cycle" is for the block owner to accept | the same loop (the patch changes only the scheduler and the register bit) | `make trace-match`, run r20 |
| size | about 36,000 cells | 83,754 cells after synthesis, with `SAO_LANES` = 8, the smallest block (6 lanes synthesize larger). The estimate left out most of the slot storage: about 14,000 flops hold the samples of blocks in flight, and delay-driven mapping adds buffers and wide gates (runs/r01). Nothing is padded or cut to meet the estimate | 83,632 cells after synthesis of the patched RTL; 23 registers more (15,093) | runs/r01, runs/r20 |
| ECO: cells added | at most 250 | | met: 209 in sign-off (196 of the edit list, the rest buffers of the repairs) | sign-off of the revision, runs/r20 |
| ECO: cells moved | at most 1% of the base's instances (360) | | met: 23 in sign-off; 35 resized, 5 removed, 648 nets routed again | sign-off of the revision, runs/r20 |
| ECO: frozen items | the base's clock tree, pins, pin order and outline | | met: clock tree, pins, pin order and outline 0 changes (the clock tree's 23 new register pins allowed); `pin_order.csv` equal to the base's | sign-off of the revision, `make eco-handoff`, runs/r20 |
| outline | 48% utilization at 1.6:1 | missed: die sized for 30% at 1.59:1 (5.82 mm2); 26.30% placed (`make check-floorplan`) | the base's outline, a frozen item | runs/r20 |
| routing | met1 to met5, clean | global routing at 37.69% of the track capacity (144 overflowing edges, kept); the detailed route and every incremental route of the repair rounds clean in the database; sign-off's routing, DRC and LVS pass | the changed nets routed again on a fresh global route of the whole design, clean in the database; sign-off's routing, DRC (0) and LVS pass | runs/r20 |
| antennas | none | none in sign-off; the repair rounds check and repair antennas after each of their routes | none in sign-off | runs/r20 |
| electrical | the Liberty limits at every corner | met: no slew, capacitance or fanout miss at ss, tt or ff in either mode; the last repair round repairs to a 2% margin | met at every corner in both modes | sign-off, runs/r20 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers, clock pin slew 150 ps at tt | met: clock pin slew 106.24 ps at tt; port register skew 0.307 ns at ss against 0.5 ns. `make clock-report`: core_clk registers at 4.930 ns mean with 0.693 ns of skew at ss, 2.813 ns and 0.400 ns at tt; the SRAMs within the registers' spread | met: clock pin slew 119.38 ps at tt; port register skew 0.307 ns at ss | sign-off, runs/r20 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.324% (5.8 mV worst), fed at the met5 strap ends on the die edges; an estimate, since the SRAMs' power is the 4 mW figure | 0.324% (5.8 mV); an estimate | sign-off, run r20 |
| power | | 123.8 mW at tt on the workload; an estimate (the SRAMs' typical-only views) | 123.8 mW at tt on the revision's workload; an estimate | sign-off, run r20 |
| scan | full scan, eight chains | 15,070 flops on seven clk chains and one cfg_clk chain of 288; `make scan-sim` passes on the final database | 15,093 flops: chains of 2,111 to 2,130 flops on clk and 292 on cfg_clk (new flops join their nearest chain); `make scan-sim` passes on the final database | runs/r20 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off, run r20 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (90% and 95%), with the same four survivors as before | 27 of 30 and 19 of 20 (90% and 95%) with the bench of `aa233e4`, the same four survivors as the base and control mutant 92 set aside by the command (r20: 26 of 30 and 18 of 20); see Open | sign-off, run r20; the revision's mutants group on `aa233e4` |

Timing that involves the SRAMs rests on the kit's typical-only view, derated by
10%, so those slacks are estimates.

## Release 1.0

Release 1.0 is commit `8c2cb06`, the commit on which the release run r20 ended
(one `make -k -j3 signoff THREADS=11` from a clean clone of `b42b632`, with
`4ac8753` and `8c2cb06` pulled in before the stages that read them; the later
commits add only the run records, figures and documents). It holds both
revisions: the base (round robin) and the live-view revision, built by the
`make` as a functional ECO on the base's final database at 80 MHz, with the
edge loop in its trace-matched form.

- Closed in r20: setup and hold at ss, tt and ff in both modes, the electrical
  limits, clock pin slew and port skew, DRC, LVS, antennas, equivalence, the
  bench with the switch bound (no idle cycle against 5) in both revisions;
  the ECO's 209 added cells (at most 250), 23 moved (at most 360) and the
  unchanged clock tree, pins, pin order and outline; our own scan shift
  simulation on both final databases, the four-state run, the trace match
  against both references, and the hand-off views of both revisions built by
  `make`, with equal pin orders.
- `signoff run signoff/dbf.toml`: SIGNOFF OPEN (28 passed, open: goals);
  `signoff run signoff/dbf_eco.toml`: SIGNOFF OPEN (29 passed, open: goals).
- `signoff run --release` on each (`--out build/signoff/dbf-release` and
  `dbf_eco-release`): SIGNOFF FAIL on the goals alone, because the die area
  (5.82 mm2 against 4.58 mm2) is open in both; every other group passed.
- Stays listed in `signoff/pending`: the die area of both revisions and the
  floorplan's utilization (26.3% against 48%), for the reasons given there.
  The block is therefore not signed off.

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
judge). A clean clone of commit `e9e28ff` with an empty HOME passed it in 25
minutes on this machine with nothing else running (29 minutes for `5f530c2`
with the repair stage beside it). Global
placement alone takes 19 to 25 minutes of that on its four threads (its result
follows the thread count), so the 20-minute aim is not met.

| command | what it does |
|---|---|
| `make cases` | writes the test cases of the reference model into `tests/cases/` |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement into `build/dbf/` |
| `make cts` | clock trees without the builder's delay buffers, register leaves bounded, every group balanced on legal placement, repair |
| `make groute` | global routing with layer RC fitted to extraction, clock groups balanced again on its parasitics, repair, antenna diodes |
| `make route` | detailed routing, up to sixteen passes, then two rounds of antenna repair and routing again |
| `make repair` | three incremental rounds on extracted parasitics: repair, cells moved out of npc.2 abutments, only the touched nets routed again and checked in the database (a marker left after three routes of its nets is listed and counted, for sign-off's DRC), antenna rounds; the last round repairs slew and capacitance to a 2% margin, splits the long nets still over their limits and repairs hold to a wider margin; then fill and the final database, DEF and netlist (`REPAIR=0` keeps the routed database up to fill) |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, pin order, the SDC of both modes, and SPEF and Liberty for each corner, one session a corner |
| `make eco-src` | the live-view revision's sources: the frozen ones with `eco/*.patch` applied, in `build/eco/src/` |
| `make eco-bench` | the live-view revision's twelve bench runs through `signoff run signoff/dbf_eco.toml --only lock,design,bench` |
| `make eco-synth` | the live-view revision's netlist, by the base's synthesis script |
| `make eco-final` | the live-view revision's layout: the edit list from both netlists (`scripts/eco_cones.py`), its new gates mapped again for area and proven equal to it by yosys' equivalence passes (`scripts/eco_resynth.py`; `make eco-resynth-selftest` must see that proof refuse a list with one gate changed), then one ECO round on the base's final database (`flow/eco.tcl`: the edits, the new cells laid over the ECO room, repair of the changed nets, and the whole design routed again, globally and in detail); `BASE_READY=1` takes the base's database as it stands |
| `make eco-gds`, `make eco-handoff` | the revision's GDS, and its hand-off views, with its pin order compared with the base's |
| `make eco-signoff` | `signoff run signoff/dbf_eco.toml` and the scan shift simulation on the revision |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make clock-slew` | the transition at every pin of both clock trees (buffers, gates, registers, SRAMs, ports) at ss, tt and ff in both modes against the 150 ps of the constraints' clock path limit, on the extracted final database (`ODB=...`, or `ESTIMATE=placement` or `global` for one not routed); it fails where a pin is over, and where it cannot extract or read a file |
| `make sram-slew` | the transition at the address and mask pins of the nine SRAMs (196 pins) at ss, tt and ff in both modes against the 0.08 ns that the flow's copies of the SRAM views carry, on the same parasitics as `make clock-slew`; it fails where a pin is over |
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

`make` builds release 1.0's outline (`FLOORPLAN=rows`, 5.82 mm2, in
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
the specification, section RTL freeze) and the functional repairs above since. From then on
an RTL change needs a reason from a report, a review or a failing test, and any
later restructuring of the loop must reproduce the frozen RTL's output trace.

Closed: the specification (`doc/`), the bit-exact reference model and its cases,
the RTL of every unit at full size with `SAO_LANES` = 8, the testbench (all twelve
runs pass, coverage and mutants above their bars), the edge loop in four stages
proved by the trace match and reviewed (row G of the design review), full scan
with eight chains checked by our own shift simulation on the final database,
the four-state simulation, the clock tree stage with subtree and clock
balancing, the constraints of both modes, and a flow that rebuilds both
revisions from a clean checkout to their GDS, sign-off and hand-off views
(run r20: `make -k -j3 signoff THREADS=11`, build/ linked to an empty folder;
3 hours 46 minutes from the start to the base's GDS, whose sign-off, own
checks and hand-off then ran beside the ECO). The base's sign-off closes setup
and hold at every corner in both modes, the electrical limits at every corner,
DRC, LVS, antennas and clock pin slew; `make trace-match` compares with both
the frozen RTL and the single-cycle plain form. The repair stage repairs the
routed database in three incremental rounds and routes again only the touched
nets, checked in the database after each route (runs/r11, r16, r17, r20).

The live-view revision (`eco/`, `signoff/dbf_eco.toml`): its RTL and bench
patches, model and documents, its twelve bench runs (`make eco-bench`), and
the ECO on the base's final database. The ECO script lays the new cells over
the ECO room and recycles a freed gate only within 20 um of a new gate's
place there; it repairs the changed nets at placement to a 1.0 ns margin with
the other nets timed on the base's extracted parasitics, turns a delay cell of
the base that sits on the revision's setup misses into a buffer where the hold
slack allows, routes only the changed nets again among the base's wires on a
fresh global route of the whole design, and hands the routed database to the
base's last repair round (runs/r18, r19, r21). In run r20 the revision's
routed database read -0.520 ns at ss and its final one +0.062 ns (r19:
-3.023 ns and -0.561 ns). Its sign-off gives SIGNOFF OPEN with only the die
area open, 209 cells added and 23 moved, the clock tree, pins, pin order and
outline unchanged; `make scan-sim` passes on it (2,194 shifts, 17,560
checks), and its hand-off views are built by `make eco-handoff`, with a pin
order equal to the base's.

Open, with figures in `signoff/pending` and the run records:

- No layout of the repaired RTL is signed off. Run r28, `make -k -j3 signoff
  THREADS=8` on a clean clone of `5414979`, routed the base in detail and saved
  the routed database (clean in 13 passes and the antenna rounds, 140 minutes;
  setup -0.357 ns at ss after the global-route repair), and its repair stage had
  just started when work stopped. The live-view
  revision's ECO, both sign-offs, the hand-off views and our own checks on the
  final databases have not run on the repaired RTL. `make signoff` reruns every
  stage whose inputs changed since `5414979`. Of the later commits, only the
  live-view patch (the ECO stages) and the bench (sign-off's bench, coverage and
  mutants) are stage inputs of the release run, so the base's databases of r28
  stay valid.
- The SRAM address and mask pins miss their 0.08 ns bound. The flow's copies of
  the views carry it and `make sram-slew` checks it, but on r28's global-route
  database the pins read 250.1 ps at ss, 154.9 ps at tt and 115.0 ps at ff at
  worst (placement estimate), behind `clkbuf_1` wire buffers that the placement
  repair put next to the pins and did not size for the limit. Sign-off holds
  these pins to the constraints' 1.5 ns under `[[timing.macro_pin]]`, because
  OpenSTA takes no pin in `set_max_transition`. A sizing step for these drivers
  is not written yet.
- Bench build time: the bench's new phases make the sign-off build of the
  bench about 3.5 minutes (1.7 before) and the revision's 15 minutes
  (`make eco-bench` on `7e20669`), because Verilator compiles the bench's main
  process as one very large function. Keeping the picture functions out of line
  made the sign-off build fail to compile (their out-of-line copies landed in a
  file of their own), so they are inlined.
- The design is not signed off, and not at the specified 48% utilization. At
  48% global routing overflowed with three arrangements of the banks and with a
  netlist of 26% fewer cells (runs r05 to r07). Two rows of four banks along the
  long edges route, but four banks and three gaps need the width of the outline
  for 30% at 1.6:1, a die of 5.82 mm2 against the die area goal of 4.58 mm2.
  Whether the target stays at this cell count is the block owner's call.
- On the die area goal itself none of three arrangements routes globally (run
  r22): two rows of four at 1.7:1 with narrow gaps (the tight rows) overflowed
  4,202 times, mostly where the north pins cross the north row, rows of three
  with a bank in the middle of each side edge 30,207 times and with the two
  side banks as an island 98,386 times. The tight rows on 4.8 mm2 (1.7:1, 10 um
  strips) overflowed 490 times, in the band's middle, and on 5.2 mm2 (1.6:1,
  2 um strips) 1,100 times, almost all of it tie nets crossing the outer banks,
  which 10 um strips cure. Setup on the global routes reads -3 to -5 ns before
  repair and -0.6 to -1.3 ns after it, against r20's -0.287 ns. No step has
  been routed in detail, so release 1.1's outline is not chosen and release
  1.1 is not made. On the steps above 4.8 mm2 global placement's routability
  mode did not converge (5.0 mm2 at 1.6:1, 5.2 mm2 at 1.6:1) or gave a
  placement of 2.4 times the usual wire (5.0 mm2 at 1.65:1). Placed by timing
  alone, by hand, the tight rows on 5.2 mm2 with 10 um strips routed globally
  at 42.46% with 118 overflows, about release 1.0's figure on a die 10.7%
  smaller. Run r27 repeated that with the flow, and on 5.0 and 4.8 mm2 (387 and
  400 overflows, -0.388 and -2.097 ns after the global-route repair). Placed by
  timing alone at the flow's 0.52 target density, the logic clumps in the
  band's middle. At 0.40 the 5.2 mm2 tight rows routed globally with 76
  overflows and -0.186 ns after the repair, better than release 1.0's outline
  at that point, and 4.8 mm2 at 0.44 with 161 and -1.426 ns. The density is not
  in the committed flow yet, and none of these has been routed in detail.
- Where the flow's area goes is split by class and stage for release 1.0's
  base up to global routing (run r23: the clock tree 65,955 um2, placement's
  buffers 57,620, taps 52,614, upsizing 25,507 and the global-route stage's
  diodes 19,954 um2 of the 949,240). Upsizing with 2 ns or more of slack and
  the diodes of the global-route stage look unneeded, by estimates in scratch
  sessions; nothing has been recovered in the stage scripts yet.
- The `clk` and `cfg_clk` trees are not balanced to each other at the
  registers: on release 1.0's global routes `cfg_clk`'s registers arrive
  0.193 ns (ss), 0.218 ns (tt) and 0.137 ns (ff) after `clk`'s, which costs
  setup from `cfg_clk` to `clk` and helps hold there (run r25, the
  integration notes). The tree stage's root loop overshoots; a fix has been
  described there and not run.
- A tree built to the clock path limit (run r26, on r27's 5.2 mm2 placement)
  met it at the tree stage everywhere but at the two clock ports, which stand
  440 um from the nearest row over the centre gap, and left 18 pins over after
  global routing, at the cost of 2.9 ns of core_clk skew at ss, 104,584 um2 of
  tree cells (63,002) and -0.920 ns of setup after the global-route repair
  (-0.772). Its scripts are kept as `runs/r26-clock-slew.patch` and are not in
  the flow.
- The constraints of both modes now state the clock path limit of 150 ps
  (`set_max_transition -clock_path`), and `make signoff` runs `make
  clock-slew` on both revisions' final databases. OpenSTA accepts the command
  but was seen to apply it to no pin, so the flow's repair does not act on it
  and the tree must meet it by construction. The tree stage has not yet been
  changed to meet it at ss, so on release 1.0's tree the check will fail
  (20 register clock pins at 158 ps at ss in r17's clock report). It was seen
  to fail on release 1.0's rebuilt tree-stage database, once for want of clock
  wires and once on the placement estimate (168 ps at the registers, and the
  estimate's long tree nets far above the limit).
- Release 1.0 is not signed off: `signoff run --release` fails on both
  configurations, on the die area goal alone (see Release 1.0 below).
- In run r20 the commits `4ac8753` (the ECO script) and `8c2cb06` (the
  revision's pending setup row) were pulled into the running clone before the
  stages that read them; no recipe changed, so the one `make` built and
  signed off both revisions. A run from a clean checkout of the release
  commit itself, with nothing pulled in, has not been made.
- The revision's setup slack at ss is +0.062 ns, the smallest margin of the
  two revisions: the live-view decision still sits on the grant path between
  the scheduler's registers and `next_row`. Registering it one stage further
  from the grant (a change to the patch) has not been tried.
- The revision's mutant run in r20 left two survivors that the base's run
  does not list, mutant 11 and control mutant 92, beside 10, 27, 28 and 99.
  Mutant 11 (bit 1 of `rest - 3'd3` stuck at 0 in the `mod3` behind
  `la_by_mod3`) changes the chroma bank of block rows 40 to 47 and 88 to 95
  (and of every 48th row on) and of no other, so only a picture of 320 luma
  rows or more shows it. The base's b2b run has one, and none of the
  revision's runs had. Since `aa233e4` the revision's prio_levels run ends
  with the 640x360 second picture of the b2b case, which kills it. With that
  test, `signoff run signoff/dbf_eco.toml --only mutants` set 92 aside, by
  its rule for changes that reach only a RAM's pins and without proof, and
  drew control mutant 110 in its place (the `ahead_two` count of stream 2
  missing stream 3), which survived. The last phase of prio_stop now kills
  110, and the group gives 27 of 30 and 19 of 20 (90% and 95%), with 10, 27,
  28 and 99 left. Whether 92 is set aside depends on the command's own proof
  finishing within its time limit. It finished in the two runs that had their
  two cores to themselves (18.8 and 39.0 seconds in its log), and was cut off
  at 20.7 seconds in the run before the change, which shared them with a
  Verilator build. There 92 stayed a survivor, with 18 of 20 as in r20.
- Control mutant 92 of the revision sets `above_loaded` at every slot start
  instead of clearing it, and no input, legal or not, changes an output with
  it. Showing it would take a slot whose β and tC are done before the
  parameter RAM's word 3 is in. The flag is read only in `la_ready` and
  `par_write`, and both also need `compute_done`. In a slot that reads the
  parameter RAM, the four reads go out in the four cycles after the slot
  start whatever the inputs, and the β and tC stages start only once word 0
  is in, so `compute_done` rises no earlier than the cycle in which word 3
  sets the flag. The flag is redundant in the frozen RTL, which stays as it
  is, and 92 stays listed.
- The last repair round's routes in the ECO ended each on 11 markers that the
  router counted and the database's check did not have, so each ran all its
  passes (36.7 minutes of the round in r20).
- The router's own count stays near 1,507 in the first repair round (markers
  that the database does not have, after the route stopped once on DRT-1231 at
  an untouched pin), so each route of that round runs all its passes. Not
  pursued further.
- r16's mutant group stopped on an error of the sign-off command's own runner
  ("Text file busy" when it started a bench script); in r17 the group passed.
  This is the command's, not the design's, and is not a pending row.
- `global_route -end_incremental` writes its congestion report to a file in
  the working folder whose name is one control character, not to the name
  that it is given; the file is ignored (`.gitignore`).
- Four mutants survive while the bars are met: `par_word_valid` without its
  reset, bit 7 of `dp3` in `dp_margin`, the `la_ready` bank count and
  `row_stream` loaded on every cycle but a grant. For each, an argument from
  the specification's input rules, not a test, says that no legal input
  changes an output (the reset lasts four cycles; `dp3` of 128 or more lies
  above the largest beta; the parameter work always takes at least as long
  as the bank reads; a grant never comes while the sample unit takes a row).
  No test kills any of the four, and they stay listed.
- CI took 25 minutes on a clean clone of `e9e28ff` with an empty HOME and
  nothing else running, with its three parts side by side (37 minutes in
  series before), over the 20-minute aim; global placement alone takes 19 to
  25 minutes. Clean clones of `32bccc0`, `3d2b660` and `c2f0731` passed in 29, 26
  and 28 minutes, the first beside two layout runs, and `6e99579` in 35 minutes
  with an empty HOME beside two layout trials of 6 and 8 threads. A clean
  clone of `b70f9ec` passed in 29.5 minutes with an empty HOME, the machine
  otherwise idle but for a picture of the revision. A clean clone of `7035ec7` (the release
  records) passed in 31.2 minutes with an empty HOME, the machine otherwise idle. A
  clean clone of `34476f3` passed in 34.8 minutes with an empty HOME (rc 0),
  with a global-routing trial of four threads and a tree-stage experiment of
  up to three beside it for most of that time, so whether CI itself grew
  slower than 31 minutes was not measured. A clean clone of `7e20669`, with
  `make lanes-bench` added to CI, passed in 48.0 minutes with an empty HOME
  (rc 0), beside release run r28 on 8 threads and a global-routing trial on 4,
  with the load average between 12 and 23; its idle time was not measured.
