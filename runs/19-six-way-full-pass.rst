================================================
Run 22: the six-way derivative's first full pass
================================================

``make signoff-6`` at commit 511fe3b built the derivative from its sources (copy, cases, synthesis,
the whole layout with scan stitching, the memories' early clocks, routing and GDS, then the hand-off
views), ran ``signoff run signoff/cfm6.toml`` in all four modes at the three corners, and ran the
project's own checks on the result. The routed layout is in the picture
`cfm6_routed.png <cfm6_routed.png>`_ (``make pictures-6``), and its chains in the scan chain
description of the six-way derivative (``make scan-chains-6``).

An earlier start of the same target, at commit e6e635b, was stopped once sign-off's netlist reader
had refused the final netlist: the spine's buffers had the names of their nets, so the rtl,
structure, equivalence and crossing checks could not run. The buffers were renamed (511fe3b), and
the tree step and everything after it ran again. The memories' early amounts and the flow's final
worst setup slack (+0.11 ns) came out as in the stopped run.

The verdict
===========

.. code-block:: text

   FAIL  slack        82 of 84 items passed, 773 s
         fail setup/func/slow_1p08V_125C: -0.16044 ns (at least 0), u_core.u_intake.s0_valid$_DFF_PP0_/Q
              to u_core.u_intake.s_axis_tready$_DFF_PP0_/D; 1 of 13656 endpoints miss, by 0.1604 ns in all
         fail setup/bist/slow_1p08V_125C: -0.16044 ns (the same path)
   PASS  drc          3 of 3 items passed, 2439 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for cfm6: run once with --record, and commit it
   SIGNOFF FAIL cfm6 (not signed off): 28 passed; failed: slack, record; not applicable: frozen,
         rebuilt, levels, faults

Every other check passed: lock, design, size, structure, equivalence of the synthesized and the
final netlist with the RTL, the 12 bench runs and coverage, crossings, antenna, placement, grid,
parasitics, electrical (37 items), macros, gate-level simulation (24 runs on both netlists), power,
corners, rtl, routing, exceptions, constrained, clocks, sdc, IR drop, mutants, LVS and DRC (main
rules and wells; the extra rule sets and the density rules were not run, as in every release).

The record check fails because no figures of the derivative are recorded yet. They will be
recorded with the release, not from a run that misses timing.

.. list-table:: Figures of run 22
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - setup, slow corner, func and bist
     - -0.160 ns at ``s_axis_tready`` (1 endpoint); shift and capture +11.342 ns
   * - setup, typical and fast corners
     - +1.354 ns and +1.692 ns
   * - hold, worst of every mode and corner
     - +0.073 ns (fast corner)
   * - cells, routed, fill left out
     - 36,828 (32,568 logic, 4,260 spare), 742,307 um2, 52.7% with the macros
   * - die, core
     - 2,800.98 x 1,867.32 um (5,230,326 um2), core rows 2,780.64 x 1,844.64 um
   * - wire, vias, router violations, DRC
     - 2.80 m, 263,885, 0, 0
   * - power at the BIST workload (typical corner)
     - 112.3 mW, 95.8 mW of it in the macros, 7.1 mW in the clock
   * - static IR drop at the five taps per rail
     - VDD 0.80% (9.6 mV), VSS 0.86% (10.3 mV), against 1.6%
   * - bench
     - 998 signatures per 1,000 cycles, latency 7, BIST 5,640 cycles
   * - coverage, mutants
     - lines 99.8%, branches 98.6%; 28 of 30 and 18 of 20 control caught, the same four survivors as
       every release

The power came out at 112 mW against the plan's estimate of about 110 mW, and the IR drop at
0.86%, against 0.84% for release 1.3 on its smaller die.

The setup miss
==============

The one failing path runs from the intake's ``s0_valid`` to the ``s_axis_tready`` flip-flop, both on
the early branch of the clock (0.64 and 0.48 ns from the pin at the slow corner, where the main
tree's leaves come at about 2.0 to 2.5 ns). Its logic and wires take about 4.2 ns, but it passes four hold
delay cells (``hold16340``, ``hold14614`` to ``hold14616``, 2.8 ns together) that hold repair put on
the net from ``s0_valid``:

.. code-block:: text

   0.6436 ^ u_core.u_intake.s0_valid$_DFF_PP0_/CLK (sg13g2_sdfrbp_2)
   1.7026 v hold16340/X (sg13g2_dlygate4sd3_1)
   3.0471 v hold14614/X (sg13g2_dlygate4sd3_1)
   4.3557 v hold14616/X (sg13g2_dlygate4sd3_1)
   8.1108 ^ u_core.u_intake.s_axis_tready$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   7.9504   data required time
  -0.1604   slack (VIOLATED)

``s0_valid`` launches on the early branch and also feeds the hold queue and the stage registers,
which the main tree clocks 1.4 to 1.9 ns later. Those paths need about that much delay for hold, and
repair put it on the part of the cone that the ready flip-flop shares. The flow's own estimate of
the path after repair was positive (its final worst setup slack was +0.11 ns), so repair did not
see the cost. In release 1.3 the same structure met 8.0 ns, with +0.186 ns at this flip-flop's
input. No RTL change is needed for it. For closure the hold delay must
go on the branches to the late-clocked registers and not on the shared cone, for example with a
setup margin for the flow's repair, which its hold repair also respects, or by delay cells placed
at those registers' inputs (design review row 59).

Own checks
==========

.. code-block:: text

   scan_shift_sim: 8 chains of 776 to 777 cells, 1562 shift cycles
   checked 6291 bits: 0 wrong, 0 unknown
   SCAN SHIFT PASS
   RESET X PASS
   floorplan check: 0 failed
   taps on pins: 10 of 10

Every chain shifts, with the 6,213 scan flip-flops and 2 lockup latches of the chain description,
the held copy of ``bist_en`` among them. The reset simulation, the self-tests of both simulations
(a broken chain 3 and an unknown ``apb_psel`` both failed as they must), the derivative's own
floorplan check (14 macros, grid pair, 314 gap rows under both straps, 100% of row sites within
150 um of a spare set), the taps on the abstract, the ports of the views and the hand-off
parasitics passed.

The timing of the hand-off views failed in this run, by 894 ps at the slow corner in func and
bist. The views were right (-0.160 ns, as sign-off), but the comparison script passed over sign-off's
failing item, whose text ends with the count of missing endpoints, and compared with the output
setup item (+0.734 ns). The script now reads such an item and stops on one it cannot read
(a9478de). Run again on run 22's views and report, it passed, every slack within 1.3 ps of
sign-off's:

.. code-block:: text

   func     slow_1p08V_125C   -0.1601   -0.1604   +0.3ps    0.2299    0.2312   -1.3ps
   PASS: every hand-off slack is within the tolerance of sign-off's

Given a report whose item it cannot read, it stops with ``unreadable sign-off item``.

What stayed open: the setup miss above, which run 24 closed, the fast-corner early clock of way 5
and the grid macros (design review row 51), the record of the figures, and a fault run on a table
macro (design review row 56).
