Release 1.5.1: the locked bench against the new hold rule
=========================================================

Run ``bench151`` built the locked bench, unchanged, with release 1.5's RTL and the frame decoder
change of release 1.5.1 (``eco/rtl.patch``) applied to a copy of ``rtl/``. It used the sign-off
command's simulator command lines and ran the twelve runs of the bench section of ``design.json``.
Six runs fail. In ``errors``, ``lane_events`` and ``peak`` the records differ, and in
``resets_alone``, ``resets_together`` and ``control_burst`` only the gap counters do.

Every difference comes from the hold exit. The specification (Frame decoder, the verdict table and
the two paragraphs after it) now ends a hold that is left on an ``AFC`` in normal for the same
expected number N, with gap pending and waiting for an end of message. A good frame N + 1 to N + 15
is then accepted as a sequence gap and a frame 1 to 16 behind N is dropped as a replay. The bench's
reference model, the tap decoder in ``tb/ufs_tb_pkg.sv``, still goes to adopt in ``leave_hold``,
and adopt accepts the next frame whatever its number, without a gap count. No difference was found
that this rule does not explain. The bench patch for release 1.5.1 (``eco/tb.patch``) changes the
hold exit, the clear rules and the lost mark, and the scenario checks that follow from them, and
with it every run passes on the patched RTL.

.. list-table::
   :header-rows: 1

   * - run
     - locked bench on release 1.5.1
     - first failed check
   * - ``errors``
     - fail, 34 errors, 21 records mismatched
     - h2d frame 58 (command, tag 0Eh) missing
   * - ``lane_events``
     - fail, 14 errors, 6 records mismatched
     - h2d frame 26 (query request, tag 07h) missing
   * - ``peak``
     - fail, 8 errors, 2 records mismatched
     - d2h frame 1194 (NOP IN) missing
   * - ``resets_alone``
     - fail, 2 errors, all 79 records matched
     - h2d gaps 2, expected 0
   * - ``resets_together``
     - fail, 1 error, all 88 records matched
     - h2d gaps 7, expected 0
   * - ``control_burst``
     - fail, 2 errors, all 40 records matched
     - h2d gaps 1, expected 0
   * - the other six
     - pass
     - none

errors
------

The first difference is in the bench's AFC window scenario. A tap-only CRC error of h2d frame 41
(sequence 26) begins a hold for N = 26, and the 15 frames after it (sequences 27 to 9) are held.
The receiver's ``AFC(9)`` acknowledges N + 15 and ends the hold.

.. code-block:: text

   5035.038 ns ERROR errors: missing record: dir 0 kind 1 type 01 lun 00 tag 0e frame 58 upiu 50
   5086.176 ns ERROR errors: dir 0 kind 2 type 00 lun 00 tag 00 frame 59 upiu -1 record mismatch
     expected 000000000000000000000000000000000000000c000000000000000000000002
     actual   000000000000000000000000000000000000001a000000000000000000000002

The decoder returns to normal for 26. The NOP that follows (sequence 10) and the command on tag 0Eh
(sequence 11) read as 16 and 15 behind 26 and are dropped as replays. The old model takes sequence 10
in adopt, waits for its end of message and expects the command's header with the gap flag. The next
tap-only CRC error (frame 59, sequence 12) then gives a CRC-error record with expected number 26
(1Ah), where the old model expects 12. The hold for 26 that it begins ends when number 26 comes round
(frame 73), and the frames after it are traced, which the model, still holding for 12, does not
expect.
The CRC error in adopt (frame 213) gives expected number 10 for 0, since no hold now leads to adopt.
The counters follow (h2d frames 92 for 76, replays 34 for 32, held 38 for 55, gaps 7 for 2, headers
83 for 67).

lane_events
-----------

The first difference is in the scenario of a missed marker in adopt. A tap-only CRC error of h2d
frame 24 (N = 13) begins a hold, and the receiver's ``AFC(13)`` ends it.

.. code-block:: text

   5384.164 ns ERROR lane_events: missing record: dir 0 kind 1 type 16 lun 00 tag 07 frame 26 upiu 26
   5384.164 ns ERROR lane_events: missing record: dir 0 kind 1 type 00 lun 00 tag fa frame 27 upiu 27

The decoder is then in normal for 13, not in adopt, so the abort of the missed marker begins a hold
for 13, which waits for the replay or a fresh ``AFC``. Frames 25 to 27 are held, and the query request
on tag 07h and the NOP after it are missing. The d2h direction does the same with frames 30 and 31.
When the fresh ``AFC`` ends that hold, the decoder expects 13 again, so frame 37 (sequence 17) is a
sequence gap, accepted while the end of message is awaited, and the header of frame 38 carries the
gap flag (bit 94) that the old model does not set.

.. code-block:: text

   7359.340 ns ERROR lane_events: missing record: dir 0 kind 1 type 00 lun 00 tag fa frame 37 upiu 37
   7359.340 ns ERROR lane_events: dir 0 kind 1 type 00 lun 00 tag fa frame 38 upiu 38 record mismatch
     expected e692eefee211133791a56d7f4e1b57e6a105790300000000000000fa005c0001
     actual   e692eefee211133791a56d7f4e1b57e6a105790340000000000000fa005c0001

