========================
Ogee-DFA specification
========================

Ogee-DFA runs up to 20 byte streams through deterministic finite automata held in on-block SRAM and reports the
accepting transitions as records. It is a flat block named ``ogee_dfa`` in IHP SG13G2, clocked at 115 MHz
(``core_clk``), with its report port on a 100 MHz fabric clock (``fabric_clk``) that is asynchronous to it.

The lane count ``NUM_LANES`` sizes the block and is set to 5. The parameter accepts 5 to 7. Five was chosen at the
first synthesis because its logic cell count, 30,883, came nearest the planned 31,000 cells (six lanes gave 37,052),
as recorded in the run record "Lane count at first synthesis". Each lane has its own class map, and there is one
transition bank per lane, so the block holds ten SRAM macros. Figures below are for five lanes.

Design
======

An ingress distributor takes one 64-bit AXI4-Stream beat a cycle and writes it into the buffer of the stream
named by ``s_axis_tdest``. Each lane engine interleaves its four streams. For every byte it looks up the byte's
character class in its class map, adds the class to the stream's state base and reads the next transition from one
of the transition banks through the bank crossbar. The returned entry gives the stream's next base. An entry whose
accept flag is set puts a record into the lane's match queue. The report merge takes records from the match queues
and the ingress error queue in round-robin order and writes them into the report FIFO, which carries them to
``fabric_clk`` and the report port.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Count
     - Function
   * - ingress distributor (``ogee_ingress``)
     - 1
     - two-entry skid buffer, stream decode, beat steering, TKEEP check and null-beat drop, error queue for stream IDs without a lane
   * - lane engine (``ogee_lane``)
     - ``NUM_LANES``
     - four stream buffers and contexts, class reads, issue, update, configuration, match queue
   * - class map (``ogee_class_map``)
     - ``NUM_LANES``
     - wrapper of RM_IHPSG13_1P_256x16_c2_bm_bist, inside the lane
   * - bank crossbar (``ogee_xbar``)
     - 1
     - a round-robin arbiter and forward multiplexer per bank, a return multiplexer per lane
   * - transition bank (``ogee_bank``)
     - ``NUM_LANES``
     - wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist with its output register
   * - report merge (``ogee_merge``)
     - 1
     - round robin over the match queues and the ingress error queue
   * - report FIFO (``ogee_report_fifo``)
     - 1
     - eight words from ``core_clk`` to ``fabric_clk``, Gray pointers, flush handshake, report output register

SRAMs, clock gates (``ogee_clock_gate`` around sg13g2_slgcp_1), synchronizers (``ogee_sync``) and reset
synchronizers (``ogee_reset_sync``) sit behind wrappers. Every SRAM has its BIST inputs tied to 0, ``A_DLY`` tied to
1 and ``A_BM`` tied to all ones.

Stream mapping
--------------

Stream ``s`` (the value of ``s_axis_tdest``) belongs to lane ``s[4:2]`` and occupies slot ``s[1:0]`` of that lane.
Stream IDs from ``4 * NUM_LANES`` to 31 (20 to 31) have no lane. Their beats, data and configuration alike, are
accepted and dropped, and each such beat makes one error record (code 0x0001).

Lookup
------

The state of a stream is a base ``{bank[2:0], row[8:0]}``, a rule set, a 40-bit byte offset and a halted flag.
The offset wraps to 0 after 2^40 bytes. For the byte value ``v`` at offset ``n`` the class is ``c = cmap[v][7:0]``
for rule set 0 and ``cmap[v][15:8]`` for rule set 1. The lookup reads bank ``bank`` at row ``(row + c) mod 512`` and
gets the entry ``e``.

.. list-table:: Lookup outcome
   :header-rows: 1
   :widths: 30 35 35

   * - Entry
     - Stream
     - Record
   * - ``e[11:9] < NUM_LANES``, ``e[12]`` = 0
     - base becomes ``e[11:0]``
     - none
   * - ``e[11:9] < NUM_LANES``, ``e[12]`` = 1
     - base becomes ``e[11:0]``
     - kind 0, rule ID ``e[28:13]``, offset ``n``
   * - ``e[11:9] >= NUM_LANES``, ``e[12]`` = 1
     - halts
     - kind 3, rule ID ``e[28:13]``, offset ``n``
   * - ``e[11:9] >= NUM_LANES``, ``e[12]`` = 0
     - halts
     - kind 2, code 0x0003, offset ``n``

The offset then advances by one. A lookup never makes more than one record. The bank of a lookup does not depend on
the class, so the request is known before the row addition completes. A halted stream drops its data bytes and drop
markers without counting them until a stream start command releases it. The SRAMs are not reset, so power-up
contents can hold such bases, and a core reset leaves every stream halted.

Memories and word formats
=========================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - Address
     - Word
   * - class map, 256 x 16, one per lane
     - byte value
     - ``[7:0]`` class for rule set 0, ``[15:8]`` class for rule set 1
   * - transition bank, 512 x 32, one per bank
     - row
     - ``[11:0]`` next base (``[11:9]`` bank, ``[8:0]`` row), ``[12]`` accept, ``[28:13]`` rule ID,
       ``[31:29]`` unused, written as given and never read

Any lane can read any bank. A bank performs one access a cycle, a read or a write, so a read and a write of the
same bank never meet inside the SRAM.

Lane pipeline
=============

Each lane owns one request register towards the crossbar. A stream can issue its next byte four cycles after the
previous one when its requests are granted at once, so four streams keep a lane busy in every cycle. A step takes
longer when the stream waits for a bank, for its next class behind a first read or displaced prefetch of another
stream of its lane, for the pick behind another stream of its lane, for room in the lane's match queue, or while a
configuration beat stops the lane. A byte is picked in the cycle before its request is presented, and the update cycle
of one byte is the pick cycle of the stream's next byte.

.. list-table:: Lookup of one byte, picked in cycle P and granted in cycle t
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Stage
     - Work
   * - P
     - pick
     - A rotating pointer picks one ready stream, and the request register (bank, row, stream) is loaded at the end
       of the cycle. The byte leaves the stream buffer. A stream in its update stage can be picked, and its new base
       is fed straight into the row addition.
   * - t, from P+1
     - issue
     - The request is presented to the bank arbiter and stays unchanged until it is granted. The grant returns to the
       lane in the same cycle and drives the forward multiplexer to the SRAM pins, and the bank samples the request
       at the end of the cycle. The class map pins for the stream's next byte are loaded at the end of the cycle.
   * - t+1
     - bank read
     - SRAM access into the bank output register, loaded at the end of the cycle. The class map samples its pins at
       the end of the cycle.
   * - t+2
     - return
     - The return multiplexer, selected by the grant of cycle t delayed two cycles, loads the lane's result register
       at the end of the cycle. The class of the next byte is registered at the end of the cycle.
   * - t+3
     - update
     - Next base, offset and halt flag into the stream context, record into the match queue. This is also the pick
       cycle of the stream's next byte.
   * - t+4
     - issue
     - Earliest request of the stream's next byte.

Pick
----

At the end of every cycle in which the request register is empty or its request is granted, the lane picks the next
item. A stream is ready when it is not halted, has no item in flight (or its item is in the update stage of this cycle
and does not halt it), and either its head byte has a class in the class register or a drop marker is at the head of
its buffer. The pointer starts after the stream picked last. A request that loses arbitration stays in the request
register, unchanged, until it is granted, and the pointer does not move meanwhile. The round-robin bank arbiter
therefore bounds its wait to ``NUM_LANES - 1`` lost rounds. Nothing is picked while a configuration beat is at the
head of any of the lane's stream buffers.

The match queue holds eight records. A count of reserved entries covers the records in the queue and the items in
flight from their pick to their update stage, and the lane picks only while the count is below 8. Records and items
in flight therefore never exceed eight, and a lookup or marker always finds its entry. An item that makes no record
returns its entry at the update stage, and the merge returns one with every record it takes. The room flag is a
register, so a returned entry is seen one cycle later.

