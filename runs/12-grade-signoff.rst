======================================
Run 14: the 125 MHz grade to sign-off
======================================

Run 13 met timing at sign-off but failed its fanout and parasitics checks, and the review of the
plan found that the memories' early clock had been derived from the fast corner alone (record of
runs 12 and 13, design review rows 20 to 25). Run 14 is the same layout flow with the tree step
reworked, built by ``make signoff-125`` from the committed files, which also rebuilt releases 1.0
and 1.1 for the frozen check and the abstract comparison.

The tree step
=============

With ideal clocks the memory inputs miss hold by up to 0.71 ns at the slow corner and 0.35 ns at
the fast corner in the flow's constraints. We first raised the early amount to 1.0 ns and kept a
stage allowance for the new buffer, walking up the tree to the first net early enough. That took
most memories to the two top nets of the tree, whose wires across the die to the memories gave back
everything the levels had saved, and the step stopped on its own bound check:

.. code-block:: text

   u_core.g_way\[0\].u_way.u_sram_b.u_macro   slow_at 1.909  early 0.045  fast_at 0.916  early -0.093  tap clknet_0_core_clk
   u_core.g_way\[1\].u_way.u_sram_b.u_macro   slow_at 1.975  early -0.044 fast_at 0.968  early -0.111  tap clknet_0_core_clk

The step now times the memory's buffer on every tree net above its leaf that still has room under
the fanout limit of 8, and keeps the net that comes nearest 0.9 ns. Since the memories that follow
load the same trunk nets, a memory left under the lower bound of 0.5 ns chooses again from its tap
upwards. Its report of run 14, at the slow and the fast corner:

.. code-block:: text

   memory                                        slow_at   early  fast_at   early  tap
   u_core.g_way\[0\].u_way.u_sram_a.u_macro        1.385   0.556    0.627   0.187  clknet_2_0_0_core_clk
   u_core.g_way\[0\].u_way.u_sram_b.u_macro        1.379   0.575    0.622   0.201  clknet_2_0_0_core_clk
   u_core.g_way\[1\].u_way.u_sram_a.u_macro        1.353   0.631    0.598   0.277  clknet_2_0_0_core_clk
   u_core.g_way\[1\].u_way.u_sram_b.u_macro        1.349   0.582    0.594   0.263  clknet_2_0_0_core_clk
   u_core.g_way\[2\].u_way.u_sram_a.u_macro        1.355   0.608    0.600   0.264  clknet_2_0_0_core_clk
   u_core.g_way\[2\].u_way.u_sram_b.u_macro        1.359   0.592    0.604   0.255  clknet_2_0_0_core_clk
   u_core.g_way\[3\].u_way.u_sram_a.u_macro        0.999   0.929    0.449   0.409  clknet_1_0_0_core_clk
   u_core.g_way\[3\].u_way.u_sram_b.u_macro        1.003   1.000    0.453   0.432  clknet_1_0_0_core_clk
   u_core.g_way\[4\].u_way.u_sram_a.u_macro        1.111   0.910    0.536   0.360  clknet_1_0_0_core_clk
   u_core.g_way\[4\].u_way.u_sram_b.u_macro        1.114   0.909    0.540   0.360  clknet_1_0_0_core_clk
   u_core.u_grid.u_grid_sram0.u_macro              1.162   0.994    0.576   0.378  clknet_1_0_0_core_clk
   u_core.u_grid.u_grid_sram1.u_macro              1.166   0.987    0.579   0.372  clknet_1_0_0_core_clk

