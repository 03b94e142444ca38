r09: two rows of banks, routed
==============================

Run r08 showed why the three rows of banks did not route: the units sat in the
channels and port strips around a row of banks, and their wires met only across
the banks, which met1 to met4 cannot cross. Over the banks, 15,799 of the first
20,000 congested GCells had no capacity at all, and the routed wire was 13.47 m
against 8.8 m of half-perimeter. The edge sequencer's flops sat in both port
strips, 2 mm apart, and the edge loop was spread over the west strip and the
luma channel.

This run puts the eight banks in two rows of four along the south and north
edges and all the logic in one band between them (specification, section
Floorplan). Four banks and three gaps of 60 um need 2,912 um across, which the
outline for 30% at 1.6:1 is the first to give (core 3,020.8 x 1,890.4 um). The
same commit's RTL has the reset synchroniser change, so the netlist has 83,260
cells after synthesis (84,560 in r08).

Arrangement trial
-----------------

Global placement on 4 threads, then ``scripts/route_trial.tcl`` with the flow's
layer adjustments and five rip-up passes, on the outline for 30%:

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement
     - setup at global placement (ns)
     - usage
     - overflow
     - wire (m)
   * - ``t1``
     - three rows (r08's scripts and netlist)
     - -4.431 (TNS -283.5)
     - 48.4%
     - 44,605
     - 10.37
   * - ``t2``
     - two rows
     - -1.928 (TNS -87.6)
     - 36.7%
     - 1
     - 7.98

On ``t2``, the first clock tree stage buffered every clock wire over 300 um
(``repair_clock_nets``) and left the clk registers 3.5 ns apart. The stage now
gives each clock pin a clkbuf_16 that drives the wire to the tree's root, and
nothing else: 0.80 ns of skew on the same placement.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure, ss, estimated wires
     - r08 (three rows, 36%)
     - r09 (two rows, 30%)
   * - setup WNS / TNS at global placement (ns)
     - -4.429 / not read
     - -0.387 / -3.044
   * - setup WNS / TNS after placement repair (ns)
     - -0.079 / -0.202
     - +0.158 / 0
   * - setup WNS / TNS after the tree and repair (ns)
     - -0.081 / -0.220
     - +0.027 / 0
   * - hold after the tree, ss / ff (ns)
     - 0.025 / 0.009
     - 0.134 / 0.010
   * - hold buffers
     - 990
     - 104
   * - utilization after the tree
     - 36.9%
     - 28.75%
   * - clk insertion mean / skew at ss (ns)
     - 6.476 / 1.069
     - 5.877 / 0.792
   * - SRAMs' mean at ss (ns)
     - 6.33
     - 5.776
   * - cfg_clk mean at ss (ns)
     - 6.86
     - 6.293

The cfg_clk root balancing overshot by one step again and left cfg_clk 0.42 ns
after clk.

Global routing
--------------

Ten rip-up passes were not needed::

    met1     660740    307265    46.50%    0 /  0 /  0
    met2     695193    254015    36.54%    0 /  0 /  0
    met3     604306    255330    42.25%    0 /  0 /  0
    met4     409841     55316    13.50%    0 /  0 /  0
    met5      69061     25626    37.11%    0 /  0 /  0
    Total   2439141    897552    36.80%    0 /  0 /  0
    Total wirelength: 8042515 um

against 139,858 overflowing segments and 13.47 m in r08. With global-route
parasitics the routes read setup -1.533 ns (TNS -134.4 ns) and hold -0.442 ns
(ss) and -0.156 ns (ff), against +0.027 ns, 0.134 ns and 0.010 ns on the
estimate after the tree. The placement estimate puts every wire on met2 in a
straight line; the routed paths also see the clock wires as routed.

The stage now repairs on global-route parasitics between incremental routes
(commit ``15275b7``): repair_design fixed 18 slew and 12 capacitance misses
(18 cells resized, 8 buffers), repair_timing took setup from -1.619 ns on 185
endpoints to -0.057 ns on 3 (324 cells sized up, 30 buffers, 23 pin swaps), and
hold repair put in 90 buffers for 365 endpoints, the worst a reset removal
check at -0.362 ns.

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - ss
     - ff
   * - setup WNS / TNS before repair (ns)
     - -1.533 / -134.355
     - +3.603 / 0
   * - hold before repair (ns)
     - -0.442
     - -0.156
   * - setup WNS / TNS after repair (ns)
     - -0.061 / -0.236
     - +3.652 / 0
   * - hold after repair (ns)
     - +0.119
     - +0.026

Antenna repair followed, before detailed routing: 1,794 nets over the ratio
took 8,298 diodes and 85 jumpers in five rounds, and 7 nets (50 pins) stayed
over it. The diodes' load brought setup back to -0.233 ns (the SAO neighbour
to output beat path, an inv_1 driving 83 fF), left to the repair stage on the
routed database. Utilization after the stage is 29.51%.

Detailed routing
----------------

On 8 threads the router ended clean after 13 passes and 56 minutes::

    107707  68420  64844  12615  1890  526  223  80  22  22  1  1  0

The first four passes took about 12 minutes each, the rest under four. The
antenna check on the routed wires then found 423 nets (618 pins) over the
ratio: the diodes were placed for the global routes, and the detailed routes
climb differently.

