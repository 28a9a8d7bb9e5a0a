Glasgow-QE design plan
======================

Glasgow-QE is the Shplonk quotient engine of a KZG proof accelerator. One
instance computes, for up to 32 polynomials over the BN254 scalar field, the
quotient h and the witness W described in the interface specification. It is hardened once in ASAP7 as the macro
``glasgow_qe`` and placed 32 times by abutment, in four rows of eight, on one
clock ``clk`` of 690 ps at SS, 0.63 V, 100 C. ``qe_pair`` is the integration
top of two abutted instances and their clock tap.

Every multiply, subtract and compare of field elements runs on the Montgomery
lanes. The other units are schedulers around four memories; the only adder
outside the lanes is the merge accumulator's, which adds products into the
quotient ring.

Arithmetic
----------

A lane computes ``mont(a, b) + c mod q`` for three fully reduced operands,
and returns a fully reduced result. This one operation covers everything:

- a product: c = 0;
- a product and add: the division stages, ``c = a_i + t c``;
- a subtract: ``x - y = mont(y, NEG_ONE) + x``, with ``NEG_ONE`` the Montgomery
  form of q - 1;
- a compare: x equals y when ``mont(y, NEG_ONE) + x`` is zero.

The lane is CIOS over eight 32-bit words on one pipelined 32x32 multiplier.
A row i makes 8 products a_j b_i, one product m = t_0 n' mod 2^32, and 8
products m n_j, so a multiply is 8 x 17 = 136 word products. The addend's word
c_i joins the accumulator at word 8 during row i; after the eight shifts it
has added exactly c. The sum stays below 3q and two conditional subtracts
reduce it.

The reduction word m of row i needs t_0 after a_0 b_i is added, which is a
multiplier latency after a_0 b_i is issued, and the products m n_j need m.
The lane hides both with two multiplies in flight. It alternates half rows of
its two jobs: the products a_j b_i and m of job A, then the products m n_j of
job B, then those of job B's next row, and so on. Each job then has 8 or 9
issue slots between a product and its first use. A product takes six cycles
from issue to the accumulator: the operand registers, three stages of
carry-save adders, a stage that reduces the product's low half, the previous
product's high half and the accumulator word to two rows, their sum, and the
word carry. A seventh cycle would end slot 1's final compare in the cycle of
its next start. A job slot is freed when the job's last
product issues, and its final carry and subtracts finish in a separate tail
stage, so that a queued job starts at once. With jobs queued the multiplier
issues a product on every cycle, a lane finishes one multiply every 136
cycles, and each multiply takes about 290 cycles from issue to result.

``qe_pkg`` holds ``LANES`` (planned 4, accepted 1 to 5), the modulus and the
Montgomery constants.

Throughput
----------

A two-point set costs three multiplies per input coefficient: two division
stages and one merge product. Four lanes give 4 / 136 multiplies a cycle, so
one coefficient every 3 x 136 / 4 = 102 cycles. The bench reports this as
``FIGURE cycles_per_coefficient`` over the steady part of a quotient pass with
P a multiple of 4 and two-point sets.

The carry of a stage is needed again by the same polynomial's next
coefficient. A chunk interleaves four polynomials (G = 4), so one polynomial's
coefficients are 4 x 102 = 408 cycles apart, which exceeds the lane latency of
about 290 cycles plus the issue pipeline. Shorter groups, one-point sets and
LANES = 5 wait for the carry and run slower but never wrong.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``qe_lane`` (x LANES)
     - ``mont(a, b) + c``, two jobs in flight
   * - ``qe_lane_pool``
     - takes jobs from three clients by fixed priority onto one operand bus,
       gives each to the free lane that will start it soonest (each lane
       announces the wait of a job taken now), and returns results on one
       result bus with their tags, in completion order
   * - ``qe_cmd_chain``
     - command chain node: port registers, ingress buffer, decode,
       enumeration, spine, credits, link initialization, command queue
   * - ``qe_res_chain``
     - result chain node: the same buffer, spine and credits, and slots for
       local packets
   * - ``qe_config``
     - batch registers, points, pair weights, z, the two power sets, phase
       control, coefficient halves and their ``HALF_FREE`` reports
   * - ``qe_remainder``
     - Newton remainders, the stage check, the linearization scalars
   * - ``qe_divider``
     - the division sequencer: stage and merge-product jobs of the quotient
       pass, and the product jobs of the linearization pass
   * - ``qe_merge``
     - the quotient ring, window control, the division by (X - z), result
       and status emission
   * - ``qe_sram_256x64``, ``qe_sram_64x256``
     - memory wrappers with registered inputs and read data
   * - ``qe_clock_gate``, ``qe_reset_sync``
     - clock gate and reset pipeline wrappers

