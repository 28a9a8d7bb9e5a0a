First placement
===============

Run p1 placed the design of run s1 (LANES = 4) on the designed floorplan:
core 205.2 x 256.2 um at 62.1% utilization as synthesized (67.3% with the
scan flops swapped in), 37,190 flops in eight chains of 4,648 or 4,649. No
timing repair runs at placement in the stock flow, so this is the design's
own depth after buffering for slew and fanout.

::

   tns max -163826.94
   wns max -272.06
   worst slack min -37.62

Failing endpoints grouped by unit (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - unit
     - worst
     - cause
   * - lane byte products
     - -272
     - an 8x8 product in one stage after a fanout of 31 on each factor bit
   * - lane product sums and accumulate
     - -235 to -108
     - 34-bit adds and the shift registers behind them
   * - merge
     - -153
     - 64-bit modular add in one cycle
   * - coefficient and ring wrapper inputs
     - -148, -128
     - result-tag decode and queue pointer muxes straight into the wrappers
   * - command chain
     - -147
     - own_ready as the enable of 272 queue flops
   * - remainder, divider, state wrappers
     - -102 to -87
     - mask decode, window compares, the phase mux of the state memory

The fixes went into the RTL: every memory request leaves from a register,
the top merges the state memory's owners by their enables, the merge adds 32
bits a cycle, the command queue writes only on a push, and the lane's
multiplier and accumulate are pipelined further (run p2 and later).
