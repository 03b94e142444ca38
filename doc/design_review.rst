Design review
=============

This table keeps every fault found in the plan before design work began, with
the case that shows it, how this design removes it, and the bench run or
physical check that would fail without the fix. Rows R1 to R12 come from the
design review of the plan, rows A to F from a second review of the plan, and
row G from the review of the loop's four-stage form.
Where the fix in this design differs from the one first proposed for the plan,
the row gives the one in this design. The bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 7 33 36 20

   * - id
     - severity
     - failing case
     - fix in this design
     - covered by
   * - R1
     - high
     - The loop written plainly (forward select, decisions, and the strong,
       normal and chroma filters side by side) arrived at 19 to 22 ns at ss in
       a trial synthesis and placement, against about 11.9 ns available. Most of
       it is the normal filter's chain of three adds and three clips.
     - The loop writes one segment into the window every cycle, and β, tC and
       the segment enables come from the lookahead stage. The plain form is
       written first and its output trace is the reference. Each restructured
       form must reproduce that trace cycle for cycle. The form in use selects,
       filters and writes back each segment over four cycles (row G).
     - placement runs r03 and r05 (loop at ss), and the trace match of each
       restructured form against the reference trace
   * - R2
     - high
     - No slot did a picture's bottom four luma rows and two chroma rows per
       plane (11,520 samples at 1080p), nor the last SAO columns of a row. Done
       in place they cost 18 cycles a slot at 8 lanes, or 1,440 cycles at a
       switch, and a 640x360 picture needed 1,440 output beats in 1,280 cycles.
     - Unlike the plan, this work is not moved into later rows. An edge slot
       follows each block row of a row's last CTU and does the last columns,
       and ``NBX + 1`` flush slots follow the picture's last CTU row within the
       same grant and do the bottom rows. Each is an ordinary slot of 16 cycles
       with at most 12 output beats, and a 1080p picture needs 376 of them on
       top of its 32,400 block slots.
     - workload, b2b, narrow
   * - R3
     - high
     - In the live-view revision, a rule that lets the round-robin choice lose
       at most twice, with a pointer that moves only on round-robin grants,
       gave all 40 grants to stream 0 when stream 0 had priority and all four
       streams were waiting.
     - The count of grants running to prioritized streams proposed for the
       plan still fails (row E). The revision counts passes per stream
       instead, as row E gives, and moves the round-robin pointer only on its
       own grants.
     - live-view revision: prio_levels, four (every bit clear against the
       base order)
   * - R4
     - high
     - Port 0's ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` are on the
       bank's left edge (met3), and port 1's tie-off pins are on the right,
       top and bottom edges. In the plan's ring, two banks had their control
       pins against another bank and two against a closed strip.
     - In each row the west macro is mirrored, so its port-0 control pins
       share the first gap with those of its neighbour. Every macro keeps a
       halo and open space on all four sides, because every edge carries pins
       that must be connected. The parameter RAM has ``clk0`` on its bottom
       edge, beside its data pins.
     - floorplan check, placement run
   * - R5
     - high
     - A cfg reset after the next row was granted returned that stream's base
       to 0. The row then either overwrote the rows held for stream 0, or
       waited for a ``rec_rows_ready`` that upstream would not raise again.
     - A granted row takes its base, geometry and chroma offsets from the
       stream's shadow, which changes only at a picture start. After a cfg
       reset the core finishes the row in progress and the granted row with
       those settings, flushes the pictures in progress and goes idle.
     - cfg_reset, both_reset
   * - R6
     - medium
     - The plan's ring of macros closed only with no halos and no port
       strips, and its one 60 um opening on the west edge took 88 of about 132
       west ports.
     - Margins, halos, gaps, channels and port strips are all taken out of
       the area outside the macros, and the outline is derived with them
       (specification, section Floorplan). The west edge has 139 ports along a
       strip that no macro enters, the east edge 93.
     - floorplan check, placement run
   * - R7
     - medium
     - A bank turned by 90 degrees has its met4 supply bars running
       horizontally, parallel to the met5 straps, which then miss them and
       leave the bank unpowered.
     - Banks are placed in R0, MX, MY or R180 only.
     - floorplan check, signoff grid and ir
   * - R8
     - medium
     - A picture height or base written during a picture took effect at the
       next row, so the picture ended at the wrong row or read its held rows
       from other columns. Base 60 with width 10 wrapped past word 511 into
       stream 0's columns.
     - ``SRANGE``, ``SPIC`` and ``SCHROMA`` enter a stream's shadow only at
       its picture start. Width 0, base plus width above 64 and a range that
       overlaps one that is enabled or still held by a picture in progress are
       configuration errors, and such a stream starts no picture.
     - errors, regs
   * - R9
     - medium
     - A single next-stream register gave the old row's late writes the new
       row's base. A right-edge write of stream A (base 0, width 15) landed in
       stream B's columns.
     - Every slot carries its own stream and base through the lookahead, edge
       and SAO stages, so the old row's last writes and the new row's first
       reads each address the banks with their own base.
     - adjacent, four
   * - R10
     - medium
     - Choosing the next stream when a row's last CTU starts, 256 cycles
       early, granted A again although B's row became ready 100 cycles later
       and round robin had to pick B.
     - The choice is evaluated every cycle and fixed when the row's last block
       slot starts.
     - grant
   * - R11
     - medium
     - Counters on ``cfg_clk`` missed one-cycle core events and could not tell
       5 idle cycles from 6. ``cfg_rst_n`` cleared registers asynchronously
       while the core was sampling them.
     - Counters run on ``clk`` and the register file reads them. Core events
       are stretched to two ``clk`` cycles, so exactly one ``cfg_clk`` edge
       samples each. Registers that the core reads are reset by a copy
       synchronised on assertion and release.
     - regs, cfg_reset
   * - R12
     - low
     - The lag storage held only the four deblocking columns, but SAO of the
       columns beside them needs two more luma columns over 34 rows and more
       chroma, because the bank words and the assembly buffer are reused
       first.
     - The carry has one entry for each block row of the CTU, holding the
       right half of the block, the five luma and three chroma columns of the
       next SAO region, and the block parameters. It is counted in the cell
       estimate.
     - narrow
   * - A
     - high
     - The plan held a picture's bottom rows until the same stream's next
       picture arrived. A decoder that needs the whole filtered picture as a
       reference before it sends the next one would wait forever.
     - The flush slots run straight after the picture's last CTU row, within
       the same grant, so every picture leaves the block a bounded time after
       its last block slot, whatever the other streams do.
     - b2b
   * - B
     - high
     - The grant was a level naming the next stream and did not mark rows.
       An upstream unit that sampled it as a level could send a beat of the
       wrong stream around a switch, and two grants running to one stream
       looked like one.
     - ``sched_valid`` is a one-cycle pulse for each granted row. For each
       pulse upstream sends exactly one CTU row of that stream, and nothing
       more of it until the next pulse.
     - grant, four, workload
   * - C
     - high
     - After a core reset alone the filter could not find where upstream was
       within a picture, and parameter words carried no picture mark.
     - ``par_tag`` marks the header word of CTU (0, 0) with ``first``. After a
       core reset each stream's rows are taken and discarded, row by row,
       until a picture start arrives on both ports (Interface, section Tag
       checks and recovery).
     - core_reset
   * - D
     - medium
     - Reset assertion is asynchronous, so it reached flops read by the other
       clock domain at any point of that domain's cycle and could change a
       value while it was being sampled.
     - Flops that the other domain reads are reset by a copy synchronised on
       assertion and release, so they change only on their own clock edge.
       The minimum reset lengths include this copy.
     - core_reset, cfg_reset, both_reset
   * - E
     - high
     - With streams 0 and 1 prioritized and streams 2 and 3 waiting without
       priority, the plan's rule (after two grants running to prioritized
       streams, one round-robin grant among the others) grants 0, 1, 2, 0, 1,
       3, so stream 3 is passed over five times running where the requirement
       allows two.
     - The live-view revision counts, for each stream, the grants that have
       passed it over while it waited. A prioritized stream wins only if every
       other stream that waits, or is enabled ahead of it in round-robin order,
       stays within two after that grant, and round robin decides otherwise
       (Interface, section Live-view revision). A stream enabled after a
       priority grant can come ahead of a stream that the grant passed, so
       once a priority grant has been made, a waiting stream passed twice
       takes the next grant that is not a priority grant. Both decisions are
       registered a cycle ahead of the grant. With four streams backlogged,
       round robin alone passes each one over three times running, so the
       meaning of the limit in that case is referred to the block owner.
     - live-view revision: prio_levels, prio_toggle, prio_stop (with its
       late_enable phase), workload, four, and the pass-bound check at each
       row grant
   * - F
     - medium
     - The plan loaded the chroma QP offsets at every grant, so a write during
       a picture changed ``cQpPicOffset`` between its CTU rows.
     - ``SCHROMA`` enters the stream's shadow at its picture start, together
       with the geometry.
     - errors (mid-picture register writes)
   * - G
     - high
     - The two-stage loop placed at ss (run r03) arrived at 15.07 ns in its
       first stage against 11.52 ns required: 2.6 ns in the select's fan-out
       tree, 2.6 ns in the select and 9.9 ns in the decisions and arithmetic.
       The second stage missed by 3.24 ns.
     - Segments run in the order 0, 1, 4, 5, 2, 3, 6, 7, so every horizontal
       segment comes four positions after the vertical segment that it reads,
       and each segment is selected, filtered over two stages and written back
       in four cycles. The luma bank words move to slot cycles 6 and 7, after
       the vertical bottom segment. The review found no functional fault, and
       corrected the schedule text of the specification. The stage clock gates
       still open for skipped segments, which costs power only and is left as
       it is.
     - trace match (case mixed) and, for the review, cases narrow, four,
       trunc, adjacent and workload; the loop's own assertions; placement run
       r05
