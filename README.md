# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine. Any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7: 12 SRAM macros, about 49,000 placed cells, a 0.943 ns core clock and a 4 ns register clock. A 1.2 GHz grade of the same function, outline and pins is laid out for a 0.833 ns core clock.

![Routed layout, 294 x 184 um](doc/layout.png)

Revision B (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. Revision B1 has the same cells in the same places. `make pictures` makes it and the small pictures of the hand-off layouts in `runs/`.

## Targets and results

The 1.06 GHz part is handed off as revision B1 of its layout (release 1.4, tag `v1.4` on bf41341), whose release run gave SIGNOFF PASS on commit 774a89c. Revision B1 adds `STATUS.OVERFLOW_SEEN` to revision B (release 1.3, tag `v1.3`) in metal alone, from 11 of its spare cells: no cell is added, moved or resized, and the 12 masks V1 to M7 change. The 1.2 GHz grade of release 1.2 is signed off and handed off. Figures of B1 come from that release run unless the row names another run.

| Target | Specification | Revision B1 | Revision B | 1.2 GHz grade | Run (B1) | Run (B, grade) |
|---|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV | 0.943 ns, slack >= 0 (B: >= +51.6 ps) | +69.2 ps | +69.3 ps | 0.833 ns: +43.8 ps | sign-off --release, 774a89c | sign-off --release, 56b0816 and b4737c3 |
| Setup at SS, shift (10 ns) | slack >= 0 | +768 ps | +821 ps | +714 ps | the same | the same |
| Hold at FF, func and shift | slack >= 0 (B: >= +5 ps) | +7.0 ps | +7.0 ps | +5.4 ps | the same | the same |
| Cells added, removed, moved, resized; nets routed again | (B1: 0) | 0, 0, 0, 0; 30 | - | - | the same | - |
| Scatter, broadcast throughput | >= 2.5 and 1.0 rows a cycle | 3.017, 1.000 | 3.017, 1.000 | 3.017, 1.000 | sign-off bench | sign-off bench |
| Scatter latency | <= 10 cycles | 6 | 6 | 6 | sign-off bench | sign-off bench |
| Standard-cell power at TT, workload peak | (B: <= 29.56 mW) | 29.17 mW | 29.17 mW | 33.70 mW | the same | sign-off |
| Power at TT as sign-off counts it | (basis of the drop) | 103.7 mW, estimate | 103.7 mW | 118.0 mW | the same | sign-off |
| Peak power at TT, specification's accounting | (the block's budget) | 55.96 mW, estimate (scatter peak) | not measured | 64.5 mW, estimate | `make GRADE=revb1 revb1-power-runs` | `grade-power-runs` |
| Static IR drop (3% at 1.25 times peak) | <= 2.4% | 2.14% VSS, 1.79% VDD | 2.14%, 1.79% | 2.18%, 1.79% | sign-off --release | sign-off |
| Cells placed by hold repair | (B: <= 170.0 um2) | 1,373 in 99.3 um2, as B | 1,373 in 99.3 um2 | 3,378 in 284.9 um2 | - | `revb-hold-classes` |
| Placed cells, with spares | (B: <= 50,700) | 49,134 (11 spares in use) | 49,134 (672 spares) | 50,962 | sign-off | sign-off |
| SLVT share | <= 28% (B: <= 3%) | 1.92% | 1.92% | 6.69% | `make GRADE=revb1 revb1-checks` | own checks |
| Outline, pins, bump map | 294 x 184 um, release 1.0.1's | equal, pin by pin | equal | equal | `make GRADE=revb1 revb1-views` | views |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 766 to 767, 616 | 766 to 767, 615 | 766 to 767, 615 | `revb1-checks` | own checks |
| DRC | none beyond a stock block | 0 in all 24 windows the change touched | 0 in 542 of 570 windows | 0 in 548 of 570 | `make GRADE=revb1 revb1-drc-changed` | coverage targets |
| LVS, router violations | clean, 0 | clean, 0 | clean, 0 | clean, 0 | sign-off | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.6%, 97.2%; 96.7%, 90% | the same | the same | sign-off | sign-off |

