# Ogee-DFA

Ogee-DFA is the regular-expression DFA lane array of an industrial firewall SoC. It takes up to 20 byte
streams on a 64-bit AXI4-Stream port, steps each stream through a deterministic finite automaton held in
on-block SRAM, and reports matches, acknowledgements and errors on a second AXI4-Stream port in the fabric
clock domain. It is one flat block, `ogee_dfa`, in IHP SG13G2 at 115 MHz, with five lanes, five 512x32
transition banks and five 256x16 class maps. The same RTL at six lanes, with twelve SRAM macros, is a second
block, `ogee_dfa6`, described under [Six-lane derivative](#six-lane-derivative-ogee_dfa6).

![Rebuilt layout, standard cells coloured by unit: three transition banks on the north edge, two on the south edge, class maps on the centre line](doc/layout.png)

The pictures are drawn by `make pictures` (`flow/pictures.py`) from the final database and copied here from the
build named under Status; `doc/clock_tree.png` shows the clock trunk and the first four tree levels. The design
is described in `doc/specification.rst`, its ports and visible behaviour in `doc/interface.rst`, the review of its
plan in `doc/design_review.rst`, and its integration into the chip in `doc/integration.rst`. Run records are in
`runs/`.

## Status

The design is **signed off** on a rebuilt layout. `make signoff` on the build of commit f8136f5, rebuilt from the
floorplan on, ends with SIGNOFF PASS: 32 checks pass, among them `faults` (8 of 8 planted faults caught),
`record` (18 of 18 figures within 2% of `runs/signoff.csv`), `rebuilt` (the committed views equal the views
just built) and `goals` (the die area of 3,030,055 um2 inside the outline goal); `frozen` and `levels` have
nothing to judge. Every own check passed in the same call. `signoff/pending` holds only the project's own row
`pre_eco_route_slack` (below), under which no check of the command fails. The tool notes what it
left out: the kit's extra KLayout DRC rules are not run (`[decks] extra_rules = false`, which the tool takes for a
design of over 10,000 cells), metal density is not checked, and the SRAMs are black boxes in DRC and LVS. The
extra rules were run once on each block's GDS with their own configuration copy: 862 rules, 0 markers on both
(`runs/extra_drc.rst`).

**Release 1.0 is commit f8136f5.** A clean clone with an empty `build/` ran one uninterrupted
`make signoff THREADS=6 SIGNOFF_ARGS="-j 9"` in 98 minutes (synthesis to GDS, the views, the `signoff` run and
every own check): SIGNOFF PASS with 32 checks passing and every own check passing, with the same figures as the
development build. `signoff run signoff/ogee_dfa.toml --release` then passed as well (32 checks, `faults` 9 of 9
with the release-only EM fault), and `make handoff` built every hand-off item. The clone was made at 007f99b and
fast-forwarded to f8136f5, which changes only the committed views, while the flow was in its ECO stage; the record
is `runs/release_1_0.rst`.

**Release 1.1 is commit 52e147a** and holds both blocks, `ogee_dfa` unchanged and the derivative `ogee_dfa6`.
From a clean clone with an empty `build/`, one uninterrupted `make signoff THREADS=6 SIGNOFF_ARGS="-j 6"` for
each block gave SIGNOFF PASS with 32 checks passing (`record` 18 of 18, `faults` 8 of 8) and every own check
passing: `ogee_dfa` in 95 minutes, with the same figures as release 1.0, and `ogee_dfa6` in 122 minutes, with the
same figures as its development build. `signoff run --release` then passed for each block (32 checks, `faults`
9 of 9 with the release-only EM fault), and `make handoff` built each block's hand-off. Each clone was
fast-forwarded while its flow ran, through commits that change no input of a flow stage; the record is
`runs/release_1_1.rst`.

The rebuild changed three things, recorded in `runs/rebuilt_layout.rst`:

- Placement, the clock tree and both routes estimate parasitics with `flow/rc.tcl`, each layer's resistance and
  capacitance fitted to the design's own extraction (`make rc-fit`), the technology LEF's cut resistance, and the
  kit's 12% capacitance spread at slow and fast. The platform's values put Metal5 at half its extracted
  capacitance. On the 20 endpoints that were worst before, the mean loss from global to detailed route fell from
  0.53 ns to 0.10 ns. The detailed route now reaches -0.298 ns at slow (was -0.503) against the aim of about
  0.1 ns from met: a few long Metal5 nets extract up to 40% above the layer mean from coupling, which no estimate
  sees. Two ECO rounds close it to +0.103 ns.
- The ECO stage gives clock sinks over 190 ps of slew at slow a buffer of their own (four buffers), since a
  leaf net of lane 2's match queue ran 860 um of wire to four sinks and reached 167 ps at typical.
- The detailed router rewrites the nets that keep the trunk's non-default rule in every ECO route, with a segment
  that ends on a pin missing, even in a route with no change and with the clock port as wide as the rule. This
  is listed as a limitation of the router: the ECO stage puts each saved trunk wire back and stops if any then
  differs from its wire before the route, and the clock tree check traces the trunk from the port through every
  trunk buffer and fails on an open or a run below twice the minimum width.

RTL is frozen at commit d2c9e19, its last change, and the outline is fixed at a die of 2131.92 x 1421.28 um (core
2108.64 x 1398.60 um, 3.03 mm2) from 53% utilization at 3:2. Later RTL changes need a reason from a
report, a review or a failing test, given in the commit. The design is one level, so no flat timing
across a hierarchy is needed.

Open items and known weaknesses, for both blocks unless named:

- The detailed route before the ECO stage misses the aim of 0.1 ns from met: `ogee_dfa` by 0.2 ns (-0.298 ns)
  and `ogee_dfa6` by 0.05 ns (-0.150 ns), from coupling on long Metal5 nets driven by the smallest cells. Three
  attempts missed it: fitted estimates, a 0.2 ns repair margin at global route, and a 400 um wire-length limit in
  placement repair, which gave -0.240 ns on `ogee_dfa6` (`runs/ogee_dfa6_build.rst`). It stands in
  `signoff/pending` as the project's own row `pre_eco_route_slack`; the ECO stage closes both blocks.
- The router's dropping of trunk segments is worked round by restoring the saved wires in every ECO round; its
  cause inside the router was not found.
- The EM check reads the technology LEF's single cut value as current per cut, as the kit's SG13G2 Process
  Specification (Rev. 1.2, section 2.15) gives it. Read per square micron of cut area, Via1 to Via4 would reach
  up to 134% (`ogee_dfa`) and 125% (`ogee_dfa6`) of the limit on the busiest arrays; this is listed as a risk for
  the chip owner.
- The IR analysis of `make reports` gives the SRAM read-data outputs no activity (about 0.2 mW in `ogee_dfa`).
- The utilization check reports the figure against the outline's 53% with no locked tolerance.
- Not checked: metal density, and the inside of the SRAM macros, which are black boxes in DRC and LVS.
- Five lanes and ten SRAM macros in `ogee_dfa`, where the requirements name twelve at the planned six lanes
  (`runs/lane_count.rst`). The six-lane block is `ogee_dfa6`, below.

## Targets and results

Figures are from `make signoff` on the build of commit f8136f5 (the `signoff` run and the own checks in the same
call), which the release 1.0 and 1.1 runs repeated exactly, except where another source is named.

