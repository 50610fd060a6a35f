Release 1.3: revision B of the 1.06 GHz layout
==============================================

Revision B is release 1.1's function laid out afresh for the 1.06 GHz part (``clk`` at 0.943 ns), in release 1.0.1's 294 x 184 um outline with the same pins and bump map. The hold repair is cut down at its causes, and spare cell groups are placed for metal-only changes. Release 1.0.1's layout, the release 1.1 ECO layout and the 1.2 GHz grade still build byte for byte. Figures in this record name the run that made them. Revision B's routed DEF is sha256 ``fb4c2c272e80551848bcfb10bac6ed9633fd8885f7649bb6d33b1e4dbd0362fc`` (commit ca7bab4), unless a run says otherwise.

Source and build
----------------

- ``GRADE=revb`` (``flow/grades.mk``) chooses release 1.1's design description (``eco/design.json``), the 1.06 GHz constraint files of both modes unchanged, revision B's settings (``flow/revb.tcl``, sourced after ``flow/settings.tcl``), the folders under ``build/revb`` and ``signoff/granadilla_revb.toml``. The source is the ECO's patched copy of release 1.1 (``build/eco/src``), made by the same rule. There is no RTL change, and the input and output minimum delays stay 0 from the mean arrival, as the locked limits bind them.
- The router's own hold repair option of revision B stands in ``tools/router_hold.tcl``, which ``tools/tools.mk`` names as the flow's hook for ``GRADE=revb`` alone. Its name and content are inputs of every stage.
- Every setting that revision B added to the shared scripts defaults to the earlier flow: ``cts_hold_margin``, ``global_route_hold_margin``, ``route_hold_rounds``, ``hold_cells``, ``hold_barred``, ``extracted_port_budgets``, ``early_clock_gates``, ``setup_margin``, ``recover_power``, ``vt_recover_slack``, the spare settings and ``slvt_limit``. After the last change to the scripts, ``make gds``, ``make eco`` and ``make GRADE=1200 grade`` rebuilt release 1.0.1's DEF (``91c80d2c...``, checked when the ECO takes it), the ECO's (``0efaf8c8...``) and the grade's (``feca806b...``, now checked after its GDS) byte for byte, in this working tree at commit ca7bab4.

Goals
-----

