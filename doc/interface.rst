=======================
Ogee-DFA interface
=======================

Ogee-DFA takes byte streams and configuration packets on an AXI4-Stream slave port on ``core_clk`` and returns
match, acknowledgement and error records on an AXI4-Stream master port on ``fabric_clk``. It has no register
interface, because software configures it with packets on the ingress port. Record, command and error formats are
those of the Ogee-DFA specification (sections "Configuration" and "Report records and error codes"). ``NUM_LANES``
is 5 (the parameter accepts 5 to 7), so streams 0 to 19 have a lane and streams 20 to 31 have none.

Ports
=====

Budgets are the external delays on the 8.695 ns ``core_clk`` period and the 10.0 ns ``fabric_clk`` period, counted
from the mean clock arrival at the port registers. Every input is driven by an sg13g2_buf_4 and every output drives
10 fF.

.. list-table:: Ingress, AXI4-Stream slave on ``core_clk``, west edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use and timing
   * - ``s_axis_tdata``
     - in
     - 64
     - data bytes (``[7:0]`` first) or one command; input delay 0 to 3.1 ns
   * - ``s_axis_tkeep``
     - in
     - 8
     - valid bytes, contiguous from byte 0; input delay 0 to 3.1 ns
   * - ``s_axis_tlast``
     - in
     - 1
     - ends a configuration packet, ignored on data beats; input delay 0 to 3.1 ns
   * - ``s_axis_tdest``
     - in
     - 5
     - stream ID; input delay 0 to 3.1 ns
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on every beat of a configuration packet; input delay 0 to 3.1 ns
   * - ``s_axis_tvalid``
     - in
     - 1
     - input delay 0 to 3.1 ns
   * - ``s_axis_tready``
     - out
     - 1
     - straight from a register; output delay 0 to 3.1 ns

.. list-table:: Report, AXI4-Stream master on ``fabric_clk``, east edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use and timing
   * - ``m_axis_tdata``
     - out
     - 64
     - one record a beat, straight from the report output register; output delay 0 to 4.0 ns
   * - ``m_axis_tvalid``
     - out
     - 1
     - straight from the report output register; output delay 0 to 4.0 ns
   * - ``m_axis_tready``
     - in
     - 1
     - input delay 0 to 4.0 ns

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 22 8 20 50

   * - Port
     - Dir
     - Edge
     - Use
   * - ``core_clk``
     - in
     - south, 23.5 um from the southwest corner
     - 115 MHz (8.695 ns), 25 MHz in shift, driven by an sg13g2_buf_8
   * - ``core_rst_n``
     - in
     - south, 35.5 um from the southwest corner
     - active low, asynchronous to ``core_clk``, at least 8 ``core_clk`` cycles
   * - ``fabric_clk``
     - in
     - east
     - 100 MHz (10.0 ns), 25 MHz in shift, asynchronous to ``core_clk``, driven by an sg13g2_buf_8
   * - ``fabric_rst_n``
     - in
     - east
     - active low, asynchronous, at least 4 ``fabric_clk`` cycles

.. list-table:: Test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use and timing
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate; 0 in ``func`` and ``capture``
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift`` and ``capture``, bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``; 12 ns of 40 ns in ``shift``, 30% of
       the period in ``func`` and ``capture``
   * - ``scan_out``
     - out
     - 8
     - chain outputs; 12 ns of 40 ns in ``shift``, 30% of the period in ``func`` and ``capture``; 0 in the RTL

The ingress pins lie on the west edge and the report pins on the east edge, between the two rows of transition banks.
The test pins lie on the south edge between the two south banks. ``VDD`` and ``VSS`` are TopMetal1 pins, 12 um wide,
at x = W/6, W/2 and 5W/6 on the north and south edges, where W is the die width (2,131.92 um at the first placement).
In ``func`` the testbench holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0.

Ingress port
============

A beat transfers at a rising edge of ``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle. A beat is steered to the stream named by
``s_axis_tdest``: stream ``s`` belongs to lane ``s[4:2]``, slot ``s[1:0]``.

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Outcome
   * - data (``tuser`` = 0), TKEEP 0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F or 0xFF
     - the TKEEP bytes are looked up in order, byte 0 first, each at the stream's next offset
   * - data, TKEEP 0x00 (null beat)
     - accepted and discarded at the port without a record; the offset does not advance, halted or not
   * - data, any other TKEEP
     - the beat is dropped; one error record, code 0x0002, at the stream's next offset, in order with the stream's
       match records; the offset does not advance; no record while the stream is halted
   * - configuration (``tuser`` = 1), TKEEP 0xFF
     - one command, applied in stream order
   * - configuration, any other TKEEP
     - skipped and counted as skipped
   * - any beat on stream 20 to 31 (``4 * NUM_LANES`` to 31)
     - accepted and dropped; one error record, kind 2, that stream ID, rule set 0, code 0x0001, offset 0

