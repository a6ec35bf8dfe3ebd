=========================================
Run 9: make signoff from a clean checkout
=========================================

Release 1.0 (commit d3cdd29) was cloned into a fresh folder with no build folder,
and ``make signoff`` ran there once: synthesis, the layout to GDS, the hand-off views, the sign-off
command, and the project's own checks. It took 3,335 s on the build machine while other runs shared
it.

.. code-block:: text

   == make signoff: results
   build: synth             pass
   build: final             pass
   build: handoff           pass
   signoff run              pass
   scan shift simulation    pass
   reset simulation         pass
   scan and reset selftest  pass
   floorplan of final DEF   pass
   supply taps on abstract  pass
   ports of hand-off views  pass
   parasitics, slow corner  pass
   parasitics, typ corner   pass
   parasitics, fast corner  pass
   make signoff: every step passed

The sign-off command's verdict lines:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  sdc          44 of 44 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cfm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the project's own folder, where the locked limits are not found, so the
lock check had nothing to compare. In the working checkout on the same commit it passed (2 of 2).

Run 9 rebuilt the layout of run 8 exactly. Every stage's database has the same checksum in both
runs, the final DEFs are byte for byte equal, and the GDS files differ only in their time stamps
(KLayout's layout comparison finds them identical). Every figure that sign-off reports is equal
in both runs, among them those in the README.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - run 8
     - run 9
   * - worst setup slack, slow corner
     - +0.337 ns
     - +0.337 ns
   * - worst hold slack, fast corner
     - +0.049 ns
     - +0.049 ns
   * - cells as routed
     - 31,730
     - 31,730
   * - static IR drop, VSS (worst rail)
     - 0.83%
     - 0.83%
   * - power at BIST
     - 89.5 mW
     - 89.5 mW
   * - signatures per 1,000 cycles, latency, BIST cycles
     - 998, 7, 5,640
     - 998, 7, 5,640

Continuous integration (``.ci/run``, which ends in ``make ci``) passed on a clean clone of the same
commit with an empty home folder: 5 steps passed, 0 failed.