Memories
--------

All are kit fakeram macros with a typical view only, so their timing is an
estimate and carries a 10% derate. Each wrapper registers the macro's inputs
and its read data, so a read issued in cycle t returns its data in cycle
t+3. The hold buffers of the macro inputs sit between the wrapper registers
and the pins.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organization
   * - coefficient halves
     - 8 x ``fakeram_256x64``
     - two halves of four macros; a 256-bit coefficient is one word of the
       four, at its chunk entry
   * - quotient ring
     - 4 x ``fakeram_256x64``
     - 256 positions of h or L, entry = position mod 256; four windows of 64
   * - state
     - 4 x ``fakeram7_64x256``
     - macro j belongs to point t_j. Entry p holds the claimed evaluation
       f_p(t_j), and after setup the Newton coefficient of r_p for that point.
       Entry 32+p holds the carry of p's stage at t_j. In the linearization
       pass, entry 32+p of macro 0 holds c_p and of macro 1 holds
       -c_p r_p(z).

Keeping each point's values in its own macro lets a stage read its own carry
and the previous stage's carry in the same cycle.

Batch phases
------------

``qe_config`` keeps the phase. Reset and the end of a batch enter ``CLEAR``,
in which the state memory is written to zero (64 cycles); after reset the
quotient ring is cleared too by ``qe_merge`` (256 cycles). Emission and the
division by (X - z) write zero back into every ring entry that they read, so
the ring is empty at the end of every batch. ``CLEAR`` then gives ``IDLE``,
where ``BATCH`` enters ``SETUP``, which takes
points, weights, masks and evaluations until ``SETUP_GO``, which enters
``NEWTON``. After the remainders, ``QPASS`` runs the quotient chunks,
``QCHECK`` compares every stage's remainder, ``LSCALAR`` computes the
linearization scalars group by group, ``LPASS`` runs the linearization chunks,
and the last ``WCOEF`` and ``BATCH_DONE`` lead through ``CLEAR`` back to
``IDLE``.

.. list-table::
   :header-rows: 1

   * - phase
     - state memory owner
     - leaves when
   * - ``CLEAR``
     - ``qe_config``
     - state (and after reset the ring) cleared
   * - ``IDLE``
     - none
     - ``BATCH``
   * - ``SETUP``
     - ``qe_config`` (evaluations)
     - ``SETUP_GO``
   * - ``NEWTON``
     - ``qe_remainder``
     - all remainders written, ``SETUP_DONE`` sent
   * - ``QPASS``
     - ``qe_divider``
     - the last quotient chunk complete
   * - ``QCHECK``
     - ``qe_remainder``
     - all stages compared and the last h window emitted, ``QUOTIENT_DONE``
       sent
   * - ``LSCALAR``
     - ``qe_remainder``
     - the last group's scalars written
   * - ``LPASS``
     - ``qe_divider``
     - ``BATCH_DONE`` sent, into ``CLEAR``

Remainders
~~~~~~~~~~

The remainder r_p is kept in Newton form over the points of S_p in increasing
index, s_0 < s_1 < ... < s_(m-1). Its coefficient d_k is the divided
difference of the claimed evaluations over s_0 .. s_k, and it is computed in
place, in the state entries where the evaluations arrived:

   for l = 1 .. m-1, for k = m-1 down to l:
   D[s_k] = (D[s_k] - D[s_(k-1)]) * w(s_k, s_(k-l))

with w(a, b) = 1 / (t_a - t_b) the pair weight. Each update is two lane jobs,
a subtract and a product. ``qe_remainder`` runs them for up to eight
polynomials at once, so that the lanes stay busy.

The staged division of f_p leaves, as the remainder of stage k, exactly the
divided difference of f_p over s_0 .. s_k. The check in ``QCHECK`` compares
each with d_k. This divides f_p rather than f_p - r_p, which gives the same
quotient, because r_p has lower degree than Z_(S_p), and the same stage
checks, because stage k of f_p - r_p would end with the difference of the two.
It saves subtracting r_p's monomial coefficients, which the Newton form does
not have.

Linearization scalars
~~~~~~~~~~~~~~~~~~~~~

