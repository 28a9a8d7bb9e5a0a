Release notes
=============

``glasgow_qe`` is released as a hardened block with its abstract, GDS,
Liberty models and hand-off package. Each release's figures come from its
release run, one ``make signoff THREADS=8`` on a fresh clone of the release
commit with the locked limits beside it, and ``make handoff`` on the same
build. The newest release comes first.

Release 2.2
-----------

Release 2.2 keeps release 2.1's outline, floorplan, clock rules and RTL
but for one mend (run record "Release 2.2: a chunk that starts as its
leader completes"):

- A quotient chunk that starts in the cycle in which the other half's
  chunk of its group completes no longer trails that chunk (design plan,
  Quotient pass). In release 2.1 it did, and once the other half was
  loaded again each half waited for the other, so the quotient pass never
  ended. A row source that answers a half's report late, or serves several
  instances, could meet that cycle in any batch whose halves hold chunks of
  one group. The divider's unit bench now starts chunks in that cycle at
  P = 1 and P = 4.

The netlist changed, so the block was laid out again with release 2.1's
flow. The new layout's pair missed hold on one outer input flat
(-0.39 ps), so the hold trim now repairs the ends behind the chain inputs
to its port margin, raised from 14 to 18 ps, and not only to the general
floor of 11 ps. The figures below come from the release run, one ``make
signoff THREADS=8`` on a fresh clone of commit a2177ca in 3 h 2 min (layout
w2b, the same layout as w2; pair run q23), and ``make handoff
LAYOUT_RUN=w2b`` on the same build, which passed with commit a2177ca and a clean tree in its manifest.

- The block ``glasgow_qe`` is signed off: ``SIGNOFF PASS glasgow_qe: 29
  passed``. The project's checks passed: the clock tree check, the hold
  buffer count, the abstract against release 2.0's table, ``SCAN PASS``,
  ``RESET PASS``, ``PAIR FLAT PASS`` and ``WELLS PASS`` (2,342 n-well
  pieces, each with a tap).
- The pair is not signed off: ``SIGNOFF OPEN qe_pair: 26 passed; open:
  parasitics, electrical, sdc``, the three ``tool:`` rows of
  ``signoff/pending``, tried again with the same causes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - power at TT, cell area
     - 70.03 mW, 19,442 um2
     - 69.56 mW, 19,411 um2
   * - setup at SS, hold at FF (sign-off, both modes)
     - +45.5 ps, +9.7 ps
     - +20.6 ps, +9.3 ps
   * - insertion at SS: port registers, other registers, memories
     - 341.6 to 356.9, 341.9 to 364.8, 317.8 to 375.1 ps
     - 329.3 to 352.8, 328.6 to 354.2, 315.7 to 349.8 ps
   * - skew over all sinks
     - 57.3 ps
     - 38.6 ps
   * - hold buffers, on memory inputs
     - 5,969, 1,384
     - 7,497, 1,909
   * - SLVT share of cells
     - 4.0%
     - 3.3%
   * - drop in the block, VDD and VSS
     - 0.439% / 0.461%
     - 0.619% / 0.521%
   * - drop in the chip grid, VDD and VSS
     - 0.439% / 0.761%
     - 0.436%, 0.756%
   * - pair with the views: setup at SS, hold at FF
     - +25.2 ps, +7.3 ps
     - +11.8 ps, +3.4 ps
   * - pair flat: hold at FF between the instances, on the outer inputs
     - +91.5 ps, +7.2 ps
     - +87.2 ps, +3.0 ps
   * - models against flat timing, largest difference
     - 3.1 ps
     - 4.1 ps

Weaknesses that stand in release 2.2:

- The clock tree's estimate put the state memory ``g_state[1]`` at
  387.3 ps, and one level further up would have brought it to 271.9 ps,
  so it stayed; it routed at 375.1 ps, 4.9 ps inside the 380 ps cap and
  past the aim of 370 ps, and it sets the skew over all sinks to 57.3 ps
  against the aim of 50 ps. The memory clock rules were not changed.
- The global router's overflow rose to 2,043 tracks on the new layout,
  most of it in the band and the state memories' west side; detailed
  routing ends with no violation.
- The flow's hold repair and the sign-off command take the port budgets
  from different registers near the mean clock arrival, so an end behind
  an input port reads a few ps less in sign-off than in the flow (+5.1
  against +6.5 ps on layout w1). The port margin of 18 ps covers that and
  the pair's tighter timing, by the figures of this one layout.
- The one-group case's bench figure reads 204.43, as in release 2.1.
- The exact order of design review A1 with one lane is still not built on
  the bench.
- The weaknesses of release 2.0 below stand, except those that release 2.1
  or 2.2 closed.

Release 2.1
-----------

Release 2.1 keeps release 2.0's outline, floorplan, clock rules and flow,
and mends three faults (run record "Release 2.1: slot turns, trailing
chunks and the strict proof"):

- A local result and forwarded packets that wait for the result chain's
  credits take them in turn. Once a forwarded packet has launched while a
  slot waits, the next credit goes to the slot (interface specification,
  Credits). In release 2.0 a slot launched only in a cycle with no
  forwarded packet at the head, so steady traffic from the west behind late
  credits held an instance's results back for as long as it lasted.
- A quotient chunk may start while the other half still runs a chunk of
  the same group, and trails it stage by stage (design plan, Quotient
  pass). A batch of one group (P of 1 to 4) ran at 223.47 cycles a
  coefficient with two lanes in release 2.0; the new case
  ``one_group/workload`` reads 204.00 in steady state, and ``make sim``
  fails above 408 / LANES.
- The equivalence proof of the synthesized netlist against the RTL runs
  at the checker's strict default for x of the reference.

The netlist changed, so the block was laid out again with release 2.0's
flow and settings. The figures below come from the release run, one ``make
signoff THREADS=8`` on a fresh clone of commit 40eb399 in 2 h 37 min (layout
v1b, the same layout as v1; pair run q20), and ``make handoff LAYOUT_RUN=v1b`` on the
same build, which passed with commit 40eb399 and a clean tree in its
manifest.

- The block ``glasgow_qe`` is signed off: ``SIGNOFF PASS glasgow_qe: 29
  passed``. The project's checks passed: the clock tree check, the hold
  buffer count, the abstract against release 2.0's table, ``SCAN PASS``,
  ``RESET PASS``, ``PAIR FLAT PASS`` and ``WELLS PASS`` (2,342 n-well
  pieces, each with a tap).
- The pair is not signed off: ``SIGNOFF OPEN qe_pair: 26 passed; open:
  parasitics, electrical, sdc``, three ``tool:`` rows of
  ``signoff/pending``. Its n-well item passed, since the new netlist holds
  no ``BUFx12_ASAP7_75t_L``, and its pending row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - power at TT, cell area
     - 69.56 mW, 19,411 um2
     - 70.00 mW, 19,345 um2
   * - setup at SS, hold at FF (sign-off, both modes)
     - +20.6 ps, +9.3 ps
     - +17.2 ps, +9.8 ps
   * - insertion at SS: port registers, other registers, memories
     - 329.3 to 352.8, 328.6 to 354.2, 315.7 to 349.8 ps
     - 328.8 to 346.3, 328.2 to 348.0, 303.7 to 330.4 ps
   * - skew over all sinks
     - 38.6 ps
     - 44.3 ps
   * - hold buffers, on memory inputs
     - 7,497, 1,909
     - 5,721, 1,092
   * - SLVT share of cells
     - 3.3%
     - 3.4%
   * - drop in the block, VDD and VSS
     - 0.619% / 0.521%
     - 0.477%, 0.455%
   * - drop in the chip grid, VDD and VSS
     - 0.436%, 0.756%
     - 0.44%, 0.76%
   * - pair with the views: setup at SS, hold at FF
     - +11.8 ps, +3.4 ps
     - +22.3 ps, +5.6 ps
   * - pair flat: hold at FF between the instances, on the outer inputs
     - +87.2 ps, +3.0 ps
     - +92.9 ps, +6.0 ps
   * - models against flat timing, largest difference
     - 4.1 ps
     - 5.2 ps

Weaknesses that stand in release 2.1:

- The clock tree of the new netlist hangs 14 of the 16 memories where its
  estimate puts them (327.6 to 373.2 ps), since one level further up would
  bring them before 322 ps. They routed at 315.7 to 349.8 ps, later than in
  release 2.0, and their inputs took 1,909 hold buffers against the aim of
  1,500, and the block 7,497 against 7,000. The memory clock rules were not
  changed in this release.
- The pair's outer inputs keep +3.4 ps of hold at FF with the views and
  +3.0 ps flat, under the aim of +5 ps (release 2.0: +5.6 and +6.0 ps). The
  worst are west chain inputs such as ``cmd_in_payload[182]``, where the
  model's hold time of 147 to 149 ps meets the input's early delay of
  165 ps. The flat setup slack between the instances fell from +68.3 to
  +23.9 ps, on result-chain header links.
- The one-group case's bench figure reads 204.43, since its window opens
  at the completion of a chunk that trailed none; the check reads the
  steady window from the next chunk on (run record, Trailing chunks).
- The weaknesses of release 2.0 below stand, except the global router's
  overflow, which fell from 2,332 to 314 tracks on the new layout.

Release 2.0
-----------

Release 2.0 keeps release 1.2's RTL, function, clock and pin order, and
changes the following (design plan, Floorplan, Clock tree and Chip grid;
run records "Release 2.0: the outline at 62%" and "Hold trim guards"):

- The outline is 198.72 x 248.40 um (core 195.264 x 244.08 um) in place of
  202.176 x 252.72 um. It is sized at the specification's 62% starting
  utilization of the gated netlist, with a width of 115 x 1.728 um and an
  aspect of 1.25, and its die area of 49,362 um2 keeps to the locked goal of
  at most 49,400 um2. The pending row ``utilization`` is closed.
- The pair's chip grid stands on the new row pitch of 259.2 um (the block
  and its 10.8 um tap strip): M8 straps of 0.936 um every 2.88 um for each
  rail, M9 straps of 0.936 um every 3.105 um, and a bump for each rail every
  49.68 um across and 51.84 um up (integration notes, Power).
- A memory that the clock tree's estimate puts after 325 ps hangs one level
  further up unless that brings it before 322 ps, and the routed balance
  slows a memory's own buffer when it comes more than 48 ps before the
  latest register. The memory inputs take 1,092 hold buffers in place of
  1,707, which meets the aim of 1,500.
- After the hold trim on the routed layout, every end below 11 ps at SS or
  FF gets hold buffers again, the ends that were already short before the
  trim among them, and chains behind an input port keep 14 ps. Release 1.2
  left the short ends at their slack after the clock balance, which held
  sign-off hold at FF to +3.8 ps. The trim's two guards were each seen to
  fire on a bad input (``make trim-guards``).
- The abstract, views and pair are new, and ``make checks`` compares the
  abstract with release 2.0's committed table. A chip laid out on release
  1.x's abstract must move its instances, tap strip and grid (integration
  notes, Moving a chip from release 1.x to 2.0).
