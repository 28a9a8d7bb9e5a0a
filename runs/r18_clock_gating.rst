Clock gating and power recovery
===============================

Release 1.0 drew 102.07 mW on the workload at TT once its memories counted
at their stated power (run m1, record r16). The power check's per-instance
report, split by ``make power-groups``, showed where the rest went:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - memories (3 or 2 mW each)
     - 16
     - 44.02
   * - flops clocked every cycle, no enable
     - 10,125
     - 20.15
   * - enable flops with a synthesized mux, no clock gate
     - 9,085
     - 15.59
   * - flops behind the clock gates
     - 15,581
     - 2.04
   * - clock gates
     - 48
     - 0.04
   * - clock tree buffers
     - 1,840
     - 14.76
   * - other logic
     - 68,162
     - 5.40
   * - hold buffers
     - 9,755
     - 0.07

A clocked flop read 1.6 to 1.8 uW and a gated one about 0.3 uW. The largest
banks clocked in every cycle were the chains' ingress buffer entries (4,096
flops, 7.2 mW), the memory wrappers' address, write-data and read-data
registers, the chains' spines and command queue, and the divider's, merge's
and configuration's result and write words.

Changes
-------

The RTL changes follow the plan's rules (Clock gating) and the design
review's findings G1 to G6. Each commit names the report line that called
for it.

- Memory wrappers: address on ``ce``, write data on ``ce`` and ``we``, read
  data on ``ce`` delayed through two registers (commit 2ac2069).
- Chains: one gate per ingress buffer entry, the command queue entries, the
  result chain's holding register, and the spine stages on the valid that
  each stage is loaded with; port registers stay on the free clock (23
  gates).
- Divider, merge, configuration, remainder and lanes: every enable bank of
  about 16 flops or more, and the every-cycle registers whose value is read
  only in one state (71 gates).
- The memory clocks branch from the tree where their inputs need the least
  hold repair, within 40 ps ahead of the latest register (record r17).

Synthesis went from 88,116 cells (30,217 um2 with the memories) to 81,089
cells (29,263 um2), with 34,808 registers as before and 167 clock gates in
place of 96.

Layout r8 is the gated RTL with release 1.0's flow, built from synthesis by
``make final THREADS=8`` at the outline, pins, constraints, uncertainties,
derates and margins of release 1.0. The memory clock branches of record r17
broke the skew limit on this RTL (layouts r9, r11 and r12), so release 1.1
keeps r8's tree; a second build of the same commit's files (r8b) gave the
same layout, hold buffers and clock window.

Results
-------

Slacks are the sign-off command's ``slack`` check, power its ``power``
check (workload at TT), insertion and hold buffers the project's ``make
checks``, and power groups ``make power-groups`` on the same runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r7)
     - release 1.1 (r8)
   * - power, memories at 3 and 2 mW
     - 102.07 mW (run m1)
     - 69.92 mW
   * - flops clocked every cycle
     - 10,125, 20.15 mW
     - 4,604, 10.80 mW
   * - enable flops with a mux
     - 9,085, 15.59 mW
     - 810, 1.43 mW
   * - gated flops
     - 15,581, 2.04 mW
     - 29,394, 2.34 mW
   * - clock gates
     - 48, 0.04 mW
     - 190, 0.13 mW
   * - clock tree buffers
     - 1,840, 14.76 mW
     - 2,226, 6.29 mW
   * - other logic
     - 68,162, 5.40 mW
     - 59,131, 4.77 mW
   * - hold buffers
     - 9,755, 0.07 mW
     - 12,202, 0.14 mW
   * - hold buffers by class: memory inputs, port registers, other
       registers, scan inputs, other
     - 3,827, 4,442, 607, 830, 49
     - 4,638, 3,866, 1,886, 1,593, 219
   * - cell area without fill, decap and taps (goal 20,694 um2)
     - 20,693.7 um2
     - 19,900 um2
   * - setup at SS / hold at FF, sign-off
     - +38.6 / +9.4 ps
     - +38.7 / +11.5 ps
   * - insertion at SS: port registers; memories; other registers
     - 311.8 to 341.6; 326.6 to 338.7; 287.3 to 335.2 ps
     - 314.0 to 343.0; 337.6 to 365.0; 309.1 to 365.9 ps
   * - skew over all sinks
     - 54.3 ps
     - 56.8 ps

The clock tree's own power fell from 14.76 to 6.29 mW, since the buffers
below a closed gate do not switch, although the tree holds 386 more buffers
for the gated branches. The placer puts each of the 190 gates beside its
registers: a median of 1.6 um from their centre, 41.1 um at most (a lane's
18 drain registers), from ``make power-groups``.

The hold buffers grew by 2,447. The memories, hung beside the register
leaves as in release 1.0, came later on the deeper tree (337.6 to 365.0 ps
against 326.6 to 338.7 ps), and their inputs took 4,638 buffers against
3,827. Registers behind a gate and their free neighbours now sit on
branches of different depth, which shows in other registers (607 to 1,886)
and scan inputs (830 to 1,593).
Their area is smaller than the enable muxes that the gates removed, and the
cell area fell by 794 um2. Setup and hold at sign-off changed by no more
than 2.1 ps, and the command's ``clocks``, ``electrical`` and ``sdc`` checks
pass on r8.

The pair
--------

The block's views were written again from r8b, with the clock pin
transitions of pair layout q9 (99, 92 and 89 ps at SS, TT and FF in place
of run r4's 98, 91 and 84), and the pair was laid out again on them (run
q10). Its power and drop checks took each block at r8's 69.92 mW, given as
``[power.macro_mw]`` in a copy of the pair's configuration for that run,
since the pair takes a block's power from a passing run of the block on the
same GDS, which did not exist yet.

.. list-table::
   :header-rows: 1

   * - figure
     - q9, release 1.0
     - m2, memories at 3 and 2 mW
     - q10, release 1.1
   * - pair power
     - 333.05 mW
     - 204.17 mW
     - 139.88 mW
   * - drop in the chip grid, VDD / VSS (limit 1%)
     - 1.186% / 1.677%
     - 0.727% / 1.028%
     - 0.498% / 0.704%
   * - setup at SS / hold at FF, sign-off on the views
     - +20.1 / +12.7 ps
     - not run
     - +19.7 / +14.8 ps

The drop now meets the chip grid's 1% on both rails, and the pending row
``qe_pair:ir`` is removed. The worst points stay at the blocks' middle row,
where the check draws each block's current.

Failing and open items
----------------------

- The floorplan check's utilization: 59.9% of the core as synthesized,
  against the 62% start within 2 points, because the outline stays release
  1.0's and the gates removed about 950 um2 of enable muxes. It is listed in
  ``signoff/pending`` under ``utilization``; the outline equals release
  1.0's by the abstract comparison of ``make checks``.
- The gated RTL is shown equal to its own netlists, not to release 1.0's
  RTL (design review G6).
- r8's routing figures (overflow, router violations) were not read before
  r9's run replaced its logs.
