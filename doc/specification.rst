=================================
Census flow matcher specification
=================================

The census flow matcher (``cfm``) finds, for each salient pixel of a video frame, where the same
pixel was one frame earlier. The saliency unit sends one pixel per core cycle, identified by its
24-bit census signature and its position. We hash the signature to one of 512 buckets and write the
pixel into this frame's table. In the same pass we read that bucket from last frame's table and look
for the one entry with the same signature near the place that last frame's motion predicts. A unique
match gives a motion vector, which a temporal filter checks against last frame's vectors in a coarse
grid before it leaves for the vision DSP.

The block is built in IHP SG13G2 at 117.5 MHz (8.51 ns) with 12 single-port SRAM macros and about
31,000 standard cells. Its ports, registers and test access port are specified in the interface
description. The reference model in the repository follows this document bit for bit, and the
testbench checks the RTL against the cases that the model writes.

A short example shows the idea. In frame 41 a corner of a lane marking with signature 0x3A51C7
is seen at (812, 604). Its bucket is 0x1C7 ^ 0x128 ^ 0x0E = 0x0E1, so the entry
0x000A52E32C3A51C7 (tag 41, y 604, x 812, signature) goes into a free way of bucket 0x0E1 of the
frame's table set. In frame 42 the same signature arrives at (817, 601). The probe reads bucket
0x0E1 of the other set, finds that entry and no other, and the motion is (5, -3). Cell 140 of last
frame's grid either is empty or holds a vector within the agreement limit of (5, -3), so the vector
passes, and the output beat is 0x000ABFF40152CB31 (frame 42, dy -3, dx 5, y 601, x 817).

Function
========

Hash and cell
-------------

