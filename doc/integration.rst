Integration notes
=================

These notes are for the team that places ``glasgow_qe`` in the accelerator.
The ports and the packet protocol are specified in the interface
specification; the design plan gives the inside.

Placement in the row
--------------------

A row is eight instances placed side by side with no routing between them.
Every west pin has an east twin with the same index, layer and track, so the
east pins of instance k touch the west pins of instance k+1. The pins sit on
M4 and M6 in a band of about 80 um centred on the die's height, and the
outline is 1.25 times as tall as wide. ``clk``, ``rst`` and ``scan_en`` are on
the south edge within 5 um of the southwest corner, where the row's clock
tap and reset pipeline land. M8 and M9 are left free for the chip grid; the
block's supply pins are its M7 straps.

The row's west end needs a row source and its east end a terminator:

- the row source sends ``LINK_INIT`` on both chains after a row reset and
  then keeps the credit protocol of an instance;
- the terminator announces 8 credits after ``LINK_INIT`` and returns one
  credit for every packet it receives.

Clock and reset
---------------

``clk`` is the only clock. The block's tree is built for 300 to 380 ps of
insertion delay at its port registers, so a row tap that drives every
instance's ``clk`` pin with equal wires keeps the port registers of
neighbors aligned. Hold across an abutted boundary depends on that
alignment: the block's minimum input delay assumes the neighbor launches no
more than 30 ps before the mean clock arrival.

``rst`` is synchronous and is taken by one register at the pin. It must be at
least 4 cycles long. Neighbors must leave a row reset fewer than 16 cycles
apart, or a link stays closed. An instance reset alone keeps its neighbors
running; its upstream link reopens only at the next row reset if the reset
dropped all of the upstream's credits.

Scan
----

Eight chains enter at ``scan_in`` on the west edge and leave at ``scan_out``
on the east edge, so the chains of a row join by abutment. ``scan_en`` is 0
in functional mode. Shift runs at 10 ns. The memory macros are not on the
chains.

Views
-----

The hand-off is the GDS, the LEF abstract, Liberty models at SS, TT and FF
written from the routed and extracted macro, the final netlist, SPEF and the
SDC of each mode. The memories have a typical timing view only, so every
timing figure that involves them is an estimate with a 10% derate.
