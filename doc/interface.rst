Interface
=========

Ickworth-DBF takes reconstructed 8-bit 4:2:0 samples and edge parameters for up
to four streams, filters them with the HEVC deblocking filter and SAO, and
passes the filtered samples to frame write-out. This document gives what is
seen at every port and register, in enough detail to verify the block from it.
The arithmetic follows ITU-T H.265, section 8.7 (in-loop filter process).

Ports
-----

Every data port is registered next to its pin. The valid/ready interfaces
transfer a beat on a rising edge of ``clk`` where valid and ready are both
high, and every ready output comes straight from a flop. Once ``out_valid`` is
high, it holds with ``out_data`` and ``out_tag`` until the beat transfers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - north
     - core clock, 80 MHz
   * - cfg_clk
     - in
     - 1
     -
     - north
     - configuration clock, 40 MHz, divided from ``clk`` outside the block
   * - rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - rec_valid, rec_ready
     - in, out
     - 1, 1
     - clk
     - west
     - reconstructed sample handshake
   * - rec_data
     - in
     - 64
     - clk
     - west
     - eight samples
   * - rec_tag
     - in
     - 25
     - clk
     - west
     - stream and position of the beat
   * - rec_rows_ready
     - in
     - 4
     - clk
     - west
     - bit s is set while upstream holds a complete CTU row of stream s. The
       granted row may count until the edge that takes its last beat, or not
       at all after its pulse. A pulse can still name a stream at the second
       ``clk`` edge after the first edge at which its bit is low, so upstream
       keeps the row until then
   * - par_valid, par_ready
     - in, out
     - 1, 1
     - clk
     - west
     - edge parameter handshake
   * - par_data
     - in
     - 32
     - clk
     - west
     - one parameter word
   * - par_tag
     - in
     - 7
     - clk
     - west
     - stream, word kind, picture start and row end marks
   * - sched_valid
     - out
     - 1
     - clk
     - west
     - one-cycle pulse for each granted row
   * - sched_stream
     - out
     - 2
     - clk
     - west
     - stream of the granted row, held until the next grant
   * - out_valid, out_ready
     - out, in
     - 1, 1
     - clk
     - east
     - filtered sample handshake
   * - out_data
     - out
     - 64
     - clk
     - east
     - eight filtered samples
   * - out_tag
     - out
     - 27
     - clk
     - east
     - stream, plane and position of the beat
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - both
     -
     - cfg_clk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - irq
     - out
     - 1
     - cfg_clk
     - north
     - interrupt, high while any enabled status bit is set. It is registered,
       and follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``cfg_clk`` cycle
       later
   * - scan_en, test_mode
     - in
     - 1, 1
     - both
     - south
     - scan shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - both
     - south
     - scan chain ends

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection signals are not
used and have no ports.

Pictures, CTUs and blocks
-------------------------

A stream carries pictures of width ``W`` and height ``H`` luma samples, both
multiples of 8, with ``W`` at most the stream's column range (32 times its
width in CTUs). The CTU is 32x32 luma samples. A CTU row holds
``ceil(W/32)`` CTUs, and the last CTU of a row or of a picture may be narrower
or shorter in steps of 8. The block is 8x8 luma samples with its two 4x4 chroma
blocks. Block ``(bx, by)`` starts at luma sample ``(8 bx, 8 by)``, and the
picture holds ``NBX = W/8`` by ``NBY = H/8`` blocks.

Within a CTU the blocks are numbered ``b = 4 j + i`` for block column ``i``
and block row ``j`` inside the CTU, and they are sent in increasing order of
``b``, leaving out the blocks that lie outside the picture.

Reconstructed samples
---------------------

Each block is sent as twelve beats: eight luma beats (rows 0 to 7), then two Cb
beats and two Cr beats. A luma beat holds one row, with the sample of column
``8 bx + k`` in ``rec_data[8k+7:8k]``. Chroma beat ``n`` holds rows ``2n`` and
``2n+1`` of the 4x4 block, with sample ``(row 2n+r, column c)`` in byte
``4r + c``.

.. list-table:: rec_tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - stream
     - stream number
   * - 7:2
     - ctu_x
     - CTU column within the picture
   * - 14:8
     - ctu_y
     - CTU row within the picture
   * - 18:15
     - block
     - block number ``b`` within the CTU
   * - 20:19
     - plane
     - 0 luma, 1 Cb, 2 Cr
   * - 23:21
     - beat
     - luma row 0 to 7, or chroma beat 0 to 1
   * - 24
     - last
     - last beat of the CTU row

