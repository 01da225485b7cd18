Power recovery
==============

At the peak workload (``+test=peak``) release 1.3 draws 60.51 mW in ``ogee_dfa`` and 74.31 mW in ``ogee_dfa6`` at
the slow corner. This record divides that power among the clock network, the registers and logic of each unit and
the SRAMs.

Release 1.3 breakdown
---------------------

The figures come from the power table of the ``signoff`` command, which lists the internal, switching and leakage
power of every instance at the slow corner (1.08 V, 125 C), with the sign-off's extracted slow parasitics and the
activity of the testbench's ``+test=peak`` window. The tables are those of the release 1.3 ``make signoff`` runs,
of commit 815fd06 for ``ogee_dfa`` and of commit 1b22d8c for ``ogee_dfa6`` (``build/signoff/B/power/instances.tsv``
of each run). The table of the later ``signoff run --release`` of ``ogee_dfa6`` is identical. The rows add up
to 60.512 and 74.312 mW. The switching power of a net is booked on its driver, so the clock wires and the clock pin
capacitance of the registers count with the clock cells that drive them.

``scripts/power_breakdown.tcl`` reads the block's final database and the table, and puts every instance in exactly
one group. The clock network is traced from the input ports through buffers, inverters and delay cells, and through
the clock pin of each clock gate. A cell belongs to it when a register or SRAM clock pin lies behind it, and its
cells are then told apart by the names that each stage gives them. The other cells on clock nets are the tree
builder's dummy loads (``clkload*``) and the ECO stage's clock slew buffers (``eco_*_clock_*``). Registers and SRAMs
are found with ``all_registers`` and take their unit from their hierarchical name, or from the name of their output
net where the instance has a generated name. A combinational cell takes the unit of the register, SRAM or clock gate
input that its output reaches first, searched breadth first through combinational cells, or else that of the first
register that it is reached from. The crossbar's logic is that which reaches a crossbar register or a transition
bank's SRAM inputs first (arbiters and forward multiplexers), together with the lane-bound logic whose nearest
source is a crossbar register, a bank register or a bank's SRAM output (return multiplexers). Hold cells
(``hold*``), placement and timing repair buffers (``place*``, ``rebuffer*``, ``wire*``, ``fanout*``, ``max_cap*``,
``load_slew*``, ``input*``, ``output*`` and ``eco_*`` outside the clock), tie cells and spares form groups of their
own.

The script fails when the table is missing, a line of it cannot be parsed, one of its instances is not in the
database, a database instance other than a fill or antenna cell has no row, a row names another cell than the
database, or the groups or the table's own columns miss its total by more than 0.001 mW. It runs as ``make
power-breakdown BLOCK=B``, which reads ``build/B/final.odb`` and ``build/signoff/B/power/instances.tsv`` and writes
``build/B/checks/power_breakdown.txt``. For this record it was run with ``THREADS=4``, and ``POWER_ODB`` and
``POWER_TABLE`` set to the final database and the table of each release run, in about 25 s a block. It was seen to
fail on a copy of the ``ogee_dfa`` table with one row removed:

.. code-block:: text

   power_breakdown: FAIL: gen_lane[2].u_lane.busy[0]$_SDFF_PP0_ (sg13g2_sdfrbpq_1) has no row in /tmp/instances_one_row_removed.tsv
   make: *** [mk/power.mk:11: power-breakdown] Error 1

It also failed on a copy with one line cut to four fields, on one with an added row for an instance that the
database does not hold and on a missing table, and a copy with one row's total raised by 0.01 mW gave:

.. code-block:: text

   power_breakdown: FAIL: the table's internal, switching and leakage add to 60.5124 mW, its total column to 60.5224 mW

The lanes and banks are listed one by one in the script's output. The table below adds them up.

