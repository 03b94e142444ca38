r34: the base laid out again with the antenna mend, up to its repair stage
==========================================================================

The base was built from committed files with the flow as it stands after the
antenna mend of ``ea527b4`` (a run-time copy of the cell LEF without the
antenna diode's gate area, used from the floorplan on, and SRAM LEF copies with
an ANTENNAGATEAREA of 0.06 on each input) and the slew checks of ``5396a28``
(the extracted parasitics read back): ``make -k gds THREADS=14`` on a clean
clone of ``b4831a8``, with ``build/`` linked to an empty folder. An earlier
start of the same build, on ten threads from ``ea527b4``, was stopped in its
detailed route; up to global routing it gave the figures below.

The run did not reach its final database. It stopped in the repair stage
(in the antenna rounds of its third round), so there is no final GDS, sign-off or hand-off of it, and the
live-view revision was not laid out on it. The readings below are of its
routed database (``routed.odb``, the detailed route with its antenna rounds,
before the repair stage), in scratch folders outside the build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r34
   * - synthesis
     - 147 s, the netlist of runs r30 to r33
   * - global placement
     - 1,771 s on its four threads
   * - tree
     - 345 s
   * - global route
     - 1,354 s; -2.492 ns at ss before its repair and -0.549 ns after (TNS
       -33.06 ns), as in r30, so placement and tree are r30's; utilization
       29.88%
   * - global route's antenna repair
     - 2,860 violations at the first check; five rounds of jumpers and diodes
       put in 2,366 jumpers and 12,433 diodes, and left 29
   * - detailed route
     - 103,559 violations after the first pass, 0 after the tenth; the check
       then found 735 antenna violations. Round 1 put in 2,441 diodes and
       routed again (58,152 violations after its first pass, 0 at its end);
       round 2 put in 799 diodes for 193 (0 at its end). ``check_antennas``
       then found 34 nets (40 pins). 8,861 s in all; 30.13% utilization,
       15,673 diodes. On the repair stage's extraction of it: setup -0.641 ns
       at ss (TNS -16.06 ns; r30: -0.473 ns), hold +0.095 ns (ss) and
       -0.011 ns (ff), before any repair
   * - repair round 1
     - 118 new, 56 resized, 368 nets routed again, 0 violations in the database,
       50.3 minutes; its two antenna rounds put in 447 and 215 diodes, and
       ``check_antennas`` went from 36 nets to 15 and then 8
   * - repair round 2
     - on round 1's extraction -0.053 ns at ss, hold +0.030 ns (ff); 93 new,
       11 resized, 216 nets routed again, 0 violations in the database, 40.4
       minutes; its antenna rounds put in 126 and 102 diodes, and
       ``check_antennas`` went from 8 nets to 6 and then 7
   * - repair round 3
     - on round 2's extraction +0.089 ns at ss, hold +0.030 ns (ff); 92 SRAM
       pin drivers sized (worst SRAM pin 59.9 ps at ss on the round's own
       estimate), 2 nets split, 199 hold buffers; its route ended with
       ``check_antennas`` at 11 nets, and the run stopped in the antenna rounds
       that follow, before fill and the final database

With the diode's gate area gone from the LEF, the router's check no longer
counts a diode as gate area, and the global route's repair put in 12,433
diodes and 2,366 jumpers. The rounds do not converge to zero: a net that
already has diodes gets no more from ``repair_antennas`` (GRT-0243, "Unable
to repair antennas on net with diodes", in the global route's, the detailed
route's and the first repair round's logs), and the ratio limit grows slowly with the
diffusion joined, so diodes cannot meet it on a long wire.

GDS antenna check on the routed database
----------------------------------------

``routed.odb`` written as DEF, streamed by ``scripts/stream_gds.py`` with the
flow's LEF copies (15 s), then ``scripts/gds_antenna.py`` on the GDS with
``--odb`` (four workers, 17 minutes 51 s, about 10 GB)::

   layer     judged   over  worst ratio    limit
   li1       233301      0          5.3     75.0
   mcon      233301      0          0.5      3.0
   met1      215723      3      13350.1   7370.8
   via       201447      0          0.8      6.0
   met2       92343      3        577.0    400.0
   via2       26851      0          0.8      6.0
   met3       16440     26       1915.1    400.0
   via3        6637      0         56.4    435.4
   met4        4346      0       7508.0   7668.4
   via4        1190      0          4.1      6.0
   met5         974      5      14672.9   3843.1
   gds_antenna: FAIL, 37 of 1032553 judged pieces over the limit