A CTU row is sent as its CTUs from left to right, each CTU as its blocks in the
order above.

Edge parameters
---------------

Each CTU is described by a header word, three SAO words and one block word for
each of its blocks, in that order. The block words follow the block order of the
samples.

.. list-table:: par_tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - stream
     - stream number
   * - 4:2
     - kind
     - 0 CTU header, 1 SAO luma, 2 SAO Cb, 3 SAO Cr, 4 block
   * - 5
     - first
     - set on the header word of CTU (0, 0), the picture start
   * - 6
     - last
     - set on the last word of the CTU row

.. list-table:: CTU header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - beta_offset
     - ``slice_beta_offset_div2``, signed, -6 to 6
   * - 7:4
     - tc_offset
     - ``slice_tc_offset_div2``, signed, -6 to 6
   * - 8
     - dbf_off
     - deblocking disabled for the edges owned by this CTU
   * - 31:9
     -
     - zero

.. list-table:: SAO word (one for each of luma, Cb and Cr)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - type
     - 0 not applied, 1 band offset, 2 edge offset
   * - 6:2
     - band
     - ``sao_band_position``
   * - 8:7
     - class
     - edge offset class: 0 horizontal, 1 vertical, 2 135 degrees, 3 45 degrees
   * - 24:9
     - offsets
     - ``SaoOffsetVal[1]`` to ``SaoOffsetVal[4]``, four signed 4-bit values, the
       first in bits 12:9
   * - 31:25
     -
     - zero

.. list-table:: Block word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - bs_left_top
     - Bs of the left edge, rows 0 to 3
   * - 3:2
     - bs_left_bottom
     - Bs of the left edge, rows 4 to 7
   * - 5:4
     - bs_top_left
     - Bs of the top edge, columns 0 to 3
   * - 7:6
     - bs_top_right
     - Bs of the top edge, columns 4 to 7
   * - 13:8
     - qp
     - ``QpY`` of the block, 0 to 51
   * - 14
     - bypass
     - the block's samples are left unchanged by deblocking and SAO
       (``pcm_loop_filter_disabled_flag`` with PCM, or
       ``cu_transquant_bypass_flag``)
   * - 31:15
     -
     - zero

A block owns its left and top edges. The header of the CTU that holds the
block gives the offsets and the deblocking disable of those edges. Bs values on
the picture's left and top boundaries are ignored, because those edges are
never filtered.

Filtering
---------

The output picture is SAO applied to the deblocked picture, and the deblocked
picture is the horizontal edge filter applied to the result of the vertical edge
filter, both over the whole picture, as in ITU-T H.265, section 8.7.2. The
following points fix what that section leaves to the decoder.

* Luma edges lie on the 8x8 grid. Each four-sample segment is filtered when its
  Bs is 1 or 2 and its owning CTU does not disable deblocking.
* Chroma edges lie on the 16x16 luma grid (8x8 in chroma samples) and are
  filtered where Bs is 2. Chroma lines 0 and 1 of a block edge take the Bs of
  luma lines 0 to 3, and chroma lines 2 and 3 that of luma lines 4 to 7.
* ``QpP`` and ``QpQ`` are the ``qp`` of the blocks on each side. The chroma
  ``cQpPicOffset`` is the stream's Cb or Cr QP offset register, as it stood at
  the picture start.
* Filtering across slice and tile boundaries is always applied.
* A Bs of 3 is treated as 0, and an SAO type of 3 as 0.
* The offsets, the deblocking disable and the offsets of β and tC come from the
  CTU of the block on the q side, the block that owns the edge. This holds for
  chroma edges too.
* For chroma, ``qPi = ((QpQ + QpP + 1) >> 1) + cQpPicOffset`` is not clipped, so
  ``QpC = qPi`` wherever ``qPi`` is below 30, negative values included. Only the
  table index ``Q`` is clipped to 0 to 53.
* SAO offsets are applied as given, with no sign rule for edge offset.
* A chroma sample takes its bypass bit, SAO word and CTU from the luma block at
  the same position.
* SAO leaves a sample unchanged where the type of its CTU is 0, where its block
  has ``bypass`` set, or, for edge offset, where a neighbour lies outside the
  picture. A sample uses the SAO word of the CTU that holds it.

The luma, chroma and ``QpC`` tables of ITU-T H.265, tables 8-10 to 8-12, are
used unchanged.