.. list-table:: Peak power of release 1.3 by group (``+test=peak``, slow corner, sign-off power table)
   :header-rows: 1
   :widths: 37 11 9 7 11 9 7

   * - Group
     - Cells, ``ogee_dfa``
     - mW
     - Share
     - Cells, ``ogee_dfa6``
     - mW
     - Share
   * - clock trunk buffers (``clock_trunk_buffer_*``)
     - 3
     - 0.079
     - 0.1%
     - 4
     - 0.097
     - 0.1%
   * - clock tree buffers of the tree builder (``clkbuf_*``, ``delaybuf_*``)
     - 2,814
     - 8.080
     - 13.4%
     - 3,268
     - 9.611
     - 12.9%
   * - clock split buffers (``clock_split_*``)
     - 92
     - 0.092
     - 0.2%
     - 120
     - 0.136
     - 0.2%
   * - clock latency-balance delay cells (``clock_delay_*``)
     - 850
     - 3.575
     - 5.9%
     - 1,001
     - 4.391
     - 5.9%
   * - SRAM clock balance cells of the ECO stage (``eco_*_sram_clock_*``)
     - 16
     - 0.062
     - 0.1%
     - 16
     - 0.063
     - 0.1%
   * - other cells on clock nets (dummy loads, ECO clock slew buffers)
     - 658
     - 0.365
     - 0.6%
     - 819
     - 0.431
     - 0.6%
   * - clock gates (``sg13g2_slgcp_1``)
     - 168
     - 0.359
     - 0.6%
     - 199
     - 0.427
     - 0.6%
   * - registers of the lanes
     - 8,025
     - 12.958
     - 21.4%
     - 9,630
     - 16.420
     - 22.1%
   * - registers of the banks (output registers)
     - 150
     - 1.419
     - 2.3%
     - 180
     - 1.411
     - 1.9%
   * - registers of the ingress distributor
     - 265
     - 1.032
     - 1.7%
     - 266
     - 1.217
     - 1.6%
   * - registers of the crossbar
     - 70
     - 0.287
     - 0.5%
     - 96
     - 0.391
     - 0.5%
   * - registers of the merge
     - 71
     - 0.149
     - 0.2%
     - 72
     - 0.181
     - 0.2%
   * - registers of the report FIFO
     - 625
     - 0.533
     - 0.9%
     - 625
     - 0.610
     - 0.8%
   * - reset synchronizers
     - 5
     - 0.019
     - 0.0%
     - 5
     - 0.019
     - 0.0%
   * - spare flip-flops
     - 63
     - 0.000
     - 0.0%
     - 80
     - 0.000
     - 0.0%
   * - logic of the lanes
     - 13,887
     - 3.140
     - 5.2%
     - 16,779
     - 3.759
     - 5.1%
   * - logic of the banks
     - 35
     - 0.000
     - 0.0%
     - 51
     - 0.000
     - 0.0%
   * - logic of the ingress distributor
     - 282
     - 0.084
     - 0.1%
     - 288
     - 0.108
     - 0.1%
   * - logic of the crossbar
     - 2,060
     - 0.264
     - 0.4%
     - 2,657
     - 0.461
     - 0.6%
   * - logic of the merge
     - 4,563
     - 0.124
     - 0.2%
     - 5,776
     - 0.163
     - 0.2%
   * - logic of the report FIFO
     - 691
     - 0.068
     - 0.1%
     - 707
     - 0.090
     - 0.1%
   * - hold repair cells (``hold*``)
     - 739
     - 0.153
     - 0.3%
     - 938
     - 0.180
     - 0.2%
   * - placement and timing repair buffers
     - 5,828
     - 3.899
     - 6.4%
     - 6,993
     - 5.614
     - 7.6%
   * - spare logic cells
     - 756
     - 0.001
     - 0.0%
     - 960
     - 0.001
     - 0.0%
   * - tie cells
     - 9,997
     - 0.000
     - 0.0%
     - 11,833
     - 0.000
     - 0.0%
   * - transition bank SRAMs
     - 5
     - 16.878
     - 27.9%
     - 6
     - 20.262
     - 27.3%
   * - class map SRAMs
     - 5
     - 6.893
     - 11.4%
     - 6
     - 8.269
     - 11.1%
   * - fill and antenna cells
     - 377,606
     - 0.000
     - 0.0%
     - 448,600
     - 0.000
     - 0.0%
   * - total
     - 430,329
     - 60.512
     - 100%
     - 511,975
     - 74.312
     - 100%

