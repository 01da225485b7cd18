======================
Ogee-DFA design review
======================

The plan was reviewed before design work against the requirements, by working concrete cases through it. Every
fault below was shown with its failing case, and the plan was fixed before the specification was written. Rows 1 to
10 come from the review of the plan, and rows 11 to 15 from a second review of the fixed plan. Row 16 records a case
that the protocol models cannot reach. The design is built at five lanes, and the figures below are for five lanes
unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lanes 0 and 1 both run on bank 0, which the arbiter gives to them in turn. If lane 0's pointer moves on after
       a lost request, it picks s0, s1, s2, s1, s0, s1 and s1 always falls in lane 1's cycles, so s1 gets no grant in
       2,000 cycles.
     - high
     - A losing request is presented again, unchanged, until it is granted, and the pointer waits. The round-robin
       arbiter then bounds the wait to ``NUM_LANES - 1`` lost rounds. The pipeline estimate was 0.626 bytes per lane
       per cycle at six lanes and 0.618 at seven, and the rate at five lanes is measured by ``+test=random``.
     - crossbar and pipeline models (no error; a copy that withdraws the losing request fails);
       ``+test=fairness``, which runs two, three and five lanes on one bank and bounds each stream's wait between
       records
   * - 2
     - A lane issues in every cycle because one of its streams is always ready. A newly started stream never finds
       a cycle without an issue, so it never gets its first class, its two beats fill and ``s_axis_tready`` stays
       low for all 20 streams.
     - high
     - The class of the next byte is read once per byte, in the cycle of the grant. A stream with no class takes the
       class port ahead of any prefetch.
     - ``+test=first_class``, which starts a stream while the other streams of its lane and of a second lane keep
       one bank busy, and bounds the wait from its first beat to its first record to 100 cycles; the pipeline
       model cannot reach this case (row 16)
   * - 3
     - ``m_axis_tvalid`` is 1 and ``m_axis_tready`` 0 when ``core_rst_n`` falls. The read side is cleared and TVALID
       falls at an arbitrary point of the ``fabric_clk`` cycle without a transfer.
     - high
     - The report output register is cleared only by ``fabric_rst_n``. The core reset reaches the fabric side
       through the flush handshake, and the presented beat completes first.
     - ``+test=resets``, with core resets while the report port is stalled and AXI4-Stream stability checks on
       TVALID and TDATA
   * - 4
     - A transition write is at the SRAM pins at edge E. An asynchronous clear reaches the address pins 0.5 ns after
       E, inside their 0.85 ns hold window, after the write enable was sampled. The word lands in row 0.
     - high
     - Registers that drive SRAM pins are reset synchronously, so SRAM inputs change only at clock edges (completed
       by row 11).
     - ``+test=reset_write``, a core reset in a different cycle of each of 24 transition writes, then a read-back
       of the written row, its neighbours and row 0 of every bank; ``make sram-reset-cone``, which traces every SRAM
       input but the clock back through combinational logic in the synthesized and final netlists and fails on any
       flip-flop there whose ``RESET_B`` or ``SET_B`` is not tied high (390 flip-flops in the synthesized netlist,
       all tied; a copy with one request row flip-flop reset from ``core_rst_n`` fails)
   * - 5
     - Four free match-queue entries and four lookups in flight. Each returns an accepting entry whose next bank is
       ``NUM_LANES`` or more, so each needs a match and an error record, eight in all, and records are lost.
     - medium
     - A lookup makes at most one record. Kind 3 is a match after which the stream halted.
     - pipeline model (match queue never overflows); ``+test=halt_backpressure``, random tables that halt streams
       while the report port stalls in bursts
   * - 6
     - The report port carries 0.87 records per core cycle. Uniformly random entries set the accept bit in half of
       them, which caps a lane at 0.35 bytes per cycle at five lanes, and the peak run stops being peak above 17.4%
       accepts.
     - high
     - The bench tables set accept in one entry in 32 (random run) and one in 16 (peak run), and both runs hold
       ``m_axis_tready`` high. The throughput model includes the report port.
     - ``+test=random`` and ``+test=peak`` print their accept share; the peak run checks that every lane takes one
       byte a cycle over its window, less what its buffers hold, and every stream one byte in four cycles
   * - 7
     - Stream 5 has a match at offset 104 in its buffered beat. Its next beat has TKEEP 0x05 and is dropped at cycle
       t. The error leaves by t+2, ahead of the match (t+16 at the earliest), and carries no offset.
     - medium
     - A dropped beat leaves a drop marker in its stream buffer, and the lane reports it through its match queue at
       the stream's offset. The ingress error queue serves only stream IDs without a lane.
     - pipeline model (one item in flight per stream); ``+test=errors`` and ``+test=drop_order``, whose scoreboard
       compares each stream's records in order
   * - 8
     - At seven lanes, 0.70 mm2 of cells and 0.755 mm2 of macros give a core of 2,029 by 1,353 um. Four banks with
       60 um channels and 100 um corners need 2,047 um.
     - medium
     - Only the southwest corner keeps 100 um, the others 40 um (1,927 um). The bank rows are computed from the
       outline for each lane count. At five lanes the north row of three banks needs 1,450 um of a 2,108.64 um core.
     - floorplan check in CI (``make check-floorplan``), which holds the placed design to its bank rows,
       orientations, channels of at least 60 um and corner keep-outs
   * - 9
     - A 12 ns input delay on ``scan_in`` in ``capture``, against the 8.695 ns period, gives about -4.0 ns at the
       first scan flip-flop.
     - medium
     - The 12 ns scan budget applies in ``shift`` only. In ``func`` and ``capture``, ``scan_en`` and ``test_mode`` are
       held by case analysis and the scan data ports carry 30% of their chain clock's period (2.6 ns on ``core_clk``,
       3.0 ns on ``fabric_clk``). False paths there were tried first and matched no path, because ``scan_en`` at 0
       leaves no timed path from ``scan_in``, while every port still needs a delay.
     - ``signoff run --early`` on the placed design in all three modes, in CI (``make early``)
   * - 10
     - The locked ceiling of 62,000 cells lets synthesis reach 93,000 cells, 81% utilization on the planned core.
     - medium
     - None. The lock is a ceiling at twice the estimate, because synthesis settings alone move the count by half.
       The lane count is set nearest 31,000 cells, and the outline fixed at RTL freeze holds 53% utilization.
     - run record "Lane count at first synthesis" (30,883 logic cells at five lanes); utilization in the CI
       floorplan check (48.3% at the first placement)
   * - 11
     - A lane holds a transition write to bank 2, row 0x1FF. ``core_rst_n`` falls just before an edge, and the reset,
       asserted asynchronously, reaches the D inputs of the address register inside their setup window. Some row
       bits clear while the write flag stays, and a wrong row is written.
     - high
     - The core reset is synchronized on assertion and release by flip-flops without asynchronous clear, and every
       core register is reset synchronously from it.
     - ``+test=reset_write`` and ``make sram-reset-cone``, as in row 4
   * - 12
     - ``m_axis_tready`` is low, the match queue has one free entry and one lookup in flight. A drop marker reaches
       the head of another stream and its error record takes the entry reserved for the lookup's match, which
       overflows the queue.
     - high
     - A drop marker takes an issue slot, reserves a match-queue entry like a lookup and writes its record at the
       update stage.
     - pipeline model (a copy in which markers reserve nothing fails); ``+test=drop_order``
   * - 13
     - A core reset clears the write pointer close to a ``fabric_clk`` edge. The pointer synchronizer and the reset
       synchronizer capture on different edges, the read side sees the FIFO non-empty for one cycle and sends an old
       record again.
     - high
     - Either reset starts a flush handshake (``flush_req``, ``flush_ack``), and neither side uses the other's
       pointer during a flush.
     - ``+test=resets``, which also applies each reset and both at their minimum length across a record crossing
       the clocks, with every record checked in order against the reference model
   * - 14
     - A lane stops at the first beat of a configuration packet until its TLAST beat. Data for a stream of the same
       lane sits in the skid buffer ahead of the packet's next beat, its stream buffer is full, and nothing moves.
     - high
     - The lane stops only while a configuration beat is at the head of one of its stream buffers. Applied and
       skipped counts are kept per stream.
     - pipeline model (every state can drain, skid buffer not modelled); ``+test=interleave``, with a packet held
       open while its lane keeps running
   * - 15
     - The acknowledgement count is defined as commands applied in one place and as applied plus skipped in another,
       so the testbench and the RTL can disagree.
     - medium
     - ``[55:40]`` counts applied commands and ``[15:0]`` skipped ones, both saturating at 0xFFFF.
     - ``+test=config`` and ``+test=drop_order``
   * - 16
     - The pipeline model has two streams a lane, so prefetches cannot take the class port in every cycle, and the
       first-read starvation of row 2 cannot occur in it. A copy of the model that serves prefetches ahead of first
       reads passes.
     - medium
     - None in the model, which would need four streams a lane at full rate. Row 2 rests on ``+test=first_class``.
     - ``+test=first_class``, in which four of the starts are followed in their packet by two class writes, one
       of which gives the stream's first byte a new class, and then by its first bytes, under the wait bound of
       row 2 and the reference model's record check

