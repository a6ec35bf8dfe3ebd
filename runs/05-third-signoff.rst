==================================
Run 6: wells clear of the memories
==================================

The third routed layout took the fixes of runs 4 and 5: back-to-back macro rows 4 um apart, cell
rows stopped 4 um short of every memory, hold repaired to a margin of 0.2 ns, and the scan-input
buffers kept from timing repair. Global routing ended with no overflow and detailed routing with
no marker. The channels are 184.17 um.

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - worst setup slack, func, slow corner
     - +0.620 ns
     - +0.354 ns
   * - worst hold slack, fast corner
     - +0.042 ns
     - +0.103 ns
   * - IR drop at BIST power, VDD and VSS
     - 0.56%, 0.57%
     - 0.55%, 0.58%
   * - DRC markers (main rules and wells)
     - 3,215
     - 0
   * - cells as routed
     - 31,823
     - 36,817
   * - utilization
     - 52.6%
     - 53.9%

Hold repair to 0.2 ns cost about 2,500 delay cells and 2,500 more buffers, which moved the layout
from 3% to 19% above the planned cell count and took 0.27 ns of the worst setup slack, on a path
from the frame counters to a way's candidate register. A scripted ECO on the routed database that
pads only the memory inputs that sign-off finds short would have cost far fewer cells. We did not
try it in this pass.

The sign-off command gave SIGNOFF PASS on this layout with the committed configuration, its file
paths pointed at a copy of the layout's results so that the flow could go on meanwhile. Power at
the BIST workload was 89.4 mW, of which 76.2 mW in the macros (from the SRAM Liberty models, an
estimate).

The project's own checks passed on this layout: the scan shift simulation through all 8 chains
(6,125 bits, none wrong or unknown), the reset simulation (no control output unknown after reset),
their self-tests (a bypassed cell in chain 3 and an unknown ``apb_psel`` both fail), and the
floorplan check of the final DEF.

Not run on this layout: the kit's extra DRC rules, which the sign-off configuration leaves out as at
a release of over 10,000 cells. On the layout of run 4 the extra rule sets 1, 2, 3 and 5 gave no
marker, and sets 0 and 4 had not finished after 100 minutes.
