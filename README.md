# Census flow matcher

<img src="runs/cfm6_power_routed.png" width="380" alt="Routed layout of release 2.1.1, the six-way derivative with less power in operation (run 37)">

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
with single-port SRAM macros (two table sets of one macro a way, two grid macros), an APB register
file, scan in 8 chains, a March C- BIST on every macro and an IEEE 1149.1 TAP.

## Releases

| release | commit | what it is | figures from |
|---|---|---|---|
| 2.1.1 | d6e1acf | release 2.1 with the fixes below, laid out again: the six-way derivative that reads only the ways that the previous frame filled | run 37 |
| 2.0.1 | d6e1acf | release 2.0 with the fixes, laid out again: `WAYS` = 6, 14 macros, at 125 MHz on 2,800.98 x 1,867.32 um | run 38 |
| 1.3.1 | d6e1acf | release 1.3 with the fixes, laid out again: the five-way block at 125 MHz (12 macros, 2,596.86 x 1,731.24 um) with spare cells | runs 40 and 41 |

All three are current. The fixes, in `fixes/`, apply to all three: after a core reset the APB side
sends its limits whenever it reads the core ready but not configured, so the feature input resumes
also when `apb_pclk` was stopped through the reset; the path to the macros' `A_BIST_EN` pins is
bounded in the func, bist and flow constraints; and the capture procedure pulses one clock domain
at a time, which the crossings' hold exception rests on. Releases 1.0 to 1.3, 2.0 and 2.1 are
superseded and carry the hang after a core reset; [doc/releases.rst](doc/releases.rst) gives them,
their commits and `git tag` lines, and the commit at which release 1.3's spare step and metal fix
run (05f2ba9), whose scripts stay in the tree outside every current build and CI. Every run has its
record in [runs/](runs/README.rst).

| target | specification | release 1.3.1 (runs 40 and 41) | release 2.0.1 (run 38) | release 2.1.1 (run 37) |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup +0.383 ns | setup +0.653 ns | setup +0.267 ns |
| hold, every corner | met with 50 ps uncertainty | +0.083 ns (fast corner) | +0.036 ns (fast corner) | +0.084 ns (fast corner) |
| modes | func and bist at 125 MHz, shift and capture at 25 MHz | 84 of 84 slack items | 84 of 84 slack items | 84 of 84 slack items |
| `A_BIST_EN` within 5.1 ns of its launch | bounded in func and bist | +1.345 ns slow, +3.733 ns fast | +1.944 ns slow, +4.004 ns fast | +1.528 ns slow, +3.821 ns fast |
| traffic after a core reset inside a stop of `apb_pclk` | resumes at the latest once the clock runs | directed bench on RTL and final netlist | directed bench on RTL and final netlist | directed bench on RTL and final netlist |
| port budgets | west 5.53 ns, east 3.83 ns outside | met | met | met |
| outline, taps | release 1.1's; release 2.0's in its locked limits | release 1.1's abstract | 2,800.98 x 1,867.32 um, five taps per rail | release 2.0.1's abstract |
| power, sustained workload | (release 2.1) at least 10% under release 2.0 | not measured | 72.5 mW, from the tool's total (run 38) | 65.2 mW, -10.1%, from the tool's total (run 37) |
| power at the BIST workload | reported | 95.9 mW | 112.6 mW | 113.5 mW |
| static IR drop at BIST power | 1.6% per rail | 0.69% VDD, 0.73% VSS | 0.65% VDD, 0.74% VSS | 0.54% VDD, 0.60% VSS |
| scan chains | 8 within 2%, full scan | 755 to 756, every chain shifts | 776 to 777, every chain shifts | 908 to 909, every chain shifts |
| latency, rate | 7 cycles, at least 995 per 1,000 cycles | 7, 998 | 7, 998 | 7, 998 |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles | 5,640 cycles | 5,640 cycles |
| size | about 33,000 (1.3), 32,500 logic (2.0) and 39,500 cells (2.1) planned | 34,245 cells, 3,560 spares, 53.7% | 37,360 cells, 4,260 spares, 52.8% | 43,040 cells, 4,260 spares, 55.0% |
| DRC and LVS | clean, no waiver | clean (main rules and wells) | clean (main rules and wells) | clean (main rules and wells) |
| sign-off | `SIGNOFF PASS` | SIGNOFF PASS, every own step (run 41) | SIGNOFF PASS, every own step | SIGNOFF PASS, every own step |

