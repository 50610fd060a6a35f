Granadilla-XR specification
===========================

Granadilla-XR is the build/probe exchange router of one join cluster. It takes rows from four AXI4-Stream lanes, hashes each key twice, keeps a HyperLogLog sketch of the build keys in every lane, and sends rows to four join engines. A small build whose distinct-key estimate fits the engines' tables is replicated to all four engines (broadcast), and the probe rows that follow go to the least-loaded engine. Any other build, and its probe, is partitioned by hash (scatter). The block is one flat level, ``granadilla``, in ASAP7, with a core clock of 1.06 GHz (0.943 ns) and about 50,000 standard cells. Releases 1.0.1 to 1.4, the released parts, have 12 SRAM macros.

This specification describes release 1.1, which adds the ``GUARD`` field of ``CONTROL``, a margin on the merged estimate at the broadcast decision (see `Decision`_). Release 1.0.1 lacks ``GUARD`` and decides as release 1.1 does with ``GUARD`` at 0. Release 1.2 adds a 1.2 GHz grade of release 1.1 in the same outline and pins (see `Speed grades`_). Release 1.4 adds ``STATUS.OVERFLOW_SEEN``, a sticky overflow flag, to the 1.06 GHz part, made in metal alone on the spare cells of its layout revision B (see `Sticky overflow flag`_). Release 1.5 is a derivative of release 1.4 with 1,024-row replication queues and 16 macros, laid out in an outline of its own (see `Derivative with 1,024-row queues`_). Release 1.6 gives every handed-off part the derivative's queue fill rule and holds the engine port slices in reset until the stage behind them is reset (see `Queue fill rule`_ and `Resets inside the block`_), and lays out each part again: revision C of the 1.06 GHz part, the 1.2 GHz grade and the derivative.

What is seen at the ports and registers is given in the interface document, which this specification does not repeat.

Units
-----

Rows move west to east, and every stage boundary is a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Count
     - Function
   * - ``row_input``
     - 4
     - Two-entry register slice at the row port, row code decode.
   * - ``key_hash``
     - 4
     - CRC-32 and CRC-32C of the key in one stage.
   * - ``sketch_hash``
     - 4
     - Finalizer of hash B, index and rank, two stages beside the row path.
   * - ``sketch_update``
     - 4
     - Read-modify-write of the lane's sketch with forwarding, the clear after reset, and the merge read with clear.
   * - ``replication_queue``
     - 4
     - SRAM queue of 512 rows (1,024 on the derivative), two rows a word, overflow, drain and FIFO operation, hash A recomputed at the read.
   * - ``lane_buffer``
     - 4
     - Four-entry buffer that presents its two oldest rows to the allocator.
   * - ``phase_control``
     - 1
     - Build, decide, drain, marker and probe phases; the one-build-in-flight rule; overflow.
   * - ``allocator``
     - 1
     - Per-output round-robin grant, broadcast, least-loaded; credits for the staging FIFOs.
   * - ``crossbar``
     - 1
     - 4 x 4 multicast select of 130 bits.
   * - ``output_staging``
     - 4
     - Flop FIFO of ``STAGE_DEPTH`` rows.
   * - ``partition_buffer``
     - 4
     - 128-row SRAM FIFO with a bypass when empty and a flop FIFO of phase boundaries.
   * - ``engine_output``
     - 4
     - Two-entry register slice at the engine port.
   * - ``sketch_merge``
     - 1
     - Register-wise maximum of the four sketches, with the sums that the estimates need.
   * - ``estimator``
     - 1
     - HyperLogLog estimate with linear counting, guard margin, threshold compare, decision.
   * - ``register_file``
     - 1
     - Register port, registers, and the two clock-domain handshakes.

Cell counts
~~~~~~~~~~~

The table gives the plan's estimate against the first synthesis of the frozen RTL at ``STAGE_DEPTH`` 2 (SS corner, LVT, registers kept, before scan, clock tree and repair). Counts are per instance. Synthesis optimizes across the crossbar's borders, so the crossbar is counted within ``exchange``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12

   * - Unit
     - Count
     - Plan
     - Synthesis
   * - ``row_input``
     - 4
     - 400
     - 684
   * - ``key_hash``
     - 4
     - 1,500
     - 622
   * - ``sketch_hash``
     - 4
     - 1,200
     - 505
   * - ``sketch_update``
     - 4
     - 900
     - 354
   * - ``replication_queue``
     - 4
     - 900
     - 692
   * - ``lane_buffer``
     - 4
     - 1,100
     - 2,076
   * - ``lane`` (all of the above and glue)
     - 4
     - 6,200
     - 5,470
   * - ``phase_control``
     - 1
     - 500
     - 713
   * - ``allocator``
     - 1
     - 600
     - 460
   * - ``output_staging``
     - 4
     - 900
     - 803
   * - ``partition_buffer``
     - 4
     - 800
     - 1,807
   * - ``engine_output``
     - 4
     - 400
     - 662
   * - ``exchange`` (with the crossbar)
     - 1
     - 10,000
     - 13,951
   * - ``sketch_merge``
     - 1
     - 3,500
     - 1,633
   * - ``estimator``
     - 1
     - 1,500
     - 1,641
   * - ``register_file``
     - 1
     - 1,800
     - 2,114
   * - ``granadilla``
     - 1
     - 42,000
     - 43,397

The block has 12,870 flip-flops, 12,261 on ``clk`` and 609 on ``reg_clk``. The lane buffer and the partition buffer are larger than planned, because the lane buffer keeps its next state precomputed for each pop case ahead of the late grant, and the partition buffer holds a write pair, a read pair and a head register beside the macro. The hash units are smaller, because each CRC bit is a plain XOR tree.

``STAGE_DEPTH`` is 2. The bench meets both throughput targets at every depth from 2 to 6, since the credit loop is two cycles (scatter 3.017 rows a cycle and broadcast 1.000 at depths 2 and 4). At depth 4 synthesis gave 44,532 cells and the routed block 57,379 standard cells without taps and fill, so the smallest depth is the one nearest the plan's 42,000 before and about 50,000 after scan, clock tree and repair. Each pair of staging entries is 1,040 flip-flops over the four ports.

