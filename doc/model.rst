Correlation engine models
=========================

The task bookkeeping of the correlation engine and the pipeline that
implements it are checked in two Murphi models. ``model/tasks.m`` applies one
message at a time, as the specification's open-task, LUN queue and window
table rules read. ``model/pipeline.m`` runs the correlator cycle by cycle,
with its SRAMs, write registers, flop tables and issue rule, and compares
every operation with the same rules applied in issue order. Both run at the
smallest size at which requests collide.

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it under ``build/model/``. The target fails on a
counterexample, on a cover that is never reached and on a run longer than
five minutes (``MODEL_TIMEOUT``, in seconds). ``MODEL_THREADS`` sets the
checker's threads (2 by default). Each run's covers and state count are in
``build/model/tasks.log`` and ``build/model/pipeline.log``. The target is not
part of CI.

Results
-------

Measured with rumur 2025.02.02 and gcc 12.4 on a machine shared with other
jobs, so the times vary by about a third.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time, 2 threads
     - time, 1 thread
   * - tasks
     - 3 tags, 2 window entries, LUN 0 with 2 slots and one well-known LUN,
       commands of 0 or 2 units
     - 409,482
     - 6,299,242
     - 56 s
     - 89 s
   * - pipeline
     - 2 tags, 2 window entries, 2 LUN slots, one event register per
       direction, at most 2 events between the event registers and the trace
       buffer
     - 2,544,763
     - 17,394,827
     - 75 s
     - 150 s

Both pass with every cover reached. The tasks time includes the liveness
pass. The pipeline model was also run once with three events allowed between
the event registers and the trace buffer, which ``make model`` leaves out
(see below). It passed with 44,687,277 states in 2,049 s on two threads.

Task model
----------

The model holds the correlator's open-task entries (open, LUN, slot valid,
slot), the window table (valid, tag, direction, base, length, next offset),
the LUN queue of LUN 0, and beside them the task as host and device see it.
The host issues commands on idle tags and on tags lost to a logical-unit
reset. The device asks for write data with RTTs in offset order, possibly with
a count of 0, and host and device move data at the next offset in segments of
one or two units. The last segment of a task may run past its expected
length. The device may respond at any time, also with data outstanding, or
drop a task without a response. A message for a tag that is not open can
arrive at any time. Every frame is offered to the frame decoder twice, the
second copy being a replay.

A legal message that is flagged as the link state does not allow is an error.
Each is checked against the flags it must carry: reused only on a tag lost to
a reset, untracked only on a transfer whose window was refused, done exactly
when a tracked transfer ends on its window's end, table full and no slot only
when the table or the LUN is full. A message for a tag that is not open must
be counted as unexpected, a DATA segment also as untracked, and every table
must stay as it was.

Invariants check ownership and data. A window belongs to an open task. A
window inside its bounds mirrors exactly one transfer that the correlator
accepted, at the offset the link has reached. A window past its end belongs
to a task whose data is complete or that was dropped. A slot belongs to the
open task that records it. At most one window matches any key. A liveness
property requires that every window and slot can still be freed.

The model leaves out the following. Host and device never send an RTT for a
read, an RTT past the expected length, a segment out of offset order, data in
the wrong direction for an open task, or a repeated RTT. The correlator sees
one interleaving of both directions, in wire order. Sequence numbers are
counted from the frame they belong to, so loss and wrap are not modeled. The
record fields, the freed flag and the trace buffer are absent.

Pipeline model
--------------

The model is one clock rule that moves every stage at once and lets an event
arrive on either direction. Stages are numbered as in the specification's
latency table. The SRAM timing is that of the correlator RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work in the model
   * - 1
     - before issue
     - event register, one per direction; a full one drops the event
   * - 2
     - issue, even cycles
     - round robin between directions, key and SRAM address registered
   * - 3
     - issue + 1
     - SRAM read at the edge ending the cycle, window cycle one, open bit
       read
   * - 4
     - issue + 2
     - window cycle two: allocations, frees, next offset and open bit
       written
   * - 5
     - issue + 3
     - SRAM data replaced by the open-task write register if it holds the
       same tag (the write of the operation two slots ahead)
   * - 6
     - issue + 4
     - the same again (the write of the operation one slot ahead)
   * - 7
     - issue + 5
     - flags, LUN slot bitmap, new open-task word into its write register
   * - 8
     - issue + 6
     - SRAM writes at the edge ending the cycle, trace buffer write; a
       reused tag's old LUN slot is cleared one cycle later

