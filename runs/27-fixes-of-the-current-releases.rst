======================================================================
Runs 36 to 41: releases 1.3.1, 2.0.1 and 2.1.1 laid out with the fixes
======================================================================

The fixes in ``fixes/`` apply to release 1.3's RTL and constraints and so reach both six-way
releases: the core's ``configured`` level crosses to the APB side, which sends whenever it reads
the core ready but not configured; ``A_BIST_EN`` is bounded to the macros at 5.1 ns in the func,
bist and flow constraints; and the crossings' hold exception gives its reason for capture, which
pulses one clock domain at a time. Each release was laid out again from synthesis at 8 threads.

Before the layouts
==================

The locked testbench's ``apb`` case failed on the first version of the RTL change, which sent on
the level alone (``register 000: expected 00000000, got 00000002``): with the clock running, the
APB side read the core as not configured during the core reset and raised cfg_busy there. The
level is now read together with the synchronized core_ready, and every run of the testbench passed
on the three copies (``signoff run ... --only design,bench``).

The directed bench of the configuration after a core reset (``make sim-config-resume``) passed on
the three copies' RTL, and its self-test failed release 1.3's RTL on the restart check alone:

.. code-block:: text

   ERROR: fixes/tb/cfm_config_resume_tb.sv:168: restart: case 1: s_axis_tready stayed low for 3,000
   core cycles after apb_pclk restarted 700 cycles after a 1-cycle core reset

Run 36: release 2.1.1, the tree step stops at an inverter
=========================================================

``make final-6p`` stopped in the tree step: ``cts: the clock tree passes a gate at
clkbuf_6_2_0_core_clk``. The tree builder had used ``sg13g2_inv_4`` for that cell, and the step's
walk from each memory up the tree takes buffers alone, since a tap on an inverted net would clock
the memory on the wrong edge. The current releases now build their trees of buffers alone
(``CTS_BUFFERS_ONLY=1``, its option in ``tools/flow.mk``). The run was restarted from the tree.

Run 37: release 2.1.1
=====================

``make final-6p`` and then ``make signoff-6p SIGNOFF_RECORD=--record``, which wrote the rows of
``cfm6_power`` in ``signoff.csv``:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  mutants      2 of 2 items passed   (27 of 30 and 19 of 20 caught; survivors 5, 20, 30, 96)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cfm6_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every step passed

The directed bench ran on the final netlist after this sign-off, since its step joined ``make
signoff`` while the run was under way: ``config resume: passed on
build/g6p/flow/results/ihp-sg13g2/cfm/base/6_final.v`` (5 s).

Run 38: release 2.0.1
=====================

``make signoff-6 SIGNOFF_RECORD=--record``, which rebuilt release 2.0.1's layout, wrote the rows of
``cfm6`` and ran the directed bench on the hand-off netlist as a step of its own:

.. code-block:: text

   SIGNOFF PASS cfm6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   configuration after reset pass
   interface as release 1.3.1 pass
   make signoff: every step passed

The interface comparison read release 1.3.1's abstract from run 39's layout. Run 40's abstract has
the same pins, since both come from the grade's pin script (compared again after run 40, below).

Run 39: release 1.3.1 with the base's spare step
================================================

Release 1.3.1 was first routed by the grade's flow and then given spare sets by the base's step,
after routing. ``make signoff-131`` gave SIGNOFF PASS, but two own steps failed:

.. code-block:: text

   FAIL      spare spread           97.7% of row sites within 150 um of a set (at least 98.5), worst 295 um
   FAIL  func fast_1p32V_m40C hold: hand-off 0.0532 ns against sign-off 0.0813 ns, -28.1 ps

The sets need rows free of Metal1 and Metal2 wires, and the column gap, which is the only way
across the middle of the die between the channels, held none: 1,577 of the 1,695 uncovered
samples lay at x 1,200 to 1,600 um. Reach 80 or 100 um and clearances of 0.2 to 0.3 um gave 97.4% to 98.1%. Release
1.3.1 now fixes its sets in the rows before placement with the six-way derivative's script, as a
new layout can.

The hand-off miss is at an output port: the hand-off SDC names for ``m_axis_tdata[38]`` the
reference register that sign-off's helper picks at the slow corner, and at the fast corner sign-off
picks another, 28 ps earlier. The worst hold of releases 2.0.1 and 2.1.1 is inside the block, so
their hand-off timing agrees within 4.2 ps.

