Clock tree and routing
======================

The flow now runs past placement: ``make cts``, ``make grt``, ``make route``
and ``make final`` (settings in ``flow/layout.mk``, tools in
``tools/README.rst``). Each stage starts from the database of the one
before it, and its timing is reported with the functional SDC after the
tree, setup at the slow corner and hold at the fast one. All runs below used
eight threads.

Clock tree
----------

Before the tree is built, the script finds the register behind each chain,
credit and reset port (through the port's buffers and inverters, and
through the one gate where a synchronous reset is folded into the register),
moves it and its buffers to the core edge beside the pin, and legalizes. A
pin that faces a memory gets the nearest point past the memory's halo. The
memories leave the clock net, three BUFx24 LVT buffers are put on a line
from the clock pin in the southwest corner to the core centre, and the tree
builder balances an LVT tree (BUFx4f to BUFx24) below the last of them, with
the clock gates as sinks. Afterwards each memory gets a BUFx4f of its own at
its clock pin, fed from the net one level above the nearest register leaf,
so that no memory hangs behind a clock gate. Clock nets above the leaves are
routed on M6 and M7, and the trunk's nets carry a rule of double spacing.

Then the SDC is read again, with port budgets at the mean arrival of the
tree, and timing is repaired at both corners with a hold margin of 10 ps.

Three faults came up on the way:

- Repair after the first tree ended at -155 ps, all of it on paths from
  ``scan_en`` to the 33,000 scan enables, which the layout SDC gave the
  reset's budget of 345 ps. The functional mode holds ``scan_en`` low and
  the shift mode gives it 5 ns, so the layout SDC now gives it a whole
  cycle from the mean arrival. Repair then closed the functional paths, which
  had been left at -150 ps.
- Global routing stopped with DRT-0073: 2,814 memory pins had no access
  point. The memories' pins are M4 stubs at their edge, and rows of 270 nm
  put half the memories off the 48 nm M4 track grid. The macro script now
  moves each memory by whole rows until its clock pin lies on a track.
- A rule of double width on the trunk was drawn as plain wire: M6 and M7
  allow widths of 32 nm or 160 nm and up (their width tables), so the router
  kept the rule neither in width nor in spacing (228 um written as taper).
  The trunk's rule now doubles the spacing only, and 3 um of it remained
  taper where it meets the pins.

In the first routed run (commit cac9397) each memory hung straight on its
nearest leaf net, which gave the memories 342 to 384 ps after routing,
against 324 to 370 at the registers. With a buffer of their own (r1) they
came to 347 to 364.

Results
-------

Latency is the late arrival at the slow corner, derates included (5% on
cells and nets), at the clock pins of each group; the tree builder's own
figure, without derates, was 325.6 to 345.3 ps with a skew of 19.8 ps
before repair. Run r1 is commit 9cd3c6c, r2 commit 78f4a84; both start from
the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - r1 routed
     - r2 tree
     - r2 global route
     - r2 routed
   * - setup WNS (ps)
     - -11.8 (ideal clock)
     - +9.5
     - +7.9
     - +13.5
     - +16.8
   * - hold WNS (ps)
     - -38.8 (ideal clock)
     - +6.0
     - +7.6
     - +10.2
     - +5.0
   * - latency, west port registers (ps)
     - 
     - 330 to 336
     - 346 to 351
     - 369 to 380
     - 331 to 338
   * - latency, east port registers (ps)
     - 
     - 331 to 342
     - 347 to 350
     - 370 to 375
     - 336 to 344
   * - latency, reset port register (ps)
     - 
     - 334
     - 352
     - 370
     - 333
   * - latency, memories (ps)
     - 
     - 347 to 364
     - 364 to 376
     - 378 to 397
     - 347 to 364
   * - latency, other registers (ps)
     - 
     - 321 to 359
     - 341 to 363
     - 356 to 392
     - 322 to 358
   * - spread over all (ps)
     - 
     - 43.1
     - 35.1
     - 41.1
     - 42.3
   * - slew violators
     - 
     - 4
     - 0
     - 23
     - 0

The global route estimate prices wires higher than extraction does: its
latencies stand about 35 ps above the routed ones, and its slacks are not
the routed slacks. Only the routed column is judged against the targets.
There the port registers sit at 331 to 344 ps, inside 300 to 380, every
other register and memory at or below 364 ps, and the spread is 42 ps.

