Release 1.2 run
===============

Release 1.2 holds both blocks with their spare cells, the SRAM clock balance of the ECO stage on both, the
port-only constraints and the spare list among the views, and the new own checks (``spares`` and
``port-sdc-check``). Release 1.2 is commit 95bd569. Each block was built from a clean clone of that commit with an
empty ``build/``, and neither clone took any later commit: one uninterrupted
``make signoff BLOCK=B THREADS=6 SIGNOFF_ARGS="-j 6"``, then ``signoff run signoff/B.toml --release -j 6`` and
``make handoff BLOCK=B THREADS=6`` in the same checkout. The two runs shared the machine, each in its own clone.
This record and the README were written afterwards and name the commit.

.. list-table:: Release runs
   :header-rows: 1

   * - Step
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - ``make signoff``: synthesis to GDS, views, the ``signoff`` run and every own check
     - 105 min (10:18 to 12:04 by the machine's clock); SIGNOFF PASS, 32 checks pass; every own check passes
     - 130 min (10:18 to 12:28); SIGNOFF PASS, 32 checks pass; every own check passes
   * - ``signoff run --release``
     - 28 min (12:04 to 12:32); SIGNOFF PASS, 32 checks pass; ``faults`` 11 of 11 with the release-only EM fault
     - 31 min (12:28 to 12:59); SIGNOFF PASS, 32 checks pass; ``faults`` 11 of 11 with the release-only EM fault
   * - ``make handoff``
     - 9 min; 22 views and four report files in ``build/ogee_dfa/handoff/``, ``COMMIT`` 95bd569; 60.86 mW at
       peak, 0.52% drop at 1.25 x peak, EM 35.1%, busiest tap 14.26 mA (1.21 x the mean)
     - 9 min; 22 views and four report files in ``build/ogee_dfa6/handoff/``, ``COMMIT`` 95bd569; 74.80 mW
       at peak, 0.71% drop at 1.25 x peak, EM 35.0%, busiest tap 17.15 mA (1.19 x the mean)

The ``signoff`` runs' lines, as printed (``ogee_dfa`` first):

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      17 of 17 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa6: 32 passed; not applicable: frozen, levels

The own checks, in the same calls (``ogee_dfa`` first):

.. code-block:: text

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: PASS: build/ogee_dfa/final.v
   clock_tree: flop latency 1.946 to 2.291 ns
   clock_tree: sram latency 2.030 to 2.105 ns
   clock_tree: skew parts: SRAM lead 0.186 ns, SRAM spread 0.074 ns, flop spread 0.345 ns
   clock_tree: PASS: build/ogee_dfa/final.odb
   em_check: PASS: worst 34.6% of the DC limit, 615248 items
   sram_reset_cone: PASS: build/ogee_dfa/synth.v
   sram_reset_cone: PASS: build/ogee_dfa/final.v
   utilization: with spares 53.29% against the outline's 53% +- 1 point, +0.29 points, pass
   utilization: without spares 52.90% against the outline's 53% +- 1 point, -0.10 points, pass
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing
   spares: pass, every planned spare placed, tied, unloaded and kept
   mode     corner  ports        setup  ports         hold  result
   func     slow      157     -0.03 ps    155     -0.03 ps  pass
   func     typ       157     +0.04 ps    155     +0.02 ps  pass
   func     fast      157     -0.05 ps    155     -0.03 ps  pass
   shift    slow      165     +0.03 ps    163     -0.03 ps  pass
   shift    typ       165     +0.04 ps    163     +0.02 ps  pass
   shift    fast      165     +0.05 ps    163     -0.03 ps  pass
   capture  slow      165     -0.03 ps    163     -0.03 ps  pass
   capture  typ       165     +0.04 ps    163     +0.02 ps  pass
   capture  fast      165     -0.05 ps    163     -0.03 ps  pass

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: PASS: build/ogee_dfa6/final.v
   clock_tree: flop latency 1.989 to 2.392 ns
   clock_tree: sram latency 2.150 to 2.224 ns
   clock_tree: skew parts: SRAM lead 0.167 ns, SRAM spread 0.075 ns, flop spread 0.403 ns
   clock_tree: PASS: build/ogee_dfa6/final.odb
   em_check: PASS: worst 34.6% of the DC limit, 732875 items
   sram_reset_cone: PASS: build/ogee_dfa6/synth.v
   sram_reset_cone: PASS: build/ogee_dfa6/final.v
   utilization: with spares 53.42% against the outline's 53% +- 1 point, +0.42 points, pass
   utilization: without spares 53.00% against the outline's 53% +- 1 point, +0.00 points, pass
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing
   spares: pass, every planned spare placed, tied, unloaded and kept
   mode     corner  ports        setup  ports         hold  result
   func     slow      157     +0.01 ps    155     +0.03 ps  pass
   func     typ       157     -0.03 ps    155     -0.01 ps  pass
   func     fast      157     -0.03 ps    155     -0.05 ps  pass
   shift    slow      165     -0.02 ps    163     +0.03 ps  pass
   shift    typ       165     +0.03 ps    163     +0.01 ps  pass
   shift    fast      165     -0.04 ps    163     +0.05 ps  pass
   capture  slow      165     +0.01 ps    163     +0.03 ps  pass
   capture  typ       165     -0.03 ps    163     -0.01 ps  pass
   capture  fast      165     -0.03 ps    163     -0.05 ps  pass

Every figure of both runs equals that of the development builds given in the record "Spares, port-only constraints
and skew", and the views rebuilt by each run equal the committed ones (``rebuilt``). The kit's extra KLayout DRC
rules were not run on these layouts.