Repair on the routed database
-----------------------------

On extracted parasitics the routed database read setup -0.918 ns (TNS -40.39 ns,
120 endpoints, the worst on the output beat register ``beat_data[47]``) and hold
-0.048 ns at ss and -0.042 ns at ff. Repair sized up 134 cells and put in 207 hold
buffers (388 cells changed, 770 nets to route again) and reached +0.001 ns.

The stage's route of the changes failed twice before it ended:

- ``DRT-1010 Unsupported non-orthogonal wire`` on 48 nets that the repair had not
  touched. Extraction in the same session had reordered every net's wires, and
  the router cannot read them back. A session that only reads and compares one
  net's wire before and after ``extract_parasitics`` showed the reordering.
  Extraction now runs in a session of its own (``flow/extract.tcl``), and the
  stage writes its database before the final extraction.
- ``DRT-1231 Pin clkbuf_leaf_54_filter.sao.buffer_clk/X does not have access
  point`` after antenna repair had placed 2,197 diodes. The stage now destroys
  the wires of such nets and routes again, and antenna repair moves into the
  detailed-routing stage, in the router's own session, for the next run. This
  run's final database has no diodes beyond those of global routing.

With ``REPAIR=0`` the stage took the routed database to fill as it was, and
the whole sign-off run judged that (below). A later try of the repair on the
same routed database (commit ``dced39c``, which also keeps a free site on each
side of every new cell) stopped at the same pin,
``filter.row_cr_offset[1]$_DFFE_PN0P_/RESET_B``. Run r10 found that its
net had kept its wires: the retry had read the log before it was written (see
r10's record).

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
     - 6.095 / 1.302
     - 5.954
     - 6.090 / 0.205
     - -0.92
   * - tt
     - 3.390 / 0.659
     - 3.341
     - 3.556 / 0.121
     - +2.85
   * - ff
     - 2.227 / 0.368
     - 2.209
     - 2.377 / 0.071
     - +3.70

The clk skew at ss grew from 0.79 ns on the estimate to 1.30 ns routed. The
worst setup slack equals sign-off's -0.923 ns.

Sign-off
--------

The first whole run was stopped after 15 minutes: the checkout had no test
cases (``make cases-big`` was not run), so every bench, gate-level, coverage,
mutant and power run failed on a missing ``cfg.hex``. The run recorded here
started again after ``make cases-big``.

``signoff run signoff/dbf.toml -D build=build/r09 --record -j 7`` took 34
minutes and ended::

    SIGNOFF FAIL dbf (not signed off): 22 passed; failed: lvs; open: rtl,
    antenna, drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r08
     - r09
   * - routing
     - 708,434 violations
     - pass: no open, no short, 0 router violations, 6.53 m of wire
   * - LVS
     - 2,052 shorts
     - compared 470,746 instances, 94,768 nets and 363 ports with no fault;
       failed only on the stale pending row of r08
   * - DRC
     - not ended after 45 minutes
     - one npc.2 error at (710.78, 662.06), an o21ai_0 abutting an and2_0
   * - antenna
     - 3,235 nets
     - 423 nets, worst ratio 2,008 against 400 on met3
   * - setup at ss
     - -4.830 ns, 845 endpoints
     - -0.923 ns, 118 endpoints, TNS -40.75 ns
   * - hold, ss / tt / ff
     - -0.947 / not read / -0.421 ns
     - -0.051 / -0.076 / -0.043 ns
   * - clocks
     - port skew 0.901 ns, slew up to 1,623 ps
     - port skew 0.497 ns (limit 0.5), slew up to 270 ps at tt on 27 pins
   * - electrical
     - 1,734 slew and 417 capacitance misses at ss
     - 368 and 63 at ss; six ``scan_in`` ports without a buffer
   * - structure, crossings
     - fail
     - pass
   * - RTL comparison
     - not ended after 45 minutes
     - ended in 24 minutes; the registers under ``[[retimed]]`` feed
       ``beat_tag[15:25]``, which the random runs never move
   * - power, IR
     - pass
     - 125.4 mW at tt on the workload, 0.33% drop on each rail (estimates)

The RTL comparison was probed before the run on the global-routed database. Without
the ``[[retimed]]`` entry it reported 11 ``beat_tag`` registers unmatched and
six RTL registers without a partner. Five of those feed nothing after
synthesis (``edge_seg_on[0]`` and bit 1 of the chroma filter's ``outer``), but
``chroma_y[1]``, which is ``y_held[2]``, always loads 1, and ``opt_dff`` made
it a tie. Synthesis now gives that flop a start value, which keeps it; on a
trial floorplan netlist of that change (83,763 cells, 0.16% more area)
``rtl`` and ``equiv`` passed with no ``[[retimed]]`` entry.

With the stale row removed, ``signoff run ... --only lvs`` on the same GDS
passed (11 of 11 items, 933 seconds).

Own checks on the final database: ``make scan-sim`` passed (2,176 shifts,
15,069 flops, 17,416 compares), ``make handoff`` wrote the GDS, netlist,
abstract LEF and SPEF, Liberty and SDC at ss, tt and ff, and the clock report
is above. ``make trace-match`` and ``make xprop`` were not run on this commit;
the RTL is that of ``37ed521``, where both passed.
