r30: the present RTL, both revisions
====================================

``make -k -j3 signoff THREADS=10`` on a clean clone of ``0deaa0b`` (the RTL with
the scheduler's ``flush_again``), with ``build/`` linked to an empty folder,
started at 15:35 on the machine's clock. During the base's repair stage the
clone took ``e1bda13`` (the bench's flush phases), ``c344dbd`` (the trace
references and the interface) and ``448b02c`` (the ECO's placement of new cells
in columns, runs/r29). No stage of the base reads a file that they change. The
later commits ``c0b1a50`` (a third area script for the edit list) and
``17cb76c`` (no buffer beside an SRAM pin whose driver is already a ``buf_8``)
came after the ECO stage had started and are not in this run.

Base
----

.. list-table::
   :header-rows: 1

   * - stage
     - r30
     - r28 (without ``flush_again``)
   * - synthesis
     - 84,388 cells
     - 84,332 cells
   * - global placement
     - 1,220 s on 4 threads
     -
   * - global route
     - 37.37%, 0 overflows; -2.492 ns before the repair, -0.549 ns after
     - 37.88%, 0 overflows; -2.594 / -0.357 ns
   * - detailed route
     - 13 passes to 0 (102,738 after the first), then the antenna rounds;
       5,442 s on 10 threads
     - 13 passes, 8,405 s on 8 threads
   * - setup after routing / rounds 1, 2 / round 3 (ns, ss, extracted)
     - -0.473 / ... +0.141 / +0.151
     - -0.632 / -0.065 / +0.017
   * - hold after round 3, ss / ff (ns)
     - +0.169 / +0.080
     - +0.197 / +0.068
   * - repair rounds
     - 94 new and 48 resized in 28.2 min; 93 and 5 in 13.2 min; 174 and 10
       (92 SRAM drivers sized, 80 hold buffers, 2 nets split) in 16.2 min
     - 224/58, 97/6, 547/19

::

   round 3 sram pins before: 196 pins, worst 198.5 ps, 92 over 60 ps
   round 3 sram drivers                 92 sized, 0 buffered
   round 3 sram pins after: 196 pins, worst 59.9 ps, 0 over 60 ps

Sign-off of the base, ``signoff run signoff/dbf.toml --record``::

   SIGNOFF OPEN dbf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Only the die area goal is open (5,831,192 um2 against 4,580,000 um2). Setup
+0.144 ns at ss, hold +0.164 ns (ss), +0.089 ns (tt) and +0.051 ns (ff) in both
modes, DRC 0, LVS and antennas pass, IR drop 0.317% (5.71 mV), 125.1 mW at tt
on the workload (an estimate, on the SRAMs' typical-only views). Mutants 27 of
30 and 18 of 20, survivors 10, 27, 28 and control 92 and 98.

On the flow's extraction the switch path reads +0.16 ns into the bank
addresses (``chroma_bank[0]`` ``addr0[7]``) and +0.72 ns into ``next_row``;
the worst path of the block is in the edge sequencer's carry
(``block_entry[1]`` to ``entry[3].block_gate``, +0.151 ns).

Our own checks on the base: ``make scan-sim`` passes (2,177 shifts, 17,424
checks), ``make xprop`` passes (2,902 values, 0 unknown), ``make sram-slew``
passes at every corner and mode (worst 59.9 ps at ss in mode func, 74.2 ps
in mode shift), and ``make clock-slew`` fails at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - func: pins over 150 ps, worst
     - shift: pins over 150 ps, worst
   * - ss
     - 1,697, 311.7 ps
     - 2,831, 975.5 ps
   * - tt
     - 106, 207.6 ps
     - 1,731, 598.8 ps
   * - ff
     - 29, 162.3 ps
     - 1,188, 415.6 ps

The worst pins in mode func are the tree of the luma filter's first stage; in
mode shift they are the clk port's leaf buffers and clock gate delay cells, with
their antenna diodes. The miss is listed as ``clock_slew``.

Live-view revision
------------------

The edit list from the two synthesized netlists (``scripts/eco_cones.py``)
held 260 gates and 25 registers, against 218 and 25 on r28's netlists::

   substitution trials: 300 287 1306 gates at cone limits None 48 24
   nets substituted: 3; cells to create: 260 gates, 25 registers; nets reused: 82; ...
   eco_resynth: 260 gates in, 236 out (script 0), proven equivalent

The scheduler's ``flush_again`` and ``served_parity`` registers take ``choice``
and ``grant_now``, which the live-view change alters, so their cones are among
the changed ones. The ECO script's report::

   cells added                           491
   cells of the edit list                260
   cells resized                         111
   cells moved                            81
   moved of base instances             0.055 %
   new cells in the ECO room             329
   ECO room full after legalization    49.9%
   routing round                    743 nets routed, 0 violations left in the database, 50.7 minutes

Setup on the placement estimate read -0.493 ns at ss before the repair of the
changed nets, which inserted 66 buffers. The route converged in 12 passes
(5,504, 1,586, 1,452, 487, 68, ... 0), and two antenna rounds put in 143 diodes
for 50 nets and 22 for 8. The 491 added cells are 260 of the edit list, 66
buffers and 165 diodes. The base's last repair round, started on the routed
database, then buffered all 92 SRAM address and mask nets (their drivers were
already ``buf_8``) and split 19 nets; its routes took two rounds more for 7 and
then 0 markers in the database.

The final database, on the flow's extraction::

   eco_routed setup wns (slow)              -5.470 ns
   final setup wns (slow)                   -0.980 ns    (TNS -15.511 ns)
   final hold worst (slow / fast)           +0.167 / +0.081 ns
   round 3 sram drivers                 0 sized, 92 buffered
   round 3 nets split                   19

The worst path runs from ``regs.srange_word[113]`` through the configuration
error check at the grant (a chain of ``nand2`` gates), a ``clkbuf_1`` wire
buffer of the base (``load_slew31554``, 0.966 ns into 0.102 pF, the wire to the
ECO room) and nine gates of the edit list to ``sched.last_stream[0]``. Setup at
ss is missed by 0.980 ns. Making that base buffer stronger, or placing the
error check's new gates beside it, was not tried.

The budget of 250 added cells is missed. Three causes are clear from the
counts: the edit list (a third area script maps the same list into 215 gates,
proven equal, ``c0b1a50``), the SRAM pin buffers (``17cb76c`` leaves a pin
whose driver is already a ``buf_8`` alone unless it is over 80 ps) and the
antenna diodes with the repair buffers, which no change has addressed yet.
Neither fix is in this run.

Not done in this run: the revision's sign-off, ``make scan-sim``, ``make
clock-slew`` and ``make sram-slew`` on it, and its hand-off views. The run
was stopped during the revision's sign-off, so that CI could be timed on an
idle machine. The base's hand-off views were built
(``make handoff``: GDS, netlist, LEF, pin order, SDC of both modes, SPEF and
Liberty at ss, tt and ff).
