Integration notes
=================

``glasgow_qe`` is placed 32 times in the accelerator, in four rows of eight
instances that abut, each row on two west-to-east stream chains. These notes
give what the chip must provide for a row and what it receives with the
block. The ports and the packet protocol are specified in the interface
specification, and the design plan gives the inside. These notes describe
release 2.2, which keeps release 2.0's outline, pins, abstract and grid.
Its figures that depend on the layout (clock arrivals, drop, timing) come
from the release 2.2 run, one ``make signoff THREADS=8`` on a fresh clone
of commit a2177ca (layout w2b, pair q23), with release 2.1's beside them;
sections that name an earlier release alone describe what release 2.2
kept.

A row of eight blocks is 8 x 198.72 = 1,589.76 um long. Each row stands on
a tap strip of 10.8 um, so the rows repeat every 248.40 + 10.8 = 259.2 um,
and the array of four rows of eight is 1,589.76 x 1,036.8 um.

The row
-------

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - outline
     - 198.72 x 248.40 um, 1.25 times as tall as wide, with the core
       1.728 um inside the west and east edges and 2.16 um inside the south
       and north edges (195.264 x 244.08 um). The width is 115 x 1.728 um,
       the least common multiple of the site and of the M1, M3, M5 and M7
       pitches, so every copy keeps its neighbors' vertical tracks and
       sites.
   * - abutment
     - Instances stand side by side with no gap and no routing between
       them; the east pins of instance k touch the west pins of instance
       k+1.
   * - chain and scan pins
     - 556 on each of the west and east edges, 334 on M4 and 222 on M6, in
       a band of about 80 um centred on the die's height (124.2 um). Every
       east pin has the index, layer and track of its west twin. The pins'
       coordinates stand in the committed abstract table
       ``signoff/glasgow_qe_2.0_abstract.tsv``, written from the release
       layout, which ``make checks`` compares with every build.
   * - ``clk``, ``rst``, ``scan_en``
     - On M5 at the south edge, within 5 um of the southwest corner, where
       the row's tap strip runs.
   * - supply pins
     - The M7 straps, 0.544 um wide every 10.8 um for each rail over the
       full height.
   * - layers
     - The block uses M1 to M7 and blocks them over its whole outline. M8
       and M9 belong to the chip grid.
   * - row pitch
     - 259.2 um: the block and a tap strip of 10.8 um under it, as the pair
       models them.

The row's west end needs a row source and its east end a terminator:

.. list-table::
   :header-rows: 1

   * - end
     - duty
   * - row source
     - Sends ``LINK_INIT`` on both chains after a row reset, then keeps the
       credit protocol of an instance: a packet only with a credit in hand,
       and a coefficient chunk to an instance only against its
       ``HALF_FREE`` report.
   * - terminator
     - Announces 8 credits on each chain after ``LINK_INIT``, returns one
       credit for every packet that it receives, and takes every result
       packet.

Clock
-----

``clk`` is the only clock, 690 ps in the functional mode and 10 ns in
shift. The block's tree is built for 300 to 380 ps of insertion delay at its
port registers at SS, so a row tap that drives every instance's ``clk`` pin
with equal wires keeps the port registers of neighbors aligned. The pair
models that tap: one ``BUFx12_ASAP7_75t_L`` halfway between two ``clk``
pins, with equal wires on M2 to M4.

.. list-table::
   :header-rows: 1

   * - corner
     - pin transition (ps)
     - mean arrival, early / midpoint / late (ps), release 2.2
     - the same, release 2.1
   * - SS
     - 96 (release 1.2: 99)
     - 322.1 / 348.2 / 374.3
     - 309.4 / 335.0 / 360.6
   * - TT
     - 88 (92)
     - 245.7 / 264.9 / 284.1
     - 236.8 / 256.0 / 275.2
   * - FF
     - 86 (89)
     - 201.3 / 216.7 / 232.1
     - 194.7 / 210.2 / 225.6