The SRAMs draw the most, 23.77 and 28.53 mW (39% and 38% of the total), nearly all of it the macros' internal
power, and the transition banks alone draw 16.88 and 20.26 mW. The registers follow with 16.40 and 20.25 mW (27%),
of which each lane's 1,605 registers draw 2.56 to 2.65 mW in ``ogee_dfa`` and 2.69 to 2.81 mW in ``ogee_dfa6``. The
clock network draws 12.61 and 15.16 mW, a fifth of the total, mostly in the tree builder's buffers (8.08 and
9.61 mW) and the latency-balance delay cells (3.58 and 4.39 mW). The placement and timing repair buffers draw 3.90
and 5.61 mW, more than the combinational logic of all lanes (3.14 and 3.76 mW). Counted by the unit of the logic that they
drive, 2.80 and 3.64 mW of them belong to the lanes and 0.52 and 1.26 mW to the crossbar. Combinational logic with its
repair, hold and spare cells comes to 7.73 and 10.38 mW (13% and 14%). Tie, fill and antenna cells draw less than
0.001 mW.

The table cannot separate a register's clock pin from the rest of its internal power, so the register rows contain
the register clock pins. A register whose output and every input other than the clock are driven without switching
power toggles only its clock, and its internal power is then that of its clock pin. The script counts these
registers:

.. code-block:: text

   ogee_dfa
   register clock pins: 853 ungated flops, 272 toggle only their clock: 1.067 mW internal, 3.922 uW each
   register clock pins: 8358 gated flops, 2171 toggle only their clock: 0.771 mW internal, 0.355 uW each
   ogee_dfa6
   register clock pins: 1018 ungated flops, 359 toggle only their clock: 1.408 mW internal, 3.921 uW each
   register clock pins: 9856 gated flops, 2534 toggle only their clock: 0.939 mW internal, 0.370 uW each

A register is ungated when no clock gate stands between it and the port. At 3.92 uW each, the clock pins of all
ungated registers come to an estimated 3.3 mW in ``ogee_dfa`` and 4.0 mW in ``ogee_dfa6``. The gated registers of
this kind draw a tenth as much because their gates are mostly closed, and the clock pins of the gated registers were
not estimated, since each gate opens at its own rate. The activity of the same ``ogee_dfa`` run, read apart from the
script, gives 2,448 registers with a running clock and no other toggling pin, against the 2,443 found from the table,
and 279 of them on the full 115 MHz clock at 3.93 uW each.

The crossbar's share rests on the nearest-register rule above. A cell that reaches a lane and a bank at the same depth
goes to whichever the search meets first, and the grant logic from the arbiters into the lanes counts as crossbar
only where a crossbar register is its nearest source. The check on the groups' sum cannot be made to fail by a bad
table, since every row that passes the other checks falls in a group. The register clock pin figures rest on
instances that the table shows without switching power, and a net with no capacitance would look the same.

Layout attempts
---------------

The plan (specification, Peak power) put each lane into a placement region of its own and built a leaner clock
tree. The regions were tried in six placements of ``ogee_dfa`` and ``ogee_dfa6`` from the same netlists, each judged
at placement or global route. ``make lane-spread`` gives the regions of each lane, and a placement split a lane
when a second region held 5% or more of its registers.

.. list-table:: Placements with lane regions (``ogee_dfa``, development builds)
   :header-rows: 1

   * - Regions
     - Placement
     - Result
   * - lane columns, exclusive, routability- and wire-length-driven
     - diverged on ``ogee_dfa6`` (GPL-0307, cells inflated inside the regions)
     - not routed
   * - lane columns, exclusive, wire length only
     - every lane in one region
     - setup -23.2 ns before repair on the ingress loop (skid pointer to the stream buffers), 12,543 buffers from
       placement repair
   * - lane stripes over the whole band, exclusive
     - the shared cells trapped in the stripes, overflow held at 0.6
     - stopped
   * - lane stripes over the whole band, inclusive
     - lanes 0, 2 and 4 split at their class maps; with maps at the stripes' west end all split in halves, the
       stream buffers at the ingress and the match queues at the merge
     - not routed
   * - stripes sized at a density of 0.66, ingress and merge regions, maps in the stripes
     - every lane in one region, mean register distance to the class map 312 to 428 um (release 1.3: 493 to 682 um),
       placed wire length 3.62 m (release 1.3: 1.96 m)
     - after 50 congestion iterations 3,166 global-route overflows, mostly horizontal on Metal3 and Metal5, and
       setup -9.2 ns on the detoured global routes
   * - none, timing- and routability-driven as in release 1.3
     - lanes 0, 1, 2 and 4 of ``ogee_dfa`` and 0, 1, 2, 3 and 5 of ``ogee_dfa6`` in two to four regions
     - no overflow, setup +0.199 ns (``ogee_dfa``) and +0.195 ns (``ogee_dfa6``) at global route

