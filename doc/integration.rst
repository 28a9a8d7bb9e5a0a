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

- The models against flat timing of the netlist and SPEF at the top.
- The GDS, which is copied as the flow writes it.
- The abstract against the GDS, beyond the layers of its pins and
  obstructions; the abstract carries no antenna figures.
- The shift mode, for which no model is written, and power, which the models
  leave out.
- Parasitics at other than the one extraction corner of the kit.
