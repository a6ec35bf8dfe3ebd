===========================================
Run 18: release 1.3 from a clean checkout
===========================================

A clean clone of commit 27de2da, with an empty build folder, ran ``make metal-layout``. That builds
the 125 MHz grade from its copy (synthesis and the whole layout flow), places the spare sets and
routes their ties, then synthesizes the fixed RTL and makes the change stage on the base. It took
about 18 minutes on 8 threads, while two sign-off runs shared the machine.

.. code-block:: text

   spare_sets: 168 grid points and 366 added, 179 sets, 12837 fill cells replaced
   splice_nets: wiring of 1432 nets taken from .../build/spares/tie_routed.def
   metal: 39 nets to route, 1 nets cut
   splice_nets: wiring of 39 nets taken from .../build/metal/routed.def

All three routed DEFs came out byte for byte as in the working build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layout
     - MD5 of the final DEF
   * - release 1.2 (the grade, run 14)
     - 8d11c4341f5002164e01eeb48a6e2223
   * - release 1.3's base (run 16)
     - 46df45706a69c7c3b8d053fccb324b88
   * - release 1.3 (run 17)
     - 40f35f8f773259eec00b591708aa9153

Release 1.2's DEF is the one that run 14 signed off and that the base's frozen check starts from,
so nothing that its build reads changed. The GDS files differ between builds only in their time
stamps.

What went unchecked
===================

This run built the layouts and compared their DEFs; it ran neither sign-off nor the project's own
checks on them (runs 16 and 17 did, on the same DEFs). ``make signoff``, ``make eco-signoff`` and
``make signoff-125`` were not run again for this release. Their builds read no file that release
1.3 changed: the changes are new files, the Makefile's new targets, ``tools/sim.mk`` (testbench
runs only), the floorplan check (which adds a line about spare cells) and documents. Release 1.2's
DEF above shows the grade's build unchanged. In the working build, ``make signoff-spares`` and
``make signoff-metal`` (runs 16 and 17) rebuilt releases 1.0 and 1.1 as their first steps, and
their final DEFs kept the checksums of runs 9 and 15 (MD5 395f9cc1... and 8acaca6e...); releases
1.0 and 1.1 were last signed off from a clean checkout in run 15.