Timing-driven placement stopped with RSZ-2008 in its first buffering pass whenever regions were present, since the
region members all start at their region's centre. Its first pass moved to an overflow of 0.29
(``-timing_driven_net_reweight_overflow``) ran, but inserted 10,251 and then 16,642 buffers in the lane columns. A
lane reaches the ingress through its stream buffers and the merge through its match queues in one cycle, and its
class map and the banks on both edges in one cycle more, so a compact lane lengthens one of these loops and a lane
that spans the band multiplies the wire. Release 2.0 keeps release 1.3's floorplan and placement, and one region per
lane stays open (``lane_regions`` in ``signoff/pending``).

Lane columns after release 2.0
------------------------------

A further layout of both blocks, built from the release 2.0 netlists with the floorplan and placement scripts of
commit 9ff4f20 and kept to the tree stage and the global route, tried lane regions once more with the faults of the
column attempt above removed:

- Membership follows the data flow. A lane's region holds its named cells, its port of the crossbar (the return
  select registers), the tie cell of each member flop, and the logic that only the lane reads, or that only the lane
  drives into itself, the ingress or the merge. The match queues' read multiplexers therefore stay with their lanes;
  with read cones alone they went to the merge strip (6,570 cells) and the lanes reached it with 64 bits for every
  queue entry. Each flop's own tie cell joins the flop's region; left out, it would be kept out of every region and
  away from its flop.
- The bank pin strips are 60 um deep. At 30 um with this membership, the bank logic and the shared logic, which must
  stand outside every region, did not fit, and global placement diverged on both blocks (GPL-0307 and GPL-0305).
- The class maps stand in the middle of their lanes' halves of the band. On the center line, the maps of lanes 0 and 3
  stood back to back and together walled off 413 um of the line. In the first try, 749 of the 751 global-route
  overflows of ``ogee_dfa`` lay in the 600 by 400 um around that pair, the router dropped the trunk's non-default
  rule, and the clock latency on the global routes reached 3.38 ns. ``ogee_dfa6``, whose map pairs stood side by
  side, needed 45 extra global-route iterations and kept 6 overflows after the repair's incremental route, with
  setup at -3.54 ns.

.. list-table:: Lane columns against release 2.0 (development builds of commit 4e0b006)
   :header-rows: 1

   * - Figure
     - ``ogee_dfa`` 2.0
     - ``ogee_dfa`` columns
     - ``ogee_dfa6`` 2.0
     - ``ogee_dfa6`` columns
   * - lanes in one region (``make lane-spread``; release 2.0 on its final layout, the columns on the tree-stage
       database)
     - 1 of 5
     - 5 of 5
     - 1 of 6
     - 6 of 6
   * - mean register distance to the class map, um
     - 451 to 678
     - 125 to 182
     - 519 to 771
     - 135 to 160
   * - placed wire length (legalized HPWL), m
     - 1.97
     - 2.80
     - 2.49
     - 3.60
   * - nets of 500 um and more (``scripts/net_span.tcl`` on the placed database)
     - 734
     - 1,471
     - 864
     - 1,945
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - global-route wire length, m
     - 3.81
     - 5.04
     - 4.75
     - 6.29
   * - setup at the global route before and after its repair, ns
     - -0.180, +0.194
     - -3.565, -0.504
     - -0.694, +0.166
     - -2.485, -0.137
   * - latency-balance delay cells
     - 238
     - 140
     - 198
     - 142
   * - power estimate on the placed database, mW
     - 47.6
     - 49.2
     - 58.1
     - 60.4
   * - power estimate on the tree-stage database, mW
     - 51.3
     - 53.6
     - 63.2
     - 66.0

