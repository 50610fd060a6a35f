Integration notes
=================

Granadilla-XR is delivered as one flat hard block, ``granadilla``, of 294 x 184 um in ASAP7. It is placed once in each join cluster, takes its supply from the chip's bump array on M9, and is timed at the chip level from the Liberty models described here. The ports and their behaviour are given in the interface document, and the design in the specification.

Views
-----

``make views`` writes the views below into ``build/views`` from the routed database of the flow. The layout that they describe is the one that the last full sign-off run judged. The block's own scripts and intermediate files stay in ``build/views/run``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``granadilla.gds``
     - The final layout, the same file that sign-off's DRC and LVS read.
   * - ``granadilla.v``
     - The routed netlist, with scan, clock tree and repair buffers. Supply nets are not in it.
   * - ``granadilla.lef``
     - The abstract. Signal pins and the VDD and VSS pins on M9, with every layer from M1 to M9 closed beyond a 1 um rim at the edges. The Pad layer is blocked over the keep-out alone.
   * - ``granadilla_SS.lib``
     - Timing model at SS (0.63 V, 100 C), for setup.
   * - ``granadilla_FF.lib``
     - Timing model at FF, for hold.
   * - ``granadilla_TT.lib``
     - Timing model at TT, for power and early floorplanning.
   * - ``granadilla.spef``
     - The routed parasitics. The kit has one set of extraction rules, so this one file serves every corner.
   * - ``granadilla_func.sdc``, ``granadilla_shift.sdc``
     - Standalone constraints of the functional and the scan shift mode, with the port delays as numbers for the SS corner.
   * - ``granadilla_func_TT.sdc``, ``granadilla_func_FF.sdc``, and the same for ``shift``
     - The same at TT and FF.
   * - ``granadilla_bumps.txt``
     - Every bump over the block, with its centre, net, and each M9 strap of that net beneath its pad (x centre, width and extent). The monitor bump is listed as unconnected.
   * - ``granadilla_workload.saif``
     - Activity of the routed netlist over 1,000 core cycles of the peak workload.
   * - ``granadilla_workload.txt``
     - The window, clock, toggle and access rates of that activity.

Each timing model is written in a session that loads that corner alone, since a session with several corners gives every model the slow clock-to-output and hides hold misses at the top. The models are written from a copy of the functional SDC with the ``set_driving_cell`` lines removed, because a driving cell on the clock port would be counted into every arc. Their arcs count from the ``clk`` and ``reg_clk`` ports and include the block's clock tree. ``scan_en`` has no arc in them, since it is held at 0 in the functional mode.

``make views`` fails unless every view reads back. The abstract and the three models are read in a fresh session and their pins compared with the netlist's ports, and all 1,168 port bits agree in name and direction. Each model must have setup and hold arcs on every input and clock-to-output arcs on every output, on its own clock, and clock to output must fall from SS to TT to FF on every output. The abstract's pins must lie on the edges and layers given below, the keep-out must be obstructed on every routing and cut layer, and its VDD and VSS pins must match the grid's M8 and M9 straps. The bump map is compared with the M9 shapes of the GDS and their nets, and two broken maps kept with the project's test cases must be refused on every run.

The project's own SDC files take each port delay from the register nearest the mean clock arrival, through the sign-off installation's procedures. The standalone files handed off need nothing from that installation. Each port delay in them is the budget plus the mean late arrival at the registers for a maximum input delay, and the mean early arrival for a minimum one (less the mean early or late arrival for outputs), counted from the clock port with ``-clock``. The arrivals are those of the routed layout at the file's corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival, early to late (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 215.5 to 251.6
     - 164.7 to 191.4
     - 137.6 to 159.5
   * - ``reg_clk``
     - 97.9 to 116.0
     - 74.9 to 87.9
     - 62.2 to 72.8

Read back on the routed netlist and its SPEF, the standalone files give a worst port slack within 1.1 ps of the project's constraints at SS and within 0.3 ps for hold (at FF the standalone setup figure is 7.7 ps lower, the safe side).