With e_l = z - t_l: Z_T(z) is the product of e_l over T, and
-Z_T(z) is kept in ``qe_config``. For each polynomial,
r_p(z) = d_0 + e_(s_0) (d_1 + e_(s_1) (d_2 + e_(s_2) d_3)),
c_p = gamma^p times the product of e_l over T \\ S_p, and
-c_p r_p(z) is stored for the product at position 0, so that each polynomial
subtracts its own share of the constant term and no sum is needed.

Quotient pass
~~~~~~~~~~~~~

``qe_divider`` runs one engine for each stage and one for the merge product,
for each of the four polynomials of each of the two halves. An engine issues
the job of step s (position i = N-1-64r-s) when:

- it has no job in flight, so its own carry from step s-1 is written;
- the stage before it has written step s (stage 0 reads the coefficient);
- the stage after it, or the merge engine after the last stage, has issued
  step s-1, so the carry it will overwrite has been read.

A stage k is idle at positions below k, and its job at position k leaves its
remainder. The merge engine is idle at positions below m. The merge product
of position i adds gamma^p q to h at position i - m, and is issued only when
that position's window is in the ring (fewer than four windows ahead of the
oldest one not yet emitted).

A loaded half starts once every chunk loaded before it has started. A
quotient chunk that starts while the other half runs a quotient chunk of the
same group, other than in the cycle in which that chunk completes, trails
it: each of its stage engines issues step 0 only after the leading chunk's
engine of the same stage has written step 63 and the engine after it has
issued step 63, which carries the rules above from one chunk to the next. Trailing ends when the leading chunk completes, before its half can
be loaded again. A chunk is complete, and reported free, when every engine
has passed its 64 steps, issued or idle, and every stage result is written.

Linearization pass
~~~~~~~~~~~~~~~~~~

A linearization chunk issues ``mont(c_p, f) + x`` for each entry, with x =
-c_p r_p(z) at position 0 and zero elsewhere, to be added to L at the same
position. An h chunk issues ``mont(-Z_T(z), h) + 0``. When every chunk of a
range has been issued and added, ``qe_merge`` divides that range of L by
(X - z) with jobs ``mont(z, carry) + L_i``, one at a time, and emits each
carry.

Internal interfaces
-------------------

Unit ports are fixed here so that the units can be written and tested apart.
Widths: a word ``[255:0]``, a header ``[15:0]``, a tag ``[15:0]``.

Lane pool
~~~~~~~~~

Each client c (0 ``qe_remainder``, 1 ``qe_divider``, 2 ``qe_merge``) has
``job_valid[c]``, ``job_ready[c]``, ``job_a``, ``job_b``, ``job_c`` and
``job_tag``. A job is taken in a cycle where valid and ready are both high.
The client holds its job until then. Priority is 2, then 1, then 0. The pool
takes at most one job a cycle.

Results come on ``result_valid``, ``result_data`` and ``result_tag`` for one
cycle, with no back pressure. Tag bits [15:14] name the unit that takes the
result:

.. list-table::
   :header-rows: 1

   * - [15:14]
     - taker
     - rest of the tag
   * - 0
     - ``qe_remainder``
     - its own
   * - 1
     - ``qe_divider``
     - [13] half, [12:11] slot k, [10:9] stage
   * - 2
     - ``qe_merge``, add into the ring
     - [7:0] ring entry; [9:8] window mod 4
   * - 3
     - ``qe_merge``, division by (X - z)
     - its own

A lane is ``qe_lane`` with ``in_valid``, ``in_ready`` (a free job slot),
``in_a``, ``in_b``, ``in_c``, ``in_tag``, and ``out_valid``, ``out_ready``,
``out_data``, ``out_tag``; a lane holds a finished result until the pool takes
it.

Memories
~~~~~~~~

A memory port is ``ce``, ``we``, ``addr``, ``wdata`` and, three cycles after a
read, ``rdata``. The top multiplexes the owners onto each memory:

- coefficient half h: ``qe_config`` writes while the half fills, and
  ``qe_divider`` reads while it processes;
- state macro j (four ports, one a macro, 6-bit address): by phase, as in the
  table above;
- quotient ring: ``qe_merge`` alone.

Between units
~~~~~~~~~~~~~

- ``qe_cmd_chain`` to ``qe_config``: ``own_valid``, ``own_ready``,
  ``own_header``, ``own_payload`` from the command queue.
- ``qe_config`` to the others: ``phase``, ``batch_p``, ``batch_nt``,
  ``batch_nb``, the masks (32 x 4 bits), the points, the pair weights, z,
  ``neg_zt``, the power sets, and for each half its state, kind, group and
  range.
