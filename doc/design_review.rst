Design review
=============

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it. Every finding below was shown with a
failing case and changed the plan. The last column names the bench run or
flow run that covers the finding and its outcome so far. Bench runs are named
by their ``+test`` argument, as the testbench notes list them; "passes" means in the simulator
and in the bench sign-off, at the commit that the README names.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Credits counted over a command buffer and an egress buffer: the
       upstream holds 8 credits for 4 + 4 entries, a stalled coefficient half
       fills the command buffer, and packets are lost behind a spine that
       never stalls. Two entries freed in one cycle lose a pulse.
     - One ingress buffer of K entries per chain, one credit per entry, launch
       only with a downstream credit, at most one pulse a cycle with a count
       of unsent pulses.
     - ``chain``: forwarding while the own consumer stalls, two entries freed
       in one cycle, 8 back-to-back packets; the downstream model asserts
       that its buffer never overflows. Passes.
   * - R2
     - high
     - One instance reset alone: its credit counter goes to zero and the
       downstream never announces again, or the upstream keeps stale credits
       and overruns it after an announcement.
     - Link initialization after reset; credits announced only on receiving
       it; neighbors leave a row reset fewer cycles apart than its delay;
       credits of dropped packets stay lost until a row reset.
     - ``reset_mid``, ``reset_min``. Pass.
   * - R3
     - high
     - z arrives right after the last quotient chunk and the linearization
       scalars overwrite carries still in use; a new batch starts while the
       last L window is read.
     - Phase barriers: scalars only after every stage is checked and the last
       h window has left; a new ``BATCH`` waits until the previous batch has
       ended.
     - ``barrier``. Passes.
   * - R4
     - high
     - A group of one polynomial, one-point sets or five lanes bring one
       polynomial's coefficients closer together than the carry loop, and a
       stale carry gives a wrong quotient.
     - Issue rules per stage engine: a stage issues only with its own carry
       written and the next stage's read of the old carry done.
     - ``shapes``, ``single``: pass. The lane unit bench passes with one
       and five lanes; the top bench was not run at those sizes.
   * - R5
     - medium
     - The row's east end returns no credits, so a fourth enumeration stops
       the chain; a long result-chain stall lets a spill overwrite an h window
       not yet emitted.
     - The east terminator returns a credit for each packet; accumulate jobs
       into a window issue only while the window is in the ring.
     - ``chain`` (three re-enumerations), ``stall`` (30,000 cycles). Pass.
   * - R6
     - high
     - With h streamed after all f_p, no L coefficient completes until h
       arrives, and for N = 512 the ring fills and the pass deadlocks.
     - Range-major order in both passes; each linearization range ends with
       the same range of h.
     - ``single`` (N = 1,024). Passes.
   * - R7
     - medium
     - An enumeration packet followed in the next cycle by one for the new
       number is decoded against the old number.
     - The number is held beside the west decode and loaded as the
       enumeration packet leaves the port register.
     - ``chain``. Passes.
   * - R8
     - medium
     - The merge needs gamma^p for 32 polynomials with no storage;
       recomputing them costs a fourth multiply per coefficient.
     - The four powers of each group arrive with its chunk, into the power
       set of the chunk's half.
     - ``workload``: FIGURE cycles_per_coefficient against 408 / LANES;
       204.00 with two lanes, at the bound.
   * - R9
     - high
     - Two 64x256 macros stack to 93.6 um against 94.5 um on each side of a
       35 um band in a 224 um outline, with no room for halos.
     - The outline must hold the stacks with halos; the band narrows across
       the state column; the floorplan script asserts the fit.
     - The floorplan stage asserts the fit (state column 101.6 um in
       110.3 um a side); the floorplan check passes.
   * - R10
     - high
     - At FF, a port register 30 ps early in one instance against one 30 ps
       late in its neighbor fails hold across the boundary.
     - Minimum port delays from the neighbor's fastest launch; RVT port
       registers; matching tree levels; hold delay on each input.
     - Flat timing of the pair in the release run (block layout r7, pair
       q9): the 556 paths between the instances have at least 108.4 ps of
       hold slack at FF and 20.9 ps of setup slack at SS, and the models
       agree with flat timing within 2.2 ps on them and within 2.9 ps on
       the outer ports and taps. The pair's sign-off on the block's views
       meets hold at FF with +12.7 ps.
   * - R11
     - medium
     - An RVT clock tree to the northeast corner is estimated at 435 ps
       against the 380 ps cap.
     - LVT tree and gates, no SLVT; the cap is checked at the first tree run.
     - The clock tree check on the released layout (r7): 311.8 to 341.6 ps
       at the port registers and 287.3 to 335.2 ps at the other registers at
       SS, on extracted parasitics; the port registers early on the tree get
       a buffer of their own after it is built. Passes, 11.8 ps above the
       floor and 38.4 ps under the cap.
   * - R12
     - medium
     - Half of 556 pins on M6 within 35 um needs 556 M6 tracks, against about
       450 left by the straps.
     - Pins over about 80 um of edge, 60:40 on M4 and M6; M6 straps stop
       short of the pin columns.
     - Pin placement reports the tracks per layer (334 pairs on M4, 222 on
       M6); the floorplan check holds every east pin to its twin. Passes.
   * - R13
     - medium
     - The macros' 50 ps hold, from a typical-only view at FF, fails 1,944
       inputs by about 18 ps from a wrapper register.
     - One or two hold buffers per macro input, in the channels beside the
       macros.
     - ``glasgow_qe`` sign-off in the release run (layout r7): hold at FF
       +9.4 ps in both modes, with 3,827 hold buffers at the memory inputs;
       passes.
   * - R14
     - medium
     - An own packet waiting for a free coefficient half holds back all
       traffic behind it for up to 26,000 cycles.
     - A ``HALF_FREE`` report for each freed half; the row source sends a
       chunk only against one.
     - Every batch run sends chunks only against reports; ``chain`` runs
       forwarded traffic behind own traffic.
   * - R15
     - medium
     - Buffers sized for the quotient pass starve the linearization pass,
       which needs a packet every 4.4 cycles on a row of eight.
     - K = 8, so each link sustains one packet every two cycles.
     - ``chain``: the link rate is measured.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R16
     - high
     - With K = 6, the downstream returns two pulses for freed entries before
       the link-initialization packet from a freshly reset instance arrives,
       then announces the same two entries again. The instance holds four
       credits for two entries and overruns the downstream.
     - The receiver of ``LINK_INIT`` drops its unsent pulses and stays silent
       for six cycles before it announces; the sender ignores credit pulses
       from its reset until four cycles after it sent ``LINK_INIT``.
     - ``reset_mid`` (the downstream blocked with entries occupied), and the
       chain unit bench at the exact cycles. Pass.
   * - R17
     - high
     - The linearization needs gamma^p for up to 32 polynomials while the
       quotient pass still runs, with room for two sets of four and no flow
       control; the fifth power overwrites one in use or blocks the row.
     - ``LPOWER`` packets come in groups of four, each group only against an
       ``LPOWER_FREE`` report, and the first after ``QUOTIENT_DONE``; an early
       one waits at the head.
     - Every batch run.
   * - R18
     - high
     - A half is reported free when its last coefficient is read, while that
       coefficient's merge product still waits for a lane; the next chunk's
       powers overwrite the power set and the product uses the wrong power.
     - A half is reported free only when every job that reads its
       coefficients or powers has been issued and every stage result is
       written.
     - ``workload`` with the source answering each report at once.
   * - R19
     - high
     - Both claimed evaluations of a two-point set are too high by one, so the
       dividend is Z q - 1: the first stage ends at -1 and the second
       exactly. A check of the last stage alone passes a false opening.
     - Every stage's remainder is compared with the Newton coefficient of the
       claimed evaluations; a mismatch in any stage marks the polynomial.
     - ``errors`` (polynomial 2 has the common offset). Passes.