The bucket is ``sig[8:0] ^ sig[17:9] ^ {3'b0, sig[23:18]}``. The grid cell is
``{y[10:7], x[10:6]}``, so the grid has 16 rows of 32 cells of 64 by 128 pixels. Both functions are
in the RTL package and are used by every module that needs them.

Occupancy
---------

Each bucket of the current set has a 3-bit occupancy counter in flip-flops (512 counters, one array
for the current set). A beat reads its bucket's count n. When n is below WAYS, the beat writes way n
and the count becomes n + 1. When n equals WAYS the bucket is full, the entry is dropped and the
overflow counter counts it, but the beat still probes the previous set. A counter saturates at
WAYS.

The read, increment, full test and write happen in one cycle (S2), so two beats to the same bucket
in consecutive cycles see each other without any bypass. The bucket index register is duplicated
once for each quarter of the array to keep its fanout short.

The array clears at each frame start, in the cycle in which the frame-start beat is in S2. That beat
sees a count of 0 and writes 1 into its own bucket, and every other counter becomes 0. An earlier
plan cleared the array under that beat and lost its own count, so the next beat to the bucket wrote
way 0 again.

Table entries and tags
----------------------

There are two table sets, A and B, each with one 512x64 macro per way. They alternate by frame under
a set parity flip-flop. The current set receives the writes of this frame, and the previous set is
read by the probe.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [23:0]
     - sig
     - census signature
   * - [34:24]
     - x
     - column
   * - [45:35]
     - y
     - row
   * - [63:46]
     - tag
     - number of the frame that wrote the entry, 0 for an empty entry

The frame number is an 18-bit count that skips 0, so 2^18 - 1 is followed by 1. Only an entry
written in the previous frame is a candidate for the probe, however long the block runs. The probe
takes an entry as written in the previous frame when its tag equals the previous frame number.
Entries that were not rewritten (ways above the bucket's occupancy) keep the tag of an older frame
and are ignored, as long as that tag cannot come round again. Because 2^18 - 1 is odd, a tag and the
set parity come round together after 2 x (2^18 - 1) = 524,286 frames (2.4 hours at 60 frames per
second). Release 1.0 left such an entry in place, and it then matched as one of last frame's. From
release 1.1 a retire write clears every entry long before that, as described below.

Retiring old entries
--------------------

A frame swap happens only when S1 is empty, so the S2 drive registers of the tables are idle in the
swap cycle. That cycle carries a retire write. At the swap edge the S2 registers load the sweep
counter's address, a tag of 0 and the enables of all WAYS macros of the set that becomes current
(set A when the ending frame's parity is 1, set B when it is 0), with the read enables low. The
macros write at the next edge, one edge before the frame-start beat's own write and probe, which
take the S2 registers one cycle later. The rest of the retired word keeps the fields of the last
beat that passed S2, which do not matter because a tag of 0 never matches.

The retire write takes no cycle from traffic. It rides the bubble that the frame-start hold leaves
in front of the frame-start beat, and a frame-start beat that did not wait finds S1 empty as well.
It touches only the set whose entries are two or more frames old, so it removes nothing that a probe
could still use, and it leaves the grid macros, the valid arrays and the occupancy alone. It shares
the sweep's address counter. After a sweep the counter has wrapped to 0, and from then on it steps
once at every second swap, after the swap that retires set A. Both sets therefore retire bucket k
in turn, and each (set, bucket) pair is retired once every 1,024 frames.

An entry written in frame F is cleared at the latest at the start of frame F + 1,024, when its set
becomes current again with the counter at its bucket. The last frame that can probe it is F + 1,023,
when its tag is 1,022 frames behind the previous frame number, and no tag can equal the previous
frame number unless it was written in the previous frame. A sweep, after every core reset and every
BIST run, clears all entries and restarts the counter at bucket 0. A BIST leaves the frame number
and parity alone, so the 1,024-frame bound holds across it too. The macros are never in a BIST
while a swap happens, since the BIST waits until S0 to S6 and the hold queue are empty, and the
intake takes no beat from the BIST request until the sweep has ended.

For example, after a core reset the first frame start (parity 0) retires bucket 0 of set B, the
second retires bucket 0 of set A and steps the counter, the third retires bucket 1 of set B, and so
on. Back-to-back frame starts each retire, because each waits for S1 to S5 to empty.

Probe and window test
---------------------

The probe reads all WAYS entries of the bucket from the previous set. Way w is a candidate when all
of these hold:

* its tag equals the previous frame number, and that number is not 0,
* its signature equals the beat's signature,
* ``|dx - pdx| <= LIMIT_X`` and ``|dy - pdy| <= LIMIT_Y``, where dx and dy are the beat's position
  minus the entry's position.

The prediction (pdx, pdy) is last frame's grid vector at the beat's cell, or (0, 0) when that cell
holds no vector. The differences are taken on exact integers. dx and dy always fit 12-bit two's
complement because positions are 11 bits.

No candidate counts as a no-match. Two or more count as a conflict and give no vector. Exactly one
counts as a match and gives the vector (dx, dy) of that way, which then goes to the filter. For
example, with LIMIT_X = 32 and a prediction of pdx = 7, an entry at dx = 39 is a candidate and one
at dx = 40 is not.

Grid and filter
---------------

The grid holds one vector for each of the 512 cells. It is kept in two 512x32 macros that swap
roles at every frame start. The current grid receives this frame's vectors and the other one is read
as last frame's grid. A grid word is ``{8'b0, dy[11:0], dx[11:0]}``.

Which cells hold a vector of the last frame is kept in two 512-bit flip-flop arrays, one for each
grid macro, and the current one is cleared at frame start. We did not put a tag into the macro word.
Only its 8 spare bits are free, so a tag there would repeat every 256 frames, and a cell that never
gets a feature (a sky region easily gives such cells) would then take a stale vector as valid.

The filter passes a single match when the beat's cell was empty last frame, or when
``|dx - gdx| <= AGREE`` and ``|dy - gdy| <= AGREE`` against the grid vector (gdx, gdy) of the beat's
cell. This is the cell that gave the prediction, not the matched entry's. A passed vector is
written into the current grid at the beat's cell, the last write in a frame wins, and the vector
leaves on the output stream. A rejected vector is counted and dropped. The probe window is
wide and the agreement window narrow on purpose, so that ambiguous matches show up as conflicts
instead of hiding behind the filter.

Frame start
-----------

The frame-start beat (bit 46 set) first closes the old frame, and is then processed as a beat of
the new one. The swap happens when the frame-start beat enters S1, which is when no older beat is
left in S1 to S6 (see the frame-start hold below).

1. The per-frame counters of the ending frame are offered to the snapshot crossing with the frame
   number and then cleared. Beats before the first frame start after a reset count as frame 0.
2. The previous frame number takes the current one, and the current one counts up, skipping 0.
3. The set parity toggles.
4. The grids swap roles, and the valid array of the new current grid is cleared.
5. A pending configuration, if one arrived since the last frame start, becomes active.
6. The occupancy array clears one cycle later, when the frame-start beat is in S2, as described
   above.

The first frame after a reset has no previous frame (number 0), so it keeps no vectors.

Traffic after a BIST or a core reset
------------------------------------

A BIST or a core reset may come in the middle of a frame, and the stream may go on after it
without a frame start.

After a BIST the frame goes on. The beats that follow belong to the same frame number and are
counted in the same counters, so the snapshot at the next frame start covers the beats from both
sides of the BIST. The sweep has cleared both table sets, both grids, the valid arrays and the
occupancy, so these beats give no vectors and are written into the current set from way 0. The
entries written before the BIST are lost. The first frame started after the BIST therefore matches
only against the beats that came after the BIST, and its cells have no prediction. The second frame
started after the BIST matches as usual.

After a core reset the beats that follow count as frame 0, as at any reset. The counts of the frame
that the reset cut short are lost and no snapshot is offered for it. Frame 0 gives no vectors and,
as its number is 0, neither does the first frame started after the reset. The second frame started
after the reset matches against the first.

Per-frame counters
------------------

Six 24-bit counters wrap at 2^24: signatures, overflows, matches, conflicts, no_matches and rejects.
Every beat counts once in signatures and once in exactly one of matches, conflicts and no_matches.
Matches include the rejected vectors, so a frame's output vectors are matches minus rejects. The
counters are offered with the 18-bit frame number at each frame start, as described in the interface
description, Counter snapshots.

Pipeline
========

One beat enters per cycle, and nothing stalls once a beat has passed S1. Back pressure works by
credit, so the datapath has no enables on its critical paths. Edges are counted from the one that
accepts the beat into S0 (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - loaded at edge
     - work
   * - S0
     - 0
     - Intake register straight from the pins, loaded every cycle. ``s_axis_tready`` leaves a
       flip-flop directly. The 65% input budget leaves under 3 ns for this register and its scan
       multiplexer.
   * - hold
     - (none)
     - Two-entry queue between S0 and S1, used only by a frame-start beat and the beat behind it.
   * - S1
     - 1
     - Hash to the bucket register (one copy per occupancy quarter), cell index and fields. The
       address of last frame's grid macro and the valid-bit lookup start here.
   * - S2
     - 2
     - Occupancy counter select, increment and full test, a registered one-hot write way or
       overflow, and the array update in the same cycle. The S2 registers, copied per macro channel as the
       placement needs, drive the table macros' address, data and enables directly.
   * - S3
     - 3
     - The macros' own input latch. The current set writes one way and the previous set reads every
       way of the bucket.
   * - S4
     - 4
     - Read data registered right at the macro pins. The macros' clock-to-output is 6.5 ns at the
       slow corner, so no logic sits before this register. It is shared with the BIST comparator.
   * - S5
     - 5
     - Per-way compare of tag, signature and window, with dx and dy.
   * - S6
     - 6
     - Exactly-one selection, conflict and no-match, and the temporal filter. The grid write and
       the valid-bit set are driven from S6 registers.
   * - S7
     - 7
     - Output FIFO. ``m_axis_tvalid`` comes from the FIFO's output register, which an empty FIFO
       loads directly.

Counting edge by edge, the beat is in S0 after edge 0, in S1 after edge 1, and so on, and its vector
is in the output register after edge 7. The latency without contention is therefore 7 core cycles,
within the limit of 8. The workload run measures it on the RTL and on both netlists (figure
latency_cycles), and finds 7.

Frame-start hold
----------------

The first beat of a new frame reads last frame's grid and valid bit at S1, but the last beats of
the old frame write that grid only at S6. The plan first put those late writes into a small tail
buffer beside each grid macro and had the read look there first. That cannot work, because when
the new beat reads at S1 the old beats' vectors have not been computed yet. No buffer can hold data
that does not exist, so the frame-start beat has to wait.

The frame-start beat therefore waits in a two-entry hold queue between S0 and S1 until no older
beat is left in S1 to S6, so every older grid write and valid-bit update is done. S0 is still
loaded every cycle, and no beat waits in S0. The registered ready may already have let in the beat
behind the frame-start beat, and that beat waits in the queue's second entry. ``s_axis_tready`` drops
for the hold. The last older beat needs at most five more edges to leave S6, and the registered
ready adds one, so the stall is at most 6 cycles per frame start. With 2,048 signatures a frame this
gives at least 2,048 accepted signatures in 2,054 cycles, or 997 per 1,000 cycles, against a limit
of 995. A frame-start beat with no older beat in flight never waits.

Because the swap happens only when the frame-start beat enters S1 with no older beat in S1 to S6,
no stage needs its own copy of the frame number, parity, grid roles or configuration beyond what it
already carries.

Credit and back pressure
------------------------

The output FIFO has 16 entries in flip-flops. ``s_axis_tready`` is registered, so the credit test
that sets it must count the beat that can be accepted in the cycle in which ready is computed.
Ready rises only when the FIFO's free entries exceed the beats in flight (S0, the hold queue and S1
to S6) plus one. Comparing the free entries with the beats in flight alone would let a 17th vector
into the FIFO. The rule counts every beat in flight, whether or not it will give a vector, and
the interface description (Handshake and flow control) gives how many vectors wait while the
output is stalled.

Initialization sweep
--------------------

After every core reset and every BIST run, a sweep writes 0 to every word of all 12 macros through
their functional ports, one address per cycle (512 cycles). All table entries then have tag 0 and
all grid words are 0. ``s_axis_tready`` stays low until the sweep ends, and core_ready (STATUS bit 0
over APB) rises after it.

Configuration
-------------

LIMIT_X, LIMIT_Y and AGREE are 11-bit values with defaults of 32, 32 and 8. The core holds an
active set and a pending set. A value that arrives from the APB side goes to the pending set and
becomes active at the next frame start, so a frame never sees its limits change. A core reset
returns the active set to the defaults and drops the pending one.

The core keeps a flip-flop ``configured`` (in ``cfm_core``), which the core reset clears. The first
send to arrive after a core reset becomes active at once, without waiting for a frame start, and
sets ``configured`` two cycles later. The intake takes no beat until ``configured`` is 1, so no
frame sees its limits change, and the frames after a core reset use the programmed values however
short the reset was.

``configured`` leaves the core as a level and crosses to the APB side through a ``cfm_sync`` pair
(``u_apb_regs.u_core_configured_sync``). The APB side wants a send while its pending flag is set,
which every write to a limit register and the end of its own reset do, or while it reads the core
as ready (core_ready, synchronized as well) but not configured. Waiting for core_ready keeps this
second want from starting a send while the core is held in reset or sweeping; the send of a pending
write can still be out during a core reset (interface description, Core reset). A wanted send
starts when no request is out and the acknowledge synchronizer reads 0. Because the APB side looks
at a level, it also serves a core reset that ``apb_pclk`` never sees. For example, with ``apb_pclk`` stopped from before a core reset until after its sweep,
the APB side reads the core as ready but not configured as soon as its clock runs again, and
sends. A second core reset during the sweep, after a send has arrived, clears ``configured``
again and gets a send of its own once core_ready rises.

Once the core has taken a send, the synchronized level still reads "not configured" for a few
``apb_pclk`` cycles. The request is still out during that time, and the level has risen before
the acknowledge synchronizer clears, so exactly one send follows a core reset. A BIST run leaves
``configured`` set, so after a BIST the core takes traffic without a send, whether or not
``apb_pclk`` runs. Besides qualifying the level, core_ready goes to STATUS.core_ready and to the
BIST controller.

This is the mechanism of releases 1.3.1, 2.0.1 and 2.1.1. Releases 1.0 to 1.3, 2.0 and 2.1 send on
a rise of the synchronized core_ready instead, which a core reset that ``apb_pclk`` does not see
never gives (design review row 72).

Clocks, resets and crossings
============================

The block has three clocks, asynchronous to one another. Timing is closed at the periods of the
table, and the block works at any frequency within the range given beside them.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 24 40

   * - clock
     - functional
     - scan modes
     - range
     - drives
   * - ``core_clk``
     - 8.51 ns
     - 40 ns
     - up to 117.5 MHz (125 MHz in releases 1.2 and later), and above 3/4 of ``apb_pclk``'s
       frequency
     - pipeline, tables and grid, occupancy, counters, sweep, BIST controller, core ends of the
       crossings
   * - ``apb_pclk``
     - 20 ns
     - 40 ns
     - 1 MHz to 50 MHz
     - APB registers and the APB ends of the crossings
   * - ``tap_tck``
     - 40 ns
     - 40 ns
     - up to 25 MHz
     - TAP controller, instruction and data registers, TDO

The lower bounds come from the held data of the register crossings below. After its own reset the
APB side waits at least four ``apb_pclk`` cycles before it loads a send again, and the core can
still load the old data up to three core edges after the request falls, so ``core_clk`` must run
at more than 3/4 of ``apb_pclk``'s frequency (37.5 MHz at an ``apb_pclk`` of 50 MHz). After a core
reset drops the snapshot request, the APB side can still load the old snapshot for three
``apb_pclk`` edges, which must pass within the sweep's 512 core cycles (4.1 us at 125 MHz). At
1 MHz they take 3 us. The snapshot bound of the interface description (Counter snapshots) is given
in both clocks and holds over these ranges.

Setup uncertainty is 3% of the period and hold uncertainty 50 ps.

Each of the three resets (``core_rst_n``, ``apb_presetn`` and ``por_n``) is asserted asynchronously
and released through its own ``cfm_reset_sync`` in its own domain. In ``scan_mode`` the synchronizers
are bypassed and the resets come straight from the pins. ``core_rst_n`` resets the core and the core
side of the BIST logic. ``por_n`` resets the TAP, because IEEE 1149.1 does not allow a system reset
to initialize the TAP controller. What each reset does alone is specified in the interface
description, Resets.

Every crossing uses ``cfm_sync`` (two flip-flops). A multi-bit value crosses only as held data,
qualified by a synchronized request or status.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - crossing
     - direction
     - method
   * - configuration
     - APB to core
     - 33 bits of held data with a four-phase request and acknowledge
   * - core_ready
     - core to APB
     - single level through ``cfm_sync``
   * - configured
     - core to APB
     - single level through ``cfm_sync`` (``u_apb_regs.u_core_configured_sync``)
   * - counter snapshot
     - core to APB
     - 162 bits of held data with a four-phase request and acknowledge
   * - BIST start
     - TCK to core
     - four-phase request and acknowledge, the core's acknowledge reset to 1
   * - BIST status
     - core to TCK
     - done, running and 12 fail bits through ``cfm_sync``. The fail bits change only while
       running is 1, so they are stable when done is read.

The held data of both register crossings (``cfg_held_*`` on the APB side and ``snap_held_*`` on
the core side) have no reset and load only when their side starts a handshake. A reset of the
sending side therefore drops only the request and never changes data that the receiver may be
loading. The receiver loads at most three of its own clock edges after the request falls. After its
own reset, the APB side starts no new send until its reset synchronizer and the acknowledge
synchronizer have passed, at least four ``apb_pclk`` cycles (80 ns, against 25.5 ns for three core
edges). After a core reset, the sweep's 512 cycles come before any frame can end, so no snapshot is
loaded while the APB side may still load the last one.

A toggle crossing was rejected for both register crossings. When one side alone is reset, a toggle
leaves the two sides with opposite parity, so later writes are lost or applied twice. With the
four-phase handshake each side returns to idle from its own reset and completes a handshake that
the other side left. The sides that wait for an acknowledge reset their acknowledge synchronizer to
1, so they first see an acknowledge left from before the reset fall.

Modes
=====

Timing is closed in four modes. Each mode fixes pins by case analysis as below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - mode
     - clocks
     - case analysis
     - what it covers
   * - func
     - 8.51, 20 and 40 ns
     - ``scan_mode`` 0, ``scan_en`` 0, every macro's ``A_BIST_MEN`` 0
     - traffic at full speed with the BIST port of every macro idle, the reset synchronizers in
       use and the TDO flip-flop on inverted ``tap_tck``
   * - bist
     - 8.51, 20 and 40 ns
     - ``scan_mode`` 0, ``scan_en`` 0
     - the march through the macros' BIST ports at core speed, then the sweep
   * - shift
     - all 40 ns
     - ``scan_mode`` 1, ``scan_en`` 1
     - scan shift with every clock gate open, the resets straight from the pins and the TDO
       flip-flop on the true ``tap_tck``
   * - capture
     - all 40 ns
     - ``scan_mode`` 1, ``scan_en`` 0
     - one capture pulse between shifts, in one clock domain at a time (integration notes, Scan),
       with clock gates on their functional enables

The port budgets of the interface description hold in every mode.

Scan
====

Every flip-flop is swapped for ``sg13g2_sdfrbp_1`` after the floorplan and stitched into 8 chains
after global placement, ordered by placement. The 8 chains are the chip's tester channels for this
block, and their lengths must be within 2% of each other. We cut one sequence into 8 equal parts, so
with about 6,500 flip-flops (about 810 a chain) the chains differ by a cell or two, well inside the
16 cells that 2% allows.

A chain holds one segment per clock domain. Where a chain crosses from one domain to another, a
lockup latch (``sg13g2_dllrq_1``, reset tied high) is placed between the segments. No chain or
segment ends on the first stage of a synchronizer, since that stage would then feed a latch or a
port beside its second stage.

The TDO flip-flop changes on the falling edge of ``tap_tck`` in functional use. In ``scan_mode`` a
clock multiplexer (``cfm_clock_mux`` choosing between ``cfm_clock_inv`` of ``tap_tck`` and
``tap_tck``, select ``scan_mode``) gives it the true clock. It is then an ordinary rising-edge scan
cell, and the lockup latch in front of its segment gives half a period of margin. Without the
multiplexer it would sample on the falling edge while that lockup latch is transparent, so a bit
could pass both in one shift. It is placed first in its TCK segment, so no chain is a bit short.

The scan ports are declared in the RTL with ``scan_out`` tied low. The stitching connects them, and
the chain description that the flow writes after stitching lists every chain with its cells and
length.

Clock gating
============

Clock gates are ``cfm_clock_gate`` cells (``sg13g2_slgcp_1``) with their test enable on ``scan_en``,
so every gate is open during shift. At least these are gated:

* the occupancy array, with one gate for each group of 8 buckets (64 gates),
* the grid valid arrays,
* the pipeline data registers,
* the output FIFO,
* the BIST engine,
* the APB register file and the held data of the crossings.

The occupancy array is the largest group (1,536 flip-flops). At frame start every gate of the
array opens for the clear.

Memory BIST
===========

The BIST runs March C- on all 12 macros at once through their BIST ports, one operation a cycle
over 512 words. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0),
which is 10N = 5,120 operations. The data is all zeros or all ones, and the 512x32 macros use the
low 32 bits of the pattern.

A run goes through these steps:

1. A start request arrives from the TAP, and ``s_axis_tready`` drops.
2. The controller waits until S0 to S6, the hold queue and the FIFO's input stage are empty. The
   FIFO keeps draining.
3. One idle cycle with every macro disabled, then ``A_BIST_EN`` = 1, then one more idle cycle, as the
   macro datasheet requires around a change of ``A_BIST_EN``.
4. The march (5,120 cycles).
5. One idle cycle, ``A_BIST_EN`` = 0, one idle cycle.
6. The initialization sweep (512 cycles), after which done is set.

The idle cycles around a change of ``A_BIST_EN`` hold only if the change reaches every macro
before that macro's next clock edge. The pin has no timing arc in the macros' Liberty, so from
release 1.3.1, 2.0.1 and 2.1.1 on the func, bist and flow constraints bound the path from
``u_bist_ctrl.bist_en`` and ``bist_en_held`` to every ``A_BIST_EN`` pin with a maximum delay,
measured from the launching clock pin. At 8.0 ns the bound is 5.1 ns: the period less 1.5 ns, the
largest amount by which the tree step clocks a memory early, 0.5 ns by which the engine's clock gate
clocks the launching flip-flops after a plain leaf, and 0.9 ns, the largest setup of the macros'
enable pins at the slow corner, as the margin for the pin itself. The flow repairs the path like
any other, and sign-off reports its slack at both corners. A change can't arrive at a macro before
the edge that launched it there, since every memory is clocked early, so the path needs no minimum.

A run takes 5,640 core cycles from ``s_axis_tready``'s fall at the request to its rise after the
sweep, when no beat is in flight. This is well under the limit of 50,000. The workload of the macros
during the march is the heaviest load of the block, and the power of this run sets the IR drop
budget below.

A comparator at each macro compares that macro's S4 read-data register with the expected pattern
and sets a sticky fail bit. The controller aligns compare and expect to the cycle in which the S4
register holds the read data. The macro latches the read at edge E, the S4 register loads at E + 1,
and compare and expect are valid in the cycle after E + 1. Fail bits clear when a BIST starts, and a
core reset clears done, running and fail. The fail bits are numbered by macro (table set A way w is
macro w, set B way w is macro WAYS + w, the grid macros are 2 WAYS and 2 WAYS + 1).

The BIST leaves the frame number, parity, counters and configuration alone. The sweep clears the
tables and grid, and the valid arrays and occupancy are cleared too, so the frame after a BIST keeps
no vectors.

Test access port
================

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and the instructions BYPASS,
BIST_START and BIST_STATUS. It has no TRST pin and is reset by ``por_n`` and by Test-Logic-Reset.
BIST_START raises a four-phase start request to the core when the controller enters Run-Test/Idle.
BIST_STATUS captures done, running and the fail bits. The codes, register lengths and bit meanings
are given in the interface description, Test access port. The chip's boundary scan is outside this
block.

Floorplan
=========

Data flows from west to east. The feature input and ``core_clk`` enter on the west edge, the vectors
leave on the east edge, and the APB, TAP and scan pins are on the south edge.

Die and core
------------

The die is a 3:2 rectangle at 52% utilization, where utilization is the standard-cell and macro
area over the core area, as the floorplan tool counts it. The outline was fixed at RTL freeze from
the placed cell area (see RTL freeze below). The core margin is 10.08 um on the west and east and
11.34 um on the south and north, which puts the core on the 0.48 um site pitch and on the row and
track grid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - die
     - 2,596.86 x 1,731.24 um = 4,495,800 um2
   * - core
     - 2,576.64 x 1,708.56 um = 4,402,300 um2
   * - macros (10 x 150,102 + 2 x 79,720)
     - 1,660,460 um2
   * - standard cells as placed and routed, fill left out
     - 661,300 um2
   * - utilization of the routed layout
     - 52.7%

Macro block
-----------

The macros stand in two columns of six rows in the middle of the die. A 512x64 macro is 784.48 by
191.34 um and a 512x32 macro is 416.64 by 191.34 um. Each way's set A and set B macros face each
other across a horizontal channel. A is above in R0 with its pins down, B is below in MX with its
pins up, so the set select, the read-data registers and the way compare sit between the two pin
rows. From the top, the three channels hold ways 0 and 1, ways 2 and 3, and way 4 beside the grid
pair (grid 0 in R0 above, grid 1 in MX below, in the east column of the block).

Rows 2 and 3 and rows 4 and 5 (counted from the top) stand back to back with no halo between them,
4 um apart. The memories bring their own Metal2, wells and buried n-layer to their top and bottom
edges. Two macros that touch short their supply strips, and the wells of two memories need 3.2 um
between them (rule NBL.c), so the seam is kept. For the same reason the cell rows stop 4 um short of
every memory, in the column gap too. The six rows take 6 x 191.34 = 1,148 um of the height, so each
channel is (core height - 1,148 um - 8 um) / 3 = (1,708.56 - 1,148.04 - 8) / 3 = 184.17 um. The
channel must never be less than 100 um, so the core height must stay above 1,456 um. The core margin and the macro halo are
about 10 um. The platform's defaults are 17.5 and 40 um, and a 40 um halo on both sides would take
80 um of every 188 um channel. A
vertical gap of 60 um between the two macro columns, not narrowed by any halo, carries the BIST bus,
the scan chains and the wiring from channel to channel.

Columns
-------

The widths add up across the core as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - width (um)
   * - west column
     - 440
   * - halo
     - 10
   * - west macro column
     - 784.48
   * - gap
     - 60
   * - east macro column
     - 784.48
   * - halo
     - 10
   * - east column, at least
     - 460
   * - sum
     - 2,548.96

The core is 2,576.64 um wide, so the east column takes the remaining 27.7 um and is 487 um wide.

The west column holds the intake at mid-height by the ``s_axis`` pins and the ``core_clk`` pin, the
hash and the occupancy array beside it, and at its south end the APB registers, the TAP, the BIST
controller and the sweep. The east column holds the grid valid arrays next to the grid macros, the
exactly-one selection and the filter, and the output FIFO at mid-height by the ``m_axis`` pins.
Only the match result of each way, about 26 bits, crosses the macro block, and the write bus and
probe key enter each channel from the west column.

Clock tree
----------

``core_clk`` enters on the west edge. The ``s_axis_tready`` flip-flop and the intake register take
an early branch with at most 1.5 ns of insertion delay, because ready must leave the block within
2.98 ns of the edge at the clock pin, insertion included. The west port budgets therefore count from
the clock pin, and the east and south budgets from the mean clock arrival at the port registers.

Power grid
==========

The block's grid has three levels.

* Metal1 rails along the cell rows.
* Metal5 horizontal straps over the cells, at a pitch of ten cell rows, each centred on a rail of
  its own net so that it also feeds the rails below it. Metal5 straps also run across every macro,
  where the SRAM supplies come up on Metal4. A macro's VDD comes up only in a band at its pin edge,
  so the straps over each macro are placed so that one VDD strap lies on that band in both
  orientations.
* TopMetal1 vertical straps over the whole block. These are the block's supply pins.

Nothing of the block is on TopMetal2, which carries the chip's grid. The chip feeds each rail at
five taps on TopMetal1, at (W/4, H/4), (3W/4, H/4), (W/2, H/2), (W/4, 3H/4) and (3W/4, 3H/4) of the
die. Each VSS tap lies on the VSS strap beside its VDD tap, 12 um east.

IR drop budget
--------------

The requirement is a static drop of 2% per rail at 1.25 times the power of BIST on all macros at
once, which is the heaviest load. Static drop is proportional to the current, so this is 1.6% at
BIST power itself, or 19 mV of 1.2 V. The sign-off run measures the drop with the activity of the
BIST run between its start and end.

The SRAM Liberty models give about 69 pJ per read and 80 pJ per write of a 512x64 macro and about
36 and 42 pJ for a 512x32 macro at the typical corner. With all 12 macros busy every cycle at
117.5 MHz the macros draw roughly 100 mW, plus the logic. These figures rest on the SRAM Liberty
models and are estimates. The design review estimated a drop of 7 to 14 mV against the 19 mV
allowed. Sign-off's static analysis of the routed layout, with the BIST run's activity and the five
taps per rail as the sources, measured 8.0 mV (0.67%) on VDD and 9.9 mV (0.83%) on VSS on the
layout of release 1.0, against the limit of 1.6%. That figure rests on the SRAM Liberty models and is an estimate in the same sense.

Area plan
=========

The cell estimate counts the flip-flops, which all become scan flip-flops of 68.95 um2, and puts
the rest at the size of a typical small gate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - cells
     - area (um2)
   * - flip-flops (occupancy 1,536, valid arrays 1,024, FIFO 1,024, read registers 704,
       pipeline, counters, crossings, APB, TAP and BIST)
     - about 6,500
     - 448,000
   * - other logic at about 9 um2 a cell
     - about 24,000
     - 216,000
   * - hold buffers on the macro inputs (about 1 ns hold at the fast corner)
     - 500 to 900
     - 8,000 to 15,000
   * - clock gates and lockup latches
     - about 110
     - 3,500
   * - total
     - about 31,000
     - 676,000 to 683,000

The synthesized netlist has 23,300 cells (6,043 flip-flops, 252 clock gates, 455,400 um2), fewer
than this estimate because the logic around the flip-flops came out smaller. With scan, the clock tree,
timing repair and hold repair to a margin of 0.1 ns, the first routed layout had 31,823 cells and
653,400 um2 (fill left out), within 3% of the planned 31,000 cells. We therefore kept WAYS at 5,
which also gives the 12 macros that the requirements name. Hold repair to a margin of 0.2 ns, which
the memories' inputs needed at sign-off, added about 5,000 delay cells and buffers (36,817 cells).
That margin is needed at the memory inputs alone, where the flow's parasitic estimate is up to
0.13 ns optimistic, so the release repairs them to 0.2 ns and every other endpoint to 0.1 ns. Its
layout holds 29,343 cells as placed (before the clock tree, the measure of the plan) and 31,730 as
routed, with 661,300 um2 of cells (fill left out), within 3% of the plan. Each way more or less
(WAYS of 4 or 6) changes the macro area by 300,204 um2 and the core area by about 13%.

RTL freeze
==========

The RTL is frozen at commit d5ed6f3. From then on an RTL change needs a reason from a report, a
review or a failing test, and goes through the ECO rules of the requirements. At freeze the
synthesized netlist held 23,300 cells, and the first placement of it on the designed floorplan had
a standard-cell area that, with the macros, filled 51.8% of the core. The outline that 52%
utilization gives on a 3:2 die was therefore kept as it was placed: a die of 2,596.86 x 1,731.24 um
(4.50 mm2) with the core of 2,576.64 x 1,708.56 um. The routed layout of release 1.0 fills 52.7% of
it. The chip
feeds each supply rail at the five taps on TopMetal1 that the power grid section gives, at these
points of the routed layout.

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

Each tap lies on the TopMetal1 strap of its net nearest to the given fraction of the die. The VSS
strap of each pair lies 12 um east of its VDD strap, on the 75.6 um strap pitch.

Two RTL changes came after the freeze, both from the second design review (see the design review
table, cases 5 and 6). The held data of the configuration and snapshot crossings lost their resets,
so that the reset of the sending side cannot change them under the receiver's loading edge. The
core makes the first configuration after a core reset active at once and takes no beat before it,
so that the frames after a core reset use the programmed limits. They add two flip-flops and remove
the reset from 195.

Release 1.1 change
==================

Release 1.1 adds the retire write (see Retiring old entries) as a functional change on the routed
database of release 1.0. The RTL, testbench and scripts of release 1.0 stay as they are, and the
change to the RTL, the reference model and the testbench is a set of patches in ``eco/`` that the
build applies to a copy. The change stage resynthesizes the patched RTL with the same script,
compares the new netlist with the routed one on random states, copies each changed cone from the
new netlist back to the nearest nets that the routed netlist already carries with the same values,
removes the gates that are then left without a load, places the new cells in free space with every
released cell locked, repairs only the new cells and nets, and routes again only the nets whose
pins changed. No flip-flop is added, because the retire address is the sweep counter, so the scan
chains and the clock tree are unchanged.

The patched cones were found before the layout run. Synthesis of the patched RTL and the
comparison give 49 changed endpoints, which are the D pins of the 9 table address registers, the 18
tag bits of the table entry register and the 20 way enables (men and wen of both sets), and the
enables of the table and sweep-address clock gates. Copying their cones takes 87 cells and frees 87
gates of the old cones. The bounds of the change's own sign-off goals follow from these figures.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - bound
     - derivation
   * - cells added
     - 140
     - the 87 copied cells, and at most one repair buffer or delay cell for each of the 49 changed
       endpoints (the new nets drive up to 18 loads against the fanout limit of 8)
   * - cells removed
     - 87
     - exactly the gates of the replaced cones
   * - cells resized
     - 0
     - released cells are kept from repair
   * - cells moved
     - 0
     - released cells are locked while the new ones are placed
   * - nets rerouted
     - 500
     - about 240 nets change pins (the 49 endpoint nets, the outputs of the new cells, the nets
       that the new cells tap and the inputs of the removed gates), and the router may rip up
       neighbours where the incremental route crowds, so twice that

125 MHz grade
=============

Release 1.2 is a second speed grade of the block: release 1.1's function with ``core_clk`` at
8.0 ns (125 MHz), on the same outline, pins, pin order and supply taps as release 1.1, so that the
chip can place either grade in the same slot. The function, the latency of 7 core cycles and the
ready stall are those of release 1.1 cycle for cycle, and the grade runs every testbench run of
release 1.1 at 8.0 ns. We build it from a copy of its own, as release 1.1: release 1.0's sources,
release 1.1's patches in ``eco/`` and the grade's own patches in ``cfm125/`` (the clock period and
port budgets, and the clock tree step), with a build folder of its own. Neither earlier release
reads a file of the grade, so both still rebuild to the same layouts.

Clocks and port budgets
-----------------------

Only the core clock changes. Its setup uncertainty stays 3% of the period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - functional
     - scan modes
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 8.0 ns
     - 40 ns
     - 0.24 ns
     - 50 ps
   * - ``apb_pclk``
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 50 ps
   * - ``tap_tck``
     - 40 ns
     - 40 ns
     - 1.2 ns
     - 50 ps

The chip's paths outside the block do not get shorter with the clock, so the west and east
budgets keep their figures in ns and the time inside the block shrinks by the 0.51 ns of the
period.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - ports
     - outside the block
     - inside the block
     - counted from
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - 5.53 ns
     - 2.47 ns
     - the edge at the ``core_clk`` pin, so the inside time includes insertion
   * - ``m_axis_*``
     - 3.83 ns each way
     - 4.17 ns
     - the mean clock arrival at the port registers
   * - APB, TAP and scan pins
     - 50% of their clock
     - 50%
     - the mean clock arrival (10 ns of ``apb_pclk``, 20 ns of ``tap_tck``, 4.0 ns of ``core_clk``)
   * - west and east in shift and capture
     - 65% and 45% of 40 ns
     - 14 and 22 ns
     - as in functional use

The ready output must leave within 2.47 ns of the clock pin. The early branch from the pin (port,
root buffer and leaf buffer) takes about 0.55 ns at the slow corner, the flip-flop 0.5 to 0.9 ns
depending on its load, and the output buffer 0.3 to 0.6 ns, so with the 0.24 ns uncertainty at
most about 0.9 ns is left. In the trial the placer put the ready flip-flop among its loads in the
block, 1.1 mm from the port, so its output and its clock leaf each crossed the die, and ready met
the budget by only 0.13 ns after the clock tree. The tree step therefore moves the ready flip-flop
beside the output buffer at the port, with a leaf buffer of its own there, and puts a buffer in
front of its loads inside the block, which are all registered at the next edge. The intake
register takes the beat 5.53 ns after the pin's edge plus the input buffer and the hold cell that
the zero minimum input delay asks for (about 0.6 ns at the slow corner), and captures it on the
early branch less setup and uncertainty, which leaves about 1.4 ns.

Memories clocked early
----------------------

Each memory's read data come about 6.5 ns after its clock at the slow corner (6.8 ns with the late
derate) and are registered at its pins. The read registers sit behind their clock gates, which
clock them 0.3 to 0.5 ns after a plain leaf, so the read paths meet 8.0 ns with about 0.6 to
0.9 ns even with the memories on their own leaves. The memory inputs are the other way round. In
the placed trial, with ideal clocks, they had 2.96 ns of setup to spare and missed hold by up to
0.71 ns at the slow corner and 0.35 ns at the fast one, with the 0.15 ns of hold uncertainty that
the flow puts on the memory clock pins. The memories' hold times are large (``A_DIN`` 0.89 to
1.06 ns at the slow corner and 0.32 to 0.41 ns at the fast one), which is where the misses come
from.