- The views are written at the clock pin transitions that the pair's new,
  shorter tap wires give: 96, 88 and 86 ps at SS, TT and FF in place of 99,
  92 and 89 ps.
- The README is short, and the release histories moved here.

The figures below come from the release run, one ``make signoff
THREADS=8`` on a fresh clone of commit 803f393 in 2 h 4 min (layout u3b,
the same layout as u3; pair run q18; run record "Release 2.0: the outline
at 62%"), and ``make handoff LAYOUT_RUN=u3b`` on the same build, which
passed with commit 803f393 and a clean tree in its manifest.

- The block ``glasgow_qe`` is signed off: ``SIGNOFF PASS glasgow_qe: 29
  passed``. The project's checks passed: the clock tree check, the hold
  buffer count, the abstract against release 2.0's table, ``SCAN PASS``,
  ``RESET PASS``, ``PAIR FLAT PASS`` and ``WELLS PASS`` (2,342 n-well
  pieces, each with a tap).
- The pair is not signed off: ``SIGNOFF OPEN qe_pair: 25 passed; open:
  lvs, parasitics, electrical, sdc``, the four ``tool:`` rows of
  ``signoff/pending``, each tried again and failing as its row describes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.2
   * - power at TT, cell area
     - 70.00 mW, 19,345 um2
     - 69.82 mW, 19,454 um2
   * - setup at SS, hold at FF (sign-off, both modes)
     - +17.2 ps, +9.8 ps
     - +47.8 ps, +3.8 ps
   * - insertion at SS: port registers, other registers, memories
     - 328.8 to 346.3, 328.2 to 348.0, 303.7 to 330.4 ps
     - 323.2 to 343.0, 322.0 to 349.7, 309.7 to 347.3 ps
   * - skew over all sinks
     - 44.3 ps
     - 40.0 ps
   * - hold buffers, on memory inputs
     - 5,721, 1,092
     - 6,726, 1,707
   * - utilization as synthesized, and with the final cells
     - 62.1%, 71.3%
     - 59.9%, 69.1%
   * - SLVT share of cells
     - 3.4%
     - 2.6%
   * - drop in the block, VDD and VSS
     - 0.477%, 0.455%
     - 0.532%, 0.521%
   * - drop in the chip grid, VDD and VSS
     - 0.44%, 0.76%
     - 0.497%, 0.703%
   * - pair with the views: setup at SS, hold at FF
     - +22.3 ps, +5.6 ps
     - +30.2 ps, +1.9 ps
   * - pair flat: hold at FF between the instances, on the outer inputs
     - +92.9 ps, +6.0 ps
     - +90.5 ps, +1.85 ps
   * - models against flat timing, largest difference
     - 5.2 ps
     - 4.9 ps

Weaknesses that stand in release 2.0:

- Setup at SS fell from +47.8 to +17.2 ps. The clock balance times
  insertion only, and it slowed the launching leaf of the worst path
  (``u_merge.pair_sum`` to ``u_merge.sum_word``) as the early end of the
  spread; the trim times setup after it, and sign-off passes with that
  margin.
- The pair's outer inputs keep +5.6 ps of hold at FF with the views and
  +6.0 ps flat, just over the aim of +5 ps, with 14 ps kept behind the
  input ports in the block.
- The hold trim's repair can stop short of its margin: on u3 it ended at
  10.6 ps against 11 ps on the trim's timing. The routing guard has fired
  only at its first call, after the removals, and counts markers, so a pin
  left open without a marker would pass it.
- The global router's overflow concentrates where the chain band passes the
  state column's west edge (119% of what detailed routing can fill at the
  tightest spot, 3.0% of the die over 100%), as in release 1.2 (117%,
  2.2%). Detailed routing ended clean.
