Release 1.1: the guard margin as a functional ECO
=================================================

Release 1.1 adds ``CONTROL.GUARD`` (interface, Decision and Register map) to the routed layout of release 1.0.1 by a scripted functional ECO. The release's RTL, testbench, flow and sign-off configuration keep their content and still build and sign off release 1.0.1. The change is the patch ``eco/broadcast_guard.patch``, which ``make eco-source`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` in ``build/eco/src``. ``make eco`` synthesizes the copy with the project's synthesis script and settings, and patches the base layout with the result.

Base layout
-----------

``make eco`` refuses a base whose routed DEF differs from release 1.0.1's, sha256 ``91c80d2cc4f336ffbe2586505cc4c7c14d4ffa7f9196a748122d28aa76e15236``. The working tree's flow, built from release 1.0.1's flow scripts and RTL, gave that hash, as did earlier clean clones of v1.0.1 (runs record Release 1.0.1). A clean clone of da4116a gave it too (section From a clean clone below).

The ECO stage
-------------

``flow/eco_cones.py`` compares the base layout's netlist with the copy's synthesized netlist. Synthesis of the changed RTL restructures logic far from the change, so end points are compared by function and not by structure. Both netlists are simulated on the same random words at their registers, macros and ports. An end point takes the new netlist's cone when a new register lies in that cone, or when its word differs. A net of that cone whose word and sources some base net already has is taken from the base. Random words seldom reach a compare of wide operands. On the first try, the broadcast compare matched the old one in every word, and the new compare's nets were taken from the old compare. The reuse is therefore refused to any net that a new register reaches. The equivalence checks of sign-off then prove the result.

The patch has 4 changed end points: ``decision_broadcast`` and ``reg_rdata[3:1]``. It has 9 new flip-flops (``control_guard[2:0]``, ``snapshot[131:129]``, ``guard[2:0]``) and 513 new cells. ``flow/eco.tcl`` (``ECO_STEP=patch``) then runs in one router session, since the router's incremental mode follows the edits, and saves a database after each step:

1. It adds the cells, swaps the new flip-flops to their scan twins, moves the end points to their new drivers, and removes the 150 base cells that then drive nothing (60 AO32, 34 OA222, 33 OA332 and 23 others, the old read multiplexer and broadcast compare).
2. It places each new cell at the mean of its neighbours, locks every base cell, and legalizes. Each new flip-flop hangs on the clock leaf of its gate's branch nearest to it, and takes that flop's scan enable. It follows the nearest flip-flop of its clock in the chains, never at a chain's end or behind a synchronizer's first stage.
3. It repairs on placement estimates with every base cell and untouched base net marked dont-touch. A check fails the step if any base cell has changed master or place. It then puts back every base filler and decap whose sites are still free (107,603 of 108,087) and fills the gaps.
4. It destroys the wires of every net whose pins changed (257) and routes incrementally.

``ECO_STEP=route`` runs the detailed router, which finished clean after 5 iterations in 2 seconds. The flow's own ``finish.tcl`` then extracts and writes the final views, and KLayout writes the GDS.

.. list-table:: Frozen comparison (sign-off ``frozen``, ECO configuration ``signoff/granadilla_eco.toml``)
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 527 (522 synthesized, 5 from repair)
   * - cells_removed
     - 150, each named in ``frozen.except`` (``signoff/granadilla_eco.frozen.toml``, written by ``make eco-frozen``)
   * - cells_resized
     - 0
   * - cells_moved
     - 0 (goal: at most 0)
   * - nets_rerouted
     - 984

The goal on ``cells_added`` is at most 700, the change's 522 synthesized cells and a third more for repair. ``keep`` holds ports, placement, pins, pin order and outline, and all five passed.

Sign-off
--------

The whole run of the ECO configuration with ``--record`` on commit b3a60f0 gave SIGNOFF PASS, 29 passed, with ``frozen`` judged, ``equiv`` against the resynthesized patched RTL and ``rtl`` against the patched RTL (19 minutes on 8 threads). As for release 1.0.1, the rtl check proves all but 252 of 41,853 compare points, the key hash registers, which rest on random runs. Its figures are in ``runs/signoff.csv`` under ``granadilla_eco``. The release run follows below.

