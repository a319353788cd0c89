--- a/tests/control_frames/README.rst
+++ b/tests/control_frames/README.rst
@@ -5,14 +5,21 @@
 From release 1.5 the frame decoder checks the CRC of every ``AFC`` and ``NAC`` frame (specification,
 sections Deskew and merge and Frame decoder). A control frame whose CRC pair is wrong, or that a K
 symbol, a burst end or an abort cuts short, is dropped, counted at 0224h (``h2d``) or 0228h (``d2h``)
-and never passed on. It also clears the last ``AFC`` seen that the other direction keeps, so that a
-hold that begins afterwards waits for the replay. The bench in ``control_frames_tb.sv`` drives
+and never passed on. It also clears the last ``AFC`` seen that the other direction keeps, as a
+framing error or an abort does. From release 1.5.1 the clear also marks that ``AFC`` lost until the
+next good one. A clear ends a hold in progress or one that begins in its cycle, and a hold that begins
+while the mark stands ends at once. A hold that ends other than by the replay goes to normal for the
+number N that it held for, with gap pending. The bench in ``control_frames_tb.sv`` drives
 ``ufs_tracer`` through its ports alone. It writes lane words on both lanes of a direction, reads every
 counter over the register port and checks every record at the trace port. Its cases cover review rows
-C11, E1 and R31 to R33, and row E2 against the window of the interface, sections Where requests meet
-and Acknowledgement against a frame end. Three more cases are the replay model's counterexamples S1 to
-S3, which this release fails (see Model counterexamples). Each case is a run of its own, selected with
-``+test=NAME``, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+C11, E1, R31 to R33, R37 and R38, the frames that the rules of release 1.5.1 can lose after a hold,
+and row E2 against the window of the interface, sections Where requests meet and Acknowledgement
+against a frame end. Three more cases are the replay model's counterexamples S1 to S3, which release
+1.5 fails and release 1.5.1 passes (see Model counterexamples). Each case is a run of its own,
+selected with ``+test=NAME``, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+
+Release 1.5.1 changes the expectations of every earlier case, since each leaves a hold other than by
+the replay and so now counts a sequence gap.
 
 Traffic
 =======
@@ -40,8 +47,9 @@
 code byte other than the one whose CRC it carries (a bit error in the code byte).
 
 A hold for N is begun by frame N - 1 with a good CRC, released with its header, and frame N with a bad
-CRC, which gives a CRC-error record with expected number N. After a hold left on an ``AFC``, the first
-frame accepted ends the message in progress and releases nothing, and the next is released with the
+CRC, which gives a CRC-error record with expected number N. After a hold left on an ``AFC`` or a
+clear, the decoder expects N again, so the first frame accepted, numbered after N, is counted as a
+sequence gap. It ends the message in progress and releases nothing, and the next is released with the
 gap flag. Between steps the bench waits until every lane is idle and then 150 ns, longer than any
 word's effect. Outside the E2 cases an ``AFC`` and a frame end of the held direction are therefore
 always more than the window apart. In every case the ``AFC`` of a direction acknowledges the other
@@ -66,7 +74,9 @@
   merged words, frames accepted, CRC errors, replays, frames dropped in hold, headers released, good
   control frames, framing errors and lane events of each direction, records written, and the bad control
   frames of each direction. Every other counter must read 0.
-- Case two_in_word also reads the bad control frames counter in mid-part.
+- Case two_in_word also reads the bad control frames counter in mid-part. Cases framing_afc_hold and
+  aborted_afc_hold read the sequence gaps and the frames dropped in hold in mid-part, and window_loss
+  reads and prints the replays dropped.
 
 Cases
 =====
@@ -80,22 +90,24 @@
    * - ``bad_afc_hold``
      - Hold for 5. ``AFC(5)`` with a bad CRC pair, then frame 6. An ``AFC`` whose code byte reads
        ``AFC(5)`` with the CRC of ``AFC(4)``, then frame 7. The replays of 5, 6 and 7.
-     - Frames 6 and 7 dropped as held, the replays accepted with their headers and no gap flag. 2 bad
-       control frames, no good one.
+     - The first one's clear ends the hold. Frame 6 is a sequence gap and ends the message, frame 7 is
+       released with the gap flag, and the replays are dropped as behind. 2 bad control frames, no
+       good one.
    * - ``afc_pair_wrap``
      - Hold for 5, then one word of good ``AFC(5)`` and a bad one that reads as ``AFC(21)`` (the CRC of
        ``AFC(5)``). Hold for 9, then one word of a bad ``AFC`` that reads as ``AFC(25)`` and good
        ``AFC(9)``.
-     - Each hold ends on the good ``AFC``: the next frame ends the message, the one after carries the gap
-       flag. 2 good and 2 bad control frames.
+     - Each hold ends on the good ``AFC``: the next frame is a sequence gap and ends the message, the one
+       after carries the gap flag. 2 good and 2 bad control frames.
    * - ``crc_next_word``
      - 16 symbols of skew on the ``AFC`` direction. Hold for 5. A 23-pair frame, ``AFC(5)`` at position
        3 of a full word and its bad CRC pair at position 0 of the next word, sent at the burst end, then
        frame 6. A 23-pair frame, ``AFC(5)`` at position 3 and its good CRC pair alone before an idle
        run, sent by the quiet flush. ``NAC`` frames whose CRC pair starts the next word: the control pair
        alone in a word sent by the quiet flush, and at position 3 of a full word.
-     - Frame 6 dropped as held, the hold ended by the good ``AFC``, the ``AFC`` direction's two frames
-       accepted. 4 good control frames, each counted once, and 1 bad.
+     - The bad ``AFC``'s clear ends the hold, so frame 6 is a sequence gap, the good ``AFC`` changes
+       nothing and frame 7 carries the gap flag. The ``AFC`` direction's two frames accepted. 4 good
+       control frames, each counted once, and 1 bad.
    * - ``cut_short``
      - 16 symbols of skew on the ``AFC`` direction. Six holds, for 5, 9, 13, 17, 21 and 25. In each, an
        ``AFC(N - 1)``, which cannot end the hold, is cut short and a good ``AFC(N)`` follows. The first
@@ -105,15 +117,17 @@
        R32), and the fifth in a partial word after a ``NAC`` before ``EOB``. The good ``AFC`` follows
        these two in the next burst. The sixth is sent alone by the quiet flush before a 20 ns reset of
        lane 1 while the direction is aligned, and the good ``AFC`` follows in a burst after the reset.