Six-lane derivative
===================

The plan of the six-lane derivative ``ogee_dfa6`` was reviewed in the same way, with concrete cases worked through
its budgets, floorplan, clock and grid. Rows 17 to 23 hold its findings, numbered 11 to 17 in that review and in
the same order, of which rows 17 to 19 are serious. Figures in these rows are for six lanes, and results come
from the first ogee_dfa6 build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - From bank 0's pin edge to the far side of lane 5 the request and grant crossing is about 2.7 mm, where the
       plan had 2.4 mm. In ``ogee_dfa`` the request registers of the farthest lane had only 0.24 to 0.33 ns of slack
       before the ECO stage, and 0.5 mm more each way would use that up before the six-input arbiter adds its own delay.
     - high
     - The issue loop is budgeted at twice 2.7 mm and checked at the first placement. If it were short, each bank's
       arbiter would move to the centre band in its bank's column.
     - ``scripts/issue_paths.tcl``, whose table of the worst request and grant paths by bank and lane, with their
       wire lengths, is in the run record of the first ogee_dfa6 placement (worst grant loop +0.169 ns, lane 1
       through bank 0 with 1,752 um of wire, and every request path to the SRAM inputs at least +1.397 ns, so the
       arbiters stay at the bank pin edges)
   * - 18
     - The skew of ``ogee_dfa`` at release 1.0, 0.588 ns, is the 0.25 ns SRAM clock lead plus 0.34 ns by which the
       earliest SRAM clock pin arrived ahead of its aim. The derivative's tree is about 10% longer and has twelve SRAM
       clock pins, so the same method reaches 0.6 ns or more.
     - high
     - Skew is budgeted at 0.5 ns as the lead plus the SRAM error plus the flop error. The ECO stage of
       ``ogee_dfa6`` balances the SRAM clock pins on the extracted parasitics, with delay cells and a buffer ahead of
       every pin that lands more than 50 ps before its aim.
     - ``make clock-tree BLOCK=ogee_dfa6`` on the final layout, which prints the skew as SRAM lead, SRAM spread and
       flop spread; the SRAM balance of the ECO stage, which measures the pins again after each round
   * - 19
     - The records of ``ogee_dfa`` choose the lane count nearest 31,000 logic cells. Six lanes give 37,052, which
       that rule does not choose, so the derivative's size rests on no stated rule.
     - medium
     - Six lanes is stated as the definition of the derivative, and the specification's limit of 62,000 cells is
       its ceiling.
     - the derivative's row in the targets table of the README; run record "Lane count at first synthesis" (37,052
       logic cells at six lanes; 43,951 cells with buffers in the first ogee_dfa6 build)
   * - 20
     - At about 73 mW of peak power, 1.25 times peak at 1.08 V over six taps a rail is 14.1 mA a tap on average. The
       busiest tap of ``ogee_dfa`` carried 1.21 times the mean, so the derivative's busiest tap carries about 17 mA,
       where the plan had 11 mA.
     - low
     - The plan gives 14.1 mA at the mean tap and about 17 mA at the busiest. The grid is that of ``ogee_dfa``,
       with the macro straps over twelve SRAMs.
     - IR report of ``make reports BLOCK=ogee_dfa6``, with the current of every tap
   * - 21
     - The trunk runs north to the band and then east, so it grows by half the growth of the outline in each
       direction, about 180 um rather than the planned 150 um.
     - low
     - Corrected to about 190 um.
     - ``make clock-tree BLOCK=ogee_dfa6`` (the trunk grew by 286 um to 1,902 um, because the offset class maps of
       row 23 leave the band centre free and the branch point no longer steps west of the middle map)
   * - 22
     - Of the 9,121 ``core_clk`` flip-flops of ``ogee_dfa``, 1,121 lie outside the lanes. Six lanes of 1,600 then
       give 10,721, about 1,530 a chain, fewer than the plan stated.
     - low
     - Corrected to about 1,530 a chain.
     - ``make scan-shift BLOCK=ogee_dfa6`` on the final netlist (10,784 ``core_clk`` flip-flops at the first
       ogee_dfa6 synthesis, about 1,541 a chain)
   * - 23
     - The floorplan script places the north and the south row of three class maps in the same three columns, so
       each column blocks about 240 um of Metal1 to Metal4 across the band where the crossbar runs north to south.
     - low
     - The north map of each column moves west and the south map east by half a map width plus 10 um, and each
       pair stands side by side 20 um apart.
     - ``make check-floorplan BLOCK=ogee_dfa6``; global-route congestion in the run record of the first ogee_dfa6
       placement (back to back, overflow remained after 50 extra iterations and the router began to drop the
       non-default rules of clock nets; with the offset, none after 11)

