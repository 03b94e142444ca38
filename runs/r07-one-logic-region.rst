r07: one logic region, area-mapped synthesis and larger outlines
================================================================

Runs r05 and r06 overflowed in global routing at 48% utilization. This run
tried the two remaining causes, the arrangement and the cell count, each on
its own database through global placement (RTL of ``4df1a7a``, 4 to 6
threads), and judged them by global routing of the legalized placement with
the stage's layer adjustments. Placement repair was run on three of them. The
clock tree, detailed routing and sign-off were not run in these trials.

.. image:: r07-one-logic-region.png

The picture is trial ``sh``: the bank rows leave one wide luma channel that
joins the west and east port strips, and the strips south of the bottom row,
between the upper rows and north of the top row hold only pins and ties.

Cell count
----------

The flow's recipe maps for delay and buffers inside ABC. Two area-oriented
recipes were synthesized beside it:

.. list-table::
   :header-rows: 1

   * - recipe
     - cells
     - area (um2)
     - setup WNS / TNS at ss after placement repair (ns)
   * - flow recipe (``map -B 0.9``, buffering and sizing in ABC)
     - 84,560
     - 638,295
     - -0.053 / -0.216 (run r05)
   * - the same without buffering and sizing
     - 79,927
     - 619,550
     - not placed
   * - Yosys's default script with a 10 ns target (``sb``)
     - 62,635
     - 611,923
     - -1.984 / -201.0
   * - Yosys's default script without a target (``sa``)
     - 58,436
     - 596,073
     - -9.69 at global placement, not repaired

The area recipes remove 22,000 cells but only 4% of the area, because the
15,067 scan flops are 403,000 um2 of it. They route no better (below), and
their worst paths, SAO step to output beat, are 2 ns longer. The flow keeps
its recipe.

Arrangement and outline
-----------------------

Global routing after global placement, met1 to met5, usage and overflow of
the track capacity summed over the layers:

.. list-table::
   :header-rows: 1

   * - trial
     - netlist
     - arrangement
     - outline for
     - utilization placed
     - usage
     - overflow
     - wire (m)
   * - r05
     - flow
     - three rows
     - 48%
     - 43.8%
     - 90.7% (after the tree)
     - 379,899
     - 10.92
   * - sa
     - sa
     - three rows
     - 48%
     - 45.0%
     - 86.9%
     - 351,320
     - 10.34
   * - sb
     - sb
     - three rows
     - 48%
     - 44.3%
     - 87.2%
     - 341,082
     - 10.58
   * - sh
     - sb
     - one logic region
     - 48%
     - 43.0%
     - 77.5%
     - 242,062
     - 9.61
   * - bh
     - flow
     - one logic region
     - 48%
     - 42.7%
     - 88.3% (5 passes)
     - 196,270
     - 11.74
   * - u42
     - sb
     - one logic region
     - 42%
     - 37.9%
     - 71.1%
     - 210,185
     - not read
   * - bu40
     - flow
     - one logic region
     - 40%
     - 36.0%
     - 77.8% (5 passes)
     - 133,332
     - not read
   * - bu36
     - flow
     - one logic region
     - 36%
     - 32.6%
     - 72.2% (5 passes)
     - 133,078
     - not read
   * - u30
     - sb
     - one logic region
     - 30%
     - 27.5%
     - 59.1% (5 passes)
     - 36,678
     - 11.86

Rows without a pass count are the pattern route alone. One logic region
takes 10 points of usage and 30% of the overflow off the three rows, and
shortens the wire by 9%, because the units no longer sit in channels that
only meet across a row of banks. It is still far from routable at 48%. On
``sh``, twenty rip-up passes made it worse, not better::

    met1     375632    489027   130.19%   29 /  4 / 182922
    met2     409825    565779   138.05%    3 / 59 / 182927
    Total   1428459   1688683   118.22%   57 / 81 / 494801
    Total wirelength: 15499125 um

On ``u42`` and on a trial for 36% the rip-up passes stopped at once::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (165, 119) usage=65535 limit=2200

The edge lies over a bank of the middle row. The overflow that remains at 30%
sits almost all over the banks: of the first 20,000 congested GCells of
``u30``, 12,350 have no capacity, and 412 nets make them up, mostly luma bank
read data and the loop's window and chroma buses. The router's detours around
a row of banks are longer than its search reaches, and only met5, which runs
east to west, crosses a bank.

Placement repair moved the worst path from the loop to the output: on ``bh``
it runs from the SAO step register across the die to the output beat
registers, -1.326 ns (TNS -56.0 ns) after repairing a fifth of the failing
endpoints.

Outcome
-------

Three arrangements at 48% have now failed to route: three rows (r05), three
rows with wide gaps (r06) and one logic region (this run), with the flow's
netlist and with a netlist of 26% fewer cells. The utilization target stays
listed as missed, and the flow keeps one logic region and builds the layout on
a larger outline. Between the outline for 42%, which still overflows by 210,000
segments, and the one for 30%, which leaves 37,000, the flow's netlist gave on
the outline for 36% (trial ``bu36``, 32.6% placed) a usage of 72.2% and
133,078 overflowing segments after five passes, and the best placed timing of
all trials (-4.43 ns at global placement, before repair). A first global
placement on the outline for 34%, at 8 threads, inserted 31,321 buffers
(12,914 on ``bu36``), spread the loop's cells over the die (0.4 to 0.5 pF on
each net of the worst path) and ended at -79.7 ns, so it was stopped. The
flow now builds on the outline for 36%. Scan chains follow each clock gate's
flops, and global routing keeps its pattern route when the rip-up passes stop
with GRT-0229.
