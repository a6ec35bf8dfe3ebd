# Census flow matcher

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
at 117.5 MHz (releases 1.0 and 1.1) and at 125 MHz (release 1.2) with 12 single-port SRAM macros (five ways, two table sets, two grid macros), an APB
register file, scan in 8 chains, a March C- BIST on every macro and an IEEE 1149.1 TAP.

<img src="runs/cfm125_routed.png" width="480" alt="Routed layout of release 1.2, the 125 MHz grade: the outline, memories and pins of release 1.1, with the intake logic at the west edge and the output FIFO at the east">

## Targets and results

Release 1.2 is commit f341aa4, tagged `v1.2`. It is a 125 MHz speed grade of release 1.1 for a
camera with a higher frame rate: the same function, latency of 7 cycles and stall, with
`core_clk` at 8.0 ns, on release 1.1's outline, pins, pin order and supply taps, so that the chip
can place either grade in the same slot. It is built from its own copy (release 1.0's sources,
release 1.1's patches in `eco/` and the grade's own in `cfm125/`), in its own build folder, and
has no RTL change of its own. The memories take the clock 0.56 to 1.00 ns early, which gives
their inputs the hold that the memories' large hold times ask for, and the `s_axis_tready`
flip-flop stands at its port. Its figures come from run 14, `signoff run signoff/cfm125.toml` on
the grade's layout, whose verdict is **SIGNOFF PASS**, and `make signoff-125`, which rebuilt the
grade and ran the sign-off command again with the project's own checks. Release 1.1 (commit
eafaa7a, tag `v1.1`, run 10) and release 1.0 (commit d3cdd29, tag `v1.0`, run 9) are beside it,
and `make eco-signoff` and `make signoff` still rebuild and sign them off (run 15, on a clean
checkout of f341aa4). Later commits change only records and documents. The runs and their records
are in [runs/](runs/README.rst).

| target | specification of the grade | release 1.2 (run 14) | release 1.1 (run 10) |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 3% (0.24 ns) | met in func and bist, worst setup slack +0.186 ns | 117.5 MHz (8.51 ns): +0.253 ns |
| hold, every corner | met with 50 ps uncertainty, also at the fast corner | met, worst hold slack +0.052 ns | +0.050 ns |
| APB and TCK clocks | 50 MHz and 25 MHz, asynchronous to core | met | met |
| modes | func and bist at 125 MHz, shift and capture at 25 MHz, all closed | all four met at slow, typical and fast (84 of 84 slack items) | the same at 117.5 MHz |
| feature input, west (`s_axis_*`) | 5.53 ns outside from the clock pin, 2.47 ns inside with insertion | met; the ready flip-flop stands at its port on a leaf of its own | 65% budgets, met |
| vector output, east (`m_axis_*`) | 3.83 ns outside each way | met | 45% each way, met |
| APB, scan and TAP pins, south | 50% of their clock | met | met |
| outline, ports, pins, pin order, taps | those of release 1.1 | the same: frozen check against release 1.1's routed DEF (4 of 4) and the abstracts compared | (reference) |
| utilization | what the layout needs on that outline, reported | 52.7% as routed | 52.7% |
| layers | Metal1 to TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop | 1.6% per rail at BIST power at 125 MHz (2% at 1.25 times), five taps per rail | 0.82% VDD, 0.84% VSS (SRAM power from its Liberty, an estimate) | 0.66%, 0.83% |
| power at the BIST workload | reported | 95.4 mW, 81.0 mW of it in the macros | 89.5 mW, 76.2 mW |
| scan chains | 8 chains within 2%, ordered by placement, lockup latches between clocks | 755 to 756 flip-flops, 2 lockup latches, every chain shifts in our simulation | 755 to 756, in another order |
| latency and stall | those of release 1.1 cycle for cycle (at most 8 cycles) | 7, every testbench run of release 1.1 passes | 7 |
| sustained rate | at least 995 signatures per 1,000 cycles | 998 | 998 |
| BIST | within 50,000 cycles at 125 MHz, passes on the final netlist | 5,640 cycles, every macro passes on the final netlist at 8.0 ns | 5,640 cycles at 8.51 ns |
| size | about 33,000 cells planned (ceiling 66,000) | 30,783 cells as routed, 12 macros | 31,760 as routed |
| DRC and LVS | clean, no waiver | clean (main rules and wells); extra rule sets and density: see Status | clean |

