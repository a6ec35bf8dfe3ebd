======================================================
Run 19: the six-way derivative's RTL and trial netlist
======================================================

The derivative is release 1.3's RTL with ``WAYS`` = 6, built from its own copy (``make source-6``,
commit 9b6bd34). The package parameter sizes the ways, the occupancy, the selection and the BIST.
The only width that was written out by hand was the core's BIST fail port (12 bits), which now
takes ``MACROS`` = 14. Release 1.3's fix of the idle cycle around ``A_BIST_EN`` is in the RTL as
release 1.3 wrote it. Its held copy of ``bist_en`` has no reset, so the layout's scan swap gives it
a scan flip-flop with a tied reset and it joins a chain like every other flip-flop.

Testbench
=========

The testbench is the one locked at release 1.1, with release 1.3's model check, and a patch of the
copy (``cfm6/bench.patch``) for six ways: ``WAYS`` = 6, a 16-bit BIST_STATUS, the fault runs
reporting the failing macro by number, and cases from the reference model at six ways, which
``make source-6`` generates into the copy. The ``workload`` run ends with a density phase of four
frames of 2,560 random signatures. On the derivative's RTL every one of the 12 runs passed in the
simulator (41 s in all), and sign-off's lock, design and bench checks passed (lock 3 of 3, design
14 of 14, bench 17 of 17, in 2 min 42 s):

.. code-block:: text

   density: 2560 signatures a frame, 982 dropped of 10240 (9.6%)
   fault in u_grid_sram1: macro 13 failed alone (BIST_STATUS bit 15)
   frame 2 counted 2 overflows in 51 signatures

The even spread gives 9.85% at 2,560 and six ways, and the bench holds the measured share to within
1.5 points of it and every frame's counters to the model's. The ``hazards`` case fills one bucket
with eight signatures, so the seventh and eighth are dropped and counted. The sign-off figures of
the bench are those of release 1.3: 998 signatures per 1,000 cycles, latency 7 cycles, and BIST in
5,640 cycles on 14 macros. Sign-off's coverage check on the derivative's RTL passed with 99.83% of
lines (590 of 591) and 98.60% of branches (282 of 286). The misses are the BIST controller's
default case and the TAP's Exit2-DR and Exit2-IR to Shift branches.

Each new check was seen to fail once. With five ways in the RTL the TAP and resets runs failed on
the status length, both fault runs on the status and the workload, density and hazards runs on
counters or vectors. A density expectation for five ways failed ("9.59% dropped, more than 1.5
points from the even spread's 17.53%"), swapped grid fail bits failed the fault run, an overflow
counter cut in the RTL failed the hazards case's directed read, and five-way cases given to the
six-way bench failed on their missing six-way marker.

Trial synthesis
===============

.. list-table:: Synthesis at 8.0 ns, ideal clocks
   :header-rows: 1
   :widths: 34 22 22 22

   * - netlist
     - cells
     - flip-flops
     - worst slack (ns)
   * - release 1.3's RTL (five ways)
     - 21,737
     - 6,046
     - -0.226
   * - six-way derivative
     - 23,262
     - 6,213
     - -0.054

The sixth way adds 1,525 cells (7.0%) and 167 flip-flops: its read registers, window compare and
candidate flag, and the wider selection. The plan's estimate of about 32,500 cells of logic after
scan, the clock tree and repair scales release 1.3's 30,783 logic cells as routed by the same 7.0%,
which gives 32,940, so the planned size stands and was not corrected. The placed count is in run
20's record.
