=========================================================
Run 25: the flow's timing against sign-off's, and IR drop
=========================================================

In the derivative's first full pass (run 22) the flow's final report gave a worst setup slack of
+0.11 ns, and sign-off found -0.160 ns on the path into the ``s_axis_tready`` flip-flop. Run 24
closed it with 0.3 ns of setup kept in repair, which cost 955 cells. Run 24 also measured a smaller
IR drop than run 22 (0.66% against 0.80% on VDD) on the same grid at the same power. This run finds
the cause of both.

We rebuilt run 22's layout in a clean clone of 511fe3b with an empty build folder (``make
final-6``, 8 threads). Its routed DEF has the MD5 sum 798626a3f819f2d340e2f7a271d85943, and its
flow report reads ``worst slack max 0.11`` as run 22's did. Sign-off's slack and IR checks on it
(``signoff run signoff/cfm6.toml --only slack,ir`` with an output folder of its own) gave run 22's
figures exactly:

.. code-block:: text

   FAIL  slack        82 of 84 items passed, 528 s
         fail setup/func/slow_1p08V_125C: -0.16044 ns (at least 0), u_core.u_intake.s0_valid$_DFF_PP0_/Q
              to u_core.u_intake.s_axis_tready$_DFF_PP0_/D; 1 of 13656 endpoints miss, by 0.1604 ns in all
   PASS  ir           2 of 2 items passed, 914 s

Timing
------

We timed the same database with the flow's constraints on three sets of parasitics, with ``make
paths-6 PATHS_STAGE=6_final PATHS_PARASITICS=spef``: the flow's own extraction of the routed
layout (which its final report reads, one file for every corner), the same file with its
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and sign-off's own
extraction of each corner.

.. list-table:: Run 22's layout, worst setup slack at the slow corner by class (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - flow's extraction
     - scaled as sign-off
     - sign-off's extraction
   * - ready flip-flop (its data input)
     - +0.111
     - -0.182
     - -0.160
   * - grid read address
     - +2.133
     - +1.652
     - +1.551
   * - ``previous_frame`` to the candidate registers
     - +1.506
     - +1.073
     - +1.061
   * - BIST controller to the comparators and memories
     - +1.661
     - +1.296
     - +1.245
   * - occupancy update
     - +1.209
     - +0.966
     - +1.059
   * - memory inputs
     - +0.284
     - +0.192
     - +0.199
   * - grid's registered read data to the ways
     - +1.368
     - +1.147
     - +1.178
   * - match results
     - +3.802
     - +3.542
     - +3.546
   * - ``m_axis_tready``
     - +0.509
     - +0.380
     - +0.401
   * - memory read data
     - +1.711
     - +1.742
     - +1.783

Sign-off extracts the slow corner with 12% more capacitance than nominal and the fast one with 12%
less (its SPEF files differ only in the ``*C_UNIT`` line), while the flow's estimates and its final
extraction are nominal at both. Scaling alone moves the flow's figures to within 0.10 ns of
sign-off's on the worst path of every class. The ready path's 0.27 ns comes apart as follows:

.. list-table:: The path into the ready flip-flop at the slow corner (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - flow
     - sign-off
     - difference
   * - launch clock at ``s0_valid`` (early branch)
     - 0.613
     - 0.643
     - +0.030
   * - ``s0_valid`` through four delay cells and a ``buf_1`` on 95 fF
     - 3.246
     - 3.303
     - +0.057
   * - logic to the flip-flop (a ``nand2_1`` on 94 fF among it)
     - 3.568
     - 3.755
     - +0.187
   * - required time (capture on the early branch, setup)
     - 7.940
     - 7.950
     - +0.010
   * - slack
     - +0.111
     - -0.160
     - -0.271

The delay cells themselves moved by less than 0.03 ns each. Their slews stay under 0.1 ns. The
difference lies in the weak drivers on long wires between them, and the early branch's latency
moves by the same 0.03 ns at launch and capture. The same comparison on run 24's layout gave up to
0.5 ns between the flow's extraction and sign-off's (``previous_frame`` to the candidate
registers, +1.675 against +1.178 ns) and within 0.08 ns once scaled.

The fix is made where the gap arises. The derivative's flow settings now give the estimates
sign-off's capacitance at each corner (``LAYER_PARASITICS_FILE``, ``flow/corner_rc.tcl``), so
repair sees sign-off's corners, and repair keeps 0.15 ns of setup, which covers the 0.10 ns that
remains. Run 26 is the full pass with both.

IR drop
-------

Run 22 and run 24 have the same grid and taps and the same power (112.3 and 112.4 mW, 95.8 mW of
it in the macros). ``scripts/ir_hotspot.py`` reads sign-off's IR results and names the worst
instance, its distance from the nearest tap and the power drawn around it:

.. list-table:: Worst static drop of run 22 (this rebuild) and run 24
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - run 22
     - run 24
   * - VDD / VSS
     - 0.80% / 0.86%
     - 0.66% / 0.70%
   * - worst instance (VDD)
     - ``clkbuf_1_0_0_core_clk``, ``buf_16``, 0.092 mW
     - ``clkbuf_8_7_0_core_clk``, ``buf_16``, 0.061 mW
   * - its place
     - (1,255.7, 1,202.0) um, column gap beside way 2's set A
     - (1,288.8, 487.6) um, column gap beside way 4's set A
   * - nearest tap
     - 316 um
     - 460 um
   * - power within 150 um
     - 0.12 mW
     - 0.35 mW

In both runs the worst node is a clock tree buffer that the tree put in the 60 um column gap
between the two macro columns. The rows there are fed only through the via stacks under the gap's
TopMetal1 straps, because the macros on either side break the Metal1 rails. A gap row without such a
buffer drops 3.3 to 3.5 mV, and the buffer adds 4 to 6 mV where it stands. The macros' own nodes
stay under 4 mV. So the figure follows where the tree puts its large buffers, and it moves from one
layout to the next. It repeats exactly on a given layout: this rebuild of run 22 gave 0.80% and
0.86% again. The release figure therefore comes from the release layout, which the clean checkout
rebuilds byte for byte, and the limit of 1.6% leaves room for a gap buffer of twice the power.

Not done here: the flow's own final report still reads its extraction at nominal capacitance, so
its final slack stays optimistic on long wires. The records take slack from sign-off.
