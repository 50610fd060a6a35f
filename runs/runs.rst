Runs
====

Each row is one run of the flow, with the figures of the stage it reached. Setup is the worst slack at the SS corner and hold at the FF corner, both with 5% on-chip variation. Overflow is global-route overflow. DRC counts the router's markers and the KLayout deck's failing rules (stock markers aside). Area is standard cells and macros, without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 8 9 9 9 16

   * - Run
     - Commit
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - First pass, depth 4, 290 x 180 um
     - 0962b67
     - GDS
     - +49
     - 0
     - +0.9
     - 0
     - not run
     - 27,960 (56% of core less keep-out)
   * - Outline 298 x 186 um, depth 4
     - d8b300f
     - GDS
     - +97
     - 0
     - +7.9
     - 0
     - 0
     - 28,093
   * - Depth 2, first whole sign-off
     - aa1e46d
     - whole sign-off
     - +74
     - 0
     - +8.7
     - 0
     - 0
     - 27,221
   * - Port nets kept through repair, 298 x 186 um
     - b863db7
     - GDS (flow only)
     - +66
     - 0
     - +6.3
     - 0
     - 0
     - 27,221
   * - Outline 294 x 184 um, second whole sign-off
     - 323dee6
     - whole sign-off, SIGNOFF PASS
     - +49.3
     - 0
     - +6.7
     - 0
     - 0
     - 27,249
   * - Chains stitched along the clock tree, lane and engine pins spread
     - f3ff8eb
     - whole sign-off, record only failed (figures moved)
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - Third whole sign-off, with the recovery run in the bench
     - 7a3dafd
     - whole sign-off, SIGNOFF PASS
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - Release 1.0 from a clean clone (make signoff)
     - dacbd43
     - whole sign-off, SIGNOFF PASS, record compared
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - Power and drop over the workload peak window, record renewed
     - e8de152
     - whole sign-off, SIGNOFF PASS, record written
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - Release 1.0.1 bars (``--release``)
     - 2652c86
     - whole sign-off, SIGNOFF PASS, record compared
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - ECO of release 1.1 on release 1.0.1's routed layout, record written
     - b3a60f0
     - ECO to GDS, whole sign-off of the ECO configuration, SIGNOFF PASS
     - +51.6
     - 0
     - +6.6
     - 0
     - 0
     - 27,030
   * - Release 1.1 bars (``--release``)
     - ac0cc94
     - whole sign-off of the ECO configuration, SIGNOFF PASS, record compared
     - +51.6
     - 0
     - +6.6
     - 0
     - 0
     - 27,030
   * - Release 1.1 from a clean clone (make signoff), release 1.0.1's layout
     - da4116a
     - whole sign-off, SIGNOFF PASS, record compared
     - +63.3
     - 0
     - +8.1
     - 0
     - 0
     - 26,990
   * - Release 1.1 from a clean clone (make signoff), ECO layout
     - da4116a
     - whole sign-off of the ECO configuration, SIGNOFF PASS, record compared
     - +51.6
     - 0
     - +6.6
     - 0
     - 0
     - 27,030
   * - 1.2 GHz grade: release 1.1's ECO layout timed at 0.833 ns (path classes)
     - b4737c3's constraints, ECO DEF 0efaf8c8
     - timing only, 1,114 endpoints failing
     - -82.5
     - -17,688
     - not timed
     - -
     - -
     - 27,030
   * - 1.2 GHz grade trial: synthesis and flow at 0.833 ns, release 1.1's grid
     - 546caa0 with the grade's files of 62dcb55, no grid setting
     - GDS (flow's own reports)
     - +58.7
     - 0
     - +7.9
     - 0
     - 0
     - not kept
   * - 1.2 GHz grade pass 1: the trial's whole sign-off
     - as above
     - whole sign-off, FAIL ir (VSS 2.44%)
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0
     - 0 in its draw
     - not kept
   * - 1.2 GHz grade, M5 and M7 straps doubled in the west (E1)
     - not committed
     - GDS (flow's own reports), drop by the router's solver
     - +29.9
     - 0
     - not kept
     - 0
     - not kept
     - not kept
   * - 1.2 GHz grade, M7 straps doubled in the west (E3), pin placer's south pins
     - 62dcb55
     - GDS (flow's own reports)
     - +64.6
     - 0
     - +8.5
     - 0
     - 0
     - not kept
   * - 1.2 GHz grade, first layout, record and release runs
     - 5e9247a, c4509a2
     - whole sign-off, SIGNOFF PASS (pins then refused by the views)
     - +69.2
     - 0
     - +8.3
     - 0
     - 0
     - 27,162
   * - 1.2 GHz grade with release 1.0.1's south pins, record run
     - 1f59ec1
     - whole sign-off, SIGNOFF PASS, record written
     - +43.8
     - 0
     - +5.4
     - 0
     - 0
     - 27,037
   * - 1.2 GHz grade, release run (``--release``)
     - b4737c3
     - whole sign-off, SIGNOFF PASS, record compared
     - +43.8
     - 0
     - +5.4
     - 0
     - 0
     - 27,037
   * - 1.2 GHz grade, ``make signoff`` in a clean clone (all three layouts)
     - d4f3a13
     - whole sign-off of each, SIGNOFF PASS, record compared
     - +43.8
     - 0
     - +5.4
     - 0
     - 0
     - 27,037
   * - 1.2 GHz grade, further sign-off DRC draws (44 seeds)
     - 30bb25e, recorded in 531e81e
     - drc check alone, every draw passed
     - not timed
     - not timed
     - not timed
     - -
     - 0
     - -
   * - Revision B, first record run (spares as tree sinks, hold margin 7 ps)
     - aac45b8
     - whole sign-off, SIGNOFF FAIL on goals (hold +4.97 ps, standard-cell power 29.72 mW)
     - +65.2
     - 0
     - +5.0
     - 0
     - 0
     - 26,868
   * - Revision B, record run
     - ca7bab4
     - whole sign-off, SIGNOFF PASS, record written
     - +69.3
     - 0
     - +7.0
     - 0
     - 0
     - 26,844
   * - Revision B, release run (``--release``)
     - 56b0816
     - whole sign-off, SIGNOFF PASS, record compared
     - +69.3
     - 0
     - +7.0
     - 0
     - 0
     - 26,844
   * - Revision B, ``make signoff`` in a clean clone (all four layouts)
     - 7681551
     - whole sign-off of each, SIGNOFF PASS, record compared
     - +69.3
     - 0
     - +7.0
     - 0
     - 0
     - 26,844
   * - Revision B1, metal-only change on revision B's routed layout (flow's own reports)
     - 6a7654d
     - GDS, 11 spares in use, 30 nets routed again
     - +59.2
     - 0
     - +9.1
     - 0
     - 0 router markers
     - 26,844
   * - Revision B1, first whole sign-off (``--record``)
     - bcc7b85
     - whole sign-off, SIGNOFF PASS, record written
     - +69.2
     - 0
     - +7.0
     - 0
     - 0 in its draw
     - 26,844
   * - Revision B1, release run (``--release``)
     - 774a89c
     - whole sign-off, SIGNOFF PASS, record compared, ``frozen`` judged
     - +69.2
     - 0
     - +7.0
     - 0
     - 0 in its draw
     - 26,844
   * - Derivative, pairs trial, 348 x 218 um
     - 08278ea (trial settings)
     - global route
     - +60.1
     - 0
     - -0.6
     - 0
     - not run
     - 38,469
   * - Derivative, stacked trial, 348 x 218 um
     - 08278ea (trial settings)
     - global route
     - +60.5
     - 0
     - -0.1
     - 0
     - not run
     - 38,535
   * - Derivative, first whole sign-off, 350 x 219 um
     - 08278ea
     - whole sign-off, SIGNOFF FAIL (``ir`` 2.68% VSS, no record)
     - +48.6
     - 0
     - +7.4
     - 0
     - 0 in its draw
     - 38,289
   * - Derivative, sketches at their quarters' tops, west M7 doubled, setup round (``--record``)
     - bb01a8f without the leaf change
     - whole sign-off, SIGNOFF FAIL (``clocks``, one leaf's slew at TT), record written
     - +48.3
     - 0
     - +7.5
     - 0
     - 0 in its draw
     - 38,264
   * - Derivative, release run (``--release``)
     - f37df67
     - whole sign-off, SIGNOFF PASS, record compared
     - +42.4
     - 0
     - +7.7
     - 0
     - 0 in its draw
     - 38,251
   * - Revision C, first whole sign-off (release 1.6's RTL, revision B's settings)
     - ac9b6d2 without the leaf change and the bench cases
     - whole sign-off, SIGNOFF FAIL (``clocks``, slew 71.8 ps at TT at 19 spare flip-flops; no record)
     - +62.0
     - 0
     - +6.7
     - 0
     - 0 in its draw
     - 26,875
   * - Revision C, release run (``--release``), leaves sized for far spares
     - 0dcac26
     - whole sign-off, SIGNOFF PASS, record compared
     - +66.5
     - 0
     - +7.6
     - 0
     - 0 in its draw and those of seeds 30, 270 and 22
     - 26,893
   * - 1.2 GHz grade laid out again, first whole sign-off
     - ac9b6d2's layout, without the bench cases
     - whole sign-off, SIGNOFF FAIL (``record``: setup and wire length moved)
     - +26.8
     - 0
     - +6.3
     - 0
     - 0 in its draw
     - 27,077
   * - 1.2 GHz grade, release run (``--release``)
     - 3ac2782
     - whole sign-off, SIGNOFF PASS, record compared
     - +26.8
     - 0
     - +6.3
     - 0
     - 0 in its draw
     - 27,077
   * - Derivative laid out again, release run (``--release``)
     - 3ac2782
     - whole sign-off, SIGNOFF PASS, record compared
     - +58.7
     - 0
     - +6.8
     - 0
     - 0 in its draw
     - 38,204
   * - Revision C, ``make signoff`` from a clean clone, bench with the mutant cases
     - ab9dbce
     - whole sign-off and own checks, SIGNOFF PASS, record compared
     - +66.5
     - 0
     - +7.6
     - 0
     - 0 in its draw
     - 26,893
   * - 1.2 GHz grade, ``make signoff`` from a clean clone
     - ab9dbce
     - whole sign-off and own checks, SIGNOFF PASS, record compared
     - +26.8
     - 0
     - +6.3
     - 0
     - 0 in its draw
     - 27,077
   * - Derivative, ``make signoff`` from a clean clone
     - ab9dbce
     - whole sign-off and own checks, SIGNOFF PASS, record compared
     - +58.7
     - 0
     - +6.8
     - 0
     - 0 in its draw
     - 38,204

The setup and hold of the first two rows are the flow's own reports; the others are the sign-off command's (``setup_slack_func_SS_ns``, ``hold_slack_ns``). Records in this folder of the runs that decided something: First full pass, First whole sign-off, Second whole sign-off, Scan-input hold and port pins, Third whole sign-off, Worst paths of the final layout, Release 1.0 from a clean clone, Clock tree of the final layout, Power at the peak, DRC coverage, Release 1.0.1, Release 1.1, Release 1.2, Release 1.3, Release 1.4, Release 1.5, Release 1.6 and Release 1.6: tests for the surviving mutants.
