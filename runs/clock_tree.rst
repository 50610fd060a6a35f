Clock tree of the final layout
==============================

The core clock ``clk`` reaches 12,261 flip-flops, 88 clock gates and the 16 clock pins of the 12 macros. The tree builder placed 646 buffers on it, and the clock tree step added one buffer of its own for each macro. Of the flip-flops, 11,199 (91%) sit behind a gate and 1,062 are on the free tree. The register clock ``reg_clk`` reaches 609 flip-flops, 563 of them behind 6 gates, through 35 buffers, and every one of its paths is four cells deep.

All figures here come from the router's timer on the final routed database with the flow's own extraction, whose clock figures over all clock pins equal those recorded for commit 7a3dafd. The sign-off run extracts SS on its own, and its slacks differ by several picoseconds. The worst register-to-register setup slack is 54.9 ps here and 62.7 ps in Worst paths of the final layout.

Flip-flop figures
-----------------

``make check-targets`` used to report latency and skew over every register clock pin. That mixes the flip-flops with the clock pins of the gates, which by design sit ahead of their branches, and with the macros, which are clocked about 40 ps early. The largest setup skew ended at a gate:

.. code-block:: text

   Clock clk
    274.73 source latency g_lane[1].u_lane.u_queue.fill_pointer[6]$_DFFE_PP_/CLK ^
   -144.02 target latency g_lane[1].u_lane.u_row_input.u_tail_gate.u_icg/CLK ^
     28.00 clock uncertainty
    -10.77 CRPR
   --------------
    147.94 setup skew

The check now takes the insertion from the early and late clock arrival at each flip-flop clock pin, without gates and macros. For the skew it disables the enable check arcs of the gates and the clock pins of the macros in its own session, then checks that both ends of each reported skew are flip-flops. A first try that disabled the enable pins whole still had every worst skew end at a gate, so the arcs are disabled by name. The gate enable checks are reported before anything is disabled. The macro lead is read from the report of the clock tree step, and a missing or unreadable report fails the check. The whole check takes 8 to 10 s on 4 threads. A missing lead report, a broken line in it and a report with two macros each made the check fail.

.. list-table:: Clock figures, picoseconds
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - ``clk`` flip-flop insertion, late arrival (spread)
     - 231.86 to 274.73 (42.87)
     - 144.42 to 175.58 (31.16)
   * - ``clk`` earliest early to latest late arrival
     - 198.75 to 274.73 (75.97)
     - 124.26 to 175.58 (51.32)
   * - ``clk`` largest flip-flop setup skew
     - 89.27
     - 67.99
   * - ``clk`` largest flip-flop hold skew
     - -68.09
     - -46.29
   * - ``clk`` worst gate enable setup slack
     - 62.16
     - 297.88
   * - ``clk`` worst gate enable hold slack
     - 105.75
     - 50.83
   * - ``reg_clk`` flip-flop insertion, late arrival (spread)
     - 113.83 to 117.93 (4.11)
     - 69.61 to 75.25 (5.64)
   * - ``reg_clk`` earliest early to latest late arrival
     - 95.72 to 117.93 (22.21)
     - 59.45 to 75.25 (15.80)
   * - ``reg_clk`` largest flip-flop setup and hold skew
     - 136.64 and -22.48
     - 130.53 and -18.46
   * - ``reg_clk`` worst gate enable setup and hold slack
     - 1,912.52 and 140.83
     - 2,081.82 and 76.91
   * - Macro lead on the mean register arrival, clock tree step
     - 33.3 to 85.6
     - 16.4 to 47.6
   * - Macro lead on the mean flip-flop arrival, routed
     - 32.9 to 83.6
     - 20.1 to 52.1

The skews include the clock uncertainty and the common-path credit, as the timer's skew report does, so the ``reg_clk`` setup skew is 120 ps of uncertainty and about 17 ps of tree. The routed macro lead was measured outside the check, from the mean of early and late arrival at each pin.

.. list-table:: Skew before and after, picoseconds
   :header-rows: 1
   :widths: 40 30 30

   * - Skew
     - All register clock pins
     - Flip-flops
   * - ``clk`` setup, SS and FF
     - 147.94 and 104.66
     - 89.27 and 67.99
   * - ``clk`` hold, SS and FF
     - -110.06 and -73.53
     - -68.09 and -46.29
   * - ``reg_clk`` setup, SS and FF
     - 196.37 and 168.59
     - 136.64 and 130.53
   * - ``reg_clk`` hold, SS and FF
     - 57.88 and 34.06
     - -22.48 and -18.46