The pin transitions are those that the pair's tap gives the ``clk`` pins
after routing, and the views and their mean arrivals are measured with
them. Release 2.0's pair has shorter tap wires, and laid out with views at
release 1.x's 99, 92 and 89 ps (pair q16) its pins read means of 95.6, 88.3
and 86.1 ps, so the views were written again at 96, 88 and 86 ps. The pair
laid out with those (q17, and q18 in the release run) reads 93.0 to 98.1 ps
at SS, 85.8 to 90.7 ps at TT and 83.6 to 88.5 ps at FF, early to late, whose
means lie within 0.4 ps of the figures above; release 2.2's pair (q23)
reads the same figures. Release 1.2's views used
99, 92 and 89 ps from pair layout q9. The arrivals are the means of the early and
late clock arrival at the block's registers, as the timer takes them in
hold and setup checks, and their midpoint; ``glasgow_qe_arrival.tcl`` hands
them off. At SS the early and late means of release 1.2 lie about 7.6%
either side of the midpoint, not the 5% of the derates, because early and
late clock paths also differ in transition and pin load.

The project's clock tree check reads, at SS on nominal delays with an ideal
edge at ``clk``:

.. list-table::
   :header-rows: 1

   * - sinks
     - target (ps)
     - release 2.2, layout w2b (ps)
     - release 2.1, layout v1b (ps)
   * - port registers (1,107; 1,108 in release 2.1)
     - 300 to 380
     - 341.6 to 356.9
     - 329.3 to 352.8
   * - memory clock pins (16)
     - at most 380
     - 317.8 to 375.1
     - 315.7 to 349.8
   * - other registers (33,704; 33,703 in release 2.1)
     - at most 380
     - 341.9 to 364.8
     - 328.6 to 354.2

In release 2.2 the skew is 57.3 ps over all 34,827 sinks and 15.3 ps over
the port registers, against 60 ps (release 2.1: 38.6 and 23.5 ps). The
memory clock rules of release 2.0 put the memories before the registers
where the tree's levels allow it, so that their inputs need fewer hold
buffers. In release 2.2's tree 13 of the 16 went one level up; the state
memory ``g_state[1]`` stayed, since one level up was too early, and at
375.1 ps it sets the skew. The tree is balanced once routed by threshold voltage
swaps of its buffers, so its leaves mix LVT, RVT and SLVT cells; the trunk
and the clock gates are LVT (design plan, Clock tree).

The block's port budgets count from its own mean clock arrival. A chip's
constraints for the row must count from the same point, that is the tap's
arrival at ``clk`` plus the block's mean insertion delay, the late mean in
setup checks and the early mean in hold checks, as the pair's constraints
do. The Liberty models include the insertion in every arc.

The block's own constraints let the upstream neighbor launch as early as
30 ps before the mean clock arrival, and the block passes hold against that
alone. Between two instances the real margins are those of flat timing of
the pair, whose tap gives both ``clk`` pins the same arrival:

.. list-table::
   :header-rows: 1

   * - paths between the instances
     - worst setup slack at SS (ps)
     - worst hold slack at FF (ps)
   * - west-to-east links (554), release 2.2 (pair q23)
     - 27.8
     - 91.5
   * - credit returns (2, east to west), release 2.2 (pair q23)
     - 112.2
     - 123.8
   * - west-to-east links (554), release 2.1 (pair q20)
     - 23.9
     - 87.2
   * - credit returns (2, east to west), release 2.1 (pair q20)
     - 152.4
     - 126.1
   * - all 556, release 2.0 (pair q18)
     - 68.3
     - 92.9
   * - all 556, release 1.2 (pair q14)
     - 81.0
     - 90.5
   * - chain and credit links (548), release 1.0 (pair q9)
     - 28.8
     - 108.4
   * - scan links (8) in the functional mode, release 1.0 (pair q9)
     - 20.9
     - 136.1

The chain and scan links run west to east and the two credit returns east
to west. A downstream instance clocked later than its upstream neighbor
therefore loses hold slack on the west-to-east links and setup slack on the
credit returns, and one clocked earlier loses the opposite. The tap must
keep every instance's ``clk`` within 20 ps before and 60 ps after its
upstream neighbor's at every corner. Release 2.2's figures cover that
window in both directions, with 7.8 ps of setup left on the
west-to-east links when the downstream clock is 20 ps early. We aim the row's tap at the
pair's equal wires, within 10 ps.

