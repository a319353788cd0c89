Protocol models
===============

The task bookkeeping of the correlation engine and the pipeline that
implements it are checked in two Murphi models. ``model/tasks.m`` applies one
message at a time, as the specification's open-task, LUN queue and window
table rules read. ``model/pipeline.m`` runs the correlator cycle by cycle,
with its SRAMs, write registers, flop tables and issue rule, and compares
every operation with the same rules applied in issue order. Both run at the
smallest size at which requests collide. A third model, ``model/replay.m``,
checks the frame decoder's hold, adopt and replay rules against a link with
bit errors (see Replay model).

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it under ``build/model/``. The target fails on a
counterexample, on a cover that is never reached and on a run longer than
five minutes (``MODEL_TIMEOUT``, in seconds). ``MODEL_THREADS`` sets the
checker's threads (2 by default). The replay model is always generated for
one thread, so that its counterexample is the shortest one and the same on
every run. Each run's covers and state count are in ``build/model/NAME.log``.
The target is not part of CI.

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

Replay model
------------

The model holds one direction of the link, called the data direction, as
the tap sees it, and the tracer's frame decoder for that direction. The
other direction carries the receiver's ``AFC`` and ``NAC`` frames. Sequence
numbers are taken modulo 4 and the transmitter keeps at most 2 frames
unacknowledged, which scales the link's 16 of 32. This is the smallest size
at which the window wraps and every verdict of the decoder (expected,
behind, gap) can occur.

The transmitter sends the next frame in order, a new one while fewer than 2
are unacknowledged or the next one of a replay. On a ``NAC``, and on a
replay timeout that can come at any time, it replays every unacknowledged
frame from the oldest. An ``AFC(n)`` frees every frame up to and including
n. The receiver accepts a good frame with the expected number and drops
every other good frame. A bad frame makes it send a ``NAC`` at some later
step and wait for the replay. It sends ``AFC`` with its last accepted number
at any time after its first frame, so it can also leave a full window
unacknowledged until the transmitter times out. Each frame passes the tap
and reaches its end in one step, so the tap sees the order in which both
ends see the frames.

Bit errors come from a budget of 2. A data frame can be bad at the tap
alone, at the receiver alone or at both. A control frame can be bad at the
tap alone, at the transmitter alone or at both. A control frame bad at the
transmitter is lost for it. A control frame cut short at the tap (its CRC
pair lost to a K symbol, a burst end or an abort) is dropped by the tracer
exactly as one with a bad CRC, so the tap-only control error stands for both
and the cut adds no states. It is not modelled separately.

The decoder follows the specification's verdict table with 4 and 2 in place
of 32 and 16: adopt, normal with expected, behind (1 to 2) and gap verdicts,
hold for the expected number N, left by the replay of N, by a good ``AFC``
acknowledging N to N + 1, or at once by such an ``AFC`` that is the last one
seen when the hold begins. In the rules of release 1.5.1 a dropped control
frame also ends a hold in progress, and a hold that begins while the last
``AFC`` is marked lost ends at once. A bad frame gives a CRC-error record in
every state. Every frame is a message of one frame, and every accepted frame
is traced at once. A gap pending flag is carried by the next traced frame.
The constants below select the rules.

.. list-table::
   :header-rows: 1

   * - constant
     - value in the model
     - meaning
   * - ``check_control_crc``
     - true
     - a control frame's CRC is checked, and a bad one is dropped, as from
       release 1.5. When false, as up to release 1.4.1, a bad ``AFC`` is
       passed on with any number.
   * - ``clear_on_drop``
     - true
     - a control frame dropped by the tracer clears the last ``AFC`` seen,
       as from release 1.5. When false, it is kept.
   * - ``resume_for_expected``
     - true
     - a hold that ends other than by the replay returns to normal for N
       with gap pending, as from release 1.5.1. When false, as in release
       1.5, it goes to adopt.
   * - ``drop_ends_hold``
     - true
     - a dropped control frame ends a hold in progress and marks the last
       ``AFC`` lost until the next good one, and a hold that begins while it
       is marked ends at once, as from release 1.5.1. When false, as in
       release 1.5, a drop leaves a hold as it is.
   * - ``expect_from_afc``
     - false
     - the alternative (see Replay counterexamples). When true, a fresh
       ``AFC(n)`` that ends a hold in progress sets the expected number to
       n + 1. A hold that ends at once on the last ``AFC`` or on a drop still
       returns to normal for N.

