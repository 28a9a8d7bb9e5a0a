Clock floor, scan order and hold buffers
========================================

Layout r5 signed off with thin margins: the earliest port register saw its
clock 302.7 ps after the pin at SS, 2.7 ps above the 300 ps floor, hold at FF
had 2.6 ps, and 16,810 of its 123,111 cells were hold buffers. Runs r6a to
r6e are the block from the RTL of 652b78e (frozen) with the clock tree and
scan changes below; placement is r5's, so each run restarts at the clock
tree. Slacks after routing are the layout tool's, on its own extraction.

Hold buffers by cause
---------------------

``scripts/count_hold_buffers.tcl`` follows each hold buffer of the routed
database through other buffers to the first pin that is not a buffer's, and
counts it for that pin's class. It runs in ``make checks``.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - r5 buffers
     - r5 area (um2)
     - r6e buffers
     - r6e area (um2)
   * - scan inputs (shift mode only)
     - 9,930
     - 770.8
     - 830
     - 65.9
   * - memory inputs
     - 3,338
     - 300.3
     - 3,827
     - 354.9
   * - port registers (chain, credit, reset)
     - 3,167
     - 248.5
     - 4,442
     - 359.2
   * - other registers
     - 312
     - 23.9
     - 607
     - 48.7
   * - other logic and output ports
     - 63
     - 4.8
     - 49
     - 4.3
   * - all
     - 16,810
     - 1,348.3
     - 9,755
     - 833.0

The leading cause was the scan order. The chains were stitched by location
after placement, up and down 5 um columns, while the tree builder groups
flops into leaves by its own clusters, so 21,823 of the 34,800 links crossed
from one leaf to another. A link whose capture flop is clocked later than its
launch flop needs hold delay in shift once the skew between them exceeds
what the flop's clock-to-output leaves after the 8 ps uncertainty. Every
scan input path exists in the shift mode only, since the functional mode
holds ``scan_en`` at 0.

The repair times one constraint set for both modes at SS and FF together
and does not say which corner asked for a buffer. Hold binds at FF: on r6e
the sign-off run's worst hold slack is +9.4 ps at FF and +32.3 ps at SS, in
both modes.

Fixes
-----

- ``flow/scan_restitch.tcl``, once the tree is built and before repair: each
  chain keeps its flops and its end flops but visits them leaf by leaf, the
  leaves in the order that the old chain first reached them. Leaf crossings
  fell to 1,946, and the scan inputs' hold buffers from 9,930 to 830.
- Port register floor, in ``flow/clock_finish.tcl``: after the tree, every
  port register (found as the clock tree check finds them, through logic from
  the chain, credit, reset and scan ports) that reads less than 328 ps on the
  estimated wires gets an LVT buffer of its own with the others of its leaf.
  The estimate reads the clock pins about 20 ps later than extraction after
  routing does (r6a: 320.6 ps before the floor, 300.8 ps routed). 928 port
  registers on 67 leaves were moved, by about 18 ps.
- Hold repair keeps 15 ps instead of 10, since r5 kept 10 ps in repair and
  2.6 ps at sign-off.

Cell area fell from 21,317 to 20,694 um2, wire length from 1.37 to
1.29 m, and the power of the workload at TT from 166.7 to 166.5 mW (the
command's placement, routing and power checks on r5 and r6e).

The floor costs hold buffers at the west inputs, whose registers now see the
clock later against the same minimum input delay: the port registers' class
grew by 1,275 buffers, and the larger margin added 369 (r6a) to 489 (r6e)
at the memory inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - earliest port register (ps)
     - hold buffers
     - setup / hold after routing (ps)
     - router violations
   * - r5
     - signed off
     - 302.7
     - 16,810
     - +25.3 / +6.6
     - 0
   * - r6a
     - scan order by leaf, hold margin 15 ps
     - 300.8
     - 8,333
     - +33.6 / +9.7
     - 0
   * - r6b
     - r6a, floor at 347 ps on the estimate (every port register moved)
     - 323.4
     - 9,675
     - +24.1 / +13.7
     - 0
   * - r6c
     - r6a, floor at 328 ps on the estimate
     - 297.6 (a scan chain's new last flop, not in the floor's list)
     - 10,374
     - +35.1 / +8.8
     - 0
   * - r6d
     - r6c, each chain keeps its last flop
     - 304.2 (a register behind a gate, not in the floor's list)
     - 9,700
     - +10.7 / +11.4
     - 0
   * - r6e
     - r6d, the floor finds port registers as the clock tree check does
     - 311.8
     - 9,755
     - +36.8 / +9.1
     - 0

On r6e the project's clock tree check reads 311.8 to 341.6 ps at the port
registers, 326.6 to 338.7 ps at the memories and 287.3 to 335.2 ps at the
other registers in both modes, 47.9 ps of spread in all. Scan shift
simulation (eight chains of 4,349 and 4,348 flops), the four-state reset
simulation and both equivalence proofs pass on r6e.

The command's checks of size, placement, electrical, parasitics, corners,
slack, routing and power passed on r6e (``--only``, not a whole run):
setup +38.6 ps at SS and hold +9.4 ps at FF in the functional mode (r5:
+38.2 and +2.6 ps), shift hold +9.4 ps at FF. The whole sign-off of the
released layout is recorded with the release run.

Cells that the flow must not use
--------------------------------

The placed netlist holds cells that the dont-use list names: the scan flops
(SDFH, barred by the platform's ``SDF*``), the clock gates (``ICG*``) and
the fill cells (``*xp*``). On r5 every such scan flop is the swap's twin of a
synthesized flop of the same drive and threshold voltage (SDFHx1 to x3), in
exactly the synthesized numbers, and the 48 ICGx1 are the clock gate
wrapper's. The counts of these cells are equal in the DEF of every stage
from the floorplan to routing, so no stage that sizes or inserts cells chose
a listed cell; the flow passes the list to synthesis and to every stage of
the layout. The floorplan and scan check now fails on any listed cell other
than these, compared with the synthesized netlist, at the floorplan, after
placement and on the final layout; a list that names BUFx2 makes it fail on
r5 (14,116 placed against 28 synthesized).
