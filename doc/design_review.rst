Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second set of cases was found later by reading the plan and the requirements. Every finding below changed the plan or the specification, and each names the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane that sends only a marker for build k and then rows of build k+1, while other lanes still send build k, puts k+1's keys into the sketch before the merge. Build k is overestimated and scattered, build k+1 underestimated and broadcast into tables that overflow.
     - High
     - One build in flight. A lane takes no row of build k+1 until build k is decided, its sketch cleared and its queue empty of build k. Overflow counts the open build alone.
     - ``backtoback`` (marker-only lane starting early, long next build on one lane), both against the reference model, and the phase protocol model.
   * - 2
     - Two rows fill each SRAM word, so a queue read after a scatter decision has no destination bits, and a partition buffer holding build rows, the marker and probe rows behind a stalled engine has no codes.
     - High
     - The queue holds rows of one build and recomputes ``hashA[1:0]`` from the stored key at the read. The partition buffer keeps marker and phase-start positions in a flop FIFO beside the SRAM and stalls its input while that FIFO is full.
     - ``overflow`` and ``backtoback`` (scatter after 300 rows a lane), ``stall`` (engine stall across the end of a build), each checking every port's order and codes.
   * - 3
     - With a four-cycle credit loop an output carries ``STAGE_DEPTH``/4 rows a cycle, so an area-driven depth of 2 or 3 breaks both throughput targets.
     - High
     - A two-cycle credit loop, with the staging FIFO's pop taken directly into the allocator's credit counter, so a depth of 2 carries one row a cycle. The depth is chosen for area among the depths that meet both targets in the bench.
     - ``scatter`` and ``broadcast`` at the chosen depth; the exchange unit bench at depths 2 and 4.
   * - 4
     - Dense or strided keys under a linear CRC touch half the sketch, so 2,048 dense keys read about 710 and are broadcast into 1,024-entry tables.
     - High
     - A fixed nonlinear bijection of hash B (xor-shift, multiply, xor-shift) ahead of index and rank.
     - Reference model tests (random, dense and strided sets of 256 to 4,096 keys within 10%), and ``dense`` with the estimates read back.
   * - 5
     - On a 180 um east edge the keep-out leaves engine 0's quarter 5 um for 132 pins, and two partition columns beside the keep-out need more height than is left.
     - Medium
     - Engine pins share the 140 um below the keep-out, 35 um a port. Partition buffers have their tops at or below 138 um.
     - The floorplan check in CI (pin sides, keep-out, macro positions).
   * - 6
     - Outputs forwarded the input-only code 10, so every engine saw a broadcast build as two builds.
     - Low
     - Outputs send every build row as 00 and end each build with exactly one marker.
     - Every bench run checks every port's codes and markers.
   * - 7
     - With every merged register at 23 the raw estimate is 6.19e9, which truncates to 1.89e9.
     - Low
     - Estimates saturate at 2^32 - 1 and are compared before truncation.
     - Reference model test of the all-23 sketch, and the estimator case of the control unit bench.
   * - 8
     - The register domain has about 550 flip-flops against at least 575 a chain on the 16 core chains, so it can't be balanced with them.
     - Low
     - The 1% balance covers chains 0 to 15. Chain 16 is no longer than they are.
     - The scan check in CI and the scan shift simulation.
   * - 9
     - A lane moves about 0.7 rows a cycle in scatter, so no macro is accessed in every cycle at the peak.
     - Low
     - Each macro is counted at its full-rate figure (on top of its Liberty power), and the workload's peak window gives the standard cells' power. The scatter peak, which moves 3 rows a cycle with its macros idle, draws 0.5 mW more in standard cells and 0.5 mW less in all as sign-off counts it.
     - The power sign-off over the workload peak window, whose configuration names the macro figures, and ``make power-runs``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Build k is scattered and probe row A (hashA = 2) waits behind a stalled engine 2. A one-row build k+1 on every lane is decided broadcast while A still waits, and A would then go to the least-loaded engine, which lacks its partition.
     - High
     - A decision, and an overflow's forced scatter, applies to the allocator only after every probe row of the previous build has left the lane buffers. Until then the previous build's mode holds.
     - ``review2``, and the phase protocol model.
   * - 2
     - Lane 0 holds probe row A of build k behind a stalled engine, sends an empty build k+1 (marker) and then probe row B of k+1, which would sit behind A with nothing to tell them apart. The router either reorders B before k+1's build rows or hangs.
     - High
     - A lane's probe rows of the next build wait at its row input until that build has been delivered.
     - ``review2``, and the phase protocol model.
   * - 3
     - After a core-only reset the core's copies of the thresholds and the control word are lost while the register file still holds the written values, so the next decision uses reset values.
     - Medium
     - After every core reset the register domain sends the control word and the thresholds again, and row inputs stay closed until they have arrived.
     - ``review2`` and ``reset``, and the control unit bench.

