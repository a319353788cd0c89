=====================================
UFS command tracer: specification
=====================================

The UFS command tracer is the capture core of a mobile-storage protocol analyzer. It taps both
directions of a two-lane UFS link at HS-G4 rate B, rebuilds the UniPro data-link frames of each
direction, parses every UPIU header, follows each task from its command to its response, and
writes one 256-bit record for every UPIU to the trace memory controller. A control processor sets
filters and reads counters over a register port. There is one tracer per chip.

The block is one hardened level in ASAP7, named ``ufs_tracer``, with 16 SRAM macros. Its core
clock runs at 1.3 GHz in release 1.3, and the same layout meets the chip's 1.175 GHz. This document
is the specification of the block, its floorplan and its clocking. The ports and registers are specified in the interface document.

Data flow
=========

Each direction (host to device ``h2d``, device to host ``d2h``) has its own pipeline, and both
meet in the correlator.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock
     - function
   * - ``lane_rx``
     - 4
     - lane, core
     - capture register, filler drop, arrival stamp, elastic buffer of 8 entries
   * - ``deskew_merge``
     - 2
     - core
     - lane FIFOs of 16 symbol pairs, marker alignment, merge into 8-byte words
   * - ``frame_decoder``
     - 2
     - core
     - data-link framing, CRC-16, sequence numbers, header hold and release
   * - ``upiu_parser``
     - 2
     - core
     - UPIU fields and timestamp of each released header
   * - ``correlator``
     - 1
     - core
     - header queues, arbitration, open-task table, LUN queues, RTT history, record building
   * - ``window_table``
     - 1
     - core
     - ``WINDOW_ENTRIES`` transfer windows in flops, searched by tag and offset
   * - ``trace_buffer``
     - 1
     - core
     - 256-record FIFO in two SRAMs, skid buffer to the east port
   * - ``timestamp``
     - 1
     - core
     - 32-bit core time and a 16-bit Gray copy for each lane
   * - ``reg_port``
     - 1
     - ``clk_reg``
     - register port protocol and the ``clk_reg`` half of the handshake
   * - ``reg_bank``
     - 1
     - core
     - core half of the handshake, control registers, counters, LUN queue reads

Symbols at the lane ports
-------------------------

Each capture PHY delivers four decoded 8b10b symbols per recovered clock on its lane port, with
``lane_*_valid`` high. Symbol *i* (0 first in time) is ``lane_*_data[9i+8:9i]``, where bit 9i+8 is
the K flag and bits 9i+7 to 9i are the byte. Two consecutive symbols of one lane form a symbol
pair (the PHY Adapter's 16-bit symbol), symbols 0 and 1 the first pair and 2 and 3 the second.
A pair is classed by its first symbol, as the table below gives. Following the MIPI UniPro
specification (PHY Adapter layer, multi-lane operation), the transmitter sends pair *k* of a burst
on lane *k* mod 2 and inserts fillers on both lanes in the same slots.

.. list-table::
   :header-rows: 1

   * - first symbol
     - pair
     - handling
   * - K28.5 (BCh, K)
     - ``MK0``, burst marker
     - starts a burst on each lane, used for alignment, removed by the merge
   * - K28.3 (7Ch, K)
     - ``FLR``, filler
     - dropped by ``lane_rx`` on the lane clock
   * - K29.7 (FDh, K)
     - ``EOB``, end of burst
     - ends a burst on each lane, removed by the merge
   * - K27.7 (FBh, K)
     - ``ESC_DL``, data-link control
     - the second symbol (K clear) is the control code
   * - any other K
     - invalid
     - framing error in the frame decoder
   * - K clear
     - data
     - two payload bytes; a K flag on the second symbol is a framing error

The second symbol of ``MK0``, ``FLR`` and ``EOB`` is ignored. A lane word whose two pairs are both
fillers is not written into the elastic buffer.

Lane receiver and elastic buffer
--------------------------------

On its lane clock, ``lane_rx`` registers the lane port, drops fillers, and stamps each written entry
with the 16-bit core time that it samples from its own Gray copy of the timestamp, converted to
binary. An entry holds both symbol pairs with a valid bit each, the stamp, and a flag that marks
an overflow before it. The buffer has 8 entries with 4-bit Gray write and read pointers, each bit
synchronized by a two-flop ``sync_cell``. A write into a full buffer is lost, and the next entry
that is written carries the overflow flag, which the core counts. After an overflow the direction
realigns at a later burst marker. The rest of that burst and the next one can be lost, with their
overflows and a resynchronization counted.

The core side reads one entry per core cycle while the buffer is not empty and the lane FIFO in
``deskew_merge`` has room. The core also synchronizes a lane-clock toggle (bit 1 of a 2-bit Gray
count on the lane clock). A lane whose toggle has not changed for 16 core cycles is stopped.

Deskew and merge
----------------

Each direction's ``deskew_merge`` holds a FIFO of 16 symbol pairs (32 symbols) per lane. It absorbs
up to 16 symbols (8 pairs, about 18 core cycles) of lane-to-lane skew.

* In search, each lane drops pairs until ``MK0`` is at its head. When both heads are ``MK0``, their
  arrival stamps are compared in the next core cycle. Two markers whose stamps differ by 26 core
  cycles or less are partners: both are removed and the direction is aligned. Otherwise the older
  marker is dropped, a resynchronization is counted, and the other stays at its head.
* While one lane holds ``MK0`` at its head and the other has none, the merge waits. If the core
  time passes the waiting marker's stamp by more than 44 cycles, the waiting marker is dropped, a
  resynchronization is counted, and both lanes stay in search. The stamp is taken at the lane port,
  and a pair reaches the head of its FIFO about 14.4 core cycles later at line rate, so 16 symbols of
  skew read as up to 35.5 cycles here. The limit of 44 keeps 8.5 cycles (6.5 ns) for the +/-300 ppm
  drift and the synchronizers. Release 1.2 had 40 cycles at 851 ps, the same wait in time.
* Aligned, a word is formed whenever both lanes hold at least two pairs ahead of any marker. Its pair positions 0 to 3
  take the next lane, the other lane, the next lane and the other lane, which restores UniPro's lane
  order. The next lane is lane 0 at the start of a burst, and lane 1 after a partial word with an odd
  number of pairs.
* ``EOB`` at both heads ends the burst. The pairs still held are sent as a partial word, the
  markers are removed and both lanes return to search. ``EOB`` on one lane while the other holds
  three pairs or more also ends the burst, since only a lost entry leads there.
* ``MK0`` among a lane's first three entries in the aligned state, behind at most two pairs, ends
  the burst in the same way once the other lane also shows ``MK0`` or ``EOB`` among its first three
  entries, or holds three pairs. The ``MK0`` stays for the search. Until then words are formed as
  before, so that under skew the late lane's last pairs still reach the burst's words. A burst whose
  ``EOB`` was corrupted on the line shows this case, with no least gap before the next ``MK0``.
* Aligned with pairs pending but too few for a word, if no pair arrives on either lane for 32 core
  cycles, the pending pairs that are in order are sent as a partial word and the burst continues
  with the lane that is next.
  The last frame before an idle gap is therefore not held back.
* A lane reset in any state, or a lane that stops while its direction is aligned, empties both FIFOs,
  returns the direction to search, aborts the frame in progress in the frame decoder and is counted as
  a lane event. A resynchronization also aborts the frame decoder, since a burst may have been lost. A lane that sends only fillers keeps its clock and its alignment.

Partner markers reach their ports at most 16 symbols apart (4 lane cycles, 17.9 core cycles at
769 ps with the slowest lane clock). Each lane samples the core time on its own lane clock, which
adds less than one lane cycle and two core cycles between the two lanes' stamps, so partners' stamps
differ by at most 24.3 cycles, and the limit of 26 keeps 1.7 cycles. A missed marker therefore costs
only its own burst when the next burst's ``MK0`` on that lane reaches its port more than 28 core
cycles and one lane cycle after the other lane's marker of the missed burst: 25.0 ns at 769 ps and
27.3 ns at 851 ps, or 38.7 ns and 41.0 ns between burst starts on the line when 16 symbols of skew
bring the lane that missed forward. A burst that starts closer than that can be paired with the
waiting marker and is lost as well, and bursts that keep following as closely can stay paired one
burst apart, until a burst starts further than that after the one before it.

The merge tells the frame decoder of every burst end (``EOB`` as above, or ``MK0`` in the aligned state)
with a flag that comes with the burst's last word, or alone when no pair was pending, and of every
abort. A control frame still waiting for its CRC pair is then dropped. A burst-end flag that comes
alone is not a merged word and is not counted as one. A data frame is not ended by
a burst end, and goes on in the next burst.

A merged word has 1 to 4 valid pairs, always from position 0, so the frame decoder takes 2, 4, 6 or
8 bytes a cycle. Byte 2p is the first symbol of pair p. Each word carries the arrival stamp of its
first pair. Every stage accepts one word per core cycle with no stall.

Frame decoder
-------------

The frame decoder follows the data-link layer of the MIPI UniPro specification with the codes
below. A control symbol is ``ESC_DL`` followed by a control code whose bits 7 to 5 give the type and
bits 4 to 0 a parameter.

.. list-table::
   :header-rows: 1

   * - code bits 7:5
     - symbol
     - parameter
   * - 000
     - ``SOF``, start of a data frame
     - ignored
   * - 001
     - ``EOF_EVEN``, end of a frame with an even payload
     - frame sequence number
   * - 010
     - ``EOF_ODD``, end of a frame whose last payload pair has one pad byte
     - frame sequence number
   * - 011
     - ``AFC``, acknowledgement and flow control
     - last acknowledged sequence number of the other direction
   * - 100
     - ``NAC``, negative acknowledgement
     - ignored
   * - others
     - invalid
     - framing error

A data frame is ``SOF``, one or more payload pairs, ``EOF_EVEN`` or ``EOF_ODD`` and one CRC pair.
The first payload pair is the L3 short header and the L4 short header. Bit 0 of the L4 header is
the end-of-message flag (EOM). An ``AFC`` or ``NAC`` frame is the control symbol and one CRC pair.

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 with the initial value FFFFh, most significant
bit first, with no reflection and no final inversion. It covers every byte from the ``SOF`` pair up
to and including the ``EOF`` pair. The CRC pair carries bits 15 to 8 first. K flags are not covered.
A frame can start and end anywhere in a merged word, and one word can hold the end of one frame and
the start of the next.

An ``AFC`` or ``NAC`` frame is the control pair (``ESC_DL`` and its code) and one CRC pair, the next
pair in link order. Its CRC covers the control pair's two bytes from FFFFh with the rules above, so it
depends on the code byte alone. The CRC pair is in the same merged word or at position 0 of the next
one, and the control frame is judged in the cycle in which its CRC pair is decoded.

.. list-table::
   :header-rows: 1

   * - where the CRC pair should be
     - control frame
     - counted in
   * - a data pair equal to the CRC
     - good; an ``AFC`` may be passed on
     - control frames
   * - a data pair of any other value
     - dropped
     - control frames with a bad CRC
   * - a pair with a K flag (``SOF``, ``EOF``, a control symbol, an invalid code or a K flag on a
       second symbol)
     - dropped, and the pair is then decoded as if outside a frame
     - control frames with a bad CRC
   * - nothing, at a burst end or an abort from the merge
     - dropped
     - control frames with a bad CRC

A control symbol that cuts a control frame short therefore starts a frame of its own, and so does a
``SOF``. A control symbol inside a data frame ends that frame with a framing error and starts a
control frame, which is judged like any other. An ``EOF``, an invalid code or a K flag on a second symbol there is also a framing error.
A word can end up to four control frames (the one waiting from the previous word and three cut short
by the next control symbols), of which at most two are good. Each counter counts every frame that a
word ends in the same core cycle, so both are exact for a run of control frames of any length.

Of the good ``AFC`` frames judged in one cycle, the later in link order is passed to the other
direction in the next cycle. With every passed ``AFC`` checked, acknowledgements are cumulative, so
the later good one acknowledges all that an earlier one does. The other direction keeps the last
``AFC`` seen, for a hold that begins after it. A dropped control frame (an ``AFC`` that the link's
transmitter may still have received), a framing error or an abort clears the last ``AFC`` seen that
the other direction keeps, from the same cycle on, unless a good ``AFC`` follows it in link order in
that cycle. The clear also marks the last ``AFC`` as lost until the next good ``AFC`` arrives, since
the acknowledgement that it stands for may have reached the link's transmitter. A clear that reaches
a hold in progress ends it, and so does a clear that arrives in the cycle in which a hold begins. A
hold that begins while the last ``AFC`` is marked lost ends at once. A good ``AFC`` that arrives with
the clear also ends a hold that acknowledges, and the lost mark is set, since the clear comes later in
link order. After a core reset no ``AFC`` counts as seen and none as lost, so a hold then waits for
the replay or a fresh ``AFC``. A good ``NAC`` is counted and changes no state of either direction.
An ``AFC(n)`` acknowledges N to N + 15 when (n - N) modulo 32 is less than 16.

An ``AFC`` whose CRC pair is in the same word as its control pair reaches the other direction two
core cycles after the word is decoded. One whose CRC pair is in the next word is judged with that
word, which the merge sends at the latest after its 32 quiet cycles, so its effect can come up to 33
core cycles later. The interface gives the window that this sets for an ``AFC`` against a frame end.

Release 1.0 passed control frames on one a cycle through a queue of 8 and counted them as they left
it. A run of more than 16 control frames at one word a cycle filled the queue, and the frames that met
it full were neither counted nor passed on, an ``AFC`` that would have ended a hold included. Release
1.1 has no such queue. Up to release 1.4.1 control-frame CRCs were not checked, so a bit error in an ``AFC``
could end a hold early or hide an earlier ``AFC`` of the same word, and a dropped ``AFC`` left the last
one seen in place (review rows C11, E1 and R33).

A data frame changes no correlation state until its CRC and its sequence number are known. Its
first 36 bytes (the ``SOF`` pair, the L3 and L4 headers and 32 bytes of UPIU header) are held, and
only its byte count continues. The verdict follows these rules.

.. list-table::
   :header-rows: 1

   * - state
     - frame or event
     - action
   * - adopt (after a core reset)
     - good CRC
     - accept, expect sequence + 1, go to normal
   * - adopt
     - bad CRC, or a framing error
     - CRC-error record (bad CRC only) with expected number 0, count, stay in adopt
   * - normal
     - good CRC, sequence as expected
     - accept, expect sequence + 1
   * - normal
     - good CRC, sequence 1 to 16 behind the expected one (modulo 32)
     - drop as a replay of an accepted frame, count
   * - normal
     - good CRC, any other sequence
     - accept, count a sequence gap, set gap pending, expect sequence + 1
   * - normal
     - bad CRC, or a framing error
     - CRC-error record (bad CRC only), count, go to hold for the expected number N
   * - normal, hold
     - abort from the merge (lane reset, stopped lane, missed marker)
     - go to hold for the expected number N, set gap pending, wait for an end of message
   * - hold
     - good CRC, sequence N
     - accept (the replay), expect N + 1, go to normal
   * - hold
     - any other data frame
     - drop and count as held; a bad CRC also gives a CRC-error record and counts as a CRC error
   * - hold
     - a good ``AFC`` of the other direction acknowledging N to N + 15, or such an ``AFC`` still the
       last one seen when hold begins; after an abort, only an ``AFC`` in a later cycle
     - go to normal for N, set gap pending, wait for an end of message
   * - hold
     - a clear from the other direction, in the hold or in the cycle in which it begins, or a last
       ``AFC`` marked lost when hold begins; after an abort, only a clear in a later cycle
     - go to normal for N, set gap pending, wait for an end of message

A CRC error is thus recovered by the replay when the link's receiver also saw it, and by the
receiver's acknowledgement when only the tap saw it. Adopt is entered only after a core reset. After
a hold the decoder expects N again, so a good frame N to N + 15 is accepted (N + 1 to N + 15 as a
sequence gap) and a frame 1 to 16 behind N is dropped as a replay. No replay of a traced frame can
then be accepted, whether the ``AFC`` that ended the hold was 17 frames older than N and read as
acknowledging N + 15, or the link's transmitter replays older frames after it. A hold whose
acknowledgement was lost at the tap ends on the clear that the loss gave, so no later frame numbered N
is taken for the replay without a gap flag. A hold begun by an abort ends on the replay, on a later
``AFC`` acknowledging N to N + 15, or on a later clear. The last ``AFC`` seen, a lost mark, and an
``AFC`` or clear in the abort's own cycle do not end it. The replay model checks these rules (review
rows R36 to R38).

