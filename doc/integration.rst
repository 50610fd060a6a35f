Integration notes
=================

Granadilla-XR is delivered as one flat hard block, ``granadilla``, in ASAP7, of 294 x 184 um for the 1.06 GHz part and the 1.2 GHz grade, and 350 x 219 um for the derivative with 1,024-row queues. It is placed once in each join cluster, takes its supply from the chip's bump array on M9, and is timed at the chip level from the Liberty models described here. The ports and their behaviour are given in the interface document, and the design in the specification.

Release 1.1
-----------

Release 1.1 adds one register field, ``GUARD`` in bits 3:1 of ``CONTROL``, and changes nothing else at the ports. It is made as a functional ECO on the routed layout of release 1.0.1, so the outline and the pins are those given below.

``GUARD`` adds a margin to the merged estimate before it is compared with the thresholds, as the interface document gives it in its section Decision. Software sets it. The reset value 0 keeps the decision of release 1.0.1. A build whose distinct count equals an engine's table size is then broadcast about half the time, and a broadcast build larger than a table overflows it. ``GUARD`` 3 adds about 3.1%, one standard error of the 1,024-register sketch, and is a suggested starting value rather than a rule. A larger value gives up more broadcast builds near the table size, and a smaller one risks more overflowed tables. ``BROADCAST_EN`` shares the word, so a write of ``CONTROL`` sets both, for example 0x00000007 for broadcast with ``GUARD`` 3. Software written for release 1.0.1 that writes ones to bits 3:1 of ``CONTROL`` now sets a margin.

The ECO changes the GDS, the netlist, the SPEF, the Liberty models and standalone SDC, which are written anew from the ECO layout, and the activity files. It does not change the LEF: ``make views`` compares every pin and the size of the abstract with release 1.0.1's and refuses any difference, and the bump map is compared byte for byte. Worst setup inside the block is now 51.6 ps at SS, on the new compare, and worst hold 6.6 ps at FF, on a scan hop into a new flip-flop (runs record Release 1.1), so a chip that relied on release 1.0.1's 8.1 ps of hold inside the block has 1.5 ps less.

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 adds a second grade of the block for a core clock of 0.833 ns (1.2 GHz). It drops into the 1.06 GHz part's place: the grade is built from release 1.1's RTL and laid out afresh, and keeps the same outline, pins and bump map.

The two grades share:

- the outline, 294 x 184 um, the keep-out and the monitor bump at (275, 175) um;
- every pin, on the same layer, place and size: ``make GRADE=1200 grade-views`` compares each pin of the grade's LEF and the abstract's size with release 1.0.1's and refuses any difference;
- the bump map, compared byte for byte, and M9 with its straps under each bump column;
- the function, ports and registers of release 1.1, ``GUARD`` included, and the same testbench, which the grade's sign-off runs at 0.833 ns;
- the scan architecture: 16 chains on ``clk`` within 1% (766 to 767 flip-flops) and chain 16 of 615 on ``reg_clk`` alone, with the same scan ports.

They differ in:

- Timing models and standalone SDC: the grade's are written from its own layout at ``clk`` 0.833 ns, and the views check that the handed-off period and both crossing bounds (833 ps) are the grade's. Port delays outside the block are the same 400 and 470 ps, so the block leaves 405 and 335 ps inside (specification, Speed grades). Worst setup inside the grade is +43.8 ps at SS and worst hold +5.4 ps at FF (sign-off, release run of the grade), 1.2 ps less hold than release 1.1's +6.6 ps.
- The netlist, SPEF, GDS and placement: every cell is placed afresh, with 3,407 SLVT cells (6.69%) and 3,378 hold buffers.
- Clock figures: the grade's insertion at the flip-flops is 239 to 272 ps at SS and 158 to 179 ps at FF on ``clk``, against 232 to 275 and 145 to 176 ps on the 1.06 GHz part, so a chip built for one grade must balance ``clk`` again for the other.
- Power: the grade draws 64.5 mW at TT as the specification accounts it over the scatter peak (34.55 mW of standard cells and 29.96 mW of macros at the grade's full-rate figures: 3.40, 2.27 and 1.82 mW a macro), against 56.6 mW for the 1.06 GHz part; sign-off counts 118.0 mW over the workload peak, the basis of its drop, against 104.3 mW.
- Drop: the grid's M7 straps are doubled over the west 38 um of the core, where the drop was highest; M8 and M9 are unchanged. Sign-off reads 2.18% (15.3 mV) on VSS beside lane 3's sketch macro and 1.79% (12.6 mV) on VDD, against 2.4%, at the grade's power.

``make GRADE=1200 grade-views`` writes the grade's views into ``build/grade_1200/views``, with the same files and names as the list below.

Release 1.3: revision B
-----------------------

Revision B is the 1.06 GHz part laid out afresh from release 1.1's RTL, in release 1.0.1's outline, with the same pins, bump map, function, scan chains and timing constraints. It replaces the ECO layout of release 1.1 as the 1.06 GHz hand-off once its release run gives SIGNOFF PASS, and drops into the same place. ``make GRADE=revb revb-views`` writes its views into ``build/revb/views``, with the same files and names as the list below, and compares every pin of its LEF and its bump map with release 1.0.1's.

It differs from the ECO layout in:

- the netlist, SPEF, GDS and placement, with 1,373 hold cells in place of 4,069 hold buffers and 672 spare cells (below);
- the clock tree, built afresh, with the clock gates of each lane's row input registers joined one level up the tree: their registers arrive between 12.7 ps after and 11.3 ps before the mean at FF, against up to 17.9 ps after it before the move (the clock tree step's estimate), within the clocks check's bound on port registers;
- timing inside the block, which is given in the README's targets table and the runs record Release 1.3.

Release 1.4: revision B1
------------------------

Release 1.4 adds one register bit, ``STATUS.OVERFLOW_SEEN`` in bit 2, set by every build that overflows and cleared by software with a write of 1 to bit 2 of ``STATUS`` (write one to clear). The other bits of ``STATUS`` stay read-only. A read of any status register at the edge at which a new status copy arrives returns the old value, so the first read that returns the new ``DECISIONS`` is one edge after the arrival, and a clearing write at the arrival edge leaves the flag set. The interface document gives the full behaviour, resets included.

Revision B1 is made on revision B's routed layout in metal alone, from eleven of its spare cells, and replaces revision B as the 1.06 GHz hand-off once its release run gives SIGNOFF PASS. It keeps every cell, place, pin, the outline and the bump map, so it drops into the same place. ``make GRADE=revb1 revb1-views`` writes its views into ``build/revb1/views``.

- Masks: the 12 layers V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 change (``make GRADE=revb1 revb1-masks``). The base layers up to M1 and the power-only V7, M8, V8 and M9 are unchanged.
- Scan: the flag's flip-flop (``spare_1_SDFHx1_1``) is in chain 16 after ``snapshot[63]``, so chain 16 holds 616 flip-flops and shows at ``scan_out[16]`` the bit shifted in, not its complement (inversion 0, against 1 for revision B). A tester program for revision B must be given the new chain list (``build/revb1/flow/scan_chains.txt``).
- Spares used: in group 1 (x = 144 um, y = 16 um) the NAND2, NOR2, INVx1, INVx2, AOI21, OAI21 and the second SDFH; in group 2 the NOR2 and the OAI21; in group 5 the NOR2 and the NAND2. Group 1 keeps its ties, one SDFH, the XOR2 and the BUFx2; groups 2 and 5 keep ten cells each; the other 53 groups are whole. ``build/revb1/flow/spares_used.txt`` lists the cells in use.
- Timing, power and views: as for revision B, with the figures of the runs record Release 1.4.

Release 1.5: the derivative with 1,024-row queues
-------------------------------------------------

Release 1.5 is a derivative of release 1.4 in which each lane's replication queue holds 1,024 rows, in two macros a lane, so the block holds 16 macros. It keeps release 1.4's ports, clocks, modes, reset behaviour and registers, ``GUARD`` and ``OVERFLOW_SEEN`` included, and adds the read-only register ``QUEUE_ROWS``. A build overflows at its 1,025th row on a lane, against the 513th on the released parts. The derivative is laid out afresh in an outline of its own, so it does not drop into the released parts' place. The specification gives its design in section Derivative with 1,024-row queues.

