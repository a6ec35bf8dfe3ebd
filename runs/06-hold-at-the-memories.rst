==========================================
Run 7: hold margin where the estimate errs
==========================================

Run 6 met hold by repairing every endpoint to 0.2 ns above the flow's own estimate, because in
run 5 one memory data input missed by 10 ps at sign-off after a 0.1 ns repair. Run 7 looked for the
cause on run 6's databases and then put the larger margin at the memory inputs alone. The layout is
built from commit 4362d38 (RTL with the review fixes of cases 5 and 6).

Cause
=====

We timed run 6 at the fast corner in four views: sign-off's own (our session reproduced its figures
to 1 fs at all 16,625 func and 17,473 bist hold endpoints), the flow's view after global-route
repair, its view after the clock tree, and the routed database with sign-off's parasitics. The
flow's view reads slack minus sign-off's slack as below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - endpoints
     - after global route
     - after the clock tree
   * - 1,680 memory inputs, mean and largest
     - +0.079, +0.372 ns
     - +0.113, +0.427 ns
   * - memory inputs the flow reads at 0.3 ns or less, largest
     - +0.134 ns
     -
   * - other hold endpoints, mean
     - +0.002 ns
     - +0.012 ns
   * - other endpoints the flow reads at 0.3 ns or less, largest
     - +0.103 ns
     -

With sign-off's parasitics read into the routed database the flow agrees with sign-off to 1.4 ps,
and loading both corners in one session moves no memory input. The difference is therefore the
parasitic estimate. Each ``table_entry`` bit drives the same pin of all ten way memories, so the
memory inputs sit on the block's longest data nets. On one of them the estimate gives 0.478 ns of
wire delay against 0.209 ns extracted, and a far-end slew of 1.00 against 0.45 ns. For the 30 worst
memory inputs the 0.110 ns gap splits into 0.034 ns of cell delay, 0.024 ns of wire delay, 0.017 ns
of the memories' hold time (which falls about 0.8 ps for each ps of slower data slew), and 0.030 ns
of clock arrival and reconvergence credit. Sign-off's fast corner also scales the extracted
capacitance by 0.88, which the flow's estimate does not.

Fix
===

The global ``HOLD_SLACK_MARGIN`` went back to 0.1 ns. The flow's constraints give the memories'
clock pins a hold uncertainty of 0.15 ns instead of the clock's 0.05 ns, so that repair keeps 0.2 ns
at the memory inputs and 0.1 ns elsewhere. Setup keeps the clock's uncertainty there. Run 7 put the
uncertainty on ``A_CLK`` only. The BIST inputs are checked against ``A_BIST_CLK``, which was added
for the next run. A scripted hold repair on the routed database with sign-off's parasitics was tried
on a copy of run 6 (148 buffers, memory inputs from +0.103 to +0.183 ns) but is not part of the
flow, since the margin at the memories alone was enough.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (sign-off unless noted)
     - run 6
     - run 7
   * - cells as placed, before the clock tree (flow)
     - 29,390
     - 28,925
   * - cells as routed (flow)
     - 36,817
     - 31,447
   * - hold buffers in the routed layout
     - 6,085
     - 1,157
   * - utilization as routed
     - 53.9%
     - 52.7%
   * - worst setup slack, func and bist, slow corner
     - +0.354 ns
     - +0.513 ns
   * - worst hold slack, fast corner
     - +0.103 ns
     - +0.070 ns
   * - worst hold at the memories' functional inputs, func
     - +0.103 ns
     - +0.094 ns
   * - worst hold at the memories' BIST inputs, bist
     - not recorded
     - +0.076 ns
   * - worst hold elsewhere
     - +0.153 ns
     - +0.070 ns

The worst hold of run 7 is a grid valid bit fed from ``table_entry[43]`` (+0.070 ns), one of the
endpoints that the flow repaired to its 0.1 ns. The figures for the memory inputs come from our own
session with sign-off's parasitics, the others from sign-off's reports.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 110 (control): rtl/cfm_core.sv:486: u_cfg_receiver.cfg_load inverted in
         'cfg_load | (pending & !frame_swap & !configuring)', in the logic of u_core.pending
   PASS  ir           2 of 2 items passed

Survivor 110 is new with the configuration change. The pending flag only avoids reloading the
active set with the value that it already holds, since the pending registers always hold the last
value received, so the mutant changes no output. The specification's residual risks list it.

The project's own checks passed on this layout: the scan shift simulation through all 8 chains, the
reset simulation, their self-tests, the floorplan check and the supply taps on the abstract.
