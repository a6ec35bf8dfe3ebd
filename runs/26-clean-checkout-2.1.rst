==========================================================================
Runs 32 and 35: release 2.1 from a clean checkout, and releases 1.0 to 2.0
==========================================================================

Run 35
======

A clean clone of the release commit db8126a, outside the project's workspace, with an empty build
folder, at 8 threads for every layout step. ``make final-6`` (release 2.0, 10 minutes) and then
``make signoff-6p`` (release 2.1: release 2.0's views, its own copy, synthesis, layout and views,
the sign-off command without the record option and every own step; 38 minutes, 00:39 to 01:17 on
2026-12-23) ran beside ``make metal-layout`` (the 125 MHz grade, release 1.3's base and release
1.3, 12 minutes) and then ``make final eco-synth eco-layout`` (releases 1.0 and 1.1, 8 minutes).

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
   * - release 2.1 (runs 30 and 33)
     - f13de4c47846faa6a11e183ad8bebb9e

Every DEF matched its recorded checksum. The released sign-off targets of releases 1.0 to 2.0
were not run again in this run.

Sign-off of release 2.1
-----------------------

.. code-block:: text

   signoff 1.6d: cfm6_power (block, ihp-sg13g2)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   figures: ... synth_cells=26262 ... power_mw=113.38 period_ns=8 setup_slack_ns=0.26203 hold_slack_ns=0.069847
   SIGNOFF PASS cfm6_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: every step passed

The record check compared the run's figures with the rows of ``cfm6_power`` that run 33 wrote, and
all 20 agreed. The lock check has nothing to compare in a clone outside the project's workspace;
in the workspace, run 33's sign-off passed its 3 lock items on the same files.

Every own step of ``make signoff-6p`` passed: the scan shift simulation (8 chains of 908 cells,
7,336 bits, 0 wrong; its self-test with chain 3 broken read 455 wrong bits and failed as it must)
and the reset simulation with their self-test, the floorplan check (54.9% of the core against
53.5% planned, 314 gap rows under both straps, 213 spare sets with every row site within 141 um),
the taps on the abstract against the locked limits, the ports of the views, the abstract against
release 2.0's (outline, pins, directions, uses and shapes equal), the hand-off parasitics at three
corners and the timing of the hand-off views:

.. code-block:: text

   mode     corner           setup hand-off  sign-off     diff  hold hand-off  sign-off     diff
   func     slow_1p08V_125C          0.2613    0.2620   -0.7ps          0.2140    0.2144   -0.4ps
   func     typ_1p20V_25C            1.0239    1.0242   -0.3ps          0.1194    0.1196   -0.2ps
   func     fast_1p32V_m40C          1.4696    1.4694   +0.2ps          0.0702    0.0698   +0.4ps
   shift    fast_1p32V_m40C         12.0396   12.0390   +0.6ps          0.0702    0.0698   +0.4ps
   PASS: every hand-off slack is within the tolerance of sign-off's

(bist equals func and capture equals shift at every corner.)

The BIST on the final netlist
-----------------------------

Sign-off's gate-level runs play every bench run on the synthesized and the final netlist at 8.0 ns
from three random start states and from all ones, and all 24 items passed. The BIST takes 5,640
cycles (5,102 to 50,222 ns) with every macro passing, and the two fault runs report, from each
of the start states on each netlist (each line 12 times in the sign-off run's logs):

.. code-block:: text

   note: fault in u_grid_sram1: macro 13 failed alone (BIST_STATUS bit 15)
   note: fault in g_way[5].u_way.u_sram_a: macro 5 failed alone (BIST_STATUS bit 7)
   note: fault in u_grid_sram0: macro 12 failed alone (BIST_STATUS bit 14)
   note: fault in g_way[5].u_way.u_sram_b: macro 11 failed alone (BIST_STATUS bit 13)

The rerouted nets of release 1.3's base
---------------------------------------

The ``tool:`` row on the frozen check's figure of rerouted nets was tried again on this clone's
build of release 1.3's base: ``signoff run signoff/cfm125_spares.toml --only frozen`` (signoff
1.6d) passed its 7 items and still counts 1,432 rerouted nets, the sets' new tie nets, so the row
stays open with ``make signoff-spares``' own comparison of the released nets standing in.

Run 32
======

Run 32 did the same on a clean clone of commit 24b7a61, a commit of this work that the repository
does not hold, from 22:17 to 22:57 on 2026-12-22: every DEF above matched its checksum, ``make
signoff-6p`` gave SIGNOFF PASS with the same figures and the record check 20 of 20 against run 30's
rows, every own step passed, and the frozen check on release 1.3's base passed 7 of 7 with 1,432
rerouted nets.