- The pair's chip grid is a model: its bumps, straps and pitches are an
  assumption that the chip must meet, and its drop check draws each block's
  current on the block's middle row.
- The weaknesses of release 1.2 below stand where this release does not
  name them, except the thin hold margins, which it addresses.


Release 1.2
-----------

Release 1.2 is commit 43eb8e7. It keeps release 1.1's RTL, function, clock,
outline and pins, and rebuilds the clock tree's finish for the 190 clock
gates of 1.1. After routing, the tree's buffers at its two ends change
threshold voltage until the spread narrows, and the hold buffers that the
balanced tree no longer needs come out (design plan, Clock tree; run record
"Clock tree for the gated registers"). The memories hang two levels above
their register leaves, so that their inputs need fewer hold buffers. The
figures below come from the release run, one ``make signoff THREADS=8`` on
a fresh clone of commit 43eb8e7 in 2 h 40 min (layout r13c, the same
layout as r13 and r13b; pair run q14; run record "Release 1.2 run"),
beside release 1.1's from its release run.

- The block ``glasgow_qe`` is signed off: ``SIGNOFF PASS glasgow_qe: 29
  passed``. A first run on commit 8f2a664 (layout r13b, the same figures)
  passed every check of the design but failed the record check, which
  still held release 1.1's cell area; the figure was recorded (commit
  43eb8e7) and the run made again.
