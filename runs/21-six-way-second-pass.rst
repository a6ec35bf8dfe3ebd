=================================================
Run 24: the six-way derivative's second full pass
=================================================

Run 22 missed setup on one path, into the ``s_axis_tready`` flip-flop, through hold delay cells
that repair had put on logic that the early-clocked ready flip-flop shares with late-clocked
registers. The flow's worst setup slack had read +0.11 ns where sign-off found -0.160 ns. The
flow's repair keeps a setup margin (``SETUP_SLACK_MARGIN``), and its hold repair keeps the same
margin on the paths it lengthens, so a margin of 0.3 ns, above the 0.27 ns between the flow's worst
setup slack and sign-off's, keeps hold delay off paths with little setup to spare.

We tried it first from run 22's placement in a scratch work area, with 4 threads and the tree, route
and finish stages run again. The flow's final worst setup slack came to +0.37 ns, and sign-off's
slack check alone (``--only slack`` on a scratch configuration) passed all 84 items, with +0.135 ns
of setup and +0.084 ns of hold.

The margin went into the derivative's flow settings (commit 1bd4bb8), and ``make signoff-6`` built
the derivative again from its sources with 8 threads and signed it off. Every slack item passed,
and the one failure was the pending row of run 22's miss, which sign-off asks to remove once
nothing fails under it:

.. code-block:: text

   FAIL  slack        84 of 85 items passed, 901 s
         fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
              cfm6:slack:setup/*/slow_1p08V_125C: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cfm6 (not signed off): 28 passed; failed: slack; open: record

The row was removed (commit dd232e6) and ``make signoff-6`` ran again on the same layout, which
it did not rebuild:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 749 s
   PASS  drc          3 of 3 items passed, 2369 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN cfm6 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt,
         levels, faults
   make signoff: every step passed

Only the record of the figures is open, which its row in ``signoff/pending`` holds until the
release. The routed DEF of run 24 has the MD5 sum 061ecc9863c9c3f8f4df144fa95d2afc.

Every own step passed in both runs: the scan shift simulation through all 8 chains (6,291 bits, 0
wrong, 0 unknown), the reset simulation, their self-tests, the derivative's floorplan check, the
taps on the abstract, the ports of the views, the hand-off parasitics and the timing of the
hand-off views against sign-off.

.. list-table:: Run 22 against run 24
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 22
     - run 24
   * - setup, slow corner (func and bist)
     - -0.160 ns
     - +0.355 ns
   * - setup, typical and fast corners
     - +1.354, +1.692 ns
     - +1.147, +1.524 ns
   * - hold, worst (fast corner)
     - +0.073 ns
     - +0.058 ns
   * - cells routed, fill left out
     - 36,828 (32,568 logic)
     - 37,783 (33,523 logic)
   * - hold delay cells (``hold*``)
     - 1,086
     - 1,595
   * - cell area, utilization
     - 742,307 um2, 52.7%
     - 753,172 um2, 52.9%
   * - power at BIST (typical corner)
     - 112.3 mW
     - 112.4 mW
   * - static IR drop, VDD and VSS
     - 0.80%, 0.86%
     - 0.66%, 0.70%
   * - wire, vias, router violations, DRC
     - 2.80 m, 263,885, 0, 0
     - 2.81 m, 267,262, 0, 0

The margin cost 955 cells, most of them hold delay cells that now sit on the branches to the
late-clocked registers, and 0.2 points of utilization.

The tree came out differently from run 22's, and the memories' early amounts with it: 0.52 to
1.19 ns at the slow corner, all within the bounds, but -0.08 to +0.47 ns at the fast one. The grid
macros tap the tree's root net and are clocked 0.06 and 0.08 ns late at the fast corner, and ways 2
to 4 take 0.03 to 0.19 ns there. Hold repair made up the difference at their inputs, and hold is
met with +0.058 ns, but the early clock does less than planned for those memories (design review
row 51).

What stays open is the record of the figures, which waits for the release, the memories' early
clock at the fast corner (row 51) and a fault run on a table macro (row 56).