-     - Every hold ends on its good ``AFC``. 6 bad control frames, 7 good (six ``AFC``, one ``NAC``), no
-       framing error, one lane 1 event of the ``AFC`` direction, its two frames accepted.
+     - Every hold ends. The first two end on the good ``AFC``, the other four on the clear of the cut
+       one, which no good ``AFC`` follows in its word. 6 bad control frames, 7 good (six ``AFC``, one
+       ``NAC``), no framing error, one lane 1 event of the ``AFC`` direction, its two frames accepted.
    * - ``bad_nac``
      - After frame 4: a ``NAC`` with a bad CRC pair, and one whose parameter reads 4. Then good
        ``AFC(5)``, a bad ``NAC`` and a bad frame 5, frame 6 and the replays of 5 and 6. Then frame 7,
        good ``AFC(8)`` and a bad frame 8.
-     - The first two change nothing but the bad count. The bad ``NAC`` clears the ``AFC`` kept, so the
-       hold for 5 waits for the replay (frame 6 dropped as held). Without it, the kept ``AFC(8)`` ends the
-       hold for 8 at once. 3 bad control frames, 2 good.
+     - The first two change nothing but the bad count. The bad ``NAC`` clears the ``AFC`` kept and marks
+       it lost, so the hold for 5 ends at once. Frame 6 is a sequence gap, the replays are dropped as
+       behind and frame 7 carries the gap flag. Without it, the kept ``AFC(8)`` ends the hold for 8 at
+       once. 3 bad control frames, 2 good.
    * - ``two_in_word``
      - 8 symbols of skew on the ``AFC`` direction. One word of ``AFC(3)`` and ``NAC``, each with a bad CRC
        pair. ``AFC(1)`` sent alone by the quiet flush, then one word of four control symbols (``NAC``,
@@ -121,29 +135,61 @@
        good ``AFC(4)`` and ``AFC(5)``. Hold for 9, then one word of good ``AFC(9)`` and ``AFC(8)``, frame
        10 and the replays of 9 and 10.
      - The bad counter reads 2 after the first word (row R31) with no good control frame counted, and 6
-       after the word of four, which ends four frames. The later ``AFC(5)`` ends the hold for 5. The
-       later ``AFC(8)`` is the one passed on and acknowledges less than the hold for 9 needs, so frame
-       10 is dropped as held and the replays are accepted.
+       after the word of four, which ends four frames. The hold for 5 ends at once, since the bad
+       control frames marked the last ``AFC`` lost. The later ``AFC(8)`` is the one passed on and
+       acknowledges less than the hold for 9 needs, so frame 10 is dropped as held and the replays are
+       accepted.
    * - ``kept_afc``
      - After frame 4, each of four steps ends with a bad frame that begins a hold. The steps are one
        word of good ``AFC(5)`` and a bad ``AFC``, one word of a bad ``AFC`` and good ``AFC(7)``, one word
        of good ``AFC(10)`` and an ``EOF`` outside a frame, and good ``AFC(12)`` sent by the quiet flush
        before a reset of lane 0.
      - The event later in link order decides whether the ``AFC`` is kept. The holds for 5, 10 and 12
-       wait for their replays. The hold for 7 ends at once on the kept ``AFC(7)``. One framing error and
-       one lane 0 event of the ``AFC`` direction.
+       begin on a cleared ``AFC``, which is marked lost, and the hold for 7 on the kept ``AFC(7)``, so
+       every hold ends at once. The frame after each is a sequence gap and the replays are dropped as
+       behind. One framing error and one lane 0 event of the ``AFC`` direction.
    * - ``dropped_afc_hold``
      - Row R33: frames 28 to 30, good ``AFC(14)``, then ``AFC(30)`` dropped at the tap, with its CRC
        pair hit (parts 1 and 2) or its code byte read as ``AFC(31)`` (parts 3 and 4). Frame 31 bad, new
        frames 0 and 1, a good ``NAC``, the replays of 31, 0 and 1, then frame 2.
-     - The hold for 31 does not end at once. Frames 0 and 1 are dropped as held, the replay of 31 is
-       accepted, not dropped as behind, and 31, 0, 1 and 2 are traced in order.
+     - The dropped ``AFC(30)`` marks the last ``AFC`` lost, so the hold for 31 ends at once. Frame 0 is a
+       sequence gap, frame 1 is released with the gap flag, the replays of 31, 0 and 1 are dropped as
+       behind, and frame 2 follows. Frame 31 is lost under its CRC-error record and the gap flag.
    * - ``e2_afc_first``
      - See below.
-     - The frame accepted, counted as accepted, then the next frame released with the gap flag.
+     - The frame accepted as a sequence gap, then the next frame released with the gap flag.
    * - ``e2_frame_first``
      - See below.
      - The frame dropped as held, counted as held. The ``AFC`` then ends the hold.
+   * - ``framing_afc_hold``
+     - Row R37: hold for 5, then ``AFC(5)`` with a bit error that makes its control symbol an invalid
+       code (type 111), so that its CRC pair is a data pair outside a frame. Frames 6 to 21, good
+       ``AFC(21)``, frames 22 to 37 (frame 37 is number 5), ``AFC(5)``, then frames 38 and 39.
+     - The framing error's clear ends the hold. Frame 6 is a sequence gap, frame 7 carries the gap flag,
+       and every later frame is released in order, frame 37 without the gap flag after frame 36. The
+       sequence gaps read 1 after frame 7 and the frames dropped in hold 0 after frame 37. One framing
+       error of the ``AFC`` direction and no bad control frame.
+   * - ``aborted_afc_hold``
+     - As ``framing_afc_hold``, but ``AFC(5)`` is sent alone by the quiet flush, and a 20 ns reset of
+       lane 0 of its direction aborts it before its CRC pair.
+     - As ``framing_afc_hold``, with 1 bad control frame and one lane 0 event in place of the framing
+       error.
+   * - ``clear_at_verdict``
+     - Row R38 in five steps, each with ``h2d`` and with ``d2h`` held: a ``NAC`` and an ``AFC(5)`` with a
+       bad CRC pair whose clear comes a cycle before, in the cycle of and a cycle after the verdict on
+       bad frame 5 that begins the hold, in the cycle in which the replay of 5 is accepted, and a
+       cycle before it. See below.
+     - In the first three the hold ends, to normal for 5: frame 4 is dropped as behind, frame 6 is a
+       sequence gap and frame 7 carries the gap flag. In the replay's cycle the clear changes nothing:
+       the replay is released and frame 6 follows without the gap flag. A cycle earlier the clear ends
+       the hold first, so the replay only ends the message and frame 6 carries the gap flag.
+   * - ``window_loss``
+     - Hold for 5, frames 6 to 20, then ``AFC(20)``, which acknowledges 5 to 20. Frames 21 to 36, frame
+       37 (number 5) and frame 38.
+     - Frames 6 to 20 dropped as held. After the hold frames 21 to 36 read as 16 to 1 behind 5 and are
+       dropped as replays, which the case prints as the frames lost and which must be at most 16. No
+       record comes between them and the CRC-error record of frame 5. Frame 37 ends the message and
+       frame 38 is the next header, with the gap flag.
 
 The replay model's counterexamples are cases of their own, with their own checks and target, and are
 described under Model counterexamples.
@@ -191,6 +237,26 @@
 pairs that many lane periods closer, inside the window, where the outcome is free. Such a run only
 measures where the design changes its outcome, and checks nothing.
 
+Clear against a verdict
+-----------------------
+
+The interface (section Acknowledgement against a frame end) says that an ``AFC`` ends the other
+direction's hold in the fifth core cycle after the merged word that holds its CRC pair, and that a
+verdict reads the hold state in the fourth core cycle after its word. A clear takes the same steps as
+the ``AFC`` of its word. In ``clear_at_verdict`` the held direction's frame and the other direction's
+``NAC`` and bad ``AFC`` each have their CRC pair complete a full word, with no skew. The bad ``AFC``'s
+CRC pair reaches its lane port k core periods after the frame's. Both words then take the same steps
+of the interface's latency table at the same phase of the core clock, so they are k core cycles apart,
+and the clear arrives k + 1 cycles after the verdict. The case uses k = -2, -1 and 0.
+
+The frame's CRC pair is taken at a lane edge whose capture, one lane period later, lies at least an
+eighth of a core period from a core edge. The other direction's lanes are then given one longer lane
+period while they carry fillers, so that one of their edges falls k core periods from the frame's.
+The step is shorter than a lane period, so the lane toggle still changes within the 16 core cycles
+that mark a lane stopped. The bench fails a step whose CRC pairs miss their planned edges by more
+than 5 ps. The two replay steps show the cycle at the ports, since a clear a cycle before the replay's
+verdict changes the outcome and one in its cycle does not.
+
 Running
 =======
 
@@ -228,97 +294,163 @@
      - every model case passes. Each is run and reported first, and none is part of
        ``control_frames_check``.
 
+This bench runs as release 1.5.1's in the copy that the Makefile's ``$(ECO)/src.applied`` makes
+(``build/eco/src``, that is ``rtl/``, ``tb/`` and ``tests/`` with every patch of ``eco/`` applied). Its
+targets run every case, the model cases and the four cases of release 1.5.1 included
+(``CONTROL_FRAMES_ECO_CASES``), with logs in ``eco/`` of the build.
+
+.. list-table::
+   :header-rows: 1
+
+   * - target
+     - design
+     - passes when
+   * - ``control_frames_eco_rtl``
+     - the copy's ``rtl/``, two-state
+     - every case passes
+   * - ``control_frames_eco_netlist``
+     - ``CONTROL_FRAMES_ECO_NETLIST`` (default ``build/eco/final.v``), four states as above
+     - every case passes
+   * - ``control_frames_eco_previous``
+     - release 1.5's RTL, the checkout's ``rtl/``, two-state
+     - every case fails with an ERROR line
+   * - ``control_frames_eco_check``
+     - the three above
+     - each one does
+
 Results
 =======
 
 Simulated and wall times are those of each case's run, one thread on four pinned CPUs, build
-excluded. A build takes about a second. The RTL figures are for ``rtl/`` with the release 1.5 change, at 0.769 ns.
+excluded, at 0.769 ns. A build takes about a second. Simulated times are those of release 1.5.1, and
+a failing case runs longer where the bench waits for records that do not come.
 
 .. list-table::
    :header-rows: 1
 
    * - case
      - parts
-     - release 1.4.1 RTL
      - release 1.5 RTL
+     - release 1.5.1 RTL
      - simulated
-     - wall time (1.4.1, 1.5)
+     - wall time (1.5, 1.5.1)
    * - ``bad_afc_hold``
      - 2
-     - fail: the bad ``AFC(5)`` ends the hold, frame 6 is accepted and the replays are dropped as behind
+     - fail: the clear leaves the hold on, frames 6 and 7 are held and the replays released
      - pass
      - 8.4 us
-     - 1.4 s, 0.4 s
+     - 0.3 s, 0.3 s
    * - ``afc_pair_wrap``
      - 2
-     - fail: the later ``AFC(21)`` is passed on and the hold for 5 goes on
+     - fail on the counts alone: sequence gaps read 0 for 2, since each hold goes to adopt
      - pass
      - 8.4 us
-     - 1.4 s, 0.3 s
+     - 0.2 s, 0.2 s
    * - ``crc_next_word``
      - 2
-     - fail: the bad ``AFC`` ends the hold, frame 6 is accepted and the bad one is counted as good
+     - fail: frame 6 is held until the good ``AFC``, and frame 7 then ends the message unreleased
      - pass
-     - 8.8 us
-     - 0.9 s, 0.2 s
+     - 9.1 us
+     - 0.4 s, 0.4 s
    * - ``cut_short``
      - 2
-     - fail: the cut frames give 5 framing errors, holds that the good ``AFC`` frames must end go on, 8
-       frames are dropped as held and 6 fewer accepted
+     - fail on the counts alone: sequence gaps read 0 for 6
      - pass
      - 14.3 us
-     - 2.2 s, 0.4 s
+     - 0.4 s, 0.5 s
    * - ``bad_nac``
      - 2
-     - fail: the bad ``NAC`` leaves ``AFC(5)`` kept, so the hold for 5 ends at once and the replays are
-       dropped as behind
+     - fail: the hold for 5 waits for the replay, frame 6 is held and the replays released
      - pass
      - 10.3 us
-     - 1.6 s, 0.3 s
+     - 0.2 s, 0.5 s
    * - ``two_in_word``
      - 2
-     - fail on the counts: every control symbol is counted as good (9), 0224h and 0228h read 0 and
-       one framing error is counted, while the two holds behave as specified
+     - fail on the counts alone: sequence gaps read 0 for 1
      - pass
      - 9.9 us
-     - 1.0 s, 0.5 s
+     - 0.3 s, 0.5 s
    * - ``kept_afc``
      - 2
-     - fail: nothing clears the kept ``AFC``, every hold ends at once (the bad ``AFC(17)`` is in the
-       window of the hold for 5) and 6 replays are dropped as behind
+     - fail: the holds for 5, 10 and 12 wait for the replays, which are released (9 frames accepted for
+       6, no replay dropped for 6)
      - pass
      - 12.1 us
-     - 1.8 s, 0.5 s
+     - 0.3 s, 0.3 s
    * - ``dropped_afc_hold``
      - 4
-     - fail: with the CRC pair hit, on the counts alone (``AFC(30)`` counted as good). With the code byte
-       hit, the kept ``AFC(31)`` ends the hold at once and the replays of 31, 0 and 1 are dropped as
-       behind (review row R33)
+     - fail: the hold for 31 waits, frames 0 and 1 are held and the replays of 31, 0 and 1 released
      - pass
      - 17.0 us
-     - 2.3 s, 0.5 s
+     - 0.4 s, 0.4 s
    * - ``e2_afc_first``
      - 8
-     - pass
+     - fail on the counts alone: sequence gaps read 0 for 2 in each part
      - pass
      - 37.1 us
-     - 3.8 s, 1.1 s
+     - 1.0 s, 0.9 s
    * - ``e2_frame_first``
      - 8
-     - pass
+     - fail on the counts alone: sequence gaps read 0 for 2 in each part
      - pass
      - 37.5 us
-     - 3.7 s, 1.0 s
+     - 0.8 s, 1.0 s
+   * - ``framing_afc_hold``
+     - 2
+     - fail: the hold goes on, frames 6 to 36 are held (31) and frame 37 is taken for the replay of 5
+       without the gap flag
+     - pass
+     - 10.5 us
+     - 0.4 s, 0.3 s
+   * - ``aborted_afc_hold``
+     - 2
+     - fail: as ``framing_afc_hold``
+     - pass
+     - 10.9 us
+     - 0.5 s, 0.3 s
+   * - ``clear_at_verdict``
+     - 10
+     - fail in 8 parts: the three clears at the verdict leave the hold on (frames 4, 6 and 7 held), and
+       with the clear a cycle before the replay the hold goes on and the replay is released. The step
+       in the replay's cycle passes, since release 1.5 changes nothing there either.
+     - pass
+     - 37.3 us
+     - 1.3 s, 1.2 s
+   * - ``window_loss``
+     - 2
+     - fail: ``AFC(20)`` sends the hold to adopt, frame 21 ends the message and frames 22 to 38 are
+       released, so 0 frames are lost
+     - pass, 16 frames lost a part
+     - 9.4 us
+     - 0.3 s, 0.3 s
+   * - ``model_s1``
+     - 2
+     - fail, 14 errors a part (see Model counterexamples)
+     - pass
+     - 19.8 us
+     - 0.6 s, 0.6 s
+   * - ``model_s2``
+     - 4
+     - fail, parts 3 and 4
+     - pass
+     - 21.4 us
+     - 0.6 s, 0.6 s
+   * - ``model_s3``
+     - 2
+     - fail, 1 error a part
+     - pass
+     - 20.1 us
+     - 0.5 s, 0.7 s
 
-Release 1.4.1 reads 0 at 0224h and 0228h, which it does not map, so every case that sends a bad
-control frame also fails there on those counters. The E2 pairs stood 44.607 ns (bound 43.7 ns) and
-42.891 ns (41.4 ns) apart at 0.769 ns, and 48.038 ns (46.9 ns) and 44.606 ns (44.4 ns) at 0.851 ns. At
-0.851 ns every case passes on the release 1.5 RTL. A synthesized netlist of the release 1.5 RTL passes
-every case in four states, in 3.1 to 18.6 s a case, and so does the final netlist of release 1.5's
-release run, in 1.6 to 3.4 s a case on eight threads (run ``ctl15n``). A final netlist of a release before 1.4 fails every
-case of the change and passes both E2 cases, in 2.5 to 7.1 s a case. Record stamps lay 6 to 7 core
-cycles before the ``SOF``'s arrival, and 25 before to 11 after where skew put the merged word's first
-pair on the other lane.
+In ``clear_at_verdict`` every pair of CRC pairs reached the lane ports at its planned edges. The E2
+pairs stood 44.607 ns (bound 43.7 ns) and 42.891 ns (41.4 ns) apart at 0.769 ns, and 48.038 ns
+(46.9 ns) and 44.606 ns (44.4 ns) at 0.851 ns. At 0.851 ns every case passes on the release 1.5.1 RTL.
+Release 1.5's final netlist, run in four states with this bench (``CONTROL_FRAMES_ECO_NETLIST`` set to
+it), fails every case with the same ERROR lines and failed parts as release 1.5's RTL, in 1.7 to 7.4 s
+a case on four threads. For these results ``control_frames_eco_netlist`` was not run on a final
+netlist of release 1.5.1, and release 1.4.1's RTL was not run with this bench. Record stamps lay 6 to 7
+core cycles before the ``SOF``'s arrival, and 25 before to 11 after where skew put the merged word's
+first pair on the other lane.
 
 With ``+e2_bound_ns`` the release 1.5 RTL kept the ``AFC``-first outcome at 41.176 ns and the
 frame-first outcome at 39.460 ns, at every phase, and changed them at 37.745 and 36.029 ns. The