No piece inside a kit cell or SRAM macro is over. The worst by ratio over the
limit::

   rank  layer      ratio     limit   gate um2   diff um2  gate pin
      1  met3      1915.1     400.0     0.2475     0.0000  _084917_/A (net26460)
      2  met3     11081.0    2773.9     0.1590     0.4347  bank_buffer_54629206/A (net20628)
      3  met5     14672.9    3843.1     0.1590     3.1077  bank_buffer_56829228/A (net20467)
      4  met3      9811.1    2773.9     0.1590     0.4347  bank_buffer_56629226/A (net20583)
      5  met3      1405.8     400.0     0.1440     0.0000  pic_in_progress\[0\]$_DFF_PN0_/D (net24259)
     13  met3     13198.1    7294.8     0.1590    11.7369  bank_buffer_18128841/A (net20693)

The router's ``check_antennas`` on the same database lists 34 nets, these
among them, so the two checks agree on this layout; the 37 pieces are the
check's failure on a layout of the block, besides its self-test. The bank
buffers' nets come from a ``buf_12`` (``place20693`` and the like) over long
met3 and met5 wires, and carry 1 to 33 diodes (27 on ``net20693``), which the
limit's growth with diffusion cannot follow. ``bank_buffer_18128841/A``,
``bank_buffer_16928829/A`` and ``bank_buffer_18028840/A``, the three worst of
the measurement of r33's base, are among the 37 here too.

A trial in a scratch session on ``routed.odb``: ``repair_antennas -iterations 1
-ratio_margin 10 -jumper_only`` reported 44 violations on the global routes
and inserted no jumper; the session was stopped before its check.

Clock path slew on the routed database
--------------------------------------

``make clock-slew ODB=build/dbf/routed.odb`` with its folder outside the
build. Mode func extracted, wrote the SPEF and read it back; mode shift read
the same SPEF. Both modes read the same, and the checks fail at every corner::

   corner  pins    over 150 ps  worst      pin
   ss      22,949  2,848        992.2 ps   clkbuf_leaf_6_clk/A
   tt      22,949  1,753        609.7 ps   clkbuf_leaf_5_clk/A
   ff      22,949  1,183        424.1 ps   clkbuf_leaf_6_clk/A

At ss in mode func by kind: the ``clk`` tree's buffer inputs 992.2 ps (3,760
pins), their outputs 971.9 ps, clock gates 236.8 ps, SRAM clock pins 72.7 ps,
registers 160.2 ps; ``cfg_clk``'s buffers 525.2 ps. Runs r30 to r33 read
311.7 ps at ss in mode func against 975.5 ps in mode shift on the same tree,
because the session of mode func timed on pin loads alone before ``5396a28``.

The worst pins all hang on ``clknet_1_1_0_clk``, driven by
``clkbuf_1_1_0_clk`` (``clkbuf_16``): 14 input pins, the leaf buffers
``clkbuf_leaf_5_clk`` and ``clkbuf_leaf_6_clk``, the balancing cells
``clock_gate_delay_80`` and ``clock_gate_delay_82``, ``clock_gate_routed_253``
and antenna diodes among them, over 866 by 645 um. The tree stage builds to
its builder's own slew target and was not changed.

SRAM address and mask pins on the routed database
-------------------------------------------------

``make sram-slew ODB=build/dbf/routed.odb``, the same way: 196 pins, worst
253.5 ps at ss in both modes (``luma_bank[1]``'s ``addr0[0]``), mean 104.7 ps,
FAIL against 80 ps. This is before the repair stage's last round, which sizes
the SRAM pins' drivers to 75% of the limit on its own extraction; the final
database's figure, which the README's 0.08 ns row asks for, was not reached.

RTL checks of this commit
-------------------------

On the clone, beside the build: ``make trace-match`` matches both references
(27,715 cycles, 17 ports each), ``make xprop`` passes (2,902 checks), and
``make check-floorplan`` on the placed database gives OPEN (utilization 26.34%
against 48%), 10 checks passed, as in runs r30 to r33.

Layout picture
--------------

runs/r34-routed.png is ``make picture PICTURE_ODB=build/dbf/routed.odb``.

What follows
------------

- The base needs its repair stage run to the end, then its GDS, sign-off and
  ``make gds-antenna`` on that GDS. The repair rounds left 8, 7 and, after the
  third round's route, 11 nets over by the router's check.
- Nets that keep failing after their diodes need another mend: a jumper near
  the gate on their global route before detailed routing, or a buffer that
  splits the wire. Neither was tried beyond the jumper trial above.
- The live-view revision's ECO and sign-off wait on the base's final database.
