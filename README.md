# Census flow matcher

<img src="runs/cfm6_power_routed.png" width="380" alt="Routed layout of release 2.1, the six-way derivative with less power in operation (run 30)">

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
| 2.1 | db8126a | the six-way derivative with less power in operation: each beat reads only the ways that the previous frame filled in its bucket; release 2.0's function, ports, pins, outline, taps, clocks, budgets and modes, so the chip takes it in release 2.0's place | runs 30, 31, 33, 34 and 35 |
| 2.0 | 27ded2c | the six-way derivative: `WAYS` = 6, 14 macros, at 125 MHz on an outline of its own (2,800.98 x 1,867.32 um), for a chip with about a quarter more salient pixels a frame | runs 26, 27 and 29 |
| 1.3 | 05f2ba9 | the five-way block at 125 MHz (12 macros, 2,596.86 x 1,731.24 um) with spare cells and the BIST idle-cycle fix in metal only | runs 16 and 17 |

All three are current. Release 2.1 replaces release 2.0 where the chip wants less power; release
2.0 stays as it was and rebuilds byte for byte. Later commits than a release's change only records
and documents. A clone holds no tags: [doc/releases.rst](doc/releases.rst) gives the `git tag`
lines that set them, releases 1.0 to 1.2, and release 1.3's full status, and every run has its
record in [runs/](runs/README.rst).

