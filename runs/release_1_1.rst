Release 1.1 run
===============

Release 1.1 holds both blocks: ``ogee_dfa`` as released in 1.0 and the six-lane derivative ``ogee_dfa6``. Each block
was rebuilt from a clean clone with an empty ``build/``, by one uninterrupted
``make signoff THREADS=6 SIGNOFF_ARGS="-j 6"`` (with ``BLOCK=ogee_dfa6`` for the derivative), followed by
``signoff run signoff/BLOCK.toml --release -j 6`` and ``make handoff`` in the same checkout.

The two runs shared the machine, each in a clone of its own. Both clones were fast-forwarded while their flow ran,
and none of the commits they took in changes an input of a flow stage, which make checks by content:

- The ``ogee_dfa`` clone was made at f8b9238 and fast-forwarded while its flow ran to 52e147a, which adds the
  derivative's record figures to ``runs/signoff.csv`` and documentation.
- The ``ogee_dfa6`` clone was made at 11d2e3a. During its route stage it was fast-forwarded to f8b9238, which
  corrects the derivative's synchroniser entry in ``signoff/ogee_dfa6.toml``, fixes the model check's script for
  ``sta`` (``scripts/model_check.tcl``) and changes the legend of the layout picture; during its ECO stage it was
  fast-forwarded to 52e147a.

Release 1.1 is therefore commit 52e147a. An earlier ``ogee_dfa`` release run, cloned at 2405624, reached its
sign-off step and failed ``faults`` and the own ``model-check`` on that script fault; it was discarded and the run
above started afresh.

.. list-table:: Release runs
   :header-rows: 1

   * - Step
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - ``make signoff``: synthesis to GDS, views, the ``signoff`` run and every own check
     - 95 min (04:10 to 05:44 by the machine's clock); SIGNOFF PASS, 32 checks pass; every own check passes
     - 122 min (03:32 to 05:35); SIGNOFF PASS, 32 checks pass; every own check passes
   * - ``signoff run --release``
     - 26 min (05:44 to 06:10); SIGNOFF PASS, 32 checks pass; ``faults`` 9 of 9 with the release-only EM fault
     - 32 min (05:41 to 06:13); SIGNOFF PASS, 32 checks pass; ``faults`` 9 of 9 with the release-only EM fault
   * - ``make handoff``
     - 7 min; twelve views and four report files in ``build/ogee_dfa/handoff/``, ``COMMIT`` 52e147a; 60.19 mW at
       peak, 0.51% drop at 1.25 x peak, EM 34.5%, busiest tap 14.00 mA (1.21 x the mean)
     - 8 min; twelve views and four report files in ``build/ogee_dfa6/handoff/``, ``COMMIT`` 52e147a; 74.03 mW
       at peak, 0.70% drop at 1.25 x peak, EM 36.3%, busiest tap 16.95 mA (1.19 x the mean)

The ``signoff`` runs' lines, as printed (``ogee_dfa`` first):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa6: 32 passed; not applicable: frozen, levels

The own checks, in the same calls (``ogee_dfa`` first):

.. code-block:: text

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: PASS: build/ogee_dfa/final.v
   clock_tree: flop latency 1.932 to 2.335 ns
   clock_tree: sram latency 1.747 to 2.040 ns
   clock_tree: skew parts: SRAM lead 0.296 ns, SRAM spread 0.292 ns, flop spread 0.403 ns
   clock_tree: PASS: build/ogee_dfa/final.odb
   em_check: PASS: worst 34.1% of the DC limit, 609038 items
   sram_reset_cone: PASS: build/ogee_dfa/synth.v
   sram_reset_cone: PASS: build/ogee_dfa/final.v
   utilization: 52.8% against the 53% of the outline, -0.2 points
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: PASS: build/ogee_dfa6/final.v
   clock_tree: flop latency 1.998 to 2.429 ns
   clock_tree: sram latency 2.171 to 2.315 ns
   clock_tree: skew parts: SRAM lead 0.115 ns, SRAM spread 0.144 ns, flop spread 0.431 ns
   clock_tree: PASS: build/ogee_dfa6/final.odb
   em_check: PASS: worst 37.6% of the DC limit, 727330 items
   sram_reset_cone: PASS: build/ogee_dfa6/synth.v
   sram_reset_cone: PASS: build/ogee_dfa6/final.v
   utilization: 53.0% against the 53% of the outline, +0.0 points
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing

Every stage of ``ogee_dfa`` gave the figures of release 1.0 (detailed route -0.298 ns, ECO +0.103 ns setup and
+0.052 ns hold, 60.36 mW), and every stage of ``ogee_dfa6`` those of its development build (detailed route
-0.150 ns, ECO +0.077 ns setup and +0.051 ns hold, 74.25 mW), so the README's targets tables hold for the release.
Not checked in these runs: metal density, and the inside of the SRAM macros. The kit's extra KLayout DRC rules
were run once on each block's GDS outside the release runs (``runs/extra_drc.rst``).