Release 1.1 added the retire write, which clears one bucket of the table set that becomes current
at every frame start, so that no entry older than the previous frame can ever match (release 1.0
took an entry left for 2 x (2^18 - 1) frames as one of last frame's). It was made as a functional
change on the routed database of release 1.0: the patches in `eco/` apply to a copy of the
sources, and a scripted stage places the changed cones in free space without moving any released
cell and routes again only what changed (117 cells added, 87 removed, none moved, 395 nets
rerouted).

## Status

Closed for release 1.2, the 125 MHz grade, on the layout of run 14: function (all 12 testbench runs
of release 1.1, the alias case in the frames run among them, on the grade's RTL, on its synthesized
and on its final netlist from four starts each, coverage and mutants), equivalence of the final
netlist with the synthesized one and of both with the RTL, the frozen check against the routed
database of release 1.1 (ports, pins, pin order and outline), crossings and structure, setup and
hold in the four modes at the slow, typical and fast corners with extracted parasitics and 5% OCV
at 8.0 ns, the port budgets in ns on `s_axis_*` and `m_axis_*`, clock skew at the port registers,
slew, capacitance and fanout, placement, grid, antennas, routing, power and static IR drop at the
five locked taps per rail, the locked goals, DRC with the kit's main rules and wells, and LVS. The
sign-off command's verdict, `signoff run signoff/cfm125.toml`, is **SIGNOFF PASS**: 30 checks passed,
among them lock (with the locked testbench) and frozen; rebuilt, levels and faults do not apply, and
the record check wrote the grade's figures to `runs/signoff.csv` in run 14 and compared them in the
same run's `make signoff-125`. The project's own checks passed on the grade's layout too: the scan
shift simulation through all 8 chains, the reset simulation, their self-tests, the floorplan check,
the supply taps and ports of the views, the abstract against release 1.1's (outline, pins and
shapes the same), the hand-off parasitics against sign-off's extraction, and the timing of the
written constraints on the hand-off views (all 24 worst slacks within 1 ps of sign-off's, once
the hand-off parasitics were extracted as sign-off extracts them; see the record of run 14). BIST passed on the
final netlist at 125 MHz in sign-off's gate-level runs (5,640 cycles). The design review of the
grade is in the [design review](doc/design_review.rst), rows 20 to 27.

Releases 1.0 and 1.1 still build and sign off from a clean checkout after the grade (run 15):
`make signoff` rebuilt release 1.0's routed DEF byte for byte (run 9's checksum) and `make
eco-signoff` rebuilt release 1.1's change to the DEF that the grade's frozen check starts from, each
with **SIGNOFF PASS** (30 and 31 checks, lock and record among them) and every step passing. With
the hand-off parasitics now extracted as sign-off extracts them, their hand-off timing came within
3 ps of sign-off.

Open:

- The kit's extra DRC rule sets are left out of every sign-off configuration, as the command does
  for a release of over 10,000 cells, because they take hours on this die. On the release 1.0 GDS
  sets 0, 1, 2, 3 and 5 gave no marker and set 4 had not finished after 226 minutes. On the release
  1.1 GDS the kit's maximal deck, all sets in one process, had not finished after 301 minutes and was
  stopped. They were not run on the grade's GDS. No set counts as run on either release after 1.0.
- The kit's density rules were not run. The block has no metal fill, and the chip fills after
  placing it.
- Four mutants survive sign-off's draw within its bars, the same four in all three releases. Three
  change no output, and one keeps ready low one cycle longer behind a held frame-start beat, within
  the specified stall. A core reset that cuts a BIST short does not keep the memories' idle cycle
  around `A_BIST_EN`. Both are residual risks in the specification.
- The power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- Margins are thin: the grade meets setup by +0.186 ns (0.24 ns of uncertainty already in the
  constraints) and hold by +0.052 ns; release 1.1 meets hold by +0.050 ns.

Each of these stands in `signoff/pending` with its figure, as a row of the project's own that no
sign-off check reads.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst) (release 1.1) and
[doc/scan_chains_125.rst](doc/scan_chains_125.rst) (the 125 MHz grade), and the chip-level notes and hand-off views in
[doc/integration.rst](doc/integration.rst). The RTL was frozen at d5ed6f3, and the two review
fixes after it are listed in the specification's RTL freeze section. Release 1.1's change is in the
specification's sections Retiring old entries and Release 1.1 change, and its run record in
[runs/09-retire-change.rst](runs/09-retire-change.rst). The 125 MHz grade is in the
specification's section 125 MHz grade, its trial and plan in
[runs/11-grade-trial-and-plan.rst](runs/11-grade-trial-and-plan.rst) and its sign-off in
[runs/12-grade-signoff.rst](runs/12-grade-signoff.rst). The tools that run each step,
and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, synthesis, the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and sign-off's lock, design and bench checks of release 1.1 and of the 125 MHz grade (8.0 ns) on their copies |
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
| `make source-125`, `make synth-125` | the 125 MHz grade: release 1.0's sources with the patches of `eco/` and `cfm125/` in a copy in `build/g125/source`, and its synthesis |
| `make place-125`, `make final-125`, `make handoff-125` | the grade's layout through placement with its checks, to GDS, and its hand-off views in `build/g125/handoff/` |
| `make handoff-timing-125` | the grade's written SDCs timed on its hand-off netlist and SPEF against its sign-off report |
| `make paths-125 PATHS_STAGE=stage` | the worst setup and hold path of each path class of one of the grade's stages |
| `make signoff-125` | the grade: the builds of release 1.0 and 1.1 that its frozen check and abstract comparison start from, its own build and views, `signoff/cfm125.toml` and the same checks as `make signoff`, with its abstract compared with release 1.1's |
| `make scan-chains-125`, `make pictures-125` | the grade's chain description and README picture, which are committed |

`build/` holds every result and is never committed; it can be a link to a cache folder. Each
synthesis and layout stage is redone when the content of its inputs changes. `runs/` keeps the
table of runs and a record of each run that decided something.
