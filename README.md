# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine; any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7: 12 SRAM macros, about 51,000 placed cells, a 0.943 ns core clock and a 4 ns register clock. Release 1.2 adds a 1.2 GHz grade of the same function, outline and pins, laid out afresh for a 0.833 ns core clock.

![Routed layout, 294 x 184 um](doc/layout.png)

The routed block (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. The picture is made by `make doc/layout.png` from the ECO layout of release 1.1.

## Status

Release 1.2 adds the 1.2 GHz grade: release 1.1's RTL and function, synthesized, placed and routed afresh for a core clock of 0.833 ns in the same outline, pins and bump map (`make GRADE=1200 grade`, runs record Release 1.2). It signs off: the whole sign-off run of the grade's configuration with the release bars (`signoff run signoff/granadilla_1200.toml --release`) on commit b4737c3 gave **SIGNOFF PASS**, 29 passed: both modes at SS, TT and FF (setup +43.8 ps at SS, hold +5.4 ps at FF), equivalence with the synthesized netlist and with the RTL, DRC of its draw, LVS, power and IR over the grade's workload peak (2.18% against 2.4%), and 18 of 18 recorded figures. Its own checks pass (`make GRADE=1200 grade-checks`). Its views keep every pin: the grade's LEF has the size and all 1,170 pins of release 1.0.1's, and its bump map is release 1.0.1's byte for byte (`make GRADE=1200 grade-views`, passed in a clean clone). DRC has judged 548 of the die's 570 windows (96.1%, 95% asked for) of the grade's layout, clean, over the whole run's draw and 44 further draws, recorded after the tag on the same layout (commit 531e81e). The 1.06 GHz part is unchanged: release 1.0.1's routed DEF and the ECO's rebuild byte for byte. In a clean clone of d4f3a13 (the release state with documents after it) with `build/` empty, `make signoff` rebuilt all three routed DEFs byte for byte and signed off each (SIGNOFF PASS: release 1.0.1 28 passed, the ECO 29, the grade 28, each record 18 of 18), every set of own checks passed, and `make views` and `make GRADE=1200 grade-views` passed there (runs record Release 1.2, From a clean clone).

Release 1.1 adds the broadcast decision's guard margin (`CONTROL.GUARD`, see the interface's Decision section) to the routed layout of release 1.0.1 as a functional ECO: 527 cells added, 150 removed, none moved or resized (runs record Release 1.1). The ECO layout signs off: the whole sign-off run of the ECO configuration with the release bars (`signoff run signoff/granadilla_eco.toml --release`) on commit ac0cc94 gave **SIGNOFF PASS**: both modes at SS, TT and FF, frozen against release 1.0.1's DEF, equivalence with the resynthesized patched RTL and with the patched RTL, DRC, LVS, power and IR over the peak window, and 18 of 18 recorded figures. Every window whose geometry the ECO changed was judged clean by a sign-off DRC draw. The project's own checks (`make eco-checks`) passed on the ECO layout. Release 1.0.1's RTL, flow and configuration are unchanged. `make signoff` in a clean clone of da4116a with `build/` empty rebuilt both routed DEFs byte for byte and signed off both: release 1.0.1 SIGNOFF PASS (28 passed) and the ECO layout SIGNOFF PASS (29 passed, frozen judged), each with 18 of 18 recorded figures and its own checks passed, every figure equal to the tables below, in 56 min; `make views` in another clean clone passed in 11 min with views byte for byte the working tree's (runs record Release 1.1, section From a clean clone). Open points are listed below.

