Sign-off excerpts
=================

Lines of the sign-off command's output. Release 1.1's run comes first,
then release 1.0's: one ``make signoff`` on a fresh clone of commit
065451b, block layout r7 and pair q9 (run record "Release run"). The runs before it follow, the block on
layout r5 and the pair q5 on r5's views. Notes that repeat are left out,
and the longest lines are cut.

Release 1.1 run, glasgow_qe
---------------------------

One ``make signoff THREADS=8`` on a fresh clone of commit e6e72e4, layout
r8c (run record "Release 1.1 run"). The line of one scan input stands for
all eight.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 351 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 488 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 602 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          6 of 6 items passed, 708 s
   PASS  macros       11 of 11 items passed, 1924 s
   PASS  bench        14 of 14 items passed, 2083 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 2096 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 1016 points left out, in qe_config: the phase resets to CLEAR and is loaded only with the eight phase codes, so the other eight values of ...
           note: 1 of 1016 points left out, in qe_remainder: stage_program is loaded only from slot_program, which resets to 0 and takes only the five program c...
           note: 2 of 1016 points left out, in qe_remainder: a weight operand's index is the pair index a(a-1)/2 + b of s_k and a lower member of its mask, with...
           note: 2 of 1016 points left out, in qe_lane: the other slot still holds at a compare only if the output register has stayed full since that slot's co...
   PASS  electrical   13 of 13 items passed, 2225 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2231 s
   PASS  corners      11 of 11 items passed, 2235 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 2238 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 3475 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 4177 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 4329 s
   PASS  clocks       10 of 10 items passed, 4331 s
   PASS  constrained  19 of 19 items passed, 4331 s
   PASS  sdc          20 of 20 items passed, 4332 s
   PASS  ir           2 of 2 items passed, 5141 s
           note: static, with ideal supplies: VDD at the 1615 points of power.sources; VSS at the 1615 points of power.sources
   PASS  gatesim      22 of 22 items passed, 5215 s
   PASS  drc          3 of 3 items passed, 5733 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 88194 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6078 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 4 (all): rtl/qe_merge.sv:88: u_merge.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_merge.w_mode
           note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 98 (control): rtl/qe_divider.sv:322: 'written[h][k][e] == step' stuck at 1, in the logic of u_divider.skip
           note: survivor 109 (control): rtl/qe_config.sv:485: 'phase == PH_NEWTON && newton_done' inverted, in the logic of u_config.next_any
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_coefficient=204 bench_lanes=2 synth_cells=81073 die_area_um2=51094 core_area_um2=49362 cell_area_um2=19900 wire_length_um=1. ...
   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 run, qe_pair
------------------------

