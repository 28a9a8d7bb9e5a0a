Runs
====

One row for each run that decided something. A run names the commit whose
design files it used; "tree before X" marks a run on changes that commit X
took in. Slacks are at SS in the functional mode, with scan flops, clock
gates, 5% OCV and the 20 ps setup uncertainty, on ideal clocks and placement
parasitics, from the layout tool's own timer, before any timing repair: they
are no sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - design files
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - core (um)
     - record
   * - s1
     - tree before 1ebd98d, LANES 4
     - synthesis
     - 104,641
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_sizing.rst
   * - p1
     - tree before 1ebd98d, LANES 4
     - placement
     - 131,290 placed
     - -272
     - -163.8
     - -37.6
     - not run
     - not run
     - 205.2 x 256.2
     - r02_first_placement.rst
   * - p2
     - tree before 7b24144, LANES 2
     - placement
     - 90,180
     - -266
     - -103.4
     - -38.1
     - not run
     - not run
     - 196.3 x 245.2
     - r03_closing_in.rst
   * - p3
     - 7b24144
     - placement
     - 91,836
     - -170
     - -56.0
     - -38.8
     - not run
     - not run
     - 
     - r03_closing_in.rst
   * - p4
     - a42cadf
     - placement
     - 94,370 (111,265 placed)
     - -95
     - -10.5
     - -38.1
     - not run
     - not run
     - 198.2 x 247.6
     - r03_closing_in.rst
   * - c1
     - a42cadf
     - trial clock tree and repair
     - 
     - -303 (ports), -53 inside
     - 
     - 1.5
     - not run
     - not run
     - 198.2 x 247.6
     - r06_trial_clock_tree.rst
   * - p5
     - 5776c5f
     - placement
     - 88,350 (117,138 placed)
     - -35
     - -1.5
     - -38.5
     - not run
     - not run
     - 198.3 x 247.9
     - r07_rtl_timing.rst
   * - p6
     - 318cffd
     - placement
     - 88,116 (115,578 placed)
     - -79
     - -2.8
     - -37.8
     - not run
     - not run
     - 198.5 x 247.9
     - r07_rtl_timing.rst
   * - c2
     - tree before 53d1181
     - clock tree and repair
     - 
     - -150
     - 
     - 
     - not run
     - not run
     - 197.5 x 246.8
     - r08_clock_tree_and_routing.rst
   * - r1
     - 9cd3c6c
     - routed, GDS
     - 
     - +9.5 (sign-off +14.4)
     - 0
     - +6.0 (sign-off +4.7)
     - 1,335
     - 0
     - 197.5 x 246.8
     - r08_clock_tree_and_routing.rst
   * - r2
     - 78f4a84
     - routed, GDS
     - 127,803 and 103,504 fill
     - +16.8 (sign-off +20.8)
     - 0
     - +5.0 (sign-off +5.1)
     - 1,346
     - 0
     - 197.5 x 246.8
     - r08_clock_tree_and_routing.rst
   * - r3
     - 1530c7e
     - routed, GDS
     - 88,116 (121,706 final)
     - +20.7
     - 0
     - +2.9
     - 4,589
     - 0
     - 198.7 x 248.4
     - r09_first_full_pass.rst
   * - r4
     - 44c1440
     - routed, GDS
     - 88,116 (final count in the sign-off excerpts)
     - +16.8
     - 0
     - +5.1
     - 2,323
     - 0
     - 198.7 x 248.4
     - r09_first_full_pass.rst
   * - r5a
     - tree before 9964727 (grid at row ends only)
     - routed, GDS, drop check
     - 
     - -1.6
     - -0.002
     - +6.6
     - 
     - 0
     - 198.7 x 248.4
     - r11_drop_and_pair_timing.rst
   * - r5b
     - tree before 9964727 (M5 every 2.7 um)
     - routed, GDS, drop check
     - 
     - -25.0
     - -0.08
     - +5.1
     - 
     - 0
     - 198.7 x 248.4
     - r11_drop_and_pair_timing.rst
   * - r5c
     - tree before 9964727 (memory grid with a halo)
     - routed with 1 short, stopped
     - 
     - 
     - 
     - 
     - 
     - 1
     - 198.7 x 248.4
     - r11_drop_and_pair_timing.rst
   * - r5d
     - tree before 9964727 (r5c and M7 every 5.4 um)
     - routed, GDS
     - 
     - -51.3
     - -0.17
     - -3.5
     - 
     - 0
     - 198.7 x 248.4
     - r11_drop_and_pair_timing.rst
   * - r5
     - 5f3402c, supply sources of b7fcc0d
     - routed, GDS, whole sign-off
     - 123,111 final (scan and hold buffers included)
     - +25.3
     - 0
     - +6.6
     - 3,340
     - 0
     - 198.7 x 248.4
     - r11_drop_and_pair_timing.rst
   * - r6a
     - tree before 838f41b, placement of r5
     - routed, GDS
     - not counted
     - +33.6
     - 0
     - +9.7
     - 850
     - 0
     - 198.7 x 248.4
     - r14_clock_floor_and_hold_buffers.rst
   * - r6b
     - tree before 838f41b, placement of r5
     - routed, GDS
     - not counted
     - +24.1
     - 0
     - +13.7
     - 804
     - 0
     - 198.7 x 248.4
     - r14_clock_floor_and_hold_buffers.rst
   * - r6c
     - 838f41b, placement of r5
     - routed, GDS, project checks
     - not counted
     - +35.1
     - 0
     - +8.8
     - 775
     - 0
     - 198.7 x 248.4
     - r14_clock_floor_and_hold_buffers.rst
   * - r6d
     - tree before f780f93, placement of r5
     - routed, GDS, project checks
     - not counted
     - +10.7
     - 0
     - +11.4
     - 833
     - 0
     - 198.7 x 248.4
     - r14_clock_floor_and_hold_buffers.rst
   * - r6e
     - f780f93, placement of r5
     - routed, GDS, project checks, sign-off checks of timing, layout and power
     - 114,596 final (9,755 hold buffers)
     - +36.8 (+38.6 sign-off)
     - 0
     - +9.1 (+9.4 sign-off)
     - 793
     - 0
     - 198.7 x 248.4
     - r14_clock_floor_and_hold_buffers.rst
   * - r7
     - 065451b, fresh clone, release run
     - routed, GDS, views, whole sign-off, project checks
     - 114,596 final (9,755 hold buffers)
     - +36.8 (+38.6 sign-off)
     - 0
     - +9.1 (+9.4 sign-off)
     - 793
     - 0
     - 198.7 x 248.4
     - r15_release.rst
   * - m1
     - 065451b's build (r7), memory views without power groups
     - sign-off power and drop on r7
     - as r7
     - not run
     - 
     - 
     - 
     - 
     - 198.7 x 248.4
     - r16_memory_power.rst
   * - h1
     - 2ac2069 (gated memory wrappers)
     - routed, sign-off slack
     - not read
     - +32.3 (sign-off)
     - 0
     - +10.8 (sign-off)
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - h2
     - h1 with memory clock branches, lead 45 ps
     - routed, sign-off slack
     - not read
     - +13.5 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - h3
     - h2 with lead 40 ps
     - routed, sign-off slack
     - not read
     - +48.9 (sign-off)
     - 0
     - -1.9 (sign-off)
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - h4
     - h3, a memory without a branch takes the nearest
     - routed, sign-off slack
     - not read
     - +56.6 (sign-off)
     - 0
     - -0.8 (sign-off)
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - h5
     - h4, the reset path keeps its buffers
     - routed, sign-off slack
     - not read
     - +45.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - r8
     - 65be9df (every unit gated), release 1.0's flow
     - routed, GDS, sign-off slack, clocks, electrical, sdc, power, placement
     - 108,557 final (12,202 hold buffers)
     - +38.2 (+38.7 sign-off)
     - 0
     - +11.5 (+11.5 sign-off)
     - 2,121
     - 0
     - 198.7 x 248.4
     - r18_clock_gating.rst
   * - r9
     - r8 with the memory clock branches of h5
     - routed, project checks (skew 77.2 ps)
     - 10,056 hold buffers
     - +12.5
     - 
     - +10.5
     - not read
     - 0
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - r11
     - r9 with lead 35 ps and lag 15 ps
     - routed, project checks (skew 65.5 ps)
     - 10,771 hold buffers
     - +10.0
     - 
     - +10.5
     - not read
     - 0
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - r12
     - r9 with lead 35 ps, first hookup kept where no branch fits
     - routed, project checks (skew 64.7 ps)
     - 10,669 hold buffers
     - not read
     - 
     - not read
     - not read
     - not read
     - 198.7 x 248.4
     - r17_memory_clocks.rst
   * - r8b
     - 5a50a4e (r8's flow again)
     - routed, GDS, project checks, recorded sign-off figures
     - as r8
     - +38.2 (sign-off: see record)
     - 0
     - +11.5
     - 2,121
     - 0
     - 198.7 x 248.4
     - r18_clock_gating.rst
   * - r8c
     - e6e72e4, fresh clone, release run of 1.1
     - routed, GDS, views, whole sign-off, project checks
     - as r8
     - +38.2 (+38.7 sign-off)
     - 0
     - +11.5 (+11.5 sign-off)
     - 2,121
     - 0
     - 198.7 x 248.4
     - r19_release_1_1.rst
   * - q1
     - 96dfb4d, pair with trial views of the block after a trial clock tree
     - pair routed, GDS
     - 3 buffers, 2 blocks
     - -201 (sign-off, trial views)
     - -15.4 (sign-off)
     - -125 at FF (sign-off)
     - 0
     - 0
     - die 404.6 x 262.7
     - r10_pair_layout.rst
   * - q2
     - db35ba0, pair with the views of run r4
     - pair routed, GDS, whole sign-off
     - 3 buffers, 2 blocks
     - +23 (sign-off, views)
     - 0
     - +10 at FF (sign-off, views)
     - 0
     - 0
     - die 404.4 x 263.5
     - r10_pair_layout.rst
   * - q3
     - 47d268e, pair with the views of run r5
     - pair routed, GDS, flat timing, whole sign-off
     - 3 buffers, 2 blocks
     - +20.1 (flat timing, model; +11.9 flat)
     - 0
     - +6.5 at FF (flat timing, flat)
     - 0
     - 0
     - die 404.4 x 263.5
     - r11_drop_and_pair_timing.rst
   * - q4
     - 23c713a, pair with the views of run r5
     - pair routed, GDS, whole sign-off stopped before DRC and mutants
     - 3 buffers, 2 blocks
     - +21.0 (sign-off, views)
     - 0
     - +10.9 at FF (sign-off, views)
     - 0
     - 0
     - die 404.4 x 263.5
     - r11_drop_and_pair_timing.rst
   * - q5
     - 1ec033b, pair with the views of run r5 and the denser chip grid
     - pair routed, GDS, whole sign-off
     - 3 buffers, 2 blocks
     - +21.0 (sign-off, views)
     - 0
     - +10.9 at FF (sign-off, views)
     - 0
     - 0
     - die 404.4 x 263.5
     - r11_drop_and_pair_timing.rst
   * - q5a
     - 6b4f861 with the views flow and pair constraints of its record,
       pair with views written again from the database of run r5
     - pair routed, flat timing, sign-off ``slack`` and ``sdc``
     - 3 buffers, 2 blocks
     - +12.9 (sign-off, views; +12.4 flat)
     - 0
     - +6.6 at FF (sign-off, views; +6.5 flat)
     - 0
     - 0
     - die 404.4 x 263.5
     - r13_pair_model.rst
   * - q6
     - d7dfb57, pair with the views of run r5 and a chip grid of 2 um straps
     - pair routed, GDS, sign-off power and drop (1.74% / 1.87%)
     - 3 buffers, 2 blocks
     - not run
     - 
     - 
     - 
     - 0
     - die 404.4 x 263.5
     - r12_chip_grid.rst
   * - q7
     - e33446a, pair with the views of run r5 and a chip grid of 0.96 um straps
     - pair routed, GDS, sign-off power, drop (1.19% / 1.68%), and DRC, grid and routing (pass)
     - 3 buffers, 2 blocks
     - not run
     - 
     - 
     - 
     - 0
     - die 404.4 x 263.5
     - r12_chip_grid.rst
   * - q8
     - e33446a with a feed point on every M9 strap
     - sign-off power and drop on the layout of q7 (0.69% / 0.97%)
     - 3 buffers, 2 blocks
     - not run
     - 
     - 
     - 
     - 0
     - die 404.4 x 263.5
     - r12_chip_grid.rst
   * - q9
     - 065451b, fresh clone, release run, pair with the views of r7
     - pair routed, GDS, whole sign-off, flat timing
     - 3 buffers, 2 blocks
     - +20.1 (sign-off, views; +20.9 flat between the instances)
     - 0
     - +12.7 at FF (sign-off, views; +108.4 flat between the instances)
     - 0
     - 0
     - die 404.4 x 263.5
     - r15_release.rst
   * - m2
     - 065451b's build (q9), block at run m1's 102.07 mW
     - sign-off power and drop on q9 (0.73% / 1.03%)
     - 3 buffers, 2 blocks
     - not run
     - 
     - 
     - 
     - 
     - die 404.4 x 263.5
     - r16_memory_power.rst
   * - q10
     - pair with the views of r8b, clock pin transitions of q9
     - pair routed, GDS, recorded sign-off figures, drop 0.50% / 0.70%
     - 3 buffers, 2 blocks
     - +19.7 (sign-off, views)
     - 0
     - +14.8 at FF (sign-off, views)
     - 0
     - 0
     - die 404.4 x 263.5
     - r18_clock_gating.rst
   * - q11
     - e6e72e4, fresh clone, release run of 1.1, pair with the views of r8c
     - pair routed, GDS, whole sign-off (lvs wells fail), flat timing
     - 3 buffers, 2 blocks
     - +19.7 (sign-off, views; +61.3 flat between the instances)
     - 0
     - +14.8 at FF (sign-off, views; +107.0 flat between the instances)
     - 0
     - 0
     - die 404.4 x 263.5
     - r19_release_1_1.rst
   * - r8d
     - e6e72e4 (r8's files, rebuilt from the tree stage)
     - routed, GDS, project checks
     - as r8
     - +38.2
     - 0
     - +11.5
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t1
     - tree before 76c217c: r8 with the tree builder's skew limit at 25 ps
     - routed, GDS
     - not read
     - +17.9
     - 0
     - +2.8
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t2
     - tree before 76c217c: gates copied to the leaves, 32 registers each
     - routed, GDS
     - not read
     - +29.9
     - 0
     - +11.2
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t3
     - as t2, clusters within 20 um
     - routed, GDS
     - not read
     - +20.4
     - 0
     - +13.6
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t4
     - as t3 with the builder's skew limit at 50 ps
     - routed, GDS, hold buffer count
     - not read
     - +30.1
     - 0
     - +8.1
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t5
     - gates copied to 64 registers within 40 um, limit 50 ps
     - routed, GDS
     - not read
     - +10.3
     - 0
     - +5.8
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t6
     - tree before 1a6bea1: memory branches aimed before their registers
     - routed, GDS, balance after routing
     - not read
     - +16.1
     - 0
     - +11.1
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t7
     - tree before bc931a9: t6 with the balance also before repair
     - routed, GDS
     - not read
     - +26.5
     - 0
     - +13.5
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t8
     - tree before bc931a9: r8 with the balance before repair and after routing
     - routed, GDS
     - not read
     - +29.3
     - 0
     - +10.8
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t9
     - tree before bc931a9: as t7, branches aimed on the estimate
     - routed, GDS
     - not read
     - +22.4
     - 0
     - +5.9
     - not read
     - not read
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t10
     - tree before bc931a9: r8, balance after routing, hold trim
     - routed, GDS, project checks, sign-off slack and electrical
     - not read
     - +3.5 (-1.4 sign-off)
     - 0
     - +7.5 (+6.2 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t11
     - tree before 8f2a664: t10 with gates and dont-use list kept
     - routed, GDS, sign-off slack
     - not read
     - +38.7 (+50.4 sign-off)
     - 0
     - +8.9 (+7.5 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t12
     - tree before 8f2a664: t11, memories two levels above their leaves
     - routed, GDS
     - not read
     - +18.2
     - 0
     - +10.0
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - t13
     - tree before 8f2a664: t12, memories before 330 ps on the estimate kept one level up
     - routed, GDS, project checks, sign-off slack and electrical
     - not read
     - +26.1 (+41.2 sign-off)
     - 0
     - +6.3 (+4.7 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - r13
     - 8f2a664 (bound 310 ps)
     - routed, GDS, project checks, equivalence, sign-off slack and electrical
     - not read
     - +38.8 (+47.8 sign-off)
     - 0
     - +5.6 (+3.8 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r21_clock_tree_1_2.rst
   * - q12
     - 7df3528 with release 1.1's block and pair files, pair lvs wells row as tool:
     - pair whole sign-off: SIGNOFF OPEN, 24 passed
     - 3 buffers, 2 blocks
     - not read
     - 
     - not read
     - 
     - 
     - die 404.4 x 263.5
     - r20_pair_wells.rst
   * - r13b
     - 8f2a664, fresh clone, release run of 1.2
     - routed, GDS, views, whole sign-off (fails record alone), project checks
     - 102,779 placed
     - +38.8 (+47.8 sign-off)
     - 0
     - +5.6 (+3.8 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r22_release_1_2.rst

   * - q13
     - 8f2a664, fresh clone, release run of 1.2, pair with the views of r13b
     - pair routed, GDS, whole sign-off (levels fails with the block; four pending items open), flat timing
     - 3 buffers, 2 blocks
     - +30.2 (sign-off, views; +81.0 flat between the instances)
     - 0
     - +1.9 at FF (sign-off, views; +90.5 flat between the instances)
     - 0
     - 0
     - die 404.4 x 263.5
     - r22_release_1_2.rst
   * - r13c
     - 43eb8e7, fresh clone, second release run of 1.2
     - routed, GDS, views, whole sign-off (SIGNOFF PASS), project checks, hand-off
     - 102,779 placed
     - +38.8 (+47.8 sign-off)
     - 0
     - +5.6 (+3.8 sign-off)
     - not read
     - 0
     - 198.7 x 248.4
     - r22_release_1_2.rst

   * - q14
     - 43eb8e7, fresh clone, second release run of 1.2, pair with the views of r13c
     - pair routed, GDS, whole sign-off (SIGNOFF OPEN, four pending items), flat timing
     - 3 buffers, 2 blocks
     - +30.2 (sign-off, views; +81.0 flat between the instances)
     - 0
     - +1.9 at FF (sign-off, views; +90.5 flat between the instances)
     - 0
     - 0
     - die 404.4 x 263.5
     - r22_release_1_2.rst

   * - g1
     - 001a327, r13c's balanced layout and trim tables as they are
     - hold trim with 48 buffers put back
     - not read
     - +13.3 (trim)
     - not read
     - +11.1 (trim)
     - not read
     - 0
     - 198.7 x 248.4
     - r23_trim_guards.rst
   * - g2
     - 001a327, g1 with a routing obstruction over a rerouted pin
     - hold trim, stopped on 3 routing violations
     - not read
     - 
     - 
     - 
     - not read
     - 3
     - 198.7 x 248.4
     - r23_trim_guards.rst
   * - g3
     - 001a327, g1 with five chains' slack raised in the tables
     - hold trim with 46 buffers put back
     - not read
     - +13.3 (trim)
     - not read
     - +11.3 (trim)
     - not read
     - 0
     - 198.7 x 248.4
     - r23_trim_guards.rst
   * - g4
     - 001a327, g2 with the marker count always 0
     - hold trim, layout written with 3 routing violations
     - not read
     - +13.3 (trim)
     - not read
     - +11.1 (trim)
     - not read
     - 3
     - 198.7 x 248.4
     - r23_trim_guards.rst
   * - u1
     - 821a9f9 (named s1 in commit messages), release 2.0's outline, hold trim repairing every end below 11 ps
     - routed, GDS, views, project checks; pair q15
     - not read
     - +32.6
     - 0
     - +11.4
     - not read
     - 0
     - 195.3 x 244.1
     - r24_release_2_0.rst
   * - q15
     - tree before 3491345, pair with the views of u1 on the chip grid of the new pitch
     - pair routed; flat timing stopped on 29 open adder outputs
     - 3 buffers, 2 blocks
     - 
     - 
     - 
     - 0
     - 0
     - die 397.4 x 259.2
     - r24_release_2_0.rst
   * - u2
     - tree before 8d47aeb (named s2 in commit messages), memories raised one level when late
     - routed, GDS, views, project checks, sign-off slack and electrical; pair q16
     - not read
     - +14.0 (+17.2 sign-off)
     - 0
     - +10.6 (+9.8 sign-off)
     - 2,332 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r24_release_2_0.rst
   * - q16
     - 084ebbb, pair with the views of u2
     - pair routed, flat timing
     - 3 buffers, 2 blocks
     - +51.2 (make pair-flat on the views, outer inputs; +69.5 between the instances)
     - 0
     - +5.6 at FF (make pair-flat on the views, outer inputs; +4.9 flat)
     - 0
     - 0
     - die 397.4 x 259.2
     - r24_release_2_0.rst
   * - u3
     - e492c58, chains behind input ports trimmed to 14 ps
     - routed, GDS, views, project checks, sign-off slack, electrical and the recorded checks; pair q17
     - not read
     - +14.2 (+17.2 sign-off)
     - 0
     - +10.6 (+9.8 sign-off)
     - 2,332 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r24_release_2_0.rst
   * - q17
     - e492c58, pair with the views of u3 at the new clock pin transitions
     - pair routed, flat timing
     - 3 buffers, 2 blocks
     - +51.7 (make pair-flat on the views, outer inputs; +69.2 between the instances)
     - 0
     - +5.9 at FF (make pair-flat on the views, outer inputs; +6.0 flat)
     - 0
     - 0
     - die 397.4 x 259.2
     - r24_release_2_0.rst
   * - u3b
     - 803f393, fresh clone, release run of 2.0
     - routed, GDS, views, whole sign-off (SIGNOFF PASS), project checks, hand-off
     - 101,482 placed
     - +14.2 (+17.2 sign-off)
     - 0
     - +10.6 (+9.8 sign-off)
     - 2,332 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r24_release_2_0.rst
   * - q18
     - 803f393, fresh clone, release run of 2.0, pair with the views of u3b
     - pair routed, GDS, whole sign-off (SIGNOFF OPEN, four pending items), flat timing
     - 3 buffers, 2 blocks
     - +22.3 (sign-off, views; +68.3 flat between the instances)
     - 0
     - +5.6 at FF (sign-off, views; +92.9 flat between the instances, +6.0 on the outer inputs)
     - 0
     - 0
     - die 397.4 x 259.2
     - r24_release_2_0.rst
   * - v1
     - 1989fb6, the test command's run
     - routed, GDS, views, checks, equivalence, pair layout and early sign-off; the block's record run on its build
     - 103,255 placed
     - +13.0 (+20.6 sign-off)
     - 0
     - +11.2 (+9.3 sign-off)
     - 314 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r25_release_2_1.rst
   * - q19
     - 1989fb6, the test command's run, pair with the views of v1
     - pair routed, GDS, early sign-off; the pair's record run on its build
     - 3 buffers, 2 blocks
     - +11.8 (record run, views)
     - 0
     - +3.4 at FF (record run, views)
     - 0
     - 0
     - die 397.4 x 259.2
     - r25_release_2_1.rst
   * - v1b
     - 40eb399, fresh clone, release run of 2.1
     - routed, GDS, views, whole sign-off (SIGNOFF PASS), project checks, hand-off
     - 103,255 placed
     - +13.0 (+20.6 sign-off)
     - 0
     - +11.2 (+9.3 sign-off)
     - 314 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r25_release_2_1.rst
   * - q20
     - 40eb399, fresh clone, release run of 2.1, pair with the views of v1b
     - pair routed, GDS, whole sign-off (SIGNOFF OPEN, three pending items), flat timing
     - 3 buffers, 2 blocks
     - +11.8 (sign-off, views; +23.9 flat between the instances)
     - 0
     - +3.4 at FF (sign-off, views; +87.2 flat between the instances, +3.0 on the outer inputs)
     - 0
     - 0
     - die 397.4 x 259.2
     - r25_release_2_1.rst
   * - w1
     - 0e95626, the test command's run
     - routed, GDS, views, checks, equivalence, pair layout and early sign-off
     - 81,372 synthesized
     - +34.7
     - 0
     - +11.1
     - 2,043 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r26_release_2_2.rst
   * - q21
     - 0e95626, the test command's run, pair with the views of w1
     - pair routed, GDS, early sign-off, flat timing (PAIR FLAT FAIL)
     - 3 buffers, 2 blocks
     - +41.4 flat between the instances
     - 0
     - -0.39 at FF flat on an outer input (+0.58 with the views)
     - 0
     - 0
     - die 397.4 x 259.2
     - r26_release_2_2.rst
   * - w2
     - tree before be69ecf, from the clock tree on
     - routed, GDS, views, checks; the block's record run on its build
     - 102,892 placed
     - +34.4 (+45.5 sign-off)
     - 0
     - +11.8 (+9.7 sign-off)
     - 2,043 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r26_release_2_2.rst
   * - q22
     - tree before be69ecf, pair with the views of w2
     - pair routed, GDS, flat timing (PAIR FLAT PASS); the pair's record run on its build
     - 3 buffers, 2 blocks
     - +25.2 (record run, views; +27.8 flat between the instances)
     - 0
     - +7.3 at FF (record run, views; +7.2 flat on the outer inputs)
     - 0
     - 0
     - die 397.4 x 259.2
     - r26_release_2_2.rst
   * - w2b
     - a2177ca, fresh clone, release run of 2.2
     - routed, GDS, views, whole sign-off (SIGNOFF PASS), project checks, hand-off
     - 102,892 placed
     - +34.4 (+45.5 sign-off)
     - 0
     - +11.8 (+9.7 sign-off)
     - 2,043 (router's congestion count)
     - 0
     - 195.3 x 244.1
     - r26_release_2_2.rst
   * - q23
     - a2177ca, fresh clone, release run of 2.2, pair with the views of w2b
     - pair routed, GDS, whole sign-off (SIGNOFF OPEN, three pending items), flat timing
     - 3 buffers, 2 blocks
     - +25.2 (sign-off, views; +27.8 flat between the instances)
     - 0
     - +7.3 at FF (sign-off, views; +91.5 flat between the instances, +7.2 on the outer inputs)
     - 0
     - 0
     - die 397.4 x 259.2
     - r26_release_2_2.rst

From c2 on, slacks are after the clock tree and timing repair, on propagated
clocks, setup at SS and hold at FF; r1 and r2 use extracted parasitics, and
the sign-off figures in brackets come from its slack check. Overflow is the
global router's count of tracks over capacity, and DRC the detailed router's
count of violations at its end. Cells and macros fill 67% of the core
placed and 73% routed.