The rules cost frames only where the tap missed the acknowledgement's meaning. After an ``AFC`` that
acknowledges the whole window (N + 15), the next new frames are N + 16 to N + 31, which read as 16 to
1 behind N and are dropped as replays, until number N comes round. At most 16 frames are lost in this
way after each such hold. They follow a CRC-error record, and the next released header carries the
gap flag. A clear that ends a hold, and a hold that ends at once on a lost mark, lose in the same way
the frames that the transmitter sends past N + 15 before number N comes round, with the same bound.

A UPIU can span several frames. The first accepted frame of a message releases its 32 header bytes
to the parser, together with the stamp of the merged word that holds its ``SOF``. Later frames of
the message are counted as data and release nothing. A frame with EOM set ends the message. After a
core reset the first accepted frame starts a message. After a sequence gap, an abort or the end of a
hold other than by the replay, no header is taken until an accepted frame with EOM set has ended the message in
progress. The frame that shows a sequence gap releases no header, and its EOM ends the message in
progress. Gap pending stays set until a header is released, and that header carries it as its gap
flag. A message's first frame with fewer than 34 payload bytes is counted as malformed and releases
nothing. A bad frame gives a CRC-error record with the stamp of its ``SOF`` and the expected sequence
number.

Framing errors (an invalid K code, a K flag on a second symbol, a data pair outside a frame, ``SOF``
inside a data frame, a control symbol inside a data frame, ``EOF`` outside a data frame, a frame with
no payload)
abort the frame in progress and are counted, at most once in a core cycle. After a framing error, a
reset or an abort, the decoder drops data pairs and ``EOF`` symbols without a count up to the next
``SOF`` or control symbol, so a run of data pairs outside a frame counts as one framing error. A K
flag on a second symbol is counted as a framing error also in the drop state, as an invalid K code
is. A ``SOF`` inside a frame also starts a new frame. An abort from the merge in adopt keeps adopt, and also
sets gap pending and waits for an end of message.

UPIU parser
-----------

The parser takes the released header in one cycle and extracts the fields below from the UPIU
header of the JEDEC UFS specification (UFS Transport Protocol layer, UPIU header and transaction
codes). The timestamp is the ``SOF`` stamp extended to 32 bits against the current core time.

.. list-table::
   :header-rows: 1

   * - header bytes
     - field
   * - 0
     - transaction type; bits 5:0 are the transaction code
   * - 1
     - flags; bit 6 is R (read), bit 5 is W (write)
   * - 2
     - LUN
   * - 3
     - task tag
   * - 10, 11
     - data segment length, big-endian
   * - 12 to 15
     - COMMAND: expected data transfer length; DATA IN, DATA OUT, RTT: data buffer offset; RESPONSE: residual count; all big-endian
   * - 16 to 19
     - DATA IN, DATA OUT, RTT: data transfer count, big-endian
   * - 16 to 31
     - COMMAND: the CDB, byte 0 (the operation code) first

Correlation
===========

The correlator takes one event at a time from a queue of four per direction. CRC-error events use the
same queue, so records keep their order within a direction. A full queue drops the event and counts
it as a dropped header. It issues at most one operation every two core cycles, so that each
single-ported SRAM alternates a read slot and a write slot. Headers arrive at most every five cycles
in each direction (a data frame with a header is at least 40 bytes), so two directions need at most
0.4 operations a cycle. A run of bad frames can exceed that, and its excess CRC-error events are
dropped and counted. When both queues hold events the directions alternate.

The transaction codes that are correlated, and the direction that carries them, are COMMAND (01h,
``h2d``), DATA OUT (02h, ``h2d``), RESPONSE (21h, ``d2h``), DATA IN (22h, ``d2h``) and RTT (31h, ``d2h``).
Every other code, and a correlated code in the other direction, gives a record with its header
fields and no correlation.

Open-task table
---------------

The open-task table holds one 256-bit entry for each of the 256 task tags, in four
``fakeram7_64x256`` macros (macro tag[7:6], word tag[5:0]). An entry holds the open flag, the LUN,
the CDB, the command's timestamp, the time from the command to its first data segment (16 bits,
saturating, with a seen flag), the bytes transferred, the LUN queue slot with a valid flag, and the
R and W flags. The open flags of all 256 tags are also kept in flops, written in the window
search's cycle two, so that an operation issued in the next slot on the same tag already knows
whether the tag is open when it allocates or searches windows.