| Target | Specification | Release 1.2, 1.2 GHz grade | Release 1.1, ECO layout | Release 1.0.1 | Run (1.1) | Run (1.2) |
|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, func | 0.943 ns, slack >= 0 | 0.833 ns: +43.8 ps (a lane's hash stage) | +51.6 ps (the new compare) | +63.3 ps | sign-off, ac0cc94 | sign-off --release, b4737c3 |
| Setup at SS, shift (10 ns) | slack >= 0 | +714 ps (a crossing bound) | +775 ps | +783 ps | sign-off, ac0cc94 | sign-off, b4737c3 |
| Hold at FF, func and shift | slack >= 0 | +5.4 ps and +5.4 ps | +6.6 ps and +6.6 ps (a new scan hop) | +8.1 ps and +8.1 ps | sign-off, ac0cc94 | sign-off, b4737c3 |
| Scatter throughput | >= 2.5 rows a cycle | 3.017 | 3.017 | 3.017 | sign-off bench, `+test=scatter` | sign-off bench at 0.833 ns |
| Broadcast throughput | 1.0 row a cycle on every port | 1.000 | 1.000 | 1.000 | sign-off bench, `+test=broadcast` | sign-off bench at 0.833 ns |
| Scatter latency | <= 10 cycles | 6 | 6 | 6 | sign-off bench, `+test=latency` | sign-off bench at 0.833 ns |
| Peak power at TT, as the specification accounts it (cells plus 26.4 mW of macros at full rate) | (the block's budget) | 64.5 mW, over the scatter peak (34.6 mW of cells, 29.96 mW of macros at the grade's figures), estimate | 56.6 mW, over the scatter peak (30.2 mW of cells), estimate | 56.6 mW, over the scatter peak (30.2 mW of cells) | `make eco-power-runs` on da4116a's layout (1.1), `make power-runs`, 948af9c (1.0.1) | `make GRADE=1200 grade-power-runs`, b4737c3's layout |
| Power at TT as sign-off counts it (macros counted twice) | (basis of the drop) | 118.0 mW over the workload peak, estimate | 104.3 mW over the workload peak, estimate | 104.3 mW | sign-off, ac0cc94 | sign-off, b4737c3 |
| Static IR drop at peak (3% at 1.25 times peak) | <= 2.4% | 2.18% VSS (15.3 mV), 1.79% VDD (12.6 mV), estimate | 2.16% VSS (15.1 mV), 1.81% VDD (12.7 mV), estimate | 2.16% VSS, 1.81% VDD | sign-off, ac0cc94 | sign-off, b4737c3 |
| SLVT share | <= 28% of cells | 6.69% | 2.58% | 2.38% | `make eco-checks`, b3a60f0 | `make GRADE=1200 grade-checks` |
| Die area (frozen outline) | <= 54,096 um2 | the same outline | 54,096 um2 (294 x 184 um, 1.60 to 1) | the same | sign-off goal | sign-off goal |
| Utilization, cells and macros over the core less the keep-out | 53% | 52.93% | 52.92% | 52.84% | `make eco-checks`, b3a60f0 | `make GRADE=1200 grade-checks` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing | sign-off routing |
| Pins | lanes west, engines east below the keep-out (35 um each), register and test south | release 1.0.1's, compared pin by pin | release 1.0.1's, compared pin by pin | as specified, spread in order of bit on M4 and M6 | `make views` | `make GRADE=1200 grade-views` |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 766 to 767, chain 16 of 615 | 766 to 768, chain 16 of 615 | 766 to 767, chain 16 of 609 | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Clock insertion at the flip-flops, clk | (balanced by the chip) | 239 to 272 ps at SS, 158 to 179 ps at FF | 232 to 275 ps at SS, 145 to 176 ps at FF | 232 to 275 ps at SS, 144 to 176 ps at FF | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Flip-flop skew, clk, setup and hold | (within slack) | 75 and -53 ps at SS, 59 and -37 ps at FF | 89 and -68 ps at SS, 68 and -46 ps at FF | the same | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Clock insertion at the flip-flops, reg_clk | (balanced by the chip) | 118 to 123 ps at SS, 74 to 79 ps at FF | 114 to 119 ps at SS, 70 to 75 ps at FF | 114 to 118 ps at SS, 70 to 75 ps at FF | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Flip-flop skew, reg_clk, setup and hold | (within slack) | 136 and -23 ps at SS, 131 and -18 ps at FF | 137 and -23 ps at SS, 131 and -18 ps at FF | 137 and -22 ps at SS, 131 and -18 ps at FF | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Clock gate enable checks, worst | slack >= 0 | clk 83.8 ps setup at SS, 45.2 ps hold at FF | clk 62.2 ps setup at SS, 50.8 ps hold at FF | the same | `make eco-checks` | `make GRADE=1200 grade-checks` |
| Macro clock lead on the registers | about 40 ps | 50 to 78 ps at SS, 28 to 50 ps at FF | 33 to 86 ps at SS, 16 to 48 ps at FF (tree unchanged) | the same | clock tree step report, 7a3dafd | clock tree step report |
| DRC | none beyond a stock block | 0 in 548 of 570 windows (96.1%) over 45 draws | 0 in the draws of the ECO layout; all 33 windows whose geometry the ECO changed are judged | 0 in 548 of 570 windows (96.1%) | sign-off drc and `make eco-drc-changed` | sign-off drc, `make GRADE=1200 grade-drc-coverage` |
| LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | sign-off, ac0cc94 | sign-off, b4737c3 |
| Frozen layout (ECO) | no base cell moved | (none: laid out afresh) | cells_moved 0, cells_resized 0, 150 replaced cells named | (none) | sign-off frozen, ac0cc94 | - |
| Timing models | (hand-off) | func and shift at SS, TT and FF at 0.833 ns, read back, period checked | func and shift at SS, TT and FF, read back | the same | `make views` | `make GRADE=1200 grade-views` |
| Coverage | 90% lines and branches | 98.6% and 97.2% | 98.6% and 97.2% | 98.5% and 97.1% | sign-off | sign-off, b4737c3 |
| Mutants | 85% and 70% | 96.7% and 90% | 96.7% and 90% | 96.7% and 90% | sign-off | sign-off, b4737c3 |

Clock insertion is the late arrival, with 5% derate, at the flip-flop clock pins alone, and skew the largest between two flip-flops joined by a path, with the clock uncertainty (28 ps setup on clk, 120 ps on reg_clk) and the common-path credit included. Clock gates and macros are left out of both, and the runs record Clock tree of the final layout says where the spread comes from. Power and IR figures are estimates: the SRAMs have a typical timing view only, and sign-off counts each macro at the kit's placeholder Liberty power plus the specification's full-rate figure (see the runs record Power at the peak). The sign-off figures are recorded in `runs/signoff.csv` (`granadilla` for release 1.0.1, `granadilla_eco` for the ECO layout, `granadilla_1200` for the grade). The grade's column is from its release run of b4737c3 and the runs named; its power figures use the grade's macro figures, the specification's scaled by 0.943 / 0.833 (specification, Speed grades).

Placed standard cells on the ECO layout: 51,701 without taps and fill (release 1.0.1: 51,324, of which 4,064 are hold buffers and 134 sit on scan-input nets, see the runs record Scan-input hold and port pins). Synthesis gives 43,424 cells for release 1.1 and 43,385 for release 1.0.1, against the specification's estimate of about 50,000. The grade has 50,962 placed standard cells, of which 3,378 are hold buffers and 3,407 SLVT, from 43,740 synthesized.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, commit f118509. It adds the 1.2 GHz grade and changes nothing of the 1.06 GHz part's layouts:

- `GRADE=1200` chooses the grade's design description (`eco/design_1200.json`), constraints (`constraints/granadilla_1200_func.sdc` and `_shift.sdc`, `clk` at 833 ps and both crossing bounds at 833 ps, with their derivation), flow settings (`flow/grade_1200.tcl`), sign-off configuration (`signoff/granadilla_1200.toml` with the locked `signoff/granadilla_1200.limits.toml`) and build folders (`build/grade_1200`). The grade is built by the same rules as release 1.0.1, from release 1.1's patched copy; the grade has no RTL patch of its own.
- Every class of path that failed on release 1.1's layout at 0.833 ns (1,114 endpoints, worst -82.5 ps) was closed by the grade's own synthesis and repair at its clock, with SLVT where a path needed it (6.69% of cells, 28% allowed). The grid doubles the M7 straps over the west 38 um, which brought the drop at the grade's power from 2.44% to 2.18%. The south pins are placed from a list of release 1.0.1's DEF, since the pin placer moved them for the grade's netlist.
- The grade's hold repair placed 3,378 buffers (release 1.0.1: 4,064), most on port paths, 380 between clock-gate branches (831) and 353 into macros (256).

Its figures are those of the whole sign-off run of commit b4737c3 with the release bars (runs record Release 1.2). The commits between b4737c3 and the tag change documents and run records only. After the tag, on the same layouts: CI runs in four chains side by side, the flow's checksum files are per make process (30bb25e; release 1.0.1's and the ECO's routed DEFs rebuild byte for byte with it, and the grade's flow finds nothing to rebuild), the grade's DRC coverage is recorded (531e81e), and so are the clean clone's sign-off and views and the CI runs (runs record Release 1.2).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, commit 6c2616f. It adds `CONTROL.GUARD`: with g from 1 to 7 a build is broadcast only if the merged estimate plus its 2^-(g+2) share is below every threshold, so that software can keep a margin of one standard error or more (interface, Decision). The change was made as a functional ECO on the routed layout of release 1.0.1, so that layout, timing and sign-off carry over:

