Antenna diodes at the SRAM edges
================================

Finding
-------

Read strictly, the kit's antenna rule counts a driver's or a diode's diffusion for a gate only from the metal
layer that joins the diffusion to the gate. Under that reading the GDS of a clean build of commit de9d98a, whose
layout is release 2.0's, breaks the rule at two inputs of bank 2 of ``ogee_dfa``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pin
     - Net
     - Ratio
     - Layer
   * - ``gen_bank[2].u_bank.u_sram/A_ADDR[1]``
     - ``net20299``
     - 234
     - Metal4
   * - ``gen_bank[2].u_bank.u_sram/A_ADDR[0]``
     - ``net20298``
     - 231
     - Metal4

That layout was not built again for this record. The ``signoff`` run's ``antenna`` check passed it: it runs the
router's check, which reads the SRAM abstracts without the metal inside the macros and counts a driver's diffusion
wherever it joins the net. The kit's own antenna deck passes most such nets too, since it marks a gate as protected
when any diffusion joins it, on whatever layer. This stays open as the pending row ``antenna_macro_pins``, whose
reason starts with 'tool:'.

Check
-----

``make antenna-strict`` (``scripts/antenna_strict.sh``) rewrites the kit's ``antenna.drc`` at run time into the
check's folder: the diode flag is dropped, and each layer's ratio counts 0 for a gate only where a diffusion of more
than 0.16 um2 joins the gate by that layer or those below it. Each substitution is checked before the run. The deck
runs on the final GDS, SRAM layouts included, and ``scripts/antenna_report.py`` reads its report: a gate's
cumulative ratio up to 220 may stand against the rule's 200, and a gate above 220 or a marker of any other antenna
rule fails the check. It is an own check of ``make signoff`` and took about 11 minutes on ``ogee_dfa`` at three
threads.

The planted fault ``antenna_plate_unprotected`` in both sign-off configurations builds a 1 um2 gate under a 300 um2
Metal2 plate (``tests/cases/antenna_plate.py``). The check fails on it at 302.2 on Metal2 with exit status 1, and
passes the same plate with a 1 um2 diffusion joined on Metal1. The ``signoff`` run's ``faults`` check passed it on
``ogee_dfa`` (12 of 12).

Change
------

``flow/diodes.tcl`` puts an ``sg13g2_antennanp`` on each SRAM input's net, on the first or second row outside the
macro's pin edge below the pin, and one beside each cell that an SRAM output drives. Tied inputs and the clock pins
are included. A net that has a diode within 30 um of the pin or cell gets no other. The route stage runs it before
the first global route and again after its repair at global route; the ECO stage runs it after each round's repair,
for the nets that the round made at an SRAM edge (hold pads, buffers at SRAM outputs). Detailed placement
legalizes the new cells, at a mean displacement of 0.1 um and at most 16.2 um on ``ogee_dfa``.

.. list-table:: Diodes placed by ``flow/diodes.tcl``, commit 7758776
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - SRAM inputs
     - 1,230
     - 1,476
   * - cells driven by SRAM outputs
     - 225
     - 270
   * - after the repair at global route
     - 7
     - 0
   * - ECO rounds
     - 22, 5
     - 12, 32, 15
   * - total
     - 1,489
     - 1,805

Builds at commit 7758776
------------------------

Development builds at THREADS=6, from synthesis, at commit 7758776 (``make signoff`` with ``--record``; the route
stage and everything before it are those of commit e6f9e2a). Release 2.0's figures stand beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``ogee_dfa``
     - 2.0
     - ``ogee_dfa6``
     - 2.0
   * - ``make antenna-strict``: gates at or above 200 / above 220 / other markers
     - 2 / 0 / 0
     - 2 above 220
     - 2 / 2 / 0
     - not measured
   * - router's antenna check after the route and ECO stages
     - 0
     - 0
     - 0
     - 0
   * - global-route overflow
     - none
     - none
     - none
     - none
   * - setup at slow after the global-route repair
     - +0.197 ns
     - +0.194 ns
     - +0.200 ns
     - +0.166 ns
   * - setup at slow before the ECO stage (aim within 0.1 ns of met)
     - -0.004 ns
     - +0.008 ns
     - -0.628 ns
     - -0.278 ns
   * - ECO rounds, SRAM input delay cells
     - 2, 9
     - 3, 19
     - 3, 38
     - 3, 40
   * - setup at slow / hold at fast, signoff
     - +0.150 / +0.065 ns
     - +0.147 / +0.055 ns
     - +0.063 / +0.061 ns
     - +0.120 / +0.051 ns
   * - hold at SRAM inputs, fast (aim 0.05 ns)
     - +0.072 ns
     - +0.060 ns
     - +0.061 ns
     - +0.051 ns
   * - peak power, signoff
     - 53.78 mW
     - 53.75 mW
     - 67.08 mW
     - 67.04 mW
   * - core clock insertion / skew, slow (``make clock-tree``)
     - 2.164 / 0.425 ns
     - 2.138 / 0.415 ns
     - 2.348 / 0.486 ns
     - 2.451 / 0.527 ns
   * - supply EM at 1.25 x peak (``make em``)
     - 31.3%
     - 31.4%
     - 30.2%
     - 29.7%
   * - IR drop at peak, signoff
     - 0.35%
     - 0.35%
     - 0.55%
     - 0.44%
   * - utilization with spares, signoff
     - 51.41%
     - 51.17%
     - 51.61%
     - 51.35%
   * - placed cells
     - 51,731
     - 50,353
     - 62,052
     - 60,347
   * - wire length
     - 2.916 m
     - 2.913 m
     - 3.677 m
     - 3.67 m