Wrappers hold every cell that is not plain logic: ``sram_queue`` (fakeram7_256x256), ``sram_partition`` (fakeram7_64x256), ``sram_sketch`` (fakeregfile_128x64), ``clock_gate`` (the kit's integrated clock gate, test enable on ``scan_en``) and ``synchronizer`` (two flip-flops in series). The lane units are grouped under ``lane``, the output side under ``exchange``, and the decision and register units under ``control_path``. The top ``granadilla`` has one parameter, ``STAGE_DEPTH``.

Resets inside the block
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``reg_rst_n`` are each registered once in ``granadilla`` and distributed to the units, and every unit registers its reset once more before use, so the state is reset at the second edge after the port is sampled low. Datapath registers have no reset. Every flip-flop is a scan flip-flop with a synchronous reset or none.

The ``engine_output`` slices take the once-registered core reset, so that ``engine<N>_tvalid`` is low from edge R+2, and are held in reset while either the once-registered or the twice-registered reset is low. A core reset of one edge then holds them from R+1 to X+1, until the partition buffers behind them have been reset. Reset only up to edge X, a slice would load the partition buffers' old rows, or their power-up contents, at edge X+1, where a one-edge reset first reaches the buffers.

Group interfaces
~~~~~~~~~~~~~~~~

The three groups meet in ``granadilla`` through the signals below, all on ``clk``. A row of lane N occupies bits ``[128N +: 128]`` of a 512-bit bus, a two-bit field of lane or port N bits ``[2N +: 2]``, and a 64-bit sketch word of lane N bits ``[64N +: 64]``.

Lanes to ``exchange``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``lb_valid``
     - to
     - 4
     - Lane N's buffer holds an oldest row. Registered.
   * - ``lb_valid_next``
     - to
     - 4
     - Lane N's buffer holds a second row. Registered.
   * - ``lb_data``, ``lb_data_next``
     - to
     - 512
     - The oldest and second rows. Registered.
   * - ``lb_probe``, ``lb_probe_next``
     - to
     - 4
     - 1 for a probe row, 0 for a build row. Registered.
   * - ``lb_dest``, ``lb_dest_next``
     - to
     - 8
     - ``hashA[1:0]`` of each row. Registered.
   * - ``lb_pop``, ``lb_pop_next``
     - from
     - 4
     - The oldest or the second row of lane N was granted in this cycle. At most one of the two for a lane. Combinational from the registered inputs above, the credits and the load ranking.
   * - ``mode_broadcast``
     - to
     - 1
     - The mode in force. Changes only while every lane buffer is empty.
   * - ``marker_request``
     - to
     - 1
     - One-cycle pulse: send one marker to all four ports.
   * - ``marker_sent``
     - from
     - 1
     - One-cycle pulse: the marker has entered all four staging FIFOs in one cycle.

In broadcast mode a build row goes to all four staging FIFOs in one cycle, only when all four have a free entry, and only the oldest build row of the lowest-numbered lane that has one is granted. A probe row goes to one port by the least-loaded rule, and only a lane's oldest row competes. In scatter mode each row goes to ``hashA[1:0]``, and each port grants round-robin among the lanes. A lane's second row is granted only when its oldest is not and the two go to different ports, and a lane takes at most one grant a cycle. The marker goes to all four staging FIFOs in one cycle and no row is granted in that cycle.

Lanes and ``phase_control`` to ``control_path``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``merge_start``
     - to
     - 1
     - One-cycle pulse: every lane has ended its build and every sketch write of the build has been written.
   * - ``lane_rows``
     - to
     - 128
     - Build rows of each lane in the build, saturating. Stable from ``merge_start`` to ``decision_valid``.
   * - ``build_overflow``
     - to
     - 1
     - Some lane reached a build row past its queue in the build (the 513th, or the 1,025th on the derivative). Stable likewise.
   * - ``merge_rd_en``
     - from
     - 1
     - Read sketch word ``merge_rd_addr`` of every lane, and write zero to it. Registered.
   * - ``merge_rd_addr``
     - from
     - 7
     - Sketch word address. Registered.
   * - ``merge_rd_data``
     - to
     - 256
     - The four lanes' words, registered, two cycles after ``merge_rd_en``.
   * - ``decision_valid``
     - from
     - 1
     - One-cycle pulse: the decision is taken.
   * - ``decision_broadcast``
     - from
     - 1
     - The decision, valid with ``decision_valid``. It already counts ``build_overflow``, ``CONTROL.BROADCAST_EN`` and ``CONTROL.GUARD``.
   * - ``cfg_valid``
     - from
     - 1
     - The core holds ``CONTROL`` and the thresholds, sent since its last reset.

``control_path`` also holds the register port and both of its clock-domain crossings, and takes ``reg_clk`` and the registered ``reg_rst_n``.

Queue fill rule
~~~~~~~~~~~~~~~

The replication queue writes whole words of two rows, and keeps a fill, a commit and a read pointer in rows. An empty queue starts again at word 0, with all its pointers returned to 0, so that a build that fills the queue starts on a word boundary. While its read pointer is odd, the queue takes one row less than its depth: 511 rows on the parts with 512-row queues and 1,023 on the derivative. Otherwise a queue filled to its last row while its first unread row is the high half of a word would write the last row's word over that unread row.

Sketch read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

``sketch_update`` reads the word of a row's register in one cycle, takes the byte, compares its index with the rows in flight, and writes the larger of the stored or forwarded value and the row's rank under the byte mask in the next. Because a read and a write of one word in one cycle return the old data, the value is forwarded from two places: the write stage, and the write that landed at the edge on which the row's read was sampled. The write stage wins when both match. The sketch pipeline model shows that the write stage alone loses an update two rows apart (a row, an idle cycle, then a row with the same register and a lower rank).

Sketch word layout
~~~~~~~~~~~~~~~~~~

Sketch register ``j`` is byte ``j[2:0]`` (bits ``8 j[2:0] +: 8``) of word ``j[9:3]``. A register holds its value 0 to 23 in bits 4:0 of its byte, and bits 7:5 are written as zero. A row's update writes one byte under the bit mask.

Decision
~~~~~~~~

``estimator`` works through the four lane sketches and then the merged one, and stores each estimate when it is done. In the cycle after the merged estimate is stored (``COMPARE``) it forms the margin, the 33-bit sum and the four threshold compares, and registers ``decision_broadcast`` at the end of that cycle. The margin is zero for ``GUARD`` 0 and otherwise the stored estimate shifted right by ``GUARD`` + 2 bits, and the compares take ``broadcast_enable``, ``guard`` and ``thresholds`` from the core copy, so one decision reads one setting. The margin adds no cycle, and the decision latency, the sketch clear and the throughput are those of release 1.0.1.

The thresholds are the engines' table sizes. A sketch of 1,024 registers has a relative standard error of 1.04/sqrt(1024) = 3.25%, so with ``GUARD`` at 0 a build whose true distinct count equals a table size is broadcast about half the time, and a broadcast build larger than a table overflows it. ``GUARD`` g adds 2^-(g+2) of the estimate before the compare. That is 12.5% at g = 1, 3.125% at g = 3, which is about one standard error, and 0.2% at g = 7. At g = 3 a build at the table size is broadcast only when its estimate reads about one standard error low, which a normal error of 3.25% gives for about 18% of such builds. The sum is kept in 33 bits because the estimate saturates at 2^32 - 1 and a truncated sum would wrap to a small value and broadcast. The reset value 0 keeps the decision of release 1.0.1, and the value is left to software, since it trades broadcast builds lost against overflowed tables.

``control_guard`` is reset to 0 with the other registers of the register domain. The snapshot and the core copy, as datapath registers, have no reset. After a reset of either domain the register domain sends its current settings, ``GUARD`` included, as it does for the thresholds.

Phase control
-------------

``phase_control`` keeps a global build number ``g`` and a phase, and for each lane the number of its current build and whether that build is open. After a reset ``g`` is 0, every lane's build 0 is open, and the phase is ``BUILD``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Phase
     - What happens
     - Leaves when
   * - ``BUILD``
     - Lanes store build rows of build ``g`` in their queues and update their sketches. Queues do not drain unless the build has overflowed, and then they drain by hash.
     - Every lane has ended build ``g`` and every sketch write has been written: ``merge_start``, to ``DECIDE``.
   * - ``DECIDE``
     - ``control_path`` merges and clears the sketches and takes the decision.
     - ``decision_valid``. ``mode_broadcast`` takes the decision, to ``DRAIN``.
   * - ``DRAIN``
     - All queues drain at once into their lane buffers. Broadcast: the allocator grants only the oldest build row of the lowest-numbered lane that has one, so rows leave in lane order. Scatter: each row goes to its hash port.
     - Every queue and every lane buffer is empty: ``marker_request``, to ``MARK``.
   * - ``MARK``
     - The marker waits for room in all four staging FIFOs.
     - ``marker_sent``, to ``PROBE``.
   * - ``PROBE``
     - Probe rows of build ``g`` pass from the row inputs to the lane buffers. A lane whose build ``g`` has ended may start build ``g+1``: its rows enter its queue and sketch, and its further probe rows wait at the row input.
     - Every lane has started build ``g+1``, and no lane buffer or hash stage holds a probe row: ``g`` becomes ``g+1``, to ``BUILD``.

A lane's row at its row input is taken as follows. A build row or marker on a lane whose build ``g`` is open belongs to build ``g``. A build row or marker on a lane whose build ``g`` has ended starts build ``g+1``, and is taken only in ``PROBE``, since the sketch was cleared in ``DECIDE`` and the queue emptied in ``DRAIN``. A probe row on a lane whose build is open ends that build and then waits. A probe row on a lane whose build ``g`` has ended is taken only in ``PROBE``. A probe row on a lane that has started build ``g+1`` waits until the phase is ``PROBE`` again for ``g+1``.

Two rules keep the phases safe, and the phase protocol model fails without either. A probe row that has been taken but is still in the hash stage counts as held by its lane, so the mode cannot change under it. In broadcast, a lane's buffer always holds its queue's next row while the queue holds rows (a read is issued whenever two entries are free, and a lone last row is written to the macro before ``DRAIN``), so the lowest-lane grant gives lane order.

The 513th build row of a lane in one build sets the build's overflow on the released parts, and the 1,025th on the derivative. In ``BUILD`` the lane buffers are empty, so ``mode_broadcast`` drops at once and every queue starts to drain by hash. A build ``g+1`` that overflows while the phase is still ``PROBE`` of ``g`` keeps its overflow until the phase changes to ``BUILD``, and its queues start to drain then. The row that overflowed waits at the row input until its queue has room.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - Every unit but the register side of ``register_file``. Scan chains 0 to 15.
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - Register port, registers and their copies. Scan chain 16.

The two clocks are asynchronous. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1, every clock gate is open through its test enable, and each chain shifts on its own clock. Setup uncertainty is 28 ps on ``clk`` and 120 ps on ``reg_clk``, and hold uncertainty 8 ps on both. Timing is signed off at the SS corner (0.63 V, 100 C) for setup and at the FF corner for hold, each with 5% on-chip variation, early and late, on cells and nets, and 10% on the macros, whose only timing view is typical.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Outside
     - Left inside
     - Inside the block
   * - ``row<N>_*`` inputs
     - 400 ps
     - 515 ps
     - Input buffer and wire to the ``row_input`` slice register, about 40 um.
   * - ``engine<N>_*`` outputs
     - 470 ps
     - 445 ps
     - Clock-to-output of the ``engine_output`` register and wire to the east edge.
   * - ``engine<N>_tready``
     - 400 ps
     - 515 ps
     - Wire to the ``engine_output`` slice register alone.
   * - ``reg_*``
     - 1.6 ns
     - 2.28 ns
     - Register port logic, one level of decode.

The inside figure is the period less the outside delay and the setup uncertainty. Both the row and engine ports end on register slices beside the pins, so the long wires lie between registers inside the block.

Crossings
~~~~~~~~~

The two held-bus crossings of ``register_file`` carry a request and an acknowledge through ``synchronizer`` (two flip-flops), and the held data is sampled only after the synchronized request, at least two destination cycles after it settled. Each crossing path is held to one ``clk`` period (0.943 ns) by ``set_max_delay -ignore_clock_latency``, and its hold check is removed by ``set_false_path -hold``, since the handshake, not the clock relation, fixes when the data is taken. No chain of the scan stitch ends on a synchronizer's first stage.

The control transfer carries a 132-bit snapshot: the four thresholds in bits 127:0, ``BROADCAST_EN`` in bit 128 and ``GUARD`` in bits 131:129. ``GUARD`` takes the top bits so that the 129 bits of release 1.0.1 keep their places. The core copy (``broadcast_enable``, ``guard`` and ``thresholds``) is loaded from the snapshot at one edge of its clock gate. The crossing entries of the sign-off configuration name every bit of the snapshot, with the core copy ``guard`` among its destinations.

Sticky overflow flag
~~~~~~~~~~~~~~~~~~~~

``overflow_seen`` is one flip-flop of ``register_file`` on the ungated ``reg_clk`` tree. It is set when ``status_capture`` takes a status transfer whose ``OVERFLOW`` bit (bit 289 of ``status_bus``) is 1, and cleared by a write taken to ``STATUS`` with ``reg_wdata[2]`` at 1. The set has priority, so a clear that meets an arriving overflow at one edge leaves the flag set. ``reg_reset`` clears it, and ``core_reset`` does not reach it. Bit 2 of the read word of ``STATUS`` is the flag, and the read word is registered at the edge at which the request is taken, so a read at the edge at which ``status_copy`` is loaded returns the old copy.

The flag's data comes from the core's held ``status_bus`` through the qualified crossing of the status transfer. It is taken only when ``status_capture`` is high, after the synchronized request, as ``status_copy`` is, and the crossing entry of the sign-off configuration names the flag's flip-flop among its destinations. A flip-flop behind the copy's clock gate would miss the clearing write, and one behind the threshold or snapshot gates would miss the arriving status, so the flag hangs on a leaf of the free ``reg_clk`` tree that clocks ``reg_ack`` and ``reg_rdata``.

Revision B1 made the flag from eleven of revision B's spare cells in metal and vias alone (runs record Release 1.4). Revision C and the derivative synthesize it from the RTL with the rest of the block.

Speed grades
~~~~~~~~~~~~

Release 1.2 adds a second grade of the block at a core clock of 1.2 GHz. It has release 1.1's RTL (the ``GUARD`` patch applied to a copy), function, bench, outline, pins and bump map, and is synthesized, placed and routed afresh for its clock. Release 1.6 lays it out again with the mends of release 1.6 on the same copy. The figures in the table below are those of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - 
     - 1.06 GHz (releases 1.0.1 and 1.1)
     - 1.2 GHz (release 1.2)
   * - ``clk`` in ``func``
     - 0.943 ns
     - 0.833 ns
   * - ``reg_clk`` in ``func``, both clocks in ``shift``
     - 4.0 ns, 10 ns
     - 4.0 ns, 10 ns
   * - Uncertainty, setup and hold
     - 28 and 8 ps on ``clk``, 120 and 8 ps on ``reg_clk``
     - the same
   * - Row and engine port delays outside the block
     - 400 and 470 ps
     - 400 and 470 ps (not scaled with the period)
   * - Left inside for row inputs and ``engine<N>_tready``, for engine outputs
     - 515 and 445 ps
     - 405 and 335 ps
   * - Crossing bound (``set_max_delay -ignore_clock_latency``)
     - 943 ps
     - 833 ps
   * - Macro full-rate figures: 256x256, 64x256, 128x64
     - 3.0, 2.0 and 1.6 mW (26.4 mW for the twelve)
     - 3.40, 2.27 and 1.82 mW (29.96 mW for the twelve)
   * - Peak power at TT, cells plus the macros' full-rate figures (scatter peak)
     - 56.6 mW
     - 64.5 mW
   * - Power at TT as sign-off counts it (workload peak, macros counted twice), static drop
     - 104.3 mW, 2.16% VSS
     - 118.0 mW, 2.18% VSS
   * - Constraints, sign-off configuration
     - ``constraints/granadilla_*.sdc``, ``signoff/granadilla.toml`` and ``signoff/granadilla_eco.toml``
     - ``constraints/granadilla_1200_*.sdc``, ``signoff/granadilla_1200.toml``

The grade's macro figures are the full-rate figures scaled by 0.943 / 0.833 and rounded up, since a macro accessed every cycle draws the same energy per access. The crossing bound is derived as for the 1.06 GHz part: a held bus is launched with its request and taken at least one destination period after the request's first synchronizer stage could sample it, and the shorter destination period is the core's. The static drop limit, 2.4% at peak, is the same, and the grade's peak is taken from its own runs at 0.833 ns, cycles 800 to 1,800 of the workload run as for the 1.06 GHz part. The power figures are those of the runs record Release 1.2; the grade's grid doubles the M7 straps over the west 38 um of the core (see Power grid).

Derivative with 1,024-row queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a derivative of release 1.4, with its function (``GUARD`` and ``STATUS.OVERFLOW_SEEN``), in which each lane's replication queue holds 1,024 rows of 128 bits, two rows a word, in two fakeram7_256x256 macros. The block then has 16 macros: 8 queue macros, 4 partition buffers and 4 sketches. Ports, clocks, modes, reset behaviour and the register map are those of release 1.4, with one read-only register added (``QUEUE_ROWS`` at 0x12).

The derivative's RTL is a patch (``eco/queue_1k.patch``) applied to a copy of the frozen RTL after the patches of releases 1.1 and 1.4, and the same patch carries the changes to the reference model and the testbench. A patch is used because the released parts' RTL stays frozen and each part is built from committed files with make (``GRADE=q1k`` for the derivative).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - 1.06 GHz part, revision C
     - Derivative
   * - Queue rows a lane
     - 512
     - 1,024
   * - Queue macros (fakeram7_256x256)
     - 4
     - 8
   * - Macros in all
     - 12
     - 16
   * - Build row of a lane that overflows the build
     - 513th
     - 1,025th
   * - ``QUEUE_ROWS`` at 0x12
     - Unmapped, reads 0
     - 0x00000400, read-only
   * - Outline
     - 294 x 184 um
     - 350 x 219 um
   * - Die area
     - 54,096 um2
     - 76,650 um2
   * - Latency of a lone scatter probe row
     - 6 cycles
     - 6 cycles
   * - Scatter and broadcast throughput
     - At least 2.5 rows a cycle, one row a cycle to all four ports
     - The same
   * - Sources
     - Frozen RTL with the patches of releases 1.1, 1.4 and 1.6
     - Frozen RTL with the patches of releases 1.1, 1.4, 1.5 and 1.6, without the queue patch of release 1.6, whose rule ``eco/queue_1k.patch`` carries

The queue keeps the rates of the released parts. It takes one build row a cycle while it has room, drains one row a cycle to all four ports in broadcast, and drains by hash in scatter. A pending write goes ahead of a read, and the read waits a cycle, as before. A pointer that crosses from the low macro to the high one (row 511 to 512) or wraps (row 1,023 to 0) changes nothing at the ports, and a row held in the high macro takes no extra cycle.

Bank organization
^^^^^^^^^^^^^^^^^

``sram_queue`` holds 512 words in two macros, split into halves by bit 8 of the word address. The low macro (``u_low``) holds words 0 to 255 (rows 0 to 511), and the high macro (``u_high``) words 256 to 511 (rows 512 to 1,023). Only the addressed macro is enabled in a cycle, so an access costs one macro access, as on the released parts. The read data are selected by one flip-flop (``read_high``), which is loaded with bit 8 of the address at each edge, since the data of a read are used only in the cycle after it.

Halves were chosen over interleaving. Each macro keeps the released queue's map of 256 words, the read select is a single flip-flop known a cycle ahead, and a pair of rows (one word) lies in one macro, so the read of a pair needs one macro. Interleaving would gain nothing, because the queue keeps its single access a cycle, a write or a read.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The macros take 29,692 um2: 22,344 for the queues, 6,224 for the partition buffers and 1,124 for the sketches. The outline was sized at the chain stitch, where the floorplan check requires the placed cells to fill at least 51% of the core less the keep-out. The first trial outline, 348 x 218 um, was filled to 52.0%, and 352 x 220 um to 50.9%, under that floor. The outline is 350 x 219 um (76,650 um2, 1.60 to 1) with a core margin of 1.08 um, and its core less the 40 x 40 um keep-out is about 73,900 um2. The placed cells fill 51.4% of it at the stitch, aiming at 53% when routed, and the routed block fills 52.15% (``make GRADE=q1k q1k-checks`` on the released layout). The outline is frozen with the derivative's RTL.

The queue macros (33.25 x 84.0 um) stand in four columns at x 32.0, 85.25, 122.5 and 175.75 um, and in two rows, the north row at the top of the core and the south row at its bottom. Columns 0 and 1 face each other across a 20 um channel (MY and R0), and so do columns 2 and 3. Columns 1 and 2 stand back to back 4 um apart, with a soft blockage between them. A lane's two macros sit side by side in the row of its half and face the channel between them, with the low macro in the west column of the pair and the high macro in the east.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Lane
     - Row
     - Low macro
     - High macro
   * - 0
     - North
     - Column 0
     - Column 1
   * - 1
     - North
     - Column 2
     - Column 3
   * - 2
     - South
     - Column 0
     - Column 1
   * - 3
     - South
     - Column 2
     - Column 3

The sketches are placed at x 10 um at the top of their lanes' quarters, 2 um below each quarter's top edge, which brings lane 3's sketch 8.5 um nearer the bump rows above it than a centred place. The partition buffers form one column of four at x 274.0 um (R0, pins facing west), at y 167.6, 112.1, 56.6 and 1.08 um, engine 0 at the top. The column stands west of the keep-out (x 310 to 350 um, y 179 to 219 um), because four buffers stacked (187 um) are taller than the east edge below the keep-out. The crossbar lies between the last queue column (x 209 um) and the staging FIFOs west of the partition column.

Two placements of the queue macros were compared at global route on the trial outline of 348 x 218 um, with the flow run through global route. In the stacked placement each lane's two macros form one column, lanes 0 to 3 from west to east, with the low macro to the north. The bus wire lengths are half-perimeter sums at detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pairs (chosen)
     - Stacked
   * - Setup slack
     - +60.1 ps
     - +60.5 ps
   * - Gcell edges over the adjusted capacity after repair, all with free tracks
     - 171, by 177 tracks
     - 292, by 298 tracks
   * - Queue input nets
     - 1,095 nets, 26,523 um
     - 1,621 nets, 94,622 um
   * - Queue read nets
     - 2,048 nets, 39,261 um
     - 135,974 um
   * - Read select nets
     - 50,675 um
     - 42,115 um
   * - All signal nets
     - 605,836 um
     - 774,697 um

In both placements every gcell edge over its adjusted capacity kept free tracks, so neither overflowed, and setup was the same. Pairs were chosen because the two macros of a lane face each other across one channel, where the lane's write bus and its two read buses meet. Stacked macros 84 um apart made each read select gather its data from both ends of a column, with 3.5 times the read wire and 28% more wire in all.

Row inputs lie on the west edge, with each lane's 132 pins over its quarter of the edge (54.75 um). Engine outputs lie on the east edge below the keep-out, 35 um a port from y 179 um down. Register and test pins lie on the south edge at release 1.0.1's places. Each edge keeps release 1.0.1's pin order, and the pin order of the LEF is compared by edge with release 1.0.1's. Row and engine pins alternate between M4 and M6 as on the released parts.

Power grid and methods
^^^^^^^^^^^^^^^^^^^^^^

The derivative takes revision B's power grid and settings. Its bumps lie on a 50 um grid set from the keep-out's centre (330, 199), at (30 + 50i, 49 + 50j) um, with VDD at (30, 49) and the nets alternating. The bump at (330, 199) lies wholly over the keep-out and carries the monitor's supply, and it is not connected. The released grid, from the die origin at (25 + 50i, 25 + 50j) um, would put bump rows at y 175 and 225 um on this height, the first 4 um short of the keep-out, so no bump would lie over it. The bump map check fails unless one bump, and only one, lies wholly over the keep-out. The grid doubles the M7 straps over the west 30 um of the core, west of the first queue column, as the 1.2 GHz grade does. The first sign-off of the derivative, with centred sketches and the plain grid, read 2.68% on VSS at lane 3's sketch, since the strip lies far from the bumps of that net. Doubled M7 alone gave 2.49%, doubled M5 and M7 2.47%, and doubled M7 with the sketches at the top of their quarters 2.31% (sign-off ``ir`` of each trial layout), which the derivative keeps. On the released layout the worst static drop is 2.31% on VSS (16.1 mV at lane 3's sketch macro) and 2.05% on VDD (14.4 mV beside lane 0's sketch), in the release run of commit f37df67.

Revision B's methods are kept: hold repair after routing at its causes (with revision B's settings), early clocks for the clock gates of the row input registers (20 ps), spare cell groups within 25 um of each placed cell, and SLVT cells held to 3%. Two steps are added, each a setting that the other layouts leave off. One round of setup repair on the extracted routes follows the hold rounds, to a margin of 10 ps, since a hold delay cell placed on lane 0's sketch hash path left it 9 ps short at SS. A leaf buffer of the clock tree that drives a spare flip-flop more than 40 um away takes the largest tree buffer, since the spare groups in the strip above the partition column lie 80 um from their leaf, whose slew at TT ran to 67.4 ps against the 60 ps limit.

