# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine; any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7: 12 SRAM macros, about 51,000 placed cells, a 0.943 ns core clock and a 4 ns register clock.

![Routed layout, 294 x 184 um](doc/layout.png)

The routed block (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. The picture is made by `make doc/layout.png` from the flow's final layout.

## Status

The routed block signs off: the whole sign-off run of commit 7a3dafd gave **SIGNOFF PASS** (both modes, SS, TT and FF corners, DRC, LVS, power and IR, and the goals including the frozen outline's area), and the project's own checks (`make checks`) passed on the same layout. The RTL and the outline are frozen (see the specification's floorplan section). Open points are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, func | 0.943 ns, slack >= 0 | +63.3 ps | sign-off, 7a3dafd |
| Setup at SS, shift (10 ns) | slack >= 0 | +783 ps | sign-off, 7a3dafd |
| Hold at FF, func and shift | slack >= 0 | +8.1 ps and +8.1 ps | sign-off, 7a3dafd |
| Scatter throughput | >= 2.5 rows a cycle | 3.017 | sign-off bench, `+test=scatter`, 7a3dafd |
| Broadcast throughput | 1.0 row a cycle on every port | 1.000 | sign-off bench, `+test=broadcast`, 7a3dafd |
| Scatter latency | <= 10 cycles | 6 | sign-off bench, `+test=latency`, 7a3dafd |
| Static IR drop at peak (3% at 1.25 times peak) | <= 2.4% | 2.12% VSS, 1.75% VDD (14.8 mV at 96.7 mW), estimate | sign-off, 7a3dafd |
| SLVT share | <= 28% of cells | 2.38% | `make check-targets`, 7a3dafd |
| Die area (frozen outline) | <= 54,096 um2 | 54,096 um2 (294 x 184 um, 1.60 to 1) | sign-off goal, 7a3dafd |
| Utilization, cells and macros over the core less the keep-out | 53% | 52.84% | `make check-targets`, 7a3dafd |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | sign-off routing, 7a3dafd |
| Pins | lanes west, engines east below the keep-out (35 um each), register and test south | as specified, spread in order of bit on M4 and M6 | `make views` abstract check, 7a3dafd |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 766 to 767, chain 16 of 609 | `make check-targets`, `make scan-sim`, 7a3dafd |
| Clock insertion, clk | (balanced by the chip) | 140 to 275 ps at SS, 90 to 176 ps at FF | `make check-targets`, 7a3dafd |
| Clock skew, clk, setup and hold | (within slack) | 148 and -110 ps at SS, 105 and -74 ps at FF | `make check-targets`, 7a3dafd |
| Clock insertion, reg_clk | (balanced by the chip) | 96 to 118 ps at SS, 59 to 75 ps at FF | `make check-targets`, 7a3dafd |
| Clock skew, reg_clk, setup and hold | (within slack) | 196 and 58 ps at SS, 169 and 34 ps at FF | `make check-targets`, 7a3dafd |
| DRC, LVS, router violations | none beyond a stock block | 0, clean, 0 | sign-off, 7a3dafd |
| Coverage | 90% lines and branches | 98.5% and 97.1% | sign-off, 7a3dafd |
| Mutants | 85% and 70% | 96.7% and 90% | sign-off, 7a3dafd |

Insertion is the earliest to the latest arrival at register and macro clock pins, and skew the largest between registers with uncertainty and the common-path credit included. Power and IR figures are estimates: the SRAM models carry no power, so each macro is counted at the specification's full-rate figure, and the macros have a typical timing view only. The sign-off figures of commit 7a3dafd are recorded in `runs/signoff.csv`. Later commits change documents, run records, tool notes and the scan script's form only, and the routed layout is the same file, so the figures are the same.

Placed standard cells: 51,324 without taps and fill, of which 4,064 are hold buffers and 134 sit on scan-input nets (see the runs record Scan-input hold and port pins). Synthesis gives 43,385 cells against the specification's estimate of about 50,000.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout and figures are those of the whole sign-off run of commit 7a3dafd above: the commits between change documents, run records, tool notes and a rewrite of the scan script that leaves the routed DEF the same byte for byte. `make signoff` in a clean clone of the tagged commit, with no `build/`, rebuilds the block from committed files and gives SIGNOFF PASS with every figure above, compared with those recorded. `make views` then writes the hand-off views. The runs record Release 1.0 from a clean clone gives the times and results, and the commits after the tag add run records alone.

## Building

The tools that the project needs: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: model tests, synthesis with its constraint check, the flow through the chain stitch with the floorplan check, equivalence of the stitched netlist, the early sign-off run, and the sign-off command's lock, design, bench, coverage and mutant checks. About 8 minutes. |
| `make signoff` | The whole block from a clean checkout to GDS, the whole sign-off run, and the own checks. About 30 minutes. |
| `make gds`, `make route`, `make place` | The flow to a stage; a stage reruns only when its inputs' content changes. |
| `make checks` | Scan shift simulation of the routed netlist, four-state reset simulation of the RTL and the netlist, and the targets that sign-off does not measure. |
| `make model` | The two Murphi models of the phase protocol and the sketch pipeline (outside CI). |
| `make views` | The hand-off views, each read back: GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, standalone SDC of both modes at each corner, the bump map, and the peak-workload activity (SAIF). About 5 minutes. |
| `make worst-paths` | The worst path of each group in the mode of `WORST_SDC`. |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, top `granadilla` |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | The self-checking top-level testbench and its vectors |
| `model/`, `tests/` | The Python reference model, its tests, test cases and own bench runs |
| `protocol/` | The Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | The Tcl flow: settings, floorplan, grid, scan, placement, clock tree, routing, finishing, views |
| `tools/` | Everything that names the four team tools: make include, synthesis script, equivalence job |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The runs table and records |

## Open points

- The sign-off RTL comparison proves all but 244 of 41,826 compare points, which rest on 64 random runs of 20,000 cycles (the key hash registers).
- Three mutants survive the bench: a sketch read enable stuck at 1 and two lane-buffer conditions that no traffic reaches (entry 3 after a pop). They are within the bars and are explained in the specification's verification section.
- 4,064 hold buffers remain, most on port paths, whose minimum delay of 0 from the mean clock arrival meets 5% derate on the tree, and some on functional paths between clock-gate branches. A tree that balances gated and free branches more closely has not been tried.
- Hold inside the block is 8.1 ps at FF, on a scan hop between two clock-gate branches. No flat timing of a chip with the block inside exists.
- The workload activity covers 1,000 core cycles at 2.33 rows a cycle, with engines ready three cycles in four, so the macros are accessed in 53% to 77% of the cycles, not in every one. Power and IR sign-off count the macros at full rate regardless.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset drops a transfer in flight. The `recovery` run shows it at the specified clocks; the integration notes state the assumption.
- A decision whose status transfer is in flight when the register domain leaves reset may be delivered or not. The interface leaves that outcome free; the testbench cannot tell the two apart at the ports.
- The hand-off models cover the functional mode only; scan shift is not modelled for the chip.
