Release 2.1: slot turns, trailing chunks and the strict proof
=============================================================

Release 2.1 mends three faults of release 2.0 and changes nothing else: a
local result could wait for good behind forwarded result packets, a batch
of one group ran its quotient pass below the rate of requirement 5, and the
equivalence proof against the RTL let any x of the reference take the value
that suited the netlist. Both RTL mends change the netlist, so the block
was laid out again (layout v1, in the test command's run on commit
1989fb6) and rebuilt by the release run on a fresh clone (v1b, pair q20).

Result chain turns
------------------

A slot for a local result launched only in a cycle with no forwarded
packet at the head of the ingress buffer. With the east neighbor returning
each credit 16 cycles late and the west neighbor sending in every cycle in
which it held a credit, the buffer never emptied, and the instance's
remaining ``HCOEF`` packets and reports waited as long as that traffic
lasted.

The first mend set a turn flag in a cycle in which the slot and a
forwarded packet both waited with no credit free, and gave the next credit
to the slot. It let the slot take every scarce credit while local results
queued, so a second flag kept the slot from taking two contested credits
in a row. A review of the new rule (design review, Findings on the chunk
start and the slot turns, B1) then showed a case that it still lost: with
credits coming one every two cycles, each in the cycle in which a forwarded
packet reaches the head, no cycle ever has both waiting and no credit free.
The node now gives the next credit to the slot once a forwarded packet has
launched while the slot waited (``slot_turn`` in ``qe_res_chain``), and
the slot's launch clears it.

The chain unit bench gained two cases at the last node of its row of
three: scarce credits (the terminator frees one result entry every 16
cycles while the source keeps the row busy) and paced credits (one entry
every two cycles against a source that sends every two cycles, in four
phases). Its cycle monitor checks that a contested credit goes to the slot
exactly when it is the slot's turn, and fired 150 times on a copy of the
node whose forwarded launch ignored the turn.

.. list-table::
   :header-rows: 1

   * - case
     - release 2.0's node
     - first mend
     - ``slot_turn``
   * - scarce credits, 8 local packets
     - 0 of 8 left while 150 forwarded packets did
     - 8 left against 0 forwarded packets
     - 8 left against 8 forwarded packets in 16 credits
   * - paced credits, 8 local packets, phases 0 to 3
     - not run
     - 8, 4, 8 and 4 of 8 in 200 cycles
     - 8 of 8 in 58 or 59 cycles against 25 forwarded packets
   * - local-slot case, longest wait of a local packet
     - 259 cycles
     - 259 cycles
     - 8 cycles

A forwarded packet that finds a credit still leaves in 4 cycles unless
that credit is the waiting slot's turn (interface specification, Credits).
The top-level bench's ``chain`` run, which checks the 4-cycle latency with
no local result waiting, passes on the new RTL.

Trailing chunks
---------------

A loaded coefficient half started only when the other half held no
unfinished chunk of the same group. With one group (P of 1 to 4) every
chunk therefore waited for the previous one to complete, and the lanes
drained and filled again at every chunk. The sequencer now starts a quotient
chunk beside an unfinished one of the same group and lets it trail: each
stage engine issues step 0 only after the leader's engine of the same
stage has written step 63 and the engine after it has issued step 63. The
trailing flag clears in the cycle the leader completes (design review A1).

The new case ``one_group/workload`` (P = 4, two-point sets, N = 512, eight
chunks) runs in ``make sim`` with ``+cases``, and ``scripts/quotient_rate.py``
requires its steady rate over chunks 2 to C-3 to be at most 408 / LANES.
It failed on release 2.0's RTL and refuses the eight-group workload, whose
P is above one group.

.. list-table::
   :header-rows: 1

   * - one_group/workload, two lanes
     - release 2.0
     - release 2.1
   * - cycles between completed chunks
     - 57,209 from the first
     - 52,768, then 52,224
   * - steady rate, chunks 2 to 5 (the check)
     - 223.47 (fails)
     - 204.00
   * - the bench's figure, chunks 1 to 5
     - 223.47
     - 204.43
   * - ``workload`` (P = 8), the sign-off figure
     - 204.00
     - 204.00

