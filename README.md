# Census flow matcher

<img src="runs/cfm_metal_routed.png" width="380" alt="Routed layout of release 1.3 (run 17): release 1.2's layout with the spare cells and the fix's wiring">

The census flow matcher (`cfm`) is the block of an automotive vision processor that finds, for each
salient pixel of a frame, where the same pixel was one frame earlier. It takes one 24-bit census
signature with its position per core cycle, hashes it to one of 512 buckets, writes it into this
frame's table set and probes last frame's set for the one entry with the same signature near the
position that last frame's motion predicts. A temporal filter checks each vector against a coarse
grid of last frame's vectors before it leaves for the vision DSP. The block is built in IHP SG13G2
at 117.5 MHz (releases 1.0 and 1.1) and at 125 MHz (releases 1.2 and 1.3) with 12 single-port SRAM
macros (five ways, two table sets, two grid macros), an APB register file, scan in 8 chains, a March
C- BIST on every macro and an IEEE 1149.1 TAP.

## Targets and results

Release 1.3 is commit 05f2ba9, tagged `v1.3`, and later commits change only records and documents.
It is the 125 MHz grade (release 1.2) with spare cells, and with the first fix made on them in
metal only. A core reset during the memory BIST no longer breaks the SRAM datasheet's idle cycle
around a change of `A_BIST_EN`, a miss that releases 1.0 to 1.2 carry. The base is release 1.2's
routed layout with 179 spare sets of 20 cells added in free row space, and nothing of release 1.2
moved, resized, removed or rerouted. The fix holds `A_BIST_EN` one edge after the BIST controller
drops it and keeps the grid macros' sweep off during a core reset. It uses seven spare cells and
changes the masks of Metal1, Via1, Metal2, Via2 and Metal3 only. Function, latency, stall,
outline, ports, pins, pin order and taps are release 1.2's.

The base's figures come from run 16, `signoff run signoff/cfm125_spares.toml` (**SIGNOFF PASS**),
and release 1.3's from run 17, `signoff run signoff/cfm125_metal.toml` in `make signoff-metal`
(**SIGNOFF PASS**), which also ran the project's own checks. Releases 1.0 to 1.2 are unchanged, and
their commits and changes, with release 1.2's figures, are in [doc/releases.rst](doc/releases.rst).
The runs and their records are in [runs/](runs/README.rst).

| target | specification | release 1.3 (run 17) |
|---|---|---|
| core clock, slow corner (1.08 V, 125 C) with 5% OCV | 125 MHz (8.0 ns), setup uncertainty 3% (0.24 ns) | met in func and bist, worst setup slack +0.186 ns |
| hold, every corner | met with 50 ps uncertainty, also at the fast corner | met, worst hold slack +0.052 ns |
| modes | func and bist at 125 MHz, shift and capture at 25 MHz, all closed | all four met at slow, typical and fast (84 of 84 slack items) |
| port budgets | west 5.53 ns and east 3.83 ns outside, south 50% of their clock | met |
| outline, ports, pins, pin order, taps | those of release 1.1 and 1.2 | the same; frozen check against the base (base layers, ports, pins, pin order, outline, and every layer from Via3 up) |
| idle cycle around `A_BIST_EN` | both ports idle at the edge on each side of every change | kept in every reset case of the `resets` run, on the RTL and both netlists |
| spare cells | sized for the idle-cycle fix anywhere and about 25 gates and 4 flip-flops within about 300 um, within 54.0% utilization | 179 sets (3,580 cells), 99.0% of row sites within 150 um of a set, 53.7% utilization |
| masks changed by the fix | metal only | Metal1, Via1, Metal2, Via2, Metal3 (layer-by-layer comparison of the GDS) |
| static IR drop | 1.6% per rail at BIST power (2% at 1.25 times), five taps per rail | 0.82% VDD, 0.84% VSS (SRAM power from its Liberty, an estimate) |
| power at the BIST workload | reported | 95.4 mW, 81.0 mW of it in the macros |
| scan chains | 8 chains within 2%, full scan | 755 to 756 flip-flops, every chain shifts in our simulation; the fix's held copy of `bist_en` is the one functional flip-flop outside them (see Status) |
| latency, stall, rate | 7 cycles, at most 6 stall cycles, at least 995 per 1,000 cycles | 7, 998 |
| BIST | within 50,000 cycles, passes on the final netlist | 5,640 cycles, every macro passes on the final netlist at 8.0 ns |
| size | about 33,000 cells planned (ceiling 66,000) | 34,363 cells placed, 3,580 of them spares |
| DRC and LVS | clean, no waiver | clean (main rules and wells); extra rule sets and density: see Status |