Peak window
^^^^^^^^^^^

The workload run's build is 1,812 rows a lane (the queue depth plus 788), and on the derivative it overflows near cycle 1,163. Release 1.0.1's window, cycles 800 to 1,800, then lies mostly in the build fill, with no output. From cycle 1,300 to about 2,400 every lane takes rows and every port sends them, at about 60 rows per 100 cycles on each input and each output. The derivative's peak window is therefore cycles 1,300 to 2,300 of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Run
     - Window (cycles)
     - Note
   * - ``workload``
     - 1,300 to 2,300
     - The peak window
   * - ``scatter``
     - 1,800 to 3,400
     - As on the released parts
   * - ``broadcast``
     - 2,600 to 4,100
     - The drain of the 4,096-row build

In the specification's accounting (standard cells plus the 16 macros at their full-rate figures, 38.4 mW) the workload window draws 69.07 mW, the scatter window 69.02 mW and the broadcast window 55.94 mW, estimates from the sign-off command's power check at TT on the released layout (runs record Release 1.5, section Power at the peak).

Verification of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reference model takes the queue depth as a parameter (``queue_rows``, default 512), and its tests run at 512 and 1,024 rows (166 pass). The derivative's testbench has the same twelve runs, and all pass. The traffic of ``workload``, ``overflow`` and ``backtoback`` scales with the queue depth. The runs with new cases are listed below, with their lengths in simulator cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Run
     - Cases
     - Cycles
   * - ``broadcast``
     - A broadcast build of 1,024 rows on each lane (4,096 rows) with the thresholds at 8,192, each row received at all four ports in lane order. Builds on both sides of rows 511 and 512 and of the wrap from 1,023 to 0, each lane wrapping at a different place, with the next builds following at once. A full build that starts at row 1. An overflow held in the probe phase with all engines stalled. Only this run prints ``FIGURE broadcast_rows_per_cycle 1.000`` and ``broadcast_build_rows 4096``.
     - 23,502
   * - ``overflow``
     - 1,025 rows on lane 2 are scattered and set ``OVERFLOW`` and ``OVERFLOW_SEEN``. 1,024 rows on lane 0 stay broadcast.
     - 39,023
   * - ``reset``
     - A core reset alone and a register reset alone with more than 612 rows a lane held. An access at the first edge of ``row<N>_tready`` and a read of 0x12 at the first ``reg_clk`` edge after the core reset. A read of 0x12 held through the register reset and taken at edge X+2.
     - 36,923
   * - ``registers``
     - 0x12 reads 0x00000400 and ignores writes. On the released parts the same run reads 0x12 as 0, with the other unmapped addresses.
     -

