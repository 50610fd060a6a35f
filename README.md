# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine. Any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7, with a 0.943 ns core clock and a 4 ns register clock: 12 SRAM macros and about 49,000 placed cells in 294 x 184 um. A 1.2 GHz grade keeps that outline, and a derivative with 1,024-row queues has 16 macros in 350 x 219 um.

![Routed layout, 294 x 184 um](doc/layout.png)

Revision C (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. The grade's and the derivative's layouts are in [runs/layout_grade_1200.png](runs/layout_grade_1200.png) and [runs/layout_q1k.png](runs/layout_q1k.png). `make pictures` makes them.

## Targets and results

Release 1.6 (tag `v1.6`) hands off three layouts, each with release 1.6's mends: a full queue with an odd read pointer no longer overwrites its first unread row, and no old row leaves an engine port after a core reset of one edge. They are revision C of the 1.06 GHz part, laid out afresh, and the 1.2 GHz grade and the derivative with 1,024-row queues, each laid out again. Each gave SIGNOFF PASS in its release run (`signoff run <configuration> --release -j 8`): revision C on commit 0dcac26, the grade on commit 3ac2782 and the derivative on commit 3ac2782, 30 passed each. After the release the testbench gained three cases for mutants that had survived, with the two rates that they check now in the interface, and `make signoff` from a clean clone of commit ab9dbce rebuilt the three layouts byte for byte and gave SIGNOFF PASS on each, 30 passed. Further DRC draws after the release judged 96.0% of revision C's windows and 95.8% of the grade's, every draw clean. Each column's figures come from its release run unless the row names another run; the clean-clone runs gave the same layout, timing, power and IR figures.

| Target | Specification | Revision C | 1.2 GHz grade | Derivative | Run |
|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV | 0.943 ns (grade 0.833 ns), slack >= 0 | +66.5 ps | +26.8 ps | +58.7 ps | release run |
| Setup at SS, shift (10 ns) | slack >= 0 | +783 ps | +693 ps | +790 ps | the same |
| Hold at FF, func and shift | slack >= 0 | +7.6 ps | +6.3 ps | +6.8 ps | the same |
| Scatter, broadcast throughput | >= 2.5 and 1.0 rows a cycle | 3.017, 1.000 | 3.017, 1.000 | 3.017, 1.000 | sign-off bench |
| Broadcast build replicated whole | derivative: >= 4,096 rows | - | - | 4,096 | sign-off bench (`broadcast`) |
| Scatter latency | <= 10 cycles | 6 | 6 | 6 | sign-off bench |
| Lossless delivery: full queue after an odd number of rows, one-edge core resets | every row once, in order; no old row after a reset | passes | passes | passes | sign-off bench (`broadcast`, `reset`) and `faults` 3 of 3, 3 of 3, 2 of 2 |
| Drain after a stall; a lone overflowed lane | k-th held row within 3k/2 + 8 cycles; 150 rows in 200 cycles | 188 to 189 cycles for 128 rows; 198 rows | the same | the same | sign-off bench (`stall`, `overflow`) on ab9dbce, and `faults` 4 of 4, 4 of 4, 6 of 6 in `make signoff` |
| Peak power at TT, specification's accounting | (the block's budget) | 55.88 mW, estimate | 64.84 mW, estimate | 68.70 mW, estimate | `make GRADE=<grade> <grade>-power-runs` |
| Static IR drop (3% at 1.25 times peak) | <= 2.4% | 2.15% VSS, 1.79% VDD | 2.19%, 1.77% | 2.30%, 2.06% | release run |
| SLVT share | <= 28% | 1.70% | 3.29% | 2.17% | `make GRADE=<grade> <grade>-checks` |
| Outline, utilization | 1.6 to 1, 53% | 294 x 184 um, 52.65% | 294 x 184 um, 53.01% | 350 x 219 um, 52.08% | the same |
| Pins, bump map | release 1.0.1's order by edge | equal, pin by pin | equal, pin by pin | edges and order as release 1.0.1; bumps from the keep-out centre | `make GRADE=<grade> <grade>-views` |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 766 to 767, 616 | 766 to 767, 615 | 767 to 768, 616 | `<grade>-checks` |
| DRC | none beyond a stock block | 0 in 547 of 570 windows (96.0%) | 0 in 546 of 570 (95.8%) | 0 in 238 of 770 | release run and the further draws of `make GRADE=<grade> <grade>-drc-coverage` |
| LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | release run |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.6%, 97.2%; 96.7%, 100% | 98.6%, 97.2%; 96.7%, 100% | 99.6%, 99.1%; 96.7%, 100% | `make signoff` on ab9dbce |