We therefore clock every memory early. A memory clocked E ns early gives its inputs E ns more hold
and E ns less setup, and its read paths E ns more. Fast-corner delays are about half the slow ones
in this library, so clearing both misses and the flow's 0.1 ns margin without hold cells takes
about 0.9 ns at the slow corner. The upper bound comes from setup: 1.5 ns still leaves the inputs
about 1.4 ns. Below 0.5 ns hold repair has more than about 0.3 ns to add at the memory inputs, so
that is the lower bound.

The tree step builds the tree as usual and then takes each memory off its leaf. A buffer beside
the memory's clock pins (``A_CLK`` and ``A_BIST_CLK``) is fed from a net of the tree above that
leaf. The step times the buffer on every such net that still has room under the fanout limit of 8
and keeps the one that comes nearest to 0.9 ns. A net high in the tree lies far from the memory,
so its wire takes back what its level gives, and the tree's levels are about 0.25 ns apart. Since
the memories that follow load the same trunk nets, a memory left under the lower bound then
chooses again from its tap upwards. The step fails if any memory ends outside the bounds. Its
report gives each memory's amount at the slow and the fast corner (run 14: 0.56 to 1.00 ns at the
slow corner and 0.19 to 0.43 ns at the fast one). Scan does not pass through the memories, and in
capture at 40 ns the skew costs nothing.

