==============================
Census flow matcher interface
==============================

The matcher (``cfm``) takes salient pixels from the saliency unit on an AXI4-Stream slave port,
one per core cycle, and sends the motion vectors that it keeps to the vision DSP on an AXI4-Stream
master port. Software sets the probe and filter limits and reads per-frame counters over APB. A
test access port starts the memory BIST and reads its result. The block has three clock domains
(``core_clk``, ``apb_pclk`` and ``tap_tck``), asynchronous to one another, and a reset for each.
The range of each clock is given in the specification, Clocks, resets and crossings.

This document gives what is seen at the ports and registers. How the matcher computes its result
is in the specification, and the reference model in the repository follows it bit for bit.

Ports
=====

Budgets are the share of the clock period that the logic outside the block takes, so the block
keeps the rest. The west budgets count from the edge at the ``core_clk`` pin, because the intake
register and the ``s_axis_tready`` flip-flop sit on an early clock branch. The east and south
budgets count from the mean clock arrival at the port registers. The scan pins are timed against
``core_clk``, which clocks most of every chain. Every port is driven as by a
``sg13g2_buf_4`` and loaded with 20 fF. The budgets hold in every mode, and in the scan modes all
three clocks run at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 12 46

   * - port
     - width
     - dir
     - edge
     - clock
     - budget and notes
   * - ``core_clk``
     - 1
     - in
     - west
     - (clock)
     - timed at 8.51 ns (117.5 MHz), 40 ns in the scan modes
   * - ``core_rst_n``
     - 1
     - in
     - west
     - none
     - active low, asserted asynchronously, released through a synchronizer in ``core_clk``
   * - ``s_axis_tdata``
     - 64
     - in
     - west
     - ``core_clk``
     - input delay 65% (5.53 ns)
   * - ``s_axis_tvalid``
     - 1
     - in
     - west
     - ``core_clk``
     - input delay 65% (5.53 ns)
   * - ``s_axis_tready``
     - 1
     - out
     - west
     - ``core_clk``
     - output delay 65% (5.53 ns), straight from a flip-flop
   * - ``m_axis_tdata``
     - 64
     - out
     - east
     - ``core_clk``
     - output delay 45% (3.83 ns), from the output FIFO's output register
   * - ``m_axis_tvalid``
     - 1
     - out
     - east
     - ``core_clk``
     - output delay 45% (3.83 ns), from a flip-flop
   * - ``m_axis_tready``
     - 1
     - in
     - east
     - ``core_clk``
     - input delay 45% (3.83 ns)
   * - ``apb_pclk``
     - 1
     - in
     - south
     - (clock)
     - timed at 20 ns (50 MHz), 40 ns in the scan modes
   * - ``apb_presetn``
     - 1
     - in
     - south
     - ``apb_pclk``
     - active low, asserted asynchronously and released through a synchronizer, with the 50% budget of the APB pins
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - south
     - ``apb_pclk``
     - input delay 50% (10 ns)
   * - ``apb_paddr``
     - 12
     - in
     - south
     - ``apb_pclk``
     - input delay 50% (10 ns)
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - ``apb_pclk``
     - input delay 50% (10 ns)
   * - ``apb_prdata``
     - 32
     - out
     - south
     - ``apb_pclk``
     - output delay 50% (10 ns)
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - south
     - ``apb_pclk``
     - output delay 50% (10 ns), from flip-flops
   * - ``tap_tck``
     - 1
     - in
     - south
     - (clock)
     - timed at 40 ns (25 MHz)
   * - ``tap_tms``, ``tap_tdi``
     - 1
     - in
     - south
     - ``tap_tck``
     - input delay 50% (20 ns), sampled on the rising edge
   * - ``tap_tdo``
     - 1
     - out
     - south
     - ``tap_tck``
     - output delay 50% (20 ns) referenced to the falling edge (see below)
   * - ``por_n``
     - 1
     - in
     - south
     - none
     - active low power-on reset of the TAP, asynchronous, released through a synchronizer in
       ``tap_tck``
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - south
     - ``core_clk``
     - input delay 50% (20 ns in the scan modes), held at 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - south
     - ``core_clk``
     - input delay 50% (20 ns in the scan modes)
   * - ``scan_out``
     - 8
     - out
     - south
     - ``core_clk``
     - output delay 50% (20 ns in the scan modes), low in the RTL until the chains are stitched in
       the layout