- `eco/broadcast_guard.patch` holds the RTL, testbench, reference model and model test changes. `make eco-source` applies it to a copy in `build/eco/src`, described by `eco/design.json`. `rtl/`, `tb/`, `design.json`, `signoff/granadilla.toml` and the flow scripts that build release 1.0.1's layout are unchanged; the view rules take the layout and design description as variables.
- `make eco` checks that the base routed DEF is release 1.0.1's (sha256 91c80d2c...), synthesizes the copy with the project's settings, finds the changed cones (`flow/eco_cones.py`), and runs `flow/eco.tcl`: patch, placement beside the logic with every base cell locked, scan stitch, repair of the new logic, fill, incremental routing, then the flow's finishing step and GDS.
- `signoff/granadilla_eco.toml` is the ECO's sign-off configuration, with the specification's limits, a `[frozen]` table against release 1.0.1's DEF (`signoff/granadilla_eco.frozen.toml`, written by `make eco-frozen`) and goals of its own (no cell moved, at most 700 cells added).

Its figures are those of the whole sign-off run of the ECO configuration with the release bars on commit ac0cc94 (runs record Release 1.1).

## Release 1.0.1

Release 1.0.1 is the commit tagged `v1.0.1`, commit b79f9dc. It keeps the layout, RTL and limits of release 1.0 and corrects what the hand-off said:

- Power and static drop are judged over the peak window of the workload run, the run that draws the most of those measured, and the power is given by group in both accountings (runs record Power at the peak).
- The DRC windows that the sign-off command checked are recorded, with further draws (runs record DRC coverage). The coverage asked for was reached after the tag, on the same layout: 548 of 570 windows (96.1%) over 64 draws, recorded in commit af54f91.
- Clock figures are taken over the flip-flops alone, with the clock gate checks and the macros' lead beside them.
- Liberty of the shift mode is handed off at SS, TT and FF, and the activity of the scatter peak beside the workload's.

Its figures are those of the whole sign-off run of commit 2652c86 with the release bars. The commits after 2652c86 change documents and run records only. `make signoff` in a clean clone of the tagged commit, with no `build/`, rebuilds the block from committed files and gives SIGNOFF PASS with the recorded figures, and `make views` then writes and reads back the hand-off views. The runs record Release 1.0.1 gives the times and results.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, commit dacbd43. Its layout and figures are those of the whole sign-off run of commit 7a3dafd (runs record Third whole sign-off), with power averaged over the whole workload run (96.7 mW as sign-off counts it): the commits between change documents, run records, tool notes and a rewrite of the scan script that leaves the routed DEF the same byte for byte. `make signoff` in a clean clone of the tagged commit, with no `build/`, rebuilds the block from committed files and gives SIGNOFF PASS with every figure of that run, compared with those recorded then. `make views` then writes the hand-off views. The runs record Release 1.0 from a clean clone gives the times and results, and the commits after the tag add run records alone.

## Building

