Memory clock branches and hold at the memory inputs
===================================================

Layout h1 is the block from the RTL of commit 2ac2069, whose memory
wrappers load their address, write-data and read-data registers through
clock gates, built from synthesis with the flow of release 1.0 by ``make
final THREADS=8``. Runs h2 to h5 restart at the clock tree from h1's
placement with the changes below. Sign-off slacks come from the command's
``slack`` and ``electrical`` checks. Memory figures come from ``make
memory-clocks``, which times the functional mode with one corner loaded,
on the tree stage's database before repair (estimated wires) and on the
final layout (extracted).

Cause
-----

Release 1.0 spent 3,827 of its 9,755 hold buffers on the 1,944 memory input
pins, and h1 spent 4,122 of 10,248. Each input comes straight from a
wrapper register through one inverter, about 57 ps at FF, against the
macro's 50 ps of hold and 8 ps of hold uncertainty. The memories' clocks
came too late for that. Each memory had a BUFx4f of its own, hung on the
tree net one level above the nearest register leaf, so it arrived with the
latest leaves: at SS the memories were the latest sinks of the tree (335.0
to 355.3 ps against 301.1 to 352.2 ps for the registers). The buffer drives
the 25 fF clock pin and its wire, 33 ps at FF. In the worst paths the
memory's branch and that of its register met only at the trunk, so the 5%
derates acted on 100 to 150 ps of unshared tree on each side, with 12.3 ps
of reconvergence credit.

The worst pin of h1 before repair, at FF (cut):

::

    87.03 ^ clock_trunk_216710/Y             last shared point
   183.71 ^ g_half[0].g_word[2].u_coef.addr_q[5]/CLK
   240.39 v g_half[0].g_word[2].u_coef.u_macro/addr_in[5]   data arrival
   200.01 ^ clkbuf_leaf_59_clock_trunk_016709/Y
   233.36 ^ memory_clock_216713/Y (BUFx4f_ASAP7_75t_L)
   236.90 ^ g_half[0].g_word[2].u_coef.u_macro/clk
     8.00   clock uncertainty
   -12.28   clock reconvergence pessimism
    50.00   library hold time
   -42.23   slack (VIOLATED)

On the tree before repair, 1,024 of the 1,944 pins missed hold at FF (worst
-42.2 ps) and 1,363 fell short of the 15 ps repair margin. On the final
layout every memory's clock (late) came 34.1 to 50.8 ps after the earliest
register (early) that drives it, and without its hold buffers the worst pin
would miss by 45.2 ps.

Fix
---

After the tree, ``flow/clock_finish.tcl`` moves each memory's buffer. The
candidates are every tree net above the registers that drive the memory's
inputs and short of a clock gate, each tried with a BUFx4f, a BUFx6f and a
BUFx8. For each one the memory's input pins are timed at both corners, and
the buffer stays where they fall least short of the hold margin in sum. A
branch on the registers' own path earns the reconvergence credit, and an
earlier branch earns hold directly.

Two bounds keep the tree within its limits. A memory may lead the latest
register by at most 40 ps on the slow estimate and may not come after it:
after routing, the memories of h2 read about 17 ps earlier than that
estimate and the latest registers about 1 ps earlier, so 40 ps keeps the
routed skew near 55 ps. A branch that slows the net's other loads by more
than 5 ps is passed by, which is what the first hookup beside the leaves
already cost. Where no branch falls inside the window, the nearest one is
taken (g_state[3] in h4 and h5, 3.8 ps early on the estimate).

Ten of the twelve coefficient and ring memories now hang on a tree net
above their write-data registers' clock gate. The gate of a state memory's
write data can sit much higher (g_state[0]'s is fed one level below the
trunk), where a branch would come far too early, so the state memories
branch beside their address registers. Before repair, 865 pins
still fall short of the margin at FF: 397 on the state memories, 281 on the
coefficient memories of g_half[1] and 132 on g_ring[2] and g_ring[3].

Reset path
----------