Release 1.1
-----------

The cases below concern the ``GUARD`` field that release 1.1 adds to ``CONTROL`` as an ECO on the routed layout of release 1.0.1. Each changed the specification or the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``CONTROL`` is written from 0x0000000E (``BROADCAST_EN`` 0, ``GUARD`` 7) to 0x00000003 (``BROADCAST_EN`` 1, ``GUARD`` 1) between the end of the last lane's build and the decision, with a merged estimate of 4,000 and every threshold at 4,096. The old setting scatters, and so does the new one (4,000 + 500). A decision that took the new ``BROADCAST_EN`` with the old ``GUARD`` would broadcast (4,000 + 7), which neither setting allows.
     - High
     - ``BROADCAST_EN``, ``GUARD`` and the thresholds share one core copy, loaded from one transfer at one edge. The margin, the sum and the four compares are combinational in the single ``COMPARE`` cycle, so a decision reads one setting.
     - ``recovery`` (the write taken at 28 successive ``reg_clk`` edges around the decision), and the reference model test of the mixed settings.
   * - 2
     - The control transfer grows from 129 to 132 bits and the core copy gains ``guard``. A crossing entry that still names only ``broadcast_enable`` and ``thresholds`` as destinations leaves the three paths from the snapshot to ``guard`` outside the qualified crossing, and the crossing check reports them.
     - Medium
     - ``GUARD`` takes bits 131:129, so the older bits keep their places, and the core copy ``guard`` is added to the destinations of the crossing entry in the ECO's sign-off configuration, which names every bit of the transfer.
     - The clock-domain crossing check of the ECO's sign-off.
   * - 3
     - With the merged estimate saturated at 4,294,967,295, ``GUARD`` 1 and every threshold at 0xFFFFFFFF, the margin is 536,870,911 and the sum 4,831,838,206. Truncated to 32 bits the sum reads 536,870,910, below every threshold, and the build is broadcast into tables that it overflows.
     - High
     - The sum is kept in 33 bits and compared with the thresholds widened by a zero bit, so a saturated estimate scatters at every ``GUARD`` value.
     - ``dense`` (the saturating keys at every ``GUARD`` from 1 to 7 with thresholds of 0xFFFFFFFF), ``registers`` (the sum one under and equal to the thresholds at every ``GUARD``), and the reference model tests of the saturated sum.
   * - 4
     - ``GUARD`` is written from 0 to 3 after the last lane has ended its build and before the decision, with a merged estimate of 4,000 and every threshold at 4,096. ``GUARD`` 0 broadcasts and ``GUARD`` 3 scatters (4,000 + 125), and the interface gave no rule for which applies.
     - Medium
     - ``GUARD`` follows the crossing rules of a threshold write. A write taken before the last lane ends its build is used by that decision, one taken after the decision by the next, and between the two either value may be used, but never a mix.
     - ``registers`` (a ``GUARD`` write acknowledged just before the last lane ends its build, and one just after the decision).
   * - 5
     - The ECO places nine flip-flops on the routed layout: three of ``control_guard`` and three snapshot bits on ``reg_clk``, and three of ``guard`` on ``clk``. As plain flip-flops outside the chains they would break full scan and escape the scan shift simulation. Once stitched, their scan hops can miss hold at FF, as hops between clock-gate branches do.
     - Medium
     - They are scan flip-flops stitched into the chains after the nearest flip-flop of their clock, those on ``reg_clk`` into chain 16 and those on ``clk`` into chains 0 to 15, which stay within 1% of each other. The ECO repairs hold after the stitch.
     - The ECO's scan shift simulation (``make checks`` on the ECO layout), and setup and hold in the ECO's sign-off.
   * - 6
     - The core copy ``guard`` has no reset. After power-up or a core reset, a decision taken before the register domain sends its settings again would use whatever the copy held. After a register-domain reset, a resend without ``GUARD`` would leave the core at the old margin while ``CONTROL`` reads 0 in bits 3:1.
     - Medium
     - ``GUARD`` travels in the same transfer as ``BROADCAST_EN`` and the thresholds, which the register domain sends after a reset of either domain. After a core reset the row inputs stay closed until that transfer has arrived.
     - ``reset`` (a ``GUARD`` write in the first register cycle after each reset), and ``registers`` (a register reset in mid-build that returns ``GUARD`` to 0).

