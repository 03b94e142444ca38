r33: the base built again and signed off, and the revision with the critical cone where wanted
==============================================================================================

The build folder of run r32 was gone, so the base was built again from committed
files: ``make -k -j2 eco-signoff eco-handoff THREADS=10`` on a clean clone of
``e23898e``, with ``build/`` linked to an empty folder. The same command then
laid out the live-view revision on the new base's final database with the
ECO placement of ``3bc58b0`` (the gates that lead into the base's logic stay
where they are wanted), signed it off and wrote its hand-off views. Nothing
ran beside it but the base's sign-off, one trial and the scratch readings
named below.

Base
----

Every result equals r30's and r32's:

.. list-table::
   :header-rows: 1

   * - stage
     - r33
   * - synthesis
     - 84,388 cells
   * - setup after routing (ns, ss, extracted)
     - -0.473
   * - round 1
     - 94 new, 48 resized, 26.5 minutes
   * - round 2
     - 93 new, 5 resized, 12.8 minutes; +0.141 ns after it
   * - round 3
     - 174 new, 10 resized, 14.3 minutes; 92 SRAM drivers sized, 0 buffered,
       worst pin 59.9 ps at ss; 2 nets split
   * - final database (flow's extraction)
     - setup +0.151 ns at ss, hold +0.169 (ss) and +0.080 (fast)

Stage times on ten threads: global placement 1,422 s, global route 1,032 s,
detailed route with its antenna rounds 5,073 s (r30: 5,442 s), the repair
stage 3,919 s; the revision's edit list 192 s and its ECO stage (the ECO
script, extraction and the last round) 3,830 s. The layout
picture of the final database (``make picture``) is byte for byte
runs/r30-base.png. The final netlist's SHA-256 is
``e69810325a42ff72a4dc0a0c0a13960767de7ec7199bd8db04e279f277ed60ba``.

``signoff run signoff/dbf.toml --record`` on r33's base::

   SIGNOFF OPEN dbf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The figures that it wrote to runs/signoff.csv are the ones already there from
runs r30 and r31 (setup +0.14386 ns, hold +0.050638 ns, 6,583,900 um of wire,
125.07 mW, 63,929 timed endpoints), so the file did not change. The base's own
checks (``make scan-sim``, ``make xprop``, ``make clock-slew`` and the rest of
``make signoff-base``) were not run again on r33's database.

The revision
------------

The edit list, as in r31 and r32::

   eco_cones: nets substituted: 3; cells to create: 260 gates, 25 registers; nets reused: 82; ...
   eco_resynth: 260 gates in, 215 out (script 2), proven equivalent

The ECO script::

   eco: 31 new gates reach the base's logic or lead to it, and stay where they are wanted
   eco: the 209 new cells are laid evenly over the room in 15 columns ...
   eco: 12 gates freed, 1 of them recycled
   eco: before repair, setup wns -0.751 ns at ss, hold 0.031 ns at ff
   eco: repair_design added 3 cells, repair_timing 0
   eco: 0 delay cells made buffers, setup wns -0.493 ns at ss, hold 0.062 ns at ff
   eco: 526 changed nets to route, 284 of them had wires

   cells added                           290
   cells of the edit list                239
   cells resized                          42
   cells moved                            33
   moved of base instances             0.022 %
   routing round                    526 nets routed, 0 violations left in the database, 26.3 minutes

The changed nets' global route read 30 overflows and 115,809 um. The router's
count went 3,755, 1,576, 1,378, 522, 173, 105, 33, 0, and two antenna rounds
(1,619 ... 0, then 19, 0) left none in the database. The 290 added cells by
the script's count are 239 of the edit list, 3 buffers of the repair at
placement and 48 antenna diodes.

On the routed database's extraction setup read -5.603 ns at ss (TNS
-995.7 ns), against r31's -4.457 ns. The worst path there starts at a new
register of the register file, ``regs.stream_priority[2]`` (``sdfrtp_1``),
which the script puts beside its scan neighbour on the ``cfg_clk`` leaf in
the register file: its output net reads 0.188 pF and 2.41 ns of slew for four
pins 172 um apart in half-perimeter, and the path runs on through eight gates
of the edit list into the base's grant buffers and ``next_row[1]``. Its
neighbours ``eco_net_98`` (0.098 pF, 118 um of half-perimeter) and
``_017791_`` (0.149 pF, 104 um) are nets of the critical cone: the cone's
gates sit where wanted, yet their routes run several times their pins'
spread, as the changed nets did in r31.

