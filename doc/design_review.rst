=============
Design review
=============

The plan was reviewed before design work began, by reviewers who had only the requirements and the
plan and who worked concrete cases through it. Rows 1 to 11 are the findings of that review. Rows 12
to 17 come from a second review of the plan, made when the frame-start handling, the TDO cell and
the TAP reset changed the architecture (its cases 1 to 6 in that order). Rows 18 and 19 come from
the review of the retire write of release 1.1, which worked frame starts right after a core reset
and after a BIST, back-to-back and one-beat frames, a BIST requested while a frame-start beat waits
in the hold queue, a frame start with the output FIFO full, the frame number's wrap and the largest
age of an entry, and found no fault in the design beyond row 19. Rows 20 to 27 come from the review
of the 125 MHz grade's plan, which worked the memory read path with the early clock at the slow
corner, hold at the memory inputs, back-to-back beats to one bucket in the occupancy update, ready
and the intake register within 2.47 ns, the BIST comparators and bus at 125 MHz, scan capture with
the memory clocks skewed and the retire write at a frame swap. It found no timing or function fault
in the read path, the occupancy update, the intake register, the BIST paths, scan or the retire
write, and the faults in rows 20 to 25. Rows 26 and 27 are the grade's own design-review items that
need a run. Rows 28 to 32 come from the review of the plan for release 1.3's spare cells and
metal-only fix, which worked a core reset mid-march, the spare flip-flop's clock, the spare budget,
the tie route and the SRAM models' check. Row 33 was found by the directed reset run on the first
RTL of the fix. Rows 34 to 44 come from a second review of release 1.3, made apart from the plan
with only the requirements and the specification's section on release 1.3. It worked a core reset
in every BIST state at three timings through release 1.2 and the fix (30 cases, all keeping the
rule on the fix and 15 breaking it on release 1.2), applied the planned edit to the netlist and ran
the scan shift simulation on it. Row 45 was found while the bench patch was
written. Rows 46 to 48 come from the review of the plan for the six-way derivative, which worked
its area, floorplan, power grid, timing, power, test and function, and row 49 from the derivative's
first tree step. Rows 50 to 58 come from a review of the derivative's specification section and its
patches and scripts, made apart from them, which read the copy's files and the layout's reports and
checked the figures by arithmetic. One more of its findings, that the quarter taps were not the
straps nearest their fractions of the die, was withdrawn once the straps' centre lines were read
from the DEF, and row 54 did not hold on the layout. Row 59 was found by sign-off of the
derivative's first full pass. Rows 60 to 66 come from the derivative's closure: the comparison of
the flow's timing with sign-off's and the IR drop of run 25, the fault runs on the table macros and
the third full pass (run 26). Rows 67 to 71 are the findings of the review of the plan for
release 2.1, which worked a core reset between two frames with the same number, the start from
power-up, the area on the locked outline, the saving at dense scenes and the IR drop between
layouts. Row 72 concerns the configuration after a core reset and is fixed in releases 1.3.1,
2.0.1 and 2.1.1. The last column names the testbench run that must show the fix, or says that
nothing covers it yet. A row counts as shown only once its run passes on the RTL and on the final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With the frame-start beat held in S0, the registered ``s_axis_tready`` could not drop in
       time, so the beat behind it was accepted while S0 was full.
     - high
     - No beat waits in S0, which is loaded every cycle. Ready drops only for credit, reset, sweep,
       BIST and the frame-start hold, and the hold queue has a second entry for the beat that the
       registered ready lets in.
     - ``+test=frames``, ``+test=backpressure``
   * - 2
     - With ``m_axis_tready`` low, a registered ready that compares free FIFO entries with the beats
       in flight lets a 17th vector into the 16-entry FIFO.
     - high
     - Ready rises only when the free entries exceed the beats in flight plus one, counting the beat
       that can be accepted in the cycle in which ready is computed.
     - ``+test=backpressure``
   * - 3
     - A row register in front of the macros' input latch made the latency 8 or 9 cycles.
     - high
     - The S2 registers drive the macro inputs directly, the macro latch is S3, and an empty FIFO
       loads its output register directly. The latency is 7.
     - ``+test=workload`` (latency_cycles at most 8)
   * - 4
     - Holding the frame-start beat until the old frame's grid writes finish cost up to 5 cycles a
       frame, so the rate fell below one signature per cycle.
     - high
     - First answered with a grid tail buffer, which row 12 showed to be wrong. The frame-start
       hold now costs at most 6 cycles a frame, which still gives at least 997 signatures per
       1,000 cycles against the limit of 995.
     - ``+test=workload`` (signatures_per_kcycle)
   * - 5
     - Clearing the occupancy array as the frame-start beat passes S2 dropped that beat's own count,
       so the next beat to its bucket overwrote way 0.
     - high
     - On the clearing edge the frame-start beat's bucket becomes 1 and every other counter 0. A
       counter saturates at WAYS, and an overflowing beat still probes.
     - ``+test=hazards``
   * - 6
     - A toggle crossing for the configuration ends with the two sides at opposite parity when one
       side alone is reset, so later writes are ignored or applied twice.
     - high
     - Four-phase request and acknowledge. The APB side sends again after its own reset and after
       a core reset (row 72), and the core resets to the defaults and applies a pending value at
       frame start.
     - ``+test=resets``, ``+test=config``
   * - 7
     - With frames shorter than the snapshot crossing, a new snapshot overwrote one still in
       transfer, and software read counters of two frames.
     - medium
     - The core loads no new snapshot until the last one is acknowledged, and a skipped frame shows
       in FRAME. A read of FRAME freezes the counter registers until the next read of it.
     - ``+test=frames``, ``+test=apb``
   * - 8
     - TDO launched on the falling edge of TCK cannot meet a 50% output budget counted from the
       rising edge.
     - medium
     - The output delay is referenced to the falling edge, with the reason written in the
       constraints. The TDO flip-flop is a scan cell placed first in its TCK segment.
     - ``+test=tap`` for the function, and sign-off's timing of the routed layout in every mode
       (run 6, ``tap_tdo`` output budget met from the falling edge).
   * - 9
     - A combinational ``apb_pready`` completed a transfer while the APB logic was still in reset.
     - medium
     - ``apb_pready`` is registered from ``psel & !(penable & pready)`` and the released reset, so an
       access that meets the reset waits.
     - ``+test=apb``, ``+test=resets``
   * - 10
     - ``s_axis_tready`` must leave the block within 2.98 ns of the edge at the clock pin, insertion
       included, which a balanced tree on this die cannot give.
     - high
     - ``core_clk`` enters on the west edge beside ``s_axis``, and the ready flip-flop and the intake
       register take an early branch with at most 1.5 ns of insertion. The west budgets count from
       the clock pin.
     - Sign-off's timing of the routed layout at the slow corner in every mode (run 6, met), with
       the intake registers listed as clocked early on purpose; the flow's report of the early
       branch gives 0.15 to 0.67 ns of insertion.
   * - 11
     - Six macro rows (1,148 um) and three 185 um channels leave 30 um of a 1.73 mm die, less than
       the platform's core margin and macro halo.
     - high
     - Each channel is (core height - 1,148 um - 8 um) / 3, at least 100 um. The core margin and
       the halo are about 10 um, back-to-back rows stand 4 um apart with no halo (touching
       memories short their edge supply strips, and their wells need 3.2 um), cell rows stop 4 um
       short of every memory, and the 60 um column gap is kept.
     - The floorplan check in CI (``make place-check``): channels of 184.17 um, legal macros;
       sign-off's placement, macros and DRC checks on the routed layout.
   * - 12
     - The first beat of frame N + 1 reads last frame's grid and valid bit at S1, while the last
       beats of frame N write them only at S6. A tail buffer of late writes cannot help, because
       those vectors have not been computed when the new beat reads.
     - high
     - The tail buffer is gone. A frame-start beat waits in a two-entry hold queue between S0 and
       S1 until no older beat is left in S1 to S6, and the frame swap happens as it enters S1.
     - ``+test=hazards`` (frame-start beats whose grid word and valid bit were written by the
       previous frame's last beat), ``+test=workload``
   * - 13
     - In scan shift, the TDO flip-flop on inverted TCK samples on the falling edge while the
       lockup latch in front of it is transparent, so a bit can pass both in one shift.
     - high
     - In ``scan_mode`` a clock multiplexer gives the TDO flip-flop the uninverted TCK, so it is an
       ordinary rising-edge scan cell and the lockup latch gives half a period of margin.
     - ``+test=tap`` (BYPASS and BIST_STATUS read with ``scan_mode`` high, TDO changing on the
       rising edge), the scan shift simulation through chain 0, which starts at the TDO flip-flop,
       and sign-off's shift-mode timing of run 6
   * - 14
     - ``core_rst_n`` also reset the TAP controller. IEEE 1149.1 forbids a system reset from
       initializing the TAP, and a core reset would lose a selected instruction and a BIST status
       read in progress.
     - medium
     - A new power-on reset input, ``por_n``, resets the TAP, and
       Test-Logic-Reset still works. ``core_rst_n`` resets only the core side of the BIST logic,
       and a start request that a core reset meets is dropped rather than run twice.
     - ``+test=tap``, ``+test=resets``
   * - 15
     - Traffic that resumes in mid-frame after a BIST or a core reset, without a frame start. The
       specification did not say which frame the beats after the BIST belong to, nor what the next
       frames match against.
     - medium
     - No RTL change. The specification now says that a BIST leaves the frame going on (same
       number and counters, no vectors until the next frame start, entries before the BIST lost),
       and that after a core reset the beats count as frame 0. The reference model does the same.
     - ``+test=resume`` (BIST after 1,000 of a frame's 2,000 signatures, the other 1,000 without a
       frame start, then two full frames, and the same with a core reset), against the model
   * - 16
     - A core reset of one cycle, or shorter than a cycle, after LIMIT_X, LIMIT_Y and AGREE were
       programmed. The active set returned to the defaults, and the APB side's new send became
       active only at the next frame start, so the frames right after the reset ran on the
       defaults.
     - high
     - The first configuration to arrive after a core reset becomes active one cycle later, and
       ``s_axis_tready`` stays low until then. The reset still reaches every core flip-flop
       asynchronously, however short it is. The APB side's send after the reset follows the
       core's configured level (row 72).
     - ``+test=config`` (limits programmed, then a reset across one edge and one between two
       edges, traffic as soon as ready rises, STATUS.core_ready seen to fall and rise), against
       the model. It fails on the RTL before the fix.
   * - 17
     - A reset of the sending side while the receiver loads the held data. ``cfg_held_*`` were
       cleared by the APB reset and ``snap_held_*`` by the core reset, so they could change under
       the receiver's loading edge.
     - high
     - The held registers have no reset and load only when their side starts a handshake, so a
       reset drops only the request. After its reset a sender waits for its acknowledge
       synchronizer before it loads again.
     - An assertion in both receivers, active in every RTL run (held data unchanged from the edge at
       which the first synchronizer stage takes the request until the load edge). ``+test=apb`` asserts
       ``apb_presetn`` in the core's load cycle, and ``+test=resets`` ``core_rst_n`` in the APB
       side's load cycle. Both fail on the RTL before the fix. The reset simulation of the final
       netlist still shows no unknown control output.
   * - 18
     - Frame F writes a signature alone into way 0 of its bucket, and every later frame has beats
       only in other buckets. After 2 x (2^18 - 1) frames the previous frame number and the set
       parity come round to the entry's tag, and the same signature at the same place finds it as
       its one candidate and sends a vector, or turns a real match into a conflict.
     - high
     - Release 1.1: each frame swap clears one bucket of the set that becomes current, in the S2
       slot that the swap leaves free, at the sweep counter's address, which steps every second
       swap. No entry outlives 1,024 frames. The reference model keeps each entry's frame start.
     - ``+test=frames``, which plays the alias case after its own, and fails on release 1.0 with a
       vector from an entry of 524,287 frames ago
   * - 19
     - The 12 testbench runs pass on release 1.0 and on a retire write that only ever clears
       bucket 0, so no run shows the change.
     - medium
     - The alias run probes lone entries of both sets and an old entry beside a real match once the
       tags come round. It fails on release 1.0, on a retire of bucket 0 alone, and on a retire
       that leaves out either set.
     - ``+test=frames`` (alias case)
   * - 20
     - Hold at the memory inputs with the early clock. The plan derived the early amount from the
       fast corner alone, with a fast-corner delay of 60% of the slow one and the memories' slow
       hold time. With ideal clocks the inputs miss hold by 0.71 ns at the slow corner and by
       0.35 ns at the fast one (with the flow's 0.15 ns on the memory pins), and the fast corner's
       delays are about half the slow ones, so 0.8 ns early leaves misses at both corners.
     - medium
     - The early amount is derived from both corners: the fast corner asks 2 x (0.35 + 0.1) =
       0.9 ns and the slow one 0.81 ns at the slow corner, so the tree step takes for each memory
       the tree net nearest 0.9 ns early at the slow corner, and fails if any memory ends under
       0.5 ns or over 1.5 ns. Its report gives each memory's amount at both corners.
     - the grade's sign-off, hold in every mode at the slow and fast corners (record of run 14),
       and the tree step's memory report
   * - 21
     - The tree net that fed the eight memory buffers of ways 0 to 3 drove 10 loads, against the
       fanout limit of 8 that holds for clocks too.
     - high
     - The tree step counts the loads of each tree net and takes a net only while it has room
       under 8, or goes a level up.
     - the grade's sign-off, electrical check (record of run 14)
   * - 22
     - The tree step took the new buffer and its wire as 0.2 ns where 0.21 to 0.50 ns was seen,
       so the memories came out 0.53 to 1.03 ns early, and nothing checked the amount.
     - medium
     - The new stage is taken as 0.3 ns, a memory short of the lower bound moves up a level (at
       most three times), and the step fails if any memory ends outside the bounds or if no
       memory is found.
     - the tree step's memory report of run 14
   * - 23
     - The ready output's load was the wire to the port: the placer put the ready flip-flop among
       its loads, 1.1 mm from the port, so its output and its own clock leaf crossed the die. The
       buffer in front of its loads in the block did not act on that.
     - low
     - The tree step moves the ready flip-flop beside the output buffer at the port, with its own
       leaf there, once its loads in the block hang on their own buffer. The buffer adds only
       delay on paths that are registered at the next edge, so function is unchanged.
     - the grade's sign-off, port budget on ``s_axis_tready`` in every mode and corner;
       equivalence of the final netlist with the RTL; ``+test=backpressure`` and
       ``+test=workload`` on the final netlist
   * - 24
     - The plan's figures disagreed with one another and with the reports (input setup of 2.96,
       2.4 and 2 ns against 1.83 and 1.41 ns reported), and it expected repair to resize
       ``previous_frame``'s drivers, which it did not need to.
     - low
     - The specification's grade section gives the figures from the reports of runs 12 to 14.
     - none (documents)
   * - 25
     - The eight memories of ways 0 to 3 now take their clock within 40 ps of one another, where
       the tree spread them over 0.2 ns, which raises the peak supply current.
     - low
     - None. Static drop does not change with the spread, and dynamic drop is not a check of
       this block. It is listed among the residual risks.
     - none
   * - 26
     - The west and east ports of the grade keep the chip's 5.53 and 3.83 ns outside the block,
       so the block has 2.47 ns for the intake register and ready (insertion included) and
       4.17 ns at the east port.
     - high
     - The grade's constraints give both budgets in ns, in functional and BIST use, and the
       scan modes keep their shares of the 40 ns clock.
     - the grade's sign-off, port budgets on ``s_axis_*`` and ``m_axis_*`` in every mode and
       corner (record of run 14)
   * - 27
     - A fix for the grade in the shared RTL or mode constraints would change release 1.0's
       netlist and cell names, and release 1.1's frozen check names release 1.0's cells.
     - high
     - The grade builds from its own copy with patches of its own, and nothing that release
       1.0's build reads changes.
     - ``make signoff`` and ``make eco-signoff`` on a clean checkout after the grade, with the
       record check against ``runs/signoff.csv`` and release 1.0's routed DEF unchanged
       (record of run 15)
   * - 28
     - A core reset 3 ns after a march read at E0, released 2 ns later, clears ``bist_en`` at once,
       so ``A_BIST_EN`` falls right after an operation. The same reset sets the sweep going, whose
       enables reach the grid macros without a register, so both grid macros write at E1, inside
       the reset. A sweep that waits one cycle after the reset ends touches neither edge.
     - high
     - ``A_BIST_EN`` is held one more edge after ``bist_en`` clears, by a copy with no reset on the
       BIST engine's clock, and the grid's sweep enable waits for the end of the core reset, so E1
       and E2 are idle on both ports (specification, The idle cycle around A_BIST_EN; row 33).
     - the ``resets`` run with the models' check after a reset, failing on release 1.2 and passing
       on release 1.3's RTL and both netlists (records of runs 16 and 17)
   * - 29
     - A spare flip-flop hooked to the nearest leaf: a full leaf of 8 loads goes to 9 and breaks the
       fanout limit, and a leaf behind a clock gate that a reset holds shut never samples the
       cleared ``bist_en``, so ``A_BIST_EN`` stays high through the sweep.
     - medium
     - The copy takes a leaf of its RTL clock (the BIST engine's, which opens during reset) with at
       most 7 loads before, and the branch is timed at the fast corner.
     - sign-off of release 1.3: fanout, equivalence with the clock check, hold at the fast corner;
       the ``resets`` run on the final netlist (run 17)
   * - 30
     - The spare budget did not follow from its basis. About 60 sets put a set within 150 um of any
       point, while release 1.1's retire write needed 8 XOR and 9 AOI22 cells in one region, about 9
       sets in reach; sizing for that takes about 350 sets and 54.7% of the core, over 54.0%.
     - medium
     - The base is sized for the idle-cycle fix anywhere and a fix of about 25 gates and
       4 flip-flops within about 300 um, within 54.0%, and the integration notes say that a change
       of the retire write's size needs all layers.
     - floorplan check of the base: utilization, spare types and spread (run 16)
   * - 31
     - Tie nets routed into a layout at +0.186 ns of setup and +0.052 ns of hold: release 1.1's
       117 added cells moved 395 released nets and cost the worst path 84 ps, and about 3,600 spare
       cells could move thousands.
     - medium
     - Ties go to their set's own tie cells on Metal1 and Metal2, with every released net held as
       special wiring in a scratch layout, and a set whose ties can't be routed so is dropped. The
       frozen figure of rerouted nets counts the new tie nets, so the base's own check compares
       every released net's wiring with release 1.2's.
     - sign-off of the base: frozen goals and timing in every mode and corner; the released nets'
       check of ``make signoff-spares`` (run 16)
   * - 32
     - The SRAM models skip any change of ``A_BIST_EN`` within 16 edges of the previous one, and a
       fall straight out of an operation, so a reset in ENABLE, at the first operation or
       mid-march is never checked.
     - low
     - The bench patch checks every change after a core reset, with neither exemption, and the
       ``resets`` run resets the core in ENABLE, at the first operation and mid-march, once held
       over edges and once between two edges.
     - the ``resets`` run (run 17)
   * - 33
     - The plan's grid enable waited for a copy of ``A_BIST_EN`` one edge late. A reset in the
       ENABLE cycle clears ``bist_en`` before any edge has seen it, so both copies are still 0,
       ``A_BIST_EN`` is a short pulse between E and E + 1, and the grid wrote at E + 1.
     - high
     - The grid's sweep enable is the sweep and'ed with the core's synchronized reset, which keeps
       the grid idle through E1 and E2 after any reset, with one gate and no second flip-flop.
     - the ``resets`` run's ENABLE cases, failing on the first RTL of the fix and passing on the
       final one (run 17)
   * - 34
     - The fix's inverter drove the old ``bist_en`` net, which also fed ``u_bist_ctrl.state[0]``'s
       scan input, the next cell of chain 1. In shift that cell would load ``bist_en`` or'ed with
       its copy, and 182 bits of chain 1 came out wrong.
     - high
     - Every scan input on the register's old net moves with the register's output.
     - scan shift simulation of release 1.3's netlist through all 8 chains (run 17)
   * - 35
     - ``make sim`` passed release 1.2's ``resets`` run with 44 model errors: the simulator prints
       ``$error`` as an ERROR line and the run still ends on BENCH PASS, and the pipe to the log lost
       the exit status.
     - medium
     - The simulator rule fails a run on an ERROR line and on the exit status.
     - ``make sim TEST=resets`` on release 1.2's RTL with the bench patch fails (run 17)
   * - 36
     - Grid macro 1's enable gate had its nearest net of the sweep's polarity 528 um away, across
       macros, which would take about 1 mm of Metal1 to Metal3.
     - medium
     - Where the right polarity is more than 100 um away, a spare inverter of the same set takes
       the nearest net of the other polarity.
     - the change stage's report, and sign-off timing of release 1.3 (run 17)
   * - 37
     - A cut of the Via1 alone at a lost pin leaves the old net's Metal2 pad over the pin, and a net
       that gains a pin and has wires above Metal3 had no rule.
     - medium
     - The change stage routes the new connection around the kept pad, and stops with an error for
       a net that gains a pin with wires above Metal3; the edits choose nets on Metal1 to Metal3.
     - DRC and LVS of release 1.3's GDS and the frozen check of its layers (run 17)
   * - 38
     - The plan said the BIST paths have several nanoseconds to spare. The BIST controller reaches
       the comparators with 0.44 ns, and ``A_BIST_EN`` has no timing arc in the SRAM Liberty, so no
       check times the fix at those pins.
     - medium
     - The specification gives the reach by path class. ``A_BIST_EN`` changes only between two idle
       edges, so its path must reach every macro within one core period less the memories' early
       clock. From releases 1.3.1, 2.0.1 and 2.1.1 on, the func, bist and flow constraints bound it
       at 5.1 ns (specification, Memory BIST), so repair works on it and sign-off times it. Release
       1.3 had no such bound; its path was measured by hand (run 15).
     - sign-off timing of releases 1.3.1, 2.0.1 and 2.1.1 at the slow and fast corners (runs 37,
       38 and 40)
   * - 39
     - The copy is unknown to a combinational ATPG, so with ``bist_en`` at 0 the OR's output is
       unknown in capture, which loses the ready logic and the read gates' enables. In scan mode a
       core reset pulse between edges leaves the engine gate shut, and the copy holds
       ``A_BIST_EN`` high for good.
     - medium
     - ``A_BIST_EN`` is ``bist_en`` or'ed with the copy and'ed with ``!scan_mode``.
     - equivalence of release 1.3 in functional mode; the scan modes' sign-off timing with
       ``scan_mode`` held (run 17)
   * - 40
     - The copy becomes a functional flip-flop outside the chains, against full scan, and the
       faults of the 358 spare flip-flops and other spare cells are not counted.
     - medium
     - The specification names the copy as the block's one non-scan flip-flop and gives its and
       the unused spares' fault counts; it is listed as open.
     - none (documents)
   * - 41
     - The nearest net taken for a new pin ignored the fanout limit: two sweep nets beside the
       grid gate and 162 of the 767 reset nets already have 8 loads.
     - low
     - The edits take the nearest net with at most 7 loads.
     - sign-off of release 1.3, fanout (run 17)
   * - 42
     - The directed cases miss resets at the last march operation, in PAUSE_AFTER and DISABLE,
       and in the clock's high phase, and they find the BIST states by counting edges from
       ``s_axis_tready``.
     - low
     - None in this release. The review's run of 30 cases passed on the fix; the bench keeps the
       six cases, and the gap is listed.
     - none
   * - 43
     - The sets hold 3 to 8 of each type in a 300 um square, only the smallest drive, and no scan
       flip-flop, clock gate, delay cell or antenna diode.
     - low
     - The specification and the integration notes state what a fix can take from the sets.
     - none (documents)
   * - 44
     - The count of 168 grid points could not be reproduced: the grid has far fewer points on the
       rows.
     - low
     - The specification gives the grid's offset, the 121 points on the rows and the 47 moved from
       over the macros.
     - ``scripts/spare_sets.py`` prints the counts
   * - 45
     - Under a core reset held over several edges, release 1.2's grid macros write word 0 at every
       edge of the reset, not only in the cycle after it ends as the residual risks said.
     - low
     - The fix keeps the grid idle for the whole reset; the specification's residual risks are
       corrected.
     - the ``resets`` run's held cases (run 17)
   * - 46
     - One floorplan script for five and six ways: the released floorplan script names ways a0 to
       a4 and b0 to b4 and stops unless it finds 10 table and 2 grid macros. Releases 1.0 to 1.3
       run it, so any change in the order of its placements or blockages changes release 1.0's
       final DEF, and with it every later release's start.
     - high
     - The released floorplan, power grid and tree scripts stay as they are. The derivative's
       floorplan and grid scripts are files of its own copy (``cfm6/copy/``), and its tree step is a
       patch of the copy.
     - clean-checkout rebuild of releases 1.0 to 1.3 to their recorded DEF checksums (run 23)
   * - 47
     - The released power grid script takes the column gap from every macro. With the grid pair in
       the east column the span reaches the grid macros, the middle pair falls east of the
       table-macro gap, and no gap row beside the macros gets a VSS strap.
     - medium
     - The derivative's grid script takes the gap from the table macros alone, and its floorplan
       check requires a VDD and a VSS strap on TopMetal1 over every row in the gap.
     - the derivative's floorplan check (314 gap rows, each under both straps), LVS and IR at
       sign-off (run 22)
   * - 48
     - The plan's reason, twice the pixels, is not met by six ways: at 4,096 random signatures a
       frame six ways drop 29.4% against today's 10.2% at 2,048. Six ways hold today's rate only up
       to about 2,560 a frame, and the locked bench runs 2,048, so nothing would show the gap.
     - medium
     - The specification states the density the derivative is built for (2,560 a frame, 9.9%
       dropped, 4.9% at 2,048), and a phase of the derivative's ``workload`` run prints the
       dropped share at 2,560 a frame and holds it to the even spread's.
     - the density phase of ``workload`` on the derivative's RTL (9.6%, run 19)
   * - 49
     - On the six-way die the tree's nets above a memory's leaf are far from the eastern memories
       or full. The tree step put 12 of the 14 memories under the 0.5 ns bound, the eastern ones up
       to 0.25 ns late, and stopped.
     - high
     - A spine of five buffers from the clock pin along the middle channel, which the memories may
       tap within a step, with the clock pin's own net never a tap.
     - the tree step's memory report, every memory within 0.5 to 1.5 ns (runs 21 and 22)
   * - 50
     - ``make signoff-6`` ran the released floorplan check with the released flow settings on the
       derivative, which expects 12 macros, so the derivative's own checks never ran at sign-off.
     - high
     - The step takes the checker and the settings as variables, and ``make signoff-6`` names the
       copy's.
     - the floorplan step of ``make signoff-6`` (run 22)
   * - 51
     - Memories that tap the tree's root net, whose buffer then drives branches of about 2 mm, are
       early at the slow corner but hardly at the fast one, and the tree step bounds only the slow
       corner. In run 22 way 5 and the grid macros came 0.11 to 0.18 ns early at the fast corner;
       in run 24 the grid macros came 0.06 and 0.08 ns late there.
     - medium
     - The tree step leaves the tree's root net out of the taps, holds each memory within 0.15 to
       1.5 ns at the fast corner beside 0.5 to 1.5 ns at the slow one, and a second spine runs
       along the lowest channel to the memories there and the grid pair.
     - the tree step's memory report, all 14 memories within both bounds, 0.72 to 0.96 ns early at
       the slow corner and 0.20 to 0.35 ns at the fast one (run 26)
   * - 52
     - A memory that chooses its tap again could remove a spine buffer that is still in the
       spine's list, and the step would then use a destroyed net.
     - medium
     - A memory's re-choice no longer removes a spine buffer. Trailing spine buffers without a
       load are removed once, after the last choice.
     - none (no run re-chooses a spine tap)
   * - 53
     - Seven spare sets (131 cells) stand in the column gap beside the abutted rows, which the
       placer leaves to the wires. Global routing ended with 2 gcell edges 2 tracks over their
       adjusted capacity, all in that gap.
     - low
     - Kept, because every row site must lie within 150 um of a set and the gap's rows are more
       than 150 um from any channel. Both edges had free tracks, and detailed routing ended with
       no violation.
     - global and detailed routing of the derivative (runs 21 and 22)
   * - 54
     - The grid macros would stand 0.18 um off the site and track grid if placed flush with the
       core's edge as the flow settings give it (2,790.90 um).
     - low
     - The floorplan already puts the core's east edge on the site grid (2,790.72 um), so they were
       on it. The script now snaps them to the site grid itself, which left them in place
       (x = 2,374.08 um in runs 21 and 22).
     - DRC at sign-off (run 22)
   * - 55
     - The draft of the derivative's specification gave the density formula without the bucket
       count, the spare area as 55,800 um2, each spine buffer as about 0.1 ns and each spare
       piece as within 60 um of its point (it is within 60 um in x and in y).
     - low
     - Corrected in the specification.
     - none (documents)
   * - 56
     - No fault run injects into a table macro, and none into the sixth way's (macros 5 and 11), so
       an indexing error in ``table_fail`` that the bench shares with the RTL would pass.
     - low
     - Each ``bist_fault`` run runs the BIST a second time with the fault in way 5's set A macro
       (macro 5) or set B macro (macro 11), and the testbench requires exactly that macro's fail
       bit from its own mapping. RTL with the two bits swapped fails both runs.
     - ``bist_fault`` on the RTL and both netlists (sign-off's bench and gate-level runs, run 26)
   * - 57
     - The specification named a chain description of the derivative that no rule wrote.
     - low
     - ``make scan-chains-6`` writes it from the final layout.
     - the scan shift simulation on the derivative's final netlist (run 22)
   * - 58
     - ``make source-6`` copies the released five-way cases into the derivative's copy before it
       generates its own, so a bench run that reads the copy at that moment sees five-way cases.
     - low
     - None. The bench then fails on the missing six-way marker, so the run fails rather than
       passes, and no bench run is started beside ``make source-6``.
     - none
   * - 59
     - In the derivative's first full pass, hold repair put 2.8 ns of delay cells on the cone from
       the intake's ``s0_valid``, which the early-clocked ready flip-flop shares with registers that
       the main tree clocks 1.4 to 1.9 ns later, and ``s_axis_tready`` missed setup by 0.160 ns at
       the slow corner while the flow's estimate stayed positive.
     - high
     - The flow's repair keeps 0.3 ns of setup, which its hold repair keeps too, so the hold delay
       goes on the branches to the late-clocked registers.
     - sign-off's slack check in func and bist (run 22 fails it, run 24 passes with +0.355 ns, and
       run 26, with the margin of 0.15 ns that row 60 sizes, with +0.898 ns)
   * - 60
     - The flow's estimates and its final extraction are nominal at every corner, while sign-off
       extracts the slow corner with 12% more capacitance and the fast one with 12% less. On long
       wires the flow's slow-corner setup read up to 0.5 ns above sign-off's. This is the cause of
       row 59: on run 22's layout the ready path read +0.111 ns on the flow's extraction, -0.182 ns
       on the same extraction scaled and -0.160 ns on sign-off's.
     - high
     - The derivative's flow gives its estimates sign-off's capacitance at each corner
       (``flow/corner_rc.tcl``), and repair keeps 0.15 ns of setup in place of 0.3 ns, for the
       0.10 ns that remains between the scaled extraction and sign-off's.
     - sign-off's slack check in every mode (run 26), the comparison by class (run 25)
   * - 61
     - The worst static drop of the derivative is a large clock tree buffer in the column gap,
       whose rows are fed only through the via stacks of the gap's straps. It moved from 0.80% in
       run 22 to 0.66% in run 24 and 0.62% in run 26 with the buffers the tree put there.
     - low
     - The release figure is taken from the release layout, which rebuilds byte for byte and
       gives the same figure. The gap is not closed to clock buffers, since the 1.6% limit leaves
       room for one of twice the power.
     - sign-off's IR check (runs 25 and 26), ``scripts/ir_hotspot.py``
   * - 62
     - No run showed that a BIST start clears the fail bits: RTL whose start left them set passed
       every run.
     - medium
     - The second BIST of each ``bist_fault`` run follows the first without a reset, so a fail bit
       left from the first fails it.
     - ``bist_fault`` (sign-off's bench and gate-level runs, run 26)
   * - 63
     - Only way 5 of each table set gets a fault, so an indexing error among ways 0 to 4 that the
       testbench shared with the RTL would pass.
     - low
     - None. Sign-off's twelve runs are taken.
     - none
   * - 64
     - ``make sim-all`` named each log after its test, so the second ``bist_fault`` run overwrote
       the first's log, and the shell globbed the bracketed instance names of the fault runs.
     - low
     - The logs are numbered by run line, and globbing is off in the run rules.
     - ``make sim-all`` on the derivative's copy (12 logs, run 26's sources)
   * - 65
     - With the fast corner's capacitance at 0.88, hold repair put 41 cells into the logic cones of
       the memories' inputs, where run 24 had none. The flow's hold uncertainty on the memory clock
       pins (0.15 ns) is stricter than sign-off's.
     - low
     - Kept. The total of hold cells fell from 1,595 to 847.
     - ``scripts/memory_hold_cells.py`` on the routed DEFs of runs 24 and 26
   * - 66
     - The IR hot-spot script read a results file that was still being written and gave 1.19% for
       0.86% without an error.
     - low
     - It stops unless the voltages give the worst drop that the rail's log reports.
     - the script on a cut results file (fails) and on runs 25 and 26 (passes)
   * - 67
     - A way that is not read keeps its macro output latch, which the sweep (writes only) does not
       change. Before a core reset, frame 2 reads a high way of set B that holds an entry of tag 1;
       after the reset frame 2 probes the same signature with a smaller previous count, the way is
       not read, its read register still holds the old entry, whose tag equals the previous frame's
       number again, and a conflict replaces the vector that release 2.0 gives.
     - high
     - The six read enables travel with the beat from S2 to S4 and gate ``candidate`` at S5, and a
       way that was not read loads no read register.
     - ``make sim-prev-reads`` (the stale-latch case, ways 3 and 5; fails on release 2.1 without
       the gate, ``make sim-prev-reads-selftest``); the locked bench's ``resets`` and
       ``resume_reset`` on the RTL and both netlists (run 30)
   * - 68
     - From power-up no read has reached the ways above the first counts, so the SRAM model's read
       data is unknown; frame 2's first beat with a count of 3 compares X from ways 3 to 5, and
       ``candidate``, the conflict counter and the FIFO push go X in every run that reaches frame 2.
     - high
     - The same gate as row 67.
     - every run of the locked bench on the RTL and on the synthesized and final netlists from
       random and all-ones start states (sign-off's bench and gatesim, run 30)
   * - 69
     - A second 3-bit array (1,536 scan flip-flops) takes placed utilization from 51.9% to about
       54.7% on the locked outline, outside the floorplan check's 2-point band around 52%.
     - high
     - The previous frame keeps a 2-bit code per bucket (3, 4, 5 or 6 ways to read, rounded up),
       1,024 flip-flops loaded from today's array as it clears; the frame-start beat takes its code
       from today's array. Placed at 53.9% and
       routed at 54.9% (run 30): the codes' decode and select add about half a point to the plan's
       53.5%, and release 2.1's floorplan check plans 53.5% within 2 points.
     - the floorplan check of release 2.1 (run 30); ``make sim-prev-reads`` (read count per beat)
   * - 70
     - The saving was estimated from the average bucket, but a returning signature lands in a
       bucket that holds itself: 4.6 entries at 2,048 a frame and 5.1 at 2,560. At dense scenes the
       reads save about 0.9 of six a beat, under the 10% target, which the bench's workload meets
       only because its first frames read nothing and half its beats are random.
     - medium
     - Power is measured on the bench's sustained workload and on a dense stimulus of the
       project's own (2,560 a frame, mostly returning); the target is stated on the bench's
       workload with the dense figure beside it.
     - the power measurement of releases 2.0 and 2.1 at three workloads (runs 29 and 31)
   * - 71
     - IR drop no worse than release 2.0 cannot be held: the same RTL and grid gave 0.80%, 0.66%
       and 0.62% in release 2.0's three layouts, as the tree moves a large buffer in the column gap.
     - low
     - IR drop is held to the locked 1.6% per rail and reported with its worst instance.
     - sign-off's IR check of release 2.1 (run 30)
   * - 72
     - LIMIT_X, LIMIT_Y and AGREE programmed, ``apb_pclk`` stopped, and a core reset of 1 to 20
       cycles whose sweep ends while ``apb_pclk`` is still stopped. ``apb_pclk`` runs again 600 to
       3,000 core cycles later with ``s_axis_tvalid`` high. ``s_axis_tready`` stayed low for good
       while STATUS read core_ready 1 and cfg_busy 0, because the APB side sent only on a rise of
       its synchronized core_ready, which it never saw.
     - high
     - The core's ``configured`` flip-flop, cleared by the core reset and set two cycles after the
       core takes its first send, crosses to the APB side as a level
       (``u_apb_regs.u_core_configured_sync``). The APB side sends while it reads the core as ready
       but not configured, and cfg_busy reads 1 then too (specification, Configuration).
     - the directed bench of the configuration after a core reset (``make sim-config-resume``) on
       the RTL and final netlists of releases 1.3.1, 2.0.1 and 2.1.1;
       ``make sim-config-resume-selftest`` fails it on release 1.3's RTL