@@ -329,13 +461,11 @@
 
 Cases ``model_s1``, ``model_s2`` and ``model_s3`` are the replay model's counterexamples S1, S2 and S3
 (Protocol models, section Replay counterexamples) in the link's 32 sequence numbers and window of 16.
-The frame decoder of release 1.5 implements the verdict rules as the specification states them, and
-the model shows that these rules fail these cases, so the cases fail on the RTL. They are known misses
-of this release. The candidate fix that passes the model changes outcomes that the locked top-level
-bench checks, because that bench's reference model follows release 1.0 and goes to adopt after a hold
-left on an ``AFC``. The rules therefore stay as implemented until that reference model is changed
-(Protocol models, section Replay status). ``control_frames_model`` runs the three cases, and
-``control_frames_check`` does not.
+The frame decoder of release 1.5 implements verdict rules that the model shows to fail these cases,
+and it fails them as known misses. Release 1.5.1 implements the rules that pass the model, in which a
+hold that ends other than by the replay goes to normal for N and a clear marks the last ``AFC`` lost,
+and it passes all three. ``control_frames_model`` runs the three cases on ``rtl/``, and
+``control_frames_check`` does not. The release 1.5.1 targets run them with every other case.
 
 Each frame is a ``NOP`` header with EOM in 20 pairs, alone in its burst and followed by the wait
 between steps, so the bench knows which copy gave each record. A frame is named by its number counted without the wrap