Findings on the revised plan
----------------------------

The plan was revised for the Newton-form remainder, the pair weights and the
lane's ``mont(a, b) + c``, and read again in the same way. The reading
confirmed the addend folding (the sum stays below about 2.2q), the Newton
stage checks, the linearization identity with the constant term folded in at
position 0, and the issue rules of the stage engines.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R20
     - high
     - Four polynomials' products for one ring position return on four
       consecutive cycles; with overlapping read-modify-writes the second
       reads the old value and overwrites the first.
     - ``qe_merge`` has its own modular adder and a queue of eight results,
       and adds one result at a time into the ring.
     - ``workload`` and ``shapes`` (first chunk of each pass). Pass.
   * - R21
     - medium
     - Two job slots held for the whole 290-cycle latency give one multiply
       per 145 cycles, or 108.75 cycles per coefficient.
     - A job slot is freed when its last product issues; the final carry and
       subtracts finish in a tail stage.
     - ``workload``: FIGURE cycles_per_coefficient, 204.00 with two lanes.
   * - R22
     - medium
     - ``BATCH`` entered a 256-cycle clear in which own packets waited, so
       packets for other instances waited behind the next own packet; a local
       result slot delayed a forwarded result packet to 5 cycles.
     - Clearing happens after reset and after each batch; a forwarded packet
       that finds a credit launches ahead of a local slot, except that once
       one has passed a waiting slot the next credit goes to the slot.
     - ``chain`` (latency of forwarded packets on both chains), and the chain
       unit bench (latency, local slots, slot turns with scarce and with
       paced credits). Pass.
   * - R23
     - medium
     - An instance whose ingress buffer is full is reset alone: its upstream
       holds no credit and never sends ``LINK_INIT``, so the link stays closed.
     - Stated as the behavior: the link reopens at the next row reset.
     - ``reset_mid`` checks that no packet is sent without a credit.
   * - R24
     - medium
     - One ``HALF_FREE`` report for every freed half leaves two surplus
       reports after the quotient pass; a source that counts them sends two
       linearization chunks early and blocks the row.
     - Reports only while chunks of the pass remain to be bound; a
       ``CHUNK_HEAD`` is taken only in a pass.
     - Every batch run; the source sends each chunk as soon as a report
       arrives. The config unit bench counts the reports of every pass,
       with reports held back. Pass.
   * - R25
     - medium
     - ``Z`` sent after the first ``LPOWER`` gives scalars from a stale z.
     - ``Z`` must come before the first ``LPOWER``.
     - ``barrier`` (``Z`` directly after the last quotient coefficient).
       Passes.
   * - R26
     - low
     - NB = 16,385 gives a range index beyond the 16-bit field.
     - NB is at most 16,384.
     - By the specification; not tested.
   * - R27
     - low
     - The reset cycles were stated so that an output driven in cycle A+2
       contradicted "a reset instance drives no valid".
     - The reset section gives the cycles at which outputs are quiet and
       inputs are dropped.
     - ``reset_min``. Passes.

