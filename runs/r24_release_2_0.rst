Release 2.0: the outline at 62%
===============================

Release 2.0 puts release 1.2's RTL in an outline of 198.72 x 248.40 um,
which the gated netlist fills at the specification's 62% starting
utilization, in place of release 1.0's 202.176 x 252.72 um. The plan's
floorplan section derives it. Everything else in the floorplan is found by
query from the core and the macros, so the macro, pin, grid, tap and scan
scripts ran unchanged. Three layouts led to the release: u1 on the new
outline alone, u2 with new memory clock rules, and u3 with a larger hold
margin behind the input ports. The release run, one ``make signoff THREADS=8`` on a fresh clone of
commit 803f393 with the locked limits beside it (2 h 4 min), rebuilt u3 as
u3b, the same layout to the last figure of the flow's reports (331 clock
swaps, 2,538 hold buffers out and 28 back), and its pair as q18.

Outline and routing
-------------------

The four macro columns fit with 2.9 um to spare beside the band in the
state column, and the central region shrank from 79.3 to 75.9 um. We
judged the layout at placement and global routing before detailed routing.
Placement timing on ideal clocks read -24.3 ps against -18.6 ps in r13,
the tree's estimate after repair put the clock pins at 340.5 to 393.5 ps
against 339.3 to 390.1 ps (derated, about 20 ps later than extraction after
routing), and the global router's congestion count was 2,332 tracks
against 2,216, with no edge short of tracks. ``make congestion-map`` totals the router's
overflow report by area:

.. list-table::
   :header-rows: 1

   * - area
     - r13 (release 1.2)
     - u3 (release 2.0)
   * - central region (lanes and divider)
     - 1,093 tracks, 5.5 per 100 um2
     - 835 tracks, 4.5 per 100 um2
   * - chain band
     - 1,255 tracks, 18.1 per 100 um2
     - 1,368 tracks, 20.0 per 100 um2
   * - state column's west channel
     - 1,418 tracks, 47.6 per 100 um2
     - 921 tracks, 31.5 per 100 um2
   * - tightest spot
     - 117% at (132.2, 151.6) um, 2.2% of the die over 100%
     - 119% at (128.8, 148.2) um, 3.0% of the die over 100%

In both layouts the overflow sits at the west edge of the state column
where the band passes it (x about 128 to 136 um, y about 96 to 150 um);
the rest of the die is clear. Detailed routing ended with no violation,
and the routed wire was 1,196,516 um against 1,226,486 um.

Memory clocks
-------------

In u1 the memories hung two levels above their leaves, and the four that
routed at 335.6 to 342.6 ps took 644 of the 1,686 hold buffers on memory
inputs, against an aim of 1,500. The estimate after the tree reads the
memories 17 to 23 ps later than extraction after routing. From u2 on, a
memory that the estimate puts after 325 ps goes one level further up
unless that brings it before 322 ps (12 of 16 went up), and the routed
balance slows a memory's own buffer when it comes more than 48 ps before
the latest register. The memory inputs then took 1,092 hold buffers, and
the memories routed at 303.7 to 330.4 ps against registers at 328.2 to
348.0 ps, 44.3 ps of skew over all.

Hold margin
-----------

Release 1.2 repaired after the trim only the ends below both 10 ps and the
worst slack before the trim, which left 5.3 ps after the clock balance and
3.8 ps at sign-off. The trim now repairs every end below 11 ps at either
corner, timed as sign-off times hold (extracted wires, the constraints' 5%
derates and 8 ps uncertainty, each corner in a session of its own), and
the clock balance's effect on hold is timed in those sessions right after
it. Sign-off read +9.8 ps at FF on u2 and u3, on a memory address input.

On the pair of u2 (q16) the west instance's outer inputs held only 5.6 ps
with the views and 4.9 ps flat, against the aim of 5 ps on every boundary
path, because the pair times those inputs about 6 ps tighter than the
block. From u3 on, chains behind an input port keep 14 ps; the trim then
keeps 123 more buffers, and q17 reads 5.9 ps with the views and 6.0 ps
flat on the outer inputs.

Side by side
------------

