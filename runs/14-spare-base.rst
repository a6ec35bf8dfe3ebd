=====================================
Run 16: spare cells on release 1.2
=====================================

Release 1.3's base is release 1.2's routed layout (run 14, DEF MD5 8d11c434...) with spare cell
sets added in free row space and nothing of release 1.2 touched. ``make spares-layout`` places the
sets with ``scripts/spare_sets.py``, routes their tie nets on Metal1 and Metal2 in a scratch layout
in which every released net is special wiring (``flow/spares.tcl``), splices the tie wiring into the
placed layout (``scripts/splice_nets.py``) and has the flow write the final report and GDS. The
sizing is derived in the specification, Release 1.3.

Placement and tie route
=======================

The first placement put each set in one piece of a row near its grid point, with four tie-low
cells of up to 7 loads each. The scratch route then left 359 violations, 293 of them shorts on
Metal2 between a tie net and a released net. Released Metal2 wires run across much of the free row
space, and a tie route confined to Metal1 and Metal2 has no way round a wire that crosses the piece
between the tie cell and its loads. Giving each piece its own tie cell (seven tie-low cells and one
tie-high a set) did not help on its own (548 violations, again shorts with released Metal2).

We then counted every released wire and via on Metal1 and Metal2 within a clearance of a piece as
occupied. With 0.6 um and every piece within reach of its point, the dense logic had so little room
that the sets needed to cover it spread up to 486 um from their points and came to 366 sets (54.8%
of the core, over 54.0%). With 0.4 um, pieces within 60 um of their point, and a point left empty
where its set does not fit, 183 sets covered the rows and the tie route was clean in its first
round, in 5 s. Sign-off's placement check then failed: 508 spare cells stood in the macros' halos,
which are placement blockages and not cells. The placement now counts the blockages as occupied,
which gave the base of this run. Its tie route also ended with no violation (the layout tool's line
is in ``tools/logs/``), and the project's scripts printed:

.. code-block:: text

   spare_sets: 168 grid points and 366 added, 179 sets, 12837 fill cells replaced
   splice_nets: wiring of 1432 nets taken from build/spares/tie_routed.def
   compare_nets: 31609 nets of the start layout, 0 changed, 0 missing; 1432 nets added

Of the 168 grid points, 121 lie on the rows and 47 over the macros within 75 um of a row. The
366 extra points were tried where a 300 um square held fewer than three sets, and most had no room
within 60 um, so they stayed empty. No set had to be dropped for its ties. The base rebuilt to the
same DEF (MD5 46df4570...) when ``make spares-layout`` ran again after a change to the splice
script. The GDS differs byte for byte between builds only in its time stamp.

Run 16's picture marks the 179 sets in red over release 1.2's cells (grey) and the twelve memories
(blue):

.. image:: spares_added_cells.png
   :width: 600

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 14)
     - base (run 16)
   * - spare sets, cells
     - none
     - 179, 3,580 (1,432 of them tie cells)
   * - utilization of the core
     - 52.7%
     - 53.7% (floorplan check, at most 54.0%)
   * - row sites with a set within 150 um
     - none
     - 99.0% (worst 276 um, in the column gap)
   * - 300 um squares with three sets or more
     - none
     - 97.8%
   * - released nets whose wiring changed
     - (reference)
     - 0 of 31,609

Sign-off
========

``signoff run signoff/cfm125_spares.toml -j 6 --record`` on this layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 481 s
           note: clock_tree: frozen.except allows 358 changes
   PASS  slack        84 of 84 items passed
   PASS  placement    3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       18 figures were written
   SIGNOFF PASS cfm125_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The 358 clock-tree changes that the frozen table allows are the spare flip-flops, new sinks with
their clock pins tied low. Setup (+0.186 ns), hold (+0.052 ns), power at BIST (95.4 mW, 81.0 mW of
it in the macros) and the static IR drop (0.84% on the worse rail) are release 1.2's: the tie
wires take free tracks and touch no released net, and the spares draw no clock power. The frozen
figures were 3,580 cells added, none removed, resized or moved, and 1,432 nets counted as rerouted,
all of them new tie nets.

``make signoff-spares`` then rebuilt every layout it starts from (releases 1.0, 1.1, 1.2 and the
base, each unchanged), wrote the base's views and ran sign-off again (**SIGNOFF PASS**, 31 checks,
the record check comparing the figures just written) and the project's own checks, every step
passing:

.. code-block:: text

   scan_shift_sim: 8 chains of 755 to 756 cells, 1520 shift cycles
   checked 6123 bits: 0 wrong, 0 unknown
   SCAN SHIFT PASS
   RESET X PASS
   PASS      utilization            53.7% of the core against 52% planned (within 2 points)
   PASS      spare sets             179 sets of 20 cells, none a scan cell
   PASS      spare spread           99.0% of row sites within 150 um of a set (at least 98.5), worst 276 um; 97.8% of 300 um squares with 3 sets or more (at least 97.5)
   abstracts agree: outline, pins, directions, uses and shapes
   PASS: every hand-off slack is within the tolerance of sign-off's
   compare_nets: 31609 nets of the start layout, 0 changed, 0 missing; 1432 nets added
   NETS UNCHANGED
   make signoff: every step passed

The scan and reset self-tests failed as they must on their broken chain and unknown input. The
spare checks of the floorplan check failed once, as they must, on a copy of the base's DEF with one
spare NAND2 given another cell (``sets with other cells: 000``), and the released nets' check on
the base's DEF taken as the start against release 1.2's as the final one (``1432 missing``, ``NETS
CHANGED``). The base's abstract has every pin's antenna figures of release 1.2's; the hand-off
slacks agree with sign-off's within 0.7 ps.

What failed or went unchecked
=============================

The first full sign-off of this layout passed every check but the record, which needs a run with
the record option; the second run wrote the base's figures (``cfm125_spares`` in
``runs/signoff.csv``). The frozen check's figure of rerouted nets counts new nets too, so it reads
1,432 (the tie nets), and the base's own check of the released nets stands for the goal of none
rerouted. A share of the rows, the column gap between the macro columns and the logic at the macros'
pins, has no set within 150 um, because released Metal2 leaves no clean row space there.