Each hold that the receiver's ``AFC`` ends after a missed marker, a stopped lane or a lane reset
gives one sequence gap on the next frame, three in each direction, where the old model counts none.
The held, frames and headers counters differ by the three held frames of each direction and the
missing headers.

peak
----

Forty-eight d2h frames that are bad at the tap alone, numbered N = 0 to N + 47 modulo 32, are sent
while the receiver's ``AFC`` is held back. They begin a hold for 0, and the receiver's ``AFC`` of the
last frame, N + 47, reads as N + 15 and ends it.

.. code-block:: text

   15740.287 ns ERROR peak: missing record: dir 1 kind 1 type 20 lun 00 tag fa frame 1194 upiu 682
   17396.713 ns ERROR peak: missing record: dir 1 kind 1 type 20 lun 00 tag fa frame 1236 upiu 724

The decoder returns to normal for 0, and the next two NOPs (frames 1193 and 1194, sequences 16 and
17) read as 16 and 15 behind 0 and are dropped as replays. The old model takes frame 1193 in adopt
while it waits for the end of message, and expects the header of frame 1194. The decoder still
expects 0 at the lost marker on lane 2, so the hold that the abort begins is not ended by the
receiver's ``AFC(29)``, and the two NOPs after it (frames 1235 and 1236) are held. The ``AFC(11)`` of
the lost marker on lane 3 ends that hold, and both agree again from there. The counters follow (d2h
frames 554 for 558, replays 2 for 0, held 49 for 47, headers 316 for 318), and the first frame after
each hold of a lost marker is a sequence gap (h2d 4, d2h 3, for 0).

Gap counters alone
------------------

In ``resets_alone``, ``resets_together`` and ``control_burst`` every record matches. Each lane reset,
and each run of control frames whose last ``AFC`` ends the other direction's hold, leaves a hold on an
``AFC``, and the RTL counts the next frame (N + 1 to N + 15) as a sequence gap, where adopt counts
none.

.. code-block:: text

   10864.370 ns ERROR resets alone h2d gaps: counter 0114 reads 2, expected 0..0
   11824.370 ns ERROR resets alone d2h gaps: counter 0154 reads 2, expected 0..0
   60928.370 ns ERROR resets together h2d gaps: counter 0114 reads 7, expected 0..0
   3480.370 ns ERROR control burst h2d gaps: counter 0114 reads 1, expected 0..0
   4504.370 ns ERROR control burst d2h gaps: counter 0154 reads 1, expected 0..0

Bench patch
-----------

The patch makes the reference model leave a hold on an ``AFC`` or a clear for normal for N, with gap
pending and waiting for an end of message. A framing error or an abort in one direction clears the
other direction's last ``AFC``, marks it lost and ends a hold in progress there. A hold that begins
while the mark is set ends at once, a good ``AFC`` removes the mark, and a core reset clears it. The
bench sends no control frame that the tap drops, so the model has no clear of that kind. An
abort begins a hold that waits for the replay or a fresh ``AFC``. The AFC window and the two runs of
control frames that end a hold now expect normal. After the ``AFC`` of N + 15 the ``errors`` run sends
16 more frames, which are dropped as replays until number N comes round, so that its next case still
checks that an ``AFC`` of N + 16 leaves the hold in place. The CRC error in adopt (``errors``) and the
missed marker in adopt (``lane_events``) reach adopt after a core reset, and each run reads every
counter before that reset. Tasks still open at the reset are cleared, so their later responses are
checked as responses on closed tags.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - runs passed
     - runs failed
   * - locked
     - release 1.5
     - 12
     - none
   * - locked
     - release 1.5.1
     - 6
     - ``errors``, ``lane_events``, ``peak``, ``resets_alone``, ``resets_together``, ``control_burst``
   * - patched
     - release 1.5.1
     - 12
     - none
   * - patched
     - release 1.5
     - 6
     - ``errors``, ``lane_events``, ``peak``, ``resets_alone``, ``resets_together``, ``control_burst``

Each build took 66 to 88 s and the twelve runs 10 to 12 s together. The patched bench was not run on
a netlist. By the gate-level logs of sign-off run ``record15``, release 1.5's final netlist needs
about 12 minutes to flatten and build and 23 minutes for one start of the twelve runs, and no netlist
of release 1.5.1 exists yet.

Not checked
-----------

No run of either bench makes a clear end a hold, or a lost mark end one at once, with an effect on a
record or a counter. In ``peak`` the other direction's abort ends 70 holds that an abort began, with
the same outcome as the replay that follows, and ``resets_together`` takes the lost mark only in its
random start state, whose records are not compared. Copies of the patched RTL without the clear term
of ``leave_hold``, and without the lost-mark term, each passed all twelve runs of the patched bench.
Two further ``errors`` cases, a d2h framing error during an h2d hold with no ``AFC`` coming and an
h2d CRC error while its last ``AFC`` is marked lost, passed on the patched RTL and failed on both copies
and on release 1.5. They are not part of the patch.
