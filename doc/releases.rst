========
Releases
========

The block has had four releases, each built on the one before. Releases 1.0 and 1.1 run at
117.5 MHz, and releases 1.2 and 1.3 at 125 MHz. Release 1.3 is the current one, and the README
gives its figures and status. Releases 1.0 to 1.2 are unchanged by it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - release
     - commit and tag
     - core clock
     - figures from
     - change
   * - 1.0
     - d3cdd29, ``v1.0``
     - 117.5 MHz
     - run 9
     - the first release
   * - 1.1
     - eafaa7a, ``v1.1``
     - 117.5 MHz
     - run 10
     - the retire write, made on release 1.0's routed database
   * - 1.2
     - f341aa4, ``v1.2``
     - 125 MHz
     - run 14
     - the 125 MHz grade of release 1.1, with no RTL change
   * - 1.3
     - 05f2ba9, ``v1.3``
     - 125 MHz
     - runs 16 and 17
     - spare cells on release 1.2's layout, and the idle-cycle fix made on them in metal only

Release 1.1
===========

Release 1.1 added the retire write. It was made as a functional change on the routed database of
release 1.0, in which 117 cells were added and 87 removed, none moved, and 395 nets rerouted. The
specification describes it in the sections Retiring old entries and Release 1.1 change, and the
record of run 10 gives the layout change and its sign-off.

Release 1.2
===========

Release 1.2 is the 125 MHz grade of release 1.1. It keeps release 1.1's outline, pins, pin order
and supply taps, clocks the memories 0.56 to 1.00 ns early and has no RTL change. The
specification describes it in the section 125 MHz grade, the record of runs 12 and 13 gives the
trial and the plan, and the record of run 14 the sign-off. Release 1.3 changes none of its figures
but the last three rows below.

.. list-table:: Release 1.2's figures (run 14)
   :header-rows: 1
   :widths: 40 60

   * - target
     - release 1.2 (run 14)
   * - worst setup slack, slow corner, func and bist
     - +0.186 ns
   * - worst hold slack, every corner
     - +0.052 ns
   * - modes
     - func, bist, shift and capture met at slow, typical and fast (84 of 84 slack items)
   * - port budgets
     - met
   * - outline, ports, pins, pin order, taps
     - frozen against release 1.1
   * - static IR drop at BIST power
     - 0.82% VDD, 0.84% VSS
   * - power at the BIST workload
     - 95.4 mW, 81.0 mW of it in the macros
   * - scan chains
     - 8 chains of 755 to 756 flip-flops
   * - latency, rate
     - 7 cycles, 998 per 1,000 cycles
   * - BIST
     - 5,640 cycles
   * - DRC and LVS
     - clean
   * - size
     - 30,783 cells
   * - spare cells, utilization
     - none, 52.7%
   * - idle cycle around ``A_BIST_EN``
     - broken by a core reset during the BIST (44 model errors in the ``resets`` run with release
       1.3's bench patch)
