============================
Ogee-DFA integration notes
============================

``ogee_dfa`` is the regular-expression DFA lane array, delivered as one flat hard block in IHP SG13G2. It takes byte
streams and configuration packets on a 64-bit AXI4-Stream slave port on ``core_clk`` (115 MHz) and returns match,
acknowledgement and error records on a 64-bit AXI4-Stream master port on ``fabric_clk`` (100 MHz), which is
asynchronous to it. Function, ports and resets are specified in the Ogee-DFA specification and the Ogee-DFA interface.
The same RTL at six lanes is delivered as ``ogee_dfa6``, a block of its own with the same ports, clocks, modes, port
budgets, resets and scan plan. Its views, pins, taps and clock figures are given under Six-lane derivative
``ogee_dfa6``, and the figures in the other sections are those of ``ogee_dfa``.

The block has five lanes and ten SRAM macros of the kit, 30,873 logic cells at synthesis (sign-off size check) and
9,211 scan flip-flops. The die is 2,131.92 by 1,421.28 um (3.03 mm2) and the core 2,108.64 by 1,398.60 um, filled to
53.3% by cells and macros, spares included (52.9% without them, ``make utilization``). The chip owner receives the routed GDS, the netlist, parasitics at
three corners, a LEF abstract, a Liberty timing model per corner, constraints per mode, and IR drop and
electromigration reports at the peak workload.

Figures in these notes were measured on the release 1.2 build (commit 95bd569), with the spare cells in place, and
each names the make target or run it comes from, except where a figure is named as release 1.3's. They are
measured again whenever the layout is rebuilt.

Changes in release 2.0
======================

Release 2.0 lays out both blocks anew, from synthesis to GDS, to lower their peak power. The chip sees these
changes:

- Behaviour: none. The RTL is that of release 1.3, and the testbench and its peak workload are unchanged.
- Ports and abstract: the same ports, pin shapes, pin places, pin order and outline as release 1.3, written from a
  table taken from release 1.3's abstract and checked against it (``make pin-check``). The LEF abstract differs
  only inside the block (obstructions), so the chip's floorplan and routing to the pins stand.
- Masks: every layer changes, front end included, since every cell and wire is placed and routed again. The supply
  straps, the taps and their places are those of release 1.3.
- Views: new netlist, GDS, parasitics, Liberty models, constraints and spare list. The clock latency of the models
  changes with the new clock tree (figures in the README), so the chip's clock balancing to the block must be redone
  from the new models. Every spare is free again.
- Power: lower peak power, so lower currents in the taps (IR and EM reports of ``make reports``). At 1.25 times
  peak power the busiest tap carries 12.48 mA in ``ogee_dfa`` (release 1.3: 14.19 mA) and 15.46 mA in
  ``ogee_dfa6`` (17.16 mA), and the sign-off's peak power falls from 60.51 to 53.75 mW and from 74.31 to 67.04 mW.

Changes in release 1.3
======================

Release 1.3 changes both blocks by metal only. The chip sees these changes:

- Behaviour: a data beat with TKEEP 0x00 (TUSER 0) on a stream with a lane is accepted under the usual
  ``s_axis_tready`` rule and dropped at that edge, with no record and no change of the stream's offset. Release 1.2
  wrote an error record with code 0x0002 for it. ``s_axis_tready`` keeps its rules, and no other beat changes its
  outcome. A source may now send null beats freely, and software must no longer count error 0x0002 for them.
- Ports and abstract: no port, pin shape or pin order changes, and the LEF abstract is the same file as in release
  1.2. The die, the core, the cells and their places, the supply straps and the taps are unchanged.
- Views: the netlist, the GDS, the parasitics, the Liberty models and the port-only constraints are new, since
  eleven spares near the ingress now carry logic. The SDC views are unchanged. The spare list marks the used spares
  (``state`` ``used``).
- Masks: Metal1 to Metal5 and Via1 to Via4 differ from release 1.2. TopVia1 and TopMetal1, and every front-end
  layer (diffusion, poly, contacts, wells, implants), are unchanged, as ``make gds-xor`` shows layer by layer.

.. list-table:: Layers that differ from release 1.2 (``make gds-xor``, XOR polygons, development builds)
   :header-rows: 1

   * - Layer
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - Metal1, Via1, Metal2, Via2, Metal3
     - 11, 53, 223, 265, 144
     - 11, 50, 240, 277, 143
   * - Via3, Metal4, Via4, Metal5
     - 33, 22, 11, 5
     - 38, 24, 14, 7
   * - TopVia1, TopMetal1 and every base layer
     - none
     - none

Hand-off views
==============

