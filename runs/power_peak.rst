Power at the peak
=================

The whole sign-off run of commit 7a3dafd judged power and static drop at 96.74 mW, the average over the whole ``workload`` run. That figure is not the standard cells plus the specification's macro figures. The sign-off command adds the specification's full-rate figure (``power.macro_mw``, 26.40 mW for the twelve macros) to every macro on top of the power that the kit's Liberty views of the macros give at the run's activity, and those views carry power of their own: about 3.05 mW for each 256x256, 3.03 mW for each 64x256 and 5.84 mW for each 128x64 two-port over that run, 47.68 mW in all. Each macro is therefore counted twice, and the drop that sign-off reports is conservative by the Liberty share. Earlier documents said that the macro views carry no power, which was wrong.

The runs below measure which testbench run draws the most. Each is the sign-off command's power check on the final layout (the DEF of 7a3dafd), at TT, with its own output folder. The power check runs the testbench on the final netlist and averages over the whole run unless a window is given.

Whole runs
----------

Configuration of commit cc288cf, ``signoff run signoff/granadilla.toml --only power -D power_run=NAME``, tabulated by ``checks/power_table.py``. Power in mW. "Specification" is the standard cells plus 26.40 mW of macros at full rate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 12 12 12 12 12

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Macros, Liberty
     - Macros, specification
     - Signed off
     - Specification
   * - ``workload``
     - 4.47
     - 9.18
     - 9.01
     - 22.66
     - 47.68
     - 26.40
     - 96.74
     - 49.06
   * - ``scatter``
     - 4.21
     - 8.23
     - 8.75
     - 21.19
     - 47.20
     - 26.40
     - 94.79
     - 47.59
   * - ``broadcast``
     - 3.39
     - 5.34
     - 4.13
     - 12.86
     - 47.32
     - 26.40
     - 86.59
     - 39.26
   * - ``overflow``
     - 3.15
     - 4.30
     - 3.25
     - 10.70
     - 47.39
     - 26.40
     - 84.49
     - 37.10
   * - ``stall``
     - 3.05
     - 3.86
     - 2.66
     - 9.58
     - 47.31
     - 26.40
     - 83.29
     - 35.98
   * - ``backtoback``
     - 2.72
     - 2.56
     - 1.04
     - 6.33
     - 47.24
     - 26.40
     - 79.96
     - 32.73

A whole run includes the register setup before the first row and the drain and checks after the last, so its average is below its peak. The ``scatter`` run lasts 4,467 ns, of which its probe rows move for about 2,800 ns.

Peak windows
------------

Each of the three busiest runs was measured again over a window inside its peak, set in its own configuration under ``signoff/power`` (``make power-runs``). Each window opens a quarter period after a falling clock edge, as the handed-off activity does.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Window (cycles, ns)
     - Why there
   * - ``workload``
     - 800 to 1,800, 754.635 to 1,697.635
     - The build overflows in cycle 652 and the first row leaves in cycle 660. Every lane takes rows until its build ends, first in cycle 1,936. The same window as the handed-off activity.
   * - ``scatter``
     - 1,800 to 3,400, 1,697.636 to 3,206.436
     - The first probe row leaves in cycle 1,461, and every input offers a row in every cycle of the window (``make views``, simulator run of the routed netlist).
   * - ``broadcast``
     - 2,200 to 3,700, 2,074.836 to 3,489.336
     - The first broadcast row leaves in cycle 1,957, and the engines take 4.0 rows a cycle from cycle 2,500 to 3,500 (RTL runs with the activity monitor).

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 12 12 12 12 12

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Macros, Liberty
     - Macros, specification
     - Signed off
     - Specification
   * - ``workload``
     - 5.26
     - 12.21
     - 12.25
     - 29.71
     - 48.19
     - 26.40
     - 104.30
     - 56.11
   * - ``scatter``
     - 5.14
     - 11.60
     - 13.50
     - 30.24
     - 47.19
     - 26.40
     - 103.82
     - 56.64
   * - ``broadcast``
     - 3.75
     - 6.84
     - 5.67
     - 16.26
     - 47.48
     - 26.40
     - 90.14
     - 42.66

.. code-block:: text

   highest as signed off: workload 104.30 mW, scatter 0.48 below, broadcast 14.16 below
   highest in standard cells: scatter 30.24 mW, workload 0.52 below, broadcast 13.98 below
   highest in the specification's accounting: scatter 56.64 mW, workload 0.52 below, broadcast 13.98 below

The two peaks lie within 0.5 mW of each other. Scatter moves 3.06 rows a cycle against the workload's 2.33, so its datapath draws more, but its probe rows pass no macro: no macro enable is active in its window, and the macro views give their idle power (2.98 mW each for the single-port macros). The workload also writes build rows into the queues, sketches and partition buffers, whose Liberty power then rises (3.15 mW for each queue). Broadcast moves 4 rows a cycle out but only one in, and stays 14 mW lower.

Decision
--------

Sign-off judges power and drop over the ``workload`` window, which draws the most as the command counts power, so the drop is judged at the largest current that it sees. ``make views`` hands off that window's activity, and also the ``scatter`` window's, whose standard cells draw the most.

The block's peak power as the specification accounts it is the ``scatter`` window's: 30.24 mW of standard cells and 26.40 mW of macros at full rate, 56.6 mW at TT. That is the figure to budget for the block, because the specification's macro figures stand for the real macros and the kit's Liberty power of the fakeram views does not. The signed-off 104.30 mW counts the macros a second time and is the basis of the drop limit only. It is 1.84 times the specification's peak, so the drop judged at it also covers the limit's 1.25 times peak.

The sign-off command's power and ir checks over the peak window (``--only power,ir`` on the configuration of this record, output folder ``ir_peak``) gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1187 s
   drop/VDD  1.8094 % (at most 2.4), 12.7 mV at clkbuf_leaf_45_clk (20.952, 83.97)
   drop/VSS  2.1629 % (at most 2.4), 15.1 mV at g_lane[3].u_lane.u_sketch_update.u_sram.u_macro (14.17, 22.752)

Against the whole-run figures of 7a3dafd (2.12% on VSS and 1.75% on VDD at 96.74 mW), the drop rose with the current, by less than the power, and stays within the 2.4% bar with 0.24 points to spare. The grid was not changed.

Not measured
------------

Glitch power is left out, since the activity comes from a simulation without cell delays. Leakage is at TT, as the command computes it (1.65 mW over the whole workload run), and was not measured at SS. Other windows of these runs and the other runs over windows were not measured. The sign-off command's own simulation of ``scatter`` lasts 4,737 cycles, against 4,673 in the simulator that ``make views`` uses, so the window placed from the latter was kept 339 cycles clear of the first probe row and over 1,000 cycles clear of the last.
