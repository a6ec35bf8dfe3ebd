===========================================
Run 18: release 1.3 from a clean checkout
===========================================

A clean clone of commit 27de2da, with an empty build folder, ran ``make metal-layout``. That builds
the 125 MHz grade from its copy (synthesis and the whole layout flow), places the spare sets and
routes their ties, then synthesizes the fixed RTL and makes the change stage on the base. It took
about 18 minutes on 8 threads, while two sign-off runs shared the machine.

.. code-block:: text

   spare_sets: 168 grid points and 366 added, 179 sets, 12837 fill cells replaced
   splice_nets: wiring of 1432 nets taken from build/spares/tie_routed.def
   metal: 39 nets to route, 1 nets cut
   splice_nets: wiring of 39 nets taken from build/metal/routed.def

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

Releases 1.0 to 1.2 from the same clean clone
=============================================

The same clone, updated to commit 692bbbb, then ran ``make signoff-125``, which builds release 1.0
and release 1.1 (the layouts that the grade's frozen check and abstract comparison start from) and
signs off the grade. Every build matched its recorded DEF byte for byte (release 1.0
395f9cc1378cf9e45171287583db0d99 as in run 9, release 1.1 8acaca6ecd6594684a7bf448e7e9d75b as in
run 15, the grade 8d11c4341f5002164e01eeb48a6e2223 as in run 14), and every step passed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfm125: 30 passed; not applicable: lock, rebuilt, levels, faults
   checked 6123 bits: 0 wrong, 0 unknown
   make signoff: every step passed

The lock check reads the locked files beside the project's own folder, which a clone elsewhere
does not have, so it had nothing to judge there; it passed in runs 16 and 17 in the project's
folder.

What went unchecked
===================

Neither the metal-layout run nor ``make signoff-125`` re-ran sign-off on the base or release 1.3
(runs 16 and 17 did, on the same DEFs). ``make signoff`` and ``make eco-signoff`` were not run end
to end again: their builds gave run 9's and run 15's DEFs above, and their sign-off configurations
and recorded figures did not change; they were last signed off from a clean checkout in run 15.