Sign-off failed hold in h3 (-1.9 ps) and h4 (-0.8 ps) on one path in
both modes, from ``rst`` to ``u_rst_port.rst_out``. The reset has 425 ps of
setup budget in layout and none for hold, and its register came 35.7 ps
after the mean arrival at FF (34.3 ps in h1), so repair leaves the path a
few ps short of its 15 ps margin in every run, h1 included. After the
tree stage the path held four hold buffers and the port's input buffer.
Repair after global routing then removed the input buffer to recover setup
on its estimates, which took the data path at FF from 61.1 ps (h1, where
the buffer survived) to 49.8 ps. From h5 on, ``flow/clock_finish.tcl``
marks the buffers on the reset's path so that later repair keeps them. In
h5 repair after global routing ended with that path's setup at +5.8 ps on
its estimate, short of the 15 ps setup margin, and sign-off read +9.0 ps
of hold on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - h1 (before)
     - h5 (after)
   * - hold buffers at memory inputs
     - 4,122 (370.0 um2)
     - 1,378 (122.3 um2)
   * - hold buffers at port registers
     - 3,672 (316.5 um2)
     - 3,475 (290.0 um2)
   * - hold buffers at other registers
     - 1,499 (121.4 um2)
     - 1,472 (120.6 um2)
   * - hold buffers at scan inputs
     - 844 (68.1 um2)
     - 821 (66.3 um2)
   * - hold buffers at other logic and outputs
     - 111 (9.3 um2)
     - 148 (12.1 um2)
   * - hold buffers in all
     - 10,248 (885.3 um2)
     - 7,294 (611.3 um2)
   * - memory clock after its earliest register, FF, final (ps)
     - 34.1 to 50.8
     - 15.1 to 30.6
   * - memory input pins below 0 ps without hold buffers, FF, final
     - 1,185
     - 119
   * - worst memory input hold without hold buffers, FF, final (ps)
     - -45.2
     - -24.6
   * - memory input setup, SS, final (ps)
     - +39.7
     - +44.3
   * - memory read path setup, SS, final (ps)
     - +90.3
     - +83.5
   * - port register insertion, SS (ps)
     - 315.4 to 342.7
     - 312.9 to 342.3
   * - memory clock insertion, SS (ps)
     - 335.0 to 355.3
     - 300.1 to 315.6
   * - other register insertion, SS (ps)
     - 301.1 to 352.2
     - 302.9 to 351.3
   * - skew over all sinks, SS (ps)
     - 54.2
     - 51.2
   * - sign-off setup WNS, SS, func / shift (ps)
     - +32.3 / +4,401.5
     - +45.8 / +4,433.1
   * - sign-off hold WNS, FF, func and shift (ps)
     - +10.8
     - +9.0
   * - cell area without fill, decap and tap cells (um2)
     - 20,806.6
     - 20,596.2
   * - clock tree buffers and inverters
     - 1,735 (387.7 um2)
     - 1,734 (388.1 um2)

Insertion figures are nominal late arrivals at SS from the clock tree check
of ``make checks``, the same in both modes. The hold buffer counts come from
the same target. Hold without hold buffers is the slack less the delay of
the hold buffers on the worst path, with their wires kept. The clock tree
keeps its 96 clock gates, and the memories keep one buffer each.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - hold buffers (memory inputs)
     - skew (ps)
     - sign-off setup / hold (ps)
   * - h1
     - flow of release 1.0
     - 10,248 (4,122)
     - 54.2
     - +32.3 / +10.8
   * - h2
     - branches, lead 45 ps, slowing 3 ps, a memory without a branch stays
     - 8,037 (1,466)
     - 60.7
     - +13.5 / +5.1
   * - h3
     - h2 with lead 40 ps and slowing 5 ps
     - 7,852 (1,754)
     - 54.0
     - +48.9 / -1.9
   * - h4
     - h3, a memory without a branch takes the nearest
     - 7,312 (1,376)
     - 53.8
     - +56.6 / -0.8
   * - h5
     - h4, the reset's path keeps its buffers after the tree stage
     - 7,294 (1,378)
     - 51.2
     - +45.8 / +9.0