Null data beats
===============

Row 24 comes from reading the beat table of release 1.2 against the AMBA AXI4-Stream Protocol Specification's
rules on byte qualifiers. It is fixed in release 1.3 by a metal-only change of both blocks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - A source sends a data beat with TKEEP 0x00 between two data beats of stream 3. Every byte of it is a null
       byte, which a stream may carry and a sink may drop, but the ingress dropped it as a TKEEP error and wrote
       an error record with code 0x0002 at the stream's next offset. A source that obeys the protocol so got error
       records for nothing.
     - medium
     - A data beat with TKEEP 0x00 on a stream with a lane is dropped as it is accepted, before the skid buffer,
       with no record and no change of offset. Every other TKEEP error, configuration beats with TKEEP other than
       0xFF and beats for stream IDs without a lane keep their outcome.
     - the null-beat phase of ``+test=errors`` (null beats between data beats, on a halted stream, 18 beats back
       to back while a stream buffer is full, with TLAST, in a configuration packet's gaps and on streams without
       a lane, and a configuration beat with TKEEP 0x00), the random runs, which mix 2 to 5% null beats in, and
       ``equiv`` and ``rtl`` of the patched layouts

Release 2.0 floorplan and clock
===============================

Rows 25 to 36 come from the review of the release 2.0 plan for peak power (lane regions in columns, sink buffers of
the tree builder, root buffers and wider balance windows). Rows 37 to 45 come from a second review of the revised
plan (lane stripes, class maps in the stripes, local trees). Both reviews worked failing cases through the
requirements and the plan only. Row 31 was met in the first run with columns: placement put lane 0's stream buffers
1.9 mm from the ingress, and the ingress paths missed setup by 23 ns before repair. Row 44's alternating map columns
split three lanes in the next run, and the maps moved to the west end of the stripes. The stripes then held every
lane in one region but overflowed the global route, so release 2.0 keeps release 1.3's floorplan and its placement
without regions. Rows 29 to 33 and 41 to 44 concern the regions and the stripes; their fixes were built and run in
the development builds recorded in the run record "Power recovery" and are not in release 2.0, where the release
1.3 floorplan covers them as before. The rows on the clock tree (25 to 28, 34 to 40) are built as given.

