Trial clock tree
================

To see what the clock tree and the flow's repair make of run p4, the stock
clock-tree step ran once on its placement (design files a42cadf, 55 s on
four threads). It builds the tree with the platform's settings, not yet the
plan's trunk, and repairs timing against the layout SDC without the port
budgets at the mean clock arrival.

::

   Clock net "clk" has 33218 sinks.
   Latency 281.7 - 307.9 ps, skew 26.2 ps, largest slew at a register 41.3 ps
   Inserted 2021 buffers.
   Found 23872 endpoints with hold violations.
   Inserted 5819 hold buffers.

Timed afterwards with the functional SDC after the tree (propagated clocks,
budgets at the mean arrival, placement parasitics), worst slack by group in
ps:

.. list-table::
   :header-rows: 1

   * - group
     - worst
     - cause
   * - west port registers of both chains
     - -303
     - the valid pin enabled 272 flops through a buffer tree
   * - reset port register
     - -156
     - the register is not placed at the rst pin
   * - first flop of a scan chain
     - -100
     - scan_in reaches the SI pin of a flop far from the west edge, in the
       functional mode at the chain budget
   * - lane accumulate and multiply
     - -53 to -25
     - 
   * - configuration, remainder
     - -28, -5
     - 

The tree's latency spread at all registers was 253 to 323 ps (70 ps), so
the 300 ps floor at the port registers and the 60 ps skew are not met by
the stock tree. Inside the block the repaired paths come within 53 ps. The
port register enable was removed in the RTL (commit after a42cadf); port
registers still need placing at their pins, and the plan's own tree is
still to be built. Routing was not run.
