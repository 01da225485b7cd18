First ogee_dfa6 build
=====================

The derivative was routed at commit 8767587 from the placement kept in the run record "First ogee_dfa6 placement",
and its ECO stage, final database and views followed at the same flow. This build gave the views committed at
11d2e3a and the record figures in ``runs/signoff.csv``.

Route and ECO stage
-------------------

The global route had no overflow and, after its repair, +0.180 ns of setup at slow and +0.080 ns of hold at fast on
the flow's estimates. The detailed route ended with 0 violations and 0 antennas after one round of diodes. On the
extraction at the sign-off corners it read -0.150 ns of setup at slow, against the aim of about 0.1 ns from met
before the ECO stage (``ogee_dfa`` read -0.298 ns there).

The ECO stage of the derivative also measures every SRAM clock pin against its aim, 0.25 ns before the latest
flip-flop. On the routed database nine of the twelve pins were early by 0.087 to 0.261 ns. The stage takes the
buffer ahead of a pin as 0.14 ns and each delay cell as 0.24 ns; the buffer gave only about 0.07 ns on its short
net, so eight pins were still early in the second round, and none by more than 50 ps in the third.

.. list-table:: ECO rounds, slow setup and fast hold on the extraction after each round
   :header-rows: 1

   * - Round
     - SRAM clock pins delayed
     - Cells changed
     - Setup WNS (ns)
     - Hold WNS, fast (ns)
   * - before
     -
     -
     - -0.150
     - +0.052
   * - 1
     - 9
     - 55
     - -0.088
     - +0.044
   * - 2
     - 8
     - 77
     - -0.045
     - +0.047
   * - 3
     - 0
     - 5
     - +0.077
     - +0.051

Each delayed SRAM clock pin moves its bank's read path later, which the repair of the same round sees only once the
new nets are extracted; that is why setup stayed negative until the third round. The clock-tree check on the final
database reads an insertion delay of 2.429 ns and a skew of 0.431 ns over all 10,796 sinks: SRAM clock pins 2.171 to
2.315 ns (lead 0.115 ns on the latest flip-flop, spread 0.144 ns) and flip-flops 1.998 to 2.429 ns, whose spread of
0.431 ns sets the skew.

Sign-off runs
-------------

The first ``make signoff BLOCK=ogee_dfa6`` on this build failed ``crossings``. The synchroniser entry had been copied
from ``ogee_dfa``, whose synthesis merges the flush request into ``core_state[0]`` and the top Gray bits into the
binary pointers; at six lanes synthesis keeps ``flush_req``, ``read_gray[3]`` and ``write_gray[3]`` under their own
names::

    fail synchroniser/u_core.u_report_fifo.core_state[0]: u_core.u_report_fifo.read_pointer[3],
    u_core.u_report_fifo.write_pointer[3]: matches no crossing that an earlier entry has not taken

The same run's ``signoff`` process was then stopped by the kernel's out-of-memory killer while two other flow runs
and a DRC run shared the machine, and the own checks ``em`` (no current file for VDD) and ``model-check`` failed.
The model check failed on its own fault: the script that it writes for ``sta`` named the wrapper through a variable
of the calling session, so ``sta`` stopped on every corner (``can't read "block_name": no such variable``), on both
blocks. The entry was corrected (commit 00064bf, ``crossings`` 10 of 10 alone) and the script fixed (f8b9238).

The second ``make signoff BLOCK=ogee_dfa6 SIGNOFF_ARGS="-j 4 --record"`` on the same build ended with SIGNOFF PASS,
31 checks passing and ``record`` writing 16 figures, and every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff``
     - SIGNOFF PASS, 31 passed; ``frozen``, ``levels`` and ``record`` not applicable (figures written)
   * - ``faults``
     - 8 of 8 planted faults caught, each planted from this build
   * - ``fourstate``
     - pass on the RTL and the final netlist
   * - ``scan-shift``
     - chains 0 to 6 of 1,540 or 1,541 flip-flops, chain 7 of 90, all 10,874 shift
   * - ``clock-tree``
     - insertion 2.429 ns, skew 0.431 ns, trunk continuous at 2.0 x minimum width
   * - ``em``
     - worst 37.6% of the DC limit at 1.25 x peak
   * - ``sram-reset-cone``
     - no asynchronously reset register in any SRAM input cone, synthesis and final netlists
   * - ``utilization``
     - 53.0% against the outline's 53%
   * - ``model-check``
     - every port arc within 5 ps at slow, typical and fast (worst 0.6 ps)

Wire-length limit in placement repair
-------------------------------------

Fitted estimates and a 0.2 ns repair margin at global route were already in the flow, and the detailed route still
read -0.150 ns before the ECO stage. A third attempt on the aim of 0.1 ns from met limited every net in the
placement's ``repair_design`` to 400 um of wire (``-max_wire_length 400``), in a scratch copy of the placement script
run on this build's power-grid database at commit 330e132 with 12 threads. The rest of the flow was unchanged, and
the ECO stage was stopped after its first extraction.

.. list-table:: Slow corner, the same floorplan
   :header-rows: 1

   * - Placement repair
     - Buffers inserted by the repair
     - Global route, before and after its repair (ns)
     - Detailed route, extracted (ns)
     - TNS (ns)
     - Utilization after the route
   * - default (1,897 um limit)
     - 87 in 78 nets
     - -0.338, +0.180
     - -0.150
     - -1.561
     - 53%
   * - 400 um limit
     - 1,851 in 1,233 nets
     - -1.639, +0.015
     - -0.240
     - -2.356
     - 54%

The buffers on every net over 400 um added 32,000 um2 and a stage of delay to most crossbar paths, which the repair at
global route did not win back, and the endpoints that lose most to coupling after the detailed route remain. The
limit was not taken into the flow. All three attempts miss the aim, which stands in ``signoff/pending`` as the
project's own row ``pre_eco_route_slack``; the ECO stage closes setup on both blocks.