Output
------

A luma beat holds eight samples of one row, with the sample of column
``x + k`` in ``out_data[8k+7:8k]``. A chroma beat holds four Cb and four Cr
samples of one chroma row, interleaved as in an NV12 frame buffer: byte
``2k`` is Cb and byte ``2k+1`` is Cr of chroma column ``x/2 + k``.

.. list-table:: out_tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - stream
     - stream number
   * - 2
     - plane
     - 0 luma, 1 interleaved chroma
   * - 13:3
     - x
     - luma column of the first sample, a multiple of 8
   * - 25:14
     - y
     - row within the plane (luma row, or chroma row)
   * - 26
     - last
     - last beat of the picture

Output order
------------

The block works in slots, and the output order of a stream follows its slots.
Beats of different streams follow the order in which their rows were granted,
and the beats of one row may overlap the first beats of the next row. Beats
leave in slot order, so the beats of two rows never interleave.

The slots of one CTU row are the block slots in input order, with an edge slot
after each block row of the row's last CTU. The edge slot of block row ``by``
stands for a block ``(NBX, by)`` that lies just outside the picture. After the
picture's last CTU row come ``NBX + 1`` flush slots, for blocks ``(0, NBY)`` to
``(NBX, NBY)``.

The slot for block ``(bx, by)`` outputs the region of block column ``bx - 1``,
shifted up by four luma rows:

* luma rows ``8 by - 4`` to ``8 by + 3`` at ``x = 8 (bx - 1)``, from top to
  bottom,
* then chroma rows ``4 by - 2`` to ``4 by + 1`` at the same ``x``, from top to
  bottom,

leaving out every row outside the picture. Slots with ``bx = 0`` output
nothing. Flush slots have ``by = NBY``, so they output the picture's bottom four
luma rows and two chroma rows. The last chroma beat of the last flush slot
carries ``last``.

For example, a picture of 16x16 luma samples is one CTU of four blocks. Its
slots are blocks (0, 0) and (1, 0), the edge slot (2, 0), blocks (0, 1) and
(1, 1), the edge slot (2, 1), and the flush slots (0, 2) to (2, 2). Block (1, 0) outputs luma rows 0
to 3 and chroma rows 0 and 1 at ``x = 0``, and the first flush slot outputs
nothing.

The region of a slot is final once the slot's own edges are filtered, because
the vertical edge at ``8 bx`` and the horizontal edges of columns
``8 bx - 4`` to ``8 bx + 3`` are the last ones that can change it or its SAO
neighbours.

Streams and the schedule
------------------------

Rows are granted one at a time, at CTU-row boundaries. A grant is a one-cycle
pulse on ``sched_valid`` with the stream on ``sched_stream``. For each pulse,
upstream sends exactly one CTU row of that stream on ``rec_*`` and on
``par_*``, and then sends nothing more of that stream until the next pulse, even
when the next pulse names the same stream.

The choice is made among the streams that are enabled and have
``rec_rows_ready`` set, and, for a stream with no picture in progress, have no
configuration error, by round robin from the stream granted last. It is evaluated every cycle and fixed when the last block slot of the
current row starts. When no stream qualifies then, the first one that qualifies
later is granted.

The grant order is fixed by these rules and by the cycle in which each
``rec_rows_ready`` bit rises. A stream's picture ends with its flush slots,
which run straight after its last CTU row, within the same grant. So the last
slot of a picture ends ``(NBX + 3) * 16`` cycles after its last block slot
starts, and the picture has left the block after the SAO stage of that slot,
the output pipeline's latency and any output stall, without waiting for another
row of any stream.

With the next row's data offered and ``out_ready`` high, at most 5 cycles pass
between the end of one row's last slot and the start of the next row's first
slot.

A flush request, or a disable, of a stream with a picture in progress ends that
picture at the last completed CTU row: the flush slots run as for a picture
whose height is ``32`` times the number of completed CTU rows, and the stream's
next row starts a new picture. A flush or disable runs as its own grant in the
round robin, with no ``sched_valid`` pulse. A flush or disable takes effect
at the ``clk`` edge at which ``axi_bvalid`` rises for its write. A row of the
stream granted before that edge (its pulse can come up to two cycles later)
still belongs to the picture, and the flush follows it. A disable is remembered: once a
stream with a picture in progress has been disabled, however briefly and by a
``cfg_rst_n`` too, that picture ends after the row already granted, even if the
stream is enabled again before then.

