Release 1.6: tests for the surviving mutants
============================================

After release 1.6 the testbench gained three cases, each for a mutant that survived a draw of the sign-off command on release 1.6's sources, and the interface gained the two rates that they check. The RTL, the layouts and their routed DEFs are unchanged. The three handed-off parts were then signed off with ``make signoff`` from a clean clone. Figures in this record name the run that made them.

Drain after a stall
-------------------

The default mutant draw of every part left ``partition_buffer.sv:117`` (``unread_count == 8'd1`` stuck at 1 in the capture count of ``u_exchange.g_port[1].u_partition``). A macro read then yields one row instead of two, and the word is read again for its other half. Rows stay correct and in order, and only the rate at which a full buffer drains after a stall falls, from two rows in three cycles to one in two. The interface had no rule on that rate.

The rule now stands in the interface, section Throughput and latency: once ``engine<N>_tready`` is high after a stall, the k-th held row leaves within 3k/2 + 8 cycles, while no further row for that port is taken. The restriction is measured. Rows arriving for the port compete with the buffer's reads, and at one row in two cycles they hold a full buffer's drain to that rate on the design too.

``stall`` gains ``run_drain_rate``. All four engines stall while each lane sends 128 probe rows for its own port, and on the release every held row is timed against the bound. On all three parts the last of the 128 rows leaves 188 or 189 cycles after the release against 200 allowed, the first five back to back and then two in three cycles. The closest margin is 9 cycles, at the first row. The case adds 339 cycles.

Copies of revision C's RTL with the mutant in all four buffers and in port 1's alone fail it at held row 27 to 29, for example ``engine1 passed held row 27 of 128 49 cycles after its stall ended, allowed 48``. The copy with all four buffers slowed also failed the older engine 2 check of ``stall``. The fault ``tests/faults/partition_capture_count.patch`` slows port 1's buffer alone, through a parameter set only on that instance, and fails only the new check. Each configuration lists it, and revision C's ``--only faults`` passed 4 of 4 on commit d74171b.

Seeded draws on release 1.6's sources
-------------------------------------

The seeded draws of release 1.4 were run again on revision C's sources with the drain case in (``signoff run signoff/granadilla_revc.toml --only mutants --seed N -j 3``, commit d74171b, 3 to 8 minutes each). Every seed is now over both bars (85% of all mutants and 70% of control mutants), seed 4 included, which stood at 83.3% of all mutants on release 1.4's sources.

.. list-table::
   :header-rows: 1

   * - Seed
     - All mutants
     - Control mutants
     - Survivors
   * - 2
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - ``row_input.sv:94``, ``replication_queue.sv:89`` (new), ``u_config_sync.q[1]``, ``partition_buffer.sv:102``
   * - 3
     - 29 of 30 (96.7%)
     - 20 of 20
     - ``sram_queue.sv:10``
   * - 4
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - ``sketch_merge.sv:141``, ``replication_queue.sv:92``, ``clock_gate.sv:8``, allocator credit bit 2, ``partition_buffer.sv:165``, ``partition_buffer.sv:101``
   * - 5
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - ``engine_output.sv:29``, ``partition_buffer.sv:116``, ``config_request`` inverted
   * - 6
     - 30 of 30
     - 18 of 20 (90%)
     - ``sketch_hash.sv:26``, ``replication_queue.sv:117`` (new)
   * - 7
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - ``partition_buffer.sv:99``, ``sketch_merge.sv:115``, ``replication_queue.sv:132`` (new), ``config_pending`` inverted, ``partition_buffer.sv:96``

Every survivor but the three marked new is a mutant that release 1.5's record argues (runs record Release 1.5, section Mutant survivors of the seeded draws). ``replication_queue.sv:92`` is that record's ``replication_queue.sv:85``, moved by the restart rule's lines. Those arguments rest on the RTL of the partition buffer, the register file, the sketch path and the lane input, which release 1.6 did not change, and were not repeated. The three new survivors sit in the replication queue. Each mutant was also placed by hand in its lane's instance alone (a second module used only by that lane, in a scratch copy) and run on the sign-off bench.

#. ``replication_queue.sv:89``, lane 3, ``read_rows`` always 1. Each read takes one row, and a word is read twice. The rate falls only while the queue takes and drains rows in the same cycles. A lane that overflows alone takes 133 rows in the 200 cycles after its overflow row, against 198 on the design. With all four lanes overflowing, lane 3 took 528 rows in 800 cycles against 580, too close to the others (549 to 563) to judge. Broadcast and scatter after the decision are unchanged. The interface now gives a lone overflowed lane's rate (at least 150 rows in 200 cycles), and ``overflow`` gains ``run_overflow_rate``, each lane in turn (+8,348 cycles, 198 rows on every lane of all three parts). The mutant fails it: ``row3 took 133 rows in the 200 cycles after its overflow row, under 150``.
#. ``replication_queue.sv:117``, lane 2. As drawn, only ``read_high`` loads in cycles without a read and holds in a read cycle, since synthesis gives ``read_pair`` and ``read_high`` separate multiplexers; with both changed, seven runs already fail. ``read_high`` then matters only for a one-row read whose pointer parity differs from the last cycle without a read. That happens only when a one-row read from an odd pointer is followed at once by a one-row read of a lone row written early, which needs the lane buffer full with the read pointer odd, exactly those two rows waiting, and two buffer entries freed on consecutive cycles. No run reached it. ``stall`` gains ``run_odd_pointer_release``: engine 2 stalled and filled exactly by another lane's build (134 rows at ``STAGE_DEPTH`` 2), the lane under test passing 101 rows for engine 0 and then six for engine 2 one at a time through its queue, and engine 2 released 40 or 41 cycles after the last row, for every lane (+17,252 cycles). The mutant fails it: ``engine2 row2 row 2527 of build 9: received twice``.
#. ``replication_queue.sv:132``, lane 2, the high half's clock gate enable stuck at 1, so that half loads the row input at every edge. A complete word is written in the cycle after the row that completes it, since such a write takes priority over a read, and a restart cycle has no unwritten row. At that write the mutant's high half holds the row taken at the edge before, as the design's does, and this was checked at every whole-word write over the twelve runs. A lone row's early write carries a stale high half in both, which is never read, because a one-row read at an even pointer takes the low half and the word is written whole before its high row is read. The port logs of design and mutant (row and engine transfers, ``tready`` and ``tvalid`` changes, ``reg_ack`` with ``reg_rdata``) are identical over the twelve runs in the four-state simulator, up to 88,081 lines a run, and the mutant passes the sign-off bench, 16 of 16. It stays a survivor, argued.

Both cases were shown failing in the sign-off bench with the mutant in the named lane, and in the simulator with the same mutant in lane 0. They were not tried with the mutant in the other lanes. The odd-pointer case relies on the 134 rows that a stalled port holds at ``STAGE_DEPTH`` 2 and on the release phase, and hits in one of its two phases a lane. At ``STAGE_DEPTH`` 4 it would pass without reaching the condition. The bench runs at depth 4 only for ``scatter`` and ``broadcast`` (``tests/bench_depth.sh``), which the new cases leave unchanged.

The calls of the two new tasks sit in the run dispatcher, and ``eco/delivery_tests.patch`` was made again on the new bench, since its context lines had moved. Each part's patched copy now applies without fuzz. The sign-off bench (``--only design,bench``) passed 16 of 16 on each part on commit ab9dbce's bench: ``overflow`` takes 43,269 cycles on revision C, 23,376 on the grade and 49,772 on the derivative, and ``stall`` 31,083, 31,323 and 35,189. The new overflow case raises its run's watchdog by 20,000 cycles.

Overflow rate in a build that some lane has not started
-------------------------------------------------------

The lone overflowed lane's rate was first written in the interface for any build. It holds only in a build that every lane has started, and the interface's section Throughput and latency now says so. ``run_overflow_rate`` opens each build with a marker on the other three lanes, so its figures and the bench are unchanged.

The case that the first wording missed was run as a scratch bench case in the simulator (seed 1, every engine ready) on the sources of the three parts at commit b3af058, and was not added to the bench. Every lane ends a build with a marker and the build is delivered. Then one lane sends rows of the next build, one offered every cycle, 773 on the 512-row parts and 1,285 on the derivative, with random keys and again with every key for port 1, while the other lanes send nothing until about 1,500 cycles after the overflow row and then send their markers. Each lane was run with both key patterns on each part.

.. list-table::
   :header-rows: 1

   * - Part
     - Rows taken in the 200 cycles after the overflow row (each lane, both key patterns)
     - Rows taken in the 200 cycles after the other lanes' markers
     - Result
   * - Revision C
     - 2
     - 195
     - all 773 rows delivered in order, ``BENCH PASS``
   * - 1.2 GHz grade
     - 2
     - 195
     - all 773 rows delivered in order, ``BENCH PASS``
   * - Derivative
     - 2
     - 195
     - all 1,285 rows delivered in order, ``BENCH PASS``

The design is right here. A lane may start its next build while the others still send probe rows of the current one (interface, section Rows and builds), and every row of the next build must reach each port after every probe row of the current build. A queue of a build that another lane has not started cannot drain by hash, so a lane whose queue is full must stop taking rows, as the specification describes for a build that overflows while the phase is still ``PROBE`` (section Phase control).

Sign-off from a clean clone
---------------------------

``make signoff`` in a clean clone of commit ab9dbce, with ``build/`` empty, built the three layouts one after another and signed each off with its own checks, one at a time on eight threads beside one DRC draw on four. It took 1 hour 55 minutes and ended:

.. code-block:: text

   GRADE=revc:revc-signoff: SIGNOFF PASS granadilla_revc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   GRADE=1200:grade-signoff: SIGNOFF PASS granadilla_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   GRADE=q1k:q1k-signoff: SIGNOFF PASS granadilla_q1k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each routed DEF matched its hash (``0a047d7b``, ``f4d40d41`` and ``3887dd25``), and the record passed on each, so setup, hold, IR, power and the other recorded figures equal the release runs' (revision C +66.5 ps, +7.6 ps, 2.15%, 103.9 mW; the grade +26.8 ps, +6.3 ps, 2.19%, 118.1 mW; the derivative +58.7 ps, +6.8 ps, 2.30%, 128.4 mW). The own checks passed on each, with the SLVT shares 1.70%, 3.29% and 2.17% and utilization 52.65%, 53.01% and 52.08%.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision C
     - 1.2 GHz grade
     - Derivative
   * - ``bench``
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - ``faults``
     - 4 of 4
     - 4 of 4
     - 6 of 6
   * - Coverage, lines and branches
     - 98.6%, 97.2%
     - 98.6%, 97.2%
     - 99.6%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Each default draw's survivor is ``sketch_update.sv:45`` (``g_lane[3].u_lane.u_sketch_update.u_sram.read_enable`` stuck at 1), argued in the specification, section Verification. ``partition_buffer.sv:117`` is caught in every part's draw, which gave 19 of 20 control mutants in the release runs.

An earlier ``make signoff`` in a clean clone of d74171b, before the queue cases, gave SIGNOFF PASS on revision C (30 passed, control mutants 20 of 20) and was stopped in the grade's run once the queue cases were ready.

DRC draws
---------

Further DRC draws on revision C (``signoff run signoff/granadilla_revc.toml --only drc --seed N -j 4 --out build/signoff/revc_drc_seedN``, the command of ``make GRADE=revc revc-drc-seed-N``) took the seeds of revision B's list in order, since a seed draws nearly the same windows on every layout of this outline. Nineteen draws of 14 to 21 minutes each, beside the runs above, were each clean, and with the release run's draw and the three earlier seeds ``make GRADE=revc revc-drc-coverage`` counts 470 of the 570 windows judged (82.5%), against its goal of 95%. The seeds are ``REVC_DRC_SEEDS`` in ``flow/revc.mk``, in the order counted. The grade took the first six further seeds of the same list (``signoff run signoff/granadilla_1200.toml --only drc --seed N -j 4 --out build/signoff/grade_1200_drc_seedN``, the command of ``make GRADE=1200 grade-drc-seed-N``), 16 to 17 minutes each, all clean, and ``make GRADE=1200 grade-drc-coverage`` counts 363 of 570 (63.7%) with ``GRADE_DRC_SEEDS`` in ``flow/grade.mk``. The derivative had no further draws.

The draws went on until revision C and the grade passed the coverage goal, four at a time (three on four threads and one on three) with the seeds chosen as each ended. Each next seed was the one that added the most windows not yet judged or in a running draw. Its windows were taken from its list screened on the same layout (``checks/drc_screen.sh``) where there was one, and else from its draw or screened list on revision C's layout or its draw on revision B's. Revision C's 48 screened seeds are ``REVC_DRC_SCREEN_SEEDS`` in ``flow/revc.mk`` and the grade's 38 ``GRADE_DRC_SCREEN_SEEDS`` in ``flow/grade.mk``. A seed's draw on one layout of this outline had 5 to 14 of its 114 windows outside its draw on another.

.. list-table::
   :header-rows: 1

   * - Layout
     - Further draws
     - Windows judged clean
     - Commit of the seed list
   * - Revision C
     - 42 (20 new)
     - 547 of 570 (96.0%)
     - c08d2d3
   * - 1.2 GHz grade
     - 44 (35 new)
     - 546 of 570 (95.8%)
     - this record's commit
   * - Derivative
     - 1
     - 238 of 770 (30.9%)
     - unchanged

Every new draw passed with 0 violations, in 14 to 23 minutes. ``make GRADE=revc revc-drc-coverage`` ends ``PASS drc coverage 96.0% (547 of 570 windows, goal 95%), 0 runs not passed`` and ``make GRADE=1200 grade-drc-coverage`` ends ``PASS drc coverage 95.8% (546 of 570 windows, goal 95%), 0 runs not passed``. The windows of every judged draw are kept in ``runs/revc_drc_windows.txt`` and ``runs/grade_1200_drc_windows_1_6.txt`` (``make GRADE=revc revc-drc-windows``, ``make GRADE=1200 grade-drc-windows``). Three of the grade's draws (seeds 129, 377 and 451) stopped when the disk filled during the run, without a report or with a failed one; their folders were removed and the three were drawn again, and only the second draws count. The derivative had no further draws and stays open.

``.ci/run`` in a clean clone of 619dfc7 with an empty ``HOME`` passed in 9 minutes 47 seconds on an otherwise idle machine, its three chains' bench, coverage and mutant checks included. On commit 453719f, after the further draws, it passed in 13 minutes 24 seconds in a clean clone with an empty ``HOME``.

Open
----

- DRC coverage of the derivative stays under 95%, at 238 of 770 windows judged clean (30.9%) (section DRC draws).
- ``sketch_update.sv:45`` (argued in the specification, section Verification) survives the default draws, and ``replication_queue.sv:132`` survives seed 7, argued above.
- Seeded draws of the grade and the derivative were not rerun on release 1.6's sources.
- The odd-pointer case depends on ``STAGE_DEPTH`` 2 and a release phase.