A frame is named by its distance from the transmitter's oldest
unacknowledged frame, beside its sequence number, and the names move down on
every acknowledgement. Traffic is therefore unbounded while the state stays
finite. The last traced frame is kept in the same naming down to 12 frames
back, and the model fails if it would fall further. The frames that the
latest trace passed over are kept for a cover. The expected number in adopt,
the last ``AFC`` when there is none, the last traced frame before the first
one and the passed-over frames before any are undefined.

The checks are these.

* Each frame is traced at most once and in link order: every traced frame
  comes after the last one traced.
* A frame that is passed over between two traced frames sets the gap flag
  of the later one. A new frame that the tracer does not trace when it first
  passes must be missed under a CRC-error record issued since the last
  traced frame.
* No frame is traced that the receiver did not accept. The receiver accepts
  every frame once and in order, so by frame identity this is the first
  check. It cannot hold for every copy: when only the receiver sees frame N
  bad, the tracer traces N and N + 1, whose first copy the receiver drops
  while it waits for the replay.
* Every hold can end. This is a rumur ``liveness`` property, which requires
  that from every reachable state a state outside hold can be reached. It
  does not require that every path leaves the hold, since rumur has no
  fairness, but it shows that no hold is a trap once the error budget is
  spent.
* The receiver's sequence check never takes one frame for another, and every
  ``AFC`` that reaches the transmitter lies in its window. These check the
  link model itself.

The covers show a hold entered, left by the replay, by an ``AFC`` and at once
on the last ``AFC``, a frame lost under a CRC-error record and a gap flag, a
sequence gap, a control frame dropped at the tap, and the clean replay of a
frame that a trace passed over dropped as behind (the loss of review row
R33).

``make model-replay`` checks the rules of release 1.5.1, as the file holds
them. ``make model-variants`` builds three variants from the same file with
constants changed, and each passes only when the checker exits with a failed
assertion or liveness property. ``model-replay-release15`` has the rules of
release 1.5 (``resume_for_expected`` and ``drop_ends_hold`` false).
``model-replay-old-afc`` passes a bad ``AFC`` on (``check_control_crc``
false), and ``model-replay-kept-afc`` lets a dropped control frame change
nothing, as release 1.4.1 did (``drop_ends_hold`` and ``clear_on_drop``
false). ``make model-replay-alternative`` checks the alternative
(``expect_from_afc`` true) and is not part of ``make model``. Each change
must alter exactly one line of the file, so a build whose pattern matches
nothing fails.

Replay results
~~~~~~~~~~~~~~

Measured with rumur 2025.02.02 and gcc 12.4 on one thread. Each checker of
``make model-replay``, ``make model-variants`` and ``make
model-replay-alternative`` runs in less than 0.2 s, and each target, with
generation and compilation, in about 2 s.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - states
     - rules fired
     - result
   * - ``replay``
     - none, the rules of release 1.5.1
     - 10,902
     - 34,642
     - passes, every cover reached
   * - ``replay-release15``
     - the rules of release 1.5
     - 322
     - 681
     - fails: frame traced twice (S2 below)
   * - ``replay-old-afc``
     - a bad ``AFC`` passed on
     - 1,860
     - 7,140
     - fails: frame without a gap flag (S4)
   * - ``replay-kept-afc``
     - a dropped control frame changing nothing
     - 1,432
     - 4,245
     - fails: frame without a gap flag (S3)
   * - ``replay-alternative``
     - the expected number taken from the ``AFC`` that ends a hold
     - 10,122
     - 32,450
     - passes, every cover reached

``make model`` therefore passes at ``model-replay``. The rules of release
1.5.1 and the alternative were also run by hand at the sizes below, each on
one thread. The size gives the sequence numbers, the window and the error
budget.