The power estimates come from ``scripts/power_estimate.tcl``: placement parasitics at the slow corner and the peak
workload's activity from the release 2.0 development sign-off runs, with the tool's propagated activity on cells
that the signed-off netlist lacks. They compare layouts of one netlist at one stage and are no sign-off figures
(release 2.0 signed off at 53.75 and 67.04 mW). The clock trees of the compact lanes are cheaper by 0.35 mW on
``ogee_dfa6`` and not on ``ogee_dfa``, where the estimate's clock group rose by 0.13 mW; the registers' and the
logic's power rose by 2.2 and 3.1 mW. The longest nets show where: on ``ogee_dfa``'s placed database the bank
output registers' nets to the lanes' return multiplexers sum to 160 mm (88 mm in release 2.0), the lanes' request
data and row nets to the banks' forward multiplexers to 118 mm (19 mm), and the forward multiplexers' outputs to the
SRAM data inputs to 55 mm (3 mm). A lane held in one column reaches every bank across the band with its requests and
takes every bank's output back, while the placement without regions puts each lane's request and return logic
among the banks and its stream buffers at the ingress. The return crossbar that wants every bank near every lane
(requirements, Known risks) is what a compact lane pays for.

The global-route stage of both builds then stopped with a signal 11 in ``remove_buffers`` under incremental global
routing, when the chain removal took out 53 and 51 rebuffer cells; the layout was judged before that, and no detailed
route was run. Release 2.0's placement gives the lower peak power on both blocks, so it stays, and the lane columns
would take 2.3 and 2.8 mW of the 6.8 and 7.3 mW recovered. ``lane_regions`` stays open with these figures.

.. figure:: lane_columns_ogee_dfa.png

   ``ogee_dfa`` with lane columns after the clock tree (commit 9ff4f20, ``flow/pictures.py --stage``).

.. figure:: lane_columns_ogee_dfa6.png

   ``ogee_dfa6`` with lane columns after the clock tree.

Clock tree
----------

The clock tree changes were tried on the placed databases before the full runs, with the tree script stopped ahead
of timing repair. Release 1.3's tree builder made an H-tree below every clock gate whose upper levels branch by two,
with sg13g2_buf_16 there: a gate's 69 registers got 25 buffers. Naming sg13g2_buf_4 as the sink buffer changed only
the leaves, and the sg13g2_buf_16 levels stayed (940 to 966 of them in every variant). The local trees of the
clock tree script replace those H-trees, and the tree builder builds only the tree over the gates, root buffers and
SRAM clock pins.

.. list-table:: Clock tree of ``ogee_dfa`` at the tree stage (placement estimates, slow corner)
   :header-rows: 1

   * - Tree
     - Placement
     - Buffers below the trunk
     - Delay cells
     - Insertion
     - Skew
   * - release 1.2, tree builder below every gate
     - release 1.2
     - 2,810
     - 850
     - 2.478 ns
     - 0.434 ns
   * - root buffers, tree builder below every gate
     - lane columns
     - 2,936 (966 sg13g2_buf_16)
     - 1,743
     - 4.024 ns
     - 0.853 ns
   * - local trees, gates driving their leaves
     - lane columns
     - 1,288 local, 65 from the tree builder
     - 1,467
     - 4.174 ns
     - 0.742 ns
   * - local trees, a buffer beside each gate, buffers sized by spread (release 2.0)
     - release 1.3 floorplan
     - 1,456 local and the tree over the gates
     - 288 and 31
     - 2.439 ns
     - 0.434 ns

The first two experiment rows ran on a placement with lane columns and are shown for the tree's structure, not its
figures. A clock gate (sg13g2_slgcp_1) driving eight leaf buffers spread over a unit had 1.85 ns of slew on its output, and its
registers arrived 1.3 ns late, so every gate now drives one buffer beside it. The first root grouping also took the
clock gates, which are sequential cells, behind root buffers. Repair after the tree strung 40 sg13g2_buf_1 ahead of
one class address register and left -2.56 ns. Removing every chain of three or more such cells and repairing again by
sizing brought ``ogee_dfa`` to +0.23 ns at the tree stage.

Development builds of release 2.0
---------------------------------

Both blocks were built from synthesis with the release 1.3 floorplan and the new clock tree by ``make signoff
THREADS=6 SIGNOFF_ARGS="--record -j 6"`` at commit 86e4665, and ``make power-breakdown`` divided the sign-off power
table of each run. The columns headed 2.0 come from the builds at commit 4e0b006, whose flow inputs are those of
the release commits 1de7435 and 82326a3: the delay cells behind the gates (below) and the ECO stage's fixed trunk and SRAM input
pads. Their ``signoff`` runs passed every check but ``rebuilt``, which compared the views committed before them. A first build of ``ogee_dfa`` at commit 8168c92 held register groups to 0.20 ns of the latest
register and drew 54.52 mW, with 319 delay cells at 1.23 mW; the window of 0.30 ns left 206 and drew 54.15 mW.

