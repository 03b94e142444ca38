Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with the
estimated wires of placement, ideal clocks, 5% derate and the specification's
uncertainty. SRAM timing rests on the kit's typical-only view, so every slack
that involves a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - r01
     - plain loop
     - synthesis
     -
     -
     -
     -
     -
     - 601,154 (82,250 cells)
     - r01-first-synthesis.rst
   * - r02
     - plain loop
     - detailed placement
     - -13.47
     - -11,571
     - 0.285 (ss), 0.047 (ff)
     - not routed
     - not routed
     - 970,701 (59.7% utilization)
     - r02-trial-placement.rst
   * - r03
     - restructured loop
     - detailed placement
     - -3.55
     - -761
     - 0.284 (ss), 0.047 (ff)
     - not routed
     - not routed
     - 941,449 (55.1% utilization)
     - r03-restructured-loop.rst
   * - r04
     - restructured loop, two stages
     - detailed placement
     - -0.361
     - -29.9
     - 0.326 (ss), 0.063 (ff)
     - not routed
     - not routed
     - 939,193 (47.9% utilization)
     - r04-larger-outline.rst
   * - r05
     - frozen RTL, four-stage loop
     - global routing (overflow)
     - -0.167 (after the tree; -0.053 placed)
     - -0.397
     - 0.102 (ss), -0.010 (ff)
     - 365,662 segments (98.2% of capacity)
     - not routed
     - 1,036,836 (52.0% utilization)
     - r05-four-stage-loop.rst
   * - r06
     - frozen RTL, gaps of 250 um
     - global placement, pattern route
     - 
     - 
     - 
     - 758,842 segments (before rip-up; r05 379,899)
     - not routed
     - 
     - r06-wide-gaps.rst
   * - r07
     - frozen RTL, one logic region
     - placement repair (three trials), global route
     - -1.326 (placed, trial bh)
     - -56.0
     - 0.285 (ss)
     - 196,270 segments at 48% (88.3%), 36,678 at 30% (59.1%)
     - not routed
     - 
     - r07-one-logic-region.rst
   * - r08
     - frozen RTL, outline for 36%
     - detailed routing (two passes), GDS, whole sign-off
     - -4.830 (sign-off, extracted; -0.081 after the tree)
     - 
     - -0.947 (ss), -0.421 (ff)
     - 139,858 segments (75.5% of capacity)
     - 708,434 (router)
     - 992,355 (36.9% utilization)
     - r08-routed.rst
   * - r09
     - frozen RTL with the reset copy, two rows of banks, outline for 30%
     - detailed routing (clean), GDS, whole sign-off
     - -0.923 (sign-off, extracted; +0.027 after the tree)
     - -40.8
     - -0.051 (ss), -0.043 (ff)
     - 0 segments (36.8% of capacity)
     - 0 (router)
     - 957,291 (29.5% utilization)
     - r09-two-rows.rst
   * - r10
     - frozen RTL with the reset copy, synthesis keeping ``y_held[2]``
     - repair on extracted parasitics and a whole route again, GDS, whole sign-off
     - -0.354 (sign-off, extracted; -0.024 after the tree)
     - -4.2
     - +0.098 (ss), +0.014 (ff)
     - 124 segments (36.8% of capacity)
     - 0 (router)
     - 970,630 (29.9% utilization)
     - r10-repaired.rst
   * - r11
     - frozen RTL with the reset copy; tree, bank buffers and incremental repair
     - three incremental repair rounds (the third by hand on the second's final database), GDS, whole sign-off after the second and the third
     - met in sign-off after the third round (flow +0.060); -0.145 after the second, -0.953 routed, -0.076 after repair on global-route parasitics
     - 0 (third round); -0.237 (second)
     - met at every corner after the third round (flow +0.212 ss, +0.080 ff); -0.023 at ff on one port path after the second
     - 111 segments (36.9% of capacity)
     - 0 (sign-off DRC)
     - 949,071 after the second round (29.24% utilization)
     - r11-clocks-and-banks.rst
   * - r12
     - as r11
     - stage trials from r11's databases: clock tree, global-route estimate, bank pins, antennas; a trial of the present scripts from synthesis to the tree stage
     - -0.047 after repair on global-route parasitics (tree trial); +0.004 after the tree (scripts trial)
     - 0.000 (scripts trial, after the tree)
     - +0.032 (ff, tree trial); +0.004 (ff, scripts trial)
     - 122 segments (tree trial)
     - not routed
     - not measured
     - r12-stage-trials.rst
   * - r13
     - frozen RTL, live-view patch
     - the live-view ECO's routing round on r11's third-round database and on r14's routed database (trials, 4 threads)
     - +0.230 on placement parasitics after the ECO's repair (r14 base)
     - not measured
     - not measured
     - guides on all 762 rerouted nets (r11 base)
     - router's count near 4,300 after five passes, most in the square of the new cells; database not checked
     - not measured
     - r13-eco-trials.rst
   * - r14
     - frozen RTL with the reset copy
     - ``make -k -j3 signoff THREADS=11`` from a clean checkout of ``6ccdd8a``, then of ``c2ed346`` from the first repair round
     - -0.738 routed (extracted); -0.287 after repair on global-route parasitics
     - -5.564 routed
     - +0.022 (ff, routed)
     - 144 segments (37.69% of capacity)
     - 0 routed; 4 met5 shorts left by the first repair round
     - not measured
     - r14-clean-run.rst
   * - r15
     - frozen RTL, live-view patch
     - the live-view ECO's routing round on r14's routed database: cells laid over the room, changed nets routed alone, the room cleared, nets released through the global router, whole detailed route from incremental guides, whole global and detailed route (trials, 4 and 6 threads)
     - not measured
     - not measured
     - not measured
     - 48 edges, none in the ECO room (whole global route)
     - 1,478 in the database after six passes (changed nets alone); router's count 0 after thirteen passes, one li1 marker in the database (whole route)
     - not measured
     - r15-eco-route-trials.rst
   * - r16
     - frozen RTL with the reset copy
     - ``make -k -j3 signoff THREADS=11`` from a clean checkout of ``d6b62c6`` through the base's sign-off and hand-off; ECO stage stopped by hand
     - +0.151 (sign-off); +0.164 in the flow's extraction; -0.738 routed
     - 0.000 (sign-off)
     - +0.072 (ff, sign-off)
     - 144 segments (37.69% of capacity)
     - 0 in sign-off
     - 903,114 in sign-off (29.45% utilization in the flow)
     - r16-clean-run.rst
   * - r17
     - frozen RTL with the reset copy
     - ``make -k -j3 signoff THREADS=11`` from a clean checkout of ``4630a32``, the base's stages on the inputs of ``84a8183``, through the base's sign-off, own checks and hand-off
     - +0.159 (sign-off); +0.171 in the flow's extraction; -0.738 routed
     - 0.000 (sign-off)
     - +0.072 (ff, sign-off)
     - 144 segments (37.69% of capacity)
     - 0 in sign-off
     - 903,095 in sign-off (29.45% utilization in the flow)
     - r17-clean-run.rst
   * - r18
     - frozen RTL, live-view patch
     - the live-view ECO on r16's final database: changed nets and the room's nets on a fresh global route (A, to its sign-off), changed nets only with the last repair round (B), B with a wider margin at placement (C); 4 threads
     - A -0.874, B -0.410, C -0.064 (the flow's extraction; A also in sign-off)
     - A -28.47, B -10.58, C -0.345
     - A +0.069 (ff, sign-off)
     - not measured
     - A 0 in sign-off
     - not measured
     - r18-eco-trials.rst
   * - r19
     - frozen RTL, live-view patch
     - ``make -k eco-signoff BASE_READY=1 THREADS=11`` at ``f328c4a`` on r17's final database: ECO, last repair round, sign-off; scan-sim and hand-off views by hand
     - -0.562 (sign-off); -0.561 in the flow's extraction; -3.023 routed
     - -15.05 (sign-off)
     - +0.072 (ff, sign-off)
     - fresh global route, not measured
     - 0 in sign-off
     - 905,261 in sign-off
     - r19-eco-on-r17.rst
   * - r20
     - frozen RTL; live-view patch
     - the release run: ``make -k -j3 signoff THREADS=11`` from a clean checkout of ``b42b632``, with ``4ac8753`` (the ECO script) and ``8c2cb06`` (a pending row) pulled in before the stages that read them: both revisions, both sign-offs, own checks, both hand-offs; ``--release`` on each configuration
     - base +0.159 (sign-off), revision +0.062 (sign-off); -0.520 routed
     - base 0.000, revision 0.000
     - base +0.072 (ff, sign-off), revision +0.072 (ff, sign-off)
     - 144 segments (37.69% of capacity); the revision on a fresh global route, not measured
     - 0 in sign-off, both
     - base 903,095 in sign-off
     - r20-release-run.rst
   * - r21
     - frozen RTL, live-view patch
     - the live-view ECO on r17's final database with the script of ``4ac8753`` without (E) and with (F) its delay-cell step; 4 threads
     - E -0.081, F +0.062 (the flow's extraction)
     - E -0.244, F 0.000
     - E +0.080, F +0.080 (ff, the flow's extraction)
     - not measured
     - not measured
     - not measured
     - r21-eco-trials.rst
   * - r22
     - frozen RTL
     - global routing: three arrangements on the die area goal (4.58 mm2) and steps of the tight rows to 4.8 and 5.2 mm2, 4 threads; not routed in detail
     - tight rows on the goal -3.388 on global-route parasitics, -1.276 repaired; 5.2 mm2 -3.131 and -0.739, placed by timing alone -2.805 and -0.772
     - tight rows on the goal -15.1 repaired
     - not measured
     - ring 30,207, island 98,386, tight rows 4,202 (63.28%); 4.8 mm2 490 (10 um strips), 5.2 mm2 1,100 (2 um strips), 5.2 mm2 placed by timing alone 118 (42.46%)
     - not routed
     - tight rows on the goal 847,534 placed (40.66%)
     - r22-goal-arrangements.rst
   * - r23
     - frozen RTL
     - release 1.0's base rebuilt to global routing (equal to r20) for the area split by class and stage
     - as r20
     - as r20
     - as r20
     - 144 (37.69%), as r20
     - not routed
     - 949,240 at global routing, 52,614 of it taps
     - r23-area-breakdown.rst
   * - r25
     - frozen RTL
     - measurement only, on the global-routing database of a rebuild of release 1.0's base flow: clock arrival of both trees and the paths between them at ss, tt and ff, one corner a session, on a fresh global route
     - -0.628 (functional mode, fresh global route, fitted RC); crossings from ``cfg_clk`` to ``clk`` -0.303
     - not measured
     - +0.078 (ss), -0.038 (ff, fitted RC); crossings +0.276 (ff, fitted RC)
     - not measured
     - not routed
     - not measured
     - r25-clock-offset.rst
   * - r26
     - frozen RTL
     - tree and global-route stages only, on r27's 5.2 mm2 tight-rows placement: a tree sized and split for 150 ps at every clock pin at ss (scripts kept as runs/r26-clock-slew.patch, not in the flow)
     - -0.920 after the global-route repair (-0.772 before the change)
     - not measured
     - -0.310 (ss), -0.172 (ff) after the repair (+0.113, +0.027 before)
     - not measured
     - not routed
     - clock tree 104,584 (63,002 before)
     - r26-clock-slew.rst
   * - r27
     - frozen RTL
     - global routing of the tight rows placed by timing alone on 5.2, 5.0 and 4.8 mm2, and 5.2 mm2 at a target density of 0.40, 4 threads; the 5.2 mm2 detailed route stopped after two passes
     - after the global-route repair: -0.772 (5.2), -0.388 (5.0), -2.097 (4.8), -0.186 (5.2 at density 0.40)
     - not measured
     - +0.027 to +0.033 (ff) after the repair
     - 118, 387, 400, 76 (density 0.40)
     - not routed
     - 831,784 placed on 5.2 mm2 (30.86%)
     - r27-tight-rows-steps.rst
   * - r28
     - frozen RTL with the functional repairs, without ``flush_again``
     - the base's final database (round 3 resumed by hand from round 2's database after three fixes); no sign-off
     - +0.017 final, extracted (-0.357 after the global-route repair)
     - 0
     - +0.197 (ss), +0.068 (ff)
     - 0 (37.88%)
     - router 0 after 13 passes
     - 974,697 final (29.99%)
     - r28-repaired-rtl.rst
   * - r29
     - r28's, with the live-view patch
     - the revision's ECO on r28's final database, to its routed database; stopped in the last repair round
     - -0.213 at placement (estimate)
     -
     -
     - 90 with the cells on a diagonal, 32 in columns (the changed nets' global route)
     - 0 in the database (20 passes, then two antenna rounds)
     - 387 cells added by the ECO script
     - r29-eco-trial.rst
   * - r30
     - the present RTL (``flush_again``)
     - both revisions to GDS and sign-off, 10 threads; base SIGNOFF OPEN (die area); the revision's final database by the ECO, not signed off (491 cells added by the ECO script, against 250)
     - +0.144 base in sign-off; revision -0.980 final, extracted (-5.470 routed)
     - 0
     - +0.164 (ss), +0.051 (ff) base; revision +0.167 (ss), +0.081 (ff), extracted
     - 0 (37.37%)
     - 0 in sign-off (base); revision 0 in the database after the ECO's routes
     - 918,060 base in sign-off
     - r30-release-run.rst
   * - r31
     - the present RTL (``flush_again``)
     - the base's repair stage again (same netlist as r30) and its sign-off, SIGNOFF OPEN (die area); the revision by the ECO over a square beside the scheduler, SIGNOFF FAIL (setup; goals on a stale pending row), 243 cells added and 146 moved in sign-off
     - +0.144 base in sign-off; revision -1.857 in sign-off (-4.457 routed)
     - 0 base; revision -219.7
     - +0.164 (ss), +0.051 (ff) base; revision +0.164 (ss), +0.050 (ff), in sign-off
     - 0 (37.37%); revision 28 in the ECO's global route
     - 0 in sign-off, both revisions
     - 918,060 base, 921,670 revision, in sign-off
     - r31-eco-placement.rst
   * - r32
     - the present RTL; the ECO's critical cone where wanted (trials)
     - base again to its final database (r30's figures); the revision's ECO in trials on the routed base only
     - base +0.151 final (flow extraction, as r30); revision trials -0.617 and -0.493 at placement
     -
     -
     - base 0; revision trials 26 and 39 in the ECO's global route
     - revision trial: router's count stayed at 1,491, 0 in the database
     -
     - r32-rebuild-and-critical-cone.rst
   * - r33
     - the present RTL; the ECO's critical cone where wanted
     - base again from a clean clone (r30's figures, same picture) and its sign-off, SIGNOFF OPEN (die area); the revision by the ECO with the critical cone where wanted, SIGNOFF OPEN (setup, die area), 249 cells added and 118 moved in sign-off
     - +0.144 base in sign-off; revision -1.327 in sign-off (-5.603 routed)
     - 0 base; revision -36.44
     - +0.164 (ss), +0.051 (ff) base; revision +0.164 (ss), +0.048 (ff), in sign-off
     - 0 (37.37%); revision 30 in the ECO's global route
     - 0 in sign-off, both revisions
     - 918,060 base, 921,576 revision, in sign-off
     - r33-revision-critical-cone.rst
   * - r34
     - the present RTL; the flow with the antenna mend and the slew checks' parasitics
     - base only, 14 threads: detailed route with its antenna rounds, then stopped in the repair stage; no final database or sign-off
     - -0.641 routed, extracted (r30: -0.473), before the repair stage
     - -16.06 routed
     - +0.095 (ss), -0.011 (ff) routed, extracted
     - 0 (37.37%)
     - 0 after the detailed route; ``check_antennas`` 34 nets, ``make gds-antenna`` 37 pieces over on the routed GDS
     - 981,966 routed (flow's report)
     - r34-antenna-mend.rst