``make views`` writes the views into ``build/ogee_dfa/views/`` from the final database, and ``make reports`` writes the
IR and EM reports into ``build/ogee_dfa/reports/``. ``make handoff`` runs both and collects the 22 view files and
the four report files into ``build/ogee_dfa/handoff/``, together with the commit they were built from (``COMMIT``) and
a checksum list (``SHA1SUMS``). The LEF, the Liberty models and the SDC files are also committed under ``views/``, and
the sign-off run fails when they differ from the build.

=============  ================================  ====================================================================
View           File                              Made by
=============  ================================  ====================================================================
layout         ``ogee_dfa.gds``                  the final DEF streamed by KLayout and merged with the kit's standard
                                                 cell and SRAM layouts, without seal ring or metal fill
netlist        ``ogee_dfa.v``                    the final database written without the filler cells
                                                 (``sg13g2_fill_1``, ``sg13g2_fill_2``), with the scan chains, clock
                                                 tree and hold buffers
parasitics     ``ogee_dfa_<corner>.spef``        the ECO stage's extraction (OpenRCX with the platform's nominal
                                                 rules and the technology LEF's cut resistances), nominal for
                                                 ``typ``, with capacitance scaled by 1.12 for ``slow`` and by 0.88
                                                 for ``fast``
abstract       ``ogee_dfa.lef``                  ``write_abstract_lef``, then ``scripts/abstract_lef.py``, which
                                                 keeps the six TopMetal1 taps of each rail as supply pins and
                                                 obstructs Metal1 to TopMetal1
timing models  ``ogee_dfa_<corner>.lib``         ``write_timing_model`` in a session of its own for each corner, on
                                                 that corner's SPEF and the mission-mode constraints, with ``VDD``
                                                 and ``VSS`` as supply pins
constraints    ``ogee_dfa_<mode>.sdc``           the block's constraints of ``func``, ``shift`` and ``capture`` read
                                                 on the final netlist at all three corners and written out without
                                                 ``set_driving_cell``, because the chip drives the ports with its own
                                                 cells
port-only      ``ogee_dfa_<mode>_<corner>.sdc``  each mode's constraints with every reference pin replaced by the
constraints                                      clock's arrival at that corner as a number, naming only ports and
                                                 clocks (see Port-only constraints)
spare list     ``ogee_dfa_spares.csv``           every spare and tie cell with its group, cell, place and the unit of
                                                 the group's nearest register (see Spare cells)
IR report      ``ir_report.txt``,                static drop of each rail at the peak workload and at 1.25 times it,
               ``VDD_drop.png``,                 with the drop maps on Metal1
               ``VSS_drop.png``
EM report      ``em_report.txt``                 current in every grid segment and via at 1.25 times the peak
                                                 workload against the DC limits
=============  ================================  ====================================================================

Each timing model is written in a session of its own because with several corners loaded every model took the slow
corner's clock-to-output. ``make model-check`` compares the setup, hold and clock-to-output arcs of each model with the
block's own timing at its corner. On the release build every arc agrees within 5 ps at all three corners.

Port-only constraints
---------------------