A drop marker is picked like a lookup and leaves the stream buffer at the pick. It has no class and makes no bank
request. It occupies the request register for one cycle with ``req_valid`` low and counts as granted in that cycle. It
then moves through the stages with the lookups and writes its error record (code 0x0002) at the update stage, in cycle
t+3, with the stream's current offset, which does not advance. A stream has at most one item in flight and the stages
keep their order, so the records of one stream enter the match queue in the order of its bytes and markers.

Class port
----------

The class map is a single-port SRAM, read once per byte. When a lookup is granted and the stream's next byte is
already in the buffer, the class of that byte is read in the same cycle (prefetch). A stream that has no item in
flight and whose head byte has no class takes a first read, as for the first byte after a stream start or after the
buffer ran empty.

.. list-table:: Class port priority in one cycle, highest first
   :header-rows: 1
   :widths: 34 66

   * - Request
     - Rule
   * - class write
     - only in the apply cycle of a configuration command
   * - first read
     - stream with no item in flight and a head byte without a class, rotating among such streams
   * - displaced prefetch
     - stream whose lookup was granted in an earlier cycle and whose next byte has no class yet, rotating
   * - prefetch of the lookup granted in this cycle
     - the granted stream's next byte

A class read decided in cycle x loads the class map pins at the end of x. The SRAM samples them at the end of x+1,
and the class register is loaded at the end of x+2. The row addition uses only the register, so a prefetch that is
displaced by one cycle delays the stream's next pick by one cycle. No class read is made in the decode and apply cycles
of a configuration command. A class read for a stream that halts or is restarted before it completes is discarded.

Halted streams
--------------

A halted stream discards the data beat or drop marker at the head of its buffer, one beat a cycle, without a pick, a
class read or a record. Its configuration beats are applied as for any stream.

Configuration
=============

A configuration packet is a run of beats with ``s_axis_tuser`` = 1 on one stream, ended by the beat with
``s_axis_tlast`` = 1. Each beat holds one command and must have TKEEP 0xFF. A configuration beat with any other
TKEEP is skipped and counted as skipped.

.. list-table:: Commands
   :header-rows: 1
   :widths: 16 34 50

   * - Opcode ``[63:60]``
     - Fields
     - Action
   * - 1 class write
     - ``[55:48]`` byte value, ``[15:0]`` word
     - writes the lane's class map
   * - 2 transition write
     - ``[50:48]`` bank, ``[40:32]`` row, ``[31:0]`` entry
     - writes one transition bank, skipped if the bank is ``NUM_LANES`` or more
   * - 3 stream start
     - ``[11:0]`` base, ``[12]`` rule set
     - sets the stream's base and rule set, clears its offset and its halt, drops its class; skipped if the base
       bank ``[11:9]`` is ``NUM_LANES`` or more, and the stream then keeps its state
   * - other
     -
     - skipped

Bits outside a command's fields are ignored.

A configuration beat at the head of any stream buffer of a lane stops the lane from picking. Once no item is in
flight and the request register is empty, the lane applies one command in three cycles. In the first cycle it selects
the lowest slot that has a configuration beat at its head, in the second it decodes the command, and in the third it
applies it. A class write takes the class port in the apply cycle, and a stream start or a skipped command also
finishes there. A transition write is loaded into the request register in the apply cycle as a write request, is
granted like a read and finishes in the cycle after its grant, so it takes at least five cycles. The beat leaves the
stream buffer when its command finishes. The lane picks again in the next cycle unless another configuration beat is
at a head, so data of other streams, and of the same stream, may sit between the beats of a packet.

Commands of one stream are applied in order. Between the streams of one lane the lowest slot is taken first, but
software may rely only on the order within a stream.

Applied and skipped commands are counted per stream. The command of the TLAST beat finishes only when the match queue
has room for the acknowledgement, which is queued in the same cycle and clears that stream's counts. A packet without
TLAST keeps counting until a TLAST configuration beat arrives on that stream.

A read of an entry that another lane writes in the same cycle returns the old or the new word, depending on which
request the arbiter takes first. Software quiesces the streams whose entries it rewrites. A class already read for a
byte before a class write is used as read, so software writes a class map while the lane's streams are idle.

Report records and error codes
==============================

Every report beat carries one record.

.. list-table:: Record
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``[63:62]``
     - kind: 0 match, 1 acknowledgement, 2 error, 3 match after which the stream halted
   * - ``[61:57]``
     - stream ID
   * - ``[56]``
     - rule set of the stream, on error records of codes 0x0002 and 0x0003 too (acknowledgement: the rule set
       after the packet, code 0x0001: 0)
   * - ``[55:40]``
     - kinds 0 and 3: rule ID; kind 1: commands applied; kind 2: error code
   * - ``[39:0]``
     - kinds 0, 2 and 3: byte offset (see the codes); kind 1: ``[39:16]`` zero and ``[15:0]`` commands skipped

.. list-table:: Error codes (kind 2)
   :header-rows: 1
   :widths: 12 56 32

   * - Code
     - Cause
     - Offset field
   * - 0x0001
     - beat on a stream ID with no lane
     - 0
   * - 0x0002
     - data beat whose TKEEP is not 0x00, 0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F or 0xFF, dropped;
       a halted stream discards such a beat without a record
     - offset of the stream's next byte; dropped bytes are not counted
   * - 0x0003
     - lookup returned a next base with a bank of ``NUM_LANES`` or more and accept 0, stream halted
     - offset of the byte

Both acknowledgement counts saturate at 0xFFFF. Within one stream, records leave in the order of the stream's bytes,
markers and commands. Between streams and lanes the order is free.

Ingress
=======

``s_axis_tready`` comes straight from a register and is low while both entries of the skid buffer are full. A beat
accepted at edge E0 enters the skid buffer, moves from its head into the beat register towards the lanes at E1 and
into its stream buffer at E2. A beat waits at the head of the skid buffer until its stream buffer has room, so one full
stream buffer blocks the ingress for every stream (head-of-line blocking). Each stream buffer holds two beats, and its
room is judged from registers at the start of the cycle. The room does not yet count a beat in the beat register, so
beats in a row to one stream move on at most one every two cycles.

The accepted bytes of a data beat are its TKEEP's low bytes, ``s_axis_tdata[7:0]`` first. TLAST has no meaning on
data beats. A data beat with TKEEP 0x00 on a stream with a lane is a null beat: its bytes are all null bytes in the
sense of the AMBA AXI4-Stream Protocol Specification, which a stream may carry or drop. The ingress accepts it
under the usual ``s_axis_tready`` rule and drops it at that edge, so it takes no skid entry, never waits for its
stream buffer, makes no lookup and no record, and leaves the offset where it was, whether the stream is halted or
not. A configuration beat with TKEEP 0x00 is still skipped and counted, and a beat for a stream ID without a lane
still gets its error record. Beats for stream IDs without a lane go from the head of the skid buffer into the ingress error queue. It
holds four records, and the ingress stalls while it is full rather than lose one.

Report path
===========

The merge visits lanes 0 to ``NUM_LANES - 1`` and then the ingress error queue in round-robin order, and moves at most
one record a cycle through its output register into the report FIFO. The FIFO holds eight 64-bit words with
Gray-coded pointers and two-flop synchronizers. Its read side loads the report output register, which drives
``m_axis_tdata`` and ``m_axis_tvalid``. A word written into the FIFO at a ``core_clk`` edge raises ``m_axis_tvalid``
two to four ``fabric_clk`` edges later if the output register is free. A beat in the output register stays unchanged
until ``m_axis_tready`` accepts it.

While the FIFO is full, the merge output register holds one record. The merge then stalls, the match queues fill, the
lanes stop picking, the stream buffers fill and ``s_axis_tready`` falls. Eight words cover the pointer round trip of
about three cycles of each clock (56 ns, 5.6 fabric cycles), so the read side can deliver one record per
``fabric_clk`` cycle without a gap.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Clock
     - Port
     - Period
     - Registers
   * - ``core_clk``
     - ``core_clk``, south edge within 50 um of the southwest corner
     - 8.695 ns, 40 ns in shift
     - all but the report FIFO read side
   * - ``fabric_clk``
     - ``fabric_clk``, east edge
     - 10.0 ns, 40 ns in shift
     - report FIFO read side, report output register