@@ -366,7 +496,7 @@
    * - case
      - parts
      - traffic
-     - what the rules do
+     - what release 1.5 does
    * - ``model_s1``
      - 2
      - Frame 14, ``AFC(14)``, frames 15 to 30 with no further ``AFC``. The timer's replay from 15, with
@@ -394,7 +524,7 @@
 frame later. S2 with the replay from 4, as the model's bench test gives it, therefore passes, and the
 replay from 3 shows the fault.
 
-Results on ``rtl/`` at 0.769 ns, one thread on two pinned CPUs, build excluded:
+Results on release 1.5's ``rtl/`` at 0.769 ns, one thread on two pinned CPUs, build excluded:
 
 .. list-table::
    :header-rows: 1
@@ -423,10 +553,9 @@
 The traced frames were 14 to 30, 17 to 30 and 31 to 33 in S1, 2, 3, 4, 4, 5, 6 and 7 in S2 from 3, and
 4 and 37 to 39 in S3. Every other check of the three cases passed. Release 1.4.1's RTL, run by hand
 with the same bench, fails S1 and S2 alike. It passes the checks on the trace in S3, because it passes
-the bad ``AFC(5)`` on and that ends the hold, and fails S3 on the control-frame counters alone. A build
-of the frame decoder with the candidate fix, run by hand, passes all three cases. It traced 14 to 30,
-32 and 33 in S1, 2, 3, 4, 6 and 7 in S2 from 3, and 4 and 7 to 39 in S3, each after a gap with the gap
-flag.
+the bad ``AFC(5)`` on and that ends the hold, and fails S3 on the control-frame counters alone. Release
+1.5.1's RTL passes all three cases. It traced 14 to 30, 32 and 33 in S1, 3, 4, 6 and 7 in S2 from 4
+and 2, 3, 4, 6 and 7 from 3, and 4 and 7 to 39 in S3, each after a gap with the gap flag.
 
 Limits
 ======
