# Census flow matcher

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
at 117.5 MHz with 12 single-port SRAM macros (five ways, two table sets, two grid macros), an APB
register file, scan in 8 chains, a March C- BIST on every macro and an IEEE 1149.1 TAP.

<img src="runs/cfm_routed.png" width="480" alt="Routed layout of run 9: two columns of six SRAM rows with their channels, the intake and occupancy logic in the west column and the filter and output FIFO in the east">

## Targets and results

Release 1.0 is commit d3cdd29, tagged `v1.0`. Every measured figure below comes from run 9:
`make signoff` on a clean checkout of that commit with an empty build folder, which rebuilt
synthesis, the layout, the hand-off views and the sign-off run from the committed files, and
passed every step. Its verdict is **SIGNOFF PASS**. Run 9's layout is identical to that of run 8,
built from the same files in the working checkout. The commits after d3cdd29 change only records
and documents. Rows that name the testbench were measured by sign-off's runs of it in that same
run. The runs and their records are in [runs/](runs/README.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with OCV | 117.5 MHz (8.51 ns), setup uncertainty 3% | met in func and bist, worst setup slack +0.337 ns | run 9 |
| hold, every corner | met with 50 ps uncertainty | met, worst hold slack +0.049 ns | run 9 |
| APB and TCK clocks | 50 MHz and 25 MHz, asynchronous to core | met | run 9 |
| modes | func, bist, shift and capture all closed | all four met at slow, typical and fast (84 of 84 slack items) | run 9 |
| feature input, west | input and ready budgets 65% from the clock pin | met; ready leaves its flop on an early branch of the tree | run 9 |
| vector output, east | 45% each way | met | run 9 |
| APB, scan and TAP pins, south | 50% of their clock | met (TDO from the falling edge) | run 9 |
| outline | 3:2 at 52% utilization, fixed at RTL freeze | 2,596.86 x 1,731.24 um (4,495,788 um2), 52.7% as routed | run 9 |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 | run 9 |
| static IR drop | 2% per rail at 1.25 x BIST power (1.6% at BIST power), five taps per rail | 0.67% VDD, 0.83% VSS (SRAM power from its Liberty, an estimate) | run 9 |
| scan chains | 8 chains within 2% | 755 to 756 flip-flops, every chain shifts in our simulation | run 9 layout |
| latency | at most 8 core cycles | 7 | run 9, testbench workload |
| sustained rate | at least 995 signatures per 1,000 cycles | 998 | run 9, testbench workload |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles, every macro passes on the final netlist | run 9 gate level |
| size | about 31,000 cells and 12 SRAM macros, as placed | 29,343 cells as placed, 31,730 as routed, 12 macros | run 9 layout |
| DRC and LVS | clean, no waiver | clean (main rules and wells); extra rule sets and density: see Status | run 9 |

## Status

Closed, on the layout of run 9: function (all 12 testbench runs on the RTL, on the synthesized and
on the final netlist from four starts each, coverage and mutants), equivalence of both netlists
with the RTL, crossings and structure, setup and hold in the four modes at the slow, typical and
fast corners with extracted parasitics and 5% OCV, port budgets, clock skew at the port registers,
slew, capacitance and fanout, placement, grid, antennas, routing, power and static IR drop at the
five locked taps per rail, the locked goals (die area, rate, latency, BIST cycles), DRC with the
kit's main rules and wells, and LVS. The sign-off command's verdict is **SIGNOFF PASS** (29 checks
passed, among them the record check against `runs/signoff.csv`; frozen, rebuilt, levels and faults
do not apply, and lock had nothing to compare in a checkout outside the project's folder, while it
passed in the working checkout on the same commit). The project's own checks passed too: the scan
shift simulation through all 8 chains, the reset simulation, their self-tests, the floorplan check,
the supply taps on the abstract, the ports of the hand-off views and the hand-off parasitics
against sign-off's extraction. The second design review's six cases are closed, each with its run, in the
[design review](doc/design_review.rst).

Open:

- The kit's extra DRC rule sets are left out of the sign-off configuration, as the command does for
  a release of over 10,000 cells, because they take over an hour on this die. They were run once,
  with the command's drc check, on the GDS of run 8, which is the same layout. Sets 0, 1, 2, 3 and
  5 gave no marker. Set 4 had not finished after 226 minutes and was stopped, so it was not run.
- The kit's density rules were not run. The block has no metal fill, and the chip fills after
  placing it.
- Four mutants survive sign-off's draw within its bars. Three change no output, and one keeps
  ready low one cycle longer behind a held frame-start beat, within the specified stall. A core
  reset that cuts a BIST short does not keep the memories' idle cycle around `A_BIST_EN`. Both are
  residual risks in the specification.
- The power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.

Each of these stands in `signoff/pending` with its figure, as a row of the project's own that no
sign-off check reads.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst) and the chip-level notes and hand-off views in
[doc/integration.rst](doc/integration.rst). The RTL was frozen at d5ed6f3, and the two review
fixes after it are listed in the specification's RTL freeze section. The tools that run each step,
and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, synthesis, the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the RTL, and sign-off's early check on the placed DEF |
| `make sim-all` | every testbench run in the simulator |
| `make cases` | the reference model's bench cases in `tests/cases/` again |
| `make synth`, `make final` | synthesis, and the layout to GDS (8 threads, fixed) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, the final netlist and the four mode SDCs in `build/handoff/` |
| `make handoff-timing` | each mode SDC timed at each corner on the hand-off netlist and SPEF, and the worst setup and hold slacks compared with the sign-off report (within 20 ps); `HANDOFF` and `SIGNOFF_REPORT` name another release's views and report |
| `make signoff` | synthesis, the layout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, the floorplan check and the supply taps on the abstract |

`build/` holds every result and is never committed; it can be a link to a cache folder. Each
synthesis and layout stage is redone when the content of its inputs changes. `runs/` keeps the
table of runs and a record of each run that decided something.
