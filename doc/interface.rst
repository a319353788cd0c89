=====================================
UFS command tracer: interface
=====================================

The tracer has four lane ports on the south edge, the trace output on the east edge and the
register port on the north edge. Clocks, resets and test controls of the core enter on the west
edge. This document gives what is seen at the ports and registers.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.3 GHz (769 ps); the block also runs at the chip's 1.175 GHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rxclk_h0``, ``rxclk_h1``, ``rxclk_d0``, ``rxclk_d1``
     - in
     - 1 each
     -
     - recovered lane clocks, 291.52 MHz
   * - ``rst_h0_n`` ... ``rst_d1_n``
     - in
     - 1 each
     - asynchronous
     - lane resets, active low
   * - ``lane_h0_data`` ... ``lane_d1_data``
     - in
     - 36 each
     - own lane clock
     - four symbols, symbol i in bits 9i+8:9i with the K flag in bit 9i+8
   * - ``lane_h0_valid`` ... ``lane_d1_valid``
     - in
     - 1 each
     - own lane clock
     - the lane word is valid
   * - ``trace_data``
     - out
     - 256
     - ``clk_core``
     - record
   * - ``trace_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered
   * - ``trace_ready``
     - in
     - 1
     - ``clk_core``
     - the trace memory controller takes the record
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 125 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13 each
     - the chain's clock
     - chains 0 to 7 on ``clk_core``, 8 to 11 on ``rxclk_h0``, ``rxclk_h1``, ``rxclk_d0``, ``rxclk_d1``, 12 on ``clk_reg``

Lane ports
----------

A lane word is taken on the rising edge of its lane clock while ``lane_*_valid`` is high. The
symbol coding is given in the specification. The two lanes of one direction are independent ports,
with their own clocks and resets. A lane word is dropped while the lane's reset or the core reset
is asserted, on the first two rising edges of the lane clock after either reset ends (the lane's
reset synchronizer), and until the core's SRAM sweep has ended. The first word taken after a lane
reset is the one on the third rising edge.

Trace port
----------

The block offers a record with ``trace_valid`` high and ``trace_data`` stable. A record is
transferred on a rising edge of ``clk_core`` at which both ``trace_valid`` and ``trace_ready`` are
high. ``trace_valid`` never falls before the transfer. ``trace_ready`` may change in any cycle,
whether or not a record is offered, and records are never lost or repeated at the port. The only
exception is a core reset, which empties the trace buffer and lowers ``trace_valid`` within two core clock edges. Records
leave in the order in which they were written into the trace buffer. ``trace_valid`` is low while
the core is in reset and during the sweep.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. The processor raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is high. The
block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read. The processor
then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may start once ``reg_ack``
is low.

Each step of the handshake falls on an exact rising edge of one clock, at any ratio of the two clock
periods. With the specified clocks, ``reg_ack`` rises four ``clk_reg`` cycles after the edge that
takes the request. A read of a LUN queue word is acknowledged once its SRAM read is done, so its
second step is later.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the block takes a request
     - the first ``clk_reg`` edge at which ``reg_req`` is high, once ``reg_ack`` is low and at least two
       ``clk_reg`` edges after the core released the previous access
   * - the core performs the access and acknowledges it
     - the fourth core edge after the edge that took the request; for a ``LUN_QUEUE`` read, the eighth
       or ninth as the next issue slot falls, two more for each issue slot taken first by the clear of
       a reused tag's old LUN queue slot, at most six in a row, so the 21st at the latest
   * - ``reg_ack`` rises, with ``reg_rdata`` valid for a read
     - the fourth ``clk_reg`` edge after the core's acknowledge
   * - the core releases the access
     - the third core edge after the ``clk_reg`` edge before ``reg_ack`` rises
   * - ``reg_ack`` falls
     - the second ``clk_reg`` edge at which ``reg_req`` is low

``reg_ack`` comes from a flop. It falls at the first ``clk_reg`` edge after ``rst_reg_n`` or
``rst_core_n`` is asserted, and stays low while either is asserted and during the sweep. A request
that is held across a core reset is performed once the sweep has ended. A request that is in progress when ``rst_reg_n`` is asserted is abandoned. Its write may or may not have been
performed, and a request raised again after the reset is performed once.

Registers
=========