Three faults are placed in the derivative's patch, and each fails the bench: the read select inverted, the overflow at the 1,024th row, and ``QUEUE_ROWS`` reading 512. They are the fault entries of the derivative's sign-off configuration. Further faults made in scratch copies were each caught: the read select from the wrong cycle and the overflow at 1,025 rows.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 12 40

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``sram_queue``
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0
     - Replication queue of the released parts, 512 rows of 128 bits, single port.
   * - ``sram_queue`` (derivative)
     - fakeram7_256x256
     - 8
     - 33.25 x 84.0
     - Replication queue of the derivative, 1,024 rows of 128 bits in two macros a lane, single port.
   * - ``sram_partition``
     - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - Partition buffer, 128 rows of 128 bits, single port.
   * - ``sram_sketch``
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - Sketch, 1,024 byte registers, one read and one write port with a bit mask.

A read returns data 218 ps after the clock edge. The macros have a typical view alone, so sign-off derates them by 10%, which leaves 240 ps, and all macro figures in timing and power are estimates. The single-port queues and partition buffers alternate a two-row write with a two-row read, which carries one row a cycle in and out. A read and a write of the same sketch word in one cycle return the old data, and ``sketch_update`` forwards the newest value of a word from its stages in flight. The macros need 50 ps of hold on every input, so their clock pins are placed about 40 ps ahead of the registers that drive them, which the read paths gain as well.

