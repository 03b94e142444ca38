r32: the base rebuilt, and the ECO's placement of the gates that lead into the base
====================================================================================

The build folder of runs r30 and r31 was gone, so the base was built again from
committed files: ``make -j2 repair eco-synth THREADS=10`` on a clean clone of
``2ffa9a9``, with ``build/`` linked to an empty folder. No stage of the base
reads a file that changed after r30 (``0deaa0b``) except the SRAM pin rule of
``17cb76c``, which r31's repair stage already ran.

Base
----

Every figure that this run reached equals r30's:

.. list-table::
   :header-rows: 1

   * - stage
     - r32
     - r30
   * - synthesis
     - 84,388 cells
     - 84,388 cells
   * - detailed route
     - 13 passes to 0 (102,738 after the first)
     - the same
   * - setup after routing (ns, ss, extracted)
     - -0.473 (TNS -8.345)
     - -0.473
   * - round 1
     - 94 new, 48 resized
     - 94 new, 48 resized
   * - round 2
     - 93 new, 5 resized; +0.141 ns after it
     - 93 new, 5 resized; +0.141 ns
   * - round 3, SRAM drivers
     - 92 sized, 0 buffered, worst pin 59.9 ps at ss
     - the same

   * - final database (flow's extraction)
     - setup +0.151 ns at ss, hold +0.169 (ss) and +0.080 (fast)
     - the same

On this machine, with trials running beside it, round 1 took 52.5 minutes
(28.2 in r30) and round 2 25.3 (13.2); the repair stage took 7,592 s. The
layout picture of r32's final database (``make picture``) is byte for byte
runs/r30-base.png, so no new picture is kept. The base's sign-off was not run
on r32's database, so its sign-off figures stay
those of runs r30 and r31.

Logic depth of the revision
---------------------------

OpenSTA at ss on the two synthesized netlists, with no wires and ideal clocks
(``func.sdc``), reads the worst path into ``next_row`` at +4.775 ns in the
base and +4.617 ns in the revision. The revision's logic costs 0.16 ns on that
path, so the 2.6 ns that run r31 lost against the base (+0.72 ns into
``next_row`` in the base, -1.857 ns in the revision) lie in the ECO's placement
and wires, not in the patched RTL.

The critical cone left where wanted (``3bc58b0``)
-------------------------------------------------

In run r31 the grant path ran from the base's candidate logic through six of
the edit list's gates into the ``choice`` net's buffers, and all of the edit
list was dealt over the 160 um square, so consecutive gates of that path lay
up to the square's side apart. The ECO script now finds the new gates whose
outputs reach a gate of the base without passing a register, and the new gates
in their fan-in back to a register, and leaves those where they are wanted; the
rest are dealt as before.

Trials on r32's routed base (``routed.odb`` and its extraction standing in for
the final database, the edit list made against its netlist: 215 gates and 25
registers, as in r31), ``ECO_ROUTE=global`` at two threads:

.. list-table::
   :header-rows: 1

   * - trial
     - gates left where wanted
     - cells added by the script
     - setup at placement (ns, ss)
     - changed nets' global route
     - overflow
   * - all dealt (``ECO_CRITICAL=0``, r31's placement)
     - 0
     - 239
     - -0.617
     - 116,713 um
     - 26
   * - critical cone where wanted
     - 31
     - 242
     - -0.493
     - 114,229 um
     - 39

Both read -0.75 ns before the placement repair. At -0.493 ns the worst path
at placement may be the scan enable's path into a clock gate, which the flow's
constraints leave free (runs/r31); the grant path's own figure at placement
was not read.

The same placement routed in detail (trial ``critfull``, four threads): 526
changed nets, 284 of them with wires. The router's count ran 3,608, 1,631,
5,155, 3,176, 2,890, 2,142, 1,803, 1,524, 1,504, and stayed at 1,491 from its
fifteenth pass on, and the check of the database after the route found 0
violations (as r31's 1,304). The antenna rounds had not finished when the work
was landed.

Not done
--------

- The revision's ECO on r32's final database, its last repair round and its
  sign-off: the base's final database was written 37 minutes before the work
  was landed, too late for them. The revision's last finished layout is run r31's (``dbadc2d``).
- The routed timing of the critical cone's placement.

Also run on ``2ffa9a9``: ``make trace-match`` (both references, 27,715 cycles,
17 ports, traces match) and ``make eco-bench`` (16 of 16 bench items pass,
``bench_block_cycles`` 16, ``bench_switch_idle_cycles`` 1).
