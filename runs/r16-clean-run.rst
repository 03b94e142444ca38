r16: make signoff from a clean checkout
=======================================

``make -k -j3 signoff THREADS=11`` on a clean clone of commit ``d6b62c6``, with
``build/`` linked to an empty folder. Commit ``9c8813b``, which changes only
``flow/eco.tcl``, was pulled into the clone while the base's repair stage ran,
before the ECO stage began; every stage of the base has the same inputs at
both commits. Global placement runs on its pinned 4 threads.

.. image:: r16-clean-run.png
   :alt: r16, final database

The picture is of the final database (``make picture PICTURE_ODB=...``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup wns at ss (ns)
     - hold worst at ff (ns)
     - note
   * - synthesis (both revisions, side by side)
     - 1.5
     -
     -
     - 83,754 cells
   * - floorplan, grid, global placement, placement
     - 19.7
     -
     -
     - as r14
   * - clock tree
     - 3.9
     -
     -
     - as r14
   * - global route
     - 18.9
     -
     -
     - the global-routed database is identical to r14's (same checksum)
   * - detailed route
     - 69.4
     - -0.738 extracted
     - +0.022 extracted
     - the router's counts pass by pass equal r14's: 0 after the route and
       after each antenna round
   * - repair round 1
     - 72.7
     - +0.008
     - +0.042
     - 4 cells new, 56 resized, 3 moved, 145 nets routed again. The check of
       the database found the four met5 shorts of ``net22179`` against a VSS
       strap after the first route and after the second; the third route,
       with the net's met5 guides moved to met3, left none. After the first
       antenna round's route the check found five met5 shorts of the same
       net against the same strap, and the same
       three routes followed; the second antenna round left none. 0
       violations left. Each of the seven routes of the round ran its eleven
       passes, since the router's own count stayed near 1,520 (markers that
       the database does not have).
   * - repair round 2
     - 17.1
     - +0.170
     - +0.042
     - 1 new, 8 resized, 31 nets routed again, 0 violations left
   * - repair round 3
     - 25.6
     - +0.164
     - +0.080
     - 15 long nets split; 63 new, 16 moved, 140 nets routed again, 0
       violations left
   * - GDS
     - 0.2
     -
     -
     -

The repair stage took 126 minutes with its extraction sessions. The slack
figures of the rounds are the flow's own extraction (OpenRCX, the kit's
rules) at the slow corner for setup and at the fast one for hold.

Sign-off
--------

``signoff run signoff/dbf.toml --record`` on the final database (29.9
minutes): **SIGNOFF FAIL**, 25 groups passed; failed: mutants and clocks;
open: electrical and goals.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - passed, 45 of 45: setup +0.151 ns at ss, +4.167 ns at tt, +4.688 ns at
       ff; hold +0.276 ns at ss, +0.115 ns at tt, +0.072 ns at ff, in both
       modes (the flow's own extraction read +0.164 ns and +0.080 ns)
   * - clocks
     - failed on one item only: nothing failed under the pending clock row,
       which the command asks to remove. Clock pin slew 106.24 ps at tt
       against 150 ps, 0 of 15,070 pins over; port register skew 0.269 ns at
       ss (core_clk, against 0.5 ns) and 0.113 ns (cfg_clk, against 0.75 ns).
       The row is removed.
   * - electrical
     - open, under its pending row: 3 pins over the slew limit at ss, worst
       ``place26548/A`` 1.504 ns against 1.5 ns, and one net over its
       capacitance, ``_118690_/Y`` 82.52 fF against 82.41 fF, in both modes
   * - goals
     - open, under its pending row: die area 5,816,752 um2 against 4,580,000
   * - mutants
     - error: "the bench did not start: prlimit: failed to execute
       .../mutants/bench0/test=four.sh: Text file busy", in the command's own
       mutant runner, while the base's hand-off and an ECO trial ran beside it. Run again alone
       on the same commit (``make mutants``), the group passed with the same
       four survivors (10, 27, 28, 98) as before.
   * - DRC, LVS, antennas, routing
     - passed; router violations 0, DRC violations 0
   * - power, IR
     - 123.8 mW at tt on the workload, 0.324% drop (5.8 mV), estimates (the
       SRAMs' typical-only views and 4 mW figure)
   * - every other group
     - passed: lock, design, size, structure, bench, equiv, crossings,
       coverage, placement, grid, gatesim, macros, parasitics, corners,
       exceptions, constrained, sdc, rtl

Own checks of the same run
--------------------------

- ``make scan-sim`` on the final database: 2,176 shifts, 17,416 checks, PASS.
- ``make xprop``: 2,902 values checked, 0 unknown, PASS.
- ``make trace-match``: equal to the frozen RTL (``4df1a7a``) and to the
  single-cycle plain form (``e0efd73``), 27,715 cycles, 17 ports.
- ``make check-floorplan``: every item passes but utilization (26.30%
  against 48%), the listed outline miss.
- ``make clock-report`` on the final database, registers of core_clk:

  .. list-table::
     :header-rows: 1

     * - corner
       - mean insertion (ns)
       - skew (ns)
       - worst clock pin slew
     * - ss
       - 4.930
       - 0.693
       - 158 ps, 20 pins over 150 ps
     * - tt
       - 2.813
       - 0.400
       - 107 ps, none over
     * - ff
       - 1.923
       - 0.270
       - 83 ps, none over

  r11 had 1.228 ns of skew at ss and 0.618 ns at tt, and 245 ps of clock pin
  slew at tt. The SRAMs sit within the registers' spread (4.724 to 5.145 ns at
  ss), and cfg_clk's 288 registers at 5.535 ns mean with 0.248 ns of skew.
- ``make handoff`` built GDS, netlist, LEF, the SDC of both modes, and
  Liberty and SPEF at ss, tt and ff, one session a corner; its pin order is
  the same as ``doc/pin_order.csv``.

The ECO stage
-------------

The edit list against the final database came out as on r14's (247 changed
endpoints, 173 gates and 23 registers, 5 nets substituted). The ECO round
itself (``flow/eco.tcl`` of ``9c8813b``) was stopped by hand as it started,
because that version had not converged in trials (runs/r15) and could not
reach sign-off before this state was committed; the revision's GDS, sign-off
and hand-off did not run. ``make`` ended with an error for the base's sign-off
verdict and the stopped ECO.

What follows
------------

- Electrical: the last repair round now repairs slew and capacitance to a 2%
  margin (``d076780``). A trial of that round alone (``flow/repair.tcl`` of
  ``7ea18ca``, ``ROUND=3``, 8 threads) on r16's second-round database split
  14 nets (15 in r16), made 62 cells, resized 6 and moved 16, routed 156 nets
  again and left no marker in the database, in 29.2 minutes; the flow's own
  extraction then listed no slew or capacitance miss (r16: one pin at
  1.50 ns), with setup +0.168 ns at ss and hold +0.080 ns at ff. Sign-off has
  not run on that database, and the clean run that includes the change needs
  the repair stage again (about two hours).
- The met5 shorts of ``net22179``: the guides now go down to met3 at the
  first route again, which saves two routes of the first round.
- The ECO round of ``805a8f7`` (whole route) converged in trial r15 and runs
  next on this database.
