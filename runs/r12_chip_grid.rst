Chip grid of the pair
=====================

Run q5 left the pair's static drop at 8.79% on VDD and 5.66% on VSS
against the chip grid's 1% per rail, with both blocks at 166.7 mW. Runs q6
to q8 are the pair's layout on the views of r5 with a new chip grid each,
judged by the command's ``power`` and ``ir`` checks alone (about 4 minutes
each, 7 for q8). Every run's log reads ``Total power : 3.33e-01 W`` on
both nets, so each block counts at its own signed-off power. The design
plan (Power grid) derives the grid.

Where the check draws the current
---------------------------------

The check joins each block's supply to its pin shapes at one node a shape.
In q5's current file every VDD M7 strap of both blocks has a node at
y = 137.16 um, at the strap's own x, and nowhere else between its via
arrays:

.. code-block:: text

   M7,303.8720,130.9750,M7,303.8720,137.1600,7.253e-03
   M7,303.8720,137.1600,M7,303.8720,149.0250,4.140e-03

137.16 um is both the block's middle row and the middle of each strap
(2.151 to 250.569 um in the block, 10.8 um above in the pair), so the files
cannot tell the two apart. The 38 straps take 8.3 to 17.6 mA each, not
12.5 mA, and those beside an M9 strap take the most, so the nodes of a
block share one voltage and the grid divides the current. The reported
worst point is that node on the strap nearest the block's centre. In q5
the 6.19 um of M7 from VDD's M8 strap (at 130 um) to the middle row carry
7.25 mA, 33 mV of the 61.5 mV; VSS's strap at 140 um lies 1.84 um from the
row, and VSS read 39.6 mV.

Attempts
--------

- q6 (commit d7dfb57): the densest grid of 2 um straps, 1 um apart. M8 in
  VSS and VDD pairs every 6.588 um per rail, one pair astride the middle
  row, M9 every 6.318 um per rail, and a bump every 50.544 x 52.704 um per
  rail in rows through the middle row, each 16 um pad feeding every M9
  strap of its rail beneath.
- q7 (commit e33446a): straps of 0.96 um at the 0.5 um spacing that the
  technology LEF gives straps under 1 um, M8 pairs every 2.928 um and M9
  every 3.159 um per rail; the bumps of q6 moved a quarter pitch so that
  both rails' pads lie whole inside the pair.
- q8: the layout of q7 with a feed point on every M9 strap, 10 um long, in
  rows every 26.352 um. No bump array gives this; it bounds what any bump
  pitch can do on this grid. Its sources, in place of the ``[power]``
  lists of the pair's configuration, were written by

  .. code-block:: text

     python3 scripts/bump_sources.py --die 404.352 263.52 --pitch 3.159 26.352 \
         --vdd 2.369 137.16 --vss 0.79 137.16 --m9 3.159 0.79 2.369 --width 0.96 \
         --pad 0.96 --length 10

.. code-block:: text

   q6  fail drop/VDD: 1.7374 % (at most 1), 12.2 mV at u_east (303.872, 137.16)
   q6  fail drop/VSS: 1.8674 % (at most 1), 13.1 mV at u_east (303.104, 137.16)
   q7  fail drop/VDD: 1.1873 % (at most 1), 8.31 mV at u_east (303.872, 137.16)
   q7  fail drop/VSS: 1.6784 % (at most 1), 11.7 mV at u_west (100.928, 137.16)
   q8  pass drop/VDD: 0.68586 % (at most 1), 4.8 mV at u_east (303.872, 137.16)
   q8  pass drop/VSS: 0.97343 % (at most 1), 6.81 mV at u_west (100.928, 137.16)

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 straps
     - feed
     - VDD
     - VSS
   * - q5
     - 2 um; M8 every 20 um, M9 every 25 um per rail
     - bump every 50 x 50 um per rail, one strap under each pad
     - 8.79%
     - 5.66%
   * - q6
     - 2 um, 1 um apart; M8 every 6.588 um, M9 every 6.318 um
     - bump every 50.544 x 52.704 um per rail, rows on the middle row
     - 1.74%
     - 1.87%
   * - q7
     - 0.96 um, 0.5 um apart; M8 every 2.928 um, M9 every 3.159 um
     - as q6, a quarter pitch across
     - 1.19%
     - 1.68%
   * - q8
     - as q7
     - every M9 strap, rows every 26.352 um
     - 0.69%
     - 0.97%

