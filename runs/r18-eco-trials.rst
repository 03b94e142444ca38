r18: the live-view ECO on run r16's final database, trials
==========================================================

These trials ran the ECO script on run r16's final database (the base of a clean
run of ``d6b62c6``) with r16's edit list: 173 gates and 23 registers to create
(191 cells after 5 freed gates were recycled), 5 nets substituted. Each ran on
4 threads beside the clean run r17 on 11. Only trial A went on to the
revision's own ``signoff run`` (``signoff/dbf_eco.toml``); B's figures are the
flow's own.

A: changed nets and every net over the room, on a fresh global route
---------------------------------------------------------------------

Commit ``de93d96``'s routing round before its last repair round was added (the
script still filled and wrote the final database itself). The changed nets
(317, of which 118 had wires) and every net whose guides cross the ECO room
widened by 10 um (513) lost their wires: 631 nets, since the new nets have no
wires. The global router then routed the whole design from the start, not in
its incremental mode, so that the guides of the cleared nets count every other
net where the base's own global route had put it.

- The router's count went 5,733, 1,323, 994, 200, 72, 26, 26, 0; the check of
  the written database found nothing. 15 minutes on 4 threads, against the
  whole route's 13 passes and 64 minutes on 6 threads of run r15.
- ``check_antennas`` then found 37 nets (51 pins) over the ratio; with the
  base's margin of 30% the repair found 47 and put in 138 diodes. The second
  round found 2 and put in 2. One net was left (``_018727_``, met3, ratio
  486 against 400 at ``eco_cell_171/A1`` in sign-off). The routing round took
  56.8 minutes.
- The repair at placement read the grant path at -1.226 ns at ss before and
  +0.205 ns after (19 gates resized, 6 buffers). The flow's extraction of the
  final database read -0.874 ns (TNS -28.5 ns) on
  ``sched.open[3]`` to ``next_row[20]``, through 13 of the new gates, several
  of them single-strength drivers on long wires (``eco_cell_23``, an
  ``inv_1``, 0.54 ns into 23 fF).

``signoff run signoff/dbf_eco.toml`` on it: SIGNOFF FAIL, 26 passed; failed:
antenna (the one net), slack (setup -0.874 ns at ss, 73 endpoints), electrical
(50 pins over the slew limit at ss, worst 2.408 ns at ``eco_cell_51/A2``; 9
over their capacitance), goals (die area only). Frozen (clock tree, pins, pin
order, outline), equivalence with the resynthesized patched RTL, the RTL
comparison, LVS, DRC, IR and power passed. Its figures: ``cells_added`` 197
(at most 250; the command does not count the antenna diodes, which the
script's own count of 337 includes), ``cells_moved`` 11 (at most 360),
``cells_resized`` 13, ``nets_rerouted`` 1,715, hold +0.264 ns (ss), +0.109 ns
(tt), +0.069 ns (ff), power 123.8 mW (an estimate).

``make scan-sim`` on it stopped on our own check: the 19 new ``clk`` registers
join the chain of the register nearest each, 18 of them chain 2, so the core
chains measured 2,111 to 2,130 flops against the check's spread of one. The
check now takes the largest spread as a setting, 20 for the revision (one plus
the 19 registers); with it the shift simulation passed (2,194 shifts, 17,560
checks).

Two ideas that were dropped
---------------------------

- Repair on the global routes of the whole design, after the fresh global route
  (the trial named DT, stopped): the global-route estimate of every net read
  setup -2.051 ns and hold -0.962 ns at ss and -0.496 ns at ff, with 745
  endpoints under hold, on nets that the ECO had not touched and whose routed
  wires meet hold in sign-off. Such a repair would mend paths that do not miss.
  The changed paths are instead repaired on extracted parasitics by the base's
  last repair round, in sessions of its own after the ECO's route.
- Jumpers in place of diodes: ``repair_antennas -jumper_only`` on the global
  routes of a database with 615 nets cleared found 44 violations and put in
  nothing; the detailed route after it stopped with DRT-1231. Not pursued.

B: changed nets only
--------------------

``ECO_ROOM_NETS=0``: only the changed nets lose their wires (118), the fresh
global route as in A, the antenna rounds at a margin of 10%, then extraction
and the base's last repair round (``ROUND=3 START=eco_routed``).

- The router's count went 2,493, 1,304, 1,267, 925, 583, 430, 336, 163, 111,
  92, 22, 20, 3, 0 (fourteen passes); the check of the database found nothing.
- ``check_antennas`` found 10 nets over the ratio, against A's 37; the repair
  put in 16 diodes.
