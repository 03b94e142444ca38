r20: the release run, both revisions from one make signoff
==========================================================

``make -k -j3 signoff THREADS=11`` on a clean clone of ``b42b632``, with
``build/`` linked to an empty folder, started at the beginning of the session
(20:00 on the machine's clock). Two commits were pulled into the clone while it
ran, each before the first stage that reads the files that it changes:

- ``4ac8753`` (``flow/eco.tcl`` only) during the base's repair stage, 85
  minutes before the ECO stage began; no stage of the base reads the file;
- ``8c2cb06`` (``signoff/pending`` only: the live-view revision's setup row
  removed) as soon as the revision's final report was written, before its
  GDS and sign-off. The row was removed by a script that waited for the
  report and removed it only if the flow's extraction read setup at ss at
  +0.015 ns or more (it read +0.062 ns).

No recipe of the ``make`` files changed, so the running ``make`` ran every
stage of both revisions, both sign-offs, our own checks and both revisions'
hand-off views. Trials E and F of runs/r21 ran beside it on 4 threads until 00:26,
40 minutes into the ECO stage.

.. image:: r20-release-run.png
   :alt: r20, the base's final database

.. image:: r20-release-eco.png
   :alt: r20, the live-view revision's final database

The pictures are of the two final databases (``make picture``).

The base
--------

Every stage's report equals run r17's, figure for figure; only the minutes
differ.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup wns at ss (ns)
     - hold worst at ff (ns)
   * - synthesis (both revisions, side by side)
     - 1.7
     -
     -
   * - floorplan, grid, global placement, placement
     - 22.2
     -
     -
   * - clock tree
     - 12.6
     -
     -
   * - global route
     - 9.8
     - -0.287 on global-route parasitics
     -
   * - detailed route
     - 67.9
     - -0.738 extracted
     - +0.022 extracted
   * - repair rounds 1, 2, 3 (with extraction)
     - 109.2 (54.6, 21.1, 23.5)
     - +0.006, +0.170, +0.171
     - +0.041, +0.041, +0.080
   * - GDS
     - 2.9
     -
     -

``signoff run signoff/dbf.toml --record``: **SIGNOFF OPEN**, 28 groups passed,
open only the goals (the die area, 5,816,752 um2 against 4,580,000 um2, under
its pending row); not applicable: frozen, rebuilt, levels, faults, record.
Setup +0.159 ns (ss), +4.169 ns (tt), +4.688 ns (ff); hold +0.278 ns (ss),
+0.116 ns (tt), +0.072 ns (ff), in both modes; DRC 0, router violations 0;
IR drop 0.324% (5.8 mV); power 123.8 mW at tt (an estimate); mutants 90%
(control 95%); coverage 100% and 100%. The DRC group took 38 minutes.

Our own checks on the base: ``make scan-sim`` PASS (2,176 shifts, 15,070
flops, 17,416 checks; chains of 2,111 to 2,112 flops and 288);
``make xprop`` PASS (2,902 values, 0 unknown); ``make clock-report``
(core_clk registers at 4.930 ns mean, 0.693 ns of skew at ss; 2.813 ns and
0.400 ns at tt; clock pin slew 107 ps at tt); ``make check-floorplan`` OPEN
on the utilization only (26.30% against 48%), 9 checks passed;
``make trace-match`` equal to the frozen RTL's and to the single-cycle plain
form's traces (27,715 cycles, 17 ports). ``make handoff``: the views, and
917 pin shapes in ``pin_order.csv``.

``signoff run signoff/dbf.toml --release --out build/signoff/dbf-release``
(started by hand on the same database when the base's sign-off had ended):
**SIGNOFF FAIL**, 29 groups passed, failed: goals. The release bars leave
nothing open, and the die area goal is open.

The live-view revision
----------------------

The edit list against the base's final database (made at 23:48): 32,062
endpoints compared, 247 that differ by function, 23 new registers. The ECO
script (``4ac8753``):

- 196 cells of the edit list, none of the 5 freed gates recycled (none lies
  within 20 um of a new gate's place in the room), laid over the ECO room
  (43.2% full after legalization);
- the nets that the ECO does not change timed on the base's extracted
  parasitics (92,082 nets from each corner's SPEF, the 100 changed nets on the
  placement estimate): setup +0.053 ns at ss before the repair; repair at
  placement to a 1.0 ns margin;
- one delay cell of the base, ``hold28935``, on the changed setup paths, made
  a ``buf_1``: hold slack 2.378 ns (ss) and 0.531 ns (ff) through it as a
  buffer;
- routing round: 331 changed nets (127 with wires); the router's count
  2,211 ... 17, 1, 1, 0 in seventeen passes; one antenna round (54, 11, 1, 0);
  clean in the database; 36.1 minutes, the script 40.6;
- the extraction of the routed database: setup -0.520 ns at ss (TNS
  -13.6 ns), hold +0.294 ns (ss), +0.078 ns (ff);
- the last repair round: 2 cells new, 18 resized, 77 nets routed again, 0
  violations left; 36.7 minutes (each of its routes ended on 11 markers that
  the router counted and the database's check did not have);
- the final extraction: setup **+0.062 ns** at ss (TNS 0), hold +0.294 ns
  (ss), +0.080 ns (ff).

The script counts 210 cells added (196 of the edit list, 11 buffers of the
repair, 3 antenna diodes), 18 resized, 5 removed and 12 moved (0.008% of the
base's instances). These figures are equal to trial F's of runs/r21 on 4
threads. ``make eco-final`` took 80 minutes, beside the base's sign-off, own
checks and hand-off.

``signoff run signoff/dbf_eco.toml -D base=build/dbf -D build=build/eco/dbf
--record``: **SIGNOFF OPEN**, 29 groups passed, open only the goals (the die
area, which the revision keeps, under its pending row); not applicable:
rebuilt, levels, faults, record.

- slack, 45 of 45: setup +0.062 ns (ss), +4.168 ns (tt), +4.689 ns (ff);
  hold +0.278 ns (ss), +0.116 ns (tt), +0.072 ns (ff), in both modes;
- frozen: clock tree, pins, pin order and outline, 0 changes (the clock
  tree's 23 new register pins allowed); ``cells_added`` 209 (at most 250),
  ``cells_moved`` 23 (at most 360), ``cells_resized`` 35,
  ``cells_removed`` 5, ``nets_rerouted`` 648;
- equivalence with the resynthesized patched RTL, electrical at every corner
  (worst capacitance ``eco_cell_167/Y`` 17.66 fF against 18.32 fF at ss),
  antennas, routing, LVS, DRC (0), IR (0.324%), clocks (clock pin slew
  119.38 ps at tt, port skew 0.307 ns at ss), bench (block_cycles 16,
  switch_idle_cycles 1), coverage (100%, 100%), mutants (26 of 30, 86.7%;
  control 18 of 20, 90%; survivors 10, 11, 27, 28 and control 92, 99), power
  123.8 mW (an estimate) and the rest passed.

``make scan-sim`` on the revision (``SCAN_SPREAD=20``): PASS, 2,194 shifts,
15,093 flops, 17,560 checks; chains of 2,111, 2,113, 2,130, 2,111, 2,112,
2,112, 2,112 flops on clk and 292 on cfg_clk. ``make eco-handoff``: the
revision's views, and its ``pin_order.csv`` (917 pin shapes) equal to the
base's (the recipe's ``diff`` passed). The ``make`` ended with status 0 at
01:57, 5 hours 56 minutes after it began.

``signoff run signoff/dbf_eco.toml ... --release --out
build/signoff/dbf_eco-release`` (started by hand when the revision's GDS was
written, beside its sign-off): **SIGNOFF FAIL**, 30 groups passed, failed:
goals (the die area).

Excerpts
--------

::

    eco: delay cell hold28935 on a changed setup path, hold slack 2.378/0.531 ns as a buffer, made a buffer
    incremental: eco_route attempt 0, violations by pass: 2211 1416 1400 1069 675 622 364 220 208 172 63 20 17 17 1 1 0
    eco_routed setup wns (slow)              -0.520 ns
    final setup wns (slow)                    0.062 ns
    SIGNOFF OPEN dbf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dbf_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL dbf (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dbf_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