Runs 40 and 41: release 1.3.1
=============================

Run 40 laid release 1.3.1 out again with its 178 spare sets fixed in the rows after the power grid
(``spare_cells: 133 sets on the grid and 45 added``), and ``make signoff-131`` with the record
option gave SIGNOFF PASS with every own step passing but the timing of the hand-off views:

.. code-block:: text

   PASS      spare spread           100.0% of row sites within 150 um of a set (at least 98.5), worst 135 um
   func     fast_1p32V_m40C          1.6905    1.6897   +0.8ps          0.0612    0.0827  -21.5ps!
     func fast_1p32V_m40C hold: hand-off ends at u_core.u_out_fifo.m_axis_tvalid$_DFFE_PP0P_,
     sign-off (hold) at u_core.u_intake.s0_valid$_DFF_PP0_/D

This is run 39's cause again, at an input port this time. The hand-off SDCs are now written for
each mode at each corner, each resolved with that corner's models and parasitics, as sign-off
resolves its own (``tools/handoff.mk``). On run 40's layout the hand-off timing then agreed within
1.9 ps at every mode and corner, and the views of releases 2.0.1 and 2.1.1, written again in the
new form, within 3.3 ps and 1.0 ps.

Run 41 is ``make signoff-131`` with the record option again, on run 40's layout (the same final
DEF), with the new views:

.. code-block:: text

   SIGNOFF PASS cfm131: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   config resume: passed on /work/main/build/r131/handoff/cfm.v
   PASS: every hand-off slack is within the tolerance of sign-off's
   make signoff: every step passed

It wrote the rows of ``cfm131`` in ``signoff.csv``, and rebuilt run 40's final DEF unchanged.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.3.1 (runs 40 and 41)
     - 2.0.1 (run 38)
     - 2.1.1 (run 37)
   * - setup, slow corner
     - +0.383 ns
     - +0.653 ns (``m_axis_tready`` to an output FIFO gate)
     - +0.267 ns (``s4_sig`` to a way's candidate)
   * - hold, fast corner
     - +0.083 ns
     - +0.036 ns (``scan_in[1]`` to a counter's scan input)
     - +0.084 ns
   * - ``A_BIST_EN`` bound of 5.1 ns, slow and fast corners
     - +1.345 and +3.733 ns
     - +1.944 and +4.004 ns
     - +1.528 and +3.821 ns
   * - power at the BIST workload
     - 95.89 mW
     - 112.56 mW
     - 113.50 mW
   * - static IR drop, VDD and VSS
     - 0.69% and 0.73%
     - 0.65% and 0.74%
     - 0.54% and 0.60%
   * - cells as placed, spares, utilization
     - 34,245, 3,560, 53.7%
     - 37,360, 4,260, 52.8%
     - 43,040, 4,260, 55.0%
   * - scan chains
     - 8 of 755 to 756
     - 8 of 776 to 777
     - 8 of 908 to 909
   * - hand-off timing against sign-off, per-corner SDCs
     - within 1.9 ps
     - within 3.3 ps
     - within 1.0 ps
   * - MD5 of the final DEF
     - a1773feb3d9b8229107385577aa6465f
     - e0c07150dd1aa39d781fa1c56d96ef63
     - 2b7c0f35dde9ab62c2c4c00028186417

Power in operation
==================

``make power-6`` and ``make power-6p`` on the new layouts stopped at their table: the parts of the
BIST window fall short of the tool's total by 1.9 and 2.7 uW, over the table's relative tolerance
of 1e-5, so no table was written. Read from the tool's totals, the sustained workload draws 72.54
mW on release 2.0.1 and 65.21 mW on release 2.1.1 (10.1% less), and the dense stimulus 76.67 and
73.10 mW (4.7% less). The shortfall is listed as open; its cause was not found.

Continuous integration
======================

``.ci/run`` on a clean clone of d7f9d4d with an empty home: ``ci: 18 passed, 0 failed in 1587
s``, beside two sign-off runs on the same machine. The layout lane took the longest (release
1.3.1's, 2.0.1's and 2.1.1's placements of 287, 258 and 243 s), over the 20-minute aim.

Not run
=======

The base of release 1.3 and its frozen check were not built again, so the ``tool:`` row on rerouted
nets was not tried again in these runs.