Release 1.2
-----------

The cases below concern the 1.2 GHz grade of release 1.2, release 1.1's function laid out afresh for a 0.833 ns core clock in the same outline and pins. Each was found by reading the build and the requirements or by a failing run, and each changed the build, the constraints or the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The grade builds from the same patched RTL as the release 1.1 ECO. Built in the ECO's source copy and synthesis folder, a grade build overwrites release 1.1's netlist, and the next ``make eco`` patches the 1.06 GHz layout with a netlist synthesized for 0.833 ns. Separately, the locked patch names the bench's vector folder as the ECO's copy, so a grade sign-off from an empty ``build/`` failed coverage and the bench on ``hash_checks.hex not read``.
     - High
     - ``GRADE`` chooses the design description, constraints, flow settings and every build folder (``build/grade_1200``); the ECO's copy, folders and patch list are pinned. The grade's copy is made only with the ECO's beside it. ``make eco`` refuses an ECO DEF other than release 1.1's.
     - ``make signoff`` from an empty ``build/``: both earlier DEFs checked by hash after the grade is built, and the grade's sign-off bench and coverage; ``make eco`` with a wrong expected hash refused.
   * - 2
     - The hand-off views are written from the project's constraints. Written from the 1.06 GHz files, the grade's Liberty and standalone SDC carry a 0.943 ns core clock and 943 ps crossing bounds, and a chip timed from them passes paths that fail at 0.833 ns.
     - High
     - One make variable chooses each grade's constraint files for synthesis, every flow stage, the constraint check, the own checks, the worst-path report and the views. The views check that the handed-off ``clk`` period and both crossing bounds are the design description's.
     - ``make GRADE=1200 grade-views`` (view clock check), seen to refuse a copy with the period cut to 750 ps.
   * - 3
     - The activity script runs the bench at its default clock. For the grade it would choose the peak window and hand off activity at 0.943 ns, and every power figure would be about 12% low, with the drop judged at that lower current.
     - Medium
     - ``flow/activity.py`` passes ``+period_ns`` from the design description, as the sign-off command does, and the window bounds follow the grade's period.
     - ``make GRADE=1200 grade-power-runs`` and the grade's views (activity read back with every pin annotated). The 1.06 GHz part's activity files were not compared with release 1.1's after the change (runs record Release 1.2, Not run).
   * - 4
     - The grade draws about 1.13 times the power at the same activity, so release 1.1's 2.16% of static drop becomes about 2.44%, above the 2.4% limit. The bumps and M9 are fixed by the bump map. The first whole sign-off of the grade failed ir at 2.44% on VSS beside lane 3's sketch macro.
     - High
     - M7 straps are doubled over the west 38 um of the core, where the drop map was highest on both nets. Doubling M5 as well lowered the drop further but cost 35 ps of setup; wider M8 straps lowered VSS about as much and VDD less.
     - The grade's sign-off ir check at the peak window of the workload run: 2.18% on VSS and 1.79% on VDD in the release run of the final layout.
   * - 5
     - At 0.833 ns on release 1.1's layout the port paths keep only +4.6 ps (input to register) and +1.6 ps (register to output) of setup, since the outside delays of 400 and 470 ps do not shrink with the period. Any skew or wire added at the chip consumes it.
     - Medium
     - The grade is synthesized and repaired at its own clock, so the port paths get cells and placement for 0.833 ns: on the grade's final layout the worst input port path keeps +88.2 ps and the worst output port path +82.0 ps (flow extraction, SS), with 24 and 45 SLVT cells on them.
     - The grade's sign-off slack in both modes at SS, and ``make GRADE=1200 grade-classes`` (input and output port classes).
   * - 6
     - The south edge's clock, reset, register and test pins are placed by the pin placer, which places them by the netlist. For the grade's own netlist it moved 94 of release 1.0.1's 112 south pins (``clk`` from x = 139.788 to 147.084 um), so the grade would not drop into the 1.06 GHz part's place.
     - High
     - The grade places each south pin from a list of release 1.0.1's routed DEF (``flow/south_pins.py``, ``flow/south_pins_1_0_1.txt``), and the floorplan stops if the list and the design's south ports differ in number. The row and engine pins were already placed by rule.
     - ``make GRADE=1200 grade-views``: every pin of the grade's LEF and the abstract's size compared with release 1.0.1's, which refused the first grade layout with 94 differences.