The tools that the project needs: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: model tests, then four chains side by side, each line of their output marked with its chain: release 1.0.1's synthesis with its constraint check, the flow through the chain stitch with the floorplan check, equivalence of the stitched netlist and the early sign-off run; the sign-off command's lock, design, bench, coverage and mutant checks of release 1.0.1; the same for the ECO's patched copy, with its model tests; and the grade (`make GRADE=1200 ci-grade`: synthesis at 0.833 ns, the constraint check, the flow through the stitch with the early run, equivalence of the stitched netlist, and the lock, design and bench checks at 0.833 ns). 5 minutes in a clean clone on an otherwise idle machine, 11 beside four DRC draws (runs record Release 1.2, CI); it fails when a chain fails, and names it. |
| `make signoff` | The whole block from a clean checkout to GDS, the whole sign-off run and the own checks, for release 1.0.1, then for the ECO layout of release 1.1, then for the 1.2 GHz grade; both earlier routed DEFs are checked by hash. All three took 135 minutes from a clean clone beside four to five DRC draws and a CI run on the same 15 cores (release 1.2); release 1.0.1 and the ECO alone took 56 minutes on an otherwise idle machine (release 1.1). |
| `make GRADE=1200 grade`, `make grade-signoff`, `make grade-checks`, `make grade-views` | The 1.2 GHz grade to GDS; its whole sign-off run and own checks; its own checks alone; its hand-off views in `build/grade_1200/views`, with pins and bump map compared with release 1.0.1's and the handed-off period checked. Any make target takes `GRADE=1200` for the grade's folders and files. |
| `make grade-power-runs`, `make grade-paths`, `make grade-classes`, `make grade-cell-classes` | The grade's power at the three candidate peak windows, with the SLVT cells' share (`checks/vt_power.py`); its worst paths; its setup paths by class at `CLASS_STAGE`; its hold buffers and SLVT cells by the class of path they serve. |
| `make grade-drc-seed-N`, `make grade-drc-draws`, `make grade-drc-coverage`, `make grade-drc-windows` | Further sign-off DRC draws on the grade, each in its own folder (the seeds in `GRADE_DRC_SEEDS`); the windows that the grade's whole run and its draws cover together; the windows of each judged draw. |
| `make grade-drc-screen`, `make grade-drc-pick` | The windows that each seed draws on the grade, from runs stopped before the deck runs; the seeds that add most. |
| `make eco`, `make eco-signoff`, `make eco-checks`, `make eco-paths` | The ECO layout of release 1.1 from release 1.0.1's routed layout; its sign-off run and own checks; the worst paths through the cells it added. |
| `make eco-drc-windows`, `make eco-drc-draws`, `make eco-drc-changed` | The DRC windows whose geometry differs from release 1.0.1's, the seeds' draws on the ECO layout, and the changed windows that passing draws judged. |
| `make gds`, `make route`, `make place` | The flow to a stage; a stage reruns only when its inputs' content changes. |
| `make checks` | Scan shift simulation of the routed netlist, four-state reset simulation of the RTL and the netlist, and the targets that sign-off does not measure. |
| `make model` | The two Murphi models of the phase protocol and the sketch pipeline (outside CI). |
| `make views` | The hand-off views of the ECO layout, each read back, with its pins and bump map compared with release 1.0.1's: GDS, netlist, SPEF, LEF, Liberty of both modes at SS, TT and FF, standalone SDC of both modes at each corner, the bump map, and the activity (SAIF) of the workload and scatter peaks. About 10 minutes. |
| `make worst-paths` | The worst path of each group in the mode of `WORST_SDC`. |
| `make power-runs`, `make eco-power-runs` | The sign-off command's power check on the peak window of the workload, scatter and broadcast runs, and the power of each by group, on release 1.0.1's layout and on the ECO layout. |
| `make drc-seed-N`, `make drc-draws`, `make drc-coverage` | The sign-off command's DRC on a further draw of windows (seed N, or every seed in `DRC_SEEDS`), and the windows that the whole run's draw and the listed seeds cover together. |
| `make drc-screen`, `make drc-pick`, `make drc-windows` | The windows that each seed draws, from runs stopped before the deck runs; the seeds that add most; the windows of each judged draw. |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, top `granadilla` |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | The self-checking top-level testbench and its vectors |
| `model/`, `tests/` | The Python reference model, its tests, test cases and own bench runs |
| `protocol/` | The Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes, for each grade (`granadilla_*` at 1.06 GHz, `granadilla_1200_*` at 1.2 GHz) |
| `flow/` | The Tcl flow: settings, floorplan, grid, scan, placement, clock tree, routing, finishing, views; the grades' make variables (`grades.mk`, `grade.mk`) and the 1.2 GHz grade's settings (`grade_1200.tcl`) |
| `tools/` | Everything that names the four team tools: make include, synthesis script, equivalence job |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations of release 1.0.1, the ECO and the 1.2 GHz grade, the peak-window power runs of each in `signoff/power/`, and the specification's locked limits of both grades |
| `eco/` | The ECO's patch and the design descriptions of the patched copies: the ECO's and the 1.2 GHz grade's (`design_1200.json`) |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The runs table and records |