The clocks are asynchronous. Either clock may run at any frequency up to its rated one, at any ratio to the other, and
may pause outside a reset. The only crossings are the report FIFO pointers, the flush handshake and the resets, and
each goes through a two-flop synchronizer. Clock gates are placed on wide register groups with a common enable: stream
buffer beats, FIFO words, match queue words and stream offsets. Each gate takes ``scan_en`` on its test enable.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Behaviour
     - Minimum length
   * - ``core_rst_n``
     - synchronized on assertion and on release by three flip-flops without asynchronous clear; every ``core_clk``
       register with a reset is reset synchronously from the synchronizer output
     - low for 8 ``core_clk`` cycles, both clocks running
   * - ``fabric_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer; ``fabric_clk`` registers have an
       asynchronous clear
     - low for 4 ``fabric_clk`` cycles, both clocks running

``s_axis_tready`` is low from the third rising edge of ``core_clk`` after ``core_rst_n`` falls, and the core logic is
cleared at the fourth, so the port closes its handshake one edge before the logic behind it clears. The internal
reset ends at the third edge after ``core_rst_n`` rises, and ``s_axis_tready`` rises at the fourth rising edge after
``core_rst_n`` rises, or at the fifth where the release is sampled one edge late. Registers that drive SRAM pins
change only at clock edges, so no SRAM word changes because of a reset, and no asynchronously reset flip-flop feeds
an SRAM pin. Data-only storage (stream buffers, match queue words, FIFO words, bank output data)
is not reset, and neither is the FIFO write pointer, which only the flush clears. In ``test_mode`` both reset
synchronizers are bypassed, and each reset follows its port.

The internal reset lasts as long as ``core_rst_n`` is low, shifted by three edges, and because the assertion is
sampled it may start one cycle late. Eight cycles therefore give at least seven cycles of internal reset, which
clear the four-stage lane pipeline and the two-stage crossbar return with margin. The write side of the report FIFO
enters its flush in the first cycle of the internal reset and finishes it by the handshake, whatever the reset's
length. Four fabric cycles cover the two release stages with two cycles to spare.

.. list-table:: Outcome of each reset
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core side
     - Fabric side
   * - core alone
     - Every stream is halted with rule set 0, and its applied and skipped counts are cleared. Stream buffers,
       skid buffer, match queues, error queue and lane pipelines are emptied, and the SRAM contents are kept.
       ``s_axis_tready`` is low during the internal reset. The FIFO write side enters the flush.
     - Records already in the FIFO can still be presented for at most 4 ``core_clk`` plus 3 ``fabric_clk`` cycles
       after ``core_rst_n`` falls, until the flush request reaches the read side. The beat in the output register
       completes its handshake, the read side flushes, and ``m_axis_tvalid`` stays low until new records arrive.
   * - fabric alone
     - Lanes keep running. The write side learns of the flush 2 to 3 ``core_clk`` cycles after the fabric reset
       starts, and the merge holds its records from then until the flush ends.
     - ``m_axis_tvalid`` falls at once and stays low through the flush. Records in the FIFO when the reset starts,
       and those the merge writes in the 2 to 3 ``core_clk`` cycles after it starts, are discarded.
   * - both
     - as for the core reset
     - as for the fabric reset; the flush completes after both resets have ended

The flush completes within 16 ``fabric_clk`` cycles after both resets have ended. A record is never delivered twice,
and no record that a flush discards is delivered later.

First cycle after a reset
-------------------------

After a core reset, ``s_axis_tready`` is 0 up to the fourth rising edge of ``core_clk`` after ``core_rst_n`` rises
and may be 1 from that edge, so the first beat can be accepted at the fifth edge. Every stream is halted, so only
configuration beats take effect until a stream start command. The acknowledgement of a first packet waits in the
match queue until the flush has ended. After a fabric reset, ``m_axis_tvalid`` stays 0 until the flush has ended
and a record has passed the FIFO.

Report FIFO flush handshake
---------------------------

Either reset empties the FIFO. The two sides exchange ``flush_req`` (core to fabric) and ``flush_ack`` (fabric to
core), each through a two-flop synchronizer. The write side also receives the read side's internal reset through a
two-flop synchronizer, so that it releases the flush only after the fabric reset has ended.

.. list-table:: Write side (``core_clk``)
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - RUN
     - Writes records. Goes to FLUSH on a core reset, or when ``flush_ack`` rises without a request.
   * - FLUSH
     - Stops writing and holds ``flush_req`` high. While ``flush_ack`` is high the write pointer is held at 0, and a
       hold count runs from that clear. After four cycles of the count, once the core reset and the fabric reset
       have both ended, goes to RELEASE. The count starts again while both resets are asserted together.
   * - RELEASE
     - Drops ``flush_req``. Goes back to FLUSH if the fabric reset is seen again, and to RUN when ``flush_ack`` is
       low.

.. list-table:: Read side (``fabric_clk``)
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - RUN
     - Loads the output register from the FIFO. When ``flush_req`` is high, stops reading (the beat in the output
       register completes its handshake), clears the read pointer, raises ``flush_ack`` and goes to WAIT_DROP.
   * - WAIT_REQ
     - Entered by a fabric reset with ``flush_ack`` = 1 and the read pointer 0. Goes to WAIT_DROP when
       ``flush_req`` is high.
   * - WAIT_DROP
     - Waits for four cycles of ``flush_req`` low, then drops ``flush_ack`` and returns to RUN. The count starts
       again whenever ``flush_req`` is seen high.

The write pointer has no reset. Only the flush clears it, once ``flush_ack`` shows that the read side has stopped
looking at it. Neither side uses the other side's pointer during a flush, so a pointer captured in mid-change is
never acted on.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - mission mode at 115 MHz and 100 MHz
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on both clocks
   * - ``capture``
     - 1
     - 0
     - scan capture at 115 MHz and 100 MHz

There are eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold ``core_clk`` registers and
chain 7 holds ``fabric_clk`` registers, so no chain crosses domains, and no chain ends on a synchronizer's first stage.
The chains are stitched in the layout flow. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread. The
scan port budget (12 ns in and out of the 40 ns period) applies in ``shift``. In ``func`` and ``capture``,
``scan_en`` and ``test_mode`` are held by case analysis, and the scan data ports keep the same share of the period,
2.6 ns on ``core_clk`` and 3.0 ns on ``fabric_clk``. Every ``scan_out`` leaves through a gate with ``test_mode``, so
in ``func`` it is held at 0 and its budget times no path, and in ``capture`` the last register of each chain drives
it through that gate.

Floorplan and clocking
======================

The outline is a rectangle, 3:2 wide, sized for 53% utilization counting standard cells and macros over the core. The
figures below are those of the first placement, and the outline is fixed at RTL freeze. The floorplan script sizes it
from the synthesized netlist. It adds the exact growth of every flip-flop into its scan twin, and 20% of the cells for
the clock tree, hold buffers and timing repair, which on this kit add 15 to 20%.

.. list-table:: Outline at five lanes
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Area
   * - five transition banks, 416.64 x 191.34 um each
     - 398,599 um2
   * - five class maps, 236.8 x 118.78 um each
     - 140,636 um2
   * - standard cells after synthesis, buffers removed
     - 645,763 um2
   * - one tie cell for each tied pin (10,005 cells in place of the two from synthesis)
     - 72,598 um2
   * - scan growth of 9,211 flip-flops
     - 133,700 um2
   * - reserve, 20% of the cells with scan growth
     - 170,412 um2
   * - standard cells planned
     - 1,022,473 um2
   * - core needed at 53%: (1,022,473 + 539,235) um2 / 0.53
     - 2,946,619 um2
   * - core as placed, 2,108.64 x 1,398.60 um
     - 2,949,144 um2
   * - placement figure: (1,022,473 / 1.2 + 539,235) um2 / 2,949,144 um2
     - 47.2%

The die is exactly 3:2 in steps of two rows (7.56 um). The core is inset by three rows (11.34 um) at the top and
bottom and by 24 sites (11.52 um) at the sides. The smallest such die whose core holds the area above, and fits the
north bank row with its channels and corners, is 2,131.92 x 1,421.28 um. At the first placement the standard cells
take 883,852 um2, scan flip-flops and placement repair included, and cells and macros fill 48.3% of the core.