Findings on the clock gating plan
---------------------------------

The clock gating of release 1.1 changed the clocking of a signed-off design,
so its section of the plan was read in the same way by one reader who had
only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - A spine payload gated on its stage's own valid stays closed in the
       cycle in which the first packet after an idle spell arrives, so that
       packet leaves with the previous packet's payload. Gated on the
       incoming valid alone, a local result that fills a free slot leaves
       with a stale payload.
     - The payload loads on the valid that it is loaded with, the incoming
       valid or a local result.
     - ``chain``, ``stall`` and ``workload`` (results filling slots after
       idle spells), and the chain unit bench. Pass; the unit bench and the
       workload failed on each wrong spine enable tried by hand.
   * - G2
     - medium
     - With gates as tree sinks, either the gated registers arrive a gate
       and a buffer level (at least 36 ps at SS) after free ones, or the
       gates arrive that much early, and skew over all sinks reads 91 ps.
     - The window and skew are measured at register and memory clock pins
       only; gates are timed by their enable setup checks; each memory's
       clock is fed from an ungated part of the tree.
     - The project's clock tree check on the routed layout in both modes:
       skew 56.8 ps over all sinks on layout r8, pass; memory branches that
       came early failed it (layouts r9, r11, r12) and were dropped. The
       sign-off ``clocks`` and ``slack`` checks pass on r8.
   * - G3
     - medium
     - "The cycle after an access", read at the wrapper's port, gives a read
       data enable of ``ce`` delayed once, so the last read of a burst is
       never captured.
     - The enable is ``ce`` delayed through two registers, stated in the
       plan.
     - Every bench run reads the memories; the divider, merge, config and
       remainder unit benches read them alone and in bursts. Pass.
   * - G4
     - medium
     - Release 1.0's drop and grid figures (166.7 mW, 238 mA per rail) count
       each memory at 7 or 6 mW, about 4 mW of the kit's own on top of the
       stated 3 or 2 mW, so the chip grid derivation rests on a double
       count.
     - Memory views without power groups; ``make power-groups`` fails when
       a memory draws power of its own; drop checks of both levels run
       again.
     - Runs m1 and m2 on release 1.0's layout (102.07 mW, pair drop 0.73%
       and 1.03%) and q10 on release 1.1 (pair drop 0.50% and 0.70%);
       ``make power-groups`` failed on release 1.0's run as it must.
   * - G5
     - low
     - "One or two levels of logic" for an enable contradicts an enable that
       is exactly the load condition: an addressed configuration load takes
       three or four levels.
     - Enables are the load conditions as they stand; the gates' enable
       setup is timed at SS.
     - The sign-off setup check at SS: +38.7 ps on layout r8, pass.
   * - G6
     - low
     - The equivalence check compares the gated RTL only with its own
       netlists, so G1 and G3 would pass it.
     - None in this release: no proof against release 1.0's RTL was made.
     - The bench and unit bench runs above; stated as a weakness in the
       README.

