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

The pair
--------

``qe_pair`` is the integration level of two instances, ``u_west`` and
``u_east``, placed side by side with no gap, so that the east pins of the
west instance touch the west pins of the east one. Its ports are those of the
block: the west instance's west pins, the east instance's east pins, ``clk``,
``rst`` and ``scan_en``. The scan chains run through both, west
``scan_out`` into east ``scan_in``. The pair is signed off with the block's
LEF, GDS and Liberty views, and its bench drives both instances at once
from a row source and a terminator.

A tap strip of 10.8 um runs under both blocks. It holds one buffer each for
``clk``, ``rst`` and ``scan_en`` (``BUFx12_ASAP7_75t_L``, behind the
``qe_tap_buffer`` wrapper). Since every block has its south pins near its
southwest corner, the buffer stands halfway between a pin and its twin,
about 101 um from each, which is the only place from which both wires can
be equal; the pair's own ``clk``, ``rst`` and ``scan_en`` pins are on the
south edge below their buffers. The buffer adds its delay to both
instances alike and no cycle, so the reset timing of the interface
specification holds at the pair's pins.

The outer pins of the pair are copies of the blocks' pins, with the same
layer, track and shape, so a third block abuts the pair as it would a block.
The layout script moves the M6 and M7 tracks by the strip's height so that
the blocks' pins stay on the pair's tracks.

Power grid
~~~~~~~~~~

M8 and M9 model the chip grid. M8 runs east to west with straps of 1.6 um,
VSS at y = 20 um and every 40 um above it, VDD 20 um above each; it starts
above the strip and crosses every M7 supply pin of the blocks. M9 runs south
to north with straps of 1.6 um, VSS at x = 12.5 um and every 50 um, VDD
25 um east of each; it also joins the strip's M2 rails. In the strip, M5
straps of 0.12 um on a 5.4 um pitch tie the rails of each supply together,
so that a tap buffer draws over all the strip's rails rather than its own
row's. The bumps sit on a 100 um pitch on M9:

- VDD at x = 37.5, 137.5, 237.5 and 337.5 um, y = 60 and 160 um;
- VSS at x = 62.5, 162.5, 262.5 and 362.5 um, y = 110 and 210 um.

These positions are the feed points of the pair's IR drop check. The grid
was built and routed against a trial abstract of the block written from its
database after the clock tree, not yet against the released views.

Layout and GDS
~~~~~~~~~~~~~~

The pair's layout reads the block's released views: its LEF abstract for
the layout, its GDS for the pair's GDS, and its Liberty views for sign-off.
The make targets of the pair ask the block's views target for them first,
so a clean checkout builds the block before the pair, and stops with a
message naming the missing views when they cannot be made. A folder of trial
views can stand in for both the layout and the sign-off description.

The block must be a whole number of M5 pitches (0.048 um) wide. Abutment
moves the east block's ``clk``, ``rst`` and ``scan_en`` pins, which lie on
M5, by the block's width, and only then do they stay on the pair's M5
tracks, where the router can reach them; the layout stops with the width
and the pitch otherwise. The same holds for every block of a row.

The pair's GDS is streamed from its routed DEF with the platform's KLayout
layer map. Every placed cell is replaced by its layout: the kit's cells from
the kit's GDS, and ``glasgow_qe`` from the block's GDS. Cells inside the
block's GDS that are the kit's are taken from the kit once, so the pair's
GDS holds one copy of each. Vias keep the shapes that the DEF gives them,
and the stream stops if the block's GDS uses a via's name for other shapes.

Sign-off sees the outer pins and the seam as nets without wires, since the
pins cover or touch the blocks' pins and the blocks' obstructions cover
their whole outline. The parasitics check therefore finds no parasitics on
those 1,668 nets, and the port buffer check finds the outer ports joined to
the blocks' pins with no buffer of the pair's between; each block buffers
its own ports inside.
