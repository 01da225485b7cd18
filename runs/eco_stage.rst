ECO stage and sign-off from a clean checkout
============================================

The ECO stage (``flow/eco.tcl``) repairs the routed database on parasitics extracted at the sign-off
corners, routes the changed nets and extracts again. This record covers its repair of the second
route's misses, the fault in the router's output that kept it out of the flow, and the two runs of
``make signoff`` from a clean checkout that followed.

Router output on held clock nets
--------------------------------

The first ECO rounds on the second route gave timing that could not be read back:

.. code-block:: text

   [WARNING ODB-0395] cannot order core_clk
   [WARNING RCX-0114] Net 23547 core_clk does not start from an iterm or a bterm.
   [ERROR STA-1670] build/ogee_dfa/10_eco_after_slow.spef line 1257035, syntax error

The wire of ``core_clk`` was decoded before and after the ECO route. Before, it runs on Metal2 from the
port at (23.52, 0.84) um to (23.52, 7.56) um and then on Metal3. After, the Metal2 path holds only its
first point, so the port no longer reaches the rest of the net. No other net has a wire within 1 um of
that segment. The net keeps its non-default rule through the route, as do the trunk nets
``clock_trunk_*``, and the repair does not touch any of them. The stage now saves the wire of each such
held net before the detailed route and puts it back afterwards, and it stops if the extractor cannot
order any net.

With only ``core_clk`` put back, the first clean-checkout run below found ``clock_trunk_0`` and
``clock_trunk_1`` open at their buffers' inputs. The stage has since put back every held net, not only
those that the extractor cannot order.

Electrical misses left by repair_design
---------------------------------------

Three rounds of ``repair_design`` on extracted parasitics left the same 3 slew and 1 capacitance
misses: ``_36824_/Y`` (an ``sg13g2_o21ai_1`` driving a load 310 um away, 2.575 ns against 2.507) and
``gen_bank[2].u_bank.u_sram/A_DOUT[27]`` (70.3 fF against 64). The stage now reads the violators after
``repair_design`` and puts an ``sg13g2_buf_4`` at the driver of each net over its limit.

Clean-checkout run at b599ea4
-----------------------------

``make signoff THREADS=6`` in a fresh clone rebuilt synthesis to GDS (ECO in three rounds), ran the whole
``signoff`` run and the project's own checks, and failed as below. Its design figures equal those of
the same stages in the development build.

.. list-table:: ECO rounds, flow's own extraction
   :header-rows: 1

   * - Round
     - Cells changed
     - Nets routed again
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew / capacitance misses
   * - before
     - n/a
     - n/a
     - -0.503
     - +0.024
     - 3 / 6
   * - 1
     - 51
     - 110
     - +0.049
     - +0.047
     - 3 / 1
   * - 2
     - 6
     - 13
     - +0.025
     - +0.050
     - 3 / 1
   * - 3
     - 1
     - 4
     - +0.049
     - +0.050
     - 3 / 1

.. list-table:: Sign-off findings, b599ea4
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause and fix
   * - routing, lvs, parasitics
     - ``opens: 2 of 51785 signal nets open: clock_trunk_0 (clock_trunk_buffer_1/A on Metal1 at
       144.770 716.105 um does not reach clock_trunk_buffer_0/X), clock_trunk_1 ...``; three Metal3
       ``Min_Area`` stubs on the same nets
     - the router's output on held nets; every held net's wire is put back
   * - electrical
     - ``slew/func/slow_1p08V_125C: 3 pins over; worst _36851_/B 2.575 ns (at most 2.507)``,
       ``capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_bank[2].u_bank.u_sram/A_DOUT[27]
       70.29 fF (at most 64)``
     - a buffer at each such net's driver
   * - slack
     - ``nothing fails under the pending row ogee_dfa:slack:setup/func/slow_1p08V_125C: remove the
       row``
     - setup is met (+0.049 ns at slow); the rows are removed

Every other check passed, DRC among them. The own checks passed: four-state, scan shift (9,211 flops on
chains), clock tree (insertion 2.219 ns, skew 0.482 ns, trunk 2.0x), electromigration 27.8% of the DC
limit, SRAM input cones. The clock tree check passed although two trunk nets were open: it measures the
trunk's width and the sinks' latency, and does not trace the trunk's continuity. That is a weakness of
the check; ``routing``, ``lvs`` and ``parasitics`` in the sign-off run catch such an open.

Sign-off run at f313aed
-----------------------

The same checkout, pulled to f313aed, rebuilt from the ECO stage on (its inputs had changed) with
``make signoff THREADS=6 SIGNOFF_ARGS="--record -j 9" OWN_CHECKS=``; the own checks ran beside it
with ``make fourstate scan-shift clock-tree sram-reset-cone THREADS=4``, and ``make em`` after it. The
ECO stage needed two rounds and put back the wires of ``core_clk`` and the four trunk nets in each.

.. list-table:: ECO rounds, flow's own extraction
   :header-rows: 1

   * - Round
     - Buffers at drivers
     - Cells changed
     - Nets routed again
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew / capacitance misses
   * - before
     - n/a
     - n/a
     - n/a
     - -0.503
     - +0.024
     - 3 / 6
   * - 1
     - 7
     - 58
     - 119
     - +0.050
     - +0.047
     - 1 / 0
   * - 2
     - 1
     - 7
     - 15
     - +0.026
     - +0.050
     - 0 / 0

