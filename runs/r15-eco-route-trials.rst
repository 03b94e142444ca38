r15: the live-view ECO's routing round, second trials
=====================================================

Run r13 found that the changed nets, routed alone among the base's wires, left
real markers in the square of the new cells. These trials, on run r14's routed
database with r13's edit list (173 gates and 23 registers to create, 5 nets
substituted), look for a routing round that converges. Each ran
``flow/eco.tcl`` with the changes named, on 4 threads unless named, beside the
clean run r16 on 11 threads; none of the figures below is a sign-off figure.

Placement of the new cells
--------------------------

r13's script moved the cluster of new cells onto the ECO room's centre and
shrank it to fit, which left a vertical band of cells in the room's middle.
The script now lays the cells evenly over the room: each keeps its rank among
the new cells in x and in y, and the ranks are spread over the room's width and
height. The room (80 um square, kept at 30% by the floorplan) is then 41.9%
full after legalization, in both placements.

.. list-table:: the router's count by pass, and the check of the written database
   :header-rows: 1

   * - trial
     - passes 0 to 5
     - database after six passes
   * - cells packed into the room's middle (r13)
     - 6,382, 4,905, 4,627, 4,385, 4,306, 4,304
     - 2,638 markers, 2,628 in the room's 100 um square
   * - cells laid evenly over the room
     - 4,637, 3,231, 3,082, 2,846, 2,712, 2,697
     - 1,478 markers; of the fifth pass's 2,697, 1,902 in the room's square
       and 381 in the square west of it

Spreading the cells halved the real markers but did not clear them: the
markers are still met1 shorts (1,721 of the fifth pass's 2,697) and met2
shorts (393) between new nets and existing ones in the room's square. The
round then routed again the 227 nets of the 1,478 markers; its count went
5,998, 4,175, 3,962, 3,878 over four passes, and the trial was stopped there.

Two more trials of routing the changed nets alone
-------------------------------------------------

- Every net whose guides cross the room's square, widened by 10 um (565 nets),
  routed again with the changed nets, so that the router could lay the room
  anew (cells packed as in r13): 7,093 after the first pass and 6,595 during
  the second, more than without it. Stopped.
- The global router counts the wires of every routed net against its capacity
  when its incremental mode opens, and takes a net's share back only when it
  destroys that net's wire itself. The round destroys the changed nets' wires
  by hand first, so that the new guides were laid as if the old wires were
  still there. A trial that hands the changed nets to the global router by
  touching a pin instead, so that it removes their wires itself (cells laid
  over the room), counted 5,232 after the first pass and 4,100 during the
  second. Not better; stopped.

Whole route from the guides
---------------------------

``signoff help closing`` (ECOs) reports that destroying every wire and keeping
the guides routed an ECO clean with slack within 7 ps. A pass costs by the
routing windows that hold markers: on 11 threads the base's full route took 7
to 8 minutes for each of its first four passes and seconds for its last ones
(r14: 104,408, 64,293, 60,008, 11,940, 2,021, 460, 103, 55, 26, 0), while the
passes of the changed nets' rounds above took about 6 minutes each on 4
threads throughout, since the router's count carries some 1,500 markers over
the whole die that the database does not have (r14's first repair round: 1,507
counted, 4 in the database). A whole route therefore costs little more than
the rounds that did not converge.

Commit ``9c8813b`` lays the cells over the room and destroys the wires of
every signal net but the clock trees' (89,724 nets) after the global router's
incremental round has laid guides for the changed nets, and the detailed
router then routes everything from the guides:

- the router's count went 111,799, 58,381, 46,411, 14,091, 4,142, 1,584,
  1,040, 902, 785, 642 over its first ten passes (21, 21, 17, 23, 7, 4, 3, 2,
  2 and 3 minutes on 4 threads), against the base's 0 by its twelfth pass;
- at the fifth pass, 1,022 of its 1,584 markers lay in the room's 100 um
  square (849 met1 shorts, 357 met1 and 102 met2 spacing faults and 232 met2
  shorts in all), and no other square held more than 60.

So the room stays the one place that does not route, even with every wire
laid anew, while the rest of the die converges as in the base. The trial was
stopped at its tenth pass.

Cause
-----

The global router's incremental mode counts the wires of every routed net
against its capacity when it opens, and gives a net's share back only when it
destroys that net's wire itself (``removeWireUsage`` in the router's source).
The round destroys the wires itself before it closes the mode, so the guides of
the changed nets, which all start in the room, were laid on a grid that still
held every old wire: the room and its surroundings looked full, and the new
guides overflowed there. This is read from the router's source and from where
the markers lie; the incremental round wrote no congestion report to look at. The
trial that released the changed nets through the router had the capacity
right, with the base's wires really in place, and was stopped after two
passes, so it does not tell whether that round converges.

The next trial (``flow/eco.tcl`` after ``9c8813b``) leaves the incremental mode
out of the routing round: the wires of every signal net but the clock trees'
are destroyed, the whole design is routed globally by the base's own call
(``route_globally`` of ``flow/groute_common.tcl``, the clock wires counted as
they stand), and then in detail with the check of the database and the antenna
rounds of ``flow/incremental.tcl``.

Result (commit ``805a8f7``, 6 threads): the global route gave 48 overflowing
edges in all (the base's 144), none in the room's square; the detailed
router's count went 98,594, 46,314, 36,249, 8,893, 1,739, 485, 182, 61, 12,
11, 2, 2, 0 over thirteen passes, lower than the base's own route at every
pass from the first. The check of the written database found one new marker,
an li1 minimum-area fault (``NS Metal``) on one net of the base, of the kind
that the base database already has twice and that sign-off's DRC passes.
The round routed that net again three times and the marker stayed (li1 is
the cells' own layer, which the router does not draw). From the destroyed
wires to the end of the thirteenth pass took about 65 minutes on 6 threads
(the global route 2 of them), beside the clean run on 11.

Antennas were then over the ratio, and the first antenna round's route
(repair_antennas, then the detailed router) went 74,992, 37,061 and 33,082
over its first three passes, as the base's route stage's own first antenna
round started at 45,896 and ended at 0. The trial was stopped there, so
fill, the final database and its timing were not reached.

The edit list and the ECO's repair are those of the earlier trials: 173
gates and 23 registers, 5 of the gates recycled from freed ones, the room
41.9% full after legalization.

This trial is of the routing round only, on a routed database rather than a
final one; the ECO's own sign-off, with its frozen table and its cell
budgets, has not run on it.