## Status

Closed for releases 2.1.1 and 2.0.1 on the layouts of runs 37 and 38: `make signoff-6p` and `make
signoff-6` gave SIGNOFF PASS with the record option and every own step passing (the scan shift
simulation through all 8 chains, the reset simulation and their self-tests, the floorplan check, the
taps and ports of the views, the abstract against the release it replaces, the hand-off parasitics
and the timing of the hand-off views). Release 1.3.1 closed on the layout of run 40: `make signoff-131` with the record option gave SIGNOFF PASS with every own step passing in run 41, after its hand-off SDCs were written for each corner. The directed bench of the configuration after a
core reset passes on the RTL and the final netlist of all three and fails release 1.3's RTL, and
sign-off times the `A_BIST_EN` bound at both corners in func and bist (runs 37, 38 and 41). The
directed bench of the APB registers across an APB reset passes on the RTL of all three and fails
their RTL with REJECTS' frozen copy reset to all ones; it has not been run on the final netlists. CI
(`.ci/run` on a clean clone of d7f9d4d, empty home) passed 18 of 18 steps in 26 minutes, beside two
sign-off runs.

Open, each with its figures in `signoff/pending` or the design review:

- Margins are thin: hold +0.036 ns in release 2.0.1 and +0.083 ns in release 1.3.1, setup +0.267 ns
  in release 2.1.1.
- The power table's own check fails on the BIST window of releases 2.0.1 and 2.1.1 (the tool's
  groups hold 1.9 and 2.7 uW less than its total), so their power in operation is read from the
  tool's totals; release 2.1.1 saves 10.1% on the sustained workload and 4.7% on the dense stimulus.
- The kit's extra DRC rule sets and its density rules were not run on any release.
- Four mutants survive sign-off's draw in every release; release 2.1.1's code-bit survivor fails the
  project's directed bench.
- Power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- The directed bench of the configuration after a core reset sees the limits from the second frame
  on, at one pair of clock frequencies.
- The six-way fault runs inject only into way 5 of the table sets and the grid macros; the read
  registers' load gate of release 2.1.1 changes no output and no check covers it.
- No test holds STATUS.cfg_busy to the interface's bound after a reset: the directed bench of the
  APB registers allows 4 `apb_pclk` cycles more than the bound after an APB reset, and no bench
  times cfg_busy from the end of the sweep after a core reset.
- The sign-off command's figure of rerouted nets counts new nets (a `tool:` row; tried again in runs
  42 to 45 on release 1.3's base, rebuilt as in run 16, where it still counts the 1,432 new tie nets).

The figures here come from the commit d6e1acf; CI ran on a clean clone of a978700 with an empty home (20 passed, 0 failed in 1,420 s); the commits after d6e1acf change only the documents, the run records, the make rules of the directed benches and the benches themselves, with no change to RTL, constraints or layout.

## Documents