The whole run with the release bars then judged commit ac0cc94, which holds that record (``signoff run signoff/granadilla_eco.toml --release -j 8``, 20 minutes on 8 threads):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  frozen       6 of 6 items passed, 154 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  rtl          7 of 7 items passed, 693 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  record       18 of 18 items passed, 0 s
           note: placement: frozen.except allows 150 changes
   figures: bench_scatter_rows_per_cycle=3.017 bench_broadcast_rows_per_cycle=1 bench_scatter_latency_cycles=6 synth_cells=43424 die_area_um2=54096 core_area_um2=53026 cell_area_um2=8510 wire_length_um=5.866e+05 power_mw=104.3 period_ns=0.943 setup_slack_ns=0.051598 hold_slack_ns=0.006645 timed_endpoints=58060 exceptions=10 excepted_endpoints=1772 max_delays_ns=0.943
   SIGNOFF PASS granadilla_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 18 recorded figures within 2% of those of the run of b3a60f0. The commits after ac0cc94 change documents, run records, the README's picture rule and the dependency of the base check in ``flow/eco.mk``, which the sign-off command does not read.

The worst setup and hold paths now run through the new logic. Setup at SS in func is the new compare, from ``guard[2]`` to ``decision_broadcast``. Hold at FF in both modes is a new scan hop, from ``snapshot[2]`` to ``control_guard[0]/SI``. ``make eco-paths`` queries the paths through the 527 added cells on the flow's own extraction (``checks/eco_paths.tcl``):

.. list-table:: Worst paths through the added cells, flow extraction
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +27.5 ps, ``guard[2]`` to ``decision_broadcast/D``
     - +6.5 ps, ``snapshot[2]`` to ``control_guard[0]/SI``
   * - shift
     - +831.5 ps, ``snapshot[131]`` to ``guard[2]/D``
     - +6.5 ps, ``snapshot[2]`` to ``control_guard[0]/SI``

.. list-table:: Release 1.1 (ECO layout) beside release 1.0.1, sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (2652c86)
     - Release 1.1 (b3a60f0, --record)
   * - Setup, func, SS / TT / FF
     - +63.3 / +226.5 / +286.8 ps
     - +51.6 / +226.7 / +286.3 ps
   * - Setup, shift, SS / TT / FF
     - +782.7 / +835.6 / +864.2 ps
     - +775.4 / +830.8 / +860.8 ps
   * - Hold, func and shift, SS / TT / FF
     - +27.8 / +15.9 / +8.1 ps
     - +26.9 / +13.6 / +6.6 ps
   * - Placed cells
     - 51,324
     - 51,701
   * - Registers
     - 12,870
     - 12,879
   * - Power at TT over the workload peak (as sign-off counts it)
     - 104.30 mW (clock 5.26, sequential 12.21, combinational 12.25, macros 74.59)
     - 104.30 mW (clock 5.26, sequential 12.21, combinational 12.25, macros 74.59)
   * - Static IR drop
     - 2.16% (15.14 mV)
     - 2.16% (15.14 mV)
   * - SLVT share (``make check-targets``)
     - 2.38%
     - 2.58% (1,336 of 51,701)
   * - Utilization (``make check-targets``)
     - 52.84%
     - 52.92%
   * - Scan chains (``make check-targets``, ``make scan-sim``)
     - 766 to 767, chain 16 of 609
     - 766 to 768, chain 16 of 615, all 17 shift as listed
   * - ``clk`` flip-flop insertion, SS / FF
     - 231.9 to 274.7 / 144.4 to 175.6 ps
     - 232.1 to 274.9 / 144.5 to 175.7 ps
   * - ``reg_clk`` flip-flop insertion, SS / FF
     - 113.8 to 117.9 / 69.6 to 75.3 ps
     - 114.3 to 118.5 / 69.9 to 75.3 ps
   * - Flip-flop skew, clk, setup and hold, SS / FF
     - 89.3 and -68.1 / 68.0 and -46.3 ps
     - 89.3 and -68.1 / 68.0 and -46.3 ps
   * - Flip-flop skew, reg_clk, setup and hold, SS / FF
     - 136.6 and -22.5 / 130.5 and -18.5 ps
     - 136.8 and -22.7 / 130.5 and -18.2 ps
   * - Clock gate enable checks, clk (setup SS, hold FF)
     - 62.2 and 50.8 ps
     - 62.2 and 50.8 ps
   * - Clock gate enable checks, reg_clk (setup SS, hold FF)
     - 1,912.5 and 76.9 ps
     - 1,903.3 and 79.1 ps
   * - Coverage, lines and branches
     - 98.5% and 97.1%
     - 98.6% and 97.2%
   * - Mutants, all and control
     - 96.7% and 90%
     - 96.7% and 90%

The power figures of the ECO are from the same window of the workload run, which the new cases leave unchanged. The new logic adds 0.01 mW there, since ``GUARD`` stays 0 in that run.

Power at the peak runs
~~~~~~~~~~~~~~~~~~~~~~