VDD and VSS
-----------

In q5 the rails differed by their M8 straps' distance from the middle row.
From q6 on, one M8 pair straddles the row, so the M7 run is the same for
both rails. In q6 VSS read more because its bumps at x = 0 and 404.352 um
lay on the die's edges and fed only the straps inside; q7 moves the bumps
so that each rail's pads lie whole inside the pair. q7 and q8 are then
mirror images of each other across the die for the two rails, yet VSS reads
0.5% more in q7 and 0.29% more in q8. The check lays its nodes across a
0.96 um M8 strap from the strap's lower edge up, about 0.47 um apart, so
the VDD strap above the middle row has a node 0.30 um from the block's node
and joins it through its vias directly, while the VSS strap below has its
top node 0.68 um away, and VSS's current crosses 0.38 um of M7 first:

.. code-block:: text

   VDD  M7,303.8720,137.1600,M8,303.6380,137.4630,1.656e-03
   VSS  M7,100.9280,136.7790,M7,100.9280,137.1600,8.088e-03

The grid stands alike for both rails, so we leave the rails as they are. A
pair with VDD below the row would move the same penalty to VDD.

What limits it
--------------

The check draws each block's 238 mA per rail from one row, so the row draws
1.18 mA/um, and every bump along it feeds 59.5 mA. By the plan's estimate
the spread from the bumps along the row takes about 6 mV, and the short
runs at the row (M7 to the strap, the V7 array, M8 to the next M9 strap and
the V8 array) about 5 mV, against 7 mV. q8 shows the second part with the
first nearly removed: with a feed point on every M9 strap, VSS still reads
6.81 mV. Wider straps must stand 1 um apart and lengthen the M7 run (q6),
and narrower ones bring smaller via arrays. Spread over the block's area,
the same current drops about 0.23% by hand on the grid of q7, so the miss
comes from where the check draws the current, not from the grid's sheet.
The grid of q7 with its bump array stays in the design, and the pair's
``qe_pair:ir`` row in ``signoff/pending`` holds 1.68%.

The block's own drop
--------------------

With M8 every 2.928 um per rail the block's supply sources were written
again, by the command of ``make power-sources`` run directly on the final
DEF of r5 (the target itself would rebuild the block first), 1,615 points a
rail. The block's ``ir`` check on r5 with them (``--only ir``, which ran
the power check's simulation first, 30 minutes) reads ``Total power :
1.67e-01 W`` and:

.. code-block:: text

   drop/VDD pass 0.52614 % (at most 1), 3.68 mV at clkbuf_6_56__f_clock_trunk_017028 (177.174, 130.41)
   drop/VSS pass 0.516 % (at most 1), 3.61 mV at g_ring[2].u_ring.u_macro (192.014, 180.624)

against 0.89% and 0.83% with M8 every 20 um.

DRC
---

The pair's ``drc``, ``grid`` and ``routing`` checks pass on q7's layout:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 68 s
   PASS  routing      6 of 6 items passed, 76 s
   PASS  drc          3 of 3 items passed, 2596 s
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 268440 markers lie in 17 rules that stock blocks break too, and are not judged

Two of those rules are new against q5 (178,871 markers in 15 rules):
M8.S.8 with 170 markers and M9.S.8 with 249. The deck asks 1 um beside any
shape that has an edge of 1 um or more, which every long strap has, and so
marks the 0.5 um gaps between the 0.96 um straps; the technology LEF's table
asks 0.5 um for straps under 1 um wide. The command does not judge these
rules, since stock blocks break them. A kit that enforced them would need
the 2 um straps of q6, 1 um apart, which read 1.87%. V7.M8.AUX.2 rose from
35,747 to 114,797 markers with the number of V7 arrays; it is judged
neither.

Not checked
-----------

- q6 and q8 had no DRC.
- The pair's timing, LVS, bench and mutants were not run again; the blocks
  and the strip's cells did not move, and only the supply straps and vias
  changed.
- The bump pads are the check's feed points on M9; the pad layer's own
  resistance and the bumps' are left out.
