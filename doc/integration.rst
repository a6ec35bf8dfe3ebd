=================
Integration notes
=================

The matcher is one flat hard block, ``cfm``, of 2,596.86 by 1,731.24 um, routed on Metal1 to
Metal5 with its supply straps on TopMetal1. This note lists what the chip needs from the block's
views and what the block needs from the chip. Ports, registers and budgets are in the interface
description, and the floorplan and power grid in the specification.

Views
=====

``make handoff`` writes the views of the routed block into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents and how it is made
   * - ``cfm.gds``
     - the merged GDS of the routed block, with the kit's SRAM and standard-cell layouts
   * - ``cfm.lef``
     - abstract with the pins on their edges (feature input west, vector output east, APB, TAP
       and scan south) and the VDD and VSS straps on TopMetal1 as pins; occupied layers are bloated
       to obstructions
   * - ``cfm_slow.lib``, ``cfm_typ.lib``, ``cfm_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, each
       written in a session with that corner alone and from the functional constraints without
       their driving cells
   * - ``cfm.v``
     - the final netlist, scan included
   * - ``cfm.spef``
     - parasitics of the final layout from the flow's extraction
   * - ``cfm_func.sdc``, ``cfm_bist.sdc``, ``cfm_shift.sdc``, ``cfm_capture.sdc``
     - the constraints of each mode, written flat from the routed design

The timing models leave out the crossing bounds between the three clocks, which stay inside the
block. The LEF carries no antenna values, so the chip must protect the block's input pins with its
own diodes where its wires are long.

Supplies
========

The block's supply pins are its TopMetal1 straps, 8 um wide on a 75.6 um pitch, each VSS strap
12 um east of its VDD strap. Nothing of the block is on TopMetal2, which carries the chip's grid.
The chip must connect each rail to TopMetal2 at least at the five taps that the specification lists
(a quarter and three quarters of the die in both directions, and its middle). The block's own
static drop from those taps was 0.58% at BIST power (sign-off run 6), against the 1.6% that the requirement's 2% at
1.25 times that power leaves. The requirement's limit is for the block and the chip's grid
together, so the chip's own drop to the taps adds to this figure.

Clocks and resets
=================

``core_clk``, ``apb_pclk`` and ``tap_tck`` are asynchronous to one another. ``core_clk`` enters on
the west edge beside the feature input, and the feature input's budgets count from the edge at the
``core_clk`` pin, insertion included. The other budgets count from the mean clock arrival at the
port registers, which the timing models give.

``por_n`` is the chip's power-on reset. It must be asserted at power-up and never by a system
reset, because it alone resets the test access port (IEEE 1149.1 forbids a system reset from
initializing the TAP controller). ``core_rst_n`` and ``apb_presetn`` reset their own domains and
may be asserted alone at any time.

TDO changes on the falling edge of ``tap_tck`` and is held for a full period, so the chip's TAP
chain samples it on the next rising edge. The block's output budget for ``tap_tdo`` is counted from
the falling edge.

Test
====

The block has 8 scan chains from ``scan_in[i]`` to ``scan_out[i]`` with 755 or 756 flip-flops each.
In both scan modes ``scan_mode`` is high and the tester drives all three clocks at 25 MHz in phase.
Chain 0 starts with the ``tap_tck`` segment, whose first cell is the TDO flip-flop, and crosses to
``apb_pclk`` and then ``core_clk`` through lockup latches. The chain description lists every cell.

BIST is started through the TAP (instruction BIST_START, then Run-Test/Idle) and read with
BIST_STATUS. It runs for 5,640 core cycles, including the drain of the pipeline and the sweep that
clears the tables, during which ``s_axis_tready`` stays low.