@@ -442,6 +571,13 @@
   requests meet) is not covered, nor an abort in the same cycle as a good ``AFC``.
 - The E2 cases check outcomes at the ports, not the cycles of the interface's derivation. The
   synchronizers' phase is moved in four steps only.
+- With the rules of release 1.5.1 a clear ends every hold, so where a good ``AFC`` and a clear could
+  both end one, the outcome no longer shows which did. This is so for the hold for 5 in two_in_word,
+  the good ``AFC`` after the bad one in crc_next_word and the last four holds of cut_short. In kept_afc
+  the word of a bad ``AFC`` and then good ``AFC(7)`` gives the same outcome whether the ``AFC`` is kept
+  or cleared, since a cleared one is marked lost.
+- clear_at_verdict times a clear from a dropped ``AFC`` alone. The clears of a framing error and of an
+  abort are covered by framing_afc_hold and aborted_afc_hold away from a verdict.
 - The model cases send one frame a burst and judge records by step, so they do not cover frames of one
   burst. The link's receiver is not modelled. It accepts every frame on its first copy in these cases,
   and a case that needs it to see a bad copy would have to say which frames it accepts.
--- a/tests/control_frames/control_frames_tb.sv
+++ b/tests/control_frames/control_frames_tb.sv
@@ -140,6 +140,7 @@
   localparam int REPLAY = 3;
   localparam int CRC_ERROR = 4;
   localparam int CRC_HELD = 5;
+  localparam int GAP = 6;
 
   // where a control frame's CRC pair stands
   localparam int CRC_GOOD = 0;
@@ -298,6 +299,10 @@
       core_cycles = core_cycles + 1;
   end
 
+  real core_rise_ns = 0.0;
+
+  always @(posedge clk_core) core_rise_ns = $realtime;
+
   initial begin : watchdog
     forever begin
       #1000;
@@ -613,6 +618,57 @@
       error("bench: a pushed pair never reached its lane port");
   endtask
 
+  // the first edge of a lane at or after a time, and where a time falls in the core period
+  function automatic real lane_edge_after(int lane, real earliest);
+    real period;
+    period = lane_period(lane);
+    return last_rise[lane] + period * $ceil((earliest - last_rise[lane]) / period);
+  endfunction
+
+  function automatic real core_phase(real at);
+    real since;
+    since = at - core_rise_ns;
+    return since - core_period_ns * $floor(since / core_period_ns);
+  endfunction
+
+  function automatic void set_period(int d, real period);
+    if (d == 0) begin
+      u_h0.period_ns = period;
+      u_h1.period_ns = period;
+    end else begin
+      u_d0.period_ns = period;
+      u_d1.period_ns = period;
+    end
+  endfunction
+
+  task automatic lane_edge(int d, bit rising);
+    if (d == 0 && rising)
+      @(posedge rxclk_h0);
+    else if (d == 0)
+      @(negedge rxclk_h0);
+    else if (rising)
+      @(posedge rxclk_d0);
+    else
+      @(negedge rxclk_d0);
+  endtask
+
+  // One lane period of both lanes of d is made longer by shift while they carry fillers, which moves their
+  // edges against the other direction's. The step stays under one lane period, so the lane toggle still
+  // changes within the 16 core cycles that mark a lane stopped.
+  task automatic step_lanes(int d, real shift);
+    real period;
+    period = lane_period(2 * d);
+    lane_edge(d, 1);
+    #0.001;
+    set_period(d, period + shift);
+    lane_edge(d, 0);
+    #0.001;
+    set_period(d, period);
+    lane_edge(d, 1);
+    lane_edge(d, 1);
+    #0.001;
+  endtask
+
   // every lane idle, then time for the last word's effects
   task automatic settle();
     int waited;
@@ -690,6 +746,10 @@
         expect_header(d, header, gap, sof_tag, what);
       end
       SILENT: expected_count[d][C_ACCEPTED]++;
+      GAP: begin
+        expected_count[d][C_ACCEPTED]++;
+        expected_count[d][C_GAPS]++;
+      end
       HELD: expected_count[d][C_HELD]++;
       REPLAY: expected_count[d][C_REPLAYS]++;
       CRC_ERROR: begin