The old hold skew at SS started at the clock pin of a macro (``g_port[3]`` partition, 140.19 ps).

Where the spread comes from
---------------------------

At SS the ``clk`` flip-flop insertion spans 76 ps. Of this, 33 ps is the gap between early and late arrival at one pin from the derates (198.8 and 231.9 ps at ``u_sketch_merge.word[107]``), and 43 ps is the spread of the late arrivals, from 231.9 to 274.7 ps. Grouping the flip-flops by branch (the flip-flops of one gate, or the free ones), 79% of the variance of the late arrival lies between branches and 21% within them. The branch means range from 237.2 to 270.2 ps. The gated flip-flops average 251.1 ps and the free ones 257.0 ps, so gated against free is only 6 ps of it.

Depth does not set the difference. Every path is six to eight cells from the root, gate included. The gate takes 18.6 to 34.9 ps at SS, about a tree buffer (BUFx12f 24.8 ps and BUFx8 32.7 ps on average). Each gate gets its clock after four to six buffers and drives zero to two more, and the gates with less below them get their clock later, which makes up for it only in part:

.. list-table:: Gated branches of ``clk`` at SS, late arrival in picoseconds
   :header-rows: 1
   :widths: 22 12 14 18 16 18

   * - Buffers below the gate
     - Gates
     - Flip-flops
     - Buffers above
     - Gate clock pin
     - Branch means
   * - none
     - 16
     - 240
     - 6
     - 215.1 to 238.5
     - 246.7 to 270.2
   * - one
     - 56
     - 6,902
     - 4 to 6
     - 166.5 to 212.5
     - 237.2 to 268.3
   * - two
     - 16
     - 4,057
     - 4 to 5
     - 161.3 to 178.7
     - 242.8 to 260.3

The six latest branches are small gates of the sketch update and sketch hash in lanes 0, 2 and 3 (15 to 40 flip-flops each, ICGx2 to ICGx5). The three of lane 3 hang below ``clkbuf_2_1__f_clk`` and ``clkbuf_3_1__f_clk``, a BUFx8 and a BUFx4 of 36 ps each. The earliest branch is the word gate of the sketch merge, an ICGx8DC after four buffers with one BUFx12f below it (late arrivals at SS):

.. code-block:: text

   u_sketch_merge.word[71], branch mean 237.2
     157.2 clkbuf_leaf_0_clk/Y (BUFx12f), fourth buffer
     198.7 u_word_gate.u_icg/GCLK (ICGx8DC), 32.2 in the gate
     235.4 clkbuf_leaf_2_u_control_path_u_sketch_merge__0205_/Y (BUFx12f, 32 loads)
     237.1 word[71]/CLK

   g_lane[3].u_sketch_update.read_rank[1], branch mean 270.2
     128.7 clkbuf_2_1__f_clk/Y (BUFx8), 36.6 in the buffer
     174.9 clkbuf_3_1__f_clk/Y (BUFx4), 35.9 in the buffer
     237.4 clkbuf_leaf_49_clk/Y (BUFx8), sixth buffer
     268.7 u_read_gate.u_icg/GCLK (ICGx5, 15 loads)
     270.2 read_rank[1]/CLK

The free flip-flops run through seven or eight buffers, from 243.2 to 274.7 ps. Those with eight average 248.9 ps and those with seven 259.3 ps, so the buffer sizes matter more than their number. The latest pin of the block, ``g_lane[1]`` queue ``fill_pointer[6]``, ends on two BUFx4 stages of 36.7 and 35.3 ps.

Each gate is placed near the middle of its flip-flops: the median distance from the gate to their centroid is 3.3 um and the largest is 37.5 um (``g_port[0]`` output skid gate). The flip-flops of one gate spread over up to 162 um of half perimeter (lane 0 key hash stage gate). Of the 88 gates on ``clk``, 38 are ICGx8DC, and the rest run from ICGx6p67DC down to one ICGx1.

Each macro has its own BUFx12f, fed from a second-level net of the tree (9 macros) or from the first leaf below one (3 macros), so the macro clock pins are four or five cells from the root against six to eight for the flip-flops. After routing, the widest lead at FF is 52.1 ps (``g_port[3]`` partition). That is past the 50 ps above which the clock tree step gives a macro a weaker buffer, and it was 47.6 ps in that step's estimate.