- The pair ``qe_pair`` is not signed off: ``SIGNOFF OPEN qe_pair (not
  signed off): 25 passed; open: lvs, parasitics, electrical, sdc``. The
  four open items are the pending rows, each a fault or limit of the
  sign-off command.
- ``make handoff LAYOUT_RUN=r13c`` passed on the same build: ``HANDOFF
  PASS: 10 views and 6 reports``, its manifest naming commit 43eb8e7 with a
  clean tree.

The project's own checks pass on the same layout (clock window and skew,
floorplan, twin pins, SLVT share, cells off the dont-use list, the abstract
against release 1.0's, scan shift, four-state reset simulation, flat timing
of the pair, the pair's n-wells), except the floorplan check's utilization,
which is listed as pending (below). Excerpts of the runs are in the run
records' "Sign-off excerpts", and ``make handoff`` packs the views and short
reports for the chip's team (integration notes, Hand-off package).

Release 1.2 is the drop-in for chips laid out on release 1.0's abstract:
releases 1.1 and 1.2 keep 1.0's outline, pins and obstructions, which ``make
checks`` compares row by row with the committed table of 1.0's abstract.
It rebuilds with ``git checkout 43eb8e7`` and ``make signoff THREADS=8``.

Targets
~~~~~~~

Release 1.2's figures come from its release run (layout r13c, pair q14, on
commit 43eb8e7; the first run, r13b and q13 on 8f2a664, gave the same
figures), release 1.1's from its release run (layout r8c, pair q11, on
commit e6e72e4), unless a row names another run. "Aim" marks release 1.2's
own aims inside the specification's limits; "bench" means the top-level
bench in the simulator and in the bench sign-off.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.2
     - release 1.1
     - measured by
   * - BN254 results bit-exact against the reference model
     - every result packet of eleven bench runs matches, on the RTL and on
       the synthesized and final netlists
     - the same
     - bench, sign-off ``gatesim``
   * - cycles per coefficient x lanes <= 408
     - 204.00 x 2 = 408, met at the bound
     - the same
     - bench ``workload``
   * - LANES within 1 to 5, about 80,000 cells
     - LANES = 2; 81,089 cells synthesized with the 16 memories (81,073
       without, as the sign-off command counts), 102,779 in the final
       layout without fill
     - 81,089 and 108,557
     - layout
   * - power on the workload at TT, memories at 3 and 2 mW (locked goal:
       at most 72 mW in 1.2, 92 mW in 1.1)
     - 69.82 mW; clock tree 6.28 mW (release 1.1: 6.29), hold buffers
       0.06 mW (0.14)
     - 69.92 mW
     - sign-off ``power``, ``make power-groups``
   * - cell area (locked goal: at most 19,600 um2 in 1.2, 20,694 um2 in
       1.1)
     - 19,454 um2
     - 19,900 um2
     - sign-off ``placement``
   * - outline and pins of release 1.0 (locked goal on die area, at most
       51,094 um2)
     - 202.176 x 252.72 um; outline, 1,117 pins in 1,153 shapes and 13
       obstructions equal to release 1.0's abstract
     - the same
     - sign-off ``goals``, ``make checks``
   * - clk 690 ps at SS, 5% OCV, 20 ps setup and 8 ps hold uncertainty
     - setup +47.8 ps at SS, hold +3.8 ps at FF, with extracted parasitics,
       in both modes
     - setup +38.7 ps, hold +11.5 ps
     - sign-off ``slack``
   * - insertion delay 300 to 380 ps at port registers (aim 305 to 375 ps)
     - 323.2 to 343.0 ps
     - 314.0 to 343.0 ps
     - ``make checks``, both modes
   * - insertion delay at most 380 ps elsewhere (aim 370 ps)
     - other registers 322.0 to 349.7 ps, memories 309.7 to 347.3 ps
     - other registers 309.1 to 365.9 ps, memories 337.6 to 365.0 ps
     - ``make checks``, both modes
   * - skew within 60 ps (aim 50 ps)
     - 40.0 ps over all sinks, 19.8 ps over the port registers
     - 56.8 ps and 29.1 ps
     - ``make checks``, sign-off ``clocks``
   * - hold buffers (aim: at most 7,000, at most 1,500 on the memory
       inputs)
     - 6,726; memory inputs 1,707 (aim missed), port registers 3,522,
       other registers 525, scan inputs 928, other 44
     - 12,202; 4,638, 3,866, 1,886, 1,593, 219
     - ``make checks``
   * - SLVT at most 32% of cells
     - 2.6% of the final cells
     - 3.0%
     - ``make checks``
   * - starting utilization 62%, outline 1.25 times as tall as wide
     - 59.9% as synthesized in release 1.0's outline (pending), 69.1% with
       the final cells; core aspect 1.250
     - 59.9% (pending), 70.0%
     - floorplan check
   * - static IR drop within 1% per rail in the block (half of 2%)
     - 0.532% on VDD and 0.521% on VSS, with sources where the chip grid's
       M8 straps cross the block's M7
     - 0.518% and 0.52%
     - sign-off ``ir``
   * - static IR drop within 1% per rail in the chip grid (the other half)
     - 0.497% on VDD and 0.703% on VSS over the pair with both blocks at
       69.82 mW
     - 0.50% and 0.70% (q10)
     - ``qe_pair`` sign-off ``ir``
   * - every east pin on its west twin's layer and track
     - floorplan check passes on the final layout
     - the same
     - ``make checks``
   * - eight scan chains, west to east, balanced
     - 8 chains of 4,351 flops; every clock gate opens with ``scan_en``;
       shift simulation of every chain passes on the hand-off netlist
     - the same
     - ``make checks``, ``make scan-sim``
   * - no control output unknown after reset (four-state simulation)
     - passes on the RTL and on the hand-off netlist
     - the same
     - ``make reset-sim``
   * - Liberty models at SS, TT and FF from the routed, extracted block
     - written, one session a corner, at clock pin transitions of 99, 92
       and 89 ps; the pair laid out with them reads means of 98.1, 90.8
       and 88.6 ps; memory arcs are estimates (typical-only views)
     - the same transitions; q11 read 98.1 to 103.3 ps at SS
     - ``make views``, ``make pair-flat``
   * - coverage 90% of lines and branches
     - 99.78% of lines and 99.59% of branches
     - 99.78% and 99.59%
     - sign-off ``coverage``
   * - mutants caught, 85% of the full draw and 70% of the control draw
     - 29 of 30 and 18 of 20
     - the same
     - sign-off ``mutants``
   * - two abutted instances meet setup at SS and hold at FF on the
       boundary, and agree with flat timing within 10 ps
     - model timing meets setup at SS (+30.2 ps) and hold at FF (+1.9 ps);
       flat, the 556 paths between the instances have +81.0 ps of setup at
       SS and +90.5 ps of hold at FF, and agree with the models within
       4.1 ps, the outer ports within 4.9 ps and the reset's tap paths
       within 0.5 ps
     - models +19.7 and +14.8 ps; flat +61.3 and +107.0 ps; within 3.6,
       4.4 and 0.9 ps
     - ``qe_pair`` sign-off ``slack``, ``make pair-flat``
   * - sign-off
     - block ``SIGNOFF PASS`` (29 passed); pair ``SIGNOFF OPEN``, 25
       passed, four pending items open
     - block ``SIGNOFF PASS`` (29 passed); pair ``SIGNOFF FAIL`` on lvs
       wells, three ``tool:`` items open
     - release run records

