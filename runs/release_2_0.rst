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

Second attempt at 82326a3: release 2.0
--------------------------------------

Both blocks were started at 05:15 by the machine's clock from clean clones of commit 82326a3, in the project's
usual location, so that ``lock`` applies. That commit changes only records and documents against 1de7435, among
them the record of the builds at 4e0b006. Neither clone took a later commit, and both runs shared the machine with
the extra DRC runs of ``runs/extra_drc.rst`` until about 05:15 and 06:05. The final DEF of each block equals, byte for
byte, that of the build at 4e0b006 (SHA-1 b77277ab for ``ogee_dfa``, b2282323 for ``ogee_dfa6``), so the
figures of ``runs/signoff.csv``, ``runs/power_recovery.rst`` and the README hold for the release, and the extra DRC
rules ran on this layout.

.. list-table:: Release runs at 82326a3
   :header-rows: 1

   * - Step
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - ``make signoff``: the flow from synthesis, views, the ``signoff`` run and every own check
     - 99 min (05:15 to 06:55); SIGNOFF PASS, 32 checks pass; every own check passes
     - 114 min (05:15 to 07:10); SIGNOFF PASS, 32 checks pass; every own check passes
   * - ``signoff run --release``
     - 22 min (06:55 to 07:17); SIGNOFF PASS, 32 checks pass; ``faults`` 11 of 11 with the release-only EM fault
     - 29 min (07:10 to 07:39); SIGNOFF PASS, 32 checks pass; ``faults`` 11 of 11 with the release-only EM fault
   * - ``make handoff``
     - 7 min; 22 views and four report files in ``build/ogee_dfa/handoff/``, ``COMMIT`` 82326a3; 54.04 mW at
       peak in the own IR run, 0.44% drop at 1.25 x peak, EM 31.7%, busiest tap 12.48 mA (1.20 x the mean of
       10.42 mA)
     - 8 min; 22 views and four report files in ``build/ogee_dfa6/handoff/``, ``COMMIT`` 82326a3; 67.41 mW at
       peak in the own IR run, 0.56% drop at 1.25 x peak, EM 30.1%, busiest tap 15.46 mA (1.19 x the mean of
       13.00 mA)

The ``signoff`` run's lines, as printed for ``ogee_dfa``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      17 of 17 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  corners      15 of 15 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogee_dfa: 32 passed; not applicable: frozen, levels

The own checks in the same call:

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
   spares: 0 used by  (), 620 left
   spares: every one of 9379 registers within 146.6 um of a group (gen_lane\[2\].u_lane.u_match_queue.gen_entry\[3\].word\[28\]$_DFF_P_ farthest)
   spares: pass, every planned spare placed and kept, the used ones connected as assigned, the rest tied and unloaded
   mode     corner  ports        setup  ports         hold  result
   func     slow      157     -0.03 ps    155     +0.05 ps  pass
   func     typ       157     -0.03 ps    155     +0.02 ps  pass
   func     fast      157     +0.05 ps    155     +0.01 ps  pass
   shift    slow      165     -0.03 ps    163     +0.05 ps  pass
   shift    typ       165     -0.03 ps    163     +0.02 ps  pass
   shift    fast      165     +0.05 ps    163     +0.01 ps  pass
   capture  slow      165     -0.03 ps    163     +0.05 ps  pass
   capture  typ       165     -0.03 ps    163     +0.02 ps  pass
   capture  fast      165     +0.05 ps    163     +0.01 ps  pass
   pin_check: PASS 171 pins and the outline of build/ogee_dfa/views/ogee_dfa.lef match the release 1.3 LEF of commit 815fd06

For ``ogee_dfa6`` the ``signoff`` run printed the same lines with ``SIGNOFF PASS ogee_dfa6: 32 passed; not applicable:
frozen, levels`` (``lock`` 3 of 3, ``rebuilt`` 17 of 17, ``slack`` 57 of 57, ``faults`` 10 of 10, ``record`` 18 of 18),
and among its own checks, all of which passed:

.. code-block:: text

   scan_shift: 10874 flops on chains, 10874 scan flops in the netlist
   clock_tree: flop latency 1.924 to 2.451 ns
   clock_tree: sram latency 2.115 to 2.257 ns
   clock_tree: skew parts: SRAM lead 0.194 ns, SRAM spread 0.142 ns, flop spread 0.527 ns
   em_check: PASS: worst 29.7% of the DC limit, 685448 items
   spares: 0 used by  (), 770 left
   spares: every one of 11073 registers within 151.3 um of a group (u_core.u_xbar.gen_bank_port\[0\].u_arbiter.mask\[2\]$_SDFFE_PP1P_ farthest)
   pin_check: PASS 171 pins and the outline of build/ogee_dfa6/views/ogee_dfa6.lef match the release 1.3 LEF of commit 1b22d8c

together with ``fourstate``, ``scan_shift``, ``sram_reset_cone`` and ``model_check`` passing and every port-only
constraint within 0.05 ps.
