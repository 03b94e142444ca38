r28: the repaired RTL on release 1.0's outline
==============================================

``make -k -j3 signoff THREADS=8`` on a clean clone of ``5414979`` (the RTL with
the datapath and scheduler repairs, the SRAM views carrying the 0.08 ns pin
limit), with ``build/`` linked to an empty folder, started at 01:11 on the
machine's clock. It saved the routed database at 04:23 and had finished two of
the three repair rounds when the session stopped, which ends every run. The
later RTL change to the flush requests (``flush_again`` in the scheduler) is
not in this layout, so r28 is not delivered. It is kept because its last
repair round failed three times, and the fixes are in the flow that run r30
uses.

.. list-table::
   :header-rows: 1

   * - stage
     - r28
     - r20 (release 1.0)
   * - synthesis, base
     - 84,332 cells
     - 83,754 cells
   * - setup after placement / the tree (ns, ss)
     - +0.119 / +0.029
     -
   * - clock tree cells (um2)
     - 51,856
     - 52,778
   * - global route
     - 37.88%, 0 overflows
     - 37.69%, 144 overflows
   * - setup on global-route parasitics, before / after repair (ns, ss)
     - -2.594 / -0.357
     - - / -0.287
   * - detailed route
     - 13 passes to 0 violations (106,006 after the first), then the antenna
       rounds to 0, in 8,405 s on 8 threads
     - 67.9 minutes on 11 threads
   * - setup after routing / round 1 / round 2 / round 3 (ns, ss)
     - -0.632 / -0.071 / -0.065 / +0.017
     - -0.738 / ... / +0.171
   * - hold at ss / ff after round 3 (ns)
     - +0.197 / +0.068
     - +0.278 / +0.072
   * - standard-cell area, final (um2)
     - 974,697 (29.99%)
     -

Round 1 added 224 cells and resized 58 in 37.9 minutes, round 2 added 97 and
resized 6 in 25.1 minutes. Both ended with no router violation left.

SRAM address and mask pins
--------------------------

The global-route database read 250.1 ps worst at ss (154.9 ps at tt, 115.0 ps
at ff) against the views' 80 ps. The worst pin (``luma_bank[0]`` ``addr0[0]``)
was driven by a ``clkbuf_1`` that the placement repair had put in as a wire
buffer 11 um from the pin. The timer reported the 80 ps as the pin's limit,
but no repair step sized for it. Round 3 now sizes the driver of every address
and mask net to ``buf_8`` where its slew is over 75% of the limit
(``flow/sram_drive.tcl``), before hold repair, and again after it.

::

   round 3 sram pins before: 196 pins, worst 198.5 ps, 92 over 60 ps
   round 3 sram drivers                 92 sized, 0 buffered
   round 3 sram pins after: 196 pins, worst 59.9 ps, 0 over 60 ps

``make sram-slew`` on the final database, extracted, at every corner and mode:

.. list-table::
   :header-rows: 1

   * - corner
     - func worst / mean (ps)
     - shift worst / mean (ps)
     - limit (ps)
   * - ss
     - 59.9 / 28.1
     - 71.0 / 30.4
     - 80
   * - tt
     - 36.5 / 17.1
     - 42.9 / 18.7
     - 80
   * - ff
     - 27.4 / 12.9
     - 31.5 / 13.9
     - 80

All 196 pins pass at every corner and mode. The SRAM views are typical-only,
so these figures are estimates.

Three failures of round 3
-------------------------

Round 3 was run again by hand from the saved ``repaired2.odb``, with the stage's
own command for its third part and the stage's key written once it ended. The
three changes below touch only round 3, so rounds 1 and 2 are unchanged.

1. With the SRAM drivers sized after ``split_long_nets``, the split put buffers
   against the bank pins of 92 address and mask nets, and the incremental
   global route that followed ran for over 100 minutes without finishing
   (``repair: 94 nets split by a buffer``). Sizing before the split leaves
   those nets under their limits, and the split took 2 nets
   (``3b9469d``).
2. Fill then stopped on the padding check beside a sized driver::

      [ERROR DPL-0033] detailed placement checks failed.
      Error: repair.tcl, 241 DPL-0033

   The cell named was the tie cell ``filter.linebuf.par_ram.macro_29277``,
   whose padding was still set. The tie cells' padding is now cleared before
   fill, as the new cells' is (``00a229b``).
3. The setup repair cloned a gate 670 um from its input driver. Net
   ``_022591_`` then carried 0.2034 pF, and setup after fill read -1.256 ns
   (TNS -115.8 ns). Round 3 repairs setup with ``-skip_gate_cloning``: 14
   resized, none cloned, 0.080 ns estimated (``df08439``).

After the three fixes, round 3 took 17.3 minutes for its route (passes of 2,031,
735, 572, 35, 2, 2 and 0 violations), added 547 cells (93 by the design repair,
452 hold buffers for 373 endpoints, 2 split buffers) and resized 19. The whole
resumed stage with fill took 1,421 s.

Not done on r28: GDS, the sign-off command, scan simulation, the clock checks
and the live-view ECO of the full flow. A trial of the revision's ECO on r28's
final database is recorded in runs/r29-eco-trial.