.. list-table:: Peak power at ``+test=peak``, slow corner, release 1.3 against the release 2.0 development builds (mW)
   :header-rows: 1

   * - Group
     - ``ogee_dfa`` 1.3
     - ``ogee_dfa`` at 86e4665
     - ``ogee_dfa`` 2.0
     - ``ogee_dfa6`` 1.3
     - ``ogee_dfa6`` at 86e4665
     - ``ogee_dfa6`` 2.0
   * - clock network (cells)
     - 12.61 (4,601)
     - 6.35 (1,911)
     - 5.96 (1,944)
     - 15.16 (5,427)
     - 8.28 (2,248)
     - 8.00 (2,263)
   * - registers
     - 16.40
     - 16.39
     - 16.40
     - 20.25
     - 20.35
     - 20.35
   * - logic of the units
     - 3.68
     - 3.52
     - 3.52
     - 4.58
     - 4.43
     - 4.42
   * - hold repair
     - 0.15
     - 0.22
     - 0.21
     - 0.18
     - 0.18
     - 0.18
   * - placement and timing repair buffers
     - 3.90
     - 3.90
     - 3.89
     - 5.61
     - 5.49
     - 5.52
   * - SRAM macros
     - 23.77
     - 23.76
     - 23.76
     - 28.53
     - 28.58
     - 28.57
   * - total
     - 60.51
     - 54.15 (-10.5%)
     - 53.75 (-11.2%)
     - 74.31
     - 67.31 (-9.4%)
     - 67.04 (-9.8%)

The clock network gives all of the saving: 6.65 mW in ``ogee_dfa`` and 7.16 mW in ``ogee_dfa6`` at release 2.0.
``ogee_dfa`` meets its target of 54.4 mW with 53.75 mW. ``ogee_dfa6`` misses its target of 66.8 mW by 0.24 mW with
67.04 mW. The tree builder's tree above the gates draws 2.45 mW there in 200 buffers (``ogee_dfa``: 1.09 mW in 58),
most of it in the H-trees below the ten gates whose registers spread over more than 1.5 mm, and its repair buffers
did not fall, since the lane regions that were to shorten the nets across the band were not adopted. The registers,
the SRAMs and the logic do not change, as planned. Moving a gate's delay cells behind it saved 0.40 mW on
``ogee_dfa``, where 238 delay cells, most of them behind gates, now draw 0.38 mW, and 0.27 mW on ``ogee_dfa6``,
where 198 draw 0.45 mW (builds at 86e4665 against b5e25cf).

Supply at 1.25 x peak
---------------------

``make handoff`` of the release 2.0 runs (commit 82326a3) ran the project's own IR and EM analysis at the peak
workload on each block, against the same runs of release 1.3. Its power figure comes from its own activity run and
stands 0.3 to 0.4 mW above the sign-off's.

.. list-table:: Supply at 1.25 x peak power, ``make handoff``
   :header-rows: 1

   * - Figure
     - ``ogee_dfa`` 1.3
     - ``ogee_dfa`` 2.0
     - ``ogee_dfa6`` 1.3
     - ``ogee_dfa6`` 2.0
   * - peak power in the own IR run
     - 60.92 mW
     - 54.04 mW
     - 74.81 mW
     - 67.41 mW
   * - static IR drop at 1.25 x peak
     - 0.52%
     - 0.44%
     - 0.71%
     - 0.56%
   * - supply EM at 1.25 x peak, worst share of the DC limit
     - 35.1%
     - 31.7%
     - 35.1%
     - 30.1%
   * - tap current at 1.25 x peak, mean / busiest
     - 11.75 / 14.19 mA
     - 10.42 / 12.48 mA
     - 14.43 / 17.16 mA
     - 13.00 / 15.46 mA

Power attempts on ``ogee_dfa6``
-------------------------------