The goals were written from release 1.1's sign-off (the clean clone run of d4f3a13, ECO DEF ``0efaf8c8...``) and from the hold figures below, before revision B's first layout was judged. The standard-cell power goal was first written as three goals, one for each group, and was made one goal over their sum, with the same bound, once the sign-off command was seen to take a formula of figures. Its bound did not change.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - ``placed_cells``
     - at most 50,700
     - the bound set for revision B, with spares and ties in (release 1.1: 51,701)
   * - ``setup_slack_ns``
     - at least 0.0516
     - release 1.1's setup at SS
   * - ``hold_slack_ns``
     - at least 0.005
     - the flow's hold repair margin of release 1.1
   * - ``clock_power_mw + sequential_power_mw + combinational_power_mw``
     - at most 29.56
     - release 1.1's 5.259 + 12.208 + 12.250 = 29.717 mW, less half of its hold buffers' 1.110 mW, plus 0.15 mW for about 130 spare flip-flops at the 0.82 uW median of release 1.1's SDFHx1 and 0.25 mW for the tree's leaves that reach them (5% of release 1.1's clock power)

The project's own targets: cells placed by hold repair in at most half of release 1.0.1's hold buffer area (``make GRADE=revb revb-hold-classes``), an SLVT share of at most 3% (``make GRADE=revb checks``, ``slvt_limit``), every placed cell within 25 um of a spare group (``make GRADE=revb spare-reach``), and pins, outline and bump map equal to release 1.0.1's (``make GRADE=revb revb-views``).

Hold causes on release 1.1's layout
-----------------------------------

``make hold-causes CLASS_RESULTS=build/eco`` (``checks/hold_causes.tcl``, ``checks/hold_power.py``) classes each of the ECO layout's 4,069 hold buffers by the worst FF hold path through it, on the routed layout and its SPEF, and joins them with the sign-off power table of the clean clone run of d4f3a13 (workload cycles 800 to 1,800). "Placed" is the hold delay on the worst path of each endpoint whose worst path passes a hold buffer, "needed" the delay that would still meet the 5 ps margin, max(0, placed - (slack - 5)). That is a linear estimate which leaves out the change in load and slew when a buffer goes.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Power (mW)
     - Endpoints
     - Placed, median / largest (ps)
     - Needed, median / largest (ps)
   * - Input port to flip-flop D or macro
     - 2,833
     - 240.9
     - 0.890
     - 880
     - 49.0 / 81.3
     - 11.8 / 37.1
   * - Input port to flip-flop SI
     - 8
     - 0.8
     - 0.000
     - 5
     - 25.1 / 43.6
     - 3.5 / 22.9
   * - Flip-flop to macro
     - 256
     - 21.8
     - 0.038
     - 232
     - 15.3 / 28.6
     - 0 / 2.6
   * - Flip-flop to flip-flop D, two clock-gate branches
     - 832
     - 65.7
     - 0.172
     - 781
     - 11.4 / 33.8
     - 0 / 1.9
   * - Flip-flop to flip-flop D, a free branch
     - 26
     - 2.0
     - 0.000
     - 19
     - 13.7 / 33.0
     - 0 / 8.2
   * - Flip-flop to flip-flop SI (scan hop)
     - 114
     - 9.2
     - 0.011
     - 89
     - 14.1 / 48.7
     - 0 / 23.3
   * - All
     - 4,069
     - 340.3
     - 1.110
     - 2,006
     - 18.2 / 81.3
     - 0 / 37.1

The hold buffers draw 1.110 mW of the 29.717 mW of standard cells (3.7%), 0.890 mW of it on port paths, whose row bits toggle with the data. Their 4,069 cells are 2,570 BUFx2 and 1,499 BUFx4.

On the same netlist the estimates before routing read close to the extraction. Routed slack less estimated slack has a median within 4 ps in every class. The placement estimate reads port paths 4.1 ps short at the median (10th percentile 15.7 ps short), so a repair on it places too little there, and the routes' estimate reads the ends between gated branches 2.0 ps long at the median and 7.8 ps at the 90th percentile, the only clear over-repair. Both estimates put the clock 3 to 13 ps later than the extraction, at launch and capture alike. The estimates are therefore not why the placed delay is about four times the needed delay. The cause was found on revision B's first layouts (next section): the router's hold repair also pads ends that already meet the margin.

Fixes
-----

Each fix was judged on the routed timing of a whole revision B flow run, each trial in a folder of its own outside the project with its settings over ``flow/revb.tcl``. The trials before T11 had no spare cells, and T1 to T10 ran with the margins of release 1.0.1 (5 ps). "Hold cells" counts the cells named by the hold repair in the final DEF, with their area from the LEF, and setup and hold are the flow's final report (SS and FF, flow extraction). The baseline is revision B's netlist through release 1.0.1's flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Area (um2)
     - Setup / hold (ps)
     - SLVT
   * - Baseline
     - release 1.0.1's flow
     - 4,861
     - 416.1
     - +48.1 / +7.5
     - 1,548 SLVT cells (share not counted)
   * - T1
     - no hold repair before routing, all of it in up to three rounds after
     - 4,409
     - 350.4
     - +41.0 / +8.9
     - 3.38%
   * - T2
     - T1 with the kit's hold delay cells HB1xp67 to HB4xp67 freed for hold repair alone
     - 2,925
     - 203.2
     - +41.0 / +8.9
     - 3.48%
   * - T4, T5
     - T2 with HB3 and HB4 alone, beside the buffers (T4) or with every buffer barred from hold repair (T5)
     - 2,825, 2,630
     - 229.4, 231.1
     - +41.0 / +8.9
     - 3.5%
   * - T9
     - T2's routed layout repaired again with the ends that meet the margin left unpadded (router hook)
     - 1,300
     - 104.0
     - +41.0 / +5.1
     - 3.59%
   * - T3
     - T2 with the row input gates fed by a new buffer from a net up the tree
     - 3,728
     - 257.6
     - +44.8 / +8.2
     - 2.99%
   * - T6
     - T2 with the row input gates joined to the net one level up
     - 2,018
     - 125.7
     - +57.2 / +7.9
     - 5.92%
   * - T7, T8
     - T6 with the router's power recovery after setup repair, with a setup margin of 40 ps (T7) or none (T8)
     - 2,227, 3,243
     - 137.2, 211.2
     - +48.8 / +9.5, +12.7 / +9.3
     - 4.18%, 3.24%
   * - T11
     - T6, T9's repair, repair on the routes' estimate to -1 ps, margin 7 ps after routing, setup margin 50 ps, SLVT back to LVT above 60 ps, spares as tree sinks
     - 1,092
     - 81.7
     - +56.3 / +7.1
     - 1.85%
   * - T12
     - T11 without the early row input gates
     - 1,277
     - 100.0
     - +60.6 / +7.2
     - 1.84%
   * - Final
     - T11 with spare flip-flops on free leaves, margin 9 ps after routing, port budgets from the extraction's mean register
     - 1,373
     - 99.3
     - +59.2 / +9.1
     - 1.92%

The fixes, by cause:

- Padding of ends that meet the margin. On T2's routed layout before its repair after routing, with the same cells and margin, the default repair placed 2,859 delay cells and the repair that pads only the ends under the margin 1,234 (T9). After the default repair the ends with hold cells sat at 33 ps (port paths) and 24 ps (flip-flop paths) of median hold slack at FF against a 5 ps margin. This was the over-repair that the runs record Clock tree of the final layout put down to the estimates before routing. It covers every class. The option stands in the router hook, since it is the router's own.
- A chain of buffers where one cell of the delay would do. Freed for hold repair alone, the HB cells took the port paths from 4,409 buffers in 350.4 um2 to 2,925 cells in 203.2 um2 (T1 to T2). The don't-use list of every fractional-drive cell is the platform's, given there as a measure to ease congestion. It still holds for every other step, where those weak cells would slow paths and crowd pins. It was lifted for the HB cells in hold repair because each stands alone on a short net into one or two register pins, and the router left no violation on them. Limiting the repair to the largest cells (T4, T5) placed more area, since small misses then took a whole HB3.
- Estimates before routing. No hold repair is made on the tree's placement estimate, which reads the port paths short. On the routes' estimate the repair aims at 5 ps less that estimate's 90th percentile pessimism (-1 ps), so that what it places is needed after routing, and up to three rounds after detailed routing, each on a new extraction, take the rest.
- The row input registers clocked late. The head and tail slices of each lane's row input sit at the west edge, far from the root, and the tree clocked them up to 18 ps after the mean arrival at FF in its estimate (final layout's tree step), so every row bit needed hold delay on top of the port budget. Each of the eight gates is joined to the tree net one level above its leaf while that brings its registers earlier, keeps their lead within 30 ps at FF and at SS, and makes the lead grow (``early_clock_gates``, ``flow/cts.tcl``). A new buffer from a higher net (T3) only replaced the buffer that it skipped and added a long net, and made the registers later still. Joined directly (T6, final), the leads at FF went from -17.9 to +1.5 ps to -12.7 to +11.3 ps on the final layout's tree step estimate (``build/revb/flow/reports/early_clock_lead.txt``), and the final layout has 185 fewer hold cells than the same flow without the move (T11 against T12). The registers that drive output ports keep their clocks. Port skew at sign-off is 33.2 ps against the clocks check's bound of 47.15 ps (5% of the period).
- Branches between gated flip-flops, flip-flops into macros and scan hops needed no change of their own. The linear estimate above put their need near zero, and with the ends under the margin alone repaired they took 158 (gated branches), 54 (into macros) and 65 (scan hops) cells (next section). Balancing branches below the root, ordering the scan hops and moving macro clocks were therefore not tried.
- Port budgets. The port delays count from the register nearest the mean clock arrival, which a session picks when it reads the constraints. Picked before any wire was read, it was a register whose early arrival lay about 1 ps off the one that sign-off picks on its extraction, and a trial layout met the flow's margin while 61 row input ends missed hold by up to 2.1 ps at sign-off. Revision B reads the constraints again after each extraction in the routing and final stages (``extracted_port_budgets``).

