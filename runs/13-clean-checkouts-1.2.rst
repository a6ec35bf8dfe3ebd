==============================================================
Run 15: releases 1.0 and 1.1 from a clean checkout after 1.2
==============================================================

The grade must not change what the earlier releases build: release 1.1's frozen check names
release 1.0's cells, so release 1.0 must still rebuild to the same routed database byte for byte
(design review, row 27). Commit f341aa4, which holds every file that the grade's build and its
targets add and the hand-off extraction by OpenROAD, was cloned beside the project's folder with an
empty build folder. ``make signoff`` and then ``make eco-signoff`` ran there, each with four jobs
for the sign-off command and the layout's fixed 8 threads. (A first clone, of 6aca440, had passed
``make signoff`` in the same way and was in ``make eco-signoff`` when the hand-off extraction
changed; it was stopped, and its results are not counted here.)

Release 1.0: ``make signoff``
=============================

The clone rebuilt synthesis, the layout to GDS and the hand-off views of release 1.0 from the
committed files. The final DEF has the checksum of run 9's (MD5 395f9cc1...), and every step
passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  bench        17 of 17 items passed, 783 s
   PASS  slack        84 of 84 items passed, 1155 s
   PASS  gatesim      24 of 24 items passed, 2064 s
   PASS  drc          3 of 3 items passed, 2542 s
   PASS  mutants      2 of 2 items passed, 2612 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.33742 hold_slack_ns=0.048698 ... power_mw=89.528 period_ns=8.51 ...
   SIGNOFF PASS cfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
   timing of hand-off views pass
   make signoff: every step passed

The lock check passed its 3 items, and the record check compared release 1.0's 20 figures with
the rows of ``cfm`` in ``signoff.csv``, all within their bars. The scan shift simulation checked
6,123 bits with none wrong or unknown. With the hand-off parasitics now extracted as sign-off
extracts them, release 1.0's hand-off timing came within 2.7 ps of sign-off in all 24 mode and
corner pairs (13.7 ps in run 10's views of release 1.1, with the layout tool's extraction):

.. code-block:: text

   mode     corner           setup hand-off  sign-off     diff  hold hand-off  sign-off     diff
   func     slow_1p08V_125C          0.3401    0.3374   +2.7ps          0.2542    0.2544   -0.2ps
   func     typ_1p20V_25C            1.6819    1.6816   +0.3ps          0.1435    0.1434   +0.1ps
   func     fast_1p32V_m40C          2.0501    2.0498   +0.3ps          0.0489    0.0487   +0.2ps
   shift    slow_1p08V_125C         11.1312   11.1310   +0.2ps          0.2542    0.2544   -0.2ps
   shift    typ_1p20V_25C           11.7587   11.7580   +0.7ps          0.1435    0.1434   +0.1ps
   shift    fast_1p32V_m40C         12.1269   12.1270   -0.1ps          0.0489    0.0487   +0.2ps

Release 1.1: ``make eco-signoff``
=================================

The same clone then rebuilt release 1.1: the patched copy and its synthesis, the change on release
1.0's routed database, the GDS and the views, the sign-off command with ``signoff/cfm_eco.toml``
and the project's own checks on the changed layout. The changed DEF has the checksum (MD5
8acaca6e...) of the release 1.1 build that run 14's frozen check started from, and every step
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 418 s
   PASS  slack        84 of 84 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  gatesim      24 of 24 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2706 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.25315 hold_slack_ns=0.050409 ... power_mw=89.54 period_ns=8.51 ...
   SIGNOFF PASS cfm_eco: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   == make signoff: results
   build: synth             pass
   build: final             pass
   build: eco-synth         pass
   build: eco-layout        pass
   build: eco-handoff       pass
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
   timing of hand-off views pass
   make signoff: every step passed

The frozen check against release 1.0's routed DEF and the change's goals passed as in run 10, and
the record check compared release 1.1's 20 figures with the rows of ``cfm_eco``. The scan shift
simulation checked 6,123 bits with none wrong or unknown. The hand-off timing of release 1.1, now
with the parasitics extracted as sign-off extracts them, came within 2.8 ps of sign-off (13.7 ps in
run 10):

.. code-block:: text

   mode     corner           setup hand-off  sign-off     diff  hold hand-off  sign-off     diff
   func     slow_1p08V_125C          0.2559    0.2531   +2.8ps          0.2527    0.2529   -0.2ps
   func     typ_1p20V_25C            1.6884    1.6887   -0.3ps          0.1466    0.1464   +0.2ps
   func     fast_1p32V_m40C          2.0538    2.0534   +0.4ps          0.0506    0.0504   +0.2ps

Continuous integration
======================

``.ci/run`` passed on a clean clone of 710e5cc (which builds as f341aa4 does) with an empty home
folder: 9 steps passed and none failed, among them sign-off's lock, design and bench checks of the
125 MHz grade on its copy (123 s).