## Status

Closed for release 1.3 on the layouts of runs 16 and 17. The base: `signoff run
signoff/cfm125_spares.toml` gave **SIGNOFF PASS** (30 checks, the record option writing its
figures), with the frozen check against release 1.2's routed DEF keeping ports, pins, pin order,
outline, placement and clock tree (3,580 cells added, none removed, resized or moved), and the
project's own check that every one of release 1.2's 31,609 nets keeps its pins and wiring. Release
1.3: `make signoff-metal` gave **SIGNOFF PASS** (31 checks, the record check among them), with the frozen check against the
base keeping base layers, ports, pins, pin order, outline and every layer from Via3 up (40 nets
changed, no cell added, moved, resized or removed), equivalence with the resynthesized fixed RTL
and with the RTL, setup and hold in the four modes at three corners, every testbench run of
release 1.1 with the directed reset cases on the RTL and on both netlists, and BIST on the final
netlist at 125 MHz. The project's own checks passed on both layouts: the scan shift simulation
through all 8 chains, the reset simulation, their self-tests, the floorplan check with the spare
types, spread and utilization, the supply taps and ports of the views, the abstract against
release 1.1's, the hand-off parasitics and the timing of the hand-off views, and for release 1.3
the layer-by-layer comparison of its GDS with the base's, which lists only the five allowed masks
(and fails on a GDS with one moved cell). The design review of release 1.3 is in rows 28 to 45 of
the [design review](doc/design_review.rst).

Open:

- Releases 1.0, 1.1 and 1.2 carry the idle-cycle miss around `A_BIST_EN` on a core reset during
  the BIST; release 1.3 closes it for every case that the `resets` run tries. Its reset cases leave
  out the last march operation, PAUSE_AFTER, DISABLE and a reset in the clock's high phase.
- Release 1.3's held copy of `bist_en` is a spare flip-flop outside the scan chains, against full
  scan; `scan_mode` takes it out of `A_BIST_EN`, so the test loses only its own 14 stuck-at faults.
  The unused spares' faults (about 17,000) are not counted.
- The spares leave holes where released Metal2 left no clean row space: 1% of the row sites, in
  the column gap between the macro columns and at the macros' pins, have no set within 150 um
  (worst 276 um).
- The sign-off command's figure of rerouted nets counts new nets, so the base's goal is its 1,432
  new tie nets, and the project's own comparison of every released net stands for "none
  rerouted" (a `tool:` row in `signoff/pending`).
- The kit's extra DRC rule sets are left out of every sign-off configuration, as the command does
  for a release of over 10,000 cells; they did not finish in 226 and 301 minutes on releases 1.0
  and 1.1 and were not run on the later GDS. The density rules were not run: the block has no
  metal fill.
- Four mutants survive sign-off's draw within its bars, the same four in every release.
- The power, IR drop and the timing at the memory pins rest on the SRAM Liberty models.
- Margins are thin: setup +0.186 ns and hold +0.052 ns in releases 1.2 and 1.3.
- `make signoff` and `make eco-signoff` were not run end to end again in this release. A clean
  checkout of 692bbbb rebuilt the DEFs of releases 1.0, 1.1 and 1.2, the base and release 1.3
  byte for byte, and `make signoff-125` passed every step on it with SIGNOFF PASS (run 18).

Each of these stands in `signoff/pending` with its figure, as a row of the project's own that no
sign-off check reads.

## Six-way derivative (in progress)

