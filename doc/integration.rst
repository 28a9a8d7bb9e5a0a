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
outline is 202.176 x 252.72 um. Its width is a whole number of 1.728 um, the
least common multiple of the site and of the M1, M3, M5 and M7 pitches, so
every copy keeps the vertical tracks and sites of its neighbors. ``clk``, ``rst`` and ``scan_en`` are on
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
more than 30 ps before the mean clock arrival. On the routed block of run r4
the project's clock tree check reads 316 to 326 ps at the port registers
and 312 to 350 ps at every other register at SS, on extracted parasitics.

The port budgets of the block count from its own mean clock arrival. A
chip's constraints for the row must count from the same point, that is the
tap's arrival at ``clk`` plus the block's mean insertion delay. The Liberty
models include that insertion in every arc, and the views hand off the mean
in ``glasgow_qe_arrival.tcl`` at each corner: the mean early and mean late
arrival at the registers, as the timer takes them in hold and setup checks,
and their midpoint. They are measured with the transition that the pair's
clock tap gives the pin: 98 ps at SS, 91 ps at TT and 84 ps at FF, which add
about 23 ps at SS to the figure at an ideal edge. The pair's constraints
shift their budgets by the late mean in setup checks and by the early mean
in hold checks. At SS these lie about 7.6% either side of the midpoint, not
the 5% of the derates, because early and late clock paths also differ in
transition and pin load; scaling the midpoint by the derates put the
reference 8 ps early at SS. With the early and late means, the pair's outer
ports agree with flat timing of both netlists within 1.5 ps, and the scan
inputs within 3.8 ps (run q5a).

``rst`` is synchronous and is taken by one register at the pin. It must be at
least 4 cycles long. Its 345 ps budget counts at the row's tap, so the tap
buffer and its wire come out of it: 77 ps at SS in the pair's layout. The
block's layout constraints keep 80 ps more on the reset path for them. Neighbors must leave a row reset fewer than 16 cycles
apart, or a link stays closed. An instance reset alone keeps its neighbors
running; its upstream link reopens only at the next row reset if the reset
dropped all of the upstream's credits.

Scan
----

Eight chains enter at ``scan_in`` on the west edge and leave at ``scan_out``
on the east edge, so the chains of a row join by abutment. ``scan_en`` is 0
in functional mode. Shift runs at 10 ns. The memory macros are not on the
chains.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/glasgow_qe/views/`` from the
routed database of the layout flow:

- ``glasgow_qe.gds``: a copy of the final GDS that the flow writes. The kit
  has no layout for the memories, so ``fakeram_256x64`` and
  ``fakeram7_64x256`` stand in it as empty cells, to be replaced by the
  memories' own layouts.
- ``glasgow_qe.lef``: the abstract. The chain and scan pins are on M4 and M6
  as placed, ``clk``, ``rst`` and ``scan_en`` on M5 at the south edge, and
  the supplies are the M7 straps. M1 to M7 are blocked over the whole
  outline, so the chip routes over the block on M8 and M9 only.
- ``glasgow_qe_ss.lib``, ``glasgow_qe_tt.lib`` and ``glasgow_qe_ff.lib``:
  timing models of the functional mode at the kit's slow, typical and fast
  corners.
- ``glasgow_qe.v``: the final netlist, without taps, fillers and decaps.
- ``glasgow_qe.spef``: the parasitics extracted with the kit's extraction
  rules. The kit has one set of rules, so this one file serves every corner.
- ``glasgow_qe_arrival.tcl``: the mean early and mean late clock arrival at
  the block's registers after ``clk``, and their midpoint, at SS, TT and FF,
  for a level that times the block by its models.
- ``glasgow_qe_func.sdc`` and ``glasgow_qe_shift.sdc``: the block's sign-off
  constraints of each mode, written out by the layout tool after reading the
  SPEF. They need no other file: the reference register of the port delays,
  which the constraints choose at the mean clock arrival, is written
  by name.

Each model is written in a layout session of its own, which loads the final
database, the SPEF and only that corner's libraries: the kit's NLDM
libraries of the LVT, RVT and SLVT cells at SS, TT or FF, and the memories'
views. With a second corner loaded, a timer can give the fast model the slow
clock-to-output, which hides hold misses at the top. The models are timed
with the clock propagated through the block's tree, so every arc includes
the insertion delay. They read a constraints file of their own, with the
clock, uncertainty, derates, case analysis and port delays of the functional
mode but no port drivers or loads, since a model can count the clock port's
driving cell into every arc. Each clock-to-output arc has an early and a
late table; the early one is the group marked with an ``sdf_cond``. The
setup and hold arcs include the derates of the constraints. The
clock-to-output arcs do not: in the trial views from the clock tree
database they came out the same with the derates taken out. The clock
uncertainty is in the minimum period only, and is left to the chip's
constraints elsewhere. The area in the models is that of the cells; the
outline is the LEF's size.

