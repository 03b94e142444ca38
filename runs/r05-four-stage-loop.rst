r05: the frozen RTL through the clock tree and routing
======================================================

The RTL of commit ``4df1a7a`` (edge loop in four stages, frozen), on the
outline for 48% derived from its own scan netlist, 8 threads.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - r04, two-stage loop
     - r05, four-stage loop
   * - cells after synthesis
     - 86,358
     - 84,560
   * - flops
     - 14,085
     - 15,067
   * - core (um)
     - 2,659.7 x 1,664.6
     - 2,671.2 x 1,670.1
   * - setup WNS at ss after global placement (ns)
     - -2.92 (start of repair)
     - -4.54
   * - setup WNS at ss after repair (ns)
     - -0.361
     - -0.053
   * - setup TNS at ss after repair (ns)
     - -29.9
     - -0.216
   * - buffers
     - 22,092
     - 15,283
   * - utilization
     - 47.9%
     - 44.9%

The four-stage loop takes the loop out of the worst paths. After placement the
worst path runs from the SAO step register to the output beat register::

    startpoint  filter.sao.step[1]
    endpoint    beat_data[30]
    arrival 11.675 ns, required 11.622 ns, slack -0.053 ns

Clock tree
----------

The first tree had the subtrees behind the 24 clock gates 1.4 ns apart in
mean arrival at ss (the edge loop's window gate at 6.10 ns, the chroma filter
gates at 7.5 ns), and the cfg_clk tree, with 287 registers, arrived 5.3 ns
before the clk tree. A first version of the balancing read the falling edge at
the clock pins, delayed the wrong root, and ended at -2.65 ns setup and
-2.28 ns hold; it was stopped. The tree stage now delays each early gate with
a chain of clkbuf_1 at its clock input (14 gates, 1 to 10 buffers each), and
the cfg_clk root with clock delay buffers::

    clocks: filter.edge_loop.window_gate.gate_cell 8 buffers, 5.319 to 6.558 ns, target 6.886
    clocks: cfg_clk arrives 5.302 ns before clk
    clocks: cfg_clk arrives 0.004 ns before clk

Insertion delay and skew of the registers and SRAM clock pins together
(``scripts/clock_report.tcl`` on the tree stage's database, placement
parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ss
     - clk
     - 14,780 registers, 9 SRAMs
     - 6.165
     - 7.022
     - 8.157
     - 1.992
   * - ss
     - cfg_clk
     - 287 registers
     - 6.950
     - 6.987
     - 7.054
     - 0.104
   * - ff
     - clk
     - 14,780 registers, 9 SRAMs
     - 2.442
     - 2.745
     - 3.183
     - 0.742
   * - ff
     - cfg_clk
     - 287 registers
     - 2.744
     - 2.766
     - 2.800
     - 0.056

The SRAMs arrive with the registers (mean 7.051 against 7.022 ns at ss). The
skew that remains is spread inside the large subtrees (the SAO buffer and the
carry entries) and in three gates that arrive late (chroma filter, result and
one carry block gate), which the balancing leaves alone. Repair after the tree
inserted 5,637 hold buffers, most of them on scan paths from Q to SCD, and
left setup at ss at -0.167 ns (TNS -0.397 ns), hold at ff at -0.010 ns and
utilization at 52.0%.

The global placement of this run was built before stitching removed the scan
outputs' tie cells; the tree stage removed them (17 cells) before the tree.

Global routing
--------------

Global routing does not fit. With the stock capacity held back on met1 to met5
(0.45, 0.35, 0.15, 0.10, 0.10) the router was still removing overflow after 21
extra passes, and its timing-driven passes stalled for over ten minutes each, so
the run was stopped. Without rip-up, and with 0.30, 0.25, 0.10, 0.10, 0.10, the
first pattern route gave::

    Total   1490233   1351584   90.70%   30 / 21 / 398313

and ten passes of rip-up, with the clock nets' wider rule taken off, left it
about where it started::

    met1     394203    536845   136.18%   11 /  1 / 206961
    met2     425901    384713    90.33%    2 / 10 /  42795
    met3     375170    345377    92.06%    9 /  1 /  68743
    met4     252940    162902    64.40%    2 /  6 /  36038
    met5      42019     33655    80.09%    3 /  1 /  11125
    Total   1490233   1463492    98.21%   27 / 19 / 365662
    Total wirelength: 13114202 um

The demand is the whole capacity of the layout, not a few hot spots. The
congestion report lists its first 20,000 congested GCells, and 16,681 of them
have no capacity at all on the congested layer: they lie over the SRAMs, which
block met1 to met4, so only met5 (28.9% of it taken by the grid) crosses them.
Overflow is spread over the whole die, channels and banks alike. The wire
wants to cross the bank array, and the channels between the banks cannot carry
it. The legalized placement already had 8.65 m of half-perimeter wire length.

Detailed routing, the GDS, the hand-off views and the whole sign-off run were
not started, because a detailed route of 365,000 overflowing segments would not
end within this run. The fix lies in the floorplan or the cell count, not in
router settings: at 84,560 cells (2.3 times the plan's estimate) the outline
for 48% puts 1.04 mm2 of cells into channels around 2.47 mm2 of SRAMs that
routing cannot cross. The next runs should try an arrangement with one
contiguous logic region and the banks around it, and the block owner should
hear that the 48% outline, which was sized for 36,000 cells, may not route at
this cell count.

Not run: detailed routing, fill, GDS, hand-off views (``make handoff``), the
clock report on a routed database, IR drop, DRC and LVS.