``ogee_dfa6`` missed its target after the first development builds, so further changes were tried, each for a
cause that the breakdown named. Each was first judged at the tree stage of ``ogee_dfa6`` (the tree script of the
change on the placed database of the build at commit 86e4665, whose inputs up to the tree stage have not changed
since, then an OpenSTA power report of the clock network on
placement estimates at slow with an input activity of 0.1; a reference, not the sign-off figure). This estimate put
the change of the second row at -0.28 mW and the sign-off then measured -0.27 mW.

.. list-table:: Clock tree changes on ``ogee_dfa6`` at the tree stage
   :header-rows: 1

   * - Change
     - Cause in the breakdown
     - Insertion, delay cells
     - Clock network (estimate)
     - Outcome
   * - none (tree of commit 86e4665)
     -
     - 2.589 ns, 176 and 5
     - 7.55 mW
     - sign-off 67.31 mW
   * - local trees also below the ten gates whose registers spread over 1.5 to 1.62 mm (limit 2 mm)
     - the tree builder's H-trees below those gates, about 200 buffers and 2.43 mW
     - 2.722 ns, 277 and 37
     - 8.01 mW
     - rejected: the far registers of those gates arrive later, and every other group is delayed to them
   * - the same gates with a level of buffers within 600 um
     - as above
     - 2.758 ns, 327 and 29
     - 8.17 mW
     - rejected: the added level makes those gates later still
   * - a gate's delay cells behind the gate (commit b5e25cf)
     - delay cells of gated groups ahead of the gate, switching on every cycle
     - 2.589 ns, 176 and 22
     - 7.27 mW
     - adopted: sign-off 67.05 mW on ``ogee_dfa6`` and 53.74 mW on ``ogee_dfa``
   * - local trees up to 2 mm together with the delay cells behind the gates
     - as the second row
     - 2.724 ns, 277 and 72
     - 7.40 mW
     - rejected
   * - copies of the ten gates spread beyond 1.5 mm, their registers in parts within 600 um, each gate left in
       place with the part nearest it (16 copies)
     - as the second row
     - 2.676 ns, 273 and 48
     - 7.42 mW
     - rejected: a gate left away from its part drives a head net of 0.29 pF, 0.54 ns from its leaf buffers
   * - the same with parts within 300 um (43 copies)
     - as the second row
     - 2.718 ns, 336 and 66
     - 7.61 mW
     - rejected, as above
   * - copies of every gate spread beyond 1.2 mm, parts within 600 um, each gate moved to its part (32 copies of
       20 gates)
     - the later local trees below gates spread over 1.0 to 1.5 mm
     - 2.592 ns, 217 and 21
     - 7.38 mW
     - rejected
   * - as above beyond 1.0 mm (commit 3f80e90, 47 copies of 26 gates)
     - as above
     - 2.522 ns, 153 and 12
     - 7.41 mW
     - rejected: 131 more local tree buffers and 47 more gates outweigh 33 fewer delay cells

The four rows with gate copies were judged on the stitched database of the build at commit 3d3fb80, whose inputs up to
the tree stage equal those of commit b5e25cf; its own tree gives 2.589 ns, 176 and 22 delay cells and 7.27 mW, as in
the row of that commit. Copies remove every H-tree below a gate, and the latest arrival falls only when each gate
stands at the centre of its part. Even then the insertion falls by 0.067 ns at most, since the tree over the gates
brings the clock to the gates' outputs about 1.7 ns after the port wherever they stand, and the added gates and
local tree buffers draw more than the delay cells that the earlier arrival saves.

The context gates of lanes 0, 3 and 5 in ``ogee_dfa6`` clock registers spread over up to 1.6 mm, because placement
splits those lanes across the band (``lane_regions``). Their trees, whichever builds them, give the latest register
arrivals, and the latency balance delays every other group to them. ``ogee_dfa6``'s best figure, 67.04 mW at release 2.0, stays
0.24 mW above its target of 66.8 mW, and the target is listed as open in ``signoff/pending``
(``peak_power_ogee_dfa6``). ``ogee_dfa`` has no gate spread over more than 1.5 mm.

Worst paths
-----------

