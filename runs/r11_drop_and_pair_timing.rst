Static drop, pair timing and the pair's gate-level runs
=======================================================

Three misses of the first full pass (run r9) were taken up on the RTL of
652b78e: the block's static drop, the pair's flat timing at SS and the
pair's gate-level runs. Layout run r5 is the block from the design files
of commit 5f3402c with the supply sources of b7fcc0d; run q3 is the pair
on the views of r5.

Static drop
-----------

Run r4 dropped 1.86% on VDD and 1.74% on VSS against the block's 1% share,
with sources where a chip grid of M8 straps every 40 um per rail crosses the
block's M7 straps. The map of r4 showed two causes. Between the source rows
the drop rose by 2 to 3 mV along the M7 straps, which carry about 12 mA
each at 167 mW; and a few points stood out at 9 to 13 mV: the memories
(3 mW each over 16.7 x 42 um) and the first cells of rows that end beside a
memory, where a memory clock buffer or a clock leaf buffer sits up to 2.6 um
of M1 and M2 rail from the next M5 strap.

Each change below was judged by the command's ``ir`` check alone
(``--only ir``, about 20 minutes), on a layout from ``make final``:

.. list-table::
   :header-rows: 1

   * - layout
     - grid
     - VDD
     - VSS
     - setup / hold after routing (ps)
     - transition misses
   * - r4
     - as planned, M8 every 40 um
     - 1.86%
     - 1.74%
     - +16.8 / +5.1
     - 0
   * - r4
     - as planned, M8 every 20 um (sources only)
     - 1.28%, 8.97 mV at a row end beside a memory
     - 1.24%, 8.66 mV at a clock buffer there
     - +16.8 / +5.1
     - 0
   * - r5a
     - an M5 pair at each row end beside a memory
     - 1.07%, 7.48 mV at a memory
     - 0.97%
     - -1.6 / +6.6
     - 7, up to 332 ps
   * - r5b
     - r5a, and every M5 strap at 2.7 um
     - 0.75%
     - 0.75%
     - -25.0 / +5.1
     - 14, up to 384 ps
   * - r5c
     - r5a, M5 at 2.7 um over each memory with the grid's halo of 1 um
     - not run
     - not run
     - one router short on M4 at a 64x256 memory's pin edge
     - 
   * - r5d
     - r5c and M7 every 5.4 um
     - not run
     - not run
     - -51.3 / -3.5, clock arrival up to 397 ps
     - 40
   * - r5
     - r5a at the core's edges too, M5 at 2.7 um over each memory at least
       1.5 um inside its edges, no grid halo
     - 0.89%, 6.23 mV at a memory
     - 0.83%, 5.83 mV at a memory
     - +25.3 / +6.6
     - 0

r5a and r5b had the reset allowance of r5's layout constraints but neither its
setup margin nor its transition target; r5c and r5d had all three. Their slacks
are the layout tool's own after routing. r5b showed that denser M5 everywhere meets the
drop but costs the router M5 tracks everywhere; r5d that the clock trunk
needs its M7 tracks. r5 keeps the denser straps to the memories, where no
signal is placed, and the extra pairs to the row ends. The chip grid's M8
pitch of 20 um per rail is now the plan's, and the pair's grid draws it.

Layout constraints
------------------

Repair in r5 keeps 15 ps of setup margin, and the layout SDC aims data
transitions at 280 ps against the library's 320 ps. With neither, r5a ended
with 7 transitions over 320 ps after detailed routing and -1.6 ps of setup.
The layout SDC also gives the reset path 80 ps more than its 345 ps budget,
for the row's tap (below).

On r5 the project's clock check reads port registers 302.7 to 330.3 ps,
memories 328.2 to 344.6 ps and other registers 300.7 to 347.3 ps at SS
(spread 46.6 ps); the window is met, but the earliest register is only
0.7 ps above the 300 ps floor. The final layout has 123,111 cells, 3.8% of
them SLVT, at 72.9% utilization. The early sign-off, equivalence of the
hand-off netlist with the RTL, the scan shift of all eight chains and the
reset simulation pass on r5.

Pair flat timing
----------------

On r4 the pair's outer ports differed by 46 ps between model and flat
timing at SS, and by 5 ps at FF. Two parts made up the 46 ps:

- The block's handed-off mean clock arrival was measured at an ideal edge.
  The pair's tap gives the clock pin 98 ps at SS, 91 ps at TT and 84 ps at
  FF, because its 101 um wires lie on M2 to M4. Measured at those, the mean
  rises from 301.7 to 324.4 ps at SS.
- Flat, the timer takes the reference register's late arrival in setup
  checks and its early one in hold checks, derated by 5%, while the
  model's shift was not derated. The pair's constraints now multiply it by the late or
  early derate.

