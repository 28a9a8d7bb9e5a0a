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
