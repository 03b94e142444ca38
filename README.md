# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![run r17, final database](runs/r17-clean-run.png)

The design is **not signed off**, and not at the specified 48% utilization.
Its layout is routed clean on an outline sized for 30% utilization, because no
arrangement at the specified 48% routed.
Run r17, one `make signoff` from a clean checkout (commit `4630a32`, with later
commits pulled in before the first stage that reads their files; the base's
stages ran on the inputs of `84a8183`), passed 27 groups of the base's
`signoff run`, among them setup and hold at every corner in both modes, the
electrical limits at every corner, clock pin slew, DRC, LVS, antennas,
mutants and the RTL comparison. It failed only on a pending row under which
nothing failed any more (electrical), and the row is removed; the die area goal
stays open. Run again on the same database with the row removed (`signoff run
signoff/dbf.toml --out build/signoff/dbf-rerun`), the command gave **SIGNOFF OPEN**:
29 groups passed, open only the die area goal. The figures below come from run r17
unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | met: +0.159 ns in sign-off (+0.171 ns in the flow's extraction); -0.738 ns routed, before the three repair rounds | runs/r17 |
| hold | at ss, tt and ff | met in both modes: +0.278 ns (ss), +0.116 ns (tt), +0.072 ns (ff) in sign-off | runs/r17 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | bench, test=workload |
| stream switch | at most 5 idle filter cycles | 1 cycle (`FIGURE switch_idle_cycles`) | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | the recurrence is spread over four register stages by the segment order, with one segment issued and written back every cycle and no bubble; output trace equal to the frozen RTL's (`4df1a7a`) and to the single-cycle plain form's (`e0efd73`) over 27,715 cycles, 17 ports. This reading of "the loop in one cycle" is for the block owner to accept | `make trace-match`, run r17 |
| size | about 36,000 cells | 83,754 cells after synthesis, with `SAO_LANES` = 8, the smallest block (6 lanes synthesize larger). The estimate left out most of the slot storage: about 14,000 flops hold the samples of blocks in flight, and delay-driven mapping adds buffers and wide gates (runs/r01). Nothing is padded or cut to meet the estimate | runs/r01, runs/r17 |
| outline | 48% utilization at 1.6:1 | missed: die sized for 30% at 1.59:1 (5.82 mm2); 26.30% placed (`make check-floorplan`) | runs/r17 |
| routing | met1 to met5, clean | global routing at 37.69% of the track capacity (144 overflowing edges, kept); the detailed route and every incremental route of the repair rounds clean in the database; sign-off's routing, DRC and LVS pass | runs/r17 |
| antennas | none | none in sign-off; the repair rounds check and repair antennas after each of their routes | runs/r17 |
| electrical | the Liberty limits at every corner | met: no slew, capacitance or fanout miss at ss, tt or ff in either mode (r16: 3 slew pins at up to 1.504 ns and one net at 82.52 fF); the last repair round repairs to a 2% margin | runs/r17 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers, clock pin slew 150 ps at tt | met: clock pin slew 106.24 ps at tt; port register skew 0.307 ns at ss against 0.5 ns. `make clock-report`: core_clk registers at 4.930 ns mean with 0.693 ns of skew at ss, 2.813 ns and 0.400 ns at tt (r11: 1.228 ns and 0.618 ns); the SRAMs within the registers' spread | runs/r17 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.324% (5.8 mV worst), fed at the met5 strap ends on the die edges; an estimate, since the SRAMs' power is the 4 mW figure | sign-off, run r17 |
| power | | 123.8 mW at tt on the workload; an estimate (the SRAMs' typical-only views) | sign-off, run r17 |
| scan | full scan, eight chains | 15,070 flops on seven clk chains and one cfg_clk chain of 288; `make scan-sim` passes on r17's final database (2,176 shifts, 17,416 checks) and in CI on the placed one | runs/r17, CI |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, run r17 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 in r17's sign-off (90% and 95%), with the same four survivors as before | sign-off, run r17 |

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
| `make repair` | three incremental rounds on extracted parasitics: repair, cells moved out of npc.2 abutments, only the touched nets routed again and checked in the database (a marker left after three routes of its nets is listed and counted, for sign-off's DRC), antenna rounds; the last round repairs slew and capacitance to a 2% margin, splits the long nets still over their limits and repairs hold to a wider margin; then fill and the final database, DEF and netlist (`REPAIR=0` keeps the routed database up to fill) |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, pin order, the SDC of both modes, and SPEF and Liberty for each corner, one session a corner |
| `make eco-src` | the live-view revision's sources: the frozen ones with `eco/*.patch` applied, in `build/eco/src/` |
| `make eco-bench` | the live-view revision's twelve bench runs through `signoff run signoff/dbf_eco.toml --only lock,design,bench` |
| `make eco-synth` | the live-view revision's netlist, by the base's synthesis script |
| `make eco-final` | the live-view revision's layout: the edit list from both netlists (`scripts/eco_cones.py`), then one ECO round on the base's final database (`flow/eco.tcl`: the edits, the new cells laid over the ECO room, repair of the changed nets, and the whole design routed again, globally and in detail); `BASE_READY=1` takes the base's database as it stands |
| `make eco-gds`, `make eco-handoff` | the revision's GDS, and its hand-off views, with its pin order compared with the base's |
| `make eco-signoff` | `signoff run signoff/dbf_eco.toml` and the scan shift simulation on the revision |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make scan-sim` | the scan shift simulation of a placed or routed database (`SCAN_ODB=...`) |
| `make xprop` | the four-state simulation of the RTL in Icarus |
| `make check-floorplan` | the project's floorplan and scan target check on the placed database |
| `make npc-selftest` | the self-test of `scripts/npc_pairs.py`, which judges abutting cells against npc.2 |
| `make picture` | a small PNG of the placed (or a named, `PICTURE_ODB=...`) database, fill cells left out |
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
balancing, the constraints of both modes, and a flow that rebuilds the block
from a clean checkout to a clean routed and repaired database and its GDS
(run r17: `make -k -j3 signoff THREADS=11`, build/ linked to an empty folder,
4 hours 35 minutes from synthesis to the end of the base's sign-off, with the
ECO trials of runs/r18 beside it). Run r17's sign-off closed setup and hold at
every corner, the electrical limits at every corner (the last repair round
repairs slew and capacitance to a 2% margin), DRC, LVS, antennas and clock pin
slew; `make trace-match` compares with both the frozen RTL and the
single-cycle plain form. The repair stage repairs the routed database in
three incremental rounds and routes again only the touched nets, checked in
the database after each route (runs/r11, r16, r17); its first round now moves
the met5 guides of a net that shorts against a strap at the first route
again, and took 51 minutes in r17 against 73 in r16. The hand-off views of
the base (`make handoff`) are built from the final database: GDS, netlist,
abstract LEF, the SDC of both modes, and SPEF and Liberty at ss, tt and ff,
one session a corner, with the pin order equal to `doc/pin_order.csv`.

Open, with figures in `signoff/pending` and the run records:

- The design is not signed off, and not at the specified 48% utilization. At
  48% global routing overflowed with three arrangements of the banks and with a
  netlist of 26% fewer cells (runs r05 to r07). Two rows of four banks along the
  long edges route, but four banks and three gaps need the width of the outline
  for 30% at 1.6:1, a die of 5.82 mm2 against the die area goal of 4.58 mm2.
  Whether the target stays at this cell count is the block owner's call.
- The running `make` of r17 kept the ECO recipe that it read when it started;
  the recipe changed during the run, so the live-view revision was built by a
  second `make` in the same clone (runs/r17, r19). A single `make signoff` of
  both revisions from a clean checkout has not run yet.
- The live-view revision: its RTL and bench patches, model and documents are
  in, and its twelve bench runs pass (`make eco-bench`: block_cycles 16,
  switch_idle_cycles 1 with priority in use). The ECO script now routes only
  the changed nets again, among the base's wires, on a fresh global route of
  the whole design (the incremental mode of the global router counted the old
  wires as still there, and a whole route put 753 nets over the antenna
  ratio), and the base's last repair round then repairs, fills and writes the
  revision (runs/r18). Run r19 (`make eco-signoff` at commit `f328c4a`) built
  it on r17's final database: the changed
  nets routed clean, and its sign-off passed the frozen items (clock tree,
  pins, pin order, outline), equivalence with the resynthesized patched RTL,
  the electrical limits, antennas, LVS and DRC, with 203 cells added (at most
  250) and 49 moved (at most 360); `make scan-sim` passes on it, and its
  pin order file equals the base's. Setup at ss misses by 0.562 ns (39
  endpoints) on the grant path through the new decision logic, listed in
  `signoff/pending`: the last repair round sizes but does not buffer, and a
  trial with the repair at placement to a 1.0 ns margin ended at -0.064 ns
  (r18). The revision is not signed off, and release 1.0 is not made.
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
  otherwise idle but for a picture of the revision.