The port registers ended 8.7 um from their pins on average; 323 of the
1,099 lie more than 10 um away, the farthest (``cmd_in_payload[253]``'s)
27.8 um, where about 550 registers with their port and hold buffers share
the edge of the band.

Routing
-------

::

   Total          5756819       2182392           37.91%             6 /  5 / 1346
   [INFO GRT-9011] Tightest area (111.7, 91.2) (114.0, 93.5) um: 108% of what detailed routing can fill; 1.7% of the die is above 100%.

Global routing ended with an overflow of 1,346 tracks on 1,290 gcell edges,
most of it on M4 and M6 in the chain band beside the state column, where
every east-west wire below M5 has to pass between the state memories. It was
judged routable, and detailed routing went from 18,349 violations to none in
eight iterations (r1 likewise). Antenna checks found no violation after
global or detailed routing. Utilization rose from 67% placed to 73% routed
(cells and macros over the core); the routed design has 127,803 instances
besides 103,504 fill and decap cells, 17,956 of them hold buffers.

Stage times of r2, wall clock on eight threads, the sign-off run beside it
for most of them: tree and repair 2 min 19 s (1 min 3 s alone in r1),
global route with repair 1 min 11 s (25 s alone), detailed route 50 s
(40 s alone), fill 1 s, final database with extraction and GDS 37 s. Each
stage's timing report takes 10 to 20 s more. Synthesis, floorplan and
placement took 1 min 16 s, so the flow runs to GDS in about 7 minutes.

Sign-off
--------

``signoff run signoff/glasgow_qe.toml --only slack,electrical -j 4`` on r1
(15 minutes)::

   FAIL  electrical   7 of 13 items passed, 893 s
           fail slew/func/SS: 4 pins over; worst hold35165/A 0.3653 ns (at most 0.32), g_state[1].u_state.wdata_q[122]$_DFF_P_/SI 0.3251 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst hold35165/A 0.3347 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst hold35165/A 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst hold35165/A 0.3653 ns (at most 0.32), g_state[1].u_state.wdata_q[122]$_DFF_P_/SI 0.3251 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst hold35165/A 0.3347 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst hold35165/A 0.3206 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 897 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.69 setup_slack_ns=0.01442 hold_slack_ns=0.004662

The layout tool's own report on r1 had found four slew violators as well.
The same run on r2 (14 minutes, output in ``build/so-timing2``)::

   PASS  electrical   13 of 13 items passed, 802 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 806 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.69 setup_slack_ns=0.020835 hold_slack_ns=0.005111

Sign-off's setup slack on r2 is 20.8 ps and its hold slack 5.1 ps, against
16.8 and 5.0 from the layout tool's report. The slew limit of 320 ps at the
slow corner passed on r2 with no margin asked for: r1 missed it on four
pins after hold buffers, so the limit is met by this layout, not by a rule
of the flow.

The clocks check on r2 (``--only clocks``, 39 minutes, output in
``build/so-clocks``) passed all ten items::

   PASS  clocks       10 of 10 items passed, 2324 s
   port_skew/func/SS/clk: 0.0067802 ns (at most 0.0345), g_half[0].g_word[3].u_coef.addr_q[0]$_DFF_P_/CLK at 0.3096, mean 0.3163; 0 of 1111 port registers over
   slew/func/TT: 32.875 ps (at most 60), u_config.write_data[169]$_DFF_P_/CLK; 0 of 33202 pins over
   figures: clock_latency_ns=0.3163 clock_skew_ns=0.0325 port_skew_ns=0.0178 clock_slew_ps=32.9

Its mean arrival at SS, 316 ps, lies about 20 ps below this record's
derated late figures, and its port register nearest the floor arrives at
310 ps, so the 300 ps floor holds with about 10 ps to spare by sign-off's
count.

Open
----

- Only the slack and electrical checks were run on the routed design. DRC,
  LVS, antenna, routing, IR drop, power, equivalence of the routed netlist
  and gate-level simulation were not run; the scan shift and reset
  simulations and the equivalence proofs in ``make ci`` still read the
  placed netlist.
- The memories' timing views are typical only, so every path through them
  is an estimate with a 10% derate.
- The trunk's rule doubles the spacing only (see above). Clock nets above the
  leaves all run on M6 and M7, not the trunk alone.
- Global routing leaves 1,346 tracks of overflow in the chain band beside
  the state column; detailed routing closed it here, with no margin known.
