# Census flow matcher

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
at 117.5 MHz with 12 single-port SRAM macros (five ways, two table sets, two grid macros), an APB
register file, scan in 8 chains, a March C- BIST on every macro and an IEEE 1149.1 TAP.

<img src="runs/cfm_routed.png" width="480" alt="Routed layout: two columns of six SRAM rows with their channels, the intake and occupancy logic in the west column and the filter and output FIFO in the east">

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst) and the chip-level notes in
[doc/integration.rst](doc/integration.rst). The tools that run each step, and their versions, are
in [tools/README.rst](tools/README.rst).

## Status

All figures below come from sign-off run 6 (`signoff run signoff/cfm.toml`) on the layout built
from commit f34b06e (RTL frozen at d5ed6f3), unless a row names another run. The runs and their
records are in [runs/](runs/README.rst).

The RTL is frozen at d5ed6f3: from there on an RTL change needs a reason from a report, a review or
a failing test. The outline that 52% utilization gave at freeze, 2,596.86 x 1,731.24 um, and the
five supply taps per rail are given in the specification's RTL freeze section.

Closed: function (all 11 testbench runs on the RTL, on the synthesized and on the final netlist
from four starts each, coverage and mutants), equivalence of both netlists with the RTL, crossings
and structure, setup and hold in the four modes (func, bist, shift, capture) at the slow, typical
and fast corners with extracted parasitics and 5% OCV, port budgets, clock skew at the port
registers, slew, capacitance and fanout, placement, grid, antennas, routing, power and static IR
drop, and the project's own scan shift, reset and floorplan checks. DRC (the kit's main rules, wells and
density) and LVS are clean, and the command's verdict on that layout is **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record do not apply to this block).

Open:

- The kit's extra DRC rule sets are left out of the sign-off configuration, as the command does for
  a release of over 10,000 cells, because they take over an hour on this die. On the layout of
  run 4, sets 1, 2, 3 and 5 gave no marker and sets 0 and 4 had not finished after 100 minutes;
  they were not run on the layout of run 6.
- `make signoff` has not been run from a clean checkout. It ran at commit d776be0 in the working
  checkout, where synthesis and the layout were already up to date from the committed files (so
  only the hand-off views were rebuilt), and every step passed: the sign-off command gave
  SIGNOFF PASS with 30 checks passed (the record check too), and the scan shift, reset and
  floorplan checks passed.
- Hold repair to a margin of 0.2 ns left the layout with 36,817 cells, 19% above the planned
  31,000. A scripted ECO that pads only the memory inputs short of hold would cost far fewer
  cells; it has not been tried.
- The locked `cells = 62000` is read by sign-off as the planned size rather than as a ceiling; it
  is listed in `signoff/pending`.
- Three mutants survive that the bars allow (two change no output; one keeps ready low one cycle
  longer, within the specified stall), and the datasheet's idle cycle around `A_BIST_EN` is not
  kept when a core reset cuts a BIST short. Both are listed as residual risks in the
  specification.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with OCV | 117.5 MHz (8.51 ns), setup uncertainty 3% | met in func and bist, worst setup slack +0.354 ns | run 6 |
| hold, every corner | met with 50 ps uncertainty | met, worst hold slack +0.103 ns | run 6 |
| APB and TCK clocks | 50 MHz and 25 MHz, asynchronous to core | met | run 6 |
| modes | func, bist, shift and capture all closed | all four met at slow, typical and fast (84 of 84 slack items) | run 6 |
| feature input, west | input and ready budgets 65% from the clock pin | met; ready leaves its flop on an early branch of the tree | run 6 |
| vector output, east | 45% each way | met | run 6 |
| APB, scan and TAP pins, south | 50% of their clock | met (TDO from the falling edge) | run 6 |
| outline | 3:2 at 52% utilization | 2,596.86 x 1,731.24 um, 53.9% | run 6 |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 | run 6 |
| static IR drop | 2% per rail at 1.25 x BIST power (1.6% at BIST power) | 0.55% VDD, 0.58% VSS (SRAM power from its Liberty, an estimate) | run 6 |
| scan chains | 8 chains within 2% | 755 to 756 flip-flops (0.13%), every chain shifts in our simulation | run 6 layout |
| latency | at most 8 core cycles | 7 | testbench, workload |
| sustained rate | one signature per cycle (at least 995 per 1,000 cycles) | 998 | testbench, workload |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles, passes on both netlists | testbench, bist; run 6 gate level |
| size | about 31,000 cells and 12 SRAM macros | 36,817 cells as routed, 12 macros | run 6 layout |
| DRC and LVS | clean, no waiver | clean (main rules, wells, density; extra rule sets not run) | run 6 |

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
| `make synth`, `make final` | synthesis, and the layout to GDS |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the four mode SDCs in `build/handoff/` |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, and the floorplan check |

`build/` holds every result and is never committed; it can be a link to a cache folder.
`runs/` keeps the table of runs and a record of each run that decided something.