.. list-table::
   :header-rows: 1

   * - UPIU
     - tag open
     - action
   * - COMMAND
     - no
     - open the entry, take a LUN queue slot, open a DATA IN window if R is set and the length is not 0
   * - COMMAND
     - yes
     - the tag was reused: free every window of the tag and the old LUN queue slot, then as above
   * - RTT
     - yes
     - open a DATA OUT window at its offset and count if the count is not 0, update the RTT history
   * - DATA IN, DATA OUT
     - yes
     - search the window table, add the count to the bytes transferred on a hit, note the time of the
       first segment, hit or not
   * - RESPONSE
     - yes
     - free every window of the tag and its LUN queue slot, close the entry
   * - RTT, DATA, RESPONSE
     - no
     - count as unexpected and change no state; a DATA segment is also untracked

A read of a tag whose write is still in the pipeline is served from the pipeline, not from the
SRAM. Both directions can touch one tag in adjacent issue slots. Each macro's reads fall on one cycle
parity and its writes on the other.

From release 1.4.1 a RESPONSE no longer writes the entry. It clears the tag's open flag in flops,
and the entry stays as the tag's last write left it, with its own open field still set. No reader
sees the stale entry. The next COMMAND on the tag writes all twelve fields of the entry, and every
record field and table update that reads the entry (the LUN queue slot to free, the bytes, the
first-data time, the time since the command and the CDB byte) is qualified by the open flag from
flops. The entry's own open field is never read. The open-task write register keeps the last write
made to the table, so a read served from it equals the SRAM's word for that tag. A RESPONSE now
changes neither the SRAM nor the register, so the two stay equal.

LUN queue mirrors
-----------------

Eight ``fakeram7_256x32`` macros hold, for each of LUNs 0 to 31, 64 slots in arrival order of the
outstanding commands (macro LUN[4:2], word {LUN[1:0], slot}). A word holds the tag in bits 7:0, a
valid bit in bit 8 and bits 15:0 of the command's timestamp in bits 31:16. A command takes the
lowest free slot of its LUN, which a bitmap in flops gives. A slot that is still outstanding is
never reused, and a command with no free slot is flagged and counted. A response, or a command that
reuses an open tag, frees the old slot by writing zero into its word. A task holds a slot only if its
command took one, and only then does its response or reuse free one. A reused tag's new word is
written first and the old slot is cleared in the next cycle, unless the command took that same slot
again. The
correlator never reads these macros, so a reused tag's two writes take consecutive cycles, and the
register port's reads take cycles that the correlator leaves free. LUNs with bit 7 set (the
well-known LUNs, such as RPMB C4h and the device D0h) and LUNs 32 to 127 are traced and correlated by
tag but kept out of the mirrors, flagged and counted. The control processor reads the mirrors
through the register port.

RTT history
-----------

Two ``fakeram_256x64`` macros hold, for each tag, the offset and count of its last RTT in one and
that RTT's timestamp and the tag's RTT count in the other. A COMMAND clears the tag's RTT count. The
count saturates at FFh.

Window table
------------

``WINDOW_ENTRIES`` entries in flops each hold a valid bit, the direction (DATA IN or DATA OUT), the
tag, the base offset, the length and the next offset. A segment hits an entry when it is valid, of
the segment's direction and tag, and its next offset equals the segment's offset. A hit sets the next
offset to offset plus count, and frees the entry when that equals base plus length (modulo 2^32). A
segment that runs past the end leaves the window open until the task's response frees it. A
command's DATA IN window has base 0. If two entries
ever hit, the lowest index is taken. A window is allocated into the lowest free entry, counting the
entries that the same operation frees, so a reused tag always gets its new window back. A segment that
hits nothing is untracked, and a window request with the table full is flagged.

The search takes two cycles. Cycle one compares the registered key against every entry, computes
the offset plus count, and registers the hit vector and the sum. Cycle two selects the hit entry
with a priority select, writes the registered sum as its next offset, applies allocations and frees
(frees as a registered mask of every entry of a tag), and registers the written index. Each entry's
registers stand behind two clock gates, one for the next offset and one for the rest, which open on
the registered hit bit and allocation candidate, and the priority select is their load condition
(see Release 1.3). With one operation every two cycles, the next operation's cycle one always comes
after this cycle two, so back-to-back segments on one tag see the updated window without a bypass. No path runs from the
select through an adder into the comparators in one cycle. The key registers are replicated so that
each copy drives at most 16 entries.

Records
-------

Every UPIU and every CRC error gives one 256-bit record. Fields are little-endian bit ranges of the
record. Header bytes keep their order, so big-endian header fields stay big-endian.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - kind: 1 UPIU, 2 CRC error
   * - 4
     - direction: 0 ``h2d``, 1 ``d2h``
   * - 7:5
     - zero
   * - 15:8
     - header byte 0, the transaction type
   * - 23:16
     - header byte 1, the flags
   * - 31:24
     - header byte 2, the LUN
   * - 39:32
     - header byte 3, the task tag
   * - 55:40
     - data segment length (header bytes 10 and 11 as a number)
   * - 87:56
     - timestamp: core time at the arrival of the frame's ``SOF``
   * - 88
     - open: the tag had an open task at lookup (on a COMMAND, the tag was reused)
   * - 89
     - untracked: a DATA segment that hit no window
   * - 90
     - table full: a window request found no free entry
   * - 91
     - no slot: the command's LUN had no free queue slot
   * - 92
     - well-known LUN: kept out of the LUN queue mirrors
   * - 93
     - freed: the operation freed at least one window
   * - 94
     - gap: frames were lost before this one
   * - 95
     - done: the segment completed its window
   * - 255:96
     - header bytes 12 to 31, byte 12 in bits 103:96, unless replaced below

For DATA IN, DATA OUT, RTT and RESPONSE in their own direction, bits 255:160 (header bytes 20 to 31,
reserved in those UPIUs) are replaced, and are zero when the tag is not open, the index and
slot fields included. In the other direction they keep the header bytes. Flags 88 to 93 and 95 are zero on
uncorrelated records, and flag 94 is set on
every record whose header carries the gap flag. Flag 92 is set only on a
COMMAND. A DATA segment on a tag that is not open has flag 89 set. The cycle counts are differences
of record timestamps, modulo 2^32 unless stated as saturating. A saturating field caps the
difference modulo 2^32 at FFFFh.

.. list-table::
   :header-rows: 1

   * - UPIU
     - bits
     - field
   * - DATA IN, DATA OUT
     - 191:160
     - core cycles since the command's timestamp
   * - 
     - 223:192
     - the window's next offset after this segment, 0 when untracked
   * - 
     - 231:224
     - window index, FFh when untracked
   * - 
     - 255:232
     - zero
   * - RTT
     - 191:160
     - core cycles since the command's timestamp
   * - 
     - 223:192
     - the previous RTT's offset plus count, 0 for the first RTT
   * - 
     - 231:224
     - index of the window it opened, FFh when none
   * - 
     - 239:232
     - the tag's RTT count, this one included
   * - 
     - 255:240
     - core cycles since the previous RTT, saturating at FFFFh, 0 for the first RTT
   * - RESPONSE
     - 191:160
     - core cycles since the command's timestamp
   * - 
     - 223:192
     - bytes transferred: the counts of the segments that hit a window
   * - 
     - 239:224
     - core cycles from the command to its first data segment, saturating at FFFFh, 0 without data
   * - 
     - 247:240
     - the command's LUN queue slot, FFh when none
   * - 
     - 255:248
     - the command's CDB byte 0

A CRC-error record has kind 2, the direction, the timestamp of the bad frame's ``SOF`` and the
expected sequence number in bits 100:96 (0 in adopt). Its other bits are zero.

Records pass the filters of the register bank, then go into the trace buffer. A record removed by a
filter or by ``CONTROL`` bit 0 is counted as filtered. A record that finds
the buffer full is dropped and counted. The trace buffer holds 256 records, each across both
``fakeram_256x128`` macros, and sends them out through a two-entry skid buffer and the output
registers of the east port. The block holds at most 256 records in all, those waiting at the port
included, and ``STATUS`` bits 24:16 count every record not yet taken.

Latency and throughput
======================

From a header's release by the frame decoder to its record's write into the trace buffer takes at
most 9 core cycles without contention. An assertion in the correlator checks the bound.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - header event registered by the parser
   * - 2
     - arbitration, key registered, SRAM addresses registered
   * - 3
     - SRAM read, window search cycle one
   * - 4
     - SRAM data registered, window search cycle two
   * - 5
     - SRAM data merged with updates still in the pipeline
   * - 6, 7
     - entry update, LUN queue and RTT history writes, record assembly
   * - 8
     - trace buffer write

Under contention each event ahead of it in either queue adds up to four cycles, and the bound
holds only for an event that finds both queues empty. The table counts an event that issues in the
cycle after it is registered. An issue slot comes every
other cycle, so an event that arrives on the wrong parity waits one cycle, and its trace buffer write
lands in cycle 9.

Line rate is 2 lanes x 4 symbols x 291.52 MHz = 2.33 GB/s per direction, one 8-byte word every 4.46
core cycles (4.03 at 1.175 GHz). Every stage from the elastic buffer to the parser takes one word every core cycle, so
the block keeps up with lanes clocked near the core rate.

Timestamps
==========

The core time is a 32-bit count of core cycles, cleared by the core reset. The ``timestamp`` unit
keeps bits 15:0 as a Gray count and launches one copy of it from its own register next to each lane,
where the lane synchronizes it. Because the value changes every core cycle, its bit-to-bit spread at
the synchronizers must stay well inside the core period, or a lane stamps a torn value. A stamp
reaches the parser within a few hundred core cycles, so the parser extends it to 32 bits as
{now[31:16] minus 1 if the stamp is above now[15:0], stamp}.

A stamp is the core time that the lane samples when the pair is written into the elastic buffer. It
lies 4.4 to 11.1 core cycles before the lane clock edge that writes the entry, depending on the phase
of the two clocks, and a word takes the stamp of its first pair. A record's timestamp therefore lies
within 16 core cycles of the core time at which the first pair of the merged word that holds the
``SOF`` reached its lane port, and a bench compares it, and each difference of two timestamps, within
that tolerance. That pair can precede the ``SOF`` by up to 32 idle cycles, when a control frame and
the ``SOF`` share a word after an idle flush.

Resets
======

Each domain has its own active-low reset port. Assertion is asynchronous at the ``reset_sync`` and
deassertion synchronous. Logic past the synchronizers uses synchronous reset, because ASAP7's scan
flop has no asynchronous reset. The elastic-buffer pointers and their synchronizers use
asynchronous-clear flops from their side's ``reset_sync``, outside the scan chains, so a buffer clears
even while its lane clock is stopped.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 32 ns
     - clears all core logic and both sides of every elastic buffer, then runs the SRAM sweep
   * - ``rst_h0_n`` ... ``rst_d1_n``
     - 14 ns
     - clears the lane's capture logic and both sides of its elastic buffer; in the core it empties the
       direction's lane FIFOs, returns the deskew to search, aborts the frame in progress and counts a
       lane event
   * - ``rst_reg_n``
     - 32 ns
     - clears the ``clk_reg`` side of the register port; a request in progress is abandoned

