r29: the live-view ECO on r28's final database
===============================================

The revision's ECO stages (``make eco-signoff BASE_READY=1 THREADS=4``) were run
on r28's final database, to measure the edit list, the moved instances and the
switch path at 80 MHz before the layout of the present RTL was ready. The base
here lacks the scheduler's ``flush_again`` registers, so these figures are of
the RTL before that change.

Edit list
---------

``scripts/eco_cones.py`` and ``scripts/eco_resynth.py`` on the two synthesized
netlists::

   substitution trials: 258 243 1169 gates at cone limits None 48 24
   inverters absorbed: 25
   nets substituted: 3; cells to create: 218 gates, 25 registers; ...

The list mapped again for area and proven equal holds 194 gates and 25
registers, 219 new cells against the limit of 250.

The ECO route did not converge
------------------------------

The first try laid the new cells over the ECO room by ranking each axis on its
own. The router's count stayed near 1,500 from the fourth pass on::

   5593 2380 2173 1557 1541 1511 1493 1469 ...

Of the 1,511 markers after pass 5, 1,237 were shorts and 271 metal spacing,
1,145 of them on met1, and 950 lay in one 50 um square (900 to 950 um in x,
1,300 to 1,350 um in y). The new cells sat on the room's anti-diagonal: the
places where they are wanted run along a slanted line, so their x and y ranks
are correlated (-0.64), and ranking each axis alone kept that. Counted in 10 um
squares, the room's upper-right and lower-left corners held no new cell while
the band held up to 10 in one square. The route was stopped after eight passes.

The ECO script now deals the cells into columns by their order in x (15 for 219
cells) and lays out each column by their order in y. The correlation drops to
0.02, every 10 um square of the room holds 0 to 6 new cells, and the room is
48.2% full after legalization, with 223 new cells inside it (45.9% and 206 before).
Setup at placement is the same (+0.272 ns at ss), and the global route of the
changed nets overflows 32 times instead of 90. The route then converged::

   incremental: eco_route attempt 0, violations by pass: 4841 1587 1420 707 373 269 226 197 134 134 70 65 43 36 36 36 1 1 1 0
   incremental: eco_route, 0 violations in the database
   incremental: eco_antenna0 attempt 0, violations by pass: 2330 1123 961 807 661 572 452 258 258 235 195 115 48 15 12 0

The antenna round put in 102 diodes for 30 nets, most of them in the room, and
its route took 16 passes.

The ECO script's report on r28::

   cells added                           387
   cells of the edit list                219
   cells resized                          68
   cells moved                            49
   moved of base instances             0.033 %
   new cells in the ECO room             268
   routing round                    558 nets routed, 0 violations left in the database, 92.0 minutes

Of the 387, 219 are the edit list; the rest are the buffers of the repair at
placement (setup -0.213 ns on the placement estimate, repaired to a 1.0 ns
margin) and the antenna rounds' diodes (102 in the first). The base's last
repair round, started on the routed database, put a buffer beside each of the
92 SRAM address and mask pins, all of them already driven by a ``buf_8``, split
5 nets and added 21 hold buffers. The trial was stopped there, to leave the
machine to run r30's ECO, so it has no final database, sign-off or timing after
the last round. The figures point to the budget of 250 added cells being missed
by the repairs and the diodes more than by the edit list.