Release 1.3
-----------

The cases below concern revision B of the 1.06 GHz layout, release 1.1's function laid out afresh at 0.943 ns in the same outline, pins and bump map, with the hold repair cut down at its causes and spare cell groups placed for metal-only changes. Each was found by reading the build and the requirements or by a failing run, and each changed the build or the checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The router's hold repair also pads ends that already meet the margin. On one routed revision B layout it placed 2,859 delay cells where the ends that missed needed 1,234, and an earlier record had put that surplus down to the estimates before routing. The estimates read within 4 ps of the extraction at the median in every class of release 1.1's layout.
     - Medium
     - Revision B's hold repair pads only the ends under its margin (the router hook in ``tools/``). None is made on the tree's placement estimate, one on the routes' estimate to 5 ps less the 90th percentile of that estimate's pessimism, and the rest after routing in up to three rounds on the extraction.
     - ``make GRADE=revb revb-hold-classes``: hold cells by class and cell type beside release 1.0.1's and the grade's, failing above half of release 1.0.1's area; ``make hold-causes`` (estimate against extraction by class).
   * - 2
     - Hold cut too far. The routed repair aims at the flow's extraction and at port budgets counted from the register that the session picked before any wire was read. The first revision B layout met the flow's 7 ps margin and read +4.97 ps at sign-off on a register into a queue SRAM, and a trial layout met 9 ps in the flow while 61 row input ends missed by up to 2.1 ps at sign-off.
     - High
     - The routed repair aims at 9 ps, 4 ps above the sign-off goal, and the routing and final stages read the constraints again after each extraction, so that the port budgets count from the register that the extraction puts at the mean, as sign-off's does.
     - The ``hold_slack_ns`` goal of revision B's sign-off (at least 5 ps at FF in both modes), met at +7.0 ps in the release run of 56b0816.
   * - 3
     - The row input registers of each lane (the head and tail slices behind two clock gates) sit at the west edge, far from the root, and the tree clocked them 2 to 17 ps after the mean at FF on its estimate. Every row bit then needed hold delay. Clocking them earlier moves them away from the mean against the clocks check's bound on port registers (5% of the period), and the registers they feed lose the same amount of hold.
     - Medium
     - Each of the eight gates is joined one tree level up while that brings its registers earlier, keeps their lead within 30 ps at FF and 30 ps at SS, and is kept only if the lead grows. Hold of the paths that these registers launch is repaired after routing like any other. Registers that drive output ports keep their clocks.
     - Sign-off ``clocks`` (port registers within 5% of the period of the mean at every corner) and ``slack`` (hold in both modes), ``build/revb/flow/reports/early_clock_lead.txt``.
   * - 4
     - Spare flip-flops left out of the chains break the own scan checks, which count every scan flip-flop, and a dont_touch spare flip-flop stops the tree builder. A spare whose SI is tied has no timing path, which stopped the scan-hold report. Spare gates with tied inputs can be removed or resized by repair, and the sign-off command's equivalence and structure checks see registers that the synthesized netlist lacks.
     - Medium
     - Spares are placed after the incremental global placement and locked, gates and ties kept dont_touch, flip-flops free. The stitch, the tree's ordering, the scan-hold report, the activity files and the own checks leave out cells of the spare prefix, and say how many they left out. As sinks of the tree the 112 spare flip-flops drew ten leaves of their own and 2,200 um of clock wire, and the standard-cell power goal failed at 29.72 mW. They are now hung on the nearest leaf of a free branch once the tree is built.
     - Revision B's sign-off (``equiv``, ``structure``, ``crossings``, ``clocks``, the power goal), ``make GRADE=revb checks`` (scan shift of 17 chains, targets), ``make GRADE=revb spare-reach`` (every placed cell within 25 um of a group) and ``spare-list`` (every group complete), each seen to fail on a bad input.
   * - 5
     - Revision B's settings and procedures are shared with release 1.0.1's, the ECO's and the grade's flows, so a default that changed would move an earlier layout that is handed off or signed off.
     - High
     - Every new setting defaults to the earlier behaviour (no spares, no early gates, no Vt recovery, the margins of release 1.0.1), and the three earlier DEFs are checked by hash where they are built: release 1.0.1's when the ECO takes it, the ECO's and the grade's after their GDS.
     - ``make gds``, ``make eco`` and ``make GRADE=1200 grade`` after the change, each rebuilt byte for byte (``91c80d2c...``, ``0efaf8c8...``, ``feca806b...``).

