First mutation run
==================

The sign-off mutation check runs the bench on the RTL as its own reader
takes it. Its first run failed before drawing any mutant: with no mutant
on, ``workload`` gave wrong quotient coefficients from the first nonzero
one on. Synthesizing each unit through the same reader and running the bench
with one unit replaced at a time found the divider. Its function that lists
a mask's points assigned a part-select at a looped index, which that reader
took as zero, so every stage used point 0. A table of the sixteen masks
replaced the loop (commit 14ba8cf), and the reader and the
simulators now agree.

The next run passed both bars, with 826 s on four cores::

   PASS  mutants      2 of 2 items passed, 826 s

Six mutants survived, four of the 30 drawn over all modules and two of the
20 in control logic. Each was answered with a test, or with the reason why no
test can see it:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - an operand bit of the remainder for polynomials 16 and above
     - the ``wide`` case now has sets of up to four points there; caught
   * - the order of the ``HALF_FREE`` reports
     - the bench models the halves and checks every report; caught
   * - the reset of the merge's division flag
     - reset during the division by (X - z) added; not caught, because the
       flag follows the phase, which the same reset edge clears, and only
       registers held in reset read it in that cycle
   * - the start step of an unused divider engine
     - a stale four-point mask in a missing slot added; not caught, because
       the engine's products read state entries that are zero for missing
       polynomials, so they add zero to h and change only time
   * - a divider stage skipping idle steps with its last job in flight
     - no test: the written count still waits for the result, and only the
       time of the last window's emission moves, which the specification
       leaves free
   * - the early clear of a lane's started flag
     - no test: a probe showed the flag never stands without the running
       flag in any bench run, so start does not change

The four that remain are listed as survivors, each with its reason; they were
argued and probed, not proved.

Mutation run on the re-pipelined RTL
------------------------------------

After the RTL timing cuts, bit 11 of the configuration's registered count of
reports due in the quotient pass, held at 0, went unseen: the count is the
number of chunks less the two opening reports, and the bit is set only in a
pass of 2,052 chunks or more, which no run declared. With the bit at 0, a
pass of 2,052 chunks counts 2 reports due instead of 2,050, so the instance
stops reporting freed halves after the fourth report, and a row source that
sends each chunk against a report waits for ever. The bench's ``long_pass``
run declares such a pass (P = 1, N = 131,328), sends its first three chunks
and waits for all five reports that the specification gives for them. On a
scratch copy of the RTL with the bit held at 0 it fails at the wait for the
fifth report (no ``HALF_FREE`` within 400,000 cycles); on the RTL as it is it
passes.

The sign-off bench and mutation checks were then run with four threads on the
tree of commit aca57a0::

   signoff run signoff/glasgow_qe.toml --only lock,design,bench,mutants -j 4 --out build/so-bench

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 930 s

The eleven runs took 37.1 s of simulation together, against the limit of 40 s.
28 of the 30 mutants drawn over all modules were caught (93%, bar 85%) and 19
of the 20 in control logic (95%, bar 70%). The bit 11 mutant was drawn
(number 16) and ``long_pass`` caught it. Two mutants were set aside by the
check's own rule, without proof: a clock gate's scan enable, and the merge's
ring enable held high by its accumulate flag. Three survived, all of them
answered in the first run above:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - answer
   * - 2
     - the merge's division flag left out of reset
     - the reset of the merge's division flag, argued above
   * - 19
     - every divider engine starts at step 0, used or not
     - the start step of an unused divider engine, argued above
   * - 99
     - a divider stage counts as idle for skipping with a job in flight
     - a divider stage skipping idle steps with its last job in flight,
       argued above

No new survivor needed a test or an argument. The fourth survivor of the first
run, the early clear of a lane's started flag, was not drawn this time.

Survivors of the sign-off runs on r5 and q5
-------------------------------------------

