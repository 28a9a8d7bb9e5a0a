Pair model against flat timing
==============================

``make pair-flat`` times every path across the boundary between the pair's
instances and at its outer ports twice, with the block's Liberty models and
flat with both netlists and their SPEF, and holds every difference to 10 ps.
On run q3 the paths between the instances agreed within 2.5 ps, but the outer
ports only within 9.5 ps, and about 8 ps of that had no explanation. Run q5a
is the pair's layout on the views of layout r5 (the same DEF as before),
timed once with the handed-off views of r5 and once with views written
again from the same final database by the changed views flow.

Cause
-----

The sign of the difference gave the cause away. At SS the flat sessions
found less setup slack on every outer input and more on every outer output,
by 7 to 9 ps; at FF they found less hold slack on the inputs and more on the
outputs, by about 5 ps. Both are what a reference point later than the
model's at SS and earlier at FF would give. Side by side, the worst input
path (``cmd_in_header[14]`` at SS) starts from these clock arrivals:

.. list-table::
   :header-rows: 1

   * - session
     - tap to the block, late
     - block to the reference register, late
     - reference point
   * - model
     - 69.55 ps at ``u_west/clk``
     - 330.72 ps (314.97 ps mean times 1.05)
     - 400.27 ps
   * - flat
     - 70.48 ps at the first trunk buffer
     - 337.56 ps
     - 408.04 ps

The flat reference register ``u_west/u_merge.sum_word[119]`` arrives at
351.61 ps early and 408.04 ps late, about 7.4% either side of its midpoint,
and the midpoint lies within 0.2 ps of the handed-off mean plus the tap. The
pair's constraints scaled the handed-off midpoint by the derates alone
(5%). The timer's early and late clock paths also differ in transition and
in pin load: the first trunk buffer takes 41.32 ps early and 46.41 ps late,
12% apart where the derates alone give 10.5%, and each stage of the tree
adds to the spread.

Once the spread is handed off (below), the chain ports agree within 1.5 ps,
so the clock pin's transition, the tap's delay and the model's tables
together leave no more than that.

Fix
---

The views now hand off the block's mean early and mean late clock arrival
at each corner beside the midpoint, measured with the pair's clock pin
transition as before, and the pair's constraints shift the budgets by the
late mean in setup checks and by the early mean in hold checks. No budget
changed. On the database of r5:

.. list-table::
   :header-rows: 1

   * - corner
     - early (ps)
     - midpoint (ps)
     - late (ps)
     - shift before, setup / hold (ps)
   * - SS
     - 291.12
     - 314.97
     - 338.83
     - 330.72 / 299.22
   * - TT
     - 223.38
     - 241.12
     - 258.87
     - 253.18 / 229.06
   * - FF
     - 183.56
     - 197.76
     - 211.95
     - 207.65 / 187.87

The midpoint is the figure that the views handed off before. The budgets
themselves (250 and 345 ps from the mean clock arrival) are unchanged; their
reference point in the model moves to where the flat timer puts it, 8.1 ps
later at SS and 4.3 ps earlier at FF. The outer inputs therefore lose that
much slack in the model and the outer outputs gain it, as they already had
flat: before the fix the model was optimistic on the inputs and pessimistic
on the outputs.

Results
-------

Largest difference, flat minus model, on run q5a's layout (the flat sessions
are the same in both columns):

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup, before (ps)
     - SS setup, after (ps)
     - FF hold, before (ps)
     - FF hold, after (ps)
   * - between the instances (556)
     - +2.54
     - +2.54
     - -1.04
     - -1.04
   * - chain and credit inputs (548)
     - -7.69
     - +1.42
     - -5.32
     - -1.01
   * - scan inputs (8)
     - -7.58
     - +3.84
     - -7.57
     - -3.26
   * - outer outputs (556)
     - +8.96
     - +0.85
     - +5.09
     - +0.77
   * - reset tap paths (2)
     - -7.69
     - +0.43
     - -4.76
     - -0.45

From the comparison's log after the fix, at SS:

.. code-block:: text

   category  paths  worst model  worst flat  largest diff  over limit
   seam        556        81.87       82.67          2.54           0
   input       556        56.27       57.38          3.84           0
   output      556       149.37      149.10          0.85           0
   tap           2        12.01       12.44          0.43           0

The worst slacks after the fix, model against flat: outer inputs +56.27 /
+57.38 ps at SS and +6.98 / +6.48 ps at FF, outer outputs +149.37 / +149.10
and +35.27 / +35.78 ps, the reset's tap paths +12.01 / +12.44 ps at SS.
``make pair-flat`` passes.

The scan inputs keep up to 3.8 ps. Three of them (``scan_in[0]``, ``[6]``
and ``[7]``) reach their first buffer inside the block over a long wire, so
the model gives those pins 8.2 to 9.7 fF against 1.5 fF on a chain input.
The model lumps that wire into the pin, and the port's driver then sees a
lumped load where the flat session sees the wire's resistance: 17.9 ps and
a 38 ps transition at the pin against 22.2 ps and 45.6 ps at the buffer.
The model is 3.8 ps pessimistic for setup at SS and 3.3 ps optimistic for
hold at FF on them; the chip times every instance by this model, so its
hold on the scan inputs has 3.3 ps less margin than the model shows.

Not checked
-----------

- The whole sign-off run of the pair on the new views; the pair's ``slack``
  check was run alone (figures in the runs table).
- The views' clock pin transitions (98, 91 and 84 ps) are still those of the
  pair's layout of run r4; on q5a the model sessions read 95.5 to 100.0 ps at
  SS and 86.3 to 90.5 ps at FF at the pins, early to late.
- TT, where ``make pair-flat`` does not time.