The bench's figure opens its window at the first chunk's completion. That
chunk trailed none, so its tail was shorter than a trailing chunk's: the
next chunk had issued 67 stage jobs by then against 73 in steady state.
The first interval therefore holds 776 jobs against 768, and the lanes are
busy in every cycle of it (one job each 68 cycles with two lanes), so the
0.43 cycles a coefficient are a start-up offset of 544 cycles and not a
lower rate. The check opens its window one chunk later, and says so when
it prints both figures.

Every other run of the top-level bench, the pair bench and the unit benches
passed on the new RTL, among them ``single`` (P = 1), ``errors`` (P = 4),
``shapes`` and ``triple`` (short groups, one- to four-point sets).

Equivalence at the strict default
---------------------------------

``tools/equiv_rtl.yaml`` no longer sets ``golden_x: dont_care``. The
remainder unit's operand fetch has selected one of three operands by a
case since before release 1.0, so no x remained to excuse. The proof of
the synthesized netlist against the RTL passed at the default in the test
command's run on 1989fb6: ``Verdict: EQUIVALENT (exit 0)``, in mode replace
with free registers, ``scan_en`` held at 0 and the memories compared at
their pins, which its verdict line lists as what it assumes.

Layout
------

The test command's run on commit 1989fb6 laid the new netlist out with
release 2.0's flow and settings (layout v1), and the release run rebuilt
the same layout on a fresh clone of 40eb399 (v1b), to the same figures in
every report below. Synthesis gave 81,635 cells (81,089 in release 2.0).
The sign-off command's record run on v1's build gave the block's figures
that the release run then compared within 2% (``record``, 17 items); the
pair's record run read its block model for power and gave 0.03 mW, so the
pair's recorded power stays at release 2.0's 139.9 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - u3b (release 2.0)
     - v1b (release 2.1)
   * - global routing overflow (``make congestion-map``)
     - 2,332 tracks; centre 835, band 1,368, state west 921
     - 314 tracks; centre 71, band 94, state west 103
   * - router violations
     - 0
     - 0
   * - setup at SS / hold at FF, sign-off
     - +17.2 / +9.8 ps
     - +20.6 / +9.3 ps
   * - port registers, other registers, memories at SS
     - 328.8 to 346.3, 328.2 to 348.0, 303.7 to 330.4 ps
     - 329.3 to 352.8, 328.6 to 354.2, 315.7 to 349.8 ps
   * - skew over all sinks, over the port registers
     - 44.3, 17.5 ps
     - 38.6, 23.5 ps
   * - hold buffers: memory inputs, port registers, other registers, scan,
       other
     - 1,092, 3,264, 476, 864, 25: 5,721
     - 1,909, 3,719, 815, 1,019, 35: 7,497
   * - cell area, placed cells
     - 19,345 um2, 101,482
     - 19,411 um2, 103,255
   * - power at TT: memories, flops, clock tree and gates, other logic,
       hold buffers
     - 44.02, 14.55, 6.58, 4.79, 0.05: 70.00 mW
     - 44.02, 14.50, 6.14, 4.83, 0.06: 69.56 mW
   * - drop in the block, VDD / VSS
     - 0.477% / 0.455%
     - 0.619% / 0.521%
   * - routed wire
     - 1,196,516 um
     - 1,181,852 um

The hold buffer aims (7,000 in all, 1,500 on memory inputs) are missed.
The clock tree's estimate put 14 of the 16 memories at 327.6 to 373.2 ps,
and one level further up would have brought each before 322 ps (285.8 to
321.4 ps), so the memory rule of release 2.0 left them where they were; two
went up and one came back beside its leaves. They routed at 315.7 to 349.8
ps, and the memory inputs then needed 1,909 hold buffers, 771 of their
1,944 pins being below 0 ps at FF without them. The memory rule was not
changed, since this release mends the three faults alone.