The block's whole run on layout r5 caught 28 of its 30 mutants drawn over all
modules and 19 of its 20 in control logic. The pair's run q5 caught 26 of 30
and 19 of 20, with one more proved equivalent by the check itself. Three
mutants survived in the block and five in the pair, all in the RTL that both
levels share. We ran the block's survivors on its mutation bench, one mutant
and one run at a time, and compared each run's cycle count with the run
without a mutant; for the pair's we read the last run of each survivor in the
check's own logs.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - answer
   * - block 2
     - the merge's ``w_mode`` left out of reset
     - proved: changes nothing on the ports after reset (``make formal``)
   * - block 19
     - every divider engine starts a quotient chunk at step 0, used or not
     - argued: time only
   * - block 99
     - a divider stage skips an inactive step without waiting for its result
     - argued: time only
   * - pair 1
     - bit 10 of the east divider's ``next_window_limit`` held at 0
     - argued: out of reach of any bench
   * - pair 16
     - the east merge's final flag set by a status report at the final
       position
     - argued: cannot occur
   * - pair 21
     - the east divider's chunk completion ignores stage 3 of slot 1 in
       half 0
     - argued: cannot occur
   * - pair 27
     - lane 1 of the east instance keeps its slot at a schedule restart
     - argued: time only
   * - pair 94
     - lane 0 of the west instance drains slot 0 only when it was first to
       hold, whether slot 1 holds or not
     - proved: the state in which it differs never occurs (``make formal``)

Mutant 2 is proved by one-cycle equivalence of ``qe_merge`` against a copy
with the mutation, written by ``tests/formal/merge_w_mode.sh`` from the RTL.
Both start from the same state. Out of reset, every one of the 9,867 compared signals agrees. In a
reset cycle, every output and every register other than ``w_mode`` and its
decode ``in_pass`` agrees whatever the mutant's ``w_mode`` holds. In a reset
cycle whose phase is not ``PH_LPASS``, the mutant's ``w_mode`` loads 0 from
any state, as the original's does in every reset cycle, and the two agree on
everything. The configuration holds ``PH_CLEAR`` in the cycle after one in
reset. The merge's and the configuration's resets are registers fed by the
same port register, so they are high in the same cycles, and the
specification's minimum reset of 4 cycles at the pin holds each unit in reset
for at least 4 cycles. The two therefore hold the same state from the end of
the second cycle of every reset on, and agree on the ports from then on. That
wiring was read from ``glasgow_qe``, not proved. Three wrong cases must fail
and do: ``w_mode`` itself compared in a reset cycle, a copy of the mutant
whose carry register also ignores the reset, and the mutant's ``w_mode``
cleared in a reset cycle in ``PH_LPASS``.

Mutant 94 changes ``drain_begin[0]`` only in a state where slot 0 holds a
result, slot 1 does not, slot 1 is marked as the first holder and the output
register is empty. ``tests/formal/lane_drain.sby`` proves by k-induction that
no lane of ``qe_lane_pool`` ever reaches that state after a reset, with every
client input of the pool free and the reset free after the first cycle. So
the mutant's lanes step exactly as the original's, and the instance's ports
cannot tell them apart. The clock gate model passes the clock through, which
is sound only because none of the pool's 56 gated register cells lies in
the cone of the properties (120 register cells, all on the ungated clock);
``tests/formal/cone_clocks.py`` checks this on the same netlist and refuses,
as it must, the cone of the result bus. The widest sum in the cone has
6 bits, so the proof runs on Yices. A run with a wrong property, that lane 1
never holds a result (``tests/formal/lane_drain.sh FOLDER reach``, about
6 minutes, outside ``make formal``), fails in step 275, so the pool does
reach results in the proof's model.

The rest are argued, not tested or proved, and stay listed as weaknesses:

- Block 19 lets the merge engine of a missing polynomial issue its 64
  products, which read state entries that are zero for missing polynomials.
  Every run with a short group ends later with the same results (``single``
  by 34,816 cycles, ``shapes`` by 24,695), and the runs whose groups are all
  full take exactly the same cycles. The specification says that missing
  polynomials are skipped but gives no time for a short group, and the plan
  only says that short groups run slower, so no check of the bench can be
  derived from it.
- Block 99 moves only ``stall``, by 624 cycles, with the same results; the
  other ten runs take exactly the same cycles.
- Pair 1 matters only once 1,021 windows have left, in a pass of more than
  1,020 ranges (N of 65,344 or more). The merge products of a chunk's upper
  steps would then wait for ever. The shortest such batch (P = 1) is about
  20 million cycles, far beyond the bench's 40 s.
- Pair 16 needs a status report to be loaded while the last window of the
  linearization pass is at its last position. Only ``HALF_FREE`` reports come
  in that pass, and the last one is due when all but two of its chunks have
  completed. The last window cannot start before every chunk has completed,
  and reports leave ahead of coefficients.
