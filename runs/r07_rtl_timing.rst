Closing placed timing in the RTL
================================

The tree at 38e5545 was placed again as the starting point. It gave -157 ps
and -28.7 ns, against -95 ps and -10.5 ns for p4: the same groups failed, by
more, which is the spread between placements of similar netlists that "Closing
in on the clock at placement" describes. Each placement below was read by unit from the endpoints of its
violating paths, with the worst path of each group traced cell by cell.
Slacks are measured as in the runs table: at SS, with scan flops, clock gates,
5% OCV and the 20 ps setup uncertainty, on placement parasitics, before any
repair.

Paths
-----

What the starting placement showed, by unit:

- Lane products. The 4 x 8 nibble products came out of synthesis as chains of
  12 to 16 gates, and the carry-save stage after them as five full adders in
  series; the full adder's sum output costs about 125 ps there, so five of
  them fill the cycle. The product's two 32-bit adders were ripple chains of
  16 gates.
- Lane sums and accumulate. The register that zeroes the previous product's
  high word at the start of a half row drove 40 loads (200 ps before any
  logic), ahead of an incrementer and a 33-bit adder. The tail word's adder
  started from a slot select that fanned out to 34 bits. The 34-bit word sum
  was a ripple chain of 14 gates.
- Merge modular add. The 32-bit add with its carry in, and the subtract with
  its borrow in, were single-cycle loops of about 16 gates.
- Merge, other. The final status tested the 256-bit carry for zero in the
  cycle it was sent; the result chain's ready reached every payload bit's
  load enable.
- Configuration. The report count ran in one cycle from the due flags
  through a 20-bit subtract and two compares back to the flags, and the
  chunk count summed four 20-bit terms in one stage.
- Divider. The operand source registers reached 768 mux inputs through five
  buffer levels.
- Pool. The divider's and the merge's job_valid were decoded from state, and
  fanned out to the operand bus select.

The synthesis estimate had called all of these met: its adders are ripple
chains wherever its timer finds room, even with 150 ps of extra margin.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - change
   * - 86a7ad2
     - lane
     - bit rows reduced by bytes, then to four and two rows, at most three
       full-adder levels a stage; the product stays in two rows, and its low
       half, the previous product's high half and the accumulator word are
       reduced together and summed in one stage. One cycle more from issue
       to accumulate (reduction tap at word 6).
   * - bc4a8db
     - lane
     - word sum and tail word in carry-select blocks of 8 and 9 bits; m
       summed by bytes over three cycles, four cycles before its first use
   * - baecb19
     - merge
     - each word's bytes summed without a carry, and the byte carries added
       in the next stage (four gates from word to word), the subtract the
       same, two steps behind; registered clear and queue flags, the carry's
       zero test taken as it loads, job_valid from a flop, and the sum,
       addend and packet registers clock gated
   * - 5fa4745
     - divider
     - one-hot operand selects decoded a cycle after the sources are set, in
       four copies, one for each quarter of the words; job_valid from a flop
   * - 5776c5f
     - configuration
     - the count less one and less two and its compares with 0 to 3 formed
       from the count register, the freed halves only picking among them;
       the chunk count summed in two stages
   * - 1e3f0b1
     - remainder
     - the operand capture select in four copies
   * - 318cffd
     - merge
     - one-hot copies of the queue read pointer pick the addend

A seventh cycle from issue to accumulate was tried first and failed the lane
bench: slot 1's final compare then ends in the cycle of its next start phase,
while the slot still counts as running, and the lane issued a row for a
finished job (two wrong results, 152 cycles a multiply). Six cycles leave no
spare cycle there.

The merge's accumulate takes two cycles more in the add (11 steps instead of
9); the commit message of baecb19 gives the count wrongly as 13 instead of 11.
At one accumulate per coefficient this is far inside the coefficient time.

Results
-------