The port budgets of the sign-off constraints count from the mean clock arrival, and the SDC views name the register
nearest that mean as each budget's reference pin (for example ``u_report_fifo.out_data[14]$_DFF_PN0_/CLK``). Such a
name exists only in the block's final netlist. For a chip that does not keep the block's register names, or that
integrates the block by its abstract and Liberty models, ``make views`` also writes port-only constraints,
``ogee_dfa_<mode>_<corner>.sdc``, one for each mode and corner. Each is the mode's ``ogee_dfa_<mode>.sdc`` with the
reference pins removed, so that it names only ports and clocks. A port delay then counts from the rising clock edge
at the block's clock pin. To give the same timing, the clock's arrival at the reference register at that corner is
added to every input delay and subtracted from every output delay. The late arrival, with the 5% derate, is used for
``-max`` and the early one for ``-min``, and the arrivals are listed at the head of each file. The budgets, clocks,
uncertainty, derate, case analysis, loads and exceptions are those of the sign-off constraints, and
``constraints/*.sdc`` and ``ogee_dfa_<mode>.sdc`` stay the sign-off files. Like the SDC views, the port-only files
give the clock pins no driver, so at the chip the delays count from the clock edge at the block's pin and the chip's
insertion delay up to that pin comes on top.

``make port-sdc-check``, one of the sign-off run's own checks, times every port path of each mode at each corner on
the final netlist and the views' SPEF, once with ``ogee_dfa_<mode>.sdc`` and once with the port-only file, and fails
when any setup or hold slack differs by more than 5 ps or a path is found with only one of them. The run record
"Spares, port-only constraints and skew" gives the figures of release 1.2.

Spare cells
-----------

Both blocks carry spare cells for metal-only changes, as given under Spare cells in the Ogee-DFA specification: groups
of ten (an inverter, a buffer, NAND2, NAND3, NOR2, AOI21, OAI21, MUX2, XOR2 and a flip-flop with reset) with three
tie cells, every input tied low and every output open. ``ogee_dfa`` has 63 groups (630 spares, 11,661 um2 with the
tie cells) and ``ogee_dfa6`` has 80 (800 spares, 14,808 um2). The groups are spread over the standard-cell area,
closer together in the lanes and the bank logic, so that every register has a group within 150 um. A query on
``spare_*`` finds them in the netlist, and ``views/<block>_spares.csv`` gives each one's cell and place. They draw
leakage only (under 1 uW at the typical corner), and add about 0.4 points to the utilization. Release 1.3 uses
eleven spares of ``ogee_dfa`` and ten of ``ogee_dfa6`` near the ingress for the null-beat drop; the spare list marks
them ``used``, and every other spare stays tied.

Pins
====

Coordinates are those of the pin shapes in ``views/ogee_dfa.lef``, in um from the lower left corner of the die. The
pins on the west and east edges are 0.72 um deep and 0.20 um wide on Metal3 at 0.84 um pitch, and the test pins on the
south edge 0.72 um deep and 0.20 um wide on Metal2 at 0.96 um pitch. ``core_clk`` and ``core_rst_n`` are 0.40 um wide
and 0.84 um deep, as wide as the clock trunk's wire. The bits of a bus are not in index order along the edge, so the
place of each bit must be taken from the LEF.

.. table:: Signal pins

   =====================================================  =====  ======  ===============================================
   Ports                                                  Edge   Layer   Place (um)
   =====================================================  =====  ======  ===============================================
   ``s_axis_tdata[63:1]``                                 west   Metal3  y = 704.66 to 756.94
   ``s_axis_tdest[4:0]``, ``s_axis_tkeep[7:0]``,          west   Metal3  y = 757.58 to 771.22
   ``s_axis_tlast``, ``s_axis_tready``,
   ``s_axis_tuser``, ``s_axis_tvalid``
   ``s_axis_tdata[0]``                                    west   Metal3  y = 771.86 to 772.06
   ``fabric_clk``                                         east   Metal3  y = 660.14 to 660.34
   ``m_axis_tvalid``, ``m_axis_tready``                   east   Metal3  y = 660.98 to 662.02
   ``m_axis_tdata[63:0]``                                 east   Metal3  y = 662.66 to 716.62
   ``fabric_rst_n``                                       east   Metal3  y = 710.54 to 710.74, among ``m_axis_tdata``
   ``core_clk``                                           south  Metal2  x = 23.32 to 23.72, at the southwest corner
   ``core_rst_n``                                         south  Metal2  x = 35.32 to 35.72
   ``scan_in[7:0]``                                       south  Metal2  x = 757.34 to 764.26
   ``test_mode``, ``scan_out[7:0]``, ``scan_en``          south  Metal2  x = 1,061.66 to 1,070.50, in this order from
                                                                         west to east
   =====================================================  =====  ======  ===============================================

``VDD`` and ``VSS`` have six pins each on TopMetal1, 12 um wide and 10 um deep, three on the north edge
(y = 1,411.28 to 1,421.28) and three on the south edge (y = 0 to 10). They stand where the chip's TopMetal2 rails cross
the block, one ``VDD`` and ``VSS`` pair 4 um apart centred on W/6, W/2 and 5W/6 of the die width, with ``VDD`` to the
west. The chip's rails must reach every one of the twelve pins.

.. table:: Supply taps, on both the north and the south edge (x in um)

   =======  ====================  ====================  ====================
   Rail     W/6 (355.32)          W/2 (1,065.96)        5W/6 (1,776.60)
   =======  ====================  ====================  ====================
   ``VDD``  341.32 to 353.32      1,051.96 to 1,063.96  1,762.60 to 1,774.60
   ``VSS``  357.32 to 369.32      1,067.96 to 1,079.96  1,778.60 to 1,790.60
   =======  ====================  ====================  ====================

Routing and supply layers
=========================

Signals are routed on Metal2 to Metal5, and the grid uses Metal5 and TopMetal1. TopMetal2 belongs to the chip and holds
nothing of the block. The abstract obstructs Metal1 to TopMetal1 over the whole die apart from the pin shapes, so chip
wiring may cross the block only on TopMetal2.

================  ===================================================================================================
Layer             Use in the block
================  ===================================================================================================
Metal1            standard cell rails (0.44 um) and cell pins
Metal2 to Metal4  signal routing, via landings of the grid, and the SRAM pins, supply pins on Metal4 included
Metal5            signal routing, grid straps 2.4 um wide at 30.24 um pitch, and straps 4 um wide at 20 um pitch over
                  each SRAM joined to its Metal4 supply pins
TopMetal1         grid trunks 12 um wide (one ``VDD`` and ``VSS`` pair on every twelfth of the die width, full height),
                  rail feeds 4 um wide, and the supply pins
TopMetal2         none, left to the chip's supply rails and wiring
================  ===================================================================================================

Clocks
======

==============  ============================  =====================  =========  ====================================
Clock           Pin                           ``func``, ``capture``  ``shift``  Sinks
==============  ============================  =====================  =========  ====================================
``core_clk``    south edge, southwest corner  8.695 ns (115 MHz)     40 ns      9,121 flip-flops, 10 SRAM clock pins
``fabric_clk``  east edge                     10.0 ns (100 MHz)      40 ns      90 flip-flops
==============  ============================  =====================  =========  ====================================

The two clocks are asynchronous, and the report FIFO is the only data crossing between them. ``core_clk`` runs from its
pin along a trunk at twice minimum width and spacing, north along the west edge and east to the middle of the band
between the bank rows, where it first branches. The tree below it is built by CTS with a fanout of at most 8.
``fabric_clk`` has a small local tree at the east edge. The block's constraints drive both clock pins as from an
``sg13g2_buf_8``, with 0.26 ns of setup and 0.05 ns of hold uncertainty and a 5% timing derate.

The chip's clock tree must be balanced against the insertion delay inside the block. The Liberty models carry it as
the minimum and maximum clock tree path of each clock pin, which the chip's timer uses. The figures below are those of
the release build.

.. list-table:: Clock figures of the release build
   :header-rows: 1
   :widths: 40 22 10 28

   * - Figure
     - Value
     - Limit
     - Source
   * - ``core_clk`` insertion delay, slow corner, over every sink
     - 2.291 ns
     - 3.0 ns
     - ``make clock-tree``
   * - ``core_clk`` skew over every sink, slow corner
     - 0.345 ns (SRAM lead 0.186 ns, SRAM spread 0.074 ns, flop spread 0.345 ns)
     - 0.6 ns
     - ``make clock-tree``
   * - ``core_clk`` trunk width from the pin to the first branch
     - 2.0 times minimum
     - 2.0
     - ``make clock-tree``
   * - ``fabric_clk`` insertion delay and skew, slow corner
     - 0.939 ns, 0.081 ns
     -
     - ``build/ogee_dfa/7_cts.log``
   * - ``core_clk`` clock tree path in the models, maximum and minimum (rise)
     - slow 2.342 and 1.971 ns, typical 1.505 and 1.270 ns, fast 1.066 and 0.868 ns
     -
     - ``ogee_dfa_*.lib``
   * - ``fabric_clk`` clock tree path in the models, maximum and minimum (rise)
     - slow 0.811 and 0.738 ns, typical 0.514 and 0.467 ns, fast 0.349 and 0.324 ns
     -
     - ``ogee_dfa_*.lib``

``make clock-tree`` times the final database on its own extraction at the slow corner without derates. The
``fabric_clk`` figure comes from the clock tree stage, on the flow's wire estimates before routing, because the clock
tree check measures ``core_clk`` only. The models' figures come from the views' parasitics.

Port budgets
============

Port budgets are external delays on the period of the port's clock, counted from the mean clock arrival at the block's
port registers. Every minimum delay is 0. The budgets are those of the block's constraints and of its limits file
(``signoff/ogee_dfa.limits.toml``), which also gives every input an ``sg13g2_buf_4`` driver and every output a 10 fF
load. The shares below are of the period in each mode.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Ports
     - Clock
     - ``func`` and ``capture``
     - ``shift`` (40 ns)
   * - ``s_axis_*`` inputs, ``s_axis_tready`` output
     - ``core_clk``
     - 3.1 ns in and out, 35.7%
     - 3.1 ns, 7.8%
   * - ``m_axis_tready`` input, ``m_axis_tdata`` and ``m_axis_tvalid`` outputs
     - ``fabric_clk``
     - 4.0 ns in and out, 40%
     - 4.0 ns, 10%
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 2.61 ns, 30%
     - 12.0 ns, 30%
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 3.0 ns, 30%
     - 12.0 ns, 30%
   * - ``scan_en``, ``test_mode``
     - both
     - held by case analysis
     - 12.0 ns in, 30%, and held at 1
   * - ``core_rst_n``
     - ``core_clk``
     - maximum delay of 8.695 ns
     - maximum delay of 40 ns
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - maximum delay of 10.0 ns
     - maximum delay of 40 ns

``scan_en`` and ``test_mode`` are held at 0 in ``func``, and at 0 and 1 in ``capture``. The scan data ports keep the
shift mode's share of the period in ``func`` and ``capture``. Every ``scan_out`` leaves through its gate with
``test_mode``, so in ``func`` it is held at 0 and its budget times no path, and in ``capture`` the last register of
each chain drives it through that gate. The resets carry a maximum delay of one period of their own clock, ignoring
clock latency, and no hold requirement, because a synchronizer or a held reset takes any arrival. The paths between
the two clocks are held to one ``core_clk`` period, also without clock latency or hold, so that a Gray pointer changes
by one bit at its receiver.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Behaviour at the ports
   * - ``core_rst_n``
     - low for 8 ``core_clk`` cycles, both clocks running
     - Synchronized on assertion and on release by three flip-flops. ``s_axis_tready`` is 0 from the third rising edge
       of ``core_clk`` after the fall and may be 1 from the fourth rising edge after the rise, so the first beat can
       be accepted at the fifth. Every stream is halted and the SRAM contents are kept.
   * - ``fabric_rst_n``
     - low for 4 ``fabric_clk`` cycles, both clocks running
     - Asserted asynchronously and released through a two-flop synchronizer. ``m_axis_tvalid`` falls at once and
       stays 0 until the report FIFO flush has ended.

Both resets are active low. They may be applied alone or together, in either order, and each empties the report FIFO.
The flush ends within 16 ``fabric_clk`` cycles after both resets have ended, and no record is delivered twice. After
power-up the SRAM contents are undefined and every stream is halted, so software loads the class maps and transition
tables with configuration packets and starts each stream with a stream start command before it sends data. In
``test_mode`` the reset synchronizers are bypassed, so the tester drives the resets straight and holds them while the
clocks run.

Scan
====

.. table:: Scan chains of the release build (``make scan-shift``)

   ======  =======================================  ==============  ==========================================
   Chains  Ports                                    Clock           Flip-flops
   ======  =======================================  ==============  ==========================================
   0 to 6  ``scan_in[6:0]`` to ``scan_out[6:0]``    ``core_clk``    1,303 each
   7       ``scan_in[7]`` to ``scan_out[7]``        ``fabric_clk``  90
   all                                                              9,211, every scan flip-flop of the netlist
   ======  =======================================  ==============  ==========================================

No chain crosses between the clocks, and no chain ends on the first stage of a synchronizer. The chains are stitched
after global placement. Each ``core_clk`` chain climbs the west half of one of seven strips of the core and comes back
down its east half, so both of its ends lie on the south edge. Each ``scan_in`` enters through a buffer, and each
``scan_out`` leaves through a gate with ``test_mode``, so ``scan_out`` is 0 whenever ``test_mode`` is 0. The spare
flip-flops are plain flip-flops on no chain.

``scan_en`` selects the scan input of every scan flip-flop and is the test enable of every clock gate. ``test_mode`` is
1 in ``shift`` and ``capture``, bypasses the reset synchronizers and enables ``scan_out``. Both clocks shift at 25 MHz
with ``scan_en`` and ``test_mode`` at 1, and capture runs at 115 MHz and 100 MHz with ``scan_en`` at 0 and
``test_mode`` at 1. The SRAMs are on no chain, and their BIST inputs are tied inactive inside the block, so the
macros' BIST cannot be reached from the block's ports. ``make scan-shift`` shifts a marker through every chain of the
final netlist at 40 ns, and every chain passes on the release build.

Power, IR drop and electromigration
===================================

The peak workload is the testbench run ``+test=peak`` over its window of 4,096 core cycles (43,336.5 to 78,955.3 ns),
in which every bank reads in every cycle. ``make reports`` simulates that window on the final netlist, reads its
activity into power analysis at the slow corner (1.08 V, 125 C) on parasitics extracted from the database, and solves
each rail's static drop with ideal supplies at its six block pins. The figures at 1.25 times
peak scale every load current of the peak solution by 1.25.

.. table:: Peak power at the slow corner (``make reports`` on the release build)

   ===================  ========
   Group                Power
   ===================  ========
   SRAM macros          23.77 mW
   sequential cells     16.55 mW
   clock tree           12.81 mW
   combinational cells   7.72 mW
   total                60.86 mW
   ===================  ========

The requirements share the static drop limit between the levels of the chip, because their drops add. The block's
share is 2% of the supply on each rail at 1.25 times peak, which is 1.6% (17.3 mV) at peak, measured from its own
pins. The chip's drop up to the taps comes on top of it.

.. table:: Worst static drop (``make reports`` on the release build)

   =======  ===============  ==================  ========================
   Rail     At peak          At 1.25 times peak  Limit at 1.25 times peak
   =======  ===============  ==================  ========================
   ``VDD``  4.48 mV, 0.42%   5.61 mV, 0.52%      21.6 mV, 2%
   ``VSS``  4.38 mV, 0.41%   5.47 mV, 0.51%      21.6 mV, 2%
   =======  ===============  ==================  ========================

The worst nodes lie on the Metal1 rails in the band between the lane rows, farthest from the taps.

Every grid segment and via must stay under 60% of the technology LEF's DC current limit at 1.25 times peak, which is
the derating for 125 C over fifteen years. The LEF gives 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5 and
15 mA/um on TopMetal1. On the cut layers it gives a single value without a cut area table, 0.4 on Via1 to Via4 and 1.4
on TopVia1. The kit's SG13G2 Process Specification (Rev. 1.2), section 2.15 Maximum Current Densities, gives the via
limits per via (0.4 mA on Via1 to Via4 and 1.4 mA on TopVia1), and the block is checked against those per cut.

.. table:: Worst current at 1.25 times peak as a share of the DC limit (``make reports`` on the release build)

   ============  =======  =======  ===============================================================
   Layer         ``VDD``  ``VSS``  Worst item
   ============  =======  =======  ===============================================================
   Metal1        35.1%    33.2%    ``VDD`` rail at (505.24, 710.64), 0.123 mA
   Metal5        17.6%    19.7%    ``VSS`` strap beside the south tap at W/6, 1.26 mA
   TopMetal1     7.9%     7.9%     trunks at the north taps at W/2, 11.3 mA (``VDD``) and 11.4 mA
                                   (``VSS``)
   Via1 to Via3  4.6%     3.8%     10-cut stacks on the Metal1 rails
   Via4          4.9%     3.8%     48-cut array at (347.56, 85.34)
   TopVia1       4.8%     4.9%     8-cut arrays near the south taps at W/2
   ============  =======  =======  ===============================================================

Every item stays under the 60% limit. Segments inside the SRAM pins and the joins from the rails to cell
pins are not judged, and Metal2 to Metal4 carry only via landings of the grid.

Note that a chip electromigration flow that reads the LEF's single cut value as current per square micron of cut area
would put the block's vias over the limit. Read that way, the busiest 10-cut stacks reach 127.0% of the limit on Via1
to Via3 and the busiest Via4 array 134.8%, and 193 of the 27,906 via arrays on Via1 to Via4 exceed 60% (``make
reports``, reported as information). The Process Specification's per-via limits are the basis of the block's check,
and the chip's flow must read the cut layers the same way.

Physical verification and macros
================================

The block carries no metal fill, so metal density is checked at the chip after fill. DRC and LVS of the block run
without the kit's extra KLayout rules, which the sign-off tool leaves out for a design of over 10,000 cells. The SRAMs
are the kit's macros and are black boxes in the block's DRC and LVS.

================================  =====  ==================================================================
Macro                             Count  Instances
================================  =====  ==================================================================
RM_IHPSG13_1P_512x32_c2_bm_bist   5      ``gen_bank[0..4].u_bank.u_sram``, three on the north edge and two
                                         on the south edge
RM_IHPSG13_1P_256x16_c2_bm_bist   5      ``gen_lane[0..4].u_lane.u_class_map.u_sram``, on the centre line
                                         of the band
================================  =====  ==================================================================

The requirements name about 31,000 cells and twelve SRAM macros at the planned six lanes, and allow five to seven lanes
after the first synthesis. Five lanes came nearest 31,000 cells (run record "Lane count at first synthesis"), so the
block has ten macros and serves streams 0 to 19. Beats on streams 20 to 31 are accepted, dropped and reported as
errors.

Six-lane derivative ``ogee_dfa6``
=================================

``ogee_dfa6`` holds six lanes, six transition banks and six class maps. It serves stream IDs 0 to 23, and beats on
streams 24 to 31 are accepted, dropped and reported as errors with code 0x0001. The LEF macro, the GDS top cell, the
Liberty cell and the netlist module are named ``ogee_dfa6``, so a chip can hold either block. The instance and net
names that come from the RTL start with ``u_core.`` (for example ``u_core.gen_bank[0].u_bank.u_sram``). The figures
below are those of the release 1.2 build and of the views committed from it.

``make views BLOCK=ogee_dfa6`` writes the 22 views into ``build/ogee_dfa6/views/`` with the block's name in place
of ``ogee_dfa`` (``ogee_dfa6.gds``, ``ogee_dfa6.v``, ``ogee_dfa6.lef``, ``ogee_dfa6_<corner>.spef``,
``ogee_dfa6_<corner>.lib``, ``ogee_dfa6_<mode>.sdc``, ``ogee_dfa6_<mode>_<corner>.sdc`` and
``ogee_dfa6_spares.csv``). ``make reports BLOCK=ogee_dfa6`` writes the IR and EM
reports into ``build/ogee_dfa6/reports/``, and ``make handoff BLOCK=ogee_dfa6`` collects both into
``build/ogee_dfa6/handoff/`` with ``COMMIT`` and ``SHA1SUMS``. The LEF, the Liberty models and the SDC files of
``ogee_dfa6`` are committed under ``views/`` beside those of ``ogee_dfa``, and its sign-off run fails when they differ
from the build. The SDC files carry the budgets, clocks, uncertainties and derate of ``ogee_dfa`` and differ only in
the design name and the reference pins, which lie under ``u_core.``.

.. list-table:: Differences from ``ogee_dfa`` (release 1.2 builds)
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - lanes and streams
     - 5, streams 0 to 19
     - 6, streams 0 to 23
   * - die
     - 2,131.92 by 1,421.28 um (3.03 mm2)
     - 2,324.70 by 1,549.80 um (3.60 mm2)
   * - core
     - 2,108.64 by 1,398.60 um
     - 2,301.60 by 1,527.12 um
   * - transition banks (``RM_IHPSG13_1P_512x32_c2_bm_bist``)
     - 5, three on the north edge and two on the south edge
     - 6, three on the north edge and three on the south edge
   * - class maps (``RM_IHPSG13_1P_256x16_c2_bm_bist``)
     - 5, on the centre line of the band
     - 6, in two rows on the band, lanes 0 to 2 in the north row and 3 to 5 in the south row
   * - scan flip-flops
     - 9,211
     - 10,874
   * - ``core_clk`` sinks
     - 9,121 flip-flops, 10 SRAM clock pins
     - 10,784 flip-flops, 12 SRAM clock pins
   * - spare cells
     - 63 groups, 630 spares and 189 tie cells, 11,659 um2
     - 80 groups, 800 spares and 240 tie cells, 14,806 um2
   * - peak power, static drop and current at the peak workload
     - as given under Power, IR drop and electromigration
     - 74.80 mW at peak (SRAMs 28.53 mW); drop 0.57% on VDD and 0.54% on VSS at peak, 0.71% and 0.67% at 1.25 x
       peak; 14.43 mA a tap on average and 17.15 mA at the busiest at 1.25 x peak; supply EM at most 35.0% of the
       DC limit (``make reports BLOCK=ogee_dfa6``, release 1.2 build)

The pins keep the edges, layers, sizes and pitches of ``ogee_dfa``, and the abstract obstructs Metal1 to TopMetal1 in
the same way. Their places differ, so they must be taken from ``views/ogee_dfa6.lef``. On the west and east edges
the control, clock and reset pins lie among the data bits, with ``fabric_clk`` at y = 747.50 to 747.70 and
``fabric_rst_n`` at y = 775.22 to 775.42.

.. table:: Signal pins of ``ogee_dfa6``

   =====================================================  =====  ======  ===============================================
   Ports                                                  Edge   Layer   Place (um)
   =====================================================  =====  ======  ===============================================
   ``s_axis_*``                                           west   Metal3  y = 741.62 to 809.02
   ``fabric_clk``, ``fabric_rst_n``, ``m_axis_*``         east   Metal3  y = 746.66 to 803.14
   ``core_clk``                                           south  Metal2  x = 23.32 to 23.72, at the southwest corner
   ``core_rst_n``                                         south  Metal2  x = 35.32 to 35.72
   ``scan_in[7:0]``                                       south  Metal2  x = 613.34 to 620.26
   ``scan_en``, ``test_mode``, ``scan_out[7:0]``          south  Metal2  x = 934.94 to 943.78, in this order from
                                                                         west to east
   =====================================================  =====  ======  ===============================================

``VDD`` and ``VSS`` have six TopMetal1 pins each, sized and paired as in ``ogee_dfa`` and centred on W/6, W/2 and 5W/6
of the derivative's die width. The north pins lie at y = 1,539.80 to 1,549.80 and the south pins at y = 0 to 10.

.. table:: Supply taps of ``ogee_dfa6``, on both the north and the south edge (x in um)

   =======  ====================  ====================  ====================
   Rail     W/6 (387.45)          W/2 (1,162.35)        5W/6 (1,937.25)
   =======  ====================  ====================  ====================
   ``VDD``  373.45 to 385.45      1,148.35 to 1,160.35  1,923.25 to 1,935.25
   ``VSS``  389.45 to 401.45      1,164.35 to 1,176.35  1,939.25 to 1,951.25
   =======  ====================  ====================  ====================

``core_clk`` enters at the same pin as in ``ogee_dfa``. Its trunk runs north to the middle of the band and east to
the centre of the band, where it first branches, with four trunk buffers and 1,902 um of trunk. The SRAM clock pins
are aimed 0.25 ns before the latest flip-flop. The ECO stage measures them again on the extracted parasitics, and
every pin that lands more than 50 ps before its aim gets a buffer and as many delay cells as bring it nearest the aim.

.. list-table:: Clock figures of the release 1.2 build
   :header-rows: 1
   :widths: 40 22 10 28

   * - Figure
     - Value
     - Limit
     - Source
   * - ``core_clk`` insertion delay, slow corner, over every sink
     - 2.392 ns
     - 3.0 ns
     - ``make clock-tree``
   * - ``core_clk`` skew over every sink, slow corner
     - 0.403 ns (SRAM lead 0.167 ns, SRAM spread 0.075 ns, flop spread 0.403 ns)
     - 0.6 ns
     - ``make clock-tree``
   * - ``core_clk`` arrival at the flip-flops and at the SRAM clock pins, slow corner
     - 1.989 to 2.392 ns, 2.150 to 2.224 ns
     -
     - ``make clock-tree``
   * - ``core_clk`` clock tree path in the models, maximum and minimum (rise)
     - slow 2.438 and 2.016 ns, typical 1.559 and 1.301 ns, fast 1.071 and 0.904 ns
     -
     - ``ogee_dfa6_*.lib``
   * - ``fabric_clk`` clock tree path in the models, maximum and minimum (rise)
     - slow 0.787 and 0.711 ns, typical 0.497 and 0.450 ns, fast 0.336 and 0.312 ns
     -
     - ``ogee_dfa6_*.lib``

After the ECO stage the release 1.2 build has +0.063 ns of setup slack at the slow corner and +0.041 ns of hold
slack at the fast corner. As for ``ogee_dfa``, the models carry no arcs on the test ports and no reset bounds, and the
SDC views apply to the netlist with its SPEF.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - extra DRC rules
     - The sign-off tool leaves the kit's extra KLayout DRC rules out for a design of over 10,000 cells. They were
       run outside it on the release 2.0 layout of both blocks and on the release 1.1 GDS of both blocks, with no
       marker in 862 rules each time, and on the release 1.3 GDS of ``ogee_dfa`` only.
   * - masks of the metal-only change
     - Release 1.3 changes Metal1 to Metal5 and Via1 to Via4 of release 1.2, where Metal1 to Metal3 and their vias
       were aimed at. The touched input-buffer nets lost old wires on Metal4 and Metal5, and the router took some
       new wires there at crowded pins. A later metal-only change on these layouts should keep the old wires of
       nets that only gain a load.
   * - metal density
     - Not checked on the block, which carries no fill.
   * - SRAM macros
     - Black boxes in the block's DRC and LVS. Their insides rest on the kit's own verification.
   * - clock trunk through the ECO route
     - Read back as routed wiring, the nets with the trunk rule (``core_clk``, the ``clock_trunk_*`` nets and the
       tree builder's root net) were written again by the ECO route without the segment that ends on a pin, and
       other nets could be routed through that space. Since release 2.0 the ECO stage writes these nets as fixed
       wiring for its route, which the router leaves as it is, and stops if the repair reaches a trunk net or a
       trunk wire changes; ``make patch`` holds them the same way. The router's reason for dropping the segments
       was not found.
   * - reset bounds in the timing models
     - The maximum delay on ``core_rst_n`` and ``fabric_rst_n`` cannot be carried by a Liberty model, which keeps
       only the check at the first registers against the port's clock. The chip must apply the bound of the block's
       SDC to these ports.
   * - reference pins in the SDC views
     - The SDC views name a register of the final netlist as each budget's reference pin, so they apply to the
       netlist with its SPEF. The port-only constraints serve a chip without those names.
   * - test ports in the timing models
     - The models are written in mission mode, so ``scan_en``, ``test_mode`` and ``scan_out`` have no arcs. Shift
       timing at the chip uses the netlist, its SPEF and ``ogee_dfa_shift.sdc``.