A data beat whose bytes are all null (TKEEP 0x00) carries nothing under the AMBA AXI4-Stream Protocol
Specification's rules on byte qualifiers, so the ingress drops it as it is accepted. It never enters the skid
buffer, so it does not wait for its stream buffer, and a run of null beats streams at one a cycle while
``s_axis_tready`` is 1. This holds only on a stream with a lane: a null beat on stream 20 to 31 gets its error record,
code 0x0001, as any beat there. ``s_axis_tlast`` on a data beat has no effect. A class write goes to the class map of the lane that owns the stream,
and a transition write to any bank. A stream start acts on its own stream only.

``s_axis_tready`` falls when the two-entry skid buffer behind the port is full. A beat waits there until the buffer of
its stream has room, so a full stream buffer holds back the beats of every stream (head-of-line blocking), and beats
in a row to one stream move on at most one every two cycles. Each stream buffer holds two beats.

Report port
===========

A record transfers at a rising edge of ``fabric_clk`` where ``m_axis_tvalid`` and ``m_axis_tready`` are both 1.
Once ``m_axis_tvalid`` is 1, it and ``m_axis_tdata`` stay unchanged until the transfer, through any core reset. Only
a fabric reset takes ``m_axis_tvalid`` low without a transfer. ``m_axis_tvalid`` does not depend on
``m_axis_tready``.

Within one stream, records leave in the order of the stream's bytes, dropped beats and configuration packets. Each
byte looked up at offset ``n`` gives at most one record, with offset ``n``. Between streams the order is free to
software. The testbench also holds the design to two cycle-level rules of the specification (sections "Pick" and
"Report path"): within a lane, ready streams are picked in rotation starting after the last pick, and the merge
visits its queues in rotation, so two lanes fed alike give the same record sequence, apart from the lane bits of the
stream ID. Two lanes are fed alike when they start from the same state, get the same beats a fixed number of cycles
apart, hold the same class map and the same transition entries apart from the bank number, and meet no bank
conflict. The ingress takes one beat a cycle, so two lanes never get a beat in the same cycle, and a bank conflict
between lanes changes their timing.

Contention and special cases
============================

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two lanes request one bank in the same cycle
     - The bank's round-robin arbiter grants one, and the other presents the same request again until it is granted,
       after at most ``NUM_LANES - 1`` lost rounds. Only timing changes, never a record.
   * - a transition write and a read of the same entry by another lane, requested in the same cycle
     - The read returns the old or the new entry, whichever the arbiter takes first (order free). A read granted in
       any later cycle returns the new entry.
   * - writes of one transition entry or class word from different streams
     - The word of the write applied last stays. Which write is last is free.
   * - transition write and the writing lane's own lookups
     - The lane applies the write only after all its lookups in flight have returned, so its own later lookups see
       the new entry.
   * - class map port: class write and class reads in one cycle
     - The class write wins, then a first read (a stream with no lookup in flight, rotating), then a prefetch
       displaced from an earlier cycle (rotating), then the prefetch of the lookup granted in the cycle. A class
       already read before a class write stays in use for its byte (old word), so class maps are written while the
       lane's streams are idle.
   * - two streams of one lane with a configuration beat at the head
     - Both packets are applied, one command at a time. The lane takes the lowest slot first, but the order
       between the streams is not promised to software, only the order within each stream.
   * - records of several lanes and the error queue
     - The merge takes one record a cycle, visiting lanes 0 to 4 and then the error queue in round-robin order. The
       order between streams is free.
   * - report FIFO full
     - The merge stalls, then the match queues fill, the lanes stop issuing, the stream buffers fill and
       ``s_axis_tready`` falls. No record is lost.
   * - report FIFO empty
     - ``m_axis_tvalid`` is 0.
   * - one stream buffer full
     - The beat for it waits at the head of the skid buffer and ``s_axis_tready`` falls for every stream
       (head-of-line blocking).
   * - error queue full (four records for stream IDs without a lane)
     - ``s_axis_tready`` stays low until the merge takes one. No record is lost.