Worst slack in ps and the sum of endpoint slacks in ns, by the group of the
endpoint. "Start" is the tree at 38e5545, then the trees at 86a7ad2, 5776c5f
(p5) and 318cffd (p6).

.. list-table::
   :header-rows: 1

   * - group
     - start
     - 86a7ad2
     - p5
     - p6
   * - lane products
     - -125 / -14.32
     - -89 / -0.26
     - met
     - -11 / -0.02
   * - lane sums and accumulate
     - -123 / -4.01
     - -39 / -0.09
     - met
     - -58 / -0.52
   * - lane, other
     - -23 / -0.04
     - met
     - met
     - -39 / -0.11
   * - merge modular add
     - -157 / -4.44
     - -83 / -0.68
     - -32 / -0.15
     - -51 / -0.14
   * - merge, other
     - -113 / -0.29
     - -33 / -0.04
     - -9 / -0.02
     - -55 / -0.06
   * - configuration
     - -118 / -0.57
     - -1 / -0.00
     - met
     - -79 / -0.44
   * - divider
     - -104 / -4.18
     - -69 / -1.13
     - met
     - -59 / -0.26
   * - remainder
     - -68 / -0.24
     - -12 / -0.32
     - -35 / -1.30
     - -54 / -1.28
   * - pool
     - -54 / -0.35
     - met
     - met
     - met
   * - chain and top
     - -34 / -0.23
     - met
     - met
     - met
   * - whole design
     - -157 / -28.66
     - -89 / -2.52
     - -35 / -1.47
     - -79 / -2.84

The remainder's -35 ps in p5 is its operand capture mux, which no earlier
placement had shown past -12 ps; 1e3f0b1 answers it, and in p6 that path and
the merge's queue read are gone. p6 is nonetheless worse than p5: paths that
p5 had met came out 40 to 80 ps long, among them the configuration's 20-bit
chunk-count add (-79), the lane's tail and word adders (-58, -48), the
divider's read mask (-59) and the remainder's stage check (-54). None of
these changed between the two trees, so this is the spread between
placements, here larger than the 30 to 50 ps seen before.

Synthesis gave 88,752 cells and 33,202 registers at the start, 88,350 cells
and 34,696 registers at p5, and 88,116 cells and 34,791 registers at p6. The workload run's
``FIGURE cycles_per_coefficient`` stays at 204.00 at every step, and the lane
bench gives 136 cycles per multiply, 282 cycles of latency for a lone job.

Checks
------

On the tree at 318cffd: ``make unit sim THREADS=4`` passed (six unit benches,
ten top-level runs), and Verilator's lint gives the same seven unused-signal
warnings as before. The sign-off command's lock, design, bench and mutants
checks, with four threads, passed: design 14 of 14, bench 13 of 13 (300 s),
mutants 2 of 2 (972 s), caught 27 of the 30 drawn over all modules and 19 of
the 20 in control logic. Four mutants survived:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - the reset of the merge's division flag
     - as in "First mutation run"
   * - the start step of an unused divider engine
     - as in "First mutation run"
   * - a divider stage skipping idle steps with its last job in flight
     - as in "First mutation run"
   * - bit 11 of the registered quotient chunk count, stuck at 0
     - new, since the count is now a register of its own. The bit is set
       only in a pass of at least 2,052 quotient chunks, which no run of the
       top bench reaches; no test was added, and the top bench is not among
       the files changed here.

Open
----

- The bar of -35 ps was reached by p5 (-35.0 ps, 1.5 ns) and missed by p6
  (-79 ps, 2.8 ns), the placement of the final tree. The groups left in p6
  are each a plain adder or a wide select of 8 to 16 gates that placement
  stretches by 40 to 80 ps; the next cuts would be the chunk-count add in
  byte blocks, the lane's tail and word sums in smaller blocks, and the
  divider's read mask from a table.
- Hold at placement is -37.8 ps, before any repair, as in earlier runs.
- The new survivor above has no test.
- Clock tree, repair, routing and equivalence were not run on these trees.