``make eco-power-runs`` ran the sign-off command's power check alone on the ECO layout (DEF 0efaf8c8...) over the three peak windows of release 1.0.1 (runs record Power at the peak), each with its own output folder and configuration (``signoff/power/eco_*.toml``), and ``checks/power_table.py`` tabulated them, on the working tree of commit da4116a with those configurations added. Power in mW at TT; release 1.0.1's figures (``make power-runs``, commit 948af9c) in brackets. "Specification" is the standard cells plus 26.40 mW of macros at full rate; "signed off" counts each macro twice, as the sign-off command does.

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
   * - ``workload``, cycles 800 to 1,800
     - 5.26 (5.26)
     - 12.21 (12.21)
     - 12.25 (12.25)
     - 29.72 (29.71)
     - 48.19 (48.19)
     - 104.30 (104.30)
     - 56.12 (56.11)
   * - ``scatter``, cycles 1,800 to 3,400
     - 5.14 (5.14)
     - 11.60 (11.60)
     - 13.50 (13.50)
     - 30.24 (30.24)
     - 47.19 (47.19)
     - 103.83 (103.82)
     - 56.64 (56.64)
   * - ``broadcast``, cycles 2,200 to 3,700
     - 3.75 (3.75)
     - 6.84 (6.84)
     - 5.67 (5.67)
     - 16.26 (16.26)
     - 47.48 (47.48)
     - 90.15 (90.14)
     - 42.66 (42.66)

The order of the peaks is release 1.0.1's: as sign-off counts it, the workload window is highest (scatter 0.48 mW below, broadcast 14.16 below); in standard cells and in the specification's accounting the scatter window is highest, 56.64 mW, 0.52 mW above workload. The block's budget figure in the integration notes, 56.6 mW, therefore stands for release 1.1. The three runs took 5 min 44 s together at two threads each.

Testbench
---------

The new cases were added to existing runs, since the bench already has the twelve runs that sign-off allows. The eight other runs keep their cycle counts. All twelve runs take 6.3 s together in sign-off (4.4 s before).

.. list-table::
   :header-rows: 1

   * - Run
     - Cases added
     - Cycles before, after
   * - registers
     - CONTROL reads bits 3:0. Bus activity with ``reg_req`` low changes nothing. For g = 0 to 7, a threshold of E + margin + 1 broadcasts and one of E + margin scatters, on all four thresholds and on one port alone (32 builds, E from 12 to 793, at least 2^(g+2)). A GUARD write taken just before the last lane ends its build is used, and one taken after the decision is used by the next build. A register reset in mid-build gives g = 0 at the next decision.
     - 10,230, 74,523
   * - reset
     - A GUARD write taken at the first ``reg_clk`` edge after a register reset, and after a core reset.
     - 19,456, 23,914
   * - dense
     - A saturated E (2^32 - 1) with g = 1 to 7 and every threshold 0xFFFFFFFF: each build scatters, since the sum carries out of 32 bits.
     - 35,218, 49,640
   * - recovery
     - The mixed setting: CONTROL goes from 0x0000000E to 0x00000003 over 28 builds, the write taken at each ``reg_clk`` edge from 90 ns before to 18 ns after the first row, with E about 800 and thresholds E + (E >> 3). Only a mix of BROADCAST_EN 1 with g = 7 would broadcast, and every decision scattered.
     - 233,475, 290,098

Five faults were planted by hand in a scratch copy of the changed RTL and each failed a run: the sum cut to 32 bits (dense), GUARD not reset by a register reset (registers), BROADCAST_EN crossing ahead of GUARD (recovery), a GUARD-only write not sent to the core (registers, reset), and the margin shifted by g + 1 (registers). The reference model's tests cover the new rule (147 pass in the copy). Mutants in the ECO configuration's default draw: 29 of 30 and 18 of 20, all nine in the changed modules caught. A further draw (seed 3) first left ``request_taken`` inverted in ``write_taken`` alive, which the bus case with ``reg_req`` low now catches. Seed 2 leaves ``u_config_sync.q[1]`` stuck at 1 in the register file alive. It shortens the settings request to a one-cycle pulse, which the core still takes at the specified clocks, and no test at the ports was found for it.

DRC of the change
-----------------

``checks/gds_windows.py`` compares the ECO's GDS with release 1.0.1's, layer by layer (XOR of the merged shapes), on the sign-off command's 30 x 19 window grid (``make eco-drc-windows``). 33 of 570 windows differ, all in columns 9 to 16 and rows 0 to 7 around the register file and estimator. The screened draws of seeds 42 and 43 were drawn again on the ECO layout and gave the same windows as on release 1.0.1's. Seeds were therefore chosen from the draws screened for release 1.0.1: the whole run's default draw holds 19 of the 33 windows, and seeds 114, 61 and 29 hold the other 14. Each seed ran the sign-off drc check on the ECO layout with its own ``--out`` (``make eco-drc-seed-N``) and passed with 0 judged markers.

