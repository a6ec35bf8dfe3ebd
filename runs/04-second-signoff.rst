=============================================
Run 5: scan-input buffers and the hold margin
=============================================

The second routed layout added the scan-input buffers. Sign-off was stopped once its timing,
gate-level and electrical results were in, because they called for another layout.

.. code-block:: text

   FAIL  slack        80 of 84 items passed
         fail hold/func/fast_1p32V_m40C: -0.009858 ns (at least 0), u_core.table_entry[0]$_SDFF_PP0_/Q to u_core.g_way[0].u_way.u_sram_a.u_macro/A_DIN[0]; 1 of 12943 endpoints miss
   FAIL  electrical   36 of 37 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  gatesim      20 of 22 items passed
         fail synth/test=resets and final/test=resets: the SRAM models' new check of the idle cycle around A_BIST_EN

Causes and fixes:

* One table-data bit into way 0's set A macro was 10 ps short of hold at the fast corner, after the
  flow had repaired hold to a margin of 0.1 ns on its own parasitic estimate. The margin became
  0.2 ns. The macro inputs have several nanoseconds of setup slack, so the extra delay costs
  nothing but hold buffers.
* Timing repair had removed two of the new scan-input buffers, among them the one before the TDO
  flip-flop. The stitch now marks them so that repair leaves them.
* The gate-level failure came from a version of the testbench's SRAM models that was being changed
  while the run read it; the models as committed pass gate-level simulation from every start.

Clocks, constraints, IR drop and power passed as in run 4. DRC and LVS were not run on this layout.