TDO valid window
----------------

IEEE 1149.1 has TDO change on the falling edge of TCK, so our TDO flip-flop runs on inverted
``tap_tck`` in functional use. A signal launched half a period before the rising edge cannot also
leave half a period to the outside before that rising edge. Its output delay of 20 ns is therefore
referenced to the falling edge. The block guarantees that ``tap_tdo`` settles within 20 ns of a
falling edge, which is at the following rising edge at the latest, and holds until the next falling
edge plus the flip-flop's minimum clock-to-output delay. The chip samples it on that rising edge.
The routed delay from the falling edge, and with it the real setup margin at the rising edge, will
be given here once the layout has been timed.

In ``scan_mode`` a clock multiplexer gives the TDO flip-flop the true ``tap_tck``, and it is an
ordinary rising-edge scan cell.

Streams
=======

Input beat
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [23:0]
     - sig
     - census signature
   * - [34:24]
     - x
     - column, 0 to 2047
   * - [45:35]
     - y
     - row, 0 to 2047
   * - [46]
     - frame start
     - set on the first signature of every frame
   * - [63:47]
     - reserved
     - ignored

The saliency unit sends at least one signature per frame. Beats before the first frame start after
a reset belong to frame 0. They are counted but never give a vector.

Output beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [10:0]
     - x
     - column of the current pixel
   * - [21:11]
     - y
     - row of the current pixel
   * - [33:22]
     - dx
     - current minus previous column, 12-bit two's complement
   * - [45:34]
     - dy
     - current minus previous row, 12-bit two's complement
   * - [63:46]
     - frame
     - number of the current frame (1 to 2^18 - 1 after the first frame start)

Vectors leave in the order of the beats that produced them. A beat gives at most one vector, and
most beats give none (no match, a conflict or a filter reject).

Handshake and flow control
--------------------------

Both streams follow AXI4-Stream. A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high at the rising edge of ``core_clk``. ``s_axis_tready`` is a registered
credit signal and does not depend on ``s_axis_tvalid`` in the same cycle. It is low in these cases:

* while the core is in reset and during the initialization sweep that follows it (512 cycles),
* while the output FIFO has no more free entries than there are beats in flight plus one,
* for up to 6 cycles at each frame start, while the frame-start beat waits for the older beats,
* from a BIST request until the BIST and its sweep have finished.

The latency from the edge that accepts a beat to the edge that loads its vector into the output
register is 7 core cycles when the output is not stalled and the beat is not held at a frame
start. With ``m_axis_tready`` held low, 15 or 16 vectors wait in the output FIFO and none is lost.
At full input rate with 2,048 signatures a frame, at least 997 signatures are accepted per 1,000
core cycles, against a limit of 995.

``m_axis_tvalid`` never waits for ``m_axis_tready``, and ``m_axis_tdata`` holds while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

APB registers
=============

The APB slave is APB3 with a 12-bit byte address. Registers are 32-bit words, and ``paddr[1:0]``
is ignored. ``apb_pready`` comes from a flip-flop whose input is
``psel & !(penable & pready)`` while the APB domain is out of reset. An access therefore completes
in its second cycle (no wait states), and an access that meets the APB reset waits until the reset
ends. ``apb_prdata`` and ``apb_pslverr`` are loaded at the same edge as ``apb_pready``. A write
takes effect at the edge that ends its setup phase.