The ``signoff`` run ended ``SIGNOFF PASS ogee_dfa: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, and wrote ``runs/signoff.csv``. Every own check passed.

.. list-table:: Main figures, f313aed
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow, ``func`` / ``capture`` / ``shift``
     - +0.026 / +0.026 / +25.95 ns
   * - hold slack, fast / slow, worst mode
     - +0.050 / +0.127 ns
   * - electrical
     - 28 of 28 items pass
   * - clock insertion and skew over all 9,131 ``core_clk`` sinks, slow (own check)
     - 2.362 ns, 0.481 ns
   * - clock slew at typical
     - 145.8 ps (at most 150)
   * - power at the peak workload
     - 60.9 mW, of which the SRAMs 23.8 mW
   * - static IR drop
     - 0.42% (4.6 mV), limit 1.6%
   * - supply electromigration at 1.25 times that power (own check)
     - 27.9% of the DC limit, limit 60%
   * - utilization, placed cells
     - 52.8%, 52,311
   * - DRC markers, LVS, routing opens, router markers
     - 0, clean, 0, 0

Trunk held as fixed wiring (release 2.0)
----------------------------------------

Putting saved wires back after the route left the router free to use the space of the segments that it had dropped.
The ``ogee_dfa6`` development build of release 2.0 at commit 86e4665 failed ``routing`` and ``lvs`` on two shorts
between restored trunk wires (``clock_trunk_2``, ``clknet_0_clock_trunk_3``) and signal nets (``net25923``,
``net26461``) that the ECO route had laid there.

The router takes a wire whose paths are of type FIXED as fixed wiring: it neither reroutes nor rewrites it, and
routes other nets clear of it. From commit f3a1d9d the ECO stage writes every net with the trunk rule again, path by
path, as FIXED before its detailed route, and as ROUTED after it, and it stops if either rewrite or the route
changes a wire's paths, points, vias, patches or rule. On a copy of that ``ogee_dfa6`` ECO database, with the trunk
nets held as FIXED, the wires of the two shorted nets were removed and routed again: the detailed route ended with
0 violations, and all six trunk nets were unchanged.

The development builds at commit b5e25cf (``make signoff THREADS=6 SIGNOFF_ARGS="--record -j 6"``) then ran the ECO
stage without any trunk rewrite, and the ``signoff`` run of ``ogee_dfa6`` passed ``routing``, ``lvs`` and ``drc``.
Both builds failed only ``rebuilt``, whose views had been committed before; they were stopped during the own checks
for the next change, and the release 2.0 builds below in ``runs/release_2_0.rst`` give the full results.

Last round held to clean, and the patch's trunk (after release 2.0)
-------------------------------------------------------------------

The ECO stage ran its three rounds whether or not the last one was clean (design review, row 51). It now stops with
an error when its last round leaves a setup or hold miss at either corner, a slew or capacitance miss, a clock pin
over its slew limit, an SRAM input under 0.05 ns of hold at fast, or an SRAM clock pin that leads the latest register
by more than 0.40 ns; the database of that round is kept as ``10_eco_unclean.odb``, so that make does not take it
for the stage's result. The wire procedures that hold the trunk as fixed wiring moved to ``flow/wires.tcl``, which the
metal-only patch now sources too.

.. list-table:: ECO stage after the change, on the routed databases of the release 2.0 development builds (commit
   4e0b006), six threads
   :header-rows: 1

   * - Run
     - Last round
     - Result
   * - ``ogee_dfa``, three rounds
     - round 3: setup +0.147 ns at slow, hold +0.055 ns at fast, SRAM inputs +0.060 ns, 0 electrical misses
     - passes; final DEF equal to the development build's and the release's (SHA-1 b77277ab, comments aside)
   * - ``ogee_dfa6``, three rounds
     - round 3: setup +0.120 ns, hold +0.051 ns, SRAM inputs +0.051 ns, 0 electrical misses
     - passes; final DEF equal (SHA-1 b2282323)
   * - ``ogee_dfa``, ``ECO_ROUNDS=1`` (three threads)
     - round 1: SRAM inputs +0.030 ns, 2 capacitance misses
     - stops: ``eco: round 1 of 1 left the design unclean: worst hold at an SRAM input 0.030 ns, 0 SRAM clock
       pins early``; ``10_eco_unclean.odb`` written, no ``10_eco.odb``

``ECO_ROUNDS`` lowers the round limit for such trials only; the flow runs three.

``make patch`` put saved trunk wires back after its route, as the ECO stage did before release 2.0. It now writes
``core_clk`` and the ``clock_trunk_*`` nets as fixed wiring for its detailed route and as routed wiring after it, and
stops if the change reaches one of them or the route changes one. On the release 1.2 layout rebuilt for release 1.3's
null-beat patch (``flow/patch_ogee_dfa.csv``, three threads), the patch connected 11 spares over 35 connections and
routed the 33 touched nets with 0 router markers and 0 antenna violations; the router moved 7 other nets, as before,
and no trunk net differs from the base. The patched layout is not the one released as 1.3, whose masks stay buildable
from that release's commit.