RTL
---

The grade has no RTL change of its own. In the placed trial with ideal clocks every class of path
met 8.0 ns (see the table), and the worst path of release 1.1, from ``previous_frame`` to the ways'
candidate registers, had 1.6 ns. In release 1.1 that path met 8.51 ns by only 0.34 ns with weak
drivers on long nets (a ``sdfrbp_1`` and a ``buf_1`` driving 187 and 208 fF, each about 1.2 ns).
At 8.0 ns the grade's layout still meets it with the same kind of drivers, and the S5 compare is
its worst path class at sign-off.

.. list-table:: Worst paths of the placed trial at 8.0 ns, slow corner for setup and fast for hold, ideal clocks (run 12)
   :header-rows: 1
   :widths: 52 16 16

   * - class
     - setup (ns)
     - hold (ns)
   * - memory read data to their registers
     - +0.530
     - +2.235
   * - memory inputs
     - +2.962
     - -0.352
   * - ``previous_frame`` to the candidate registers
     - +1.623
     - +0.725
   * - occupancy update
     - +1.316
     - +0.159
   * - west inputs (``s_axis``)
     - +1.442
     - +0.097
   * - ``s_axis_tready``
     - +0.826
     - +0.510
   * - east outputs (``m_axis``)
     - +2.800
     - +0.173
   * - ``m_axis_tready``
     - +0.696
     - +0.335
   * - BIST controller to the comparators and memories
     - +0.969
     - -0.304

Hold is repaired after the clock tree, so the trial's hold misses are what repair would have to
buffer. The BIST controller's hold miss is at the memories' BIST inputs, which the early clock
clears too.

Release 1.3: spare cells and a metal-only fix
=============================================

Release 1.3 is the 125 MHz grade with spare cells, and with the first fix made on them in metal
alone. A block that goes into a production base carries spare cells, so that a fix found after the
base masks are made costs metal masks only. We first add the spare cells to release 1.2's routed
layout without touching anything of it (the base), and then make the fix of the BIST idle cycle
described below on the base's spares, changing wires and vias on Metal1 to Metal3 only. Releases
1.0 to 1.2 stay as they are and rebuild byte for byte. The fix's sources are the grade's with the
patches in ``metal/``, in a copy of their own.

Spare cells
-----------

A spare set holds the cells that small fixes are made of, and tie cells for all of their inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - inputs tied to
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_1``
     - 1 each
     - low
   * - ``sg13g2_dfrbpq_1`` (``ff0``)
     - 1
     - low (D, CLK and RESET_B, so it is held in reset)
   * - ``sg13g2_dfrbpq_1`` (``ff1``)
     - 1
     - D and CLK low, RESET_B high, so it can serve as a flip-flop without a reset, or take a reset
       net in place of its tie
   * - ``sg13g2_tielo``
     - 7
     - drives the inputs of one piece of the set, at most 6 pins
   * - ``sg13g2_tiehi``
     - 1
     - drives ``ff1``'s reset pin

A set is 20 cells and 250.4 um2. It is placed as seven pieces, each a tie cell with the one or two
cells that it ties, so that every tie net stays within a few microns. The library's fanout limit of
8 holds for tie cells too, and a tie cell a piece keeps every tie net far under it. Both flip-flops
have their clock pins tied low, so they draw no clock power, and they are not scan cells, so the
chains stay as release 1.2 has them (8 chains of 755 to 756 flip-flops). The project's checks find
the spares by their names, ``spare_<set>_<cell>``, for example ``spare_072_ff1``.

The base is sized for two fixes, not for any change:

* the fix of the BIST idle cycle below (one flip-flop and four gates), wherever its logic is;
* a fix of up to about 25 gates and 4 flip-flops within a region of about 300 um.

The wire decides the reach. A spare gate 150 um away adds about 300 um of wire there and back,
about 60 fF, which a gate of the smallest drive charges in 0.3 to 0.5 ns at the slow corner (0.8 ns
for the weakest types). The reach therefore depends on the path. In release 1.2's sign-off the
memory inputs have 1.9 ns or more of setup slack at the slow corner and the paths from ``bist_en``
2.8 ns, so a fix there can take a spare at that distance. The BIST controller's paths to the
comparators have 0.44 ns, and the ways' candidate registers and the ready flip-flop 0.19 ns, so a
fix on those paths can take only a spare within a few tens of microns, and may need all layers.

A square grid of 150 um puts a set within 106 um of any point and four sets in any square of
300 um. Our grid starts 75 um inside the die. Of its points, 121 fall on the rows and 47 more lie
over a macro within 75 um of a row, where they move to the nearest row. We place a set near each of
these 168 points, then add
sets where a square of 300 um inside the core holds fewer than three sets (30 gates and
6 flip-flops, above the 25 and 4 that the base is sized for). A set goes into free row space only
where no released wire on Metal1 or Metal2 comes within 0.4 um of a piece and outside the macros'
halos, because its ties are routed on those two layers alone and a released wire across a piece
leaves them no way round. Every piece must lie within 60 um of its point, and a point whose set
does not fit there stays empty. This gives 179 sets (3,580 cells, 44,822 um2), which raises the
utilization from 52.7% to 53.7% of the core, within the floorplan check's 54.0%.

In the densest logic the released Metal2 leaves no such space, so the spread is uneven there.
Half of the row sites have a set within 58 um, 94% within 100 um and 99% within 150 um. The
worst, 276 um, is in the column gap between the two macro columns. Of the 300 um squares inside the
core, 97.8% hold three sets or more and 0.7% none, all of them in the column gap and beside the
macros' pins. The idle-cycle fix has sets within 25 to 90 um of each part of its logic.

The sets are placed by ``scripts/spare_sets.py`` on a copy of release 1.2's routed layout, and
their tie nets are routed on Metal1 and Metal2 in a scratch layout in which every released net is
special wiring, so that the router can't move it. Only the tie nets' wiring is taken from there
into the base. A set whose ties the router can't route without a violation is dropped and the sets
are placed again; no set had to be dropped in this base. The base's frozen check keeps ports, pins,
pin order, outline, placement and clock tree of release 1.2, with 3,580 cells added and none
removed, resized or moved. Its figure of rerouted nets counts the 1,432 new tie nets, and
``make signoff-spares`` compares every released net's wiring with release 1.2's (none differs).

