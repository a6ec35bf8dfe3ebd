============================
Run 4: first sign-off to GDS
============================

The first routed layout (RTL at d5ed6f3, 31,823 cells, utilization 52.6%) went through the whole
sign-off command. Function, equivalence, crossings, structure, coverage, gate-level simulation,
placement, grid, antennas, routing, power, IR drop, LVS, setup and hold in all four modes at the
three corners, and the constraint checks passed. Four checks failed.

.. code-block:: text

   FAIL  electrical   36 of 37 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3], scan_in[4]
   FAIL  clocks       36 of 44 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 1.6596 ns (at most 0.5), u_core.u_intake.s0_beat[45]$_DFF_P_/CLK at 0.3799, mean 2.04; 49 of 140 port registers over
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   drc (wells deck): 3,029 NW.b1, 160 NBL.d and 26 NBL.c markers

Causes and fixes:

* The stitch connected four scan inputs straight to their first flip-flop, after the flow had
  buffered the ports. The stitch now puts a buffer at each scan-input pin.
* The 49 port registers over the skew bar are the intake register, its valid bit and the ready
  flip-flop, which hang on the early branch of ``core_clk`` on purpose: the feature port's budgets
  count from the clock pin, and ready must leave within 2.98 ns of it. They are listed as registers
  clocked apart for pin timing, with that reason, in the sign-off configuration.
* Five mutants survived. Better tests in the testbench and the reference model's cases catch three
  more (28 of 30, 19 of 20 in control logic).
* The well markers lie next to the 1 um seams of the back-to-back macro pairs and in the column
  gap, where the cell rows came within 1 um of the memories. The memories' wells and buried n-layer
  need 3.2 um to any other well (NBL.c). The seams became 4 um and the rows now stop 4 um short of
  every memory. The channels shrink from 186.17 to 184.17 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - worst setup slack, slow corner
     - met in every mode
   * - IR drop at BIST power
     - 0.56% (VDD), 0.57% (VSS), limit 1.6%
   * - bench figures
     - 998 signatures per 1,000 cycles, latency 7, BIST 5,640 cycles
   * - LVS
     - 11 of 11 items passed