The utilization is held at two stages. The placed design holds the cells before the growth of the tree, hold
buffers and repair, so with the macros taking a share ``m`` of the core it must fill ``m + (53% - m) / 1.2`` of the
core, 47.2% at five lanes and six, within 2 points. Placement repair and the spare cells are drawn from the reserve
at placement and take part of that tolerance. The final layout, spares included and without them, must fill 53% of
the core within 1 point. ``make check-floorplan`` holds the placed database to the first figure in CI, and ``make
utilization`` the final database to the second in ``make signoff``.

The transition banks stand flush with the north edge (three, R0, pins facing south) and with the south edge (two,
MX, pins facing north). Lanes 0 to 2 form the north row of the band between the bank rows and lanes 3 and 4 the south
row, west to east. The north row is divided into three equal columns and the south row into two, and each bank is
centred on the column of the lane with the same number. The rows are computed from the outline for the lane count.
They must keep channels of at least 60 um between banks, 100 um clear at the southwest corner for the clock entry and
40 um at the other corners. At five lanes the channels are 286 um between the north banks and 638 um between the south
banks, and every corner keeps more than 140 um.

Each class map stands on the band's centre line in its lane's column with its pins facing its lane. The map of a north
lane is mirrored (MX) just above the line, and the map of a south lane stands in R0 just below it, so where two maps
meet they stand back to back. The maps cover about half of the centre line, and the rest stays open on Metal1 to Metal4
for the crossbar wires that cross the band. The bank pin edges stay free for the arbiters and output registers.

.. list-table:: Macros at the first placement (lower left corner, um)
   :header-rows: 1
   :widths: 34 14 30 22

   * - Macros
     - Orientation
     - x
     - y
   * - banks 0, 1 and 2
     - R0
     - 154.98, 858.18, 1,560.90
     - 1,218.60
   * - banks 3 and 4
     - MX
     - 330.66, 1,385.22
     - 11.34
   * - class maps of lanes 0, 1 and 2
     - MX
     - 244.74, 947.94, 1,650.66
     - 710.64
   * - class maps of lanes 3 and 4
     - R0
     - 420.90, 1,474.98
     - 591.86

No signal crosses a macro. The logic is placed by timing-driven global placement without regions. The ingress pins
on the west edge and the report pins on the east edge draw the ingress distributor and the report FIFO to the two ends
of the band, and each bank output register must sit within about 50 um of ``DOUT`` (see Timing budget at the slow
corner). That placement splits some lanes in two, because every lane's stream buffers are drawn to the ingress and
its match queues to the merge. Release 2.0 tried regions for the lanes and kept this placement (run record "Power
recovery"). Stripes from the ingress to the merge held every lane in one region but doubled the placed wire length
and overflowed the global route. Columns, with each lane's region holding the logic that only the lane reads or
drives and each class map inside its lane, held every lane in one region with no overflow, but each lane then
reached every bank across the band through the crossbar: the global-route wire length rose by 32% and the power
estimate at the tree stage by 2.3 mW (``ogee_dfa``) and 2.8 mW (``ogee_dfa6``). One region for every lane stays open.

Every pin keeps the shape and place that release 1.3's abstract gives it. The floorplan writes each signal pin from a
table taken from that abstract (``flow/pins_BLOCK.csv``, written by ``make pin-table``), and ``make pin-check`` holds
the built abstract's pins, pin order and outline to the table.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 42 58

   * - Pins
     - Place
   * - ``s_axis_*``
     - west edge, within the band between the bank rows (y = 212.68 to 1,208.60 um)
   * - ``m_axis_*``, ``fabric_clk``, ``fabric_rst_n``
     - east edge, within the same band
   * - ``core_clk``, ``core_rst_n``
     - south edge on Metal2, 23.5 um and 35.5 um from the southwest corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south edge, in the channel between the two south banks (x = 756.88 to 1,374.80 um)
   * - ``VDD``, ``VSS``
     - TopMetal1, at the supply taps on the north and south edges (see Power grid)

``core_clk`` enters on the south edge 23.5 um from the southwest corner. Its trunk runs at twice minimum width and
spacing to the middle of the band, where it first branches. Below the branch point the clock is built as described
in Peak power, with a fanout of at most 8.
Insertion delay is at most 3.0 ns and skew at most 0.6 ns at the slow corner over every ``core_clk`` sink, SRAM clock
pins included. ``fabric_clk`` has a small local tree at the east edge.

Antenna rule
============

The kit's antenna rule limits the metal joined to a gate, summed over the layers up to each metal and divided by the
gate area, to a ratio of 200. A layer counts nothing for a gate where a diffusion, a driver's or a diode's, joins the
gate by that layer or those below it. At an SRAM input the macro's own wiring takes up to 41% of the limit. The
router's antenna check reads the SRAM abstracts, which give each input's gate area but not the metal inside the
macro, and counts a driver's diffusion wherever it joins the net, so it passes nets that break the rule.

Every SRAM input, tied inputs and clock pins included, therefore has an ``sg13g2_antennanp`` on its net beside the
pin, on the first or second row outside the macro's pin edge, and every cell input that an SRAM output drives has one
beside the cell (``flow/diodes.tcl``). The route stage places them before the first global route and again after its
repair at global route, and the ECO stage after each round's repair, for the nets that the repair made at an SRAM
edge. A net with a diode within 30 um of the pin or cell gets no second one. The router's own antenna repair adds
diodes to other nets as before.

A diode legalized away from a crowded pin edge can join the pin's wire only on Metal5, and it then protects nothing
below it. After the ECO stage a join stage (``flow/join.tcl``) reads each SRAM input's wire and finds the inputs whose
net joins no diode and no driver to the pin on Metal4 or below. Each gets a second diode under the pin's lower-layer
wire, at its point nearest the pin and at least 8 um outside the macro, and its net is routed again. An input whose
lower-layer wire stays within 8 um of the macro is left as it is, since that wire is short. ``make diode-joins``
lists the inputs left apart on the final database.

``make antenna-strict``, an own check of ``make signoff``, runs the kit's antenna deck on the final GDS, with the
gates and metal inside the macros, rewritten so that a diffusion counts only from the metal that joins it. A
cumulative ratio of up to 220 may stand; a gate above 220, or a marker of any other antenna rule, fails the check.

Power grid
==========

The grid uses Metal5 horizontal straps and TopMetal1 vertical straps. TopMetal2 belongs to the chip, and signals route
on Metal1 to Metal5.

.. list-table:: Grid as built (W is the die width)
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Shape
   * - trunks
     - TopMetal1, 12 um wide, one ``VDD`` and ``VSS`` pair 4 um apart centred on every twelfth of W, ``VDD`` to the
       west, full height to the die edges
   * - supply pins
     - on the three trunk pairs at W/6, W/2 and 5W/6, 12 um wide and 10 um deep, on the north and on the south edge,
       where the chip's TopMetal2 rails cross, one pair at each tap
   * - core straps
     - Metal5, 2.4 um wide, each rail at 30.24 um pitch (eight rows), joined to the trunks
   * - rail feeds
     - TopMetal1, 4 um wide, 30 um either side of each trunk pair, and one more pair 40 um inside each side of the
       core, joined down to the Metal1 rails
   * - macro grid
     - Metal5, 4 um wide at 20 um pitch over each SRAM, crossing its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to
       ``VDD``, ``VSS!`` to ``VSS``) and joined to the TopMetal1 straps above
   * - cell rails
     - Metal1, 0.44 um, along the rows

The rail feeds are kept narrow because a via stack fills the whole width of the strap above it on Metal2 to Metal4,
and those tracks are needed by the crossbar.

The limits are set at 1.25 times the peak-power workload (the bench run ``+test=peak``), and static drop and current
scale linearly with that workload. The checks are made at the workload itself with the limits scaled by 1/1.25.

