Release 1.1 run
===============

The release run of 1.1 is one ``make signoff THREADS=8`` on a fresh clone
of commit e6e72e4, with the locked limits beside the clone and nothing
built before. It started at 01:08 UTC on 2026-12-27 and ended at 03:42, 2 h 34 min. ``make
handoff LAYOUT_RUN=r8c`` followed on the same build.
It rebuilt the block from its RTL through synthesis, layout and the
hand-off views (layout r8c), the pair's layout and GDS (pair run q11), and
ran the sign-off command on both levels at four jobs, with the project's
own checks beside the block's run. The clone stayed clean: ``make
signoff`` no longer writes the committed drop-check sources, and their
comparison with the routed DEF passed.

Layout r8c equals r8 and r8b: routing ended with +38.2 ps of setup and
+11.5 ps of hold on the layout tool's timer and no router violation.

Verdicts
--------

::

   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qe_pair (not signed off): 25 passed; failed: lvs; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults

The block's figures, from the command's report:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - goal or limit
   * - power, workload at TT
     - 69.92 mW
     - at most 92 mW
   * - cell area
     - 19,900 um2
     - at most 20,694 um2
   * - setup at SS / hold at FF, both modes
     - +38.7 / +11.5 ps
     - 0
   * - drop, VDD / VSS
     - 0.518% / 0.52%
     - 1%
   * - clock skew over the registers, by the command
     - 58.2 ps
     - 60 ps
   * - lines / branches covered
     - 99.78% / 99.59%
     - 90%
   * - mutants caught, full / control draw
     - 29 of 30 / 18 of 20
     - 85% / 70%

The DRC deck ran on 110 of the die's 546 windows and left 88,194 markers
in 13 rules that stock blocks break too unjudged. The bench check's runs
took 46 s together, over the 40 s after which the command notes that
gatesim and the mutants slow down; release 1.0's took 30.1 s.

The project's own checks passed: the floorplan and scan check (its
utilization open under its pending row, 59.9%), the clock tree check in
both modes, the hold buffer count, the abstract against release 1.0's
(``ABSTRACT PASS``), ``SCAN PASS``, ``RESET PASS`` on the RTL and the final
netlist, and ``PAIR FLAT PASS``.

The pair
--------

The pair's sign-off failed on one item that no pending row listed at the
release commit; its three ``tool:`` items stayed open, and every other
check passed, ``ir``, ``levels`` and ``record`` among them:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 583 s
           fail wells: 4 n-wells reach no tap (fill every row): 376.839,243.81 um, 174.663,243.81 um, 101.088,117.99 um, 303.264,117.99 um
   PASS  ir           2 of 2 items passed, 639 s
   PASS  drc          3 of 3 items passed, 2810 s
   PASS  record       15 of 15 items passed, 0 s

The four pieces lie two in each instance at the same block coordinates
(101.088, 107.19 and 174.663, 233.01 um), in rows of flops, decaps and
fillers. The block's own ``lvs`` passed its wells on the same GDS, and the
n-well shapes around those points are the same in the block's GDS and in
the pair's merged GDS (read with KLayout over a window of 8 x 2 um). The
cause is not found; the item is listed as ``qe_pair:lvs:wells`` in
``signoff/pending`` after the run; the pair's sign-off was not run again
with that row. Release 1.0's pair (q9) passed this check on its layout.

Hand-off
--------

``make handoff LAYOUT_RUN=r8c`` failed first: its reader of the floorplan
check expected ``pass`` or ``FAIL`` on the utilization line, which the
pending row now leaves ``open``. With the reader fixed (commit ee8c090,
copied into the clone) it gave ``HANDOFF PASS: 10 views and 6 reports``,
and its manifest names the commit ``e6e72e4-dirty``, one file changed, which
is that script.

Not run or not checked
----------------------

- The test command did not run on this commit; it passed on a fresh clone
  of commit afec8a7 (26 min 4 s), whose design and flow files equal the
  release's.
- The pair's sign-off with the ``qe_pair:lvs:wells`` row listed.