The base's last repair round then repaired 35 slew and 8 capacitance misses
(28 resized, 3 buffers), split 4 nets, sized 227 cells for setup with 48 pin
swaps (-4.874 ns to -2.255 ns on its own estimate) and routed the touched nets
again (26.3 minutes, 0 violations in the database). No SRAM pin changed (worst
74.2 ps at ss). The final database, on the flow's extraction::

   final setup wns (slow)                   -1.327 ns    (TNS -36.433 ns)
   final hold worst (slow / fast)           +0.169 / +0.081 ns

The worst path there is r31's: from ``sched.open[1]`` (``sdfrtp_2``) through
the base's ``_078693_`` (``clkinv_1``, 0.6 ns) and ``_078698_`` (``a31oi_4``
into 0.092 pF, 1.1 ns), six gates of the edit list (``eco_cell_2``,
``eco_cell_100`` to ``eco_cell_105``), the base's grant buffers and the
next-row logic into ``next_row``. The round sized neither of the two base
gates at its head.

Sign-off of the revision
------------------------

``signoff run signoff/dbf_eco.toml -D base=build/dbf -D build=build/eco/dbf --record``::

   SIGNOFF OPEN dbf_eco (not signed off): 28 passed; open: slack, goals; not applicable: rebuilt, levels, faults, record

- ``slack``: setup at ss in mode func -1.3272 ns, ``sched.open[1]`` to
  ``next_row[15]``, 35 of 30,641 endpoints, -36.44 ns in all
  (``dbf_eco:slack``). Hold +0.164 ns (ss), +0.089 ns (tt), +0.048 ns (ff) in
  both modes; every other slack item passes.
- ``goals``: ``cells_added`` 249 (at most 250) and ``cells_moved`` 118 (at most
  360) pass; the die area is open as in the base.
- ``frozen`` passes (clock tree, pins, pin order, outline; 25 added flops on the
  tree, as listed). Sign-off counts 188 cells resized, 11 removed and 1,909
  nets routed again.
- DRC (236 rules), LVS, antennas, routing, electrical limits (worst SRAM
  address pin 74.2 ps at ss), IR drop (0.317%, 5.71 mV), power (125.0 mW at
  tt, an estimate on the SRAMs' typical-only views), clocks (pin slew 116.7 ps
  at tt, port register skew 0.263 ns at ss), bench 16 of 16 items, coverage
  100% and 100%, mutants 27 of 30 and 19 of 20 (survivors 10, 28, 29 and
  control 99, as in r31) pass.

Our own checks on the revision: ``make scan-sim`` passes (2,192 shifts,
15,107 flops, 17,544 checks). ``make sram-slew`` passes at every corner and mode
(worst 59.9 ps at ss in mode func and 74.2 ps in mode shift, the base's
figures). ``make clock-slew`` fails with the base's worst pins: 1,697 and
2,907 of 22,976 pins over 150 ps at ss in modes func and shift, 106 and 1,731
at tt, 29 and 1,191 at ff. ``make trace-match`` on ``e23898e`` (the RTL of
``2ffa9a9``) matches both references over 27,715 cycles and 17 ports.
``make eco-handoff`` wrote the revision's views (LEF, Liberty and SPEF at ss,
tt and ff, the SDC of both modes), and its pin order equals the base's.

Scratch reading: one more last round
------------------------------------

In a copy of the revision's folder, ``flow/extract.tcl`` on the first round's
database before fill (``repaired3``) and the last round again from it
(``ROUND=3 START=repaired3``, ten threads), with no change to any committed
file. The extraction ran, and the round repaired 3 nets'
slew, then stopped in the first iteration of its setup repair (-1.327 ns,
46 endpoints) with ``RSZ-0074``: the resizer found the global route of
``net21115`` (``place21115/X``, six pins) reaching one pin. The round's
global route is of the whole design with the first round's detailed wires in
place, so no figure came of it.

What follows
------------

- Leaving the critical cone where wanted takes the last round from r31's
  -1.854 ns to -1.327 ns on the flow's extraction and the total from -219 ns
  to -36 ns, but does not close setup: the changed nets still route several
  times longer than their pins' spread, before the last round as after it.
- The two base gates at the head of the worst path (``clkinv_1`` and
  ``a31oi_4`` into 0.03 and 0.09 pF) are left as they are by the last round's
  sizing.
- The register file's four new priority registers sit on a ``cfg_clk`` leaf
  170 to 207 um from their loads, and their outputs were the worst nets before
  the last round.