Hold buffers
------------

The routed block has 4,064 hold buffers. By the flow's logs, 58 were inserted at placement, 2,583 in the clock tree step and 1,435 after global routing. Each was assigned to the worst hold path through it at FF:

.. list-table:: Hold buffers by the worst path through them at FF
   :header-rows: 1
   :widths: 60 20

   * - Path
     - Buffers
   * - Input port to flip-flop D (2,793 of them from ``row*_tdata``)
     - 2,848
   * - Input port to flip-flop SI
     - 8
   * - Flip-flop to flip-flop D, between two gated branches
     - 816
   * - Flip-flop to flip-flop D, gated and free or both free
     - 26
   * - Flip-flop to flip-flop SI
     - 110
   * - Flip-flop to macro
     - 256
   * - Total
     - 4,064

Only 26 buffers sit on paths that join a gated and a free branch or two free flip-flops. The 816 between two gated branches are not there because the branch means differ. The largest group, 137 buffers from the estimator's store gate to the register file's bus gate, joins branches whose means at FF are 144.8 and 145.0 ps. Such branches part at the root, so the common-path credit removes little of the derate on the rest of the tree, as in Scan-input hold and port pins:

.. code-block:: text

   Startpoint: u_control_path.u_estimator.result_estimates[102]$_DFF_P_
   Endpoint: u_control_path.u_register_file.status_bus[230]$_DFF_P_
     132.60 ^ result_estimates[102]$_DFF_P_/CLK, through clkbuf_1_0_0_clk
     177.37 v u_control_path._1082_/Y (INVx1_ASAP7_75t_L)
     188.70 v hold6230/Y (BUFx2_ASAP7_75t_L)
     155.91 ^ status_bus[230]$_DFF_P_/CLK, through clkbuf_1_1_0_clk
       8.00 clock uncertainty, -3.84 clock reconvergence pessimism, 6.47 library hold time
      22.20 slack (MET)

The port paths need their buffers for a similar reason. The minimum input delay of 0 is counted from the early arrival at the register that the constraints take for the mean clock arrival (136.7 ps at FF in the path through ``hold6081``), while the capturing flip-flop is timed with its late arrival (160.6 ps there).

For an estimate of a tree that balanced its branches, each branch was moved so that its mean arrival falls on the mean of its clock, with the macros and the port reference kept at the mean. For every endpoint whose hold slack at FF is under 60 ps (26,006 of them, which include every endpoint with a hold buffer), the hold delay needed to reach the flow's 5 ps margin was then counted in buffers of the delay that the buffers on its path have now (12.3 ps median). A buffer shared by several endpoints counts at each, so the buffers placed count 4,625 in this table:

.. list-table:: Hold buffers by endpoint, routed timing and branches balanced
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Path
     - Endpoints
     - Placed
     - Needed now
     - Balanced
   * - Input port to D or SI
     - 1,086
     - 3,406
     - 1,592
     - 1,541
   * - Flip-flop to D
     - 9,244
     - 857
     - 18
     - 40
   * - Flip-flop to SI
     - 12,849
     - 110
     - 29
     - 23
   * - Flip-flop to macro
     - 2,332
     - 251
     - 67
     - 1
   * - Gate enables and output ports
     - 495
     - 1
     - 0
     - 0
   * - Total
     - 26,006
     - 4,625
     - 1,706
     - 1,605

Balancing the branches would save about 100 buffers, mostly on port paths and at the macros, and would need a few more between flip-flops whose launch branch is now late. The same count also says that the routed slacks need far fewer buffers than were placed. Most of them went in against the parasitics estimated before routing. At SS, 41 endpoints, all on port paths, also fall under the margin without their buffers, and none of them needs more than at FF. For setup at SS, the 207 endpoints within 80 ps would move by the difference of their branch means. The worst would fall from 54.9 to 48.1 ps (``result_estimates[131]`` to ``decision_broadcast``), and none would go under 20 ps.

Not measured
------------

The branch, macro and hold buffer figures come from a session on the routed database outside the checks. The tree was not rebuilt, and no hold buffer was removed. The counts above are a linear estimate. They leave out the change in a driver's load and slew when a buffer goes and the wire between buffers, and they assume that a new tree would keep the spread within each branch. Only ``func`` was examined. Why the hold repair before routing placed more than the routed slacks need was not traced.