SRAM reads fall on odd edges and writes on even edges. The open-task word
holds open, slot valid, slot and the first-data seen flag. The open bits, the
LUN slot bitmap and the window table are flops. From release 1.4.1 a
response clears its tag's open bit but does not write the word. The rules
likewise clear only the word's open field, so the word of a closed tag is
stale in both.

Each operation carries the result that the rules give when applied in issue
order. The model compares it with the match and selection in stage 4, with
the open bit in stage 6, with the merged open-task word in stage 6 when the
tag is open, and with the flags in stage 7. Whenever the pipeline is empty it
compares every window, LUN queue word and open bit, and the open-task words
of the open tags. A closed tag's word is made undefined in stage 6, so that
stage 7 fails on any read of it, and stage 7 asserts that an operation on a
closed tag other than a command neither writes its word back nor frees a
slot. A command writes every field of the word. Further assertions check that
no SRAM port is used twice in a cycle, that records reach the trace buffer in
issue order, that no search starts before the previous operation's cycle two,
that round robin never passes over a waiting direction twice, and that no
event waits more than three cycles.

The model leaves out the following. Only LUN 0 is present, with no
well-known LUN. Windows are two units long, RTTs ask for offset 0, data
segments are one unit at offset 0 or 1, and write commands carry no length.
The specification's queue of four per direction is cut to one event
register, at most two events are between the event registers and the trace
buffer, and at most one event arrives per cycle. CRC-error events and
uncorrelated codes are absent. The RTT history is modeled by its port use
only, because its count passes through its own write register in the same
cycles as the open-task word. The register port's LUN queue reads are absent.
When no read in flight can still miss a landed write, the model forgets the
write register, after asserting that it equals its SRAM word.

With two events in flight the stage 5 comparison is never needed, because
the write register still holds the earlier write in stage 6, and a variant
without it passes. It is needed only when the operation in between writes
another tag, which takes three events. In the three-event run the same
variant fails on a command on tag A, a command on tag B and a third
operation on tag A (a command or a DATA OUT) in consecutive issue slots, so
only that run checks it. It takes about 35 minutes on two threads and is run
by hand, with ``max_events`` set to 3.

Decisions
---------

Writing the models required these choices. Those that bind the RTL must be
stated in the specification.

* A reused tag's old LUN slot is cleared in the cycle after the new slot's
  word is written, and only if it differs from the new slot.
* Window state needs no bypass at one issue every two cycles. Cycle one of
  every search comes after the previous operation's cycle two, which the
  model asserts and which the comparison with the rules confirms. With issue
  every cycle an RTT right behind the command that opens its tag reads the
  open bit before the command has set it and opens no window.
* With one event register per direction a header waits at most three
  cycles. Counted from stage 1 to the trace buffer write, both included, a
  record takes 8 cycles, 9 when the event waits for the issue parity, and 11
  when the other direction is served first. Each event ahead of it in a
  deeper queue adds up to four cycles.
* The task model uses three tags, because with two slots two tags never find
  the LUN full. A command of one unit adds no collision to those of 0 and 2
  units, so it is left out.
* A model unit is one block of data.
* A response leaves its open-task word as it was (release 1.4.1), so the
  pipeline model compares the open bits of all tags but the words of open
  tags only. Compared in full, the table fails on that correct change, since
  a command, its response and a drain leave the word's open field set while
  the rules have closed the tag.

Counterexamples
---------------

Each counterexample below was found by a model as first written, or by the
variant named. The rule is phrased for the specification and the test for
the testbench.

