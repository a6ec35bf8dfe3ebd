==========================================
Run 17: the BIST idle cycle fixed in metal
==========================================

Release 1.3 fixes the listed miss in which a core reset during the BIST breaks the macros'
idle cycle around a change of ``A_BIST_EN``, on the base's spare cells (run 16) and in metal only.
The RTL change and the bench patch are in ``metal/``, applied to a copy of the grade's sources
(``make source-metal``). The specification's section Release 1.3 gives the rule, the failing case
edge by edge and the fix.

The directed reset cases
========================

The bench patch makes both SRAM models check every change of ``A_BIST_EN`` after a core reset,
with no settling window and no exemption for a fall out of an operation, and catches a pulse of
``A_BIST_EN`` that a reset cuts short between two edges. The ``resets`` run then resets the core in
the ENABLE cycle, at the first march operation and half way through element 3, each once held over
8 edges and once asserted and released between two edges, and ends with one complete BIST. A
thirteenth run of its own would have broken sign-off's limit of twelve runs, so the cases are the
last step of ``resets``.

On release 1.2's RTL the ``resets`` run fails, and it stays a listed miss of releases 1.0 to 1.2.
``make sim TEST=resets`` on a copy of the grade with the bench patch, at the bench's default
8.51 ns, gave 44 model errors, 3 on each table macro and 7 on each grid macro. The first errors in
the log, on both grid macros and on way 0 of table set A, reported that ``A_BIST_EN`` fell to 0 while
the macro was enabled at an edge beside the change. The bench still ended on BENCH PASS, and the
make rule failed the run on the errors. The simulator's lines are in ``tools/logs/``.

Sign-off's bench check, run on a scratch copy with release 1.2's RTL and the patched bench at
8.0 ns, failed the same run at its first error, which is the run's older case of a reset during a
running BIST (150,798 ns):

.. code-block:: text

   FAIL bench 16 of 17 items passed
        fail run/test=resets: %Error: RM_IHPSG13_1P_512x32_c2_bm_bist.sv:140: Assertion failed in cfm_tb.dut.u_core.u_grid.u_grid_sram0.u_macro

The first RTL of the fix held ``A_BIST_EN`` one edge and gated the grid's sweep with a one-edge
copy of ``bist_en``, as the plan had it. It failed the two ENABLE cases on both grid macros (4
errors): in the ENABLE cycle neither copy is high yet, so the reset dropped ``A_BIST_EN`` at once
and the sweep enabled the grid at the next edge (design review row 33). Gating the grid's sweep
with the core reset instead passes all six cases. The review of the fix then had the copy taken out
of the OR in the scan modes (row 39), which changes nothing in functional use.