While a stream's flush runs, the flush requests written up to the grant of the
stream's next row are served by it. Requests written after that grant, one or
any number of them, make one request that ends the new picture in turn, and
SCTRL reads ``flush`` 1 until that picture's flush slots have run.

Live-view revision
~~~~~~~~~~~~~~~~~~

The live-view revision differs from the base revision only in ``SCTRL`` bit 1
and in the grant order. A stream with bit 1 set is prioritized. A stream is
waiting while it qualifies for a grant as above, with a row or with a flush.
For each stream the block counts the grants that went to other streams while it
was waiting, and clears the count when the stream is granted or stops waiting.

The candidate for a priority grant is the first prioritized stream with a row
waiting and no flush due, counted on from the stream that last won a priority
grant, so prioritized streams take turns. For every other waiting stream ``s``,
the streams ahead of ``s`` are those that come between the last round-robin
grant and ``s`` in round-robin order and are enabled or have a flush waiting.
The candidate wins the grant when, for every other waiting stream, the count
and the number of streams ahead of it add up to at most 1, so that the round
robin still reaches it before a third grant passes it. Otherwise the grant goes
by round robin from the last round-robin grant, as in the base revision, within
the bound below. Flushes are never granted by priority, and a priority grant
leaves the round robin where it was.

A stream that is enabled, or gets a flush waiting, after a priority grant was
not counted when that grant was made, and it can come ahead of a stream that
the grant passed. The round robin is therefore bounded. From the first priority
grant after a core reset on, a waiting stream with a count of 2 takes the next
grant that does not go by priority, and the round robin goes on from it. Where
several streams have a count of 2, the lowest-numbered one takes it. The bound
does not apply while all four streams are enabled or have a flush waiting.

The priority decision and the bound are taken from the counts and the streams
of the cycle before the grant. No priority grant is made when, in the grant
cycle itself, the candidate has no row waiting any more or another stream has
begun to wait, and no bound grant is made when its stream no longer waits.
After a core reset the turn among prioritized streams starts at stream 0.

With bit 1 clear on every stream from the core reset on, the grants are exactly
those of the base revision. No waiting stream is passed over more than twice
running, as long as no more than two other streams are enabled or have a flush
waiting at any time while it waits. With four streams backlogged no order keeps
that limit, and the grants are the round robin's, each stream waiting three
grants.

For example, with streams 0 and 1 enabled and backlogged and stream 0
prioritized, the grants run 0, 0, 1, 0, 0, 1. Stream 0 wins the first grant by
priority. At the second, stream 1 has a count of 1 and stream 0 ahead of it, so
round robin grants stream 0 again. At the third, stream 1 has a count of 2 and
round robin grants it.

With streams 0 and 1 backlogged, stream 1 prioritized and stream 3 disabled,
round robin grants 0 from idle, and stream 1 then wins by priority, because
stream 0 has a count of 0 and only stream 1 ahead of it. If stream 3 is now
enabled with rows waiting, stream 0 has a count of 1 and streams 1 and 3 ahead
of it, so round robin grants stream 1. Stream 0 then has a count of 2, and the
bound grants it before stream 3. The grants run 0, 1, 1, 0, 3.

Tag checks and recovery
-----------------------

The block counts the beats and words of the granted row itself and checks each
tag against the expected one. A beat or word whose tag differs is still taken,
used in the expected place, and sets the tag error bit of the granted row's
stream.

After a core reset no stream has a picture in progress. The first row granted to
each stream is then checked: if its first sample beat is not the start of a
picture (``ctu_x``, ``ctu_y``, ``block``, ``plane`` and ``beat`` all 0), or its
first parameter word does not carry ``first``, its beats and words are taken
and discarded up to and including the ones marked ``last``. This repeats, row by
row, until a picture start arrives on both ports. Nothing is output for a
discarded row, and a discarded row sets no tag error bit.

The first picture after a core reset is in progress from the grant of its first
row, as any other picture is. A flush or disable made before the verdict on that
row therefore ends the picture after the row, and completes without a flush if
the row is discarded.

Registers
---------