- ``qe_divider`` to ``qe_config``: ``half_done[1:0]``, a pulse when a half's
  chunk is complete; to ``qe_merge``: ``acc_issue`` with the window of each
  accumulate job issued, and ``range_issued``, the number of ranges whose
  every accumulate job has been issued.
- ``qe_merge`` to ``qe_divider``: ``window_emitted``, the number of windows
  emitted, which limits the accumulate jobs.
- Status requests to ``qe_merge``, which emits them and the coefficient
  packets through ``qe_res_chain``: each source has ``status_valid``,
  ``status_ready``, ``status_code`` and ``status_payload[31:0]``.

Reset and clocks
----------------

``rst`` passes a port register at the pin and one register in each unit
(``qe_reset_sync``), so every register sees it two cycles later. Registers
that hold only data have no reset. Register banks that load rarely (points,
weights, powers, z, operand registers of the lanes) are clock gated through
``qe_clock_gate``, an ICG cell with its test enable on ``scan_en``.

Clock gating
~~~~~~~~~~~~

Release 1.0 clocked about 20,000 of its 35,000 flops in every cycle, either
with no enable or with the enable built as a mux in front of the flop, and
they drew 37 mW of its 102 mW (memories at their stated power). A gated flop
draws about a sixth of the power of a clocked one, and the clock buffers behind a closed
gate draw nothing. Release 1.1 therefore gates by these rules:

- Every register bank of about 16 flops or more that loads under a condition
  gets a ``qe_clock_gate`` whose enable is exactly that condition. The
  ingress buffers of both chains get one gate per entry, which covers its
  header and payload.
- A bank that is loaded every cycle but read only together with a valid bit
  loads only in a cycle in which the valid bit that it is loaded with is
  set, which is the incoming valid or a local result that fills a slot.
  This covers the chains' spine payloads, whose east port register already
  holds its last packet while ``*_out_valid`` is low. Gating the payload on
  the stage's own valid would send the first packet after an idle spell
  with the payload of the packet before it.
- In each memory wrapper the address register loads only with ``ce``, the
  write data register only with ``ce`` and ``we``. The macro takes an access
  one cycle after the wrapper's port and changes its output in the cycle
  after that, so the read data register loads at the end of that cycle, on
  ``ce`` delayed through two registers. The macro reads address and data
  only with its enable and changes its output only after an access (a write
  returns the old word), so the wrapper's ports are unchanged.
- A bank with a synchronous reset has the reset in its gate's enable, or
  stays ungated.
- Port registers stay on the free clock. They need their own insertion
  window at the pins, and the port paths have no time for a gate's delay.
- The lanes' pipeline registers stay on the free clock, because the lanes
  are busy in nearly every cycle of the quotient pass.

Every gate's test enable is ``scan_en``, so in shift every flop is clocked
and every chain shifts. In ``func`` the test enable is held at 0 by case
analysis. The tree builder treats a gate's clock pin as a sink and builds a
tree of its own below the gate, so the registers behind a gate can arrive
later than free ones by the gate's delay and its tree. The insertion window
and the skew are measured at register and memory clock pins, never at
gates, and the gates' own enable setup is timed as any other setup check
at SS. An enable is the bank's load condition as it stands, with no
register added, since a registered enable would move the load a cycle
later. The gated RTL is shown equal to the synthesized and the routed
netlist by the equivalence check, and the unit benches and every run of the
top-level bench pass unchanged, with the same cycles per coefficient. The
gated RTL is not proved against release 1.0's RTL. The benches compare
every result packet with the reference model's, and the chain runs check
every forwarded packet and its latency.

The memories count at their stated power, 3 mW for each 256x64 and 2 mW
for each 64x256. The sign-off command adds this figure to each memory's own
power, and the kit's memory views carry about 4 mW of clock energy and
leakage of their own, so the command is given copies of those views with
the power groups taken out and every timing group kept. ``make
memory-views`` writes them into the build folder from the kit at build
time, and they are never committed.

Floorplan
---------

The outline is 1.25 times as tall as wide and holds the synthesized netlist
at 62% utilization of cells and macros over the core. Its width is a whole
number of 1.728 um, the least common multiple of the site and of the M1,
M3, M5 and M7 pitches, so that abutted copies keep every vertical track and
site. The core keeps 1.728 um at the sides and 2.16 um (eight rows) at the
top and bottom.

