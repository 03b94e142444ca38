r04: the two-stage loop on the outline for 48%
==============================================

The RTL of r03 (two-stage loop), placed with the flow of r03 on a larger
outline. The floorplan now grows the scan netlist's cell area by 1.26 instead
of 1.10 before it derives the outline, because r03 ended at 55.1% after repair
and 1.10 x 55.1 / 48 = 1.26. Synthesis gave the same netlist (86,358 cells,
718,947 um2 after scan replacement). ``make place``, 8 threads.

.. image:: r04-larger-outline.png

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - core (um)
     - 2,585.0 x 1,617.4
     - 2,659.7 x 1,664.6
   * - luma channel height (um)
     - 163.5
     - 183.8
   * - setup WNS at ss after global placement (ns)
     - -24.3
     - -2.92 (start of repair)
   * - setup WNS at ss after repair (ns)
     - -3.55
     - -0.361
   * - setup TNS at ss after repair (ns)
     - -761
     - -29.9
   * - worst hold, ss and ff (ns)
     - 0.284, 0.047
     - 0.326, 0.063
   * - buffers
     - 21,325
     - 22,092
   * - utilization
     - 55.1%
     - 47.9%

The loop itself did not change, so the gain comes from room: 14% more area
outside the macros and a luma channel 20 um taller. We did not isolate the
cause further. The loop's registers are spread about as widely as in r03
(their bounding box still spans the die's width in both runs), so the gain is
in the density along the paths, not in a tighter loop. A region for the loop
was tried first and dropped before placement: the loop's registers with their
fan-in are about 35,000 cells and 236,000 um2 after the first repair, which at
the region's density needs 360,000 um2, more than the channel's centre can
give.

The worst path is still in the loop's second stage::

    startpoint  filter.edge_loop.pick[10]
    endpoint    filter.edge_loop.luma_filter.line_second[1].delta[4]
    arrival 12.001 ns, required 11.640 ns, slack -0.361 ns

The clock tree was started on this database and stopped, because the four-stage
loop (r05) placed better. Its first attempt showed that the cfg_clk tree
arrived 2.43 ns after the clk tree on average at ss, which the tree stage now
balances (r05).
