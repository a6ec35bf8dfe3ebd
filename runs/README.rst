====
Runs
====

Each row is a layout run that decided something, in the order they were made. Slack is the flow's
own at the slow corner with the flow's constraints (ideal clocks before the clock tree), unless the
row says sign-off. Hold is the worst hold slack at the fast corner. Area is the standard-cell area
over the core, as utilization. The records beside this file give the cause and the fix of each
step.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 9 9 9 10 9 20

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC markers
     - utilization
     - record
   * - 1
     - placement
     - 0 (+0.75)
     - 0
     - not timed
     - not routed
     - not routed
     - 51.8%
     - `first placement <01-first-placement.rst>`_
   * - 2
     - global route
     - 0 (+0.79)
     - 0
     - met
     - 74,034 tracks
     - not routed
     - 53%
     - `grid and channels <02-grid-and-channels.rst>`_
   * - 3
     - detailed route
     - 0
     - 0
     - met
     - 0
     - 9,257 (router)
     - 53%
     - `grid and channels <02-grid-and-channels.rst>`_
   * - 4
     - GDS, sign-off
     - 0 (+0.62, sign-off)
     - 0
     - +0.042 (sign-off)
     - 0
     - 3,215 (wells deck)
     - 52.6%
     - `first sign-off <03-first-signoff.rst>`_
   * - 5
     - GDS, sign-off
     - 0 (+0.46, sign-off)
     - 0
     - -0.010 (sign-off)
     - 0
     - not run
     - 52.6%
     - `second sign-off <04-second-signoff.rst>`_
   * - 6
     - GDS, sign-off
     - 0 (+0.354, sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0
     - 53.9%
     - `third sign-off <05-third-signoff.rst>`_
   * - 7
     - GDS, sign-off
     - 0 (+0.513, sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 52.7%
     - `hold at the memories <06-hold-at-the-memories.rst>`_
   * - 8
     - GDS, sign-off
     - 0 (+0.337, sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 52.7%
     - `release layout <07-release-layout.rst>`_
   * - 9
     - GDS, sign-off (clean checkout)
     - 0 (+0.337, sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 52.7%
     - `clean checkout <08-clean-checkout.rst>`_
   * - 10
     - change on run 9's routed database, GDS, sign-off (release 1.1)
     - 0 (+0.253, sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 52.7%
     - `retire change <09-retire-change.rst>`_
   * - 11
     - GDS, sign-off (clean checkout of release 1.1)
     - 0 (+0.253, sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 52.7%
     - `clean checkouts <10-clean-checkouts-1.1.rst>`_
   * - 12
     - placement at 8.0 ns, and the tree with release 1.1's tree step (125 MHz grade)
     - 0 (+0.41, ideal clocks; +0.13 after the tree)
     - 0
     - not repaired (-0.35 at the memory inputs)
     - not routed
     - not routed
     - 51%
     - `125 MHz trial and plan <11-grade-trial-and-plan.rst>`_
   * - 13
     - GDS, sign-off's timing checks alone (125 MHz grade, first plan)
     - 0 (+0.357, sign-off)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0
     - 53%
     - `125 MHz trial and plan <11-grade-trial-and-plan.rst>`_
   * - 14
     - GDS, sign-off (125 MHz grade, ``make signoff-125``)
     - 0 (+0.186, sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 52.7%
     - `125 MHz sign-off <12-grade-signoff.rst>`_
   * - 15
     - GDS, sign-off of releases 1.0 and 1.1 from a clean checkout after the grade
     - 0 (+0.337 and +0.253, sign-off)
     - 0
     - +0.049 and +0.050 (sign-off)
     - 0
     - 0
     - 52.7%
     - `clean checkouts after 1.2 <13-clean-checkouts-1.2.rst>`_
   * - 16
     - GDS, sign-off (release 1.3's base: 179 spare sets on release 1.2's layout, ``make signoff-spares``)
     - 0 (+0.186, sign-off)
     - 0
     - +0.052 (sign-off)
     - 0 (tie route, Metal1 and Metal2)
     - 0
     - 53.7%
     - `spare cells <14-spare-base.rst>`_
   * - 17
     - GDS, sign-off (release 1.3: the idle-cycle fix in metal on the base, ``make signoff-metal``)
     - 0 (+0.186, sign-off)
     - 0
     - +0.052 (sign-off)
     - 0 (change route, Metal1 to Metal3)
     - 0
     - 53.7%
     - `metal-only fix <15-metal-fix.rst>`_
   * - 18
     - GDS of every release and the base from a clean checkout (``make metal-layout``), and ``make signoff-125``
     - 0 (+0.186, sign-off of the grade)
     - 0
     - +0.052 (sign-off of the grade)
     - 0
     - 0 (the grade)
     - 53.7%
     - `clean checkout of 1.3 <16-clean-checkout-1.3.rst>`_
   * - 19
     - six-way derivative, synthesis and every bench run on its RTL
     - -0.054 (synthesis, ideal clocks)
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - `six-way trial <17-six-way-trial.rst>`_
   * - 20
     - six-way derivative, placement on its floorplan and on the 52% outline
     - 0 (+0.459)
     - 0
     - -0.323 (before the tree)
     - not routed
     - not routed
     - 51.9%
     - `six-way placement <18-six-way-placement.rst>`_
   * - 21
     - six-way derivative, clock tree with the memory spine, global and detailed route
     - 0 (+0.201 at global route, +0.11 final)
     - 0
     - +0.100
     - 2 gcell edges, free tracks
     - 0 (router)
     - 52.7%
     - `six-way placement <18-six-way-placement.rst>`_
   * - 22
     - six-way derivative, GDS, sign-off in every mode (SIGNOFF FAIL), ``make signoff-6``
     - -0.160 (sign-off, 1 endpoint)
     - -0.160
     - +0.073 (sign-off)
     - 0
     - 0
     - 52.7%
     - `six-way full pass <19-six-way-full-pass.rst>`_
   * - 23
     - GDS of releases 1.0 to 1.3 from a clean checkout
     - as recorded
     - as recorded
     - as recorded
     - 0
     - as recorded
     - as recorded
     - `clean checkout beside the derivative <20-clean-checkout-six-way.rst>`_
   * - 24
     - six-way derivative, second full pass with 0.3 ns of setup kept in repair, ``make signoff-6``
     - 0 (+0.355, sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - 52.9%
     - `six-way second pass <21-six-way-second-pass.rst>`_
   * - 25
     - run 22's layout rebuilt from 511fe3b, sign-off's slack and IR checks, the flow's timing on
       three sets of parasitics
     - -0.160 (sign-off, as run 22)
     - -0.160
     - +0.073 (sign-off)
     - 0
     - 0
     - 52.7%
     - `the flow against sign-off <22-flow-against-signoff.rst>`_
   * - 26
     - six-way derivative, third full pass with the estimates at sign-off's corners, the release
       layout, ``make signoff-6`` and with the record option
     - 0 (+0.898, sign-off)
     - 0
     - +0.017 (sign-off)
     - 0
     - 0
     - 52.9%
     - `six-way third pass <23-six-way-third-pass.rst>`_
   * - 27
     - release 2.0 and releases 1.0 to 1.3 from a clean checkout of the release commit, ``make
       signoff-6``
     - 0 (+0.898, sign-off)
     - 0
     - +0.017 (sign-off)
     - 0
     - 0
     - 52.9%
     - `clean checkout of release 2.0 <24-clean-checkout-2.0.rst>`_
   * - 28
     - release 2.1, first full pass on release 2.0's floorplan, ``make signoff-6p``
     - 0 (+0.425, sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0
     - 55.0%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 29
     - release 2.0's layout rebuilt, its power at three workloads, ``make power-6``
     - as run 26
     - as run 26
     - as run 26
     - 0
     - 0
     - 52.9%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 30
     - release 2.1, second full pass with the cuts' resistance in the flow, the release layout,
       ``make signoff-6p`` with the record option, on a commit that the repository does not hold
     - 0 (+0.262, sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 54.9%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 31
     - release 2.1's power at three workloads on run 30's layout, ``make power-6p``
     - as run 30
     - as run 30
     - as run 30
     - 0
     - 0
     - 54.9%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 32
     - release 2.1 and releases 1.0 to 2.0 from a clean checkout of a commit that the repository
       does not hold, ``make signoff-6p``
     - 0 (+0.262, sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 54.9%
     - `clean checkout of release 2.1 <26-clean-checkout-2.1.rst>`_
   * - 33
     - run 30 again at commit bf6cb1b, ``make signoff-6p`` with the record option
     - 0 (+0.262, sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 54.9%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 34
     - run 31 again on run 33's layout at commit db8126a, ``make power-6p``
     - as run 33
     - as run 33
     - as run 33
     - 0
     - 0
     - 54.9%
     - `power recovery, release 2.1 <25-power-recovery-2.1.rst>`_
   * - 35
     - release 2.1 and releases 1.0 to 2.0 from a clean checkout of the release commit db8126a,
       ``make signoff-6p``
     - 0 (+0.262, sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 54.9%
     - `clean checkout of release 2.1 <26-clean-checkout-2.1.rst>`_
   * - 36
     - release 2.1.1, ``make final-6p``, stopped in the tree step at an inverter of the tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 54.7% (placed)
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 37
     - release 2.1.1, ``make final-6p`` and ``make signoff-6p`` with the record option
     - 0 (+0.267, sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0
     - 55.0%
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 38
     - release 2.0.1, ``make signoff-6`` with the record option
     - 0 (+0.653, sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0
     - 52.8%
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 39
     - release 1.3.1 with the spares after routing, ``make signoff-131``: SIGNOFF PASS, floorplan check and hand-off timing failed
     - 0 (+0.014, sign-off)
     - 0
     - +0.081 (sign-off)
     - 0
     - 0
     - 53.7%
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 40
     - release 1.3.1 with the spares before placement, ``make signoff-131`` with the record option: SIGNOFF PASS, hand-off timing 21.5 ps off
     - 0 (+0.383, sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0
     - 53.7%
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 41
     - run 40's layout, ``make signoff-131`` with the record option and the SDCs of each corner
     - 0 (+0.383, sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0
     - 53.7%
     - `fixes of the current releases <27-fixes-of-the-current-releases.rst>`_
   * - 42
     - release 1.3's base rebuilt (run 16's DEF), sign-off's frozen check alone: 7 of 7 items, nets_rerouted 1,432
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as run 16
     - `rerouted nets again <28-rerouted-nets-again.rst>`_
   * - 43
     - run 42 repeated from an empty build folder: same DEFs, frozen 7 of 7 items, nets_rerouted 1,432
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as run 16
     - `rerouted nets again <28-rerouted-nets-again.rst>`_
   * - 44
     - run 43 repeated at commit 8164a07 (layout built at 8301d8e, same sources): same DEFs, frozen 7 of 7 items, nets_rerouted 1,432
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as run 16
     - `rerouted nets again <28-rerouted-nets-again.rst>`_
   * - 45
     - run 44 repeated at commit 5ab23c5 on run 44's layout (stages up to date): same DEF, frozen 7 of 7 items, nets_rerouted 1,432
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as run 16
     - `rerouted nets again <28-rerouted-nets-again.rst>`_

Release 2.1, the six-way derivative with less power in operation, takes its figures from run 30,
whose ``make signoff-6p SIGNOFF_RECORD=--record`` wrote the rows of ``cfm6_power`` in
``signoff.csv``, and its power in operation from run 31 against release 2.0's from run 29. Runs 30
to 32 were made on commits that the repository does not hold; run 33 repeated run 30 at commit
bf6cb1b with the record option, rebuilt the same final DEF and wrote the same rows, and run 34
repeated run 31 on that layout with the same figures. Its sign-off is run 35: ``make signoff-6p``
from a clean checkout of the release commit db8126a rebuilt run 33's layout byte for byte and gave
SIGNOFF PASS with every own step, its record check agreeing with those rows, and the same clone
rebuilt releases 1.0 to 2.0 to their recorded checksums (run 32 had done the same on a commit that
the repository does not hold). Run 28 led up to it and is not signed off.

Release 2.0, the six-way derivative, takes its figures from run 26. ``make signoff-6
SIGNOFF_RECORD=--record`` wrote the rows of ``cfm6`` in ``signoff.csv`` on its layout (that run's
log was lost when the machine stopped). Its sign-off is run 27: ``make signoff-6`` from a clean
checkout of the release commit 27ded2c rebuilt run 26's layout byte for byte and gave SIGNOFF PASS,
its record check agreeing with those rows. Runs 19 to 25 led up to it and are not signed off.

The README's figures of release 1.3 come from run 17, ``make signoff-metal``, and those of its
base from run 16, ``signoff run signoff/cfm125_spares.toml`` with the record option and ``make
signoff-spares`` on the same layout; the rows of ``cfm125_spares`` and ``cfm125_metal`` in
``signoff.csv`` were written with the record option in those runs. The figures of release 1.2, the
125 MHz grade, in the document Releases come from run 14: ``signoff run
signoff/cfm125.toml`` with the record option, which wrote the rows of ``cfm125`` in ``signoff.csv``,
and ``make signoff-125`` on the same layout, which compared them. The figures of release 1.1 come
from run 10, the sign-off of the change on the routed
database of release 1.0, and those of release 1.0 from run 9, ``make signoff`` on a clean checkout
of release 1.0 (commit d3cdd29), which rebuilt the layout of run 8 exactly and gave SIGNOFF PASS.
The recorded figures are in ``signoff.csv``: the rows of ``cfm`` were written by the sign-off
command's record option on run 8's layout and again unchanged on the same layout at commit 5dca5ae,
and the rows of ``cfm_eco`` were written with the record option in run 10 and compared in run 11,
``make eco-signoff`` on a clean checkout of release 1.1, which rebuilt run 10's layout exactly.
