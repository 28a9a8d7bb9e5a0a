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
20 in control logic: a reset of the merge's division state, an operand bit
of the remainder for polynomials 16 and above, the order of the
``HALF_FREE`` reports, the start step of unused divider engines, the skip of
a divider stage with a job in flight, and the early release of a lane's job
slot. Each gets a better test in the bench.