In h2 the earliest memory came at 296.4 ps while g_state[2] found no
branch and stayed the latest sink (357.1 ps), so the tree check failed on a
skew of 60.7 ps. In h3 g_state[3] stayed on its first net and was the
latest sink at 353.2 ps.

Failing and open items
----------------------

- h2 failed the project's clock tree check (skew 60.7 ps), and h3 and
  h4 failed sign-off hold on the reset's path (see above).
- In h5 the reset's path is still the worst hold path (+9.0 ps at
  sign-off). Against the layout's 425 ps budget its setup is +26.9 ps after
  routing, measured with the layout tool's timer on the final database,
  and was +5.8 ps on the global-route estimate, below the repair's setup
  margin. Another BUFx2, about 28 ps at SS, would leave it near 0 ps.
- The memory inputs still take 1,378 hold buffers, judging by the pins
  short before repair most of them on the state memories, on g_half[1] and
  on g_ring[2] and g_ring[3]. The skew window and the place of the
  write-data gates in the tree bound how early those memories can come.
- The layout stages restart by the content of the DEF that the stage
  before writes. The reset buffers' mark lives only in the database, so
  h5's global routing had to be restarted by removing its stamp by hand.
- The command's ``clocks`` check was not run, so the memory clock pins'
  slew at TT (at most 60 ps) is unchecked for the BUFx6f and BUFx8 branches
  and for the longer wires. Neither were its ``sdc`` and ``placement``
  checks, the whole sign-off, the equivalence proofs, the scan and reset
  simulations, the hand-off views or the power check.
- The memory report judges nothing and was not tried on a bad input. On
  h1 and h2 it was run by hand on copies of their databases, since the
  build folder keeps only the latest layout.

Commands
--------

::

   make final THREADS=8                      # h1 from synthesis
   make route THREADS=8; make final THREADS=8   # h2 to h5, from the tree
   make checks THREADS=8
   make memory-clocks THREADS=4
   signoff run signoff/glasgow_qe.toml --only slack,electrical -j 4 --out build/so-timing

On the gated RTL
----------------

Layouts h1 to h5 carry the gated memory wrappers only. With every unit
gated (commit 65be9df and later), the registers alone spread 57 ps at SS
(layout r8, with release 1.0's memory hookup, record r18), which leaves the
branches almost no room under the 60 ps skew limit. Three layouts from r8's
placement tried them:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - hold buffers (memory inputs)
     - memory clocks, SS (ps)
     - other registers, SS (ps)
     - skew (ps)
   * - r8
     - release 1.0's hookup
     - 12,202 (4,638)
     - 337.6 to 365.0
     - 309.1 to 365.9
     - 56.8
   * - r9
     - branches as in h5
     - 10,056 (1,940)
     - 287.9 to 343.6
     - 307.8 to 365.1
     - 77.2
   * - r11
     - lead 35 ps, a memory may come 15 ps after the latest register, the
       first hookup exempt from the slowing bound
     - 10,771 (2,843)
     - 311.3 to 357.0
     - 309.7 to 375.2
     - 65.5
   * - r12
     - lead 35 ps, none after the latest register, a memory without a
       branch keeps its first hookup
     - 10,669 (2,930)
     - 309.1 to 365.7
     - 307.0 to 371.7
     - 64.7

In r9 ``g_state[2]`` found no branch inside the window and took the nearest,
28 ps early on the estimate and 287.9 ps after routing. In r11 and r12 it
stayed beside the leaves, on a net whose own registers it slowed, and the
latest registers moved from 365 to 372 and 375 ps. A run r10 was stopped at
the tree stage when its log showed ``g_state[2]`` early again. Release 1.1
therefore keeps release 1.0's memory hookup (layout r8), and its memory
inputs take 4,638 hold buffers. The cause stands as found above; a fix
needs the gated registers' own spread reduced first, so that the memories
can come earlier within the skew limit.