The specification gives each macro's power at full rate: 3.0 mW for fakeram7_256x256, 2.0 mW for fakeram7_64x256 and 1.6 mW for fakeregfile_128x64, 26.4 mW for the twelve macros of the released parts and 38.4 mW for the derivative's sixteen. The kit's Liberty views of the macros carry power of their own as well, about 3.0 to 3.2 mW for each 256x256 or 64x256 and 5.8 mW for each 128x64 two-port at the workload's activity, 47 to 48 mW for the twelve of the released parts. Power and IR sign-off add the specification's figure to every macro on top of its Liberty power, whatever the measured access rate, so each macro is counted twice and the signed-off power and drop are conservative by the Liberty share. The block's power as the specification accounts it is its standard cells plus its macros at full rate.

Floorplan
---------

On the released parts the macros take 18,520 um2: 11,172 for the queues, 6,224 for the partition buffers and 1,124 for the sketches. At the plan's size the standard cells take about 8,300 um2 after scan, so cells and macros take about 26,800 um2, and at 53% utilization of the core less the 40 x 40 um keep-out that gives a core of about 50,600 um2 plus the keep-out. A die of about 290 x 180 um (1.61 to 1) holds it. The first full pass at ``STAGE_DEPTH`` 4 filled 56% of that core less the keep-out, so the outline was sized again to 298 x 186 um. The smaller netlist at ``STAGE_DEPTH`` 2 then filled only 50.4% at the chain stitch, and the outline was set to a die of 294 x 184 um (1.60 to 1, 54,096 um2), whose core less the keep-out (51,517 um2) the routed block fills to 53.4%. That outline is frozen with the RTL. The derivative's outline and macro placement are given in `Floorplan of the derivative`_.

