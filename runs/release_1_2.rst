Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 adds a second grade of the block: release 1.1's function, synthesized, placed and routed afresh for a core clock of 0.833 ns (1.2 GHz) at SS, 0.63 V, 100 C with 5% OCV, in the same 294 x 184 um outline with the same pins and bump map. The 1.06 GHz part, release 1.0.1's layout with the release 1.1 ECO on it, is unchanged and still builds byte for byte. Figures in this record name the run that made them; the grade's routed DEF is sha256 ``feca806b7e7417a79b5d8fa94c88696fc16f88091703cd34e08589f91f51d9d5`` (commit 1f59ec1), unless a run says otherwise; the earlier grade layout ``038937cf...`` had the pin placer's south pins (section Pins).

Source, constraints and build
-----------------------------

- ``GRADE`` (``flow/grades.mk``) chooses the design description, both modes' constraint files, the grade's flow settings, the patched source copy, the synthesis, flow, checks and views folders, and the sign-off configuration. ``GRADE=1060`` (the default) is release 1.0.1's and the ECO's; ``GRADE=1200`` is the grade's: ``eco/design_1200.json``, ``constraints/granadilla_1200_{func,shift}.sdc``, ``flow/grade_1200.tcl``, ``build/grade_1200/{src,synth,flow,checks,views}``, ``signoff/granadilla_1200.toml``. The flow settings of a grade are sourced after ``flow/settings.tcl``; the shared scripts only gained variables whose defaults keep release 1.0.1's layout.
- The grade's source copy is release 1.1's: ``eco/broadcast_guard.patch`` applied to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/``. The grade has no patch of its own, since every path class closed by implementation. The ECO's patch list, copy and folders are pinned to release 1.1's, and ``make eco`` refuses an ECO DEF other than release 1.1's (sha256 ``0efaf8c8...``), seen to refuse when the expected hash was given as zeros.
- The locked patch names the bench's vector folder as the ECO's copy (``build/eco/src/tb/vectors``). The first whole sign-off of the grade from an empty ``build/`` in this record's session failed coverage and the bench on ``hash_checks.hex not read``, since only the grade's copy existed. The grade's copy is now made only with the ECO's beside it (``flow/sources.mk``); both hold the same vectors.
- Constraints: the grade's files are the 1.06 GHz files with ``clk`` at 833 ps and both crossing bounds at 833 ps, and each names the derivation of the bound: a held bus is launched with its request and taken at least one destination period after the request's first synchronizer stage could sample it, and the shorter destination period is the core's. Port delays outside the block stay 400 and 470 ps, so 405 and 335 ps are left inside at 0.833 ns (specification, Speed grades).
- ``flow/activity.py`` passes ``+period_ns`` from the design description to the bench, and the window bounds follow the grade's period. The 1.06 GHz part's activity runs keep their period of 0.943 ns.
- Release 1.0.1's routed DEF (``91c80d2c...``) and the ECO's (``0efaf8c8...``) were rebuilt byte for byte after these changes, in this working tree, from an empty ``build/``.

Release 1.1's layout at 0.833 ns
--------------------------------

Before any fix, release 1.1's ECO layout was timed at 0.833 ns with the grade's constraints, at SS on its SPEF (``make GRADE=1200 path-classes CLASS_RESULTS=build/eco CLASS_MARGIN=0``, ``checks/path_classes.tcl``, in this session on the ECO DEF ``0efaf8c8...``). Classes are by the path's start and end; "hash B rank cone" are the ends ``out_rank`` of ``sketch_hash``, "guard compare" the end ``decision_broadcast``, "clock gate enable" the ``ENA`` pins of the integrated clock gates.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst (ps)
     - TNS (ps)
     - Worst path
   * - Hash B rank cone
     - 6
     - -53.0
     - -223.7
     - ``sketch_hash.partial_high[0]`` to ``out_rank[0]``, lane 2
   * - Guard compare
     - 1
     - -82.5
     - -82.5
     - ``guard[2]`` to ``decision_broadcast``
   * - Clock gate enable
     - 5
     - -47.8
     - -76.1
     - ``queue.fill_pointer[2]`` to the row input's head gate, lane 0
   * - Register to macro input
     - 25
     - -32.9
     - -472.8
     - ``lane_buffer.valid[1]`` to the queue macro's ``addr_in[3]``, lane 0
   * - Macro read to register
     - 0
     - 
     - 0
     - 
   * - Input port to register
     - 0
     - (+65.2)
     - 0
     - ``row0_tuser[0]`` into the row input
   * - Register to output port
     - 2
     - -10.0
     - -10.7
     - ``main_valid`` to ``engine0_tvalid``
   * - Register to register
     - 1,075
     - -54.3
     - -16,822.2
     - ``queue.fill_pointer[2]`` to ``row_input.tready``, lane 0
   * - All
     - 1,114
     - -82.5
     - -17,687.9
     - 