.. list-table::
   :header-rows: 1

   * - size
     - ``replay`` states
     - rules fired
     - time
     - ``replay-alternative`` states
     - rules fired
     - time
   * - 4, 2, 1
     - 795
     - 2,142
     - 0.01 s
     - 747
     - 2,030
     - 0.01 s
   * - 4, 2, 2
     - 10,902
     - 34,642
     - 0.10 s
     - 10,122
     - 32,450
     - 0.09 s
   * - 4, 2, 3
     - 68,813
     - 279,465
     - 0.8 s
     - 64,707
     - 261,718
     - 0.7 s
   * - 4, 2, 4
     - 253,790
     - 1,286,830
     - 3.4 s
     - 253,578
     - 1,241,262
     - 3.2 s
   * - 4, 2, 5
     - 672,880
     - 3,996,663
     - 9.5 s
     - 736,348
     - 4,119,661
     - 10.1 s
   * - 8, 4, 2
     - 283,158
     - 899,298
     - 4.4 s
     - 262,110
     - 840,626
     - 4.0 s
   * - 8, 4, 3
     - 2,481,738
     - 9,964,853
     - 44 s
     - 2,249,388
     - 9,084,218
     - 41 s

Every run passes with every cover reached, except the alternative at error
budget 1. There its properties hold, but the cover of the clean replay of a
lost frame dropped as behind is never reached, and the checker reports this
as its one error. With the rules of release 1.5.1 one error reaches that
cover through the frames lost after an ``AFC`` that acknowledges the whole
window (see Replay counterexamples), which the alternative traces. At error
budget 2 both reach it through a hold that a dropped ``AFC`` ends.

The three variants were run at the same sizes. Each fails as in the first
table from error budget 2 on. At error budget 1 ``replay-release15`` fails
with S1, ``replay-old-afc`` fails only because no control frame is ever
dropped, so its cover of a dropped control frame is not reached, and
``replay-kept-afc`` passes, since S3 takes two errors.

.. list-table::
   :header-rows: 1

   * - size
     - ``replay-release15`` states
     - ``replay-old-afc`` states
     - ``replay-kept-afc`` states
   * - 4, 2, 1
     - 265
     - 811
     - 819
   * - 4, 2, 2
     - 322
     - 1,860
     - 1,432
   * - 4, 2, 3
     - 504
     - 4,877
     - 3,167
   * - 4, 2, 4
     - 577
     - 8,729
     - 5,052
   * - 4, 2, 5
     - 577
     - 12,415
     - 6,726
   * - 8, 4, 2
     - 554
     - 29,099
     - 17,942
   * - 8, 4, 3
     - 901
     - 125,762
     - 57,975

Further runs were made by hand with a build changed as below, at size
4, 2, 2 unless stated.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - states
     - result
   * - ``replay-release15``
     - the check of a frame traced twice removed
     - 1,390
     - fails: frame without a gap flag (S3)
   * - ``replay-release15``
     - size 8, 4, 1
     - 1,227
     - fails: frame traced twice (S1 at that size)
   * - ``replay``
     - last ``AFC`` kept after a drop (``clear_on_drop`` false), error budget
       2, 3 and 4, and at size 8, 4, 2
     - 12,790, 88,590, 347,876 and 337,938
     - passes
   * - ``replay-alternative``
     - last ``AFC`` kept after a drop
     - 11,886
     - passes

Replay counterexamples
~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is given in the model's numbers and then for the link's
32 and 16. Frame numbers are the link's, counted without the wrap.