Outline, keep-out and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 350 x 219 um (76,650 um2). The keep-out is the 40 x 40 um square at the north-east corner (x 310 to 350, y 179 to 219), and it holds the cluster's monitor as on the released parts.

The pins keep release 1.0.1's edges and order along each edge, and ``make GRADE=q1k q1k-views`` compares the LEF's pin order on each edge with release 1.0.1's. The row and engine pins are spread over the new edges. Each lane's 132 row pins lie over its quarter of the west edge, and each engine's 132 pins over a 35 um slot of the east edge below the keep-out, alternating between M4 and M6 as before. The register and test pins keep release 1.0.1's places on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Edge
     - Layers
     - Quarter or slot (um)
   * - ``row0_*``
     - west
     - M4, M6
     - y 164.25 to 219.0
   * - ``row1_*``
     - west
     - M4, M6
     - y 109.5 to 164.25
   * - ``row2_*``
     - west
     - M4, M6
     - y 54.75 to 109.5
   * - ``row3_*``
     - west
     - M4, M6
     - y 0 to 54.75
   * - ``engine0_*``
     - east
     - M4, M6
     - y 144 to 179
   * - ``engine1_*``
     - east
     - M4, M6
     - y 109 to 144
   * - ``engine2_*``
     - east
     - M4, M6
     - y 74 to 109
   * - ``engine3_*``
     - east
     - M4, M6
     - y 39 to 74
   * - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``
     - south
     - As release 1.0.1
     - As release 1.0.1 (see Outline and pins below)

Bump map
~~~~~~~~

The grid is revision B's, but its bumps are set from the keep-out's centre (330, 199) rather than from the die's origin. Bumps lie at (30 + 50i, 49 + 50j) um, VDD and VSS alternating in a checkerboard with VDD at (30, 49). The bump at (330, 199) lies wholly over the keep-out and carries the monitor's own supply, and it is not connected to the block. A grid from the die's origin would leave no bump wholly over the keep-out on this height. ``granadilla_bumps.txt`` in the derivative's views lists each bump with its centre and net, in the same form as for the released parts.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - y (um)
     - x 30
     - x 80
     - x 130
     - x 180
     - x 230
     - x 280
     - x 330
   * - 199
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - monitor
   * - 149
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 99
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 49
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

``QUEUE_ROWS`` at word address 0x12 reads 0x00000400 on the derivative and ignores writes. On the released parts 0x12 is unmapped and reads 0, which software takes as 512. Software reads 0x12 to learn the queue depth, and with it the build size at which a lane overflows.

Views and figures
~~~~~~~~~~~~~~~~~