Both tap nets now drive 8 loads. The memories of ways 0 to 2 came out at 0.56 to 0.63 ns, because
six buffers on one trunk net slow it. The new nets and buffers are named from letters and digits
only (a buffer and its net must not share a name either, which the first build of run 14 had and
sign-off's netlist reader refused).

At the fast corner the memories of ways 0 to 2 are only 0.19 to 0.28 ns early, under the 0.45 ns
that the specification's derivation asks for at that corner, yet their inputs meet hold at
sign-off. No hold cell gives them that: in the routed netlist none of the 281 input bits of any of
the ten table memories passes a hold buffer or delay cell on its way from its register. The margin
comes from the launch side, the S2 drive registers' clock-to-output and the buffered wires across
the channel to the pins, which at the fast corner cover the memories' hold time less their early
clock. The derivation's 0.45 ns came from the trial's miss with ideal clocks and the flow's extra
0.1 ns on the memory pins, so it overstates what sign-off needs. Sign-off's timing table of run 14
gives the smallest hold slack at those memories' inputs as +0.173 ns at the fast corner
(``u_core.table_entry[5]`` to way 2 set B's ``A_DIN[5]``, in func and bist) and +0.520 ns at the
slow corner; the +0.234 ns in the tables below is the flow's figure after global routing. We read
these from the timing table and counted the cells in the netlist; no path report breaks the launch
side down.

The ready flip-flop now stands beside its output buffer at the west edge, 1.1 mm from where the
placer had put it, with its leaf buffer beside it. After global routing, ready had 0.93 ns of
slack in the flow against 0.79 ns in run 13: its clock arrives 0.41 ns after the pin against
0.53 ns, and its output sees 61 fF against 98 fF.

Paths by class
==============

The flow's worst path of each class after the tree (placement parasitics) and after global routing,
for run 13 and run 14, at the slow corner for setup and the fast corner for hold, with the flow's
constraints (``make paths-125``):

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 8 8

   * - class, slack (ns)
     - run 13 tree
     - run 13 global route
     - run 14 tree
     - run 14 global route
     - hold run 13
     - hold run 14
   * - memory read
     - +1.442
     - +1.476
     - +1.728
     - +1.716
     - +1.594
     - +1.326
   * - memory inputs
     - +1.826
     - +1.408
     - +1.563
     - +1.207
     - +0.186
     - +0.234
   * - ``previous_frame`` to the candidates
     - +1.049
     - +1.035
     - +1.457
     - +1.454
     - +0.624
     - +0.579
   * - occupancy update
     - +0.894
     - +0.962
     - +1.068
     - +0.918
     - +0.100
     - +0.113
   * - west inputs
     - +1.439
     - +1.395
     - +1.413
     - +1.369
     - +0.122
     - +0.126
   * - ``s_axis_tready``
     - +0.330
     - +0.788
     - +0.532
     - +0.929
     - +0.495
     - +0.393
   * - east outputs
     - +2.400
     - +2.469
     - +2.501
     - +2.668
     - +0.248
     - +0.122
   * - ``m_axis_tready``
     - +0.640
     - +0.775
     - +0.330
     - +0.469
     - +0.143
     - +0.288
   * - BIST logic
     - +0.760
     - +0.778
     - +0.891
     - +0.956
     - +0.145
     - +0.133
   * - whole block
     - +0.330
     - +0.632
     - +0.251
     - +0.391
     - +0.046
     - +0.082

The whole block's worst paths in the flow start at ``scan_en`` or ``scan_mode``, which the flow's
constraints leave free so that shift paths get hold repair; sign-off's modes hold them by case
analysis. The memory inputs lost 0.2 to 0.36 ns of setup against run 13, since ways 3 and 4 and the
grid memories are now clocked up to 1.0 ns early, and kept more than 1.2 ns. Global routing ended
with no overflow, and detailed routing with no violation.

Each fix, before and after
==========================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fix and cause
     - before
     - after (run 14)
   * - memories clocked early: the memories' hold times of about 1 ns at the slow corner
     - memory inputs miss hold by 0.352 ns at the fast corner (run 12, placement, ideal clocks);
       memory read +0.530 ns
     - memory inputs +0.234 ns of hold and +1.207 ns of setup after global routing, memory read
       +1.716 ns
   * - early amount derived from both corners and bounded (design review rows 20 to 22)
     - run 13: derived from the fast corner, 0.53 to 1.03 ns, no bound check
     - 0.56 to 1.00 ns at the slow corner and 0.19 to 0.43 ns at the fast one, within 0.5 to 1.5;
       the step fails outside the bounds
   * - tree nets within the fanout limit of 8 (row 23)
     - run 13: ``clkbuf_2_0_0_core_clk`` drove 10 loads; sign-off's electrical 25 of 37
     - every tree net at most 8 loads; electrical 37 of 37
   * - new nets and buffers named from letters and digits (row 24)
     - run 13: 12 memory clock nets without parasitics; sign-off's parasitics 0 of 3
     - parasitics 3 of 3
   * - ready flip-flop at its port with a leaf of its own: ready left the block 0.13 ns inside its
       budget, its flip-flop 1.1 mm from the port
     - +0.128 ns after the tree (run 12), +0.330 ns (run 13)
     - +0.532 ns after the tree and +0.929 ns after global routing; clock at the flip-flop 0.41 ns
       after the pin (0.53 ns in run 13), its output 61 fF (98 fF)
   * - hand-off parasitics extracted as sign-off extracts them: the layout tool's extraction gave
       nets under 20 fF a median 7% more capacitance
     - hand-off timing of the written SDCs: setup at the slow corner in func and bist 61.0 ps under
       sign-off (+0.125 against +0.186 ns), over the 20 ps tolerance
     - all 24 worst setup and hold slacks within 1 ps of sign-off's

The routed layout met every sign-off check, so no violation was left for the scripted ECO stage and
the grade's routed database went to GDS unchanged.

Sign-off
========

``signoff run signoff/cfm125.toml -j 8 --record`` on run 14's layout in the working checkout
(2,048 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  frozen       4 of 4 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 490 s
   PASS  electrical   37 of 37 items passed, 491 s
   PASS  slack        84 of 84 items passed, 499 s
   PASS  clocks       44 of 44 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  lvs          11 of 11 items passed, 1919 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_signatures_per_kcycle=998 bench_latency_cycles=7 bench_bist_cycles=5640 ...
     power_mw=95.411 period_ns=8 setup_slack_ns=0.18596 hold_slack_ns=0.051807 ...
   SIGNOFF PASS cfm125: 30 passed; not applicable: rebuilt, levels, faults, record

BIST on the final netlist at 8.0 ns, in sign-off's gate-level run (``+test=bist +period_ns=8``):

.. code-block:: text

   note: BIST took 5640 core cycles, intake closed from 5102.1 to 50222.1 ns
   note: BIST_STATUS 00000000000001: done 1, running 0, fail bits of macros 11 to 0 000000000000

``make signoff-125`` then ran the whole target on the same layout: the builds of releases 1.0 and
1.1 that the frozen check and the abstract comparison start from (release 1.0's routed DEF had run
9's checksum), the grade's build, which was up to date, its views, the sign-off command again and
the project's own checks. Its first run passed every step but the last: the grade's written
constraints, timed on its hand-off netlist and parasitics, read setup at the slow corner in func
and bist 61.0 ps under sign-off (+0.125 against +0.186 ns), over the 20 ps tolerance, and the
worst path ended at way 2's candidate register instead of the ready flip-flop. The hand-off
parasitics had more capacitance on short nets: a median 6% on all nets and 7% on nets under 20 fF,
1.7% in total. Both extractions used the kit's rules and the same via resistances, so we extracted
the grade's final DEF again with OpenROAD's extractor, the one that sign-off runs: its parasitics
equalled sign-off's net for net (median ratio 1.000, the same total), while the layout tool's
extractor on the same DEF gave the 6% again. The cause is the layout tool's extractor, not the
database. The hand-off rule now extracts from the final DEF with OpenROAD (tools page), and the
second run passed every step, with all 24 slacks within 1 ps:

.. code-block:: text

   mode     corner           setup hand-off  sign-off     diff  hold hand-off  sign-off     diff
   func     slow_1p08V_125C          0.1864    0.1860   +0.4ps          0.1958    0.1951   +0.7ps
   func     typ_1p20V_25C            1.3114    1.3114   +0.0ps          0.1103    0.1100   +0.3ps
   func     fast_1p32V_m40C          1.6673    1.6671   +0.2ps          0.0521    0.0518   +0.3ps
   shift    slow_1p08V_125C         11.2605   11.2600   +0.5ps          0.1958    0.1951   +0.7ps
   shift    typ_1p20V_25C           11.8814   11.8810   +0.4ps          0.1103    0.1100   +0.3ps
   shift    fast_1p32V_m40C         12.2373   12.2370   +0.3ps          0.0521    0.0518   +0.3ps
   PASS: every hand-off slack is within the tolerance of sign-off's

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfm125: 31 passed; not applicable: rebuilt, levels, faults
   == make signoff: results
   build: synth             pass
   build: final             pass
   build: eco-synth         pass
   build: eco-layout        pass
   build: eco-handoff       pass
   build: source-125        pass
   build: synth-125         pass
   build: final-125         pass
   build: handoff-125       pass
   signoff run              pass
   scan shift simulation    pass
   reset simulation         pass
   scan and reset selftest  pass
   floorplan of final DEF   pass
   supply taps on abstract  pass
   ports of hand-off views  pass
   abstract as the other grade pass
   parasitics, slow corner  pass
   parasitics, typ corner   pass
   parasitics, fast corner  pass
   timing of hand-off views pass
   make signoff: every step passed

The bist and capture modes gave the figures of func and shift. The scan shift simulation flushed all
8 chains of the grade's final netlist (1,520 shift cycles, 6,123 bits checked, none wrong or
unknown; its self-test bypasses one flip-flop of chain 3 and sees 377 wrong bits), the reset
simulation saw no unknown control output, and the floorplan check passed every item on the grade's
DEF, utilization 52.7% among them. The record check compared the grade's 20 figures with the rows
that the sign-off run with the record option wrote.

The worst setup path at sign-off ends at the ready flip-flop's input (+0.186 ns), and the next at
a way's candidate register (+0.187 ns). The worst hold path is a scan input (+0.052 ns at the fast corner).
Sign-off's mutant draw gave the same four survivors as releases 1.0 and 1.1.

Before and after: the grade against release 1.1
================================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless noted)
     - release 1.1 (run 10)
     - release 1.2 (run 14)
   * - core clock
     - 8.51 ns
     - 8.0 ns
   * - worst setup slack, func and bist, slow corner
     - +0.253 ns
     - +0.186 ns
   * - worst hold slack, fast corner
     - +0.050 ns
     - +0.052 ns
   * - cells after synthesis (sign-off's count)
     - 22,504 (resynthesized)
     - 21,961
   * - cells as routed (flow)
     - 31,760
     - 30,783
   * - utilization
     - 52.7%
     - 52.7%
   * - IR drop at BIST power, VDD and VSS
     - 0.66%, 0.83%
     - 0.82%, 0.84%
   * - power at BIST, macros
     - 89.5 mW, 76.2 mW
     - 95.4 mW, 81.0 mW
   * - signatures per 1,000 cycles, latency, BIST cycles
     - 998, 7, 5,640
     - 998, 7, 5,640
   * - DRC (main rules and wells) and LVS
     - clean
     - clean

The frozen check compared the grade's routed DEF with release 1.1's: ports, pins, pin order and
outline are the same (4 of 4), with no except. The abstract comparison in ``make signoff-125``
found the outline (2,596.86 x 1,731.24 um), the 242 pins with their directions, uses and shapes and
the 2 supply pins the same; 86 pins have other gate or diffusion antenna areas, which follow the
grade's own cells and routes (``doc/integration.rst``, 125 MHz grade).

The kit's extra DRC rule sets were not run on the grade's GDS: on release 1.1's GDS they had not
finished after 301 minutes (record of run 10), and the grade has the same die and macros. They stay
open in ``signoff/pending``.