.. list-table:: Grid limits at the peak workload
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Requirement at 1.25 x peak
     - Limit at peak
   * - static IR drop, each rail
     - 2% (21.6 mV at 1.08 V)
     - 1.6% (17.3 mV)
   * - current, every grid segment and via
     - 60% of DCCURRENTDENSITY
     - 48% of DCCURRENTDENSITY

.. list-table:: DC current limits from the kit's technology LEF (sg13g2_tech)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - DCCURRENTDENSITY AVERAGE as read
     - 60% (at 1.25 x peak)
     - 48% (at peak)
   * - Metal5
     - 2 mA/um
     - 1.2 mA/um
     - 0.96 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - 7.2 mA/um
   * - Via1 to Via4
     - 0.4 (no table)
     - 0.24 mA per cut
     - 0.192 mA per cut
   * - TopVia1
     - 1.4 (no table)
     - 0.84 mA per cut
     - 0.672 mA per cut

The LEF gives a single value on each cut layer, without a CUTAREA table. The grid check reads it as current per cut,
which matches the kit's intent (0.4 mA equals the limit of a minimum-width Metal2 to Metal5 wire). Read as current per
square micron of cut area, the limit would be 27.7 times smaller for a 0.19 um cut and 5.7 times smaller for a 0.42 um
TopVia1 cut. The kit's SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum Current Densities) gives the
via limits per via (0.4 mA on Via1 to Via4 and 1.4 mA on TopVia1), which settles the per-cut reading. The grid keeps
via arrays at least as wide as the straps they join, yet read per square micron of cut area the busiest arrays would
still exceed the limit (see the EM report of ``make reports``). That reading is reported as information only.

Peak power was estimated at 80 to 100 mW for six lanes, of which the SRAMs take about 35 mW. Five lanes draw less,
and the grid is sized for 100 mW. At 100 mW and 1.08 V each rail draws 92.6 mA at peak and 115.7 mA at 1.25 times
peak, so each of the six taps of a rail carries about 15.4 mA and 19.3 mA when they share it evenly. A resistive model
of the mesh under uniform load puts at most 20 mA into a tap, 16.5 mA into a trunk and 0.9 mA into a Metal5 strap at
1.25 times peak, with 10 mV of drop. A 12 um trunk then carries at most 1.7 mA/um and a 2.4 um Metal5 strap 0.38 mA/um,
below even the limits at peak (7.2 and 0.96 mA/um), which leaves room for the SRAM rows drawing more than their share.
These currents are estimates until the peak run gives the power on the final netlist.

Peak power
==========

Peak power is the sign-off figure at ``+test=peak`` at the slow corner (1.08 V, 125 C) over the peak window of the
testbench. Release 1.3 drew 60.51 mW in ``ogee_dfa`` and 74.31 mW in ``ogee_dfa6``. Release 2.0 must draw at least
10% less with the same testbench, workload, corner and window: at most 54.4 mW and 66.8 mW. No lane, SRAM, spare,
scan flip-flop, clock gate, function or constraint may be given up for it.

The breakdown of release 1.3 (run record "Power recovery", from the sign-off power table) puts the SRAMs at 23.8 and
28.5 mW and the registers at 16.4 and 20.3 mW. Neither changes without a change of function. The clock network
takes 12.6 and 15.1 mW, a fifth of the total, and the placement and timing repair buffers 3.9 and 5.6 mW. The clock
network is therefore where the saving must come from.

.. list-table:: Clock network of release 1.3 at the peak workload
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Cells, ``ogee_dfa``
     - mW
     - Cells, ``ogee_dfa6``
     - mW
   * - tree leaf buffers (sg13g2_buf_16)
     - 927
     - 5.51
     - 1,134
     - 5.64
   * - latency-balance delay chains
     - 850
     - 3.58
     - 1,001
     - 4.39
   * - other tree buffers
     - 1,883
     - 2.54
     - 2,130
     - 3.94
   * - dummy loads of the tree builder
     - 657
     - 0.36
     - 815
     - 0.39
   * - clock gates
     - 168
     - 0.36
     - 199
     - 0.43
   * - trunk, split and ECO clock cells
     - 112
     - 0.23
     - 144
     - 0.33

Three causes stand behind these figures. Below every clock gate the tree builder made an H-tree whose upper levels
branch by two, with sg13g2_buf_16 there and leaves of four or five registers, so that a gate's 69 registers had 25
buffers where ten would do. The 853 registers without a clock gate (1,021 in
``ogee_dfa6``) hang straight on the tree, a gate and a subtree earlier than the gated registers, and the latency
balance makes up the difference with a delay chain ahead of each of their leaf nets. Lanes that placement splits
across the band need long nets and their repair buffers.

.. list-table:: Plan for release 2.0
   :header-rows: 1
   :widths: 36 34 15 15

   * - Change
     - Cause in the breakdown
     - Expected saving, ``ogee_dfa``
     - Expected saving, ``ogee_dfa6``
   * - a local tree below every gate and root buffer: groups of at most eight sinks, each behind an sg13g2_buf_4,
       and a level of sg13g2_buf_8 above them where the groups are more than eight
     - H-tree buffers below the gates, 8.1 and 9.6 mW with their sg13g2_buf_16 levels
     - 3.5 mW
     - 3.6 mW
   * - registers without a clock gate behind a root buffer per group of at most 64, so that every register sits a
       cell and a subtree below the branch net's tree; delay only for a group more than 0.30 ns early
     - delay chains 3.6 and 4.4 mW
     - 3.2 mW
     - 3.9 mW
   * - no dummy loads in the tree
     - dummy loads 0.36 and 0.39 mW, and the load they put on the leaves
     - 0.4 mW
     - 0.4 mW
   * - SRAM clock lead allowed from 0.25 to 0.40 ns, delayed only beyond that
     - SRAM clock delay cells ahead of every SRAM after the ECO stage
     - 0.1 mW
     - 0.1 mW
   * - one placement region per lane (not adopted: measured at 2.3 and 2.8 mW more, see Floorplan and clocking)
     - repair buffers 3.9 and 5.6 mW on nets that cross the band
     - 0.5 mW
     - 0.8 mW
   * - total
     -
     - 7.7 mW (52.8 mW)
     - 8.8 mW (65.5 mW)

The savings are estimates from the breakdown: the local-tree figure takes about 1,250 sg13g2_buf_4 and sg13g2_buf_8
in place of 2,810 tree buffers, of which 927 were sg13g2_buf_16, while the leaves still switch the same clock pins,
and the delay figure keeps one buffer for each 64 registers. The registers' own clock pins, the
SRAMs and the logic stay as they are, and release 2.0's breakdown in the same run record gives the measured savings.

The registers without a clock gate are split into groups of at most 64 by halving their spread along its longer
side until each group is small enough, and each group gets an sg13g2_buf_4 at its centre, its root buffer. Below
every clock gate and root buffer the clock tree script builds a local tree: the sinks are split by halving, each half
taking a whole number of groups of eight, and each group gets a buffer at its centre, sg13g2_buf_4 for loads within
80 um, sg13g2_buf_8 within 300 um and sg13g2_buf_16 beyond. A level of such buffers is added where a net still has
more than eight loads, and every clock gate drives one buffer beside it. A gate whose registers spread over more than
1.5 mm keeps the tree builder's tree (none in ``ogee_dfa``, ten in ``ogee_dfa6``). The tree
builder then builds the tree below the trunk's branch net over the gates, the root buffers and the SRAM clock pins,
and the ``fabric_clk`` tree, in one call, with fanout at most 8.

The changed tree keeps every limit of the clock. Each group of registers (those of one gate or one leaf net) that
arrives more than 0.30 ns before the latest register gets delay cells up to 0.20 ns before it, and each SRAM clock pin
that leads the latest register by more than 0.40 ns gets them up to a lead of 0.30 ns. A gate's delay cells stand
behind the gate, between its output and the buffer beside it, where they switch only while the gate is open; ahead
of its clock pin they switched on every cycle. The gate's enable then meets a clock up to the chain's delay earlier,
which timing repair sees. The skew over every
``core_clk`` sink is then at most about 0.45 ns at the tree. A window of 0.20 ns was tried first and left 319 delay
cells drawing 1.23 mW. Routing adds to it, and the ECO stage brings SRAM clock pins
back into their window on the extracted parasitics, so 0.5 ns is planned after routing against the limit of 0.6 ns.
The larger SRAM lead gives the bank read path more time and the SRAM inputs more hold. It takes the same time from
the request paths into the SRAMs, which had 1.4 ns to spare at the first placement of ``ogee_dfa6``.