The pair of the same run (pair q11), with the block's views of r8c.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 20 s
           note: cells inside glasgow_qe are not counted
   PASS  structure    6 of 6 items passed, 20 s
   OPEN  parasitics   0 of 3 items passed, 20 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_heade...
           fail TT: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_heade...
           fail FF: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_heade...
   PASS  placement    4 of 4 items passed, 20 s
   PASS  slack        36 of 36 items passed, 20 s
           note: timed by the project's Liberty views as given, not flat: glasgow_qe
   OPEN  electrical   12 of 13 items passed, 20 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between: cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in...
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 21 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        3 of 3 items passed, 21 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  design       14 of 14 items passed, 22 s
   PASS  routing      6 of 6 items passed, 89 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  rtl          3 of 3 items passed, 178 s
   PASS  clocks       2 of 2 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  crossings    4 of 4 items passed, 342 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  power        3 of 3 items passed, 382 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each glasgow_qe counts with the 69.92 mW of its own run
   OPEN  sdc          16 of 20 items passed, 384 s
           fail input_delay/func: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 553 more: [0.2747, 0.6051] ns against the mean clock arrival at SS ...
           fail output_delay/func: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 553 more: [-0.3047, -0.1051] ns against the mean clock arrival at SS...
           fail input_delay/shift: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 545 more: [0.2747, 0.6051] ns against the mean clock arrival at SS...
           fail output_delay/shift: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 545 more: [-0.3047, -0.1051] ns against the mean clock arrival at S...
   PASS  coverage     3 of 3 items passed, 416 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       7 of 7 items passed, 462 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram7_64x256 is not placed at this level, so its views were not compared
   PASS  bench        11 of 11 items passed, 550 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      16 of 16 items passed, 572 s
   FAIL  lvs          6 of 7 items passed, 583 s
           fail wells: 4 n-wells reach no tap (fill every row): 376.839,243.81 um, 174.663,243.81 um, 101.088,117.99 um, 303.264,117.99 um
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: glasgow_qe
   PASS  ir           2 of 2 items passed, 639 s
           note: static, with ideal supplies: VDD at the 1000 points of power.sources; VSS at the 1000 points of power.sources
   PASS  mutants      2 of 2 items passed, 2365 s
           note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/qe_divider.sv:184: u_east.u_divider.next_window_limit[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 17)
           note: survivor 16 (all): rtl/qe_merge.sv:628: '(status_valid == 2'b00) && own_request' stuck at 1 in '(status_valid == 2'b00) && own_request && w_mod...
           note: survivor 22 (all): rtl/qe_divider.sv:427: 'written[h][k][e] != STEPS' stuck at 0, in the logic of u_east.u_divider.all_written
           note: survivor 31 (all): rtl/qe_lane.sv:80: u_east.u_pool.g_lane[1].u_lane.restart stuck at 0 as the condition of 'if (restart) begin', in the logic ...
           note: survivor 93 (control): rtl/qe_lane.sv:768: '!holding[1]' stuck at 0, in the logic of u_west.u_pool.g_lane[0].u_lane.drain_begin
   PASS  drc          3 of 3 items passed, 2810 s
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 262173 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=1.9417e+05 synth_cells=3 die_area_um2=1.0655e+05 core_area_um2=4257.8 cell_area_um2=0.69984 wire_length_um=642.35 power_mw=139.88 perio...
   SIGNOFF FAIL qe_pair (not signed off): 25 passed; failed: lvs; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults

Release run, glasgow_qe
-----------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 310 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 320 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    4 of 4 items passed, 417 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  rtl          6 of 6 items passed, 2263 s
   PASS  electrical   13 of 13 items passed, 2508 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2515 s
   PASS  corners      11 of 11 items passed, 2521 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 2522 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  power        3 of 3 items passed, 2534 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     7 of 7 items passed, 2570 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 1037 points left out, in qe_config: the phase resets to CLEAR and is loaded only with the eight phase codes, so the other eight values of its four  ...
           note: 1 of 1037 points left out, in qe_remainder: stage_program is loaded only from slot_program, which resets to 0 and takes only the five program codes 0 to 4
           note: 2 of 1037 points left out, in qe_remainder: a weight operand's index is the pair index a(a-1)/2 + b of s_k and a lower member of its mask, with b < a <= ...
           note: 2 of 1037 points left out, in qe_lane: the other slot still holds at a compare only if the output register has stayed full since that slot's compare; th ...
   PASS  macros       11 of 11 items passed, 3084 s
   PASS  bench        14 of 14 items passed, 4084 s
   PASS  exceptions   3 of 3 items passed, 4643 s
   PASS  clocks       10 of 10 items passed, 4645 s
   PASS  constrained  19 of 19 items passed, 4645 s
   PASS  sdc          20 of 20 items passed, 4646 s
   PASS  ir           2 of 2 items passed, 5356 s
           note: static, with ideal supplies: VDD at the 1615 points of power.sources; VSS at the 1615 points of power.sources
   PASS  routing      6 of 6 items passed, 5818 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      22 of 22 items passed, 6588 s
   PASS  drc          3 of 3 items passed, 7170 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 82466 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7482 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/qe_merge.sv:88: u_merge.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_merge.w_mode
           note: survivor 19 (all): rtl/qe_divider.sv:367: '(slot_valid[h][k] && (e == MERGE_ENGINE || 3'(e) < slot_stages[h][k])) ? 7'd0 : STEPS' stuck at 0, in the log ...
           note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 99 (control): rtl/qe_divider.sv:318: 'written[h][k][e] == step' stuck at 1, in the logic of u_divider.skip
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_coefficient=204 bench_lanes=2 synth_cells=88100 die_area_um2=51094 core_area_um2=49362 cell_area_um2=20694 wire_length_um=1.2913e+06 power_m ...
   SIGNOFF PASS glasgow_qe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run, qe_pair