Release 1.4
-----------

The cases below concern ``STATUS.OVERFLOW_SEEN`` and revision B1, the change made on revision B's routed layout from its spare cells in metal alone. Each was found by reading the change, the interface and the build, and each is covered by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A clearing write taken at the edge at which a status copy with ``OVERFLOW`` at 1 arrives. If the clear wins, the overflow of that build is lost, although software cleared the flag before it could have read it.
     - High
     - The set has priority over the clear (``seen_next_n`` takes the arriving ``OVERFLOW`` ahead of the kept flag), and the interface states the outcome.
     - ``overflow``: the clearing write at the arrival edge F - 1 leaves the flag set and the write at F clears it, in seeded repeats of one build; seen to fail on a register file where the clear wins. Sign-off ``equiv`` and ``rtl`` against the patched RTL.
   * - 2
     - The same-edge test rests on finding the arrival edge from the ports. With the interface leaving the old or the new value free at that edge, a bench cannot place the write, and a design that returns the new value passes a test written for the old.
     - Medium
     - The interface now states that a read at the arrival edge returns the old value of every status register, as the RTL registers the read word at the edge at which the request is taken.
     - ``overflow``: every read up to F - 1 returns the whole old ``STATUS``, the read at F the new one; a register file that returns the new value at the arrival edge fails the write at F.
   * - 3
     - The flag's flip-flop is a spare clocked by ``clk``. Left there it samples a ``reg_clk`` write strobe and status capture across the clocks, and the crossing and hold checks judge it against the wrong clock.
     - High
     - The patch moves its CLK to a ``reg_clk`` leaf, and the script refuses a leaf behind a clock gate.
     - Sign-off ``clocks``, ``crossings`` and ``slack`` of revision B1; ``make GRADE=revb1 spare-reach``, which failed on revision B1 until it was given the list of spares in use (``spare_1_SDFHx1_1 is clocked from 'reg_clk', not from clk``).
   * - 4
     - The flag takes the core's ``status_bus`` bit 289 across the clocks. Taken outside ``status_capture`` it could sample the bus while the core loads it.
     - High
     - The set term is the copy's clock gate enable (reset or ``status_capture``) ANDed with the status copy's own D, so the flag is loaded at the same edges as ``status_copy``. The crossing entry names ``spare_1_SDFHx1_1`` among the qualified destinations.
     - Sign-off ``crossings`` (5 of 5, 444 crossings) and ``equiv``.
   * - 5
     - Most of chain 16's flip-flops sit behind the threshold, snapshot and status copy clock gates, whose enables include no write to ``STATUS``. A flag hung on one of those branches would miss its clearing write or its setting transfer.
     - High
     - The flag hangs on the nearest leaf of the free ``reg_clk`` tree that clocks ``reg_ack`` or ``reg_rdata`` (``clknet_leaf_4_reg_clk``).
     - ``overflow`` in the gate simulation of revision B1's netlist (sign-off ``gatesim``), and ``equiv``, which compares the clock of every register.
   * - 6
     - Register port inputs reach the flag through a few gates, and their hold at FF is counted from the mean ``reg_clk`` arrival. A flag clocked late against that mean would need hold delay, which a metal-only change cannot add.
     - Medium
     - The flag's leaf is chosen beside the port's own registers, and the inputs enter through four to six gates.
     - ``make GRADE=revb1 revb1-paths``: hold from the input ports into the flag's D +73.4 ps at FF, into ``reg_rdata[2]`` D +90.0 ps; sign-off ``slack`` in both modes.
   * - 7
     - The used spare is stitched into chain 16 in metal. The scan checks left out every cell of the spare prefix, so the shift simulation and the chain count would skip the new flip-flop, and a rename of the spare would read as a removed and an added cell in the frozen comparison.
     - High
     - The spare keeps its instance name. The script writes the list of spares in use, and the scan shift simulation, the chain count, the spare reach check and the scan hold report leave out only the unused spares.
     - ``make GRADE=revb1 revb1-checks``: 17 chains flushed, chain 16 of 616 with the flag at position 183; sign-off ``frozen`` with 0 cells added and removed.
   * - 8
     - The router reroutes neighbours and may touch the power-only metals and the base layers, which would make the change more than a metal change of the signal layers.
     - High
     - Signal routing stays on M2 to M7, and no cell is moved, added or resized (the script stops on any difference from the base).
     - Sign-off ``frozen`` (base layers, placement, ports, pins, outline, M8, V7, M9, V8) and ``make GRADE=revb1 revb1-masks``, which fails on a layer outside V1 to M7 and was seen to fail on a box added to Active in a scratch copy.