| Target | Limit | Result | Source |
|---|---|---|---|
| setup slack, `func` and `capture`, slow / typical / fast | >= 0 | +0.103 / +3.455 / +4.364 ns | signoff |
| setup slack, `shift`, slow / typical / fast | >= 0 | +25.55 / +26.46 / +26.98 ns | signoff |
| hold slack, `func` and `capture`, fast / typical / slow | >= 0 | +0.052 / +0.124 / +0.203 ns | signoff |
| hold slack, `shift`, fast / typical / slow | >= 0 | +0.052 / +0.124 / +0.203 ns | signoff |
| electrical (slew, capacitance, fanout) | 0 pins over | 0 (28 of 28 items pass) | signoff |
| core clock insertion delay, slow | <= 3.0 ns | 2.335 ns | `make clock-tree` |
| core clock skew over all sinks, slow | <= 0.6 ns | 0.588 ns (flops 1.932 to 2.335 ns, SRAMs 1.747 to 2.040 ns) | `make clock-tree` |
| clock trunk, port to first branch | continuous, >= 2 x minimum width | continuous, 2.0 x on `core_clk` and every trunk net | `make clock-tree` |
| clock pin slew, typical | <= 150 ps | 111.9 ps | signoff |
| static IR drop at the peak workload | <= 1.6% | 0.41% (4.4 mV) | signoff |
| supply EM at 1.25 x peak power | <= 60% of DC limit | 34.1% | `make em` |
| peak power (`+test=peak`) | estimate 80 to 100 mW | 60.4 mW, SRAMs 23.8 mW | signoff |
| utilization, cells without fill and taps plus macros over the core | 53% | 52.8% | `make utilization`, signoff |
| outline goal, die area | 3,030,050 to 3,030,060 um2 | 3,030,055 um2 (2131.92 x 1421.28 um) | signoff `goals` |
| SRAM macros | twelve at six lanes | ten at five lanes (5 x 512x32, 5 x 256x16) | signoff `macros` |
| logic cells at synthesis | nearest 31,000 by lane count | 30,873 at 5 lanes | signoff `size` |
| placed cells, with fill, taps and buffers | | 51,809 | signoff |
| throughput, `+test=random` | >= 600 bytes per lane per 1000 cycles | 637 | signoff `bench` |
| DRC, LVS, routing opens and rules | 0 | 0 markers, LVS clean, 0 opens, 0 router markers, 0 antennas | signoff |
| coverage, lines / branches | >= 90% | 99.5% / 97.9% | signoff |
| mutants, all / control | >= 85% / 70% | 100% / 100% | signoff |
| scan chains | 8, no domain crossing | 7 x 1,303 on `core_clk`, 90 on `fabric_clk`, all shift | `make scan-shift` |
| four-state reset | no unknown control output | pass on RTL and routed netlist | `make fourstate` |
| SRAM input cones | no asynchronously reset register | none, on the synthesis and final netlists | `make sram-reset-cone` |
| timing models against the block | within 5 ps | every port arc within 1 ps, slow, typical and fast | `make model-check` |

## Six-lane derivative `ogee_dfa6`

`ogee_dfa6` is the same RTL at the planned six lanes, a block of its own beside `ogee_dfa`: six lane engines,
six 512x32 transition banks, six 256x16 class maps and the six-by-six bank crossbar with its round-robin
arbiters, so twelve SRAM macros at full size. Streams 0 to 23 have a lane. Its top, `rtl/ogee_dfa6.v`, holds one
`ogee_dfa` at `NUM_LANES = 6`, its design description is `designs/ogee_dfa6.json` and its sign-off configuration
`signoff/ogee_dfa6.toml`, which includes the specification's limits in `signoff/ogee_dfa6.limits.toml`. Every make
target builds it with `BLOCK=ogee_dfa6` into `build/ogee_dfa6/`, and its GDS, LEF, Liberty and netlist carry the
name `ogee_dfa6`. Six lanes is the derivative's definition, not the result of the sizing rule; the
specification's cell limit of 62,000 is its ceiling. The specification's section on the derivative derives its
outline, floorplan, skew budget and tap currents, and the design review's rows 17 to 23 cover the plan's findings on
it.