The specification is [doc/specification.rst](doc/specification.rst) (release 2.0 in its section
Six-way derivative, release 2.1 in Power recovery on the six-way derivative, the fixes of the current releases in Configuration and Memory BIST), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review in [doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains_131.rst](doc/scan_chains_131.rst) (release 1.3.1),
[doc/scan_chains_6.rst](doc/scan_chains_6.rst) (release 2.0.1) and
[doc/scan_chains_6p.rst](doc/scan_chains_6p.rst) (release 2.1.1), and the chip-level notes and hand-off
views of every release in [doc/integration.rst](doc/integration.rst). The tools that run each step,
and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | the test command: for releases 1.3.1, 2.0.1 and 2.1.1 on their copies, sign-off's lock, design, bench, mutant and coverage checks, synthesis and the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the release's RTL and sign-off's early check on the placed DEF with the release's configuration, and release 2.1.1's directed bench of the reads of the previous set, the directed bench of the configuration after a core reset and the directed bench of the APB registers across an APB reset, each with its self-test |
| `make sim-all` | every testbench run in the simulator, release 2.1.1's directed bench of the reads of the previous set (`make sim-prev-reads`, with `make sim-prev-reads-selftest` on three bad versions) and the directed bench of the configuration after a core reset on the RTL of the three current releases (`make sim-config-resume`; `make sim-config-resume-selftest` must fail it on release 1.3's RTL, and `make sim-config-resume-netlist` runs it on a final netlist), and the directed bench of the APB registers across an APB reset on the same three (`make sim-apb-reset`, which checks that the six counters and FRAME read 0 after the resets, before and after a read of FRAME, and the snapshots and vectors of the hazards case around an APB reset; `make sim-apb-reset-selftest` must fail it on release 1.3.1's RTL with REJECTS' frozen copy reset to all ones) |
| `make cases` | the reference model's bench cases in `tests/cases/` again |
| `make synth`, `make final` | synthesis, and the layout to GDS (8 threads, fixed) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, the final netlist and the SDC of each of the four modes at each corner in `build/handoff/` |
| `make handoff-timing` | each mode's SDC timed at its corner on the hand-off netlist and SPEF, and the worst setup and hold slacks compared with the sign-off report (within 20 ps); `HANDOFF` and `SIGNOFF_REPORT` name another release's views and report |
| `make signoff` | release 1.0: synthesis, the layout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, the floorplan check, the supply taps and ports of the views, the hand-off parasitics and the timing of the hand-off views |
| `make source-131`, `make synth-131`, `make place-131`, `make final-131`, `make handoff-131` | release 1.3.1: release 1.3's sources with the patches of `fixes/` and `cfm131/` in `build/r131/source`, laid out by the grade's flow, and its views in `build/r131/handoff/` |
| `make signoff-131` | release 1.3.1: release 1.1's views, its own build and views, `signoff/cfm131.toml` and the same checks as `make signoff`, with its abstract against release 1.1's and the directed bench on its hand-off netlist; `SIGNOFF_RECORD=--record` writes its figures |
| `make equiv-placed-131`, `make early-131`, and the same with `-6` and `-6p` | equivalence of the placed netlist with the release's RTL, and sign-off's early check on its placed DEF |
| `make source-6`, `make cases-6`, `make synth-6` | release 2.0.1: release 1.3's sources with the patches of `fixes/` and `cfm6/` and its flow files in a copy in `build/g6/source`, its bench cases from the model at six ways, and its synthesis |
| `make place-6`, `make global-route-6`, `make final-6`, `make handoff-6` | the derivative's layout through placement with its checks, through global route, to GDS, and its views in `build/g6/handoff/` |
| `make signoff-6` | release 2.0.1: its build and views, `signoff/cfm6.toml` and the same checks as `make signoff`, with its own floorplan check, the taps of its locked limits, its abstract's interface against release 1.3.1's and the directed bench on its hand-off netlist; `SIGNOFF_RECORD=--record` writes its figures |
| `make abstract-interface-selftest` | release 2.0.1's abstract against release 1.3.1's on pin names, directions, uses, layers, edges and order along each edge, with the outline, positions, supply shapes and antenna figures listed, then the same comparison on copies of the derivative's abstract with one fault each (each must fail) |
| `make paths-6 PATHS_STAGE=stage`, `make scan-chains-6`, `make pictures-6` | release 2.0.1's worst paths by class, and its chain description and layout picture, which are committed |
| `make source-6p`, `make synth-6p`, `make final-6p`, `make handoff-6p` | release 2.1.1: release 2.0.1's copy with the patches and flow files of `cfm6_power/` in `build/g6p/source`, its synthesis, layout and views in `build/g6p/handoff/` |
| `make signoff-6p` | release 2.1.1: its build and views, `signoff/cfm6_power.toml` and the same checks as `make signoff`, with its floorplan check, the taps of its locked limits, its abstract against release 2.0.1's and the directed bench on its hand-off netlist; `SIGNOFF_RECORD=--record` writes its figures |
| `make power-6`, `make power-6p` | power of release 2.0.1 or 2.1.1 at the typical corner on its final netlist and parasitics, at the BIST, the bench's sustained workload and the dense stimulus of `tests/cases/dense`, split into macros, clock tree, registers, logic and leakage |
| `make paths-6p`, `make scan-chains-6p`, `make pictures-6p` | release 2.1.1's worst paths by class, chain description and layout picture |

The commands of releases 1.0 to 1.3's base are in [doc/releases.rst](doc/releases.rst). `build/`
holds every result and is never committed; it can be a link to a cache folder. Each synthesis and
layout stage is redone when the content of its inputs changes. `runs/` keeps the table of runs and
a record of each run that decided something.