The register file sits on ``cfg_clk``. Unused addresses read 0 and ignore
writes. Bits outside the named fields read 0 and ignore writes. Every response
is OKAY. Write strobes select bytes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x44424601
   * - 0x004
     - CTRL
     - RW
     - bit 0 ``clear``: writing 1 clears the counters (reads 0)
   * - 0x008
     - STATUS
     - RO
     - bits 3:0 picture in progress (from the grant of the picture's first
       row until its last flush slot ends, which is also when its shadow range
       stops counting for the overlap error), bits 7:4 configuration error,
       bits 11:8 flush pending, bit 12 core busy (from the grant of a row
       until its last slot ends, and while a slot runs)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - bits 3:0 picture done (set when the beat with ``last`` transfers at
       the port, which is also when ``SSTATE`` counts the picture), bits 7:4
       configuration error (set when a stream's error begins), bits 11:8 tag
       error
   * - 0x010
     - IRQ_ENABLE
     - RW
     - the bits of IRQ_STATUS
   * - 0x020
     - BLOCKS
     - RO
     - block slots run
   * - 0x024
     - IDLE
     - RO
     - core cycles with no slot running
   * - 0x028
     - ROWS
     - RO
     - rows granted, flushes included. A flush of a stream with no picture in
       progress is no grant and is not counted
   * - 0x02C
     - MAX_GAP
     - RO
     - the most cycles between the end of one row and the start of the next,
       counted only where the next row was granted before the first ended.
       It counts from the last cycle of one row to the first cycle of the
       next, so rows back to back read 1 and each idle cycle adds one
   * - 0x100 + 0x20 s
     - SCTRL
     - RW
     - bit 0 ``enable``, bit 1 ``priority`` in the live-view revision
       (reserved and read as 0 in the base revision), bit 2 ``flush`` (write 1
       to request, reads 1 until the flush has run)
   * - 0x104 + 0x20 s
     - SRANGE
     - RW
     - bits 5:0 ``base`` and bits 22:16 ``width``, in CTU columns
   * - 0x108 + 0x20 s
     - SPIC
     - RW
     - bits 8:0 ``W/8`` and bits 24:16 ``H/8``
   * - 0x10C + 0x20 s
     - SCHROMA
     - RW
     - bits 4:0 Cb QP offset and bits 12:8 Cr QP offset, signed, -12 to 12
   * - 0x110 + 0x20 s
     - SSTATE
     - RO
     - bits 6:0 next CTU row, bits 23:16 pictures done (modulo 256)

The counters count on ``clk`` and wrap at 2^32. An interrupt status bit is set
by its event and cleared by writing 1. A write takes effect at the ``cfg_clk``
edge at which ``axi_bvalid`` rises, and an event sampled at that edge keeps its
bit set. Where a read and a write of one register are accepted in the same
cycle, the read returns the value from before the write.

A stream's ``SRANGE``, ``SPIC`` and ``SCHROMA`` enter its shadow when the
picture's first row is granted, two ``clk`` cycles before its ``sched_valid``
pulse, so a write during a picture takes effect from the next picture. ``enable``
is sampled at each grant. A stream has a configuration error while it is
enabled and any of these holds: ``width`` is 0, ``base + width`` exceeds 64,
``W`` exceeds ``32 width``, ``W/8`` or ``H/8`` is 0, or its range overlaps the
range of another stream that is enabled or has a picture in progress (for the
latter, the range in its shadow). A stream with a configuration error starts no
picture. The error does not stop a picture already in progress.

Resets
------

Both resets assert asynchronously and release synchronously to their own
clock.

``rst_n`` alone clears the pipeline, the scheduler, the stream contexts, the
counters and the held events. It holds ``rec_ready``, ``par_ready`` and
``out_valid`` low and ``sched_valid`` low. The register file keeps its values.
Flops that the configuration side reads are cleared by a copy of the reset
that is also synchronised on assertion. ``rst_n`` must stay low for at least 4
cycles of ``clk``.

``cfg_rst_n`` alone returns the registers to their reset values, which
disables every stream, and holds ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low. The registers that the
core reads are cleared by a copy of the reset that is synchronised on
assertion and release, so they change only on a ``cfg_clk`` edge. The core
finishes the row in progress and the row already granted, flushes the pictures
in progress, and goes idle. The counters and ``SSTATE`` are core state and
keep their values. ``cfg_rst_n`` must stay low for at least 4 cycles of
``cfg_clk``.

A reset ends on the second rising edge of its clock after the pin rises, when
the synchroniser releases. The ready and valid outputs of that domain may rise
on the next edge, and every port accepts a transfer from then on as in normal
operation.

After a core reset the round robin starts at stream 0. ``ROWS`` counts every
grant, discarded rows and flushes included. A flush request for a stream with
no picture in progress completes at once.