A change the size of release 1.1's retire write (82 logic cells, among them 8 XOR and 9 AOI22 cells
in one region) does not fit in the spares of one region, which hold 3 to 8 of each type. Such a
change needs all layers. So does a fix that needs a stronger drive, a scan flip-flop, a clock gate,
a delay cell or an antenna diode, since the sets hold none.

The idle cycle around A_BIST_EN
-------------------------------

The macros' datasheet asks for both ports to be idle (``A_MEN`` and ``A_BIST_MEN`` low) at the
clock edge on each side of a change of ``A_BIST_EN``. A change between edges E and E + 1 needs
both E and E + 1 idle. A normal BIST keeps the rule with the idle cycles of steps 3 and 5 of the
sequence above. A core reset does not, up to release 1.2.

Take a core reset asserted 3 ns after a march read at edge E0, in element 1, and released 2 ns
later. The core's synchronized reset falls at once and rises after E2.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - release 1.2
     - release 1.3
   * - E0
     - BIST read on ``A_BIST_MEN``, then ``A_BIST_EN`` falls at the reset, mid-cycle, so E0 is
       not idle
     - BIST read; ``A_BIST_EN`` stays high, because the held copy took 1 at E0
   * - E1
     - the reset cleared ``swept``, so the sweep enables both grid macros' ``A_MEN`` and ``A_WEN``
       without a register, and they write word 0: E1 is not idle
     - every enable low (the BIST port's registers are reset, and the grid's sweep enable waits
       for the reset); the held copy takes 0, so ``A_BIST_EN`` falls after E1
   * - E2
     - the grid writes word 0 again, with ``A_BIST_EN`` steady low
     - every enable low, on both sides of the fall
   * - E3
     - the grid writes word 0
     - the grid's sweep writes word 0, its first write

The table macros' enables are registers, which the reset holds low through E2, so only the grid
breaks the rule. The same happens for a reset at any point of the march. In the ENABLE cycle,
``A_BIST_EN`` rose at edge E and the reset clears it before E + 1: release 1.2's grid writes at
E + 1, next to that short pulse.

The fix makes ``A_BIST_EN`` the OR of ``bist_en`` and a copy of it that is one edge late
(``bist_en_held``). The copy has no reset and runs on the BIST engine's clock, which opens during
a reset, so ``A_BIST_EN`` falls only at an edge after the reset has cleared the BIST port's
enables. The copy is not a scan cell, so ``scan_mode`` takes it out of the OR, and in the scan modes
``A_BIST_EN`` is ``bist_en`` as in release 1.2. The grid's sweep enable is the sweep and'ed with the core's synchronized reset, so the
grid stays idle while the reset lasts and for the two edges after its release at the pin. Every
reset then leaves E1 and E2 idle. The plan first delayed the grid by a copy of ``A_BIST_EN`` one
edge late instead, but in the ENABLE cycle that copy is still 0 and the grid wrote at E + 1 (design
review row 33). With the reset term, a reset in the ENABLE cycle leaves both E and E + 1 idle too.

At a normal BIST end, ``A_BIST_EN`` now falls one edge later than in release 1.2, after the edge
that enters FINISH, and the edges on both sides of the fall are idle as before. The grid's sweep
starts where it did: the sweep enable gets the reset term only, and the sweep itself starts from
the FINISH state, so its first write is at the same edge. A BIST takes 5,640 core cycles, as in
release 1.2 (the ``bist`` run measures it). Every other user of ``bist_en`` sees the held copy too,
which keeps the read registers and the S4 compare registers loading one cycle longer after the
march and changes no result.

``bist_en_held`` is a spare flip-flop outside the scan chains, the block's only functional
flip-flop that is not a scan cell, against the requirement of full scan. A metal-only fix can't add
a scan flip-flop, because the sets hold none and a chain can't be restitched without moving its
scan inputs. In the scan modes the copy is taken out of the OR, so no pattern sees its state and
every other fault of the block is tested as in release 1.2. What the test loses is the copy's own
faults (its D, CLK and Q pins), the AND-OR gate's inputs from the copy and from ``scan_mode`` and
the ``scan_mode`` inverter, 14 stuck-at faults counted on those pins, which only the BIST and the
functional tests cover. The two NAND2 gates of
the grid sit on the grid macros' enable inputs, which scan observes through no flip-flop, like every
other macro input. The other 357 spare flip-flops have their clocks tied and no output in use, so
they stay out of the test as every spare cell does: 48 pins a set, so about 17,000 stuck-at faults
on the unused spares, which are left out of the block's fault count.

Fix in metal
------------

Synthesis of the fixed RTL gives the fix's cone as five cells: ``bist_en_held`` (a
``sg13g2_dfrbpq_1`` with its reset pin tied high), an inverter of ``scan_mode``, an AOI21 and an
inverter for the gated OR, and one NAND2 of the sweep and the core reset that takes the place of
``swept`` in the grid macros' enables.
``scripts/metal_edits.py`` maps each onto the nearest unused spare of the same type, and each input
onto the nearest net of the base that carries the signal, with a single-pin change wherever the
base allows:

* the register ``u_bist_ctrl.bist_en`` drives the AOI21 and the copy's D input, and the output
  inverter drives the register's old net, so every user of ``bist_en`` takes the OR. The old net's
  scan input of the next cell in chain 1 (``u_bist_ctrl.state[0]``) moves with the register, so
  the chain is as it was (design review row 34);
* the copy (set 072's ``ff1``) takes a leaf of the BIST engine's clock with 6 loads, which becomes 7,
  under the fanout limit of 8. It keeps its tie-high reset;
* each grid macro's enable gate that took ``swept`` takes a NAND2 of the sweep and the core reset
  instead, one spare NAND2 beside each gate, since the two grid macros are 560 um apart. Each
  input takes the nearest net that carries the signal with at most 7 loads and wires on Metal1 to
  Metal3 alone. Where the sweep's own polarity is more than 100 um away, a spare inverter of the
  same set takes the nearest net of the other polarity (grid macro 1, design review row 36).
* ``scan_mode`` has no net near the BIST controller, so the gate's inverter takes it from the net
  at the reset synchronizers' multiplexers, about 700 um away. The new wire carries a static level
  in every mode.

``flow/metal.tcl`` makes those edits on the base's routed layout and routes only the changed nets,
on Metal1 to Metal3, in a scratch layout in which every other net is special wiring. A changed net
whose wires stay on Metal1 to Metal3 is routed again. A net that only lost a pin and has wires on
Metal4 keeps them, and only the Via1 over that pin is taken out, so that no mask from Via3 up
changes. The frozen check of release 1.3 keeps base layers, ports, pins, pin order and outline of
the base, and allows changes on Metal1, Via1, Metal2, Via2 and Metal3 only.

Six-way derivative (release 2.0)
================================

A second chip of the family sees denser scenes, with about a quarter more salient pixels a frame.
It gets a derivative of the block with six ways (``WAYS`` = 6), the largest size the requirements
accept, and so 14 macros: 12 table macros in two sets of six and the two grid macros. Everything
else is release 1.3's block. It keeps release 1.1's retire write and release 1.3's idle-cycle fix,
the 125 MHz grade's clocks and port budgets in ns, the four modes, the ports and their edges,
latency 7 and one signature per cycle. The derivative is a new layout on every mask with an outline
of its own, so release 1.3's fix is in its RTL and its spare cells are placed by its own flow.
Releases 1.0 to 1.3 stay as they are and rebuild byte for byte.

Its sources are release 1.3's (release 1.0's with the patches in ``eco/``, ``cfm125/`` and
``metal/``) with the derivative's own patches in ``cfm6/`` and its own flow files in
``cfm6/copy/``, in a copy that builds in ``build/g6``. The released floorplan, power grid and tree
scripts are not touched (design review row 46). The sign-off configuration is
``signoff/cfm6.toml`` with the locked ``signoff/cfm6.limits.toml``, and the make targets end in
``-6`` (``make place-6``, ``make final-6``, ``make signoff-6``). The release is 2.0, commit
27ded2c, and its figures come from run 26.

Density
-------

With N signatures a frame spread evenly over the B = 512 buckets, a bucket receives k of them with
the binomial probability for p = 1/B, and each signature past the W ways of its bucket is dropped.
The share dropped is therefore

.. math::

   \frac{B}{N} \sum_{k > W} (k - W) \binom{N}{k} p^k (1 - p)^{N - k}.

The derivative is built for about 2,560 signatures a frame.

.. list-table:: Share of signatures dropped on a full bucket, even spread
   :header-rows: 1
   :widths: 40 30 30

   * - signatures a frame
     - five ways
     - six ways
   * - 2,048
     - 10.2%
     - 4.9%
   * - 2,560
     - 17.5%
     - 9.9%
   * - 4,096
     - 39.5%
     - 29.4%

Six ways therefore hold today's drop rate at a quarter more pixels, and no more. Twice the pixels
would need more buckets, which the requirements do not allow (design review row 48). The
derivative's ``workload`` run ends with a density phase of four frames of 2,560 random signatures,
whose counters must equal the model's and whose dropped share must lie within 1.5 points of the
even spread's 9.85%. On the derivative's RTL it printed
``density: 2560 signatures a frame, 982 dropped of 10240 (9.6%)``.

Function and RTL
----------------

The RTL is release 1.3's with ``WAYS`` = 6 in the package. The parameter sizes the ways, the
occupancy (three bits a bucket, saturating at six, as at five), the selection and the BIST. Only
the core's BIST fail port was written out as 12 bits and now takes ``MACROS`` = 2 WAYS + 2 = 14.
Release 1.3's fix is in the RTL as written there: ``A_BIST_EN`` is ``bist_en`` OR its copy held one
edge, and the grid's sweep writes only outside the core reset. The held copy has no reset, so the
layout gives it a scan flip-flop with its reset pin tied high, like every other flip-flop, and it
sits in a chain. ``scan_mode`` still takes it out of ``A_BIST_EN`` in the scan modes. The
derivative has no functional flip-flop outside the chains.

The BIST runs on all 14 macros at once, in 5,640 cycles as at five ways, since the march length
is set by the 512 words and not by the number of macros. BIST_STATUS is 16 bits long.

.. list-table:: BIST_STATUS of the derivative (TAP instruction BIST_STATUS, code 0101)
   :header-rows: 1
   :widths: 20 80

   * - bit
     - meaning
   * - 0
     - done
   * - 1
     - running
   * - 2 to 7
     - fail of table set A, ways 0 to 5 (macros 0 to 5)
   * - 8 to 13
     - fail of table set B, ways 0 to 5 (macros 6 to 11)
   * - 14, 15
     - fail of grid macros 0 and 1 (macros 12 and 13)

The TAP's instructions, codes and timing are those of the released block. A status read shifts 16
bits, and a passing run reads 1, 0 and fourteen 0s. The chains of the derivative are listed in
the scan chain description of the six-way derivative.

The testbench stays as locked at release 1.1, with release 1.3's model check, and a patch in
``cfm6/`` gives it the derivative's expectations (six ways, 16 status bits, the fail bits of the
grid macros as macros 12 and 13). Its cases come from the reference model at six ways. They are
generated into the derivative's copy by ``make source-6``, because the project's own cases are
those of the locked testbench. The ``hazards`` case fills one bucket with eight signatures back to
back, so the seventh and eighth are dropped and counted as overflows.

Each of the two ``bist_fault`` runs runs the BIST twice, with the fault in another macro each time.
``+sram_fault`` takes a list of names, one for each BIST run, and each SRAM model counts the BIST
runs on its own ``A_BIST_EN``, so it needs no signal from outside. The first run puts a stuck-at-1
bit into grid macro 1 and then into way 5's set A macro, the second a stuck-at-0 bit into grid
macro 0 and then into way 5's set B macro. The testbench works out each macro's number from the
mapping above (set A way w is macro w, set B way w is macro 6 + w, the grid macros 12 and 13) and
requires BIST_STATUS to read done with exactly that macro's fail bit, so the runs print