A minimum length covers four periods of the slowest clock that the reset reaches. A stopped clock
needs no periods, because the asynchronous clear acts at once.

The correlation SRAMs keep their contents through a reset and power up random. After every core
reset an initialization sweep writes every word of the open-task table, LUN queue and RTT macros,
all macros in parallel, in 256 core cycles. The sweep is part of the core reset: lane data is
ignored and ``trace_valid`` and ``reg_ack`` stay low until it ends, 260 core cycles after
``rst_core_n`` rises. SRAM chip enables are held off while ``scan_en`` is high.

No port accepts a transfer while the logic behind it is in reset. The trace port holds
``trace_valid`` low. Lane data is dropped while its lane or the core is in reset. The register port
holds ``reg_ack`` low until ``clk_reg`` logic and core logic are both out of reset and the sweep has
ended. The core reset, synchronized into ``clk_reg``, also returns the ``clk_reg`` half of the handshake
to its idle state and discards an acknowledge or read data that it captured, so a request held across
a core reset is performed once after the sweep.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in the SDC
     - domain
   * - ``clk_core``
     - chip PLL, 1.3 GHz (1.175 GHz timed at 851 ps)
     - 769 ps
     - everything but the lane front ends and the register port
   * - ``rxclk_h0``, ``rxclk_h1``, ``rxclk_d0``, ``rxclk_d1``
     - recovered by the PHYs, 291.52 MHz, +/-300 ppm
     - 3429 ps (the +300 ppm edge)
     - capture, filler drop and elastic-buffer write side of each lane
   * - ``clk_reg``
     - control processor, 125 MHz
     - 8000 ps
     - register port protocol and its half of the handshake

All six clocks are asynchronous to each other. The modes are ``func`` and ``shift``, in which every
clock runs at 5 ns from its own port with ``scan_en`` and ``scan_mode`` high.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - elastic-buffer write pointer
     - lane
     - core
     - Gray, ``sync_cell`` per bit
   * - elastic-buffer read pointer
     - core
     - lane
     - Gray, ``sync_cell`` per bit
   * - timestamp copy
     - core
     - lane
     - Gray, 16 bits, ``sync_cell`` per bit
   * - lane clock toggle
     - lane
     - core
     - ``sync_cell``
   * - elastic-buffer entries
     - lane
     - core
     - qualified by the synchronized write pointer
   * - register request and acknowledge
     - ``clk_reg``, core
     - core, ``clk_reg``
     - four-phase handshake, ``sync_cell``
   * - register address, write data, read data
     - either
     - either
     - qualified by the handshake
   * - resets
     - each port
     - each domain
     - ``reset_sync``

Every crossing has a maximum delay of 600 ps, and every Gray bus also a bit-to-bit spread of at most
100 ps at its first synchronizer.

Each clock has its own tree of LVT ``BUFx12f`` buffers, planned with the wire values of M5 rather
than the platform's average clock wire, which is over twice as resistive. The tree is built with a
skew bound of 40 ps, which leaves 20 ps of the 60 ps target to routing, against an insertion delay of
at most 380 ps. A clock with ten sinks or fewer gets one buffer at its port.

Every SRAM is clocked through a clock gate of its own, in its wrapper, and the register clock gates
(see Release 1.2) stand on the tree. The tree builder balances the branch behind each gate against
the rest of the tree, so a gate stands as high in the tree as its own delay and the buffers below it
need. Before the tree is built, each register gate is moved to the centre of its registers, so that
the branch behind it is short, and each SRAM gate is sized for the macro's 25 fF clock pin and fixed
in the row over that pin, so that the tree drives the gate and the gate drives the macro over a few
microns. The macros thus get no tree of their own, and each is clocked at about the registers'
latency.

Size
====

``WINDOW_ENTRIES`` sets most of the block's size that can move, and was chosen at the first
synthesis to come nearest 80,000 placed cells. At 64 entries synthesis gave 81,717 cells and 23,109
registers, and placement 88,059 standard cells without taps. Each entry costs about 243 synthesized
and 262 placed cells, so 32 entries were chosen. At 32 entries synthesis gives 73,451 cells and
20,504 registers, and placement 80,316 standard cells without taps (runs w64_place and w32_place in
the run table). The
registers beyond the first estimate of 11,500 are the header queues (about 2,000), the LUN slot
bitmaps (2,048), the SRAM read registers (about 1,400) and the 41 counters (about 1,300).

At 32 entries the table holds one DATA IN window for each of 32 reads in flight, or fewer with RTTs
outstanding. A window request beyond that is flagged and counted, and its segments are flagged as
untracked, so a trace never loses a record to a full table, only the window's bookkeeping.

Floorplan
=========

The outline is a 3:2 rectangle, long side east-west, sized at RTL freeze at 62% utilization of the
cells and macros of synthesis (see RTL freeze): a core of 604 rows and 4,543 sites (245.322 x
163.08 um), with a die 1.08 um larger on each side. Later releases keep it, so that the chip's
floorplan and bump points stay. The data flow runs from the lane pins on the south edge up
through each direction's front end to the correlator, and east to the trace pins.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south band, 22 um
     - the four lane front ends, each in a placement region under its own pins (h0 and h1 in the west
       half, d0 and d1 in the east half) with its synchronizers and its timestamp copy
   * - west edge
     - the eight LUN queue macros in three columns, mirrored (MY) so that their pins face the centre
   * - north edge
     - the four open-task macros in two pairs, each pair sharing a 13 um pin channel (MY, then R0),
       the register port pins between the pairs
   * - east side
     - the two trace buffer macros side by side below the north row, the western one MY and the
       eastern one R0, sharing a 13 um pin channel, and a 16 um strip for the output stage at the
       east edge beside the trace pins
   * - east of centre
     - the two RTT history macros, above the device-to-host front ends
   * - centre
     - correlator and window table, with both directions' deskew, frame decoders and parsers below

Every fakeram macro has its pins on its west edge on M4, so each keeps R0 or MY and faces a channel.
Macros keep a 1 um halo. The clock pin of every fakeram lies at the top of its pin edge, so rows are
kept above the LUN queue columns, between their macros and above the north row, for the SRAMs' clock
buffers: the halo and four rows, the fewest that the row cut keeps with taps, and between two macros
one row more for the M4 grid, on which these macros stand. The pin order is ``flow/pins.cfg``: lane pins south, trace pins on M4 on
the east edge, register pins on M5 on the north edge, core clock, reset, test controls and core
scan chains on the west edge.

Signals route on M2 to M7, since M1 holds the cells' own pins and rails and gives the router no
tracks, and never above M7. The top keeps one third of the M7 tracks for the trace controller's DRAM
bus, as six north-south routing blockages on M7 spread evenly across the block, which no net of the
block uses. The power grid has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, M8 straps and M9
straps between the reserved bands, with the vias through M7 only outside them.

Power
=====

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um on a 5.4 um pitch, M8
straps of 1 um on a 10.8 um pitch, and M9 straps of 1.6 um. M9 holds two pairs of one VDD and one VSS
strap in each space between the M7 bands, 6 um either side of its centre, so that the via stacks
from M6 up leave the bands empty. Vias from M6 to M9 are cut at a pitch of 0.34 by 0.08 um and from
M8 to M9 at 0.114 um, to keep the kit's via spacing. M8 and M9 get the extraction rules' sheet
resistance before any analysis of the grid, since the platform's wire values leave them out.

The chip feeds the block through bumps on M9. The M9 straps lie only in the six spaces between the
M7 bands, so the bumps stand in a column over each space, one band pitch apart (the die width over
six, 41.2 um). Along a column a bump stands every 25 um and the rails alternate, and neighbouring
columns start on opposite rails. Each rail thus has a bump every 50 um along a column and its nearest
one in the next column 48 um away, so no point of the die lies more than about 25 um from a bump of
either rail. A bump is a 16 um pad centred on the four straps of its space, which covers two straps
of its rail, and the static drop is fed on each of these at three points 6 um apart. The final stage
writes these points for the sign-off configuration. The static drop may not exceed 3% on either
rail, with each SRAM at 2 mW when active.

Scan
====

Flops are swapped to scan flops after the floorplan and stitched by location after a first global
placement, in 13 chains that never mix clocks: eight on ``clk_core`` (about 2,600 flops each), one
per lane clock and one on ``clk_reg``. The asynchronous-clear flops of the elastic-buffer pointers,
the synchronizers and the reset synchronizers stay out of the chains. ``scan_en`` has its own buffer
tree. ASAP7's scan flop has only an inverted output, so a chain inverts once for each flop, and each
chain's parity is reported with its order. In ``shift`` every clock runs at 5 ns from its own port,
``scan_mode`` holds the output of every reset synchronizer inactive, so that no reset disturbs shift
or capture, and ``scan_en`` holds the SRAM chip enables off. A reset port then reaches only the
asynchronous clear of its synchronizer's two flops.

RTL freeze
==========

The RTL is frozen at the commit that made the reset synchronizer hold its reset inactive in test mode
(the last RTL change, made for the crossing check of the first whole sign-off). At the freeze
``WINDOW_ENTRIES`` is 32, synthesis gives 71,838 cells with 20,504 registers and 11,557 um2 of cells
beside 13,247 um2 of macros, and 62% utilization gives a core of 245.32 x 163.08 um and a die of
247.48 x 165.24 um, long side east-west. A later RTL change needs a reason from a report, a review or
a failing test: release 1.1's control-frame counts and release 1.2's clock gating are the two so far.
The outline stays that of the freeze.

Release 1.1
===========

Release 1.1 changed one function after the layout was frozen: the control-frame counts of the frame
decoder (see Frame decoder). The RTL, bench and constraints of release 1.0 stayed as they were, and
the change was an ECO on the released final database, with the RTL and bench changes as patches in
``eco/`` that ``make`` applied to a copy of ``rtl/`` and ``tb/`` in the build folder. Release 1.2
folds the patches into ``rtl/`` and ``tb/``, and release 1.1's function is the RTL of record. This
section describes that ECO stage, a base-layer change. Release 1.4.1 replaced it with a metal-only
stage (see Release 1.4.1), and its scripts stand in release 1.1.1's commit. Releases 1.0 and 1.1.1
are rebuilt from their commits by ``make release RELEASE=1.0`` or ``RELEASE=1.1.1``.