Setup and the Vt mix were kept with them: a setup margin of 50 ps in every repair before routing, then SLVT cells swapped back to LVT wherever every path through them keeps 60 ps at SS on the routes' estimate (``recover_vt``, ``flow/setup.tcl``, 2,255 of 2,388 SLVT cells in T11). The router's own power recovery (T7, T8) gave back setup without holding the SLVT share.

Hold cells by class
-------------------

``make GRADE=revb revb-hold-classes`` (``checks/hold_compare.py`` over ``make hold-causes`` of each layout, with its own settings and sign-off power table: release 1.0.1's from the clean clone run of d4f3a13, the grade's from its release run of b4737c3, revision B's from its release run of 56b0816). Count and area (um2) of the cells placed by hold repair, by the worst FF hold path through each:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0.1
     - 1.2 GHz grade
     - Revision B
   * - Input port to flip-flop D or macro
     - 2,833 (240.9)
     - 2,521 (219.4)
     - 1,091 (80.2)
   * - Input port to flip-flop SI
     - 8 (0.8)
     - 7 (0.6)
     - 5 (0.4)
   * - Flip-flop to macro
     - 256 (21.8)
     - 353 (25.8)
     - 54 (3.9)
   * - Flip-flop to flip-flop D, two clock-gate branches
     - 831 (65.6)
     - 380 (30.1)
     - 158 (10.4)
   * - Flip-flop to flip-flop D, a free branch
     - 26 (2.0)
     - 7 (0.6)
     - 0
   * - Flip-flop to flip-flop SI (scan hop)
     - 110 (8.9)
     - 110 (8.4)
     - 65 (4.3)
   * - All
     - 4,064 (340.0)
     - 3,378 (284.9)
     - 1,373 (99.3)
   * - By cell
     - BUFx2 2,566, BUFx4 1,498
     - BUFx2 2,053, BUFx4 1,325
     - BUFx2 398, BUFx4 202, HB1xp67 464, HB2xp67 304, HB3xp67 5

.. code-block:: text

   PASS hold_area revision_b 99.29 um2 in 1373 cells, at most 169.97 um2 (50% of release_1_0_1's 339.95 um2 in 4064 cells)

Revision B's hold cells draw 0.257 mW at TT over the workload peak (0.221 mW on port paths), against 1.110 mW for release 1.1's 4,069 hold buffers, 0.88% of its 29.17 mW of standard cells. Of the 1,014 ends whose worst path passes a hold cell, the median slack at FF is 16.5 ps on the flow's extraction and the least 10.9 ps (margin 9 ps). The port ends keep 12.9 ps of needed delay at the median and 29.4 ps at most, by the linear estimate, so most of what remains there is needed.

Spare cells
-----------

``flow/spares.tcl`` places 56 groups of 12 cells after the incremental global placement: TIELOx1 and TIEHIx1, two SDFHx1 (the design's flip-flop), NAND2x1, NOR2x1, INVx1, INVx2, AOI21x1, OAI21x1, XOR2x1 and BUFx2, all LVT, abutted in one row. The grid pitch is 25 um times the square root of 2 (35.4 um), the largest that leaves no point of a square farther than 25 um from its centre. Of the 9 by 6 grid, 27 centres lie in free rows, 18 were moved off macros, halos and the keep-out, 9 were dropped because their rows were already within reach, and 11 were added where rows were still out of reach, two of them stacked over five rows in the strips between the east partition macros and the core edge. The groups are 672 cells, 1.37% of the placed logic cells, above the 1% that was aimed at, because the macro columns split the standard-cell area into strips that each need groups of their own (52 groups were the fewest that reached every row).

Inputs are tied, a flip-flop's D, SI and SE to the low tie and the gates' inputs to the high one. Outputs are open. Gates, ties and tie nets are dont_touch, and every spare is locked, as the taps are. The flip-flops are not dont_touch. The stitch, the tree's chain ordering, the scan-hold report, the scan shift simulation, the own targets and the activity files leave out cells with the spare prefix and say how many.

In the first signed-off layout the 112 spare flip-flops were sinks of the tree. They took 53 leaves, 10 of them with no other sink, and 2,200 um of clock wire more than the same flow without spares (22,419 against 20,288 um). Sign-off counted 5.796 mW of clock power and 12.561 mW of sequential power, 0.89 mW over release 1.1's, and the power goal failed (29.72 mW). The final layout hangs each spare flip-flop on the nearest leaf of a free branch once the tree is built (``spare_clock_after_tree``), since a gated leaf would clock a spare only with its gate's enable. Its clock wire is 20,188 um (release 1.1: 20,192 um).

``make GRADE=revb spare-reach`` (``checks/spare_groups.tcl``): every one of the 48,462 placed logic cells lies within 25 um of a group, the largest distance being 23.72 um, from the centre of a cell's outline to the centre of the group. ``make GRADE=revb spare-list`` writes ``runs/revb_spares.txt`` (instance, cell, lower left corner, group), and fails unless every group holds its 12 cells. Both were seen to fail on bad inputs: reach 20 um (395 cells beyond), release 1.0.1's layout (no spare), a copy with one NOR2 removed.

Sign-off
--------

The first whole run of ``signoff/granadilla_revb.toml`` with ``--record``, on commit aac45b8 (DEF of the spares as tree sinks and the 7 ps margin), gave SIGNOFF FAIL with 27 passed: the goals failed on hold (+4.966 ps at FF, ``g_lane[3]`` queue ``word_low[53]`` into its SRAM's ``wd_in[53]``, against +7.06 ps in the flow's report) and on clock and sequential power (5.796 and 12.561 mW). Every other check passed, equivalence and structure with the spares in. The fixes are those of the final row of the fixes table, judged first in a trial sign-off of the placement, slack, power and clocks checks on a trial layout.

The whole run with ``--record`` on commit ca7bab4 gave SIGNOFF PASS, 28 passed, and wrote 17 figures to ``runs/signoff.csv`` under ``granadilla_revb``. The whole run with the release bars then judged commit 56b0816, which holds that record (``signoff run signoff/granadilla_revb.toml --release -j 8``, 24 minutes 49 seconds on 8 threads beside two DRC draws and the views):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed, 343 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 1238 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS granadilla_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack by mode and corner (sign-off ``slack``, ps), beside release 1.1's ECO layout (its release run of ac0cc94):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision B
     - Release 1.1
   * - Setup, func, SS / TT / FF
     - +69.3 / +211.3 / +280.2
     - +51.6 / +226.7 / +286.3
   * - Setup, shift, SS / TT / FF
     - +820.6 / +859.9 / +881.3
     - +775.4 / +830.8 / +860.8
   * - Hold, func and shift, SS / TT / FF
     - +19.6 / +13.6 / +7.0
     - +26.9 / +13.6 / +6.6

Power by group at TT over the workload peak (cycles 800 to 1,800), as sign-off counts it, beside release 1.1's in the clean clone run of d4f3a13 over the same window:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Revision B
     - Release 1.1
   * - Clock
     - 5.381
     - 5.259
   * - Sequential
     - 12.436
     - 12.208
   * - Combinational
     - 11.349
     - 12.250
   * - Standard cells (goal at most 29.56)
     - 29.166
     - 29.717
   * - Macros
     - 74.573
     - 74.587
   * - All
     - 103.74
     - 104.30
   * - Leakage, all cells and macros
     - 1.640
     - 1.648

From the per-instance table, hold cells fell from 1.110 to 0.257 mW. The 112 spare flip-flops draw 0.150 mW, about as much as the 0.149 mW they drew as sinks in the first layout, and the other 560 spares nothing measurable. What the move to free leaves saved was the tree's own power: clock buffers draw 4.97 mW, against 5.40 mW in the first layout and 4.86 mW on release 1.1, where no spare had a clock. The design's flip-flops draw 12.29 mW against 12.21, with the same 12,879 registers. Instance by instance against the per-instance table of release 1.1's ECO layout from the clean clone run of 7681551 (section From a clean clone), read by a scratch script that is not kept, their internal power differs by -0.008 mW and their switching power, which sign-off puts on the flip-flop that drives a net, by +0.086 mW. The difference is therefore the load on the flip-flops' output nets in revision B's placement, not their clocks. Over half of it is on the partition stage's ``pair_word`` registers (+0.047 mW on 1,024 flip-flops), which hold a partition buffer's 256-bit read word and feed the choice of its half for the engine output, and the lane buffers' entries, the partition head rows, the output rows and the partition write rows add 0.010 to 0.014 mW each. Synthesis and repair gave 12,501 SDFHx1, 300 SDFHx2, 12 SDFHx3 and 66 SDFHx4 against 12,477, 325, 24 and 53.

Other figures of the release run: 43,424 synthesized cells (as release 1.1), 49,134 placed cells without fill, decap and taps (51,701; the goal's bound 50,700), utilization 51.06% as sign-off counts it, 8,324 um2 of cells, 590,016 um of wire on M2 to M7 and 0 router violations, IR 2.14% (15.0 mV) on VSS at lane 3's sketch macro and 1.79% (12.5 mV) on VDD (release 1.1: 2.16% and 1.81%), clock skew 65.1 ps, port skew 33.2 ps (bound 47.15 ps), clock slew 56.6 ps at TT (limit 60), lines 98.6% and branches 97.2%, mutants 96.7% and 90%. Equivalence of the routed netlist with the synthesized one was proved for all 12,879 registers, 561 outputs and 2,712 macro inputs. The RTL comparison proved 12,610 of 12,860 registers' next states, and the rest rest on 64 random runs of 20,000 cycles, as on the earlier layouts. The drc check judged its default draw, clean.

The project's own checks (``make GRADE=revb revb-checks``, on the final DEF): 0 of 17 chains failed the shift simulation (chains 766 to 767 on ``clk`` and chain 16 of 615 on ``reg_clk``, the 112 spare flip-flops left out and counted), 0 of 13 control outputs unknown after reset on the RTL and the netlist, SLVT 1.92% (943 of 49,134 cells, limit 3%), utilization 52.56% (target 53.0 within 2.0), no target failed (``make GRADE=revb checks``, 6 minutes 23 seconds); every placed cell within 25 um of a spare group, at most 23.72 um (``spare-reach``); hold cells in 99.29 um2 against at most 169.97 um2 (``revb-hold-classes``). The SLVT cells draw 5.316 mW of the 29.166 mW of standard cells and 0.030 of their 0.093 mW of leakage at TT (``checks/vt_power.py`` on the release run). Clock figures: ``clk`` insertion at the flip-flops 211.0 to 282.1 ps at SS (spread 71.1 ps) and 136.7 to 182.5 ps at FF; flip-flop skew 97.1 and -71.1 ps at SS, 68.8 and -49.5 ps at FF; ``reg_clk`` 115.5 to 121.9 ps at SS; worst clock gate enable 56.8 ps setup at SS (``row3_tvalid`` to lane 3's tail gate) and 54.3 ps hold at FF; macro clock lead 27.2 to 79.8 ps at SS and 9.6 to 47.8 ps at FF (clock tree step estimate). The insertion spread is wider than release 1.1's (232 to 275 ps at SS) because the row input registers were moved up the tree, and the largest skews are between those registers and the lanes' hash stages that they feed.

Worst paths
-----------

``make GRADE=revb revb-paths`` and ``make GRADE=revb worst-paths WORST_SDC=constraints/granadilla_shift.sdc`` (``checks/worst_paths.tcl`` on the flow's SPEF). Worst slack of each group, ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Func
     - Shift
     - Worst path (func)
   * - Register to register, ``clk``, setup at SS
     - +59.2
     - +9,116.2
     - ``g_port[2]`` partition ``write_position[0]`` to the allocator's ``rank[2][0]``
   * - Macro output to register, setup at SS
     - +141.6
     - +9,198.6
     - lane 2's queue SRAM to its lane buffer ``entry[2][129]``
   * - Register to macro input, setup at SS
     - +87.5
     - +9,144.5
     - lane 3's lane buffer ``valid[1]`` to its queue SRAM
   * - Input port to register, setup at SS
     - +119.1
     - +7,576.1
     - ``row3_tvalid`` to lane 3's ``tready``
   * - Register to output port, setup at SS
     - +116.5
     - +7,643.5
     - ``g_port[1]`` partition ``read_position[0]`` to ``scan_out[13]``
   * - Crossing bounds, both ways
     - +820.3
     - +820.3
     - ``snapshot[61]`` to ``thresholds[61]``
   * - Hold at FF
     - +9.1
     - +9.1
     - ``g_port[3]`` staging ``g_entry[1].row[74]`` to ``g_entry[0].row[74]``

In shift the core clock's register paths are timed at 10 ns. The flow's extraction reads hold 2.1 ps above sign-off's +7.0 ps, whose worst end is a register into a queue SRAM.

DRC coverage
------------

The whole run's drc check judges a draw of 114 of the die's 570 windows (30 by 19), and each further draw (``make revb-drc-seed-N``, its own folder under ``build/signoff``) judges another. Forty further draws were judged on the final DEF, each clean (0 violations), on four threads each, two to four side by side beside the other runs, in 15 to 27 minutes each. ``make revb-drc-coverage`` on commit eebb7db counted 542 of 570 windows (95.1%, goal 95%) over the whole run's draw and these draws, all passed (PASS). The seeds are ``REVB_DRC_SEEDS`` in ``flow/revb.mk``, in the order counted:

- 28 seeds of the grade's list, since a seed draws nearly the same windows on every layout of this outline: the 20 counted at 490 windows (86.0%) in the earlier count and the eight that passed after it. The earlier note that the folders of seeds 365, 410 and 18 had been emptied by overlapping runs was wrong: each holds the window files and the report of one whole run, passed, from before the build disk filled. The folders of seeds 32, 278, 424 and 432 held an empty report or none, from the runs that failed when the disk filled, and were removed; 424 was drawn again, the other three were not, since other seeds added more. These 28 brought 504 windows (88.4%); the first five added 71, 47, 34, 23 and 23 windows and the last ten 1 to 8 each.
- 12 seeds chosen from revision B's own screened lists: ``make revb-drc-screen`` cut the windows of 60 seeds on revision B's layout and stopped each run before its deck ran, so screens judge nothing (``checks/drc_screen.sh``, about a minute a seed). The seeds screened were those of the grade's list not yet drawn here and those whose windows, as screened on the grade's layout or drawn on release 1.0.1's, would add at least three windows. A screened seed's windows on revision B differ from the grade's in about 10 of 114 (seeds 30 to 6: 102 to 107 of 113 or 114 the same). ``make revb-drc-pick`` then chose, one at a time, the seed that adds most to the judged draws: 235, 35, 334, 447, 492, 411, 424, 152, 5, 74, 331 and 418 added 5, 4, 4, 4, 4, 3, 3, 3, 2, 2, 2 and 2 windows.

Not reached: the 16 windows of the empty keep-out (columns 26 to 29, rows 15 to 18, counting from the south-west), where the window files that the command cuts hold no wiring, only a cell from beside the keep-out, so they cannot be placed (20 such files over all draws, none counted), and 12 others: (6, 3) and (23, 12), wholly over a lane queue's and a partition buffer's SRAM; (4, 8), (4, 14), (10, 18) and (12, 18), 73% to 92% over lane queue SRAMs; and (14, 15), (15, 16), (16, 15), (17, 15), (25, 16) and (25, 18), standard-cell area of the north rows, the last two beside the keep-out. The macro shares are from the final DEF's macro placements and their LEF sizes (a scratch script, not kept). The markers in the 14 rule classes that stock blocks break and sign-off does not judge number 897,328 over all windows checked. ``runs/revb_drc_windows.txt`` (``make revb-drc-windows``) holds the windows of every counted draw.

Views
-----

``make GRADE=revb revb-views`` (20 minutes 34 seconds, beside the release run and DRC draws) wrote the views into ``build/revb/views`` and passed: the LEF's size and all 1,170 pins equal to release 1.0.1's (``tests/cases/lef_pin_moved.sed`` refused as it must), the bump map equal to release 1.0.1's byte for byte, the Liberty of both modes at SS, TT and FF with 1,168 pins each, the standalone SDC of both modes at the three corners read back clean, and both activity files read back with every pin annotated (58,115 nets). The activity script leaves out spare flip-flops, whose outputs are open.

In a clean clone of 7681551 with ``build/`` empty (section From a clean clone), ``make views`` (the ECO layout's views, as before) passed in 12 minutes 22 seconds with 57 PASS lines, and ``make GRADE=revb revb-views`` after it, which built revision B's flow from nothing first, in 14 minutes 16 seconds with 57 PASS lines (``PASS lef pins: size 294 BY 184 and all 1170 pins equal`` to release 1.0.1's, the moved pin, the shifted bump, the swapped bump net and the cut period each refused). Both ran beside the clean clone's ``make signoff``, DRC draws and screens. The clone's revision B views are byte for byte the working tree's except the GDS, whose differences are all in the library and structure date stamps (same size), and the two activity summaries, whose only difference is the run time line.

From a clean clone
------------------

A clean clone of 7681551 (revision B's release state of 56b0816 with documents and run records after it) was made beside the project's folder, so that the lock check had the locked copy to compare, and ``make signoff`` ran there with ``build/`` empty at its pinned thread counts (flow 8, sign-off ``-j 8``). It passed (exit 0) in 151 minutes 16 seconds, beside the DRC draws and screens of section DRC coverage, the views clone and a CI run on the same 15 cores:

- Release 1.0.1: routed DEF ``91c80d2c...`` byte for byte; ``signoff run signoff/granadilla.toml``: SIGNOFF PASS, 29 passed (the lock among them), record 18 of 18; ``make checks`` passed (0 of 17 chains failed, 0 of 13 control outputs unknown on RTL and netlist, utilization 52.84%, 0 failed).
- Release 1.1 ECO: routed DEF ``0efaf8c8...`` byte for byte; ``signoff run signoff/granadilla_eco.toml``: SIGNOFF PASS, 30 passed, record 18 of 18; ``make eco-checks`` passed.
- The 1.2 GHz grade: routed DEF ``feca806b...`` byte for byte; ``signoff run signoff/granadilla_1200.toml``: SIGNOFF PASS, 29 passed, record 18 of 18 (setup +43.8 ps, hold +5.4 ps, 117.98 mW); the grade's checks passed.
- Revision B: routed DEF ``fb4c2c27...`` byte for byte (the working tree's, commit ca7bab4); ``signoff run signoff/granadilla_revb.toml``: SIGNOFF PASS, 29 passed, goals 8 of 8, record 19 of 19 (setup +69.3 ps, hold +6.95 ps, 29.166 mW of standard cells, 103.74 mW in all, 49,134 placed cells); ``make GRADE=revb revb-checks`` passed: 0 of 17 chains failed with the 112 spare flip-flops left out and counted, 0 of 13 control outputs unknown on RTL and netlist, SLVT 1.92%, utilization 52.56%, every placed cell within 25 um of a spare group (largest 23.72 um), and the hold cells in 99.29 um2 (1,373 cells) against at most 169.97 um2, the class table as in section Hold cells by class.

The power-sources step found ``signoff/power_sources.toml`` as committed for every layout, and ``git status`` showed no changed file in the clone after the run.

CI
--

``make ci`` gained a fifth chain for revision B: synthesis and both modes' constraints, the flow through the stitch with the floorplan check, equivalence of the stitched netlist (the equivalence tool's proof in 52 s) and the early run. ``.ci/run`` with no HOME in a clean clone of 054e430, outside the project's usual folder (so the lock check read N/A), passed in 8 minutes 29 seconds beside three DRC draws, with all five chains passed.

After revision B's DRC targets changed (commit eebb7db), ``.ci/run`` with no HOME in a clean clone of eebb7db, likewise placed, passed in 8 minutes 11 seconds beside the clean clone's revision B sign-off, with all five chains passed.

Not run
-------

- Flat timing of a chip with revision B inside, glitch power and leakage at SS were not measured.
- The SLVT share was held by swapping SLVT cells back to LVT on the routes' estimate. The router's own power recovery (T7, T8) was tried and dropped; a per-cell Vt swap after routing was not tried.
- The trials T1 to T12 ran in folders outside the project with settings files that were not kept. Their settings are described in the fixes table, and the final settings are ``flow/revb.tcl``.
- The spares are 1.37% of the placed cells, above the 1% that was aimed at (section Spare cells).
