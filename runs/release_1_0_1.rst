Release 1.0.1
=============

Release 1.0.1 keeps the layout of release 1.0 (the routed DEF of 7a3dafd, byte for byte) and changes what is judged and handed off: power and static drop over the workload run's peak window, clock figures over the flip-flops alone, Liberty of the shift mode, the scatter activity, and the DRC windows recorded.

Power is now judged over a window, so its recorded figure moved from 96.74 to 104.30 mW. A whole sign-off run of e8de152 with ``--record`` wrote the new record first (SIGNOFF PASS, 28 passed, record written, 30 minutes on 8 threads). The whole run with the release bars then judged commit 2652c86, which holds that record:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_scatter_rows_per_cycle=3.017 bench_broadcast_rows_per_cycle=1 bench_scatter_latency_cycles=6 synth_cells=43385 die_area_um2=54096 core_area_um2=53026 cell_area_um2=8470.2 wire_length_um=5.8444e+05 power_mw=104.3 period_ns=0.943 setup_slack_ns=0.063261 hold_slack_ns=0.008088 timed_endpoints=58024 exceptions=10 excepted_endpoints=1760 max_delays_ns=0.943
   SIGNOFF PASS granadilla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 minutes on 8 threads, with other runs beside it. The commits after 2652c86 change documents and run records only. The release commit, b79f9dc (tag ``v1.0.1``), was then cloned into an empty folder with no ``build/`` and rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Wall time
     - Result
   * - ``make signoff``
     - 33 min 24 s
     - Synthesis and the flow to GDS gave the same routed DEF as 7a3dafd. SIGNOFF PASS, 29 passed, record 18 of 18. The own checks passed: all 17 chains shifted as listed, 0 of 13 control outputs unknown after reset on the RTL and on the netlist, and no target failed.
   * - ``make views``
     - 11 min 23 s
     - Every view built and read back (55 PASS lines, 0 failed), both broken bump maps refused. The shift models differ from the functional ones by at most 0.19 ps at SS, 0.30 at TT and 0.23 at FF. The Liberty, LEF, bump map and standalone SDCs equal those built in the working tree, and the activity summaries differ only in the simulators' run time.
   * - ``.ci/run``, no ``HOME``, separate clone of b79f9dc
     - 10 min 8 s
     - Passed: model tests, synthesis and its constraint check, the flow through the stitch with the floorplan check, equivalence of the stitched netlist, the early sign-off run, and lock, design, bench, coverage and mutants.

The figures of ``make check-targets`` in the clone equal those in the README, among them the flip-flop insertion of ``clk`` (231.86 to 274.73 ps at SS, 144.42 to 175.58 ps at FF) and the worst clock gate enable checks (62.16 ps setup at SS, 50.83 ps hold at FF).

Not run in the clone: ``make power-runs`` (run with the configurations of 948af9c, unchanged since, and giving the figures of the runs record Power at the peak), the further DRC draws (runs record DRC coverage), ``make model``, and flat timing of a chip with the block inside. Other runs shared the machine with the clone, so its times are longer than on an idle machine.
