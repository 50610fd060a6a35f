# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine. Any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7, with a 0.943 ns core clock and a 4 ns register clock: 12 SRAM macros and about 49,000 placed cells in 294 x 184 um. A 1.2 GHz grade keeps that outline, and a derivative with 1,024-row queues has 16 macros in 350 x 219 um.

![Routed layout, 294 x 184 um](doc/layout.png)

Revision B (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. Revision B1 has the same cells in the same places. The derivative's layout is in [runs/layout_q1k.png](runs/layout_q1k.png). `make pictures` makes them.

## Targets and results

The 1.06 GHz part is handed off as revision B1 of its layout (release 1.4, tag `v1.4`), signed off on commit 774a89c. The derivative with 1,024-row queues (release 1.5, tag `v1.5`) is release 1.4's function with twice the queue, in its own outline; its release run gave SIGNOFF PASS on commit f37df67. The 1.2 GHz grade of release 1.2 is signed off and handed off. Each column's figures come from its release run unless the row names another run.

| Target | Specification | Derivative | Revision B1 | 1.2 GHz grade | Run (derivative) |
|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV | 0.943 ns, slack >= 0 | +42.4 ps | +69.2 ps | 0.833 ns: +43.8 ps | sign-off --release |
| Setup at SS, shift (10 ns) | slack >= 0 | +793 ps | +768 ps | +714 ps | the same |
| Hold at FF, func and shift | slack >= 0 | +7.7 ps | +7.0 ps | +5.4 ps | the same |
| Scatter, broadcast throughput | >= 2.5 and 1.0 rows a cycle | 3.017, 1.000 | 3.017, 1.000 | 3.017, 1.000 | sign-off bench |
| Broadcast build replicated whole | derivative: >= 4,096 rows | 4,096 | - | - | sign-off bench (`broadcast`) |
| Scatter latency | <= 10 cycles | 6 | 6 | 6 | sign-off bench |
| Peak power at TT, specification's accounting | (the block's budget) | 69.07 mW, estimate (scatter peak of the workload) | 55.96 mW, estimate | 64.5 mW, estimate | `make GRADE=q1k q1k-power-runs` |
| Static IR drop (3% at 1.25 times peak) | <= 2.4% | 2.31% VSS, 2.05% VDD | 2.14%, 1.79% | 2.18%, 1.79% | sign-off --release |
| SLVT share | <= 28% | 1.78% | 1.92% | 6.69% | `make GRADE=q1k q1k-checks` |
| Outline, utilization | 1.6 to 1, 53% | 350 x 219 um, 52.15% | 294 x 184 um | 294 x 184 um | `q1k-checks` |
| Pins, bump map | release 1.0.1's order by edge | edges and order as release 1.0.1; bumps from the keep-out centre | equal, pin by pin | equal | `make GRADE=q1k q1k-views` |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 767 to 768, 616 | 766 to 767, 616 | 766 to 767, 615 | `q1k-checks` |
| DRC | none beyond a stock block | 0 in 154 of 770 windows | 0 in the 24 changed windows | 0 in 548 of 570 | sign-off --release |
| LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.6%, 99.1%; 96.7%, 95% | 98.6%, 97.2%; 96.7%, 90% | the same as B1 | sign-off |

Revision B's own goals and revision B1's cell counts are in `signoff/granadilla_revb.toml` and `signoff/granadilla_revb1.toml`, with their derivation in the runs records Release 1.3 and 1.4. The derivative's die area stands as a goal in `signoff/granadilla_q1k.toml`. Power and IR figures are estimates, since the SRAMs have a typical view only, and sign-off counts each macro twice (runs record Power at the peak). The [release history](doc/releases.rst) gives the earlier layouts' figures.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool runs each step. A layout is signed off only when the sign-off command reports SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make gds` | Release 1.0.1's layout to GDS (`make place` and `make route` stop earlier). A stage reruns only when its inputs change. |
| `make eco` | The ECO layout of release 1.1, from release 1.0.1's routed layout. |
| `make GRADE=1200 grade`, `GRADE=revb revb`, `GRADE=revb1 revb1`, `GRADE=q1k q1k` | The 1.2 GHz grade, revision B, revision B1 (from revision B's routed layout by `eco/overflow_seen.gates`) and the derivative, each in `build/<grade>`. |
| `make signoff` | All six layouts from a clean checkout to GDS, one after another, then their whole sign-off runs and own checks side by side; every earlier routed DEF is checked by hash. |
| `make views`, `make GRADE=<grade> <grade>-views` | The hand-off views of a layout, each read back, with pins and bump map compared with release 1.0.1's (about 10 minutes). |
| `make checks`, `make GRADE=<grade> <grade>-checks` | Own checks: scan shift through every chain, four-state reset simulation of RTL and netlist, and the targets that sign-off does not measure. |
| `make ci` | The test of every landing, seven chains side by side. It names a failing chain. |
| `make model` | The two Murphi models, outside CI. |

Further targets run the peak-window power runs, worst paths and further DRC draws.

## Releases

Releases 1.0 to 1.5 are tagged `v1.0` to `v1.5`. The [release history](doc/releases.rst) gives each release's commit, content and the runs that signed it off.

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
| `eco/` | The patches of releases 1.1, 1.4 and 1.5, the gate-level patch of revision B1, and design descriptions |
| `doc/` | Specification, interface, integration notes, design review, release history |
| `runs/` | Runs table and records |

## Open points

- Releases 1.0.1 to 1.4 can lose a lane's first build row when its queue fills to 512 rows with an odd read pointer (interface, section Erratum of the released parts). The derivative is fixed; no ECO of the released layouts was made.
- `make signoff` of all six layouts from a clean clone ran out of the machine's memory with six sign-off runs side by side and was not completed; it now runs three at a time, which was not yet run. The five earlier DEFs rebuilt byte for byte with this release's flow. The derivative's functional and shift timing models differ in one `same_signal` line, which fails its views check (runs record Release 1.5, section Views).
- DRC of the derivative: the release run's draw and two further draws passed, 154 of 770 windows each, but their union was not counted (the coverage script could not place one window), and draws toward 95% were not run. Revision B has 542 of 570 (95.1%) and the grade 548.
- Seeded mutant draws on revision B1: seed 4 stays under the 85% bar (83.3%); its survivors, and the others of seeds 2 to 7, have tests or step-by-step arguments (runs record Release 1.5). After a stall, a partition buffer moves two rows in three cycles, which no interface rule fixes.
- Worst hold inside the block is +7.0 ps at FF on revisions B and B1 and +7.7 ps on the derivative. No flat timing of a chip with the block inside exists.
- Revision B's spares are 1.37% of its placed cells, above the 1% aimed at, and its clock tree spreads the `clk` flip-flop insertion over 71 ps at SS.
- The sign-off RTL comparison leaves about 250 compare points (the key hash registers) to random runs of 20,000 cycles on every layout.
- Three mutants survive the sign-off draw of the released parts within the bars (specification, section Verification), and `u_config_sync.q[1]` stuck at 1 stays listed with its argument. The derivative's draw (29 of 30, 19 of 20) left `partition_buffer.sv:117` without a test.
- Glitch power is not counted, and power was measured at TT only.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset, and a decision in flight when the register domain leaves reset may be delivered or not.
- `scan_en` has no arc in the models, so the chip must switch it with the clocks stopped, or time it flat.
