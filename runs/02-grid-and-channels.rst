========================================
Runs 2 and 3: power grid and macro edges
========================================

The first global route overflowed by 74,034 tracks. The congestion map put the overflow over every
cell row, not in the channels: the Metal1-to-Metal5 rail vias ran the full length of each Metal5
strap and closed every vertical track under it. We moved the Metal5 straps to a grid of their own,
midway between rails, and joined the rails to TopMetal1 through single-cut stacks. The overflow
fell to about 1,300 tracks, all at the mouths of the channels and in the column gap. Easing the
layer adjustments (Metal2 to 0.25) and a soft blockage in the column gap beside the abutted rows
brought it to 0.

The first detailed route then left 9,257 markers, every one in the grid or at a macro edge. The
memories bring their own Metal2 and wells to their top and bottom edges, so two macros abutted back
to back short their supply strips. We cut the rows 1 um short of the memories and set the
back-to-back rows 1 um apart. The channels became (1,708.56 - 1,148.04 - 2) / 3 = 186.17 um, and the
next detailed route ended with no marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - global-route overflow
     - 74,034 tracks
     - 0
   * - router markers
     - 9,257
     - 0
   * - worst setup slack at global route
     - not timed
     - +0.79 ns
   * - channel height
     - 187 um
     - 186.17 um
