Release 1.5: the derivative with 1,024-row queues
=================================================

Release 1.5 is a derivative of release 1.4 whose replication queues hold 1,024 rows a lane, in two fakeram7_256x256 macros each, 16 macros in all, laid out in its own outline of 350 x 219 um. Before its RTL changed the queue, the bench gained tests for the survivors of release 1.4's seeded mutant draws. Release 1.0.1's layout, the release 1.1 ECO layout, the 1.2 GHz grade and revisions B and B1 keep building byte for byte. Figures in this record name the run that made them.

Source and build
----------------

- ``GRADE=q1k`` (``flow/grades.mk``) chooses the design description ``eco/design_q1k.json``, the 1.06 GHz constraints unchanged, the settings ``flow/q1k.tcl`` over revision B's, the folders under ``build/q1k`` and ``signoff/granadilla_q1k.toml``. Its source is a copy of the release with release 1.1's patch, release 1.4's patch and then ``eco/queue_1k.patch`` applied (RTL, reference model, model tests and testbench).
- The flow and the own checks take the macro count, each macro's slot, the bump grid's offsets, the sketches' place, a setup round after the hold rounds and a leaf size for far spares from the settings. Every one of these is off, or at the released value, for the other layouts. Release 1.0.1, the ECO layout, the grade and revisions B and B1 rebuilt with these scripts to the same routed DEFs (91c80d2c, 0efaf8c8, feca806b, fb4c2c27, c7bdb52c), once after the settings took the slots and bump offsets (commit 8e1d834) and once after the last flow change (commit f37df67, the five rebuilt in 10 minutes on 8 threads beside a sign-off run).
- The flow through routing took under 3 minutes on 8 threads.

Mutant survivors of the seeded draws
------------------------------------