.. list-table::
   :header-rows: 1

   * - name, found by
     - counterexample
     - bench test
   * - S1, ``replay-release15`` at error budget 1, one error
     - Frame 0 is traced and acknowledged by ``AFC(0)``. Frames 1 and 2 are
       traced, and the receiver acknowledges neither. The transmitter times
       out and replays from 1. The replay of 1 is bad at the tap alone, so
       a hold for 3 begins while ``AFC(0)`` is the last one seen. 0 reads as
       3 + 1, the hold goes to adopt at once, and the replay of 2 is traced
       a second time.
     - The device's last ``AFC`` acknowledges 14, and host frames 15 to 30
       are traced without a further ``AFC``. The host replays from 15, and
       the replay of 15 is bad at the tap alone. The hold for 31 must not end
       on ``AFC(14)``, and the replay of 16 must not be traced.
   * - S2, ``replay-release15``, two errors
     - Frame 0 is traced. Frame 1 is bad at the tap alone and a hold for 1
       begins. The transmitter times out with 0 and 1 unacknowledged and
       replays from 0. The receiver's ``AFC(1)`` is good at the tap and bad
       at the transmitter. The hold goes to adopt, and the replay of 0 is
       traced a second time.
     - Host frame 5 is bad at the tap alone. The device's ``AFC(5)`` has a
       bad CRC at the host only, and the host replays from 4. The replay of 4
       must not be traced again.
   * - S3, ``replay-kept-afc``, and ``replay-release15`` without the first
       check, two errors
     - Frame 0 is traced. Frame 1 is bad at the tap alone and a hold for 1
       begins. ``AFC(1)`` is bad at the tap alone and dropped, and the
       transmitter frees 0 and 1. Frames 2 and 3 are held, and ``AFC(3)``
       (1 + 2) does not end the hold. Frame 4 is held, and frame 5, number
       1, is taken for the replay of 1. It is traced without a gap flag, and
       frames 1 to 4 are lost unflagged.
     - Host frame 5 is bad at the tap alone, and ``AFC(5)`` is dropped at
       the tap alone. The device next acknowledges with ``AFC(21)``, outside
       5 to 20, then no more until frame 37 (number 5). Frame 37 must carry
       the gap flag.
   * - S4, ``replay-old-afc``, two errors
     - As S3, but ``AFC(1)`` is bad at the tap alone and passed on reading
       0, which does not end the hold and is not a drop. Frame 5 is taken
       for the replay of 1 without a gap flag.
     - With the control-frame CRC checked this is the S3 case, since the bad
       ``AFC`` is dropped. The bench case of a bad ``AFC`` during a hold
       covers the check itself.
   * - R33 loss, every build, a cover
     - A trace passes over frame N and the clean replay of N is then dropped
       as behind. With the rules of release 1.5, frame 1 is bad at the tap
       alone, ``AFC(1)`` sends the hold to adopt, frame 2 is bad at the tap
       alone and adopt stays, frame 3 is traced with the gap flag, and after
       a timeout the clean replay of 2 is dropped. With the rules of release
       1.5.1 and with the alternative, frame 1 is bad at both ends, a dropped
       ``AFC(0)`` ends the hold, frame 2 is traced as a gap, and the clean
       replay of 1 is dropped. Frame N is lost under a CRC-error record and
       the gap flag, so no check fails.
     - The case of review row R33 stays a bench case. Its loss of frame 31
       breaks no check. Its fault is the stale ``AFC``, which S1 reaches
       without a dropped ``AFC``.

S1 and S2 show that adopt, after a hold that ends on an ``AFC``, accepts a
replay of a frame that is already traced. With 16 frames unacknowledged the
last ``AFC`` can be 17 frames older than N and read as acknowledging N + 15
(S1), and the transmitter can replay frames older than N after the ``AFC``
that ended the hold, because it did not receive it or because its replay
timer expired first (S2). S3 shows that the sentence "after a loss of more
than 15 frames the acknowledgements return to the range N to N + 15 within
32 frames" holds only for a receiver that acknowledges in steps of less than
16. A receiver may step by 16 past the range, and the hold then takes a new
frame with number N for the replay.

The rules of release 1.5.1 make two changes to those of release 1.5. A hold
that ends on an ``AFC``, or at once on the last one, returns to normal for
the same expected number N with gap pending and waits for an end of
message, instead of going to adopt. A good frame N to N + 15 is then
accepted (N + 1 to N + 15 as a sequence gap) and a frame 1 to 16 behind N is
dropped as a replay, so no replay of a traced frame can be accepted. A
control frame dropped at the tap ends a hold in progress in the same way,
and marks the last ``AFC`` as lost, so that a hold that begins before the
next good ``AFC`` ends at once. Adopt is then entered only after a core
reset. The check of the control-frame CRC is still needed (S4), and
clearing the last ``AFC`` on a drop is not, since the lost mark covers it.
``replay-release15`` fails with S2, and with S1 at error budget 1.