Every register is 32 bits wide. Reads of unmapped addresses return 0, and writes to them and to
read-only registers are ignored. Bits that the map does not define read as 0, and writes to them are
ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0000h
     - ``ID``
     - read
     - 55465452h
     - block identifier
   * - 0004h
     - ``CONFIG``
     - read
     - ``WINDOW_ENTRIES``
     - bits 7:0 the number of window table entries
   * - 0008h
     - ``STATUS``
     - read
     - 0
     - bits 15:8 windows in use, bits 24:16 every record not yet taken at the trace port, at most 256
       in all
   * - 0010h
     - ``CONTROL``
     - read, write
     - 1
     - bit 0 enables records; with it clear, correlation goes on and no record is written
   * - 0014h
     - ``TYPE_FILTER``
     - read, write
     - 3FFFh
     - one enable bit for each record class below
   * - 0018h
     - ``LUN_FILTER``
     - read, write
     - 0
     - bit 8 enables the filter, bits 7:0 the LUN; when enabled, UPIU records of other LUNs are
       not written
   * - 0100h to 013Ch
     - ``h2d`` counters
     - read, clear on write
     - 0
     - see below
   * - 0140h to 017Ch
     - ``d2h`` counters
     - read, clear on write
     - 0
     - see below
   * - 0200h to 0228h
     - global counters
     - read, clear on write
     - 0
     - see below
   * - 1000h to 2FFCh
     - ``LUN_QUEUE``
     - read
     - undefined until written by traffic, 0 after the sweep
     - the mirror word of LUN n, slot s at 1000h + 4 x (64 x n + s)

Record classes of ``TYPE_FILTER``: bit 0 NOP OUT (00h), 1 COMMAND (01h), 2 DATA OUT (02h), 3 TASK
MANAGEMENT REQUEST (04h), 4 QUERY REQUEST (16h), 5 NOP IN (20h), 6 RESPONSE (21h), 7 DATA IN (22h), 8
TASK MANAGEMENT RESPONSE (24h), 9 RTT (31h), 10 QUERY RESPONSE (36h), 11 REJECT (3Fh), 12 any other
transaction code, 13 CRC-error records. The code is bits 5:0 of the transaction type. The LUN filter
does not apply to CRC-error records. A record that a filter removes is counted.

Counters
--------

Counters are 32 bits and wrap. A write of any value clears a counter. Events in the same core cycle as
the clear are counted after it, so the counter then reads the number of those events. Each counter
counts at most one event in a core cycle, except the control-frame counters. The counter of good
control frames of each direction counts the two that one merged word can end in the same cycle, and
the counter of control frames with a bad CRC counts up to four, since one word can end the control
frame waiting from the previous word and three more cut short by control symbols. Both are exact for a
run of control frames of any length. In release 1.0 the control-frame counter counted at most one a
cycle, from a queue of 8, and a run of more than 16 control frames at one word a cycle lost counts.

A framing error is counted at most once in a core cycle. After one, the frame decoder drops data pairs
and ``EOF`` symbols without a count up to the next ``SOF`` or control symbol, so a run of data pairs
outside a frame counts once, while an invalid K code or a K flag on a second symbol counts in every
cycle that holds one. A write into
a full elastic buffer is lost, and the overflow counter counts once for each run of lost writes, when
the next entry is written.

.. list-table::
   :header-rows: 1

   * - offset in a direction's block
     - counter
   * - 00h
     - merged words accepted from the deskew
   * - 04h
     - data frames accepted
   * - 08h
     - CRC errors
   * - 0Ch
     - replays dropped
   * - 10h
     - frames dropped in hold
   * - 14h
     - sequence gaps
   * - 18h
     - control frames (``AFC`` and ``NAC``) with a good CRC
   * - 1Ch
     - framing errors
   * - 20h
     - UPIU headers released
   * - 24h
     - headers dropped at a full queue
   * - 28h
     - lane 0 events (lane reset, or the clock stopped while aligned)
   * - 2Ch
     - lane 1 events
   * - 30h
     - lane 0 elastic-buffer overflows
   * - 34h
     - lane 1 elastic-buffer overflows
   * - 38h
     - resynchronizations after a missed marker
   * - 3Ch
     - malformed first frames

.. list-table::
   :header-rows: 1

   * - address
     - counter
   * - 0200h
     - records written into the trace buffer
   * - 0204h
     - records dropped at a full trace buffer
   * - 0208h
     - untracked segments
   * - 020Ch
     - window requests with the table full
   * - 0210h
     - commands with no free LUN queue slot
   * - 0214h
     - commands to well-known LUNs and LUNs above 31
   * - 0218h
     - commands on a tag that was still open
   * - 021Ch
     - RTT, DATA or RESPONSE on a tag that was not open
   * - 0220h
     - records removed by a filter
   * - 0224h
     - ``h2d`` control frames with a bad CRC, cut short or left without a CRC pair
   * - 0228h
     - ``d2h`` control frames with a bad CRC, cut short or left without a CRC pair

