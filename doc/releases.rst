Release history
===============

Granadilla-XR is released as an annotated tag on a commit of this repository. Each release hands off one or more routed layouts of the block, and its figures are those of a whole sign-off run with the release bars on the commit named in its section. The layouts handed off now are compared with the specification in the README's targets table. Power and IR figures are estimates, since the SRAMs have a typical timing view only (runs record Power at the peak).

Clock insertion in the tables below is the late arrival, with 5% derate, at the flip-flop clock pins alone. Skew is the largest between two flip-flops joined by a path, with the clock uncertainty (28 ps setup on ``clk``, 120 ps on ``reg_clk``) and the common-path credit included. Clock gates and macros are left out of both, and the runs record Clock tree of the final layout says where the spread comes from.

Release 1.6
-----------

Release 1.6 mends three faults of delivery in every handed-off part and lays out each part again. A 512-row queue filled while its read pointer was odd wrote over its first unread row (releases 1.0.1 to 1.4), an engine port offered an old row, or its power-up contents, after a core reset of one edge, and ``mode_change_when_empty`` failed after such a reset (every part). The mends are patches applied after each part's earlier ones: ``eco/queue_restart.patch`` (the derivative's queue fill rule at 512 rows), ``eco/port_reset.patch`` (the engine port slices held in reset while either reset stage is low, and the assertion) and ``eco/delivery_tests.patch`` (the bench's cases). Release 1.6 is the commit tagged ``v1.6``. The runs record Release 1.6 gives every figure and its run.

- Revision C of the 1.06 GHz part is release 1.4's function with the mends, laid out afresh with revision B's settings and leaf buffers sized for far spare flip-flops (``make GRADE=revc revc``). It replaces revision B1 as the 1.06 GHz hand-off, in the same outline, pins and bump map. Release run on commit 0dcac26: SIGNOFF PASS, 30 passed, setup +66.5 ps at SS, +783.2 ps in shift, hold +7.6 ps at FF, IR 2.15% on VSS and 1.79% on VDD, 103.9 mW at TT as sign-off counts it, 55.88 mW in the specification's accounting (scatter window), 49,187 placed cells, SLVT 1.70%, mutants 96.7% and 95%.
- The 1.2 GHz grade keeps release 1.1's function and its settings, with the mends. Release run on commit 3ac2782: SIGNOFF PASS, 30 passed, setup +26.8 ps at SS (release 1.2's layout +43.8 ps), +693.4 ps in shift, hold +6.3 ps at FF, IR 2.19% on VSS and 1.77% on VDD, 118.1 mW as sign-off counts it, 64.84 mW in the specification's accounting, 51,369 placed cells, SLVT 3.29%.
- The derivative keeps its settings and takes the port reset mend, its queue having the fill rule already. Release run on commit 3ac2782: SIGNOFF PASS, 30 passed, setup +58.7 ps at SS, +790.2 ps in shift, hold +6.8 ps at FF, IR 2.30% on VSS and 2.06% on VDD, 128.4 mW at TT as sign-off counts it, 68.70 mW in the specification's accounting (workload window), 50,575 placed cells, SLVT 2.17%, faults 5 of 5.
- Each configuration's faults undo one mend and fail the bench (``faults`` 3 of 3 on revision C and the grade, 2 of 2 added on the derivative). The own four-state reset check gains a run after a core reset of one edge, which fails on release 1.4's RTL (``engine0_tvalid`` to ``engine3_tvalid`` unknown at 2.832 ns).
- CI and ``make signoff`` cover the three handed-off layouts. Revisions B and B1, the ECO layout of release 1.1 and release 1.0.1's sign-off stay in the tree outside them and run at commit 9cf8ba1. Release 1.0.1's layout still builds byte for byte (91c80d2c) as the reference of the pins and bump map.
- DRC: revision C has 263 of its 570 windows judged clean (the release run's draw and seeds 30, 270 and 22), the grade 260 of 570 (the same seeds) and the derivative 238 of 770 (seed 1). Further draws were not run, and ``make signoff`` was not run from a clean clone.
- After the tag, the testbench gained cases for three mutants that had survived the draws on release 1.6's sources: the drain of a partition buffer after a stall, the rate of a lane whose build overflowed alone, and two one-row queue reads in a row from an odd read pointer. The interface gives the two rates. ``make signoff`` from a clean clone of commit ab9dbce rebuilt the three layouts byte for byte and gave SIGNOFF PASS on each, 30 passed, with every control mutant of the default draws caught. Further DRC draws, every one clean, brought revision C to 547 of its 570 windows judged (96.0%, 42 draws) and the grade to 546 (95.8%, 44 draws), past the 95% goal (runs record Release 1.6: tests for the surviving mutants).

Release 1.5
-----------

Release 1.5 is the derivative with 1,024-row replication queues: release 1.4's function with two fakeram7_256x256 macros a lane, 16 macros in all, in its own outline of 350 x 219 um (``make GRADE=q1k q1k``). Release 1.5 is the commit tagged ``v1.5``. Its release run gave SIGNOFF PASS on commit f37df67 (``signoff run signoff/granadilla_q1k.toml --release``, 30 passed, record 19 of 19, faults 3 of 3). Revision B1 stays the 1.06 GHz hand-off of 512-row queues, and the derivative is handed off beside it. The runs record Release 1.5 gives every figure and its run.

- The RTL change is a patch applied after release 1.4's (``eco/queue_1k.patch``), with the reference model, its tests and the testbench: the queue's two macros as low and high halves, the overflow at the 1,025th row of a lane, ``QUEUE_ROWS`` 0x400 at 0x12, and a queue that starts again at word 0 when empty and takes one row less with an odd read pointer. Without that rule a full queue whose first unread row is a word's high half rewrites it, which the parts of releases 1.0.1 to 1.4 do at 512 rows (specification, section Queue fill rule).
- Before the derivative, the bench gained tests for the survivors of release 1.4's seeded mutant draws (commit 14c1f82): six are now caught, the others are argued one by one, and seed 4 stays under the 85% bar at 83.3%. Every released layout's sign-off bench passes with them.
- Sign-off figures: setup +42.4 ps at SS, +793.0 ps in shift, hold +7.7 ps at FF, IR 2.31% on VSS and 2.05% on VDD, 128.8 mW at TT as sign-off counts it, 50,922 placed cells, mutants 96.7% and 95%.
- Release 1.0.1's, the ECO's, the grade's and revisions B's and B1's routed DEFs still build byte for byte with the flow of this release (commit f37df67).
- DRC: 154 of the derivative's 770 windows judged clean by the release run's draw; further draws were not run.
- ``make signoff`` of the six layouts from a clean clone ran out of memory with six sign-off runs side by side and was not completed; it now runs three at a time.

Release 1.4
-----------

Release 1.4 is revision B1 of the 1.06 GHz layout: ``STATUS.OVERFLOW_SEEN``, a sticky overflow flag, made on revision B's routed layout from 11 of its spare cells in metal alone (``make GRADE=revb1 revb1``). Release 1.4 is the commit tagged ``v1.4``, commit bf41341. Its release run gave SIGNOFF PASS on commit 774a89c (``signoff run signoff/granadilla_revb1.toml --release``, 30 passed, record 19 of 19, ``frozen`` judged), and revision B1 replaces revision B as the 1.06 GHz hand-off. The commits after 774a89c change documents, run records and the targets of the further runs only. The runs record Release 1.4 gives every figure and its run.

- The RTL change is a patch applied to a copy after release 1.1's (``eco/overflow_seen.patch``), with the reference model, its tests and the testbench. The gate-level change (``eco/overflow_seen.gates``) binds three NOR2, two NAND2, two OAI21, an AOI21, two inverters and an SDFH of spare groups 1, 2 and 5. The flag's flip-flop moves to a free ``reg_clk`` leaf and joins chain 16, which holds 616 flip-flops with inversion 0.
- No cell is added, removed, moved or resized, and 30 nets are routed again. The 12 masks V1 to M7 change; the base layers and V7, M8, V8 and M9 do not (``make GRADE=revb1 revb1-masks``).
- Sign-off figures: setup +69.2 ps at SS (revision B: +69.3), +768.1 ps in shift (+820.6, now on the flag's crossing path), hold +7.0 ps at FF (+7.0), 29.17 mW of standard cells at TT, 103.7 mW as sign-off counts it, IR 2.14% on VSS. The touched paths keep +11.7 ps of hold at FF on a scan hop and +73.4 ps from the register port into the flag.
- Release 1.0.1's, the ECO's, the grade's and revision B's routed DEFs still build byte for byte, and revision B1's DEF is checked by hash too. In a clean clone of 774a89c all five were rebuilt byte for byte in 14.5 minutes, revision B1's sign-off there gave SIGNOFF PASS with every own check passed, and ``make GRADE=revb1 revb1-views`` (9 minutes) and ``make views`` (8 minutes) passed. ``make signoff`` in one piece, which signs off the four earlier layouts again, was not run from a clean clone for this release.
- DRC: the 24 windows whose geometry differs from revision B's were each judged clean, by the release run's draw and seven further draws (``make GRADE=revb1 revb1-drc-changed``).
- Peak power in the specification's accounting: 55.96 mW over the scatter peak (release 1.1's ECO layout: 56.6 mW).

Release 1.3
-----------

Release 1.3 is revision B of the 1.06 GHz layout: release 1.1's function laid out afresh at 0.943 ns in release 1.0.1's outline, with the same pins and bump map (``make GRADE=revb revb``). Release 1.3 is the commit tagged ``v1.3``, commit 38605aa. Its release run gave SIGNOFF PASS on commit 56b0816 (``signoff run signoff/granadilla_revb.toml --release``, 29 passed, record 19 of 19), and revision B replaces the ECO layout of release 1.1 as the 1.06 GHz hand-off. The commits between 56b0816 and the tag change documents, run records and the targets of revision B's further DRC draws only. The runs record Release 1.3 gives every figure and its run.

- The hold repair was cut from 4,069 buffers in 340.3 um2 on the ECO layout to 1,373 cells in 99.3 um2, and their power at the workload peak from 1.110 to 0.257 mW. The router's repair had padded ends that already met the margin, port paths were repaired with chains of buffers where one delay cell would do, and the row input registers were clocked up to 18 ps late. Revision B pads only the ends under the margin, frees the kit's hold delay cells for hold repair alone, repairs on the routes' estimate and after routing rather than on the tree's placement estimate, and joins the row input gates one tree level up.
- 56 spare cell groups of 12 cells (two SDFHx1, NAND2, NOR2, two inverters, AOI21, OAI21, XOR2, a buffer and two ties) lie within 25 um of every placed cell, listed in ``runs/revb_spares.txt``. The integration notes, section Spare cells, say how a metal-only change uses them.
- Sign-off figures: setup +69.3 ps at SS (release 1.1: +51.6), hold +7.0 ps at FF (+6.6), 29.17 mW of standard cells at TT (29.72), 103.7 mW as sign-off counts it (104.3), IR 2.14% on VSS (2.16%), 49,134 placed cells (51,701), SLVT 1.92% (2.58%).
- Release 1.0.1's, the ECO's and the grade's routed DEFs still build byte for byte, each checked by hash where it is built.
- DRC coverage of revision B: 542 of the die's 570 windows (95.1%) over the release run's draw and 40 further draws, every one clean. The 16 windows of the empty keep-out and 12 others, 6 of them wholly or mostly over SRAMs, were reached by no judged draw (runs record Release 1.3, section DRC coverage).
- In a clean clone of 7681551 with ``build/`` empty, ``make signoff`` rebuilt all four routed DEFs byte for byte and signed off each (SIGNOFF PASS: release 1.0.1 29 passed, the ECO 30, the grade 29, revision B 29, the lock among them), and every set of own checks passed, in 151 minutes beside DRC draws and a CI run. ``make views`` and ``make GRADE=revb revb-views`` passed in a second clean clone; revision B's LEF and bump map equal release 1.0.1's (runs record Release 1.3, section From a clean clone).

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``, commit f118509. It adds the 1.2 GHz grade, which is release 1.1's RTL and function synthesized, placed and routed afresh for a core clock of 0.833 ns in the same outline, pins and bump map (``make GRADE=1200 grade``). Nothing of the 1.06 GHz part's layouts is changed, and release 1.0.1's routed DEF and the ECO's rebuild byte for byte.

- ``GRADE=1200`` chooses the grade's design description (``eco/design_1200.json``), constraints (``constraints/granadilla_1200_func.sdc`` and ``_shift.sdc``, with ``clk`` at 833 ps and both crossing bounds at 833 ps, and their derivation), flow settings (``flow/grade_1200.tcl``), sign-off configuration (``signoff/granadilla_1200.toml`` with the locked ``signoff/granadilla_1200.limits.toml``) and build folders (``build/grade_1200``). The grade is built by the same rules as release 1.0.1, from release 1.1's patched copy, and has no RTL patch of its own.
- Every class of path that failed on release 1.1's layout at 0.833 ns (1,114 endpoints, worst -82.5 ps) was closed by the grade's own synthesis and repair at its clock, with SLVT where a path needed it (6.69% of cells, 28% allowed). The grid doubles the M7 straps over the west 38 um, which brought the drop at the grade's power from 2.44% to 2.18%. The south pins are placed from a list of release 1.0.1's DEF, since the pin placer moved them for the grade's netlist.
- The grade's hold repair placed 3,378 buffers (release 1.0.1: 4,064), most on port paths, 380 between clock-gate branches (831) and 353 into macros (256).

The grade has 50,962 placed standard cells, of which 3,378 are hold buffers and 3,407 SLVT, from 43,740 synthesized.

Its figures are those of the whole sign-off run of commit b4737c3 with the release bars (``signoff run signoff/granadilla_1200.toml --release``), recorded in ``runs/signoff.csv`` under ``granadilla_1200``, and of the runs named in the README's targets table. That run gave SIGNOFF PASS, 29 passed: both modes at SS, TT and FF (setup +43.8 ps at SS on a lane's hash stage, hold +5.4 ps at FF, 1.2 ps below release 1.1's), equivalence with the synthesized netlist and with the RTL, DRC of its draw, LVS, power and IR over the grade's workload peak (2.18% against 2.4%), and 18 of 18 recorded figures. Its own checks pass (``make GRADE=1200 grade-checks``). The grade's LEF has the size and all 1,170 pins of release 1.0.1's, and its bump map is release 1.0.1's byte for byte (``make GRADE=1200 grade-views``, passed in a clean clone). Its power figures use the grade's macro figures, which are the specification's scaled by 0.943 / 0.833 (specification, section Speed grades). The commits between b4737c3 and the tag change documents and run records only. The record is the runs record Release 1.2.

.. list-table:: Clock figures of the 1.2 GHz grade
   :header-rows: 1
   :widths: 30 18 30 22

   * - Figure
     - Goal
     - Grade
     - Run
   * - Clock insertion at the flip-flops, ``clk``
     - (balanced by the chip)
     - 239 to 272 ps at SS, 158 to 179 ps at FF
     - ``make GRADE=1200 grade-checks``
   * - Flip-flop skew, ``clk``, setup and hold
     - (within slack)
     - 75 and -53 ps at SS, 59 and -37 ps at FF
     - ``make GRADE=1200 grade-checks``
   * - Clock insertion at the flip-flops, ``reg_clk``
     - (balanced by the chip)
     - 118 to 123 ps at SS, 74 to 79 ps at FF
     - ``make GRADE=1200 grade-checks``
   * - Flip-flop skew, ``reg_clk``, setup and hold
     - (within slack)
     - 136 and -23 ps at SS, 131 and -18 ps at FF
     - ``make GRADE=1200 grade-checks``
   * - Macro clock lead on the registers
     - about 40 ps
     - 50 to 78 ps at SS, 28 to 50 ps at FF
     - clock tree step report

The following were recorded after the tag, on the same layouts:

- DRC of the grade's layout has judged 548 of the die's 570 windows (96.1%, 95% asked for), clean, over the whole run's draw and 44 further draws (commit 531e81e). The 16 windows of the empty keep-out are not counted, since their files hold no wiring and cannot be placed. Six others were reached by no judged draw: (6,3) and (23,12) wholly over a macro, (21,12), (12,18) and (1,0) partly over one, and (21,17) west of the keep-out (runs record Release 1.2, section DRC coverage).
- CI runs in four chains side by side, and the flow's checksum files are per make process (commit 30bb25e). Release 1.0.1's and the ECO's routed DEFs rebuild byte for byte with it, and the grade's flow finds nothing to rebuild. Makes side by side in one checkout, such as ``make eco-signoff`` beside ``make views`` in release 1.1's clean clone, had removed each other's stage checksum files. With four makes side by side, five times, 10 of 20 failed before the change and 0 of 20 after.
- ``make ci`` took 5 minutes in a clean clone on an otherwise idle machine, and 11 beside four DRC draws (runs record Release 1.2, section CI).
- In a clean clone of d4f3a13 (the release state with documents after it) with ``build/`` empty, ``make signoff`` rebuilt all three routed DEFs byte for byte and signed off each (SIGNOFF PASS: release 1.0.1 28 passed, the ECO 29, the grade 28, each record 18 of 18), and every set of own checks passed. It took 135 minutes beside four to five DRC draws and a CI run on the same 15 cores. ``make views`` and ``make GRADE=1200 grade-views`` passed there (runs record Release 1.2, section From a clean clone).
- That clone lay outside the project's folder, so the lock check had no locked copy to compare and gave N/A in all three runs. A second clone of the same commit beside the locked copy passed the lock check of all three configurations, and the release run of b4737c3 judged it too.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``, commit 6c2616f. It adds ``CONTROL.GUARD``. With g from 1 to 7, a build is broadcast only if the merged estimate plus its 2^-(g+2) share is below every threshold, so that software can keep a margin of one standard error or more (interface, section Decision). The change was made as a functional ECO on the routed layout of release 1.0.1, so that layout, timing and sign-off carry over. It added 527 cells and removed 150, and moved or resized none.

- ``eco/broadcast_guard.patch`` holds the RTL, testbench, reference model and model test changes. ``make eco-source`` applies it to a copy in ``build/eco/src``, described by ``eco/design.json``. ``rtl/``, ``tb/``, ``design.json``, ``signoff/granadilla.toml`` and the flow scripts that build release 1.0.1's layout are unchanged, and the view rules take the layout and design description as variables.
- ``make eco`` checks that the base routed DEF is release 1.0.1's (sha256 91c80d2c...), synthesizes the copy with the project's settings, finds the changed cones (``flow/eco_cones.py``), and runs ``flow/eco.tcl``. Its steps are the patch, placement beside the logic with every base cell locked, scan stitch, repair of the new logic, fill, incremental routing, and then the flow's finishing step and GDS.
- ``signoff/granadilla_eco.toml`` is the ECO's sign-off configuration, with the specification's limits, a ``[frozen]`` table against release 1.0.1's DEF (``signoff/granadilla_eco.frozen.toml``, written by ``make eco-frozen``) and goals of its own (no cell moved, at most 700 cells added).

The ECO layout has 51,701 placed standard cells without taps and fill, from 43,424 synthesized, against the specification's estimate of about 50,000.

Its figures are those of the whole sign-off run of the ECO configuration with the release bars (``signoff run signoff/granadilla_eco.toml --release``) on commit ac0cc94, recorded in ``runs/signoff.csv`` under ``granadilla_eco``. That run gave SIGNOFF PASS: both modes at SS, TT and FF, frozen against release 1.0.1's DEF (no base cell moved, with ``cells_moved`` 0, ``cells_resized`` 0 and the 150 replaced cells named), equivalence with the resynthesized patched RTL and with the patched RTL, DRC, LVS, power and IR over the peak window, and 18 of 18 recorded figures. Every window whose geometry the ECO changed was judged clean by a sign-off DRC draw. The project's own checks (``make eco-checks``) passed on the ECO layout. Worst setup moved from 63.3 to 51.6 ps, on the new compare, and worst hold from 8.1 to 6.6 ps at FF, on a scan hop into a new flip-flop. The record is the runs record Release 1.1.

.. list-table:: Clock figures of the ECO layout
   :header-rows: 1
   :widths: 30 18 30 22

   * - Figure
     - Goal
     - ECO layout
     - Run
   * - Clock insertion at the flip-flops, ``clk``
     - (balanced by the chip)
     - 232 to 275 ps at SS, 145 to 176 ps at FF
     - ``make eco-checks``
   * - Flip-flop skew, ``clk``, setup and hold
     - (within slack)
     - 89 and -68 ps at SS, 68 and -46 ps at FF
     - ``make eco-checks``
   * - Clock insertion at the flip-flops, ``reg_clk``
     - (balanced by the chip)
     - 114 to 119 ps at SS, 70 to 75 ps at FF
     - ``make eco-checks``
   * - Flip-flop skew, ``reg_clk``, setup and hold
     - (within slack)
     - 137 and -23 ps at SS, 131 and -18 ps at FF
     - ``make eco-checks``
   * - Macro clock lead on the registers
     - about 40 ps
     - 33 to 86 ps at SS, 16 to 48 ps at FF (tree unchanged)
     - clock tree step report, 7a3dafd

In a clean clone of da4116a with ``build/`` empty, ``make signoff`` rebuilt both routed DEFs byte for byte and signed off both: release 1.0.1 SIGNOFF PASS (28 passed) and the ECO layout SIGNOFF PASS (29 passed, frozen judged), each with 18 of 18 recorded figures and its own checks passed, every figure equal to those of the release. It took 56 minutes on an otherwise idle machine. ``make views`` in another clean clone passed in 11 minutes, with views byte for byte those of the working tree (runs record Release 1.1, section From a clean clone).

Release 1.0.1
-------------

Release 1.0.1 is the commit tagged ``v1.0.1``, commit b79f9dc. It keeps the layout, RTL and limits of release 1.0 and corrects what the hand-off said:

- Power and static drop are judged over the peak window of the workload run, the run that draws the most of those measured, and the power is given by group in both accountings (runs record Power at the peak).
- The DRC windows that the sign-off command checked are recorded, with further draws (runs record DRC coverage).
- Clock figures are taken over the flip-flops alone, with the clock gate checks and the macros' lead beside them.
- Liberty of the shift mode is handed off at SS, TT and FF, and the activity of the scatter peak beside the workload's.

Its figures are those of the whole sign-off run of commit 2652c86 with the release bars, recorded in ``runs/signoff.csv`` under ``granadilla``. The commits after 2652c86 change documents and run records only. ``make signoff`` in a clean clone of the tagged commit, with no ``build/``, rebuilds the block from committed files and gives SIGNOFF PASS with the recorded figures, and ``make views`` then writes and reads back the hand-off views. The runs record Release 1.0.1 gives the times and results.

DRC coverage was reached after the tag, on the same layout: 548 of the die's 570 windows (96.1%, above the 95% asked for) over the sign-off run's draw and 63 further draws, 64 in all, every one clean (commit af54f91). The 16 windows of the empty keep-out are not counted, since the files that the command cuts there hold no wiring and cannot be placed. Six other windows, three of them wholly over macros, were reached by no judged draw (runs record DRC coverage).

Release 1.0.1's layout has 51,324 placed standard cells without taps and fill, of which 4,064 are hold buffers and 134 sit on scan-input nets (runs record Scan-input hold and port pins), from 43,385 synthesized.

.. list-table:: Figures of release 1.0.1
   :header-rows: 1
   :widths: 30 22 26 22

   * - Target
     - Specification
     - Release 1.0.1
     - Run
   * - Core clock, setup at SS with 5% OCV, func
     - 0.943 ns, slack >= 0
     - +63.3 ps
     - sign-off, 2652c86
   * - Setup at SS, shift (10 ns)
     - slack >= 0
     - +783 ps
     - sign-off, 2652c86
   * - Hold at FF, func and shift
     - slack >= 0
     - +8.1 ps and +8.1 ps
     - sign-off, 2652c86
   * - Scatter throughput
     - >= 2.5 rows a cycle
     - 3.017
     - sign-off bench, ``+test=scatter``
   * - Broadcast throughput
     - 1.0 row a cycle on every port
     - 1.000
     - sign-off bench, ``+test=broadcast``
   * - Scatter latency
     - <= 10 cycles
     - 6
     - sign-off bench, ``+test=latency``
   * - Peak power at TT, as the specification accounts it (cells plus 26.4 mW of macros at full rate)
     - (the block's budget)
     - 56.6 mW, over the scatter peak (30.2 mW of cells)
     - ``make power-runs``, 948af9c
   * - Power at TT as sign-off counts it (macros counted twice)
     - (basis of the drop)
     - 104.3 mW
     - sign-off, 2652c86
   * - Static IR drop at peak (3% at 1.25 times peak)
     - <= 2.4%
     - 2.16% VSS, 1.81% VDD
     - sign-off, 2652c86
   * - SLVT share
     - <= 28% of cells
     - 2.38%
     - ``make checks``
   * - Die area (frozen outline)
     - <= 54,096 um2
     - 54,096 um2 (294 x 184 um, 1.60 to 1)
     - sign-off goal
   * - Utilization, cells and macros over the core less the keep-out
     - 53%
     - 52.84%
     - ``make checks``
   * - Signal layers
     - M1 to M7, M8 and M9 power
     - M2 to M7
     - sign-off routing
   * - Pins
     - lanes west, engines east below the keep-out (35 um each), register and test south
     - as specified, spread in order of bit on M4 and M6
     - ``make views``
   * - Scan chains
     - 16 on clk within 1%, chain 16 no longer
     - 766 to 767, chain 16 of 609
     - ``make checks``
   * - Clock insertion at the flip-flops, ``clk``
     - (balanced by the chip)
     - 232 to 275 ps at SS, 144 to 176 ps at FF
     - ``make checks``
   * - Flip-flop skew, ``clk``, setup and hold
     - (within slack)
     - 89 and -68 ps at SS, 68 and -46 ps at FF
     - ``make checks``
   * - Clock insertion at the flip-flops, ``reg_clk``
     - (balanced by the chip)
     - 114 to 118 ps at SS, 70 to 75 ps at FF
     - ``make checks``
   * - Flip-flop skew, ``reg_clk``, setup and hold
     - (within slack)
     - 137 and -22 ps at SS, 131 and -18 ps at FF
     - ``make checks``
   * - Clock gate enable checks, worst
     - slack >= 0
     - ``clk`` 62.2 ps setup at SS, 50.8 ps hold at FF
     - ``make checks``
   * - Macro clock lead on the registers
     - about 40 ps
     - 33 to 86 ps at SS, 16 to 48 ps at FF
     - clock tree step report, 7a3dafd
   * - DRC
     - none beyond a stock block
     - 0 in 548 of 570 windows (96.1%)
     - sign-off drc and ``make drc-coverage``, af54f91
   * - LVS, router violations
     - clean, 0
     - clean, 0
     - sign-off, 2652c86
   * - Timing models
     - (hand-off)
     - func and shift at SS, TT and FF, read back
     - ``make views``
   * - Coverage
     - 90% lines and branches
     - 98.5% and 97.1%
     - sign-off, 2652c86
   * - Mutants
     - 85% and 70%
     - 96.7% and 90%
     - sign-off, 2652c86

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``, commit dacbd43. Its layout and figures are those of the whole sign-off run of commit 7a3dafd (runs record Third whole sign-off), with power averaged over the whole workload run (96.7 mW as sign-off counts it). The commits between 7a3dafd and the tag change documents, run records, tool notes and the scan script, whose rewrite leaves the routed DEF the same byte for byte. ``make signoff`` in a clean clone of the tagged commit, with no ``build/``, rebuilds the block from committed files and gives SIGNOFF PASS with every figure of that run, compared with those recorded then. ``make views`` then writes the hand-off views. The runs record Release 1.0 from a clean clone gives the times and results, and the commits after the tag add run records alone.