Release 1.5
-----------

The cases below concern the derivative with 1,024-row queues. Each was found by reading the derivative's plan, its RTL and its bench against the interface, or by a test, and each is covered by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lane's rows cross from the low queue macro to the high one at row 512. A read select that follows the address of the current cycle, not that of the read, returns the other macro's word, and a pair that spans the two macros would need both in one cycle.
     - High
     - The word address's bit 8 selects the macro, a pair is one word and lies in one macro, and the read select is the flip-flop ``read_high`` loaded with the address's bit 8 at every edge, so it holds the bank of the read in the cycle that uses its data.
     - ``broadcast`` (builds on both sides of rows 511/512 and of the wrap, and a 1,024-row build on every lane); the sign-off fault ``q1k_bank_select`` (the select inverted) fails it, and a select from the wrong cycle failed ``broadcast`` and ``reset`` in a scratch copy.
   * - 2
     - The overflow compare stays at 512 rows, or moves to 1,023 or 1,025, so a build that fits the derivative's queues is scattered, or one that does not is held in broadcast and stalls its lane for ever.
     - High
     - ``phase_control`` compares the lane's row count with 1,024 when the next row is taken, so the 1,025th row sets the overflow.
     - ``overflow``: 1,025 rows on lane 2 scatter and set ``OVERFLOW`` and ``OVERFLOW_SEEN``, and exactly 1,024 rows on lane 0 stay broadcast; the sign-off fault ``q1k_overflow_row`` (at 1,024) fails it, and the compare at 1,025 failed it in a scratch copy.
   * - 3
     - A queue filled to its last row while its first unread row is the high half of a word. The queue writes whole words, so the last row's word is written over the unread row, the build's first row of that lane is lost and a stale row is sent twice. The released parts have the same fault at 512 rows.
     - High
     - An empty queue starts again at word 0, and with an odd read pointer the queue takes one row less. Release 1.6 gives the parts with 512-row queues the same rule (Release 1.6, case 1).
     - ``broadcast``: an exactly full build that starts at row 1, and an overflow held in the probe phase with every engine stalled, failed on the first derivative RTL ("received twice", "marker after 1023 of its 1024 build rows") and pass on the fixed one.
   * - 4
     - A broadcast build of more than the old 2,048 rows. The guard's margin, the estimate and the thresholds must still decide broadcast, and every row must reach every port once in lane order, with the one-row-a-cycle rate held across the bank crossings.
     - High
     - The thresholds reset to 4,096 distinct keys, the bench sets them to 8,192 for the full queues, and the drain path is unchanged.
     - ``broadcast``: 4,096 rows seen whole at all four ports in lane order, ``FIGURE broadcast_build_rows 4096`` and ``broadcast_rows_per_cycle 1.000``; the sign-off goal ``bench_broadcast_build_rows`` of at least 4,096.
   * - 5
     - The broadcast figures are taken from the workload run if it prints them. On the derivative the workload's build overflows and is scattered, so a figure printed there would measure another build.
     - Medium
     - Only the broadcast run prints ``broadcast_rows_per_cycle`` and ``broadcast_build_rows``, measured over the 4,096-row build that fills the queues.
     - Sign-off ``bench`` of the derivative; the figures appear once in the bench's log.
   * - 6
     - Release 1.0.1's peak window, cycles 800 to 1,800 of the workload, lies mostly in the build fill on the derivative, whose build overflows near cycle 1,163. Power and drop judged there would miss the scatter peak.
     - High
     - The derivative's window is cycles 1,300 to 2,300, where every lane takes rows and every port sends them, and the three candidate windows are measured.
     - ``make GRADE=q1k q1k-power-runs``; sign-off ``power`` and ``ir`` over the derivative's window.
   * - 7
     - Four more queue macros at 3.0 mW each draw current in the west half, far from the north-east corner, and the longer die moves the bumps. The static drop could pass 2.4% at the queue columns.
     - High
     - Revision B's grid with the bump array set from the keep-out's centre; the drop is read per rail with the macro figures of all 16 macros.
     - Sign-off ``ir`` at the derivative's peak window, which first read 2.68% on VSS at lane 3's sketch and then, with the sketches at the top of their quarters and doubled M7 straps in the west strip, 2.31% on VSS and 2.05% on VDD (release run of f37df67), limit 2.4%.
   * - 8
     - The longer die stretches the crossbar's M6 and M7 routes from four queue columns to the east outputs, over the wider-spaced straps of the crossbar column.
     - Medium
     - Lanes 0 and 2 in the west pair of columns and 1 and 3 in the east pair, each lane's macros facing one channel, keep the read buses short; the crossbar column keeps revision B's strap spacing.
     - Global route of both trial placements (no overflow in either, 28% less wire with pairs); sign-off ``routing`` and ``drc``.
   * - 9
     - Software written for the released parts reads 512-row queues. On the derivative it would keep builds too small, or misjudge the overflow bit.
     - Medium
     - ``QUEUE_ROWS`` at 0x12 reads 0x400 on the derivative and 0 on the released parts, which software takes as 512.
     - ``registers`` on every part (0x12 read with every address); the sign-off fault ``q1k_queue_rows`` (0x200) fails it on the derivative.
   * - 10
     - On a die 219 um high the released bump grid from the origin puts its rows at y 175 and 225, so no bump lies over the keep-out and the monitor loses its supply bump.
     - High
     - The derivative's grid is set from the keep-out's centre (330, 199), which puts one bump wholly over it.
     - The bump map check of the derivative's views, which fails unless exactly one bump lies wholly over the keep-out, and failed on the origin-based grid.
   * - 11
     - A queue filled exactly, with its drain held, is the case in which the new fill rule acts; the hold repair on the derivative's layout put a delay cell on a sketch hash path 9 ps short of setup, and spare groups above the partition column hung on a leaf 80 um away.
     - Medium
     - A setup round on the extracted routes after the hold rounds, and the largest tree buffer for a leaf that reaches a spare beyond 40 um, each a setting of the derivative.
     - Sign-off ``slack`` (+42.4 ps at SS) and ``clocks`` (16 of 16, slew at most 43.8 ps) of the release run.
   * - 12
     - The whole-design mutant draw seldom places a mutant in the few new lines, so the new logic's faults may go untested.
     - Medium
     - The new logic is aimed at by the configuration's faults (bank select, overflow row, ``QUEUE_ROWS``) and by seeded draws.
     - Sign-off ``faults`` of the derivative (3 of 3) and the seeded draws in the runs record Release 1.5.

