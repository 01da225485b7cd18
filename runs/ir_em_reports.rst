IR and EM reports at the peak workload
======================================

Chip integration receives a static IR drop report and a supply electromigration report at the peak
workload (testbench run ``+test=peak``). ``make reports`` (``mk/reports.mk``) writes both into
``build/ogee_dfa/reports/`` from the project's own analysis, so they do not depend on a ``signoff``
run. The figures below come from the final database of the build of commit 7e57060, the layout signed off
before the rebuild, and took 7.0 minutes with 3 threads (3.7 minutes of them to
build the netlist simulation and about 3 minutes for extraction, power, the grid solution and the EM
check). The release build of commit f8136f5 gave 60.19 mW, a worst drop of 0.41% at peak and 0.51% at 1.25 times
peak, and 34.5% of the DC limit (``runs/release_1_0.rst``).

How the reports are made
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Work
   * - ``peak_window.txt``
     - ``+test=peak`` on the RTL prints ``FIGURE peak_window_start_ns 43336.5`` and
       ``FIGURE peak_window_end_ns 78955.3`` (4096 core cycles in which every bank reads every cycle)
   * - ``peak.saif``
     - the same run on ``final.v`` under Verilator, inside ``scripts/peak_activity.sv``, traces the
       window into a SAIF file. The run must print the same window as the RTL run and no error.
       ``scripts/saif_window.py`` takes the time before the window out of the file
   * - ``ir_report.txt``, ``VDD_drop.png``, ``VSS_drop.png``
     - ``scripts/ir_report.tcl``: slow-corner Liberty, the technology LEF's sheet and cut
       resistances, extraction from the database (nominal rules, capacitance +12%), the SAIF,
       ``report_power``, then ``analyze_power_grid`` on each rail fed at its block pins, which are the
       six TopMetal1 taps of ``flow/pdn.tcl``
   * - ``em_report.txt``
     - ``scripts/em_check.py`` on the solver's current files, times 1.25, against 60% of the
       technology LEF's DCCURRENTDENSITY

The figures at 1.25 times peak come from scaled currents, not scaled activity, because scaled
activity would leave leakage and the SRAMs' fixed share behind. The grid model is linear: a second
VSS solve with an added current of 1.25 times each instance's own raised the drop of every node by
exactly 2.25 times.

Netlist simulation
------------------

The testbench writes no files, so the wrapper starts ``$dumpfile`` and ``$dumpvars`` at the window
and stops 0.1 ns after it. Four faults had to be cleared before the trace was usable.

The kit's flip-flop models left every register in reset. Their ``$recrem`` check drives
``delayed_RESET_B``, which Verilator 5.046 leaves undriven:

.. code-block:: text

   q=0 after d=1 (delayed_RESET_B=0 delayed_D=1 delayed_CLK=0)

With that mended, the run still failed, because the kit's sequential primitives update within the
clock edge's time step and a flop behind a longer buffer chain took its neighbour's new value:

.. code-block:: text

   ERROR at 195.7 ns (core cycle 23, fabric cycle 19): s_axis_tready high at edge 4 after core_rst_n rose
   ERROR at 1336.0 ns (core cycle 154, fabric cycle 133): probe answered with match stream 0 set 0 rule 0000 offset 0

``scripts/peak_activity_cells.v`` now gives ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2`` and
``sg13g2_slgcp_1`` zero-delay models with nonblocking updates, read ahead of the kit's file. The
netlist run then passes the window with all five lanes at 4096 bytes in 4096 cycles.

Tracing the testbench stopped Verilator with
``Internal Error: tb/ogee_dfa_tb.sv:98:7: ../V3Localize.cpp:210: AstVarRef not under function`` on
its clock loop. Switching tracing off for the testbench's file avoided it but also dropped the
design's own nets, which Verilator inlines into the testbench. ``scripts/peak_activity.vlt`` instead
makes the testbench's variables public. Last, ``read_saif`` annotated only 1639 pins while the cells
were untraced, because OpenSTA reads activity from cell pins, so the cell models are traced too.

Static IR drop
--------------