``make eco-drc-changed`` lists each changed window with the passing draws that hold it (``checks/drc_draws.py changed``):

.. code-block:: text

   build/signoff/granadilla_eco: drc pass, {'drc_violations': 0, 'drc_stock_markers': 186648}
   build/signoff/eco_drc_seed114: drc pass, {'drc_violations': 0, 'drc_stock_markers': 192522}
   build/signoff/eco_drc_seed61: drc pass, {'drc_violations': 0, 'drc_stock_markers': 183500}
   build/signoff/eco_drc_seed29: drc pass, {'drc_violations': 0, 'drc_stock_markers': 195865}
   PASS changed windows: 33 of 33 judged by a passing drc draw

Stock markers in the whole run's draw rose from 186,354 on release 1.0.1 to 186,648 on the ECO layout, in the 14 rule classes that stock blocks break and sign-off does not judge. The list of changed windows is kept in ``runs/eco_drc_windows.txt``. The check was seen to fail once, while the three seeds had not yet been run and only the whole run's draw was given.

From a clean clone
------------------

A clean clone of main at commit da4116a (the release 1.1 state: its commits after the tagged 6c2616f change documents and run records only) was made outside the project's folder, with ``build/`` empty, and ``make signoff`` ran there at its pinned thread counts (flow 8, sign-off ``-j 8``), beside ``make eco-power-runs`` in the working tree for its first six minutes. It ended with exit status 0 in 56 min 6 s and gave:

- release 1.0.1: routed DEF sha256 ``91c80d2cc4f336ffbe2586505cc4c7c14d4ffa7f9196a748122d28aa76e15236``; ``signoff run signoff/granadilla.toml``: SIGNOFF PASS, 28 passed, record 18 of 18; not applicable lock (the clone lies outside the folder that holds the locked limits), frozen, antenna, rebuilt, levels, faults. Setup func SS/TT/FF +63.3/+226.5/+286.8 ps, shift +782.7/+835.6/+864.2 ps, hold SS/TT/FF +27.8/+15.9/+8.1 ps in both modes, 51,324 placed cells, 104.30 mW, IR 2.16%. ``make checks``: 0 of 17 chains failed, 0 of 13 control outputs unknown after reset on RTL and netlist, SLVT 2.38%, utilization 52.84%, 0 failed.
- release 1.1: ECO DEF sha256 ``0efaf8c82b12a0ba702b9939c9e8aeee8b9e1f67a80d0b6537fab9e0ee418414``, the working tree's; ``signoff run signoff/granadilla_eco.toml``: SIGNOFF PASS, 29 passed with frozen, equiv and rtl judged, record 18 of 18; not applicable lock, antenna, rebuilt, levels, faults. cells_added 527, cells_removed 150, cells_resized 0, cells_moved 0, nets_rerouted 984; setup func SS/TT/FF +51.6/+226.7/+286.3 ps, shift +775.4/+830.8/+860.8 ps, hold +26.9/+13.6/+6.6 ps in both modes, 51,701 placed cells, 104.30 mW, IR 2.16%. ``make eco-checks``: 0 of 17 chains failed, 0 of 13 control outputs unknown, SLVT 2.58%, utilization 52.92%, 0 failed.

Every figure equals the release run's (ac0cc94, section Sign-off) and the README's. The run was not made with ``--release``; the release bars were judged by the working tree's run of ac0cc94 on the same DEF.

A second clean clone of da4116a ran ``make views`` alone, with ``build/`` empty, beside the sign-off clone: exit status 0 in 10 min 47 s (6 min 48 s on the tag's clone, without a run beside it), 56 PASS lines, the abstract's size and 1,170 pins equal to release 1.0.1's, the bump map equal, the moved-pin case and both broken bump maps refused. Its LEF, bump map, functional Liberty at SS, TT and FF, shift Liberty at SS, functional SDC, netlist and SPEF are byte for byte the working tree's. Earlier, a clone of the tag showed that ``make eco-signoff`` and ``make views`` must not run side by side in one checkout, since both remake the flow's stage checksums; an earlier clone of ac0cc94 showed that ``make eco`` wanted a rule for the base DEF, which the next commit gave, and that ``make build/eco/base.ok`` refuses a base DEF with one line added.

Not run
-------

- Flat timing of a chip with the block inside, and ``make model``.
- Further mutant draws in CI. The seeds 2 and 3 were drawn by hand during the bench work.
