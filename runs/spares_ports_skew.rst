====================================================
Spares, port-only constraints and skew (release 1.2)
====================================================

Both blocks were rebuilt from placement with the spare groups of ``flow/spares.tcl``, the SRAM clock balance of the
ECO stage enabled for ``ogee_dfa`` as well, and the new own checks. This record gives the development builds of
commit d79bbd4 (flow) with the views committed at 95bd569. Release 1.2 rebuilt both from a clean clone (see the
record "Release 1.2").

Spare cells
===========

The placement stage counted the logic cells as at synthesis and planned 2% of them in groups of ten. The grid pitch
was then found so that the occupied squares matched the plan, and a few registers that stayed over 150 um from every
site got groups of their own.

.. code-block:: text

   spares: 30873 logic cells, 9379 registers, 62 groups planned
   spares: grid pitch 195.1 um, 62 first sites
   spares: 63 sites, 1 added for reach, farthest register 144.8 um from a group
   spares: 37307 logic cells, 11073 registers, 75 groups planned
   spares: grid pitch 189.0 um, 76 first sites
   spares: 80 sites, 4 added for reach, farthest register 135.4 um from a group

.. list-table:: Spares on the final layouts (``make spares``)
   :header-rows: 1

   * - Figure
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - groups, spare cells, tie cells
     - 63, 630, 189
     - 80, 800, 240
   * - area with tie cells
     - 11,659 um2
     - 14,806 um2
   * - farthest register from a group
     - 143.1 um
     - 137.4 um
   * - leakage at the typical corner
     - 0.146 uW
     - 0.185 uW
   * - utilization with / without spares (``make utilization``)
     - 53.29% / 52.90%
     - 53.42% / 53.00%
   * - peak power with spares (sign-off ``power``)
     - 60.45 mW
     - 74.30 mW

The spares draw leakage only, so peak power without them is lower by the leakage above, less than 0.001 mW on
either block. The 0.09 mW rise of ``ogee_dfa`` on release 1.1 (60.36 mW) and the 0.05 mW of ``ogee_dfa6`` (74.25 mW)
come from the rebuilt layouts, with their different repair and clock buffers.

The first development sign-off failed ``equiv`` and ``crossings`` before any timing was read:

.. code-block:: text

   ERROR: Cannot add cell `\spare_g000_tie0' because a signal with the same name was already created

Each tie net had been named after its tie cell, which the database allows and Verilog does not. The nets were
renamed ``spare_gNNN_lowN`` and both blocks rebuilt from placement, with the same timing to the picosecond. The
first CI flow with spares then failed the floorplan check, which counted the 63 spare flip-flops of ``ogee_dfa`` as
flops that scan replacement had missed. They are now counted on their own line.

.. code-block:: text

   FAIL 63 flops have not been replaced by scan flops
   scan: 9211 scan flops, 0 plain flops, 63 spare flip-flops kept out of the chains

The spare check was seen to fail on a planted input (``tests/cases/spare_untied.tcl``, one NAND input moved from its
tie cell to a logic net), and is registered as the fault ``spare_untied`` of each block:

.. code-block:: text

   spares: spare_g000_nand2/A is not tied, it is on net23462
   spares: FAIL: 110 faults in the spares

The other faults in that run are the spare flip-flops' missing ``dont_touch``, since the planted copy was taken from
a database before the route stage sets it.

Readiness trial
===============

``make spare-trial`` copies the final database, takes one group near the mean place of lane 1's registers, the
group nearest the crossbar's registers and the group nearest the report FIFO's, and joins every kind of spare in
each group into a chain by metal only. The first input of each spare takes the output of the one before, the other
inputs take outputs of the nearest registers, and the chain ends on the flip-flop's D, whose clock and reset stay
tied. The touched nets lose their wires and are routed again by an incremental global route and a detailed route,
with the clock trunk held as in the ECO stage. ``signoff run --only frozen,routing`` then reads the result with a
scratch configuration whose ``[frozen]`` table keeps ``base_layers`` against the copy.

.. list-table:: Readiness trial on the development builds
   :header-rows: 1

   * - Figure
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - groups (lane 1, crossbar, report FIFO)
     - ``spare_g053``, ``spare_g024``, ``spare_g022``
     - ``spare_g059``, ``spare_g039``, ``spare_g044``
   * - distance from the unit's mean register place
     - 43.2, 164.9, 47.6 um
     - 80.5, 65.4, 51.2 um
   * - spares joined, nets routed
     - 30, 72
     - 30, 72
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - time from reading the copy to writing it (4 and 3 threads)
     - 500 s
     - 744 s
   * - ``frozen`` (``base_layers``)
     - pass, 0 changes, 75 nets rerouted
     - pass, 0 changes, 78 nets rerouted
   * - ``routing``
     - pass, 0 opens of 51,788 nets, 0 shorts, 0 rule violations
     - pass, 0 opens of 62,158 nets, 0 shorts, 0 rule violations

Every spare was reached, so the placement rule stands. The crossbar of ``ogee_dfa`` keeps its 70 registers at the
bank pin edges on both sides of the band, so their mean place lies between them and its nearest group is 165 um from
it. The router moved three and six neighbouring nets beyond the 72 touched ones, all on metal. The trial did not
read timing.

Port-only constraints
=====================

``make views`` writes the port-only constraint files, and ``make port-sdc-check`` times every port path of each mode
at each corner on the final netlist and the views' SPEF with the signed-off file and with the port-only one. On the
release 1.1 layouts every path agreed within 0.05 ps. On the development builds:

.. code-block:: text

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

That is ``ogee_dfa``. ``ogee_dfa6`` gave the same ports and paths, with its worst differences between -0.05 and
+0.05 ps. The remaining difference is the rounding of the written numbers to
0.1 ps. ``scan_out[7:0]`` in ``func`` and ``capture`` and ``scan_en`` and ``test_mode`` in ``shift`` have delays but
no timed path with either file, so only the check's command-by-command comparison of the two files covers them.
The check was seen to fail on a copy with the ``s_axis_tvalid`` setup budget 20 ps late in ``func`` at fast
(``tests/cases/port_sdc_shifted.sh``), registered as the fault ``port_sdc_shifted``:

.. code-block:: text

   port_sdc_check: FAIL: func at fast: 2 port paths outside 5.0 ps of the signed-off constraints

Skew of ``ogee_dfa``
====================

With the SRAM clock balance of the ECO stage, the first round delayed all ten SRAM clock pins of ``ogee_dfa`` (0.07
to 0.33 ns early) and the second five of them again. The flops now set the skew.

.. list-table:: ``core_clk`` at the slow corner (``make clock-tree``)
   :header-rows: 1

   * - Figure
     - release 1.1
     - development build
   * - insertion delay
     - 2.335 ns
     - 2.291 ns
   * - skew over every sink
     - 0.588 ns
     - 0.345 ns
   * - SRAM lead on the latest flop
     - 0.296 ns
     - 0.186 ns
   * - SRAM spread
     - 0.292 ns
     - 0.074 ns
   * - flop spread
     - 0.403 ns
     - 0.345 ns

``ogee_dfa6``, balanced in release 1.1 already, gave 2.392 ns of insertion and 0.403 ns of skew (was 0.431 ns):
SRAM lead 0.167 ns, SRAM spread 0.075 ns and flop spread 0.403 ns. The detailed route before the ECO stage reached -0.169 ns at slow on ``ogee_dfa`` (was
-0.298) and -0.159 ns on ``ogee_dfa6`` (was -0.150), and the ECO stage closed both in two rounds: setup +0.045 and
+0.063 ns at slow, hold +0.025 and +0.041 ns at fast (sign-off ``slack``). Hold of ``ogee_dfa`` at fast is half that
of release 1.1 (+0.052 ns). The path behind it was not traced.