With both, r4's outer ports agreed within 8.2 ps at SS, and the reset's two
tap paths showed their miss in the model too: -16.6 ps in the model and
-23.8 ps flat. The reset reaches the pin through the tap buffer and its
wire, 77 ps at SS, inside the 345 ps budget; the block had 58.8 ps of setup
slack on that path and four hold buffers on it. r5's layout constraints
give the reset 80 ps more, and on q3:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup, worst model / flat (ps)
     - largest difference
     - FF hold, worst model / flat (ps)
     - largest difference
   * - between the instances (556)
     - +82.1 / +82.9
     - 2.5
     - +85.5 / +85.4
     - 1.0
   * - outer inputs (556)
     - +64.4 / +56.9
     - 8.2
     - +11.3 / +6.5
     - 7.5
   * - outer outputs (556)
     - +141.0 / +149.3
     - 9.5
     - +31.2 / +36.0
     - 5.0
   * - reset and scan enable taps (2)
     - +20.1 / +11.9
     - 8.2
     - +60.7 / +56.0
     - 4.7

``make pair-flat`` passes. The outer ports keep a difference of about 8 ps
at SS that the two changes above do not explain; it is within the 10 ps
limit with little to spare.

Gate-level runs of the pair
---------------------------

From the second start state of the command's ``gatesim`` check, the
chain unit's assertion ``link_init_clear`` fired in the first cycle: the
unit's reset comes two registers after the pin, and from a random state
those read 0 while the registers that the assertion watches read 1. Both
benches now turn the design's assertions off at time 0 and on again when
the first reset ends. Rebuilt from the command's own build line, the
pair's five runs passed from that start state; the old build still failed
there. The block's bench sign-off (lock, design, bench, mutants, coverage)
passes with the change.

Pair DRC and mutants
--------------------

The pair's whole run q3 (the first to finish every check) failed three
checks besides its ``tool:`` rows:

- ``drc``: 77 M7 shapes wider than the 0.64 um limit and 1,137 V6 spacing
  faults, all in the via stacks that join the strip's M2 rails to the M9
  straps. The stacks spanned the strap's 1.6 um with V6 cuts 34 nm apart.
  With four cuts across at a 0.114 um pitch (commit b1f4dc5) the rerun
  passes; the drop over the pair rose from 0.58% to 0.59% on VDD and from
  0.30% to 0.40% on VSS.
- ``levels``: the block's own run had not yet judged the block's GDS. It
  passes once that run ended.
- ``mutants``: 22 of 30 caught against 26. Each survivor was run against
  the command's own mutant build with new pair runs before the next
  sign-off run:

.. list-table::
   :header-rows: 1

   * - pair bench
     - caught (all draw)
     - survivors caught by the change
   * - five runs (q3)
     - 22 of 30
     - 
   * - runs ``mirror`` and ``long`` added
     - 24 of 30
     - the state memory's clock pin, the divider's issue counter
   * - run ``edges`` added
     - 25 of 30
     - a lane's compare register
   * - each finished case checks its count of free reports
     - 26 of 30, control draw passes
     - the configuration's chunk count, which made one report too many

The last change checks what the interface specification states, that a
pass of C chunks gives exactly C ``HALF_FREE`` reports. The four survivors
left (the divider's next window limit bit 10 and its written-chunk test,
the merge's final-packet flag and a lane's restart select) sit inside the
east instance, and no pair run reaches them. The pair's eight runs take
29 s of their 40 s budget.

Pair drop with the blocks' power
--------------------------------

Run q4 is the pair's whole run with the changes above (files of commit
23c713a). Its drop check failed by far: 49.9% on VDD and 43.4% on VSS,
349 mV at ``u_east``. The strip's fill cells next to the bumps read 150 to
200 mV of drop, so the loss was spread over the whole chip grid model and
not only where the blocks join it. The runs before q4 read 0.58% and 0.59%
because the command counted each block at 0 mW until the block's own
sign-off run had recorded its power; q4 counts 166.7 mW for each. A grid of
1.6 um straps, M9 every 50 um per rail and one feed point at each bump,
100 um apart, cannot carry about 3.1 W/mm2.

One change was tried with the drop check alone (``--only ir``, 96 s), in a
scratch folder: M8 and M9 straps of 2 um (the widest that M8 takes), M9
every 25 um per rail, and a bump every 50 um per rail in both directions,
each feeding its strap at five points over a 16 um pad. It read 0.32% on
each rail, and the grid was taken in (commit 1ec033b). That figure was
wrong: in the scratch folder the command found no record of the block's
own run and counted both blocks at 0 mW, as it had before q4. The whole
run q5 with the same grid, in the project's own build folder, counts them
at 166.7 mW and reads 8.79% on VDD and 5.66% on VSS, 61.5 mV at
``u_east``. The grid cut the drop by a factor of 5.7 but misses the chip
grid's 1% by a factor of about nine. ``qe_pair:ir`` in ``signoff/pending``
holds the figure.

Run q5 otherwise passes every check but the three ``tool:`` rows: model
timing +21.0 ps of setup at SS and +10.9 ps of hold at FF, DRC, LVS, the
bench, the gate-level runs, coverage, and the mutants (26 of 30, and the
control draw).