The patched copy is synthesized with the release's synthesis script. Synthesis is flat, so a small
change of the source draws most gates anew, and the patch is found by cone, not by gate name.
``flow/eco_cones.py`` gives every net of the released and the patched netlists a structural key (its
cell, pin and the keys of its inputs, down to registers, clock gates, SRAM outputs and input ports,
which are known by name) and a value under 4,096 random assignments of those leaves, the same for both
netlists. A register or SRAM input whose key differs, and whose value or set of leaves also differs,
is a changed endpoint. Its fan-in cone is copied from the patched netlist as far back as a net whose key
the released netlist has and whose driver the released database still holds. A register that the
patched netlist lacks is removed, and one that it adds is created. Endpoints of another structure but
the same value and leaves keep their released cones. The equivalence proof of the final netlist
against the patched RTL then covers the choice, since a wrongly kept cone fails it.

The ECO stage (``flow/eco_function.tcl``) starts from the released final database and its
parasitics, and writes the released layout's timing and hold by kind of path as its reference. It
copies the cones into the database, rewires the changed endpoints, gives each new register the chain
position and scan enable of the nearest removed register of its clock and the clock leaf of the
nearest released register, closes the chains across the other removed registers, and removes every
gate that then drives nothing. The new cells are placed at the mean of their neighbours and legalized
with every released cell locked, the fillers in their way taken out and the others put back under
their released names. Only the nets whose pins changed lose their wires and are routed again. On
extracted parasitics the stage then repairs setup on the patch's own cells, with every released cell
held, and pads hold at the fast corner with a buffer before each endpoint under 14 ps, in two rounds
that each legalize, route and extract again. The 14 ps leave room for sign-off's own extraction and
for the few picoseconds that flat timing at the top reads worse than the block alone, so that every
hold path keeps 10 ps. The clock tree, the pins, the outline, the supply grid and the M7 bands are not
touched. An ECO's sign-off configuration (``signoff/ufs_tracer_eco.toml``) holds the result to the
released layout with a ``[frozen]`` table, whose list of removed and added cells the stage writes.

Release 1.2
===========

Release 1.2 is a new implementation of release 1.1's function that gates the clocks of the SRAMs and
of most registers, for power. It keeps release 1.1.1's outline, pin order and pin shapes, M7 bands,
supply grid and bump points, so that the chip can take it in place of release 1.1.1.

Release 1.1.1 drew 86.7 mW of its own at TT in the bench's ``workload`` run, 118.7 mW with the
specification's 2 mW for each of the 16 SRAMs. The SRAM views charge 1.345 pJ on every clock edge
whatever the chip enable, so the SRAM clock pins took 50.6 mW while each enable was active in at most
1.6% of core cycles. The clock pins of the 16,163 registers that no gate covered took most of the
registers' 22.0 mW, and the clock tree 9.6 mW. Release 1.2's goal is sign-off power of at most
60 mW, which leaves 28 mW for the block's own power beside the 32 mW that the SRAMs count at 2 mW.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1.1, mW
     - budget, mW
     - how
   * - SRAM clock pins
     - 50.6
     - 0.8
     - a clock gate driving each SRAM clock pin, enabled by the registered chip enable (1.6% of 50.6 mW)
   * - clock gates
     - 0.05
     - 0.7 to 2.7
     - 420 to 1,700 gates at about 1.6 uW each
   * - registers
     - 22.0
     - 9 to 12
     - gates inferred from load enables, and enables added where registers loaded every cycle
   * - clock tree
     - 9.6
     - 7
     - the buffers behind a closed gate stop too
   * - logic, leakage and hold buffers
     - 4.5
     - 4.5
     - unchanged
   * - SRAMs at 2 mW, added by sign-off
     - 32.0
     - 32.0
     - unchanged
   * - sign-off power
     - 118.7
     - 54 to 59
     - goal at most 60

SRAM gates
----------

Each SRAM wrapper holds a ``clock_gate`` between its clock input and the macro. Its enable is the
unit's registered chip enable (``task_ce``, ``lunq_ce``, ``rtt_ce`` and the trace buffer's
``sram_ce``), so the macro sees a clock edge exactly in the cycles in which ``ce_in`` is high, and its
read data holds between accesses as before. The gate's test enable is ``scan_en``: in ``shift`` the
gate is open and ``ce_in`` is held off. The reset-time clear sweep raises every enable, so every word
is still written. The gate is the SRAM's clock driver. The RTL's ``clock_gate`` wrapper holds an
``ICGx1``, and the clock-tree stage sizes each SRAM's gate to an ``ICGx8DC`` and fixes it in the row
over the macro's clock pin before the tree is built. Into the 25 fF pin at TT the kit's tables give
about 25 ps of transition for the ``ICGx8DC`` and about 190 ps for the ``ICGx1``. The enable path runs
from a flop of the unit to the gate and loses only the gate's clock lead. The gate's clock comes from
the ungated ``clk_core`` tree, which the builder balances for it like any other gate.

Register gates
--------------

Synthesis turns the load enables of groups of 8 to 32 register bits into clock gates of the kit
(``ICGx2`` LVT), beside the 79 gates that the RTL places itself, and puts no gate behind these. These
stay on the free clock: the lane and ``clk_reg`` domains (1.3 mW together), the synchronizer chains,
the reset synchronizers, the Gray-coded pointer and timestamp registers that launch a crossing, and
the trace port's output registers, since ``trace_data`` loads whenever ``trace_valid`` is low, so a
gate would save nothing and would split the port's registers between two clock structures. The
layout ties every inferred gate's test enable to ``scan_en``, so that every chain shifts in
``shift``.

About 5,600 registers loaded every cycle with no enable. Release 1.2 gives these enables:

- Each deskew queue entry loads only when it is occupied and the head can move, or when it can take
  an appended pair; the merged word loads only with an aligned merge and a moving head; the marker
  wait loads only while a marker heads an unaligned lane. These are all judged from registered state.
- The frame decoder's stage registers load only beside the pairs or checks that read them.
- Each LUN slot row of 64 busy bits loads only when an allocation or a release names its LUN, and
  each row of 32 open-tag flags only for the tag of a command or a response.

Synthesis puts no gate on an enabled register with a synchronous reset, so the LUN slot rows and the
open-tag rows have no reset of their own. Each row has a flag, cleared by the core reset and set when
the row is first written, and a row whose flag is clear reads as all free or all closed. A reset
therefore frees every slot and closes every tag as before. The register bank's counters keep their
reset and stay ungated (1,414 bits).

Clock tree
----------

The plan first stood each register gate at leaf level in place of a leaf buffer: its registers were
taken onto the free clock while the tree was built, and each gate, copied once for each leaf buffer
that its registers got, was then hung on that leaf buffer's input net. In the placed trial (run t1)
this gave 543 ps of insertion and 276 ps of skew: the 753 copies loaded nets that the tree had been
built without, 30 to 70 ps later than the tree's own estimate. The tree builder's own balance of the
branches behind the gates, with the gates moved to their registers and not copied, gave 346 ps and
48 ps on the same placement (run t1c, against 336 ps and 46.5 ps for release 1.1.1). With the gates
copied by the builder it gave 364 ps and 61 ps (run t1b).

The SRAM gates were at first taken off the tree and hung on the input net of the leaf buffer
nearest each macro's clock pin, as release 1.1.1 hung its SRAM buffers, aimed a little ahead of that
leaf's registers. Routed and extracted, that left 329 ps of insertion and 55 ps of skew, the latest
clock pin an open-task macro, and up to 207 ps of transition at an SRAM gate's clock input at SS,
since the leaves nearest the LUN columns and the north row stand far from them (run flow12). With the
gates sized and fixed over the pins before the tree is built, and left on the tree, the same
placement routed at 294 ps and 39 ps, with at most 55 ps at the gates' inputs (run t6). The run
record Clock gating trials of release 1.2 has the figures.

Hold
----

Every hold repair step keeps 14 ps of margin, and 19 ps at the SRAMs' inputs, from the first build:
at the clock tree on the placement's estimate, at global route, and in the repair on extracted
parasitics after detailed routing. While repair runs the SRAM clock pins carry 5 ps more hold
uncertainty than the clocks. The 14 ps
leave room for sign-off's own extraction and for the few picoseconds that flat timing at the top
reads worse than the block alone, so that every hold path keeps the 10 ps of the goal. The SRAM
gate adds its own delay to each SRAM's clock, which makes hold into the SRAMs harder at FF.

Release 1.3
===========

Release 1.3 is release 1.2's function closed with ``clk_core`` at 769 ps (1.3 GHz), for a faster
analyzer product. It keeps release 1.2's outline, pins, pin order, M7 bands, bump points and
abstract, so that the chip can take it in place of release 1.2, with new timing models. Every other
target stands: the lane and ``clk_reg`` clocks, ``shift`` at 200 MHz, the uncertainties and the 5%
derates, the port budgets in nanoseconds, insertion of at most 380 ps and skew of at most 60 ps, the
Gray-bus bounds, the 9-cycle bound, one merged word per core cycle, SLVT at most 25%, a static drop
of at most 3%, hold of at least 10 ps and sign-off power of at most 60 mW. The trace port keeps its
425 ps budgets, now 55% of the period, so the block's own part of that path shrinks from 426 ps to
344 ps. Port budgets count from the mean clock arrival at the port registers (see the integration
notes), so the 344 ps hold the port register's clock-to-output and the wire, and not the tree.

Budget
------

Every path loses 82 ps. From 769 ps, 25 ps of uncertainty, about 30 ps of clock derate on the two
branches, about 20 ps of skew between the leaves of a long path, and about 100 ps for an LVT flop's
clock-to-output and setup at SS leave about 594 ps, or 563 ps of logic and wires under the 5% data
derate. SLVT flops leave about 20 ps more.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - release 1.2 at 851 ps
     - release 1.2 at 769 ps
     - fix
   * - correlator record fields
     - 6
     - +34.8 ps
     - -47.2 ps
     - the RTT window's end summed a cycle early
   * - frame decoder CRC, both directions
     - 15
     - +58.2 ps
     - -23.8 ps
     - the CRC networks' data terms taken a stage early
   * - ``trace_ready`` to the load enable of the 257 port registers
     - 248
     - +63.3 ps
     - -18.7 ps
     - a buffer tree sized by repair, with 10 ps of setup margin
   * - window-table gate enables
     - 2
     - +66.3 ps
     - -15.7 ps
     - gates open on registered terms
   * - register bank counter, issue decision, window request, LUN slot gate
     - 6
     - +68 to +74 ps
     - -7.8 to -13.9 ps
     - sizing and SLVT by synthesis and repair

