r08: the outline for 36% through detailed routing
=================================================

The frozen RTL (``4df1a7a``) with the flow's synthesis recipe, one logic
region (run r07) and the outline for 36%: core 2,871.8 x 1,795.2 um, die
2,892.0 x 1,817.0 um. Floorplan to global placement are the placement of trial
``bu36`` (4 threads), which ``make global`` rebuilds exactly (a clean rebuild
in another folder gave the same -4.429 ns, 32.64% and 12,914 buffers). The
later stages ran on 8 threads.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure, ss, estimated wires
     - r05 (48%)
     - r08 (36%)
   * - setup WNS / TNS after placement repair (ns)
     - -0.053 / -0.216
     - -0.079 / -0.202
   * - setup WNS / TNS after the tree and repair (ns)
     - -0.167 / -0.397
     - -0.081 / -0.220
   * - hold after the tree, ss / ff (ns)
     - 0.102 / -0.010
     - 0.025 / 0.009
   * - hold buffers
     - 5,637
     - 990
   * - utilization after the tree
     - 52.0%
     - 36.9%
   * - clk insertion mean / skew at ss (ns)
     - 7.022 / 1.992
     - 6.476 / 1.069

The scan chains now follow the clock gates (stitching keyed by the clock net of
each flop, then by location), so shift paths run inside one subtree. Hold
repair then found 894 failing endpoints instead of 6,119, and the tree stage
took 4 minutes instead of 47. ``make scan-sim`` passes on the placed database
(17,416 bits checked, 0 failed). The cfg_clk root balancing overshot by one
step and left cfg_clk 0.326 ns after clk.

Global routing
--------------

Ten rip-up passes left::

    met1     542758    510721    94.10%    9 /  1 / 71809
    met2     573924    462051    80.51%    1 / 11 / 22372
    met3     502376    354855    70.64%    7 /  1 / 29117
    Total   2015903   1521493    75.47%   20 / 19 / 139858
    Total wirelength: 13474064 um

Two steps of the stage did not end on this layout and are left to the ECO.
repair_design on routed parasitics ran for over 15 minutes in its first pass,
and antenna repair inserted 12,178 diodes and then spent 18 minutes rerouting
the 26,187 nets that they touched; both runs were stopped. The stage now only
checks antennas (2,886 nets and 3,753 pins over the ratio). With global-route
parasitics, setup at ss reads -3.547 ns (TNS -367.5 ns) and hold -0.628 ns at
ss and -0.423 ns at ff, against -0.081 ns and +0.009 ns with the placement
estimate. The clock input ``clk`` carries 0.888 pF with a 2.28 ns slew: its pin
moved to the north-west with the AXI group, and the tree's root buffer stands
at the sinks' centre, over a millimetre away.

Detailed routing
----------------

The stage ran two passes on 8 threads, 30 minutes each::

    Completing 100% with 708254 violations.
    [INFO DRT-0199]   Number of violations = 708434.
    [INFO ANT-0002] Found 3235 net violations.

A first try with four passes was stopped after the first, which had left about
955,000 violations at 90%. For comparison, the area-mapped netlist on the
outline for 30% (trial ``u30`` of run r07, 6 threads), whose global route left
42,029 overflowing segments at 63.0%, went from 229,433 violations after the
first pass to 146,041, 139,781 and 80,242 after the next three, and was then
stopped. The GDS of the first stream lost its SRAMs: KLayout reads relative LEF
paths from the DEF's folder and made the macros empty cells with only a
warning. The stream now passes absolute paths.

Clocks on the routed database
-----------------------------

``scripts/clock_report.tcl`` with sign-off's extracted parasitics, one corner a
session:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ss
     - clk
     - 14,780 registers, 9 SRAMs
     - 7.350
     - 8.413
     - 9.984
     - 2.634
   * - ss
     - cfg_clk
     - 287 registers
     - 6.887
     - 7.001
     - 7.363
     - 0.476
   * - tt
     - clk
     - 14,780 registers, 9 SRAMs
     - 4.009
     - 4.614
     - 5.646
     - 1.636
   * - tt
     - cfg_clk
     - 287 registers
     - 4.004
     - 4.065
     - 4.274
     - 0.270
   * - ff
     - clk
     - 14,780 registers, 9 SRAMs
     - 2.567
     - 2.951
     - 3.668
     - 1.101
   * - ff
     - cfg_clk
     - 287 registers
     - 2.619
     - 2.656
     - 2.792
     - 0.174

The SRAMs' mean at ss is 8.201 ns against the registers' 8.413 ns. The routed
skew is 2.6 ns at ss against 1.07 ns with the placement estimate, because the
clock nets were detoured through the congestion like the rest. ``make scan-sim``
on the final database passes (all eight chains).

Sign-off
--------

``signoff run signoff/dbf.toml --record -j 14`` on this database, both modes,
ss, tt and ff. It was stopped with the DRC deck and the RTL proof still running,
so it gave no verdict and wrote no line to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, equiv, coverage, gatesim, mutants
     - pass
   * - grid, placement, macros, power, parasitics, ir, corners, sdc, constrained, exceptions
     - pass; IR drop 0.35% (VDD) and 0.33% (VSS)
   * - structure
     - 7 constant outputs and 21 unread inputs not listed
   * - crossings
     - each reset synchroniser's first stage also feeds the reset copy
   * - lvs
     - the nine SRAMs missing from the GDS, connections not compared; on the GDS streamed again, 2,052 shorts and 44,137 wires touching the SRAMs' inner metal (``--only lvs``)
   * - drc, rtl
     - not ended after 45 minutes; the run was stopped at the end of the session
   * - antenna
     - 3,235 nets
   * - electrical
     - 1,734 pins over the slew limit and 417 over capacitance at ss
   * - slack
     - setup -4.830 ns at ss (845 endpoints); hold -0.947 ns at ss, -0.421 ns at ff
   * - clocks
     - port skew 0.901 ns at ss; clock slew up to 1,623 ps at tt
   * - routing
     - 708,434 violations
