Worst paths of the final layout
===============================

The paths below are the worst of each group on the layout of commit 7a3dafd, whose whole sign-off run gave SIGNOFF PASS. They come from ``make worst-paths`` (``checks/worst_paths.tcl``) in the router's timer, on the routed database with the sign-off run's own SS extraction and the project's constraints of each mode, at the corner named. The timer's worst register-to-register setup slack, 62.7 ps, is 0.6 ps from the sign-off command's 63.3 ps. The clock tree lines are left out of each excerpt, and the launch clock arrival is given on the clock pin's line.

Setup at SS, ``func``
---------------------

Register to register, 62.7 ps:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_sketch_hash.partial_high[0]$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_sketch_hash.out_rank[0]$_DFF_P_
     247.4 ^ partial_high[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     323.8 v partial_high[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     395.8 ^ _0649_/CON (FAx1_ASAP7_75t_L)
     ...     nine more adder and majority stages
     850.5 v _0683_/Y (XNOR2x1_ASAP7_75t_L)
    1007.1 v _1068_/Y (OA331x1_ASAP7_75t_L)
    1067.2 v out_rank[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -28.0 clock uncertainty, +20.5 clock reconvergence pessimism, -16.2 library setup time
    1129.9 data required time
      62.7 slack (MET)

The rank of hash B (the count of leading zeros plus one, from the finalizer's partial sums) is about 22 levels of LVT cells at 35 ps each, and the capture flip-flop is clocked 37 ps earlier than the launch, on another clock gate's branch. The next step would be SLVT cells on this cone, since SLVT is 2.4% of cells against the 28% allowed, and then moving the carry of the partial sums into the stage before.

Macro output to register, 159.7 ps:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_queue.u_sram.u_macro
   Endpoint: g_lane[2].u_lane.u_lane_buffer.entry[2][129]$_DFFE_PP_
     198.3 ^ u_macro/clk (fakeram7_256x256)
     438.1 v u_macro/rd_out[148] (fakeram7_256x256)
     600.2 v _2450_/SN (FAx1_ASAP7_75t_L)
     845.1 v _2486_/Y (AO32x2_ASAP7_75t_L)
     959.3 v entry[2][129]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     159.7 slack (MET)

The queue's read (240 ps with the 10% derate on the typical view) feeds the lane buffer's count of rows in flight and its entry select. The macro is clocked 40 ps ahead of its registers, which this path gains. Nothing is needed here. The figure is an estimate, since the macro has a typical view only.

Register to macro input, 84.3 ps:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_lane_buffer.valid[1]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_queue.u_sram.u_macro
     247.0 ^ valid[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     435.8 ^ _1455_/SN (FAx1_ASAP7_75t_L)
     815.7 v u_queue._0447_/Y (OA21x2_ASAP7_75t_L)
     924.4 ^ u_queue.u_sram._0274_/Y (AO32x2_ASAP7_75t_L)
     942.8 ^ u_macro/addr_in[5] (fakeram7_256x256)
     -50.0 library setup time
      84.3 slack (MET)

The queue's read address depends on the lane buffer's room, and the macro's 50 ps setup and its early clock (40 ps ahead) cost together 90 ps. The address mux drives 19.5 fF of pin and wire across the macro's edge. A larger driver placed at the macro's pins would be tried first.

Input port to register, 114.6 ps (``row0_tvalid`` to ``tready``, 400 ps of input delay from the mean clock arrival): five levels of the row input's accept logic. The register port's worst, ``reg_req`` to ``reg_rdata[10]``, has 1,749 ps.

Register to output port, 111.6 ps (``main_valid`` to ``engine0_tvalid``, 470 ps of output delay): the output register drives the port through a repair buffer, an inverter and the port buffer, 301 ps in all, since ASAP7's scan flip-flop has only QN. The register port's worst, ``reg_rdata[31]``, has 2,074 ps.

Crossings under ``set_max_delay 943 -ignore_clock_latency``: ``reg_clk`` to ``clk`` 782.7 ps (``config_request`` to its synchronizer's first stage, 129 ps of data path), and ``clk`` to ``reg_clk`` 818.7 ps (``status_bus[93]`` to ``rows_copy[93]``). Both are short wires inside the register file.

Hold at FF
----------

The worst hold path is the same in both modes, 8.1 ps, since SI is timed in ``func`` too:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.u_sketch_update.read_valid$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_sketch_hash.partial_valid$_DFF_P_
     135.4 ^ read_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     164.2 v read_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     164.3 v partial_valid$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       8.0 clock uncertainty, -19.5 clock reconvergence pessimism, 5.7 library hold time
     156.2 data required time
       8.1 slack (MET)

It is a chain hop between the branches of two clock gates, where the capture clock arrives 27 ps after the launch. Repair took it to the flow's 5 ps margin, and extraction left 8.1 ps. Ordering the branches along each chain so that every hop goes from a later to an earlier clock would remove such hops, and a larger hold margin on SI pins alone would protect them cheaply. The worst functional hold path, on ``reg_clk`` inside the register file, has 11.3 ps.

Setup at SS, ``shift``
----------------------

With both clocks at 10 ns, the worst path is the crossing ``config_request`` to its synchronizer at 782.7 ps, held to one core period by the same bound as in ``func``. The worst path within one clock has 9,120 ps.