@@ -774,6 +834,18 @@
     return add_control(d, afc_code(seen), afc_code(sent), CRC_GOOD);
   endfunction
 
+  // A bit error that turns type 011 into 111 makes an invalid code of the control symbol, a framing error
+  // and no control frame. Its CRC pair is then a data pair outside a frame, dropped without a count.
+  function automatic int afc_framing(int d, bit [4:0] number);
+    bit [15:0] crc;
+    int        tag;
+    crc = control_crc(afc_code(number));
+    tag = put(d, {1'b0, 3'b111, number, SYM_ESC});
+    void'(put(d, data_pair(crc[15:8], crc[7:0])));
+    expected_count[d][C_FRAMING]++;
+    return tag;
+  endfunction
+
   // bursts of one direction, pushed whole
   task automatic send_afc(int d, bit [4:0] number, int crc_kind = CRC_GOOD);
     begin_burst(d);
@@ -791,6 +863,26 @@
     settle();
   endtask
 
+  // a reset of one lane while its direction is aligned, which aborts the direction
+  task automatic reset_lane(int d, int lane);
+    case (2 * d + lane)
+      0: rst_h0_n = 0;
+      1: rst_h1_n = 0;
+      2: rst_d0_n = 0;
+      default: rst_d1_n = 0;
+    endcase
+    #(LANE_RESET_NS);
+    case (2 * d + lane)
+      0: rst_h0_n = 1;
+      1: rst_h1_n = 1;
+      2: rst_d0_n = 1;
+      default: rst_d1_n = 1;
+    endcase
+    in_burst[d] = 0;
+    expected_count[d][lane ? C_LANE1 : C_LANE0]++;
+    #100.0;
+  endtask
+
   // a frame with a good CRC, released with its header, then one with a bad CRC that starts a hold for
   // number
   task automatic start_hold(int h, bit [4:0] number);
@@ -802,11 +894,12 @@
     settle();
   endtask
 
-  // after a hold was left on an AFC, last being the last frame sent: the first frame accepted ends the
-  // message in progress, and the second is released with the gap flag
+  // after a hold was left on an AFC or a clear, last being the last frame sent: the first frame accepted
+  // ends the message in progress, and the second is released with the gap flag
   task automatic after_afc(int h, bit [4:0] last);
     begin_burst(h);
-    void'(add_frame(h, last + 1, 1, 0, SILENT));
+    // a hold left other than by the replay expects N again, so the first frame is a sequence gap
+    void'(add_frame(h, last + 1, 1, 0, GAP));
     void'(add_frame(h, last + 2, 1, 0, HEADER, 1));
     end_burst(h);
     push(h);
@@ -1098,22 +1191,24 @@
     $display("%s: %s", part, (part_errors == 0) ? "pass" : $sformatf("fail, %0d errors", part_errors));
   endtask
 
-  // a bad AFC during a hold must not end it: one with its CRC pair hit, one with its code byte hit
+  // a bad AFC during a hold, one with its CRC pair hit and one with its code byte hit, is not taken as an
+  // acknowledgement
   task automatic case_bad_afc_hold(int h);
     int a;
     a = 1 - h;
     start_hold(h, 5);
     send_afc(a, 5, CRC_BAD);
-    send_frames(h, 6, 1, HELD);
+    // the dropped AFC's clear ends the hold, to normal for 5 with gap pending
+    send_frames(h, 6, 1, GAP);
     begin_burst(a);
     void'(add_control(a, afc_code(5), afc_code(4), CRC_GOOD));
     end_burst(a);
     push(a);
     settle();
-    send_frames(h, 7, 1, HELD);
+    send_frames(h, 7, 1, HEADER, 1, 1);
 
-    // the replay ends the hold
-    send_frames(h, 5, 3, HEADER);
+    // in normal for 8 the replays are 3 to 1 behind
+    send_frames(h, 5, 3, REPLAY);
   endtask
 
   // a good AFC(N) and a bad one that reads as N + 16 in one word, in both orders; the good one ends the hold
@@ -1168,7 +1263,8 @@
     end_burst(a);
     push(a);
     settle();
-    send_frames(h, 6, 1, HELD);
+    // the dropped AFC's clear ends the hold, to normal for 5 with gap pending
+    send_frames(h, 6, 1, GAP);
 
     // good, the CRC pair alone in a word sent after the quiet cycles
     begin_burst(a);
@@ -1180,7 +1276,9 @@
     end_burst(a);
     push(a);
     settle();
-    after_afc(h, 6);
+    // the hold ended on the clear, so the good AFC changes nothing and frame 7 carries the gap flag
+    send_frames(h, 7, 1, HEADER, 1, 1);
+    send_frames(h, 8, 1, HEADER);
 
     // NACs: alone in a partial word that the quiet cycles send, and at position 3 of a full word before an
     // idle run, with the CRC pair sent at the burst end
@@ -1192,8 +1290,8 @@
     push(a);
   endtask
 
-  // control frames cut short, each followed by a good AFC that ends a hold; the cut one acknowledges
-  // N - 1, so that only the good one can end the hold
+  // control frames cut short, each followed by a good AFC(N); the cut one acknowledges N - 1, and where no
+  // good AFC follows it in its word, its clear ends the hold first
   task automatic case_cut_short(int h);
     int a;
     a = 1 - h;
@@ -1276,8 +1374,8 @@
     after_afc(h, 25);
   endtask
 
-  // a bad NAC alone, with its CRC pair or its parameter hit; one that clears the last AFC seen, so that a
-  // hold then waits for the replay; and the kept AFC without it, which ends the hold at once
+  // a bad NAC alone, with its CRC pair or its parameter hit; one that clears the last AFC seen and marks it
+  // lost, so that a hold then ends at once; and the kept AFC without it, which ends the hold at once too
   task automatic case_bad_nac(int h);
     int a;
     a = 1 - h;
@@ -1292,10 +1390,11 @@
     send_afc(a, 5);
     send_nac(a, CRC_BAD);
     send_frames(h, 5, 1, CRC_ERROR, 0, 0, 5);
-    send_frames(h, 6, 1, HELD);
-    send_frames(h, 5, 2, HEADER);
+    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 5
+    send_frames(h, 6, 1, GAP);
+    send_frames(h, 5, 2, REPLAY);
 
-    send_frames(h, 7, 1, HEADER);
+    send_frames(h, 7, 1, HEADER, 1, 1);
     send_afc(a, 8);
     send_frames(h, 8, 1, CRC_ERROR, 0, 0, 8);
     after_afc(h, 8);
