Release 1.6: lossless delivery on every handed-off part
=======================================================

Release 1.6 mends three faults of the RTL, found in simulation on legal input, in every part that is handed off, and lays out each part again: revision C of the 1.06 GHz part, the 1.2 GHz grade and the derivative with 1,024-row queues. Figures in this record name the run that made them.

The faults
----------

1. A 512-row queue that fills while its read pointer is odd writes its last row's word over its first unread row (release 1.4's RTL and earlier, so the 1.06 GHz part and the 1.2 GHz grade). A one-row build followed by a full build of 512 rows on lane 0 reaches it: port 0 receives build row 510 first, row 0 never arrives and row 510 arrives twice. So does a full build on a lane whose queue took rows while it drained after an overflowed build, which software cannot see. The derivative's queue already had the rule that mends it.
2. After a core reset sampled low at one edge R, the ``engine_output`` slices, which take the once-registered reset, are reset at R+1 alone and load the partition buffers at R+2, the edge at which those are first reset. An old build or probe row is offered from R+3 and transferred; at power-up the buffers' power-up contents are (every part).
3. ``mode_change_when_empty`` in ``phase_control`` is disabled only at edges at which its twice-registered reset is low, which after a one-edge reset is R+2 alone. At R+3 it looks back at the reset edge, where the mode returned to its reset value while lane buffers held rows of the discarded build, and fails (every part).

Mends and build
---------------

The mends are patches applied after each part's earlier patches (``DELIVERY_PATCHES`` in ``flow/grades.mk``):

- ``eco/queue_restart.patch``: the derivative's fill rule at 512 rows. An empty queue starts again at word 0, and with an odd read pointer the queue takes at most 511 rows. The derivative does not take this patch, since ``eco/queue_1k.patch`` holds the rule.
- ``eco/port_reset.patch``: the slices take ``rst_n && reset_n``, held in reset while either reset stage is low (R+1 to X+1), and the assertion's antecedent gains ``$past(reset_n)``.
- ``eco/delivery_tests.patch``: the testbench's cases below, one patch for all three parts.

``GRADE=revc`` builds revision C: release 1.4's function with the three patches, laid out with revision B's settings and its own (``flow/revc.tcl``), in ``build/revc``, signed off by ``signoff/granadilla_revc.toml``. The 1.2 GHz grade and the derivative keep their settings and take the patches. Each part's routed DEF is held to its hash where it is built (revision C 0a047d7b, the grade f4d40d41, the derivative 3887dd25). CI and ``make signoff`` now cover these three. Release 1.0.1's layout still builds (91c80d2c), as the reference of the pins and bump map. Revisions B and B1, the ECO of release 1.1 and release 1.0.1's own sign-off stay in the tree outside CI and ``make signoff``. They run at commit 9cf8ba1, the last record of release 1.5.

Bench cases
-----------

The testbench's new cases follow the interface's rules on delivery and resets. They sit in existing runs, so the sign-off bench keeps twelve runs.

- ``broadcast`` adds ``run_odd_read_pointer``: after a core reset, a one-row build on lane 0 and then a full build of ``QUEUE_ROWS`` rows; after a second core reset, ``QUEUE_ROWS + 8`` rows on lane 0 (an overflowed build) while lane 1 sends 16 rows, the first ``QUEUE_ROWS - 212`` cycles after the start and then one every 26 cycles, and a marker, and then a full build on lane 1. Every row of the full lane must reach all four ports, in order as the scoreboard checks.
- ``reset`` starts from ``rst_n`` and ``reg_rst_n`` each low for one edge of its clock, and then runs core resets of one edge: with broadcast build rows at the engine ports (20 rows and a marker a lane, the reset one or two edges after the first row leaves) and with scatter probe rows in flight. After each, a new build must arrive whole in the mode that the registers give.
- Every run checks that no engine port offers a row after a core reset until a row has been taken at the row ports, and the reset errors name the row offered.

Cycles added: ``broadcast`` +8,598 on revision C (13,335 in all), +8,643 on the grade, +11,156 on the derivative; ``reset`` +2,078, +2,074 and +2,053; the other runs none. The twelve runs took 6 to 7 s of simulation in all on each part, against the 40 s allowed.