.. code-block:: text

   note: fault in u_grid_sram1: macro 13 failed alone (BIST_STATUS bit 15)
   note: fault in g_way[5].u_way.u_sram_a: macro 5 failed alone (BIST_STATUS bit 7)
   note: fault in u_grid_sram0: macro 12 failed alone (BIST_STATUS bit 14)
   note: fault in g_way[5].u_way.u_sram_b: macro 11 failed alone (BIST_STATUS bit 13)

No reset comes between the two BIST runs, so the second also shows that a BIST start clears the
fail bits. RTL with the fail bits of macros 5 and 11 swapped fails both runs, and so does RTL whose
BIST start leaves the fail bits set, which no run caught before (design review row 56). Ways 0 to 4
of the table get no fault.

Size
----

Each way adds a 512x64 macro to each set, 2 x 150,102 = 300,204 um2, and its share of the logic.
The plan started from release 1.3's base (34,363 cells, 3,580 of them spares) and estimated about
32,500 cells of logic and 3,500 spares. Trial synthesis of the derivative's RTL gave 23,262 cells,
7.0% more than release 1.3's RTL (21,737), with 6,213 flip-flops against 6,046 (run 19). Scaling
release 1.3's 30,783 logic cells as routed by the same 7.0% gives about 32,900, so the plan stood
and was not corrected. The spares came out at 4,260 cells, more than planned, for the reason given
under Spare cells below. The cell ceiling of the limits (72,000) is twice the plan.

.. list-table:: Size of the derivative
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - logic cells
     - spare cells
     - area of cells (um2)
   * - synthesis (run 19)
     - 23,262
     - none
     - (not placed)
   * - placed, on the 52% outline (run 20)
     - 29,955
     - 4,260
     - 702,369
   * - routed, fill left out (run 22)
     - 32,568
     - 4,260
     - 742,307
   * - routed, repair keeping 0.3 ns of setup (run 24)
     - 33,523
     - 4,260
     - 753,172
   * - routed, estimates at sign-off's corners, 0.15 ns kept (run 26, the release)
     - 33,398
     - 4,260
     - 750,409

The first routed layout held 32,568 logic cells, within 0.2% of the plan's 32,500. The second,
whose repair keeps 0.3 ns of setup (see RTL freeze below), holds 33,523, 3.1% over the plan. The
release layout (run 26) holds 33,398, 2.8% over the plan, and fills 52.9% of the core with the
macros. The macros take 12 x 150,102 + 2 x 79,720 = 1,960,669 um2 and the spare
sets 53,300 um2.

Floorplan
---------

The die is the 3:2 rectangle on which the placed area, spares included, fills 52% of the core, with
the released core margins (10.08 um west and east, 11.34 um south and at least that north). The
first placement on a die of 2,819.52 um put 2,664,999 um2 into the core, 51.3% of it. The core that
this area fills to 52% is 5.125 mm2, so the die became 2,800.98 x 1,867.32 um (5,230,326 um2) with
488 rows, and the placement on it filled 51.9% of the core.

The macro block keeps release 1.2's arrangement. Two columns of table macros stand in six rows, set
A above in R0 and set B below in MX, facing each other across a channel, with ways 0 and 1, 2 and
3, and 4 and 5 in the three channels. Rows 2 and 3 and rows 4 and 5 stand back to back 4 um apart.
The six rows take 6 x 191.34 = 1,148.04 um, so each channel is (1,844.64 - 1,148.04 - 8) / 3 =
229.53 um high.

The columns stand on the 0.48 um site grid, so the widths add up to the rows' 2,780.64 um, 0.18 um
inside the core that the margins give.

.. list-table:: Columns across the core
   :header-rows: 1
   :widths: 60 40

   * - part
     - width (um)
   * - west column
     - 440
   * - halo
     - 10
   * - west table column
     - 784.48
   * - column gap
     - 60.32
   * - east table column
     - 784.48
   * - halo
     - 10
   * - east column, logic beside the grid pair
     - 264.48
   * - halo
     - 10
   * - grid macros, at the core's east edge
     - 416.64
   * - sum
     - 2,780.64

The sixth way takes the place that the grid pair had beside way 4 in the five-way block, and the
grid pair moves to the east column. It stands at the core's east edge as a facing pair across a
channel of its own, level with ways 4 and 5 (grid 0 in R0 beside set A, grid 1 in MX beside set B),
south of the output FIFO, which sits at mid-height by the ``m_axis`` pins. The grid's valid
arrays, the selection and the filter fill the east column between the table block and the grid
pair. The grid is read at S1 by an address that leaves the west column and now crosses the whole
block (about 2 mm), and its read data go back from the grid's read registers to every way's
compare. At placement with ideal clocks the worst path into a grid address had 2.80 ns to spare
and the grid's registered read data to the ways' window registers 1.09 ns (run 20), so the
arrangement was kept.

The power grid is the released one, with one change. Its middle TopMetal1 pair must stand over the
gap between the two table-macro columns, whose rows reach no other strap. The released grid script
takes the gap from every macro, and with the grid pair in the east column that span would reach
the grid macros and leave the gap's rows without a VSS strap (design review row 47). The
derivative's grid script takes the gap from the table macros alone, and its floorplan check
requires a VDD and a VSS strap on TopMetal1 over every row in the gap (314 rows at placement).

Supply taps
-----------

The chip feeds each rail at five taps on TopMetal1, at the same fractions of the die as the released
block: on the VDD strap nearest (W/4, H/4), (3W/4, H/4), (W/2, H/2), (W/4, 3H/4) and (3W/4, 3H/4),
with each VSS tap on the VSS strap 12 um east. On the derivative's outline they are these points.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - tap
     - VDD (x, y in um)
     - VSS (x, y in um)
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

BIST on all 14 macros at 125 MHz is the heaviest load. Scaling release 1.3's 95.4 mW (81.0 mW of
it in 12 macros) by 14/12 for the macros gives about 110 mW, and the 1.6% static drop allowed at
that power is 19 mV per rail.

Memories clocked early
----------------------

The memories are clocked early for the reasons given for the 125 MHz grade, with the same target
(0.9 ns at the slow corner) and bounds (0.5 to 1.5 ns). On the six-way die the tree alone cannot
give that. Its insertion delay at the slow corner is about 2 ns, and its nets above an eastern
memory's leaf are full or far from the memory. The first tree of the derivative (run 21) left 12 of
the 14 memories under the lower bound, the eastern ones up to 0.25 ns late. The memories can
therefore also take their clocks from a spine of their own, ``sg13g2_buf_16`` buffers 560 um apart
from the clock pin east along the middle channel, at the pin's height (five are placed, and those
at the east end that no memory takes are removed). With the memory branches
that it drives, each buffer adds about 0.2 ns at the slow corner, so the spine reaches the east
column in about half the tree's insertion delay. The tree step times each memory's buffer on the
tree nets above its leaf and on the spine buffers within one step of it, and keeps the one nearest
0.9 ns. The clock pin's own net is never a tap, because the chip's driver would carry the branch's
wire and slow the whole tree. In run 22 every memory came 0.60 to 0.95 ns early at the slow corner
and 0.11 to 0.46 ns at the fast one. In run 24, with another tree, the grid macros took the tree's
root net and came 0.06 and 0.08 ns late at the fast corner (design review row 51). The root net's
buffer drives branches of about 2 mm, whose wire delay hardly scales between the corners, while the
levels it skips are cell delay, which halves at the fast corner.

The step therefore bounds both corners, and leaves the tree's root net out of the taps as it does
the clock pin's own net. The fast corner's bounds follow from the same rules as the slow one's. The
six-way placement with ideal clocks missed hold at the memory inputs by 0.32 ns at the fast corner
(with the 0.15 ns of hold uncertainty on the memory clock pins), so clearing it and the 0.1 ns
margin takes about 0.42 ns there. Below 0.15 ns hold repair would have more than about 0.3 ns to
add at the memory inputs, as at the slow corner's lower bound, so that is the fast corner's lower
bound. The memory inputs' setup is checked at the slow corner, and fast delays are about half the
slow ones, so the fast corner's upper bound is the slow corner's 1.5 ns. Of the taps within both
bounds the step keeps the one nearest 0.9 ns at the slow corner, and a memory outside either bound
chooses again.

A second spine runs along the lowest channel, at the height between the lowest memories' clock
pins and those that face them, fed from the first spine's first buffer at the west edge. Without
it, way 4's and way 5's memories and the grid pair lie about 600 um below the first spine, and the
nets above their leaves reach them late. In run 26 every memory came 0.72 to 0.96 ns early at the
slow corner and 0.20 to 0.35 ns at the fast one, and none took the root net. Way 2's set B and way
4's set B macros took the lower spine.

Parasitics in the flow
----------------------

Sign-off extracts the slow corner with 12% more wire capacitance than nominal and the fast corner
with 12% less, with the resistance nominal. The flow's estimates and its own final extraction are
nominal at both corners, so on long wires its slow-corner setup read up to 0.5 ns more than
sign-off's. That gap made the first pass's miss: the path into the ready flip-flop read +0.111 ns
in the flow and -0.160 ns at sign-off, and its capacitance scaled as sign-off's gives -0.182 ns
(run 25). The derivative's flow therefore gives its estimates sign-off's capacitance at each
corner, so that repair works on sign-off's corners. The flow's own extraction, scaled likewise,
then stays within 0.10 ns of sign-off on the worst setup path of every class, and repair keeps
0.15 ns of setup for that. Hold repair keeps the same setup margin on the paths it lengthens. In
the release layout setup is met by +0.898 ns and hold by +0.017 ns at sign-off (run 26).

Spare cells
-----------

The sets are those of release 1.3 (the same 20 cells with seven tie-low and one tie-high cell, no
scan cell, the flip-flops' clocks tied). The derivative's flow places them after the macros and the
power grid and before global placement, fixed, and ties their inputs in the netlist, so that the
router wires the tie nets with the design. Each set is placed as seven pieces, each piece a tie cell
with the cells it ties, at the free row space nearest its point, within 60 um of it in x and in y.
The points are a square grid of 150 um pitch from half a pitch inside the core's corner. Then the
rows are sampled every 16 sites on every second row, and a set is added at a sample that is more
than 140 um from a set's point (10 um under the 150 um reach, to cover the sites between samples)
or whose 300 um square holds fewer than three sets, so that a fix of a region finds enough cells.
A piece that finds no such place drops its set. On the derivative's floorplan this gives
162 sets on the grid and 51 added, 213 sets of 20 cells (4,260 cells, 53,300 um2, 1.04% of the
core), more than the plan's 3,500 cells because the grid does not skip the column gap and the
channels' edges. The floorplan check found every row site within 150 um of a set (worst 141 um)
and 99.6% of the 300 um squares with three sets or more. The sets count toward the 52%, their flip-
flops take no clock and no scan, and the chain check leaves out ``spare_*``.

Test
----

Eight chains within 2% of each other hold every flip-flop but the spares, the held copy of
``bist_en`` among them, with lockup latches where a chain crosses from one clock to the next
(8 chains of 776 to 777 flip-flops and 2 lockup latches in runs 22, 24 and 26, every one shifting in
the scan shift simulation). IR drop is judged at BIST power on all 14 macros at 125 MHz, at the
five taps per rail above. The release layout (run 26) draws 112.2 mW at that workload, 95.8 mW of
it in the macros, with a static drop of 0.62% on VDD and 0.65% on VSS. The worst node is a large
clock tree buffer that the tree puts in the column gap, whose rows are fed only through the via
stacks of the gap's straps: a gap row without one drops about 3.4 mV, and such a buffer adds 4 to
6 mV. The figure therefore moves between layouts (0.80% in run 22, 0.66% in run 24) and repeats
exactly on a given one (run 25).

RTL freeze
----------

The derivative's RTL is frozen as it stands at commit 9b6bd34, release 1.3's RTL with
``cfm6/ways.patch``. The first full pass (run 22) called for no RTL change. Every path class met
8.0 ns at placement with ideal clocks, the grid's read address across the block with 2.80 ns to
spare (run 20). At sign-off of the first pass one path missed setup, into the ready flip-flop by
0.160 ns, through hold delay cells that repair put on logic that it shares with late-clocked
registers (design review row 59, run 22). Its cause lay in the layout's parasitics, not in the
RTL (Parasitics in the flow, above). The second pass met timing with 0.3 ns of setup kept in repair
(run 24), and the release layout with the flow's estimates at sign-off's corners and 0.15 ns kept
(run 26). No RTL change was made after the freeze, and any change of the derivative's RTL needs a
reason from a report, a review or a failing test.

The outline is fixed with the freeze, from the placed area as described under Floorplan above, and
stands in the locked limits with the taps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - die
     - 2,800.98 x 1,867.32 um = 5,230,326 um2 (3:2)
   * - core
     - 2,780.82 x 1,844.64 um = 5,129,612 um2, from (10.08, 11.34) to (2,790.90, 1,855.98)
   * - die-area goal
     - 5,229,500 to 5,231,000 um2
   * - supply taps
     - five per rail on TopMetal1, as listed under Supply taps above

Power recovery on the six-way derivative (release 2.1)
======================================================

Release 2.0 meets setup by +0.898 ns at 8.0 ns and draws 112.2 mW at BIST, but in operation the
matcher runs all the time, and each beat reads all six ways of the previous set. Release 2.1 is the
same block for the same chip with less power in operation: the same function, ports, pin positions,
outline, supply taps, clocks, port budgets, modes, latency (7) and rate (998 per 1,000) as release
2.0, so that the chip takes it in release 2.0's place. Release 2.0 and every earlier release stay
as they are and rebuild byte for byte.

Its sources are release 2.0's with the patches of ``cfm6_power/`` (``reads.patch``, the RTL;
``flow.patch``, its flow settings and floorplan check) and its own flow files in
``cfm6_power/copy/``, in a copy that builds in ``build/g6p``. The sign-off configuration is
``signoff/cfm6_power.toml`` with the locked ``signoff/cfm6_power.limits.toml`` (release 2.0's
limits, die-area goal and taps, cell ceiling 79,000), and the make targets end in ``-6p``. The
testbench is release 2.0's, locked, and every one of its runs passes unchanged on release 2.1's RTL,
synthesized netlist and final netlist. The release's figures come from run 30.