## Open points

- Release 1.2: DRC of the grade has judged 548 of the die's 570 windows (96.1%), clean, over the whole run's draw and 44 further draws. The 16 windows of the empty keep-out are not counted, since their files hold no wiring and cannot be placed, and six others were reached by no judged draw: (6,3) and (23,12) wholly over a macro, (21,12), (12,18) and (1,0) partly over one, and (21,17) west of the keep-out (runs record Release 1.2, DRC coverage). The window grid is read from the command's window files, not stated by it.
- Release 1.2: the grade's worst hold is +5.4 ps at FF, 1.2 ps below release 1.1's, and worst setup +43.8 ps at SS, on a lane's hash stage.
- Release 1.2: the clean clone's sign-off runs could not compare the lock, since no locked copy lay beside the clone (N/A in all three); a second clone of the same commit beside it passed the lock check of all three configurations, and the release run of b4737c3 judged it too.
- Release 1.1 (closed in 30bb25e): makes side by side in one checkout, such as `make eco-signoff` beside `make views`, removed each other's stage checksum files; each make now writes its own (four side by side, five times: 10 of 20 failed before, 0 of 20 after).
- Release 1.1: worst hold moved from 8.1 to 6.6 ps at FF, on a scan hop into a new flip-flop, and worst setup from 63.3 to 51.6 ps, on the new compare.
- Release 1.1: a mutant of the register file's settings synchronizer (`u_config_sync.q[1]` stuck at 1, seed 2 of the mutant draw) survives; no test at the ports was found for it.

- DRC has run on 548 of the die's 570 windows (96.1%, above the 95% asked for), over the sign-off run's draw and 63 further draws, all clean. The 16 windows of the empty keep-out are not counted, since the files that the command cuts there hold no wiring and cannot be placed, and six other windows, three of them wholly over macros, were reached by no judged draw. The window grid is read from the command's window files, not stated by it (runs record DRC coverage).
- The sign-off RTL comparison proves all but 252 of 41,853 compare points on the ECO layout (244 of 41,826 on release 1.0.1), which rest on random runs of 20,000 cycles (the key hash registers).
- Three mutants survive the bench: a sketch read enable stuck at 1 and two lane-buffer conditions that no traffic reaches (entry 3 after a pop). They are within the bars and are explained in the specification's verification section.
- 4,064 hold buffers remain, most on port paths, whose minimum delay of 0 from the mean clock arrival meets 5% derate on the tree, and 816 on paths between two clock-gate branches that part at the root. A linear estimate from the routed timing puts the saving of a tree that balances its branches at about 100 buffers, and the hold repair before routing placed more than the routed slacks need (runs record Clock tree of the final layout). Neither was tried.
- Hold inside the block is 8.1 ps at FF, on a scan hop between two clock-gate branches. No flat timing of a chip with the block inside exists.
- Power and drop count each macro twice, at the kit's placeholder Liberty power and at the specification's full-rate figure, so both are conservative estimates. Glitch power is not counted, and power was measured at TT only.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset drops a transfer in flight. The `recovery` run shows it at the specified clocks; the integration notes state the assumption.
- A decision whose status transfer is in flight when the register domain leaves reset may be delivered or not. The interface leaves that outcome free; the testbench cannot tell the two apart at the ports.
- `scan_en` has no arc in either set of models, since each mode holds it constant. The chip must switch it with the clocks stopped, or time it flat.
- One macro's clock lead at FF measured 52.1 ps on the routed database, outside the checks, against 47.6 ps in the clock tree step's estimate and the step's 50 ps bound.
