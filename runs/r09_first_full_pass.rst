First full pass of the re-pipelined design
==========================================

Run r3 took the re-pipelined RTL of r07 (design files of commit 1530c7e,
with the outline frozen at 202.176 x 252.72 um) from synthesis to the final
GDS in one ``make final`` on eight threads, in 5 min 13 s, with the clock
tree, repair and routing stages of r08 unchanged.

Synthesis gave 88,116 cells (30,217 um2 with the memories), so the frozen
outline holds 61.9% as synthesized. The floorplan stage's own setup repair
(sizing, swaps and Vt swaps on the layout SDC) now works on the functional
paths, since the layout SDC gives ``scan_en`` a whole cycle (r08). Placement
therefore ended with positive setup slack on ideal clocks, where the
placements of r07, without that change, read -35 to -79 ps.

::

   placed        worst slack max 40.76   worst slack min -38.30
   clock tree    worst slack max 20.83   worst slack min 7.49
   global route  worst slack max -71.63  worst slack min 10.40
   routed        worst slack max 20.73   worst slack min 2.88
   [INFO RSZ-0032] Inserted 12933 hold buffers.
   [INFO GRT-9038] Overflow: 4589 tracks on 4164 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

As in r08, the global-route figure rests on the global router's wire
estimates, which put the clock about 35 ps later than routing does; the
routed column, on extracted parasitics, is the one judged. The overflow of
global routing sat in the chain band beside the state memories and the
detailed router cleared it.

Clock tree after routing, from the project's clock tree check
(``make checks``) on the extracted SPEF at SS, nominal late arrivals in ps,
the same in both modes:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min
     - max
     - spread
   * - port registers
     - 1,111
     - 318.1
     - 326.3
     - 8.2
   * - memory clock pins
     - 16
     - 333.8
     - 345.8
     - 12.0
   * - other registers
     - 33,680
     - 312.4
     - 350.2
     - 37.9

With the 5% derates the earliest port register reads 286.6 ps early and the
latest sink 367.7 ps late; the check holds the nominal figures to the window
and prints the derated ones beside them.

The final layout has 121,706 cells without fill, 4.1% of them SLVT. The
floorplan check on the final DEF first failed on the scan chains: repair had
put clock inverters (CKINVDCx16) on two chains' data nets, which the chain
trace did not follow. The trace now follows them, and the eight chains hold
4,348 or 4,349 flops each; the shift simulation through the hand-off netlist
passes on every chain.

Port buffers
------------

A whole sign-off run on r3 failed one electrical item, with every check
before it passed (lvs, equiv, crossings, slack among them)::

   FAIL  electrical   12 of 13 items passed, 2100 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: res_in_header[12], res_in_header[14], res_in_header[15]

The floorplan stage's setup repair had taken the flow's input buffers off
these ports, leaving an OR4 and the port register's D pin on the pin. The
clock tree stage now gives every input port whose net reaches anything but
a buffer a BUFx2 beside its pin after its repair, 37 ports on this netlist
(commit 44c1440). That run stopped, and run r4 rebuilt from the clock tree
on:

::

   clock tree    worst slack max 20.83   worst slack min 7.50
   routed        worst slack max 16.82   worst slack min 5.11
   port registers 316.4 to 325.6 ps, other registers 312.4 to 350.3 ps, memories 332.1 to 346.1 ps

Not in this record: the whole sign-off run on r4, which the runs table and
the sign-off excerpts give.
