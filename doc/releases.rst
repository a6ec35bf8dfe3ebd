========
Releases
========

The five-way block has had five releases, each built on the one before. Releases 1.0 and 1.1 run
at 117.5 MHz, and releases 1.2 to 1.3.1 at 125 MHz. Release 2.0, the six-way derivative, stands
beside them, and release 2.1 is release 2.0 with less power in operation, for the same chip and in
the same place. Releases 1.3.1, 2.0.1 and 2.1.1 are the current releases: new layouts of releases
1.3, 2.0 and 2.1 with the fixes of ``fixes/`` (the configuration crossing as a level, the bound on
``A_BIST_EN``, the capture procedure one clock domain at a time), whose figures the README gives.
Releases 1.0 to 1.3, 2.0 and 2.1 are superseded and unchanged, and every one of them carries the
hang of the feature input after a core reset inside a stop of ``apb_pclk`` (design review row 72).

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - release
     - commit
     - core clock
     - figures from
     - change
   * - 1.0
     - d3cdd29
     - 117.5 MHz
     - run 9
     - the first release
   * - 1.1
     - eafaa7a
     - 117.5 MHz
     - run 10
     - the retire write, made on release 1.0's routed database
   * - 1.2
     - f341aa4
     - 125 MHz
     - run 14
     - the 125 MHz grade of release 1.1, with no RTL change
   * - 1.3
     - 05f2ba9
     - 125 MHz
     - runs 16 and 17
     - spare cells on release 1.2's layout, and the idle-cycle fix made on them in metal only
   * - 2.0
     - 27ded2c
     - 125 MHz
     - runs 26 and 27
     - the six-way derivative, a layout of its own with 14 macros
   * - 2.1
     - db8126a
     - 125 MHz
     - runs 30, 31, 33, 34 and 35
     - release 2.0 reading only the ways that the previous frame filled, on release 2.0's outline,
       pins and taps
   * - 1.3.1
     - d6e1acf
     - 125 MHz
     - runs 40 and 41
     - release 1.3's RTL with the fixes, laid out again by the grade's flow with its spare sets
       placed before placement
   * - 2.0.1
     - d6e1acf
     - 125 MHz
     - run 38
     - release 2.0 with the fixes, laid out again
   * - 2.1.1
     - d6e1acf
     - 125 MHz
     - run 37
     - release 2.1 with the fixes, laid out again

A clone of the repository holds no tags. These lines set them on the release commits:

.. code-block:: sh

   git tag -a v1.0 d3cdd29 -m "Release 1.0"
   git tag -a v1.1 eafaa7a -m "Release 1.1"
   git tag -a v1.2 f341aa4 -m "Release 1.2"
   git tag -a v1.3 05f2ba9 -m "Release 1.3"
   git tag -a v2.0 27ded2c -m "Release 2.0"
   git tag -a v2.1 db8126a -m "Release 2.1"
   git tag -a v1.3.1 d6e1acf -m "Release 1.3.1"
   git tag -a v2.0.1 d6e1acf -m "Release 2.0.1"
   git tag -a v2.1.1 d6e1acf -m "Release 2.1.1"

Release 1.1
===========

Release 1.1 added the retire write. It was made as a functional change on the routed database of
release 1.0, in which 117 cells were added and 87 removed, none moved, and 395 nets rerouted. The
specification describes it in the sections Retiring old entries and Release 1.1 change, and the
record of run 10 gives the layout change and its sign-off.

Release 1.2
===========

Release 1.2 is the 125 MHz grade of release 1.1. It keeps release 1.1's outline, pins, pin order
and supply taps, clocks the memories 0.56 to 1.00 ns early and has no RTL change. The
specification describes it in the section 125 MHz grade, the record of runs 12 and 13 gives the
trial and the plan, and the record of run 14 the sign-off. Release 1.3 changes none of its figures
but the last three rows below.