On the final RTL every run passes in the simulator (``make sim-all`` in the fix's copy, 12 of 12),
and in sign-off's bench and gate-level runs below.

The change stage
================

Synthesis of the fixed RTL (``make synth-metal``) gives the cone as five cells, which
``scripts/metal_edits.py`` maps onto the nearest spares:

.. code-block:: text

   # cone u_bist_ctrl.bist_en_held$_DFF_P_ (sg13g2_dfrbpq_1), _16396_ (sg13g2_inv_1), _16395_ (sg13g2_a21oi_1), _16394_ (sg13g2_inv_1), _16458_ (sg13g2_nand2_1)
   spare spare_072_ff1   sg13g2_dfrbpq_1 at (1120.32, 835.38)    bist_en_held, clock leaf clknet_leaf_3__00771_ (6 loads before)
   spare spare_072_a21oi sg13g2_a21oi_1  at (1123.2, 820.26)
   spare spare_072_inv0  sg13g2_inv_1    at (1126.56, 827.82)    drives the register's old net u_bist_ctrl.bist_en
   spare spare_072_inv1  sg13g2_inv_1    at (1120.32, 824.04)    scan_mode inverted, from net12678
   spare spare_460_nand2 sg13g2_nand2_1  at (1476.0, 941.22)     grid gate _16683_/B, was on net5253
   spare spare_038_nand2 sg13g2_nand2_1  at (1567.68, 366.66)    grid gate _16746_/B, was on net15044
   spare spare_038_inv0  sg13g2_inv_1    at (1566.24, 351.54)    the sweep from net5244, inverted

The register ``u_bist_ctrl.bist_en`` is at (1103.04, 865.62), so the copy and its gates sit 30 to
45 um from it. ``scan_mode`` has no net nearer than the reset synchronizers' multiplexers, so the
inverter takes it from ``net12678`` about 700 um away, a static level in every mode. The register's old net also fed the scan input of ``u_bist_ctrl.state[0]``, which
moves with the register's output, so chain 1 is unchanged (design review row 34).

``flow/metal.tcl`` made the edits and routed only the changed nets, in a scratch layout in which
every other net is special wiring. The route ended with no violation (the layout tool's line is in
``tools/logs/``), and the stage printed:

.. code-block:: text

   metal: 39 nets to route, 1 nets cut
   splice_nets: wiring of 39 nets taken from build/metal/routed.def

The 39 nets are the 10 new ones, the nets that gained or lost a pin with wires on Metal1 to Metal3
only (among them the engine clock's leaf, the sweep's and the reset's nets that feed the spares, and
the cut tie nets) and the other tie nets of the sets that gave a cell, which the router needed room
around. ``net5253`` lost the grid gate's pin and has wires on Metal4, so it kept them and only the
Via1 over that pin was cut. The first route left one spacing violation on Metal2 between the new
state net and the tie-high net of set 072 beside the copy's D pin; routing the set's other tie
nets too cleared it.

Sign-off
========

The first full sign-off of this layout, with the record option, passed 29 checks and failed one:
the ``macros`` check builds each SRAM model on its own, and the first bench patch's models read the
core reset by an upward name that exists only inside the block:

.. code-block:: text

   ERROR macros       9 of 11 items passed, 974 s
           error model/RM_IHPSG13_1P_512x64_c2_bm_bist: the model cannot be read: %Error: build/metal/source/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv:120:7: Can't find definition of scope/variable: 'cfm'

The models now check every change of ``A_BIST_EN`` once the start of the simulation has settled,
with nothing outside their own pins. They find the same 44 errors on release 1.2's RTL and none on
release 1.3's, and the layout did not change. That run's record option wrote the ``cfm125_metal``
rows of ``signoff.csv``; the bench patch changes none of those figures.

``make signoff-metal`` then rebuilt every layout it starts from (releases 1.0, 1.1, 1.2, the base
and release 1.3, each unchanged), wrote the views and ran sign-off and the project's own checks:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  frozen       13 of 13 items passed
   PASS  slack        84 of 84 items passed
   PASS  electrical   37 of 37 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cfm125_metal: 31 passed; not applicable: rebuilt, levels, faults
   checked 6123 bits: 0 wrong, 0 unknown
   SCAN SHIFT PASS
   RESET X PASS
   PASS      spare sets             179 sets of 20 cells, none a scan cell
   PASS: every hand-off slack is within the tolerance of sign-off's
   masks changed: Metal1, Metal2, Metal3, Via1, Via2
   result: PASS, 5 of 35 layer/datatype pairs differ, run time 297.1 s
   make signoff: every step passed

The frozen check holds the base's cells, fill and every layer from Via3 up, and counts 40 nets
changed and no cell added, removed, resized or moved. The gate-level runs include the ``resets``
run with its six reset cases and the BIST run, every macro passing, on the synthesized and the final
netlist. Setup (+0.186 ns) and hold (+0.052 ns) are release 1.2's to the picosecond: the fix's
paths have slack to spare, and the engine clock's leaf, now 7 loads, moved its registers' hold by
under 1 ps. ``A_BIST_EN`` has no timing arc at the macros, so we timed its path on sign-off's
database and parasitics at the slow corner in bist mode: it settles at the farthest macro 5.20 ns
after the ``core_clk`` edge, of which the spare AOI21 and inverter take 0.26 ns, well before the
macros' next edge. Power at BIST is 95.4 mW (81.0 mW in the macros) and the static IR drop 0.82%
on VDD and 0.84% on VSS, as in release 1.2. The same four mutants survive as in every release.

The layer-by-layer comparison failed, as it must, on a copy of the base's GDS with one cell moved
by a site (``make masks-selftest``):

.. code-block:: text

   masks changed: Activ, Cont, GatPoly, Metal1, pSD
   not allowed:   Activ, Cont, GatPoly, pSD
   result: FAIL, 7 of 35 layer/datatype pairs differ, run time 307.9 s

What failed or went unchecked
=============================

The first sign-off's ``macros`` failure is above. The directed reset cases leave out a reset at
the last march operation, in PAUSE_AFTER and DISABLE, and in the clock's high phase (design review
row 42). The held copy of ``bist_en`` is a flip-flop outside the scan chains, whose 14 stuck-at
faults the scan test does not cover. The extra DRC rule sets and the density rules were not run,
as in every release.
