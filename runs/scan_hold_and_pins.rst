Scan-input hold and port pins
=============================

Scan-input hold
---------------

The layout of commit 323dee6 carried 7,145 hold buffers among its 54,444 placed standard cells. Walking back from every SI pin through buffers to the launching flip-flop found 2,979 of them on scan-input nets, ahead of 2,347 SI pins. The rest sat on functional paths. SI pins are hold-checked in ``func`` as well as in ``shift``, since the SI arc of the scan flip-flop is not conditioned on ``scan_en``, so every chain hop is repaired in both modes.

The flow's timer credits the common clock path. On a hop between two flip-flops of one leaf the report shows a credit of 35 ps (``clock reconvergence pessimism -34.76``), which removes the derate on the whole shared tree and leaves 0.3 ps. To find the cause, the tree of the 323dee6 layout was built again in a session outside the flow and stopped before hold repair, and ``flow/scan_hold.tcl`` split the hold slack of every SI pin at FF. Skew is the nominal difference between the capture and launch clock arrivals (the mean of early and late at each pin), and derate is what early and late leave on the two pins after the common-path credit. The means in the last three columns are over the pins below the flow's 5 ps margin.

.. code-block:: text

   relation        pins  below    worst   hold   skew  derate b_hold b_skew b_derate
   same_leaf       8464      0     12.7    6.1    0.0     0.2    0.0    0.0     0.0
   same_branch     1347     29    -36.6    5.9    0.1     4.3    5.6   17.7    17.5
   other_branch    3007   1032    -56.0    6.0   -0.0    12.9    6.0    9.0    16.6
   port              52      6    -21.5    4.1    0.0     0.0    3.5    0.0     0.0

A hop inside one leaf never fails. Almost every failing pin is a hop between the branches of two clock gates. That hop has 6 ps of library hold on SI and 8 ps of hold uncertainty, like any other, but it adds 9 ps of nominal skew and 17 ps of derate on the unshared part of the tree, which the 30 ps from clock to QN cannot cover. The stitch after the first global placement had ordered the chains by location alone, so 3,007 of 12,870 hops crossed between branches.

The chains are now stitched again in the clock-tree stage, before timing repair, from the same ports and with the same balance. The flip-flops of each leaf stay together, and the leaves of each branch, ordered by location. Chain ends still sit on the free tree, and where a chain has no free flip-flop, its end trades places with one from another chain, so the lengths stay. The same report from the flow on commit f3ff8eb:

.. code-block:: text

   relation        pins  below    worst   hold   skew  derate b_hold b_skew b_derate
   same_leaf      12218      0     12.2    6.0    0.0     0.2    0.0    0.0     0.0
   same_branch      470     10    -14.8    5.6   -0.0     4.0    5.7    6.7    12.1
   other_branch     165     20    -20.4    5.1   -0.1    10.9    5.9    9.3    14.6
   port              17      1    -12.9   -2.2    0.0     0.0    5.8    0.0     0.0
   buffers on SI nets 17, SI pins below the limit 31

At the end of the flow, ``scan_hold_final.txt`` counts 134 buffers on SI nets, 17 of which are the scan-in ports' own buffers, and no SI pin below 0.

Most of the 4,064 hold buffers left are on ports. Before repair on the new layout, 1,530 endpoints were below the 5 ps margin at FF: 601 registers behind input ports, 390 output ports, 380 registers fed across two clock-gate branches, 131 macro write-data pins and 29 SI pins. The port budgets have a minimum delay of 0 from the mean clock arrival, so an input reaches its register a buffer's delay after the early mean, against a capture clock taken late with 5% derate on about 150 ps of tree, 8 ps of uncertainty and the library's hold. Those buffers follow from the specification's budgets. The functional ones between gate branches would need a tree that balances gated against free branches more closely, which has not been tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 323dee6 (location order)
     - f3ff8eb (tree order)
   * - Buffers on SI nets
     - 2,979
     - 134
   * - Hold buffers, all
     - 7,145
     - 4,064
   * - Placed standard cells, without taps and fill
     - 54,444
     - 51,324
   * - Standard cell area (sign-off ``cell_area_um2``)
     - 8,729 um2
     - 8,470 um2
   * - Power at the workload (sign-off, TT)
     - 96.93 mW
     - 96.74 mW
   * - Hold at FF, ``func``
     - +6.7 ps
     - +8.1 ps
   * - Hold at FF, ``shift``
     - +6.7 ps
     - +8.1 ps
   * - Setup at SS, ``func``
     - +49.3 ps
     - +63.3 ps
   * - Setup at SS, ``shift``
     - +793 ps
     - +783 ps
   * - Chains 0 to 15, chain 16
     - 765 to 769, 609
     - 766 to 767, 609

In both layouts the worst hold in both modes is a hop into an SI pin: ``tail[69]`` to ``head[72]/SI`` in lane 2's row input before, and ``read_valid`` to ``partial_valid/SI`` across lane 2's sketch units after. The figures of 323dee6 are from ``signoff run --only slack`` on that commit's layout rebuilt at commit c84eef4 (the flow is unchanged between them, and setup and hold repeated to the femtosecond), and from its whole run in ``runs/signoff.csv``. Those of f3ff8eb are from its whole sign-off run. The scan shift simulation of the routed netlist passed on all 17 chains with the new order (``make checks`` on the final layout).

Port pins
---------

Placed by the pin placer within their spans, the engine and lane pins bunched where their registers were: engine 1's 132 pins took 8.6 um of its 35 um. The floorplan now places each lane's and each engine's pins evenly over its span in order of bit, alternating M4 and M6 on the tracks of each layer, as the specification gives. The M6 pins are 0.070 um long so that each meets the layer's minimum area. The layout before also has location-ordered chains, so the two columns differ in both changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 323dee6 (placer's pins)
     - f3ff8eb (spread pins)
   * - Setup at SS, ``func`` (sign-off)
     - +49.3 ps
     - +63.3 ps
   * - Global route, gcell edges over the adjusted capacity, first pass
     - 25 (by 26 tracks)
     - 35 (by 37 tracks)
   * - Global route, after repair
     - 23 (by 24 tracks)
     - 26 (by 28 tracks)
   * - Overflow of the real capacity
     - 0
     - 0
   * - Router violations, DRC deck
     - 0, clean
     - 0, clean
   * - Wire length (sign-off)
     - 560,654 um
     - 584,440 um

The wires from the spread pins to the port registers add 4% of wire length and a few congested gcell edges near the east edge, which the router resolved. Setup did not suffer, since the port registers are placed beside their pins and the worst paths lie inside the block. Two flow runs on the tree-ordered chains, with and without the spread pins (the flow's final report on its own extraction, M6 pins then 0.068 um long), gave setup +73.6 ps and +68.7 ps.

The picture before (``runs/pins_before.png``, made from the 323dee6 layout by the flow's picture target and reduced as ``make doc/layout.png`` does) shows the bunched pins on both edges. The README's picture shows the layout after.
