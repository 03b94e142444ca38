Integration notes
=================

Ickworth-DBF is one hard block of the decoder. It sits between the
reconstruction stage, on its west side, and frame write-out, on its east side,
with the parser's edge parameters and the stream grant also on the west side and
the configuration bus on the north side. It runs from two clocks of one source
and one supply pair. Its outline is a rectangle of about 1.6:1, fixed from the
measured cell area at RTL freeze (specification, section Floorplan), and the
LEF view gives the exact figures.

Clocks
------

``clk`` is the 80 MHz core clock. ``cfg_clk`` is 40 MHz and must be divided by
two from ``clk`` outside the block, with its rising edges on every other rising
edge of ``clk``. The constraints declare ``cfg_clk`` as a clock generated from
the ``clk`` pin, so they take the two pins as aligned and time every path
between the domains in one ``clk`` period. Inside the block each clock has a
tree of its own from its pin, and the two trees are not balanced to each other
at the registers (see Offset between the trees below).

The only allowance for a difference between the pins is the hold uncertainty of
50 ps. The integrator must therefore keep each rising edge of ``cfg_clk``
within 50 ps of the coinciding rising edge of ``clk``, measured at the block's
pins, at every corner. The setup uncertainty is 375 ps on ``clk`` and 750 ps on
``cfg_clk``.

Both clocks are taken with a 50% duty cycle. Note that the SRAM macros give
their read data after the falling edge of ``clk`` and the block captures it at
the next rising edge, so a shorter low phase takes directly from that margin.

Offset between the trees
~~~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_clk`` registers take their rising edge later than the ``clk``
registers, on average by 0.14 to 0.61 ns depending on the corner and on how
the wires are estimated. The ``cfg_clk`` tree gets most of its delay from a
chain of four delay cells at its root, which the flow adds to match the mean
arrival of the ``clk`` tree, and each of those cells adds about 0.9 ns at ss.
In release 1.0 the last cell went past the match, and the later stages of the
flow can delay an early ``cfg_clk`` tree but not advance a late one. The
``clk`` tree gets its delay from buffers and long wires, so its arrival grows
more than that of ``cfg_clk`` when the wires are estimated heavier.

The table gives the mean arrival of the register clock pins of release 1.0's
tree (run r25 of the run records). The means and the first offset come from a
global route of the design before detailed routing, with the layer RC that the
flow fitted to the extraction at ss. They are global-route estimates, not
figures of the extracted final layout, on which the offset has not been
measured. With the kit's layer RC the same route gives larger offsets, and
``make clock-report``, which estimates the wires from the placement, gives
larger ones still.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers (ns)
     - ``cfg_clk`` registers (ns)
     - offset, fitted RC (ns)
     - offset, kit's RC (ns)
     - offset, placement estimate (ns)
   * - ss
     - 5.540
     - 5.733
     - 0.193
     - 0.517
     - 0.605
   * - tt
     - 3.167
     - 3.385
     - 0.218
     - 0.402
     - 0.451
   * - ff
     - 2.161
     - 2.298
     - 0.137
     - 0.258
     - 0.291

The offset is part of the block's own timing. Sign-off propagates both trees
from pins taken as aligned, so every path between the domains is timed with the
offset that the layout has, and the Liberty views count their port arcs from
each clock pin. The integrator must do nothing about the offset, and must not
compensate for it at the pins. The pins must stay within 50 ps of each other as
stated above, because a chip clock tree that balanced each pin against the
block's internal insertion delay would move the two edges apart by the offset,
and the block is not timed for that.

The size and even the sign of the offset follow the layout. On two trials of
an outline at the specified utilization the same flow left the ``cfg_clk``
registers 0.24 ns early and 0.09 ns late at ss, so each release has to be read
from its own figures.

Few paths cross between the domains. From ``clk`` to ``cfg_clk`` run the
status, counters and interrupt events that the register file reads (48
endpoints, in ``axi_rdata`` and ``regs.irq_status``). From ``cfg_clk`` to
``clk`` runs the configuration that the scheduler and the stream contexts read
(395 endpoints, for example ``regs.stream_enable`` into ``sched.open`` and
``next_row``). Since ``cfg_clk`` captures late, the offset adds to the setup
slack from ``clk`` to ``cfg_clk`` and to the hold slack from ``cfg_clk`` to
``clk``, and takes as much from the other two. The table gives the worst slack
of each group on the same global route with the fitted RC, as the layout has it
and with the offset taken out by a source latency on ``cfg_clk`` of minus the
offset. Each slack moves by exactly the offset of its corner.

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - worst slack (ns)
     - without the offset (ns)
     - the offset
   * - ``clk`` to ``cfg_clk``
     - setup, ss
     - 4.733
     - 4.539
     - helps
   * - ``clk`` to ``cfg_clk``
     - hold, ss
     - 1.201
     - 1.394
     - costs
   * - ``clk`` to ``cfg_clk``
     - hold, tt
     - 0.459
     - 0.677
     - costs
   * - ``clk`` to ``cfg_clk``
     - hold, ff
     - 0.276
     - 0.412
     - costs
   * - ``cfg_clk`` to ``clk``
     - setup, ss
     - -0.303
     - -0.110
     - costs
   * - ``cfg_clk`` to ``clk``
     - hold, ss
     - 1.015
     - 0.822
     - helps
   * - ``cfg_clk`` to ``clk``
     - hold, tt
     - 0.553
     - 0.335
     - helps
   * - ``cfg_clk`` to ``clk``
     - hold, ff
     - 0.315
     - 0.178
     - helps

