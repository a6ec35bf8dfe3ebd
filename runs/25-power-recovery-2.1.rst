===================================================================================
Runs 28 to 31, 33 and 34: release 2.1, power in operation on the six-way derivative
===================================================================================

Release 2.1 reads only the ways of the previous set that the previous frame filled in the beat's
bucket (specification, Power recovery on the six-way derivative). These runs measured release
2.0's power in operation, laid release 2.1 out twice on release 2.0's floorplan and signed it off,
and measured it again; runs 33 and 34 repeated the sign-off and the power at commits that the
repository holds. Release 2.0's layout was first rebuilt in this workspace by ``make handoff-6``
(final DEF MD5 34950ebe..., as recorded in run 27).

Run 28: the first full pass
---------------------------

``make signoff-6p`` on the first version of release 2.1's RTL (32 clock gates on the code array,
release 2.0's flow settings), which was replaced before it was committed, so the repository does not
hold it. The locked bench passed 17 of 17 on the RTL (rate 998, latency 7). Synthesis gave 27,019
cells against release 2.0's 23,248.

.. code-block:: text

   signoff 1.6d: cfm6_power (block, ihp-sg13g2)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cfm6_power: run once with --record, and commit it
   figures: ... setup_slack_ns=0.42499 hold_slack_ns=0.084687 ... power_mw=113.65
   SIGNOFF FAIL cfm6_power (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   floorplan of final DEF   FAIL (exit 1)
     FAIL      utilization            55.0% of the core against 52% planned (within 2 points)

Every other check and own step passed, the scan shift simulation through 8 chains of 908 among
them. The flow put the placed utilization at 54.0%. The plan's 53.5% counted the 1,024 code
flip-flops (about 1.4 points at 69 um2 a scan flip-flop); their decode from the counters, the
sweep's clear and the 512-way select added 28,000 um2 of logic (0.55 point), and the larger tree
and repair the rest. The sweep's term was taken out of the codes' load, since the sweep holds the
counters clear and the array loads those zeros from its second cycle on (the directed bench
passes), and the floorplan check of release 2.1 plans 53.5% (design review row 69).

At BIST, sign-off's clock power rose from 7.21 to 7.92 mW. The codes load only at frame start and
in the sweep, but 32 clock gates spread over the array drew the free-running tree to each of them,
so the array got four gates of 128 buckets: the trees below them run only when they load.

Release 2.0's hold correlation gap
----------------------------------

On release 2.0's rebuilt layout, timed at the fast corner in OpenROAD one variable at a time (the
same path, constraints and libraries, with the flow's extraction or sign-off's, one corner or two,
the constraints read before or after the parasitics, the driving cell of either library):