.. code-block:: text

   activity    160872 pins from the run's SAIF, 643 pins with no activity, 3718 pins at their clock's rate
   corner      slow_1p08V_125C, 1.08 V, parasitics extracted from the database
   power       60.71 mW at peak, of which the SRAM macros 23.64 mW
   feeds       VDD block pins: 6 taps, north at x = 347.32, 1057.96, 1768.60 um, south at x = 347.32, 1057.96, 1768.60 um
   feeds       VSS block pins: 6 taps, north at x = 363.32, 1073.96, 1784.60 um, south at x = 363.32, 1073.96, 1784.60 um
   scaling     1.25 x peak is the peak solution with every load current scaled by 1.25
   limit       2.0% of the supply on each rail at 1.25 x peak (21.6 mV), 1.6% (17.3 mV) at peak, from the specification's grid limits

   rail  load          drop (mV)   share   limit  result worst node
   VDD   peak               4.21   0.39%    1.6%  pass   FILLER_184_1596/VDD on Metal1 at (777.84, 710.64)
   VDD   1.25 x peak        5.26   0.49%    2.0%  pass   FILLER_184_1596/VDD on Metal1 at (777.84, 710.64)
   VSS   peak               4.60   0.43%    1.6%  pass   FILLER_187_1004/VSS on Metal1 at (493.92, 721.98)
   VSS   1.25 x peak        5.75   0.53%    2.0%  pass   FILLER_187_1004/VSS on Metal1 at (493.92, 721.98)

   IR DROP PASS

.. list-table:: Own analysis against the sign-off run on the same database
   :header-rows: 1

   * - Figure
     - ``signoff`` run
     - ``make reports``
   * - power at peak
     - 60.91 mW
     - 60.71 mW
   * - SRAM macros
     - 23.79 mW
     - 23.64 mW
   * - clock, sequential, combinational
     - 13.17, 16.27, 7.68 mW
     - 13.38, 16.23, 7.45 mW
   * - VDD worst drop
     - 4.20 mV (0.39%)
     - 4.21 mV (0.39%)
   * - VSS worst drop
     - 4.57 mV (0.42%)
     - 4.60 mV (0.43%)
   * - worst supply EM item at 1.25 x peak
     - 27.9%
     - 28.4%

Both runs simulate the same window of the same netlist but with different cell models, and extract
the parasitics separately. In this run the 240 SRAM read-data outputs and the 403 buffer and register
pins behind them had no activity, which left out roughly 0.2 mW of switching and covers most of the
0.20 mW that this run is below the sign-off run. The cause and its fix are given under SRAM read data
below. The VSS worst
node is the same in both runs. The VDD worst node differs only because two fill cells on the row at
y = 710.64 um are within 0.02 mV of each other in both runs (1.075790 and 1.075791 V here, 1.075810
and 1.075801 V in the sign-off run). The worst drop lies in the central band between the two lane rows,
farthest from the taps.

SRAM read data
--------------

The kit's SRAM Liberty times ``A_DOUT`` only by a clocked arc from ``A_CLK`` and has no register
group. OpenSTA propagates activity from the block's inputs and from register outputs and does not
cross such an arc, so the read-data outputs were never visited. Their toggles in the SAIF were
dropped, and so were those of the registers, buffers and multiplexers behind them, although
``read_saif`` had matched every pin (632 pins in ``ogee_dfa``, 744 in ``ogee_dfa6``).
``scripts/ir_report.tcl`` now reads each SRAM from a run-time copy of the kit's slow-corner Liberty,
written into the report folder, in which ``A_DOUT`` also has the kit's arc as a combinational one from
``A_REN``. The transition tables depend on the load alone, so slews are unchanged (73.28 ps on
``A_DOUT[16]`` of bank 0 with either model), and no combinational loop forms.

The SRAM macros and their read-data pins are found by query. ``read_saif`` finds each read-data output
under its macro instance in the trace. A pin missing there takes the toggles of the net it drives,
the wrapper's output in the netlist simulation (``u_core.gen_bank[0].u_bank.sram_dout[16]``). The
report stops with an error when any read-data pin of any SRAM is left without activity from the
trace, and gives the count:

.. code-block:: text

   SRAM data   240 read-data pins of 10 SRAM macros from the SAIF, 0 of them by net name

.. list-table:: Same database (release 1.1) and trace, slow corner
   :header-rows: 1

   * - Figure
     - ``ogee_dfa`` before
     - after
     - ``ogee_dfa6`` before
     - after
   * - pins with no activity
     - 632
     - 0
     - 744
     - 0
   * - power at peak
     - 60.19 mW
     - 60.77 mW
     - 74.03 mW
     - 74.75 mW
   * - SRAM macros
     - 23.64 mW
     - 23.77 mW
     - 28.37 mW
     - 28.54 mW
   * - VDD worst drop at peak
     - 4.42 mV (0.41%)
     - 4.44 mV (0.41%)
     - 6.06 mV (0.56%)
     - 6.13 mV (0.57%)
   * - VSS worst drop at peak
     - 4.34 mV (0.40%)
     - 4.36 mV (0.40%)
     - 5.62 mV (0.52%)
     - 5.77 mV (0.53%)
   * - worst supply EM item at 1.25 x peak
     - 34.5%
     - 34.5%
     - 36.3%
     - 38.1%

