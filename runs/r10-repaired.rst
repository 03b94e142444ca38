r10: repaired on extracted parasitics and routed again
=====================================================

Run r09 reached GDS, but its final database was the routed one: the repair on
extracted parasitics reached +0.001 ns in the flow, and the route of its
changes stopped on DRT-1231. This run takes the netlist that keeps the SAO's
``y_held[2]`` flop (commit ``e6f0f21``) through the same flow, finds why the
route of the changes failed, and routes the repaired database.

Commits: RTL of ``37ed521``; synthesis to global routing of ``e6f0f21``;
detailed routing and repair of ``a273268``. All stages on 8 threads (global
placement on 4). The stage figures below are from the stage reports in the
run's build folder; timing is at ss_100C_1v60 unless named otherwise.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - cells after synthesis
     - 83,260
     - 83,763 (635,000 um2)
   * - setup WNS at global placement, estimated wires (ns)
     - -0.387
     - -1.993 (TNS -44.28)
   * - setup WNS after placement repair (ns)
     - +0.158
     - +0.030
   * - setup WNS after the tree and its repair (ns)
     - +0.027
     - -0.024 (TNS -0.050)
   * - utilization after the tree
     - 28.75%
     - 28.66%
   * - global routing
     - 36.80% of capacity, no overflow
     - 36.77% of capacity, 124 overflowing edges (110 on met3), kept with
       ``-allow_congestion``
   * - setup on global-route parasitics, before / after repair (ns)
     - -1.533 / -0.061
     - -1.847 / -0.154 (TNS -0.540)
   * - diodes and jumpers of the global-routing stage
     - 8,298 and 85
     - 7,391 and 1,654; one net left over the ratio
   * - utilization after global routing
     - 29.51%
     - 29.56%

The netlist differs from r09's by the one kept flop, and global placement
landed differently (-1.993 ns against -0.387 ns); placement repair brought
both within the period.

Detailed routing
----------------

On 8 threads the router ended clean after 14 passes in 37 minutes::

    105276  64558  60929  12665  1994  435  90  34  25  25  18  5  5  0

The antenna check on the routed wires found 384 nets over the ratio. Two
rounds of antenna repair in the router's own session followed, each routing
again up to twenty passes:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the ratio before
     - diodes added
     - router passes to clean
   * - 1
     - 384
     - 2,212
     - 14 (52,562 violations at the first pass)
   * - 2
     - 63
     - 215
     - 12 (11,108 at the first pass)

Ten nets stayed over the ratio. The stage took 98 minutes in all.

Why the route of the changes failed
-----------------------------------

On r09's routed database, with the repair of that run repeated:

- The DRT-1231 pin, ``filter.row_cr_offset[1]$_DFFE_PN0P_/RESET_B``, belongs to
  a flop that the repair neither moved nor resized, on a reset net whose wires
  were still in place; no new cell stands beside it. Both the routed and the
  repaired database give the pin one access point. r09's record says the net
  had been routed again; that was wrong. The retry had read the router's log
  file, which was not yet written when the route stopped, so it found no pin
  and gave up.
- With the pin read from the router's own output (``tee``), the retry
  destroyed that net's wires and the route went on, but over twenty passes it
  stayed at 3,245 violations (2,817 shorts, 409 spacing, 16 met5 minimum
  width), among them 211 against the supply nets. Adding the 23 nets whose
  pins had changed with no cell changing (pin swaps, removed buffers) left
  3,306.
- A route of the whole design from the same guides was then chosen, as the
  detailed-routing stage does it: the stage destroys every signal net's wires
  after the repair and routes them all.

The cause of the failing incremental route was not found.

Repair on the routed database
-----------------------------

Extracted parasitics of the routed database read setup -1.222 ns and hold
-0.060 ns at ss and -0.043 ns at ff. The stage buffered four scan inputs,
repaired 121 slew and 21 capacitance misses (101 cells resized, 10 buffers),
took setup to -0.054 ns on one endpoint (284 cells sized up, 16 pin swaps, 4
clones) and inserted 182 hold buffers; 546 cells were added, resized or moved.
Three abutments broke npc.2 (``scripts/npc_pairs.py``); their cells moved by a
site and none was left.

All 92,299 signal nets were then routed again from the guides, clean after 14
passes::

    115120  73086  67967  16435  3030  1279  532  142  95  64  35  27  27  0

