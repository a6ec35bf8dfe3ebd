===================================================================
Run 26: the six-way derivative's third full pass, the release layout
===================================================================

The third pass builds the derivative from its sources with three changes to its layout settings
(commit b642f78). Run 25 found them:

- The flow's estimates take sign-off's capacitance at each corner, 1.12 times nominal at the slow
  corner and 0.88 at the fast one (``flow/corner_rc.tcl`` as ``LAYER_PARASITICS_FILE``).
- Repair keeps 0.15 ns of setup in place of 0.3 ns.
- The tree step leaves the tree's root net out of the memories' taps, bounds the fast corner
  (0.15 to 1.5 ns) beside the slow one (0.5 to 1.5 ns), and adds a second spine along the lowest
  channel, fed from the first spine's first buffer.

The RTL is the frozen one. The bench has the new fault phases (commit a1b1b17), which change no
layout input. ``make signoff-6`` at a5910d3, with 8 threads, rebuilt release 1.3's chain
to its recorded DEFs (the base and release 1.3 came out as 46df4570... and 40f35f8f...), and then
the derivative. Its routed DEF has the MD5 sum 34950ebe832a3befc6b74167da097f83.

Memory clocks
-------------

Every memory came within both bounds, and no memory takes the root net:

.. code-block:: text

   memory clocks early by 0.90 ns asked at the slow corner, between 0.50 and 1.50 ns there and between 0.15 and 1.50 ns at the fast corner
   memory                                          slow_at    early  fast_at    early bounds  tap
   u_core.g_way\[2\].u_way.u_sram_b.u_macro          1.181    0.879    0.498    0.292    met  clk_memory_spine_low_2
   u_core.g_way\[4\].u_way.u_sram_b.u_macro          1.088    0.956    0.434    0.350    met  clk_memory_spine_low_2
   u_core.u_grid.u_grid_sram0.u_macro                1.308    0.734    0.541    0.269    met  clk_memory_spine_4
   u_core.u_grid.u_grid_sram1.u_macro                1.343    0.724    0.622    0.200    met  clknet_1_0_0_core_clk

.. list-table:: The memories' early clock, run 24 against run 26 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 24
     - run 26
   * - early at the slow corner
     - 0.52 to 1.19
     - 0.72 to 0.96
   * - early at the fast corner
     - -0.08 to 0.47 (grid macros late)
     - 0.20 to 0.35
   * - memories on the tree's root net
     - 7
     - 0
   * - hold cells in the memories' input cones
     - 0 of 1,595
     - 41 of 847

The hold cells at the memory inputs rose because the flow now times the fast corner with 12% less
wire capacitance, as sign-off does, and keeps its 0.15 ns of hold uncertainty on the memory clock
pins. In run 24 the flow's nominal fast corner had hidden that need (design review row 65). The
counts come from ``scripts/memory_hold_cells.py`` on the routed DEFs.

Sign-off
--------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 513 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 2113 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.89805 hold_slack_ns=0.017045 ... power_mw=112.17
   SIGNOFF OPEN cfm6 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt,
         levels, faults
   make signoff: every step passed

The only open check was the record, held by its pending row. With the closed rows removed,
``make signoff-6 SIGNOFF_RECORD=--record`` ran on the same layout and wrote the derivative's
figures into ``signoff.csv``. Its log and verdict were lost with the build folder when the machine
stopped, so this record does not claim them: the sign-off of the release is run 27, ``make
signoff-6`` from a clean checkout of the release commit, whose record check compares its figures
with these rows.

.. list-table:: Run 24 against run 26
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 24
     - run 26
   * - setup, slow corner (func and bist)
     - +0.355 ns
     - +0.898 ns (``s0_beat[46]`` into the ready flip-flop)
   * - hold, fast corner
     - +0.058 ns
     - +0.017 ns (way 2's ``read_b[28]`` into the scan data input of ``table_entry[28]``)
   * - cells placed (logic and spares)
     - 37,783 (33,523 and 4,260)
     - 37,658 (33,398 and 4,260)
   * - hold cells
     - 1,595
     - 847
   * - cell area, utilization
     - 753,172 um2, 52.9%
     - 750,409 um2, 52.9%
   * - power at BIST, macros
     - 112.4 mW, 95.8 mW
     - 112.2 mW, 95.8 mW
   * - IR drop VDD / VSS
     - 0.66% / 0.70%
     - 0.62% / 0.65% (``clkbuf_10_4__f_core_clk`` in the column gap)
   * - the flow's own final worst setup slack
     - +0.22 ns
     - +0.51 ns

Setup gained 0.54 ns with 125 fewer cells, because repair now works on sign-off's slow corner and
its hold delay no longer lands on paths whose setup the nominal estimate overstated. Hold came out
thinner, +0.017 ns against the flow's 0.1 ns margin. On the hand-off parasitics, which equal
sign-off's, the flow's constraints read hold at the fast corner up to 0.12 ns below the flow's own
extraction scaled to that corner (``m_axis_tready`` into the output FIFO: -0.012 against +0.103 ns;
the flow's constraints time the scan data inputs and this port more tightly than the mode
constraints). Setup agrees within 0.08 ns. We did not find what makes the hold residual, and it
stays listed with the thin margins.

As in runs 22 and 24 the worst static drop is at a clock tree buffer in the column gap (design
review row 61). Every own step passed: the scan shift simulation through all 8 chains (776 to 777
flip-flops), the reset simulation, their self-tests, the derivative's floorplan check (gap straps
on 314 rows, 213 spare sets with every row site within 141 um), the taps on the abstract against
the locked limits, the ports of the views, the abstract's interface against release 1.3's and its
self-test, the hand-off parasitics and the timing of the hand-off views.

The BIST on the final netlist
-----------------------------

Sign-off's gate-level runs play every bench run on the synthesized and the final netlist at 8.0 ns
from three random start states and from all ones, and all 24 items passed. The bist run takes
5,640 cycles (5,102 to 50,222 ns), every macro passing, and the fault runs report macros 13, 5,
12 and 11 alone by their fail bits.
