Sizing from the first synthesis
===============================

Run s1 synthesized the whole RTL for the first time, with LANES = 4, at
690 ps on the SS libraries (``make synth``).

::

   cells 104641
   registers 37191
   area 32149.127

The lane alone, synthesized the same way, had 10,489 cells, and the pool
with four lanes 45,728. The rest of the design was therefore about 59,000
cells, and LANES of 1, 2 and 3 give about 73,000, 83,500 and 94,000 cells.
LANES = 2 comes nearest the 80,000-cell estimate, so ``qe_pkg`` sets it.
The throughput target scales with it (408 / LANES cycles per coefficient),
and the goal cycles_per_coefficient x lanes <= 408 is unchanged.

The timing fixes that followed added registers outside the lanes: run s2 at
LANES = 2 has 90,180 cells. That is still inside the sign-off size bar (1.5
times the 160,000 planned cells) and under the 110,000 cells that one
sign-off level fits on this machine, so LANES stays at 2.