Release 2.0 sizes the outline from the gated netlist of release 1.2, which
synthesizes to 29,602 um2: 14,951 um2 of cells and 14,651 um2 of macros.
The scan flops that replace its flops after the floorplan add 2,526 um2.
For a width of n x 1.728 um the core is (1.728 n - 3.456) by
(2.16 n - 4.32) um:

.. list-table::
   :header-rows: 1

   * - n
     - outline
     - core
     - utilization
   * - 114
     - 196.992 x 246.24 um
     - 193.536 x 241.92 um, 46,820 um2
     - 63.2%
   * - 115
     - 198.72 x 248.40 um
     - 195.264 x 244.08 um, 47,660 um2
     - 62.1%
   * - 117 (releases 1.0 to 1.2)
     - 202.176 x 252.72 um
     - 198.72 x 248.40 um, 49,362 um2
     - 60.0%

We take n = 115. The height is a whole number of rows (920 of 0.27 um).
Releases 1.0 to 1.2 kept the outline that release 1.0's ungated netlist
(30,217 um2) filled at 61.9%, so that they could replace each other in a
chip.

A chain band 35 um tall runs east to west through the middle of the core
(106.7 to 141.7 um) and holds both spines, the port registers, the ingress
buffers and the decode. The macros stand in four columns, each with half its
macros below the band, flush with the core's bottom edge, and half above it,
flush with the top edge, every macro with a 2 um halo:

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - pins
     - width with halos
     - stack on each side
   * - coefficient, west
     - 4 x 256x64 (16.72 x 42.0 um)
     - east
     - 20.72 um
     - 92.0 um
   * - coefficient, east
     - 4 x 256x64
     - east
     - 20.72 um
     - 92.0 um
   * - state
     - 4 x 64x256 (33.25 x 46.8 um)
     - west
     - 37.25 um
     - 101.6 um
   * - quotient ring
     - 4 x 256x64
     - west
     - 20.72 um
     - 92.0 um

Each side of the band leaves (244.08 - 35) / 2 = 104.54 um, so the state
stacks fit with 2.9 um to spare and only because they sit tight to the
core's edges. Snapped to rows and to the M4 tracks of their clock pins,
they leave 42.1 um between them, and the band keeps its full height across
the state column. The floorplan script finds each column's macros by name,
measures its stacks against this room and stops if one does not fit.

The west coefficient column and the ring stand flush with the core's west
and east edges, and the halo blockages are clipped to the core, so their
outer halos take no core width. From west to east the columns take
16.72 + 2 + 10 + 20.72 um (the 10 um channel
between the coefficient columns carries the west column's pins and their
hold buffers), then 75.9 um of core for the lanes and the divider, the
state column (37.25 um), 13.9 um for the merge logic (its synthesized area
at the placement density of 0.68, at least 10 um), and the quotient ring
(18.72 um) against the east edge. Release 1.2's outline gave the centre 79.3 um. The final
cells of release 1.2 (19,454 um2) fill 71.5% of this core after the macros,
against 69.1% in the old one, and the central region and the band carry
most of the routing: each layout is judged at placement and global routing
on its overflow and on the congestion map over the central region and the
band before it is routed in detail.

The pins span 80 um of the west and east edges centred on the band, 334
twin pairs on M4 and 222 on M6, out of 1,667 and 1,094 free tracks. Every
east pin takes its west twin's layer and track, the eight scan chains run
west to east, and clk, rst and scan_en stand on the south edge within 5 um
of the southwest corner. These follow from the core's centre line and
corner, so the pin script places them unchanged in the new outline.

The power grid, the taps and end caps, and the keep-outs over the channels
are drawn by the same scripts from the core and the macros' places. The
chip grid's M8 straps cross the block's M7 straps at new places on the new
row pitch (see Chip grid), so the drop check's supply sources are written
again from the routed layout.

Clock tree
----------

The clock enters at the southwest corner. Three BUFx24 LVT buffers carry it
on a line to the core centre, and the tree builder balances an LVT tree of
BUFx4f to BUFx24 below the last of them, with the clock gates as sinks and
a tree of its own below each gate. Clock nets above the leaves run on M6
and M7, and the trunk's nets carry a rule of double spacing. The plan's
double width is not drawn, because M6 and M7 allow widths of 32 nm or of
160 nm and more.

