Memories at their stated power
==============================

The specification counts each 256x64 memory at 3 mW and each 64x256 at 2 mW.
The sign-off command adds ``[power.macro_mw]`` to each memory's own power,
and the kit's memory views carry a clock-edge energy and a leakage of their
own, which the workload at TT read as 4.028 mW for every memory. Release 1.0
therefore counted each memory at 7.0 or 6.0 mW, 108.5 mW for the sixteen
where the specification assumes 44 mW. The plan and the integration notes
said that the drop check used 3 and 2 mW, which no run did.

The command now reads copies of the kit's views without their
``internal_power`` groups and cell leakage (``make memory-views``, written
into the build folder at build time). Every timing group stays, and the
script fails on a view that has no power groups to take out. ``make
power-groups`` splits a run's power by cell class and fails when a memory
still draws power of its own, as every memory did in release 1.0's run.

Before any design change, the block's ``power`` and ``ir`` checks and the
pair's ``power`` and ``ir`` checks ran again on release 1.0's layout (r7
and q9, the release run's build of commit 065451b), with only the memory
views changed (runs m1 and m2). The pair took the block's power from run m1
through ``[power.macro_mw]``, since the block's own run was partial.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 as reported
     - memories at 3 and 2 mW
   * - block power, workload at TT
     - 166.51 mW
     - 102.07 mW
   * - of it, the sixteen memories
     - 108.47 mW
     - 44.02 mW
   * - block drop, VDD / VSS
     - 0.516% / 0.516%
     - 0.473% / 0.494%
   * - pair power
     - 333.05 mW
     - 204.17 mW
   * - pair drop, VDD / VSS (limit 1%)
     - 1.186% / 1.677%
     - 0.727% / 1.028%

The block's worst point moved from a quotient memory to a clock buffer in
the middle of the die, since the memories no longer draw most of the
current. The pair's VSS still misses its 1% by 0.03 points at the west
block's middle row, where the check draws each block's whole current from
its M7 straps. By proportion the pair meets 1% with each block at 99 mW or
less.

The power check takes 19 minutes of the block's run, most of it the
workload on the final netlist, and the block's drop check 28 minutes.

Not run
-------

- The rest of either level's sign-off on these views; timing reads the same
  timing groups.
