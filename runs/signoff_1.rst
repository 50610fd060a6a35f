First whole sign-off
====================

The first whole run of the sign-off command took the routed block at ``STAGE_DEPTH`` 2 (commit aa1e46d), both modes at the SS, TT and FF corners, in about 20 minutes on 8 cores. It gave SIGNOFF FAIL with 26 checks passed and three failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 440 crossings with no [[crossing]] entry: u_control_path.u_register_file.cfg_valid (clk) to ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: row1_tvalid
   ERROR record       0 of 1 items passed

The crossings were the register file's two handshakes, which the configuration did not list yet. Its drafts became three entries: the five request, acknowledge and copy-valid signals as synchronizers, and the two held buses as qualified by them.

``row1_tvalid`` drove an AND gate directly. ``buffer_ports`` had put a buffer on it at placement, but a later timing repair remapped the gate onto the port net. The flow now marks every port net but the clocks dont_touch once the ports are buffered (commit b863db7). A trial of the whole flow then left no input port with any load other than its buffer.

``record`` failed because ``runs/signoff.csv`` did not exist yet. The next whole run writes it with ``--record``.

Figures of this run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup, func, SS
     - +74.0 ps
   * - Hold, FF
     - +8.7 ps
   * - Setup, shift, SS
     - +793 ps
   * - Clock skew, clock slew
     - 31.7 ps, 25.5 ps
   * - Power at the workload
     - 97.4 mW, of which 74.1 mW is the macros
   * - Static IR drop
     - 2.10% (14.7 mV)
   * - Router violations, DRC violations
     - 0, 0
   * - Lines, branches, mutants, control mutants
     - 98.5%, 97.1%, 96.7%, 90%
   * - Placed cells, utilization
     - 54,020, 50.6%

Gate simulation, equivalence, the RTL comparison (245 of 41,826 points on 20,000 random cycles rather than a proof), LVS and the IR drop passed. The drop is an estimate, since the macro currents are the kit's placeholder Liberty power plus the specification's per-macro figures, not a model of the real macros. (An earlier version of this record said that the macro models carry no power of their own, which was wrong.)