Of the 0.58 mW added in ``ogee_dfa``, 0.13 mW is switching on the read-data nets, which is booked to
the macros, 0.23 mW is register internal power and 0.22 mW is buffers and multiplexers. A trace
without the macro scopes gave every read-data pin by net name and the same 74.75 mW on ``ogee_dfa6``.
A trace also without bank 2's read-data nets stopped with ``ir_report: 31 of 288 SRAM read-data pins
have no activity in the trace``, and a kit model without the clocked ``A_DOUT`` arc stopped with
``ir_report: no clocked A_DOUT arc in the kit's RM_IHPSG13_1P_512x32_c2_bm_bist model``. Only the
slow corner and seed 1 were run. The signoff power figure is computed by the command itself and is
not affected.

Electromigration
----------------

.. code-block:: text

   net   layer        worst  where, current
   VSS   Metal1       28.4%  560.09,721.98 to 560.34,721.98, 0.100 mA in 0.44 um
   VSS   Metal5       19.8%  366.68,16.60 to 375.67,15.34, 1.267 mA in 4.00 um
   VSS   TopMetal1     7.9%  1073.96,1415.00 to 1079.00,1401.34, 11.370 mA in 12.00 um
   VSS   TopVia1       4.9%  1095.96,39.69, 0.439 mA in 8 cuts
   VSS   Via1          3.9%  562.98,721.98, 0.126 mA in 10 cuts
   VDD   Via4          4.9%  347.56,85.34, 0.749 mA in 48 cuts

   via layers with the cut value read as current per um2 of cut area (information, not judged):
     TopVia1    27.8%  VSS at 1095.96,39.69, 0.389 mA/um2 over 1.411 um2 of 8 cuts
     Via1      108.6%  VSS at 562.98,721.98, 0.435 mA/um2 over 0.361 um2 of 10 cuts
     Via4      135.2%  VDD at 347.56,85.34, 0.541 mA/um2 over 1.733 um2 of 48 cuts
   Read per um2 of cut area, 153 of 27906 via arrays on Via1, Via2, Via3, Via4 would be above 60% of the limit

   em_check: PASS: worst 28.4% of the DC limit, 609165 items

Via2 and Via3 equal Via1 in every stack. Metal2 to Metal4 carry only via landings, where the solver
has nodes but no lateral resistor. Segments inside the SRAM pins and the joins from the rails to
cell pins are not judged.

The technology LEF gives each cut layer one value without a CUTAREA table. Read as current per cut,
every via is below 5% of the limit. Read as current per square micron of cut area, the worst 10-cut
Via1 to Via3 stack on the Metal1 rails would reach 108.6% and the worst Via4 array 135.2%, over the
60% limit, so the reading decides the verdict, contrary to the specification's remark that
it does not. The kit's SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current
Densities, settles it: it gives Via1 to Via4 0.4 mA and TopVia1 1.4 mA per via (JMAXVIA1 to
JMAXVIA4, JMAXTVIA1, unit mA/Via, for 11 years at 105 C), so the per-cut reading stands. The
kit's layout rules document holds no current-density rule.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the peak SAIF with every toggle count 8 times larger (228.85 mW)
     - ``IR DROP FAIL``, VDD 21.53 mV (1.99%) at peak, exit 1
   * - the current files of this run 3 times larger
     - ``em_check: FAIL: 23 grid segments or vias above 60% of the DC limit``
   * - a peak window starting at 40000.0 ns
     - ``reports: the netlist run did not reach the RTL run's peak window``
   * - kit flip-flop models in the netlist run
     - ``ERROR`` lines from the testbench, as above

What was not run
----------------

``make reports`` ran with ``REPORTS_DIR`` in a scratch folder and with the database and netlist named
by absolute path, so that make did not rebuild the flow, not into ``build/ogee_dfa/reports``. Only the
slow corner and seed 1 were run. The drop is static, so no dynamic or transient drop was computed.
The 1.25 times figures are scaled from the peak solution, not solved again. ``make em`` still reads
the current files of a ``signoff`` IR run and was run on the sign-off run's folder (27.9%, pass).