A derivative with six ways (`WAYS` = 6, 14 macros) on an outline of its own is in progress as
release 2.0, for a chip that sees about a quarter more salient pixels a frame. At 2,560 signatures
a frame its density run drops 9.6% of them, where five ways would drop about 17.5%. It is release
1.3's block in
every other respect, built from its own copy (`cfm6/`, `make source-6`) into `build/g6`, and is
described in the specification's section Six-way derivative and in runs 19 to 24, with its
layout picture in [runs/cfm6_routed.png](runs/cfm6_routed.png). Its RTL is frozen at 9b6bd34,
and its outline (2,800.98 x 1,867.32 um) and taps are fixed and wait to join its locked limits.
The first full pass (run 22) missed setup by 0.160 ns into the `s_axis_tready` flip-flop through
hold delay cells. The second (run 24, `make signoff-6` at dd232e6), with the flow's repair keeping
0.3 ns of setup, met setup (+0.355 ns) and hold (+0.058 ns) in every mode, and `signoff run
signoff/cfm6.toml` gave SIGNOFF OPEN with 29 checks passed, among them DRC, LVS, equivalence, the
bench, IR drop (0.70%) and power (112 mW). Only the record of its figures is open, which waits for
the release (a row in `signoff/pending`), and every own step of `make signoff-6` passed. The
memories' early clock is short at the fast corner for the grid macros, and no fault run injects
into a table macro (design review rows 51 and 56). The derivative is not signed off, and release
1.3 stays the current release.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the scan chains in
[doc/scan_chains.rst](doc/scan_chains.rst) (release 1.1) and
[doc/scan_chains_125.rst](doc/scan_chains_125.rst) (the 125 MHz grade), and the chip-level notes and
hand-off views in [doc/integration.rst](doc/integration.rst). The RTL was frozen at d5ed6f3, and the
two review fixes after it are listed in the specification's RTL freeze section. Release 1.3 is in
the specification's section Release 1.3, its base in [runs/14-spare-base.rst](runs/14-spare-base.rst),
the fix in [runs/15-metal-fix.rst](runs/15-metal-fix.rst) and the clean rebuild in
[runs/16-clean-checkout-1.3.rst](runs/16-clean-checkout-1.3.rst). The earlier releases, with the
sections and run records that describe them, are in [doc/releases.rst](doc/releases.rst). The tools
that run each step, and their versions, are in [tools/README.rst](tools/README.rst).

## Building and checking

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Python 3, tcllib, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the machine's sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks on the RTL, synthesis, the flow through global placement and scan stitching with its placement and floorplan checks, equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and sign-off's lock, design and bench checks of release 1.1, of the 125 MHz grade (8.0 ns), of release 1.3 and of the six-way derivative on their copies |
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
| `make spares-layout` | release 1.3's base: the spare sets placed on a copy of the grade's routed layout, their tie nets routed on Metal1 and Metal2, the final report and GDS in `build/spares/` |
| `make source-metal`, `make synth-metal` | release 1.3: the grade's sources with the patches of `metal/` in a copy in `build/metal/source`, and its synthesis |
| `make metal-layout` | the fix on a copy of the base's routed layout, only the changed nets routed on Metal1 to Metal3, its final report and GDS in `build/metal/` |
| `make handoff-spares`, `make handoff-metal` | the views of the base and of release 1.3 in `build/spares/handoff/` and `build/metal/handoff/` |
| `make signoff-spares` | the base: the builds it starts from, its views, `signoff/cfm125_spares.toml`, the same checks as `make signoff`, and every released net held to release 1.2's |
| `make signoff-metal` | release 1.3: the same, with `signoff/cfm125_metal.toml`, and the masks that its GDS changes against the base's held to Metal1, Via1, Metal2, Via2 and Metal3 |
| `make masks-selftest`, `make pictures-metal` | the mask comparison on the base with one cell moved (it must fail), and the README's pictures of release 1.3, which are committed |
| `make source-6`, `make cases-6`, `make synth-6` | the six-way derivative: release 1.3's sources with the patches of `cfm6/` and its flow files in a copy in `build/g6/source`, its bench cases from the model at six ways, and its synthesis |
| `make place-6`, `make global-route-6`, `make final-6`, `make handoff-6` | the derivative's layout through placement with its checks, through global route, to GDS, and its views in `build/g6/handoff/` |
| `make signoff-6` | the derivative: its build and views, `signoff/cfm6.toml` and the same checks as `make signoff`, with its own floorplan check and the taps of its configuration |
| `make abstract-interface-selftest` | the derivative's abstract against release 1.3's on pin names, directions, uses, layers, edges and order along each edge, with the outline, positions, supply shapes and antenna figures listed, then the same comparison on copies of the derivative's abstract with one fault each (each must fail) |
| `make paths-6 PATHS_STAGE=stage`, `make scan-chains-6`, `make pictures-6` | the derivative's worst paths by class, and its chain description and layout picture, which are committed |

`build/` holds every result and is never committed; it can be a link to a cache folder. Each
synthesis and layout stage is redone when the content of its inputs changes. `runs/` keeps the
table of runs and a record of each run that decided something.
