=======================================================================
Run 23: releases 1.0 to 1.3 from a clean checkout beside the derivative
=======================================================================

The derivative adds files of its own (``cfm6/``, ``signoff/cfm6*.toml``, the Makefile's six-way
section), and the only shared file that changed for the released builds is
``scripts/splice_nets.py``, which now prints the DEF it reads relative to the project root.
Releases 1.0 to 1.3 must still rebuild byte for byte. A clean clone of commit 9b6bd34, with an
empty build folder, ran ``make metal-layout`` (the 125 MHz grade, release 1.3's base and release
1.3, about 20 minutes on 8 threads) and then ``make final eco-synth eco-layout`` (release 1.0 and
release 1.1, about 13 minutes), beside the derivative's own layout runs.

.. code-block:: text

   splice_nets: wiring of 1432 nets taken from build/spares/tie_routed.def
   splice_nets: wiring of 39 nets taken from build/metal/routed.def

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layout
     - MD5 of the final DEF
   * - release 1.0 (run 9)
     - 395f9cc1378cf9e45171287583db0d99
   * - release 1.1 (run 15)
     - 8acaca6ecd6594684a7bf448e7e9d75b
   * - release 1.2, the grade (run 14)
     - 8d11c4341f5002164e01eeb48a6e2223
   * - release 1.3's base (run 16)
     - 46df45706a69c7c3b8d053fccb324b88
   * - release 1.3 (run 17)
     - 40f35f8f773259eec00b591708aa9153

Every DEF matched its recorded checksum. The commits after 9b6bd34 change the derivative's files,
the sign-off recipe's floorplan step (which now takes the checker and the flow settings as
variables whose defaults are the released ones), ``tools/README.rst`` and documents, none of which
a released build reads. The released sign-off targets (``make signoff``, ``eco-signoff``,
``signoff-125``, ``signoff-spares``, ``signoff-metal``) were not run again in this run.

The frozen check of release 1.3's base was tried again with the machine's sign-off command
(``signoff run signoff/cfm125_spares.toml --only frozen``, version 1.6d). It passed its seven items
and still counted the base's 1,432 new tie nets as rerouted (``nets_rerouted`` 1,432), so the
``tool:`` row in ``signoff/pending`` stays open.
