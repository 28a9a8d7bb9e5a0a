Release 2.2: a chunk that starts as its leader completes
========================================================

Release 2.2 mends one fault of release 2.1 and changes nothing else: a
quotient chunk that started in the very cycle in which the other half's
chunk of its group completed took that chunk for its leader, and the
quotient pass could hang. The mend changes the netlist, so the block was
laid out again: layout w1 in the test command's run on commit 0e95626, then
w2 with the hold trim's port rule below (commit be69ecf), rebuilt by the
release run on a fresh clone (w2b, pair q23).

Fault
-----

The sequencer set a chunk's trailing flag at its start from ``running`` of
the other half. That flag is still high in the cycle in which the other
half's ``chunk_done`` pulses, and a start cycle ignored the pulse, so a
chunk that started in that cycle trailed a leader that was completing.
Only a later completion pulse of the other half cleared the flag, and that
pulse had passed. When the other half was loaded again, its new chunk
started while this one ran, trailed it, and reset its counters to 0; this
chunk's stages then waited for the new chunk's counters to reach 64, and
each half waited for the other. It is the deadlock of design review A1,
reached in another order. A row source that answers a half's report late,
or serves several instances, meets that cycle at random whenever both
halves can hold chunks of one group.

The flag is now cleared by the other half's completion pulse in a start
cycle too::

   trailing[h] <= (start_now[h] ? trail_start[h] : trailing[h]) && !chunk_done[1-h];

Test
----

The divider's unit bench has a new mode (``+start_at_done``), which
``make unit`` runs at P = 1 and P = 4 with two-range batches. Every second
quotient chunk that finds the other half running a chunk of its group is
held once it is filled, and reaches the sequencer as loaded so that it
starts in the cycle of that chunk's completion pulse; the chunk after it
is loaded as soon as its half is free. A monitor counts the starts in a
completion cycle of the same group and the run fails with fewer than
2 NB - 1 of them, and a progress watchdog fails the run after 150,000
cycles without a completed chunk or an accepted packet.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1's sequencer
     - release 2.2's sequencer
   * - P = 1, starts in completion cycles
     - no progress after the first chunk (stopped at cycle 372,306)
     - passes, 4 such starts, quotient pass done at cycle 286,752
   * - P = 4, starts in completion cycles
     - no progress after the first chunk (stopped at cycle 382,091)
     - passes, 4 such starts, quotient pass done at cycle 324,900
   * - P = 6, default loader
     - passes
     - passes
   * - ``one_group/workload``, steady rate over chunks 2 to 5
     - 204.00 cycles a coefficient
     - 204.00 cycles a coefficient

Every other unit bench and every top-level bench run passes on the new
RTL, and the equivalence proof against the RTL passes (``Verdict:
EQUIVALENT (exit 0)``). The top-level bench is locked and has no case of
its own for this order; the divider's unit bench carries it. A run with P
= 6 and ``+start_at_done`` fails its count (0 starts), since chunks of two
groups alternate and never trail, and is not part of ``make unit``.

The fault needed no ECO: no ECO or metal-change script exists in the tree,
and the release is a new layout.

Layout
------

Layout w1 took the new netlist through release 2.1's flow and settings
with no router violation and +34.7 ps of setup and +11.1 ps of hold after
routing, and the test command passed on it. Its pair (q21) failed ``make
pair-flat``, though: one outer input missed hold at FF flat, and the
models left it 0.58 ps::

   input    cmd_in_payload[224]   u_west/cmd_in_payload[224]   0.58   -0.39   -0.97
   FAIL negative: cmd_in_payload[224] -> u_west/cmd_in_payload[224]: hold slack -0.39 ps in the flat session
   PAIR FLAT FAIL: 1 failures (1 negative)

The block's own sign-off timing gave that end +5.07 ps at FF, and a
session with the FF libraries alone and the flow's constraints +6.49 ps,
behind five hold buffers. The hold trim keeps 14 ps on the chains behind
an input port that it trims, but its repair afterwards pads every end only
to the general floor of 11 ps, and the trim's own session, with both
corners loaded, read every end at 11.1 ps or more. Each session takes its
port budgets from the register nearest the mean clock arrival as it sees
it, so the three differ by a few ps. The flat pair times such ends tighter
still: its clock runs through the tap and a longer trunk, whose early and
late delays differ by more under the 5% derates.

The trim's repair now sees the chain inputs' minimum delay earlier by the
difference of the margins, so those ends are padded to the port margin,
and the port margin is 18 ps in place of 14. Layout w2 reran from the clock
tree on the same netlist, since the setting file is an input of that stage;
the clock tree check read the same insertion figures as on w1.

