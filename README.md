# Granadilla-XR

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four 128-bit AXI4-Stream lanes, hashes every key twice (CRC-32 and CRC-32C), keeps a 1,024-register HyperLogLog sketch of the build keys in each lane, and sends rows to four join engines. A build whose distinct-key estimate fits every engine's table is replicated to all four engines and its probe rows go to the least-loaded engine; any other build, and its probe, is partitioned by hash. The block is one flat level, `granadilla`, in ASAP7: 12 SRAM macros, about 54,000 placed cells, a 0.943 ns core clock and a 4 ns register clock.

![Routed layout, 294 x 184 um](doc/layout.png)

The routed block (die 294 x 184 um) with its supply grid hidden: replication queues in the two west columns, partition buffers in the east, the keep-out at the north-east corner. The picture is made by `make doc/layout.png` from the flow's final layout.

## Status

The routed block signs off: the sign-off command gave **SIGNOFF PASS** on the whole run of commit 323dee6 (both modes, SS, TT and FF corners, DRC, LVS, power and IR), and the project's own checks pass on it. The RTL and the outline are frozen (see the specification's floorplan section). Open points are listed at the end.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, func | 0.943 ns, slack >= 0 | +49.3 ps | sign-off |
| Setup at SS, shift (10 ns) | slack >= 0 | +793 ps | sign-off |
| Hold at FF, both modes | slack >= 0 | +6.7 ps | sign-off |
| Scatter throughput | >= 2.5 rows a cycle | 3.017 | bench, `+test=scatter` |
| Broadcast throughput | 1.0 row a cycle on every port | 1.000 | bench, `+test=broadcast` |
| Scatter latency | <= 10 cycles | 6 | bench, `+test=latency` |
| Static IR drop at peak (3% at 1.25 times peak) | <= 2.4% | 2.11% (14.7 mV at 96.9 mW), estimate | sign-off |
| SLVT share | <= 28% of cells | 1.9% | `make check-targets` |
| Utilization, cells and macros over the core less the keep-out | 53% | 53.35% | `make check-targets` |
| Aspect ratio | about 1.6 to 1 | 1.598 (294 x 184 um) | floorplan check |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | sign-off routing, floorplan check |
| Scan chains | 16 on clk within 1%, chain 16 no longer | 765 to 769, chain 16 of 609 | `make check-targets`, `make scan-sim` |
| DRC, LVS, router violations | none beyond a stock block | 0, clean, 0 | sign-off |
| Coverage | 90% lines and branches | 98.5% and 97.1% | sign-off |
| Mutants | 85% and 70% | 96.7% and 90% | sign-off |

Power and IR figures are estimates: the SRAM models carry no power, so each macro is counted at the specification's full-rate figure, and the macros have a typical timing view only. The figures above come from the whole sign-off run of commit 323dee6, recorded in `runs/signoff.csv`.

## Building

The tools that the project needs: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`. `rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: model tests, synthesis with its constraint check, the flow through the chain stitch with the floorplan check, equivalence of the stitched netlist, the early sign-off run, and the sign-off command's lock, design, bench, coverage and mutant checks. About 8 minutes. |
| `make signoff` | The whole block from a clean checkout to GDS, the whole sign-off run, and the own checks. About 25 minutes. |
| `make gds`, `make route`, `make place` | The flow to a stage; a stage reruns only when its inputs' content changes. |
| `make checks` | Scan shift simulation of the routed netlist, four-state reset simulation of the RTL and the netlist, and the targets that sign-off does not measure. |
| `make model` | The two Murphi models of the phase protocol and the sketch pipeline (outside CI). |
| `make views` | The hand-off views. |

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

- The sign-off RTL comparison proves all but 245 of 41,826 compare points, which rest on 20,000 random cycles (the key hash registers).
- Three mutants survive the bench: a sketch read enable stuck at 1 and two lane-buffer conditions that no traffic reaches (entry 3 after a pop). They are within the bars and are explained in the specification's verification section.
- About 7,000 hold buffers sit on scan-input pins, since SI pins are hold-checked in functional mode; the chain order is the likely lever.
- The register domain relies on its 4 ns clock being longer than the core's synchronizer delay after a register-domain reset drops a transfer in flight.
