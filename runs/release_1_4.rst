Release 1.4: revision B1, a sticky overflow flag in metal
=========================================================

Release 1.4 adds ``STATUS.OVERFLOW_SEEN`` (bit 2, write one to clear) to the 1.06 GHz part. It is made on revision B's routed layout (DEF sha256 ``fb4c2c272e80551848bcfb10bac6ed9633fd8885f7649bb6d33b1e4dbd0362fc``) from eleven of its spare cells, in the signal metals and their vias alone, as layout revision B1. No cell is added, removed, moved or resized. Release 1.0.1's layout, the release 1.1 ECO layout, the 1.2 GHz grade and revision B keep building byte for byte. Figures in this record name the run that made them.

Source and build
----------------

- ``GRADE=revb1`` (``flow/grades.mk``) chooses the design description ``eco/design_revb1.json``, the 1.06 GHz constraints unchanged, revision B's settings, the folders under ``build/revb1`` and ``signoff/granadilla_revb1.toml``. Its source is a copy of the release with release 1.1's patch and then ``eco/overflow_seen.patch`` applied (RTL, reference model, model tests and testbench). ``rtl/``, ``tb/``, the locked files and release 1.1's patch are unchanged.
- The synthesis of the patched copy (``build/revb1/synth``) is the netlist that sign-off's ``equiv`` compares the layout with. It is not laid out.
- ``make GRADE=revb1 revb1`` builds revision B by its own rules, refuses a base whose DEF differs from the hash above (seen to refuse, with the expected hash set to zeros: ``revb1: build/revb/flow/final.def is not revision B's routed layout``), and then runs three steps of ``flow/revb1.tcl`` on revision B's ``9_final.odb``: the patch with incremental global routing, detailed routing, and the final reports and extraction. The three steps took under half a minute together on 8 threads.

The patch
---------

The change is a gate-level patch, ``eco/overflow_seen.gates``, on base nets that the script finds by query: a pin of an instance, the net behind a port's input buffer, the output of the one cell with given inputs, or another input of a read multiplexer's group. The resolved nets (patch run of 6a7654d) were:

.. list-table::
   :header-rows: 1

   * - Anchor
     - Query
     - Net
   * - ``read_data_d``
     - D of ``reg_rdata[2]``
     - ``u_register_file._0965_``
   * - ``overflow_next``
     - D of ``status_copy[1]`` (``OVERFLOW`` and not reset)
     - ``u_register_file._1462_``
   * - ``copy_enable``
     - ENA of the status copy's clock gate (reset or capture)
     - ``u_register_file.u_copy_gate._01_``
   * - ``reset_n``
     - QN of the register domain's reset register
     - ``u_control_path._0666_``
   * - ``write_taken``
     - the AND3 of ``reg_ack`` QN, ``reg_req`` and ``reg_write``
     - ``u_register_file._0899_``
   * - ``write_data_2``, ``address_0``, ``address_1``
     - behind the input buffers of ``reg_wdata[2]``, ``reg_addr[0]``, ``reg_addr[1]``
     - ``net3735``, ``net3705``, ``net3706``
   * - ``address_4_5``
     - the OR2 of ``reg_addr[4]`` and ``reg_addr[5]``
     - ``u_register_file._0900_``
   * - ``status_read_n``
     - the select that ``status_copy[0]`` QN meets in the read multiplexer, low for a read of 0x08
     - ``u_register_file._0943_``
   * - ``address_2_3``
     - input A of that select's OR5 (``reg_addr[2]`` or not ``reg_addr[3]``)
     - ``u_register_file._0920_``

Each gate was bound to the nearest free spare of its type, from the mean of the pins that it joins (``build/revb1/flow/spares_used.txt``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Distance (um)
   * - ``address_low``
     - NOR2 of address bits 0 and 1
     - ``spare_1_NOR2x1_0``
     - 22.38
   * - ``address_high``
     - NOR2 of ``address_2_3`` and ``address_4_5``
     - ``spare_5_NOR2x1_0``
     - 40.82
   * - ``status_address``
     - NAND2 of the two, low at address 0x08
     - ``spare_1_NAND2x1_0``
     - 8.87
   * - ``clear_data``
     - NAND2 of ``write_taken`` and ``reg_wdata[2]``
     - ``spare_5_NAND2x1_0``
     - 44.68
   * - ``clear_or_reset``
     - OAI21: clear of the flag, or reset
     - ``spare_1_OAI21x1_0``
     - 12.03
   * - ``seen_hold``
     - NOR2: the flag kept
     - ``spare_2_NOR2x1_0``
     - 39.83
   * - ``seen_next_n``
     - AOI21: an arriving ``OVERFLOW`` or the flag kept, inverted
     - ``spare_1_AOI21x1_0``
     - 6.15
   * - ``seen_next``
     - INV, the flag's D
     - ``spare_1_INVx2_0``
     - 7.02
   * - ``overflow_seen``
     - SDFH, the flag
     - ``spare_1_SDFHx1_1``
     - 12.77
   * - ``read_data_n``
     - INV of the old read-data bit 2
     - ``spare_1_INVx1_0``
     - 13.28
   * - ``read_data``
     - OAI21: the old bit, or the flag on a read of 0x08, into ``reg_rdata[2]`` D
     - ``spare_2_OAI21x1_0``
     - 33.20

Group 1 had one NOR2, so the other two NOR2 and the second NAND2 came from groups 5 and 2, 30 um north and east, which accounts for the longest distances. The flip-flop's clock moved from ``clknet_leaf_65_clk`` to ``clknet_leaf_4_reg_clk``, a leaf of the free ``reg_clk`` tree beside ``reg_rdata[17]``, and its scan enable to that neighbour's ``scan_en`` net. It follows ``snapshot[63]`` in chain 16 at position 183, so chain 16 holds 616 flip-flops and its inversion at ``scan_out[16]`` changes from 1 to 0 (``make GRADE=revb1 revb1-checks``, scan shift of all 17 chains passed with the used spare in chain 16). The script moved no cell (it compares every instance's master, place and orientation with the base and stops on a difference) and routed 30 nets again: the 11 new nets, the anchors that gained loads, the tie nets and clock leaves that lost them, and the two scan nets.

Checks that leave spares out now take the list of spares in use and leave out only the others: the scan shift simulation (``--spares-used``), the targets' chain count (``CHECK_SPARES_USED``), the spare reach check's clock test (``SPARE_USED``), and the scan hold report of the final step. The spare reach check failed on revision B1 without the list (``FAIL spare_1_SDFHx1_1 is clocked from 'reg_clk', not from clk``) and passes with it. The activity files already keep every spare whose outputs are connected.

Timing of the touched paths
---------------------------

``make GRADE=revb1 revb1-paths`` reports the worst paths through and into the used spares, and from the input ports into the flag's D and ``reg_rdata[2]`` D, on the final extraction (flow's report, commit bcc7b85 with the ends added, layout of 6a7654d; ps):

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - Setup through the used spares (``status_bus[289]`` to the flag's D, crossing bound 943 ps)
     - +765.0
     - +851.8
   * - Hold through the used spares (the flag's QN to ``snapshot[62]`` SI, scan hop)
     - +59.2
     - +23.7
   * - Hold ending at the used spares (``snapshot[63]`` QN to the flag's SI, scan hop)
     - +35.9
     - +11.7
   * - Hold from the input ports to the flag's D (``reg_addr[0]``)
     - +151.2
     - +73.4
   * - Hold from the input ports to ``reg_rdata[2]`` D (``reg_addr[0]``)
     - +179.0
     - +90.0
   * - Setup from the input ports to the flag's D (``reg_addr[3]``), func / shift
     - +1,856.3 / +7,456.3
     - +2,056.3 / +7,656.3

Both modes give the same hold figures, since the same paths are worst in each. The flag's clock arrives at 73.3 ps at FF, against 64.1 ps for ``snapshot[63]``, and the register port's paths into it run through four to six gates, so no hold delay was needed and none was placed. The sign-off figures of the whole block are below.

Masks
-----

``make GRADE=revb1 revb1-masks`` compares revision B's and B1's GDS layer by layer (an XOR of each layer's whole geometry) and fails on a layer outside V1 to M7 that differs. On 6a7654d it listed 12 changed layers, with the polygons of their XOR: V1 86, M2 347, V2 213, M3 492, V3 118, M4 325, V4 93, M5 276, V5 58, M6 112, V6 18, M7 27. Every layer below V1 (wells, fins, gate, active, implants, LIG, LISD, V0 and M1, the Vt layers, boundary) and V7, M8, V8 and M9 have no difference. A scratch copy of revision B1's GDS with a 0.1 um box added on Active failed it (``FAIL layers outside M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 differ: Active``). Revision B1 therefore changes the 12 masks V1 to M7. The router was not limited to the lower metals; the patch's long nets and the moved clock leaf were routed up to M7 as the flow routes any net, and a change with fewer masks is left for a later revision.

Tests
-----

The new cases run in the ``overflow`` run of the patched testbench, the only run with overflowed builds, which grew from 14,484 to 34,531 cycles (+20,047). No other run is longer, and the twelve runs took about 6 s together in the sign-off command's simulator.

- A build that overflows sets the flag, and the next build, which does not, leaves it. After a clearing write a build of 512 rows leaves it at 0, and a later overflow on lane 3 sets it again.
- A write of 0xFFFFFFFB leaves ``STATUS`` exactly as it was. A write of 0xFFFFFFFF clears bit 2 and leaves every other bit, and a second one keeps the flag at 0.
- Same edge: four repeats of one overflowed build (513 rows on lane 0, the same keys), started 4,000 core cycles apart, which is a whole number of periods of both clocks, so the status copy arrives at the same ``reg_clk`` edge of each repeat (edge 429). Repeats 1 and 2 read ``STATUS`` every second edge, at odd and at even edges, and give F, the first edge that reads the new ``DECISIONS``. Every read up to F - 1, the read at F - 1 included, returns the whole old ``STATUS``, and the read at F returns the new one with ``OVERFLOW`` and the flag (``xxxx0006``). Repeat 3 clears at F and reads the flag at 0; repeat 4 clears at F - 1 and reads it set.
- Register resets in mid-traffic: one with a read held through it, taken at X + 2, which returns 0 with the flag set before the reset; one with a clearing write held through it, taken at X + 2, then a read that returns 0.
- A core reset in mid-traffic with the flag set: ``STATUS`` read at the first ``reg_clk`` edge after core edge X + 1 is unchanged, the flag included.

The bench's register model tracks the flag at every read of ``STATUS``. Where the order is free (a copy that arrives around a clearing write, or an overflowed decision that a register reset may have dropped), either value is taken and the read settles it. One existing rule of the bench was corrected: a decision must be in the registers 17 ``reg_clk`` cycles after it is taken, and the bench took a build's first row out as the sign of the decision. An overflowed build's rows leave before its decision, so the rule failed once ``STATUS`` was polled during such a build; it now counts from the first output that only a decision allows (a marker, a probe row, or a build row of a build that did not overflow).

Each case was seen to fail on a bad register file in a scratch copy, each caught by ``overflow`` and passing the other runs tried: the clear winning over the set ("same edge: STATUS 00050002 after a clearing write at the edge at which the overflowed copy arrived"), no reset of the flag ("STATUS 00000004 at edge X+2 of a register reset in mid-traffic, expected 0"), the flag cleared by a core reset, bit 2 written directly ("STATUS 00020001 after a write of fffffffb"), the new value returned at the arrival edge (caught by the clearing write at F), the flag set by every arrival, and a flag that is not sticky. Five model tests cover the status word with the flag, setting and keeping it, write one to clear, the set winning at the same edge, and a four-build sequence; 157 model tests pass, and each new one failed on a bad copy of the model.

Mutants
-------

The release run's default draw (29 of 30 caught, 18 of 20 in control logic) drew four mutants in ``register_file``, all caught, and none in the new lines. The survivors are the three of release 1.0.1 (a sketch read enable stuck at 1 and two lane-buffer conditions). The new logic's faults were placed by hand instead, as listed under Tests, and every one failed ``overflow``.

Six further draws (``signoff run signoff/granadilla_revb1.toml --only mutants --seed N -j 4``, seeds 2 to 7, on 840e2d9, 4 to 6 minutes each) were run to reach the new lines, and none drew a mutant there: the 18 mutants that fell in ``register_file.sv`` were on the port decode, the handshakes and the settings transfer, of which 14 were caught and 4 survived (below). The draws found weaknesses of the bench in other places, which stay open, each in want of a better test:

.. list-table::
   :header-rows: 1

   * - Seed
     - All, caught
     - Control, caught
     - Survivors
   * - 2
     - 29 of 30
     - 17 of 20
     - ``row_input.sv:94``, ``register_file.sv:153`` (``u_config_sync.q[1]``, above), ``partition_buffer.sv:102``, ``lane_buffer.sv:61``
   * - 3
     - 29 of 30
     - 20 of 20
     - ``sram_queue.sv:10`` (a queue SRAM enable stuck at 1)
   * - 4
     - 24 of 30, under the 85% bar
     - 18 of 20
     - ``sketch_merge.sv:141``, ``estimator.sv:316`` (threshold bit 27 of a port), ``replication_queue.sv:85``, ``lane_buffer.sv:83``, ``clock_gate.sv:8`` (a partition write gate's clock inverted), the allocator's credit bit 2, ``partition_buffer.sv:165`` and ``:101``
   * - 5
     - 29 of 30
     - 18 of 20
     - ``engine_output.sv:29``, ``partition_buffer.sv:116``, ``register_file.sv:153`` (``config_request`` inverted in its hold term)
   * - 6
     - 28 of 30
     - 19 of 20
     - ``sketch_hash.sv:64`` and ``:26``, ``engine_output.sv:26``
   * - 7
     - 29 of 31
     - 15 of 20
     - ``partition_buffer.sv:96`` and ``:99`` (two), ``sketch_merge.sv:115``, ``sketch_update.sv:91``, ``register_file.sv:202`` (a constant of the core side's status reset) and ``:148`` (``config_pending`` inverted)

Each of these lines is release 1.0.1's or release 1.1's, and the same bench runs on every layout, so the weaknesses are the bench's and not revision B1's. Two survivors of seed 7 in the register file point at cases the bench lacks: a spurious status transfer after a core reset would be seen by a second read of ``STATUS`` some cycles after the reset, and an inverted ``config_pending`` by a settings write whose transfer must follow. The sign-off draw, which the bars judge, passed.

Release 1.1's survivor ``u_config_sync.q[1]`` stuck at 1 stays listed, now with the reason. The command names the mutated input by the register that drives it: the change is the input of ``!config_acknowledge_sync`` in the hold term of ``config_request`` (``config_request <= config_start``), while the flip-flop and the second reader, in ``config_start``, are unchanged. A stuck flip-flop would stop every settings transfer, and in a scratch copy it failed ``latency`` at once (``row_tready`` never rose). Under the mutant the settings request is high for one ``reg_clk`` cycle (4 ns) instead of three, and starts may follow 8 ns apart instead of 24. No port can tell it apart at the specified clocks:

1. A 4 ns request is seen at four or five core edges (0.943 ns), so every pulse is taken, and the core's acknowledge has fallen before the next synchronized request.
2. The core loads the snapshot at most 2.83 ns after a start, and the next start comes at least 8 ns later, so one transfer's fields come from one edge.
3. A decision reads the settings at least 128 cycles after the last lane ends its build, and a transfer takes at most about 27 ns, so a write before the build's end is used in both designs. For a write between the end and the decision the interface leaves the choice free, and the mutant only delivers sooner.
4. After a core reset both designs send again once the core holds no copy, and ``row_tready`` waits for the 128-cycle sketch clear, so it rises at the same edge.
5. A register reset clears ``config_request`` and sets ``config_pending`` in both, and the first start after it waits on the unchanged ``config_start``.
6. The status transfer, the register port, the row and engine ports and the scan ports have no path from the changed term.

Scratch copies of the design and the mutant that logged every port at every edge of its clock gave the same logs line for line in all twelve runs (385,929 port lines in ``recovery``), though the mutant made more settings transfers (709 against 524 in ``recovery``). The argument needs a core clock faster than about 2 ns against the 4 ns register clock, which the interface fixes.

Sign-off
--------

The whole run with ``--record`` on commit bcc7b85, whose working tree also held the changes that 774a89c commits (own checks, make targets and documents), gave SIGNOFF PASS, 29 passed, and wrote 17 figures to ``runs/signoff.csv`` under ``granadilla_revb1``. The release run then judged commit 774a89c, which holds that record (``signoff run signoff/granadilla_revb1.toml --release -j 8``, 29 minutes 20 seconds on 8 threads beside DRC draws and a clean clone's build):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 158 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  crossings    5 of 5 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  bench        16 of 16 items passed, 678 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  gatesim      24 of 24 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1690 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS granadilla_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` judged every item named: base_layers, placement, ports, pins, pin_order and outline with 0 changes, and layer/M8, layer/V7, layer/M9 and layer/V8 with 0 changes. Its figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 30.

Slack by mode and corner (sign-off ``slack``, ps), beside revision B's release run of 56b0816:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision B1
     - Revision B
   * - Setup, func, SS / TT / FF
     - +69.2 / +211.3 / +280.2
     - +69.3 / +211.3 / +280.2
   * - Setup, shift, SS / TT / FF
     - +768.1 / +823.3 / +853.1
     - +820.6 / +859.9 / +881.3
   * - Hold, func and shift, SS / TT / FF
     - +19.3 / +13.6 / +7.0
     - +19.6 / +13.6 / +7.0

The worst shift setup is now the flag's crossing path, ``status_bus[289]`` to the flag's D under the 943 ps crossing bound, which the shift mode keeps. The worst func setup path is revision B's, 0.1 ps less on the extraction of the rerouted neighbours. Power at TT over the workload peak, as sign-off counts it: clock 5.381, sequential 12.435, combinational 11.349, standard cells 29.166 mW (goal at most 29.56), 103.74 mW in all, as revision B's to within 0.002 mW. IR drop: VSS 2.14% (15.0 mV, at lane 3's sketch macro), VDD 1.79% (12.5 mV), against 2.4%. Coverage 98.57% of lines and 97.22% of branches. ``clocks`` passed 16 of 16, with the register port's registers within 3.4 ps of the mean ``reg_clk`` arrival at every corner.

The project's own checks on revision B1 (``make GRADE=revb1 revb1-checks``, commit 774a89c) passed: scan shift through all 17 chains (chain 16 of 616, inversion 0), the four-state reset simulation of RTL and netlist, the targets (SLVT 1.92%, chains 17 holding 12,880 of 12,880 scan flip-flops, 111 unused spare flip-flops left out) and the spares' reach (every placed cell within 23.72 um of a group).

Power at the peak
-----------------

``make GRADE=revb1 revb1-power-runs`` ran the sign-off command's power check alone over release 1.0.1's three candidate peak windows, on the layout of the release run (commit 774a89c, 6 minutes 48 seconds, three runs of 2 threads side by side):

.. code-block:: text

   run            clock     seq    comb   cells  mac_lib mac_spec  signoff    spec  time_ns energy_nj
   workload        5.38   12.43   11.35   29.17    48.17    26.40   103.74   55.57    943.0      97.8
   scatter         5.27   11.76   12.53   29.56    47.19    26.40   103.15   55.96   1508.8     155.6
   broadcast       3.91    7.02    5.43   16.36    47.48    26.40    90.24   42.76   1414.5     127.6
   highest in the specification's accounting: scatter 55.96 mW, workload 0.39 below, broadcast 13.20 below

In the specification's accounting (standard cells at TT plus the twelve macros at their full-rate figures, 26.40 mW), revision B1's peak is 55.96 mW over the scatter peak, against 56.6 mW for release 1.1's ECO layout. Revision B's was not measured; its sign-off power over the workload window equals revision B1's to within 0.002 mW. The workload window, which sign-off counts with the macros twice, stays the basis of the drop.

DRC of the change
-----------------

``make GRADE=revb1 revb1-drc-windows`` compares the two GDS window by window on the sign-off draw's grid (30 x 19 windows of 9.8 x 9.7 um) and found 24 windows whose geometry differs, all in rows 0 to 4 between columns 9 and 18, around the register file. The release run's own draw judged 10 of them. Seeds that draw the other 14 were chosen from screens on revision B1's layout (``make GRADE=revb1 revb1-drc-screen``: 22 seeds, each stopped once its windows were cut), and seven draws were judged, each with its own folder: seeds 410, 507, 129, 16, 18, 353 and 377 (``REVB1_DRC_SEEDS``). Each took 16 to 20 minutes on 4 threads.

Every draw passed with 0 violations (``drc_violations``; the stock markers of the 14 rules that stock blocks break are not judged), and ``make GRADE=revb1 revb1-drc-changed`` gave ``PASS changed windows: 24 of 24 judged by a passing drc draw``. Windows (17,1) and (9,0) to (12,0), (16,0), (17,0), (18,0) and (18,1) were each judged by one draw alone. The release run's draw of 114 windows passed as well. Revision B1's coverage of the whole die was not drawn again: the windows that did not change are revision B's geometry, which its 41 judged draws cover to 95.1%.

Views
-----

``make GRADE=revb1 revb1-views`` wrote and read back every view of revision B1 in ``build/revb1/views`` (GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, standalone SDC of both modes at each corner, bump map, and the workload and scatter activity files), in 8 minutes 47 seconds on the layout of the release run. The LEF has the size and all 1,170 pins of release 1.0.1's, and the bump map is release 1.0.1's byte for byte. The standalone constraints read back within 0.7 ps of the project's on port slack, and both crossing bounds are 943 ps.

``make GRADE=revb1 revb1-port-arcs`` sets the register port's 238 arcs in the functional timing models beside revision B's (largest arc value of each table, ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Setup, largest rise (``reg_wdata[2]``, now into the flag's clear)
     - +136.4 (105.5 to 241.9)
     - +92.9
     - +68.7 (42.8 to 111.5)
   * - Hold, largest rise (``reg_addr[3]``)
     - +7.7
     - +5.3
     - +4.0
   * - Hold, largest requirement on any register port input
     - 68.52 (68.51)
     - 56.54 (56.50)
     - 52.39 (52.39)
   * - Clock to output, largest rise (``reg_rdata[12]``)
     - +3.8
     - +2.5
     - +1.8

The address and write data inputs now reach the flag through four to six gates, so their setup requirement grows by up to 136 ps at SS against a 4 ns period. The hold requirement of the port as a whole is unchanged, since the largest stays on the data inputs that revision B already had (``reg_wdata`` into the thresholds). The clock to output of the read data moves by at most 3.8 ps, from the rerouted neighbours.

From a clean clone
------------------

In a clean clone of 774a89c beside the locked copy, with ``build/`` linked to an empty folder, the layouts were built in the order that ``make signoff`` builds them (``make gds``, ``make eco``, ``make GRADE=1200 grade``, ``make GRADE=revb revb``, ``make GRADE=revb1 revb1``: 242, 106, 227, 219 and 77 seconds, 14 minutes 31 seconds in all, beside a sign-off run and DRC draws). All five routed DEFs were rebuilt byte for byte: ``91c80d2c...`` (release 1.0.1), ``0efaf8c8...`` (release 1.1's ECO), ``feca806b...`` (the grade), ``fb4c2c27...`` (revision B) and ``c7bdb52c...`` (revision B1), each checked by hash where it is built. ``make GRADE=revb1 revb1-signoff`` then gave SIGNOFF PASS, 30 passed, with the lock compared and the record 19 of 19, and every own check passed (44 minutes, at a lower priority than the release run beside it). ``make signoff`` as a whole, which also signs off the four earlier layouts again, was not run from this clone; those four were signed off from a clean clone of 7681551 (runs record Release 1.3), and their DEFs are the same files.

In the same clone, ``make GRADE=revb1 revb1-views`` passed in 8 minutes 57 seconds and ``make views`` (release 1.1's ECO layout) in 7 minutes 57 seconds. Revision B1's LEF, netlist, SPEF, Liberty, standalone SDC, bump map and activity files are byte for byte the working tree's; the GDS differs in its date stamps.

CI
--

``make ci`` gained a sixth chain for revision B1: the model tests of its patched copy (157 passed) and the sign-off command's design, bench, coverage and mutant checks of ``signoff/granadilla_revb1.toml``. Its layout is made from revision B's routed one, which CI does not build, so the layout checks stand in the release run. ``.ci/run`` with no HOME in a clean clone of 105bbfe, outside the project's usual folder (so the lock check read N/A), passed in 7 minutes 31 seconds with all six chains passed, beside the clean clone's views, and in a clean clone of a67ffca, after the last change to a make file, in 6 minutes 58 seconds.

Not run
-------

- ``make signoff`` in one piece from a clean clone, with the four earlier layouts' sign-off runs (see above).
- A mutant draw that reaches the new lines of ``register_file``: the default draw and six seeded draws placed none there, and the new logic's faults were placed by hand. Better tests for the survivors of the seeded draws (section Mutants) were not written.
- A change with fewer masks: the touched nets were routed on M2 to M7 as the flow routes any net, so 12 masks change. Routing them on the lower metals alone, or holding the upper signal metals as the power metals are held, was not tried.
- Revision B1's DRC coverage of the unchanged windows (see DRC of the change), flat chip timing with the block inside, and power at corners other than TT.
