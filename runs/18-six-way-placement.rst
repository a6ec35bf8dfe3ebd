=================================================================
Runs 20 and 21: the six-way floorplan, its placement and its tree
=================================================================

Run 20: floorplan and placement
===============================

The derivative's floorplan script (``cfm6/copy/flow/floorplan.tcl``) finds the 14 macros by master
and instance path and places them from the die: two columns of table macros in six rows, ways 0 and
1, 2 and 3, and 4 and 5 in the three channels, and the grid pair at the core's east edge, level with
ways 4 and 5 across a channel of its own. Its grid script takes the column gap from the table
macros alone. Spare sets are placed after the grid and fixed before global placement
(``cfm6/copy/flow/spare_cells.tcl``). ``make place-6`` placed the design twice (commit 9b6bd34 and
its working tree):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - quantity
     - first placement
     - on the 52% outline
   * - die (um)
     - 2,819.52 x 1,879.68
     - 2,800.98 x 1,867.32
   * - channels (um)
     - 233.31
     - 229.53
   * - spare sets (grid + added)
     - 223 (162 + 61)
     - 213 (162 + 51)
   * - cells placed, spares included
     - 34,564
     - 34,215
   * - utilization as placed
     - 51.3%
     - 51.9%

The first placement put 2,664,999 um2 of macros and cells into the core. The 3:2 die on which that
area fills 52% of a core with the released margins and whole rows is 2,800.98 um wide, so the
outline moved there. Every floorplan check passed on both, among them the grid pair at the east
edge, 314 rows in the column gap each under a VDD and a VSS strap on TopMetal1, 8 chains of 776 to
777 scan cells, and every row site within 150 um of a spare set (worst 141 um, 99.6% of the
300 um squares holding three sets or more).

Worst paths at placement on the 52% outline, with ideal clocks (``make paths-6
PATHS_STAGE=3_place``), slow corner for setup and fast corner for hold:

.. code-block:: text

   class                                        setup_ns   hold_ns
   macro read (from the memories)                  0.646     2.235
   grid read address (to the grid macros)          2.800     0.508
   grid read data (to the grid's registers)        0.693     2.235
   grid's registered read data (to the ways)       1.089     0.163
   match results (ways to the selection)           3.601     0.164
   memory inputs (to the memories)                 0.711    -0.323
   previous_frame to the candidate registers       0.978     0.722
   occupancy update                                1.435     0.157
   west port inputs (s_axis)                       1.241     0.102
   west port ready (s_axis_tready)                 0.837     0.482
   east port outputs (m_axis)                      2.474     0.177
   east port ready (m_axis_tready)                 0.757     0.332
   BIST controller to the comparators and memories 1.209    -0.264
   everything                                      0.459    -0.323

Every class met 8.0 ns, so no long path called for an RTL change. The grid's read address crosses
the block from S1 in the west column to the grid macros at the east edge and still had 2.80 ns.
Its read data are registered beside the grid, and from those registers to the ways' window
registers in the middle channel there were 1.09 ns. The match results cross the macro block with
3.6 ns. The worst path of the block was ``scan_en`` into the scan input of a flip-flop, which the
functional modes hold constant. The hold misses are at the memory inputs and the BIST's, which the
memories' early clock and hold repair clear after the tree.

The placed picture showed the logic where the data flow puts it: the intake, hash and occupancy in
the west column at mid-height, each way's read registers and compare along its macros' pin edges,
the selection, filter and output FIFO in the east column between the table block and the grid pair,
and the APB, TAP and BIST controller at the south end of the west column.

Run 21: clock tree and global route
===================================

The tree step of the 125 MHz grade builds the tree and then takes each memory off its leaf onto a
buffer fed from a tree net above that leaf, aiming at 0.9 ns early and failing outside 0.5 to
1.5 ns. On the six-way die it failed:

.. code-block:: text

   memory                            slow_at    early  tap
   u_core.g_way[0].u_way.u_sram_a      1.441    0.500  core_clk
   u_core.g_way[3].u_way.u_sram_b      2.229   -0.250  clknet_1_0_0_core_clk
   u_core.g_way[5].u_way.u_sram_b      2.126   -0.170  clknet_0_core_clk
   u_core.u_grid.u_grid_sram1          1.729    0.182  core_clk
   cts: memories clocked early by an amount out of bounds: ... (12 of 14)

The tree's insertion delay at the slow corner is about 2 ns across this die, and its nets above an
eastern memory's leaf are either full or far away, so a memory could only tap the root or the clock
pin's own net, whose wire of up to 2.5 mm took back what the levels gave. We added a spine of
buffers of the memories' own from the clock pin east along the middle channel, which each memory
may tap within a step (``cfm6/cts.patch``). With ten ``sg13g2_buf_16`` 250 um apart the memories
climbed back to the first buffers and loaded them with branches across the die, and 7 stayed under
the bound. With five buffers 560 um apart and each memory limited to the spine buffers within a
step of it, 4 stayed under, because they took the clock pin's own net, whose driver is the chip's.
With that net never a tap, every memory came within the bounds (0.60 to 0.95 ns at the slow
corner, 0.11 to 0.46 ns at the fast one). Ways 5 and the grid macros still tap the tree's
root net rather than the spine, and are the least early at the fast corner (design review row 51).

Global routing then ended with 2 gcell edges 2 tracks over their adjusted capacity, both in the
column gap at mid-height and both with free tracks, and 7 antenna diodes. At global route, with the
tree built, the worst setup slack was +0.201 ns (``scan_en``) and the worst hold slack +0.100 ns,
the memory inputs having +0.206 ns of setup (from ``scan_mode``, which the functional modes hold)
and +0.257 ns of hold. Detailed routing of that database ended with no violation and the flow's
final report gave a worst setup slack of +0.11 ns, so the full pass (run 22) was started from the
committed sources, after the fixes of design review rows 50, 52 and 54.