Power in operation
------------------

Power is taken as sign-off's power check takes it: the final netlist with its extracted
parasitics at the typical corner in func mode, with activity from the locked testbench run on that
netlist, and OpenROAD's power report (``make power-6``, ``make power-6p``). Three workloads are
measured:

* the BIST, from the bench's BIST start to its end (5,102 to 50,222 ns), sign-off's own window;
* the bench's sustained ``workload`` run: its full-rate phase, four frames of 2,048 signatures
  moving with the camera, beats 1 to 8,168 taken in 8,183 cycles (4,438 to 69,902 ns), the span
  over which the bench measures its rate;
* a dense stimulus of the project's own, since the testbench is locked: five frames of 2,560
  signatures in which about 80% of the features come back from the previous frame within about
  10 px, the rest new and random (``tests/cases/dense``, written by ``model/gen_dense.py`` from the
  reference model and run by the locked bench as its density test, which passes on it with 10.2%
  dropped), measured over frames 3 to 5 (45,438 to 106,998 ns), once both table sets and the grid
  hold a previous frame.

Each figure is split into the macros, the clock tree, the registers and the combinational logic
(each its internal and switching power) and the leakage of every group, so that the five parts add
up to the total. Every pin of the netlist has activity from the run. On release 2.0 the BIST
reads 112.25 mW against sign-off's 112.17 mW; the macros, clock and combinational logic agree to
0.001 mW, and the registers whose clock is gated through the BIST keep random start values, which
differ between the two simulations.

.. list-table:: Release 2.0's power in operation (run 29), mW and share
   :header-rows: 1
   :widths: 28 24 24 24

   * - part
     - BIST
     - sustained workload
     - dense stimulus
   * - macros
     - 95.76 (85.3%)
     - 43.20 (59.5%)
     - 46.04 (60.0%)
   * - clock tree
     - 7.21 (6.4%)
     - 7.77 (10.7%)
     - 7.81 (10.2%)
   * - registers
     - 6.42 (5.7%)
     - 13.21 (18.2%)
     - 13.88 (18.1%)
   * - combinational logic
     - 2.84 (2.5%)
     - 8.39 (11.6%)
     - 9.03 (11.8%)
   * - leakage
     - 0.015
     - 0.015
     - 0.015
   * - total
     - 112.25
     - 72.58
     - 76.77

In operation the macros draw 60% of the total, 38.1 mW of it in the twelve table macros on the
workload and 39.9 mW on the dense stimulus, and each beat reads six of them. The target of release
2.1 is at least 10% less total power than release 2.0 on the bench's sustained workload, on the
same measurement, with the saving on the dense stimulus stated beside it. Reading only the ways
that the previous frame filled saves most on the workload, whose first frame reads nothing and half
of whose beats are new; a returning signature at 2,560 a frame lands in a bucket that holds about
5.1 entries, so on the dense stimulus the reads save less, about 7% by the plan's estimate (design
review row 70).

Reads of the previous set
-------------------------

Each beat of release 2.0 reads all six ways of the previous set, although the ways above the count
that the previous frame reached in the beat's bucket hold entries of older frames, which the tag
compare discards. Release 2.1 reads only the ways that the previous frame filled, rounded up.

* Today's occupancy array (three bits a bucket, saturating at six) is unchanged.
* Beside it, a previous-frame array keeps a 2-bit code per bucket, 1,024 flip-flops in four groups
  of 128 buckets, each group behind a clock gate enabled by the counters' clear, so the free-running
  tree reaches only four gates and the trees below them run only at a frame start and in a sweep. It loads from
  today's array in the cycle in which that array clears at frame start. Code 0 reads ways 0 to 2
  (a count of 0 to 3), code 1 ways 0 to 3, code 2 ways 0 to 4 and code 3 all six, so the count is
  rounded up and never down. Reading more ways than the previous frame filled is harmless, since
  those entries fail the tag compare as in release 2.0; reading fewer would lose matches.
* The frame-start beat is in S1 in the clear cycle, so it takes its code from today's array, the
  count its bucket reached in the frame that ends as it passes.
* The code is selected by a copy of the S1 bucket register of its own, and the S2 registers raise
  the macro select of the previous set only for the ways that the code gives. The current set's
  write and the retire and sweep writes are unchanged.
* The six read enables travel with the beat from S2 to S4 (``s3_read_ways``, ``s4_read_ways``). In
  S3 a way that was not read loads no read register, and the S5 compare register takes
  ``candidate`` only for a way that was read. Nothing relies on what a macro's output latch or a
  read register still holds: after a core reset that can be an entry of the frame with the same
  number before the reset (design review row 67), and from power-up it is unknown in simulation
  (row 68).
* A core reset clears both arrays. The sweep after a BIST or a reset holds today's array clear, and
  the previous-frame array loads those zeros from the sweep's second cycle on, so the first frame
  after either reads three ways a beat.

Size and floorplan
------------------

Release 2.1 keeps release 2.0's floorplan, power grid, memory spines and spare sets. The new array
sits by today's occupancy array and the S2 registers, where placement puts it. Trial synthesis gave
26,262 cells against release 2.0's 23,248, with 7,264 flip-flops against 6,213 (1,024 codes, the
code's bucket copy and the read enables at S3 and S4). The routed layout of run 30 holds 41,862
cells (37,602 of logic and 4,260 spares) against the locked limits' plan of about 39,500, and 1,046
hold cells against release 2.0's 847. Utilization was 54.0% placed (the flow's figure) and 55.0%
routed in run 28, and 53.9% placed and 54.9% routed in run 30 (the floorplan check on the placed and
on the final DEF, ``make place-6p`` and ``make signoff-6p``), against release 2.0's 52.0% and 52.9%.
The plan's 53.5% counted the 1,024 flip-flops; their decode from the counters and the 512-way select
add about half a point more. The floorplan check of release 2.1 holds utilization within 2 points of
53.5%.

Flow and timing
---------------

Release 2.0's flow read hold at the fast corner up to 0.12 ns above what its own constraints read
on the hand-off parasitics (``m_axis_tready`` into the output FIFO, +0.103 against -0.012 ns), and
sign-off's worst hold, +0.017 ns, was 0.07 ns under the flow's final figure. Two causes were found
on release 2.0's rebuilt layout (record of runs 28 to 31):

* The platform's wire figures give each cut a tenth of the technology LEF's resistance (2 ohms on
  Via1 to Via4 against 20), and the flow's estimates at both corners and its database took them, so
  the flow's wires had about a fifth of sign-off's resistance. A register behind the tree's long
  trunk nets was therefore clocked 0.1 to 0.2 ns earlier in the flow than at sign-off, and its hold
  read about 0.1 ns better. This alone makes the 0.12 ns between the two figures.
* The port budgets pick their reference pin by the clock arrivals when the constraints are read.
  The path report read the constraints before the parasitics, so it picked its pin on ideal wires;
  read after them, ``m_axis_tready`` reads +0.041 ns as at sign-off.

Release 2.1's flow gives the cuts the LEF's resistance in the estimates at both corners and in the
database (``cfm6_power/copy/flow/corner_rc.tcl``), and its path report reads the parasitics first.
With that, the flow's final hold was +0.064 ns and sign-off's +0.070 ns (run 30), where release
2.0's were +0.085 and +0.017 ns. The repair margins stay release 2.0's: 0.15 ns of setup, derived
in the section on the six-way derivative, and 0.1 ns of hold. The power split shows no setup
repair that the margin drives: the flow's repair buffers draw 4.6 mW on the workload, most of it on
the S4 probe key, which crosses the die to all six ways' compares, and they serve the slew and
capacitance limits of those nets rather than setup. Sign-off read setup +0.262 ns and hold
+0.070 ns in every mode (run 30), against release 2.0's +0.898 and +0.017 ns. The worst setup item
is ready leaving the block: repair put the port behind a buffer that it shares with internal loads,
so ready leaves at 1.97 ns of its 2.47 ns, where release 2.0's left at 1.17 ns.

Test
----

Eight chains of 908 flip-flops each (0.0% apart), the codes among them, every chain shifting in the
scan shift simulation. The BIST, its TAP instructions and BIST_STATUS are release 2.0's: 5,640
cycles on all 14 macros, and each fault run reports its macros by number. A directed testbench of
the project's own, outside the locked one, checks the reads (``make sim-prev-reads``, run by
``make sim-all`` and in CI): the number of previous-set macros read for every beat must equal what
the previous frame's code gives, over previous counts 0 to 6 and overflow, back-to-back frame
starts, a core reset mid-frame and a BIST with its sweep; and an entry left in the output latch of
ways 3 and 5 across a core reset must not become a candidate when a smaller previous count leaves
those ways unread. Release 2.0's RTL fails the first check (it reads every way), release 2.1
without the gate at S5 fails the second, and release 2.1 with bit 1 of the code stuck at 1 fails
the first (``make sim-prev-reads-selftest``). The load gate of the read registers changes no
output, and no check covers it.

Power after
-----------

.. list-table:: Release 2.0 (run 29) against release 2.1 (run 31), mW
   :header-rows: 1
   :widths: 25 12 12 12 13 13 13

   * - part
     - BIST 2.0
     - BIST 2.1
     - workload 2.0
     - workload 2.1
     - dense 2.0
     - dense 2.1
   * - macros
     - 95.76
     - 95.76
     - 43.20
     - 35.14
     - 46.04
     - 41.31
   * - clock tree
     - 7.21
     - 7.72
     - 7.77
     - 7.96
     - 7.81
     - 8.15
   * - registers
     - 6.42
     - 6.91
     - 13.21
     - 12.83
     - 13.88
     - 13.69
   * - combinational logic
     - 2.84
     - 3.06
     - 8.39
     - 8.42
     - 9.03
     - 9.03
   * - leakage
     - 0.015
     - 0.016
     - 0.015
     - 0.016
     - 0.015
     - 0.016
   * - total
     - 112.25
     - 113.46
     - 72.58
     - 64.36
     - 76.77
     - 72.19
   * - change
     -
     - +1.1%
     -
     - **-11.3%**
     -
     - -6.0%