@@ -1351,7 +1450,8 @@
 
   // the event later in link order decides whether the other direction keeps the AFC as the last one
   // seen: a bad control frame after a good AFC in one word clears it, a bad one before it does not, and a
-  // framing error or a lane reset after it clears it; a hold that begins on a cleared AFC waits
+  // framing error or a lane reset after it clears it; a hold that begins on a cleared AFC, which is marked
+  // lost, ends at once
   task automatic case_kept_afc(int h);
     int a;
     a = 1 - h;
@@ -1364,8 +1464,9 @@
     push(a);
     settle();
     send_frames(h, 5, 1, CRC_ERROR, 0, 0, 5);
-    send_frames(h, 6, 1, HELD);
-    send_frames(h, 5, 2, HEADER);
+    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 5
+    send_frames(h, 6, 1, GAP);
+    send_frames(h, 5, 2, REPLAY);
 
     begin_burst(a);
     void'(afc(a, 18, CRC_BAD));
@@ -1385,8 +1486,9 @@
     push(a);
     settle();
     send_frames(h, 10, 1, CRC_ERROR, 0, 0, 10);
-    send_frames(h, 11, 1, HELD);
-    send_frames(h, 10, 2, HEADER);
+    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 10
+    send_frames(h, 11, 1, GAP);
+    send_frames(h, 10, 2, REPLAY);
 
     // a reset of lane 0 while the direction is aligned
     begin_burst(a);
@@ -1407,8 +1509,9 @@
     expected_count[a][C_LANE0]++;
     #100.0;
     send_frames(h, 12, 1, CRC_ERROR, 0, 0, 12);
-    send_frames(h, 13, 1, HELD);
-    send_frames(h, 12, 2, HEADER);
+    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 12
+    send_frames(h, 13, 1, GAP);
+    send_frames(h, 12, 2, REPLAY);
   endtask
 
   // review row R33: the last good AFC acknowledges 14, AFC(30) is bad at the tap only, and frame 31 is bad
@@ -1427,17 +1530,171 @@
     push(a);
     settle();
     send_frames(h, 31, 1, CRC_ERROR, 0, 0, 31);
-    send_frames(h, 0, 2, HELD);
+    // the dropped AFC(30) marks the last AFC lost, so the hold for 31 ends at once, to normal for 31
+    begin_burst(h);
+    void'(add_frame(h, 0, 1, 0, GAP));
+    void'(add_frame(h, 1, 1, 0, HEADER, 1));
+    end_burst(h);
+    push(h);
+    settle();
     send_nac(a);
     begin_burst(h);
-    void'(add_frame(h, 31, 1, 0, HEADER));
-    void'(add_frame(h, 0, 1, 0, HEADER));
-    void'(add_frame(h, 1, 1, 0, HEADER));
+    void'(add_frame(h, 31, 1, 0, REPLAY));
+    void'(add_frame(h, 0, 1, 0, REPLAY));
+    void'(add_frame(h, 1, 1, 0, REPLAY));
     void'(add_frame(h, 2, 1, 0, HEADER));
     end_burst(h);
     push(h);
   endtask
 