Findings on the clock tree of release 1.2
-----------------------------------------

Release 1.2 balances the routed tree by threshold voltage swaps, trims hold
buffers on the extracted layout and hangs the memories two levels above
their leaves (plan, Clock tree). That section of the plan was read in the
same way by one reader who had only the requirements and the plan. The
reader took FF delays as about half of SS delays where the plan gives none.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Across the abutted pair, a west credit register at 305 ps in one
       instance and an east register at 375 ps in the other are 70 ps apart
       at SS, about 35 ps at FF, and a register-to-register credit path with
       no logic misses hold by about 16 ps; the port budgets are set before
       the swaps move the arrivals.
     - The balance rejects every swap that takes a port register out of
       305 to 375 ps, and the port registers' own spread is measured. No
       change to the budgets, which count from the mean arrival that the
       sign-off command computes on the final layout.
     - The clock tree check (port registers 324.6 to 345.2 ps on layout
       r13); the pair's sign-off hold at FF with the views and make
       pair-flat in the release run.
   * - C2
     - high
     - A trimmed end kept at 10 ps on the flow's timing signs off negative
       if the trim leaves out the 5% OCV (0.05 x 300 ps = 15 ps), or if a
       removal accepted at one corner is not checked at the other; an end
       already negative is never repaired.
     - The trim times the flow's SDC, which carries the 5% derates and the
       memories' 10%, with reconvergence credit; a removal stays only if
       the slack at both SS and FF, each from a session of its own, keeps
       12 ps; an end below 0 ps, or below both 10 ps and the worst slack
       before the trim, gets hold buffers again.
     - The sign-off hold check in both modes at SS and FF on r13.
   * - C3
     - medium
     - A swap above a late leaf can carry a port register below the 300 ps
       floor, and the plan says both that the ends try the cells on their
       way up to the trunk and that the tree stays LVT above its leaves.
     - The window check of C1, and a cap of 370 ps on every register; the
       plan now says that any buffer below the trunk may change flavor and
       that the trunk and the gates keep theirs.
     - The clock tree check on r13 in both modes.
   * - C4
     - medium
     - Narrowing the spread moves the ends inward, so a path launched at
       the early end and captured at the late end loses setup that nothing
       times again after the swaps.
     - Setup is timed after the trim at both corners and by the sign-off
       command. Layout t10 failed it by 1.4 ps on a port path whose buffer
       the trim's repair had made an HB1xp67; that repair now keeps the
       dont-use list.
     - The sign-off setup check on r13 (t10: -1.4 ps, failed and mended).
   * - C5
     - low
     - The memories are left out of the balanced spread, so a memory at
       300 ps beside registers balanced to 305 to 355 ps gives 55 ps.
     - A memory that the estimate puts before the threshold stays one level
       above its leaves, and the skew is measured over memories and
       registers together.
     - The clock tree check (t12 failed the 50 ps aim with memories at
       290.8 ps; r13 passes).
   * - C6
     - low
     - The swaps fit one routing; the trim's routing could move the leaves.
     - The trim routes only the data nets that it changed, and the clock
       tree check runs on the final extraction.
     - The clock tree check on the final layout.

