# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![run r10 after detailed routing, before the repair stage](runs/r10-repaired.png)

The design is **not signed off**. Its layout is routed clean on an outline
sized for 30% utilization, because no arrangement at the specified 48% routed.
Its whole `signoff run` passes DRC, LVS, the RTL comparison, hold and 21 other
groups, and stays open on setup at ss, four antenna nets, electrical limits and
clock pin slew. The figures below come from run r10 (RTL of commit `37ed521`,
synthesis to global routing of commit `e6f0f21`, detailed routing and repair of
commit `a273268`) unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | -0.024 ns after the clock tree (estimated wires); -0.154 ns after repair on global-route parasitics; -1.222 ns routed, -0.054 ns in the flow after repair on extracted parasitics, -0.354 ns in sign-off after the route again (35 endpoints, TNS -4.2 ns) | runs/r10 |
| hold | at ss, tt and ff | met: +0.098 ns (ss), +0.019 ns (tt), +0.014 ns (ff) in sign-off, both modes | runs/r10 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | bench, test=workload |
| stream switch | at most 5 idle filter cycles | 1 cycle (`FIGURE switch_idle_cycles`) | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | the recurrence is spread over four register stages by the segment order, with one segment issued and written back every cycle and no bubble; output trace equal to the frozen RTL's (`4df1a7a`) and to the single-cycle plain form's (`e0efd73`) over 27,715 cycles, 17 ports. This reading of "the loop in one cycle" is for the block owner to accept | `make trace-match` |
| size | about 36,000 cells | 83,763 cells after synthesis (635,000 um2), with `SAO_LANES` = 8, the smallest block (6 lanes synthesize larger). The estimate left out most of the slot storage: about 14,000 flops hold the samples of blocks in flight, and delay-driven mapping adds buffers and wide gates (runs/r01). Nothing is padded or cut to meet the estimate | runs/r01, runs/r10 |
| outline | 48% utilization at 1.6:1 | missed: die sized for 30% at 1.59:1 (5.82 mm2); 26.0% after global placement, 28.66% after the clock tree, 29.9% final | runs/r10 |
| routing | met1 to met5, clean | global routing at 36.8% of the track capacity (124 overflowing edges, kept); every detailed route clean; sign-off's routing, DRC and LVS pass | runs/r10 |
| antennas | none | 4 nets over the ratio (worst 1,858.6 against 400 on met3) | runs/r10 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers | routed and extracted at ss: clk mean 6.054 ns, skew 1.228 ns at the registers; SRAMs at 5.727 ns; cfg_clk mean 6.145 ns. Clock pin slew up to 245 ps at tt on 32 pins against 150 ps | runs/r10 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.332% on VDD and 0.339% on VSS (6.1 mV worst), fed at the met5 strap ends on the die edges; an estimate, since the SRAMs' power is the 4 mW figure | signoff, run r10 |
| scan | full scan, eight chains | 15,070 flops on seven clk chains and one cfg_clk chain of 288; `make scan-sim` passes on the final database | runs/r10, CI |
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
It runs the model's tests, writes the test cases, runs `signoff run --only
lock,design,bench,mutants,coverage`, the four-state simulation with its
self-test, the flow through global placement with `signoff run --early`, the
scan shift simulation and the floorplan check on the placed database, and the
self-tests of the floorplan check, the trace match and the npc.2 pair judge.

| command | what it does |
|---|---|
| `make cases` | writes the test cases of the reference model into `tests/cases/` |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement into `build/dbf/` |
| `make cts` | clock trees with subtree and clock balancing, repair |
| `make groute` | global routing, repair on global-route parasitics, antenna diodes |
| `make route` | detailed routing, up to sixteen passes, then two rounds of antenna repair and routing again |
| `make repair` | scan input buffers, repair on extracted parasitics, cells moved out of npc.2 abutments, every net routed again from the guides with two antenna rounds, fill, and the final database, DEF and netlist (`REPAIR=0` keeps the routed database up to fill) |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, and SPEF, Liberty and SDC for each corner, one session a corner |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make scan-sim` | the scan shift simulation of a placed or routed database (`SCAN_ODB=...`) |
| `make xprop` | the four-state simulation of the RTL in Icarus |
| `make check-floorplan` | the project's floorplan and scan target check on the placed database |
| `make npc-selftest` | the self-test of `scripts/npc_pairs.py`, which judges abutting cells against npc.2 |
| `make picture` | a small PNG of the placed (or a named) database |
| `make trace-match` | the output trace of the RTL against the frozen RTL's |
| `make signoff` | the layout to GDS, every sign-off check, and our own checks |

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
a corner.

Open, with figures in `signoff/pending` and the run records:

- Utilization. At 48% global routing overflowed with three arrangements of the
  banks and with a netlist of 26% fewer cells (runs r05 to r07). Two rows of four
  banks along the long edges route, but four banks and three gaps need the width
  of the outline for 30% at 1.6:1, a die 28% larger than at 48%. Whether the
  target stays at this cell count is the block owner's call.
- Setup at ss: -0.354 ns on 35 endpoints (TNS -4.2 ns), the SAO's select
  registers to the output beat register. The repair on the routed database's
  extracted parasitics reached -0.054 ns in the flow; the route of the whole
  design that follows it lost 0.30 ns. Hold is met at every corner.
- Routing of the repair's changes alone. On this block the route of only the
  changed nets over the routed database stopped on DRT-1231 at a pin whose net
  the repair had not touched and, past it, stayed at about 3,300 shorts for
  twenty passes; the cause is not found. The repair stage therefore routes every
  net again from the guides (about 40 minutes a route on 8 threads).
- Antennas. 4 nets stay over the ratio after two rounds of diodes in each
  routing session (384 nets after the first detailed route).
- Electrical limits. At ss 82 pins over the slew limit (worst an SRAM data
  input at 2.374 ns against 1.5 ns) and 17 over their capacitance; at tt one
  slew and four SRAM data outputs over 27.56 fF; at ff one. repair_design ran
  on the routed database, before the route again and its 772 more diodes.
- Clock pin slew up to 245 ps at tt on 32 register clock pins against 150 ps,
  behind the luma filter's clock gates, where the tree builder hung the worst
  register on a tree net of 581 um above the leaves.
- The block has 83,763 cells against the estimate of about 36,000. The storage of
  the slot structure (carry, region buffers, assembly and output buffers, about
  15,000 flops) and mapping for delay make up the gap (runs/r01); no function was
  cut to move it. Area-oriented mapping removes 22,000 cells but only 4% of the
  area and costs 2 ns (runs/r07).
- The live-view priority revision is not built (its rule is fixed in the
  specification).
- Four mutants survive while the bars are met: `par_word_valid` without its
  reset, the `la_ready` bank count and `row_stream` loaded on grant, where no
  legal input changes an output, and bit 7 of `dp3` stuck at 0 in the luma
  filter's `dp0 + dp3`. For the last one an argument, not a test, says that no
  legal input changes an output either: that sum only decides whether
  p1 is filtered, and `dp3` of 128 or more puts `d`, which is summed apart,
  over the largest beta (64), so the edge is not filtered at all. No test kills
  any of the four.
- CI takes about 37 minutes on 8 threads (a clean clone of commit `e6f0f21`
  with an empty HOME), over the 20 minutes it aims at. Global placement,
  pinned to 4 threads so that it rebuilds the recorded placement, and the
  mutants are most of it.