- Pair 21 drops stage 3 of slot 1 in half 0 (bits 55:49 of the divider's
  ``written`` vector in the mutated netlist) from the completion check. A
  stage's count of issued steps reaches 64 only through skips that wait for
  its written count, or through its last issue, after which the merge product
  of that step waits for the written count as well. Only stage 0, the one
  stage whose step 63 is active in the last range, can have a result in
  flight when every engine has issued, so completion never differs. The
  east instance runs ``shapes``, which gives polynomial 1 four points, in the
  pair's ``cases``, and the mutant passes it.
- Pair 27 changes the schedule's slot after an idle restart: the pair's
  ``long`` run ends 3,712 cycles earlier with the same results, and the
  specification sets no time for it.

The mutation checks were run again on this branch, each level with its own
output folder and three threads; the pair took the block's views of r5::

   signoff run signoff/glasgow_qe.toml -j 3 --only lock,design,bench,mutants --out build/so-mut
   PASS  mutants      2 of 2 items passed, 1086 s

   signoff run signoff/qe_pair.toml -j 3 --only lock,design,bench,mutants --out build/so-pair-mut -D views=build/views-r5
   PASS  mutants      2 of 2 items passed, 967 s

.. list-table::
   :header-rows: 1

   * - level, draw
     - caught before (r5, q5)
     - caught after
   * - block, all modules
     - 28 of 30
     - 28 of 30
   * - block, control logic
     - 19 of 20
     - 19 of 20
   * - pair, all modules
     - 26 of 30
     - 26 of 30
   * - pair, control logic
     - 19 of 20, one more proved equivalent
     - 19 of 20, one more proved equivalent

The draw did not move, and the same eight mutants survive. No bench run or
check was added, so no count changed. The check counts mutants 2 and 94 as
survivors although the proofs cover them, since it takes only its own
proofs.

Bench time
----------

The sign-off gives the bench's runs 40 s together, since the gate-level and
mutation checks repeat them, and the eleven runs had grown to 37 to 42 s in
CI. A profile of ``errors`` in Verilator put a quarter of the time in one
function of the bench's clocked blocks, which cleared two arrays of 1,024
states on every clock edge. They were locals of the half model's functions,
which Verilator inlines into the blocks that call them. One scratch array at
module level replaced them. The runs simulate the same cycles, with the same
results, and no case or check changed.

Both measurements were taken on the same machine under the same load, with
``signoff run signoff/glasgow_qe.toml -j 3 --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``barrier``
     - 16.9
     - 12.0
   * - ``single``
     - 5.6
     - 3.5
   * - ``workload``
     - 4.4
     - 3.6
   * - ``stall``
     - 3.2
     - 2.1
   * - ``reset_mid``
     - 2.9
     - 1.6
   * - ``shapes``
     - 2.8
     - 1.9
   * - ``errors``
     - 2.6
     - 1.9
   * - ``edges``
     - 2.5
     - 2.1
   * - ``reset_min``
     - 1.7
     - 1.2
   * - ``long_pass``
     - 0.5
     - 0.4
   * - ``chain``
     - 0.0
     - 0.0
   * - all runs
     - 42.0
     - 30.1

The check's note "the runs took 42 s in all; over 40 s makes gatesim and
mutants slow" is gone after the change. ``make sim`` with three threads takes
19.5 s before and 20.7 s after; the four-state simulator did not spend its
time there.

Release 1.1
-----------

The clock gating of release 1.1 changed the RTL that the draws sample. The
bench sign-off on commit 65be9df caught 29 of 30 mutants in the full draw
(one more proved equivalent, one set aside) and 18 of 20 in the control draw
(one set aside), with lines at 99.78% and branches at 99.59%. Three survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 4 (full)
     - ``u_merge.rst`` stuck at 0 in the reset of ``w_mode``
     - release 1.0's mutant 2: ``make formal`` proves that it changes nothing
       on the ports after reset
   * - 98 (control)
     - ``written[h][k][e] == step`` stuck at 1 in the divider's skip
     - release 1.0's mutant 99, argued: it changes only time
   * - 109 (control)
     - ``phase == PH_NEWTON && newton_done`` inverted in the logic of the
       configuration's ``next_any``
     - the top-level bench does not count half-free reports; the
       configuration unit bench does and fails on this mutant, applied by
       hand to a copy of the RTL: "linearization pass: 14 reports for 12
       chunks", 30 errors