Release 1.6
-----------

The cases below concern the mends of release 1.6 on every handed-off part. Each was found in simulation on legal input or by reading the reset path, and each is covered by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - On the parts with 512-row queues, a queue filled to 512 rows while its read pointer is odd writes the last row's word over its first unread row. A one-row build followed by a full build reaches it, and so does a full build after an overflowed build during which the lane's rows went straight to the lane buffer while its empty queue drained, which software cannot see.
     - High
     - The derivative's rule at 512 rows: an empty queue starts again at word 0, and with an odd read pointer it takes at most 511 rows (``eco/queue_restart.patch``).
     - ``broadcast``: both inputs, every row of the full lane at all four ports in order. The sign-off fault ``queue_restart_dropped`` (the patch left out) fails it with 56 errors, the first "broadcast row out of lane order".
   * - 2
     - A core reset of one edge while rows sit behind the engine ports. The port slice is reset at R+1 alone and loads the partition buffers at R+2, the edge at which they are first reset, so an old build or probe row is offered and transferred.
     - High
     - The slice is held in reset while either the once-registered or the twice-registered core reset is low (``eco/port_reset.patch``).
     - ``reset``: one-edge core resets with broadcast build rows and with scatter probe rows in flight, and a check in every run that no port offers a row after a core reset before a row is taken. The sign-off fault ``port_slice_reset`` fails it ("engine0_tvalid not low 3 cycles after core reset was sampled low, offering build row 5 of row0").
   * - 3
     - At power-up, with ``rst_n`` and ``reg_rst_n`` each low for one edge, an engine port offers the partition buffers' power-up contents.
     - High
     - The fix of case 2.
     - The four-state reset check after a core reset of one edge: ``engine0_tvalid`` to ``engine3_tvalid`` unknown at 2.832 ns on release 1.4's RTL, all 13 control outputs known with the fix. The ``reset`` run starts from one-edge resets, which the netlist runs of sign-off ``gatesim`` take from random and all-ones starts; the RTL runs start at zero and cannot show it.
   * - 4
     - ``mode_change_when_empty`` fires at R+3 after a one-edge core reset, since its twice-registered reset is low at R+2 alone and the mode returns to its reset value at the reset edge while lane buffers hold rows of the discarded build.
     - Medium
     - The assertion leaves out the first edge after its reset (``$past(reset_n)`` in its antecedent).
     - ``reset`` in Verilator with assertions on; the sign-off fault ``mode_assertion_reset`` fails it at ``phase_control.sv:141``.
   * - 5
     - Seven other assertions (in ``lane``, ``lane_buffer``, ``allocator``, ``output_staging`` and ``partition_buffer``) also check the edge at which their reset rises, on state from before the reset. They failed only from an all-unknown or random start, never on two-state traffic.
     - Low
     - None in the RTL. The four-state reset check after a core reset of one edge runs without assertions (Tools, section Make include).
     - Listed as a weakness. With the register reset of one edge too, the register handshake's synchronizers, which have no reset, keep an unknown going round the four-phase loop in four states, and the 1.2 GHz grade's netlist gave ``row<N>_tready`` unknown from 125.6 ns. The four-state check therefore keeps the register reset at eight cycles in its one-edge run. Two-state runs of the bench's ``reset`` run from zeros, ones and random starts pass with both resets of one edge.