![ogee_dfa6 final layout, standard cells coloured by unit: three transition banks on each long edge, two offset rows of class maps on the band](doc/ogee_dfa6_layout.png)

The picture and `doc/ogee_dfa6_clock_tree.png` are drawn by `make pictures BLOCK=ogee_dfa6` from the first
ogee_dfa6 build.

**`ogee_dfa6` is signed off.** `make signoff BLOCK=ogee_dfa6` on the first ogee_dfa6 build (flow at commit
8767587, views and outline goal committed at 11d2e3a) ended with SIGNOFF PASS: 31 checks pass, among them `faults`
(8 of 8 planted faults caught, each planted from this block's own build), `rebuilt` and `goals` (die area
3,602,820 um2 within 5 um2 of the outline fixed at the first placement); `record` wrote its first 16 figures to
`runs/signoff.csv`. Every own check passed in the same call. The release 1.1 run repeated it from a clean clone, with the same figures.

Closure, by cause (records `runs/ogee_dfa6_first_placement.rst` and `runs/ogee_dfa6_build.rst`):

- Class maps: both rows hold three maps in the same columns, and back to back the pairs kept the global route's
  overflow after 50 extra iterations. Side by side, 20 um apart, the overflow cleared in 11.
- Issue loop: at the first placement every grant loop has at least +0.169 ns and every request path to the SRAM
  inputs +1.397 ns before repair, so the arbiters stay at the bank pin edges.
- Clock: the ECO stage balances the SRAM clock pins on the extracted parasitics (a buffer and delay cells ahead of
  each pin more than 50 ps before its aim). Skew is 0.431 ns: SRAM lead 0.115 ns, SRAM spread 0.144 ns, flop
  spread 0.431 ns, so the flops set it.
- Setup: the detailed route reached -0.150 ns at slow before the ECO stage, 0.05 ns short of the aim of 0.1 ns from
  met (a 400 um wire-length limit in placement repair made it -0.240 ns); three ECO rounds close it to +0.077 ns.

| Target | Limit | Result | Source |
|---|---|---|---|
| setup slack, `func` and `capture`, slow / typical / fast | >= 0 | +0.077 / +3.443 / +4.181 ns | signoff |
| setup slack, `shift`, slow / typical / fast | >= 0 | +25.60 / +26.49 / +26.99 ns | signoff |
| hold slack, every mode, fast / typical / slow | >= 0 | +0.051 / +0.093 / +0.116 ns | signoff |
| electrical (slew, capacitance, fanout) | 0 pins over | 0 (28 of 28 items pass) | signoff |
| core clock insertion delay, slow | <= 3.0 ns | 2.429 ns | `make clock-tree` |
| core clock skew over all sinks, slow | <= 0.6 ns (0.5 planned) | 0.431 ns (flops 1.998 to 2.429 ns, SRAMs 2.171 to 2.315 ns) | `make clock-tree` |
| clock trunk, port to first branch | continuous, >= 2 x minimum width | continuous, 2.0 x on `core_clk` and four trunk nets, 1,902 um to the branch | `make clock-tree` |
| clock pin slew, typical | <= 150 ps | 120.3 ps | signoff |
| static IR drop at the peak workload | <= 1.6% | 0.56% (6.1 mV) | signoff |
| supply EM at 1.25 x peak power | <= 60% of DC limit | 37.6% | `make em` |
| current per supply tap at 1.25 x peak | plan 14.1 mA mean, 17 mA busiest | 14.28 mA mean, 16.95 mA busiest | `make reports` |
| peak power (`+test=peak`) | estimate about 73 mW | 74.2 mW, SRAMs 28.5 mW | signoff |
| utilization, cells without fill plus macros over the core | 53% | 53.0% | `make utilization`, signoff |
| outline goal, die area | 3,602,815 to 3,602,825 um2 | 3,602,820 um2 (2324.70 x 1549.80 um) | signoff `goals` |
| SRAM macros | twelve at six lanes | twelve (6 x 512x32, 6 x 256x16) | signoff `macros` |
| logic cells at synthesis | six lanes by definition, <= 62,000 | 37,307 | signoff `size` |
| placed cells, with fill, taps and buffers | | 62,526 | signoff |
| throughput, `+test=random` | >= 600 bytes per lane per 1000 cycles | 627 | signoff `bench` |
| DRC, LVS, routing opens and rules | 0 | 0 markers, LVS clean, 0 router markers, 0 antennas | signoff |
| extra KLayout DRC rules, once | 0 | 862 rules, 0 markers | `runs/extra_drc.rst` |
| coverage, lines / branches | >= 90% | 99.5% / 97.9% | signoff |
| mutants, all / control | >= 85% / 70% | 96.7% / 85.0% | signoff |
| scan chains | 8, no domain crossing | 7 x 1,540 to 1,541 on `core_clk`, 90 on `fabric_clk`, all shift | `make scan-shift` |
| four-state reset | no unknown control output | pass on RTL and routed netlist | `make fourstate` |
| SRAM input cones | no asynchronously reset register | none, on the synthesis and final netlists | `make sram-reset-cone` |
| timing models against the block | within 5 ps | every port arc within 5 ps, slow, typical and fast | `make model-check` |