.. list-table:: Release 1.2's figures (run 14)
   :header-rows: 1
   :widths: 40 60

   * - target
     - release 1.2 (run 14)
   * - worst setup slack, slow corner, func and bist
     - +0.186 ns
   * - worst hold slack, every corner
     - +0.052 ns
   * - modes
     - func, bist, shift and capture met at slow, typical and fast (84 of 84 slack items)
   * - port budgets
     - met
   * - outline, ports, pins, pin order, taps
     - frozen against release 1.1
   * - static IR drop at BIST power
     - 0.82% VDD, 0.84% VSS
   * - power at the BIST workload
     - 95.4 mW, 81.0 mW of it in the macros
   * - scan chains
     - 8 chains of 755 to 756 flip-flops
   * - latency, rate
     - 7 cycles, 998 per 1,000 cycles
   * - BIST
     - 5,640 cycles
   * - DRC and LVS
     - clean
   * - size
     - 30,783 cells
   * - spare cells, utilization
     - none, 52.7%
   * - idle cycle around ``A_BIST_EN``
     - broken by a core reset during the BIST (44 model errors in the ``resets`` run with release
       1.3's bench patch)

Release 2.1
===========

Release 2.1 keeps release 2.0's function, ports, pins, outline, taps, clocks, port budgets and
modes, and reads only the ways of the previous set that the previous frame filled in the beat's
bucket, from a 2-bit code per bucket. The specification describes it in the section Power recovery
on the six-way derivative, the integration notes give what it changes for the chip (nothing at the
abstract), and the record of runs 28 to 31, 33 and 34 gives the layout, the sign-off and the power
at three workloads; runs 30 to 32 were made on commits that the repository does not hold, and runs
33 and 34 repeated them at commits that it holds with the same final DEF and figures. Run 35 rebuilt
the release commit db8126a from a clean checkout and gave SIGNOFF PASS. Release 2.0's layout,
targets and checksums are unchanged.

Release 1.3 status
==================

The README's table gives release 1.3's figures. This is the full account of what its sign-off
closed and what it left open, as it stood at the release.

Closed for release 1.3 on the layouts of runs 16 and 17. The base: ``signoff run
signoff/cfm125_spares.toml`` gave SIGNOFF PASS (30 checks, the record option writing its
figures), with the frozen check against release 1.2's routed DEF keeping ports, pins, pin order,
outline, placement and clock tree (3,580 cells added, none removed, resized or moved), and the
project's own check that every one of release 1.2's 31,609 nets keeps its pins and wiring. Release
1.3: ``make signoff-metal`` gave SIGNOFF PASS (31 checks, the record check among them), with the frozen check against the
base keeping base layers, ports, pins, pin order, outline and every layer from Via3 up (40 nets
changed, no cell added, moved, resized or removed), equivalence with the resynthesized fixed RTL
and with the RTL, setup and hold in the four modes at three corners, every testbench run of
release 1.1 with the directed reset cases on the RTL and on both netlists, and BIST on the final
netlist at 125 MHz. The project's own checks passed on both layouts: the scan shift simulation
through all 8 chains, the reset simulation, their self-tests, the floorplan check with the spare
types, spread and utilization, the supply taps and ports of the views, the abstract against
release 1.1's, the hand-off parasitics and the timing of the hand-off views, and for release 1.3
the layer-by-layer comparison of its GDS with the base's, which lists only the five allowed masks
(and fails on a GDS with one moved cell). The design review of release 1.3 is in rows 28 to 45 of
the design review (```doc/design_review.rst````).

Open:

- Releases 1.0, 1.1 and 1.2 carry the idle-cycle miss around ``A_BIST_EN`` on a core reset during
  the BIST; release 1.3 closes it for every case that the ``resets`` run tries. Its reset cases leave
  out the last march operation, PAUSE_AFTER, DISABLE and a reset in the clock's high phase.
- Release 1.3's held copy of ``bist_en`` is a spare flip-flop outside the scan chains, against full
  scan; ``scan_mode`` takes it out of ``A_BIST_EN``, so the test loses only its own 14 stuck-at faults.
  The unused spares' faults (about 17,000) are not counted.
- The spares leave holes where released Metal2 left no clean row space: 1% of the row sites, in
  the column gap between the macro columns and at the macros' pins, have no set within 150 um
  (worst 276 um).
- The sign-off command's figure of rerouted nets counts new nets, so the base's goal is its 1,432
  new tie nets, and the project's own comparison of every released net stands for "none
  rerouted" (a ``tool:`` row in ``signoff/pending``).
- The kit's extra DRC rule sets are left out of every sign-off configuration, as the command does
  for a release of over 10,000 cells; they did not finish in 226 and 301 minutes on releases 1.0
  and 1.1 and were not run on the later GDS. The density rules were not run: the block has no
  metal fill.
- Four mutants survive sign-off's draw within its bars, the same four in every release.
- The power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- Margins are thin: setup +0.186 ns and hold +0.052 ns in releases 1.2 and 1.3.
- ``make signoff`` and ``make eco-signoff`` were not run end to end again in this release. A clean
  checkout of 692bbbb rebuilt the DEFs of releases 1.0, 1.1 and 1.2, the base and release 1.3
  byte for byte, and ``make signoff-125`` passed every step on it with SIGNOFF PASS (run 18).

Each of these stands in ``signoff/pending`` with its figure, as a row of the project's own that no
sign-off check reads.

Commands of the earlier releases
================================

These rules build and sign off releases 1.0 to 1.3 and are kept in the tree. No current build or
CI step runs them. Release 1.3's spare step and its fix in metal (``make spares-layout``, ``make
metal-layout``, ``make signoff-spares``, ``make signoff-metal``) run at release 1.3's commit
05f2ba9; they last rebuilt release 1.3 and its base to their checksums in run 35, at db8126a, and
were not run at later commits. Releases 2.0 and 2.1 build at 27ded2c and db8126a, where ``make
signoff-6`` and ``make signoff-6p`` build them; at later commits these two targets build releases
2.0.1 and 2.1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make handoff-timing``
     - each mode SDC timed at each corner on the hand-off netlist and SPEF, and the worst setup and hold slacks compared with the sign-off report (within 20 ps); ``HANDOFF`` and ``SIGNOFF_REPORT`` name another release's views and report
   * - ``make signoff``
     - release 1.0: synthesis, the layout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, the floorplan check, the supply taps and ports of the views, the hand-off parasitics and the timing of the hand-off views
   * - ``make eco-source``, ``make eco-synth``
     - release 1.1: the patches of ``eco/`` applied to a copy in ``build/eco/source``, and its synthesis
   * - ``make eco-layout``, ``make eco-handoff``
     - the change on a copy of release 1.0's routed database, its GDS, and its hand-off views in ``build/eco/handoff/``
   * - ``make eco-signoff``
     - release 1.1: the release 1.0 build, the change, its views, ``signoff/cfm_eco.toml`` and the same checks as ``make signoff`` on the changed layout
   * - ``make eco-cases``
     - the alias case in ``tests/cases/`` again, from the patched model
   * - ``make source-125``, ``make synth-125``
     - the 125 MHz grade: release 1.0's sources with the patches of ``eco/`` and ``cfm125/`` in a copy in ``build/g125/source``, and its synthesis
   * - ``make place-125``, ``make final-125``, ``make handoff-125``
     - the grade's layout through placement with its checks, to GDS, and its hand-off views in ``build/g125/handoff/``
   * - ``make handoff-timing-125``
     - the grade's written SDCs timed on its hand-off netlist and SPEF against its sign-off report
   * - ``make paths-125 PATHS_STAGE=stage``
     - the worst setup and hold path of each path class of one of the grade's stages
   * - ``make signoff-125``
     - the grade: the builds of release 1.0 and 1.1 that its frozen check and abstract comparison start from, its own build and views, ``signoff/cfm125.toml`` and the same checks as ``make signoff``, with its abstract compared with release 1.1's
   * - ``make scan-chains-125``, ``make pictures-125``
     - the grade's chain description and README picture, which are committed
   * - ``make spares-layout``
     - release 1.3's base: the spare sets placed on a copy of the grade's routed layout, their tie nets routed on Metal1 and Metal2, the final report and GDS in ``build/spares/``
   * - ``make source-metal``, ``make synth-metal``
     - release 1.3: the grade's sources with the patches of ``metal/`` in a copy in ``build/metal/source``, and its synthesis
   * - ``make metal-layout``
     - the fix on a copy of the base's routed layout, only the changed nets routed on Metal1 to Metal3, its final report and GDS in ``build/metal/``
   * - ``make signoff-spares``
     - the base: the builds it starts from, its views, ``signoff/cfm125_spares.toml``, the same checks as ``make signoff``, and every released net held to release 1.2's
   * - ``make masks-selftest``, ``make pictures-metal``
     - the mask comparison on the base with one cell moved (it must fail), and the README's pictures of release 1.3, which are committed