Before the tree is built, the register behind each chain, credit and reset
port is moved with its buffers to the core edge beside its pin, so the port
paths see no long wire. The memories leave the clock net for the tree and
each then gets a buffer of its own, fed two levels above the nearest
register leaf and never behind a clock gate. One level above the leaves a
memory came as late as the registers that drive its inputs, and those
inputs took 4,638 hold buffers (layout r8). The estimate reads the memories
17 to 23 ps later than extraction after routing does, so a memory that the
estimate puts before 322 ps goes back one level, and one that it puts after
325 ps goes one level further up unless that brings it before 322 ps. In
layout u1, with only the first rule at 310 ps, the four memories routed at
335.6 to 342.6 ps took 644 of the 1,686 hold buffers on memory inputs.
After the tree the SDC is read again with the port
budgets at the mean clock arrival, and timing is repaired at SS and FF
together.

The targets at SS are 300 to 380 ps of insertion delay at every port
register, at most 380 ps elsewhere, and a skew within 60 ps. The project's
clock tree check measures them on the routed layout in each mode. We build
the tree to 305 to 375 ps at the port registers, at most 370 ps elsewhere
and a skew within 50 ps, so that the chip's clock tap and the views keep a
margin. The west port registers hang from the first leaves of the tree, so
after the tree is built every leaf's port registers that read less than
328 ps on the estimated wires get an LVT buffer of their own, which puts
them about 18 ps later. The estimate reads the clock pins about 20 ps later
than extraction after routing does.

Balance after routing
~~~~~~~~~~~~~~~~~~~~~

With 190 gates the builder's tree (layout r8) reached every register at 8
or 9 levels, but the gates hang from levels 5 to 8. The 74 gates at level 5
each clock 256 registers or more through a tree of three levels of their
own, and those trees spread up to 32 ps by themselves. Routing then moves
single leaves against the builder's estimate, and the registers spread
56.8 ps after routing. Gates copied to the leaves, and the builder's own
skew limit, did not narrow the spread after routing (record r21).

The routed tree is therefore balanced on its extracted wires. The cells at
the two ends of the spread change their threshold voltage, which keeps
their footprint and pins, so that placement and routing stay as they are.
The latest leaves go to SLVT and the earliest to RVT, one cell at a time,
each end trying the buffers on its way up to the trunk, nearest first, and
a swap stays when its end moves inward and the spread does not widen. No
swap may take a port register out of 305 to 375 ps or any register over
370 ps. The trunk and the clock gates keep their cells. The memories are
kept out of the spread, and the cells above a memory keep their flavor,
since a later memory clock would cost its inputs hold time. A memory that
comes after the latest register gets a faster buffer of its own, and one
that comes more than 48 ps before the latest register a slower one, so that
the skew over registers and memories stays within the 50 ps aim.