--------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   OPEN  parasitics   0 of 3 items passed, 26 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cm ...
           fail TT: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cm ...
           fail FF: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cm ...
   OPEN  electrical   12 of 13 items passed, 27 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between: cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[1 ...
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 28 s
           note: timed by the project's Liberty views as given, not flat: glasgow_qe
   PASS  size         2 of 2 items passed, 29 s
           note: cells inside glasgow_qe are not counted
   PASS  structure    6 of 6 items passed, 29 s
   PASS  corners      11 of 11 items passed, 29 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 30 s
   PASS  equiv        3 of 3 items passed, 31 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  design       14 of 14 items passed, 32 s
   PASS  rtl          3 of 3 items passed, 54 s
   PASS  crossings    4 of 4 items passed, 60 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  routing      6 of 6 items passed, 124 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  clocks       2 of 2 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 294 s
   PASS  bench        11 of 11 items passed, 357 s
   PASS  power        3 of 3 items passed, 523 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each glasgow_qe counts with the 166.5 mW of its own run
   OPEN  sdc          16 of 20 items passed, 559 s
           fail input_delay/func: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 553 more: [0.2572, 0.5846] ns against the mean clock arrival at SS (min at m ...
           fail output_delay/func: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 553 more: [-0.2873, -0.08463] ns against the mean clock arrival at SS (min at ...
           fail input_delay/shift: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 545 more: [0.2572, 0.5846] ns against the mean clock arrival at SS (min at  ...
           fail output_delay/shift: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 545 more: [-0.2873, -0.08463] ns against the mean clock arrival at SS (min a ...
   PASS  macros       7 of 7 items passed, 571 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeram7_64x256 is not placed at this level, so its views were not compared
   PASS  coverage     3 of 3 items passed, 576 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      16 of 16 items passed, 722 s
   OPEN  ir           0 of 2 items passed, 810 s
           fail drop/VDD: 1.1861 % (at most 1), 8.3 mV at u_east (303.872, 137.16) [open: 1.19% on VDD and 1.68% on VSS (run q7) against the chip grid's 1%, with each bl ...
           fail drop/VSS: 1.6769 % (at most 1), 11.7 mV at u_west (100.928, 137.16) [open: 1.19% on VDD and 1.68% on VSS (run q7) against the chip grid's 1%, with each b ...
           note: static, with ideal supplies: VDD at the 1000 points of power.sources; VSS at the 1000 points of power.sources
   PASS  lvs          7 of 7 items passed, 844 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: glasgow_qe
   PASS  mutants      2 of 2 items passed, 2779 s
           note: survivor 1 (all): rtl/qe_divider.sv:184: u_east.u_divider.next_window_limit[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 17)
           note: survivor 16 (all): rtl/qe_merge.sv:564: '(status_valid == 2'b00) && own_request' stuck at 1 in '(status_valid == 2'b00) && own_request && w_mode', in th ...
           note: survivor 21 (all): rtl/qe_divider.sv:393: 'written[h][k][e] != STEPS' stuck at 0, in the logic of u_east.u_divider.all_written
           note: survivor 27 (all): rtl/qe_lane.sv:80: u_east.u_pool.g_lane[1].u_lane.restart stuck at 0 as the condition of 'if (restart) begin', in the logic of u_east ...
           note: survivor 94 (control): rtl/qe_lane.sv:743: '!holding[1]' stuck at 0, in the logic of u_west.u_pool.g_lane[0].u_lane.drain_begin
   PASS  drc          3 of 3 items passed, 3525 s
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 260620 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=1.9417e+05 synth_cells=3 die_area_um2=1.0655e+05 core_area_um2=4257.8 cell_area_um2=0.69984 wire_length_um=642.35 power_mw=333.05 period_ns=0.69 ...
   SIGNOFF OPEN qe_pair (not signed off): 25 passed; open: ir, parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults

Release run, hand-off package
-----------------------------

::

   HANDOFF PASS: 10 views and 6 reports in build/handoff, listed in build/handoff/MANIFEST.txt
   sign-off     glasgow_qe PASS, 29 passed, 5 not applicable
   sign-off     qe_pair OPEN, 25 passed, 4 open, 5 not applicable

Layout r5 and pair q5
---------------------

glasgow_qe, layout r5
~~~~~~~~~~~~~~~~~~~~~

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 396 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 545 s
   PASS  crossings    4 of 4 items passed, 1078 s
   PASS  electrical   13 of 13 items passed, 1616 s
   PASS  parasitics   3 of 3 items passed, 1621 s
   PASS  slack        36 of 36 items passed, 1627 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1627 s
   PASS  coverage     7 of 7 items passed, 2857 s
   PASS  bench        14 of 14 items passed, 3326 s
   PASS  exceptions   3 of 3 items passed, 3583 s
   PASS  constrained  19 of 19 items passed, 3585 s
   PASS  clocks       10 of 10 items passed, 3585 s
   PASS  sdc          20 of 20 items passed, 3586 s
   PASS  power        3 of 3 items passed, 3704 s
           note: the power of fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 3834 s
   PASS  ir           2 of 2 items passed, 4089 s
           note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 247 points of power.sources
   PASS  routing      6 of 6 items passed, 4477 s
   PASS  gatesim      22 of 22 items passed, 6080 s
   PASS  drc          3 of 3 items passed, 6598 s
   PASS  mutants      2 of 2 items passed, 6895 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/qe_merge.sv:88: u_merge.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_merge.w_mode
           note: survivor 19 (all): rtl/qe_divider.sv:367: '(slot_valid[h][k] && (e == MERGE_ENGINE || 3'(e) < slot_stages[h][k])) ? 7'd0 : STEPS' stuck at 0, in the logic of u_divider.issued
           note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 99 (control): rtl/qe_divider.sv:318: 'written[h][k][e] == step' stuck at 1, in the logic of u_divider.skip
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_coefficient=204 bench_lanes=2 synth_cells=88100 die_area_um2=51094 core_area_um2=49362 cell_area_um2=21317 wire_length_um=1.3728e+06 power_mw=166.66 period_ns=0.69 setup_slack_ns=0.038186 hold_slack_ns=0.00259 timed_endpoints=1.7854e+05 exceptions=1 excepted_endpoints=0 quotient_lane_cycles_per_coeffici ...
   SIGNOFF PASS glasgow_qe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of the functional mode, from the timing reports of that run:
setup +38.2 ps at SS and +101.2 ps at FF, hold +18.1 ps at SS and +2.6 ps
at FF. The shift mode has the same hold figures and more than 4.4 ns of
setup slack. The drop is 0.89% on VDD and 0.83% on VSS. The three surviving
mutants are among those argued in the mutation record. ``runs/signoff.csv``
held the run's figures, as the command wrote them with ``--record``, until
those of layout r6e replaced them.

qe_pair, run q5
~~~~~~~~~~~~~~~

Run q5, with the denser chip grid and the pair bench of commit a925e6a:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   OPEN  parasitics   0 of 3 items passed, 17 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
           fail TT: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
           fail FF: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
   PASS  slack        36 of 36 items passed, 18 s
   OPEN  electrical   12 of 13 items passed, 19 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between: cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1107 more [open: tool: the pair's 1,112 ports are the blocks' own pins, and each block buffers them inside, which its own electrical check passes; through th ...
   PASS  placement    4 of 4 items passed, 23 s
   PASS  corners      11 of 11 items passed, 23 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  clocks       2 of 2 items passed, 43 s
   PASS  exceptions   3 of 3 items passed, 43 s
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  equiv        3 of 3 items passed, 48 s
   OPEN  sdc          16 of 20 items passed, 49 s
           fail input_delay/func: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 553 more: [0.2692, 0.5807] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); rst: [0.2992, 0.6757] ns against the mean clock arrival at SS (min at most 0, max at least 0.345) [open: tool: the instances' registers a ...
           fail output_delay/func: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 553 more: [-0.2992, -0.08072] ns against the mean clock arrival at SS (min at most 0, max at least 0.25) [open: tool: the instances' registers are hidden in the block's Liberty models, so the command takes the mean clock arrival at the pair' ...
           fail input_delay/shift: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 545 more: [0.2692, 0.5807] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); rst: [0.2992, 0.6757] ns against the mean clock arrival at SS (min at most 0, max at least 0.345); scan_en: [0.2992, 5.331] ns against t ...
           fail output_delay/shift: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 545 more: [-0.2992, -0.08072] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); scan_out[0], scan_out[1], scan_out[2] and 5 more: [-0.2992, 4.669] ns against the mean clock arrival at SS (min at most 0, max at leas ...
   PASS  rtl          3 of 3 items passed, 49 s
   PASS  macros       7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  crossings    4 of 4 items passed, 53 s
   PASS  routing      6 of 6 items passed, 68 s
   PASS  power        3 of 3 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  bench        11 of 11 items passed, 216 s
   PASS  gatesim      16 of 16 items passed, 378 s
   FAIL  ir           0 of 2 items passed, 525 s
           fail drop/VDD: 8.7896 % (at most 1), 61.5 mV at u_east (303.872, 137.16)
           fail drop/VSS: 5.6607 % (at most 1), 39.6 mV at u_west (100.928, 137.16)
           note: static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 200 points of power.sources
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  mutants      2 of 2 items passed, 1274 s
           note: survivor 1 (all): rtl/qe_divider.sv:184: u_east.u_divider.next_window_limit[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 17)
           note: survivor 16 (all): rtl/qe_merge.sv:564: '(status_valid == 2'b00) && own_request' stuck at 1 in '(status_valid == 2'b00) && own_request && w_mode', in the logic of u_east.u_merge.out_final
           note: survivor 21 (all): rtl/qe_divider.sv:393: 'written[h][k][e] != STEPS' stuck at 0, in the logic of u_east.u_divider.all_written
           note: survivor 27 (all): rtl/qe_lane.sv:80: u_east.u_pool.g_lane[1].u_lane.restart stuck at 0 as the condition of 'if (restart) begin', in the logic of u_east.u_pool.g_lane[1].u_lane.next_slot
           note: survivor 94 (control): rtl/qe_lane.sv:743: '!holding[1]' stuck at 0, in the logic of u_west.u_pool.g_lane[0].u_lane.drain_begin
   PASS  drc          3 of 3 items passed, 1755 s
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 178871 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=1.9417e+05 synth_cells=3 die_area_um2=1.0655e+05 core_area_um2=4257.8 cell_area_um2=0.69984 wire_length_um=642.31 power_mw=333.35 period_ns=0.69 setup_slack_ns=0.021014 hold_slack_ns=0.010899 timed_endpoints=3340 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL qe_pair (not signed off): 24 passed; failed: ir; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

Model timing: setup +21.0 ps at SS, hold +10.9 ps at FF. The drop check
fails (``qe_pair:ir`` in ``signoff/pending``, put back while the run was
going, so its verdict reads FAIL rather than OPEN); the three open checks
are the ``tool:`` rows.

Earlier pair runs
~~~~~~~~~~~~~~~~~

Run q3 (files of commit 47d268e), the first whole run that finished every
check. It failed ``drc`` in the strip's via stacks, ``levels`` because the
block's own run had not yet judged its GDS, and ``mutants``; its drop check
counted the blocks at 0 mW:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  equiv        3 of 3 items passed, 16 s
   PASS  rtl          3 of 3 items passed, 30 s
   PASS  design       14 of 14 items passed, 33 s
   OPEN  parasitics   0 of 3 items passed, 42 s
           fail SS: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
           fail TT: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
           fail FF: 1668 of 1674 loaded nets have no or partial parasitics (unrouted or open?): cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1663 more [open: tool: 1,668 of the pair's 1,674 nets join the blocks' pins and the pair's pins by touching shapes, as abutment means, so they h ...
   OPEN  electrical   12 of 13 items passed, 42 s
           fail port_buffers: 1112 ports meet logic with no buffer or pad between: cmd_in_credit, cmd_in_header[0], cmd_in_header[10], cmd_in_header[11], cmd_in_header[12] and 1107 more [open: tool: the pair's 1,112 ports are the blocks' own pins, and each block buffers them inside, which its own electrical check passes; through th ...
   PASS  slack        36 of 36 items passed, 42 s
   PASS  corners      11 of 11 items passed, 42 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  routing      6 of 6 items passed, 48 s
   PASS  crossings    4 of 4 items passed, 74 s
   PASS  macros       7 of 7 items passed, 301 s
   PASS  bench        8 of 8 items passed, 368 s
   PASS  clocks       2 of 2 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 379 s
   PASS  constrained  19 of 19 items passed, 379 s
   OPEN  sdc          16 of 20 items passed, 421 s
           fail input_delay/func: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 553 more: [0.2692, 0.5807] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); rst: [0.2992, 0.6757] ns against the mean clock arrival at SS (min at most 0, max at least 0.345) [open: tool: the instances' registers a ...
           fail output_delay/func: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 553 more: [-0.2992, -0.08072] ns against the mean clock arrival at SS (min at most 0, max at least 0.25) [open: tool: the instances' registers are hidden in the block's Liberty models, so the command takes the mean clock arrival at the pair' ...
           fail input_delay/shift: cmd_in_header[0], cmd_in_header[10], cmd_in_header[11] and 545 more: [0.2692, 0.5807] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); rst: [0.2992, 0.6757] ns against the mean clock arrival at SS (min at most 0, max at least 0.345); scan_en: [0.2992, 5.331] ns against t ...
           fail output_delay/shift: cmd_in_credit, cmd_out_header[0], cmd_out_header[10] and 545 more: [-0.2992, -0.08072] ns against the mean clock arrival at SS (min at most 0, max at least 0.25); scan_out[0], scan_out[1], scan_out[2] and 5 more: [-0.2992, 4.669] ns against the mean clock arrival at SS (min at most 0, max at leas ...
   PASS  coverage     3 of 3 items passed, 425 s
   PASS  gatesim      10 of 10 items passed, 453 s
   PASS  power        3 of 3 items passed, 454 s
   PASS  ir           2 of 2 items passed, 503 s
           note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources
   PASS  lvs          7 of 7 items passed, 609 s
   FAIL  mutants      1 of 2 items passed, 2936 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see mutants/mutants.csv
           note: survivor 1 (all): rtl/qe_divider.sv:184: u_east.u_divider.next_window_limit[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 17)
           note: survivor 3 (all): rtl/qe_config.sv:422: u_west.u_config.block_pairs[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 18)
   FAIL  drc          3 of 5 items passed, 3581 s
           fail rule/M7.W.2: 77 of 'Max. horizontal width of M7 : 640nm' at (137.50, 0.27) in qe_pair, (137.50, 0.81) in qe_pair, (137.50, 1.35) in qe_pair and 74 more; stock blocks have none
           fail rule/V6.S.1-2-3: 1137 of 'Min. spacing between V6 : 45nm' at (138.09, 5.13) in qe_pair, (138.23, 5.13) in qe_pair, (138.16, 5.13) in qe_pair and 1134 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 175561 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail glasgow_qe: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=1.9417e+05 synth_cells=3 die_area_um2=1.0655e+05 core_area_um2=4257.8 cell_area_um2=0.69984 wire_length_um=642.31 power_mw=0.03525 period_ns=0.69 setup_slack_ns=0.020902 hold_slack_ns=0.010881 timed_endpoints=3340 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL qe_pair (not signed off): 22 passed; failed: mutants, drc, levels; open: parasitics, electrical, sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

The strip's stacks at four cuts (commit b1f4dc5), ``--only
drc,lvs,ir,grid``:

::

   PASS  grid         7 of 7 items passed, 21 s
   PASS  ir           2 of 2 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 617 s
   PASS  drc          3 of 3 items passed, 2492 s
           note: the deck ran on 222 of the die's 1107 windows; --seed draws others
           note: 170345 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL qe_pair (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, routing, antenna, power, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The pair bench of commit a925e6a with a pending row for the mutants,
``--only lock,design,bench,gatesim,coverage,mutants,levels``; the only
failure is that row, which was then removed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  bench        11 of 11 items passed, 137 s
   PASS  gatesim      16 of 16 items passed, 174 s
   FAIL  mutants      2 of 3 items passed, 626 s
           fail pending/*: nothing fails under the pending row qe_pair:mutants: remove the row
           note: survivor 1 (all): rtl/qe_divider.sv:184: u_east.u_divider.next_window_limit[10] stuck at 0 (Yosys's $dff, pin Q, bit 10 of 17)
           note: survivor 16 (all): rtl/qe_merge.sv:564: '(status_valid == 2'b00) && own_request' stuck at 1 in '(status_valid == 2'b00) && own_request && w_mode', in the logic of u_east.u_merge.out_final
           note: survivor 21 (all): rtl/qe_divider.sv:393: 'written[h][k][e] != STEPS' stuck at 0, in the logic of u_east.u_divider.all_written
           note: survivor 27 (all): rtl/qe_lane.sv:80: u_east.u_pool.g_lane[1].u_lane.restart stuck at 0 as the condition of 'if (restart) begin', in the logic of u_east.u_pool.g_lane[1].u_lane.next_slot
           note: survivor 94 (control): rtl/qe_lane.sv:743: '!holding[1]' stuck at 0, in the logic of u_west.u_pool.g_lane[0].u_lane.drain_begin
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_cycles=1.9417e+05
   SIGNOFF FAIL qe_pair (not signed off): 6 passed; failed: mutants; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

Run q4 (files of commit 23c713a) was stopped after its ``lvs``, before its
DRC and mutants ended. Its drop check was the first to count each block at
its signed-off 166.7 mW, and read 49.9% on VDD and 43.4% on VSS on the
sparser grid.
