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

Trials on r14's routed database
-------------------------------

r14 (a clean run of the present scripts) gave a routed database of the
present floorplan. The ECO script ran on it with the edit list made against
its netlist (``write_verilog`` of the routed database; same counts as above),
4 threads, with the base run on 11 threads beside it.

- The new cells are wanted around (881, 1361) um; the room is centred at
  (927, 1333) um, 74 um away.
- The ECO's repair stopped on ODB-0372: ``repair_timing`` swapped pins of a
  free gate whose other input is on a held (``dont_touch``) net. The repair
  now only sizes gates and inserts buffers (``-skip_pin_swap
  -skip_gate_cloning -skip_buffer_removal``); with that it took the worst
  slack on placement parasitics from -1.365 ns (148 endpoints) to +0.230 ns
  with 17 resized gates and 4 buffers.
- With the cells where they are wanted, legalisation left 177 markers (30
  nets routed again), and the router's count went 8,114, 5,103, 4,645,
  4,155, 3,959, 3,770 over its first six passes; at the fifth pass 1,867 of
  its markers lay in the square west of the room, (800, 1300) to
  (900, 1400) um, and 615 in the room's own square. The run was stopped.
- With the cluster moved onto the room and shrunk to fit it (0.38 across,
  1.00 up and down), legalisation left 163 markers (28 nets), and the count
  went 6,382, 4,905, 4,627, 4,385, 4,306, 4,304, then 4,276 and 4,273 up to
  its eleventh pass, with 3,542 of the fifth pass's markers in the room's
  square. Squeezing the cells together moved the markers with them.

The base's repair rounds show that the router's count is not the database's
(r14's first round: 1,507 counted, 4 in the database). A third trial, the
same as the second with six passes, checks the written database:
after six passes (router's count 4,276), the check of the written database
found 2,638 new markers on 301 nets, and 2,628 of them (with the two markers
that the base already had, 2,640 in all: 1,484 met1 shorts, 615 met2 shorts,
331 met1 and 146 met2 spacing faults) lie in the room's 100 um square. The
markers are real. This trial ran the second trial's ECO script with the
incremental route of commit ``6ccdd8a``, and was stopped once the check had
printed.

What follows
------------

The change cannot be routed as a dense cluster in an 80 um room that already
holds placed and routed logic: met1 and met2 run out where some 200 new
cells and their pins meet. Neither leaving the cells where they are wanted
(markers beside the room) nor squeezing them into it (markers in it) works.
The next trial spreads them at the design's density over the room and the
rows around it (padding of more than one site, or the cells wanted at their
own places with the room only as a bound), and checks the database after a
few passes, as this one did. The room's size is the floorplan's, fixed with
the base.
