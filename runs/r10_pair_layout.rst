Pair layout to GDS
==================

The pair ``qe_pair`` was laid out, streamed to GDS and put through the early
sign-off and the layout and timing groups of the sign-off command, on four
threads. The design files are those of commit 96dfb4d, which adds the
grid straps in the tap strip. The block's views were trial
ones: an abstract written with ``write_abstract_lef`` from the block's
database after a trial clock tree, a GDS streamed from that database by the
pair's own GDS script, and Liberty views written from the same stage.
That GDS has placed cells and the supply grid but no signal wires.

Stage times
-----------

Wall times on four threads, from a clean pair build folder with the trial
views:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall
   * - synthesis of the pair
     - ``make pair-synth``
     - under 1 s
   * - floorplan, pins, grid, strip routing, fill
     - ``make pair-route BLOCK_VIEWS=...``
     - 1 s (global route 0.4 s, detailed route 0.2 s)
   * - GDS
     - ``make pair-gds BLOCK_VIEWS=...``
     - 3 s (13 s with the block's routed GDS of 186 MB)
   * - early sign-off
     - ``make pair-early BLOCK_VIEWS=...``
     - 25 s
   * - layout group
     - ``signoff run ... --only layout``
     - 91 s
   * - timing group
     - ``signoff run ... --only timing``
     - 36 s

All of ``pair-synth``, ``pair-route`` and ``pair-gds`` ran in one call of
``make pair-gds`` from an empty pair folder in 4 s; a second call restarted
nothing, and a rebuild from an empty folder gave a GDS with the same
checksum.

Results with trial views
------------------------

The detailed router left no violation on the strip's six nets (642 um of
wire, nearly all on M2 and M4). The GDS holds the top ``qe_pair``, two instances of
``glasgow_qe`` taken from the block's GDS, and the kit's cells.

- Early sign-off on the routed DEF: sdc (20 items), constrained (19),
  exceptions (3) and the taps pass; lock is not applicable, as this
  checkout has no lock file. The same command without trial Liberty views
  also passes, but judges no path into the instances (12 items of
  constrained).
- Layout group: placement, routing, grid, macros, power and IR drop pass;
  antenna is not applicable on ASAP7. Before the M5 straps in the strip, the
  IR drop failed: 1.75% on VDD and 1.37% on VSS at the clock tap buffer,
  against a limit of 1%, because the buffer's row rail was its only path to
  the next M9 strap, 15 um away. With the straps it is 0.61% and 0.31%. The
  trial Liberty gives the blocks no power, so these figures cover the strip
  alone (0.037 mW, nearly all of it the clock tap).
- Timing group: corners, clocks, sdc, constrained and exceptions pass;
  parasitics, slack and electrical fail, as below.

Timing failures
---------------

- parasitics: 1,668 of 1,674 loaded nets have no parasitics. They are the
  outer ports and the seam, whose pins cover or touch the blocks' pins and
  carry no wire. The blocks' abstracts obstruct M1 to M7 over their whole
  outline, so no wire can be drawn on those pins without a short. Only the
  strip's six nets are extracted.
- electrical, port buffers: the 1,112 outer ports go straight to the
  blocks' pins. Each block buffers its ports inside, which the check does
  not see through a Liberty view.
- slack, with trial views: the seam misses setup by 201 ps at SS
  (``u_west/cmd_out_header[10]`` to ``u_east/cmd_in_header[10]``: 451 ps
  from clock to output and 415 ps of setup in the trial view), and the
  blocks' ``clk`` misses its minimum period by 53 ps. Both come from the
  views of a block before routing and timing repair, and were not pursued.
- slack, port budgets: outputs miss setup by up to 140 ps at SS and inputs
  miss hold by up to 125 ps at FF. The pair's port delays count from its
  ``clk`` port, since it has no registers of its own, while the blocks'
  Liberty views put their clock insertion delay into each arc; the real
  neighbor launches and captures at its own insertion delay. See the views
  run below.

Views from the block's routed layout
------------------------------------