Reset
-----

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - kind
     - Synchronous, active high, taken by one register at the pin.
   * - minimum length
     - 4 cycles at the pin.
   * - budget
     - 345 ps of input delay from the mean clock arrival, counted at the
       row's tap. The pair's tap buffer and its wire took 77 ps of it at SS
       in release 1.0's pair (q3), and the block's layout keeps 80 ps more
       on the reset path for them. Release 2.2's run did not measure the
       tap's share alone; flat, the tap's paths to both ``rst`` pins keep
       25.0 ps of setup slack at SS (pair q23; 11.8 ps in release 2.1's
       pair q20).
   * - timing at the pins
     - With ``rst`` first high in cycle A and first low again in cycle U,
       outputs are quiet from cycle A+3 to U+2, a packet or credit on the
       input pins in cycles A+1 to U+1 is dropped, and one in cycle U+2 or
       later is taken.
   * - link initialization
     - ``LINK_INIT`` leaves on both chains 16 cycles after the reset ends,
       in cycle U+18 at the pin.
   * - row reset
     - Neighbors must leave reset fewer than 16 cycles apart, or a link
       stays closed.

An instance reset alone drops all that it holds and keeps its neighbors
running. Its upstream neighbor keeps the credits it holds, and the reset
instance announces none to it until the upstream neighbor sends
``LINK_INIT``, which it does only after its own reset; credits spent on
packets that the reset dropped stay lost. If the upstream neighbor still
holds credits, the row source can enumerate the row again and restart the
batch. If the dropped packets took all its credits, for example because
the reset instance's ingress buffer was full, the upstream link stays
closed until the next row reset (review finding R23). The downstream
neighbor receives ``LINK_INIT`` and announces its free entries again.

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - chains
     - Eight, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
       east edge, of 4,351 flops each in release 1.2; the chains of a row
       join by abutment. Every link inverts, since the scan flop has only an
       inverted output.
   * - shift
     - ``clk`` at 10 ns with ``scan_en`` high. Each side of an abutted scan
       link and the scan enable's tree get half the period, counted from
       the mean clock arrival.
   * - ``scan_en``
     - Held at 0 in the functional mode. The clock gates take it as their
       test enable.
   * - memories
     - Not on the chains.

Power
-----

The drop limit of 2% per rail is shared: 1% inside the block, from its M7
pins to the cells, and 1% in the chip grid, from the bumps to the block's
M7 pins. The drop check takes the block's power from its workload at TT,
with 3 mW for each 256x64 memory and 2 mW for each 64x256 memory. Release
1.0's figures counted each memory at 7 or 6 mW, since the kit's memory
views add about 4 mW of their own; from release 1.1 on the sign-off command
reads the views without their power groups (design plan, Clock gating), and
release 1.0's layout then draws 102.1 mW in place of 166.5 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - block power (workload at TT)
     - 70.03 mW
     - 69.56 mW
   * - block current at 0.7 V
     - 100 mA on each rail, about 1.4 W/mm2 over release 2.0's outline
     - 99 mA on each rail, about 1.4 W/mm2 over release 2.0's outline
   * - drop inside the block, sources where the chip grid's M8 crosses the
       block's M7, against 1%
     - 0.439% on VDD and 0.461% on VSS
     - 0.619% on VDD and 0.521% on VSS
   * - drop in the chip grid, over the pair with both blocks at their
       power, against 1%
     - 0.439% on VDD and 0.761% on VSS (pair q23)
     - 0.436% on VDD and 0.756% on VSS (pair q20)

The block's supply pins are its M7 straps, 0.544 um wide every 10.8 um for
each rail over its full height. It needs from the chip a grid on M8 and M9
and a bump array; the pair models both, and the design plan derives them
(Power grid). The grid below is release 2.0's, on its row pitch of 259.2 um:

- M8 east to west, straps of 0.936 um in VSS and VDD pairs 0.504 um apart,
  every 2.88 um for each rail: VSS 2.052 um and VDD 3.492 um above each
  block's south edge (12.852 um and 14.292 um above the strip's south edge)
  and every 2.88 um above. One pair straddles the block's middle row at
  124.2 um (VSS 123.012 um, VDD 124.452 um), which is 135.0 um above the
  strip's south edge. The pitch divides the row pitch of 259.2 um (block
  and strip) 90 times, so every row of the chip meets the grid alike.
- M9 south to north, straps of 0.936 um alternating VSS and VDD, 0.616 um
  apart, every 3.105 um for each rail (64 to the block's width of
  198.72 um): VSS 0.79 um and VDD 2.342 um east of each block's west edge.
  M9 also joins the strip's M2 rails.
- Full via arrays at every crossing of a rail, V8 at a 0.114 um pitch. On
  release 1.x's grid these were 12 x 7 V7 cuts on each M7 strap and 8 x 9
  V8 cuts; release 2.0's counts on its narrower straps were not counted,
  and the pair's GDS passed the sign-off command's DRC in the release run.
- For each rail a bump every 49.68 um across (four to a block) and
  51.84 um up (five to a row), in rows through each block row's middle
  line (135.0 um above the strip's south edge in the pair), VDD and VSS
  alternating every 24.84 um along a row (VDD 12.42 um east of a block's
  west edge), each with a 16 um pad that lands on every M9 strap of its
  rail beneath.

In the strip, M5 straps of 0.12 um on a 5.4 um pitch tie the rails of each
supply together, so that a tap buffer draws over all the strip's rails
rather than its own row's. The bumps are the feed points of the pair's drop
check, each pad fed at five points along every strap of its rail under it.
The block's own drop check takes its supply where the M8 straps cross its
M7 straps.

Straps of 0.936 um keep the technology LEF's 0.5 um spacing, where straps
of 1 um and more need 1 um. The grid fills M8 and M9 over the blocks, so the
chip has no track there; a row's clock, reset and scan enable must reach
its tap strip from the row's end, below M8.

The chip grid's share is 1% per rail. With both blocks at release 2.2's
70.03 mW the drop check read 0.439% on VDD and 0.761% on VSS on release 2.0's grid (pair
q23), 0.436% and 0.756% at release 2.1's 69.56 mW (pair q20), and 0.44% and
0.76% at release 2.0's 70.00 mW (pair q18). Release 1.x's grid had
0.96 um straps, M8 every 2.928 um and M9 every 3.159 um for each rail, on
a row pitch of 263.52 um, with a bump every 50.544 um across and 52.704 um
up. With both blocks at release 1.2's 69.82 mW the drop check read 0.497%
on VDD and 0.703% on VSS on that grid (pair q14), and 0.50% and 0.70% at
release 1.1's 69.92 mW (run q10). The check draws each block's whole
current from its straps at the middle row, so the worst points stay there;
spread over the block's area as the cells draw it, the same current would
drop less. Release 1.0's figures on that grid (1.19% and 1.68%, run q7)
counted each memory at 7 or 6 mW and each block at 166.7 mW; with the
memories at their stated power they read 0.73% and 1.03% (run m2). The M8
pair at the middle row stands alike for both rails, and VSS reads more
only where the check places its nodes (run record "Chip grid of the
pair").

Hand-off package
----------------

``make handoff`` gathers the views and short reports of the measured
figures in one folder, with a manifest that names every file with its
checksum, the commit and the layout run. It runs after ``make signoff`` and
fails if any report that it reads is missing or incomplete, or if the block
is not signed off. Staleness is judged by content. The sign-off command
records a checksum of every input in its report, and ``make checks``, ``make
scan-sim`` and ``make pair-flat`` write the checksums of theirs
(``inputs.sha256`` beside their logs) before they run. Every input must
still match, and each record must list the final DEF, the views or the
pair's database that the package holds, so a new date alone fails nothing
and changed content always fails.

``make views`` writes the hand-off into ``build/glasgow_qe/views/`` from the
routed database of the layout flow:

- ``glasgow_qe.gds``: a copy of the final GDS that the flow writes. The kit
  has no layout for the memories, so ``fakeram_256x64`` and
  ``fakeram7_64x256`` stand in it as empty cells, to be replaced by the
  memories' own layouts.
- ``glasgow_qe.lef``: the abstract. The chain and scan pins are on M4 and M6
  as placed, ``clk``, ``rst`` and ``scan_en`` on M5 at the south edge, and
  the supplies are the M7 straps. M1 to M7 are blocked over the whole
  outline, so the chip routes over the block on M8 and M9 only. Releases
  1.1 and 1.2 kept release 1.0's outline, pins and obstructions exactly,
  and ``make checks`` compared their abstracts row by row with the table of
  1.0's abstract in ``signoff/``. Release 2.0's abstract is new (Moving a
  chip from release 1.x to 2.0).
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

Abstract
~~~~~~~~

The abstract marks ``clk`` as a clock pin. It carries no antenna figures,
and on this kit the views cannot give it any: the layout tool's abstract
writer has no option for antenna data, and the kit has none to write, since
the ASAP7 technology LEF defines no antenna rules and its cell and memory
LEFs give no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``. A router on this
kit therefore checks no antenna ratio at the block's pins. Every signal pin
of the block meets exactly one cell pin inside, its port buffer or inverter.
``make pin-antenna`` reads the final DEF and, since the LEFs give no
figures, takes the drawn gate area that a pin drives from the kit's cell
netlists: 0.01296 um2 on ``clk`` (BUFx24), 0.00648 um2 on ``scan_en``
(BUFx6f), and 0.00216 um2 on ``rst``, every ``scan_in`` and every chain and
credit input (BUFx2 or BUFx4), on layout r5. Each output is driven by one
BUFx2, BUFx3 or INVx1. The kit gives no diffusion area for these and its
netlists carry no drain areas, so none is stated. On a kit with antenna
rules the figures must come from its cell LEF, and the same target then adds
them up by pin.

What the models contain
~~~~~~~~~~~~~~~~~~~~~~~

The models hold the functional mode's timing arcs with the insertion delay
in every arc, and the cells' area. The memories have a typical timing view
only, and the same view stands in all three models. Every arc whose path
passes through a memory is therefore an estimate at SS and FF. The
constraints derate the memories by 10%, against 5% for the cells, and that
derate reaches the setup and hold arcs only.

- No model is written for the shift mode, and none holds power.
- The kit has one extraction corner, so one SPEF stands for every corner.
- The models are compared with flat timing only at the pair, where ``make
  pair-flat`` compares them path by path at SS and FF.
- The GDS is copied as the flow writes it, and the abstract is checked
  against it only for the layers of its pins and obstructions.
- Figures that rest on the memories' typical-only views are estimates: the
  memory paths' slack at SS and FF, the memories' power (3 mW for each
  256x64 and 2 mW for each 64x256, as the specification states, counted
  alone since release 1.1) and the drop figures that include it.

What is not signed off
~~~~~~~~~~~~~~~~~~~~~~

The pair, which stands for the chip's row, was not signed off in releases
1.2 to 2.2 (``SIGNOFF OPEN qe_pair: 26 passed`` in release 2.2, pair q23). Each open item
is a ``tool:`` row of ``signoff/pending``. Its drop met the chip grid's 1%
from release 1.1 on, once the memories counted at their stated power and
the block's power fell (0.439% on VDD and 0.761% on VSS in release 2.2, pair q23;
0.436% and 0.756% in release 2.1, pair q20).