Spare cells
===========

Each block carries spare cells so that a functional fix can be made after its base layers are fixed, by changing
metal and vias only. The spares are grouped, ten cells to a group with three tie cells, and the groups are spread over
the standard-cell area so that every register has a group within about 150 um. A fix that needs a new term near a
register then finds one of each common gate close by, and its new wires stay short enough to route on the upper
signal layers through the existing wiring.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 12 22 10 56

   * - Kind
     - Cell
     - Area, um2
     - Typical use
   * - ``inv``
     - ``sg13g2_inv_2``
     - 7.26
     - inverting an enable or a flag, fixing a polarity
   * - ``buf``
     - ``sg13g2_buf_4``
     - 14.52
     - driving a longer new net, delaying a hold-critical path
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 10.89
     - gating a handshake term (valid and ready)
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 9.07
     - a three-input next-state or decode term
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 10.89
     - combining two stall or clear conditions
   * - ``aoi21``
     - ``sg13g2_a21oi_2``
     - 14.52
     - an added condition on an existing next-state term
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 9.07
     - an arbiter grant qualified by one more request
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 19.96
     - a crossbar or merge select, a hold-or-load register input
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 14.52
     - a counter bit, a Gray or parity term, a merge-order compare
   * - ``dff``
     - ``sg13g2_dfrbp_1``
     - 52.62
     - a new state bit, FIFO flag or counter bit
   * - tie cells
     - 3 x ``sg13g2_tielo``
     - 21.77
     - hold every spare input low, at most eight inputs each

A group takes 185.1 um2 by the Liberty areas. The mix follows the fixes that this design is likely to need. A next-state or handshake term
in a lane takes a NAND, NOR or AND-OR-invert gate. An arbiter or crossbar select and a term of the merge order take a
multiplexer, an OR-AND-invert gate or an XOR. A FIFO flag or a counter bit takes the flip-flop with an XOR and a
NAND. The inverter and the buffer serve polarity and drive.

Every spare input is tied low through the group's tie cells, so the spare gates hold constant outputs and draw only
leakage. The spare flip-flop has its clock, data and reset tied low, so it stays in reset and is on no clock net. Its
reset pin is the one to free first when it is put to use. Outputs are left open. No spare is a scan flip-flop, and
none is in a scan chain. Spare cells and tie nets are marked ``dont_touch`` so that repair and resizing leave them
alone. The flip-flops are marked only once the clock tree is built, because the tree builder stops on a
``dont_touch`` flip-flop. Every spare is named ``spare_gNNN_KIND``, every tie cell
``spare_gNNN_tieN`` and its net ``spare_gNNN_lowN``, so a query on ``spare_*`` finds them.

The placement stage creates the groups right after global placement, from the placed registers. The number of groups
is 2% of the logic cells counted as at synthesis (without buffers and tie cells), divided by ten. A grid is laid over
the registers with a pitch chosen to give that number of occupied squares, and each site then moves to the centre of
the registers nearest to it, so sites are closer together where registers are dense, in the lanes and the bank logic.
Each site finally moves onto its nearest register, so that no group lands over a macro, and a register that is still
more than 150 um from every site gets a group of its own. Detailed placement legalizes the groups with the rest.

.. list-table:: Spares in each block
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``ogee_dfa``
     - ``ogee_dfa6``
   * - logic cells at synthesis
     - 30,873
     - 37,307
   * - groups
     - 63
     - 80
   * - spare cells (tie cells)
     - 630 (189)
     - 800 (240)
   * - share of the logic cells
     - 2.04%
     - 2.14%
   * - area with tie cells, as placed
     - 11,659 um2
     - 14,806 um2
   * - farthest register from a group, at placement
     - 144.8 um
     - 135.4 um
   * - farthest register from a group, final layout
     - 143.1 um
     - 137.4 um

Release 1.3 builds the null-beat drop from spares near the ingress, joined by metal only as the committed
assignment gives them (``flow/patch_ogee_dfa.csv`` and ``flow/patch_ogee_dfa6.csv``). ``ogee_dfa`` uses eleven (two
inverters, five NOR2, two NAND2 and two NAND3) and ``ogee_dfa6`` ten (an inverter, five NOR2, two NAND2, a MUX2 and
an AOI21, whose tail gives the late ``has_lane`` term a shorter path). The other 619 and 790 spares stay tied.

The own check ``make spares`` finds every planned spare on the final layout, placed and ``dont_touch``. A spare
that the assignment uses must have each of its pins on the net the assignment gives it, and every other spare must
have each input on a tie net and its output unloaded. Every register must still have a group within 160 um. The list
of spares, with their cells, places, the unit of the nearest register and whether the spare is used, is part of the
hand-off views.

Timing budget at the slow corner
================================

The core period is 8.695 ns. Less 0.26 ns of setup uncertainty it leaves 8.435 ns, and data paths carry a 5% derate.

.. list-table:: Core paths (SRAM figures from the kit's Liberty, wiring estimated)
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Budget
     - Margin
   * - bank read: SRAM clock to ``DOUT``, into the bank output register
     - 6.45 ns, 6.77 ns derated
     - 1.66 ns for wire, setup and local skew; the register sits within 50 um of ``DOUT``
   * - class read: class map clock to ``DOUT``, rule set select, class register
     - 5.06 ns, 5.31 ns derated
     - 3.12 ns
   * - issue: request register, two crossings of up to about 2.0 mm (lane 4 to bank 0, lane 3 to bank 2),
       five-way arbiter, forward multiplexer to the SRAM pins, and the grant back to the lane's pick
     - about 5.3 ns derated (estimate)
     - about 3.1 ns
   * - update: result register, row addition, pick, request register
     - short; the pick moved here from the issue cycle
     -

The fabric period of 10.0 ns less 0.26 ns leaves 9.74 ns. The report output delay of 4.0 ns leaves 5.7 ns from the
output register to the east pins. The ingress input delay of 3.1 ns leaves 5.3 ns from the west pins to the skid
buffer, and ``s_axis_tready`` has the same budget out. Port delays count from the mean clock arrival at the port
registers.

Every SRAM data and address input needs hold time after the clock edge at the macro. The kit's Liberty gives the
figures below for the sharpest clock and input slews of its tables, and the requirement grows with the clock slew
at the macro.

.. list-table:: SRAM hold requirements
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -55 C)
   * - ``A_ADDR`` (both macros)
     - 0.85 ns
     - 0.34 ns
   * - ``A_DIN``, 512 x 32
     - 0.91 ns
     - 0.36 ns
   * - ``A_DIN``, 256 x 16
     - 0.74 ns
     - 0.30 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.41 ns
     - 0.19 ns

The byte masks and the BIST inputs are tied off and need nothing. That leaves 44 switching pins a bank (``A_ADDR``
9, ``A_DIN`` 32, ``A_MEN``, ``A_WEN`` and ``A_REN``) and 27 a class map (8, 16 and 3), so 5 x 44 + 5 x 27 = 355
pins at five lanes, and each gets delay cells near the macro. The hold margin at the fast corner is 0.05 ns of
uncertainty on top of the figures above.

The ECO stage repairs hold to a margin of 0.05 ns on parasitics in which the nets that a round changes are only
estimated, and the next extraction can leave an SRAM input a picosecond under it, or one that the round left alone
11 ps lower. Each SRAM input still under 0.07 ns at fast after the repair gets an sg13g2_dlygate4sd1_1 on its own
branch, provided that it has at least 1 ns of setup to spare at slow, and the stage runs up to four rounds until
every SRAM input has 0.05 ns. It stops with an error when the last round leaves it short.

Throughput
==========

