# Census flow matcher

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
at 117.5 MHz with 12 single-port SRAM macros (five ways, two table sets, two grid macros), an APB
register file, scan in 8 chains, a March C- BIST on every macro and an IEEE 1149.1 TAP.

<img src="runs/cfm_routed.png" width="480" alt="Routed layout of release 1.1: two columns of six SRAM rows with their channels, the intake and occupancy logic in the west column and the filter and output FIFO in the east">

## Targets and results

Release 1.1 is commit eafaa7a, tagged `v1.1`. It adds the retire write, which clears one bucket of
the table set that becomes current at every frame start, so that no entry older than the previous
frame can ever match (release 1.0 took an entry left for 2 x (2^18 - 1) frames as one of last
frame's). It was made as a functional change on the routed database of release 1.0: the patches in
`eco/` apply to a copy of the sources, and a scripted stage places the changed cones in free space
without moving any released cell and routes again only what changed. Its figures come from run 10,
`signoff run signoff/cfm_eco.toml` on the changed layout, whose verdict is **SIGNOFF PASS**. Run 11,
`make eco-signoff` on a clean checkout of eafaa7a with an empty build folder, rebuilt release 1.0
and the change from the committed files to the same layout, and every step passed with **SIGNOFF
PASS** (31 checks, lock and the record check against run 10's figures among them). Release 1.0
(commit d3cdd29, tag `v1.0`, run 9) is beside it, and `make signoff` still rebuilds it and signs it
off (SIGNOFF PASS, 30 checks, on a clean checkout of 6c4ab69). Later commits change only records,
documents, the frozen table's reason and one script's tidying, whose edits are unchanged. The runs
and their records are in [runs/](runs/README.rst).

| target | specification | release 1.1 (run 10) | release 1.0 (run 9) |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with OCV | 117.5 MHz (8.51 ns), setup uncertainty 3% | met in func and bist, worst setup slack +0.253 ns | +0.337 ns |
| hold, every corner | met with 50 ps uncertainty | met, worst hold slack +0.050 ns | +0.049 ns |
| APB and TCK clocks | 50 MHz and 25 MHz, asynchronous to core | met | met |
| modes | func, bist, shift and capture all closed | all four met at slow, typical and fast (84 of 84 slack items) | the same |
| feature input, west | input and ready budgets 65% from the clock pin | met; ready leaves its flop on an early branch of the tree | met |
| vector output, east | 45% each way | met | met |
| APB, scan and TAP pins, south | 50% of their clock | met (TDO from the falling edge) | met |
| outline | 3:2 at 52% utilization, fixed at RTL freeze | 2,596.86 x 1,731.24 um (4,495,788 um2), 52.7% as routed, unchanged | the same |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop | 2% per rail at 1.25 x BIST power (1.6% at BIST power), five taps per rail | 0.66% VDD, 0.83% VSS (SRAM power from its Liberty, an estimate) | 0.67%, 0.83% |
| scan chains | 8 chains within 2% | 755 to 756 flip-flops, unchanged, every chain shifts in our simulation | the same |
| latency | at most 8 core cycles | 7 | 7 |
| sustained rate | at least 995 signatures per 1,000 cycles | 998 | 998 |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles, every macro passes on the final netlist | the same |
| only last frame's entries match | at any frame count | the alias case passes on the RTL and both netlists | fails (vector from an entry 524,287 frames old) |
| size | about 31,000 cells and 12 SRAM macros, as placed | 31,760 cells as routed, 12 macros | 29,343 placed, 31,730 routed |
| change on the released layout | goals from the patched cones | 117 cells added (at most 140), 87 removed (87), none resized or moved, 395 nets rerouted (500); ports, pins, outline, placement and clock tree frozen | (not a change) |
| DRC and LVS | clean, no waiver | clean (main rules and wells); extra rule sets and density: see Status | clean |

## Status

Closed for release 1.1, on the layout of run 10: function (all 12 testbench runs, the frames run
with the alias case among them, on the patched RTL, on the resynthesized and on the final netlist
from four starts each, coverage and mutants), equivalence of the final netlist with the
resynthesized one and of both with the patched RTL, the frozen check against the routed database
of release 1.0 and the change's own goals, crossings and structure, setup and hold in the four
modes at the slow, typical and fast corners with extracted parasitics and 5% OCV, port budgets,
clock skew at the port registers, slew, capacitance and fanout, placement, grid, antennas, routing,
power and static IR drop at the five locked taps per rail, the locked goals, DRC with the kit's main
rules and wells, and LVS. The sign-off command's verdict is **SIGNOFF PASS**. It passed 30 checks, among them lock, the
frozen check and the change's goals; rebuilt, levels and faults do not apply, and the record check
wrote release 1.1's figures to `runs/signoff.csv` in that run and compared them in run 11. The project's own checks passed on
the changed layout too: the scan shift simulation through all 8 chains, the reset simulation, their
self-tests, the floorplan check, the supply taps and ports of the views, the hand-off parasitics
against sign-off's extraction, and the timing of the written constraints on the hand-off views
(all 24 worst slacks within 15 ps of sign-off's). The design
review of the retire write is in the [design review](doc/design_review.rst), rows 18 and 19.

Open:

- The kit's extra DRC rule sets are left out of both sign-off configurations, as the command does
  for a release of over 10,000 cells, because they take hours on this die. On the release 1.0 GDS
  sets 0, 1, 2, 3 and 5 gave no marker and set 4 had not finished after 226 minutes. On the release
  1.1 GDS the command's drc check with the extra rules, which now runs all sets together as the
  kit's maximal deck in one process, had not finished after 301 minutes and was stopped, so no
  set counts as run (record of run 10).
- The kit's density rules were not run. The block has no metal fill, and the chip fills after
  placing it.
- Four mutants survive sign-off's draw within its bars, the same four in both releases. Three change
  no output, and one keeps ready low one cycle longer behind a held frame-start beat, within the
  specified stall. A core reset that cuts a BIST short does not keep the memories' idle cycle
  around `A_BIST_EN`. Both are residual risks in the specification.
- The power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- Hold is met with little to spare (+0.050 ns at the fast corner, against 50 ps of uncertainty
  already in the constraints).

Each of these stands in `signoff/pending` with its figure, as a row of the project's own that no
sign-off check reads.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst) and the chip-level notes and hand-off views in
[doc/integration.rst](doc/integration.rst). The RTL was frozen at d5ed6f3, and the two review
fixes after it are listed in the specification's RTL freeze section. Release 1.1's change is in the
specification's sections Retiring old entries and Release 1.1 change, and its run record in
[runs/09-retire-change.rst](runs/09-retire-change.rst). The tools that run each step,
and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, synthesis, the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and sign-off's lock, design and bench checks of release 1.1 on the patched copy |
| `make sim-all` | every testbench run in the simulator |
| `make cases` | the reference model's bench cases in `tests/cases/` again |
| `make synth`, `make final` | synthesis, and the layout to GDS (8 threads, fixed) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, the final netlist and the four mode SDCs in `build/handoff/` |
| `make handoff-timing` | each mode SDC timed at each corner on the hand-off netlist and SPEF, and the worst setup and hold slacks compared with the sign-off report (within 20 ps); `HANDOFF` and `SIGNOFF_REPORT` name another release's views and report |
| `make signoff` | release 1.0: synthesis, the layout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, the floorplan check, the supply taps and ports of the views, the hand-off parasitics and the timing of the hand-off views |
| `make eco-source`, `make eco-synth` | release 1.1: the patches of `eco/` applied to a copy in `build/eco/source`, and its synthesis |
| `make eco-layout`, `make eco-handoff` | the change on a copy of release 1.0's routed database, its GDS, and its hand-off views in `build/eco/handoff/` |
| `make eco-signoff` | release 1.1: the release 1.0 build, the change, its views, `signoff/cfm_eco.toml` and the same checks as `make signoff` on the changed layout |
| `make eco-cases` | the alias case in `tests/cases/` again, from the patched model |

`build/` holds every result and is never committed; it can be a link to a cache folder. Each
synthesis and layout stage is redone when the content of its inputs changes. `runs/` keeps the
table of runs and a record of each run that decided something.
