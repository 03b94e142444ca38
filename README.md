# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![the frozen RTL after detailed routing, run r08](runs/r08-routed.png)

The design is **not signed off**. Its layout reaches detailed routing and the GDS
only on an outline for 36% utilization, because no arrangement at the specified
48% routed, and the detailed routing of that layout is far from clean. The
figures below come from the frozen RTL of commit `4df1a7a` with the flow of
commit `efde0ac` (run r08) unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | -0.081 ns after the clock tree and repair (estimated wires); -3.547 ns with global-route parasitics; -4.830 ns in sign-off with extracted parasitics (845 endpoints) | runs/r08 |
| hold | at ss and ff | +0.025 ns (ss), +0.009 ns (ff) after the tree; -0.628 ns (ss), -0.423 ns (ff) with global-route parasitics; -0.947 ns (ss), -0.421 ns (ff) in sign-off | runs/r08 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | bench, test=workload |
| stream switch | at most 5 idle filter cycles | 1 cycle (`FIGURE switch_idle_cycles`) | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | four register stages, one segment issued and written back each cycle; output trace equal to the plain form's over 27,715 cycles | `make trace-match` |
| size | about 36,000 cells | 84,560 cells after synthesis | runs/r05 |
| outline | 48% utilization at 1.6:1 | missed: die 2,892.0 x 1,817.0 um (1.59:1) sized for 36%; 32.6% after global placement, 36.9% after the clock tree | runs/r07, r08 |
| routing | met1 to met5, clean | global routing at 75.5% of the track capacity with 139,858 overflowing segments; detailed routing stops after two passes with 708,434 violations | runs/r08 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers | mean insertion 6.48 ns (clk) and 6.86 ns (cfg_clk) at ss, skew 1.07 ns; SRAMs at 6.33 ns (placement estimate). Routed and extracted: clk mean 8.41 ns, skew 2.63 ns at ss; SRAMs at 8.20 ns | runs/r08 |
| static IR | 3% per rail, SRAMs at 4 mW | 0.35% on VDD and 0.33% on VSS (6.3 and 5.9 mV worst), fed at the 264 met5 strap ends of each net on the die edges | signoff, run r08 |
| scan | full scan, eight chains | 15,067 flops on seven clk chains of 2,111 or 2,112 and one cfg_clk chain of 287, ordered by clock gate; `make scan-sim` passes on the placed and the final database | runs/r08, CI |
| coverage | 90% of lines and branches | 100% and 100% | CI |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | CI |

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
self-tests of the floorplan check and the trace match.

| command | what it does |
|---|---|
| `make cases` | writes the test cases of the reference model into `tests/cases/` |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement into `build/dbf/` |
| `make cts` | clock trees with subtree and clock balancing, repair |
| `make groute`, `make route` | global routing with an antenna check; two passes of detailed routing and fill |
| `make gds` | the GDS streamed from the final database |
| `make handoff` | GDS, netlist, abstract LEF, and SPEF, Liberty and SDC for each corner |
| `make clock-report` | insertion delay and skew of both clocks at ss, tt and ff |
| `make scan-sim` | the scan shift simulation of a placed or routed database (`SCAN_ODB=...`) |
| `make xprop` | the four-state simulation of the RTL in Icarus |
| `make check-floorplan` | the project's floorplan and scan target check on the placed database |
| `make picture` | a small PNG of the placed database |
| `make trace-match` | the output trace of the RTL against the frozen RTL's |
| `make signoff` | the layout to GDS, every sign-off check, and our own checks |

Each flow stage saves its database in `build/dbf/` and is redone only when the
content of its inputs changes.

## Status

The RTL is frozen at commit `4df1a7a`. From then on an RTL change needs a reason
from a report, a review or a failing test, and any later restructuring of the
loop must reproduce the frozen RTL's output trace.

Closed: the specification (`doc/`), the bit-exact reference model and its cases,
the RTL of every unit at full size with `SAO_LANES` = 8, the testbench (all twelve
runs pass, 100% line and branch coverage, mutants above their bars in CI), the
edge loop in four stages proved by the trace match and reviewed (row G of the
design review), placed setup at ss within 0.4% of the period, full scan with
eight chains checked by our own shift simulation, the four-state simulation,
the clock tree stage with subtree and clock balancing, the constraints of
both modes, and a flow that reaches detailed routing and the GDS (run r08).

Open, with figures in `signoff/pending` and the run records:

- Utilization. At 48% global routing overflowed with three arrangements of the
  banks and with a netlist of 26% fewer cells (runs r05 to r07), so the outline is
  sized for 36%, a die 15% larger than at 48%. Whether the target stays at this
  cell count is the block owner's call.
- Routing. Even at 36% global routing leaves 139,858 overflowing segments, most
  of them where routes of the luma channel spill over the banks, which only met5
  crosses. Detailed routing stops after two passes, and the GDS, DRC and LVS
  of sign-off judge that layout. Repair on routed parasitics and antenna repair
  did not end on it and are left out of the flow (runs/r08).
- Timing with routed parasitics misses setup and hold (above), and the clock
  input carries 0.888 pF with a 2.28 ns slew, because its pin moved to the
  north-west with the AXI group while the tree's root stands at the sinks' centre.
- Sign-off. The whole `signoff run` of run r08 passes the function checks
  (bench, gate-level simulation, coverage, mutants), equivalence, size, the
  grid, placement, macros, parasitics, power, IR drop and the timing set-up
  checks (corners, sdc, constrained, exceptions). It fails structure, crossings,
  LVS, antennas, electrical, slack, clocks and routing; each is a row of
  `signoff/pending` with its figure. The reset synchronisers' first stages also
  feed the reset copies, which the crossings check rejects: an RTL change is due
  for it. In the whole run LVS did not compare connections, because the GDS lost
  its SRAMs to a relative LEF path; on the GDS streamed again it finds 2,052
  shorts. The DRC deck and the RTL proof had not ended after 45 minutes when the
  run was stopped, so it gave no verdict and no line of `runs/signoff.csv`.
- The hand-off views (`make handoff`) have not been built from the routed
  database. The script ran once on a placed database, where it wrote the SDC,
  Liberty and abstract LEF and stopped at the SPEF, which needs routed wires.
- The block has 84,560 cells against the estimate of about 36,000. The storage of
  the slot structure (carry, region buffers, assembly and output buffers, about
  15,000 flops) and mapping for delay make up the gap (runs/r01); no function was
  cut to move it. Area-oriented mapping removes 22,000 cells but only 4% of the
  area and costs 2 ns (runs/r07).
- The live-view priority revision is not built (its rule is fixed in the
  specification).
- Three mutants survive while the bars are met: `par_word_valid` without its
  reset, the `la_ready` bank count, and `row_stream` loaded on grant, where no
  legal input changes an output.
- CI takes over 30 minutes on 8 threads, over the 20 minutes it aims at; global
  placement, pinned to 4 threads so that it rebuilds the recorded placement, is
  most of it.