The target ends in a check of the views against each other. It fails unless,
for every output, the fast clock-to-output lies below the typical and that
below the slow, the fast one at most 90% of the slow; the minimum period is
ordered the same way; every chain input and ``rst`` has setup and hold arcs
at every corner; and the abstract keeps to the layers above.
``VIEWS_STAGE=4_cts`` tries the target out on the clock tree database, with
placement estimates in place of extraction and no GDS, in
``build/glasgow_qe/views_4_cts/``; those views are for trying the flow only.

Estimates
~~~~~~~~~

The memories have a typical timing view only, and the same view stands in
all three models. Every arc whose path passes through a memory is therefore
an estimate at SS and FF. The constraints derate the memories by 10%, against
5% for the cells, and that derate reaches the setup and hold arcs only.

Not checked
~~~~~~~~~~~

- The models against flat timing at any level but the pair, where
  ``make pair-flat`` compares them path by path at SS and FF.
- The GDS, which is copied as the flow writes it.
- The abstract against the GDS, beyond the layers of its pins and
  obstructions; the abstract carries no antenna figures.
- The shift mode, for which no model is written, and power, which the models
  leave out.
- Parasitics at other than the one extraction corner of the kit.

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

.. image:: pair.png
   :width: 480
   :alt: routed qe_pair with the chip grid's M8 and M9 straps

The picture shows the pair of run q7 with its supply straps, which cover
both blocks too densely to tell apart at this scale, and the tap strip
along the south edge.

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

The block's supply pins are its M7 straps, 0.544 um wide every 10.8 um for
each rail over its full height. It needs from the chip a grid on M8 and M9
and a bump array; the pair models both, and the design plan derives them
(Power grid):

- M8 east to west, straps of 0.96 um in VSS and VDD pairs 0.504 um apart,
  every 2.928 um for each rail: VSS 2.652 um and VDD 4.116 um above each
  block's south edge and every 2.928 um above, so that a pair straddles the
  block's middle row (VSS 125.628 um, VDD 127.092 um). The pitch divides the
  row pitch of 263.52 um (block and strip) 90 times, so every row of the
  chip meets the grid alike.
- M9 south to north, straps of 0.96 um alternating VSS and VDD, every
  3.159 um for each rail (64 to the block's width): VSS 0.79 um and VDD
  2.369 um east of each block's west edge. M9 also joins the strip's M2
  rails.
- Full via arrays at every crossing of a rail: 12 x 7 V7 cuts on each M7
  strap, 8 x 9 V8 cuts at a 0.114 um pitch.
- For each rail a bump every 50.544 um across and 52.704 um up, in rows
  through each block row's middle line (137.16 um in the pair), VDD and
  VSS alternating every 25.272 um along a row (VDD 12.636 um east of a
  block's west edge), each with a 16 um pad that lands on every M9 strap of
  its rail beneath.

In the strip, M5 straps of 0.12 um on a 5.4 um pitch tie the rails of each
supply together, so that a tap buffer draws over all the strip's rails
rather than its own row's. The bumps are the feed points of the pair's drop
check, each pad fed at five points along every strap of its rail under it.
The block's own drop check takes its supply where the M8 straps cross its
M7 straps, and reads 0.53% on VDD and 0.52% on VSS there (0.89% and 0.83%
with M8 every 20 um per rail).

Straps of 0.96 um keep the technology LEF's 0.5 um spacing, where straps of
1 um and more need 1 um. The grid fills M8 and M9 over the blocks, so the
chip has no track there; a row's clock, reset and scan enable must reach
its tap strip from the row's end, below M8.

The chip grid's share is 1% per rail, and with both blocks at their
signed-off 166.7 mW this grid does not meet it in the drop check: 1.19% on
VDD and 1.68% on VSS (run q7). The check draws each block's whole current
from its straps at the middle row, and the line of 1.18 mA/um that the row
then draws must spread from the bumps along it. Spread over the block's
area as the cells draw it, the same current drops about 0.23% by hand. A
feed point on every M9 strap, in rows every 26.352 um, reads 0.68% and
0.97% (run q8); no bump array gives that. The M8 pair at the middle row
stands alike for both rails, and VSS reads more only where the check places
its nodes (run record "Chip grid of the pair").

Layout and GDS
~~~~~~~~~~~~~~

The pair reads the block only through its released views: the LEF abstract
for the layout, the GDS for the pair's GDS, the Liberty views and the mean
clock arrival for sign-off, and the netlist and SPEF for flat timing. One
make variable, ``BLOCK_VIEWS``, names their folder for every pair target,
and the targets pass it to the sign-off command as ``-D views``. The pair's
constraints read the arrival from the folder of the timing model that the
timer has loaded, so the two always come from one hand-off. By default the
folder is the one that ``make views`` writes; the pair's targets ask for it
first, and it is rebuilt only when the routed database, the views' scripts,
the block's constraints or the views' settings change. A clean checkout
therefore builds the block before the pair, and the targets stop with a
message naming the missing view when it cannot be made. Trial views stand in
with ``BLOCK_VIEWS=folder``.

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
