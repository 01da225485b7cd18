Release 1.3 run
===============

Release 1.3 changes release 1.2 by metal only: a null data beat (TKEEP 0x00) on a stream with a lane is dropped at
the ingress without a record, built from spare cells on the release 1.2 layout (``runs/null_beat_patch.rst``).
Each block was built from a clean clone of its release commit with an empty ``build/``, and neither clone took any
later commit: one uninterrupted ``make signoff BLOCK=B THREADS=6 SIGNOFF_ARGS="-j 6"``, which rebuilt release 1.2
from commit 95bd569 by its own make, checked it against the digest of release 1.2's DEF, resynthesised the new RTL,
patched the layout and ran the sign-off and every own check; then ``signoff run signoff/B.toml --release`` and
``make handoff BLOCK=B THREADS=6`` in the same checkout. The release commit of ``ogee_dfa`` is 815fd06. That of
``ogee_dfa6`` is 1b22d8c, which adds the derivative's AND-OR-invert tail, views and record and leaves every input of
``ogee_dfa``'s build as it was at 815fd06 (the generator writes the same assignment for it). The two runs shared
the machine, each in its own clone. This record and the README were written afterwards and name the commits.

.. list-table:: Release runs
   :header-rows: 1

   * - Step
     - ``ogee_dfa`` at 815fd06
     - ``ogee_dfa6`` at 1b22d8c
   * - release 1.2 rebuilt (part of ``make signoff``)
     - DEF digest 1d336447, equal to release 1.2's
     - DEF digest 6f50bb7e, equal to release 1.2's
   * - ``make signoff``: base, synthesis of the new RTL, patch, GDS, views, the ``signoff`` run and every own check
     - 110 min (15:41 to 17:31 by the machine's clock); SIGNOFF PASS, 33 checks pass; every own check passes
     - 124 min (16:22 to 18:26); SIGNOFF PASS, 33 checks pass; every own check passes
   * - ``signoff run --release``
     - 22 min (17:31 to 17:53); SIGNOFF PASS, 33 checks pass; ``faults`` 12 of 12 with the release-only EM fault
     - 26 min (18:26 to 18:52); SIGNOFF PASS, 33 checks pass; ``faults`` 12 of 12 with the release-only EM fault
   * - ``make handoff``
     - 6 min; 22 views and four report files in ``build/ogee_dfa/handoff/``, ``COMMIT`` 815fd06; 60.92 mW at
       peak, 0.52% drop at 1.25 x peak, EM 35.1%, busiest tap 14.19 mA (1.21 x the mean of 11.75 mA)
     - 8 min; 22 views and four report files in ``build/ogee_dfa6/handoff/``, ``COMMIT`` 1b22d8c; 74.81 mW at
       peak, 0.71% drop at 1.25 x peak, EM 35.1%, busiest tap 17.16 mA (1.19 x the mean of 14.43 mA)

The ``signoff`` run's lines, as printed for ``ogee_dfa``:

.. code-block:: text

   PASS  rebuilt      18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa: 33 passed; not applicable: levels

The own checks in the same call:

.. code-block:: text

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: PASS: build/ogee_dfa/final.v
   clock_tree: flop latency 1.946 to 2.291 ns
   clock_tree: sram latency 2.031 to 2.105 ns
   clock_tree: skew parts: SRAM lead 0.186 ns, SRAM spread 0.074 ns, flop spread 0.345 ns
   clock_tree: PASS: build/ogee_dfa/final.odb
   em_check: PASS: worst 34.7% of the DC limit, 615248 items
   sram_reset_cone: PASS: build/ogee_dfa/synth.v
   sram_reset_cone: PASS: build/ogee_dfa/final.v
   utilization: with spares 53.29% against the outline's 53% +- 1 point, +0.29 points, pass
   utilization: without spares 52.90% against the outline's 53% +- 1 point, -0.10 points, pass
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing
   spares: 11 used by flow/patch_ogee_dfa.csv (inv 2, nor2 5, nand2 2, nand3 2), 619 left
   spares: pass, every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded
   mode     corner  ports        setup  ports         hold  result
   func     slow      157     +0.03 ps    155     -0.05 ps  pass
   capture  fast      165     -0.02 ps    163     +0.04 ps  pass
   gds_xor: PASS, base and held layers unchanged

``frozen`` kept the release 1.2 layout's base layers, ports, pins, pin order, outline and clock tree and every mask
from TopVia1 up, with 0 cells added, removed, resized or moved and 40 nets rerouted. The DEF of the release build
equals that of the development build; the two GDS files differ only in the dates that the stream writes into each
structure. The figures therefore equal those of the development build given in the README.

For ``ogee_dfa6`` the ``signoff`` run printed the same lines with ``SIGNOFF PASS ogee_dfa6: 33 passed; not
applicable: levels`` (``equiv`` 6 of 6, ``frozen`` 10 of 10, ``slack`` 57 of 57, ``faults`` 11 of 11, ``rebuilt`` and
``record`` 18 of 18), and its own checks:

.. code-block:: text

   spares: 10 used by flow/patch_ogee_dfa6.csv (nor2 5, nand2 2, mux2 1, aoi21 1, inv 1), 790 left
   clock_tree: flop latency 1.989 to 2.392 ns
   clock_tree: sram latency 2.150 to 2.224 ns
   clock_tree: skew parts: SRAM lead 0.167 ns, SRAM spread 0.075 ns, flop spread 0.403 ns
   em_check: PASS: worst 34.6% of the DC limit, 732875 items
   utilization: with spares 53.42% against the outline's 53% +- 1 point, +0.42 points, pass
   utilization: without spares 53.00% against the outline's 53% +- 1 point, +0.00 points, pass
   model_check: slow: every port arc within 5.0 ps of the block's timing
   spares: pass, every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded
   gds_xor: PASS, base and held layers unchanged

together with ``fourstate``, ``scan_shift`` and ``sram_reset_cone`` passing and every port-only constraint within
0.05 ps. These figures equal those of the development build at 1b22d8c.

Not run: the kit's extra KLayout DRC rules on the release 1.3 GDS of ``ogee_dfa6`` (see ``runs/extra_drc.rst``).

Figures of release 1.3
----------------------

Until release 2.0 the README gave these tables. The figures of ``ogee_dfa`` come from ``make signoff`` at commit
815fd06 and those of ``ogee_dfa6`` from ``make signoff`` at commit 1b22d8c (the ``signoff`` run and the own checks in
the same call), except where another source is named.

.. list-table:: ``ogee_dfa`` at release 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - setup slack, ``func`` and ``capture``, slow / typical / fast
     - >= 0
     - +0.045 / +2.453 / +3.562 ns
     - signoff
   * - setup slack, ``shift``, slow / typical / fast
     - >= 0
     - +25.55 / +26.46 / +26.97 ns
     - signoff
   * - hold slack, every mode, fast / typical / slow
     - >= 0
     - +0.025 / +0.047 / +0.044 ns
     - signoff
   * - worst slack through the patch, setup at slow / hold at fast
     - >= 0
     - +0.400 ns (``s_axis_tuser`` to the skid entry 0 clock gate) / +0.369 ns, in ``func`` and ``capture``; +31.7 / +0.369 ns in ``shift``
     - OpenSTA on the sign-off parasitics
   * - electrical (slew, capacitance, fanout)
     - 0 pins over
     - 0 (28 of 28 items pass)
     - signoff
   * - core clock insertion delay, slow
     - <= 3.0 ns
     - 2.291 ns
     - ``make clock-tree``
   * - core clock skew over all sinks, slow
     - <= 0.6 ns (0.5 planned)
     - 0.345 ns (flops 1.946 to 2.291 ns, SRAMs 2.031 to 2.105 ns)
     - ``make clock-tree``
   * - clock trunk, port to first branch
     - continuous, >= 2 x minimum width
     - continuous, 2.0 x on ``core_clk`` and every trunk net
     - ``make clock-tree``
   * - clock pin slew, typical
     - <= 150 ps
     - 126.6 ps
     - signoff
   * - static IR drop at the peak workload
     - <= 1.6%
     - 0.41% (4.4 mV)
     - signoff
   * - supply EM at 1.25 x peak power
     - <= 60% of DC limit
     - 34.7%
     - ``make em``
   * - peak power (``+test=peak``)
     - estimate 80 to 100 mW
     - 60.51 mW, SRAMs 23.8 mW
     - signoff
   * - utilization, cells without fill and taps plus macros over the core, with / without spares
     - 53% +- 1 point
     - 53.29% / 52.90%
     - ``make utilization``, signoff
   * - outline goal, die area
     - 3,030,050 to 3,030,060 um2
     - 3,030,055 um2 (2131.92 x 1421.28 um)
     - signoff ``goals``
   * - base layers against release 1.2
     - unchanged
     - same cells in the same places, ports, pins, pin order, outline and clock tree; TopVia1 and up unchanged; 0 cells added, removed, resized or moved, 40 nets rerouted
     - signoff ``frozen``
   * - GDS against release 1.2
     - no base layer or held mask differs
     - Metal1 to Metal5 and Via1 to Via4 differ, every other layer is the same
     - ``make gds-xor``
   * - final netlist against the new RTL
     - equal
     - ``equiv`` (against the resynthesised netlist) and ``rtl`` pass
     - signoff
   * - spares used by the patch
     - 
     - 11 (2 INV, 5 NOR2, 2 NAND2, 2 NAND3) in 5 groups, 619 left; 33 nets touched; route 329 s at six threads, 0 markers
     - ``make spares``, ``make final``
   * - SRAM macros
     - twelve at six lanes
     - ten at five lanes (5 x 512x32, 5 x 256x16)
     - signoff ``macros``
   * - logic cells at synthesis
     - nearest 31,000 by lane count
     - 30,969 at 5 lanes
     - signoff ``size``
   * - spare cells
     - about 2% of the logic cells, every register within about 150 um
     - 630 in 63 groups, 11,659 um2 with 189 tie cells, farthest register 143.1 um
     - ``make spares``
   * - placed cells, with fill, taps, buffers and spares
     - 
     - 52,871
     - signoff
   * - throughput, ``+test=random``
     - >= 600 bytes per lane per 1000 cycles
     - 630
     - signoff ``bench``
   * - DRC, LVS, routing opens and rules
     - 0
     - 0 markers, LVS clean, 0 opens, 0 router markers, 0 antennas
     - signoff
   * - coverage, lines / branches
     - >= 90%
     - 99.5% / 97.9%
     - signoff
   * - mutants, all / control
     - >= 85% / 70%
     - 100% / 100%
     - signoff
   * - scan chains
     - 8, no domain crossing
     - 7 x 1,303 on ``core_clk``, 90 on ``fabric_clk``, all shift, no spare
     - ``make scan-shift``
   * - four-state reset
     - no unknown control output
     - pass on RTL and routed netlist
     - ``make fourstate``
   * - SRAM input cones
     - no asynchronously reset register
     - none, on the synthesis and final netlists
     - ``make sram-reset-cone``
   * - timing models against the block
     - within 5 ps
     - every port arc within 5 ps, slow, typical and fast
     - ``make model-check``
   * - port-only constraints against the signed-off ones
     - within 5 ps on every port path
     - within 0.05 ps, every mode and corner
     - ``make port-sdc-check``

.. list-table:: ``ogee_dfa6`` at release 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - setup slack, ``func`` and ``capture``, slow / typical / fast
     - >= 0
     - +0.063 / +2.832 / +3.800 ns
     - signoff
   * - setup slack, ``shift``, slow / typical / fast
     - >= 0
     - +25.90 / +26.64 / +27.05 ns
     - signoff
   * - hold slack, every mode, fast / typical / slow
     - >= 0
     - +0.041 / +0.092 / +0.134 ns
     - signoff
   * - worst slack through the patch, setup at slow / hold at fast
     - >= 0
     - +1.040 ns (``s_axis_tdest[3]`` to the skid entry 0 clock gate) / +0.287 ns, in ``func`` and ``capture``; +32.3 / +0.287 ns in ``shift``
     - OpenSTA on the sign-off parasitics
   * - electrical (slew, capacitance, fanout)
     - 0 pins over
     - 0 (28 of 28 items pass)
     - signoff
   * - core clock insertion delay, slow
     - <= 3.0 ns
     - 2.392 ns
     - ``make clock-tree``
   * - core clock skew over all sinks, slow
     - <= 0.6 ns (0.5 planned)
     - 0.403 ns (flops 1.989 to 2.392 ns, SRAMs 2.150 to 2.224 ns)
     - ``make clock-tree``
   * - clock trunk, port to first branch
     - continuous, >= 2 x minimum width
     - continuous, 2.0 x on ``core_clk`` and four trunk nets
     - ``make clock-tree``
   * - clock pin slew, typical
     - <= 150 ps
     - 126.7 ps
     - signoff
   * - static IR drop at the peak workload
     - <= 1.6%
     - 0.56% (6.0 mV)
     - signoff
   * - supply EM at 1.25 x peak power
     - <= 60% of DC limit
     - 34.6%
     - ``make em``
   * - current per supply tap at 1.25 x peak
     - plan 14.1 mA mean, 17 mA busiest
     - 14.43 mA mean, 17.15 mA busiest (release 1.2)
     - ``make reports``
   * - peak power (``+test=peak``)
     - estimate about 73 mW
     - 74.31 mW, SRAMs 28.5 mW
     - signoff
   * - utilization, cells without fill plus macros over the core, with / without spares
     - 53% +- 1 point
     - 53.42% / 53.00%
     - signoff, ``make utilization``
   * - outline goal, die area
     - 3,602,815 to 3,602,825 um2
     - 3,602,820 um2 (2324.70 x 1549.80 um)
     - signoff ``goals``
   * - base layers against release 1.2
     - unchanged
     - same cells in the same places, ports, pins, pin order, outline and clock tree; TopVia1 and up unchanged; 0 cells added, removed, resized or moved, 43 nets rerouted
     - signoff ``frozen``
   * - GDS against release 1.2
     - no base layer or held mask differs
     - Metal1 to Metal5 and Via1 to Via4 differ, every other layer is the same
     - ``make gds-xor``
   * - final netlist against the new RTL
     - equal
     - ``equiv`` and ``rtl`` pass
     - signoff
   * - spares used by the patch
     - 
     - 10 (1 INV, 5 NOR2, 2 NAND2, 1 MUX2, 1 AOI21) in 5 groups, 790 left; 33 nets touched; route 354 s at six threads, 0 markers
     - ``make spares``, ``make final``
   * - SRAM macros
     - twelve at six lanes
     - twelve (6 x 512x32, 6 x 256x16)
     - signoff ``macros``
   * - logic cells at synthesis
     - six lanes by definition, <= 62,000
     - 37,433
     - signoff ``size``
   * - spare cells
     - about 2% of the logic cells, every register within about 150 um
     - 800 in 80 groups, 14,806 um2 with 240 tie cells, farthest register 137.4 um
     - ``make spares``
   * - placed cells, with fill, taps, buffers and spares
     - 
     - 63,530
     - signoff
   * - throughput, ``+test=random``
     - >= 600 bytes per lane per 1000 cycles
     - 623
     - signoff ``bench``
   * - DRC, LVS, routing opens and rules
     - 0
     - 0 markers, LVS clean, 0 router markers, 0 antennas
     - signoff
   * - coverage, lines / branches
     - >= 90%
     - 99.5% / 97.9%
     - signoff
   * - mutants, all / control
     - >= 85% / 70%
     - 100% / 90% (two equivalent survivors, ``runs/mutant_survivors.rst``)
     - signoff
   * - scan chains
     - 8, no domain crossing
     - 7 x 1,540 to 1,541 on ``core_clk``, 90 on ``fabric_clk``, all shift, no spare
     - ``make scan-shift``
   * - four-state reset
     - no unknown control output
     - pass on RTL and routed netlist
     - ``make fourstate``
   * - SRAM input cones
     - no asynchronously reset register
     - none, on the synthesis and final netlists
     - ``make sram-reset-cone``
   * - timing models against the block
     - within 5 ps
     - every port arc within 5 ps, slow, typical and fast
     - ``make model-check``
   * - port-only constraints against the signed-off ones
     - within 5 ps on every port path
     - within 0.05 ps, every mode and corner
     - ``make port-sdc-check``