The peak rate is one byte per lane per cycle. The random-table bench workload must sustain 0.6 bytes per lane per
cycle. A cycle-level model of this pipeline, with a round-robin source over all streams, uniformly random next banks
and held losing requests, gave 0.626 bytes per lane per cycle at six lanes and 0.618 at seven (estimates). It was not
run at five lanes, and the rate at five lanes is the one measured by the bench's random run. Any bubble in issue is a
defect, because the margin is small.

The report port also bounds the rate. It carries one record per ``fabric_clk`` cycle, which is 100/115 = 0.87 records
per core cycle. With a share ``p`` of lookups reaching an accepting entry, five lanes at a rate of ``r`` bytes per lane
per cycle make ``5 r p`` records per cycle, so ``r <= 0.87 / (5 p) = 0.174 / p``. The bench's tables set accept in one
entry in 32 for the random run (bound 5.6) and one in 16 for the peak run (bound 2.8), and both runs hold
``m_axis_tready`` high. Above an accept share of 17.4% the peak run would stop being peak. The random run prints
``FIGURE random_bytes_per_lane_kcycle N`` and its accept share. The peak run prints its accept share and checks that
every lane takes one byte a cycle over its window, less the 80 bytes that its stream buffers and the skid buffer can
hold, and that every stream looks up one byte every four cycles.

Protocol models
===============

Two Murphi models check the crossbar protocol and the lane pipeline at the smallest size at which requests collide:
two lanes, two banks, two streams a lane and one transition write. They run with ``make model`` (rumur, outside CI)
on two threads.

.. list-table:: Model results
   :header-rows: 1
   :widths: 20 40 14 12 14

   * - Model
     - Checks
     - States
     - Time
     - Result
   * - crossbar messages
     - one grant per bank per cycle, returned word equals the last word written before the grant, returned word
       reaches the request that was granted, held request granted within ``NUM_LANES`` rounds, pick pointer fair,
       unexpected message, deadlock (every state can drain)
     - 448,868
     - 15 s
     - no error
   * - lane pipeline
     - match queue never overflows, reservation covers every item in flight, one item in flight per stream (record
       order), first read and prefetch waits bounded, held request bounded, pick pointer fair, a transition write only
       from a stopped and empty lane, deadlock (every state can drain)
     - 2,326,640
     - 198 s
     - no error

The crossbar model passes requests, grants, retries, writes and returned words as messages between the lanes and
the bank arbiters, and treats a message that the receiver does not expect as an error. The pipeline model follows
lane 0 cycle by cycle with all its stages, stream contexts, class port, match-queue count and configuration apply,
against lane 1 reduced to a requester that presents any bank and holds a losing request.

The checks were run on deliberately broken copies of the models. A fixed-priority arbiter, a return multiplexer one
cycle early, a pick pointer that does not advance, a lane that withdraws a losing request (the case of a pointer
moving past losing requests), a pick that ignores the match queue and drop markers that reserve no entry each gave a
counterexample. A copy that serves prefetches ahead of first reads passed, because with two streams a lane prefetches
cannot come in every cycle (that takes four streams issuing at full rate). The first-read bound is therefore proven
only at two streams, and the starvation case itself rests on ``+test=first_class``.

The first run of the pipeline model gave one counterexample: a configuration packet with two class writes took the
class port for two cycles, and the other stream's first read then won the rotation, so the new stream waited three
cycles. Class writes happen only while the lane is stopped, so this is not starvation. The wait bound now counts only
cycles that the port gives to another read, and it holds: a first read waits less than ``STREAMS`` such cycles, and a
prefetch fewer than three. The bench run ``+test=first_class`` covers this case: a stream starts in rule set 1, a
class write in the same packet gives its first byte a new class, and the record of that byte shows whether the first
class read came after the write.

To write the models these points had to be settled, and the RTL follows them as stated above: the pick at the end
of the cycle before issue, including a stream in its update stage; the class register with no bypass into the
addition; the reservation test on register values; the drop marker leaving the buffer at the pick; halted streams
dropping one beat a cycle; stream buffer room judged at the start of the cycle; the TLAST beat waiting for a free
match-queue entry; and no order promised between streams that have a configuration beat at the head.

The models leave out the following. Row arithmetic, classes and rule IDs are abstract, and table contents are free
choices, so the pipeline model does not check record contents (the bench does). The pipeline model gives each stream
buffer one beat of two bytes instead of two beats of up to eight, so a prefetch across a beat boundary is not covered,
and its match queue holds two entries instead of eight, which makes the reservation bind more often. It starts with
both streams started and allows two configuration beats, at most one of them a transition write. Three details
differ from the RTL without changing a record. The model takes a byte from the buffer at its grant, where the RTL
takes it at the pick. It loads the class register one cycle after the class port is granted, where the RTL registers
the class map pins first and loads the class register two cycles after. It serves all prefetches in one rotation,
where the RTL serves displaced prefetches ahead of the prefetch of the lookup granted in the cycle. In the model a class
write never ends a packet, and a transition write or stream start always does. The model leaves out the ingress skid
buffer, the merge, the report FIFO and the resets, which the bench covers. The crossbar model has no pipeline stages
beyond the bank and return registers, and its write comes from a lane that has stopped with no read in flight. Bounds
are proven only at two streams a lane and two lanes.

Six-lane derivative ``ogee_dfa6``
=================================

``ogee_dfa6`` is the same RTL built at six lanes as a block of its own, with six lane engines, six class maps, six
transition banks and a six-by-six bank crossbar, so it holds twelve SRAM macros. Its top module holds one instance
``u_core`` of ``ogee_dfa`` with ``NUM_LANES`` = 6, and every netlist name of the derivative therefore starts with
``u_core.``. Function, ports, clocks, modes, resets, port budgets, pin edges, the scan plan and every limit are those
given above for ``ogee_dfa``, read with six lanes. Streams 0 to 23 have a lane, and beats for stream IDs 24 to 31 are
accepted, dropped and reported with error code 0x0001. ``ogee_dfa`` stays as released and can still be built.

Six lanes is the definition of the derivative, not the outcome of the sizing rule, which chose five lanes for
``ogee_dfa`` as nearest to 31,000 logic cells. The run record "Lane count at first synthesis" counted 37,052 logic
cells at six lanes, buffers and tie cells left out, and the specification's cell limit of 62,000 is the derivative's
ceiling. The first ogee_dfa6 build synthesized to 43,951 cells with the synthesis buffers, 1.480 mm2 with the macros.
Its random-table bench run (``+test=random``) gave 627 bytes per lane per 1000 cycles, against the specification's
600.

.. list-table:: Files and build of the derivative
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``ogee_dfa6``
   * - top module
     - ``rtl/ogee_dfa6.v``
   * - design description
     - ``designs/ogee_dfa6.json``, which gives the testbench the define ``OGEE_DFA6`` so that it instantiates
       ``ogee_dfa6``; the testbench overrides no parameter
   * - sign-off configuration
     - ``signoff/ogee_dfa6.toml``, which includes the specification's limits in ``signoff/ogee_dfa6.limits.toml``
   * - build folder
     - ``build/ogee_dfa6``
   * - make targets
     - every target with ``BLOCK=ogee_dfa6`` (the default is ``BLOCK=ogee_dfa``)

Outline
-------

The floorplan script derives the outline from the synthesized netlist by the rule given in Floorplan and clocking.
The figures are those of the first ogee_dfa6 build.

.. list-table:: Outline at six lanes
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Area
   * - standard cells after synthesis, buffers removed, one tie cell for each tied pin
     - 855,112 um2
   * - scan growth of 10,874 flip-flops
     - 157,838 um2
   * - reserve, 20% of the cells with scan growth
     - 202,591 um2
   * - standard cells planned
     - 1,215,541 um2
   * - six transition banks (416.64 x 191.34 um) and six class maps (236.8 x 118.78 um)
     - 647,082 um2
   * - core needed at 53%: (1,215,541 + 647,082) um2 / 0.53
     - 3,514,383 um2
   * - core as placed, 2,301.60 x 1,527.12 um
     - 3,514,819 um2
   * - placement figure: (1,215,541 / 1.2 + 647,082) um2 / 3,514,819 um2
     - 47.2%