.. list-table::
   :header-rows: 1

   * - item
     - figure or reason
     - what stands in
   * - the pair's port budgets
     - The command reads them against the clock port, since the instances'
       registers are hidden in their models.
     - ``make pair-flat`` times the same ports flat against the registers.
   * - parasitics of the seam and the outer pins
     - Those 1,668 nets join by abutment and have no wire.
     - ``make pair-flat`` reads the blocks' own SPEF under both instances.
   * - buffers at the pair's ports
     - The ports are the blocks' pins, buffered inside each block.
     - the block's own electrical check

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

The picture shows the pair of run q7 (release 1.0's outline) with its
supply straps, which cover both blocks too densely to tell apart at this
scale, and the tap strip along the south edge.

A tap strip of 10.8 um runs under both blocks. It holds one buffer each for
``clk``, ``rst`` and ``scan_en`` (``BUFx12_ASAP7_75t_L``, behind the
``qe_tap_buffer`` wrapper). Since every block has its south pins near its
southwest corner, the buffer stands halfway between a pin and its twin,
half the block's width from each (99.36 um in release 2.0, 101.088 um in
release 1.x), which is the only place from which both wires can be equal;
the pair's own ``clk``, ``rst`` and ``scan_en`` pins are on the south edge
below their buffers. The buffer adds its delay to both
instances alike and no cycle, so the reset timing of the interface
specification holds at the pair's pins.