Worst slacks in brackets are from the same report with a margin of 1,000 ps. The guard compare and the input ports differ from their slack at 0.943 ns less 110 ps (-58.4 and +4.6 ps); the figures here are timed at 0.833 ns, not estimated. The same wide report gives the macro read class a worst of +559.9 ps, which disagrees with the +159.7 ps recorded at 0.943 ns on release 1.0.1 (runs record Worst paths of the final layout); the difference was not traced, and the class does not fail either way.

Trial: synthesis and placement at 0.833 ns
------------------------------------------

The trial synthesized release 1.1's patched copy at 0.833 ns with the project's synthesis script and settings (LVT first, registers kept), and ran the flow on the current floorplan with scan flip-flops, clock gates, 5% OCV and the grade's uncertainty, with no settings of the grade's own. Synthesis missed its own estimate of the period by 12 ps. The flow then repaired at the grade's clock, at placement and after the clock tree, with SLVT among the cells that repair may choose, and met timing at every stage: worst setup +35.8 ps at placement, +55.1 at global route and +58.7 ps on the flow's extraction of the routed layout, hold +7.85 ps at FF, no routing violation. Its whole sign-off run (pass 1) passed every check but ir and record (no recorded figures yet): VSS 2.44% (17.1 mV) beside lane 3's sketch macro at (14.17, 22.75) um, VDD 2.05%.

The fix of each failing class of the table above is therefore the grade's own synthesis and repair at 0.833 ns; the causes differ as follows, with the SLVT cells that the repair placed in each class and the worst slack on the final layout (section Vt plan; flow extraction at SS):

- Hash B rank cone: about 22 levels of LVT logic sized for 0.943 ns. Synthesis at 0.833 ns restructures it, and repair gave 65 cells SLVT: +54.1 ps at placement, +96.5 ps routed.
- Guard compare: the 33-bit sum and four compares of release 1.1 in one cycle. 86 SLVT cells: +59.7 ps at placement, +47.5 ps routed.
- Clock gate enable: the row input's head gate, whose enable depends on ``row<N>_tvalid``, had 400 ps spent outside. 83 SLVT cells among the gates' enables: the worst, from ``row1_tvalid`` to lane 1's head gate, keeps +83.5 ps routed.
- Register to macro input: queue address logic of LVT cells ahead of the macro's 50 ps setup. 130 SLVT cells: +96.5 ps routed.
- Register to register: 1,075 endpoints, mostly the queues' fill pointers to the row inputs and the lanes' hash stages. 2,189 SLVT cells: +35.9 ps at placement, +37.3 ps routed, the block's worst path (``sketch_hash`` partial words of lane 2).
- Port classes, which had +65.2 and -10.0 ps: 24 SLVT cells on input paths and 45 on output paths: +88.2 ps (``row1_tvalid`` to ``tready``) and +82.0 ps (to ``scan_out[1]``, timed in func) routed.