The activity is made by ``make views`` from the testbench's ``+test=workload`` run on the routed netlist, with the kit's cell models and the macro models, and no timing. Every input offers a row in every cycle with random keys and payloads, scatter follows an overflowed build, and the engines are ready three cycles in four. The window covers core cycles 800 to 1,800 at 0.943 ns (754.6 to 1,697.6 ns), after the first row has left in cycle 660 and before the first lane ends its build in cycle 1,936. In that window 2.33 rows a cycle are taken and delivered, the flip-flops toggle 0.156 times a cycle on average (0.176 over the 11,373 whose value is known), the queues are accessed in 0.77 of the cycles, the sketches read and written in 0.58 and the partition buffers in 0.53. The 1,497 flip-flops that stay unknown are the merge, estimator and status registers, which have no reset and are loaded first at the decision. The file names the netlist's nets and every cell pin, and the router's power engine reads it back with all 211,361 pins annotated. The activity has no glitches, and it stops short of the specification's peak, in which every macro is accessed each cycle. Sign-off therefore counts each macro at its full-rate figure whatever the activity says.

Outline and pins
----------------

The origin is the lower left corner. Signal pins lie on the west, east and south edges, and the north edge has none. Each lane's and each engine's 132 pins are spread evenly over their span in the order ``tvalid``, ``tready``, ``tdata[0]`` to ``tdata[127]``, ``tuser[0]``, ``tuser[1]`` from north to south, alternating between M4 and M6 on each layer's tracks, about 0.34 um a pin on the west edge and 0.25 um on the east.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 22 24

   * - Ports
     - Edge
     - Layers
     - Span (um)
     - Pins
   * - ``row0_*``
     - west
     - M4, M6
     - y 139.0 to 183.0
     - 132
   * - ``row1_*``
     - west
     - M4, M6
     - y 93.0 to 137.0
     - 132
   * - ``row2_*``
     - west
     - M4, M6
     - y 47.0 to 91.0
     - 132
   * - ``row3_*``
     - west
     - M4, M6
     - y 1.0 to 45.0
     - 132
   * - ``engine0_*``
     - east
     - M4, M6
     - y 110.0 to 143.0
     - 132
   * - ``engine1_*``
     - east
     - M4, M6
     - y 75.0 to 108.0
     - 132
   * - ``engine2_*``
     - east
     - M4, M6
     - y 40.0 to 73.0
     - 132
   * - ``engine3_*``
     - east
     - M4, M6
     - y 5.0 to 38.0
     - 132
   * - ``clk``
     - south
     - M5
     - x 139.8
     - 1
   * - ``rst_n``
     - south
     - M5
     - x 279.2
     - 1
   * - ``reg_*``
     - south
     - M5
     - x 81.7 to 139.2
     - 75
   * - ``scan_*``
     - south
     - M5
     - x 1.1 to 292.9
     - 35

Signals inside the block use M1 to M7. M8 and M9 carry power alone, and the chip must route no signal over the block on any layer.

Keep-out and monitor bump
-------------------------

The 40 x 40 um square at the north-east corner (x 254 to 294, y 144 to 184) holds the cluster's thermal and process monitor. The block has no cell, pin or wire there on any layer, and its abstract blocks every layer there, Pad included. The bump at (275, 175) lies over it and carries the monitor's own supply. It is not connected to the block, and no M9 strap of the block reaches under it. Cells near that corner draw from the nearest bumps of each net, (225, 125) and (275, 75) for VDD and (275, 125) and (225, 175) for VSS, and the M5 and M7 straps on the east side are twice as dense to carry that current.

Power grid and bumps
--------------------

