Release 2.0 run
===============

Release 2.0 lays out both blocks anew, from synthesis to GDS, to lower their peak power, with release 1.3's RTL,
testbench, ports, pins and outline (``runs/power_recovery.rst``). Each release run builds a block from a clean clone
of the release commit with an empty ``build/``, and takes no later commit: one uninterrupted ``make signoff BLOCK=B
THREADS=6 SIGNOFF_ARGS="-j 6"``, which runs the whole flow, writes the views and runs the ``signoff`` command and
every own check, then ``signoff run signoff/B.toml --release -j 6`` and ``make handoff BLOCK=B THREADS=6`` in the
same checkout.

First attempt at 1de7435
------------------------

Both blocks were built from clean clones of commit 1de7435, which holds the views of the builds at 4e0b006. A first
clone of ``ogee_dfa`` was stopped 15 minutes in, during its detailed route, by a mistaken stop of the wrong process
group; it was deleted, and a new clean clone of the same commit was built from the start (``make signoff`` from
03:32 by the machine's clock). The ``ogee_dfa6`` clone ran from 03:17. Every stage gave the figures of the builds at
4e0b006: detailed route before the ECO stage +0.008 and -0.278 ns at slow, and after the ECO stage +0.147 and
+0.120 ns, with the worst SRAM input at +0.060 and +0.051 ns of hold at fast.

The ``signoff`` run of each block ended::

   SIGNOFF FAIL ogee_dfa (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels
   SIGNOFF FAIL ogee_dfa6 (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

``record`` failed on one figure of each block, since the commit's ``runs/signoff.csv`` still held the figures of the
development builds at 86e4665::

   fail excepted_endpoints: 7244, recorded as 7248 (within 0.02)
   fail excepted_endpoints: 8568, recorded as 8560 (within 0.02)

``lock`` found no lock folder beside the clones, which stood outside the project's usual location. Every other
check passed, ``rebuilt`` 17 of 17 on the views committed at 1de7435 among them. The own checks that ran before the
runs were stopped passed:

``ogee_dfa``:

.. code-block:: text

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: 9211 flops on chains, 9211 scan flops in the netlist
   scan_shift: PASS: build/ogee_dfa/final.v
   clock_tree: flop latency 1.723 to 2.138 ns
   clock_tree: sram latency 1.799 to 2.058 ns
   clock_tree: skew parts: SRAM lead 0.080 ns, SRAM spread 0.259 ns, flop spread 0.415 ns
   clock_tree: PASS: build/ogee_dfa/final.odb
   em_check: PASS: worst 31.4% of the DC limit, 573622 items
   sram_reset_cone: PASS: build/ogee_dfa/synth.v
   sram_reset_cone: PASS: build/ogee_dfa/final.v
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing
   spares: every one of 9379 registers within 146.6 um of a group (gen_lane\[2\].u_lane.u_match_queue.gen_entry\[3\].word\[28\]$_DFF_P_ farthest)
   spares: pass, every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded

``ogee_dfa6``:

.. code-block:: text

   fourstate: PASS: rtl
   fourstate: PASS: final
   scan_shift: 10874 flops on chains, 10874 scan flops in the netlist
   scan_shift: PASS: build/ogee_dfa6/final.v
   clock_tree: flop latency 1.924 to 2.451 ns
   clock_tree: sram latency 2.115 to 2.257 ns
   clock_tree: skew parts: SRAM lead 0.194 ns, SRAM spread 0.142 ns, flop spread 0.527 ns
   clock_tree: PASS: build/ogee_dfa6/final.odb
   em_check: PASS: worst 29.7% of the DC limit, 685448 items
   sram_reset_cone: PASS: build/ogee_dfa6/synth.v
   sram_reset_cone: PASS: build/ogee_dfa6/final.v
   model_check: slow: every port arc within 5.0 ps of the block's timing
   model_check: typ: every port arc within 5.0 ps of the block's timing
   model_check: fast: every port arc within 5.0 ps of the block's timing
   spares: every one of 11073 registers within 151.3 um of a group (u_core.u_xbar.gen_bank_port\[0\].u_arbiter.mask\[2\]$_SDFFE_PP1P_ farthest)
   spares: pass, every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded

``port-sdc-check`` was running and ``pin-check`` had not started when both runs were stopped for the second attempt;
neither ran ``signoff run --release`` or ``make handoff``. The record was then committed with the figures of the
builds at 4e0b006 (commit bba789d), which equal these.

Second attempt at 82326a3
-------------------------

Both blocks were started at 05:15 from clean clones of commit 82326a3, in the project's usual location, so that
``lock`` applies. That commit changes only records and documents against 1de7435. The runs had not ended when this
record was written.