The help goes to groups with room to spare. The cost falls on setup from
``cfg_clk`` to ``clk`` at ss, the only one of these groups that runs near its
limit. The negative slack is that of the database before the routed repair
rounds, and the final layout passes setup at ss in sign-off with the offset in
place. In hold from ``clk`` to ``cfg_clk`` the cost is paid in delay cells. At
tt and ff three interrupt events (``sched.event_first`` into
``regs.irq_status``) meet hold only through a delay cell of about 0.35 ns at
ff, which they would not need without the offset. In the shift mode both
clocks run at 20 MHz from the same edge, so the same paths have 50 ns for
setup and the same hold slacks as in the functional mode, and no scan chain
crosses between the domains, since chain 7 holds every ``cfg_clk`` flop.

Resets
------

Both resets are active low. They assert asynchronously and are released
through a two-flop synchroniser in their own domain, so the clocks must run
while a reset is low and for two cycles after it rises. In the first cycle
after the release, every port accepts a transfer as in normal operation.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - held at the ports
   * - ``rst_n``
     - 4 cycles of ``clk`` (50 ns)
     - pipeline, scheduler, stream contexts, counters and held events, but
       not the registers
     - ``rec_ready``, ``par_ready``, ``sched_valid`` and ``out_valid`` low
   * - ``cfg_rst_n``
     - 4 cycles of ``cfg_clk`` (100 ns)
     - registers to their reset values, which disables every stream
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` low

After ``rst_n`` alone, the block discards each stream's rows until a row that
starts a picture arrives on both ports, so upstream should restart every stream
at a picture start. After ``cfg_rst_n`` alone, the core still finishes the row
in progress and the row already granted, outputs the pictures in progress up to
their last complete CTU row, and then goes idle. The rules are given in full in
Interface, sections Resets and Tag checks and recovery.

Ports
-----

Every data port is registered next to its pin. The pins of each interface
form one group, placed on every sixth routing track (4.08 um apart on met3 on
the west and east edges, 2.76 um apart on met2 on the north and south edges).
Within a group the pins follow the listed patterns in turn, each in name
order, with bus bits from 0 upward. West and east pins run from north to
south, north and south pins from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - groups, in order
     - centred on
     - count
   * - west
     - ``par_*``, ``sched_*``
     - above the samples, both groups centred on the logic band
     - 44
   * - west
     - ``rec_*``
     - below the parameters
     - 95
   * - east
     - ``out_*``
     - the band above the parameter RAM
     - 93
   * - north
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``rst_n``, ``cfg_rst_n``,
       ``axi_ar*``, ``axi_r*``, ``irq``
     - the first gap of the north row
     - 109
   * - north
     - ``clk``, ``cfg_clk``
     - the centre gap of the north row
     - 2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - the first gap of the south row
     - 18

The file ``doc/pin_order.csv`` is generated from the final database by
``scripts/pin_order.tcl`` and lists every pin with its edge, its order along the
edge (west to east on the north and south edges, south to north on the west and
east edges), its layer and the centre of its shape. The supply pins appear once
for every strap end. Both revisions have the same pin order, which their sign-off
configurations check.

For example, the northern group on the west edge runs from ``par_data[0]``
to ``par_data[31]``, then ``par_ready``, ``par_tag[0]`` to ``par_tag[6]``,
``par_valid``, ``sched_stream[0]``, ``sched_stream[1]`` and ``sched_valid``.
The band and the gaps are those of the two macro rows (specification, section
Floorplan), and the LEF view gives every pin's position.

The timing gives the outside of the block the budgets below, for inputs and
outputs alike, counted from the mean clock arrival at the port registers. Each
input is taken as driven by ``sky130_fd_sc_hd__buf_4`` (``clk`` and ``cfg_clk``
by ``sky130_fd_sc_hd__clkbuf_8``), and each output as loaded by 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget
   * - ``rec_*``
     - ``clk``
     - 5.0 ns
   * - ``par_*``, ``sched_*``
     - ``clk``
     - 6.25 ns
   * - ``out_*``
     - ``clk``
     - 5.6 ns
   * - ``axi_*``, ``irq``
     - ``cfg_clk``
     - 13.75 ns
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 7: ``cfg_clk``)
     - 40% of the clock period

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which feeds the standard
cells and the nine SRAM macros alike. The grid has met1 rails along
the rows and straps on met4 (vertical) and met5 (horizontal), and over the
banks the met5 straps connect down to the macros' own met4 supply bars. The
block uses every layer up to met5, so no chip wiring can cross it.

The grid is fed only at the ends of its met5 straps on the west and east
edges, which are the block's supply pins (276 ``VDD`` and 280 ``VSS`` pins in
the pin order, half on each edge). The met4 straps stop inside the core and do
not reach the die edge. Sign-off feeds the grid at these pins, and the chip's
grid must join the met5 strap ends there, because the block's IR figures assume
no other feed.

The static drop limit is 3% of the supply per rail, with each SRAM taken at
4 mW while active. The drop inside the block and the drop in the chip's grid up
to the feed points add, so the 3% is split. The block keeps within its own
share, and the rest is left to the integrator. The share, the measured drop and
the power figures are given in the sign-off record.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed layout, SRAM macro layouts included
   * - LEF
     - outline, pins by edge and layer, supply pins at the strap ends,
       obstructions on met1 to met5
   * - Liberty
     - timing of the ports at the slow (ss, 1.60 V, 100 C), typical (tt,
       1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners
   * - netlist
     - gate-level Verilog of the routed block, scan chains stitched
   * - SPEF
     - extracted parasitics at minimum, nominal and maximum RC
   * - SDC
     - the constraints of the functional and the shift mode, as written after
       the clock tree with the clocks propagated
   * - pin order
     - ``pin_order.csv``, the same as ``doc/pin_order.csv``

The kit gives the SRAM macros a typical view only. The slow and fast corners
take it with a 10% derate each way, so every figure whose path passes through
an SRAM is an estimate.

Scan
----

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the ``clk`` flops and are balanced in length, and chain 7 holds the
``cfg_clk`` flops. In the live-view revision each new register joins the chain
of the register nearest it, so that its chains are no longer balanced: on the
ECO of run r20 chain 2 holds 2,130 flops against 2,111 to 2,113 in the other
core chains (18 more than in the base), and shift takes 18 cycles more. ``scan_en`` selects shift and opens every clock gate.
``test_mode`` bypasses the reset synchronisers, so the resets come straight
from their pins, and must stay high through scan test. Shift runs at 20 MHz on
both clocks. In functional mode both ``scan_en`` and ``test_mode`` must be held
low.

Registers
---------

The configuration port is an AXI4-Lite slave with a 12-bit address and 32-bit
data, and without the protection signals. The register map is given in
Interface, section Registers. Unused addresses read 0 and every response is
OKAY. ``irq`` is a level on ``cfg_clk``, high while any enabled interrupt
status bit is set.

Live-view revision
------------------

The block is delivered in two revisions with the same outline, pins, pin order,
clock tree and scan chains. The base revision grants CTU rows by round robin.
The live-view revision adds the priority bit of each stream (``SCTRL`` bit 1,
reserved and read as 0 in the base revision) and grants a prioritized stream
first at a row boundary, as long as no other waiting stream is passed over more
than twice running (Interface, section Live-view revision). With every priority
bit clear it grants exactly as the base revision does, so software written for
the base runs unchanged. The revision is built as a functional ECO on the base
revision's routed database: only the scheduler's grant logic and the register
bit change, and their new flops sit on existing clock leaves and scan chains.
Both revisions are handed off with the same set of views.

The revision adds 25 registers. On ``cfg_clk``, the four priority bits
(``regs.stream_priority[3:0]``), written with ``SCTRL`` and read back in it. On
``clk``, the scheduler's live-view state: the counts of grants passed over for
each stream (``sched.passed``, two bits a stream), the streams that waited at
the last grant (``sched.waiting_before``), the registered decisions
(``sched.priority_due``, ``sched.bound_due``, ``sched.priority_stream``), the
last prioritized stream granted (``sched.priority_last``), whether any
priority grant has been made since reset (``sched.bounded``) and the grant of
the cycle before (``sched.granted``, ``sched.granted_priority``). No port, register address,
reset or clock changes.


What is and is not signed off
-----------------------------

The block is not signed off. The machine's sign-off command, run on the base
revision's final database of the release run (run r20 of the run records, one
``make signoff`` from a clean checkout), passes setup and hold at ss, tt and
ff in the functional and the shift mode, the slew, capacitance and fanout
limits at every corner, clock pin slew, port register skew, DRC, LVS,
antennas, IR drop, the netlist's equivalence with the RTL, the clock-domain
crossings and the bench on the gate-level netlist. It does not pass the die
area: the outline is 5.82 mm2, sized for 30% utilization, against the
4.58 mm2 of 48% that the specification names.

Timing through the SRAMs, IR drop and power rest on the kit's typical-only
SRAM views and on 4 mW for each active SRAM, so those figures are estimates.

The live-view revision comes from the same run, as a functional ECO on the
base's final database. Its sign-off passes the same groups (setup at ss with
+0.062 ns, the smallest margin of the two revisions), and the frozen clock
tree, pins, pin order and outline, with 209 cells added and 23 moved, and
equivalence with the resynthesized patched RTL. It keeps the base's outline,
so its die area goal is open too. Its hand-off views are built by the same
``make``, and its pin order equals the base's.