.. list-table::
   :header-rows: 1

   * - found by
     - counterexample
     - rule
     - bench test
   * - tasks, window freed only on an exact end
     - A DATA IN of two units on a read of one unit left the window open
       with its next offset past its end, holding the entry until the
       response, or after a logical-unit reset until the tag is reused.
     - A hit frees its window only when the next offset equals the end. A
       segment that runs past the end leaves the window open until the
       task's response or the reuse of its tag frees it, and is not flagged
       done.
     - A read of 4 KiB answered by one 8 KiB DATA IN at offset 0. The record
       shows next offset 8192 and no done flag, a read on another tag with
       the table otherwise full is flagged table full, and after the
       response it gets a window.
   * - tasks
     - Three commands on a LUN with two slots. The response to the one
       flagged no slot freed a slot it never held, which in the RTL is the
       stale slot field of its open-task word.
     - The open-task entry's slot valid flag is set only when the command
       took a slot. A response or a tag reuse frees a slot only when it is
       set.
     - 65 commands on LUN 0, the last flagged no slot, then its response.
       The other 64 stay in the LUN 0 mirror and the next command on LUN 0
       is again flagged no slot.
   * - tasks, variant without the sequence check
     - A replayed RTT opened a second window for the same transfer.
     - The frame decoder passes a frame to the parser only when it carries
       the expected sequence number. The correlator is not idempotent, so a
       replay must never reach it.
     - A NAC and replay of a frame that carries an RTT. Exactly one window
       is opened, and the DATA OUT of the whole transfer gives one done
       record and no untracked one.
   * - pipeline, open bit taken from the open-task word
     - An RTT for a tag that is not open allocated a window in cycle two,
       before the open-task word was merged. The entry stayed allocated and
       the next request on another tag could find the table full.
     - The open bits of all tags are kept in flops, read with the key in
       cycle one and written in cycle two by a command (set) and a response
       (clear). An RTT allocates a window only when its tag's bit is set.
     - With all but one window entry in use, an RTT for a tag that is not
       open, followed in the next issue slot by a read command on another
       tag. The RTT is counted as unexpected and the read gets the last
       entry.
   * - pipeline, reused tag's slot words in one write slot
     - A command reusing a tag had to clear the old slot and write the new
       one in the same LUN queue macro at one edge.
     - The new slot's word is written first and the old slot cleared in the
       next cycle, which the correlator leaves free of LUN queue reads.
     - Tags A and B outstanding on LUN 0 in slots 0 and 1, the response to
       A, then a command reusing B. The mirror shows B in slot 0 only.
   * - pipeline, old slot always cleared in the next cycle
     - A command reusing its tag got its old slot back. The clear one cycle
       later overwrote the new word, and the mirror showed the slot free
       while the command held it.
     - The old slot is cleared only when it differs from the new one.
     - A command, then a command reusing its tag with no lower slot free.
       The mirror shows the tag in its slot, valid.

Checks seen to fail
-------------------

Each check was run once on a model changed as below, and failed with the
message given.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - failing check
   * - tasks
     - window freed when the next offset reaches or passes its end
     - window_done flag wrong
   * - tasks
     - slot freed by LUN instead of the slot valid flag
     - read of undefined value in the slot field
   * - tasks
     - replays accepted
     - accepted transfer has exactly one window
   * - tasks
     - response leaves the tag's windows
     - window owned by an open task
   * - tasks
     - reuse leaves the old command's windows
     - window of a live task mirrors one accepted transfer
   * - tasks
     - DATA for a tag that is not open not flagged untracked
     - stray data not flagged untracked
   * - tasks
     - RTT with a count of 0 opens a window
     - range check of the window length
   * - pipeline
     - issue every cycle
     - search reads window state older than the previous update
   * - pipeline
     - issue every cycle, that assertion and the port checks removed
     - window touched differs from the sequential model
   * - pipeline
     - no comparison in stage 6
     - open-task word seen differs from the sequential model
   * - pipeline
     - no comparison in stage 5, three events
     - open-task word seen differs from the sequential model
   * - pipeline
     - SRAM write one cycle early, at the edge ending stage 7
     - open-task SRAM port used twice in one cycle
   * - pipeline
     - RTT allocates without the open bit
     - window touched differs from the sequential model
   * - pipeline
     - highest index wins on two matches
     - window entry differs from the sequential model
   * - pipeline
     - reuse keeps the old slot
     - slot differs from the sequential model
   * - pipeline
     - old slot cleared even when it is the new slot
     - drained pipeline holds the sequential model's lun queue
   * - pipeline
     - fixed priority to the host
     - round robin passed over a waiting side twice
   * - pipeline
     - DATA on a closed tag writes its word back
     - closed tag's open-task word used by other than a command
   * - pipeline
     - a command keeps the first-data seen flag of its tag's word
     - read of undefined value in word.data_seen
   * - pipeline
     - a response leaves the open bit set, no RTTs
     - drained pipeline holds the sequential model's open-task table
   * - pipeline
     - as above, without that invariant
     - open flag differs from the sequential model
