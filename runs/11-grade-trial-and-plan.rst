==============================================
Runs 12 and 13: the 125 MHz trial and its plan
==============================================

The 125 MHz grade is release 1.1's function with ``core_clk`` at 8.0 ns on release 1.1's outline
and pins. Before planning anything we built it as it stood: release 1.1's sources, the released
floorplan and flow settings, and only the clock and the port budgets changed (``cfm125/clock.patch``:
8.0 ns, 5.53 ns outside the west port and 3.83 ns outside the east port). ``make place-125`` took it
through synthesis, placement and scan stitching with the placement checks, and ``make paths-125``
reported the worst path of each class. The classes are the ones the grade's requirements name: the
memory reads, the memory inputs, ``previous_frame`` to the ways' candidate registers, the occupancy
update, the west and east ports and the BIST logic.

Run 12: the trial
=================

Synthesis at 8.0 ns gave 21,973 cells (release 1.1 at 8.51 ns: 22,504), with a worst estimated
slack of -0.109 ns into the output FIFO's data registers. After placement, with ideal clocks, the
slow corner for setup and the fast corner for hold:

.. code-block:: text

   class                                        setup_ns   hold_ns
   macro read (from the memories)                  0.530     2.235
   memory inputs (to the memories)                 2.962    -0.352
   previous_frame to the candidate registers       1.623     0.725
   occupancy update                                1.316     0.159
   west port inputs (s_axis)                       1.442     0.097
   west port ready (s_axis_tready)                 0.826     0.510
   east port outputs (m_axis)                      2.800     0.173
   east port ready (m_axis_tready)                 0.696     0.335
   BIST controller to the comparators and memories 0.969    -0.304
   everything                                      0.408    -0.352

Every class met 8.0 ns at placement. The memory read is the tightest class by nature: 6.757 ns
from ``A_CLK`` to ``A_DOUT`` with the late derate, a buffer of 0.142 ns, and 0.330 ns of setup at the
scan flip-flop, so 0.53 ns is left against 7.76 ns. The worst path of release 1.1, from
``previous_frame`` to the candidate registers, had 1.6 ns. In release 1.1 it met 8.51 ns by only
0.34 ns because its nets were left with weak drivers: ``previous_frame[6]`` (an ``sdfrbp_1``)
drove 187 fF and a ``buf_1`` behind it 208 fF, each taking about 1.2 ns. Repair stops once a path
meets its period, so at 8.0 ns it sizes these too, and no RTL change is needed for this path.

The hold misses are all at the memory inputs: the worst were ``A_DIN`` of way 3's set A memory
(-0.35 ns) and ``A_BIST_DIN`` of way 2's (-0.30 ns). These include the 0.15 ns of hold uncertainty
that the flow puts on the memory clock pins (record of run 7).

We also built the clock tree with release 1.1's tree step, to see the ports with insertion. The
``s_axis_tready`` path was then the worst in the block at +0.128 ns:

.. code-block:: text

   0.079    0.079 ^ core_clk (in)
   0.206    0.285 ^ clk_intake_root/X (sg13g2_buf_8)
   0.253    0.537 ^ clk_intake_leaf_3/X (sg13g2_buf_8)
   0.139    0.676 ^ u_core.u_intake.s_axis_tready$_DFF_PP0_/CLK (sg13g2_sdfrbp_2)
   0.876    1.552 ^ u_core.u_intake.s_axis_tready$_DFF_PP0_/Q (sg13g2_sdfrbp_2)
   0.537    2.089 ^ output4965/X (sg13g2_buf_8)
           2.230   data required time (2.47 ns less the 0.24 ns uncertainty)

The flip-flop drove the output buffer and four loads in the block (196 fF), and its leaf buffer
stood at the mean place of eight intake registers, 139 ps of wire away. The memories' clocks
arrived 1.94 to 2.51 ns after the pin, on a tree of up to 12 levels.

The plan
========

The specification's section on the 125 MHz grade gives the plan and its derivation. In short:

* The memories are clocked early by 0.8 ns at the slow corner. The read paths gain it, the inputs
  lose it from their 2.4 to 3.0 ns of setup, and their hold gains about 0.5 ns at the fast corner,
  which clears the 0.35 ns miss and the flow's 0.1 ns margin.
* The ready flip-flop gets a leaf buffer of its own beside it, and a buffer in front of its loads
  inside the block.
* No RTL change, and no change to placement or routing settings: the trial met every class at
  placement, and global routing of release 1.1's floorplan had no overflow.

Both tree changes are in the grade's tree step (``cfm125/flow.patch``), which runs after the tree
is built. It takes each memory off its leaf and feeds a new buffer beside the memory's clock pins
from the deepest tree net whose driver is at least 0.8 + 0.2 ns earlier. Its report of run 13:

.. code-block:: text

   u_core.g_way\[0\].u_way.u_sram_a.u_macro  before 1.941 after 1.121 early 0.820 from clknet_2_0_0_core_clk
   u_core.g_way\[0\].u_way.u_sram_b.u_macro  before 1.985 after 1.115 early 0.870 from clknet_2_0_0_core_clk
   u_core.g_way\[1\].u_way.u_sram_a.u_macro  before 1.992 after 1.088 early 0.903 from clknet_2_0_0_core_clk
   u_core.g_way\[1\].u_way.u_sram_b.u_macro  before 1.990 after 1.084 early 0.905 from clknet_2_0_0_core_clk
   u_core.g_way\[2\].u_way.u_sram_a.u_macro  before 2.053 after 1.091 early 0.962 from clknet_2_0_0_core_clk
   u_core.g_way\[2\].u_way.u_sram_b.u_macro  before 2.077 after 1.095 early 0.982 from clknet_2_0_0_core_clk
   u_core.g_way\[3\].u_way.u_sram_a.u_macro  before 2.038 after 1.101 early 0.937 from clknet_2_0_0_core_clk
   u_core.g_way\[3\].u_way.u_sram_b.u_macro  before 2.141 after 1.110 early 1.031 from clknet_2_0_0_core_clk
   u_core.g_way\[4\].u_way.u_sram_a.u_macro  before 2.171 after 1.646 early 0.525 from clknet_3_1_0_core_clk
   u_core.g_way\[4\].u_way.u_sram_b.u_macro  before 2.242 after 1.649 early 0.593 from clknet_3_1_0_core_clk
   u_core.u_grid.u_grid_sram0.u_macro        before 2.414 after 1.590 early 0.824 from clknet_3_1_0_core_clk
   u_core.u_grid.u_grid_sram1.u_macro        before 2.511 after 1.597 early 0.914 from clknet_3_1_0_core_clk

The tree's levels are about 0.25 ns apart, so the amounts spread from 0.53 to 1.03 ns. Way 4's
memories came out short of 0.8 ns because the wire from their tap to the memories is longer than
the 0.2 ns allowed for it. Both ends of the spread are inside what the derivation allows.

Run 13: the plan after the tree and after global routing
========================================================

Run 13 rebuilt the floorplan and placement with the plan's settings (the placed database has run
12's checksum, since nothing before the tree changed) and went on through the tree and global routing. After the tree and repair, with placement
parasitics (run 12's tree with release 1.1's tree step beside it), and after global routing and
repair:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class, setup slack (ns)
     - run 12, tree
     - run 13, tree
     - run 13, global route
     - hold, run 13 global route
   * - memory read
     - +0.642
     - +1.442
     - +1.476
     - +1.594
   * - memory inputs
     - +2.378
     - +1.826
     - +1.408
     - +0.186
   * - ``previous_frame`` to the candidates
     - +1.451
     - +1.049
     - +1.035
     - +0.624
   * - occupancy update
     - +0.587
     - +0.894
     - +0.962
     - +0.100
   * - west inputs
     - +1.412
     - +1.439
     - +1.395
     - +0.122
   * - ``s_axis_tready``
     - +0.128
     - +0.330
     - +0.788
     - +0.495
   * - east outputs
     - +2.666
     - +2.400
     - +2.469
     - +0.248
   * - ``m_axis_tready``
     - +0.675
     - +0.640
     - +0.775
     - +0.143
   * - BIST logic
     - +0.576
     - +0.760
     - +0.778
     - +0.145
   * - whole block
     - +0.128
     - +0.330
     - +0.632
     - +0.046

The memory reads gained 0.80 ns and the memory inputs lost 0.55 ns of setup, as planned, and the
memory inputs met hold after the tree with no hold cell of their own (hold repair after the tree
added 705 hold cells against 722 in run 12, nearly all at scan inputs of flip-flops). The block's
worst hold at global route, +0.046 ns, is a path from ``scan_mode`` to a reset pin in the flow's
own constraints, where ``scan_mode`` is left free; sign-off's modes fix it. Global routing ended
with no overflow, the tightest area at 109% of what detailed routing can fill over 1% of the die,
so the layout went on to detailed routing.

Run 13 routed in detail with no violation, and the flow's final report gave +0.63 ns of setup.
Sign-off's timing checks alone (``--only timing``) on it passed every slack item (84 of 84: setup
+0.357 ns, hold +0.068 ns, all four modes at three corners), the clocks, the constraints and the
exceptions, and failed two checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 12 of 31810 loaded nets have no or partial parasitics (unrouted or open?): clk_memory_u_core.g_way\[0\].u_way.u_sram_a.u_macro, ...
   FAIL  electrical   25 of 37 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0_core_clk/X 10 (at most 8)

The tree step named each memory's new net after the memory, whose name holds escaped brackets, and
sign-off's extraction could not match those names. The tree net that fed the eight memory buffers
of ways 0 to 3 drove 10 loads. The review of the plan found the fanout too, and found that the
early amount had been derived from the fast corner only (design review, rows 20 to 25). The tree
step of run 14 names the new nets from letters and digits only, keeps every tree net within 8
loads, and derives the amount from both corners (record of run 14).
