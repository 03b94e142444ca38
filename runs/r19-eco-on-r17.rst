r19: the live-view ECO on r17's final database
==============================================

.. image:: r19-eco-on-r17.png
   :alt: r19, the revision's final database

The picture is of the revision's final database (``make picture``).

``make -k eco-signoff BASE_READY=1 THREADS=11`` in r17's clone at ``f328c4a``,
started as soon as the base's final database was written (r17's own ``make``
held the ECO recipe of ``4630a32`` and stopped its ECO stage at once; see
runs/r17). It ran beside r17's sign-off, own checks and hand-off, and beside
trial C of runs/r18 on 4 threads, so its minutes are long. Then
``make scan-sim`` on the revision's final database, on lower priority beside
the revision's sign-off, and the revision's hand-off views.

A first ``make eco-handoff`` was started with ``THREADS=4``. The thread count is
one of every stage's settings, so the ECO's stages counted as stale: it made
the patched netlist and the edit list again (both equal, byte for byte, to
the ones before) and began the ECO script again, which removed the final
database's stamp and overwrote ``eco.log`` before it was stopped by hand,
three minutes in, with the final database untouched (the script's output of
this run stands in the ``make`` log, from which the figures below come). A
second one with ``THREADS=11`` then found the final database without its stamp
and began the script again too, and was stopped at once. The hand-off views
were therefore made by the commands of the ``eco-handoff`` recipe run by hand
on the final database.

Edits and placement
-------------------

The edit list against r17's final database: 173 gates and 23 registers, 5
nets substituted, 5 freed gates recycled (191 cells), as on r16's. The cells
are wanted around (881, 1361) um, 74 um from the ECO room's centre, and are
laid over the room (41.9% full). The repair at placement took the grant path
from -1.226 ns to +0.205 ns at ss (19 gates sized up, 6 buffers).

Routing round
-------------

317 changed nets routed (118 had wires), no marker of the check on the new
cells, on a fresh global route of the whole design:

- the router's count: 2,460, 1,294, 1,197, 929, 707, 479, 261, 226, 212, 205,
  73, 24, 18, 18, 0 (fifteen passes), clean in the database;
- antennas: 11 nets over the ratio, 23 diodes; then 1 net, 1 diode; then none;
- 45.3 minutes, the whole script 48.2; the script counts 221 added cells
  (191, 6 buffers, 24 diodes), 13 resized and 11 moved (0.008% of the base's
  instances).

The extraction of the routed database read setup -3.023 ns at ss (TNS
-436.4 ns, 238 endpoints), hold +0.294 ns (ss) and +0.076 ns (ff). Trial B of
r18, with the same placement on r16's database routed on 4 threads, read
-1.459 ns: the routed slack of the changed nets follows the route, which
differs with the thread count.

Last repair round
-----------------

14 slew and 1 capacitance misses repaired (10 gates resized, 1 buffer); setup
repaired to +0.150 ns on the extracted parasitics with 90 gates sized up, 4
cloned and 23 pin swaps; 1 hold buffer; 6 cells new, 85 resized, 225 nets
routed again, 3 markers after the first route and none after the route again;
two antenna rounds; 22.1 minutes. ``make eco-final`` took 75.8 minutes.

The final extraction read setup -0.561 ns at ss (TNS -15.01 ns), hold
+0.294 ns (ss) and +0.080 ns (ff), and no slew or capacitance miss. The worst
path runs from ``sched.event_second[15]`` through a hold buffer of the base
(``hold28935``, 1.15 ns), seven of the new gates (``eco_cell_22`` to
``eco_cell_38``) and the grant logic to ``next_row[23]``.

Own checks and hand-off
-----------------------

- ``make scan-sim SCAN_SPREAD=20`` on the revision's final database: 2,194
  shifts, 15,093 flops, 17,560 checks, PASS. The core chains hold 2,111,
  2,113, 2,130, 2,111, 2,112, 2,112 and 2,112 flops (chain 2 took 18 of the
  19 new ``clk`` registers, chain 1 one) and chain 7 292 (four new).
- The hand-off views of the revision: GDS, netlist, abstract LEF, the SDC of
  both modes, and SPEF and Liberty at ss, tt and ff, one session a corner.
  Its pin order file is the same as the base's, line for line.

Sign-off
--------

``signoff run signoff/dbf_eco.toml -D base=build/dbf -D build=build/eco/dbf
--record`` (30 minutes): **SIGNOFF FAIL**, 28 groups passed; failed: slack;
open: goals (the die area, which the revision keeps).

- slack: setup at ss -0.562 ns (39 of 30,612 endpoints, 15.05 ns in all),
  ``sched.event_second[15]`` to ``next_row[23]``; the other 44 items pass:
  setup +4.169 ns at tt, hold +0.278 ns (ss), +0.116 ns (tt), +0.072 ns (ff).
  The row ``dbf_eco:slack:setup/func/ss_100C_1v60`` is added to the pending
  list with these figures.
- frozen (clock tree, pins, pin order, outline), equivalence with the
  resynthesized patched RTL, the RTL comparison, electrical at every corner,
  antennas, routing, LVS, DRC (0), IR (0.324%), clocks (clock pin slew
  118.8 ps at tt, port skew 0.308 ns), bench, coverage (100%, 100%), mutants
  (86.7%, control 95%) and the rest passed.
- ECO figures: ``cells_added`` 203 (at most 250), ``cells_moved`` 49 (at most
  360), ``cells_resized`` 80, ``nets_rerouted`` 959; power 123.8 mW (an
  estimate).

Excerpts
--------

The ECO script and the last repair round (the ``make`` log, ``repair3.log``)::

    eco: 317 changed nets to route, 118 of them had wires, and 0 more on 0 markers of the check
    incremental: eco_route attempt 0, violations by pass: 2460 1294 1197 929 707 479 261 226 212 205 73 24 18 18 0
    incremental: eco_route, 0 violations in the database
    eco_routed setup wns (slow)              -3.023 ns
    repair: round 3, new 6 resized 85 moved 0 rerouted 225 minutes 22.1 fill 0 violations_left 0
    final setup wns (slow)                   -0.561 ns

The command's verdict::

    fail setup/func/ss_100C_1v60: -0.56206 ns (at least 0), sched.event_second[15]$_DFF_PN0_/Q to next_row[23]$_DFF_PN0_/D; 39 of 30612 endpoints miss, by 15.05 ns in all
    SIGNOFF FAIL dbf_eco (not signed off): 28 passed; failed: slack; open: goals; not applicable: rebuilt, levels, faults, record
