=========================================
Run 8: the release layout and its checks
=========================================

Run 8 is the layout of release 1.0, built in the working checkout from commit 12d527e. Against
run 7 it gives the memories' BIST clock pins the same hold uncertainty as their functional ones,
and narrows the crossing and reset exceptions (below). The RTL gained only the held-data
assertions, which leave the netlist unchanged. Run 9 rebuilt the same layout from a clean checkout
of the release (its own record).

Sign-off
========

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   FAIL  sdc          42 of 44 items passed
         fail input_delay/shift: core_rst_n, por_n: no [[timing.port]] gives input_ns (the SDC has
         [0, 20] ns against the mean clock arrival at slow_1p08V_125C)
         fail input_delay/capture: (the same)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL cfm (not signed off): 28 passed; failed: sdc

The narrowed reset exceptions time ``core_rst_n`` and ``por_n`` in the scan modes with input delays
of half the 40 ns period, like the scan pins, but no port budget named them. The sign-off
configuration now gives both a budget of 50% in shift and capture. The sdc check then passed on the
same layout (44 of 44), and run 9 passed it in full.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (sign-off unless noted)
     - run 7
     - run 8
   * - cells as placed, before the clock tree (flow)
     - 28,925
     - 29,343
   * - cells as routed (flow)
     - 31,447
     - 31,730
   * - worst setup slack, func and bist, slow corner
     - +0.513 ns
     - +0.337 ns
   * - worst hold slack, fast corner
     - +0.070 ns
     - +0.049 ns
   * - excepted endpoints, summed over the four modes
     - not recorded
     - 1,772
   * - static IR drop at BIST power, VDD and VSS
     - not kept
     - 0.67%, 0.83%

The worst hold of run 8 is the scan input of a frame counter bit fed from a snapshot held register
(+0.049 ns), a path that the flow repaired to its 0.1 ns. The worst setup path runs from the frame
counters to a way's candidate register, as in the runs before.

Exceptions by mode
==================

Sign-off counted 1,772 excepted endpoints in run 8, against 14,416 in run 6. It counts each
endpoint once for its ``set_max_delay`` and once for the ``set_false_path -hold`` beside it, summed
over the four modes at the slow corner. In run 6 the crossing bounds started at the whole launching
clock and so also covered two scan hops, and the reset bounds reached every flop's reset pin
through the scan bypass in shift and capture (3,100 and 62 endpoints each). Each now covers only
what its comment names. No excepted endpoint shares a clock with its startpoint.

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - modes
     - exception
     - endpoints
     - each mode
   * - all four
     - ``resets.sdc``, bound and hold false path from ``core_rst_n``
     - both stages of ``u_core_reset_sync``
     - 2
   * - all four
     - ``resets.sdc``, the same from ``por_n``
     - both stages of ``u_tap_reset_sync``
     - 2
   * - all four
     - ``crossings.sdc``, apb_pclk to core_clk
     - the 33 configuration receive registers and the first synchronizer stages of the
       configuration request and the snapshot acknowledge
     - 35
   * - all four
     - ``crossings.sdc``, core_clk to apb_pclk
     - the 162 snapshot receive registers and the first stages of the configuration acknowledge,
       the snapshot request and core_ready
     - 165
   * - all four
     - ``crossings.sdc``, tap_tck to core_clk
     - the first stage of the BIST start request
     - 1
   * - all four
     - ``crossings.sdc``, core_clk to tap_tck
     - the first stages of the start acknowledge, done, running and the 12 fail bits
     - 15
   * - func, bist
     - mode file, scan hops out of the two lockup latches
     - the scan inputs of the first flip-flop after each latch
     - 2
   * - func, bist
     - mode file, ``scan_in`` to flops off ``core_clk``
     - the scan input of the TDO flip-flop
     - 1

Case analysis sets ``scan_mode`` and ``scan_en`` in every mode and holds the memories' BIST port
idle in func, as the mode files' comments say. In the scan modes ``core_rst_n`` and ``por_n`` are
now timed like the scan pins, with recovery and removal checked at every flop that they reach.

BIST on the final netlist
=========================

Sign-off's gate-level runs use the final netlist of this layout, with the kit's cell models and no
delays, from three random starts and from all ones. The BIST run from seed 1:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=bist +period_ns=8.51 +verilator+rand+reset+2 +verilator+seed+1
   note: BIST took 5640 core cycles, intake closed from 5427.2 to 53423.6 ns
   note: BIST_STATUS 00000000000001: done 1, running 0, fail bits of macros 11 to 0 000000000000
   note: macro 0 pass
   ...
   note: macro 11 pass
   BENCH PASS

The fault runs plant one bit stuck in one grid macro's model:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=bist_fault +sram_fault=u_grid_sram1 +period_ns=8.51 ...
   note: stuck-at fault in cfm_tb.dut.u_u_core.u_grid.u_grid_sram1.u_macro.fault_setup, bit 21 of word 173 stuck at 1
   note: BIST_STATUS 10000000000001: done 1, running 0, fail bits of macros 11 to 0 100000000000
   note: macro 11 fail
   BENCH PASS
   obj/bench ... +test=bist_fault +sram_fault=u_grid_sram0 +sram_fault_value=0 ...
   note: BIST_STATUS 01000000000001: done 1, running 0, fail bits of macros 11 to 0 010000000000
   note: macro 10 fail
   BENCH PASS

All 48 gate-level runs on the final netlist (12 runs from four starts) passed, the same as on the
synthesized netlist.

Kit's extra DRC rules
=====================

The command's drc check ran once more on this GDS with the extra rule sets switched on, in its own
output folder with its time-outs raised eightfold. Run 9's GDS is the same layout (see its record).
Sets 0, 1, 2, 3 and 5 found no marker. Set 4 had not finished after 226 minutes and was stopped so
that the release could be closed, so it counts as not run.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - rule set
     - markers
     - time
   * - 1
     - 0
     - 35 min
   * - 2
     - 0
     - 28 min
   * - 3
     - 0
     - 26 min
   * - 5
     - 0
     - 13 min
   * - 0
     - 0
     - 208 min
   * - 4
     - not run to the end
     - stopped unfinished after 226 min

The project's own checks passed on this layout: the scan shift simulation through all 8 chains, the
reset simulation, their self-tests, the floorplan check, the supply taps on the abstract, the ports
of the hand-off views and the hand-off parasitics against sign-off's.