Closed
~~~~~~

Release 1.0 closed the specification and review table, the reference
model, the RTL, benches, coverage, mutants, the constraints, the flow to
GDS, the block's sign-off, the views and the hand-off package, the pair's
layout and timing, and CI. Release 1.1 closed the memories at their stated
power, clock gating of every unit, power and cell area under their goals,
release 1.0's outline and pins checked on every abstract, the pair's drop
and a content-checked hand-off. Release 1.2 closed the cause of the pair's
n-well failure (a fault of the sign-off command, with an own check standing
in), a clock tree balanced after routing to 40.0 ps of skew, hold buffers
trimmed to 6,726, the locked goals of 72 mW and 19,600 um2, the design
review of the new clock tree (findings C1 to C6), views whose clock pin
transitions match the pair laid out with them within 2 ps, and a release
run with the block signed off and the hand-off made.

Open
~~~~

Each open item is a row of ``signoff/pending``:

- ``qe_pair:lvs:wells`` (``tool:``): the command's LVS fails the n-well
  piece of each instance that holds the block's only
  ``BUFx12_ASAP7_75t_L`` cell, the master of the pair's own tap buffers
  (one piece in each instance in release 1.2, two in 1.1, which held 11 and
  4 taps). Every cell of the block in the pair's GDS equals the block's
  GDS, and with only that cell's name changed in a diagnostic copy the item
  passes (run record "Pair LVS wells"). ``make pair-wells`` stands in:
  every one of the pair's 2,358 n-well pieces holds a tap.