Findings on the outline of release 2.0
--------------------------------------

Release 2.0 puts release 1.2's netlist in an outline of 198.72 x 248.40 um
at 62% utilization, draws the chip grid on the new row pitch of 259.2 um,
and repairs every end below 11 ps after the hold trim (plan, Floorplan,
Chip grid and Balance after routing). Those sections were read by one
reader who had only the requirements and the plan and worked the macro and
pin fit, the routing demand, the insertion delay, the drop and the seam
through them. The reader found no fault of high severity. The cases that
passed include the stacks beside the band (2.94 um to spare), the spacing
of the M8 and M9 pairs on their new pitches (0.504 and 0.614 um against
0.5 um), the tiling of 90 M8 and 64 M9 pitches, the seam on whole sites
and tracks, and the drop estimate of the plan on the new grid (4.7 to
6.0 mV against 7.0 mV at release 1.1's current).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The columns, channels and centre add up to 199.21 um against a
       core of 195.264 um; the 75.9 um centre exists only if the outer
       columns stand flush with the core's edges with their halos outside
       it, and would be 71.95 um otherwise.
     - The plan now says that the west coefficient column and the ring
       stand flush with the core's west and east edges and that their halo
       blockages are clipped to the core, as the macro script draws them.
     - The macro places in the floorplan log and the floorplan check
       (keep-outs, orientation) on every layout.
   * - F2
     - medium
     - A memory held at 310 ps on the estimate comes about 17 ps earlier
       after routing, 293 ps, against registers allowed up to 370 ps: 77 ps
       of skew over registers and memories.
     - No memory goes where the estimate puts it before 322 ps (about
       303 ps routed), a memory after 325 ps goes one level further up,
       and the routed balance slows a memory's own buffer when it comes
       more than 48 ps before the latest register. The skew is measured
       over registers and memories together.
     - The clock tree check in both modes (layout u2: memories 303.7 to
       330.3 ps, registers 328.2 to 347.7 ps, 44.0 ps).
   * - F3
     - low
     - A port register that the estimate puts below 307 ps ends below
       305 ps after routing, since the floor buffer adds 18 ps and
       extraction reads about 20 ps earlier.
     - No change to the rule; the routed balance rejects every swap that
       takes a port register out of 305 to 375 ps, and the check measures
       the window after routing.
     - The clock tree check (layout u2: port registers 328.8 to 346.3 ps).
   * - F4
     - low
     - The trim keeps 11 ps with 2 ps in hand, and sign-off reads about
       2 ps tighter, so an end repaired after the trim but not timed again
       could sign off at 7 ps.
     - The buffers that the repair adds are routed and extracted again
       inside the trim, and its last line times hold on that extraction
       at both corners; the plan says so.
     - The sign-off hold check at FF in both modes (layout u3b: +9.8 ps).
   * - F5
     - low
     - An end whose hold and setup slack add to less than 11 ps cannot be
       repaired to 11 ps without a setup miss.
     - The repair keeps setup slack, and the trim prints the worst setup
       slack after it.
     - The sign-off setup check at SS (layout u3b: +17.2 ps).
   * - F6
     - low
     - The 80 um pin band is wider than the 60 to 64 um between the edge
       columns' stacks, so about 55 pins at each end of each edge face a
       macro, and clk, rst and scan_en face the southwest macro.
     - None: the arrangement is release 1.x's, whose port paths met their
       budgets and routed without violations, and the abstract keeps the
       twin rule.
     - The router's violation count (0), the sign-off slack and the twin
       check on layout u3b.
   * - F7
     - low
     - The pins keep their place against the core's centre line, which
       moved by 2.16 um against the M6 straps, so some M6 pins could land
       on a strap.
     - None needed: the pin script takes only tracks that the grid leaves
       free (334 of 1,667 on M4 and 222 of 1,094 on M6 in the new
       outline) and stops if too few are free.
     - The pin script's track count and the router's violation count.

Findings on the chunk start and the slot turns
----------------------------------------------

Two rules changed after release 2.0: a quotient chunk may run beside one of
the same group and trails it (plan, Quotient pass), and a local result and
forwarded packets take the result chain's credits in turn (interface
specification, Credits). One reader with only the requirements, the plan
and the interface specification worked the carries, the ring, the halves'
reports and the credit loop through both rules. The cases that passed
include every read and overwrite of a carry at the chunk boundary for one-
to four-point sets, short groups, the ring windows of both chunks, the
range count, and the 4-cycle latency and credit timing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - P = 4, one lane. The leader completes and its half is loaded again
       before the trailing chunk has issued step 0 of one stage. That stage
       then waits on the new chunk's engines, which wait on it in turn, and
       the quotient pass never ends.
     - Trailing ends when the leader completes, when every step 0
       condition already holds; the plan says so. The sequencer clears its
       trailing flag in that cycle, also for a chunk that starts in it.
     - Divider unit bench, starts in a completion cycle (P = 1 and P = 4,
       every second chunk starting in the cycle in which the other half's
       chunk of its group completes): no progress after the first chunk
       before the flag was cleared at such a start, pass now.
       ``one_group/workload`` (eight chunks, each half loaded again while
       the other runs) and ``single``. Pass. The exact order of the case,
       with one lane, was not built on the bench.
   * - A2
     - low
     - In the last range stage k issues 64 - k jobs, and a missing
       polynomial's engines issue none, so a chunk whose engines must
       issue 64 steps never completes.
     - The plan counts idle steps as passed, as the sequencer does.
     - ``single``, ``shapes``, ``triple`` (short groups, last ranges). Pass.
   * - A3
     - low
     - An h chunk with group field 0 beside a linearization chunk of group
       0 would trail it and wait for carries that the linearization pass
       never writes.
     - Only a quotient chunk trails a quotient chunk; the plan says so.
     - Every linearization pass of the bench runs. Pass.
   * - B1
     - medium
     - Credits come back one every two cycles, each in the cycle that a
       forwarded packet reaches the head, so a credit is never free while
       only the slot waits, and the local result waits as long as that
       traffic lasts.
     - The turn no longer needs a cycle with no credit: once a forwarded
       packet launches past a waiting slot, the next credit goes to the
       slot.
     - Chain unit bench, paced slot turns in four phases: phases 1 and 3
       failed before (4 of 8 local packets in 200 cycles against 100
       forwarded), all pass now.
   * - B2
     - low
     - After a downstream stall, eight forwarded packets launch in a row
       past a waiting slot, and in steady state the slot gets about one
       cycle in nine, not every other credit.
     - The same fix as B1.
     - Chain unit bench, local slots: a local packet is on the east pins
       at most 8 cycles after it was taken (259 before). Pass.
