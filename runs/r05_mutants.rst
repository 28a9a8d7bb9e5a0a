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