Path classes of the final layout at each stage (``make GRADE=1200 path-classes CLASS_STAGE=S CLASS_MARGIN=80``; placement and clock tree on the placement estimate, global route on its estimate, routed on the flow's SPEF; SS, func). Each cell gives the endpoints below 80 ps and the worst slack in ps; no endpoint fails at any stage, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Hash B rank cone
     - 8, +54.1
     - 10, +19.6
     - 0
     - 0 (worst +96.5)
   * - Guard compare
     - 1, +59.7
     - 1, +50.8
     - 1, +44.7
     - 1, +47.5
   * - Clock gate enable
     - 0 (worst +179.2)
     - 10, +44.9
     - 1, +67.8
     - 0 (worst +83.5)
   * - Register to macro input
     - 0 (worst +111.2)
     - 22, +46.5
     - 1, +73.4
     - 0 (worst +96.5)
   * - Macro read to register
     - 4, +68.7
     - 1, +56.0
     - 0
     - 0 (worst +133.2)
   * - Input port to register
     - 0 (worst +91.9)
     - 9, +44.9
     - 0
     - 0 (worst +88.2)
   * - Register to output port
     - 2, +52.1
     - 16, +35.9
     - 1, +64.1
     - 0 (worst +82.0)
   * - Register to register
     - 74, +35.9
     - 183, +33.5
     - 186, +36.1
     - 61, +37.3
   * - All
     - 89, +35.9
     - 252, +19.6
     - 190, +36.1
     - 62, +37.3

The "(worst ...)" figures are from the same report run with a margin of 1,000 ps at placement and routed. The clock tree column's +19.6 ps (a rank cone end) is read from the database that the tree step saved, where the flow's own report of the same database (``reports/cts_slack.txt``) read +34.65 ps; the difference between the two reports at that stage was not traced. At placement, global route and routed they agree with the flow's reports (+35.89, +36.08 and +37.26 ps).

Static drop and the grid
------------------------

The grade draws about 1.13 times release 1.1's power at the same activity, since the macros' Liberty power scales with the clock as well: pass 1 counted 88.20 mW of Liberty power (33.90 of cells, 54.31 of macros) against 77.90 on the ECO layout, and with the specification's grade figures of 29.96 mW for the macros 118.16 mW as sign-off counts it. The drop maps of both nets were highest over the whole west strip, x below 40 um, which lies farthest from the bumps of each net beyond the row pins. The bumps and M9 are fixed by the bump map, so the candidates were straps on M5 to M8. Each was judged by the router's own static drop analysis on the routed layout with sign-off's power per instance and sign-off's supply points, a scratch harness not kept in the project, which read about 2% of the figure below sign-off's (2.394% VSS and 2.121% VDD on pass 1's layout, where sign-off read 2.44% and 2.05%):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VSS, VDD (router's solver)
     - Flow setup (ps)
     - Decided
   * - E1
     - M5 and M7 straps doubled over the west 38 um
     - 2.135%, 1.841%
     - +29.9, 181 endpoints below 80 ps
     - rejected: the row inputs and the lanes' first stages route on M5, and lost 29 ps
   * - E2
     - M8 straps widened (0.49 um spacing, 1.06 um width)
     - 2.154%, 1.934%
     - not routed
     - rejected: VDD gained less than in E3
   * - E3
     - M7 straps doubled over the west 38 um
     - 2.164%, 1.865%
     - +64.55, 3 below 80 ps, no routing violation
     - adopted (``flow/grade_1200.tcl``: ``west_zone_width 38.0``, ``west_density {M5 1 M7 2}``)
   * - E5
     - M8 pitch and width changed (0.96, 0.5, 2.92 um)
     - 2.430% VSS
     - not routed
     - rejected: worse

Sign-off's ir check on the adopted grid read VSS 2.19% (15.3 mV) and VDD 1.77% on the first grade layout (record run of 5e9247a), and, with release 1.0.1's south pins (section Pins), VSS 2.18% (15.3 mV) beside lane 3's sketch macro at (14.17, 22.75) um and VDD 1.79% (12.6 mV) at a clock buffer at (20.98, 175.77) um, against 2.4% (release run of b4737c3, section Sign-off).

Pins
----

The row and engine pins are placed by rule (``spread_pins`` in ``flow/floorplan.tcl``), the same for any netlist. The 112 south pins (``clk``, ``rst_n``, ``reg_*``, ``scan_*``) were placed by the pin placer, which places them by the netlist; on the grade's netlist it moved 94 of them, ``clk`` from x = 139.788 to 147.084 um. ``make GRADE=1200 grade-views`` refused that layout's LEF (``checks/lef_pins.py``: 94 differences). The grade now places each south pin from a list of release 1.0.1's routed DEF (``flow/south_pins.py`` writes ``flow/south_pins_1_0_1.txt`` from the DEF of sha256 ``91c80d2c...``), and its floorplan stops if the list and the design's south ports differ in number; release 1.0.1's flow still uses the pin placer and gives its DEF byte for byte.

The pins moved the whole placement: the flow's worst setup went from +64.55 to +37.26 ps (``sketch_hash`` partial words of lane 2, register to register) and hold from +8.49 to +5.52 ps, still met, and the drop and the classes were measured again on the new layout, DEF sha256 ``feca806b7e7417a79b5d8fa94c88696fc16f88091703cd34e08589f91f51d9d5`` (commit 1f59ec1). Every figure below is of that layout unless a run says otherwise; the figures of the earlier grade layout (``038937cf...``) above are kept as they were measured.

Vt plan
-------

The synthesis script maps to LVT, and the flow's repair may choose SLVT where a path needs it. ``make GRADE=1200 cell-classes`` (``checks/cell_classes.tcl``) sorts the SLVT cells of the routed layout by the worst setup path through each at SS: 3,407 SLVT cells, 6.69% of 50,962 placed cells without fill, decap and taps, against 28% allowed (``make GRADE=1200 grade-checks``). Release 1.0.1 has 1,221 (2.38%), by the same script on its layout at its clock.

.. list-table::
   :header-rows: 1

   * - Path class (worst setup path through the cell)
     - SLVT cells, grade
     - Release 1.0.1
   * - Register to register
     - 2,189
     - 370
   * - Clock tree
     - 673
     - 693
   * - Clock gate enable
     - 83
     - 4
   * - Register to macro input
     - 130
     - 16
   * - Guard compare
     - 86
     - (no such path)
   * - Hash B rank cone
     - 65
     - 60
   * - Register to output port
     - 45
     - 4
   * - Input port to register
     - 24
     - 3
   * - Macro read to register
     - 44
     - 0
   * - No timed path
     - 68
     - 71
   * - All
     - 3,407
     - 1,221

Power of the SLVT cells at TT, over the grade's workload peak window (``checks/vt_power.py`` on the sign-off power run of ``make GRADE=1200 grade-power-runs``, instance by instance):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells (fill, decap and tap left out)
     - Dynamic (mW)
     - Leakage (mW)
     - Total (mW)
     - Share of cell power
     - Share of cell leakage
   * - SLVT
     - 3,407
     - 7.695
     - 0.069
     - 7.764
     - 23.0%
     - 52.7%
   * - LVT
     - 47,555
     - 25.875
     - 0.062
     - 25.937
     - 77.0%
     - 47.3%
   * - All standard cells
     - 50,962
     - 33.571
     - 0.131
     - 33.701
     -
     -

An SLVT cell leaks about 15 times an LVT cell here (20.3 against 1.3 nW on average), so the 3,407 SLVT cells cost about 0.065 mW of leakage at TT over what the same cells would leak in LVT, by the average of each flavour here. Leakage at SS was not measured. Their dynamic power is mostly the clock tree's and the busiest paths' switching, which an LVT cell of the same size would draw nearly alike; that part was not estimated by a swap. The standard cells' leakage, 0.131 mW, is a small part of the 1.68 mW that sign-off counts, most of which is the macros' Liberty leakage.

Hold buffers
------------

The grade's hold repair was done afresh at its clock, with the same margin and method as release 1.0.1. ``make GRADE=1200 cell-classes`` (``checks/cell_classes.tcl``) sorts each hold buffer by the hold path that it serves; release 1.0.1's column is the same script on its layout (``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 GHz grade
     - Release 1.0.1
   * - Input port to flip-flop D or macro
     - 2,521
     - 2,833
   * - Input port to flip-flop SI
     - 7
     - 8
   * - Flip-flop to macro
     - 353
     - 256
   * - Flip-flop to flip-flop D, two clock-gate branches
     - 380
     - 831
   * - Flip-flop to flip-flop D, a free branch
     - 7
     - 26
   * - Flip-flop to flip-flop SI (scan hop)
     - 110
     - 110
   * - All
     - 3,378
     - 4,064

Port paths take most, as before: a minimum input delay of 0 from the mean clock arrival meets 5% derate on the tree. Fewer buffers sit between clock-gate branches (380 against 831) and on port paths; more go into macros, whose clock lead from the tree step is 28.3 to 49.8 ps at FF on the grade against 16.4 to 47.6 ps on release 1.0.1. The first grade layout, with the pin placer's south pins, had 4,650 (3,105 on port paths, 811 into macros, whose lead there was only 9.5 to 42.5 ps at FF, and 603 between gated branches): the tree and the repair follow the placement, and the numbers were measured, not designed. The record's earlier ideas (chain hops ordered from a later to an earlier clock, a hold margin on SI pins, branches balanced from the root) were not tried, since the grade met timing and drop without them.

Sign-off
--------

The first grade layout (pin placer's south pins, DEF ``038937cf...``) passed the whole run with ``--record`` on commit 5e9247a (SIGNOFF PASS, 28 passed, setup +69.2 ps, hold +8.3 ps) and with ``--release`` on c4509a2 (SIGNOFF PASS, 29 passed, record 18 of 18), before its views refused its pins (section Pins). The figures below are the final layout's.

The whole run of the grade's configuration with ``--record`` on commit 1f59ec1 gave SIGNOFF PASS, 28 passed (53 minutes on 8 threads, beside the CI run of a clean clone), and wrote 16 figures to ``runs/signoff.csv`` under ``granadilla_1200``. The whole run with the release bars then judged commit b4737c3, which holds that record (``signoff run signoff/granadilla_1200.toml --release -j 8``, 53 minutes on 8 threads beside ``make signoff`` in a clean clone and the grade's own checks):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  bench        16 of 16 items passed, 943 s
   PASS  slack        36 of 36 items passed, 1344 s
   PASS  power        4 of 4 items passed, 1848 s
   PASS  rtl          7 of 7 items passed, 1979 s
   PASS  ir           2 of 2 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 3124 s
   PASS  mutants      2 of 2 items passed, 3183 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_scatter_rows_per_cycle=3.017 bench_broadcast_rows_per_cycle=1 bench_scatter_latency_cycles=6 synth_cells=43740 die_area_um2=54096 core_area_um2=53026 cell_area_um2=8517.1 wire_length_um=5.9192e+05 power_mw=117.98 period_ns=0.833 setup_slack_ns=0.043773 hold_slack_ns=0.005393 timed_endpoints=58060 exceptions=10 excepted_endpoints=1772 max_delays_ns=0.833
   SIGNOFF PASS granadilla_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack by mode and corner (sign-off ``slack``, ps), beside release 1.1's ECO layout at 0.943 ns (its release run of ac0cc94):

.. list-table::
   :header-rows: 1

   * - Check
     - Grade, 0.833 ns
     - Release 1.1, 0.943 ns
   * - Setup, func, SS / TT / FF
     - +43.8 / +167.5 / +200.3
     - +51.6 / +226.7 / +286.3
   * - Setup, shift, SS / TT / FF
     - +713.6 / +752.0 / +772.8
     - +775.4 / +830.8 / +860.8
   * - Hold, func and shift, SS / TT / FF
     - +20.0 / +10.5 / +5.4
     - +26.9 / +13.6 / +6.6

Other figures of the release run: 43,740 synthesized cells (43,424 for release 1.1), 50,962 placed cells without fill, decap and taps (51,701), 8,517 um2 of cells, 591,915 um of wire on M2 to M7 and 0 router violations, 117.98 mW as sign-off counts it (104.30), IR 2.18% on VSS and 1.79% on VDD (2.16% and 1.81%), lines 98.6% and branches 97.2%, mutants 29 of 30 and 18 of 20 (the three survivors listed in the README's open points), equivalence of the routed netlist with the synthesized one proved in full, and the RTL comparison proved but for 246 of 41,853 compare points, the key hash registers, which rest on 64 random runs of 20,000 cycles. The drc check judged its default draw of 114 windows, clean.

Worst hold, +5.4 ps at FF, is 1.2 ps below release 1.1's +6.6 ps; on the flow's extraction it lies between two ``status_bus`` flip-flops of the register file, on ``clk``.

The project's own checks (``make GRADE=1200 grade-checks``, on the final DEF): 0 of 17 chains failed the shift simulation, 0 of 13 control outputs unknown after reset on the RTL and the netlist, SLVT 6.69%, utilization 52.93% (52.48% without taps), chains 766 to 767 and chain 16 of 615, no target failed. Clock figures: ``clk`` insertion at the flip-flops 238.8 to 271.6 ps at SS (spread 32.8) and 157.7 to 179.3 ps at FF; flip-flop skew 75.3 and -52.9 ps at SS, 58.5 and -36.8 ps at FF; ``reg_clk`` 117.8 to 123.1 ps at SS and 74.3 to 78.9 ps at FF, skew 136.1 and -22.8 at SS, 131.3 and -18.2 at FF; worst clock gate enable 83.8 ps setup at SS (``row1_tvalid`` to lane 1's head gate) and 45.2 ps hold at FF; macro clock lead 50.1 to 78.4 ps at SS and 28.3 to 49.8 ps at FF (clock tree step estimate).

Power at the peak runs
~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1200 grade-power-runs`` runs the sign-off command's power check alone on the grade's layout over the same cycles of the three candidate runs as release 1.0.1 (workload 800 to 1,800, scatter 1,800 to 3,400, broadcast 2,200 to 3,700), at the grade's clock, each with its own configuration (``signoff/power/grade_1200_*.toml``) and output folder, and tabulates them with ``checks/power_table.py``. The three runs were made on the final DEF at two threads each, beside other runs. Power in mW at TT; "specification" is the standard cells plus 29.96 mW of macros at the grade's full-rate figures, "signed off" counts each macro twice, as the sign-off command does.

.. list-table::
   :header-rows: 1

   * - Window
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Macros, Liberty
     - Signed off
     - Specification
   * - ``workload``, cycles 800 to 1,800 (666.6 to 1,499.6 ns)
     - 6.22
     - 13.77
     - 13.70
     - 33.70
     - 54.32
     - 117.98
     - 63.66
   * - ``scatter``, cycles 1,800 to 3,400 (1,499.6 to 2,832.4 ns)
     - 5.99
     - 13.24
     - 15.32
     - 34.55
     - 53.22
     - 117.72
     - 64.51
   * - ``broadcast``, cycles 2,200 to 3,700 (1,832.8 to 3,082.3 ns)
     - 4.61
     - 7.77
     - 6.28
     - 18.67
     - 53.54
     - 102.17
     - 48.63

The order is release 1.0.1's: as sign-off counts it the workload window is highest (scatter 0.26 mW below, broadcast 15.81 below), so power and drop stay judged over the workload window (``signoff/granadilla_1200.toml``); in standard cells and in the specification's accounting the scatter window is highest, 64.51 mW, 0.85 mW above workload, which is the grade's budget figure in the integration notes. Against release 1.0.1's windows the grade draws 1.13 times in standard cells over the workload window (33.70 against 29.71 mW) and 1.13 times in the macros' Liberty power (54.32 against 48.19). The first grade layout gave the same order (workload 118.13, scatter 118.00 mW as signed off; scatter 64.78 mW in the specification's accounting).

Worst paths
-----------

``make GRADE=1200 worst-paths`` (``checks/worst_paths.tcl``, the routed layout on the flow's own SPEF, setup at SS and hold at FF) in each mode, the shift mode by ``WORST_SDC=constraints/granadilla_1200_shift.sdc``, on the final DEF. Slack in ps; the reports stand in ``build/grade_1200/checks/worst_paths_granadilla_1200_{func,shift}.txt``.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path (func)
     - func
     - shift
   * - Register to register, clk
     - ``sketch_hash[31]`` to ``partial_low[31]``, lane 2
     - +37.3
     - +9,204.3
   * - Register to register, reg_clk
     - ``reg_reset`` to ``reg_rdata[20]``
     - +3,179.0
     - +9,179.0
   * - Macro output to register
     - lane 2 queue macro to ``lane_buffer.entry[3][128]``
     - +115.0
     - +9,282.0
   * - Register to macro input
     - ``queue.read_pointer[4]`` to lane 3's queue macro
     - +96.5
     - +9,263.5
   * - Input port to register, clk
     - ``row1_tvalid`` to ``row_input.tready``
     - +88.2
     - +7,655.2
   * - Input port to register, reg_clk
     - ``reg_req`` to ``reg_rdata[12]``
     - +1,741.5
     - +7,341.5
   * - Register to output port, clk
     - ``row_input.count[0]`` to ``scan_out[1]``
     - +82.0
     - +7,719.0
   * - Register to output port, reg_clk
     - ``reg_rdata[31]`` to its port
     - +2,079.6
     - +7,679.6
   * - Crossing, clk to reg_clk (833 ps bound)
     - ``status_bus[247]`` to ``estimate_copy[119]``
     - +716.5
     - +716.5
   * - Crossing, reg_clk to clk (833 ps bound)
     - ``snapshot[63]`` to ``thresholds[63]``
     - +712.9
     - +712.9
   * - Hold at FF, clk
     - ``status_bus[52]`` to ``status_bus[289]``
     - +5.5
     - +5.5
   * - Hold at FF, reg_clk
     - ``reg_rdata[24]`` to ``reg_rdata[26]``
     - +9.9
     - +9.9

In shift mode the worst setup is the crossing bound, which the shift constraints keep at one core period, so sign-off's +713.6 ps in shift is that path. Sign-off reads the worst func setup at +43.8 ps, 6.5 ps above the flow's extraction, and hold at +5.4 ps. Worst hold is the same path in both modes. The guard compare, the first layout's worst path, keeps +47.5 ps here.

DRC coverage
------------

Reached after the release commit, on the same layout: 548 of the die's 570 windows (96.1%) judged by sign-off drc draws against the 95% asked for, over the whole run's draw and 44 further draws, each in its own ``--out``, every one clean (0 violations). ``make GRADE=1200 grade-drc-coverage`` on commit 531e81e:

.. code-block:: text

   21 window files hold no wiring, only one cell from beside the keep-out: not placed, not counted
   windows checked (30 x 19, north at the top):
     ############.#############....
     #####################.####....
     ##########################....
     ##########################....
     ##############################
     ##############################
     #####################.#.######
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     ##############################
     ######.#######################
     ##############################
     ##############################
     #.############################
   markers in rules that stock blocks break too, over all windows checked: 960388 in 14 rules
   PASS drc coverage 96.1% (548 of 570 windows, goal 95%), 0 runs not passed

The whole run's draw is that of the whole sign-off run in the clean clone of d4f3a13 (section From a clean clone), on the same DEF: 114 windows, 0 violations and 195,894 markers in the 14 rule classes that stock blocks break and sign-off does not judge, the same counts as the release run's draw of b4737c3. Its folder was copied into the working tree's ``build/signoff/granadilla_1200``, where the coverage target reads it. The draws of the first grade layout (``038937cf...``, five of them) count for nothing here, since the whole layout changed with the pins.

The further draws ran on the final layout from the working tree (``signoff run signoff/granadilla_1200.toml --only drc --seed N -j 4 --out build/signoff/grade_1200_drc_seedN``, the command of ``make GRADE=1200 grade-drc-seed-N``), two to five side by side beside the clean clone's runs, 16 to 29 minutes each (22 on average). The seeds were chosen one at a time while the draws ran, by a scratch script that is not kept in the project: each next seed was the one whose windows would add most to those of the judged draws and of the draws still running. A seed's windows were taken from release 1.0.1's judged draw of that seed (``runs/drc_windows.txt``), since a seed draws nearly the same windows on both layouts, or, for seeds 327 to 507, from the grade's own screened lists (``make GRADE=1200 grade-drc-screen``, ``checks/drc_screen.sh``: runs stopped once their window files are cut, which judge nothing; 181 seeds screened). Only judged draws count. The seeds in the order started are ``GRADE_DRC_SEEDS`` in ``flow/grade.mk``; ``make GRADE=1200 grade-drc-draws`` reruns them, ``make GRADE=1200 grade-drc-pick`` gives the greedy choice from the screened lists alone, and ``runs/grade_1200_drc_windows.txt`` (``make GRADE=1200 grade-drc-windows``) holds the windows of every judged draw.

The 22 windows that no judged draw reached are the 16 of the empty keep-out in the north-east corner, whose window files hold no wiring and cannot be placed (21 such files over all draws, not counted), and six others: (6,3) and (23,12), wholly over a macro; (21,12) and (12,18), 93% and 79% over one; (1,0), 31% over one at the south-west corner; and (21,17), with no macro, west of the keep-out (column, row of the 30 by 19 grid of 9.8 x 9.68 um windows, from the south-west). By kind: 295 of the 296 windows that hold no macro were judged, 167 of the 170 that lie partly over one, 86 of the 88 that lie wholly over one, and none of the 16 of the keep-out.

Over all judged windows, 960,388 markers fell in the 14 rule classes that stock blocks break and sign-off does not judge (each marker counted once); the same 14 classes as in release 1.0.1's draws (runs record DRC coverage). The ``GATE.ACTIVE.S.4`` marker that two draws of the first grade layout showed did not appear on the final layout.

Views
-----

``make GRADE=1200 grade-views`` writes the grade's views into ``build/grade_1200/views`` by the same rules as release 1.1's: GDS, netlist, SPEF, LEF, Liberty of both modes at SS, TT and FF (one corner a session), standalone SDC of both modes at each corner, the bump map, and the activity of the workload and scatter peaks at 0.833 ns. On the first grade layout it refused the LEF (``checks/lef_pins.py``: 94 pin differences, section Pins). On the final layout, in the clean clone of d4f3a13 after its ``make signoff`` and ``make views``, it passed to the end (exit 0) in 42 min 31 s beside four to five DRC draws: ``PASS lef pins: size 294 BY 184 and all 1170 pins equal`` to release 1.0.1's; Liberty of both modes at each corner read back; standalone constraints of both modes at each corner read back clean and within the compare's bounds of the project's constraints; the bump map equal, with both broken bump maps refused; the handed-off ``clk`` period 833 ps and the crossing bounds 833 ps, with the cut period refused; and both activity files read back with every pin annotated (workload window cycles 800 to 1,800 at 0.833 ns).

The 1.06 GHz part's activity after the activity script began passing ``+period_ns``: in the same clone, ``make views`` passed (exit 0, 16 min 47 s). Its workload and scatter activity files were then made again by the activity script of the commit before that change (546caa0's parent), on the same netlist and window: both SAIF files are byte for byte those of ``make views`` (sha256 ``6388bee0...`` workload, ``a2e2791d...`` scatter), and their summaries equal but for the run time. The bench's default period is the 0.943 ns that the description gives.

From a clean clone
------------------

A clean clone of d4f3a13 (the release state of b4737c3 with documents and run records after it) was made outside the project's folder, with ``build/`` empty, and ``make signoff`` ran there at its pinned thread counts, beside the grade's further DRC draws (four to five at four threads), a CI run and the seed screening on the same 15 cores. It passed (exit 0) in 135 min 19 s:

- Release 1.0.1: routed DEF ``91c80d2c...`` byte for byte; ``signoff run signoff/granadilla.toml``: SIGNOFF PASS, 28 passed, record 18 of 18; ``make checks`` passed (0 of 17 chains failed, 0 of 13 control outputs unknown on RTL and netlist, SLVT 2.38%, utilization 52.84%, 0 failed).
- Release 1.1 ECO: routed DEF ``0efaf8c8...`` byte for byte; ``signoff run signoff/granadilla_eco.toml``: SIGNOFF PASS, 29 passed; ``make eco-checks`` passed.
- The grade: routed DEF ``feca806b...`` byte for byte; ``signoff run signoff/granadilla_1200.toml``: SIGNOFF PASS, 28 passed, record 18 of 18 (every figure as recorded: setup +43.8 ps, hold +5.4 ps, 117.98 mW, IR 2.18%, 50,962 placed cells); the grade's checks passed (0 of 17 chains failed, 0 of 13 control outputs unknown on RTL and netlist, SLVT 6.69%, utilization 52.93%, 0 failed).

The clone lay outside the project's folder, so the lock check had no locked copy to compare and printed N/A in all three runs. A second clone of d4f3a13 beside the locked copy passed ``signoff run ... --only lock`` for all three configurations and ``signoff lock`` (LOCK PASS, 0 of 8 locked files missing or changed); the release run of b4737c3 judged the lock as well.

CI
--

CI (``make ci``) runs four chains side by side since commit 30bb25e, each line of their output marked with its chain: release 1.0.1's flow through the stitch with the floorplan check, equivalence and the early run; the sign-off command's lock, design, bench, coverage and mutant checks of release 1.0.1; those of the ECO; and the grade's chain. ``.ci/run`` with no ``HOME`` in a clean clone of bfa9bd9 passed (exit 0) in 5 min 12 s on an otherwise idle machine, and in a clean clone of 30bb25e in 11 min 9 s beside four to five DRC draws and the clean clone's views on the same cores (earlier, in sequence, 40 min 33 s beside a sign-off run, and 31 min 52 s at the landing of d4f3a13). With a configuration that does not exist, ``make ci`` named the three chains that read it and failed (exit 2).

The stage checksums and the source copies' checksums are written to a file of each make process since the same commit. Four makes of the grade's flow started side by side in one checkout, five times, failed 10 of 20 times with the earlier rule (one removed the checksum file that another was comparing) and 0 of 20 with the new one. Release 1.0.1's and the ECO's routed DEFs were rebuilt with it byte for byte in the working tree, and the grade's flow found nothing to rebuild.

Not run
-------

- Flat timing of a chip with either grade inside, and ``make model``.
- The hold ideas of the runs record Clock tree of the final layout, a swap estimate of the SLVT cells' dynamic power, leakage at SS, glitch power.
- The difference between the class report and the flow's report at the clock tree stage, and the macro read class's +559.9 ps on release 1.1's layout at 0.833 ns, were not traced.
- The trial's and pass 1's sign-off slack figures, and the grid experiments' layouts, were not kept; their figures above are those noted when they ran.
- The views of the clean clone were not compared file by file with a working tree's.