Hold repair runs on the tree's estimate and again on the global routes,
with a margin of 15 ps, on clock arrivals that routing and the balance then
move. Once balanced, each chain of hold buffers therefore loses buffers from
its end while its hold slack stays at 11 ps or more, with 2 ps in hand for
the change in load and slew, at SS and at FF, each corner timed in a
session of its own on extracted wires with the constraints' 5% derates and
8 ps of hold uncertainty, as sign-off times them. The changed nets are
routed again, and every end below 11 ps at either corner then gets hold
buffers from the allowed cells, whether the trim or the balance took its
slack. Chains behind an input port keep 14 ps, because the abutted pair
times those inputs about 6 ps tighter than the block (pair q16: 4.9 ps
flat on the west instance's outer inputs with 11 ps kept). The balance
moves clock arrivals only; the hold that it costs is timed in the trim's
sessions right after it. Release 1.2 repaired only ends below both 10 ps and the worst slack
before the trim, which left 5.3 ps after the balance and 3.8 ps at
sign-off. Sign-off reads hold about 2 ps tighter than the trim, so the
11 ps margin aims at 8 ps or more at FF at sign-off. The repair itself can
stop a little short: on layout u3 it ended at 10.6 ps on the trim's timing
and sign-off read +9.8 ps.

Scan
----

Every register is a scan flop in one of eight chains, from ``scan_in[i]``
on the west edge to ``scan_out[i]`` on the east edge, balanced within one
register. The memories are not on the chains. After placement the flops are
dealt by height into one stripe for each chain and stitched up and down
columns from west to east. SDFH has only an inverted output, so every link
inverts the shifted data, which the shift simulation allows for.

A link whose capture flop is clocked later than its launch flop needs hold
delay in shift. Stitched by location alone, almost every link crossed from
one leaf of the clock tree to another (21,823 of 34,800 links in layout
r5), and 9,930 hold buffers, 59% of all, sat on the scan inputs. Once the
tree is built, each chain therefore keeps its flops but visits them leaf by
leaf, the leaves in the order that the old chain first reached them, which
leaves 1,939 crossings. The chains' lengths and ends do not change.

Power grid
----------

The block's grid has M1 and M2 rails under every row, M5 straps of 0.12 um
and M6 straps of 0.288 um on a 5.4 um pitch, and M7 straps of 0.544 um on a
10.8 um pitch, which are the block's supply pins. M8 and M9 are left to the
chip grid. Two additions follow from the drop check:

- Over each memory the M5 straps stand at half the pitch (2.7 um), at least
  1.5 um inside its edges, where they cross its M4 supply stripes and join
  the M6 straps. A memory draws 2 or 3 mW from a small area, and with the
  core's straps alone the memories were the worst points (1.07% on VDD).
- Every row that ends beside a memory's halo or at the core's edge gets an
  M5 pair just inside its end. Such a row's last cells were up to 3.8 um of
  M1 and M2 rail from the next strap, and clock buffers there dropped 9 mV.

The chip grid's M8 straps run east to west, 0.936 um wide, in VSS and VDD
pairs 0.504 um apart with a pitch of 2.88 um for each rail: VSS 2.052 um
and VDD 3.492 um above the block's south edge, and every 2.88 um above.
This is the pair's grid seen from a block above its 10.8 um tap strip.
Releases 1.0 to 1.2 had 0.96 um straps on a 2.928 um pitch. The
block drew about 3.3 W/mm2 (167 mW, release 1.0 with the memories counted twice). With a 40 um pitch its drop between
the straps reached 1.86% (layout r4); layout r5 drops 0.89% with a 20 um
pitch and 0.53% with this grid. The block's static drop is analysed with
supply sources where the M8 straps cross its M7 straps (``make
power-sources`` derives them from the routed DEF and the pair's grid
settings, and fails if the committed copy differs). The drop limit of 2% per rail is shared, 1% in the block and 1%
in the chip grid, with 3 mW for each 256x64 memory and 2 mW for each 64x256
memory.

Chip grid
~~~~~~~~~

We sized the chip grid for release 1.0 from the current below. Those
figures counted each memory at 7 or 6 mW, the kit's memory views adding
about 4 mW to the stated 3 or 2 mW. With the memories at their stated power
release 1.0 draws 102.1 mW, and release 1.1 draws 69.9 mW, 100 mA on each
rail, so every current and drop in the table scales by 0.42: the check's
model then gives 4.7 mV (0.67%), and the check reads 0.50% on VDD and
0.70% on VSS (run q10).

At release 1.0's figures a block
draws 166.7 mW (the workload at TT) from 0.7 V, 238 mA on each rail, which
enters through its 19 M7 straps of the rail, 12.5 mA a strap. A row of
blocks draws 4.5 A/mm2 on each rail. The check sets 0.401 ohm a square on
M7, M8, M9 and Pad, 8.2 ohm a V7 cut and 6.3 ohm a V8 cut, so an M7 strap
(0.544 um) has 0.737 ohm/um and a 0.96 um strap 0.418 ohm/um. The 1% share
is 7.0 mV.

The check models a hardened block as one supply node, joined to each of its
pin shapes at a single point in the shape's middle. The block's M7 straps
span its height, so that point lies on the block's middle row, 124.2 um (126.36 um in releases 1.0 to 1.2)
above its south edge, and the check draws the block's whole current from
its straps at that row. We
estimate two loads: the check's, with the current on the middle row, and
the current spread over the block's area as the cells draw it. Per rail,
for one strap of the block and for the bump that feeds it:

.. list-table::
   :header-rows: 1

   * - segment
     - size
     - resistance
     - current on the middle row
     - current over the area
   * - M7 from the middle row to its rail's M8 strap
     - 0.29 um, or 1.7 um to the next strap the other way
     - 0.18 ohm
     - 12.5 mA, 2.3 mV
     - 0.05 mA/um, below 0.1 mV
   * - V7 array onto the M8 strap
     - 12 x 7 cuts at 0.078 um
     - 0.098 ohm
     - 12.5 mA, 1.2 mV
     - 0.15 mA, below 0.1 mV
   * - M8 to the nearest M9 strap of the rail
     - up to 0.79 um either way
     - 0.11 ohm on average, 0.17 at most
     - 12.5 mA, 1.4 mV
     - below 0.1 mV
   * - V8 array onto the M9 strap
     - 8 x 9 cuts at 0.114 um
     - 0.088 ohm
     - 3.7 mA, 0.3 mV
     - below 0.1 mV
   * - M8 and M9 from the bump's pad
     - 1.2 ohm a square
     - see below
     - 59.5 mA a bump, 6.0 mV
     - 11.9 mA a bump, 1.4 mV
   * - pad
     - 16 um, on every strap of its rail beneath
     - fed at the straps
     - 0
     - 0
   * - total
     - 
     - 
     - 11.2 mV, 1.6%
     - 1.6 mV, 0.23%

The mesh term treats M8 and M9 as a sheet: M8 gives 1.22 ohm a square
across, M9 with the block's M7 straps 1.13 up. On the middle row each bump
feeds 50.544 um of a line that draws 1.18 mA/um, and the drop from its pad
(about 9.4 um in equivalent radius) to halfway between two bumps is
I Rs / 2 pi ln(B / pi r0). Spread over the area, each bump feeds its own
50.544 x 52.704 um cell, and the drop to the cell's edge is
I Rs / 2 pi (ln(R / r0) - 1/2), with R = 29 um, the radius of a circle of
the cell's area.

In the check's model the spread along the middle row dominates, and the
four short runs at that row add about as much again. Spread over the area,
the spread from the bumps is all that counts. The grid of run q5 (2 um
straps, M8 every 20 um and M9 every 25 um per rail, 3.5 ohm a square, one
strap under each pad) gives 33 mV in its M7 run alone in the check's model
and about 10 mV (1.4%) spread over the area, so it missed 1% either way.

We take the densest grid that the rules allow. The technology LEF lets
straps narrower than 1 um stand 0.5 um apart, where straps of 1 to 2 um
need 1 um, so 0.96 um straps at 0.5 um give the same sheet as 2 um straps at
1 um and halve the M7 run at the middle row. Spread over the area this grid
leaves margin with a bump every 50 um per rail. In the check's model no
grid of these layers does: the runs at the middle row take 5 mV of the
7 mV before any current has spread from a bump. Narrower straps gain
little: below 0.5 um they may stand 0.04 um apart, but their via arrays
shrink with them (42 V7 and 16 V8 cuts at 0.48 um), and the estimate stays
near 1.4%. At release 1.0's figures the check read 1.19% on VDD and 1.68%
on VSS on this grid (run q7), and 0.68% and 0.97% with a feed point on
every M9 strap in rows every 26.352 um (run q8), which no bump array
gives.

The grid is regular over the whole chip. 90 M8 pitches make the row pitch
(a block and its strip) and 64 M9 pitches the block's width, so every block
of every row meets the grid at the same offsets. One M8 pair straddles the
block's middle row because the drop check draws the block's current there.
In a chip of four rows a pair stands at each row's middle only because the
M8 pitch divides the row pitch; with another pitch the rows would sit at
different offsets to the grid.

Release 2.0's row pitch is 259.2 um (248.40 um of block and 10.8 um of
strip), so the M8 pitch is 2.88 um. A pair of 0.96 um straps 0.504 um apart
would leave 0.456 um to the next pair, under the 0.5 um that the rules ask,
so the straps are 0.936 um wide and stand 0.504 um apart on both sides. The
VSS and VDD straps of one pair lie 0.252 um below and above the block's
middle row (124.2 um, 135.0 um above the strip's south edge). M9 keeps
0.616 um between the straps of a pair on a pitch of 3.105 um (198.72 / 64),
with the same 0.936 um straps. Releases 1.0 to 1.2 had a row pitch of
263.52 um, an M8 pitch of 2.928 um, an M9 pitch of 3.159 um and 0.96 um
straps. The thinner straps and the smaller block change the drop by little
against the margin above, and the pair's drop check on the new grid decides.

The bumps are an assumption that the chip must meet: for each rail a bump
every 49.68 um across (four to a block) and 51.84 um up (five to a row), in
rows through each block row's middle line, VDD and VSS alternating every
24.84 um along a row, with 16 um pads that land on every M9 strap of their
rail beneath. Releases 1.0 to 1.2 put them every 50.544 by 52.704 um.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - ingress entries K
     - 8
     - credit loop of about 12 cycles at one packet every 2 cycles
   * - link initialization delay
     - 16 cycles
     - neighbors leave a row reset within a few cycles
   * - group size G
     - 4
     - 4 x 102 cycles exceeds the lane latency
   * - lane latency
     - about 290 cycles
     - two jobs of 136 word products, plus the multiplier and reduction