The grade's setup slack is 17 ps below release 1.2's layout (+43.8 ps), on a lane's hash stage as before. The derivative's die area stands as a goal in `signoff/granadilla_q1k.toml`. Power and IR figures are estimates, since the SRAMs have a typical view only, and sign-off counts each macro twice (runs record Power at the peak). The runs record Release 1.6 gives every figure and its run, the runs record Release 1.6: tests for the surviving mutants the later cases and the clean-clone sign-off, and the [release history](doc/releases.rst) the earlier layouts' figures.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool runs each step. A layout is signed off only when the sign-off command reports SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make GRADE=revc revc`, `GRADE=1200 grade`, `GRADE=q1k q1k` | Revision C, the 1.2 GHz grade and the derivative to GDS, each in `build/<grade>`, with the routed DEF checked by hash (`make GRADE=<grade> place` and `route` stop earlier). A stage reruns only when its inputs change. |
| `make signoff` | The three handed-off layouts from a clean checkout to GDS, one after another, then their whole sign-off runs and own checks, one at a time. |
| `make GRADE=<grade> <grade>-views` | The hand-off views of a layout, each read back, with pins and bump map compared with release 1.0.1's (10 to 45 minutes). |
| `make GRADE=<grade> <grade>-checks` | Own checks: scan shift through every chain, four-state reset simulation of RTL and netlist after resets of eight cycles and after a core reset of one edge, and the targets that sign-off does not measure. |
| `make ci` | The test of every landing, one chain for each handed-off layout, side by side. It names a failing chain. |
| `make gds` | Release 1.0.1's layout, the reference of the pins and bump map, which the views target builds. |
| `make model` | The two Murphi models, outside CI. |

Revisions B and B1, the ECO layout of release 1.1 and release 1.0.1's sign-off are superseded by revision C. Their targets (`make eco`, `make GRADE=revb revb`, `make GRADE=revb1 revb1` and their sign-off and check targets) and scripts (`flow/eco.mk`, `flow/eco.tcl`, `flow/revb1.mk`, `flow/revb1.tcl`, `eco/overflow_seen.gates`) stay in the tree outside `make signoff` and CI, and run as released at commit 9cf8ba1.

Further targets run the peak-window power runs, worst paths and further DRC draws.

## Releases

Releases 1.0 to 1.6 are tagged `v1.0` to `v1.6`. The [release history](doc/releases.rst) gives each release's commit, content and the runs that signed it off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and SRAM models |
| `tb/`, `model/`, `tests/` | Testbench, reference model, its tests, test cases and faults |
| `protocol/` | Murphi models |
| `constraints/` | SDC of both modes for each grade |
| `flow/` | The Tcl flow, with the grades' settings |
| `tools/` | Everything that names the team's four tools |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations, power runs and locked limits |
| `eco/` | The patches of releases 1.1, 1.4, 1.5 and 1.6, the gate-level patch of revision B1, and design descriptions |
| `doc/` | Specification, interface, integration notes, design review, release history |
| `runs/` | Runs table and records |

## Open points

- DRC coverage of the derivative: 238 of its 770 windows are judged clean (the release run's draw and seed 1), against the 95% that revision C (547 of 570, 96.0%) and the grade (546 of 570, 95.8%) reached with 42 and 44 further draws, every draw clean (`make GRADE=<grade> <grade>-drc-coverage` with the seed lists in `flow/revc.mk` and `flow/grade.mk`, runs record Release 1.6: tests for the surviving mutants). A draw takes 14 to 30 minutes on four threads.
- The power-up case of the `reset` run shows only from a start with both reset flip-flops high, which the sign-off's netlist runs take and the RTL runs do not. The four-state reset check keeps the register reset at eight cycles in its one-edge run, since after one edge of each reset the register handshake's unreset synchronizers carry an unknown round their loop in four states. Seven assertions besides `mode_change_when_empty` check the edge at which their reset rises and fail from an all-unknown start (design review, Release 1.6).
- The views checks of the three layouts pass; their comparison of the shift models with the functional ones lists `same_signal` differences and leaves them out (runs record Release 1.6). The views were not made again after the release, since the layouts are unchanged.
- The grade's setup slack is +26.8 ps, 17 ps below release 1.2's layout.
- Seeded mutant draws 2 to 7 on revision C's sources (commit d74171b) are all over both bars, seed 4 at 86.7% and 90%. Of their survivors, two new ones in the replication queue now have bench cases, and `replication_queue.sv:132` and those that the runs record Release 1.5 argues stand as argued (runs record Release 1.6: tests for the surviving mutants). The grade's and the derivative's seeded draws were not rerun. The odd-pointer case of `stall` depends on `STAGE_DEPTH` 2 and a release phase, and would pass at depth 4 without reaching its condition. While rows keep arriving for a port at one in two cycles, its partition buffer drains at that rate, which the interface's drain rule leaves out.
- Worst hold inside the block is +7.6 ps at FF on revision C, +6.3 ps on the grade and +6.8 ps on the derivative. No flat timing of a chip with the block inside exists.
- Revision C's 672 spares are 1.37% of its placed cells, above the 1% aimed at, and its clock tree spreads the `clk` flip-flop insertion over 81 ps at SS.
- The sign-off RTL comparison leaves about 250 compare points (the key hash registers) to random runs of 20,000 cycles on every layout.
- The sign-off mutant draw of every part catches 29 of 30 and 20 of 20 within the bars (`make signoff` on ab9dbce). Its survivor is the sketch read enable stuck at 1, argued in the specification (section Verification). `u_config_sync.q[1]` stuck at 1 stays listed with its argument.
- Glitch power is not counted, and power was measured at TT only.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset, and a decision in flight when the register domain leaves reset may be delivered or not.
- `scan_en` has no arc in the models, so the chip must switch it with the clocks stopped, or time it flat.