.. list-table::
   :header-rows: 1
   :widths: 9 13 7 7 64

   * - address
     - name
     - access
     - reset
     - bits and side effects
   * - 0x000
     - STATUS
     - RO
     - 0
     - [0] core_ready is 1 when the core is out of reset, its sweep is done and no BIST runs.
       [1] cfg_busy is 1 while a send is waiting (after a write to a limit or the APB reset),
       while the APB side reads the core as ready but not configured (after a core reset, from
       core_ready's rise at the end of the sweep until the core has taken the limits), and while
       a send is in progress.
   * - 0x004
     - LIMIT_X
     - RW
     - 32
     - [10:0] probe window half-width in x. A write sends all three limits to the core.
   * - 0x008
     - LIMIT_Y
     - RW
     - 32
     - [10:0] probe window half-height in y. A write sends all three limits to the core.
   * - 0x00C
     - AGREE
     - RW
     - 8
     - [10:0] filter agreement limit, both axes. A write sends all three limits to the core.
   * - 0x010
     - FRAME
     - RO
     - 0
     - [17:0] frame number of the last snapshot received. A read also copies that snapshot's
       counters into 0x014 to 0x028, which then hold until the next read of FRAME.
   * - 0x014
     - SIGNATURES
     - RO
     - 0
     - [23:0] beats of the frame
   * - 0x018
     - OVERFLOWS
     - RO
     - 0
     - [23:0] beats whose bucket was full, so their entry was not written
   * - 0x01C
     - MATCHES
     - RO
     - 0
     - [23:0] beats with exactly one candidate, passed or rejected
   * - 0x020
     - CONFLICTS
     - RO
     - 0
     - [23:0] beats with two or more candidates
   * - 0x024
     - NO_MATCHES
     - RO
     - 0
     - [23:0] beats with no candidate
   * - 0x028
     - REJECTS
     - RO
     - 0
     - [23:0] single matches that the filter dropped

Unused bits read 0, and write data above bit 10 is ignored. A read of an unmapped address, or a
write to any address other than LIMIT_X, LIMIT_Y and AGREE, gives ``apb_pslverr`` = 1, returns 0
and changes nothing. The counters wrap at 2^24. Every beat falls into exactly one of MATCHES,
CONFLICTS and NO_MATCHES, and the vectors of a frame are MATCHES minus REJECTS.

Configuration
-------------

The core holds an active configuration and a pending one. A send from the APB side carries all
three limits into the pending register, and the pending value becomes active when the next
frame-start beat is processed. The APB side sends after every write to a limit, after its own
reset ends and after every core reset (specification, Configuration). A send asked for while one
is in progress is made after it, with the register values of that time.

To have new limits apply from frame N, software writes them during frame N - 1, after the
frame-start beat of N - 1 has been processed, and waits until STATUS.cfg_busy reads 0 before the
frame-start beat of frame N reaches the block. The core then holds the values in its pending
register. With both clocks running and the core out of reset, cfg_busy reads 0 within 10
``apb_pclk`` plus 10 ``core_clk`` cycles of the last write, of ``apb_presetn`` rising and of the
end of the sweep after a core reset, whichever is last. After a core reset the first send becomes
active at once (Resets, below), so the frames after the reset use the limits that this send
carried. The defaults (LIMIT_X 32, LIMIT_Y 32, AGREE 8) apply only if software has not changed
them.

Counter snapshots
-----------------

At every frame start the core offers the counters of the frame that ends, with its number, and
clears them. The snapshot is taken only when the previous one has finished its handshake, otherwise
that frame is skipped. A handshake passes two synchronizers each way plus the acknowledge
flip-flops, so frames longer than 8 ``core_clk`` plus 8 ``apb_pclk`` cycles (28 core cycles at
125 MHz and 50 MHz) are never skipped. Software reads FRAME first, which freezes the matching
counters, and then reads 0x014 to 0x028 in any order. An unchanged FRAME means that no new snapshot
has arrived, except for frame 0's snapshot, which reads 0 as FRAME does after an APB reset, and
after a core reset, which restarts the numbers.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST pin. It is reset by
``por_n`` and by Test-Logic-Reset (TMS high for five rising edges of TCK), never by ``core_rst_n``.
The chip's boundary scan is outside this block.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - code
     - instruction
     - data register
     - effect
   * - 1111
     - BYPASS
     - bypass, 1 bit
     - selected in Test-Logic-Reset and for every code not listed here
   * - 0100
     - BIST_START
     - bypass, 1 bit
     - entering Run-Test/Idle from Update-IR or Update-DR with this instruction requests one BIST run
   * - 0101
     - BIST_STATUS
     - status, 14 bits
     - captures the BIST status in Capture-DR and discards the data shifted in

The instruction register captures 0001. The bypass register captures 0. Both registers shift LSB
first, from TDI towards TDO. ``tap_tdo`` is driven only in Shift-IR and Shift-DR and is 0 in every
other state. It has no tri-state.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bit
     - name
     - meaning
   * - [0]
     - done
     - the last BIST has finished, including its sweep (cleared when a BIST starts)
   * - [1]
     - running
     - a BIST is running (from the accepted request until done)
   * - [13:2]
     - fail[11:0]
     - sticky fail bit of each macro, by macro number

Macro numbers follow the tables. Way w of table set A is macro w, way w of set B is macro
WAYS + w, and the grid macros are 2 WAYS and 2 WAYS + 1. Fail bits change only while running is 1,
so they are read once done is 1. With five ways the status bits name these instances.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 20 12

   * - status bit
     - macro
     - instance
     - role
     - size
   * - 2
     - 0
     - ``u_core.g_way[0].u_way.u_sram_a.u_macro``
     - table set A, way 0
     - 512x64
   * - 3
     - 1
     - ``u_core.g_way[1].u_way.u_sram_a.u_macro``
     - table set A, way 1
     - 512x64
   * - 4
     - 2
     - ``u_core.g_way[2].u_way.u_sram_a.u_macro``
     - table set A, way 2
     - 512x64
   * - 5
     - 3
     - ``u_core.g_way[3].u_way.u_sram_a.u_macro``
     - table set A, way 3
     - 512x64
   * - 6
     - 4
     - ``u_core.g_way[4].u_way.u_sram_a.u_macro``
     - table set A, way 4
     - 512x64
   * - 7
     - 5
     - ``u_core.g_way[0].u_way.u_sram_b.u_macro``
     - table set B, way 0
     - 512x64
   * - 8
     - 6
     - ``u_core.g_way[1].u_way.u_sram_b.u_macro``
     - table set B, way 1
     - 512x64
   * - 9
     - 7
     - ``u_core.g_way[2].u_way.u_sram_b.u_macro``
     - table set B, way 2
     - 512x64
   * - 10
     - 8
     - ``u_core.g_way[3].u_way.u_sram_b.u_macro``
     - table set B, way 3
     - 512x64
   * - 11
     - 9
     - ``u_core.g_way[4].u_way.u_sram_b.u_macro``
     - table set B, way 4
     - 512x64
   * - 12
     - 10
     - ``u_core.u_grid.u_grid_sram0.u_macro``
     - grid 0
     - 512x32
   * - 13
     - 11
     - ``u_core.u_grid.u_grid_sram1.u_macro``
     - grid 1
     - 512x32

Starting BIST and reading the result
------------------------------------

From Test-Logic-Reset, the sequence below starts one BIST and reads its status. It needs
``por_n`` and ``core_rst_n`` released, and ``core_clk`` and ``tap_tck`` running within their ranges
(specification, Clocks, resets and crossings). The APB side and the feature stream may be idle or
held in reset. Each row is one rising edge of ``tap_tck``, with TMS and TDI set up before it. TDO
changes on the falling edge, so the tester samples it on the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - edges
     - TMS
     - TDI
     - state after the edges, and what happens
   * - 1
     - 0
     - x
     - Run-Test/Idle
   * - 2 to 5
     - 1, 1, 0, 0
     - x
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR. The instruction register has captured
       0001.
   * - 6 to 9
     - 0, 0, 0, 1
     - 0, 0, 1, 0
     - shifts BIST_START (0100, LSB first) and leaves for Exit1-IR. TDO gives 1, 0, 0, 0.
   * - 10, 11
     - 1, 0
     - x
     - Update-IR selects BIST_START, and entering Run-Test/Idle raises the start request
   * - 12 to 1,261
     - 0
     - x
     - wait in Run-Test/Idle for at least 1,250 TCK cycles (50 us). With ``core_clk`` at
       117.5 MHz and ``tap_tck`` at 25 MHz this covers the 5,640 core cycles of a run
       (specification, Memory BIST) and the crossings of the request and the status.
   * - next 4
     - 1, 1, 0, 0
     - x
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR
   * - next 4
     - 0, 0, 0, 1
     - 1, 0, 1, 0
     - shifts BIST_STATUS (0101) and leaves for Exit1-IR
   * - next 3
     - 1, 1, 0
     - x
     - Update-IR selects BIST_STATUS, then Select-DR-Scan and Capture-DR, which captures the
       status
   * - next 1
     - 0
     - x
     - Shift-DR. From the falling edge after it, TDO gives status bit 0 (done).
   * - next 14
     - 0 (13 times), then 1
     - x
     - shifts the 14 status bits out, bit 0 first, and leaves for Exit1-DR. The tester samples
       bit k at the k-th of these edges (from 1).
   * - next 2
     - 1, 0
     - x
     - Update-DR, Run-Test/Idle. Entering Run-Test/Idle with BIST_STATUS selected starts nothing.

A passing run reads the TDO bits 1, 0 and then twelve 0s (done 1, running 0, no fail bit). A
tester that cannot wait a fixed time can repeat the status read from Capture-DR until done reads 1.
Status crosses from the core through synchronizers, so a capture shows it as it was about three TCK
cycles earlier.

Staying in Run-Test/Idle does not request another run. A second request while a BIST runs is acknowledged and ignored.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain, so the logic behind it leaves reset on the second rising edge of its clock after the pin
rises. In ``scan_mode`` the synchronizers are bypassed and the resets come straight from the pins.

Core reset (``core_rst_n``)
---------------------------

The core reset clears the pipeline, the hold queue and the output FIFO (vectors in them are lost),
the occupancy counters, both grid valid arrays, the per-frame counters and the frame number, and
returns the active configuration to the defaults with no pending value. It also clears the BIST
status (done, running, fail) and stops a running BIST. ``s_axis_tready`` and ``m_axis_tvalid`` are
low from assertion. After the release, the initialization sweep writes 0 to every word of all 12
macros in 512 cycles. When the APB side reads core_ready 1 with the core not configured, it sends
its current limits. The first send to arrive after the reset
becomes active at once, and ``s_axis_tready`` first rises after the sweep and that send. An APB
reset does not stop a send that the core has begun to take (Where requests meet), and the core
begins to take a send that was out during its reset at the third rising edge of ``core_clk`` after
``core_rst_n`` rises. Unless such a send has arrived, the core takes no traffic while the APB side
is held in reset. Once ``apb_pclk`` runs, ``apb_presetn`` is released and the sweep is over,
``s_axis_tready`` rises within 10 ``apb_pclk`` plus 10 ``core_clk`` cycles, and the programmed
limits are in force from the first frame. This holds also when ``apb_pclk`` was stopped through the
reset and the sweep. The frame that the reset cut short loses its counts, and the beats that follow count
as frame 0. The APB registers and a received snapshot are not touched, nor is a snapshot whose
handshake the reset cut short, since the held data have no reset. The TAP is not touched.

APB reset (``apb_presetn``)
---------------------------

The APB reset returns LIMIT_X, LIMIT_Y and AGREE to their defaults and clears FRAME, the received
snapshot and the frozen counters. The held data of a send in progress are not reset, so the core
can finish loading them. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0 during the
reset. When the reset ends, the APB side sends the defaults to the core, which makes them active
at its next frame start. STATUS.cfg_busy reads 1 until that send is done. STATUS.core_ready follows
the core from the fourth rising edge of ``apb_pclk`` after ``apb_presetn`` rises. The core keeps
running, and the frame in progress keeps its active configuration.

TAP reset (``por_n``)
---------------------

The power-on reset puts the TAP controller in Test-Logic-Reset with BYPASS selected, drops a
BIST request that has not yet been acknowledged and sets ``tap_tdo`` to 0. It does not touch a BIST
that is already running, nor anything in the core or APB domains. The chip asserts ``por_n`` only
at power-up, but the block accepts it at any time.

Test-Logic-Reset resets the controller and selects BYPASS as well, but it leaves the start
handshake alone, so a BIST that was requested still runs.

Where requests meet
===================

These are the places where two requests can meet on one address or resource, with the outcome in
each case. "Free" means that either order can happen and both results are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - two beats to one bucket in consecutive cycles
     - The second beat sees the occupancy that the first one left. The first writes way n and the
       second way n + 1, or the second overflows when n + 1 equals WAYS. The result equals that of
       the two beats with any gap between them.
   * - a frame-start beat against older beats still in the pipeline
     - The frame-start beat waits in a two-entry hold queue between S0 and S1 until no older beat
       is left in S1 to S6, so every older beat has made its grid write and its counter update
       first. The beat behind it waits in the second entry. ``s_axis_tready`` is low for the hold,
       at most 6 cycles. A frame-start beat with no older beat in flight never waits.
   * - a frame-start beat and the beat behind it to one bucket
     - The occupancy array is cleared as the frame-start beat passes S2. That beat writes way 0
       and the next beat to the bucket writes way 1.
   * - a configuration write during a frame
     - The frame in progress keeps its active limits. The new limits are active from the first
       frame start after the core has received them. If the send completes in the cycle in which a
       frame-start beat enters S1, the order is free, and the limits apply from that frame or the next.
       STATUS.cfg_busy = 0 shows that the core has them.
   * - two writes to limits in one frame
     - The second send carries all three registers as they are when it starts, so the last values
       written are the ones that apply.
   * - an APB read against a snapshot update
     - A read of FRAME returns the received frame number and freezes its counters at the same edge.
       A snapshot that arrives at that edge is seen by the next read of FRAME. The counter
       registers read only the frozen copy, so a read never mixes two frames.
   * - a frame start while the snapshot crossing is busy
     - That frame's snapshot is skipped and its counters are still cleared. Whether a frame start
       that meets the last acknowledge falling is taken or skipped is free. FRAME shows which.
   * - BIST_START during traffic
     - ``s_axis_tready`` falls. Beats already accepted, including any in the hold queue, finish and
       their vectors drain from the output FIFO while the BIST runs. The march starts once S0 to
       S6, the hold queue and the FIFO's input stage are empty. After the BIST the tables and grid
       are empty, so beats up to the next frame start belong to the same frame, count in its
       counters and find no candidate, and the next frame matches only entries written after the
       BIST. Frame number, counters and configuration are kept.
   * - BIST_START during a core reset
     - The request waits until the reset has ended and then runs once, after the sweep of that
       reset. A request already raised when the core reset arrives is dropped, not run twice.
   * - BIST_START while a BIST runs
     - Acknowledged and ignored.
   * - Test-Logic-Reset during a BIST
     - The BIST runs on and completes. Only the TAP controller and its instruction are reset, and
       BIST_STATUS shows the result when selected again.
   * - an APB access during ``apb_presetn``
     - The access waits with ``apb_pready`` low and completes after the reset ends, on the default
       register values. A write then takes effect and starts a send.
   * - an access in the first cycle after a reset ends
     - After ``core_rst_n`` a beat is not accepted until ``s_axis_tready`` rises after the sweep
       and the first configuration send (at least 514 core cycles after the pin rises), and ``m_axis_tvalid`` stays low until the
       first vector. After ``apb_presetn`` an access waits in the same way until the synchronized
       release, then completes normally in its second cycle. After ``por_n`` the TAP stays in
       Test-Logic-Reset through the first two rising edges of TCK, whatever TMS is.
   * - a core reset during a configuration or snapshot handshake
     - Each side returns to idle from its own reset and completes a handshake that the other side
       left, so neither side hangs. The core takes a configuration send in progress after its
       reset ends, or else the APB side sends once it reads the core as not configured. Either way
       exactly one send configures the core. A snapshot in transfer is either received or dropped
       (free), and FRAME shows which.
   * - an APB reset during a configuration or snapshot handshake
     - The core finishes the handshake it started. A snapshot that was in transfer is received
       after the reset ends. The APB side starts its send of the defaults only after the core has
       dropped an acknowledge left from before the reset.