The cost is that after an ``AFC`` that acknowledges the whole window
(N + 15) the next frames read as behind N and up to 16 frames are lost,
flagged, until number N comes round. The model reaches this loss, the R33
cover, with one error. Frame 1 is bad at the tap alone and a hold for 1
begins, frame 2 is held, and ``AFC(2)`` ends the hold. Frames 3 and 4
(numbers 3 and 0) read as behind and are dropped, frame 5 (number 1) is
traced with the gap flag, and the clean replay of 4 after a timeout is
dropped as behind.

The alternative (``expect_from_afc``) differs only where a fresh ``AFC(n)``
ends a hold in progress. It then expects n + 1, so the frames after an
``AFC`` that acknowledges the whole window are traced in order and that
loss does not occur. A hold that ends at once on the last ``AFC`` or on a
drop still returns to normal for N, because the last ``AFC`` can be stale
(S1) and a dropped one gives no number. The alternative passes every check
at every size tried (see Replay results). It is not the rule of release
1.5.1.

Replay status
~~~~~~~~~~~~~

Release 1.5 implements the rules of ``replay-release15``, which fail S1 and
S2, and S3 when the first check is removed. Release 1.5.1 implements the
rules that ``make model-replay`` checks, as a metal-only change of release
1.5's layout. The RTL patch of release 1.5.1 adds the lost mark of the last
``AFC``, ends a hold on a clear that arrives in the hold or in the cycle in
which it begins, ends at once a hold that begins while the mark is set, and
takes a hold left other than by the replay to normal for N instead of adopt.
The control-frame bench holds S1, S2 and S3 as its cases
(``make control_frames_model``).

Replay decisions
~~~~~~~~~~~~~~~~

Writing the model required these choices. Each must be stated in the
specification.

* The tracer counts a good ``NAC`` and drops it, and it changes no state of
  either direction. A bad ``NAC`` is a dropped control frame.
* An ``AFC(n)`` acknowledges N to N + 15 when (n - N) modulo 32 is less than
  16, which at the wrap is the 16 numbers from N upwards through 31 and on
  from 0 (for N = 20, 20 to 31 and 0 to 3). A good frame 16 behind is a
  replay.
* A clear ends a hold in progress and marks the last ``AFC`` lost, and a
  hold that begins while it is marked ends at once. A hold that begins with
  no last ``AFC`` and no lost mark, as after a core reset, waits for the
  replay or a fresh ``AFC``.
* Under the old rule a bad ``AFC`` is passed on with any number, and a bad
  ``NAC`` still reads as a ``NAC``.
* A frame lost in a hold that the replay ended is covered by the CRC-error
  record that began the hold, which comes before the replay's header. A
  reader of the trace therefore cannot expect a CRC-error record after the
  previous header for every gap flag.
* "Traced at most once" and "not accepted by the receiver" are judged by
  frame identity, not by copy.
* The receiver may leave a full window unacknowledged and the transmitter
  may replay on its timer alone. S1 needs both.

The model leaves out the following. Frames take no time between the tap and
either end. A replay that the transmitter starts while an ``AFC`` that has
passed the tap is still on its way to it is therefore absent. In the link
such a replay follows an ``AFC`` that the transmitter does receive, so with
the rules of release 1.5 S2 can arise there from the tap-only error alone,
which was not checked. The model's only clear is a dropped control frame,
which stands for the framing errors and aborts of the other direction that
clear the last ``AFC`` in the same way. A clear that arrives in the cycle in
which a hold begins (review row R38) is finer than the model's step, in
which each frame and each control frame is a step of its own. The abort
from the merge in the data direction is absent. Every message is one frame,
and the rule that after a gap or the end of a hold other than by the replay
no header is taken until a frame with EOM has ended the message is absent,
so the model traces more frames than the decoder. The first frame after
such a hold is never traced, and the bench sees each fault one frame later
than the model. Core resets in mid-traffic, two control frames judged in one
cycle, the decoder's pipeline timing, the counters and the other direction's
own data are absent.
