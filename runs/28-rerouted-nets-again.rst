========================================================================
Runs 42 to 45: the frozen check of release 1.3's base, tried again
========================================================================

The ``tool:`` row on the frozen check's figure of rerouted nets (``signoff/pending``,
``tool-nets-rerouted``) was tried again at commit 38be918 on 2026-12-23.

``make spares-layout`` built release 1.2, the 125 MHz grade, and release 1.3's base in the working
build. Both final DEFs came out byte for byte as recorded in run 16 (MD5
8d11c4341f5002164e01eeb48a6e2223 for the grade, 46df45706a69c7c3b8d053fccb324b88 for the base).

``signoff run signoff/cfm125_spares.toml --only frozen`` (signoff 1.6d) on the base:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
   figures: cells_added=3580 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1432

The figure still counts the sets' 1,432 new tie nets as rerouted, so the row stays open. The
project's own comparison of the released nets, the step ``released nets unchanged`` of ``make
signoff-spares``, stands in; run by hand on the same two DEFs it gave:

.. code-block:: text

   compare_nets: 31609 nets of the start layout, 0 changed, 0 missing; 1432 nets added
   NETS UNCHANGED

Run 43
======

Tried again at commit 93dd0c6 on 2026-12-23, with the build folder empty at the start. ``make
spares-layout`` rebuilt both final DEFs with the same MD5s as in runs 16 and 42 (8d11c434... for
the grade, 46df4570... for the base). ``signoff run signoff/cfm125_spares.toml --only frozen``
(signoff 1.6d, the version of run 42) gave the same result:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 82 s
   figures: cells_added=3580 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1432

``scripts/compare_nets.py`` on the two DEFs again gave ``31609 nets of the start layout, 0
changed, 0 missing; 1432 nets added`` and ``NETS UNCHANGED``. The row stays open.

Run 44
======

Tried again at commits 8301d8e and 8164a07 (which differ only in the README) on 2026-12-24, with no
layout in the build folder at the start. ``make spares-layout`` took 11 min 43 s at 8 threads and
rebuilt both final DEFs with the same MD5s (8d11c434... for the grade, 46df4570... for the base).
``signoff run signoff/cfm125_spares.toml --only frozen`` (signoff 1.6d, the version of runs 42 and
43) gave the same result:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
   figures: cells_added=3580 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1432

``scripts/compare_nets.py`` again gave ``31609 nets of the start layout, 0 changed, 0 missing;
1432 nets added`` and ``NETS UNCHANGED``. The row stays open.

Run 45
======

Tried again at commit 5ab23c5 on 2026-12-24, with run 44's layout still in the build folder.
``make spares-layout`` found every layout stage up to date (it redid the sources' copy, the GDS
merge and the final checks) and took 1 min 13 s; the base's DEF kept its MD5 (46df4570...).
``signoff run signoff/cfm125_spares.toml --only frozen`` (signoff 1.6d, the version of runs 42 to
44) gave the same result; the console printed

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 82 s
           note: clock_tree: frozen.except allows 358 changes

and the report's figures were cells_added 3580, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 1432. ``scripts/compare_nets.py`` again gave ``31609 nets of the start layout, 0
changed, 0 missing; 1432 nets added`` and ``NETS UNCHANGED``. The row stays open.

Not run
=======

The rest of ``make signoff-spares`` (the other sign-off checks of the base and its own steps) was
not run in any of these runs; the base is superseded, and run 16 signed it off on the same DEF.