Figures of u3 come from the flow's reports, ``make checks``, the sign-off
command's slack, power, drop, placement and routing checks run on its
build (``--record``), and ``make power-groups`` on that run, and the
release run's sign-off read the same figures on u3b; r13's come from
release 1.2's release run.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (release 1.2)
     - u3 (release 2.0)
   * - outline
     - 202.176 x 252.72 um, 51,094 um2
     - 198.72 x 248.40 um, 49,362 um2
   * - utilization as synthesized, floorplan / final
     - 60.0% / 59.9%
     - 62.1% / 62.1%
   * - final cells and macros over the core, no fill or taps
     - 69.1%
     - 71.3%
   * - global routing congestion count
     - 2,216
     - 2,332
   * - setup at SS / hold at FF, sign-off
     - +47.8 / +3.8 ps
     - +17.2 / +9.8 ps
   * - port registers at SS
     - 323.2 to 343.0 ps
     - 328.8 to 346.3 ps
   * - other registers
     - 322.0 to 349.7 ps
     - 328.2 to 348.0 ps
   * - memories
     - 309.7 to 347.3 ps
     - 303.7 to 330.4 ps
   * - skew over all sinks
     - 40.0 ps
     - 44.3 ps
   * - hold buffers: memory inputs, port registers, other registers, scan, other
     - 1,707, 3,522, 525, 928, 44: 6,726
     - 1,092, 3,264, 476, 864, 25: 5,721
   * - cell area
     - 19,454 um2
     - 19,345 um2
   * - power at TT: memories, flops, clock tree and gates, other logic, hold buffers
     - 44.02, 14.56, 6.41, 4.77, 0.06: 69.82 mW
     - 44.02, 14.55, 6.58, 4.79, 0.05: 70.00 mW
   * - drop in the block, VDD / VSS
     - 0.532% / 0.521%
     - 0.477% / 0.455%
   * - routed wire
     - 1,226,486 um
     - 1,196,516 um

Setup at sign-off fell from +47.8 to +17.2 ps. The worst path runs from
``u_merge.pair_sum[10]`` to ``u_merge.sum_word[255]``, whose launching leaf
the clock balance slowed to RVT as the earliest end of the spread: 364.7 ps
late at launch against 303 ps early at capture. The balance times
insertion only, so it does not see setup; the trim times setup after it,
and sign-off passes with that margin.

Views and pair
--------------

The pair laid out with views of u2 read clock pin transitions whose means
were 95.6, 88.3 and 86.1 ps at SS, TT and FF, 3 to 4 ps below release
1.x's 99, 92 and 89 ps, because each tap wire is shorter. The views were
written again at 96, 88 and 86 ps; the pair laid out with them (q17) reads
the same means, within 0.4 ps.

Verdicts of the release run
---------------------------

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=49362 core_area_um2=47660 cell_area_um2=19345 wire_length_um=1.1965e+06 power_mw=70 period_ns=0.69 setup_slack_ns=0.01724 hold_slack_ns=0.009787 ...
   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  lvs          6 of 7 items passed, 516 s
           fail wells: 2 n-wells reach no tap (fill every row): 379.35,161.19 um, 180.63,161.19 um [open: tool: ...]
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN qe_pair (not signed off): 25 passed; open: lvs, parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults

The failing n-well pieces are again those that hold the block's only
``BUFx12_ASAP7_75t_L`` (``rebuffer8302`` at 192.672, 150.39 um in the
block), the master of the pair's tap buffers, one in each instance, and
``make pair-wells`` passed on the same GDS (2,342 pieces, each with a tap).
The other three open items read as their ``tool:`` rows describe, so the
rows stay. ``make handoff LAYOUT_RUN=u3b`` passed, with commit 803f393 and
a clean tree in its manifest.

On the pair, the drop check read 0.44% on VDD and 0.76% on VSS with both
blocks at 70.00 mW (release 1.2: 0.497% and 0.703%), and the pair's own
sign-off read +22.3 ps of setup at SS and +5.6 ps of hold at FF with the
views. ``make pair-flat``, on the release build:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS, views / flat (ps)
     - hold at FF, views / flat (ps)
   * - between the instances (556)
     - 69.2 / 68.3
     - 92.9 / 92.9
   * - outer inputs (556)
     - 51.7 / 54.1
     - 5.9 / 6.0
   * - outer outputs (556)
     - 157.0 / 155.7
     - 40.5 / 40.2
   * - tap to ``rst`` (2)
     - 21.8 / 23.7
     - 56.4 / 56.6

The largest difference between the views and flat timing was 5.2 ps, on an
outer input at SS, against the limit of 10 ps.

What failed or was not run
--------------------------

- Layout u1's pair (q15) stopped in both flat sessions: the block's netlist
  held 29 adder carry outputs left open, which the flat timing script took
  for drivers without a net. The script now counts an open output as idle.
- The power grid generator refused the M9 pitch of 3.105 um with straps of
  0.936 um 0.619 um apart (it asks for twice the width and spacing); the
  straps of a pair now stand 0.616 um apart.
- The congestion map is drawn in text from the router's overflow report;
  no picture of the global routes was made.
- The pair's record run before the release (``--record`` without the
  block's report) read the block's timing model for power and gave the
  pair 0.03 mW; its recorded power was left at 139.9 mW, and the release
  run's 140.0 mW lies within 2% of it.
