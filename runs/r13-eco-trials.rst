r13: the live-view ECO's routing round, trials
==============================================

The ECO script (``flow/eco.tcl``) had never finished its routing round: on
r11's final database the first run left the 194 nets made by the edits
unrouted, and the second, which makes those nets again inside the global
router's incremental session, was stopped while the detailed router's count
stayed near 4,800. These trials find why. None of the figures below is a
sign-off figure.

Trial on r11's third-round database
-----------------------------------

Edit list: ``scripts/eco_cones.py`` on r11's synthesized netlist, the patched
netlist of the present scripts and r11's third-round final netlist: 247
changed endpoints, 5 nets substituted, 173 gates and 23 registers to create
(43 s). ``flow/eco.tcl`` of commit ``6ccdd8a`` on 4 threads:

- The new cells are wanted around (927, 1335) um, beside the scheduler's grant
  logic. r11's floorplan kept its ECO room at (60, 1055) um, 1,147 um away,
  so the cells went where they were wanted, into placement of the design's
  ordinary density.
- Repair on placement parasitics: 1 cell resized for slew, 21 resized and 1
  buffer for setup, no hold miss.
- Legalisation left 240 router markers against existing wiring (223 met1
  shorts); the round routed the 34 nets under them again.
- The global router's session ended with guides on every one of the 762
  unrouted nets (a probe session stopped after ``global_route
  -end_incremental``: 762 with guides, 0 without), so missing guides are not
  the cause.
- The detailed router started from 13,332 violations and came down only to
  6,374 in four passes (about 6 minutes a pass on 4 threads), then met
  DRT-1231 on an untouched reset pin, routed that net again and started over
  at 19,247. The run was stopped there.

Cause
-----

A probe session that routed one pass wrote the router's markers: 8,851
violations, 5,107 of them met1 shorts, and 5,407 of all of them in the one
100 um square from (900, 1300) to (1000, 1400) um, where the new cells sit;
the next four squares around it hold another 1,900. The nets with the most
markers are new or changed nets of the scheduler (``sched.granted``,
``sched.priority_stream[1]``, ``sched.passed[7]``, ``eco_net_3``) and their
neighbours. The round adds about 200 cells and 760 rerouted nets to a square
that was already placed and routed at the design's density, and the router
cannot find the tracks there.

Run r11's floorplan did not have the room where the cells go. The present
floorplan does: its soft blockage at 30% density spans (888, 1293) to
(968, 1373) um, centred on the point where the cells are wanted (checked on
the placed database of the present scripts, where the scheduler's registers
lie between x = 446 and 1,278 um and y = 1,268 and 1,401 um for the middle
80%). So the round is tried next on a database of the present floorplan.