The worst hold path of ``ogee_dfa`` at fast in ``func`` now runs between two stream buffer registers of one lane,
through the scan data input, with +0.055 ns; its worst SRAM input keeps +0.060 ns. That of ``ogee_dfa6`` runs from a
lane's request data register straight into a transition bank's ``A_DIN``, with no logic between, at +0.051 ns: the
bank's clock arrives 0.13 ns after the register's, and the SRAM's hold time of 0.31 ns takes the rest. The ECO stage
padded 19 SRAM inputs of ``ogee_dfa`` and 40 of ``ogee_dfa6`` over its three rounds. The worst setup path at slow is
a lane's class address from a stream buffer's count in ``ogee_dfa``, and a transition bank's read into its output
register in ``ogee_dfa6``. Excerpts from the sign-off reports of the builds at commit 4e0b006
(``build/signoff/B/timing/func/*/hold.rpt`` and ``setup.rpt``):

.. code-block:: text

   ogee_dfa func/fast_1p32V_m40C/hold.rpt 0.0554
   Startpoint: gen_lane[1].u_lane.gen_stream[3].u_buffer.word_0[21]$_DFF_P_
   Endpoint: gen_lane[1].u_lane.gen_stream[0].u_buffer.word_0[20]$_DFF_P_
   Path Group: core_clk
                       0.0338    0.0029    0.8237 ^ gen_lane[1].u_lane.gen_stream[3].u_buffer.word_0[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    7.3353    0.0278    0.1342    0.9579 v gen_lane[1].u_lane.gen_stream[3].u_buffer.word_0[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0279    0.0004    0.9583 v gen_lane[1].u_lane.gen_stream[0].u_buffer.word_0[20]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                           0.9583   data arrival time
                       0.0318    0.0046    0.9734 ^ gen_lane[1].u_lane.gen_stream[0].u_buffer.word_0[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.0925    0.9029   library hold time
                                           0.0554   slack (MET)
   ogee_dfa func/slow_1p08V_125C/setup.rpt 0.1471
   Startpoint: gen_lane[2].u_lane.gen_stream[2].u_buffer.count[0]$_SDFF_PP0_
   Endpoint: gen_lane[2].u_lane.class_address[0]$_SDFFE_PP0P_
   Path Group: core_clk
                       0.0877    0.0023    2.0498 ^ gen_lane[2].u_lane.gen_stream[2].u_buffer.count[0]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   15.8265    0.1260    0.4085    2.4583 ^ gen_lane[2].u_lane.gen_stream[2].u_buffer.count[0]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.1619    0.0003    9.8992 ^ gen_lane[2].u_lane.class_address[0]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                           9.8992   data arrival time
                       0.0743    0.0015   10.5577 ^ gen_lane[2].u_lane.class_address[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3564   10.0463   library setup time
                                           0.1471   slack (MET)
   ogee_dfa6 func/fast_1p32V_m40C/hold.rpt 0.0505
   Startpoint: u_core.gen_lane[1].u_lane.req_data[15]$_SDFF_PP0_
   Endpoint: u_core.gen_bank[3].u_bank.u_sram
   Path Group: core_clk
                       0.0228    0.0019    0.9006 ^ u_core.gen_lane[1].u_lane.req_data[15]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        6   51.1819    0.1391    0.2066    1.1072 ^ u_core.gen_lane[1].u_lane.req_data[15]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0616    0.0185    1.4033 ^ u_core.gen_bank[3].u_bank.u_sram/A_DIN[15] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                           1.4033   data arrival time
                       0.0223    0.0004    1.0321 ^ u_core.gen_bank[3].u_bank.u_sram/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                 0.3136    1.3528   library hold time
                                           0.0505   slack (MET)
   ogee_dfa6 func/slow_1p08V_125C/setup.rpt 0.1204
   Startpoint: u_core.gen_bank[0].u_bank.u_sram
   Endpoint: u_core.gen_bank[0].u_bank.dout_reg[20]$_DFF_P_
   Path Group: core_clk
                       0.0505    0.0003    2.3428 ^ u_core.gen_bank[0].u_bank.u_sram/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
        1    5.3712    0.0692    6.7295    9.0724 ^ u_core.gen_bank[0].u_bank.u_sram/A_DOUT[20] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                       0.1533    0.0140   10.1300 ^ u_core.gen_bank[0].u_bank.dout_reg[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.1300   data arrival time
                       0.0624    0.0015   10.7437 ^ u_core.gen_bank[0].u_bank.dout_reg[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3557   10.2504   library setup time
                                           0.1204   slack (MET)