On the released RTL (each part's sources without the mends, scratch runs):

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Result before the mends
     - Parts
   * - One-row build, then a full queue
     - ``engine0 row0 row 1337 of build 1: broadcast row out of lane order, expected row0 row 827`` (build row 510 first), then "received twice", "marker of build 1 after 511 of its 512 build rows", "the first missing is build row 0"
     - revision C, grade
   * - Full queue after the overflowed build
     - The same on lane 1 (``row1 row 1352 ... expected row1 row 842``)
     - revision C, grade
   * - One-edge reset, broadcast, assertions on
     - ``mode_change_when_empty`` fails at R+3 (1,381 ns; 1,220 ns on the grade), and Verilator stops there
     - all three
   * - One-edge reset, broadcast, assertions off
     - ``engine0_tvalid not low 3 cycles after core reset was sampled low, offering build row 5 of row0 in build -1``, on all four ports
     - all three
   * - One-edge reset, scatter
     - The same, offering an old probe row (ports 0, 1 and 3)
     - all three
   * - Power-up, one edge of each reset, random or all-ones start
     - ``engine0_tvalid not low 3 cycles ..., offering code 11 with tdata ffff...`` (all ones), or random data
     - all three

The queue cases pass on the derivative before and after, as its queue had the rule. Whether input B leaves the derivative's read pointer odd was not checked. The power-up case needs both reset flip-flops to start high: it showed from an all-ones start and from Poppy's random two-state starts with seeds 4 and 20 (Verilator ``+verilator+rand+reset+2`` seeds 3 and 4), not from seeds 1, 2, 3 and 7, and not from the zero start of the RTL runs in the sign-off bench. The sign-off's netlist runs take random and all-ones starts on the mended netlists only. With the assertions on, the assertion stops the ``reset`` run at R+3 before the bench's own check of fault 2 can print.

Each configuration's faults undo one mend in the patched copy and must fail the bench, and each did in the release runs below: ``queue_restart_dropped`` (the queue patch left out) in ``broadcast``, "BENCH FAIL 56 errors", first ``broadcast row out of lane order``; ``port_slice_reset`` (the slice on the once-registered reset alone) in ``reset``, "engine0_tvalid not low 3 cycles after core reset was sampled low, offering build row 5 of row0"; ``mode_assertion_reset`` (the old antecedent) in ``reset``, ``phase_control.sv:141: Assertion failed``.

Coverage and mutants of revision C's sources were the same with and without the new cases (``--only coverage,mutants``, 98.58% of lines, 97.23% of branches, 29 of 30 and 18 of 20 mutants), so the cases neither reach new lines nor catch another mutant of the default draw.

Four-state reset check
----------------------

The own four-state reset simulation (``make checks``) gains a run after a core reset of one edge, with the outputs judged from edge R+2. On release 1.4's RTL it fails: ``FAIL base_core_one_edge engine0_tvalid: unknown in 1 samples after reset, first at 2.832 ns``, and the same on ports 1 to 3, 4 of 13 control outputs unknown. With the mend 0 of 13 are unknown, and ``row<N>_tready`` rises within the run.

A first version reset both domains for one edge. On the mended RTL every control output stayed known, but ``row<N>_tready`` never rose, and on the 1.2 GHz grade's netlist it was unknown from 125.6 ns (78 samples). The register handshake's synchronizers have no reset, so after one edge of each reset an unknown goes round the four-phase loop in four states, which a two-state start resolves: the bench's ``reset`` run, which starts from one edge of each reset, passes from zero, all-ones and random starts. The one-edge run now keeps the register reset at eight cycles. From an all-unknown start seven assertions of the RTL (``lane.sv:179``, ``allocator.sv:213`` and ``:214``, ``lane_buffer.sv:116`` and ``:118``, ``output_staging.sv:66``, ``partition_buffer.sv:231``) fail at R+1 and R+2 on the state from before the reset, as ``mode_change_when_empty`` did, and the one-edge runs leave assertions out. Those seven were not changed and are listed in the design review.

Layouts
-------

Revision C was laid out afresh with revision B's settings (``flow/revb.tcl``) from the mended copy of release 1.4. The flow through routing took about 3 minutes on 8 threads, and the flow's own reports gave setup +57.9 ps at SS and hold +9.1 ps. Its first whole sign-off (``signoff run signoff/granadilla_revc.toml -j 8``, before the bench cases were in) gave SIGNOFF FAIL, 27 passed, with ``clocks`` and the missing record failed: ``slew/func/TT: 71.753 ps (at most 60), spare_46_SDFHx1_1/CLK; 19 of 12992 pins over``. Every pin over was a spare flip-flop far from the leaf buffer that drives it, as on the derivative's first layout. ``flow/revc.tcl`` sets the derivative's rule: leaves that reach a spare beyond 40 um take the largest tree buffer (8 leaves swapped to BUFx12f). The layout built again from the floorplan, with setup +62.1 ps and hold +9.1 ps in the flow, and ``--only clocks,slack`` passed 16 of 16 (slew at most 41.1 ps) with setup +66.5 ps and hold +7.6 ps.

The grade and the derivative were laid out again with their settings unchanged. The grade's flow gave setup +22.8 ps and hold +6.5 ps, and the derivative's +53.6 ps and +9.1 ps. The grade's first whole sign-off passed everything but the record, whose setup slack (0.0268 against 0.0438 ns) and wire length had moved.

In every layout the global route reported gcell edges over the adjusted capacity, each with free tracks (revision C 30, the grade 21, the derivative 99 after repair), and detailed routing ended with no violation.

Before the release runs, one run on each layout with ``--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` wrote the figures that the record compares (commit 0dcac26).

Sign-off
--------

Each release run is ``signoff run signoff/<configuration>.toml --release -j 8``, one at a time: revision C on commit 0dcac26, the grade and the derivative on commit 3ac2782, whose changes after 0dcac26 are the own reset check, the tool notes and documents. Each gave SIGNOFF PASS with 30 passed (``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not applicable) and the record compared. The grade's run took 33 minutes beside the power runs, views and checks of the other layouts.

Lines of the three release runs' reports (times left out):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS granadilla_revc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS granadilla_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS granadilla_q1k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Slack by mode and corner (sign-off ``slack``, ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - func setup SS / TT / FF
     - shift setup SS / TT / FF
     - hold SS / TT / FF, both modes
   * - Revision C
     - +66.5 / +239.1 / +286.9
     - +783.2 / +833.0 / +858.6
     - +24.7 / +15.5 / +7.6
   * - 1.2 GHz grade
     - +26.8 / +137.5 / +196.3
     - +693.4 / +737.3 / +761.0
     - +20.9 / +11.4 / +6.3
   * - Derivative
     - +58.7 / +210.8 / +270.0
     - +790.2 / +839.7 / +866.9
     - +22.5 / +13.0 / +6.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - 1.2 GHz grade
     - Derivative
   * - IR drop at peak, VSS and VDD (at most 2.4%)
     - 2.148% (15.0 mV at lane 3's sketch macro), 1.789% (12.5 mV at lane 2's)
     - 2.187% (15.3 mV at lane 3's sketch macro), 1.766% (12.4 mV at lane 2's)
     - 2.300% (16.1 mV at lane 3's sketch macro), 2.064% (14.4 mV at a clock leaf buffer beside lane 0's sketch)
   * - Power at TT as sign-off counts it: cells (clock, sequential, combinational), macros
     - 103.9 mW: 5.48, 12.55, 11.26; 74.60
     - 118.1 mW: 6.37, 13.72, 13.78; 84.28
     - 128.4 mW: 5.67, 12.20, 12.42; 98.10
   * - Placed cells, synthesized
     - 49,187, 43,710
     - 51,369, 43,754
     - 50,575, 44,774
   * - Coverage, lines and branches
     - 98.58%, 97.23%
     - 98.56%, 97.20%
     - 99.61%, 99.09%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Clocks: worst slew, skew
     - 41.1 ps, 75.5 ps
     - 24.3 ps, 38.4 ps
     - 47.5 ps, 74.0 ps
   * - DRC windows judged, clean
     - 114 of 570 in the run's draw, 263 with seeds 30, 270 and 22
     - 114 of 570 in the run's draw, 260 with seeds 30, 270 and 22
     - 153 of 770 from 154 window files, one of which fits two windows and is not counted, 238 with seed 1

The default mutant draw's survivors on revision C and the grade are the sketch read enable stuck at 1 (``sketch_update.sv:45``), which the specification lists, and ``partition_buffer.sv:117`` (``unread_count == 8'd1`` stuck at 1 in the capture condition of port 1's partition buffer), which the derivative's draw of release 1.5 also left. It has no test and stays open. The run of revision C's sources from a scratch folder (above) drew other control mutants, 18 of 20 caught, whose survivors were the two lane-buffer conditions that the specification lists.

Three further DRC draws on revision C (``make GRADE=revc revc-drc-seed-N`` for seeds 30, 270 and 22, from revision B's list) took 17 to 25 minutes each on four threads beside other runs and were clean, 113, 114 and 113 windows. With the release run's draw they judged 263 of the 570 windows, 46.1% (``make GRADE=revc revc-drc-coverage``, which fails under its 95% goal). The same three seeds on the grade (``make GRADE=1200 grade-drc-seed-N``) were clean and brought it to 260 of 570 (45.6%), and seed 1 on the derivative (``make GRADE=q1k q1k-drc-seed-1``, 154 windows, clean) to 238 of 770 (30.9%). DRC coverage of the three layouts stays open.

Own checks, views and power
---------------------------

``make GRADE=<grade> <grade>-checks`` passed on each layout: 17 chains flushed (revision C 766 to 767 and 616, the grade 766 to 767 and 615, the derivative 767 to 768 and 616), 0 of 13 control outputs unknown in each of the four reset runs, and the targets below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - 1.2 GHz grade
     - Derivative
   * - SLVT share (limit 28%, the settings' own bar 3%)
     - 1.70%
     - 3.29%
     - 2.17%
   * - Utilization of the core less the keep-out
     - 52.65%
     - 53.01%
     - 52.08%
   * - ``clk`` insertion at the flip-flops, SS
     - 209.3 to 290.5 ps
     - 228.1 to 266.1 ps
     - 230.1 to 308.9 ps
   * - Hold cells (``<grade>-hold-classes``)
     - 1,275 in 101.1 um2, 0.157 mW
     - not counted by its checks
     - 1,010 in 72.1 um2, 0.158 mW
   * - Peak in the specification's accounting (power runs, TT)
     - 55.88 mW (scatter window; workload 55.68)
     - 64.84 mW (scatter window; workload 63.83)
     - 68.70 mW (workload window; scatter 68.64)
   * - Power as sign-off counts it, workload window
     - 103.88 mW
     - 118.15 mW
     - 128.40 mW

The peak windows are those of the earlier releases: the workload run's cycles 800 to 1,800 on the parts with 512-row queues and 1,300 to 2,300 on the derivative, with the scatter run's window from 1,800 cycles and the broadcast drain beside them. The new cases run after the measured windows of ``broadcast`` and at the start of ``reset``, which has no power window, so no window moved.

``make GRADE=revc revc-views`` and ``make GRADE=q1k q1k-views`` passed: pins and bump map equal to release 1.0.1's on revision C, and on the derivative its pins by edge and order and its bump map against its GDS, each with its broken copies refused. The grade's views check failed at first on its timing models: ``FAIL SS model and build/grade_1200/views/granadilla_SS.lib differ in more than their figures``, and the same at FF and TT. The functional models mark ``scan_out[0]`` with ``same_signal : "=scan_out[5]"``: chains 0 and 5 end at two registered copies of the core reset (``g_lane[1].u_lane.u_sketch_hash.reset_n`` and ``g_lane[3].u_lane.u_lane_buffer.reset_n``), which are equal while ``scan_en`` is 0, and the shift models do not. Release 1.5's derivative failed on the same kind of line. The comparison now lists each ``same_signal`` difference and leaves it out, and a copy of the shift SS model with an attribute added is refused (``tests/cases/liberty_shape_changed.sed``). With that, ``make GRADE=1200 grade-views`` passed, with pins and bump map equal to release 1.0.1's.

CI and the record
-----------------

``.ci/run`` in a clean clone of 3ac2782 with an empty ``HOME`` passed in 17 minutes 20 seconds, beside the derivative's release run and two views runs, and in a clean clone of 4b179b4, the release's documents included, in 13 minutes 59 seconds beside nothing else. Its three chains are one for each handed-off layout. ``make signoff`` was not run from a clean clone for this release.

Open after this release
-----------------------

- DRC coverage of the three layouts (revision C 263 of 570 windows, the grade 260 of 570, the derivative 238 of 770), against 95%.
- ``partition_buffer.sv:117`` survives the default mutant draw of every part without a test. Seeded draws were not rerun on release 1.6's sources, and seed 4 of release 1.4's stays under the bar.
- The power-up case of the bench shows only from a start with both reset flip-flops high. The seven assertions that check their reset's rising edge were not changed.
- The grade's setup slack fell from +43.8 to +26.8 ps with its new layout, on a lane's hash stage.