The six seeded draws of release 1.4 (runs record Release 1.4, section Mutants) left 1 to 8 survivors each, 26 in all, in release 1.0.1's and release 1.1's logic, and seed 4 stayed under the 85% bar. Each survivor now has a bench case that catches it or an argument that no port can tell it apart at the specified clocks. The bench changes landed in commit 14c1f82 (Bench: tests for the seeded mutant draws' survivors on revision B1).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cycles added
   * - ``scatter``
     - Fails under 2.5 rows a cycle (5,000 rows in the 2,000-cycle window). It only printed the figure before.
     - +0
   * - ``broadcast``
     - Fails when a port takes over 2,048 cycles for its 2,048 rows (one row a cycle). It only printed the figure before.
     - +0
   * - ``stall``
     - The engines are stalled for 20 cycles while each lane sends four probe rows to its own port, and each port's fourth row waits alone in the partition buffer. All rows must leave within 60 cycles of the release. The case runs twice, because a lone row is flushed only when it starts a word.
     - +170
   * - ``dense``
     - Two builds of 258 rows a lane, from new model vectors, set each sketch register, mostly at rank 23. All thresholds are at the estimate plus one, which sets each bit in one build or the other, and both builds must broadcast. Each lane also writes a register at rank 23 and then at rank 1, in the next row and with a row between. The merged estimate is checked against the reference model.
     - +5,587
   * - ``reset``
     - A register reset, a read of ``STATUS``, a core reset, and then all ten results, which must read zero because no decision was taken.
     - +280

The sign-off bench stays at twelve runs, and no check was loosened. On commit 14c1f82 revision B1's bench and coverage checks pass (16 of 16, 3 of 3).

.. list-table::
   :header-rows: 1

   * - Seed, number
     - Line
     - Outcome
   * - 2, #3
     - ``row_input.sv:94``, lane 0 ``tuser[1]`` stuck at 1
     - argued: no interface rule (1)
   * - 2, #95
     - ``register_file.sv:153``, ``u_config_sync.q[1]`` stuck at 1
     - argued: same at every port (2)
   * - 2, #101
     - ``partition_buffer.sv:102``, port 3 ``~last_write`` inverted
     - argued: timing only (3)
   * - 2, #104
     - ``lane_buffer.sv:61``, lane 0 ``position < kept`` stuck at 1
     - argued: equivalent (4)
   * - 3, #22
     - ``sram_queue.sv:10``, lane 2 queue ``ce_in`` stuck at 1
     - argued: power only (5)
   * - 4, #0
     - ``sketch_merge.sv:141``, ``byte_index[1]`` stuck at 1 in ``lane_last``
     - argued: timing only (6)
   * - 4, #8
     - ``estimator.sv:316``, ``thresholds[59]`` stuck at 0
     - caught by ``dense``: ``engine0 row1 row 3688 of build 17: broadcast row out of lane order``
   * - 4, #11
     - ``replication_queue.sv:85``, lane 2 ``!read_wanted`` stuck at 1
     - argued: timing only (7)
   * - 4, #12
     - ``lane_buffer.sv:83``, lane 0 ``shift_first[124]`` stuck at 0
     - argued: equivalent (8)
   * - 4, #20
     - ``clock_gate.sv:8``, port 3 staging entry 0 gate clock inverted
     - argued: equivalent (9)
   * - 4, #25
     - allocator ``credit`` next value, bit 2 stuck at 0
     - argued: equivalent (10)
   * - 4, #93
     - ``partition_buffer.sv:165``, port 0 ``last_write`` never updated
     - argued: timing only (11)
   * - 4, #103
     - ``partition_buffer.sv:101``, port 2 ``pair_count != 2'd2`` stuck at 1
     - argued: timing only (12)
   * - 5, #18
     - ``engine_output.sv:29``, port 0 ``accept`` stuck at 1 in ``main_load``
     - argued: data only while ``tvalid`` is low (13)
   * - 5, #95
     - ``partition_buffer.sv:116``, port 2 ``pair_count == 2'd1`` stuck at 0
     - argued: timing only (14)
   * - 5, #104
     - ``register_file.sv:153``, ``config_request`` inverted
     - argued: same at every port (15)
   * - 6, #9
     - ``sketch_hash.sv:64``, lane 2 rank 23 read as 22
     - caught by ``dense``: ``full sketch case 0: MERGED_ESTIMATE read 3650890360, reference model 4276616508``
   * - 6, #11
     - ``engine_output.sv:26``, port 3 ``in_ready`` stuck at 0
     - caught by ``broadcast``: ``engine0 took 3845 cycles for its 2048 broadcast rows`` (and by ``scatter``)
   * - 6, #91
     - ``sketch_hash.sv:26``, lane 3 ``reset_n`` stuck at 1
     - argued: same at every port (16)
   * - 7, #2
     - ``partition_buffer.sv:99``, port 2 ``ready_base`` stuck at 1 in ``flush``
     - argued: timing only (17)
   * - 7, #10
     - ``sketch_merge.sv:115``, ``byte_index[1]`` stuck at 1 when held
     - argued: equivalent (18)
   * - 7, #94
     - ``sketch_update.sv:91``, lane 2 write-stage forwarding lost
     - caught by ``dense``: ``full sketch case 0: MERGED_ESTIMATE read 1510550, reference model 4276616508``
   * - 7, #95
     - ``register_file.sv:202``, ``status_request`` set in core reset
     - caught by ``reset``: ``register 08 read 00020001, expected 00000000``
   * - 7, #97
     - ``register_file.sv:148``, ``config_pending`` inverted
     - argued: same at every port (19)
   * - 7, #98
     - ``partition_buffer.sv:96``, port 1 ``write_count == 8'd2`` inverted
     - argued: timing only (20)
   * - 7, #100
     - ``partition_buffer.sv:99``, port 0 lone-row term of ``flush`` inverted
     - caught by ``stall``: ``row0 row 1107 still held for engine0 60 cycles after the stall, with no row behind it``

Each caught mutant also fails on a hand-made copy of the RTL, and the lone-row case on ports 1 to 3 as well. The arguments rest on scratch runs of design and mutant that log the row and engine ports at each cycle and each ``reg_ack`` with its ``reg_rdata``, compared line for line with cycles. The stress run, in a scratch bench, adds random stalls, gaps and ready rates on all ports, both modes and empty and short builds (24 seeds).

#. ``row_input.sv:94``. The compare becomes ``tuser[0]``, and ``ending_accept`` is then also true for each probe row after the one that ends the build. ``port_hold``, which drives nothing else, holds ``row0_tready`` low for two cycles after such a row. Lane 0 then takes one probe row every three cycles at most. The transfers, their contents, order and destination, and the rules on when ``tready`` must be low are unchanged. The interface gives a probe-row rate only over the four lanes (section Throughput and latency), which the mutant meets (2.795 rows a cycle, 3.066 for the design). The logs differ in all runs, in ``row0_tready`` alone.
#. ``u_config_sync.q[1]``. The argument in the runs record of Release 1.4, section Mutants, stands. The 4 ns request is seen at four or five core edges, the core captures the snapshot at most about 2.8 ns after the start, and the next start is at least 8 ns later. Each transfer carries one edge's settings and reaches the core long before a decision reads them. ``registers`` and ``reset`` gave identical logs.
#. ``partition_buffer.sv:102``. When a write and a read are both wanted, the last kind of access is repeated. A read is never wanted in the cycle after a read, and after a read a write waits one cycle, with ``in_ready`` low. A write is wanted in at most two cycles in a row, and after a write a read waits two cycles at most. A flush needs nothing unread and never meets a read. Addresses, positions and the boundary FIFO keep their rules, and each row is sent once and in order. The macro is used only under engine back-pressure, for which the interface gives no timing. The logs differ in timing in ``workload``, ``overflow``, ``stall``, ``reset`` and the stress run.
#. ``lane_buffer.sv:61``. In the netlist the condition is entry 3's, which keeps its old value after a pop. Entry 3 is valid after a pop only with ``count + in_count`` at 5, and that sum never exceeds 4, because a row is bypassed only when ``space`` is not 0 and a queue read is issued only with room for the rows in flight. Entry 3 becomes valid again only through ``stay``, which writes the new row. This is the fourth-entry condition of the specification, section Verification. The logs are identical in all runs and the stress run.
#. ``sram_queue.sv:10``. With ``we_in`` low the macro now reads ``addr_in`` at each edge. The read data is used only in the cycle after a read edge, at which both designs read the same address. The added reads give data that nothing takes and cost only power, which the SRAM models do not carry. ``reset`` and ``workload`` gave identical logs.
#. ``sketch_merge.sv:141``. ``sums_valid`` also rises after byte 5 of word 127. The estimator leaves ``IDLE`` on that pulse and loads lane 0's sum two cycles later, one cycle after the last byte has entered it, and the other sums at least 35 cycles later. The second pulse finds it in ``DIVIDE`` and is ignored. The estimates, decision and status are the same and come two core cycles earlier, and the interface gives no latency from a build's end to its decision. ``registers`` and ``dense`` gave the same port sequences, shifted in cycles.
#. ``replication_queue.sv:85``. A lone row in the word buffer is written even when a read is wanted, and the read moves later. Rows are still written and read once each, in order. This acts only while a queue takes and drains rows in the same cycles, as in an overflowed build, where a lane still drains at least two rows in three cycles. The order within a lane is kept, and the order across lanes is free. With the ``workload`` traffic the overflowed build left at 2.80 rows a cycle against 2.87, above 2.5, and ``overflow`` gave identical logs.
#. ``lane_buffer.sv:83``. The mux is entry 3's, which as in item 4 is invalid after each pop and becomes valid only through ``stay``. The cleared bit is never read, and the logs are identical in all runs and the stress run.
#. ``clock_gate.sv:8``. Port 3's staging entry 0 loads at the falling edge, half a cycle early. Its enable and data come only from registers, with no path from an input port, and at the falling edge they already hold what the next rising edge would load. The early value shows only while the entry is empty, since the credits forbid a write to a full entry, and no flip-flop samples it at a falling edge. The logs are identical in all runs and the stress run.
#. Allocator credit bit 2. At ``STAGE_DEPTH`` 2 a credit is reset to 2, a write needs a credit above 0, and pops never outnumber writes. The credit stays in 0 to 2, and bit 2 of its next value is always 0. The logs are identical in all runs and the stress run.
#. ``partition_buffer.sv:165``. ``last_write`` stays 0, and a write wins each tie. As in item 3, a read then waits at most two cycles, and nothing else changes. The logs differ in timing in the runs of item 3.
#. ``partition_buffer.sv:101``. Reads are also issued while the pair register is full. ``read_position`` moves only on a capture, and such a read is dropped and issued again, or, if the register is emptying, captures the word the design reads later. An extra read can only take the macro from a write for a cycle, with ``in_ready`` low. The logs differ in timing in ``workload``, ``broadcast``, ``overflow``, ``stall``, ``review2``, ``reset`` and the stress run.
#. ``engine_output.sv:29``. The output register also loads from the partition head in a free cycle with nothing to take. ``main_valid`` is unchanged and ``tvalid`` rises only on a real load. Only ``tdata`` and ``tuser`` differ, and only while ``engine0_tvalid`` is low, where the interface leaves them open. The logs, which record data with ``tvalid``, are identical in all runs and the stress run. The four-state reset simulation, outside the draw, fails on it (``engine0_tuser`` unknown after reset).
#. ``partition_buffer.sv:116``. A read that completes while the last pair row is taken is dropped. ``read_position`` does not move, and the read is issued again once the pair register is empty. The head misses a row for at most two cycles, under engine back-pressure only. The logs differ in timing in ``overflow``, ``stall``, ``review2``, ``reset`` and the stress run.
#. ``config_request`` inverted. Only the unchanged ``config_start`` loads the snapshot. The request now rises whenever it and the synchronized acknowledge are low and falls a cycle later, and a transfer, mostly of an unchanged snapshot, goes every two or three ``reg_clk`` cycles. As in item 2, each 4 ns pulse is captured once and no capture mixes two snapshots. A write reaches the core at most one ``reg_clk`` cycle later, well inside the 128 or more core cycles from a build's end to its decision, and for a write between the two the value is free (the interface, section Crossings between the clocks). Both resets act as in the design, and no other port has a path from the request. ``registers``, ``reset`` and ``recovery`` gave identical logs.
#. ``sketch_hash.sv:26``. Lane 3's two valid bits are never reset. The hash stage ahead of them is reset and empties within two cycles, and at most two rows from before a core reset reach ``sketch_update``. Their writes are dropped, because ``clear_done`` is cleared at the reset edge and the clear holds the write port for the next 128 cycles, while ``row_tready`` is low. ``sketch_busy`` is high for at most four extra cycles inside the clear. ``reset``, with its one-cycle core reset in mid-build, and ``workload`` gave identical logs.
#. ``partition_buffer.sv:99``, port 2. When a lone uncommitted row starts a word, nothing is unread and an offered input is refused, the design flushes the row and the mutant waits. With nothing unread, only a full boundary FIFO can refuse the input. Once the engine takes the committed rows, the older boundaries pop, the input is taken, and the lone row is written when the staging FIFO is empty or a row pairs with it. One write is delayed, and no row is lost or reordered. The logs are identical in all runs and the stress run, whose traffic never meets the condition.
#. ``sketch_merge.sv:115``. The changed branch acts only while ``byte_active`` is low, and each word's first byte index is set to 0. The index is therefore the same in each active cycle. Its readers enter the sums only while the active flag, one or two cycles later, is high, and ``lane_last`` is qualified by ``byte_active``. The outputs of ``sketch_merge`` are equal at each cycle, but the draw's equivalence proof needs that invariant and did not finish. ``dense`` gave identical logs.
#. ``config_pending`` inverted. The mutant sends more settings transfers, never fewer. After a register reset the reset values start a ``reg_clk`` cycle later. While no start occurs the readers alternate, and a start follows each idle handshake within a cycle. The next start after a write takes a snapshot that holds it. Each transfer is still one snapshot under the unchanged handshake, and a write reaches the core within a few ``reg_clk`` cycles, as in item 15. After a core reset the start depends on ``core_valid_sync`` as before. ``registers``, ``reset`` and ``recovery`` gave identical logs.
#. ``partition_buffer.sv:96``. ``write_full`` is true at counts 0 and 1, and each row is written in the cycle it arrives, as a one-row write at ``commit_position``. The other half of the word keeps its row, and a write at count 0 rewrites a word with the same values or writes one that holds no committed row, and no stored row changes. Under back-pressure a row waits whenever a read wins the macro. With the storage empty, rows bypass at one a cycle, and the figures with engines ready are unchanged. The logs differ in timing in the runs of item 12.

The draws were rerun one at a time on the merged bench of commit 14c1f82, which holds both sets of cases (``signoff run signoff/granadilla_revb1.toml --only mutants --seed N -j 4``). The RTL is unchanged, and the same mutants were drawn.

.. list-table::
   :header-rows: 1

   * - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors left
   * - 2
     - 96.7% (29 of 30)
     - 96.7%
     - 85% (17 of 20)
     - 85%
     - #3, #95, #101, #104
   * - 3
     - 96.7% (29 of 30)
     - 96.7%
     - 100% (20 of 20)
     - 100%
     - #22
   * - 4
     - 80% (24 of 30)
     - 83.3%, under the 85% bar
     - 90% (18 of 20)
     - 90%
     - #0, #11, #12, #20, #25, #93, #103
   * - 5
     - 96.7% (29 of 30)
     - 96.7%
     - 90% (18 of 20)
     - 90%
     - #18, #95, #104
   * - 6
     - 93.3% (28 of 30)
     - 100%
     - 95% (19 of 20)
     - 95%
     - #91
   * - 7
     - 93.3%
     - 93.3%
     - 75% (15 of 20)
     - 90%
     - #2, #10, #97, #98

Seed 4 stays under the 85% bar. Of its five survivors in the draw of the whole design, three are argued unobservable (``lane_buffer.sv:83``, ``clock_gate.sv:8`` and the credit bit), and two change only timing (``replication_queue.sv:85`` and ``sketch_merge.sv:141``). It stays listed as open. The default draw (no seed) gave 29 of 30 and 18 of 20 before the changes, with only the three survivors that the specification lists.

Weaknesses found:

- A threshold bit stuck at 1 where the threshold holds 0 is not covered in general. It needs one decision per port, with that port alone at the estimate.
- The interface gives no probe-row rate for one lane, so ``row_input.sv:94`` (lane 0 taking one probe row every three cycles) cannot be failed.
- After any engine stall, even of one cycle, a port whose traffic keeps coming moves only two rows every three cycles through its partition buffer (200 rows in 300 cycles in a scratch run, against 300 without a stall). A read is issued only once the pair register holds fewer than two rows. The specification, section Memories, says that the partition buffers carry one row a cycle. No interface rule is broken, but the sentence or the read condition needs a look.
- The partition buffer's macro schedule under back-pressure, with six survivors, is judged only by timing.

The derivative's function
-------------------------

``eco/queue_1k.patch`` changes four RTL files of release 1.4's copy. ``sram_queue`` holds 512 words in two macros, the low one for words 0 to 255 and the high one for 256 to 511, with only the addressed macro enabled and the read data selected by ``read_high``, the word address's bit 8 registered at every edge. ``replication_queue`` counts rows on 11-bit pointers and is full at 1,024 rows. ``phase_control`` sets a build's overflow at the 1,025th row of a lane, and ``register_file`` reads ``QUEUE_ROWS`` (0x00000400) at 0x12. The same patch makes the queue depth a parameter of the reference model (``queue_rows``, 512 by default), whose tests run at 512 and 1,024 rows where depth matters (166 pass), and sets ``QUEUE_ROWS`` to 1024 in the bench's package.

The bench's new cases on the derivative, in existing runs (the sign-off bench stays at twelve runs):

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Cases
     - Cycles in the simulator, release 1.4's bench on the derivative RTL, then the new bench
   * - ``broadcast``
     - A broadcast build of 1,024 rows on every lane with thresholds at 8,192, every row at each port once in lane order, measured for ``FIGURE broadcast_rows_per_cycle 1.000`` and ``FIGURE broadcast_build_rows 4096``, which no other run prints. Builds on both sides of rows 511/512 and 1,023/0, each lane wrapping at another place, with next builds following at once. An exactly full build that starts at row 1, and an overflow held in the probe phase with every engine stalled.
     - 4,737, then 23,502
   * - ``overflow``
     - 1,025 rows on lane 2 scatter and set ``OVERFLOW`` and ``OVERFLOW_SEEN``; exactly 1,024 rows on lane 0 stay broadcast. The older cases scale with the queue depth.
     - failed, then 39,023
   * - ``reset``
     - A core reset alone and a register reset alone with more than 612 rows a lane held and rows arriving; a row at the first ``tready`` edge and a read of 0x12 at the first ``reg_clk`` edge after the core reset; a held read of 0x12 taken at edge X+2 after the register reset, and the next build broadcast on the reset thresholds.
     - 23,931, then 36,923
   * - ``registers``
     - 0x12 reads 0x400 and ignores writes; on the released parts the same loop over all 64 addresses reads 0x12 as 0.
     - failed on 0x12, then 74,540
   * - ``workload``, ``backtoback``
     - Traffic scaled with the queue depth, so that the workload's build still overflows (1,812 rows a lane) and is scattered.
     - 5,254 and failed, then 6,209 and 32,109

The full-queue cases found a fault of the queue. The queue writes whole words, and a lone row is written early and again with its partner. A queue filled to its last row while its first unread row is the high half of a word wrote the last row's word over that unread row: ``broadcast`` failed on the first derivative RTL with ``engine0 row2 row 3385 of build 4: broadcast row out of lane order, expected row2 row 2363``, then "received twice" and "marker after 1023 of its 1024 build rows", 33 errors. A scratch run of release 1.4's RTL with one row on a lane and then exactly 512 rows failed the same way, so the released parts have it too (the interface, section Erratum of the released parts). The derivative's queue starts again at word 0 whenever it is empty, and takes one row less while its read pointer is odd; all twelve runs then pass (``broadcast`` 23,502 cycles, ``recovery`` 289,789, the longest). No ECO of the released layouts was made.

Each new case was seen to fail on a bad design in a scratch copy: the read select inverted (``broadcast``, "unknown row"), the select from the wrong cycle (``broadcast`` and ``reset``), the overflow compare at 1,023 (``overflow``, the exactly full build scattered) and at 1,025 (``overflow``, "traffic not delivered"), the queue full at 512 rows (``broadcast``, "0 rows of the full queues reached all four engines, not 4096"), ``QUEUE_ROWS`` reading 0x200 or writable (``registers``), the read pointer wrapping at 1,024 rows (``broadcast``, "received twice"), pointer bits kept through a core reset and lanes reset by the register reset (``reset``). The sign-off configuration's three faults, each a change of the derivative's patch (read select inverted, overflow at the 1,024th row, ``QUEUE_ROWS`` at 512), failed the bench in every sign-off run (``faults`` 3 of 3). No fault was planted for the rule that a pending write goes ahead of a read.

Outline and floorplan trials
----------------------------

The outline was sized at the chain stitch, where the floorplan check needs at least 51% of the core less the keep-out. 348 x 218 um filled 52.0% there and 352 x 220 um 50.9%; 350 x 219 um filled 51.4% at the stitch and 52.20% routed (``make GRADE=q1k check-targets``, 38,573 um2 of cells, taps and 16 macros over 73,897 um2), and is frozen with the derivative's RTL as the goal ``die_area_um2`` at most 76,650.

Two placements of the eight queue macros were run through global route on the 348 x 218 um outline, at the same settings otherwise. "Pairs" puts each lane's two macros side by side across one channel, lanes 0 and 2 in the west pair of columns and 1 and 3 in the east pair. "Stacked" puts each lane's two macros in one column, lanes 0 to 3 from west to east. Wire lengths are half-perimeter sums at detailed placement over the nets on the queue macros' pins and the nets that the read select drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pairs
     - Stacked
   * - Setup slack at global route
     - +60.1 ps
     - +60.5 ps
   * - Gcell edges over the adjusted capacity after repair (all with free tracks)
     - 171 by 177 tracks
     - 292 by 298 tracks
   * - Queue input nets
     - 26,523 um (1,095 nets)
     - 94,622 um (1,621 nets)
   * - Queue read nets
     - 39,261 um
     - 135,974 um
   * - All signal nets
     - 605,836 um
     - 774,697 um

Pairs was chosen: a lane's write bus and both read buses meet in one channel, and stacked macros 84 um apart made every read select gather from both ends of a column. Neither overflowed, and setup was the same.

Fixes after the first sign-offs
-------------------------------

The first whole sign-off of the derivative (commit 08278ea's layout, ``signoff run signoff/granadilla_q1k.toml -j 8``) gave SIGNOFF FAIL, 28 passed, with ``ir`` and the missing record failed: ``fail drop/VSS: 2.6813 % (at most 2.4), 18.8 mV at g_lane[3].u_lane.u_sketch_update.u_sram.u_macro (14.17, 27.12)``. The drop map ran highest in the west strip, where the bump grid set from the keep-out's centre leaves the corner 49 um below the first bump row and 30 um west of the first column. Three trial layouts were judged by sign-off's ``power`` and ``ir`` alone:

.. list-table::
   :header-rows: 1

   * - Layout
     - VSS drop
     - VDD drop
   * - First layout, sketches centred, plain grid
     - 2.68% (18.8 mV)
     - below 2.4%
   * - M7 straps doubled over the west 30 um
     - 2.49% (17.4 mV)
     - 2.01%
   * - M5 and M7 doubled there
     - 2.47% (17.3 mV)
     - 1.84%
   * - M7 doubled, sketches at the top of their quarters
     - 2.31% (16.1 mV)
     - 2.05%

The last was kept. Its routed layout then missed setup by 9.0 ps at SS in the flow, on lane 0's sketch hash (``partial_low[16]`` to ``out_rank[0]``) behind a hold delay cell (``HB3xp67``, 58 ps) that the hold rounds had placed, with the capture clock 24 ps ahead of the launch. One round of setup repair on the extracted routes after the hold rounds, to a 10 ps margin without moving cells, gave +41.0 ps. The whole run with ``--record`` on that layout gave SIGNOFF FAIL, 28 passed, failing ``clocks`` alone: ``slew/func/TT: 67.398 ps (at most 60), spare_47_SDFHx1_0/CLK; 4 of 13020 pins over``. That leaf buffer (BUFx4, at 317.5, 134.5 um) drove twelve sinks, eight of them spares of the groups in the strip above the partition column, the farthest 82 um away. Leaf buffers that drive a spare more than 40 um away now take the largest tree buffer (nine leaves, BUFx12f); ``clocks`` passed 16 of 16 on that layout, whose flow figures are setup +33.8 ps and hold +9.1 ps, with no router violation.

Sign-off
--------

The release run judged commit f37df67, which holds the record written by the ``--record`` run before the leaf change (``signoff run signoff/granadilla_q1k.toml --release -j 8``, 34 minutes on 8 threads beside two sign-off runs of a clean clone and the derivative's views). An earlier attempt of the same run was stopped by the machine's memory, when six sign-off runs of a clean clone ran beside it (below).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 555 s
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  bench        16 of 16 items passed, 739 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  clocks       16 of 16 items passed, 1129 s
   PASS  gatesim      24 of 24 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 257 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS granadilla_q1k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Slack by mode and corner (sign-off ``slack``, ps):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +42.4
     - +229.8
     - +282.0
   * - Setup, shift
     - +793.0
     - +839.3
     - +862.9
   * - Hold, func and shift
     - +14.6
     - +11.9
     - +7.7

The goals held: scatter 3.017 rows a cycle, broadcast 1.000, ``bench_broadcast_build_rows`` 4,096 (at least 4,096), scatter latency 6 cycles, ``die_area_um2`` 76,650 (at most 76,650). IR drop at the workload window, cycles 1,300 to 2,300: VSS 2.305% (16.1 mV at lane 3's sketch macro, 14.17, 35.66 um), VDD 2.051% (14.4 mV at ``clkbuf_leaf_51_clk``, 20.95, 215.19 um, beside lane 0's sketch), against 2.4%. Power at TT as sign-off counts it: 128.81 mW, of which clock 5.97, sequential 12.25 and combinational 12.45 mW of standard cells (30.67 mW) and 98.14 mW of macros. 50,922 placed cells, 44,661 synthesized. Coverage 99.61% of lines and 99.09% of branches. Mutants: the default draw caught 29 of 30 (96.7%) and 19 of 20 in control logic (95%). Its survivors are the sketch read enable stuck at 1 that the specification lists, and ``partition_buffer.sv:117`` (``unread_count == 8'd1`` stuck at 1 in ``capture_count`` of port 1), which has no test yet and stays open. ``clocks``: slew at most 43.8 ps, skew 71.5 ps.

Seeded draws on the derivative
------------------------------

Two seeded draws of the derivative's configuration (``signoff run signoff/granadilla_q1k.toml --only mutants --seed N -j 3``, on b2a3caf) placed mutants in the new logic, all caught: seed 2 a bank enable inverted (``sram_queue.sv:20``, by ``latency``), a fill pointer bit stuck at 0 and ``read_now`` stuck at 1 and at 0 (``replication_queue.sv:107``, ``:111``, ``:117``); seed 3 the high bank's enable stuck at 0 (``sram_queue.sv:29``, by ``workload``), a fill pointer bit inverted, the restart condition stuck at 1 (``replication_queue.sv:101``, by ``latency``) and its reset constant. Seed 2 caught 29 of 30 (96.7%) and 18 of 20 in control logic (90%); its survivors are ``row_input.sv:94``, ``u_config_sync.q[1]`` and ``partition_buffer.sv:102``, each argued above. Seed 3 caught 30 of 30 and 20 of 20.

Own checks
----------

``make GRADE=q1k q1k-checks`` on the released layout (commit f37df67's) gave:

- Scan shift through all 17 chains: ``0 of 17 chains failed`` (chains 0 to 15 of 767 to 768 flip-flops, chain 16 of 616, 124 spare flip-flops left out of the count).
- The four-state reset simulation of the RTL and of the routed netlist: no control output unknown after reset.
- Targets: utilization 52.15% (38,534 um2 of cells, taps and 16 macros over 73,897 um2 of the core less the keep-out, target 53.0% within 2.0); SLVT 1.78% (908 of 50,922 cells, revision B's limit 3%, the specification's 28%); ``clk`` flip-flop insertion 244.5 to 322.3 ps at SS (spread 77.8 ps) and 161.0 to 226.0 ps at FF; ``reg_clk`` 130.4 to 142.4 ps at SS; the 16 macros' clock lead on the registers 42.7 to 84.8 ps at SS and 10.9 to 49.1 ps at FF.
- Spare reach: every one of 50,178 placed cells within 25.0 um of a spare group (largest 23.22 um); 744 spare cells in 62 groups, 1.46% of the placed logic cells.
- Hold cells by class (``q1k-hold-classes``, FF, margin 9 ps): 1,180 cells in 90.95 um2 drawing 0.135 mW at the workload window (0.44% of the standard cells), of which 591 on input port paths, 388 between two gated branches, 134 on free branches, 64 on scan hops, 2 on scan inputs and 1 into a macro; revision B placed 1,373 in 99.3 um2.

Power at the peak
-----------------

``make GRADE=q1k q1k-power-runs`` ran the sign-off command's power check alone over each candidate window of the released layout (TT, mW; the specification's accounting is the standard cells plus the 16 macros at their full-rate figures, 38.40 mW):

.. code-block:: text

   power in mW at TT from the sign-off command's power check, over the time that each run's note gives
   run            clock     seq    comb   cells  mac_lib mac_spec  signoff    spec  time_ns energy_nj
   workload        5.97   12.25   12.45   30.67    59.74    38.40   128.81   69.07    943.0     121.5
   scatter         5.84   11.76   13.02   30.62    59.11    38.40   128.14   69.02   1508.8     193.3
   broadcast       4.47    6.97    6.10   17.54    59.16    38.40   115.11   55.94   1414.5     162.8

The workload window, cycles 1,300 to 2,300, draws the most in every accounting: 69.07 mW in the specification's, an estimate, against 69.02 mW for the scatter run's window and 55.94 mW for the broadcast drain. It is scatter at full offered load: every input offers a row each cycle and the overflowed build drains by hash while every lane still takes rows, about 60 rows per 100 cycles on each input and each output (a scratch monitor of the port transfers in the workload run, 100 cycles at a time). The sign-off configuration's window is this one. Release 1.4's peak in the same accounting was 55.96 mW; the derivative adds 12.0 mW for the four further queue macros and 1.1 mW of cells.

DRC
---

The release run's draw judged 154 of the die's 770 windows (10 um, 35 x 22), every one clean, with 305,582 markers in 13 rules that stock blocks break too. Two further draws (``make q1k-drc-seed-1`` and ``q1k-drc-seed-2``, on b2a3caf's layout, 154 windows each) passed ``drc``, 3 of 3 each. ``make q1k-drc-coverage`` could not count their union: it stopped on ``window129.gds: the clipped layers fit several windows: [((1, 4), 4449), ((2, 4), 2296)]``, a window whose cut cells split the layers' votes more evenly than the script's tie rule allows. The share of the 770 windows judged is therefore not known beyond the release run's 154 (20%), and the draws toward 95% (``q1k-drc-screen``, ``q1k-drc-pick``) were not run.

Views
-----

``make GRADE=q1k q1k-views`` on the released layout (commit f37df67's, 46 minutes on 4 threads beside the release run) wrote the GDS, the LEF, the timing models of both modes at SS, TT and FF, the netlist, the SPEF, the standalone SDC files, the bump map and the activity of ``workload`` (cycles 1,300 to 2,300) and ``scatter`` (1,800 to 3,400) into ``build/q1k/views``, and read them back. 42 checks passed and three failed:

- The LEF (350.0 x 219.0 um, 1,168 pins, signal pins west M4 and M6 264 each, east likewise, south M5 112), its keep-out obstructed on every routing and cut layer, and its supply pins over the grid's straps passed. ``make GRADE=q1k view-check-release`` compared its pin order by edge with release 1.0.1's LEF: ``PASS lef pin order: size 350 BY 219, pins by edge (528 west, 528 east, 112 south, 0 north)``, and a copy with ``row0_tvalid`` moved to the foot of the west edge was refused. The comparison first failed on the supply pins, whose straps it had read as south pins, and now leaves them out.
- The bump map passed (``28 bumps, 27 connected, 1 unconnected``, the monitor's over the keep-out), and its broken copies were refused. With the grid taken from the die's origin instead (offsets 25 and 25 um) the same check failed: ``FAIL 0 bumps of the grid lie wholly over the keep-out, not one``. The shifted-bump copy had named released coordinates and changed nothing in the derivative's map, so it now moves ``c2r2`` on any grid.
- Both activity files were read back with every pin annotated.
- The comparison of the functional timing models with the shift ones failed at SS, TT and FF: ``SS model and build/q1k/views/granadilla_SS.lib differ in more than their figures``. The functional model marks ``scan_out[2]`` as ``same_signal`` with ``!scan_out[6]``, which the model writer found to be complements with ``scan_en`` at 0, and the shift model has no such line. The cause in the chains was not traced. The models are otherwise alike in shape. The failure stands; the check was not changed.

Released layouts with the stronger bench
----------------------------------------

The sign-off bench of every released layout passed on commit 14c1f82's bench, each with the same figures as before (scatter 3.017 rows a cycle, broadcast 1, latency 6): ``signoff run signoff/NAME.toml --only bench -j 3`` for release 1.0.1, the ECO layout, the 1.2 GHz grade and revision B (16 of 16 each), and ``--only bench,coverage -j 4`` for revision B1 (16 of 16, 3 of 3). Their DEFs did not change, and neither did their recorded figures.

From a clean clone
------------------

A clean clone of f37df67 beside the project ran ``make signoff``. It built all six layouts one after another in 13 minutes, release 1.0.1's, the ECO's, the grade's, revision B's and revision B1's DEFs equal to their hashes, and then started the six sign-off runs side by side on 3 threads each. Each run held 6 to 8 GB, and four of them (release 1.0.1, the grade, revision B and the derivative) and the derivative's release run in the working tree were stopped by the machine's memory (47 GB). ``make signoff`` now runs three at a time (``SIGNOFF_SIDE_MAX``), which was not run from a clean clone in this release.

CI (``.ci/run`` with an empty environment but the tool paths, in a clean clone of f3b14af) passed with its seven chains in 12 minutes 10 seconds; the derivative's chain ran synthesis and the constraint check, the flow through the stitch with the floorplan check, equivalence of the stitched netlist, the early run, the model tests and the sign-off command's lock, design, bench, coverage and mutant checks.

Not run
-------

- ``make signoff`` in one piece from a clean clone, with three sign-off runs at a time.
- DRC draws of the derivative toward 95% of its windows, and a coverage count of the three judged draws.
- Seeded mutant draws on the derivative beyond seeds 2 and 3.
- A test for the default draw's survivor ``partition_buffer.sv:117`` on the derivative.
- An ECO of the released layouts for the queue's erratum.
- Flat timing of a chip with the block inside, glitch power, power at SS and FF.