The figures at 769 ps are those of the timing trial (run ``trial13``), which timed release 1.2's
layout and parasitics with the release 1.3 constraints in both modes at SS and FF and sorted every
failing endpoint by class. Only ``func`` at SS failed, at 277 endpoints. No SRAM path failed, on the
SRAMs' typical-only views. Wires take at most 3.6% of any class's delay, so no class is bound by
distance, and the floorplan keeps release 1.2's placement settings with no region or channel added.
The figures at 851 ps are the trial's plus 82 ps. Sign-off's own extraction read release 1.2's worst
path 8.7 ps better, at +43.5 ps.

Changes for the period
----------------------

Logic depth is moved in the RTL, and no change moves a result into another cycle, so every latency
and the 9-cycle bound stay as they are. Cycles below are those of the latency table.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - latency
   * - correlator
     - The RTT window's end (offset plus count) is summed in cycle 5 from the window after both
       bypasses and registered as ``update_rtt_end`` with the other inputs of the update, in place of
       the 64-bit copy of that window. The record fields of cycles 6 and 7 see a register and no
       adder.
     - unchanged: the end is ready when the record is assembled, as before
   * - frame decoder
     - The data terms of the ten CRC networks (four prefix lengths, six suffixes) are computed in
       stage 2 from the word that stage 3 receives, and registered with exactly the load enable of
       stage 3's word register. Stage 3 keeps the running value's term, the selection and the load of
       ``crc_run``.
     - unchanged: the CRC of a word is known in stage 3, as before
   * - window table
     - Each entry's two gates open on terms registered at the start of cycle two, and the priority
       select becomes the load condition of the entry's registers behind the gates.
     - unchanged: the entry is written at the end of cycle two
   * - deskew
     - The marker wait is 44 core cycles in place of 40, the same time at the new period (see
       Deskew and merge).
     - none

An entry's registers behind its gates are the next offset (one gate) and the direction, tag and end
(the other). The valid bits are one register of their own outside these gates, cleared by the core
reset and updated every cycle by frees, completions and allocations. The next-offset gate opens on
the entry's registered hit bit or on its allocation candidate (an open that the table grants, with
the entry free or freed by the same operation), and the body gate on the allocation candidate. Both
are supersets of the entry that is written, which stays the lowest hit or the lowest available
entry. A duplicate hit or a free entry that is not the lowest thus sees a clock edge and loads its
own value. The gates are the RTL's own ``clock_gate`` instances, with ``scan_en`` as their test
enable, and synthesis infers no gate behind them, so the select stays a load enable of 2,336
register bits. The enables now start at registers and pass one gate, and the select's depth ends at
the registers' data inputs, which have the gate's clock lead more time than an enable. The table has
no forwarding path, since one operation comes every two cycles, so no forwarding term enters the
enables. An operation two cycles later, the next that the table can take, still compares against
the written entry. The correlator's pipeline model, which holds the update in cycle two and has no
gates, passes unchanged.

In the correlator, the end sum uses the window that the record field used before, the history word
with the writes of the two operations ahead applied, so its value is unchanged.

The clock-dependent figures of this specification are in core cycles at 769 ps: one merged word
every 4.46 cycles at line rate, 16 symbols of skew as about 18 cycles, a stamp 4.4 to 11.1 cycles
before its entry's write, and the lane toggle changing every 8.9 cycles against the 16 cycles that
mark a stopped lane.

Repair at 769 ps takes the rest with sizing and threshold. The flow builds release 1.2's floorplan,
grid and clock tree, and its repair keeps 10 ps of setup margin, 15 ps after detailed routing, since
sign-off read the worst port path up to 4.9 ps worse than the flow. In the first build the counter,
the issue decision and the LUN slot gate met timing with the repair alone, and ``trace_ready`` became
the worst path (+10.0 ps in sign-off), which the setup margin took to +13.1 ps. The run record
Closure of release 1.3 gives the builds. SLVT cells come to 3.0% of the cells (run ``release13``),
well inside the planned 10%.

Hold and power
--------------

Hold does not depend on the period, and the repair margins stay at 14 ps, 19 ps at the SRAM inputs
and 21 ps at port paths in the route stage, as release 1.2 set them. Dynamic power rises with the
clock: release 1.2's own 18.0 mW scales to about 19.9 mW, the window-table gates open for every
free entry when a window is allocated (at most about 0.5 mW at line rate), and leakage rises a
little with the SLVT cells and hold buffers. With the SRAMs' 32 mW, sign-off power should come to
about 52 to 53 mW against the goal of 60 mW. The static drop follows the current and was planned near
1.1%. Run ``release13`` reads 1.01% on VDD and 1.73% on VSS, the latter at one clock leaf buffer at
the end of a row segment beside the LUN queue macros (see the run record Power figures of release
1.3).

Slower clocks
-------------

The chip's PLL gives 1.175 GHz today. Setup slack only grows with the period, while hold, the
crossings' bounds and the port budgets do not depend on it, so the release 1.3 layout meets 851 ps
as well. The marker wait and the stopped-lane limit, counted in core cycles, only gain margin at a
slower clock. ``make timing_851`` times the final layout and its parasitics at 851 ps in both modes
at SS and FF, and ``make workload_851`` runs the locked bench's ``workload`` and ``peak`` runs on the
RTL at 0.851 ns. Sign-off itself runs every bench run at 0.769 ns.

Release 1.4
===========

Release 1.4 is release 1.3's function, timing and abstract with spare cells built into the layout,
so that a later functional fix can be made in the metal and via layers alone. Release 1.3 has no
spares, so any change to it needs every mask again. The outline, pins, pin order, M7 bands, bump
points and abstract are release 1.3's, and every target of release 1.3 stands, ``clk_core`` at
769 ps and the timing at 851 ps included. The RTL, the bench and the function do not change.

Count and mix
-------------

A fix that can be made in metal is a few gates to a few dozen, with a few flops. Release 1.1's
functional change patched 719 cells and needed new base layers, but its kinds show what a fix of
this design is built from: 200 inverters, 99 OR2, 49 AND2, 46 XOR2, 44 AO32, 24 NAND2, 18 NOR2,
11 buffers, 5 XNOR2, 4 OAI22 and 4 plain flops, with wider AND, OR and AND-OR gates making up the
rest. In the release 1.3 netlist the most used complex gate is the AO32 (10,458), and the most used
small gates are the OR2 (2,297), the OAI22 (2,052), the NOR2 (1,623), the AND2 (1,295), the NAND2
(981) and the XOR2 (about 500). A wider gate of a fix is built from two or three spares.

A full cluster holds 17 spares and two tie cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - cell
   * - inverter
     - 2
     - ``INVx2``, one RVT and one SLVT
   * - buffer
     - 2
     - ``BUFx2``, one RVT and one SLVT
   * - NAND2
     - 2
     - ``NAND2x2``, one RVT and one SLVT
   * - NOR2
     - 2
     - ``NOR2x2``, one RVT and one SLVT
   * - AND2, OR2, XOR2, XNOR2
     - 1 each
     - ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``, RVT
   * - AO32
     - 2
     - ``AO32x1``, RVT
   * - OAI22
     - 1
     - ``OAI22x1``, RVT
   * - plain flop
     - 1
     - ``DFFHQNx1``, LVT, the flop that synthesis maps before scan
   * - flop with asynchronous set and clear
     - 1
     - ``DFFASRHQNx1``, LVT, the kind of the Gray pointers and synchronizers
   * - tie cells
     - 2
     - ``TIELOx1`` and ``TIEHIx1``

A metal-only fix can neither resize a cell nor change its threshold, and release 1.1's fix needed 12
resized cells and 2 threshold swaps to close. The inverters, buffers, NAND2 and NOR2, which carry
most hops of a fix, therefore come at x2 and in both RVT and SLVT. The other gates are RVT, like
most logic of the design. An AO32 with one input tied high is an AO22, the two-way select, and the
spare trial found AO32 in most cones that a mix with an AO22 could not rebuild and four of them side
by side in a bus select, so a cluster holds two AO32 and no AO22. The flop with set and clear serves
a fix in a lane region, whose pointer and synchronizer flops must clear while the lane clock is
stopped.

Grid
----

Full clusters stand on a grid of 16 um over the rows that hold the function's logic, so that in open
rows no cell is more than about 11 um from a cluster's centre. Where a grid point falls on a macro, a
keep-out or a taken site, its cluster moves by at most 8 um to the nearest two free rows, or is left
out. No cluster stands within 6 um of an SRAM clock pin, so the rows that the clock tree stage keeps
for the SRAM gates stay free. The bounds are 25 um from every cell in the logic rows to a spare of
each gate kind, and 40 um to a spare flop of each kind on the cell's own clock.

Rows in a gap of less than 5 um between macros, or between a macro and the core's edge, form strips:
over the north macro row, above the LUN queue columns and between their macros. A macro counts
across a channel beside it that is narrower than 14 um, since such a channel keeps no rows of its
own, so the rows over the LUN channels and between the open-task macros belong to the strip they
cross. The strips hold the SRAM clock gates and the tree's buffers, and the LUN queue and open-task
capture registers that the placer puts beside the macros' pins. Each strip gets a small cluster of
the eight x2 inverters, buffers, NAND2 and NOR2 and a TIELO over its macro for every 16 um of the
macro's width, with the same clearance from the clock pins. From a cell in a strip, those kinds must
lie within 25 um and every other kind within 75 um, the distance from the corner over LUN column 0
to the nearest full cluster in the logic rows.

Each lane region holds two full clusters at a third and two thirds of its width, whose flops are on
the lane's clock, and the register port two under its pins, 4 um below the core's top edge, on
``clk_reg``. The flops of every other full cluster are on ``clk_core``. The grid, the strips, the
clearance and the regions are computed in ``flow/spares.tcl`` from the core, the macros, their halos,
the regions and the pins, and the kinds and bounds are in ``flow/settings/spares.tcl``.

.. list-table::
   :header-rows: 1

   * - clusters
     - where
     - spare flops
   * - 98 full
     - on the grid
     - 196 on ``clk_core``
   * - 8 full
     - two in each lane region
     - 4 on each lane clock
   * - 2 full
     - under the register port's pins
     - 4 on ``clk_reg``
   * - 16 strip
     - over the macros
     - none

That is 1,964 spares and 232 tie cells, 2,196 cells of 282 um2 in all (2.2% of the placed cells),
and 496 of them are SLVT. The count is more than the 90 clusters first estimated, because the 8 um
reach puts clusters into rows beside the macros that a 6 um reach left out, and the 6 um reach left
cells 25.6 um from the nearest spare between the trace buffers and the open-task row (run
``flow14d``).