Lane 0 of ``h2d`` is ``h0`` and lane 1 is ``h1``; lane 0 of ``d2h`` is ``d0`` and lane 1 is ``d1``.
The two counters at 0224h and 0228h were added in release 1.5. Each direction's block of 16 was full,
so they stand among the global counters, and no other address moved.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both directions on one tag in adjacent issue slots
     - the correlator applies them in issue order, and the later sees the earlier's update
   * - both header queues hold an event
     - the directions alternate; which goes first after an idle correlator is free
   * - a write to a filter register during traffic
     - takes effect for every record written into the trace buffer from the next core cycle on
   * - a counter clear and an event in the same cycle
     - the counter reads 1, or 2 where the event is a merged word with two good control frames, or up
       to 4 for a counter of dropped control frames (0224h, 0228h)
   * - an ``AFC`` that ends a hold, and the end of a data frame of the held direction, within the
       window below
     - the frame is accepted or dropped as held, and counted so; which is free, since the two directions
       reach their decoders through their own elastic buffers and deskew
   * - the same, with the ``AFC`` earlier than the window allows
     - the hold ends first, and the frame is accepted (counted as accepted)
   * - the same, with the frame end later than the window allows
     - the frame is dropped as held (counted as held), and the ``AFC`` then ends the hold
   * - two control frames in one merged word
     - both are counted in the same core cycle, and of two good ``AFC`` frames the later one is passed
       to the other direction
   * - a good ``AFC`` and a dropped control frame, a framing error or an abort of the same direction
       in one core cycle
     - the one later in link order decides whether the other direction keeps the ``AFC`` as the last
       one seen; an abort counts as the latest
   * - a ``LUN_QUEUE`` read and a command or response on the same LUN
     - the read returns the word before or after the update; which is free
   * - a core reset in mid-transfer on the trace port
     - ``trace_valid`` falls with the reset, and the record is lost
   * - a lane reset in mid-frame
     - the frame is dropped, with no record
   * - a core reset during a register request
     - ``reg_ack`` falls or stays low, and a request still held is performed after the sweep; a write
       acknowledged by the core just before the reset can be performed twice

Acknowledgement against a frame end
-----------------------------------

An ``AFC`` of one direction ends the other direction's hold in the fifth core cycle after the merged
word that holds its CRC pair, and the verdict of a held data frame reads the hold state in the
fourth core cycle after the word that holds its CRC pair. The ``AFC`` therefore comes first when its
word is decoded at least two core cycles before the frame's. The times below are taken from the
rising edge of the lane clock at which a frame's CRC pair is at its lane port to the core edge that
registers the merged word holding it, with T the core period and L the lane period.

.. list-table::
   :header-rows: 1

   * - step
     - shortest
     - longest
   * - capture and elastic-buffer write on the lane clock
     - L
     - L
   * - write-pointer synchronizer, and the read into the merge's input register
     - 2 T
     - 4 T (the pointer change just missed, and one more edge for a metastable first flop)
   * - merge input register to the queue, and the queue to the merged word
     - 2 T
     - 2 T
   * - the word's other pairs: up to 16 symbols of lane-to-lane skew (4 L), then a partial word 32
       quiet cycles after the last pair and the cycle that sends it
     - 0
     - 4 L + 34 T

The spread between the shortest and the longest is 4 L + 36 T in each direction. An ``AFC`` whose
CRC pair is at its lane port more than 4 L + 38 T before the frame's CRC pair therefore always ends
the hold first, and one more than 4 L + 35 T after it always comes after the frame's verdict. With
one core cycle added on each side for an edge that meets a sampling edge, and L at the slowest
specified lane clock (3.4313 ns), the window is as below.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - ``AFC`` first when earlier by more than
     - frame first when the ``AFC`` is later by more than
   * - 769 ps (1.3 GHz)
     - 43.7 ns
     - 41.4 ns
   * - 851 ps (1.175 GHz)
     - 46.9 ns
     - 44.4 ns

The fastest specified lane clock (3.4293 ns) shortens each bound by less than 0.01 ns. The largest
term is the quiet flush of a word that a frame end leaves partial before an idle gap. Both bounds are
inside the 80 ns that the bench keeps between such events.