- ``utilization``: the netlist fills 59.9% of the core as synthesized,
  against the 62% start within the floorplan check's 2 points. The outline
  is release 1.0's, sized at 61.9% of its netlist, and stays so that later
  releases replace 1.0 in a chip; the gates of 1.1 took out about 950 um2
  of enable muxes. Release 2.0's outline addresses this item.
- Three ``tool:`` items at the pair, where the command sees the block only
  through its views, with the stand-in named in each row. The port budgets
  (``qe_pair:sdc`` input and output delays, in the whole and the early run)
  are read against the clock port because the instances' registers are
  hidden, while ``make pair-flat`` times the same ports flat against the
  registers. The parasitics of the 1,668 nets that join by abutment have no
  wire (``make pair-flat`` reads the blocks' own SPEF under both
  instances). The pair's ports are the blocks' pins, buffered inside each
  block, so the port buffer item finds none (the block's own electrical
  check passes). Each still failed under the command's version 1.6d (run
  q12).

Aims of release 1.2 that are missed, with the best figure and its cause:

- Hold buffers on the memory inputs: 1,707 against 1,500. The memories
  hang two levels above their register leaves, but three of them (two ring
  memories and one state memory) came too early on the tree there and stay
  one level up, where their inputs need one or two buffers each. The tree
  levels near those memories offer no branch in between (run record "Clock
  tree for the gated registers", layouts t12, t13 and r13).

Weaknesses that stand
~~~~~~~~~~~~~~~~~~~~~

- Sign-off hold is +3.8 ps at FF (release 1.1: +11.5 ps). After the clock
  balance the flow's own timing put the worst end at 5.3 ps, which the hold
  trim leaves as it is, and the command reads it about 2 ps lower. The
  outer chain inputs of the pair keep +1.85 ps of hold at FF in flat
  timing, and the pair's sign-off reads +1.9 ps of hold at FF with the
  views. Release 2.0's hold trim is aimed at this.
- The clock balance and the hold trim run on the routed layout. Any change
  that routes the block again must run them again, and their guards (a
  failed routing of the trim stops the flow) have not been seen failing.
- The gated RTL is proved equal to its own synthesized and final netlists,
  not to release 1.0's RTL. The benches and unit benches compare every
  result packet and every forwarded packet (review G6).
- The chip grid of the pair fills M8 and M9 over the blocks, so the chip
  has no routing track there, and its straps and bump rows stand on the
  blocks' middle row, where the drop check draws the current. Its 0.5 um
  gaps break the deck's M8.S.8 and M9.S.8 rules, which the sign-off command
  does not judge because a stock block breaks them too.
- Six mutants that survived release 1.0's mutation checks are answered by
  argument only (two in the block, four in the pair), and two more are
  proved to change nothing on the ports after reset (``make formal``), the
  first of them resting on two facts read from the RTL. On the gated RTL
  the bench sign-off caught 29 of 30 mutants in the full draw and 18 of 20
  in the control draw. Its survivors are the merge's ``w_mode`` reset
  (proved), a divider skip condition that changes only time (argued, as in
  release 1.0), and a surplus of half-free reports from the configuration
  unit that the top-level bench cannot see. The configuration unit bench
  fails on that mutant (14 reports for 12 chunks).
- The gated RTL simulates slower. The bench check's runs took 48.9 s in
  release 1.2's run (46 s in 1.1's) against 30.1 s for release 1.0, and the
  command notes that over 40 s slows gatesim and the mutants.