Connection
----------

Every spare input and each flop's data input is tied to its cluster's TIELO, and a flop's set and
clear to its TIEHI. Outputs are left open. The flops take their domain's clock from the tree like any
other register, so that a fix needs no clock wiring, and they are in no scan chain, because a chain
would have to be rewired by the fix that uses them. Every spare flop is timed. The gates and tie
cells carry dont_touch, so that repair neither removes nor resizes them, and their tie nets too, so
that repair does not buffer them. The flops do not, because the tree builder stops on a dont_touch
sink. The clusters are made after the first global placement, placed and fixed before the scan
chains are stitched, and the timing-driven placement puts the function's cells around them. Their
names are ``spare_<cluster>_<role>``.

Effects
-------

The clock trees gain 216 sinks, which the clock-tree check counts like any register. The spares'
clock pins and leakage were planned at about 0.4 mW, and run ``record14`` reads 0.34 mW at their
pins and 0.22 mW more in the tree that feeds them (see the run record Power figures of release 1.4).
Utilization rises from 71.5% to 72.3%. Release 1.4 is closed from placement on with release 1.3's
margins and meets them without a change to the constraints or the repair settings.

Spare trial
-----------

A spare 16 to 25 um away costs about 15 to 20 ps a hop at SS (an LVT NAND2x1 takes 13 ps into 1.4 fF
and 28 ps into the 5.8 fF of 25 um of wire), against +13 ps of worst setup slack in release 1.3. The
trial ``make spare_trial`` rebuilds one cone of about 15 gates and two flops of a ``clk_core`` unit
from spares by metal-only edits on a copy of the routed database, and times it at SS and FF. A gate
of the cone that also feeds other logic stays for that logic, and its spare drives a copy of the net
that reaches only the cone, as a fix would leave shared logic in place. If the rebuilt cone cannot
meet 769 ps, the grid or the mix changes, not the period. Its run record Spare trial gives the cone,
the slack and the hops.

Checks
------

``make spare_cells`` reads the final layout and reports, for each spare kind and each clock, the
count and the largest distance from any function cell in the logic rows to the nearest spare of that
kind, and the strips' figures against their own bounds. It fails above the bounds or below the
planned counts, and when a spare is on a scan chain, an input or a set or clear is not on its tie
net, or a spare flop is not on its region's clock. It runs in CI with the floorplan checks and in
``make signoff``. Release 1.3 is rebuilt by ``make release RELEASE=1.3`` from its commit and compared
with its release run by SHA-256, and release 1.4's abstract is compared with release 1.3's.

Release 1.4.1
=============

Release 1.4.1 is the first change made in the metal and via layers alone. Release 1.4's base
layers, cells, places, fill, pins, outline and clock trees stand, the masks from V5 up are reused,
and only the wiring of the changed nets differs. Its content is review row F5: a ``RESPONSE`` no
longer writes its tag's open-task entry, which no port could see (see Open-task table). The write
enable of the open-task table becomes a ``COMMAND``, or a data UPIU of an open tag. Every target of
release 1.4 stands, ``clk_core`` at 769 ps and the timing at 851 ps among them.

The function change is a patch in ``eco/`` against release 1.4's RTL, which stays in ``rtl/`` so
that ``make`` still rebuilds release 1.4's database. ``make eco`` applies it to a copy, synthesizes
the copy for equivalence and sign-off, and runs the stage script on a copy of release 1.4's final
database.

Netlist edit
------------

The edit is derived from release 1.4's final netlist, not copied from a new synthesis, since after
repair few cones of the layout match a new synthesis. ``flow/eco_metal.tcl`` finds each object by
query:

#. The write-enable cone is traced from the ``ce_in`` and ``we_in`` pins of the four open-task macros
   back to their registers (``task_ce``, ``task_we``), and from those registers' data inputs back to
   the update stage's registers ``stage_valid[5]``, ``update_kind`` and ``update_open``.
#. The response bit (``update_kind[1]``) is followed through buffers and inverters to the one gate
   input where it enters the cone. That input is moved to the nearest tie net whose value stands for
   no response, counting the inversions on the way.
#. Every net after that gate is sorted by the registers that it reaches: registers whose next state
   follows the write enable (``task_ce``, ``task_we``, ``task_address``, ``task_write_valid``,
   ``task_write_data``, ``task_write_tag``, ``task_bypass_late`` and the clock gates that clock only
   them), other registers, or both. A gate whose output reaches both is shared. It keeps the write
   registers, and a copy of it on the nearest free spare of a kind that gives its function takes the
   loads that lead elsewhere, with the response bit still on its input.

A spare gives a gate's function with its other inputs tied to its cluster's tie nets: an AO32 with A3
and B2 high is an AO21, an AO32 with B1 and B2 low an AND3, an OAI22 with B2 low an OAI21. A spare is
free when every input is on a tie net and its output is open. No cell is added, removed, moved,
resized or swapped in threshold, and a gate that falls out of use keeps its place with its inputs on
the nearest tie net. A timing miss is met by another choice of spares or by a spare buffer.

On release 1.4 the cone holds 243 gates. The response bit enters it at one input of an AO21 whose
output, through an AND2 and an inverter, also reaches one bit of the record's flags, so those three
gates are shared and are built again from three spares of cluster 71, 7 to 10 um away. The edit
moves 14 pins and changes the pins of 10 nets.

Wiring
------

The masks from V5 up (V5, M6, V6, M7, V7, M8, V8, M9, V9) are held, so that the top's M7 and the
power grid's masks are reused. Every net whose pins did not change keeps its wiring, and a changed net
keeps its wiring too, with only the branch that changed cut or added on M1 to M5. ``flow/eco_wires.py``
does this in four steps:

#. Cut: a net that lost a pin drops the wiring that leads only to it. Leaves of its wire graph that lie
   on no remaining pin are cut back until every leaf lies on one. An edit point whose cut branch has a
   shape on V5 or above is rejected.
#. Scratch design: a DEF in which every wire within 30 um of a changed pin is a special wire, which the
   router keeps out of, and each changed net is a signal net of the new pins and the nearest pin that
   it already had. A changed net's own wiring stays as its own special wires, so the branch may touch
   it.
#. The router on the scratch design, on M2 to M5 only. The router moves neighbouring wires and clock
   trunks when it is left free, so no other net is open to it.
#. Splice and compare: the routed branches are added to the changed nets' wiring in the DEF with the
   cut branches, and every net's wiring on V5 and up, the supply wiring and every net that the edit did
   not touch are compared with release 1.4 before the result is written.

The result is then read as a whole, checked with the router's rules around the changed nets,
extracted, timed, streamed, and its views are written. Fill is release 1.4's.

Checks and sign-off
-------------------

