=================
Integration notes
=================

The matcher is one flat hard block, ``cfm``, of 2,596.86 by 1,731.24 um, routed on Metal1 to
Metal5 with its supply straps on TopMetal1. It holds 12 SRAM macros in two columns of six and
31,760 standard cells as routed. This note gives what the chip needs from the block and what the
block needs from the chip. Ports, registers and budgets are in the interface description, and the
floorplan and power grid in the specification. Figures come from run 10, the sign-off of release
1.1 (see the run records).

Release 1.1
===========

Release 1.1 fixes a functional fault of release 1.0, in which a table entry left unwritten for
2 x (2^18 - 1) frames (2.4 hours at 60 frames per second) could match as one of last frame's
entries. It was made as a change on the routed layout of release 1.0, and the chip sees the same
block on the outside. The ports, pin shapes, pin order, outline, supply straps and taps, the scan
chains and the clock tree are unchanged, and so is every placed cell of release 1.0 but the 87
gates that the change replaced. The abstract (``cfm.lef``) of release 1.1 is byte for byte the same
file as that of release 1.0, so a chip floorplan and its power grid need no change.

The chip replaces the other views with those of ``make eco-handoff`` (in ``build/eco/handoff/``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.0
   * - ``cfm.gds``
     - 117 cells added and 87 removed in free space, 395 nets rerouted
   * - ``cfm.v``
     - the same cells but those, and the same ports
   * - ``cfm_*.spef``
     - extracted from the changed layout
   * - ``cfm_*.lib``
     - the same pins and arcs, with figures that moved by up to 0.17 ns at the slow corner
   * - ``cfm_*.sdc``
     - the same constraints, with some port budgets resolved against another register of the same
       clock branch
   * - ``cfm.lef``
     - none

125 MHz grade
=============

Release 1.2 is a faster grade of release 1.1 for a camera with a higher frame rate: the same
function, latency and stall with ``core_clk`` at 8.0 ns (125 MHz). It has the same outline, ports,
pin shapes, pin order, supply straps and taps as release 1.1, so the chip can place either grade
in the same slot with the same floorplan and power grid. Its views come from ``make handoff-125``
(in ``build/g125/handoff/``). Every view is the grade's own, since it is a layout of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - difference from release 1.1
   * - ``cfm.lef``
     - The outline, the pins with their directions, uses and shapes, and the supply straps are the
       same (checked by ``scripts/compare_abstracts.py`` in ``make signoff-125``). The antenna
       figures follow the grade's own routes and cells: of the 242 pins, 86 have other gate or
       diffusion areas (for example ``core_clk`` 1.4508 um2 of gate against 2.1762, and most
       ``m_axis_tdata`` bits 0.6324 um2 of diffusion against 0.7086), 65 the same areas given on
       another top layer, and 199 differ in some antenna figure (run 14). The chip runs its antenna
       check on its routes to the pins with the grade's own abstract.
   * - ``cfm.gds``, ``cfm.v``, ``cfm_*.spef``
     - a layout of their own, with the same ports
   * - ``cfm_*.lib``
     - the same pins, with the grade's own arcs and figures, at the functional constraints of
       8.0 ns
   * - ``cfm_*.sdc``
     - ``core_clk`` at 8.0 ns in func and bist, the west and east budgets in ns (below), the scan
       modes as in release 1.1

The chip's side of the ports keeps its delays in ns, so the budgets outside the block are those of
release 1.1: 5.53 ns before the west port, counted from the ``core_clk`` pin, and 3.83 ns after the
east port each way, counted from the mean clock arrival at the port registers. Inside the block the
grade leaves the feature input 2.47 ns, insertion included, and the vector output 4.17 ns. In the
grade the ``s_axis_tready`` flip-flop stands beside its output buffer at the west edge with a leaf
buffer of its own, and its clock arrives 0.41 ns after the pin at the slow corner (the flow's figure
after global routing in run 14). Its memories take the core clock 0.56 to 1.00 ns before their own leaves
(specification, 125 MHz grade), which changes nothing outside the block.

.. list-table:: Power at the BIST workload, all 12 macros at once, the heaviest load (sign-off's figures, typical corner)
   :header-rows: 1
   :widths: 28 24 24 24

   * - grade
     - total
     - macros
     - static IR drop VDD / VSS at the five taps
   * - release 1.1, 117.5 MHz (run 10)
     - 89.5 mW
     - 76.2 mW
     - 0.66% / 0.83%
   * - release 1.2, 125 MHz (run 14)
     - 95.4 mW
     - 81.0 mW
     - 0.82% / 0.84%

The macros' power comes from the SRAM Liberty models, so both rows are estimates. The BIST run
takes the same 5,640 cycles in both grades, 45.1 us at 125 MHz against 48.0 us at 117.5 MHz.

Release 1.3
===========

Release 1.3 is the 125 MHz grade with spare cells, and with the fix of the BIST idle cycle made on
them in metal only (specification, Release 1.3). It keeps release 1.2's function but for that fix,
its latency, stall, outline, ports, pin shapes, pin order, supply straps and taps, and its scan
chains. Its views come from ``make handoff-metal`` (in ``build/metal/handoff/``), and those of the
base without the fix from ``make handoff-spares``.

Spare cells
-----------

The base carries 179 spare sets of 20 cells in free row space, named ``spare_<set>_<cell>``. Each
set has two ``sg13g2_inv_1``, one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_buf_1``, two ``sg13g2_dfrbpq_1`` flip-flops, seven ``sg13g2_tielo`` and one
``sg13g2_tiehi`` cell: 358 inverters, 179 of each other gate, 358 flip-flops and 1,432 tie cells.
Their inputs are tied low, but for the reset pin of each set's second flip-flop (``ff1``), which is
tied high. The sets follow a 150 um grid over the rows, moved to where no released wire on Metal1
or Metal2 passes, so half of the rows have a set within 58 um and 99% within 150 um. The column gap
between the two macro columns and the logic right beside the macros' pins have none within 150 um
(at most 276 um). ``build/spares/sets.txt`` lists every set with its cells' places.

A later fix uses them as the release 1.3 fix did. It maps the new logic onto the nearest spares of
each type, cuts their tie connections and wires them on the lower metal layers, and a spare
flip-flop takes a leaf of the clock that the RTL gives it, with at most 7 loads before. A fix on the
BIST paths or the memory inputs can take a spare 150 um away. The ways' candidate registers and the
ready flip-flop meet setup by 0.19 ns, so a fix there needs spares within a few tens of microns.
Each region of 300 um holds 3 to 8 of each gate type, so a change the size of release 1.1's retire
write (82 cells, among them 8 XOR and 9 AOI22 cells in one region) needs all layers.

The fix in metal
----------------

The fix changed the masks of Metal1, Via1, Metal2, Via2 and Metal3 and no other (``make
signoff-metal`` compares the base's and release 1.3's GDS layer by layer, run 17). It used one
spare flip-flop, one AOI21, three inverters and two NAND2 cells of sets 072, 460 and 038, changed
the pins or the wiring of 40 nets of the base, and left every cell, the fill and every layer from
Via3 up as the base has them. A chip that takes the base can therefore take release 1.3 with new
masks for those five layers alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - difference from release 1.2
   * - ``cfm.lef``
     - The outline, the pins with their directions, uses and shapes, the supply straps and every
       pin's antenna figures are those of release 1.2 (``scripts/compare_abstracts.py``: no pin with
       another figure, runs 16 and 17); the file lists the supply pins in another order.
   * - ``cfm.gds``, ``cfm.v``, ``cfm_*.spef``
     - the spare cells and their ties, and in release 1.3 the fix's wiring; the same ports
   * - ``cfm_*.lib``
     - the same pins and arcs, with figures that differ from release 1.2's in the fourth significant
       digit, since the extraction sees the new wires beside released nets
   * - ``cfm_*.sdc``
     - the same as release 1.2's

Six-way derivative (release 2.0)
================================

Release 2.0 is a derivative of release 1.3 with six ways and 14 macros, for a chip that sees about
a quarter more salient pixels a frame (specification, Six-way derivative). It keeps release 1.3's
function, the 125 MHz grade's clocks and port budgets, the four modes, latency 7 and one signature
a cycle, and has the same ports on the same edges in the same order. It is a layout of its own, so
the chip gives it a slot of its own: its outline, pin positions and taps differ from release 1.3's.
Its views come from ``make handoff-6`` (in ``build/g6/handoff/``): ``cfm.gds``, ``cfm.lef``,
``cfm.v``, Liberty and SPEF at the slow, typical and fast corners (each Liberty written in a session
of its own), and the SDC of each mode. Figures come from run 26, the release layout.

The block is 2,800.98 by 1,867.32 um with its origin at the lower left corner (0, 0), routed on
Metal1 to Metal5 with its supply straps on TopMetal1. Nothing of the block is on TopMetal2. It
holds 37,658 standard cells as placed, 4,260 of them spares, and 14 macros.

.. list-table:: Pins of the derivative by interface (positions along the edge, in um)
   :header-rows: 1
   :widths: 28 12 12 48

   * - interface
     - edge
     - pins
     - position
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, ``core_clk``, ``core_rst_n``
     - west
     - 68
     - y from 812.70 to 1,051.26, ``core_clk`` at 933.66 (mid-height)
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - 66
     - y from 822.78 to 1,041.18, ``m_axis_tready`` at 933.66
   * - ``por_n``, TAP (``tap_*``)
     - south
     - 5
     - x from 30.24 to 53.28
   * - APB (``apb_*``)
     - south
     - 85
     - x from 64.80 to 383.52
   * - scan (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``)
     - south
     - 18
     - x from 391.20 to 456.48

``scripts/compare_abstracts.py --interface`` (a step of ``make signoff-6``) holds the derivative's
abstract to release 1.3's on pin names, directions, uses, layers, edges and the order along each
edge, and lists what differs by design: the outline (2,596.86 by 1,731.24 um in release 1.3), the
west and east pins 68.04 um higher (half the added height), the south pins at the same x, 37 supply
strap shapes per rail against 34, and the antenna figures of the derivative's own routes (86 pins
with other gate or diffusion areas). The chip runs its antenna check with the derivative's
abstract.

