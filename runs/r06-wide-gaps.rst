r06: wider gaps between the bank columns (failed)
=================================================

Run r05's global routing overflowed mostly over the SRAMs, so we tried giving
the wire a way between the bank columns instead of across the banks. This run
took the RTL and flow of r05 with the gap between macros of a row raised from
60 to 250 um, out of the west and east port strips (which fell from 276 and
226 um to 67 and 55 um). It was placed through global placement (6 threads)
and routed globally without rip-up, like r05's placed database, for a fair
comparison. Placement repair and the clock tree were not run.

.. image:: r06-wide-gaps.png

.. list-table::
   :header-rows: 1

   * - figure, global placement, pattern route only
     - r05 (gaps 60 um)
     - r06 (gaps 250 um)
   * - wire length (m)
     - 10.92
     - 15.95
   * - overflowing track segments
     - 379,899
     - 758,842
   * - met1 / met2 / met3 usage
     - 129% / 70% / 83%
     - 168% / 115% / 119%

The wider gaps made it worse, and the wire grew by 46%. We did not isolate why.
The gaps keep the soft blockage of a channel mouth (20% density), so they take
little logic, and the port strips became narrow, but neither was measured on
its own. The gaps stay at 60 um, and the next attempt has to change the
arrangement or the cell count rather than this split of the free width.
