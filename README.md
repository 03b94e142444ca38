# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![run r11 after detailed routing](runs/r11-clocks-and-banks.png)

The design is **not signed off**, and not at the specified 48% utilization.
Its layout is routed clean on an outline sized for 30% utilization, because no
arrangement at the specified 48% routed.
The whole `signoff run` of run r11, after its third repair round, passes
setup and hold at every corner in both modes, DRC, LVS, antennas, the RTL
comparison and 21 other groups, and stays open on electrical limits (33 slew
misses at ss, worst 1.534 ns against 1.5 ns, and one capacitance miss) and
clock pin slew (212.65 ps at tt on 18 pins against 150 ps). The figures below
come from that run (RTL of commit `37ed521`, placement to detailed routing of
commit `379907e`, the first repair round of `68d65c3`, the second of `24e4b72`
and the third of `5980df6`, the last two run by hand) unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | met: +0.056 ns in sign-off (+0.060 ns in the flow's extraction) after the third repair round; -0.953 ns routed, -0.145 ns in sign-off after the second round | runs/r11 |
| hold | at ss, tt and ff | met in both modes: +0.209 ns (ss), +0.100 ns (tt), +0.045 ns (ff) in sign-off after the third round; -0.023 ns at ff on one input port path after the second | runs/r11 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | bench, test=workload |
| stream switch | at most 5 idle filter cycles | 1 cycle (`FIGURE switch_idle_cycles`) | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | the recurrence is spread over four register stages by the segment order, with one segment issued and written back every cycle and no bubble; output trace equal to the frozen RTL's (`4df1a7a`) and to the single-cycle plain form's (`e0efd73`) over 27,715 cycles, 17 ports. This reading of "the loop in one cycle" is for the block owner to accept | `make trace-match` |
| size | about 36,000 cells | 83,763 cells after synthesis (635,000 um2), with `SAO_LANES` = 8, the smallest block (6 lanes synthesize larger). The estimate left out most of the slot storage: about 14,000 flops hold the samples of blocks in flight, and delay-driven mapping adds buffers and wide gates (runs/r01). Nothing is padded or cut to meet the estimate | runs/r01, runs/r10 |
| outline | 48% utilization at 1.6:1 | missed: die sized for 30% at 1.59:1 (5.82 mm2); 26.0% after global placement, 28.66% after the clock tree, 29.9% final | runs/r10 |
| routing | met1 to met5, clean | global routing at 36.9% of the track capacity (111 overflowing edges, kept); every detailed and incremental route clean in the database; sign-off's routing, DRC and LVS pass | runs/r11 |
| antennas | none | none in sign-off (r10: 4 nets); the repair rounds check and repair antennas after each of their routes | runs/r11 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers | sign-off: port registers at 5.70 ns mean at ss, port-register skew 0.254 ns against 0.5 ns, clock skew 0.86 ns as sign-off reports it; clock pin slew up to 212.65 ps at tt on 18 pins against 150 ps. The rebuilt tree stage reads 110 ps at tt and 0.578 ns register skew at ss on a global-route estimate (runs/r12, not routed) | runs/r11, runs/r12 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.326% on VDD and 0.334% on VSS (6.0 mV worst), fed at the met5 strap ends on the die edges; an estimate, since the SRAMs' power is the 4 mW figure | signoff, run r11 (third round) |
| scan | full scan, eight chains | 15,070 flops on seven clk chains and one cfg_clk chain of 288; `make scan-sim` passes on r11's final database after its third round (2,176 shifts, 17,416 checks) and in CI on the placed one | runs/r11, CI |
| coverage | 90% of lines and branches | 100% and 100% (1,354 lines, 500 branches) | signoff, run r09; passed again in r10 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | signoff, runs r09 and r10 |

Timing that involves the SRAMs rests on the kit's typical-only view, derated by
10%, so those slacks are estimates.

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
and the floorplan check on the placed database; and the four-state simulation
with the self-tests of our own checks (four-state run, trace match, npc.2 pair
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
| `make repair` | three incremental rounds on extracted parasitics: repair, cells moved out of npc.2 abutments, only the touched nets routed again and checked in the database (a marker left after three routes of its nets is listed and counted, for sign-off's DRC), antenna rounds; the last round splits the long nets still over their limits and repairs hold to a wider margin; then fill and the final database, DEF and netlist (`REPAIR=0` keeps the routed database up to fill) |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, pin order, the SDC of both modes, and SPEF and Liberty for each corner, one session a corner |
| `make eco-src` | the live-view revision's sources: the frozen ones with `eco/*.patch` applied, in `build/eco/src/` |
| `make eco-bench` | the live-view revision's twelve bench runs through `signoff run signoff/dbf_eco.toml --only lock,design,bench` |
| `make eco-synth` | the live-view revision's netlist, by the base's synthesis script |
| `make eco-final` | the live-view revision's layout: the edit list from both netlists (`scripts/eco_cones.py`), then one ECO round on the base's final database (`flow/eco.tcl`); `BASE_READY=1` takes the base's database as it stands |
| `make eco-gds`, `make eco-handoff` | the revision's GDS, and its hand-off views, with its pin order compared with the base's |
| `make eco-signoff` | `signoff run signoff/dbf_eco.toml` and the scan shift simulation on the revision |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make scan-sim` | the scan shift simulation of a placed or routed database (`SCAN_ODB=...`) |
| `make xprop` | the four-state simulation of the RTL in Icarus |
| `make check-floorplan` | the project's floorplan and scan target check on the placed database |
| `make npc-selftest` | the self-test of `scripts/npc_pairs.py`, which judges abutting cells against npc.2 |
| `make picture` | a small PNG of the placed (or a named) database |
| `make trace-match` | the output trace of the RTL against the frozen RTL's and the single-cycle plain form's |
| `make signoff` | both revisions to GDS, every sign-off check on each, the hand-off views of both, and our own checks; run it as `make -k`, so that a miss in one revision leaves the other's checks running |

Each flow stage saves its database in `build/dbf/` and is redone only when the
content of its inputs changes. A run elsewhere names its folder with
`BUILD_DIR=build/NAME`, and sign-off then takes `-D build=build/NAME`.

## Status

The RTL is frozen at commit `4df1a7a`, with one change since (the reset
synchroniser's copy, see the specification, section RTL freeze). From then on
an RTL change needs a reason from a report, a review or a failing test, and any
later restructuring of the loop must reproduce the frozen RTL's output trace.

Closed: the specification (`doc/`), the bit-exact reference model and its cases,
the RTL of every unit at full size with `SAO_LANES` = 8, the testbench (all twelve
runs pass, coverage and mutants above their bars), the edge loop in four stages
proved by the trace match and reviewed (row G of the design review), full scan
with eight chains checked by our own shift simulation on the final database,
the four-state simulation, the clock tree stage with subtree and clock
balancing, the constraints of both modes, and a flow that routes the block
clean, repairs it on extracted parasitics, routes it again and streams the GDS
(run r10). In the whole sign-off run of r10 these pass: lock, design, size,
structure, equivalence, placement, bench, crossings, coverage, grid, parasitics,
corners, power (125.5 mW at tt on the workload, an estimate since the SRAMs
count at 4 mW), gate-level simulation, IR drop, exceptions, constrained, sdc,
routing, macros, LVS, mutants, the RTL comparison, DRC and goals. The hand-off
views (`make handoff`) were built from the final database of r10: GDS,
netlist, abstract LEF, and SPEF, Liberty and SDC at ss, tt and ff, one session
a corner. The hand-off now also writes the pin order (`scripts/pin_order.tcl`)
and the SDC of both modes.

Also closed: `make trace-match` compares with both the frozen RTL and the
single-cycle plain form, and both are equal; the repair stage repairs the
routed database in three incremental rounds and routes again only the touched
nets (runs/r11, `flow/incremental.tcl`), and on r11 it closed setup, hold and
antennas in sign-off; and the live-view revision's sources, bench and sign-off
configuration (`eco/`, `signoff/dbf_eco.toml`) are in.

Open, with figures in `signoff/pending` and the run records:

- The design is not signed off, and not at the specified 48% utilization. At
  48% global routing overflowed with three arrangements of the banks and with a
  netlist of 26% fewer cells (runs r05 to r07). Two rows of four banks along the
  long edges route, but four banks and three gaps need the width of the outline
  for 30% at 1.6:1, a die of 5.82 mm2 against the die area goal of 4.58 mm2.
  Whether the target stays at this cell count is the block owner's call.
- No `make signoff` from a clean checkout has reached sign-off yet. The run
  of commit `6ccdd8a` (runs/r14, `make -k -j3 signoff THREADS=11`, build/
  linked to an empty folder) repeated r12's trial figures up to global
  routing, routed clean in 65 minutes (-0.738 ns extracted at ss, hold
  +0.022 ns at ff), and then stopped in the first repair round: one rerouted
  net came back three times with the same four met5 shorts against a VSS
  strap. The incremental route now lists and counts such leftovers
  (`violations_left` in the stage report) and goes on, so that sign-off's
  DRC judges them, and the run went on from the same folder at commit
  `c2ed346`; the four shorts stayed after a third route with another
  ripup seed, and the run was stopped by hand in its first repair round
  because it could not reach sign-off before this state was committed. The
  figures in the table above are therefore still run r11's. The guide had
  put the wire on met5 where the strap leaves no track; the incremental
  route now moves such a net's met5 guides to met3 before routing it again,
  which a trial on one net of r14's routed database routed clean, but the
  repair stage has not run with it yet. The next step is the same clean
  run from the start.
- Electrical limits: 33 slew misses at ss (worst 1.534 ns against 1.5 ns) and
  one capacitance miss (50.06 fF against 48.53 fF) in sign-off after r11's
  third round, against 82 and 17 in r10.
- Clock pin slew: 212.65 ps at tt on 18 pins against 150 ps, a leaf of the luma
  filter's first stage spanning 780 um, in r11. The rebuilt tree stage read
  110 ps at tt on a global-route estimate (runs/r12).
- The live-view revision: its RTL and bench patches, model and documents are
  in, and its twelve bench runs pass (`make eco-bench`: block_cycles 16,
  switch_idle_cycles 1 with priority in use). Its routing round is not
  closed (runs/r13): on r11's database and on r14's routed database the
  router's markers gather in the square of the new cells (5,407 of 8,851
  after one pass on r11; 3,542 of 4,304 after five passes on r14 with the
  cells moved into the ECO room, and 1,867 of 3,770 in the square beside it
  with the cells where they are wanted), and the count stays near 4,300.
  The check of the written database after six passes found 2,638 markers,
  2,628 of them in the room's square: met1 and met2 run out where the new
  cells are packed. The script now moves the cells into the room, which
  moved the markers with them; the next trial spreads them over the room
  and the rows around it. A pin swap inside the ECO's repair stopped it
  on a held net (ODB-0372); its repair now only sizes and buffers. The make
  targets for the revision have not run end to end, and neither its
  sign-off, the hand-off of both revisions, nor release 1.0 is done.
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
  and 28 minutes, the first beside two layout runs.