Rows 46 to 53 come from a third review, of three changes made after the first development builds: a gate's delay
cells behind the gate, delay cells ahead of SRAM inputs short of hold, and the trunk held as fixed wiring through
the ECO route. It worked failing cases through the requirements and the plan, and checked them against the sign-off
reports and stage logs of the builds at commit 4e0b006. Rows 46, 49, 50, 51 and 53 are open in release 2.0: its
runs met every limit, but the flow does not yet guard against these cases.

Row 54 records a fault in release 2.0's GDS that the sign-off's checks do not show, found with a strict reading of
the kit's antenna rule after the release.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - SRAM clock pins may lead by up to 0.45 ns and registers sit up to 0.30 ns early. With the routing error
       measured on release 1.3 (flop spread up to 0.431 ns) the skew reaches 0.645 to 0.731 ns, over 0.6 ns.
     - high
     - SRAM pins lead by 0.25 to 0.40 ns, and the ECO stage brings them back into their window on the extracted
       parasitics. Registers were held within 0.20 ns, which left 319 delay cells (1.23 mW), and release 2.0 holds
       them within 0.30 ns; the skew at sign-off is measured against the 0.6 ns limit.
     - ``make clock-tree`` on the final database (skew over all sinks in parts), signoff clock checks
   * - 26
     - A register group 0.30 ns early is about 0.15 ns early at fast, which turns a +0.09 ns scan hop into a hold
       miss, and paths into the group lose setup.
     - high
     - Hold repair in every mode at the tree and in the ECO stage, with the test controls freed, and at least
       0.05 ns of hold at every SRAM input at fast before the ECO stage ends.
     - signoff hold at fast, typical and slow in ``func``, ``shift`` and ``capture``; hold cells counted in the
       power breakdown
   * - 27
     - "Root buffer per group of at most 64" leaves the grouping, the root cell, the depth and the attachment
       open; read literally, 182 loads hang on one net.
     - high
     - The specification states the grouping (halving by spread), the root cell (sg13g2_buf_8), the local tree
       below it and the tree builder's tree over gates, roots and SRAM pins with fanout at most 8.
     - signoff electrical (fanout, slew, capacitance), ``make clock-tree``
   * - 28
     - The SRAM lead had two aims (0.25 ns in the derivative's section, 0.25 to 0.45 ns in the plan), so a routed
       pin at 0.62 ns ends at 0.48 or 0.24 ns depending on the reading.
     - high
     - One window, 0.25 to 0.40 ns, and one ECO aim, 0.30 ns, in the clock tree script, the ECO stage and the
       specification.
     - ``make clock-tree`` (SRAM lead and spread), the ECO stage's list of delayed SRAM pins
   * - 29
     - Column regions of identical lanes differed 1.8 times in area, so the northeast lane was filled to 63%.
     - medium
     - Stripes of equal height, each as long as its lane's cells need at a density of 0.66.
     - region areas in the floorplan log, global placement convergence, ``make lane-spread``
   * - 30
     - Whether a region keeps other cells out was open, and the strips were not sized from the shared logic.
     - medium
     - The ingress and the merge and report FIFO get regions of their own, sized from their cells. The placer
       treats every region as blocked for the cells outside it, so no region is larger than its cells need and the
       bank strips and the band between the stripes and the merge strip stay free for the shared logic. With
       oversized regions the shared cells found no room and placement stalled at an overflow of 0.6 or diverged.
     - placement log, ``make lane-spread``
   * - 31
     - Confined to columns, a lane's stream buffers and match queues are 1.2 to 1.9 mm from the ingress and the
       merge, on one-cycle loops.
     - high
     - Each lane takes a stripe from the ingress on the west to the merge on the east.
     - signoff setup at slow in every mode; timing at placement and after the tree (stage logs)
   * - 32
     - Nothing holds a bank output register within 50 um of ``DOUT``; the SRAM output timing stops at 64 fF.
     - medium
     - The bank strips stay free of lane regions, and the bank read path is timed with the SRAM's output load.
     - signoff setup at slow (bank read path), signoff electrical (capacitance on ``DOUT``)
   * - 33
     - Spares placed inside exclusive regions could not reach registers in the middle of a region.
     - medium
     - Regions are released before the spares are placed.
     - ``make spares`` (every register within 160 um of a group)
   * - 34
     - The leaf saving counted the whole leaf power, though the leaves still switch the same clock pins.
     - low
     - The plan's figures are estimates; the release 2.0 breakdown gives the measured savings.
     - signoff ``power``, ``make power-breakdown``
   * - 35
     - Without sg13g2_buf_16 the long branches need more stages, against 0.3 ns of insertion margin.
     - medium
     - The tree builder keeps sg13g2_buf_16 for the tree over the gates; local trees take sg13g2_buf_16 only
       where their loads spread beyond 300 um.
     - ``make clock-tree`` (insertion at slow)
   * - 36
     - The ``fabric_clk`` tree has no stated cells, fanout or slew.
     - low
     - It is built by the tree builder in the same call as the core tree, with the same buffers and fanout.
     - signoff electrical and port budgets on ``m_axis``
   * - 37
     - A clock gate (sg13g2_slgcp_1) reaches 150 ps of slew at 21 fF, so it cannot drive seven or eight leaf
       buffers. Built so, a gate's output slew was 1.85 ns and its registers arrived 1.3 ns late.
     - high
     - Every gate drives one buffer beside it, which drives the leaf buffers.
     - ``make clock-tree`` (slew at every clock pin), signoff electrical
   * - 38
     - Root groups are bounded by count only, and a buf_4 root over 264 x 508 um sees 129 fF.
     - medium
     - Roots are sg13g2_buf_8, and every buffer of a local tree is sized by the spread of its loads.
     - signoff electrical, ``make clock-tree``
   * - 39
     - The delay below the tree's sinks varies from 0.41 ns (small gate) to 0.81 ns (full gate), against a
       0.20 ns window, so most gates would need delay cells.
     - medium
     - Buffers sized by spread, and the balance step ahead of any group beyond the window; its cells are counted.
     - clock tree stage log (delay cells), power breakdown
   * - 40
     - The SRAM window (0.15 ns) is narrower than one delay cell (0.24 ns), so some leads cannot be brought in.
     - medium
     - The chain ends in a buffer taken as 0.14 ns, and a pin is left where no chain lands inside; the skew limit
       is the check.
     - ``make clock-tree`` (SRAM lead), ECO stage log
   * - 41
     - In ``ogee_dfa`` the trunk's run along the band's middle meets lane 2's class map.
     - high
     - The run moves north or south a row at a time to the nearest height clear of every map.
     - ``make clock-tree`` (trunk continuous and 2x wide), signoff routing
   * - 42
     - The utilization band of 53% +- 1 point is not tied to a stage, and removing clock cells could take the
       final figure below it.
     - medium
     - The placed database is held to the outline's placement figure of 47.2% within 2 points in CI, and the final
       database to the band in ``make signoff``. The final database falls to about 51% and fails the band
       (``utilization_band`` pending row). It is not padded.
     - ``make check-floorplan``, ``make utilization``, signoff
   * - 43
     - Shared logic is only softly kept out of the regions and may drift, so bank output registers may move
       away from ``DOUT``.
     - medium
     - As row 32; the bank strips belong to no region (row 30).
     - signoff setup and electrical on the bank read path
   * - 44
     - Crossbar wires do not pass every map straight: three maps share a column and 484 to 616 wires cross each
       stripe boundary.
     - medium
     - Every map stands at the west end of its stripe, so that the band east of the maps is free of macros for
       the crossing wires; routing is judged at global route.
     - global route overflow (route stage), signoff routing
   * - 45
     - The issue-path budget names release 1.3's worst pairs; in stripes one crossing reaches 2.0 to 2.7 mm.
     - low
     - The budget keeps its 3.1 ns margin; the worst issue path is reported at sign-off.
     - signoff setup at slow
   * - 46
     - With its delay cells behind the gate, a clock gate's ``CLK`` pin sees the clock up to a chain earlier, and
       an enable that starts at a port cannot be repaired. In ``ogee_dfa6`` the enable of
       ``u_ingress.u_entry_1_gate`` from ``s_axis_tdest[4]`` has 0.264 ns of setup at slow with one sg13g2_buf_4
       behind the gate, so a 0.5 ns chain there would leave about -0.10 ns.
     - high
     - Open. Timing repair cannot shorten the 3.1 ns input delay, so the balance step must hold the delay behind a
       gate to that gate's enable slack at slow less a margin and put the rest ahead of its clock pin.
     - signoff ``slack`` (setup at slow in ``func`` and ``capture``), clock tree stage log
   * - 47
     - Behind the gate a chain saves power only in cycles where the gate is closed, and the peak workload keeps
       most gates open. ``ogee_dfa6`` went from 67.31 to 67.04 mW with the move and stays above its 66.8 mW
       target.
     - medium
     - Open, and kept in the ``peak_power_ogee_dfa6`` pending row. The activity covers every pin of the final
       netlist, so the chain cells behind the gates are counted at their gated rate.
     - signoff ``power``
   * - 48
     - The clock tree stage places an SRAM clock pin's delay chain at the centre of the macro, and legalization
       moves it to a row on the far side from ``A_CLK``. The class map L3 chain ended about 146 um (``ogee_dfa``)
       and 155 um (``ogee_dfa6``) from its pin, and the pin was over 190 ps of clock slew at slow.
     - medium
     - The ECO stage buffers such pins (class maps L3 and L4 in ``ogee_dfa``, L3 in ``ogee_dfa6``). The chain should instead be placed at the ``A_CLK``
       pin, as the ECO stage does with its own SRAM clock cells.
     - ECO stage log (clock pins over 190 ps), ``make clock-tree`` (slew at every clock pin), signoff
       ``electrical``
   * - 49
     - The ECO stage's slew buffer adds a sg13g2_buf_8 stage in front of one register and does not balance it.
       In ``ogee_dfa6`` the lane 3 register ``gen_stream[1].offset[1]`` arrives at 2.534 ns, 0.145 ns after the
       next latest, which sets the skew at 0.550 ns against the plan's 0.5 ns (0.405 ns without it).
     - medium
     - Open. The tail should be cut by resizing or splitting the leaf net, or the buffered pin's delay should be
       checked against the skew limit before the stage ends.
     - signoff ``clocks`` (skew), ``make clock-tree``, ECO stage log
   * - 50
     - The SRAM clock balance and the SRAM input pads run in the same round, on estimates without the new clock
       nets' wires. After extraction the worst SRAM input hold at fast fell to 0.030 ns (``ogee_dfa``, round 1,
       three SRAM clocks delayed) and 0.001 ns (``ogee_dfa6``, round 2, nine SRAM clocks delayed).
     - high
     - Open. In release 2.0 both blocks reached the 0.05 ns aim only in the third and last round (0.060 and 0.051
       ns). With the diodes of row 54, ``ogee_dfa6`` ended its third round at 0.049 ns, so an SRAM input within
       0.02 ns of the aim now gets a pad (0.01 ns before) and the stage has four rounds. Its round with the clock
       balance (round 2) still ends at 0.049 ns, and round 3 closes it (0.061 ns). The clock balance should run
       in a round of its own, and pads should be chosen on the extraction that follows it.
     - ECO stage log (worst hold at an SRAM input after each round), signoff ``slack`` (hold at fast)
   * - 51
     - The ECO stage ends after three rounds whether or not the last one is clean, and sign-off passes any SRAM
       input between 0 and 0.05 ns. ``ogee_dfa6`` ended 1 ps above the aim.
     - medium
     - Fixed after release 2.0. The stage stops with an error when its last round leaves a timing or electrical
       miss, an SRAM input under 0.05 ns at fast or an SRAM clock pin outside its window, and keeps that database
       as ``10_eco_unclean.odb``. On the routed databases of the release 2.0 development builds it wrote the same
       DEF as before for both blocks; limited to one round (``ECO_ROUNDS=1``) on ``ogee_dfa``, it stopped with
       the SRAM input at 0.030 ns. Each round writes ``10_eco_round.odb``, so that a stage stopped within a round
       (a fourth round of ``ogee_dfa6`` once stopped with RSZ-0074 in ``repair_design``) leaves no
       ``10_eco.odb``.
     - ECO stage log (``after`` lines and the stage's exit)
   * - 52
     - An SRAM input with under 1 ns of setup at slow gets no pad, and the SRAM lead of up to 0.40 ns takes time
       from exactly those paths. In ``ogee_dfa6`` three inputs are under 1 ns (0.957 ns at bank 3 ``A_DIN[18]``
       from ``req_valid``).
     - low
     - Their hold at fast is 0.161 to 0.421 ns, and neither block left a pin without a pad. A skipped pin is
       named in the log and the stage goes on, which row 51 leaves open.
     - ECO stage log, signoff ``slack`` (setup at slow, hold at fast)
   * - 53
     - While the trunk is fixed wiring, antenna repair cannot add a diode to a trunk net without changing it, and
       the stage then stops with no other way out. ``ogee_dfa`` has about 2.3 mm of wire under the trunk rule, at twice the
       width on Metal2 to Metal4.
     - low
     - Open. Trunk antennas are settled at the route stage, where the trunk is routed. The ECO passes of
       ``ogee_dfa`` found 10, 1, 7 and 1 violations on other nets and none on the trunk.
     - signoff ``antenna``, ECO stage log
   * - 54
     - The router's antenna check, which the sign-off's ``antenna`` check runs, reads the SRAM abstracts without the
       metal inside the macros and counts a driver's diffusion wherever it joins a net. With a diffusion counted
       only from the metal that joins it to the gate, release 2.0's GDS of ``ogee_dfa`` breaks the kit's rule at
       bank 2 ``A_ADDR[1]`` and ``A_ADDR[0]`` (234 and 231 on Metal4, against 200).
     - high
     - Fixed after release 2.0 in the development builds. A diode beside every SRAM input and every cell that an
       SRAM output drives (``flow/diodes.tcl``, specification section Antenna rule); with these diodes removed from
       ``ogee_dfa``'s routed database, 118 gates inside the SRAMs reach 200 or more. Where a diode joins the pin's
       wire only through Metal5 (``ogee_dfa6``, a class-map input at 237.0 on Metal4), the join stage adds a second
       diode under the pin's lower-layer wire. No gate of either block is above 220.
     - ``make antenna-strict``, an own check of ``make signoff``, with the fault ``antenna_plate_unprotected``;
       pending row ``antenna_macro_pins``
