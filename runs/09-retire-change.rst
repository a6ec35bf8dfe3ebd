=====================================================
Run 10: the retire write as a change on release 1.0
=====================================================

Release 1.0 let an entry that no later frame rewrote keep its tag. After 2 x (2^18 - 1) =
524,286 frames the previous frame number and the set parity come round to it, and the probe takes
it as one of last frame's entries. Release 1.1 clears one bucket of the set that becomes current in
every frame swap (see the specification, Retiring old entries), and was made as a functional change
on the routed database of release 1.0, the way a change after release is made. The RTL, testbench
and scripts of release 1.0 stay as they are. The change is three patches in ``eco/``, applied to a
copy by ``make eco-source``, and the change stage ``flow/eco.tcl`` on a copy of the routed database.

The failing run on release 1.0
==============================

The alias stream (frames 1 and 2 leave lone entries in both sets and one beside a real match,
524,284 one-beat frames follow in other buckets, and the same signatures probe again once the
frame number and the parity have come round) is played by the frames run after its own case, since
sign-off takes no thirteenth run. It was run on the release 1.0 RTL with the patched testbench and
model, by ``make sim TEST=frames`` in a copy with only those two patches:

.. code-block:: text

   note: frames case done at core cycle 2374, 14 snapshots compared
   note: case alias holds 10 beats with 524284 one-beat frames after beat 4, 1 vectors
   note: 524284 one-beat frames in 3145700 core cycles
   BENCH FAIL at 26797098.550 ns (test frames): vector 0 of case alias: expected 0000bff401621d1c, got 000080000012c1f4

The vector ``000080000012c1f4`` is frame 2, (500, 600), motion (0, 0): the lone entry of frame 1,
524,287 frames old, taken as last frame's. With the retire write the same run passes, and so does
the alias case alone (``+test=alias``):

.. code-block:: text

   note: 524284 one-beat frames in 3145700 core cycles
   note: 4 snapshots compared, 1 vectors received, run ends at core cycle 3146896
   BENCH PASS

The run fails too on a retire write that only ever clears bucket 0, and on one that leaves out
either table set.

The change
==========

Synthesis of the patched RTL with the release 1.0 script gave 22,504 cells. ``scripts/eco_cones.py``
simulated it and the routed netlist of release 1.0 on the same 16,384 random register, memory and
port values, with the scan inputs held at 0. The endpoints whose values differ are the changed
ones, and each of their cones was copied from the new netlist back to the nearest nets that the
routed netlist already carries with the same values (nets with fewer than 64 ones or zeros in
16,384 are never taken, so that a rare value cannot stand for another). The gates that were then
left without a load were removed.

.. code-block:: text

   changed endpoints: 49
   cells added: 87
   cells removed: 87

The 49 endpoints are the D pins of ``table_address[8:0]``, of the 18 tag bits
``table_entry[63:46]``, of ``men_a``, ``wen_a``, ``men_b`` and ``wen_b`` (5 bits each), and the
enables of the table and sweep-address clock gates. The change stage then placed each new cell at
the mean place of its drivers and loads, with every released cell locked, and legalized it. Repair
ran with every released cell and net held, so only the new cells and their nets changed. The
stage's own lines:

.. code-block:: text

   eco: 87 cells added, 87 cells removed
   eco: 87 nets left without pins removed
   eco: repair added 30 cells
   eco: 214 nets to route again

Legalization moved 25 of the new cells more than 12 rows from their starting places (at most
171 um), where the channels beside the memories had no free site nearer. Repair buffered 17 new
nets for slew and capacitance (21 buffers), fixed 5 setup endpoints by sizing and rebuffering the
new cells, and added 4 hold cells. The incremental global route left 47 tracks of overflow among the
214 nets, which it cleared by rerouting nets around them, and the detailed route ended with no
violation and no antenna violation. The layout tool's lines are in ``tools/logs/``.

The first try placed each new cell at the mean of every cell on its nets, so a cell that taps a
net of many loads was pulled into the middle of the die, and repair resized two released inverters,
which shifted them by one site. Sign-off then missed setup by 0.381 ns at ``wen_b[3]``, through two
new NAND gates with 148 and 128 fF of wire, and the frozen check counted the two shifted cells as
moved. Taking only the drivers of a cell's inputs and the loads of its output, and holding released
cells and nets from repair, gave the layout below.

Where the cells went
--------------------

