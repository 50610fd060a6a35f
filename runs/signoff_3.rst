Third whole sign-off
====================

The layout changed twice after the second whole run: the scan chains are stitched again along the clock tree, and the lane and engine pins are spread over their spans (see the record Scan-input hold and port pins). The first whole run on that layout (commit f3ff8eb) passed every check but the record, since the figures in ``runs/signoff.csv`` were those of the old layout:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 8470.2, recorded as 8729.1 (within 175)
           fail wire_length_um: 5.8444e+05, recorded as 5.6065e+05 (within 1.12e+04)

The testbench then gained its twelfth run, ``recovery``, and the hand-off views their standalone constraints and activity. None of those commits touches the RTL, the constraints or the flow, and the routed layout of commit 7a3dafd is the same DEF and GDS. The whole run of that commit, with ``--record``, took 22 minutes on 8 threads and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 429 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS granadilla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline's die area (54,096 um2, at most 54,096). The record check is not applicable in a run that writes the record. The next whole run compares with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second run (323dee6)
     - Third run (7a3dafd)
   * - Setup, func, SS
     - +49.3 ps
     - +63.3 ps
   * - Setup, shift, SS
     - +793 ps
     - +783 ps
   * - Hold, FF, both modes
     - +6.7 ps
     - +8.1 ps
   * - Static IR drop, VSS and VDD
     - 2.11%
     - 2.12% (14.8 mV) and 1.75% (12.2 mV)
   * - Power at the workload, TT
     - 96.9 mW
     - 96.7 mW
   * - Standard cell area
     - 8,729 um2
     - 8,470 um2
   * - Wire length
     - 560,654 um
     - 584,440 um
   * - Bench runs
     - 11
     - 12
   * - RTL check, compare points on random cycles alone
     - 245 of 41,826
     - 244 of 41,826

The project's own checks (``make checks``) passed on the same layout: all 17 chains shifted as listed (766 to 767 flip-flops on ``clk``, 609 on ``reg_clk``), no control output unknown after reset on the RTL or the netlist (13 of 13), SLVT 2.38% of 51,324 cells, utilization 52.84% of the core less the keep-out. ``make views`` built every view from the same layout in 4.6 minutes with all its read-backs passing. The 244 compare points that the RTL check leaves to 64 random runs of 20,000 cycles are the key hash registers (``u_key_hash.out_dest``, ``sketch_hash`` and the like), as before, and those runs found no difference.
