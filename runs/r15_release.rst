Release run
===========

The release run is one ``make signoff THREADS=8`` on a fresh clone of
commit 065451b, with the locked limits beside the clone and nothing else
built before. It rebuilt the block from its RTL through synthesis, layout
and the hand-off views (layout r7), the pair's synthesis, layout and GDS
(pair run q9), wrote the block's drop-check sources again, and ran the
sign-off command on both levels at four jobs, with the project's own checks
beside the block's run. ``make handoff LAYOUT_RUN=r7`` followed on the same
build. The run took 3 h 10 min (189 min 48 s), from 13:48 to 16:58 UTC on 2026-12-26, while the test command ran twice on
the same machine.

Layout r7 equals r6e: the clock tree step moved 21,774 scan links and
buffered 67 leaves of port registers, and routing ended with the same
slacks (+36.8 ps setup, +9.1 ps hold), 9,755 hold buffers and no router
violation. The block's drop-check sources written by ``make power-sources``
equal those that commit ddcf614 holds; the release commit still held those
of the earlier chip grid, and ``make signoff`` writes them again from the
routed DEF and the pair's grid settings before the drop check.

Verdicts
--------

::

   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN qe_pair (not signed off): 25 passed; open: ir, parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults

Failing and open items
----------------------

The block has none. Every check of the block passed, the record check among
them, against the figures that layout r6e had written into
``runs/signoff.csv``: setup +38.6 ps at SS, hold +9.4 ps at FF in both
modes, drop 0.52% on each rail, 28 of 30 and 19 of 20 mutants caught in
the two draws, 99.8% of lines and 99.9% of branches covered. The DRC deck
ran on 110 of the die's 546 windows, and 82,466 markers in 13 rules that
stock blocks break too were not judged. On the pair it ran on 222 of 1,107
windows and passed, with 260,620 markers in 17 such rules not judged; the
pair's grid breaks M8.S.8 and M9.S.8 among them.

The pair's open items are the rows of ``signoff/pending``; the command
printed them as below (lines cut):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 26 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  electrical   12 of 13 items passed, 27 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between
   OPEN  sdc          16 of 20 items passed, 559 s
           fail input_delay/func: ... [0.2572, 0.5846] ns against the mean clock arrival at SS
           fail output_delay/func: ... [-0.2873, -0.08463] ns against the mean clock arrival at SS
           fail input_delay/shift, fail output_delay/shift: the same figures
   OPEN  ir           0 of 2 items passed, 810 s
           fail drop/VDD: 1.1861 % (at most 1), 8.3 mV at u_east (303.872, 137.16)
           fail drop/VSS: 1.6769 % (at most 1), 11.7 mV at u_west (100.928, 137.16)

The pair's model timing passed with +20.1 ps of setup at SS and +12.7 ps of
hold at FF in the functional mode.

Project checks
--------------

All passed, beside the block's sign-off run:

- ``make checks``: floorplan, scan and cells off the dont-use list with no
  failure; the clock tree in both modes with port registers at 311.8 to
  341.6 ps, memories at 326.6 to 338.7 ps and other registers at 287.3 to
  335.2 ps at SS, 54.3 ps of skew over all sinks; SLVT 3.2% of 114,596
  cells; 9,755 hold buffers, 830 of them on scan inputs.
- ``make scan-sim``: eight chains of 4,349 flops (one of 4,348), 512 or 513
  bits each, ``SCAN PASS``.
- ``make reset-sim``: ``RESET PASS`` on the RTL and the hand-off netlist.
- ``make pair-flat``: ``PAIR FLAT PASS``; the largest difference between
  the models and flat timing is 2.92 ps at SS (outer outputs) and 1.85 ps at
  FF (scan inputs), and the 556 paths between the instances have +20.9 ps of
  setup at SS and +108.4 ps of hold at FF flat.
- ``make handoff LAYOUT_RUN=r7``: ``HANDOFF PASS: 10 views and 6 reports in
  build/handoff``. Its manifest names the commit as 065451b with one file
  changed in the tree, the block's drop-check sources that ``make signoff``
  writes again.

What was not run
----------------

The run holds no ECO, since none was needed. ``make ci`` is not part of it;
it passed on fresh clones of commits 386692c and 32a53f4 (26 min 15 s and
26 min 37 s, with the release run on the same machine). ``make pin-antenna``
was not run, since it fails by design while the kit's LEFs give no antenna
figures. The sign-off command's figures for the pair were not recorded
again in ``runs/signoff.csv``; its record check compared them with those of
run q5.