.. list-table::
   :header-rows: 1

   * - figure
     - w1 / q21
     - w2 / q22
   * - hold buffers removed by the trim, put back by its repair
     - 3,200, 34
     - 3,117, 42
   * - hold buffers in the layout
     - 5,878
     - 5,969
   * - block setup / hold after routing (flow's timer)
     - +34.7 / +11.1 ps
     - +34.4 / +11.8 ps
   * - pair outer inputs, hold at FF, models / flat
     - +0.58 / -0.39 ps
     - +7.59 / +7.20 ps
   * - pair links between the instances, setup at SS flat
     - +41.4 ps
     - +27.8 ps
   * - ``make pair-flat``
     - ``PAIR FLAT FAIL``
     - ``PAIR FLAT PASS``

On w2 the sign-off command's record run gave the block +45.5 ps of setup,
+9.7 ps of hold, 70.03 mW and 19,442 um2, and the pair +25.2 ps and
+7.3 ps with the views; runs/signoff.csv holds them (the pair's power stays
at 139.9 mW, as its record run without the block's report read the block
model as 0.03 mW). Against release 2.1's v1b:

.. list-table::
   :header-rows: 1

   * - figure
     - v1b (release 2.1)
     - w2b (release 2.2)
   * - global routing overflow (``make congestion-map``)
     - 314 tracks
     - 2,043 tracks; centre 898, band 1,097, state west 889
   * - setup at SS / hold at FF, sign-off
     - +20.6 / +9.3 ps
     - +45.5 / +9.7 ps
   * - port registers, other registers, memories at SS
     - 329.3 to 352.8, 328.6 to 354.2, 315.7 to 349.8 ps
     - 341.6 to 356.9, 341.9 to 364.8, 317.8 to 375.1 ps
   * - skew over all sinks, over the port registers
     - 38.6, 23.5 ps
     - 57.3, 15.3 ps
   * - hold buffers, on memory inputs
     - 7,497, 1,909
     - 5,969, 1,384
   * - cell area, placed cells
     - 19,411 um2, 103,255
     - 19,442 um2, 102,892
   * - power at TT
     - 69.56 mW
     - 70.03 mW
   * - drop in the block, VDD / VSS
     - 0.619% / 0.521%
     - 0.439% / 0.461%
   * - SLVT share of cells
     - 3.3%
     - 4.0%

The clock tree's estimate put 13 of the 16 memories later than 325 ps with
room one level up, and they moved; the state memory ``g_state[1]`` stayed
at an estimated 387.3 ps, since one level up was 271.9 ps, and it routed at
375.1 ps. That memory sets the skew of 57.3 ps and misses the insertion aim
of 370 ps; the limits of 380 and 60 ps hold. The earlier memories need
fewer hold buffers on their inputs (1,384). The overflow rise was not
traced; detailed routing ended with no violation.

The README's picture and ``doc/placed.png`` are of w2b.

Verdicts of the release run
---------------------------

The release run, one ``make signoff THREADS=8`` on a fresh clone of
commit a2177ca with the locked limits beside it, took 3 h 2 min, part of
it beside the test command's run on the same commit::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN qe_pair (not signed off): 26 passed; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults
   PAIR FLAT PASS
   HANDOFF PASS: 10 views and 6 reports in build/handoff, listed in build/handoff/MANIFEST.txt

The block's mutation check left release 2.1's three survivors (29 of 30,
18 of 20), the pair's its five (26 of 30, 19 of 20: the east divider's
``next_window_limit`` bit 10, the east merge's final flag, the divider's
completion without its written counts, the east lane's restart and the
west lane's ``drain_begin``). The pair's drop is 0.439% on VDD and
0.761% on VSS with both blocks at 70.03 mW, and its power 140.09 mW lies
within 2% of the recorded 139.9 mW.

What failed or went unchecked
-----------------------------

- Layout w1's pair failed ``make pair-flat`` (above); w1 was not signed off.
- The overflow rise from 314 to 2,043 tracks was not traced.
- The reference registers of the flow's sessions and the sign-off
  command's differ, and the 18 ps port margin rests on the figures of one
  layout, not on a bound.
- The exact order of design review A1 with one lane was not built on the
  bench; the divider's unit bench covers the completion-cycle order with
  its own lane pool.
- The top-level bench is locked and has no case of its own for a start in
  a completion cycle.