Row inputs lie on the west edge, each lane's 132 pins spread evenly over its own quarter, about 0.34 um a pin. Engine outputs lie on the east edge below the keep-out, each port's 132 pins spread evenly over 35 um, about 0.25 um a pin. Both keep 1 um clear at each end of their span, take the order ``tvalid``, ``tready``, ``tdata[0]`` to ``tdata[127]``, ``tuser[0]``, ``tuser[1]`` from north to south, and alternate between M4 and M6, each pin on a track of its layer. ``clk``, ``rst_n``, ``reg_*`` and ``scan_*`` lie on the south edge. No pin, cell or wire lies within the keep-out, on any layer.

On the released parts the queues form two columns of two in the west half, lanes 0 and 1 in the north and lanes 2 and 3 in the south, and a lane's data crosses a macro only on M5 to M7. The sketches sit beside their lanes' hash logic. The partition buffers form two columns of two east of the staging FIFOs, with their tops at or below y = 138 um so that they clear the keep-out. Macros are placed upright (R0 or MY) with their M4 pins facing their logic, and never turned by 90 degrees, because their pins and supply stripes run on horizontal M4. Channels between macros carry soft placement blockages.

Signals are routed on M1 to M7. M8 and M9 carry power alone.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M7 straps run north-south and M6 and M8 east-west, and M9 runs north-south under the bump columns. On the released parts, bumps lie on a 50 um grid at (25 + 50i, 25 + 50j) um, VDD and VSS alternating in a checkerboard, and each lands on M9. The bump at (275, 175) um lies over the keep-out and carries the monitor's own supply, so it is not connected, and the grid near the north-east corner is made denser to carry that current from farther bumps. The M6 and M7 straps over the crossbar column are spaced wider, because the crossbar needs those tracks, and M8 and M9 carry the current across it.