+  // review row R37: frame 5 is bad at the tap only, and AFC(5) is lost at the tap, to an error in its control
+  // symbol that decodes as a framing error (variant 0) or to a lane reset that flushes it (variant 1); the
+  // next AFC(21) lies outside 5 to 20, and frame 37 is number 5 again
+  task automatic case_lost_afc(int h, int variant);
+    int a;
+    a = 1 - h;
+    start_hold(h, 5);
+    begin_burst(a);
+    if (variant == 0) begin
+      void'(afc_framing(a, 5));
+      end_burst(a);
+      push(a);
+      settle();
+    end else begin
+      void'(afc(a, 5, CRC_NONE));
+      idle(a, FLUSH_WORDS);
+      push(a);
+      settle();
+      reset_lane(a, 0);
+    end
+
+    // the clear ends the hold, to normal for 5 with gap pending
+    send_frames(h, 6, 1, GAP);
+    send_frames(h, 7, 1, HEADER, 1, 1);
+    expect_now(16'h0100 + 16'(64 * h + 4 * C_GAPS), 1, {dir_name[h], " sequence gaps after the clear"});
+    send_frames(h, 8, 14, HEADER);
+    send_afc(a, 21);
+
+    // frames 22 to 37, numbered 22 to 31 and 0 to 5, each in sequence
+    send_frames(h, 22, 16, HEADER);
+    expect_now(16'h0100 + 16'(64 * h + 4 * C_HELD), 0, {dir_name[h], " frames dropped in hold up to frame 37"});
+    send_afc(a, 5);
+    send_frames(h, 5'(38), 2, HEADER);
+  endtask
+
+  // Review row R38: a clear from a dropped AFC whose CRC pair reaches its lane port a whole number of core
+  // periods from that of a frame of the held direction, both completing a full word with no skew. The two
+  // words then take the same steps of the interface's latency at the same phase of the core clock, so they
+  // are that many core cycles apart. The clear acts in the fifth core cycle after its word and the verdict
+  // reads the hold state in the fourth, so -2 is a cycle before the verdict.
+  localparam int CLEAR_BEFORE = -2;
+  localparam int CLEAR_WITH = -1;
+  localparam int CLEAR_AFTER = 0;
+
+  function automatic int clear_word(int a);
+    int tag;
+    begin_burst(a);
+    void'(nac(a));
+    tag = afc(a, 5, CRC_BAD);
+    end_burst(a);
+    return tag;
+  endfunction
+
+  // The frame's CRC pair is taken at an edge whose capture falls clear of the core edges, and the clear's
+  // lanes are stepped so that one of their edges falls the given number of core periods from it.
+  task automatic timed_clear(int h, int frame_tag, int clear_tag, int cycles);
+    int  a;
+    real frame_period;
+    real clear_period;
+    real frame_at;
+    real clear_at;
+    real shift;
+    real phase;
+    real taken_at;
+    a = 1 - h;
+    frame_period = lane_period(2 * h);
+    clear_period = lane_period(2 * a);
+    frame_at = lane_edge_after(2 * h, $realtime + 24.0 * frame_period);
+    phase = core_phase(frame_at + frame_period);
+    while (phase < core_period_ns / 8.0 || phase > core_period_ns * 7.0 / 8.0) begin
+      frame_at = frame_at + frame_period;
+      phase = core_phase(frame_at + frame_period);
+    end
+    clear_at = frame_at + cycles * core_period_ns;
+    shift = clear_at - (lane_edge_after(2 * a, clear_at) - clear_period);
+    if (shift > clear_period - 0.001)
+      shift = 0.0;
+    step_lanes(a, shift);
+    fork
+      push_at(h, frame_tag, frame_at - 0.01, taken_at);
+      push_at(a, clear_tag, clear_at - 0.01, taken_at);
+    join
+    wait_tag(frame_tag);
+    wait_tag(clear_tag);
+    if (tag_time[frame_tag] - frame_at > 0.005 || frame_at - tag_time[frame_tag] > 0.005 ||
+        tag_time[clear_tag] - clear_at > 0.005 || clear_at - tag_time[clear_tag] > 0.005)
+      error($sformatf("bench: the CRC pairs reached their lane ports at %0.3f and %0.3f ns, planned %0.3f and %0.3f",
+                      tag_time[frame_tag], tag_time[clear_tag], frame_at, clear_at));
+    $display("%s: CRC pairs at the lane ports at %0.3f and %0.3f ns, the clear's %0d core periods after the frame's",
+             part, tag_time[frame_tag], tag_time[clear_tag], cycles);
+  endtask
+
+  // the verdict on bad frame 5 begins the hold; the clear must end it, to normal for 5 with gap pending
+  task automatic case_clear_at_hold(int h, int cycles);
+    int a;
+    int frame_tag;
+    int clear_tag;
+    a = 1 - h;
+    begin_burst(h);
+    void'(add_frame(h, 4, 1, 0, HEADER));
+    frame_tag = add_frame(h, 5, 0, 0, CRC_ERROR, 0, 5);
+    end_burst(h);
+    clear_tag = clear_word(a);
+    timed_clear(h, frame_tag, clear_tag, cycles);
+    settle();
+
+    // in normal for 5, frame 4 is behind and frame 6 is a sequence gap
+    send_frames(h, 4, 1, REPLAY);
+    after_afc(h, 5);
+  endtask
+
+  // a clear in the cycle in which the replay of 5 is accepted changes nothing; one a cycle earlier ends the
+  // hold first, so the replay then only ends the message and frame 6 carries the gap flag
+  task automatic case_clear_at_replay(int h, int cycles);
+    int a;
+    int frame_tag;
+    int clear_tag;
+    a = 1 - h;
+    start_hold(h, 5);
+    begin_burst(h);
+    frame_tag = add_frame(h, 5, 1, 0, (cycles == CLEAR_WITH) ? HEADER : SILENT);
+    end_burst(h);
+    clear_tag = clear_word(a);
+    timed_clear(h, frame_tag, clear_tag, cycles);
+    settle();
+    send_frames(h, 6, 1, HEADER, 1, cycles != CLEAR_WITH);
+  endtask
+
+  // The loss bound: AFC(20) acknowledges the whole window of the hold for 5, so the new frames 21 to 36 read
+  // as 16 to 1 behind 5 and are dropped as replays until number 5 comes round with frame 37.
+  task automatic case_window_loss(int h);
+    int        a;
+    bit [31:0] lost;
+    a = 1 - h;
+    start_hold(h, 5);
+    send_frames(h, 6, 15, HELD);
+    send_afc(a, 20);
+    send_frames(h, 21, 16, REPLAY);
+    read_register(16'h0100 + 16'(64 * h + 4 * C_REPLAYS), lost);
+    $display("%s: %0d frames lost after the hold, at most 16", part, lost);
+    if (lost > 16)
+      error($sformatf("%0d frames lost after the hold, more than 16", lost));
+
+    // frame 37 ends the message in progress, and frame 38 is the next header, with the gap flag
+    send_frames(h, 5, 1, SILENT);
+    send_frames(h, 6, 1, HEADER, 1, 1);
+  endtask
+
   // Replay model S1: the last AFC acknowledges 14, frames 15 to 30 fill the window without a further AFC,
   // and the timer's replay of 15 is bad at the tap alone. AFC(14) reads as acknowledging 31 + 15, so the
   // hold for 31 must not end on it.
@@ -1549,7 +1806,8 @@
     push(a);
     wait_tag(afc_tag);
     begin_burst(h);
-    frame_tag = add_frame(h, 6, 1, 0, SILENT);
+    // the AFC ends the hold, to normal for 5, so frame 6 is a sequence gap
+    frame_tag = add_frame(h, 6, 1, 0, GAP);
     end_burst(h);
     push_at(h, frame_tag, tag_time[afc_tag] + bound + 0.01, taken_at);
     wait_tag(frame_tag);
@@ -1570,7 +1828,8 @@
     push(a);
     wait_tag(afc_tag);
     begin_burst(h);
-    frame_tag = add_frame(h, 10, 1, 0, SILENT);
+    // the AFC ends the hold, to normal for 9, so frame 10 is a sequence gap
+    frame_tag = add_frame(h, 10, 1, 0, GAP);
     end_burst(h);
     push_at(h, frame_tag, tag_time[afc_tag] + bound + 0.01, taken_at);
     wait_tag(frame_tag);
@@ -1742,6 +2001,36 @@
           end
         end
       end
+      "framing_afc_hold", "aborted_afc_hold": begin
+        for (int h = 0; h < 2; h++) begin
+          begin_part(test_name, h);
+          case_lost_afc(h, test_name == "aborted_afc_hold");
+          end_part();
+        end
+      end
+      "clear_at_verdict": begin
+        int    offsets [5] = '{CLEAR_BEFORE, CLEAR_WITH, CLEAR_AFTER, CLEAR_WITH, CLEAR_BEFORE};
+        string steps [5] = '{"a cycle before the verdict that begins the hold", "in the cycle of that verdict",
+                             "a cycle after that verdict", "in the cycle in which the replay is accepted",
+                             "a cycle before the replay is accepted"};
+        for (int step = 0; step < 5; step++) begin
+          for (int h = 0; h < 2; h++) begin
+            begin_part($sformatf("clear_at_verdict, clear %s", steps[step]), h);
+            if (step < 3)
+              case_clear_at_hold(h, offsets[step]);
+            else
+              case_clear_at_replay(h, offsets[step]);
+            end_part();
+          end
+        end
+      end
+      "window_loss": begin
+        for (int h = 0; h < 2; h++) begin
+          begin_part("window_loss", h);
+          case_window_loss(h);
+          end_part();
+        end
+      end
       "model_s1": begin
         model_check = 1;
         for (int h = 0; h < 2; h++) begin