## Hand-off views

`make views` writes into `build/ogee_dfa/views/` the GDS, the final netlist without fill cells, SPEF at slow,
typical and fast, a LEF abstract, a Liberty timing model per corner and an SDC per mode (`func`, `shift`,
`capture`). The LEF, Liberty and SDC files are also committed under `views/`, and the `signoff` run fails when
they differ from the ones built. `make reports` writes the IR and EM reports at the peak workload into
`build/ogee_dfa/reports/` (record: `runs/ir_em_reports.rst`), and `make handoff` collects views and reports into
`build/ogee_dfa/handoff/` with the commit and checksums. The same targets with `BLOCK=ogee_dfa6` write the
derivative's views, reports and hand-off under `build/ogee_dfa6/`, with its LEF, Liberty and SDC files committed
under `views/` as `ogee_dfa6*`. The integration notes, `doc/integration.rst`, cover both blocks.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. `make model` also needs `rumur` (Debian package rumur) and a C compiler.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ogee_dfa.toml --only lock,design,bench,coverage,mutants`, the derivative's
`signoff run signoff/ogee_dfa6.toml --only lock,design,bench`, the flow of `ogee_dfa` through placement, the
floorplan and scan-plan check on the placed database, and `signoff run --early` on it.

Every target below builds `ogee_dfa` into `build/ogee_dfa/`, or the derivative with `BLOCK=ogee_dfa6` into
`build/ogee_dfa6/`.

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, in `build/ogee_dfa/` |
| `make route` | scan stitching, clock tree, global and detailed routing |
| `make eco` | repair rounds on the routed database with extracted parasitics |
| `make final`, `make gds` | final database, netlist and GDS, with the stream's via check |
| `make views` | hand-off views in `build/ogee_dfa/views/` |
| `make reports` | IR and EM reports at the peak workload in `build/ogee_dfa/reports/` |
| `make handoff` | views and reports collected in `build/ogee_dfa/handoff/` |
| `make pictures` | layout and clock tree pictures of the final database |
| `make signoff` | the whole chain, the `signoff` run and every own check in the same call |
| `make own-checks` | four-state reset simulation, scan shift through every chain, clock tree and trunk, electromigration, SRAM input cones, utilization, timing models against the block |
| `make rc-fit` | rewrites `flow/rc.tcl` from a routed build's extraction (by hand; an input of placement) |
| `make route-correlation` | slack of the worst endpoints at global and detailed route |
| `make check-floorplan` | the floorplan and scan-plan check on the placed database |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two Murphi models (outside CI) |

Each flow stage saves a database and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder, and every result in it is rebuilt by `make`.