``make GRADE=q1k q1k-views`` writes the derivative's views into ``build/q1k/views``, with the same files and names as the list in Views below: the GDS, the LEF, the timing models of the functional and scan shift modes at SS, TT and FF, the netlist, the SPEF, the standalone SDC files, the bump map, and the activity of the ``workload`` and ``scatter`` runs over their peak windows (cycles 1,300 to 2,300 and 1,800 to 3,400). The figures below come from the derivative's release run of release 1.6 on commit 3ac2782 and from ``make GRADE=q1k q1k-checks`` and ``q1k-power-runs`` on its layout (runs record Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Derivative
   * - Setup slack at SS, ``func``
     - +58.7 ps
   * - Hold slack at FF, ``func``
     - +6.8 ps
   * - Clock insertion at the flip-flops, ``clk``, SS and FF
     - 230.1 to 308.9 ps at SS, 159.2 to 211.1 ps at FF
   * - Utilization of the core less the keep-out, routed
     - 52.08%
   * - SLVT cells
     - 2.17% of placed cells
   * - Peak power at TT as the specification counts it
     - 68.7 mW, estimate (workload window)
   * - Power at TT as sign-off counts it, ``workload`` window
     - 128.4 mW, estimate
   * - Worst static drop at peak
     - 2.30% on VSS, 2.06% on VDD, estimate

Release 1.6
-----------

Release 1.6 mends two faults of delivery in every handed-off part and lays out each part again. The ports, registers, pins, bump maps, outlines, clocks and constraints are unchanged.

- A lane's 512-row queue takes at most 511 rows while its read pointer is odd (specification, section Queue fill rule), so the lane's ``row<N>_tready`` can fall at its 511th queued row. No rule of the interface changes.
- After a core reset of one edge, ``engine<N>_tvalid`` stays low from edge R+2 until rows taken after the reset arrive, as the interface gives it, also at power-up.
- Revision C replaces revision B1 as the 1.06 GHz hand-off. It is laid out afresh from release 1.4's function with the mends, so its netlist, SPEF, GDS, placement, clock tree, scan chain order and timing models are new, and a tester program needs its chain list (``build/revc/flow/scan_chains.txt``). ``OVERFLOW_SEEN`` is the synthesized flip-flop ``u_control_path.u_register_file.overflow_seen`` in chain 16 (616 flip-flops), not a spare. The LEF and bump map equal release 1.0.1's (``make GRADE=revc revc-views``), so it drops into the same place.
- The 1.2 GHz grade and the derivative are laid out again with their own settings. Their outlines, pins and bump maps are unchanged, and their netlists, timing models and chain lists are new.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release runs of release 1.6)
     - Revision C
     - 1.2 GHz grade
   * - Setup slack at SS, ``func``
     - +66.5 ps
     - +26.8 ps
   * - Hold slack at FF, ``func``
     - +7.6 ps
     - +6.3 ps
   * - Clock insertion at the flip-flops, ``clk``, SS and FF
     - 209.3 to 290.5 ps at SS, 143.0 to 191.5 ps at FF
     - 228.1 to 266.1 ps at SS, 147.4 to 176.0 ps at FF
   * - Clock insertion at the flip-flops, ``reg_clk``, SS
     - 114.7 to 119.5 ps
     - 107.4 to 116.8 ps
   * - Peak power at TT as the specification counts it
     - 55.9 mW, estimate (scatter window)
     - 64.8 mW, estimate (scatter window)
   * - Power at TT as sign-off counts it, ``workload`` window
     - 103.9 mW, estimate
     - 118.1 mW, estimate
   * - Worst static drop at peak
     - 2.15% on VSS, 1.79% on VDD, estimate
     - 2.19% on VSS, 1.77% on VDD, estimate

The clock figures are those of ``make GRADE=revc revc-checks`` and ``make GRADE=1200 grade-checks``, and the power figures those of the power runs (runs record Release 1.6).

Spare cells
-----------

The block holds 56 spare cell groups for metal-only changes, on a grid that leaves every placed cell within 25 um of a group. Each group is one row of 12 cells: TIELOx1 and TIEHIx1, two SDFHx1 flip-flops, NAND2x1, NOR2x1, INVx1, INVx2, AOI21x1, OAI21x1, XOR2x1 and BUFx2, all LVT. ``runs/revc_spares.txt`` lists every spare of revision C by instance, cell, lower left corner and group, at the places of revision B's, and ``runs/q1k_spares.txt`` the derivative's 62 groups. ``make GRADE=<grade> spare-list`` writes the list from the routed layout.

The gates' inputs are tied to the group's TIEHIx1, and the flip-flops' D, SI and SE to its TIELOx1, so each spare flip-flop holds its state and stays out of shift. Outputs are open. Each spare flip-flop is clocked by ``clk`` from the nearest leaf of a branch without a clock gate. The spares are placed, locked and kept from repair, and the gates, ties and tie nets are set dont_touch in the layout database, which refuses a new connection to them until that is cleared.

A metal-only change is made as release 1.4's was, with the scripts that run at commit 9cf8ba1 adapted to the handed-off layout:

1. Write the RTL change as a patch in ``eco/``, applied to a copy after the earlier patches, with its tests, and the gate-level change as a file like ``eco/overflow_seen.gates``: the base nets it joins, each found by a query, and one line for each gate or flip-flop with its spare type and pins.
2. ``flow/revb1.tcl`` binds each gate to the nearest free spare of its type, releases its tied inputs, connects it, moves a flip-flop to the nearest leaf of the free tree that the file names, stitches it into the nearest chain of its clock, and routes the touched nets again on M2 to M7. It stops if any cell moved or changed. A change on revision C starts from its routed layout (``build/revc/flow/9_final.odb``), whose spares are all free.
3. Close hold on the touched paths without new cells, by the choice of leaf and of the nets taken, by spare buffers, or by routing, and sign off again with a ``[frozen]`` table on the base's DEF.

Views
-----

``make GRADE=revc revc-views``, ``make GRADE=1200 grade-views`` and ``make GRADE=q1k q1k-views`` write the views below into ``build/revc/views``, ``build/grade_1200/views`` and ``build/q1k/views``. Release 1.0.1's, against which the pins and bump map are compared, are written into ``build/views_1_0_1`` by the same rules. The block's own scripts and intermediate files stay in each folder's ``run``.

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
     - Timing model of the functional mode at SS (0.63 V, 100 C), for setup.
   * - ``granadilla_FF.lib``
     - Timing model of the functional mode at FF, for hold.
   * - ``granadilla_TT.lib``
     - Timing model of the functional mode at TT, for power and early floorplanning.
   * - ``granadilla_shift_SS.lib``, ``granadilla_shift_FF.lib``, ``granadilla_shift_TT.lib``
     - Timing models of the scan shift mode at the same corners.
   * - ``granadilla.spef``
     - The routed parasitics. The kit has one set of extraction rules, so this one file serves every corner.
   * - ``granadilla_func.sdc``, ``granadilla_shift.sdc``
     - Standalone constraints of the functional and the scan shift mode, with the port delays as numbers for the SS corner.
   * - ``granadilla_func_TT.sdc``, ``granadilla_func_FF.sdc``, and the same for ``shift``
     - The same at TT and FF.
   * - ``granadilla_bumps.txt``
     - Every bump over the block, with its centre, net, and each M9 strap of that net beneath its pad (x centre, width and extent). The monitor bump is listed as unconnected.
   * - ``granadilla_workload.saif``
     - Activity of the routed netlist over cycles 800 to 1,800 of the testbench's ``workload`` run, the window on which sign-off judges power and static drop.
   * - ``granadilla_scatter.saif``
     - Activity of the routed netlist over cycles 1,800 to 3,400 of the ``scatter`` run, whose standard cells draw the most.
   * - ``granadilla_workload.txt``, ``granadilla_scatter.txt``
     - The window, clock, toggle and access rates of each activity.

Each timing model is written in a session that loads that corner and mode alone, since a session with several corners gives every model the slow clock-to-output and hides hold misses at the top. The models are written from a copy of the mode's SDC with the ``set_driving_cell`` lines removed, because a driving cell on the clock port would be counted into every arc. Their arcs count from the ``clk`` and ``reg_clk`` ports and include the block's clock tree. ``scan_en`` has no arc in either set, since each mode holds it constant (0 in ``func``, 1 in ``shift``).

``make views`` fails unless every view reads back. The abstract and the six models are read in a fresh session and their pins compared with the netlist's ports, and all 1,168 port bits agree in name and direction. Each model must carry its mode's library name, setup and hold arcs on every input and clock-to-output arcs on every output, on its own clock, and clock to output must fall from SS to TT to FF on every output. The shift models are also compared with the functional ones, table by table. The abstract's pins must lie on the edges and layers given below, the keep-out must be obstructed on every routing and cut layer, and its VDD and VSS pins must match the grid's M8 and M9 straps. The bump map is compared with the M9 shapes of the GDS and their nets, and two broken maps kept with the project's test cases must be refused on every run.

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

Read back on the routed netlist and its SPEF, the standalone files give a worst port setup slack 13.7 ps below the project's constraints at SS, 5.8 ps below at TT and 11.3 ps below at FF, the safe side, and a worst port hold slack within 1.0 ps of theirs at every corner (``make views``, ``build/views/run/sdc_*_check.log``). The functional and shift files agree on hold, and on setup in shift within 0.2 ps. An earlier version of these notes gave 1.1 ps for setup at SS, and the check logs of the final layout give the figures above.