.. list-table:: Errors and unusual input
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - stream ID without a lane
     - As in the beat table. Nothing is applied, not even a configuration beat.
   * - unknown opcode, transition write with a bank of ``NUM_LANES`` or more, or a configuration beat with
       TKEEP other than 0xFF
     - skipped, counted in ``[15:0]`` of the acknowledgement
   * - stream start with a base bank of ``NUM_LANES`` or more
     - skipped and counted; the stream keeps its state, halted or not
   * - configuration packet without TLAST
     - The commands are applied as they come and the counts keep growing. The acknowledgement comes with the next
       TLAST configuration beat on that stream. Both counts saturate at 0xFFFF.
   * - data beats between the beats of a configuration packet, on the same or other streams
     - They are looked up normally. The lane stops only while a configuration beat is at the head of one of its
       stream buffers.
   * - null data beat (TKEEP 0x00) on a stream with a lane
     - Discarded at the port without a record, with or without TLAST, halted or not, between the beats of a
       configuration packet too. The offset does not advance.
   * - halted stream (after a core reset, or after a lookup whose next base has a bank of ``NUM_LANES`` or more)
     - Its data beats, and data beats with a TKEEP error, are discarded one a cycle without a record and do not
       advance the offset. Configuration beats are applied. A stream start releases the halt and clears the offset
       to 0.
   * - lookup reaching a next base with a bank of ``NUM_LANES`` or more
     - One record: kind 3 with the entry's rule ID if it accepts, else kind 2 with code 0x0003; offset of that
       byte. The stream halts.
   * - SRAM contents after power-up
     - undefined; a core reset does not change them

Resets
======

.. list-table:: Reset outcomes seen at the ports
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Ingress port
     - Report port
   * - ``core_rst_n`` alone
     - ``s_axis_tready`` is 0 from the third rising edge of ``core_clk`` after ``core_rst_n`` falls, one edge before
       the logic behind it is cleared, and rises at the fourth rising edge after ``core_rst_n`` rises, or at the
       fifth where the release is sampled one edge late. Beats held in the block are lost. Every stream is halted
       with rule set 0, and its applied and skipped counts are cleared. The SRAM contents are kept.
     - Records already in the report FIFO can still be presented for at most 4 ``core_clk`` plus 3 ``fabric_clk``
       cycles after ``core_rst_n`` falls. A beat presented by then completes its handshake unchanged. The other
       records are lost, and ``m_axis_tvalid`` then stays 0 until a record written after the reset arrives.
   * - ``fabric_rst_n`` alone
     - unaffected, though it may stall while the flush holds the merge
     - ``m_axis_tvalid`` falls at once, asynchronously, and stays 0 until the flush has ended. Records in the
       report FIFO and the output register when the reset starts are lost, and so are those written into the FIFO
       in the 2 to 3 ``core_clk`` cycles after it starts. Later records are delivered after the flush, in order.
   * - both
     - as for ``core_rst_n`` alone
     - as for ``fabric_rst_n`` alone, with no record from before either reset

The flush ends within 16 ``fabric_clk`` cycles after both resets have ended. No record is delivered twice, and no
record that a flush discards is delivered later.

In ``test_mode`` both reset synchronizers are bypassed. ``s_axis_tready`` is 0 from the first rising edge of
``core_clk`` at which ``core_rst_n`` is low, a beat taken at that edge is lost, and ``s_axis_tready`` rises at the
first edge after ``core_rst_n`` rises.

.. list-table:: First cycle after each reset
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - First access
   * - core
     - A beat offered from the first cycle after ``core_rst_n`` rises is accepted at the first edge where
       ``s_axis_tready`` is 1, at the earliest the fifth rising edge after ``core_rst_n`` rises. Only configuration
       beats take effect until a stream start. The acknowledgement of that packet leaves once the flush has ended.
   * - fabric
     - ``m_axis_tready`` may be 1 from the first cycle after ``fabric_rst_n`` rises. The first record is presented
       once the flush has ended and the record has passed the FIFO.
   * - both
     - as for each of them

Verification notes
==================

The testbench compares, for each stream, the sequence of records with a reference model and leaves the order between
streams free, except in the pick-order, merge-order and twin-lane checks named above and one more check of the
first-class run. After a core reset it runs the same sequence of stream starts, drop markers, a one-command packet
and single bytes on each lane in turn, one lane at a time, and every lane must give records of the same kinds and
slots, in the same order, as lane 0. A reset is applied for its minimum length with both clocks running. The
random-table run measures the bytes looked up per lane per 1000 core cycles over the five lanes, which must reach 600.