.. list-table:: Supply taps of the derivative on TopMetal1 (x, y in um)
   :header-rows: 1
   :widths: 20 40 40

   * - tap
     - VDD
     - VSS
   * - (W/4, H/4)
     - 735.76, 466.83
     - 747.76, 466.83
   * - (3W/4, H/4)
     - 2,096.56, 466.83
     - 2,108.56, 466.83
   * - (W/2, H/2)
     - 1,416.16, 933.66
     - 1,428.16, 933.66
   * - (W/4, 3H/4)
     - 735.76, 1,400.49
     - 747.76, 1,400.49
   * - (3W/4, 3H/4)
     - 2,096.56, 1,400.49
     - 2,108.56, 1,400.49

The straps are 8 um wide on a 75.6 um pitch as in release 1.3, with a pair over the column gap
between the two macro columns. Fed at these taps alone, the block drops 0.62% on VDD and 0.65% on
VSS at BIST power, 112.2 mW with 95.8 mW of it in the macros (sign-off's figures at the typical
corner, the macros' power from their Liberty models, an estimate). The worst node is a clock tree
buffer in the column gap, so the figure is the release layout's own.

.. list-table:: Macros of the derivative (lower left corners in um; 10 um halo where a macro faces logic)
   :header-rows: 1
   :widths: 40 30 30

   * - macros
     - x
     - y
   * - ways 0, 2, 4, set A and set B (512x64)
     - 460.32
     - 1,664.64, 1,243.76, 1,048.42, 627.55, 432.21, 11.34
   * - ways 1, 3, 5, set A and set B (512x64)
     - 1,305.12
     - the same six rows
   * - grid macros 0 and 1 (512x32)
     - 2,374.08
     - 432.21 and 11.34

Every macro lies inside the block, 784.48 or 236.8 by 191.34 um, and is covered by the block's own
TopMetal1 straps. The chip routes over the block on TopMetal2 only.

The port budgets are those of the 125 MHz grade in ns: 5.53 ns before the west port, counted from
the ``core_clk`` pin, and 3.83 ns after the east port each way, counted from the mean clock arrival
at the port registers. The intake registers and the ``s_axis_tready`` flip-flop hang on an early
branch of the core clock straight from the pin. The ready flip-flop stands beside its output
buffer at the west edge, its clock arrives 0.57 ns after the pin at the slow corner, and ready
leaves the block at 1.17 ns, 1.06 ns inside its 2.47 ns (sign-off's output setup item, run 26).
The memories take their clock 0.72 to 0.96 ns before their own leaves at the slow corner and 0.20
to 0.35 ns at the fast one, from the tree and from two spines of their own, which changes nothing
outside the block.

BIST_STATUS is 16 bits long, read through the TAP instruction BIST_STATUS (code 0101) as in
release 1.3: bit 0 done, bit 1 running, bits 2 to 7 the fail bits of set A ways 0 to 5 (macros 0
to 5), bits 8 to 13 those of set B ways 0 to 5 (macros 6 to 11) and bits 14 and 15 those of grid
macros 0 and 1 (macros 12 and 13). A passing BIST reads done alone. The BIST takes 5,640 cycles,
45.1 us at 125 MHz, and passes on the final netlist at 8.0 ns, and the fault runs report macros
13, 5, 12 and 11 each alone (sign-off's gate-level runs, run 26).

Scan has 8 chains of 776 to 777 flip-flops with 2 lockup latches, listed in the scan chain
description of the six-way derivative (``doc/scan_chains_6.rst``). The 213 spare sets (4,260
cells) are those of release 1.3, placed by the derivative's flow before global placement so that
every row site has a set within 141 um. They are outside the chains, and a later fix uses them as
release 1.3's fix did.

Release 2.1: the six-way derivative with less power in operation
================================================================

Release 2.1 takes release 2.0's place in the chip with no change at the chip's level (specification,
Power recovery on the six-way derivative). Its function, ports, pin names and positions on the same
layers, outline, supply taps, clocks, port budgets, modes, latency and rate are release 2.0's.
Its views come from ``make handoff-6p`` (in ``build/g6p/handoff/``): ``cfm.gds``, ``cfm.lef``,
``cfm.v``, Liberty and SPEF at the slow, typical and fast corners (each Liberty written in a session
of its own) and the SDC of each mode. Figures come from run 30, the release layout, and the power
in operation from run 31.

What changes for the chip:

* Nothing at the abstract. ``scripts/compare_abstracts.py`` (a step of ``make signoff-6p``) finds
  release 2.1's outline, pins, directions, uses and shapes equal to release 2.0's. Only the
  antenna figures of its own routes differ (68 pins with other gate or diffusion areas), so the
  chip runs its antenna check with release 2.1's abstract.
* The supply taps and straps are release 2.0's, and the drop at BIST power, fed at the five taps
  alone, is 0.60% on VDD and 0.67% on VSS (sign-off, run 30; release 2.0 0.62% and 0.65%), the
  worst instance on both rails the clock buffer ``clkbuf_3_1_0_core_clk`` in the column gap.
* Timing at the ports is within release 2.0's budgets (sign-off, every mode and corner): setup
  +0.262 ns and hold +0.070 ns at worst inside the block.
* The block holds 41,862 standard cells as placed, 4,260 of them spares, and the same 14 macros.
  Scan has 8 chains of 908 flip-flops (``doc/scan_chains_6p.rst``).
* BIST_STATUS, the TAP instructions and the BIST are release 2.0's. The BIST takes 5,640 cycles and
  passes on the final netlist at 8.0 ns, and the fault runs report macros 13, 5, 12 and 11 each
  alone (sign-off's gate-level runs, run 30).

.. list-table:: Power of releases 2.0 and 2.1 at the typical corner, mW (runs 29 and 31)
   :header-rows: 1
   :widths: 40 20 20 20

   * - workload
     - release 2.0
     - release 2.1
     - change
   * - BIST, all 14 macros (sign-off's IR load)
     - 112.25
     - 113.46
     - +1.1%
   * - the bench's sustained workload, 2,048 signatures a frame
     - 72.58
     - 64.36
     - -11.3%
   * - dense stimulus, 2,560 a frame, about 80% returning
     - 76.77
     - 72.19
     - -6.0%

The macros' share of these figures comes from the SRAM Liberty models and is an estimate. The
hand-off Liberty of both releases holds timing only, with no leakage or internal power, so the
chip takes the block's power from this table.

Releases 1.3.1, 2.0.1 and 2.1.1
===============================

Releases 1.3.1, 2.0.1 and 2.1.1 take the places of releases 1.3, 2.0 and 2.1, with the same
outlines, pins, supply taps, clocks, port budgets and modes. Each is a new layout of its release's
RTL with three fixes. After a core reset the APB side sends its limits whenever it reads the core
ready but not configured, so traffic resumes also when ``apb_pclk`` was stopped through the reset
and its sweep (specification, Configuration). The path to the macros' ``A_BIST_EN`` pins is
bounded in the func, bist and flow constraints and in the hand-off SDCs (specification, Memory
BIST). The tester pulses one clock domain at a time for the capture pulse (Scan, below).

What changes for the chip:

* STATUS.cfg_busy also reads 1 from core_ready's rise after a core reset until the core has taken
  the limits (interface description, STATUS).
* The capture procedure pulses one clock domain at a time. Shift is unchanged.
* Nothing at the abstract. ``make signoff-6`` compares release 2.0.1's interface with release
  1.3.1's, ``make signoff-6p`` release 2.1.1's abstract with release 2.0.1's, and ``make
  signoff-131`` release 1.3.1's with release 1.1's.
* Release 1.3.1 places its spare sets before placement, as the six-way releases do, and its held
  copy of ``bist_en`` is a scan cell. Its chains are in ``doc/scan_chains_131.rst``, those of
  releases 2.0.1 and 2.1.1 in ``doc/scan_chains_6.rst`` and ``doc/scan_chains_6p.rst``.

Their views come from ``make handoff-131`` (in ``build/r131/handoff/``), ``make handoff-6`` and
``make handoff-6p``, with the constraints of each mode at each corner (Hand-off views, below).

.. list-table:: Sign-off of releases 1.3.1 (run 41), 2.0.1 (run 38) and 2.1.1 (run 37)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.3.1
     - 2.0.1
     - 2.1.1
   * - setup and hold inside the block, worst
     - +0.383 and +0.083 ns
     - +0.653 and +0.036 ns
     - +0.267 and +0.084 ns
   * - IR drop at BIST power, VDD and VSS
     - 0.69% and 0.73%
     - 0.65% and 0.74%
     - 0.54% and 0.60%
   * - power at the BIST workload
     - 95.9 mW
     - 112.6 mW
     - 113.5 mW
   * - cells as placed, spares
     - 34,245, 3,560
     - 37,360, 4,260
     - 43,040, 4,260
   * - scan chains
     - 8 of 755 to 756
     - 8 of 776 to 777
     - 8 of 908 to 909

The power figures rest on the SRAM Liberty models and are estimates. Power in operation of releases
2.0.1 and 2.1.1 was read from the tool's totals (72.5 and 65.2 mW on the sustained workload, 76.7
and 73.1 mW on the dense stimulus, record of runs 37 and 38), since the power table's own check
failed on their BIST window.

Supplies and taps
=================

The block's supply pins are its TopMetal1 straps, 8 um wide on a 75.6 um pitch, each VSS strap
12 um east of its VDD strap. Nothing of the block is on TopMetal2, which carries the chip's grid.
The chip must join each rail to TopMetal2 at least at these five taps, one at a quarter and three
quarters of the die in both directions and one in its middle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - tap
     - VDD (x, y in um)
     - VSS (x, y in um)
   * - (W/4, H/4)
     - 660.16, 432.81
     - 672.16, 432.81
   * - (3W/4, H/4)
     - 1,945.36, 432.81
     - 1,957.36, 432.81
   * - (W/2, H/2)
     - 1,264.96, 865.62
     - 1,276.96, 865.62
   * - (W/4, 3H/4)
     - 660.16, 1,298.43
     - 672.16, 1,298.43
   * - (3W/4, 3H/4)
     - 1,945.36, 1,298.43
     - 1,957.36, 1,298.43

Fed at these taps alone, the block's own static drop at BIST power (89.5 mW, the heaviest load)
was 0.66% on VDD and 0.83% on VSS in run 10. The requirement allows 2% per rail at 1.25 times
that power, which leaves 1.6% at BIST power for the block and the chip's grid together, so the
chip's own drop to the taps adds to these figures. The macros' share of the power (76.2 mW)
comes from the SRAM Liberty models and is an estimate.

Clocks
======

``core_clk``, ``apb_pclk`` and ``tap_tck`` are asynchronous to one another, each within the range
that the specification gives (Clocks, resets and crossings), and every crossing between them is
inside the block. In the scan modes the tester drives all three from one 25 MHz waveform, as given
under Scan below. The timing models leave the crossing bounds out, so the chip sees three
independent clocks.

``core_clk`` enters on the west edge beside the feature input. Its tree has an early branch of its
own for the intake registers and the ``s_axis_tready`` flip-flop, which hang straight off a root
buffer at the pin with 0.21 ns of insertion, against 1.98 ns for the rest of the core. The
chip must therefore clock the saliency unit's side of the feature port from the same source as
``core_clk`` and budget the port from the edge at the pin, as below.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Any
reset may be asserted alone at any time. What each one does alone is given in the interface
description, Resets. In short:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect when asserted alone
   * - ``core_rst_n``
     - Clears the core (pipeline, FIFO, counters, frame number) and the core side of the BIST, and
       runs the 512-cycle sweep. ``s_axis_tready`` stays low until the sweep has ended and a
       configuration from the APB side has arrived. A send that was out during the reset can
       still arrive with ``apb_pclk`` stopped or ``apb_presetn`` asserted (interface description,
       Core reset), and otherwise the core needs ``apb_pclk`` running and ``apb_presetn`` released
       before it takes traffic. The APB registers and the TAP are untouched.
   * - ``apb_presetn``
     - Returns the limits to their defaults and clears the received counters. The core goes on,
       and the defaults reach it as a new configuration at its next frame start.
   * - ``por_n``
     - Resets the TAP alone. It is the chip's power-on reset and must never come from a system
       reset, because IEEE 1149.1 forbids a system reset from initializing the TAP. The block has
       no TRST pin.

A held value crossing between domains is never cleared by its sender's reset, so a reset of one
domain cannot corrupt what the other is loading.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - ports
     - edge
     - budget outside the block
   * - ``s_axis_*`` (feature input)
     - west
     - 65% of the core clock period, counted from the clock edge at the ``core_clk`` pin. The
       block keeps 2.98 ns for ``s_axis_tready`` to leave, insertion included, which rests on the
       early branch.
   * - ``m_axis_*`` (vector output)
     - east
     - 45% each way, counted from the mean clock arrival at the port registers
   * - ``apb_*``, ``tap_*``, ``scan_*``
     - south
     - 50% of their clock, from the mean arrival at the port registers. ``tap_tdo`` counts from
       the falling edge of ``tap_tck``.

The budgets hold in every mode at the slow, typical and fast corners, with every input driven as by
``sg13g2_buf_4`` and every output loaded with 20 fF. In run 9 (release 1.0, whose TAP the change
of release 1.1 does not touch) the block left 2.02 ns from the
falling edge of ``tap_tck`` to ``tap_tdo`` at the slow corner, so TDO is stable well before the
next rising edge, where the chip's TAP chain samples it.

Scan
====

The block has 8 chains from ``scan_in[i]`` to ``scan_out[i]`` with 755 or 756
flip-flops each. The chain description lists the cells of each chain in shift order, its clock
domains and its lockup latches. To shift:

1. Hold ``scan_mode`` high for the whole test. This bypasses the reset synchronizers (the resets
   then come straight from their pins) and gives the TDO flip-flop the uninverted ``tap_tck``.
2. Hold ``core_rst_n``, ``apb_presetn`` and ``por_n`` high, since a reset pin now clears its
   flip-flops at once.
3. Set ``scan_en`` high to shift, and low for the capture pulse. The clock gates are open while
   ``scan_en`` is high.
4. In shift, pulse all three clocks together at 25 MHz. For the capture pulse, pulse one clock
   domain at a time (``core_clk``, ``apb_pclk`` or ``tap_tck``) and hold the other two low for
   that pattern's capture. The crossings between the domains are not timed for hold, so with two
   domains pulsed together a crossing path shorter than the difference of the trees' insertion
   delays could take the value launched by the same pulse.

Chain 0 starts with the ``tap_tck`` segment, whose first cell is the TDO flip-flop, then passes
through a lockup latch into ``apb_pclk`` and through another into ``core_clk``. The other chains
are ``core_clk`` only.

The chain description is generated from the routed layout of release 1.1 (run 10), where it is the
same as on release 1.0's, since the change added no flip-flop. The scan shift simulation flushed
every chain of that layout's netlist with no wrong or unknown bit. The 125 MHz grade is a layout of
its own, with the same 8 chains of 755 or 756 flip-flops and 2 lockup latches in another order, so
its tester program takes the grade's own chain description (``doc/scan_chains_125.rst``), whose
chains the scan shift simulation flushed in run 14. Release 1.3 and its base keep the grade's
chains and chain description. Their spare flip-flops are not scan cells and hang on no chain, and
the fix's held copy of ``bist_en`` is the one functional flip-flop outside the chains, which
``scan_mode`` takes out of ``A_BIST_EN`` (specification, Release 1.3). The scan shift simulation
flushed every chain of both layouts in runs 16 and 17.

Memory BIST
===========

BIST runs March C- on all 12 macros at once. It is started and read through the TAP alone
(instruction BIST_START, Run-Test/Idle, then BIST_STATUS), with the sequence and the status bit of
each macro given in the interface description, Test access port. A run takes 5,640 core cycles
(specification, Memory BIST), 48.0 us at 117.5 MHz, and ends with the sweep that clears the
tables. Sign-off's gate-level runs of release 1.1 (run 10) include the BIST run on the final
netlist, with every macro passing, and the two runs with one macro stuck, which BIST reports as
failed. The run record of run 9 shows these runs' lines for release 1.0.

Hand-off views
==============

``make handoff`` writes the views of the routed block into ``build/handoff/``. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - file
     - built from
     - checked by
   * - ``cfm.gds``
     - the flow's GDS merge of the routed layout with the kit's SRAM and standard-cell layouts
     - sign-off's DRC (main rules and wells) and LVS on run 10; the kit's extra rule sets as
       the run record says
   * - ``cfm.lef``
     - an abstract of the routed database: pins on their edges (feature input west, vector output
       east, APB, TAP and scan south), the VDD and VSS straps on TopMetal1 as pins, occupied layers
       blocked whole
     - our own check that every locked supply tap lies on a TopMetal1 pin shape of its net (10 of
       10), and that each signal pin's antenna areas equal the sums over the cells on its net
   * - ``cfm.v``
     - the final netlist of the routed database, scan included
     - sign-off's gate-level runs of all 12 testbench runs from four starts, and its equivalence
       with the RTL (scan held off)
   * - ``cfm_typ.spef``, ``cfm_slow.spef``, ``cfm_fast.spef``
     - an extraction of the final DEF with the kit's nominal rules by OpenROAD's extractor, the one
       that sign-off runs. The slow and fast files scale its capacitance by 1.12 and 0.88, as
       sign-off's corners do, with resistance nominal. Views written before release 1.2 came from
       the layout tool's own extraction, which gives short nets up to 7% more capacitance (tools
       page, Notes).
     - total capacitance and resistance against sign-off's own extraction of the same layout
       (within 2.5% and 0.4% at each corner, checked by make signoff; the grade's files equal
       sign-off's in run 14)
   * - ``cfm_slow.lib``, ``cfm_typ.lib``, ``cfm_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, each
       written in a session with that corner's libraries and parasitics alone, from the functional
       constraints without their driving cells
     - read back by the timer without error. Their port figures were not compared with sign-off's.
   * - ``cfm_MODE_CORNER.sdc`` for the modes func, bist, shift and capture at the slow, typical and
       fast corners
     - the constraints of each mode, written flat from the routed database, with the port budgets
       resolved against its clock tree at that corner, since the register whose clock arrives
       nearest the port registers' mean, from which a budget counts, differs between the corners.
       Views built before the release 1.3.1 commit hold one file per mode, resolved at the slow
       corner.
     - each mode timed at each corner on ``cfm.v``, the SPEF and that corner's SDC by ``make
       handoff-timing``. Releases 1.3.1, 2.0.1 and 2.1.1 agree with sign-off within 3.3 ps (record
       of runs 36 to 41).
       In run 10 the worst setup and hold slacks of all 24 mode and corner pairs were within 15 ps
       of sign-off's (setup up to 14.8 ps lower, because the layout tool's extraction gave 2.5%
       more capacitance); in run 14, with the grade's views extracted as sign-off extracts, within
       1 ps, after the layout tool's extraction had read setup 61 ps low

The timing models leave out the crossing bounds between the three clocks, which stay inside the
block. Their figures at the memory pins rest on the SRAM Liberty models, as do the power and IR
drop figures above, and are estimates. Every signal pin of the abstract that
reaches a cell carries the gate area (``ANTENNAGATEAREA``) and the diffusion area
(``ANTENNADIFFAREA``) that it sees inside the block, in um2. Each is the sum of the cell figures on
the pin's net: the input buffer's gate, the driver's output diffusion and the antenna diode that
the block placed beside each input. Of the 240 signal pins, 91 carry a gate area and 143 a
diffusion area. The 40 inputs without figures (two ``apb_paddr``, 21 ``apb_pwdata`` and 17
``s_axis_tdata`` bits) reach no cell. The layer given with a figure is the highest layer on the
block's route from the pin to those cells, and the partial metal and cut areas and the block's
own ratios are given too. The chip must still run its antenna check on its own routes to these
pins with these figures, and add a diode or a layer jump near a pin where its route exceeds the
ratio.
