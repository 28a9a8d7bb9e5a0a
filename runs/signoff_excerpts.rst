Sign-off excerpts
=================

Lines of the sign-off command's output from the CI run on a clean checkout
of commit b09d4a8; later commits changed documents only. No whole sign-off run has
been made yet; these are the partial runs that CI makes.

Bench sign-off with mutants::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        13 of 13 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 909 s
           note: survivor 1 (all): rtl/qe_merge.sv:89: u_merge.rst stuck at 0 ... in the logic of u_merge.w_mode
           note: survivor 17 (all): rtl/qe_divider.sv:367: ... stuck at 0, in the logic of u_divider.issued
           note: survivor 99 (control): rtl/qe_divider.sv:318: 'written[h][k][e] == step' stuck at 1, in the logic of u_divider.skip
           note: survivor 109 (control): rtl/qe_lane.sv:743: ... inverted, in the logic of u_pool.g_lane[0].u_lane.started
   figures: bench_cycles_per_coefficient=204 bench_lanes=2
   SIGNOFF PARTIAL glasgow_qe (not signed off): 4 passed

Early sign-off of the placed design::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 305 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  sdc          20 of 20 items passed, 306 s
   figures: timed_endpoints=1.7107e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL glasgow_qe (not signed off): 5 passed

The four survivors are answered in the record of the first mutation run.