The die is 2,324.70 x 1,549.80 um (3,602,820 um2), exactly 3:2 in steps of two rows, with the core inset by three
rows at the top and bottom and by 24 sites at the sides. ``ogee_dfa`` measures 2,131.92 x 1,421.28 um.

Macros and pins
---------------

Three transition banks stand flush with the top of the core (R0, pins facing south) and three flush with the bottom
(MX, pins facing north). Each is centred on one of the columns at W/6, W/2 and 5W/6 of the core width, and the
westernmost south bank is kept at least 100 um from the southwest corner for the clock entry. The channels between
banks are 350.88 um, and every corner keeps more than 170 um.

The class maps of lanes 0 to 2 form the north row (MX, pins up into their lanes) and those of lanes 3 to 5 the south
row (R0, pins down). The rows stand four rows apart about the band's centre line (y = 774.90 um). Both rows have
three maps in the same columns, and a pair standing back to back would block Metal1 to Metal4 for about 240 um across
the band, which the crossbar crosses north to south. The north map of each column is therefore moved west and the
south map east by half a map width plus 10 um (128.4 um), and the two stand side by side 20 um apart. With the pairs
back to back, the global route of the first ogee_dfa6 build did not clear its overflow in 50 extra iterations. With
the offset it cleared after 11 extra iterations, at 43.77% usage on Metal2, 47.67% on Metal3, 15.63% on Metal4 and
14.92% on Metal5.

.. list-table:: Macros at the first ogee_dfa6 placement (lower left corner, um)
   :header-rows: 1
   :widths: 34 14 30 22

   * - Macros
     - Orientation
     - x
     - y
   * - banks 0, 1 and 2
     - R0
     - 187.14, 954.66, 1,721.70
     - 1,347.12
   * - banks 3, 4 and 5
     - MX
     - 187.14, 954.66, 1,721.70
     - 11.34
   * - class maps of lanes 0, 1 and 2
     - MX
     - 148.74, 915.78, 1,683.30
     - 782.46
   * - class maps of lanes 3, 4 and 5
     - R0
     - 405.54, 1,172.58, 1,940.10
     - 648.56

The pins keep the edges and rules of ``ogee_dfa``. The ingress and report pins lie within y = 212.68 to 1,337.12 um,
and the scan and test pins within x = 613.78 to 944.66 um, the channel between the first two south banks.

Timing budget
-------------

The longest request and grant crossing, from a bank's pin edge to the far side of the farthest lane, grows to about
2.7 mm (bank 0 to lane 5), and the arbiter and the forward multiplexer take six inputs. The issue loop is budgeted at
twice 2.7 mm and checked at the first placement with ``scripts/issue_paths.tcl``, which lists the worst request and
grant path of every bank and lane pair with its wire length. Had the loop been short, each bank's arbiter would have
moved to the centre band in its bank's column. Every path of the loop has positive slack at the first placement, before any timing
repair, so the arbiters stay at the bank pin edges.

.. list-table:: Issue paths at the first ogee_dfa6 placement (slow corner, placement estimates, before timing repair)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Lane and bank
     - Wire
     - Slack
   * - grant loop, worst
     - lane 1, bank 0
     - 1,752 um
     - +0.169 ns
   * - grant loop, next
     - lane 4, bank 3
     - 1,562 um
     - +0.173 ns
   * - request to the SRAM inputs, worst
     - lane 0, bank 2
     - 3,448 um
     - +1.397 ns

Clocking and skew
-----------------

``core_clk`` enters at the southwest corner as in ``ogee_dfa``. The trunk runs north to the middle of the band and
then east to the branch point, at twice minimum width and spacing up to the first branch. The offset class maps leave
the middle of the band free, so the branch point sits at its centre (1,162.32, 774.90 um) instead of stepping west of
the middle map. The first ogee_dfa6 build has four trunk buffers and 1,902 um of trunk to the branch point, against
three buffers and 1,616 um in ``ogee_dfa``. At the clock tree stage (placement estimates) it reached an insertion
delay of 2.697 ns with 0.467 ns of skew, and at global route 2.580 ns with 0.497 ns.

The limits are unchanged, 3.0 ns of insertion and 0.6 ns of skew over every ``core_clk`` sink. The skew is planned at
0.5 ns in three parts. Up to release 1.3 the SRAM clock pins were aimed 0.25 ns before the latest flip-flop, which
shortens the bank read path and eases the SRAM input hold. From release 2.0 they may lead by 0.25 to 0.40 ns (see
Peak power), and the table below gives release 1.3's budget.

.. list-table:: Skew budget at the slow corner
   :header-rows: 1
   :widths: 22 52 26

   * - Part
     - Meaning
     - Budget
   * - SRAM clock lead
     - aim of every SRAM clock pin ahead of the latest flip-flop
     - 0.25 ns
   * - SRAM error
     - spread of the SRAM clock arrivals about their aim
     - 0.25 ns for both errors
   * - flop error
     - flip-flop arrivals later than the tree's aim
     - 0.25 ns for both errors
   * - skew
     - over every ``core_clk`` sink, SRAM clock pins included
     - 0.5 ns planned, 0.6 ns limit

The clock tree check (``make clock-tree``) prints the skew in parts: the SRAM lead (latest flip-flop minus latest
SRAM clock pin), the SRAM spread (latest minus earliest SRAM clock pin) and the flop spread (latest minus earliest
flip-flop). With a flip-flop as the latest sink and an SRAM clock pin as the earliest, as intended, the skew is the
lead plus the SRAM spread, and the flop spread sets it only where it is larger.

The tree sets the lead on placement estimates. The ECO stage measures every SRAM clock pin again on
the extracted parasitics. Up to release 1.3 a pin that landed more than 50 ps before its aim got an sg13g2_buf_4
(taken as 0.14 ns) and as many sg13g2_dlygate4sd1_1 delay cells (taken as 0.24 ns each) as bring it nearest its aim,
and the next extraction measured it again. From release 2.0 the same cells are added to a pin that leads the latest
register by more than 0.40 ns, aimed at a lead of 0.30 ns. Since release 1.2 the ECO stage does this for both
blocks. The figures below are those of releases 1.2 and 1.3. On ``ogee_dfa`` it delayed all ten
SRAM clock pins, which were 0.07 to 0.33 ns early, and skew fell from 0.588 ns to 0.345 ns (SRAM lead 0.186 ns, SRAM
spread 0.074 ns, flop spread 0.345 ns), so the flops set it there too.

On the first ogee_dfa6 build nine SRAM clock pins were 0.087 to 0.261 ns early on the routed database, and after
three ECO rounds none is more than 50 ps early. The clock-tree check then reads 2.429 ns of insertion and 0.431 ns of
skew: an SRAM lead of 0.115 ns, an SRAM spread of 0.144 ns and a flop spread of 0.431 ns, which sets the skew.

Power grid and taps
-------------------

The grid follows the rules given in Power grid, with the trunks and taps at the same fractions of the derivative's
die width and the Metal5 macro grid over all twelve SRAMs. The limits at the peak workload are unchanged. Peak power
is planned at about 73 mW (60.4 mW for ``ogee_dfa`` at release 1.0), which at 1.25 times peak and 1.08 V is 84.5 mA a
rail. The busiest tap is taken at 1.21 times the mean, the ratio that the IR report gives for the busiest
tap of ``ogee_dfa`` on the release 1.0 layout.

.. list-table:: Peak power, and current per tap at 1.25 x peak with six taps a rail
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured by ``make reports BLOCK=ogee_dfa6``, release 1.2 build
   * - peak power (``+test=peak``)
     - about 73 mW
     - 74.80 mW, of which the SRAMs 28.53 mW
   * - mean tap current
     - 14.1 mA
     - 14.43 mA on either rail
   * - busiest tap current
     - about 17 mA
     - 17.15 mA, the middle north VDD tap (1.19 x the mean)

Scan
----

The eight chains are those of ``ogee_dfa``, with chain 7 on ``fabric_clk``. Chains 0 to 6 were planned at 10,721
``core_clk`` flip-flops, about 1,530 a chain. The first ogee_dfa6 build has 10,874 flip-flops at synthesis, of
which 90 are on ``fabric_clk``, so chains 0 to 6 hold about 1,541 each.