.. list-table:: ``m_axis_tready`` into the output FIFO and sign-off's worst hold path, fast corner (ns)
   :header-rows: 1
   :widths: 50 16 16 18

   * - constraints, reference pin, parasitics
     - ``m_axis_tready``
     - sign-off's worst path
     - worst hold
   * - the flow's written constraints, the tree step's pin, its final extraction (the final report)
     - +0.184
     - +0.102
     - +0.086
   * - the same, with sign-off's parasitics
     - +0.166
     - +0.017
     - +0.017
   * - the flow's constraints read after sign-off's parasitics (sign-off's session)
     - +0.041
     - +0.017
     - +0.017
   * - the flow's constraints read before the flow's extraction (run 26's +0.103)
     - +0.090
     - +0.120
     - +0.074
   * - the flow's constraints read before sign-off's parasitics (run 26's -0.012)
     - -0.027
     - +0.017
     - -0.027

The data paths agree within 3 ps; the capture clocks do not. The platform's wire figures give each
cut a tenth of the technology LEF's resistance (2 ohms on Via1 to Via4 against 20), and the flow's
estimates and database took them, so the wires of the flow's extraction had a median 0.19 of
sign-off's resistance on the clock nets. The trunk net into ``clkbuf_2_1_0_core_clk`` carried 0.13
ns where sign-off has 0.22, so the registers behind it, the output FIFO and ``table_entry`` among
them, were clocked 0.1 to 0.2 ns earlier in the flow and read hold about 0.1 ns better. An OpenROAD
extraction of the same DEF with the cuts at a tenth matched the flow's (median ratio 0.98). This is
the whole 0.12 ns between run 26's pair. Both of that pair came from the path report, which read the
constraints before any parasitics, so the port budgets' reference pin was picked on ideal wires;
read after the parasitics, the pin is sign-off's and ``m_axis_tready`` reads +0.041 ns. Loading
both corners, the slow library's driving cell, the libraries, propagated clocks and the flow
extractor's 7% of extra capacitance moved these paths by 1 ps or less.

Release 2.1's flow gives the cuts the LEF's resistance at both corners and in the database, and its
path report reads the parasitics first (commit bf6cb1b).

Run 29: release 2.0's power in operation
----------------------------------------

``make power-6`` on release 2.0's final netlist and typical parasitics (the bench on the final
netlist, all 137,630 pins annotated):

.. code-block:: text

   part                                        BIST        sustained workload            dense stimulus
   macros                        95.761 mW   85.3 %        43.203 mW   59.5 %        46.045 mW   60.0 %
   clock tree                     7.210 mW    6.4 %         7.765 mW   10.7 %         7.810 mW   10.2 %
   registers                      6.423 mW    5.7 %        13.206 mW   18.2 %        13.876 mW   18.1 %
   combinational logic            2.844 mW    2.5 %         8.389 mW   11.6 %         9.025 mW   11.8 %
   leakage                        0.015 mW    0.0 %         0.015 mW    0.0 %         0.015 mW    0.0 %
   total                        112.253 mW  100.0 %        72.578 mW  100.0 %        76.771 mW  100.0 %

Sign-off's power check on the same layout gave 112.17 mW (clock 7.211, combinational 2.848, macros
95.766, sequential 6.350). The 0.08 mW is in registers whose clock is gated through the BIST and
which keep random start values. By instance on the workload, the table macros draw 38.1 mW, the
ways' own logic 4.7, the clock buffers 7.2, and the flow's repair buffers 4.8 mW, most of those on
the S4 probe key (``s4_sig``, the window bounds) that crosses the die to the six ways' compares.

Run 30: the second full pass, release 2.1's sign-off
----------------------------------------------------

``make signoff-6p SIGNOFF_RECORD=--record`` on a commit that the repository does not hold (the four
gates, the LEF's cut resistance, the check planning 53.5%), which wrote the rows of ``cfm6_power``
in ``signoff.csv``. Run 33 repeated it at commit bf6cb1b (below).

.. code-block:: text

   signoff 1.6d: cfm6_power (block, ihp-sg13g2)
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=26262 ... power_mw=113.38 period_ns=8 setup_slack_ns=0.26203 hold_slack_ns=0.069847
   SIGNOFF PASS cfm6_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every step passed

.. list-table:: Release 2.0 (run 26) against release 2.1 (run 30)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1
   * - setup, slow corner (func and bist)
     - +0.898 ns
     - +0.262 ns
   * - hold, fast corner
     - +0.017 ns
     - +0.070 ns (removal at ``u_apb_reset_sync.stage1``)
   * - the flow's final hold against sign-off's
     - +0.085 / +0.017 ns
     - +0.064 / +0.070 ns
   * - cells placed (logic and spares)
     - 37,658 (33,398 and 4,260)
     - 41,862 (37,602 and 4,260)
   * - hold cells, of them in the memories' input cones
     - 847, 41
     - 1,046, 1
   * - utilization, placed and routed
     - 52.0% (the flow's figure), 52.9%
     - 53.9%, 54.9% (the floorplan check on the placed and the final DEF)
   * - power at BIST (sign-off)
     - 112.2 mW
     - 113.4 mW
   * - IR drop VDD / VSS, worst instance
     - 0.62% / 0.65%
     - 0.60% / 0.67%, ``clkbuf_3_1_0_core_clk`` (1,261.7, 506.0) um
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 19 of 20

With the cuts' resistance right, the flow's final hold came within 6 ps of sign-off's, and hold
repair saw the trunk's skew: it put 1,046 cells where release 2.0 had 847, one of them in a
memory's input cone. Sign-off's worst setup item is ready leaving the block: the flip-flop's
clock arrives at 0.57 ns as before, but repair put the port behind a buffer that it shares with
four internal loads, so ready leaves at 1.97 ns against the 2.23 ns that the budget and the
uncertainty leave (+0.262 ns; +0.425 ns in run 28, and release 2.0's ready left at 1.17 ns). That
stays above the 0.15 ns margin, and the worst register-to-register setup is +0.606 ns. On sign-off's parasitics, the flow's path report gives ``m_axis_tready`` +0.178 ns of hold
and every class's worst hold at +0.069 ns, within 1 ps of sign-off's. The mutant draw has a new
survivor, 30: bit 1 of the code stuck at 1 for counts over 3, which reads more ways and changes no
output; the directed bench's read-count check fails it (``make sim-prev-reads-selftest``).

Every own step passed: the scan shift simulation through 8 chains of 908 (7,336 bits, 0 wrong),
the reset simulation and their self-tests, the floorplan check (54.9% against 53.5%, gap straps,
213 spare sets), the taps on the abstract, the ports of the views, the abstract against release
2.0's (outline, pins, directions, uses and shapes equal), the hand-off parasitics at three corners
and the timing of the hand-off views (every slack within 0.7 ps of sign-off's). The final DEF's
MD5 is f13de4c47846faa6a11e183ad8bebb9e.

Run 31: release 2.1's power in operation
----------------------------------------

``make power-6p`` on run 30's final netlist and typical parasitics (156,130 pins, all annotated),
in the same windows as run 29:

.. code-block:: text

   part                                        BIST        sustained workload            dense stimulus
   macros                        95.761 mW   84.4 %        35.135 mW   54.6 %        41.308 mW   57.2 %
   clock tree                     7.715 mW    6.8 %         7.957 mW   12.4 %         8.148 mW   11.3 %
   registers                      6.912 mW    6.1 %        12.831 mW   19.9 %        13.691 mW   19.0 %
   combinational logic            3.059 mW    2.7 %         8.418 mW   13.1 %         9.029 mW   12.5 %
   leakage                        0.016 mW    0.0 %         0.016 mW    0.0 %         0.016 mW    0.0 %
   total                        113.463 mW  100.0 %        64.357 mW  100.0 %        72.193 mW  100.0 %

Release 2.1 draws 11.3% less than release 2.0 on the sustained workload (64.36 against 72.58 mW),
which meets the specification's 10%, and 6.0% less on the dense stimulus (72.19 against 76.77 mW),
close to the plan's 7% for the reads. The table macros went from 38.1 to 30.0 mW on the workload
and from 39.9 to 35.1 mW on the dense stimulus. At BIST, where every macro runs, release 2.1 draws
1.1% more. The repair, sizing and tree settings were left as release 2.0's: the repair buffers'
4.6 mW serve the probe key's slew and capacitance over the die, not a setup margin.

Run 33: run 30 again at commit bf6cb1b
--------------------------------------

``make signoff-6p SIGNOFF_RECORD=--record`` at commit bf6cb1b in this workspace, from an empty
build folder at 8 threads (51 minutes, 23:37 to 00:28 on 2026-12-22/23): release 2.0's layout and
views first (final DEF MD5 34950ebe..., as recorded), then release 2.1's copy, synthesis, layout,
views, the sign-off command and every own step.

.. code-block:: text

   signoff 1.6d: cfm6_power (block, ihp-sg13g2)
   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=26262 ... power_mw=113.38 period_ns=8 setup_slack_ns=0.26203 hold_slack_ns=0.069847
   SIGNOFF PASS cfm6_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every step passed

The final DEF's MD5 is f13de4c47846faa6a11e183ad8bebb9e, run 30's, and the 18 rows that the record
option wrote are byte for byte those that run 30 wrote, so every figure of run 30 stands for
commit bf6cb1b. The mutant draw's survivors are 5, 20, 30 and 96, as in run 30; the scan shift
simulation checked 7,336 bits through 8 chains of 908 with 0 wrong.

Run 34: run 31 again on run 33's layout
---------------------------------------

``make power-6p`` at commit db8126a on run 33's final netlist and typical parasitics (3 minutes):
every figure of run 31's table came out the same to the microwatt (BIST 113.463 mW, sustained
workload 64.357 mW, dense stimulus 72.193 mW, 156,130 pins annotated), so run 31's figures stand
for the commit that the repository holds.