The activities are made by ``make views`` from two testbench runs on the routed netlist, with the kit's cell models and the macro models, and no timing. Each file names the netlist's nets and every cell pin, and the router's power engine reads it back with all 211,361 pins annotated. Neither has glitches.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Activity
     - ``granadilla_workload.saif``
     - ``granadilla_scatter.saif``
   * - Run
     - ``workload``: every input offers a row in every cycle, scatter follows an overflowed build, engines ready three cycles in four
     - ``scatter``: every input offers a probe row in every cycle, engines always ready
   * - Window
     - Cycles 800 to 1,800, 754.635 to 1,697.635 ns
     - Cycles 1,800 to 3,400, 1,697.635 to 3,206.435 ns
   * - First row delivered
     - Cycle 660
     - Cycle 1,461
   * - Rows a cycle, taken and delivered
     - 2.33
     - 3.06
   * - Toggles per flip-flop per cycle (over those known)
     - 0.156 (0.176)
     - 0.140 (0.178)
   * - Flip-flops unknown through the window
     - 1,497
     - 2,728
   * - Macro accesses per cycle: queues, sketches, partition buffers
     - 0.77, 0.58, 0.53
     - none
   * - Power at TT as sign-off counts it (standard cells)
     - 104.30 mW (29.71 mW)
     - 103.82 mW (30.24 mW)

The workload window lies after the first row has left and before the first lane ends its build in cycle 1,936, and sign-off judges power and static drop over it. In the scatter window the probe rows pass no macro, so its macros show no access, and its standard cells draw the most of any run measured. The flip-flops that stay unknown are registers with no reset that the run has not loaded yet, such as the merge, estimator and status registers (loaded first at the decision) and, in the scatter run, also registers of the partition buffers and output stages, which take data from partition buffer macros that the run never reads. The activity stops short of the specification's peak, in which every macro is accessed each cycle, so the macros' power is taken from the specification's figures (see Power below).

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

The grid is judged against the specification's static drop limit at the block's own bumps, at the power that sign-off counts over the workload peak (see Power below). The block is fed by the bumps on its own M9, with no chip grid between them, so it takes the whole limit of 3% at 1.25 times peak power, held as 2.4% at peak. The whole sign-off run of commit 2652c86 read 2.16% (15.1 mV) on VSS, at the sketch macro of lane 3 on the west edge, and 1.81% (12.7 mV) on VDD, at a clock buffer near the west edge, at 104.3 mW. Any drop in the bumps and the package comes on top and is not counted here.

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

The two clocks are asynchronous and must be kept so at the chip level. Both are propagated inside the block. The block's clock insertion delay, from the port to its registers and macros, is in each model as its clock tree path. The table gives the figures of the flip-flops alone, from ``make check-targets`` on the final layout (commit 3bf2a27 and later, same DEF as 7a3dafd). Insertion is the late arrival at the flip-flop clock pins, with 5% derate, and the earliest early arrival is given beside it. Skew is the largest between two flip-flops joined by a path, with the clock uncertainty (``clk`` 28 ps setup and 8 ps hold, ``reg_clk`` 120 ps setup and 8 ps hold) and the common-path credit included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (ps)
     - SS
     - FF
   * - ``clk`` insertion, 12,261 flip-flops
     - 231.9 to 274.7 (spread 42.9), earliest early 198.8
     - 144.4 to 175.6 (spread 31.2), earliest early 124.3
   * - ``clk`` flip-flop skew, setup and hold
     - 89.3 and -68.1
     - 68.0 and -46.3
   * - ``clk`` worst clock gate enable slack, setup and hold
     - 62.2 and 105.8
     - 297.9 and 50.8
   * - ``reg_clk`` insertion, 609 flip-flops
     - 113.8 to 117.9 (spread 4.1), earliest early 95.7
     - 69.6 to 75.3 (spread 5.6), earliest early 59.5
   * - ``reg_clk`` flip-flop skew, setup and hold
     - 136.6 and -22.5
     - 130.5 and -18.5
   * - ``reg_clk`` worst clock gate enable slack, setup and hold
     - 1,912.5 and 140.8
     - 2,081.8 and 76.9
   * - Macro clock lead on the mean register arrival, from the clock tree step
     - 33.3 to 85.6
     - 16.4 to 47.6