Bumps lie on a 50 um grid at (25 + 50i, 25 + 50j) um, VDD and VSS alternating in a checkerboard with VDD at (25, 25). Beneath each bump column the block has a group of seven pairs of M9 straps, VDD and VSS alternating, 1.6 um wide with a 1.0 um gap, 35.4 um across and centred on the column. A bump's 16 um pad covers three straps of its own net, and it is joined to those alone. M9 runs north-south and M8 east-west, and both reach the block's edges outside the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - y (um)
     - x 25
     - x 75
     - x 125
     - x 175
     - x 225
     - x 275
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - monitor
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The block is fed by 11 VDD and 12 VSS bumps, 23 in all, with three straps under each. ``granadilla_bumps.txt`` is written from the routed grid, not from the plan, so a bump without a strap of its net shows there as unconnected. Sign-off feeds the grid at those three straps under each of the 23 bumps.

The grid is judged against the specification's static drop limit at the block's own bumps, with the macros at their full-rate figures. The block is fed by the bumps on its own M9, with no chip grid between them, so it takes the whole limit of 3% at 1.25 times peak power, held as 2.4% at peak. The whole sign-off run of commit 7a3dafd read 2.12% (14.8 mV) on VSS and 1.75% (12.2 mV) on VDD at 96.7 mW, both at the sketch macros of the west edge. Any drop in the bumps and the package comes on top and is not counted here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - 12,261, chains 0 to 15
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - 609, chain 16

The two clocks are asynchronous and must be kept so at the chip level. Both are propagated inside the block. The block's clock insertion delay, from the port to its registers and macros, is in each model as its clock tree path. The table gives the earliest and latest arrival at register and macro clock pins, and the largest setup and hold skew between registers with uncertainty and the common-path credit included, from ``make check-targets`` on the layout of commit 7a3dafd.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
   * - ``clk``
     - 140 to 275
     - 148 setup, -110 hold
     - 90 to 176
     - 105 setup, -74 hold
   * - ``reg_clk``
     - 96 to 118
     - 196 setup, 58 hold
     - 59 to 75
     - 169 setup, 34 hold

