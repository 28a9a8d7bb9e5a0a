Sign-off excerpts
=================

Lines of the sign-off command's output from the first whole runs at both
levels, on layout r4 (design files of commit 44c1440; the pair's
constraints of commit db35ba0). Notes that repeat are left out.

glasgow_qe
----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 1298 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 1303 s
   PASS  grid         7 of 7 items passed, 1304 s
   PASS  rtl          6 of 6 items passed, 1556 s
   PASS  power        3 of 3 items passed, 1911 s
           note: the power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   13 of 13 items passed, 2152 s
   PASS  parasitics   3 of 3 items passed, 2157 s
   PASS  corners      11 of 11 items passed, 2162 s
   PASS  slack        36 of 36 items passed, 2164 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  bench        14 of 14 items passed, 2537 s
   FAIL  ir           0 of 2 items passed, 3374 s
           fail drop/VDD: 1.8586 % (at most 1), 13 mV at clkbuf_leaf_12_clock_trunk_013092 (51.732, 12.15)
           fail drop/VSS: 1.7401 % (at most 1), 12.2 mV at clkbuf_6_29__f_clock_trunk_013092 (51.732, 194.4)
           note: static, with ideal supplies: VDD at the 114 points of power.sources; VSS at the 133 points of power.sources
   PASS  coverage     7 of 7 items passed, 3417 s
   PASS  macros       11 of 11 items passed, 3581 s
   PASS  exceptions   3 of 3 items passed, 4461 s
   PASS  clocks       10 of 10 items passed, 4465 s
   PASS  constrained  19 of 19 items passed, 4465 s
   PASS  sdc          20 of 20 items passed, 4466 s
   PASS  routing      6 of 6 items passed, 5249 s
   PASS  gatesim      22 of 22 items passed, 6316 s
   PASS  drc          3 of 3 items passed, 6876 s
   PASS  mutants      2 of 2 items passed, 7097 s
           note: survivor 2 (all): rtl/qe_merge.sv:88: u_merge.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_merge.w_mode
           note: survivor 19 (all): rtl/qe_divider.sv:367: ... stuck at 0, in the logic of u_divider.issued
           note: survivor 99 (control): rtl/qe_divider.sv:318: 'written[h][k][e] == step' stuck at 1, in the logic of u_divider.skip
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_coefficient=204 bench_lanes=2 synth_cells=88100 die_area_um2=51094 core_area_um2=49362 cell_area_um2=21282 wire_length_um=1.3941e+06 power_mw=167.21 period_ns=0.69 setup_slack_ns=0.030492 hold_slack_ns=0.001623 timed_endpoints=1.7854e+05 exceptions=1 excepted_endpoints=0 quotient_lane_cycles_per_coefficient=408
   SIGNOFF FAIL glasgow_qe (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run started before the drop was put on the pending list, so its verdict
is FAIL rather than OPEN. The three surviving mutants are among those argued
in the mutation record. ``runs/signoff.csv`` holds the run's figures, as the
command wrote them with ``--record``.

Worst slack of the functional mode, from the timing reports of that run:
setup +30.5 ps at SS and +71.2 ps at FF, hold +14.1 ps at SS and +1.6 ps at
FF. The shift mode has the same hold figures and more than 4.3 ns of setup
slack.

qe_pair
-------

::

   PASS  size         (and lock, structure, equiv, design, placement, grid, rtl, routing)
   FAIL  parasitics   0 of 3 items passed, 55 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], ...
   FAIL  electrical   12 of 13 items passed, 55 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between: cmd_in_credit, cmd_in_header[0], ...
   PASS  slack        36 of 36 items passed, 55 s
           note: timed by the project's Liberty views as given, not flat: glasgow_qe
   PASS  clocks, exceptions, constrained, power, macros, bench, coverage, lvs
   OPEN  sdc          16 of 20 items passed, 430 s
   PASS  ir           2 of 2 items passed, 460 s
   FAIL  gatesim      0 of 10 items passed, 603 s
           fail synth/test=batch: fails from seed2: %Error: qe_cmd_chain.sv:352: Assertion failed in qe_pair_tb.dut.u_u_east.u_cmd.link_init_clear: 'assert' failed.

The pair's run had not finished drc, mutants, goals, levels and record
when these lines were taken, after about an hour; those checks have no
result here. ``levels`` will not pass while the block's own run is not
PASS.

Each miss of either level stands in ``signoff/pending`` with its figure and
cause.
