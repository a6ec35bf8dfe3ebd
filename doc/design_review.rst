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
need a run. The last column names the testbench run that must show the
fix, or says that nothing covers it yet. A row counts as shown only once its run passes on the
RTL and on the final netlist.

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
     - Four-phase request and acknowledge. The APB side sends again after its own reset and when
       core_ready rises, and the core resets to the defaults and applies a pending value at frame
       start.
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
     - A new input ``por_n``, asserted by the chip only at power-up, resets the TAP, and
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
       asynchronously, however short it is.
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
       0.9 ns and the slow one 0.81 ns at the slow corner, so the tree step aims at 1.0 ns and
       takes no memory under 0.85 or over 1.5 ns. Its report gives each memory's amount at both
       corners.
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
