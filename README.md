# Ogee-DFA

Ogee-DFA is the regular-expression DFA lane array of an industrial firewall SoC. It takes up to 20 byte
streams on a 64-bit AXI4-Stream port, steps each stream through a deterministic finite automaton held in
on-block SRAM, and reports matches, acknowledgements and errors on a second AXI4-Stream port in the fabric
clock domain. It is one flat block, `ogee_dfa`, in IHP SG13G2 at 115 MHz, with five lanes, five 512x32
transition banks and five 256x16 class maps. The same RTL at six lanes, with twelve SRAM macros, is a second
block, `ogee_dfa6`, described under [Six-lane derivative](#six-lane-derivative-ogee_dfa6).

![Release 2.0 layout of ogee_dfa, standard cells coloured by unit and spare groups in black: three transition banks on the north edge, two on the south edge, class maps on the centre line](doc/layout.png)

The pictures are drawn by `make pictures` (`flow/pictures.py`) from the final databases of the builds at commit
4e0b006, whose layout the release 2.0 runs rebuilt (see Status); `doc/clock_tree.png` shows the clock trunk and the first four tree levels. The design
is described in `doc/specification.rst`, its ports and visible behaviour in `doc/interface.rst`, the review of its
plan in `doc/design_review.rst`, and its integration into the chip in `doc/integration.rst`. Run records are in
`runs/`.

## Status

**Release 2.0 is not signed off.** Five rows stand in `signoff/pending`, and the design is not signed off while any
row stands there. The first four are targets that release 2.0 misses on at least one block; the fifth is a rule of
the kit that the `signoff` command cannot judge (a 'tool:' row), with an own check standing in:

| Pending row | Target | `ogee_dfa` | `ogee_dfa6` |
|---|---|---|---|
| `utilization_band` | 53% +- 1 point of the core, final layout with spares | 51.17% | 51.35% |
| `peak_power_ogee_dfa6` | peak power 10% below release 1.3 (54.4 / 66.8 mW) | 53.75 mW, met | 67.04 mW |
| `lane_regions` | every lane in one placement region | 1 of 5 lanes | 1 of 6 lanes |
| `pre_eco_route_slack` | detailed route before the ECO stage within 0.1 ns of met, slow | +0.008 ns, met | -0.278 ns |
| `antenna_macro_pins` | kit's antenna rule, a diffusion counted from the metal that joins it (`make antenna-strict`) | 2 SRAM inputs over (234 and 231 against 200); development build at commit 393d4b9 passes | not measured; development build at commit 393d4b9 passes |

Release 2.0, at commit 82326a3 and recorded in `runs/release_2_0.rst`, is the layout that the hand-off carries,
with the antenna faults described under Antenna rule below. From a clean clone of that commit with an empty `build/`, one uninterrupted
`make signoff` per block gave SIGNOFF PASS (32 checks) with every own check of that commit passing; `signoff run
--release` then gave SIGNOFF PASS and `make handoff` wrote the hand-off. Both layouts equal, DEF for DEF, those of
the builds at commit 4e0b006 and of a first release attempt at commit 1de7435, which failed only `record` because
that commit's `runs/signoff.csv` was stale.

The `signoff` command does not judge the four targets above, and at commit 82326a3 `make utilization` was a report.
It is an own check of `make signoff` again, so `make signoff` fails on the release 2.0 layout of both blocks. At
commit 2acac30, whose flow and sign-off inputs are those of the later commits, `make signoff` rebuilt that layout
(the same DEF), the `signoff` run gave SIGNOFF PASS, and every own check passed but `make utilization`
(`runs/utilization_checks.rst`).

Commits after the release change records, documents, scripts outside the flow, the pictures script's options, the
metal-only patch and the utilization checks, and from commit e6f9e2a the layout. Up to commit 479bd9b the flow's
inputs are those of commit 82326a3 apart from the ECO stage, which stops when its last round is not clean and takes
its wire procedures from `flow/wires.tcl`: run again on the routed databases of the development builds, it wrote
the same DEF for both blocks (`runs/eco_stage.rst`). The lane-column trial of commit 9ff4f20 was taken back by the
next commit.

### Antenna rule

The antenna effect builds up layer by layer as the metal is made, so a driver's or a diode's diffusion protects a
gate only from the metal layer that joins it to the gate. Counted so, the GDS of release 2.0's layout, built from a
clean checkout of commit de9d98a, breaks the antenna rule at two inputs of bank 2 of `ogee_dfa` (`A_ADDR[1]` and
`A_ADDR[0]`, 234 and 231 on Metal4 against 200); the `ogee_dfa6` layout was not measured. The `signoff` run's
`antenna` check runs the router's check, which reads the SRAM abstracts without the metal inside the macros and
counts a diffusion wherever it joins a net, and passed both layouts.

Three changes answer it (specification section Antenna rule, record `runs/antenna_diodes.rst`):

- Commit e6f9e2a: the route and ECO stages put a diode beside every SRAM input and every cell that an SRAM output
  drives (`flow/diodes.tcl`), and `make antenna-strict`, an own check of `make signoff`, runs the kit's antenna
  deck with that reading on the final GDS, macros included (fault `antenna_plate_unprotected`).
- Commit 7758776: with the diodes, `ogee_dfa6`'s ECO stage ended one picosecond short of the SRAM-input hold aim,
  so SRAM inputs within 0.02 ns of the aim get a delay cell and the stage has four rounds.
- Commit 393d4b9: a diode legalized away from a crowded pin edge can join the pin's wire only on Metal5. At commit
  7758776 `ogee_dfa6` broke the rule at lane 4's class map `A_ADDR[0]` (237.0 on Metal4) that way. A join stage
  after the ECO stage (`flow/join.tcl`) gives each SRAM input whose net joins no diode and no driver to the pin
  below Metal5 a second diode under the pin's lower-layer wire, and routes the net again.

The development builds at commit 393d4b9 (`make signoff` with `--record`, THREADS=6):

| Figure | `ogee_dfa` | `ogee_dfa6` | release 2.0 (`ogee_dfa` / `ogee_dfa6`) |
|---|---|---|---|
| `make antenna-strict`: gates at or above 200 / above 220 | 2 / 0 (200.9 on Metal2, one flip-flop input outside the SRAMs) | 0 / 0 | 2 above 220 / not measured |
| diodes at the SRAM edges, of them from the join stage | 1,491, 2 | 1,814, 9 | none / none |
| `signoff` run | all checks pass but `rebuilt`; views committed after it | the same | SIGNOFF PASS / SIGNOFF PASS |
| own checks | all pass but `make utilization` | all pass but `make utilization` | all pass but `make utilization` (commit 2acac30) |
| peak power | 53.78 mW | 67.07 mW | 53.75 / 67.04 mW |
| setup at slow / hold at fast | +0.150 / +0.065 ns | +0.063 / +0.061 ns | +0.147 / +0.055 ns and +0.120 / +0.051 ns |
| hold at SRAM inputs, fast, on the sign-off parasitics | +0.072 ns | +0.061 ns | +0.060 / +0.051 ns (ECO stage) |
| detailed route before the ECO stage, slow | -0.004 ns, met | -0.628 ns | +0.008 / -0.278 ns |
| ECO rounds | 2 | 3 | 3 / 3 |
| utilization with spares | 51.41% | 51.61% | 51.17% / 51.35% |

No release has been built with the diodes, and release 2.0's layout has not been checked again.

Release 1.3 (`ogee_dfa` at commit 815fd06, `ogee_dfa6` at commit 1b22d8c, `runs/release_1_3.rst`, with its figures)
stays buildable from its own commits; releases 1.0 to 1.2 are recorded in `runs/release_1_0.rst` to
`runs/release_1_2.rst`.

Release 2.0 lays both blocks out anew, from synthesis to GDS, to lower their peak power, with the ports, pin shapes,
pin places, pin order and outline of release 1.3. It changes the following (records `runs/power_recovery.rst`,
`runs/eco_stage.rst` and `runs/lane_split_hold.rst`):

- Clock tree: registers without a clock gate hang behind an sg13g2_buf_8 per group of at most 64, and below every
  gate and root buffer the clock tree script builds a local tree of groups of eight (buffers sized by the spread of
  their loads), in place of the tree builder's H-trees with their sg13g2_buf_16 levels. The tree builder builds only
  the tree over the gates, root buffers and SRAM clock pins, without dummy loads, and the H-trees below gates whose
  registers spread over more than 1.5 mm. Register groups more than 0.30 ns early and SRAM clock pins leading by
  more than 0.40 ns get delay cells, and a gate's delay cells stand behind it, where they switch only while it is
  open. The clock network falls from 12.61 to 5.96 mW in `ogee_dfa` and from 15.16 to 8.00 mW in `ogee_dfa6`.
- ECO stage: the nets with the trunk rule are held as fixed wiring through its route, so that no other net is routed
  where the router used to drop trunk segments, and each SRAM input still within 0.01 ns of the hold aim after the
  repair gets a delay cell on its own branch. Every SRAM input ends with at least 0.05 ns of hold at fast.
- Pins and outline: the floorplan writes every signal pin from a table taken from release 1.3's abstract
  (`flow/pins_BLOCK.csv`, `make pin-table`), and `make pin-check`, an own check of `make signoff` with the planted
  fault `pin_moved`, holds the built abstract to it. The LEF abstracts equal release 1.3's.
- Repair: timing repair strung dozens of rebuffer cells on side paths; chains of three or more are removed and the
  paths repaired again by sizing (`flow/repair.tcl`).
- Metal-only machinery: the release 1.2 base, the patch and the GDS XOR leave `make signoff` and the sign-off
  configurations, since release 2.0 changes every mask. They stay as `make base`, `make patch`, `make metal-final`
  and `make gds-xor` (`mk/base.mk`, `mk/gds_xor.mk`) for a later metal-only change; the base then names its
  release with `BASE_COMMIT` and its DEF digests with `BASE_DIGESTS`.

Open items and known weaknesses, for both blocks unless named:

- `ogee_dfa6` misses its peak power target by 0.24 mW (67.04 against 66.8 mW, -9.8% against release 1.3), after
  four attempts (`peak_power_ogee_dfa6` in `signoff/pending`, `runs/power_recovery.rst`). The context gates of its
  split lanes clock registers spread over up to 1.6 mm; their trees set the latest register arrival, and the latency
  balance delays every other group to it. Local trees below those gates, with or without a further level of
  buffers, made them later still and raised the clock network's estimate by 0.13 to 0.62 mW at the tree stage.
  Copies of the spread gates, each over a part of its registers (commit 3f80e90, taken back), raised it by 0.11 to
  0.34 mW, since the added gates and local tree buffers draw more than the delay cells that they save.
  `ogee_dfa` meets its target (53.75 against 54.4 mW).
- Lanes are not in one placement region each (`lane_regions` in `signoff/pending`), because the regions cost the
  power that release 2.0 recovers. Four region layouts were tried (`runs/power_recovery.rst`). The last, lane
  columns with the class maps inside the lanes (commit 9ff4f20, not adopted), held every lane of both blocks in one
  region with no global-route overflow, but raised the global-route wire length by 32% and the tree-stage power
  estimate by 2.3 mW (`ogee_dfa`) and 2.8 mW (`ogee_dfa6`): a compact lane reaches every bank across the band through
  the crossbar. Release 2.0 is placed as release 1.3, and `make lane-spread` (a report) finds lanes 0, 1, 2 and 4 of
  `ogee_dfa` and lanes 0, 1, 2, 3 and 5 of `ogee_dfa6` in more than one region, with the mean register distance to
  the class map at 451 to 678 um and 519 to 771 um.
- Utilization falls below the band of 53% +- 1 point, to 51.17% with spares on `ogee_dfa` and 51.35% on `ogee_dfa6`
  (the sign-off's `placement` figure), once the clock cells go (`utilization_band` in `signoff/pending`). It is not
  padded, and `make utilization`, an own check of `make signoff`, fails on it (`runs/utilization_checks.rst`).
- The detailed route before the ECO stage meets its aim of 0.1 ns from met on `ogee_dfa` (+0.008 ns at slow) and
  misses it on `ogee_dfa6` (-0.278 ns), from the same coupling on long Metal5 nets as before; `pre_eco_route_slack`
  stays pending with the new figures, and the ECO stage closes setup.
- The review of the late clock and ECO changes (`doc/design_review.rst`, rows 46 to 53) leaves four cases open,
  though the release runs meet every limit: a gate whose enable comes from a port could miss setup with a long
  delay chain behind it (46); an ECO clock slew buffer ahead of one register sets `ogee_dfa6`'s skew at 0.550 ns,
  0.405 ns without it (49); the SRAM clock balance and the SRAM input pads share an ECO round, so the round that
  balances ends short of the hold aim and a later round closes it (50); and antenna repair on the fixed trunk would
  stop the stage (53). Since release 2.0 the ECO stage stops when its last round is not clean (51, fixed; same DEF on both
  development builds, `runs/eco_stage.rst`).
- The `signoff` run's `antenna` check cannot judge the kit's antenna rule at the SRAM pins (`antenna_macro_pins`, a
  'tool:' row in `signoff/pending`); `make antenna-strict` stands in. The block's LEF abstract carries no antenna
  values, so the chip's router judges routes to the block's input pins without the block's gate areas.
- The router's dropping of trunk segments is kept out of the layout by holding the trunk as fixed wiring, in the ECO
  stage and, since release 2.0, in `make patch`; its cause was not found.
- The EM check reads the technology LEF's single cut value as current per cut, as the kit's SG13G2 Process
  Specification (Rev. 1.2, section 2.15) gives it; read per square micron of cut area, the busiest via arrays would
  exceed the limit (`make reports`). This is listed as a risk for the chip owner.
- The kit's extra KLayout DRC rules, which the sign-off leaves out at this size, ran on the release 2.0 layout of
  both blocks (the builds at commit 4e0b006, whose DEF the release runs rebuilt unchanged) with no marker in 862
  rules (`runs/extra_drc.rst`). Metal density and the SRAMs' insides are not checked.
- Two control mutants of `ogee_dfa6` survive as before (`runs/mutant_survivors.rst`), and seeded mutant draws other
  than the default leave survivors outside the null-beat logic.
- Five lanes and ten SRAM macros in `ogee_dfa`, where the requirements name twelve at the planned six lanes
  (`runs/lane_count.rst`). The six-lane block is `ogee_dfa6`, below.

## Targets and results

Figures of release 2.0 from the release runs at commit 82326a3 (`make signoff` of each block, the `signoff` run and
the own checks in the same call), except where another source is named; `runs/signoff.csv` holds the same figures
from the builds at commit 4e0b006, whose layout the release runs rebuilt. Release 1.3's figures are in
`runs/release_1_3.rst`.

| Target | Limit | `ogee_dfa` | `ogee_dfa6` | Source |
|---|---|---|---|---|
| peak power (`+test=peak`), slow | 10% below release 1.3 (54.4 / 66.8 mW) | 53.75 mW (1.3: 60.51 mW, -11.2%), SRAMs 23.76 mW | 67.04 mW (1.3: 74.31 mW, -9.8%), SRAMs 28.57 mW | signoff |
| clock network at peak power | | 5.96 mW, 1,944 cells (1.3: 12.61 mW, 4,601) | 8.00 mW, 2,263 cells (1.3: 15.16 mW, 5,427) | `make power-breakdown` |
| setup slack, `func` and `capture`, slow / typical / fast | >= 0 | +0.147 / +3.029 / +3.881 ns | +0.120 / +2.422 / +3.537 ns | signoff |
| setup slack, `shift`, slow / typical / fast | >= 0 | +25.84 / +26.63 / +27.05 ns | +25.68 / +26.53 / +27.00 ns | signoff |
| hold slack, every mode, fast / typical / slow | >= 0 | +0.055 / +0.102 / +0.113 ns | +0.051 / +0.113 / +0.141 ns | signoff |
| hold at SRAM inputs, fast | >= 0.05 ns | +0.060 ns | +0.051 ns | ECO stage |
| detailed route before the ECO stage, setup at slow | within 0.1 ns of met | +0.008 ns | -0.278 ns (pending) | ECO stage |
| electrical (slew, capacitance, fanout) | 0 pins over | 0 (28 of 28 items pass) | 0 (28 of 28 items pass) | signoff |
| core clock insertion delay, slow | <= 3.0 ns | 2.138 ns | 2.451 ns | `make clock-tree` |
| core clock skew over all sinks, slow | <= 0.6 ns (0.5 planned) | 0.415 ns (flops 1.723 to 2.138 ns, SRAMs 1.799 to 2.058 ns) | 0.527 ns (flops 1.924 to 2.451 ns, SRAMs 2.115 to 2.257 ns) | `make clock-tree` |
| clock trunk, port to first branch | continuous, >= 2 x minimum width | continuous at full width on `core_clk` and four trunk nets | continuous at full width on `core_clk` and five trunk nets | `make clock-tree` |
| clock pin slew, typical | <= 150 ps | 99.1 ps | 116.4 ps | signoff |
| static IR drop at the peak workload | <= 1.6% | 0.35% (3.8 mV) | 0.44% (4.8 mV) | signoff |
| supply EM at 1.25 x peak power | <= 60% of DC limit | 31.4% (1.3: 34.7%) | 29.7% (1.3: 34.6%) | `make em` |
| utilization with / without spares | 53% +- 1 point | 51.17% / 50.78% (pending) | 51.35% / 50.95% (pending) | signoff `placement`, `make utilization` |
| utilization at placement, with spares | 47.2% +- 2 points | 48.76% | 48.99% | `make check-floorplan`, builds at commit 75d5ff2 |
| outline goal, die area | locked | 3,030,055 um2 (2131.92 x 1421.28 um) | 3,602,820 um2 (2324.70 x 1549.80 um) | signoff `goals` |
| pins and outline | release 1.3's | 171 pins and the outline match release 1.3's LEF (the LEF file is equal) | 171 pins and the outline match release 1.3's LEF (the LEF file is equal) | `make pin-check` |
| final netlist against the RTL | equal | `equiv` and `rtl` pass | `equiv` and `rtl` pass | signoff |
| SRAM macros | twelve at six lanes | ten at five lanes | twelve | signoff `macros` |
| logic cells at synthesis | nearest 31,000 by lane count | 30,969 | 37,433 | signoff `size` |
| spare cells | about 2% of the logic cells, every register within about 150 um | 620 in 62 groups, 11,474 um2 with 186 tie cells, farthest register 146.6 um | 770 in 77 groups, 14,250 um2 with 231 tie cells, farthest register 151.3 um | `make spares` |
| placed cells, with taps, buffers and spares | | 50,353 | 60,347 | signoff |
| wire length | | 2.91 m (1.3: 3.06 m) | 3.67 m (1.3: 3.85 m) | signoff |
| throughput, `+test=random` | >= 600 bytes per lane per 1000 cycles | 630 | 623 | signoff `bench` |
| DRC, LVS, routing opens and rules | 0 | 0 markers, LVS clean, 0 opens, 0 shorts, 0 router markers, 0 antennas | the same | signoff |
| antenna rule at the SRAM pins, a diffusion counted from the metal that joins it | ratio <= 200, up to 220 may stand | 2 inputs at 234 and 231 (clean build of commit de9d98a); in the development build at commit 393d4b9 none above 220, and one flip-flop input outside the SRAMs at 200.9 | not measured; none at or above 200 in the development build at commit 393d4b9 | `make antenna-strict` |
| lanes in one placement region | every lane | 1 of 5 (lanes 0, 1, 2 and 4 in two regions) | 1 of 6 (lanes 0, 2 and 3 in two regions, 1 in three, 5 in four) | `make lane-spread` |
| coverage, lines / branches | >= 90% | 99.5% / 97.9% | 99.5% / 97.9% | signoff |
| mutants, all / control | >= 85% / 70% | 100% / 100% | 100% / 90% (two equivalent survivors) | signoff |
| scan chains | 8, no domain crossing | 7 x 1,303 on `core_clk`, 90 on `fabric_clk`, 9,211 flops, all shift | 7 x 1,540 to 1,541 on `core_clk`, 90 on `fabric_clk`, 10,874 flops, all shift | `make scan-shift` |
| four-state reset | no unknown control output | pass on RTL and routed netlist | pass on RTL and routed netlist | `make fourstate` |
| SRAM input cones | no asynchronously reset register | none, on the synthesis and final netlists | the same | `make sram-reset-cone` |
| timing models against the block | within 5 ps | every port arc within 5 ps, slow, typical and fast | the same | `make model-check` |
| port-only constraints against the sign-off ones | within 5 ps on every port path | within 0.05 ps, every mode and corner | within 0.05 ps, every mode and corner | `make port-sdc-check` |
| current per supply tap at 1.25 x peak | | 10.42 mA mean, 12.48 mA busiest (1.3: 11.75 and 14.19 mA) | 13.00 mA mean, 15.46 mA busiest (1.3: 14.43 and 17.16 mA) | `make handoff` |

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
it. Its figures stand beside those of `ogee_dfa` under Targets and results.

![ogee_dfa6 release 2.0 layout, standard cells coloured by unit: three transition banks on each long edge, two offset rows of class maps on the band](doc/ogee_dfa6_layout.png)

The picture and `doc/ogee_dfa6_clock_tree.png` are drawn by `make pictures BLOCK=ogee_dfa6` from the build at
commit 4e0b006; the spare groups are drawn in black. Its first sign-off and releases 1.1 to 1.3 are recorded in
`runs/ogee_dfa6_build.rst` and `runs/release_1_1.rst` to `runs/release_1_3.rst`.

Closure, by cause (records `runs/ogee_dfa6_first_placement.rst`, `runs/ogee_dfa6_build.rst`,
`runs/spares_ports_skew.rst` and `runs/power_recovery.rst`):

- Class maps: both rows hold three maps in the same columns, and back to back the pairs kept the global route's
  overflow after 50 extra iterations. Side by side, 20 um apart, the overflow cleared in 11.
- Issue loop: at the first placement every grant loop has at least +0.169 ns and every request path to the SRAM
  inputs +1.397 ns before repair, so the arbiters stay at the bank pin edges.
- Clock: the ECO stage balances the SRAM clock pins on the extracted parasitics, and the local trees of its split
  lanes' context gates set the latest register arrival.
- Setup: the detailed route reached -0.278 ns at slow before the ECO stage at release 2.0; three ECO rounds close it
  to +0.120 ns.

## Hand-off views

`make views` writes into `build/ogee_dfa/views/` the GDS, the final netlist without fill cells, SPEF at slow,
typical and fast, a LEF abstract, a Liberty timing model per corner, an SDC per mode (`func`, `shift`,
`capture`), port-only constraints per mode and corner that name only ports and clocks, and the list of spare
cells, in which every spare is free at release 2.0. The LEF, Liberty, SDC and spare-list files are also committed under `views/`, and the `signoff` run fails
when they differ from the ones built. `make reports` writes the IR and EM reports at the peak workload into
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
| `make eco` | repair rounds on the routed database with extracted parasitics (as `make route`) |
| `make join` | a second diode for each SRAM input whose diode joins the pin only on Metal5, and those nets routed again |
| `make base BASE_COMMIT=C` | a released layout, built from its commit by its own make and held to its DEF digest, in `build/ogee_dfa/base/` (metal-only changes only) |
| `make patch-assign`, `make patch`, `make metal-final` | spare assignment, patch and final views of a metal-only change on the base (release 1.3 used them on release 1.2) |
| `make final`, `make gds` | the final database, netlist and GDS of the join stage's database, with the stream's via check |
| `make views` | hand-off views in `build/ogee_dfa/views/` |
| `make reports` | IR and EM reports at the peak workload in `build/ogee_dfa/reports/` |
| `make handoff` | views and reports collected in `build/ogee_dfa/handoff/` |
| `make pictures` | layout and clock tree pictures of the final database |
| `make antenna-strict` | the kit's antenna deck, a diffusion counted from the metal that joins it, on the final GDS |
| `make diode-joins` | SRAM inputs whose net joins no diode or driver to the pin below Metal5, a report |
| `make signoff` | the whole chain, the `signoff` run and every own check in the same call |
| `make own-checks` | four-state reset simulation, scan shift through every chain, clock tree and trunk, electromigration, SRAM input cones, timing models against the block, spare cells, utilization, port-only constraints against the sign-off ones, pins and outline against release 1.3, the antenna rule with the macros' insides |
| `make spares` | every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded, and every register within 160 um of a group |
| `make gds-xor` | the final GDS against the base's, layer by layer, for a metal-only change (outside sign-off) |
| `make pin-check`, `make pin-table` | the built abstract's pins and outline against release 1.3's; the pin tables written again from release 1.3's LEF |
| `make power-breakdown` | the sign-off power table divided into clock, register, logic and SRAM groups |
| `make utilization` | standard cells and macros over the core of the final database, with and without spares, within 53% +- 1 point |
| `make lane-spread` | each lane's distance from its class map and its placement regions (outside sign-off) |
| `make power-estimate`, `make net-span` | a power estimate of a placed or tree-stage database with a sign-off run's peak activity, and its signal nets by length, to compare layouts (outside sign-off) |
| `make port-sdc-check` | every port path's slack with the port-only constraints against the sign-off ones, each mode and corner |
| `make spare-trial` | metal-only readiness trial on a copy of the final database, with `signoff --only frozen,routing` on it (outside sign-off) |
| `make rc-fit` | rewrites `flow/rc.tcl` from a routed build's extraction (by hand; an input of placement) |
| `make route-correlation` | slack of the worst endpoints at global and detailed route |
| `make check-floorplan` | the floorplan and scan-plan check on the placed database, utilization within 2 points of the outline's placement figure among them |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two Murphi models (outside CI) |

Each flow stage saves a database and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder, and every result in it is rebuilt by `make`.
