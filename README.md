# Ickworth-DBF

Ickworth-DBF is the HEVC deblocking and SAO loop filter of a four-stream surveillance
decoder. It takes reconstructed 8-bit 4:2:0 samples and edge parameters for up to four
streams that share a 2,048-column line buffer, filters one 8x8 luma block with its
chroma every 16 cycles, and hands the filtered samples to frame write-out. It is one
flat block in sky130hd (sky130_fd_sc_hd) at 80 MHz, with eight 512x32 and one 256x32
SRAM macros, an AXI4-Lite register file on a 40 MHz configuration clock, and full scan.

![the frozen RTL after the clock tree, run r05](runs/r05-four-stage-loop.png)

The design is **not signed off**, and it is not routed: global routing of run
r05 overflows. The figures below come from the frozen RTL of commit `4df1a7a` with the flow
of commit `d358977` (run r05), and from CI at commit `34502e8`.

| target | specification | measured | source |
|---|---|---|---|
| clock | 80 MHz (12.5 ns), setup at ss_100C_1v60 | -0.053 ns after placement (ideal clocks); -0.167 ns after the clock tree and repair; estimated wires, not extracted | runs/r05 |
| hold | at ss and ff | +0.102 ns (ss), -0.010 ns (ff) after the clock tree and repair | runs/r05 |
| throughput | one block with its chroma per 16 cycles | 16 cycles (`FIGURE block_cycles`) | bench, test=workload |
| stream switch | at most 5 idle filter cycles | 1 cycle (`FIGURE switch_idle_cycles`) | bench, test=workload, four, b2b |
| loop | one segment a cycle, restructured cycle-exactly | four register stages, one segment issued and written back each cycle; output trace equal to the plain form's over 27,715 cycles | `make trace-match` |
| size | about 36,000 cells | 84,560 cells after synthesis | runs/r05 |
| outline | 48% utilization at 1.6:1 | die 2,691.5 x 1,691.8 um (1.59:1); 44.9% after placement, 52.0% after the clock tree | runs/r05 |
| clocks | trees from clk and cfg_clk, SRAMs balanced to the registers | mean insertion 7.02 ns (clk) and 6.99 ns (cfg_clk) at ss, skew 1.99 ns; SRAMs at 7.05 ns | runs/r05 |
| static IR | 3% per rail, SRAMs at 4 mW | not run (no routed layout) | |
| layers | signals on met1 to met5, grid on met4 and met5 | grid on met1, met4 and met5; global routing on met1 to met5 overflows | runs/r05 |
| scan | full scan, eight chains | 15,067 flops on seven clk chains of 2,111 or 2,112 and one cfg_clk chain of 287; `make scan-sim` passes on the placed database | CI |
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
| `make groute`, `make route` | global routing with repair and antennas; detailed routing and fill |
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
the clock tree stage with subtree and clock balancing, and the constraints of
both modes.

Open, with figures in `signoff/pending` and the run records:

- Routing. Global routing of run r05 needs 90.7% of the track capacity of the
  floorplan (11.4 m of wire, 398,313 overflowing segments before rip-up), so
  detailed routing, the GDS of a clean layout, the whole sign-off run, IR drop,
  DRC and LVS are not done, and the detailed routing and hand-off view stages
  have never run to the end. The floorplan must give more routing room or the
  placement less wire; which of the two is the cheaper fix is not known yet.
- Utilization is 52.0% after the clock tree against 48%, because the tree and
  5,637 hold buffers (mostly on scan paths) add 7 points after placement.
- The clock tree's skew is 1.99 ns at ss after balancing the subtree means;
  the spread inside the large gated subtrees remains.
- The block has 84,560 cells against the estimate of about 36,000. The storage of
  the slot structure (carry, region buffers, assembly and output buffers, about
  15,000 flops) and mapping for delay make up the gap (runs/r01); no function was
  cut to move it.
- The live-view priority revision is not built (its rule is fixed in the
  specification).
- Three mutants survive while the bars are met: `par_word_valid` without its
  reset, the `la_ready` bank count, and `row_stream` loaded on grant, where no
  legal input changes an output.
- CI takes over 30 minutes on 8 threads, over the 20 minutes it aims at; global
  placement is most of it.
