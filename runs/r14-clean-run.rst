r14: make signoff from a clean checkout
=======================================

``make -k -j3 signoff THREADS=11`` on a clean clone of commit ``6ccdd8a``, with
``build/`` linked to an empty folder, rebuilds both revisions from synthesis.
Global placement runs on its pinned 4 threads. This is the first run of the
present scripts through detailed routing.

.. image:: r14-clean-run.png
   :alt: r14 after detailed routing

The picture is of the routed database (``make picture``), before repair.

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
     - 1.6
     -
     -
     - netlist identical to r11's and r12's
   * - floorplan, grid
     - 0.5
     -
     -
     - grid fed at 138 VDD and 140 VSS strap ends
   * - global placement
     - 19.3
     -
     -
     - 4 threads
   * - placement
     - 1.6
     - +0.049
     - +0.052
     - every bank pin buffered, repair to 40% margins
   * - clock tree
     - 3.8
     - +0.004
     - +0.004
     - 2,359 tree cells; registers at 4.631 ns mean, 0.728 ns skew (placement
       estimate); clock pin slew 168 ps on 21 pins
   * - global route
     - 20.1
     - -3.151, -0.287 after repair
     - -0.016 after repair
     - fitted layer RC; 37.69% of capacity, 144 overflowing edges
   * - detailed route
     - 65.0
     - -0.738 extracted
     - +0.022 extracted
     - 0 violations after 30 passes
   * - repair, round 1
     - 43, stopped; 71 more at ``c2ed346``, stopped by hand
     - -0.738 before the round
     - +0.022 before the round
     - see below

The stages up to global routing gave the same figures as the trial of r12,
which ran the same scripts on 8 threads: the run repeats.

The first repair round
----------------------

Round 1 found 54 slew and 3 capacitance misses and 33 setup endpoints on the
routed database's extraction, repaired them, and routed the changed nets
again. The router's check of the written database then found four new
markers, all shorts on met5 between VSS and one rerouted net (``net22179``),
along y = 942.7 um from x = 848 to 1,528 um: a met5 wire laid along the edge
of a VSS strap. The round routes the nets of such markers again, twice; the
same four shorts came back each time, since the router repeats itself on the
same guides, and the stage stopped (``incremental: incremental left 4
violations in the database``, 03:12). ``make -k`` had nothing else to build
without the base's final database, so the run ended there (exit 2).

Fix (commit ``c2ed346``): a marker that survives two routes of its nets gets a
third route with another ripup seed (``detailed_route -or_seed``), and what is
left then is listed in the round's ``_left.rpt``, counted in the stage report
(``violations_left``) and left for sign-off's DRC to judge, instead of
stopping the stage with no database at all.

The run went on from the same folder at commit ``c2ed346`` (the stages up to
the routed database were up to date by content and were not redone). Round 1
ran again from the routed database, met the same four shorts, routed the net
a third time with ``-or_seed 7`` and still got them, listed them in
``incremental_left.rpt`` and went on to its antenna rounds, where the same
four shorts cost another three routes each. It was stopped by hand at 05:40,
71 minutes in, because it could not reach sign-off before this state was
committed. No sign-off figure comes from this run.

Cause and next fix
------------------

The VSS met5 strap there runs the width of the die from y = 941.68 to
943.28 um (read from the routed database). The rerouted wire lies from
y = 942.7 um up, 0.58 um into the strap: the global router's guide gave the
net a met5 run in that row of tiles, where the strap leaves no legal met5
track, and the detailed router, held to its guides, lays the wire there on
every route. The seed does not change the guide, so it cannot help.

The incremental route now moves a net's met5 guides to met3 (the next layer
down of the same direction) and drops its vias up to met5 before its second
and third routes, when a marker on met5 names VDD or VSS. A trial on r14's
routed database took one net with met5 guides and such a made-up marker,
lowered its guides (13 guides, none left on met5), and routed it again
(``incremental_detailed_route``, 6 passes, on 8 threads): the router met
DRT-1231 on the untouched pin that every route of this database meets, routed
that net again, and ended at 1 in its own count; the net now lies on met1 to
met3, and the check of the written database found only the two li1 markers
that the routed database already had. The repair stage has not yet run with
this change, so whether it clears the four shorts of round 1 is not known.