The clock gates' own clock pins sit upstream of their branches, and the macros are clocked ahead of the registers that drive them, so neither is counted in the flip-flop figures. Taken over every register and macro clock pin, the ``clk`` arrivals run from 140 to 275 ps at SS and 90 to 176 ps at FF, the earliest being a macro. The worst enable check of a clock gate at SS is on the head gate of lane 0's row input (62.2 ps). The registers of each port group sit within 13 ps of the mean arrival (the sign-off run's port skew at FF). The chip's clock tree should balance against the mean arrivals of the standalone constraints above. The runs record Clock tree of the final layout says where the flip-flop spread comes from.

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

The chip times scan shift through the block with the shift models in place of the functional ones, in its own shift mode. Chains 0 to 15 enter and leave on ``clk`` and chain 16 on ``reg_clk``, as in the standalone ``granadilla_shift*.sdc`` files, and the chip holds ``scan_en`` at 1 by case analysis as the block does. The shift models differ from the functional ones by at most 0.3 ps in any table (``make views`` prints the figure at each corner), because the scan flip-flops check both their data and their scan inputs in either mode, and the clock gates pass the clock in both. ``scan_en`` itself has no arc in either set. It reaches the test enable of every scan flip-flop and clock gate inside the block, so the chip must switch it while the clocks are stopped, or time it flat from the routed netlist and SPEF.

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

The models give the block's figures from the clock ports, with the clock tree included. The table gives the worst over each group in the functional models of the final layout, at zero input transition and, for outputs, a 10 fF load.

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

Power
-----

The block's peak power, as the specification accounts it, is 56.6 mW at TT: 30.2 mW of standard cells in the peak window of the ``scatter`` run and 26.4 mW for the twelve macros at their full-rate figures (3.0 mW for each 256x256, 2.0 mW for each 64x256 and 1.6 mW for each 128x64 two-port). That is the figure to budget for the block. The macro figures stand for the real SRAMs, whose own power the kit's fakeram views do not model.

Sign-off counts power differently. It adds the specification's figure to every macro on top of the power that the kit's Liberty views of the macros give at the run's activity (about 3.0 to 3.2 mW for each single-port macro and 5.8 mW for each two-port one, 47 to 48 mW for the twelve), so each macro is counted twice. Static drop is judged at that larger figure, 104.3 mW over the peak window of the ``workload`` run, which draws the most of the runs measured as sign-off counts power. It is 1.84 times the specification's peak, so the drop limit, set at 1.25 times peak, is judged with margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power at TT (mW), sign-off power check
     - ``workload`` window
     - ``scatter`` window
     - ``broadcast`` window
   * - Clock network
     - 5.26
     - 5.14
     - 3.75
   * - Sequential
     - 12.21
     - 11.60
     - 6.84
   * - Combinational
     - 12.25
     - 13.50
     - 5.67
   * - Standard cells
     - 29.71
     - 30.24
     - 16.26
   * - Macros, kit Liberty power
     - 48.19
     - 47.19
     - 47.48
   * - Macros, specification's full-rate figures
     - 26.40
     - 26.40
     - 26.40
   * - Total as sign-off counts it
     - 104.30
     - 103.82
     - 90.14
   * - Total as the specification counts it
     - 56.11
     - 56.64
     - 42.66

The windows are cycles 800 to 1,800 of ``workload``, 1,800 to 3,400 of ``scatter`` and 2,200 to 3,700 of ``broadcast``, measured by ``make power-runs`` on release 1.0.1's layout. ``make eco-power-runs`` measured the same windows on the release 1.1 ECO layout: every group within 0.01 mW of the figures above (runs record Release 1.1), so the table holds for both releases. Over whole runs, which include setup and drain, the ``workload`` run averages 96.7 mW as sign-off counts it (22.7 mW of standard cells) and ``scatter`` 94.8 mW. The runs record Power at the peak has every run measured. Glitch power is not counted, and leakage is at TT only (1.65 mW over the whole ``workload`` run).

Estimates
---------

The SRAMs have a typical timing view alone. Sign-off derates them by 10% early and late at every corner, so every path through a macro, and the models' arcs near one, are estimates. The macro power above is the specification's figure plus the kit's placeholder Liberty power, not a model of the real SRAMs, so the power and the static drop are estimates.

Checks run
----------

The views come from the layout that the whole sign-off run of commit 2652c86 judged with the release bars, the same DEF as that of 7a3dafd. That run ended in SIGNOFF PASS. It checked the testbench on the RTL and the netlists, coverage and mutants, equivalence, the clock-domain crossings, setup and hold in both modes at SS, TT and FF with extracted parasitics and 5% on-chip variation, port budgets and clock skew, slew, capacitance and fanout, placement and routing, the power grid and static drop, DRC and LVS, and the goals, the outline's area among them. Its DRC ran on one draw of the die's windows, and further draws are recorded in the runs record DRC coverage (see DRC below).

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
     - 2.16% (VSS)
     -
   * - SLVT cells
     - 2.38% of 51,324 (28% allowed)
     -

The rest of the cells are LVT, and the clock tree is SLVT. The project's own checks passed on the same layout: the scan shift simulation of the routed netlist through all 17 chains, the four-state reset simulation of the RTL and the netlist, and the targets that sign-off does not measure.

DRC
~~~

Sign-off runs the kit flow's KLayout deck on a draw of 114 of the die's 570 windows of about 10 um, not on the whole die, and allows no marker in the rules that it judges. The whole sign-off run's draw and 63 further draws with other seeds together covered 548 of the 570 windows (96.1%), each with no marker in a judged rule. The 16 windows of the empty keep-out are not counted, since the command's files for them hold no wiring and cannot be placed, and six others were reached by no judged draw: (5,4), (6,11) and (28,11) wholly over macros, (15,17), (25,16) and (25,17), whose placed cells are decap, filler and tap cells only (column, row from the south-west corner, 9.8 x 9.68 um each). The runs record DRC coverage has each draw and how the seeds were chosen.

Markers in 14 of the deck's rules are counted but not judged, because stock ASAP7 blocks break the same rules. The whole sign-off run's draw held 186,354 of them:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Rules
     - The deck's description
     - Markers
   * - ``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2``, ``V7.M8.AUX.2``
     - A via must be exactly as wide as the metal above it, across that metal's length.
     - 170,765
   * - ``M1.S.2``
     - Spacing of 25 nm between two M1 edges when one is over 36 nm long.
     - 6,317
   * - ``LIG.S.4-5``, ``LIG.LISD.S.7``
     - Spacing between short LIG edges, and corner spacing between LISD and LIG.
     - 6,290
   * - ``M4.S.5``, ``M5.S.5``
     - Parallel run of at least 44 nm for two M4 or two M5 wires on adjacent tracks.
     - 2,805
   * - ``M4.S.3``, ``M4.S.4``
     - Tip-to-tip spacing of 40 nm between two M4 wires on adjacent tracks.
     - 100
   * - ``V0.S.1``
     - Spacing between V0 cuts.
     - 66
   * - ``GATE.S.1``
     - Exact gate pitch of 54 nm.
     - 11

The sign-off command leaves these rules out on every ASAP7 block, as its report notes, because stock blocks break them too. The LIG, LISD, V0 and GATE layers are drawn only inside the kit's cells, and the via and M4 and M5 rules fire on the flow's own vias and wires. The router's own checker, with the technology LEF's rules, found no violation. A chip whose deck judges these rules will see them in this block as in any other ASAP7 block.

Other checks
~~~~~~~~~~~~

Antenna rules were not judged by sign-off on this kit. No flat timing of a chip with the block inside has been run, and the abstract and models were checked against the layout only as ``make views`` describes above. Hold inside the block has 8.1 ps at FF, on a scan hop, and may lose a few picoseconds when the block is timed flat inside the chip. The standalone SDCs were read back on the block alone. The shift models were read back and compared with the functional ones, but no chip has timed its shift mode with them.