Of the 117 added cells, 82 are the copied cones (16 NAND2, 12 NOR2, 9 AOI22, 8 XOR and XNOR of the
hash, and inverters and AND gates) and 35 are repair cells: 26 buffers (12 ``rebuffer``, 10
``load_slew``, 4 ``fanout``), 4 hold cells and 5 gates (``remap``). The stage's line "repair added
30 cells" is net of what repair took out: its setup step rebuilt five cones of logic and so
replaced five of the 87 copied cells by the five ``remap`` gates, leaving 82 copied cells (the
names were counted in the DEFs of runs 9 and 10). They lie in the central
channel beside the occupancy logic, next to the table address and entry registers, in the column
gap where the way enables run to the memories, and in the west column at the intake. Run 10's
picture marks them in red over the released cells (grey) and the memories (blue):

.. image:: eco_added_cells.png
   :width: 600

Before and after
================

Sign-off of release 1.1 ran ``signoff run signoff/cfm_eco.toml --record`` on the changed layout in
the working checkout (2,712 s, most of it in the mutant runs, which repeat the 3.1 million cycles
of the alias case):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frames run with the alias case passed on the patched RTL (179 s under Verilator) and on the
resynthesized and the final netlist from all four starts (258 to 299 s each). The mutant draw gave
the same four survivors as release 1.0. The figures of release 1.0 below are those of run 9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run 9)
     - release 1.1 (run 10)
   * - worst setup slack, func and bist, slow corner
     - +0.337 ns
     - +0.253 ns
   * - worst hold slack, fast corner
     - +0.049 ns
     - +0.050 ns
   * - cells as routed
     - 31,730
     - 31,760
   * - utilization
     - 52.7%
     - 52.7%
   * - IR drop at BIST power, VDD and VSS
     - 0.67%, 0.83%
     - 0.66%, 0.83%
   * - power at BIST
     - 89.5 mW
     - 89.5 mW
   * - DRC (main rules and wells) and LVS
     - clean
     - clean

The worst setup path still runs from ``previous_frame[6]`` to way 4's candidate register, with the
same cells as in release 1.0, none of which the change touched. It lost 95 ps of arrival because
the router rerouted two of its nets around the new ones: the long net of inverter ``_30117_`` went
from 169 to 181 fF and the register's output net from 187 to 191 fF.

Frozen figures
--------------

The frozen check compares the routed DEF of release 1.1 with that of release 1.0. Ports, pins, pin
order, outline and the clock tree are unchanged, and no released cell moved. The only placement
changes are the 87 removed gates, which the configuration lists under ``except``. The goals hold the
figures to the bounds that the specification derives from the cones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - run 10
     - bound
   * - cells added
     - 117
     - 140
   * - cells removed
     - 87
     - 87
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 395
     - 500

Hand-off views
==============

``make eco-handoff`` wrote the views of release 1.1 from the changed database. The abstract is byte
for byte the file of release 1.0. Each signal pin's antenna figures in it were checked against the
sums over the cells on the pin's net (200 of 240 pins carry figures; the check fails on an abstract
with a pin deleted or one gate area altered). Each mode's written constraints were timed at each
corner on the hand-off netlist and parasitics alone, one mode and corner a session, and compared
with the sign-off report of this run (``make handoff-timing``, which fails on a missing, unread or
distant slack, and did on a copy of the views with the derates removed and a cut parasitics file):

.. code-block:: text

   mode     corner           setup hand-off  sign-off     diff  hold hand-off  sign-off     diff
   func     slow_1p08V_125C          0.2394    0.2531  -13.7ps          0.2522    0.2529   -0.7ps
   func     typ_1p20V_25C            1.6798    1.6887   -8.9ps          0.1479    0.1464   +1.5ps
   func     fast_1p32V_m40C          2.0490    2.0534   -4.4ps          0.0511    0.0504   +0.7ps
   shift    slow_1p08V_125C         11.1272   11.1420  -14.8ps          0.2522    0.2529   -0.7ps
   shift    typ_1p20V_25C           11.7566   11.7650   -8.4ps          0.1479    0.1464   +1.5ps
   shift    fast_1p32V_m40C         12.1258   12.1300   -4.2ps          0.0511    0.0504   +0.7ps
   PASS: every hand-off slack is within the tolerance of sign-off's

The bist and capture modes gave the figures of func and shift. The setup gap comes from the hand-off
extraction, which gives 2.5% more capacitance than sign-off's own on the same layout.

Extra DRC rule sets
===================

The sign-off command's drc check with the kit's extra rules ran on the GDS of this layout in its own
output folder, from a configuration that differs from ``signoff/cfm_eco.toml`` only in
``extra_rules = true`` and time-outs raised twelvefold. The command now runs the extra rule sets as
the kit's maximal deck, in one process on one core, so it gives one time and the markers of all
sets together. The check started at 05:28 and the deck at 05:41, after the GDS had been prepared.
The deck had not finished after 288 minutes (301 minutes in all) and was stopped at 10:29 so that
the release could land. It wrote no report, so the extra rule sets count as not run on release
1.1, as set 4 did on release 1.0.