The ``signoff`` run of both blocks passed every check but ``rebuilt`` (30 passed each, ``faults`` 12 of 12 with
``antenna_plate_unprotected``): the Liberty and SDC views moved with the layout, and the LEF abstracts stayed equal.
The views were committed after the runs. Every own check passed but ``make utilization`` on ``ogee_dfa``, and
all but ``make utilization`` and ``make antenna-strict`` on ``ogee_dfa6``.

``ogee_dfa6`` breaks the rule at one input: two gates at 237.0 on Metal4, inside lane 4's class map 31 um above its
pin edge. Of the pins within 2.5 um of them, only ``A_ADDR[0]`` (net ``net27569``) has a route on Metal5: it leaves
the pin on Metal2 and Metal3, runs 188 um down on Metal4 and reaches its driver on Metal5, and its diode
(``macro_diode_1614``), legalized 12 um east and 9 um below the pin among the diodes of the neighbouring pins,
joins the Metal4 wire only through a Metal5 jog. The diode therefore protects the gate from Metal5 on, and the
Metal4 wire counts in full. The check's output:

.. code-block:: text

   antenna-strict: over 220: 237.0 on Metal4, gate polygon: (1284.795,680.65;1284.795,681.635;1284.925,681.635;1284.925,680.65) in ogee_dfa6
   antenna-strict: over 220: 237.0 on Metal4, gate polygon: (1284.795,679.05;1284.795,679.61;1284.925,679.61;1284.925,679.05) in ogee_dfa6
   antenna-strict: 2 gates at or above the rule's 200, 2 above 220, 0 markers of other rules
   antenna-strict: FAIL: 2 gates above 220, 0 markers of other rules

The router's check passed the net. The Metal4 wire alone gives a ratio of about 187 (188 um at the minimum width of
0.2 um over the pin's 0.2 um2 of gate); the kit's cumulative reading adds the lower layers and the macro's own
wiring. The join stage of commit 393d4b9 repairs it (below).

In ``ogee_dfa`` two gates reach 200.9 (199.9 from Metal2, 1.0 from Metal1): one input of
``gen_lane[3].u_lane.gen_stream[2].u_buffer.word_0[32]``, a flip-flop in lane 3's stream buffer, whose Metal2 wire
joins its driver only on a higher layer. It stands within the 220 that may stand, and the router's check passed it.
The build at commit e6f9e2a, with the same route, had no gate at or above 200.

A first build of both blocks at commit e6f9e2a, with the ECO stage of release 2.0, gave ``ogee_dfa`` the same route
and an ECO stage of two rounds (53.78 mW, setup +0.128 ns, hold +0.061 ns, ``make antenna-strict`` 0 gates at or
above 200), and stopped ``ogee_dfa6``'s ECO stage unclean (below).

Join stage
----------

``flow/joins.tcl`` reads each SRAM input's wire from the database and joins its nodes on Metal1 to Metal4, without
Metal5 and its vias. An input is apart where no diode and no driver of its net touches the pin's component. The
join stage (``flow/join.tcl``, after the ECO stage) puts a second diode under the pin's lower-layer wire of each such
input, at its point nearest the pin and at least 8 um outside the macro, legalizes the new diodes alone, routes
those nets again with the trunk held, and repairs antennas as the other stages do. An input whose lower-layer wire
stays within 8 um of the macro is left apart, since that wire is short. ``make diode-joins`` lists the inputs left
apart on the final database.