Views written from the block's routed layout (a block of 201.615 x
251.019 um) were tried as well. The pair's layout stopped: the width is no
whole number of M5 pitches (0.048 um), so the east block's ``clk``, ``rst``
and ``scan_en`` pins lie off the pair's M5 tracks, and the router found no
access to them. The floorplan now stops with that message. For a look at
the rest, a copy of the layout scripts outside the repository added a
second M5 track pattern at the east block's offset; the strip then routed
clean. On that layout:

- the early sign-off passes (sdc, constrained, exceptions, taps), on the
  floorplan DEF;
- the layout group passes, with 0.61% of IR drop; the views carry no power
  for the blocks, so this is again the strip alone;
- in the timing group, the seam now meets setup at every corner, and
  parasitics and the port buffers fail as above. Outputs miss setup by
  314 ps at SS and inputs miss hold by 292 ps at SS, 227 ps at FF. At
  ``cmd_in_header[15]`` the view's hold time is 183 ps after the block's
  ``clk`` pin, and the input may change 30 ps before the pair's clock edge:
  the budgets' reference point, not the layout, decides these paths.

The GDS script also streamed that floorplan with the routed block's GDS
(1.74 million instances inside the block): every cell of the block's GDS
came through with the same number of shapes on every layer, and its vias agreed with
the pair's of the same name.

Grid with the blocks' power
---------------------------

With neither view giving the blocks' power, one run of the power and IR
drop checks set 100 mW for each block (``macro_mw``, in a copy of the
sign-off description outside the repository) on the trial layout. The
drop was 22% on VDD and 41% on VSS, worst at the blocks, far over the 1%
limit. The voltage file gives each block a single node, so how the tool
spreads a block's current over its M7 straps was not checked, and 100 mW
is an assumed figure, not one from the block. The chip grid on M8 and M9
is to be judged again once the block's own sign-off run gives its power.

With the block's views of run r4
--------------------------------

With the block's outline frozen at a whole number of 1.728 um, the pair laid
out and routed against the real views of run r4 with no router violation,
and its GDS merged the block's. The pair's constraints now count the port
budgets from the block's mean clock arrival behind ``u_west/clk``, which
``make views`` writes for each corner (301.7 ps at SS, 233.0 at TT, 193.7 at
FF). The whole sign-off run then gave (design files of commit db35ba0):

- slack passes on the block's views: +23 ps of setup at SS, +10 ps of hold
  at FF;
- ``ir`` passes with the bump positions of the integration notes; the blocks
  draw their own run's power;
- ``sdc`` is open: the command reads the port delays at the pair's clock
  port, where the instances' registers are hidden;
- ``parasitics`` and ``electrical`` fail on the abutted nets, which have no
  wire, and on the ports, which are the blocks' own pins;
- ``gatesim`` fails from the second start state on the command chain's
  assertion ``link_init_clear`` in the first cycle, before the unit's reset
  has arrived.

``make pair-flat`` on the same layout (design files of commit db35ba0):

::

   setup at SS
     category  paths  worst model  worst flat  largest diff  over limit
     seam        556        73.01       73.21          2.18           0
     input       556        93.95       47.95        -46.14         556
     output      556        85.90      132.35         47.12         556
     tap           2        22.35      -23.83        -46.18           2
   hold at FF
     seam        556        97.33       97.31         -0.68           0
     input       556         9.97        7.10         -5.09           0
     output      556        42.31       45.05          2.84           0
     tap           2        72.34       69.78         -2.56           0

The 46 ps at SS is the same for every outer port: the handed-off mean
arrival is measured on the block alone with an ideal edge at ``clk``, while
the tap's 101 um wire gives that pin a slower edge in the pair. Before the
shift (commit 3a3b041's constraints) the outer ports differed by 348 ps at
SS and 191 ps at FF. The reset's tap paths miss setup flat by 23.8 ps,
because the reset's 345 ps budget at the pair's pin leaves nothing for the
tap. Not run: the pair's mutants, drc and the checks of the whole run that
had not finished when this record was written.