| target | specification | release 1.3 (run 17) | release 2.0 (run 26) | release 2.1 (run 30) |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 125 MHz (8.0 ns), setup uncertainty 0.24 ns | setup +0.186 ns | setup +0.898 ns | setup +0.262 ns |
| hold, every corner | met with 50 ps uncertainty | +0.052 ns | +0.017 ns (fast corner) | +0.070 ns (fast corner) |
| modes | func and bist at 125 MHz, shift and capture at 25 MHz | 84 of 84 slack items | 84 of 84 slack items | 84 of 84 slack items |
| port budgets | west 5.53 ns, east 3.83 ns outside | met | met (ready leaves 1.06 ns inside its 2.47 ns) | met (ready's output item +0.262 ns, the worst setup) |
| outline, taps | release 1.1's; release 2.0's in its locked limits | release 1.1's | 2,800.98 x 1,867.32 um, five taps per rail | release 2.0's, abstract equal to its |
| power, sustained workload | (release 2.1) at least 10% under release 2.0 | not measured | 72.6 mW (run 29) | 64.4 mW, -11.3% (run 31) |
| power, dense stimulus (2,560 a frame) | stated beside the workload | not measured | 76.8 mW (run 29) | 72.2 mW, -6.0% (run 31) |
| power at the BIST workload | reported | 95.4 mW (81.0 in 12 macros) | 112.2 mW (95.8 in 14 macros) | 113.4 mW (95.8 in 14 macros) |
| static IR drop at BIST power | 1.6% per rail | 0.82% VDD, 0.84% VSS | 0.62% VDD, 0.65% VSS | 0.60% VDD, 0.67% VSS |
| scan chains | 8 within 2%, full scan | 755 to 756, every chain shifts | 776 to 777, every chain shifts | 908 each, every chain shifts |
| latency, rate | 7 cycles, at least 995 per 1,000 cycles | 7, 998 | 7, 998 | 7, 998 |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles at 8.0 ns | 5,640 cycles, each fault run's macro reported alone | as release 2.0 |
| size | about 33,000 (1.3), 32,500 logic (2.0) and 39,500 cells (2.1) planned | 34,363 cells, 3,580 spares | 37,658 cells, 4,260 spares, 52.9% | 41,862 cells, 4,260 spares, 54.9% |
| DRC and LVS | clean, no waiver | clean (main rules and wells) | clean (main rules and wells) | clean (main rules and wells) |
| sign-off | `SIGNOFF PASS` | SIGNOFF PASS | SIGNOFF PASS (run 27, clean checkout) | SIGNOFF PASS (run 35, clean checkout) |

## Status

Closed for release 2.1 on the layout of run 30: `make signoff-6p` gave SIGNOFF PASS with the record
option and every own step passing (the scan shift simulation through all 8 chains, the reset
simulation and their self-tests, the floorplan check, the taps on the abstract against the locked
limits, the views' ports, the abstract against release 2.0's, the hand-off parasitics and the timing
of the hand-off views). It draws 11.3% less than release 2.0 on the bench's sustained workload and
6.0% less on the dense stimulus (runs 29 and 31, the same measurement). The cause of release 2.0's
0.12 ns hold correlation gap was found and fixed in release 2.1's flow (a tenth of the cuts'
resistance in the flow's wire figures), and the flow's final hold now agrees with sign-off's within
6 ps. Runs 30 to 32 were made on commits that the repository does not hold; run 33 repeated the
sign-off at commit bf6cb1b with the record option, rebuilt the same final DEF and wrote the same
rows, and run 34 gave run 31's power figures again on that layout. `make signoff-6p` from a clean
checkout of the release commit db8126a (run 35) rebuilt that layout byte for byte and gave SIGNOFF
PASS with every own step, its record check agreeing with `runs/signoff.csv`, and the same clone
rebuilt releases 1.0, 1.1, 1.2, 1.3's base, 1.3 and 2.0 to their recorded checksums. The figures
here come from the commit db8126a.

Closed for release 2.0 on the layout of run 26 (SIGNOFF PASS from a clean checkout of 27ded2c, run
27), and for release 1.3 on the layouts of runs 16 and 17, as [doc/releases.rst](doc/releases.rst)
details.

Open, each with its figures in `signoff/pending` or the design review:

- Margins are thin: setup +0.262 ns and hold +0.070 ns in release 2.1, hold +0.017 ns in release
  2.0, setup +0.186 ns and hold +0.052 ns in release 1.3.
- On the dense stimulus release 2.1 saves 6.0%, since a returning signature finds about 5.1 entries
  in its bucket; the 10% target is on the bench's workload.
- The kit's extra DRC rule sets and its density rules were not run on any release.
- Four mutants survive sign-off's draw in every release; release 2.1's new survivor (a code bit that
  reads more ways) fails the project's directed bench.
- Power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- The worst IR drop sits at a clock tree buffer in the column gap and moves with the tree between
  layouts (0.60% to 0.80% over releases 2.0 and 2.1).
- The six-way fault runs inject only into way 5 of the table sets and the grid macros; the read
  registers' load gate of release 2.1 changes no output and no check covers it.
- Releases 1.0 to 1.2 carry the BIST idle-cycle miss; release 1.3's held copy of `bist_en` is
  outside its chains, its spares leave small holes, and its reset cases leave some BIST states out.
- The sign-off command's figure of rerouted nets counts new nets (a `tool:` row).

## Documents

The specification is [doc/specification.rst](doc/specification.rst) (release 2.0 in its section
Six-way derivative, release 2.1 in Power recovery on the six-way derivative), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review in [doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains_125.rst](doc/scan_chains_125.rst) (the 125 MHz grade and release 1.3) and
[doc/scan_chains_6.rst](doc/scan_chains_6.rst) (release 2.0) and
[doc/scan_chains_6p.rst](doc/scan_chains_6p.rst) (release 2.1), and the chip-level notes and hand-off
views of every release in [doc/integration.rst](doc/integration.rst). The tools that run each step,
and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, synthesis, the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and sign-off's lock, design and bench checks of release 1.1, of the 125 MHz grade (8.0 ns), of release 1.3 and of releases 2.0 and 2.1 on their copies, and release 2.1's directed bench with its self-test |
| `make sim-all` | every testbench run in the simulator, and release 2.1's directed bench of the reads of the previous set (`make sim-prev-reads`; `make sim-prev-reads-selftest` runs it on three bad versions, each of which must fail) |
| `make cases` | the reference model's bench cases in `tests/cases/` again |
| `make synth`, `make final` | synthesis, and the layout to GDS (8 threads, fixed) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, the final netlist and the four mode SDCs in `build/handoff/` |
| `make handoff-timing` | each mode SDC timed at each corner on the hand-off netlist and SPEF, and the worst setup and hold slacks compared with the sign-off report (within 20 ps); `HANDOFF` and `SIGNOFF_REPORT` name another release's views and report |
| `make signoff` | release 1.0: synthesis, the layout to GDS and the views, the sign-off command, the scan shift and reset simulations with their self-tests, the floorplan check, the supply taps and ports of the views, the hand-off parasitics and the timing of the hand-off views |
| `make handoff-spares`, `make handoff-metal` | the views of the base and of release 1.3 in `build/spares/handoff/` and `build/metal/handoff/` |
| `make signoff-metal` | release 1.3: the same, with `signoff/cfm125_metal.toml`, and the masks that its GDS changes against the base's held to Metal1, Via1, Metal2, Via2 and Metal3 |
| `make source-6`, `make cases-6`, `make synth-6` | the six-way derivative: release 1.3's sources with the patches of `cfm6/` and its flow files in a copy in `build/g6/source`, its bench cases from the model at six ways, and its synthesis |
| `make place-6`, `make global-route-6`, `make final-6`, `make handoff-6` | the derivative's layout through placement with its checks, through global route, to GDS, and its views in `build/g6/handoff/` |
| `make signoff-6` | the derivative: its build and views, `signoff/cfm6.toml` and the same checks as `make signoff`, with its own floorplan check, the taps of its locked limits and its abstract's interface against release 1.3's; `SIGNOFF_RECORD=--record` writes its figures |
| `make abstract-interface-selftest` | the derivative's abstract against release 1.3's on pin names, directions, uses, layers, edges and order along each edge, with the outline, positions, supply shapes and antenna figures listed, then the same comparison on copies of the derivative's abstract with one fault each (each must fail) |
| `make paths-6 PATHS_STAGE=stage`, `make scan-chains-6`, `make pictures-6` | the derivative's worst paths by class, and its chain description and layout picture, which are committed |
| `make source-6p`, `make synth-6p`, `make final-6p`, `make handoff-6p` | release 2.1: release 2.0's copy with the patches and flow files of `cfm6_power/` in `build/g6p/source`, its synthesis, layout and views in `build/g6p/handoff/` |
| `make signoff-6p` | release 2.1: its build and views, `signoff/cfm6_power.toml` and the same checks as `make signoff`, with its floorplan check, the taps of its locked limits and its abstract against release 2.0's; `SIGNOFF_RECORD=--record` writes its figures |
| `make power-6`, `make power-6p` | power of release 2.0 or 2.1 at the typical corner on its final netlist and parasitics, at the BIST, the bench's sustained workload and the dense stimulus of `tests/cases/dense`, split into macros, clock tree, registers, logic and leakage |
| `make paths-6p`, `make scan-chains-6p`, `make pictures-6p` | release 2.1's worst paths by class, chain description and layout picture |

The commands of releases 1.0 to 1.3's base are in [doc/releases.rst](doc/releases.rst). `build/`
holds every result and is never committed; it can be a link to a cache folder. Each synthesis and
layout stage is redone when the content of its inputs changes. `runs/` keeps the table of runs and
a record of each run that decided something.
