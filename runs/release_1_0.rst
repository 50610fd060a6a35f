Release 1.0 from a clean clone
==============================

The release commit, dacbd43 (tag ``v1.0``), was cloned into an empty folder with no ``build/`` and rebuilt by ``make signoff``: synthesis, the flow to GDS, the whole sign-off run on 8 threads, and the project's own checks. It took 30 minutes 28 seconds of wall time. The sign-off run compared its figures with those recorded from commit 7a3dafd and ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_scatter_rows_per_cycle=3.017 bench_broadcast_rows_per_cycle=1 bench_scatter_latency_cycles=6 synth_cells=43385 die_area_um2=54096 core_area_um2=53026 cell_area_um2=8470.2 wire_length_um=5.8444e+05 power_mw=96.74 period_ns=0.943 setup_slack_ns=0.063261 hold_slack_ns=0.008088 timed_endpoints=58024 exceptions=10 excepted_endpoints=1760 max_delays_ns=0.943
   SIGNOFF PASS granadilla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the README's. The own checks passed: all 17 chains shifted as listed, no control output was unknown after reset on the RTL or on the netlist (0 of 13 each), and no target failed. The routed DEF is the same file, byte for byte, as the one that the whole run of 7a3dafd judged. The GDS differs from that run's only in its header dates.

``make views`` in the same clone then built every hand-off view in 6 minutes 4 seconds, with every read-back passing and both broken bump maps refused.

An earlier clean-clone run of commit db1dcdf, before the scan script was rewritten, gave the same result in 26 minutes 47 seconds, and its views took 5 minutes 4 seconds. Its standalone SDCs, LEF and bump map were the same files as those built from the 7a3dafd layout, and its activity summary differed only in the simulators' run time (231 s against 213 s). The cause of the difference in time was not looked into.

Not run in the clones: ``make model``, the protocol models, whose last run was on the committed models, and flat timing of a chip with the block inside.