Goals marked B are revision B's own, in `signoff/granadilla_revb.toml`, with their derivation in the runs record Release 1.3; revision B1 keeps them and adds the four cell counts at 0 (`signoff/granadilla_revb1.toml`). Power and IR figures are estimates, since the SRAMs have a typical view only, and sign-off counts each macro twice (runs record Power at the peak). The [release history](doc/releases.rst) gives release 1.1's ECO layout and the earlier figures.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool runs each step. A layout is signed off only when the sign-off command reports SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make gds` | Release 1.0.1's layout to GDS (`make place` and `make route` stop earlier). A stage reruns only when its inputs change. |
| `make eco` | The ECO layout of release 1.1, from release 1.0.1's routed layout. |
| `make signoff` | Release 1.0.1, the ECO layout, the 1.2 GHz grade, revision B and revision B1 from a clean checkout to GDS, each with its whole sign-off run and own checks; every routed DEF is checked by hash. |
| `make views` | The hand-off views of the ECO layout, each read back, with pins and bump map compared with release 1.0.1's (about 10 minutes). |
| `make GRADE=1200 grade`, `grade-signoff`, `grade-checks`, `grade-views` | The same steps for the 1.2 GHz grade, in `build/grade_1200`. |
| `make GRADE=revb revb`, `revb-signoff`, `revb-checks`, `revb-views` | The same steps for revision B, in `build/revb`; its checks add the spares' reach (`spare-reach`) and the hold cells by class (`revb-hold-classes`). `spare-list` writes `runs/revb_spares.txt`. |
| `make GRADE=revb1 revb1`, `revb1-signoff`, `revb1-checks`, `revb1-views` | Revision B1 from revision B's routed layout by the patch `eco/overflow_seen.gates`, in `build/revb1`; `revb1-masks` lists the changed masks and `revb1-paths` the touched paths. |
| `make checks`, `make eco-checks` | Own checks: scan shift through every chain, four-state reset simulation of RTL and netlist, and the targets that sign-off does not measure. |
| `make ci` | The test of every landing, six chains side by side. It names a failing chain. |
| `make model` | The two Murphi models, outside CI. |

Further targets run the peak-window power runs, worst paths and further DRC draws.

## Releases

Releases 1.0 to 1.4 are tagged `v1.0`, `v1.0.1`, `v1.1`, `v1.2`, `v1.3` and `v1.4`. The [release history](doc/releases.rst) gives each release's commit, content and the runs that signed it off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and SRAM models |
| `tb/`, `model/`, `tests/` | Testbench, reference model, its tests and test cases |
| `protocol/` | Murphi models |
| `constraints/` | SDC of both modes for each grade |
| `flow/` | The Tcl flow, with the grades' settings |
| `tools/` | Everything that names the team's four tools |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configurations, power runs and locked limits |
| `eco/` | The patches of releases 1.1 and 1.4, the gate-level patch of revision B1, and design descriptions |
| `doc/` | Specification, interface, integration notes, design review, release history |
| `runs/` | Runs table and records |

## Open points

- DRC has judged 548 of the 570 windows (96.1%), clean, on release 1.0.1's layout and on the grade's, and 542 (95.1%) on revision B. The keep-out's 16 windows and six others (twelve on revision B) were reached by no judged draw, and the window grid is read from the command's window files (runs records DRC coverage, Release 1.2 and Release 1.3).
- Worst hold inside the block is +7.0 ps at FF on revisions B and B1, +6.6 ps on the ECO layout (8.1 ps on release 1.0.1) and +5.4 ps on the grade. No flat timing of a chip with the block inside exists.
- Revision B's spares are 1.37% of its placed cells, above the 1% aimed at, because the macro columns split the cell area into strips that each need groups. Its clock tree spreads the `clk` flip-flop insertion over 71 ps at SS (43 ps on release 1.1), from the row input registers moved up the tree.
- Revision B1 changes 12 masks (V1 to M7): its touched nets were routed on all the signal metals, and a change limited to the lower metals was not tried. No mutant draw placed one in the new logic; faults placed by hand there are each caught. Six further seeded draws left 1 to 8 survivors each in older logic, one of them under the 85% bar, which need better tests (runs record Release 1.4, section Mutants).
- Release 1.0.1's and the ECO layout keep their 4,064 and 4,069 hold buffers; the causes and the fixes are in the runs record Release 1.3.
- The sign-off RTL comparison leaves about 250 of 41,850 compare points (the key hash registers) to random runs of 20,000 cycles on every layout.
- Three mutants survive the bench within the bars, as the specification's section Verification explains (a sketch read enable stuck at 1 and two lane-buffer conditions that no traffic reaches). Release 1.1's survivor `u_config_sync.q[1]` stuck at 1 stays listed: it shortens the settings request to one register cycle, which no port shows at the specified clocks (runs record Release 1.4, section Mutants).
- Glitch power is not counted, and power was measured at TT only.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset drops a transfer in flight. The `recovery` run shows it at the specified clocks.
- A decision whose status transfer is in flight when the register domain leaves reset may be delivered or not. The interface leaves it free, and the testbench cannot tell the two apart.
- `scan_en` has no arc in the models, so the chip must switch it with the clocks stopped, or time it flat.
- One macro's clock lead at FF on release 1.0.1 measured 52.1 ps when routed, over the tree step's 50 ps bound.