- The test command's time was measured on fresh clones, not on the CI
  machine (Test command time, below).

These and the weaknesses found before are listed in the run records of
``runs/``, in the design review and in the run record "First mutation run".

Release 1.1
-----------

Release 1.1 is commit e6e72e4. It changes the RTL for clock gating only
(design plan, Clock gating, and review findings G1 to G6): 190 clock gates
in place of 48, 81,089 cells synthesized in place of 88,116, the same 34,808
registers and the same cycles. The outline, pins and abstract are release
1.0's. From this release on, the sign-off command reads the memories' views
without their power groups, so each memory counts at its stated 3 or 2 mW.

Its release run, one ``make signoff`` on a fresh clone of that commit in
2 h 34 min (layout r8c, pair q11), gave ``SIGNOFF PASS glasgow_qe: 29
passed`` and ``SIGNOFF FAIL qe_pair``, which failed only on the n-well item
that release 1.2 lists as a fault of the sign-off command (run records
"Release 1.1 run" and "Pair LVS wells"). Its figures are in the targets
table of release 1.2 above: 69.92 mW against the goal of 92 mW, 19,900 um2
of cells against 20,694 um2, setup +38.7 ps at SS, hold +11.5 ps at FF,
skew 56.8 ps, 12,202 hold buffers, and a pair drop of 0.50% on VDD and 0.70%
on VSS (run q10). It rebuilds with ``git checkout e6e72e4`` and ``make
signoff THREADS=8`` beside the locked limits of that time.