The 1.2 GHz grade of release 1.2 doubles the M7 straps over the west 38 um of the core, from the core's west edge to the first queue column, since its drop map at the grade's power was highest there; the rest of its grid is the same.

The limit is 3% static drop on each rail at 1.25 times peak power. Static drop scales with current, so sign-off holds it to 2.4% at peak, with the peak taken from cycles 800 to 1,800 of the workload run, which draws the most of the runs measured, and the macros counted as above. The derivative's peak is taken from cycles 1,300 to 2,300 of the same run (see `Peak window`_). Every IR figure is an estimate, since the macro currents are not modelled.

Test
----

Every flip-flop is a scan flip-flop. Chains 0 to 15 shift on ``clk`` and are balanced within 1% of each other. Chain 16 shifts on ``reg_clk``, holds the register domain's flip-flops, and is no longer than the others. Chains are stitched by location after a first global placement, each within one clock domain, so that placement sees their wires. Once the clock tree is built they are stitched again from the same ports: the flip-flops of each tree leaf stay together, and the leaves of each clock gate's branch, so that a hop from QN to SI crosses between leaves only where a chain moves on. A hop between branches carries the nominal skew between them and the derate on the tree that the two flip-flops do not share, which the common-path credit does not remove, and needs hold buffers in functional mode, where SI is timed too. ASAP7's scan flip-flop has only an inverted output, so a chain inverts at every stage that takes QN, and the scan shift simulation expects the pattern that the stitch records. Clock gates are the kit's integrated clock gates with their test enable on ``scan_en``. A shift simulation drives a pattern through every chain, and a four-state simulation shows that no control output is unknown after resets of eight cycles, and from edge R+2 after a core reset of one edge.

Release 1.1 adds nine flip-flops: ``control_guard`` and three snapshot bits on ``reg_clk``, and the core copy ``guard`` on ``clk``. They are scan flip-flops, and the ECO stitches each after the nearest flip-flop of its clock, so the six on ``reg_clk`` join chain 16 and the three on ``clk`` join chains 0 to 15, which stay within 1% of each other. The ECO repairs hold on them as the flow does on the rest.

RTL freeze
----------

The RTL and the outline (die 294 x 184 um, 54,096 um2) are frozen as of the first passing whole sign-off run (commit 323dee6). A later change to either needs a reason from a report, a review or a failing test, named in its commit, and a functional change after freeze is made as an ECO on the routed database. ``GUARD`` is added in this way in release 1.1. The frozen RTL stays that of release 1.0.1, and the build applies the change to a copy of it for the ECO. The derivative's RTL is likewise a patch applied to a copy, and its outline is frozen with that RTL.

Verification
------------