The outer pins of the pair are copies of the blocks' pins, with the same
layer, track and shape, so a third block abuts the pair as it would a block.
The layout script moves the M6 and M7 tracks by the strip's height so that
the blocks' pins stay on the pair's tracks.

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

The block must be a whole number of M5 pitches (0.048 um) wide, as
release 2.0's 198.72 um is (4,140 pitches). Abutment moves the east
block's ``clk``, ``rst`` and ``scan_en`` pins, which lie on M5, by the
block's width, and only then do they stay on the pair's M5 tracks, where
the router can reach them; the layout stops with the width and the pitch
otherwise. The same holds for every block of a row.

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

Moving a chip from release 1.x to 2.0
-------------------------------------

Releases 1.1 and 1.2 drop into a chip laid out on release 1.0's abstract,
and releases 2.1 and 2.2 into one laid out on release 2.0's. Release 2.0 does not
drop into a release 1.x chip: its outline is 198.72 x 248.40 um in place of
202.176 x 252.72 um, and a chip laid out on release 1.x's abstract must
change the following:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.x
     - release 2.0
   * - block pitch along a row
     - 202.176 um
     - 198.72 um
   * - row pitch, block and tap strip
     - 263.52 um
     - 259.2 um
   * - place of the instance in column k and row j, from the array's
       southwest corner
     - x = 202.176 k um, y = 263.52 j + 10.8 um
     - x = 198.72 k um, y = 259.2 j + 10.8 um; every instance but the
       first moves
   * - tap strip
     - 10.8 um high, as long as the row (1,617.408 um for eight)
     - 10.8 um high, as long as the row (1,589.76 um for eight)
   * - clock tap between two ``clk`` pins
     - 101.088 um from each pin
     - 99.36 um from each pin
   * - M8 straps
     - 0.96 um, every 2.928 um for each rail, first VSS strap 2.652 um
       above the block's south edge
     - 0.936 um, every 2.88 um for each rail, first VSS strap 2.052 um
       above the block's south edge
   * - M9 straps
     - 0.96 um, every 3.159 um for each rail, first VSS strap 0.79 um east
       of the block's west edge
     - 0.936 um, every 3.105 um for each rail, first VSS strap 0.79 um east
       of the block's west edge
   * - bumps for each rail
     - every 50.544 um across and 52.704 um up, VDD and VSS alternating
       every 25.272 um
     - every 49.68 um across and 51.84 um up, VDD and VSS alternating
       every 24.84 um
   * - power sources of the drop checks
     - where the M8 straps of 1.x's grid cross the block's M7 straps, and
       the bumps of 1.x's array
     - the same rules on release 2.0's grid and bump array
   * - views
     - release 1.x's LEF, GDS and Liberty models
     - release 2.0's LEF, GDS and Liberty models, from its release run

The pins keep their names, order, layers and the twin rule: every east pin
stays on its west twin's layer and track, ``clk``, ``rst`` and ``scan_en``
stay on M5 at the south edge near the southwest corner, and the chain and
scan pins stay in a band centred on the die's height. Their positions follow
from the new edge lengths, so a chip must take them from release 2.0's
abstract, not from 1.x's. Release 2.1 keeps release 2.0's abstract and
drops into a chip laid out on it, with its own GDS and Liberty models.
