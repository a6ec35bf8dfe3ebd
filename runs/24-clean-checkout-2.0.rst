==================================================================
Run 27: release 2.0 from a clean checkout, and releases 1.0 to 1.3
==================================================================

The build folder of runs 25 and 26 was lost when the machine stopped, with the log of the record
run (run 26's ``make signoff-6 SIGNOFF_RECORD=--record``). This run started from nothing: a clean
clone of the release commit 27ded2c, with an empty build folder, at 8 threads for
every layout step. ``make final-6`` (the derivative, 15 minutes) ran beside ``make metal-layout``
(the 125 MHz grade, release 1.3's base and release 1.3, 18 minutes), and then ``make final
eco-synth eco-layout`` (releases 1.0 and 1.1, 14 minutes). ``make signoff-6``, without the record
option, then built release 1.3's views and the derivative's, and ran the sign-off command and every
own step (46 minutes, from 15:32 to 16:18 on 2026-12-22).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layout
     - MD5 of the final DEF, as recorded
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
   * - release 2.0 (run 26)
     - 34950ebe832a3befc6b74167da097f83

Every DEF matched its recorded checksum. The released sign-off targets of releases 1.0 to 1.3
(``make signoff``, ``eco-signoff``, ``signoff-125``, ``signoff-spares``, ``signoff-metal``) were
not run again in this run.

Sign-off of release 2.0
-----------------------

.. code-block:: text

   signoff 1.6d: cfm6 (block, ihp-sg13g2)
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   figures: ... setup_slack_ns=0.89805 hold_slack_ns=0.017045 ... power_mw=112.17
   SIGNOFF PASS cfm6: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: every step passed

The record check compared the run's figures with the rows of ``cfm6`` that run 26 wrote, and all
20 agreed. The lock check has nothing to compare in a clone outside the project's workspace; in the
workspace, ``signoff run signoff/cfm6.toml --only lock`` passed its 3 items on the same commit's
files.

Every own step of ``make signoff-6`` passed: the scan shift simulation (8 chains of 776 to 777
cells, 1,562 shift cycles) and the reset simulation with their self-test, the derivative's
floorplan check (314 gap rows under both straps, 213 spare sets, 100.0% of row sites within 150 um
of a set), the taps on the abstract, the ports of the views, the abstract's interface against
release 1.3's and its self-test (7 cases), the hand-off parasitics at three corners (total
capacitance 479.4, 428.0 and 376.6 pF, equal to sign-off's), and the timing of the hand-off views in
four modes at three corners, every slack within 0.5 ps of sign-off's.

The BIST on the final netlist at 8.0 ns (sign-off's gate-level runs) took 5,640 core cycles, with
the intake closed from 5,102 to 50,222 ns, and every macro passed. The fault runs reported each
injected macro alone by number from ``BIST_STATUS``: macro 13 (bit 15, ``u_grid_sram1``) and macro
5 (bit 7, way 5's set A macro) in one run, macro 12 (bit 14, ``u_grid_sram0``) and macro 11 (bit
13, way 5's set B macro) in the other.

The sign-off command's frozen check of release 1.3's base was tried again on this run's base
(``signoff run signoff/cfm125_spares.toml --only frozen``, version 1.6d). It passed its seven
items and still counted the base's 1,432 new tie nets as rerouted (``nets_rerouted`` 1,432), so
the ``tool:`` row in ``signoff/pending`` stays open.