The ``clk`` spread includes the macros, whose clock pins are placed about 40 ps ahead of the registers that drive them, and the branches of the 94 clock gates. The registers of each port group sit within 13 ps of the mean arrival (the sign-off run's port skew at FF). The chip's clock tree should balance against the mean arrivals of the standalone constraints above.

``rst_n`` and ``reg_rst_n`` are synchronous and active low, and each is registered twice inside the block. Each must be driven synchronously to its own clock, because it is timed as an input of that clock. Either may be asserted alone, for one cycle of its clock or longer.

A register-domain reset ends the register domain's side of a handshake in flight. The block relies on the ``reg_clk`` period being longer than the core's two-stage synchronizer delay, so that a request dropped by the reset stays low long enough for the core to see it fall before the register domain raises it again. At the specified 4 ns against 0.943 ns this holds with more than two core cycles to spare. The testbench's ``recovery`` run lands a reset of one and of four ``reg_clk`` cycles on every edge of both transfers at five phases between the clocks, and the handshake recovered in every case. A chip that runs ``reg_clk`` faster than about 2 ns, or the core clock slower, must check this again. A decision whose status transfer is in flight when the register domain leaves reset may still be delivered, as the interface allows.

The crossings between the clocks are held buses with a four-phase handshake through two-flip-flop synchronizers, all inside the block. Each crossing path is bounded by ``set_max_delay 943 -ignore_clock_latency`` in both directions, and its hold check is removed by ``set_false_path -hold``. No port of the block crosses between the clocks, so the chip needs no exception of its own for the block.

Scan
----

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, where every clock gate is open through its test enable. Chains 0 to 15 shift on ``clk`` and chain 16 on ``reg_clk``, and no chain crosses between the clocks. ASAP7's scan flip-flop has only an inverted output, so each chain inverts at every stage that takes it. The inversion of each stage is recorded in the chain list that the stitch writes beside the routed database. After the clock tree is built the chains are stitched again from the same ports, keeping the flip-flops of each tree leaf and of each clock gate's branch together, so that few hops cross between branches and need hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 15
     - ``clk``
     - 766 to 767
   * - 16
     - ``reg_clk``
     - 609

Port budgets
------------

Port delays count from the mean clock arrival at the registers, and the inside figure is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Outside
     - Left inside
   * - ``row<N>_*`` inputs
     - ``clk``
     - 400 ps
     - 515 ps
   * - ``engine<N>_*`` outputs
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``engine<N>_tready``
     - ``clk``
     - 400 ps
     - 515 ps
   * - ``reg_*``
     - ``reg_clk``
     - 1.6 ns
     - 2.28 ns

The models give the block's figures from the clock ports, with the clock tree included. The table gives the worst over each group in the models of commit 7a3dafd, at zero input transition and, for outputs, a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``row<N>_*`` setup
     - 172
     - 110
     - 76
   * - ``row<N>_*`` hold
     - 156
     - 126
     - 108
   * - ``engine<N>_tready`` setup
     - 85
     - 45
     - 27
   * - ``engine<N>_tdata``, ``tuser`` clock to output
     - 443
     - 322
     - 255
   * - ``engine<N>_tvalid`` clock to output
     - 519
     - 378
     - 298
   * - ``row<N>_tready`` clock to output
     - 430
     - 317
     - 253
   * - ``reg_*`` setup
     - 430
     - 297
     - 222
   * - ``reg_ack``, ``reg_rdata`` clock to output
     - 286
     - 203
     - 159

Less the mean late arrival at SS (252 ps), the engine outputs leave the block at most 268 ps after the clock reaches its registers, within the 445 ps left inside. The input hold figures are large because the inputs meet registers whose clock arrives 140 to 275 ps after the port. The chip's launching registers must cover them, which a chip tree balanced to the mean arrivals above does.

The models leave out path exceptions that have ``-to``, which here are the crossing bounds and hold removals between the clocks. Those paths run between registers inside the block, and every port arc in the models relates to one clock alone, so nothing is lost.

Estimates
---------

The SRAMs have a typical timing view alone. Sign-off derates them by 10% early and late at every corner, so every path through a macro, and the models' arcs near one, are estimates. The macros carry no power in their views, so power and static drop count each macro at its full-rate figure from the specification, 26.4 mW for the twelve. The workload's power (96.7 mW at TT in the sign-off run) and the drop above are estimates on that basis.

Checks run
----------

The views come from the layout that the whole sign-off run of commit 7a3dafd judged, with the same DEF and GDS. That run ended in SIGNOFF PASS. It checked the testbench on the RTL and the netlists, coverage and mutants, equivalence, the clock-domain crossings, setup and hold in both modes at SS, TT and FF with extracted parasitics and 5% on-chip variation, port budgets and clock skew, slew, capacitance and fanout, placement and routing, the power grid and static drop, DRC and LVS, and the goals, the outline's area among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result
     - ``func``
     - ``shift``
   * - Setup slack, SS
     - 63.3 ps
     - 783 ps
   * - Hold slack, FF
     - 8.1 ps
     - 8.1 ps
   * - Port skew, ``clk``, FF
     - 12.6 ps
     - 12.6 ps
   * - Worst static drop at peak
     - 2.12% (VSS)
     -
   * - SLVT cells
     - 2.38% of 51,324 (28% allowed)
     -

The rest of the cells are LVT, and the clock tree is SLVT. The project's own checks passed on the same layout: the scan shift simulation of the routed netlist through all 17 chains, the four-state reset simulation of the RTL and the netlist, and the targets that sign-off does not measure.

Antenna rules were not judged by sign-off on this kit. No flat timing of a chip with the block inside has been run, and the abstract and models were checked against the layout only as ``make views`` describes above. Hold inside the block has 8.1 ps at FF, on a scan hop, and may lose a few picoseconds when the block is timed flat inside the chip. The standalone SDCs were read back on the block alone. Scan shift timing is not in the models, since they are written from the functional mode.
