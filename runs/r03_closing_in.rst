Closing in on the clock at placement
====================================

After run p1 the long paths were cut in the RTL, and each placement was read
by unit. The table gives the worst slack of the groups that set the worst
path, in ps, before any repair.

.. list-table::
   :header-rows: 1

   * - group
     - p2
     - p3
     - p4
   * - lane byte or nibble products
     - -266
     - -170
     - -64
   * - lane product sums and accumulate
     - -220
     - -156
     - -96
   * - merge modular add
     - -226
     - -133
     - -87
   * - configuration
     - -167
     - -122
     - -61
   * - divider
     - -64
     - -103
     - -41

Between p2 and p3 the lane was pipelined further (nibble products and a
carry-save stage, an accumulate split in two, registered compare and drain)
and the divider's memory requests and window compares were registered. The
nibble products still came out of synthesis as chains of full adders: the
synthesis estimate had called them met, 150 to 200 ps faster than the placed
timer. From p4 on, synthesis builds against 150 ps of extra setup
uncertainty, and the phase flags of the configuration, its report counts and
the merge's word of q come from registers. A trial with 250 ps of margin
gave -127 ps, and one with the full-adder cell on the dont-use list -143 ps,
both inside the spread between placements of similar netlists, so neither
was kept and the margin stays at 150 ps.

The flow's optional timing repair at placement gained little or lost: on p3
it left -159 ps of -170, and on the first placement with the synthesis
margin it turned -78 ps into -128, after removing 5,000 to 8,000 buffers and
legalizing again. It is not used. Timing repair runs after the clock tree, which
the flow does not reach yet.

::

   tns max -10480.35
   wns max -95.48
   worst slack min -38.10

Not met: the plan's bar for this stage is -35 ps. The paths left are the
lane's multiply and accumulate stages and the merge's 32-bit add, each 35 to
95 ps long before repair.
