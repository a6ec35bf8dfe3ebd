===================================
Run 1: first placement at full size
===================================

The first placement took the synthesized netlist of the whole design (23,300 cells, 6,043
flip-flops, 12 macros) through the floorplan, pins, grid, scan swap, global placement, stitching and
detailed placement on a 2,596.86 by 1,731.24 um die.

The macros landed in the planned rows and orientations, and the placement check passed. Setup met
with ideal clocks (worst slack +0.75 ns at the slow corner), and utilization was 51.8% against the
planned 52%. So we kept WAYS at 5: the cell count after the tree, repair and hold buffers was
expected near the planned 31,000, and the final layout has 31,823 cells (run 4).

The picture showed the east column mostly empty above and below the output logic, and the west
column crowded around the occupancy array, which is what the data flow gives. We left the column
widths as planned.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 23,300 (6,043 flip-flops, 252 clock gates)
   * - utilization at placement
     - 51.8%
   * - worst setup slack, ideal clocks
     - +0.75 ns
   * - placement time
     - about 25 s of tool time

Not checked in this run: the clock tree, routing and anything of sign-off.
