Quotient-pass throughput
========================

The bench's ``workload`` run (P = 8, two-point sets, N = 256) measures
cycles per coefficient over the steady part of the quotient pass. The
specification's goal is cycles_per_coefficient x lanes <= 408, which three
multiplies of 136 cycles reach only with every lane busy on every cycle.

.. list-table::
   :header-rows: 1

   * - design files
     - lanes
     - cycles per coefficient
     - x lanes
   * - e146928
     - 4
     - 103.27
     - 413
   * - 31cb9b6
     - 4
     - 99.91
     - 400
   * - 7b24144
     - 2
     - 204.00
     - 408

A probe of the first run counted 211,616 to 204,000 multiplier issue cycles
on the four lanes in a quotient pass of 213,312 cycles, while the divider
held a job at the pool for 152,989 of them. No slot ever missed its start
phase for a result not taken: the lanes ran dry in the carry round trip,
where a job handed to a lane waited about 20 cycles for its slot's start
phase, and the pool always picked the lowest free lane. A lane now fills the
slot whose phase comes first and tells the pool how long a job taken now
waits, and the pool picks the lane with the shortest wait.

With two lanes the figure is 204.00, at the goal's bound. The bench prints
it as ``FIGURE cycles_per_coefficient`` and ``FIGURE lanes``.