At commit 7758776 the check found 12 inputs apart in ``ogee_dfa6``, ``A_ADDR[0]`` of lane 4's class map among them,
and 6 in ``ogee_dfa``; the kit's deck marked only the first above 200. A trial script with the same steps, run on
``ogee_dfa6``'s ECO database before the stage was written, added 9 diodes and left 3 inputs apart, and the deck then
found no gate at or above 200.

.. list-table:: Join stage at commit 393d4b9
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - inputs apart after the ECO stage
     - 6
     - 12
   * - diodes added
     - 2
     - 9
   * - inputs left apart, lower-layer wire within 8 um of the macro
     - 4
     - 3
   * - router markers, antenna violations after the route
     - 0, 0
     - 0, 0
   * - stage time at 6 threads
     - 312 s
     - 377 s

Results
-------

Development builds at THREADS=6 at commit 393d4b9 (``make signoff`` with ``--record``; every stage before the join
stage is that of commit 7758776, above). Hold at the SRAM inputs is read on the ``signoff`` run's parasitics at the
fast corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - ``make antenna-strict``: gates at or above 200 / above 220 / other markers
     - 2 / 0 / 0 (200.9, as at commit 7758776)
     - 0 / 0 / 0
   * - ``signoff`` run
     - all checks but ``rebuilt`` pass (30), ``faults`` 12 of 12
     - the same
   * - ``rebuilt``
     - 14 of 17: three slow-corner port constraint views moved
     - 16 of 17: one entry of the typical Liberty model moved
   * - own checks
     - all pass but ``make utilization`` (51.41%)
     - all pass but ``make utilization`` (51.61%)
   * - peak power
     - 53.78 mW
     - 67.07 mW
   * - setup at slow / hold at fast
     - +0.150 / +0.065 ns
     - +0.063 / +0.061 ns
   * - hold at SRAM inputs, fast
     - +0.072 ns
     - +0.061 ns
   * - utilization with spares
     - 51.41%
     - 51.61%
   * - placed cells
     - 51,733
     - 62,061
   * - wire length
     - 2.916 m
     - 3.677 m

Probe
-----

With the 1,462 diodes that ``flow/diodes.tcl`` placed at the route stage removed from ``ogee_dfa``'s routed
database and the rest left as routed, the check finds 118 gates at or above 200 and 108 above 220, up to 986.1 on
Metal4, with no marker of another rule. Every marked gate lies inside an SRAM, within 46 um of its pin edge; each
input shows as a pair of gates.

ECO rounds
----------

With the diodes, ``ogee_dfa6``'s ECO stage ended its third and last round with an SRAM input at 0.049 ns of hold at
fast, bank 4 ``A_ADDR[2]``, one picosecond under the aim, and stopped unclean as designed (design review row 51).
The input had at least 0.060 ns after the round's repair, so it got no delay cell, and the round's routes took 11
ps from it. With four rounds and no other change, ``ogee_dfa`` wrote the same DEF, while
``ogee_dfa6``'s fourth round stopped in ``repair_design`` with RSZ-0074 (a net whose global route reached one of its
pins) and left the third round's database as ``10_eco.odb``, which make would have taken for a result.

Commit 7758776 therefore pads every SRAM input under 0.07 ns at fast after the repair (0.06 ns before), keeps four
rounds, and writes each round's database as ``10_eco_round.odb``, renamed when the stage ends. ``ogee_dfa6`` then
ended round 2, whose SRAM clock balance delayed seven SRAM clocks, at 0.049 ns (bank 4 ``A_DIN[18]``) and round 3
clean at 0.061 ns.

Not covered
-----------

- Release 2.0's layout was not checked again here; its two inputs above are as measured on the clean build.
- Four inputs of ``ogee_dfa`` and three of ``ogee_dfa6`` stay apart after the join stage, with lower-layer wire
  that stays within 8 um of the macro; the kit's deck finds no gate at or above 200 on them.
- The loads of SRAM outputs are not read by the join stage; the kit's deck finds no marker on them.
- The join stage repeats the ECO stage's lift of the clock rules and hold of the trunk wires, which the metal-only
  patch also repeats; moving them into ``flow/wires.tcl`` would change the ECO stage's inputs and was left for a
  later rebuild.
- The abstract of each block carries no antenna values, so a chip-level route to its input pins is judged by the
  chip's flow without the block's gate areas.