Release 1.0
-----------

Release 1.0 is commit 065451b. Its RTL was frozen at commit 652b78e: LANES
= 2, the outline 202.176 x 252.72 um (core 198.72 x 248.40 um), 61.9%
utilization as synthesized (88,116 cells).

Its figures come from one ``make signoff`` on a fresh clone of that commit
in 3 h 10 min (layout r7, pair q9, run record "Release run"): ``SIGNOFF
PASS glasgow_qe: 29 passed`` and ``SIGNOFF OPEN qe_pair``, open on the
pair's drop and the three ``tool:`` items. The block met setup by +38.6 ps
at SS and hold by +9.4 ps at FF, with 9,755 hold buffers, 54.3 ps of skew
and a drop of 0.52% on each rail. Its reported power of 166.5 mW counted
each memory at 7 or 6 mW. With the memories at their stated power its
layout draws 102.1 mW, and the pair's drop on its grid reads 0.73% on VDD
and 1.03% on VSS (runs m1 and m2, run record "Memories at their stated
power"), against 1.19% and 1.68% as first counted. It rebuilds with ``git
checkout 065451b`` and ``make signoff THREADS=8`` beside the locked limits
of that time.

Test command time
-----------------

``make ci`` took 32 minutes on the CI machine with eight threads, on a clean
clone of commit 1ec033b before release 1.0. Two of its stages took time
that they did not need:

- The early sign-off of the placed block ran in series, although it reads
  only the placed design and times it in sessions of one thread each. It
  now starts after the floorplan check on two threads of its own, runs
  beside the clock tree, routing and every stage after them, and its
  verdict is taken at the end. Its last run in the main build took 5 min
  56 s by its files' times. It adds two threads to the eight of the layout
  stages, so the CI machine needs ten cores to run both at full speed.
- The block's views were written twice, once for the equivalence check and
  again for the pair. They are now written only when the final GDS or the
  views' own scripts, constraints or clock pin transitions change, and
  ``make views`` still writes them on request.

The stages were timed here with one to three threads, on a machine shared
with other jobs, so the figures are upper bounds for the CI machine. The
whole test command then ran on fresh clones, with an empty home folder and
the read-only lock beside the clone, and passed every time:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - time
     - beside
   * - 1.0
     - 386692c, 32a53f4
     - 26 min 15 s, 26 min 37 s
     - the release run
   * - 1.0
     - aaea306, the release's README
     - 26 min 47 s
     - nothing
   * - 1.1
     - afec8a7, the gated RTL and the flow of release 1.1
     - 26 min 4 s
     - two sign-off runs
   * - 1.2
     - 8f2a664, the release commit of the first run
     - 26 min 3 s
     - a release run
   * - 1.2
     - 746a358, which adds only documents, a report target and the
       recorded cell area
     - 26 min 25 s
     - a release run
   * - 2.0
     - 803f393, the release commit of the release run
     - 19 min 59 s
     - the release run
   * - 2.0
     - 5b76ff0, which adds documents, the pending row's text and the
       trim guard check's comparison with the unchanged input
     - 19 min 8 s
     - nothing
   * - 2.1
     - af1378f, release 2.1's documents on the release commit 40eb399,
       with the pair's n-well row removed, on a new machine of the same
       kind
     - 23 min 2 s
     - nothing
   * - 2.2
     - a2177ca, the release commit of the release run
     - 32 min 36 s
     - the release run

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - ``make model``
     - 1
     - 2.5 s
   * - ``make formal``
     - 1
     - 64 s
   * - ``make unit``
     - 1
     - 2.7 s
   * - ``make sim``
     - 3
     - 20.7 s
   * - bench sign-off: bench check, then mutants
     - 3
     - 168 s, then 1,086 s
   * - ``make views``, now once instead of twice
     - 1
     - 131 s; the second request takes 0.6 s
   * - early sign-off, now beside the layout
     - 2
     - 9 min 37 s
   * - ``make equiv``
     - 1
     - 55 s
   * - ``make checks``
     - 1
     - 29 s
   * - ``make scan-sim``, ``make reset-sim``
     - 1
     - 11 s, 1.4 s
