r21: the live-view ECO on run r17's final database, trials E and F
===================================================================

Both trials ran the ECO script, the extraction and the last repair round (the
commands of ``make eco-final``) on run r17's final database with r19's edit
list (173 gates and 23 registers to create, 5 nets substituted), on 4 threads,
beside the clean run r20 on 11. The figures are the flow's own; neither went
on to ``signoff run``.

What r19 left
-------------

r19's routed database read -3.023 ns at ss. Its worst path ran from
``sched.open[3]`` through ``eco_cell_23`` (in the room), two recycled gates
``_099377_`` and ``_099389_`` (70 um west of the room, where the base had
them) and back into the room. Measured on r19's final DEF, those two nets were
routed over 292 um and 556 um for pins 82 um and 117 um apart (183 um and
411 um of it on met4), 0.069 pF and 0.133 pF at ss: the global router's guides
went 100 um and 230 um south around the full rows between the base's logic
and the room. Over all 160 new nets of more than 5 um, the routed length was
1.54 times the pins' half-perimeter in sum, the median net 1.11 times, the
longest eight 2.6 to 4.8 times.

The repair at placement had timed every net on the placement estimate. On
r19's routed database the estimate of every net read the worst path at
+0.179 ns, its extraction -3.023 ns.

Trial E
-------

The script of ``4ac8753`` without its delay-cell step:

- a freed gate is recycled only within 20 um of the new gate's place in the
  room (100 um before): none of the 5 was, so 5 more cells are added and the
  5 freed gates are removed;
- the repair at placement times the nets that the ECO does not change on the
  base's extracted parasitics (the final SPEF beside the base's database,
  without the 100 changed nets) and the changed and new nets on the placement
  estimate: 92,082 nets read from each corner's SPEF;
- the repair at placement aims at a margin of 1.0 ns (0.2 ns before), from
  trial C of runs/r18.

Figures:

- before the repair, setup +0.053 ns at ss on those parasitics; the repair
  sized 35 gates up and put in 11 buffers; 207 cells added (223 with the
  antenna diodes of the routing round), 17 resized, 11 moved; the room 43.2%
  full;
- routing round: 329 changed nets (125 with wires), the router's count
  2,481 ... 8, 8, 8, 0 in twenty passes, one antenna round (574 ... 0 in
  thirteen passes), clean in the database; 83.3 minutes on 4 threads;
- the extraction of the routed database: setup -1.178 ns at ss (TNS
  -61.7 ns; r19 -3.023 ns), hold +0.294 ns (ss), +0.079 ns (ff). The worst
  path started at ``sched.open[3]``, whose ``sdfrtp_1`` drove 0.096 pF (six
  loads, the new ones in the room) at 1.24 ns of slew;
- the last repair round: setup repaired to +0.153 ns on the extracted
  parasitics with 14 gates sized and 4 pin swaps (r19: 90 sized, 4 cloned, 23
  pin swaps), 1 hold buffer; 2 cells new, 18 resized, 75 nets routed again
  (the router's count 901 ... 69, 0); 21.2 minutes;
- the final extraction: setup **-0.081 ns** at ss (TNS -0.244 ns, 5
  endpoints: ``next_row[19]``, ``filter.row_pic_last``, ``next_row[21]``,
  ``next_row[23]``, ``next_row[4]``), hold +0.294 ns (ss), +0.080 ns (ff).

The worst path now runs from ``sched.event_second[15]`` through the base's
hold buffer ``hold28935`` (``dlygate4sd3_1``, 1.149 ns at ss), four base
gates, ten of the new gates (2.8 ns) and the base's grant logic to
``next_row[19]``. The hold slack through ``hold28935`` on that database is
+0.842 ns at ff (``sched.event_second[15]`` to ``sched.event_first[15]``).

Trial F
-------

Trial E with the delay-cell step of ``4ac8753``: after the repair at
placement, a ``dlygate`` cell of the base on a path that passes a new cell and
misses setup at ss within the 1.0 ns margin becomes a ``buf_1`` if the hold
slack through it then stays at or above the last round's hold margin
(0.08 ns) at both corners.

- One cell qualified: ``hold28935``, with 2.378 ns (ss) and 0.531 ns (ff) of
  hold slack as a buffer, and became one. 207 cells added before routing (210
  with 3 antenna diodes), 18 resized, 12 moved (0.008% of the base's
  instances); the room 43.2% full.
- Routing round: 331 changed nets (127 with wires), the router's count
  2,211 ... 17, 1, 1, 0 in seventeen passes, one antenna round (54, 11, 1, 0),
  clean in the database; 46.4 minutes on 4 threads, the script 49.9.
- The extraction of the routed database: setup -0.520 ns at ss (TNS
  -13.6 ns, 36 endpoints), hold +0.294 ns (ss), +0.078 ns (ff).
- The last repair round: setup repaired to +0.153 ns on the extracted
  parasitics with 12 gates sized and 2 pin swaps; 2 cells new, 18 resized, 77
  nets routed again. Each of its three routes ended on 11 markers that the
  router counted and the database's check did not have (the count of the base's
  first repair round, runs/r17), so each ran all its passes: 67.2 minutes.
- The final extraction: setup **+0.062 ns** at ss (TNS 0), hold +0.294 ns
  (ss), +0.080 ns (ff). ``make eco-final``'s commands took 124 minutes on 4
  threads beside r20.

Trial F is the script that run r20 (11 threads) runs; the routed slack of the
changed nets follows the thread count (runs/r19), so r20's figures are its
own.