The worst hold end at FF is an input port chain (``cmd_in_payload[220]``
to ``u_cmd.west_payload[220]``, +9.3 ps), and the worst setup path runs
inside lane 0 (``drain_minuend[6]`` to ``result_decrement[28]``, +20.6 ps).
The worst drop, 4.33 mV on VDD, lies at a clock leaf buffer at (117.72,
117.45) um.

Pair
----

The pair was laid out again with the new views (q19 in the test command's
run, q20 in the release run). Both instances' models give +11.8 ps of
setup at SS (the tap's reset paths) and +3.4 ps of hold at FF, on the west
instance's chain inputs, against +22.3 and +5.6 ps in release 2.0. Flat
timing of the same pair (``make pair-flat``) reads, by direction:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS, flat (ps)
     - hold at FF, flat (ps)
   * - west-to-east links between the instances (554)
     - +23.9
     - +87.2
   * - credit returns between the instances (2)
     - +152.4
     - +126.1
   * - the pair's inputs (556)
     - +25.5
     - +3.0
   * - the pair's outputs (556)
     - +140.7
     - +40.0

The models agree with flat timing within 4.1 ps on every path that
crosses the boundary. The outer inputs miss the aim of +5 ps: at
``cmd_in_payload[182]`` the model's hold time of 147.4 ps meets an early
input delay of 164.7 ps behind a clock arrival 6.6 ps later than the
launch. The flat setup slack between the instances fell from +68.3 to
+23.9 ps, on result-chain header links into the east instance's port
registers; the block's own budgets are met at both ends. The integration
notes' clock window for the row's tap (20 ps before to 60 ps after the
upstream neighbor) leaves 3.9 ps of that setup slack. The pair's drop is
0.436% on VDD and 0.756% on VSS with both blocks at 69.56 mW.

The pair's mutation check caught 26 of 30 and 19 of 20 mutants. The
survivors are release 2.0's: bit 10 of the east divider's
``next_window_limit``, the east merge's final flag, the east lane's slot at
a schedule restart, the west lane's ``drain_begin`` (proved by ``make
formal``), and the divider's chunk completion without its written counts.
That last one keeps its argument with trailing chunks: every stage result
is read by a later engine, which issues only after the write, so all
engines issued implies all results written; the trailing flag clears no
earlier.

Verdicts of the release run
---------------------------

The release run, one ``make signoff THREADS=8`` on a fresh clone of
commit 40eb399 with the locked limits beside it, took 2 h 37 min::

   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=49362 cell_area_um2=19411 power_mw=69.559 setup_slack_ns=0.020582 hold_slack_ns=0.009325 ...
   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lvs          7 of 7 items passed, 645 s
           note: nothing fails under the pending row qe_pair:lvs:wells in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF OPEN qe_pair (not signed off): 26 passed; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults
   HANDOFF PASS: 10 views and 6 reports in build/handoff, listed in build/handoff/MANIFEST.txt

The pair's n-well item, open since release 1.1 on the n-well pieces that
held the block's ``BUFx12_ASAP7_75t_L`` cells, passed: the new netlist has
none. Its pending row was removed after the run. The pair's record check
passed against release 2.0's recorded figures, which the run's own lie
within 2% of the period and of each figure (setup +11.8 against +22.3 ps,
power 139.15 against 139.88 mW).

What failed or went unchecked
-----------------------------

- The exact order of design review A1 (the leader's half loaded again
  before the trailing chunk issued step 0 of a stage, with one lane) was
  not built on the bench; the sequencer clears the trailing flag when the
  leader completes, and every bench run with consecutive chunks of one
  group passes.
- The bench's own figure for the one-group case reads 204.43, above
  408 / LANES; the check reads the steady window instead, as above.
- The top-level bench is locked and has no case of its own for the slot
  turns; the chain unit bench carries them.