Release 2.1 draws 11.3% less than release 2.0 on the bench's sustained workload, which meets the
target, and 6.0% less on the dense stimulus. The table macros draw 30.0 mW against 38.1 on the
workload and 35.1 against 39.9 on the dense stimulus. The codes' array, its select and the longer
free-running clock tree add 0.2 to 0.5 mW of clock power, and the read registers of unread ways no
longer load. At BIST, where every macro runs, release 2.1 draws 1.1% more (sign-off: 113.4 mW
against 112.2). Sign-off's IR check, at BIST power, reads 0.60% on VDD and 0.67% on VSS (limit
1.6%), the worst instance on both rails the clock buffer ``clkbuf_3_1_0_core_clk`` at (1,261.7,
506.0) um in the column gap, as in release 2.0's layouts (design review row 71).

Verification
============

The reference model is a plain Python model of the function above, one beat at a time, with WAYS
as a parameter. It has a small self-test of hand-computed cases. A generator built on it writes the
cases below, seeded so that they regenerate byte for byte. It also checks, while it builds them,
that every planned hazard gives the intended outcome (for example that the window edge at
LIMIT_X + 1 gives a no-match).

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 70

   * - case
     - beats
     - vectors
     - what it holds
   * - workload
     - 8,192
     - 4,229
     - four frames of 2,048 signatures with camera motion, a moving object, new and vanishing
       features, repeated textures (conflicts), crowded buckets (overflows), outliers that the
       filter rejects, and random reserved bits in some beats
   * - hazards
     - 117
     - 27
     - window edges at LIMIT and LIMIT + 1 on both axes and signs around a nonzero prediction,
       agreement at AGREE and AGREE + 1, one bucket filled back to back past WAYS, conflicts and
       single matches among repeated signatures, stale tags, a frame-start beat and the next beat
       into a bucket that was full, and frame-start beats whose grid word or valid bit was written
       by the previous frame's last beat
   * - frames
     - 32
     - 20
     - frames of 1 to 4 signatures with frame starts back to back
   * - config
     - 145
     - 28
     - six settings over seven frames, among them AGREE 4 after a frame that leaves a vector in the
       probe cell, with window and agreement edges planned for each
   * - resets
     - 19
     - 10
     - traffic from the reset state, beginning mid-frame (frame 0 is not empty)
   * - bist
     - 25
     - 12
     - a BIST before the third frame-start beat (beat 12), so that frame 3 keeps no vectors and
       frame 4 matches again
   * - resume
     - 8,001
     - 3,425
     - four frames of 2,000 signatures with a BIST after the first 1,000 of frame 2 (before beat
       3,000), so that the rest of frame 2 gives no vectors, frame 3 matches only those 1,000
       beats and without a prediction, and frame 4 matches as usual
   * - resume_reset
     - 5,001
     - 1,647
     - the beats of resume from beat 3,000 on, as they follow a core reset in place of the BIST,
       so frame 0 holds 1,000 signatures, frame 1 gives no vectors and frame 2 matches frame 1
   * - reconfig
     - 13
     - 4
     - LIMIT_X 48, LIMIT_Y 20 and AGREE 3, programmed before a core reset, with traffic from the
       reset on whose vectors differ from those of the defaults in frames 2 and 3

The power measurement of releases 2.0 and 2.1 adds one case of its own, ``tests/cases/dense``,
written by ``model/gen_dense.py`` from the model at six ways: five frames of 2,560 signatures and a
closing frame-start beat (12,801 beats), about 80% of the features returning from the previous
frame within about 10 px and the rest new, which the locked testbench runs as its density test
(10.2% dropped). It is a measurement input, and the testbench's own cases are those above.

In the bist case the testbench stops the input before beat 12 (counting from 0), runs one BIST
through the TAP, and sends the rest after done. The generator writes that beat number into a fifth
file of the case (bist.hex), one number a line for each BIST. The expected stream does not depend on timing as
long as each configuration is in the pending register before the frame start where it is meant to
apply.

The resume case checks the rules of traffic after a BIST in mid-frame. Its frames move by (6, -3),
(-8, 7) and (-5, 4), so a grid vector of frame 2 kept over the BIST would make frame 3 reject its
vectors. The generator checks that no beat after the BIST finds a candidate, that every bucket is
written from way 0 after it (at least ten beats go into buckets that were full before it), that
frame 3 finds none of the entries written before the BIST, and that the snapshot of frame 2 counts
all 2,000 signatures. A core reset starts the model afresh, which is why resume_reset holds only
the beats after the reset. The model then takes the limits of the APB registers as its active set
from frame 0 on, as the first send after a core reset does.

Frames 0 and 1 after a reset give no vector whatever the limits, so in reconfig frame 2 is the
first that shows them. Its frame 1 holds three signatures, so frame 2 starts within a few cycles of
``s_axis_tready`` rising, and a core that took traffic on the defaults would still run frame 2 on
them.

Over its closed frames (0 to 3, since no frame start follows frame 4), the workload's counters add
up to 6,144 signatures, 697 overflows, 2,926 matches, 129 conflicts, 3,089 no-matches and 112
rejects. About 11% of the entries overflow with five ways. The model gives about 20% with four ways
and about 6% with six on the same workload.

The testbench runs are workload, bist, two bist_fault runs, backpressure, frames, hazards, config,
apb, tap, resets and resume. These twelve are the most that sign-off takes. Release 1.1 adds the alias
stream to the frames run, because sign-off takes no thirteenth run. After the frames case, the
frames run resets the core and plays the alias case, which also runs alone as ``+test=alias``.
Frame 1 leaves an entry alone in way 0 of one bucket and another in way 1 of a second bucket, frame
2 one in the other set, and 524,284 one-beat frames in other buckets follow, which the testbench
makes from two words of the case at full rate (3.1 million core cycles). Once the frame number and
the set parity have come round, the same signatures probe again. The reference model, which keeps
for each entry the frame start that wrote it, expects no match for the lone entries and one vector
for the second bucket, where release 1.0 sends two false vectors and turns the real match into a
conflict. The run compares every output vector and the counters of the four frames around the
probes. The SRAM models of the
testbench inject a fault when ``+sram_fault=TEXT`` names part of the instance's path: one bit of
one word stuck at 1, or at 0 with
``+sram_fault_value=0``. Grid macro 1 stuck at 1 must give fail bit 11 alone, and grid macro 0 stuck
at 0, which only the march's r1 reads find, fail bit 10 alone. The models also check the datasheet's
rule that both ports are idle in the cycle on each side of a planned change of ``A_BIST_EN``. From
release 1.3 the bench patch in ``metal/`` makes them check every change after a core reset too,
with no settling window, and the resets run ends with six core resets during a BIST (in the ENABLE
cycle, at the first march operation and half way through element 3, each held over 8 edges and
once between two edges) and one complete BIST. That run fails on releases 1.0 to 1.2. The
tap run also reads BYPASS and BIST_STATUS with ``scan_mode`` high, where TDO must change on the
rising edge of ``tap_tck``.

The resume run sends resume up to beat 3,000, runs a BIST through the TAP once the output has
drained, and sends the rest, and every closed frame's counters must have been compared over APB.
After a core reset it sends the first 3,000 beats again, cuts them with a core reset, and sends
resume_reset from the reset on. Frame 0's counters are read as soon as the next frame start has
closed it. The config run ends with reconfig, twice. The limits are written over APB, then a core
reset is held across one rising edge of ``core_clk``, and later one is asserted and released
between two rising edges. The beats wait at the intake from the reset on, so they go in as soon as
``s_axis_tready`` rises, and STATUS.core_ready must read 0 after each reset and 1 again after the
sweep.

The held data of both register crossings are checked by an assertion in each receiver
(``cfm_cfg_receiver`` and ``cfm_apb_regs``), since the testbench does not reach inside the design.
At every load edge the held data must be unchanged since the edge at which the first synchronizer
stage took the request, so a change between the request and the load fails every RTL run. The
simulator and sign-off count a failed assertion as a failed run. The apb run ends with an APB reset
in the core cycle that loads a configuration send, and the resets run with a core reset in the APB
cycle that loads a counter snapshot. FRAME must then show that snapshot with its counters, or the
one before with its own.

Residual risks
==============

* The occupancy stage reads, increments, tests and writes a 512-entry array in one cycle, and clears
  it at frame start. Synthesis put it at 4.8 ns to the write enables and 5.5 ns to the counter
  update. The routed layout meets 8.51 ns in every mode at the slow corner, with little to spare on
  the compare stage of the ways.
* The 65% west budgets leave under 3 ns for the intake register with its scan multiplexer, and for
  ready to leave its flip-flop with the clock insertion included. This rests on the early clock
  branch.
* The macros' hold time of about 1 ns at the fast corner needs 500 to 900 hold buffers on their
  inputs in the channels, which compete with the channel logic for space.
* The macro strips block Metal1 to Metal4, their channels are never capped, and the all-way read
  buses, the BIST buses and the chains all cross them. Global routing needed a soft blockage in the
  column gap beside the abutted rows and eased Metal2 to end with no overflow.
* Up to release 1.2, a core reset during the BIST drops ``A_BIST_EN`` right after an operation (or
  in the ENABLE cycle), and the sweep enables the grid macros at every edge while the reset lasts,
  so the datasheet's idle cycle around a change of ``A_BIST_EN`` is not kept. The first accesses
  after such a reset are sweep writes of 0 to every word, so no stored data is relied on. Release
  1.3 keeps the idle cycle in every case that the resets run tries; a reset at the last march
  operation, in PAUSE_AFTER or DISABLE, or in the clock's high phase is not in that run.
* Release 1.3's ``bist_en_held`` is the block's only functional flip-flop outside the scan chains.
  Its spares cover 99% of the row sites within 150 um, with holes in the column gap and at the
  macros' pins where released Metal2 left no clean row space.
* Four mutants of the RTL survive sign-off's draw. Three change no output: one grid address bit
  inverted on every traffic access (the grid is only ever read at the address it was written at),
  the occupancy bucket's bit 0 inverted on every read and update (a fixed permutation of the
  buckets), and the pending flag of the configuration set on every cycle without a load (the pending
  registers always hold the last value received, so reloading the active set from them at every
  frame start changes nothing). The fourth holds ready low one cycle longer behind a held
  frame-start beat, which stays within the 6 stall cycles and 995 signatures per 1,000 cycles that
  this document allows, so no test can tell it from the design.
* Frames shorter than the snapshot bound of the interface description (Counter snapshots) can lose
  their counter snapshot, which the FRAME register shows. A frame of one signature also costs up to
  6 stall cycles, so a stream of very short frames runs at a fraction of the full rate.
* About 11% of the entries overflow at 2,048 signatures a frame with five ways, on random
  signatures. Real census signatures cluster more, and the hash has not been tried on them.
* The kit's extra DRC rule sets are not part of either sign-off configuration, as at a release of
  over 10,000 cells. On the release 1.0 GDS sets 0, 1, 2, 3 and 5 found no marker, and set 4 did
  not finish in 226 minutes. On the release 1.1 GDS the sets, run together as the kit's maximal
  deck, did not finish in 301 minutes. They were not started on the 125 MHz grade's GDS, which has
  the same die and macros. Neither counts as run. The density rules are not run on the
  block, which has no metal fill; the chip fills after placing it.
* The 125 MHz grade meets setup at the slow corner by 0.186 ns, at the ready flip-flop's input and
  at the ways' candidate registers, on top of the 0.24 ns of uncertainty; its memories' early clock
  rests on the SRAM Liberty models' clock-to-output and hold figures.
* The cell and power figures rest on estimates and on the SRAM Liberty models. The IR drop was measured on
  the routed layout with the activity of the BIST run.
