r17: make signoff from a clean checkout
=======================================

``make -k -j3 signoff THREADS=11`` on a clean clone of commit ``4630a32``,
with ``build/`` linked to an empty folder, started at the beginning of the
session. Commits were pulled into the clone while it ran, each before the
first stage that reads the files that it changes, so that every stage ran on
the inputs of the commit named for it:

- ``2f67a6c`` (``flow/incremental.tcl``) during global placement, and
  ``de93d96`` and ``84a8183`` (``flow/repair.tcl``, the ECO's scripts, the
  scan check) during the detailed route: the repair stage, which reads
  ``flow/incremental.tcl`` and ``flow/repair.tcl``, started on ``84a8183``.
  Its changes to ``flow/repair.tcl`` (a ``START`` database for the ECO, and
  the final report of the rounds that exist) do not change a round of the
  base. Every stage before the repair has the same inputs at ``4630a32`` and
  ``84a8183``.
- ``f328c4a`` (the ECO's scripts only) during the repair stage.

The running ``make`` keeps the recipes that it read when it started, and the
ECO's recipe changed in ``de93d96`` (the ECO now ends with the base's last
repair round). Its ECO stage therefore stopped at once, as the new script
requires (``eco: BASE_ODB must name the base revision's final database``), and
the revision was built by ``make -k eco-signoff BASE_READY=1 THREADS=11`` in the
same clone at ``f328c4a``, started as soon as the base's final database was
written; see runs/r19. Global placement runs on its pinned 4 threads. The ECO
trials of runs/r18 (4 threads) ran beside this run from the global route on,
so its stage times are longer than r16's.

.. image:: r17-clean-run.png
   :alt: r17, final database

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
     - 2.1
     -
     -
     - 83,754 cells
   * - floorplan, grid, global placement, placement
     - 24.1
     -
     -
     - as r16
   * - clock tree
     - 4.5
     -
     -
     - as r16
   * - global route
     - 22.4
     - -0.287 on global-route parasitics
     -
     - as r16
   * - detailed route
     - 84.5
     - -0.738 extracted
     - +0.022 extracted
     - the router's counts pass by pass equal r16's
   * - repair round 1
     - 51.4
     - +0.006
     - +0.041
     - 4 cells new, 56 resized, 3 moved, 145 nets routed again, as r16. The
       check of the database found the four met5 shorts of ``net22179`` after
       the first route; the route again with its met5 guides moved to met3
       left none (r16 needed a second route again, and the same again in its
       first antenna round). 0 violations left; 21 minutes less than r16's
       round. The router's own count still stayed at 1,507 over the last
       passes of each route, against 4 markers in the database.
   * - repair round 2
     - 18.3
     - +0.170
     - +0.041
     - 1 new, 7 resized, 28 nets routed again, 0 violations left
   * - repair round 3
     - 20.0
     - +0.171
     - +0.080
     - slew and capacitance repaired to a 2% margin; 14 long nets split; 62
       new, 5 resized, 16 moved, 154 nets routed again, 0 violations left;
       the flow's extraction listed no slew or capacitance miss
   * - GDS
     - 0.2
     -
     -
     -

The repair stage took 101 minutes with its extraction sessions (r16: 126).
The slack figures of the rounds are the flow's own extraction (OpenRCX, the
kit's rules) at the slow corner for setup and at the fast one for hold.

Sign-off
--------

``signoff run signoff/dbf.toml --record`` on the final database (35 minutes,
beside the ECO's routing round): **SIGNOFF FAIL**, 27 groups passed; failed:
electrical, on one item only: nothing failed under the pending electrical
row, which the command asks to remove; open: goals.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - passed, 45 of 45: setup +0.159 ns at ss, +4.169 ns at tt, +4.688 ns at
       ff; hold +0.278 ns at ss, +0.116 ns at tt, +0.072 ns at ff, in both
       modes (the flow's own extraction read +0.171 ns and +0.080 ns)
   * - electrical
     - every slew, capacitance and fanout item passed at every corner in both
       modes (r16: 3 slew pins and 1 net); the group failed only on the
       stale pending row. The row is removed (``4bd6a67``).
   * - clocks
     - passed: clock pin slew 106.24 ps at tt against 150 ps; port register
       skew 0.307 ns at ss against 0.5 ns
   * - goals
     - open, under its pending row: die area 5,816,752 um2 against 4,580,000
   * - mutants
     - passed: 90% (control 95%)
   * - DRC, LVS, antennas, routing
     - passed; router violations 0, DRC violations 0
   * - power, IR
     - 123.8 mW at tt on the workload, 0.324% drop (5.8 mV), estimates (the
       SRAMs' typical-only views and 4 mW figure)
   * - every other group
     - passed: lock, design, size, structure, bench, equiv, crossings,
       coverage, placement, grid, gatesim, macros, parasitics, corners,
       exceptions, constrained, sdc, rtl

``signoff run signoff/dbf.toml --out build/signoff/dbf-rerun`` on the same
database, with the electrical row removed (``4bd6a67``), 39 minutes beside the
ECO: **SIGNOFF OPEN**, 29 groups passed; open: goals (the die area); not
applicable: frozen, rebuilt, levels, faults.

Own checks of the same run
--------------------------

- ``make scan-sim`` on the final database: 2,176 shifts, 17,416 checks, PASS.
- ``make xprop``: 2,902 values checked, 0 unknown, PASS.
- ``make trace-match``: equal to the frozen RTL (``4df1a7a``) and to the
  single-cycle plain form (``e0efd73``), 27,715 cycles, 17 ports.
- ``make check-floorplan``: 9 checks pass; utilization 26.30% against 48% is
  open under its listed row (the outline miss).
- ``make clock-report`` on the final database, registers of core_clk: 4.930 ns
  mean with 0.693 ns of skew at ss (worst clock pin slew 158 ps, 20 pins over
  150 ps), 2.813 ns and 0.400 ns at tt (107 ps, none over), 1.923 ns and
  0.270 ns at ff (83 ps); the SRAMs at 4.724 to 5.145 ns at ss, within the
  registers' spread; cfg_clk's 288 registers at 5.535 ns mean with 0.248 ns
  of skew. The same as r16: the tree did not change.
- ``make handoff`` built GDS, netlist, LEF, the SDC of both modes, and Liberty
  and SPEF at ss, tt and ff, one session a corner; its pin order is the same
  as ``doc/pin_order.csv``.

``make`` ended with an error for the base's sign-off verdict (the stale row)
and for the ECO stage that stopped at once.

Excerpts
--------

The command's verdict lines, from the ``make`` log and the run again::

    fail pending/*: nothing fails under the pending row dbf:electrical: remove the row
    fail die_area_um2: 5.8168e+06 (at most 4.58e+06) [open: ...]
    SIGNOFF FAIL dbf (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dbf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The first repair round (``repair1.log``)::

    incremental: incremental, 4 violations in the database
    incremental: incremental, met5 guides of net22179 moved to met3
    incremental: incremental_again0 attempt 0, violations by pass: 1717 1816 1792 1589 1571 1507 1507 1507 1507 1507 1507
    incremental: incremental, 0 violations in the database
    repair: round 1, new 4 resized 56 moved 3 rerouted 145 minutes 51.35 fill 0 violations_left 0