The reference model (``model/granadilla_model.py``) follows the interface bit for bit: both hashes, the finalizer, the sketches, the estimates and the decision, and which rows each engine port must receive. Its tests include the check values, random, dense and strided key sets of 256 to 4,096 keys (every estimate within 10%), the all-23 sketch that saturates, the empty sketch and linear counting, and the guard margin at its boundaries, with its sum past 32 bits and under mixed settings of ``CONTROL``.

The top-level testbench was written from the interface and this specification, not from the RTL. It checks every port against the rules of the interface and the model, and has twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - ``workload``
     - The peak case: every input offers a row every cycle, random keys and payloads, scatter behind an overflowed build, engines ready three cycles in four. Its activity over cycles 800 to 1,800 gives the power sign-off.
   * - ``scatter``
     - Throughput over 2,000 cycles after fill, uniform random keys, engines always ready; it fails under 2.5 rows a cycle.
   * - ``broadcast``
     - A broadcast build of 512 rows a lane, failing if a port takes more cycles than rows; the least-loaded rule with stalled engines. A queue filled after an odd number of rows have passed through it: a one-row build then a full one on lane 0, and a full build on lane 1 after an overflowed build during which its rows arrived while its empty queue drained. Every row of the full lane must reach all four ports in order.
   * - ``latency``
     - Lone scatter probe rows, each exactly 6 cycles.
   * - ``overflow``
     - The 513th build row, scatter after 300 rows a lane. From release 1.4, ``STATUS.OVERFLOW_SEEN`` set and kept, cleared only by a write of 1 to bit 2, with the other bits of ``STATUS`` ignoring writes. A clearing write one edge before and at the first edge that reads a new overflowed status, found in seeded repeats of one build, and register and core resets in mid-traffic with a request at X+2. Each lane in turn overflowing alone with a row offered every cycle, which must take 150 rows in the 200 cycles after its overflow row.
   * - ``stall``
     - Engines stalled across the end of a build, with the partition buffers holding build rows, the marker and probe rows. Lone probe rows held in each partition buffer behind stalled engines, which must leave within 60 cycles of the release. All four engines stalled with 128 probe rows held for each, whose k-th row must leave within 3k/2 + 8 cycles of the release, as the interface gives the drain rate. Rows passed one at a time through each lane's queue while engine 2 is stalled and full, so that on its release two one-row reads follow at once, the first from an odd read pointer and the second of a lone row written early, at two release phases.
   * - ``backtoback``
     - Marker-only lanes starting the next build early, a long next build on one lane, and broadcast lane order with one row on lanes 0 and 1.
   * - ``review2``
     - The second review's cases, builds ended by probe rows on every lane, and a probe row in the hash stage when the next build is decided.
   * - ``registers``
     - Every register's reset value and access, unmapped addresses, back-to-back requests, a decision inside a register reset. For each ``GUARD`` value, the merged estimate plus its margin one under and equal to the thresholds, on all four and on one alone. ``GUARD`` writes just before the end of a build and just after a decision, and a register reset in mid-build that returns ``GUARD`` to 0.
   * - ``reset``
     - The run starts from resets of one edge of each clock. Core resets of one edge with broadcast build rows at the engine ports and with scatter probe rows in flight, each followed by a new build delivered whole. Each reset alone in mid-traffic, a transfer and a request in the first cycle after each reset, a register reset followed by a core reset with every result still reading zero, a ``GUARD`` write in the first register cycle after each reset, the sketch clear.
   * - ``dense``
     - Dense and strided keys with the estimates read back, and sketch updates of one register zero to three idle cycles apart in builds of 4,096 keys. Two full-sketch builds with every threshold at the merged estimate plus one, which must broadcast, and a register raised to rank 23 and lowered in the next row and one row later on every lane. The saturating keys at every ``GUARD`` from 1 to 7 with thresholds of 0xFFFFFFFF, which must scatter.
   * - ``recovery``
     - A register reset of one and of four ``reg_clk`` cycles landing on every edge of both held-bus transfers, at five phases between the clocks at their specified periods: reset values reach the core (the next build is broadcast), results read zero or one whole set, a request held through the reset is taken at edge X+2, and the next decision arrives in time. ``CONTROL`` written from 0x0000000E to 0x00000003 at 28 successive ``reg_clk`` edges around a decision, which must scatter each time.

In every run, no engine port may present a row after a core reset until a row has been taken at the row ports. These are the runs of the parts with 512-row queues. The derivative runs the same twelve with its own cases, given in `Verification of the derivative`_, and the cases of release 1.6 at its depth.

The bench also runs at ``STAGE_DEPTH`` 4 outside the sign-off command (``tests/bench_depth.sh``).

Two Murphi models run by ``make model``. The phase model has two lanes, two ports and two-row queues (12.3 million states, about two minutes on four threads). It leaves out ports holding more than one row, more than one build row on lane 1, the least-loaded ranking, the queue bypass and the credit latency. The sketch pipeline model has one lane with two words of two registers. The models found the three rules of the phase control and sketch sections above, each of which is a bench case.

Release 1.1's survivor ``u_config_sync.q[1]`` stuck at 1 (the hold term of the settings request, which the command names by the register that drives it) shortens the request to one ``reg_clk`` cycle. At the specified clocks the core still takes every request and each decision reads the same settings, so no port shows it, and no bench case can catch it (runs record Release 1.4).

The sign-off draw leaves one survivor within its bars. A sketch read enable stuck at 1 changes no output, because the read data is used only after an edge at which the enable was high. ``partition_buffer.sv:117``, a capture condition of port 1's partition buffer stuck at 1, slows that buffer's drain after a stall to one row in two cycles, which the drain case of ``stall`` fails. The seeded draws leave the high half's clock gate enable of a replication queue stuck at 1, which loads the same row that the design holds at every whole-word write, and mutants of the partition buffer's macro schedule that change only timing under engine back-pressure (runs record Release 1.6: tests for the surviving mutants). Other draws leave two lane-buffer conditions, which act only on the fourth entry after a pop, which no traffic reaches, since a queue read reserves room for the rows in flight. In the phase model's case of a probe row in the hash stage, the RTL cannot show a fault at the ports, because the decision takes about 1,200 cycles, so the bench case passes even on a copy without the rule.