The ECO has its own configuration, ``signoff/ufs_tracer_eco.toml``, with the locked limits, the
patched RTL as the design and its synthesis as ``files.synth``. Release 1.4's own settings and goals
(modes, port budgets, SRAM models, inserted scan ports, crossings, power mode, hold of at least 10 ps,
power of at most 60 mW and ``clk_core`` at 769 ps) stand once in ``signoff/ufs_tracer.common.toml``,
which both configurations include. Its ``[frozen]`` table starts from release 1.4's final DEF and
keeps base layers, ports, pins, pin order, outline and clock tree, and holds the masks from V5 up.
Its goals are ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` of zero, and
``nets_rerouted`` no more than the nets whose pins the edit changed, which the stage script writes and
``make`` compares with ``signoff/ufs_tracer_eco.edit.toml``.

Equivalence proves the patched RTL against its synthesis, and that synthesis against the ECO's final
netlist. A proof of the ECO's final netlist against release 1.4's synthesis fails (``make
equiv_eco_release``), which shows that the change is in the layout.

The project's own checks run on the ECO's layout as on release 1.4's. The spare check applies its
tie, open-output, clock and scan rules to unused spares. A spare is used when its output drives a
load, and a tie cell when its net reaches a pin outside its cluster. Used spares are listed with the
nets that they drive and their loads, and their number may not exceed the edit's. A used spare with every
input but its clock on a tie net, with an open input, or a used spare flop that drives a scan net, is
a fault. A spare buffer in series on a scan hop is allowed. Counts and reach are reported for the
unused spares.

The bench case ``tests/open_write`` watches the open-task macros' chip and write enables and fails on
any write that this specification does not call for. It fails on release 1.4's final netlist and on the
unpatched RTL, and passes on the patched RTL and on release 1.4.1's final netlist.

Limits of the method
--------------------

Only a fix that maps onto the clusters' kinds within reach can be made this way. A fix that needs a
new clock gate, an SRAM port, a resized driver or more than a few flops in one place is a base-layer
change, as review rows C11 and E1 would be. The edit script takes one entry point of one signal; a fix
that enters a cone at several points, or that changes a register's clock, needs a new script.

Release 1.5
===========

Release 1.5 is a base-layer build of release 1.4.1's function with the control frames judged on their
CRC, the register bank's counters gated, and the open function rows that needed new base layers
closed (review rows C11, E1, E2 and F7). The outline, pins, pin order, M7 bands, bump points and LEF
abstract are release 1.3's, and every target of release 1.4.1 stands: ``clk_core`` at 769 ps and the
timing at 851 ps, the lane clocks, ``clk_reg``, scan shift at 200 MHz, the uncertainties and 5% OCV,
port budgets, hold of at least 10 ps, insertion and skew, the Gray-bus bounds, the 9-cycle bound, one
merged word per core cycle, SLVT share, IR drop, sign-off power and the spare clusters of release
1.4. The register map gains two counters (0224h, 0228h), and an ``AFC`` whose CRC pair falls in the
next merged word takes effect later (see the interface).

Function
--------

Release 1.4.1's patch is part of ``rtl/``, so a response leaves its open-task entry as it was. The
ECO configuration and the patch are retired, and releases 1.4 and 1.4.1 are rebuilt from their commits
by ``make release``.

The frame decoder judges every ``AFC`` and ``NAC`` on its CRC pair, as the section Frame decoder
states. For each of the four pair positions the control CRC is a fixed network of the pair's code
byte, computed with the data CRC terms one stage ahead of the compare. A control frame whose CRC
pair is at position 0 of the next word keeps its CRC and code in registers until that word. The merge
gives the decoder a burst-end flag, so that a control frame left without its CRC pair at a burst end
is dropped at once. The counts of dropped control frames go to two new counters. Each decoder sends
the other a clear of the last ``AFC`` seen with the ``AFC`` that it passes on.

The quiet counter of the deskew loses the branch that held it at its top, which no input reaches
(row F7), so that branch coverage counts only reachable branches.

Counter gates
-------------

The register bank's 43 counters (41 of release 1.4.1 and the two new ones, 32 bits each) draw about
2.3 mW at 769 ps with their clocks free. Synthesis gives no clock gate to a register with an enable
and a synchronous reset, so each counter is clocked through the ``clock_gate`` wrapper, with an
enable that is its event, its clear by a register write, or the core reset. The counter's value is
the same in every cycle as without the gate. The gates stand at the leaf, as in release 1.2, and
the clock-tree checks count their registers like any other.

Replay model
------------

The hold, adopt and replay rules of the decoder are model-checked in a Murphi model of one direction
as the tap sees it, with the link's transmitter, receiver and bit errors (see the model document). The
model fails with the rules of release 1.5. A stale last ``AFC`` can read as
acknowledging N + 15 and end a hold at once, and a transmitter can replay older frames after the
``AFC`` that ended a hold, so adopt can trace a replay a second time. A dropped ``AFC`` followed by an
acknowledgement 16 frames on can leave a hold that takes a later frame of the same number for the
replay without a gap flag. A candidate rule passes the model: a hold left on an ``AFC`` returns to
normal for N, so that frames 1 to 16 behind stay replays, and a dropped control frame ends a hold. It
changes outcomes that the locked bench checks, whose reference model takes adopt after such a hold,
and is not in this release. The three counterexamples are cases of the control-frame bench that fail
on release 1.5 and stand as its known weaknesses (review row R36); release 1.5.1 takes the rule in its
metal layers (see Release 1.5.1).

Verification
------------

The locked bench runs unchanged on the RTL and on every final netlist, and sends no control frame
with a bad CRC. The bench of ``tests/control_frames`` drives the cases of the control-frame rules
(bad, cut short and late CRC pairs, the new counters, the hold that a dropped ``AFC`` must not end,
the model's counterexamples and the frame-end window of the interface). Each case that concerns the
change fails on release 1.4.1's RTL. The mutant of the ``h2d`` lane 1 overflow counter's carry into
bit 22 (mutant 26 of release 1.4's draw) needs 4,194,304 counted overflows, at least 28.8 ms of
simulated time, and has a bench of its own in ``tests/mutants`` that runs outside CI.

Layout
------

The respin is built from synthesis with the flow of release 1.4 and its spare-cell rules and closed
at 769 ps. The new logic is small (the control CRC networks and compares, the burst-end input and two
counters) and sits in the frame decoder's and register bank's regions. The LEF is compared with
release 1.4.1's and must be equal.

Release 1.5.1
=============

Release 1.5.1 changes the frame decoder's hold rules in the metal and via layers of release 1.5, as
release 1.4.1 changed the open-task write enable in those of release 1.4. Release 1.5's base layers,
cells, places, fill, pins, outline and clock trees stand, and the masks from V5 up are reused. Every
target of release 1.5 stands, ``clk_core`` at 769 ps and the timing at 851 ps among them.

Function
--------

The rules are those of the frame decoder section: a hold left on an ``AFC``, or at once on the last
one seen, returns to normal for N with gap pending and waits for an end of message; a clear from the
other direction ends a hold in progress or one that begins in its cycle, and marks the last ``AFC``
lost until the next good one; a hold that begins while it is marked lost ends at once; adopt is
entered only after a core reset. Release 1.5 went to adopt instead, which traced a replay a second
time after a stale or early ``AFC`` (S1, S2 of the replay model), and a hold whose acknowledgement
was lost at the tap took a new frame for the replay without a gap flag (S3, review row R37).

In release 1.5.1's commit the function change is a patch in ``eco/`` against release 1.5's RTL,
with the locked bench's change and the control-frame bench's change beside it, applied to one copy.
It adds one register to each decoder, the lost mark, and widens the condition that ends a hold.
Release 1.6 holds the change in ``rtl/`` (section Release 1.6).

Replay model
------------

The replay model states the rule taken, and ``make model`` passes at modulo 4 with a window of 2 and
an error budget of 2, and by hand at budgets 1 to 5 and at modulo 8 with a window of 4 (see the model
document). Release 1.5's rules become a variant that fails (a frame traced twice), beside the variants
with a bad ``AFC`` passed on and with the last ``AFC`` kept after a drop, which fail without a gap
flag.

The alternative, in which a fresh ``AFC(n)`` that ends a hold in progress sets the expected number
to n + 1, passes every property of the model at the same sizes. At budget 1 the checker reports its
one cover of a clean replay dropped as behind as not reached, since the alternative traces the frames
that the rule taken loses after an ``AFC`` that acknowledges the whole window. It is not taken. Its
edit needs, in each decoder, the test of the fresh ``AFC`` against the registered N (a 5-bit
difference that the released netlist holds only merged into the hold's end), a 5-bit increment of the
``AFC``'s number and a 5-bit select in front of the expected-number register, about 30 spares more
per decoder than the rule taken, 12 of them XOR or XNOR gates, of which the clusters within 25 um of
the two decoders hold 16. It was not mapped onto the spares, and the loss that it avoids is bounded,
flagged and counted, so it stays a candidate. Release 1.6, a base-layer build, mends only the
deskew stage and does not take it (review row R41).

Netlist edit
------------

The edit is derived from release 1.5's final netlist by ``flow/eco_metal.tcl``, with the same steps
in each decoder. It finds by name the decoder's mode, message and gap-pending registers, whose data
inputs it takes over, and the registers whose values it reads (the verdict's accepted and bad events,
the framing error, the abort, the clear and the ``AFC`` seen), and the core reset's tree from the
reset synchronizer's last flop. Every one of these registers stores its next state and gives its
inverse at QN, which ``flow/eco_reset_values.py`` checks on the released netlist by propagating the
reset's constants through the cells' Liberty functions: each register's data input must be low while
the core reset is asserted.

The released logic stays as it is, and the spares add, in front of each of the five registers, the
case that the change adds: the hold ends on a clear or on the lost mark. The next mode is a hold
when a frame is accepted with a framing error, or else in hold, in normal with a framing error, or in
normal on a bad frame. The first three are built from the accepted verdict before its reset gate and
the registers, and the last from the bad-frame event, whose reset gate it passes last. Hold and
normal are decoded from both mode bits, so that the unused mode code gives no hold, as in the
released logic, since the equivalence proof meets that code in its induction. The hold's end
is gated once by the core reset and by the abort. It sets gap pending and the message state's wait
for an end of message, clears mode bit 1, and sets mode bit 0, which is also set when the next mode
is a hold that the released logic leaves on an ``AFC``, since that logic then clears the data input
of mode bit 1. Each register's released data input enters its new gate directly, at the last stage,
since it arrives last. The lost mark is a spare flop on ``clk_core`` that holds the inverse of the
mark, set by a core reset through its data input. The RTL patch keeps the mark as its inverse too,
and the proof's copy of the ECO's netlist names each of the two flops after the register that it
stands for (``flow/eco_flop_names.py``, from the list that the edit writes), since the proof with
free registers found no partner for them and ended undecided.

Each decoder takes 25 spare gates and one spare flop, chosen in order from the gates before the
registers to the lost mark, each the nearest free spare of its kind to the cells that it connects,
the two decoders taking turns.
Inputs that a function leaves free are doubled rather than tied, and a NOR2 with its inputs joined
serves as an inverter. No cell is added, removed, moved, resized or swapped in threshold, and no gate
of the released logic is left without a load.

Wiring
------

The wiring follows release 1.4.1's four steps: the cut, the scratch design with every other wire
within 30 um held, the router on M2 to M5, and the splice and comparison with release 1.5's final
DEF. A branch to new pins starts at the changed net's driver, since a load pin can be shut in by the
wiring held round it. Three choices keep the router's rules met beside the spares: no input is tied
to a cluster's tie net beside a moved input, a net takes two inputs of an AO32 only within one of its
terms, and an AO32 takes only a gate whose B inputs share a net, since its B2 input lies within the
line-end rules of its right neighbour's tie wiring (the set-clear flop's or the XOR2's).

Checks and sign-off
-------------------

The ECO's configuration ``signoff/ufs_tracer_eco.toml`` has release 1.4.1's structure: the locked
limits, ``signoff/ufs_tracer.common.toml`` with release 1.5's own settings and goals, the patched
copy as the design, with the patched locked bench, its synthesis as ``files.synth``, a ``[frozen]``
table from release 1.5's final DEF, and the goals of zero cells added, removed, moved and resized
and of no more rerouted nets than the edit changed. Equivalence proves the patched RTL against its
synthesis and that synthesis against the ECO's final netlist, and a proof of the ECO's final netlist
against release 1.5's synthesis must fail. The project's own checks run on the ECO's layout, the
control-frame bench with its patch among them.

Release 1.6
===========

Release 1.6 is a base-layer build of release 1.5.1's function with two mends in the deskew and merge
stage of both directions, as the section Deskew and merge states them: an ``MK0`` in the aligned
state ends a burst only under the wait that an ``EOB`` on one lane has, and two head markers are
partners only when their stamps differ by 26 core cycles or less. The pairing needs a 16-bit
subtraction and comparison in each direction, an estimated 50 gates with 16 XOR or XNOR gates among
them, where a spare cluster holds one XOR2 and one XNOR2, so the release is a new layout rather than
a metal-only change. The outline, pins, pin
order, M7 bands and bump points are release 1.5.1's, and every target of release 1.5.1 stands,
``clk_core`` at 769 ps and the timing at 851 ps among them.

Release 1.5.1's RTL patch is folded into ``rtl/``, and its control-frame bench patch into
``tests/control_frames``. ``tb/`` stays release 1.5's locked bench, so its change for the hold rules
stays a patch (``tests/locked_bench/tb.patch``) that ``make bench_sources`` applies to a copy, and
the design's bench and reference model are that copy. The metal-only scripts of ``flow/eco_*``, the
patches in ``eco/`` and the configuration ``signoff/ufs_tracer_eco.toml`` run at release 1.5.1's
commit (``make release RELEASE=1.5.1``) and no longer in the build.

A marker pairing takes one core cycle more than before, for the stamp comparison. It delays only the
first words of a burst, until the merge, which takes a word a cycle, has caught up with the lanes, so
the shortest and longest latencies of the interface's section Acknowledgement against a frame end,
and the window derived there, are unchanged.


Verification
============

The reference model and the self-checking top-level bench are written from this specification and
the interface document. The runs and what they cover are listed in the review table and in the
bench's own run list. The correlator's task messages and its pipeline are model-checked in Murphi
(see the model document). The 9-cycle latency bound is an assertion in the correlator.