and two antenna rounds followed in the same session: 190 nets took 656 diodes
and 41 nets 116, each routed clean again (13 and 15 passes), and 4 nets stayed
over the ratio. The stage took 111 minutes on 8 threads, most of it the three
routes. Its own extraction of the final database reads setup -0.354 ns (TNS
-4.41 ns) and hold +0.098 ns at ss and +0.013 ns at ff. Utilization after fill
is 29.91% (970,630 um2 of standard cells).

The route from the guides lost 0.30 ns against the repair's own figure
(-0.054 ns). Two causes are likely, neither measured: the repair judged its
new nets on estimates, and the diodes of the last two rounds add load.

Clocks on the routed database
-----------------------------

``scripts/clock_report.tcl`` with the hand-off SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - clk registers, mean / skew (ns)
     - SRAMs, mean (ns)
     - cfg_clk, mean / skew (ns)
     - worst setup (ns)
   * - ss
     - 6.054 / 1.228
     - 5.727
     - 6.145 / 0.506
     - -0.35
   * - tt
     - 3.356 / 0.618
     - 3.215
     - 3.585 / 0.283
     - +3.02
   * - ff
     - 2.205 / 0.341
     - 2.136
     - 2.394 / 0.181
     - +3.80

Sign-off
--------

``signoff run signoff/dbf.toml -D build=build/r10 --record -j 7`` took 33
minutes (DRC the longest, 1,951 s) and ended::

    SIGNOFF OPEN dbf (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical

Before the run the pending rows of ``rtl`` and ``drc`` were taken out; both
checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10
   * - DRC
     - one npc.2 error
     - pass (236 rules)
   * - LVS
     - no fault; failed on a stale pending row
     - pass: 475,857 instances, 95,610 nets, 363 ports
   * - routing
     - pass
     - pass: no open, no short, 6.51 m of wire
   * - RTL comparison
     - open: ``beat_tag[15:25]`` behind ``[[retimed]]`` never moved
     - pass, no ``[[retimed]]`` entry; 41 of 46,124 compare points rest on
       20,000 random cycles
   * - antenna
     - 423 nets, worst 2,008 against 400
     - 4 nets, worst 1,858.6 against 400 on met3
   * - setup at ss
     - -0.923 ns, 118 endpoints, TNS -40.75 ns
     - -0.354 ns, 35 endpoints, TNS -4.2 ns (SAO select to ``beat_data[24]``)
   * - hold, ss / tt / ff
     - -0.051 / -0.076 / -0.043 ns
     - +0.098 / +0.019 / +0.014 ns
   * - clocks
     - slew up to 270 ps at tt on 27 pins; port skew 0.497 ns (limit 0.5)
     - slew up to 245 ps at tt on 32 pins; port skew 0.425 ns at ss
   * - electrical
     - 368 slew and 63 capacitance misses at ss; six scan inputs unbuffered
     - 82 slew (worst an SRAM ``din0`` at 2.374 ns) and 17 capacitance misses
       at ss, one slew and four SRAM ``dout0`` capacitance misses at tt, one
       at ff; every port buffered
   * - power, IR
     - 125.4 mW; 0.33% on each rail
     - 125.5 mW; 0.332% (VDD) and 0.339% (VSS), estimates
   * - mutants
     - 27 of 30, 19 of 20
     - same four survivors (10, 27, 28, 98)

The worst clock pin sits behind the luma filter's select clock gate, on a tree
net of 581 um half-perimeter with ten loads driven by a clkbuf_16; the tree
builder hung that register on a net above the leaves.

Own checks on the final database: ``make scan-sim`` passed (2,176 shifts,
15,070 flops, 17,416 compares); ``make handoff`` wrote the GDS, netlist,
abstract LEF and SPEF, Liberty and SDC at ss, tt and ff; ``make xprop`` passed
and ``make trace-match`` matched (27,715 cycles, 17 ports) on commit
``a273268``.

What the next run takes from this one
-------------------------------------

- The repair stage's route of the whole design works but costs three routes;
  the reason the incremental route fails on this block is open.
- Setup: a margin on the post-route repair, since the route from the guides
  lost 0.30 ns.
- Electrical: the SRAM data pins sit at the ends of long nets; buffers near
  the banks, or repair_design after the last route.
- Clock slew: registers on tree nets above the leaves behind the luma filter's
  gates.
- Antennas: four nets after two rounds in each routing session.
