=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in it and saw only the
requirements and the plan. A second round of cases on the plan followed, and a third review was
held on the specification, which changes the correlator's issue rate. Each finding below has its
failing case, its severity, the fix in the specification, and the test or run that covers it. The
bench runs are named by their ``+test`` argument.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A DATA OUT header reached the correlator about 29 cycles (113 at line rate) before its frame's
       CRC, so a NAC and replay gave a duplicate record, and a bit error in a header changed another
       task's state.
     - high
     - The frame decoder holds each data frame's first 36 bytes until the CRC and sequence verdict
       and releases the header only for a good, new frame. A bad CRC gives a CRC-error record, and
       replays are dropped by sequence number.
     - ``errors``
   * - R2
     - Elastic-buffer pointers with synchronous reset kept a stale value when the core was reset
       with the lane clock stopped, so the core read stale entries.
     - high
     - Pointers and their synchronizers use asynchronous-clear flops from their side's reset
       synchronizer, outside the scan chains.
     - ``lane_events``
   * - R3
     - The correlation SRAMs keep old words through a core reset and power up random, so a tag could
       read as open and LUN slots stayed taken.
     - high
     - An initialization sweep writes every correlation SRAM word after each core reset, with the
       ports held off until it ends. SRAM enables are off in shift. Each SRAM wrapper has a
       plain-write model.
     - ``resets_alone``, ``resets_random``, gate-level runs
   * - R4
     - A lane reset alone in mid-burst left the merge aligned on stale state, and every later frame
       failed its CRC until the next burst marker.
     - medium
     - The synchronized lane reset flushes the direction's lane FIFOs, returns the deskew to marker
       search and aborts the frame in progress. A stopped lane clock does the same.
     - ``lane_events``
   * - R5
     - A read aborted without a response left its window open. On tag reuse two entries matched and
       a one-hot select ORed them. After 64 leaks the table stayed full.
     - medium
     - A command frees every window of its tag. The select is a priority select. Frees are a
       registered mask.
     - ``windows``, pipeline model
   * - R6
     - The merge sent only whole 8-byte words, so the last bytes of a frame before an idle gap
       waited for the next burst.
     - high
     - The merge flushes a partial word at burst end and after 32 idle core cycles, with a valid
       pair count. The CRC takes 2, 4, 6 or 8 bytes a cycle.
     - ``lane_events``
   * - R7
     - With ``trace_ready`` feeding only a register, the output stage learned of a refusal a cycle
       late and lost or repeated a record.
     - high
     - ``trace_ready`` drives the load enable of the 257 output flops, and a registered copy paces
       the SRAM reads through a two-entry skid buffer.
     - ``backpressure``, ``trace_ready`` input timing
   * - R8
     - LUN queue slots handed out in a circle overwrote a command that was still outstanding after
       64 later ones on its LUN completed.
     - medium
     - A command takes the lowest free slot from a bitmap. A slot that is outstanding is never
       reused, and a command with no free slot is flagged and counted.
     - ``lun``, ``slots``
   * - R9
     - Well-known LUNs (RPMB C4h, device D0h) aliased onto LUN rows 4 and 16 of the mirror.
     - medium
     - LUNs with bit 7 set and LUNs above 31 stay out of the mirrors, flagged and counted.
     - ``lun``
   * - R10
     - The window loop as first written ran select, a 32-bit add and forwarding into 64 comparators
       in one cycle, about 980 ps at SS against 851.
     - high
     - Cycle one registers the key's offset plus count, and cycle two only selects and writes. See
       also C1.
     - placed timing of the window table at SS; pipeline model
   * - R11
     - The logic budget assumed 80 ps of flop overhead, which only SLVT flops give, and kept nothing
       for skew.
     - medium
     - The budget is stated per threshold with 20 ps of skew. Flops and clock buffers are LVT by
       default, SLVT only on critical paths within the 25% cap.
     - placed timing at SS; SLVT share
   * - R12
     - 80,000 cells did not fit the first outline, whose flops alone took most of it.
     - medium
     - The outline is sized from the first synthesis at 62% utilization.
     - first synthesis; floorplan check
   * - R13
     - The two trace buffer macros did not stack on the east edge, and side by side the eastern one's
       pins faced the other's back.
     - medium
     - Side by side, the western one MY and the eastern one R0, sharing one pin channel.
     - floorplan check

Second round of cases
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every data frame was taken as the start of a UPIU, so the later frames of a 4,096-byte DATA IN
       were parsed as headers, and payload that looked like a RESPONSE retired a live task.
     - high
     - The decoder follows the L4 end-of-message flag and releases a header only from a message's
       first frame. After lost frames it waits for an end of message.
     - ``windows``
   * - S2
     - The lane watchdog fired on a healthy lane that sent only fillers, because fillers never move
       the write pointer, and the rest of the burst was lost.
     - medium
     - The core detects a stopped lane clock directly from a synchronized lane-clock toggle, and acts
       only while the direction is aligned.
     - ``lane_events``
   * - S3
     - After a CRC error that the link's receiver did not see, there is no replay, and waiting for
       the failed sequence number dropped 31 good frames.
     - medium
     - After any reset the decoder adopts the first good frame's number. In hold it also resumes when
       the other direction's ``AFC`` acknowledges the failed number, and flags the gap.
     - ``errors``
   * - S4
     - LUN queue slots of aborted commands were never freed, so repeated logical unit resets filled
       a LUN's queue for good.
     - medium
     - A command on a tag that is still open frees the old command's slot, read from the open-task
       entry, before the entry is overwritten.
     - ``lun``
   * - S5
     - One missed burst marker left the two lanes paired one burst apart, so every frame failed its
       CRC while bursts stayed short.
     - medium
     - Two head markers are partners only when their stamps differ by 26 core cycles or less, and
       otherwise the older is dropped as a resynchronization. A marker alone is dropped 44 core cycles
       after its stamp. A missed marker costs only its own burst when the next burst's ``MK0`` comes
       more than 28 core cycles and one lane cycle after it (row R43).
     - ``lane_events``; ``tests/control_frames``: ``missed_marker_train``

Review of the specification
===========================

The specification changed the correlator to issue at most one operation every two core cycles,
which removes the window table's forwarding path. It was reviewed in the same way before the RTL
was frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A marker wait of 24 core cycles from the port stamp could not absorb 16 symbols of skew: the
       later lane's marker reaches its FIFO head about 26 cycles after the earlier one's stamp, so
       every burst was dropped.
     - high
     - The wait is 40 cycles, derived in the specification from the 13-cycle path from port to FIFO
       head and the drift.
     - ``workload`` (lane stress)
   * - C2
     - Adopting the next frame's number after an abort accepted replays of frames already traced, and
       took a continuation frame of a long DATA IN as a header.
     - high
     - An abort or framing error holds for the expected number, sets a gap pending, and no header is
       taken until an end of message. Adopt is used only after a core reset.
     - ``errors``, ``lane_events``
   * - C3
     - The gap flag sat on the frame after a gap, which never releases a header, so no record could
       carry it.
     - medium
     - Gap pending stays set until a header is released and goes on that header.
     - ``errors``
   * - C4
     - A burst lost to a marker timeout looked like 16 replays to the sequence rule.
     - medium
     - A resynchronization also aborts the frame decoder.
     - ``lane_events``
   * - C5
     - A word could take an ``EOB`` or ``MK0`` pair as data.
     - medium
     - Markers bound a word; only pairs ahead of a marker form it.
     - ``lane_events``
   * - C6
     - An RTT issued in the slot after its tag's COMMAND could not see the tag open in time to open
       its window.
     - medium
     - The open flags of all tags are kept in flops, written in the window search's cycle two.
     - ``windows``, pipeline model
   * - C7
     - CRC-error records had no stated path or order against UPIU records, and a run of bad frames
       exceeds 0.4 operations a cycle.
     - medium
     - CRC-error events use the header queue, keep their order, and are dropped and counted when it
       is full.
     - ``errors``
   * - C8
     - A core reset could leave a captured acknowledge in the ``clk_reg`` half, which a request held
       across the reset then returned with stale data.
     - medium
     - The core reset, synchronized into ``clk_reg``, clears that half, and the held request is
       performed after the sweep.
     - ``resets_alone``, ``resets_random``
   * - C9
     - Timestamps could not be predicted to the cycle, since a stamp depends on the phase of two
       clocks.
     - medium
     - The specification states a tolerance of 16 core cycles, and the stamp of the word that holds
       the ``SOF``.
     - every bench run
   * - C10
     - A reused tag needed two writes to one LUN queue macro in one issue slot.
     - low
     - The correlator never reads those macros, so the two writes take consecutive cycles.
     - ``lun``
   * - C11
     - An ``AFC`` with a bit error can end a hold early.
     - low
     - Closed in release 1.5: every control frame is judged on its CRC pair, and a bad one is dropped,
       counted at 0224h or 0228h and never passed on.
     - ``tests/control_frames``: ``bad_afc_hold``, ``crc_next_word`` (both fail on release 1.4.1)
   * - C12
     - An ``AFC`` that arrived before its frame's bad CRC was seen never ended the hold.
     - low
     - The last ``AFC`` is kept and checked when a hold begins.
     - ``errors``
   * - C13
     - Two control frames in one word need a count of 2 in one cycle.
     - low
     - Release 1.0 counted control frames one a cycle from a queue of 8, so a run of more than 16
       at one word a cycle lost counts and could lose the ``AFC`` that ends a hold. Release 1.1 counts
       both frames of a word in one cycle, its counter steps by two, and the word's last ``AFC`` is
       passed on at once, with no queue.
     - ``control_burst`` (fails on release 1.0)
   * - C14
     - Window frees and allocations in one operation, the DATA IN base and the end test were not
       stated.
     - low
     - Frees come first and allocation takes the lowest entry including those just freed; base 0;
       the window ends when the next offset equals base plus length.
     - ``windows``
   * - C15
     - Several record fields were not stated for closed tags, the wrong direction, saturation and
       filters.
     - low
     - Each is now stated in the Records section.
     - every bench run
   * - C16
     - The listed open-task fields did not fit 256 bits at natural widths.
     - low
     - The expected length is kept only in the window, and the first-data time as a 16-bit
       saturating count.
     - ``workload``
   * - C17
     - The latency table left open in which cycle SRAM writes land against the next read.
     - low
     - Reads and writes of each macro fall on opposite parities; an event on the wrong parity waits
       one cycle, giving the 9-cycle bound.
     - latency assertion
   * - C18
     - ``trace_valid`` could not fall at the first edge of a reset without a metastable risk.
     - low
     - It falls within two core clock edges.
     - ``resets_alone``

Review of the release 1.1 change
================================

The change of release 1.1 (two control frames counted in one cycle, and the last ``AFC`` of a word
passed on without a queue) was reviewed on the specification and the RTL patch by a reader who had no
part in it, with cases simulated on the 1.0 and 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - One word carries ``AFC(N + 15)`` and ``AFC(N + 16)`` while the other direction holds for N.
       The hold table took each ``AFC``, so the first would end the hold; 1.1 passes on only the
       later one, which is outside the window. On a link without errors the later ``AFC``
       acknowledges at least what the earlier does, so the case needs a bit error in an ``AFC``.
     - low
     - Closed in release 1.5 with row C11: the later good ``AFC`` of a cycle is passed on, and a bad
       one is dropped, so acknowledgements that reach the other direction are cumulative again.
     - ``tests/control_frames``: ``afc_pair_wrap`` (fails on release 1.4.1)
   * - E2
     - An ``AFC`` that ends a hold and the end of a data frame of the held direction close together
       give a frame accepted or held, by the alignment of the two directions' pipelines, and 1.1
       moves that boundary by a cycle. The bench kept such pairs 80 ns apart, which no document
       stated.
     - medium
     - Closed in release 1.5: the interface derives the window from both directions' latencies
       (46.9 ns and 44.4 ns at 851 ps, 43.7 ns and 41.4 ns at 769 ps), inside the bench's 80 ns, and
       states the outcome on each side of it.
     - ``tests/control_frames``: ``e2_afc_first``, ``e2_frame_first`` at both periods
   * - E3
     - The specification said that both frames are counted in the cycle after the word. The RTL
       counts them five cycles after the word enters the decoder.
     - low
     - Reworded: both are counted in one core cycle. The delay cannot be seen at the register port.
     - none needed
   * - E4
     - A control symbol inside a frame and an ``EOF`` outside a frame are framing errors in the RTL,
       but the specification's list left them out.
     - low
     - Both are now in the list, with the rule that such an ``AFC`` is still counted and passed on.
     - ``errors``

Review of the release 1.1 records
=================================

The records, bench and configurations of release 1.1 were read against what its runs did, without a
flow run. Release 1.1.1 answers the findings. It changes no RTL, constraint or flow stage, so both
final layouts are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F1
     - The commit that widened the ECO's hold margins also took the 10 ps ``hold_slack_ns`` goal out
       of the ECO's configuration, in the same change that recorded it as met. ``release11`` checked
       seven goals (three of the limits and four frozen figures), and the README, its run record and
       the release notes claimed the 10 ps goal.
     - medium
     - The goal is back with its reason, and the records say what ``release11`` checked. The
       measured +11.4 ps at FF stands.
     - ``eco_goal``, ``release111``
   * - F2
     - Six mutants survived release 1.1's draw and five release 1.0's, and none was analysed. Two
       are in control logic and need no long count.
     - medium
     - Each was read on the mutated netlist. New checks catch four: the handshake's exact edges at
       ``clk_reg`` periods of 0.93 to 2.27 ns (#95 of both draws, the core's acknowledge falling a
       cycle late), two elastic-buffer overflows on each lane (1.1's #23) and 8,400 invalid K codes
       (1.1's #6, the framing-error counter past 8,192). The response term of the open-task write
       enable (1.0's #108, 1.1's #107) changes no port, as F5 says. Five carry mutants of the counters
       need 123,392 to 2^27 events, beyond the bench's 40 s, and stay as known misses with their
       counts in ``release111.rst``.
     - ``registers``, ``peak``, ``errors``; mutants of both configurations in ``mut111`` and
       ``release111``
   * - F5
     - A ``RESPONSE`` clears its tag's open-task entry, but whether a tag is open is held in flops,
       and a closed tag's entry is never read before a command rewrites it. The clearing write
       cannot be seen at any port, so a mutant that drops it survives.
     - low
     - None in release 1.1.1, which changes no RTL. Closed by release 1.4.1, which drops the write by a
       metal-only change (rows R26 to R30).
     - ``errors`` (a tag after its response); survivor listed in 1.1.1; from 1.4.1 the bench case
       ``tests/open_write``, which fails on release 1.4's final netlist
   * - F6
     - A run of data pairs outside a frame counted one framing error, while the specification listed
       each such pair as one, up to one a cycle. The decoder drops pairs up to the next ``SOF`` or
       control symbol after any framing error, which no document stated.
     - low
     - The specification and the interface now state the rule. No RTL change.
     - ``peak`` (invalid K codes, one a cycle)
   * - F7
     - The deskew's idle counter has a branch that holds it at its top, which cannot be reached: at
       the top either the idle flush fires or an input pair is present, and both clear it. The branch
       holds coverage at 448 of 450 branches.
     - low
     - Closed in release 1.5: the branch is removed.
     - coverage in the sign-off run of release 1.5
   * - F3
     - The ECO's configuration repeated about 115 lines of release 1.0's (modes, port budgets,
       drivers, SRAM models, inserted ports, unread inputs, crossings, power), so a change to one
       did not reach the other.
     - low
     - The shared part stands once in an included file, and each configuration keeps its design,
       files, ``[frozen]`` table and goals.
     - ``release111``: the same checks and figures as ``release11``, and the hold goal
   * - F4
     - ``release11`` ran on commit b9eb08d, and a later commit changed the ECO's script. The equality
       of its outputs was shown by ``make eco`` alone.
     - low
     - Release 1.1.1 is signed off by a release run of its own final commit.
     - ``release111``

Review of release 1.2
=====================

Release 1.2 gates the SRAM clocks and most register clocks. Its plan was reviewed by one reader who
had no part in it and saw only the requirements and the plan (rows R14 to R18). The changes made on
the way, the tree that balances the gates, the load enables and the row flags that replace the LUN
and open-tag rows' reset, were reviewed the same way on the specification's section Release 1.2 and
the RTL that it names (rows G1 to G4). Figures are from run ``release12`` unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R14
     - The clock-tree stage took each SRAM's clock pin off its net and hung it on the nearest leaf. With
       a gate in the wrapper that net is the gate's output, which has no leaf buffer, and hanging the
       macro on a ``clk_core`` leaf instead would bypass the gate. An ``ICGx1`` alone gives about
       187 ps of transition into the 25 fF pin.
     - high
     - The gate is the SRAM's clock driver: the stage sizes it to an ``ICGx8DC``, fixes it in the row
       over the macro's pin and reports gate and macro arrivals. Hanging it from the nearest leaf after
       the tree, as the plan had it, left up to 207 ps of transition at a gate's input and 55.2 ps of
       skew (``flow12``), so the gate is fixed before the tree and the tree balances the macro behind
       it (``t7``: 39.6 ps, at most 58 ps at any gate pin). Each macro's clock pin sees exactly its
       enable's share of core edges.
     - ``release12``: the SRAM clock report, the power figures (clock edges equal to the enable
       share), bench on the final netlist (gatesim)
   * - R15
     - A gate stage above the leaf buffers adds 30 to 44 ps to more than half the sinks, against
       6.4 ps of skew margin.
     - high
     - The plan's leaf-level gates failed in the placed trial (543 ps of insertion, 276 ps of skew, run
       ``t1``). The tree builder balances the branches behind the gates, each gate moved to its
       registers first and not copied (346 ps and 48 ps on the same placement, run ``t1c``).
     - own check ``clock_tree`` at SS in ``release12``: 305.9 ps and 39.9 ps; ``gating_trials.rst``
   * - R16
     - The flow's repair steps held 5 ps of hold margin, and a gate in the SRAM clock path adds about
       15 ps at FF, so the 10 ps goal fails on a new build.
     - medium
     - 14 ps of margin in every repair step and 19 ps at the SRAM inputs, from the clock tree to the
       repair on extracted parasitics. ``t2``, with the 19 ps only before detailed routing, read
       +9.0 ps into an SRAM in sign-off, and ``record12`` +8.8 ps at a scan input port, so port paths
       keep 21 ps in the route stage.
     - goal ``hold_slack_ns`` in ``release12``: +11.8 ps at FF
   * - R17
     - Inference would gate the 256 ``trace_data`` registers, which load whenever ``trace_valid`` is
       low, while ``trace_valid`` and ``ready_seen`` stay ungated, so the port's registers reach the
       pins through different clock structures.
     - medium
     - The trace port's output registers are on the ``-except`` list of the synthesis script.
     - sign-off ``clocks`` (40 of 40 items, port-register skew 9.2 ps) and port budgets in
       ``release12``
   * - R18
     - About 5,600 registers loaded every cycle with no enable, which no inferred gate can reach.
     - medium
     - Enables for the deskew queues, merged word and marker wait, the frame decoder stages, the LUN
       slot rows and the open-tag rows: 10,911 gated bits against 5,583, registers from 14.1 mW to
       6.5 mW in the trials (``t2``, ``t4``). The register bank's counters stay ungated (1,414 bits,
       2.1 mW).
     - power figures by unit in ``release12``: registers 6.6 mW, ``gating_trials.rst`` and
       ``power_figures.rst``
   * - G1
     - The SRAM gates were aimed 10 ps ahead of their leaf's registers on the estimate, and a gate
       stayed where it was if moving it a level up (44 to 65 ps) did not bring it nearer. Routed
       register leaves come out 20 to 40 ps faster than the estimate, so a macro could end up to about
       70 ps after the earliest registers, beyond the skew limit, and hold into the SRAMs at FF would
       shrink by the same amount.
     - high
     - The case was seen: ``flow12`` had its latest clock pin at ``g_task[3]``'s macro, at 55.2 ps of
       skew. The SRAM gates now stand on the tree, fixed over their pins, and the aim is gone. The
       hold margin of 19 ps at the SRAM inputs is kept in the repair on extracted parasitics after
       detailed routing too, which the reader's text of the plan did not name.
     - own check ``clock_tree``; goal ``hold_slack_ns``
   * - G2
     - If the leaf buffer nearest a macro were behind a clock gate (the read-capture gates' buffers
       stand along the macro's pin edge), the macro would be clocked only with that gate's enable and
       the clear sweep would write nothing.
     - high
     - None needed: the stage walked from the SRAM gate's own clock net through buffers only, so no net
       behind a gate or of another clock was a candidate. The gates now stand on the tree of their own
       clock net, which the tree builder builds from the port.
     - the SRAM clock report (every gate's clock net is a ``clk_core`` net); bench on the final
       netlist (gatesim) and the four-state reset run
   * - G3
     - The RTL's ``clock_gate`` holds an ``ICGx1``, so the plan's ``ICGx8DC`` at each SRAM is not the
       RTL's cell and no step named the change.
     - medium
     - The clock-tree stage sizes each SRAM gate to ``ICGx8DC``, and the plan now says so.
     - final netlist of ``release12`` (16 ``ICGx8DC``), SRAM clock report
   * - G4
     - Two budget figures were off: the SRAM clock pins take 0.8 mW at the 1.6% bound, not 0.5 mW, and
       the gates' own clock power (about 1.6 uW each) had no row. The reader also put an ``ICGx1``
       into 25 fF at about 96 ps of transition at TT.
     - low
     - The budget now has both rows (54 to 59 mW). The kit's TT table gives the ``ICGx1`` 173 ps into
       23 fF, so the plan keeps about 190 ps at 25 fF.
     - power figures in ``release12``: SRAM clock pins 0.44 mW, gates 0.69 mW

Review of release 1.3
=====================

Release 1.3 closes release 1.2's function at 769 ps. Its plan was reviewed by one reader who had no
part in it and saw only the requirements and the plan (rows R19 and R20). The specification's section
Release 1.3, with the RTL changes that the timing trial called for, was then reviewed the same way
(rows P1 to P6). Figures are from run ``release13`` unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R19
     - An enable for each window-table gate from a register beside the gate, or a split select, moves
       the entry's update into a third cycle, so the next segment of a transfer, compared in the
       meantime, misses the window and the rest of the transfer is untracked. The registered match
       bit alone would also update a duplicate window.
     - medium
     - The update stays in cycle two. Each entry's gates open on its registered hit bit and its
       allocation candidate, a superset of the written entry, and the priority select is the load
       condition of the registers behind them. The table has no forwarding path, so no forwarding
       term enters. Gate enables went from -15.7 ps (trial on release 1.2's layout) to
       +176.2 ps of setup at SS, and hold at FF is +71.4 ps (own session on the final layout).
     - ``make window_check``: on the RTL and the final netlist, 18 of 244 repetitions put two segments
       of one transfer in adjacent issue slots and 106 the other direction's UPIU between two; the RTL
       with the write in a third cycle fails 18 repetitions, every one with adjacent segments;
       ``make model`` after the change; own ``timing_classes``
   * - R20
     - Each SRAM gate one stage below a leaf, as the release 1.2 text had it, makes the macro pins
       late by the gate's delay, up to 71 ps with an ``ICGx1`` and a buffer, past the 60 ps skew limit.
     - medium
     - The plan states what release 1.2 built: the ``ICGx8DC`` is fixed over the macro's pin before the
       tree, and the tree balances the macro behind it. Insertion and skew are measured over every
       register and the 16 SRAM clock pins.
     - own check ``clock_tree`` at SS on the trial layout (release 1.2: 305.9 ps, 39.9 ps) and on the
       final one (319.8 ps, 51.7 ps), macro pins among the sinks
   * - P1
     - The text put the valid bit among "the rest" of an entry's registers behind the body gate, which
       opens only on an allocation candidate, so a completion, a response's free and a core reset
       would never clear it, and the table would fill after 32 reads.
     - high
     - The RTL keeps the valid bits outside the gates, in a register of their own with the core reset,
       updated every cycle by frees, completions and allocations. The specification now says so, and
       names the gated registers (next offset; direction, tag and end).
     - bench ``windows`` (table full, completions, frees) and ``resets_alone``; ``make window_check``
       checks every done and freed flag
   * - P2
     - "Summed in stage 4 from the merged window" could be read as a sum taken before the late
       bypass: a second RTT two operations behind a first on the same tag would then carry the stale
       window's end.
     - medium
     - The sum is taken in cycle 5 of the latency table from the window after both bypasses, the same
       value that the record field used before. The specification now uses the latency table's
       cycles.
     - bench ``windows``; the window bench's RTT history case reads each later RTT's window from the
       SRAM and checks its previous end
   * - P3
     - The window-table gates must be the RTL's own instances with ``scan_en`` as test enable, or an
       inferred gate would take the select as its enable again, and about 2,300 flops would not shift
       with their gates closed. The text named neither, nor the cost of the select as a load enable.
     - medium
     - Both are the RTL's ``clock_gate`` instances with ``scan_en``, and synthesis puts no gate behind
       an RTL gate. The select is the load enable of 2,336 bits (placed cells 97,196 against
       90,765 in release 1.2, with the CRC term registers and the repair at the new period).
     - own check ``scan_shift`` through every chain
   * - P4
     - The marker wait of 40 core cycles was derived at 851 ps. At 769 ps, 16 symbols of skew and the
       path from port to FIFO head read as up to 35.5 cycles, which leaves under 5 cycles for the
       drift and the synchronizers instead of 8.
     - medium
     - The wait is 44 cycles, the same time as before (about 34 ns). The other figures in cycles are
       given at 769 ps in the section Release 1.3, and the stopped-lane limit of 16 cycles still holds
       (the toggle changes every 8.9 cycles).
     - bench ``workload`` (lane stress, 16 symbols of skew at +/-300 ppm) and ``lane_events``; the
       counter bench's ``resyncs`` test
   * - P5
     - The buffer tree of ``trace_ready`` was left to repair with no figure, and release 1.2's repair
       had already buffered the 257 loads.
     - medium
     - It was the worst class after the RTL changes: sign-off read +10.0 ps (run ``so13``) and +6.3 ps
       (``slack2``), with two hold buffers of the 21 ps port margin on the path. Repair now keeps
       10 ps of setup margin, 15 ps after routing, and sign-off reads +13.1 ps. A rewrite of
       the output registers' select gave the same synthesized netlist (``flow13d``) and was withdrawn.
     - sign-off slack and port budgets; ``runs/closure13.rst``
   * - P6
     - Several figures had no basis in the text: the 20 ps of skew in the budget, the endpoints per
       class, the SLVT result, the power range, and no mark that SRAM paths rest on typical views.
     - low
     - The budget now derives the logic time, the class table gives its endpoints, the SLVT share and
       power name their runs, and SRAM figures are marked as estimates.
     - this section's runs

Review of release 1.4
=====================

Release 1.4 adds spare cells to release 1.3's layout for later metal-only changes. Its plan, the
specification's section Release 1.4, was reviewed by one reader who had no part in it and saw only
the requirements and the plan. The reader worked cases where the spares meet the released design, in
ordinary operation, at limits and mode changes, against the budgets, and in the metal-only change
that they are for. It found power (about +0.3 mW against 8.5 mW of headroom), utilization, the
static drop and the structure and electrical checks sound. Figures are from run ``record14`` unless a
row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R21
     - A distance check over every placed function cell counts the SRAM clock gates too. The gates of
       LUN column 0 sit in the rows kept over the macros' clock pins, far from the open rows, so a
       correct layout fails the 25 um bound, and clusters in those strips would take the rows that
       the clock tree stage searches beside each pin.
     - medium
     - The bounds apply to the logic rows. The strips, rows in gaps under 5 um that cross channels
       too narrow for rows, have small gate clusters at least 6 um from each SRAM clock pin and
       bounds of their own (25 um to their kinds, 75 um to the rest). The first layout had no strip
       clusters and failed the check at up to 71 um (run ``flow14a``).
     - own check ``spare_cells`` on the final layout: strip kinds within 18.7 um, others within
       71.0 um; its failing case in ``tests/cases/spare_cells``
   * - R22
     - A metal-only fix can neither resize nor change threshold, and release 1.1's fix needed 12
       resized cells and 2 threshold swaps to close. At 769 ps, with +13.1 ps of worst slack, each hop
       to a spare 16 to 25 um away costs about 15 to 20 ps at SS.
     - medium
     - Inverters, buffers, NAND2 and NOR2 at x2 with one of each pair SLVT. The spare trial rebuilt a
       cone of 16 gates and two flops from spares within 17 um and changed the mix twice on the way
       (two AO32 in place of the AO22).
     - ``make spare_trial``: setup +67.7 ps at SS and hold +17.3 ps at FF on every touched path, run
       record Spare trial
   * - R23
     - The lane regions' pointer and synchronizer flops clear asynchronously, but the lane clusters
       held only plain flops, so a fixed pointer bit would not clear while its lane clock is stopped.
     - medium
     - Each full cluster holds one plain flop and one with asynchronous set and clear, tied inactive,
       out of the chains.
     - own check ``spare_cells``: both flop kinds on each lane clock within 17.3 um in its region
   * - R24
     - Release 1.3 had no SHA-256 record and ``make release`` took only 1.0, 1.1.1 and 1.2, so it could
       not be rebuilt and compared, and the later metal-only change needs release 1.4 rebuilt the same
       way.
     - low
     - ``make release RELEASE=1.3`` rebuilds commit f3e2550 with the record of run ``release13``, and
       release 1.4 has the record of its release run.
     - ``make release RELEASE=1.3``: every final DEF, netlist and SPEF equal to ``release13``'s, by hand
       and again inside ``record14``
   * - R25
     - 100 clusters of 16 spares and two tie cells are 1,800 cells (1.85%), not 1,500, and the flops
       on ``clk_core`` are fewer than 200 once the lane clusters take theirs.
     - low
     - The grid decides the count, and the specification gives it with the flops by clock: 108 full
       and 16 strip clusters, 2,196 cells (2.2%), 196 spare flops on ``clk_core``. The sign-off
       record of release 1.4 was written afresh.
     - own check ``spare_cells`` counts; run ``record14``

Review of release 1.4.1
=======================

Release 1.4.1 drops the open-task table's clearing write on a response (row F5) by a metal-only change
on release 1.4's layout. Its plan, the specification's section Release 1.4.1, was reviewed by one
reader who had no part in it and saw only the requirements and the plan. The reader worked cases
where the change meets the released design, in ordinary operation, at limits, errors and mode
changes, and against the budgets. It found the function sound: every reader of an open-task word is
qualified by the open flag in flops, a command rewrites all twelve fields, the write register keeps
the bypasses equal to the SRAM, and a response and a command on one tag two or four cycles apart, the
reset sweep, resets in mid-traffic, scan shift, CRC-error records, responses to closed tags and the
register port are unaffected. Figures are from run ``record141`` unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R26
     - Dropping the response term changes the next state of about 20 endpoints (the task chip enables,
       write enable, address, late bypass and clock-gate enables). Copying resynthesized cones, as
       release 1.1 did, brings in the issue side of the address and enable cones, 100 gates or more,
       of kinds (OA332, OA331, AND4) that no spare rebuilds, and release 1.1's cone script counts the
       216 spare flops as removed registers.
     - high
     - The edit is derived from the final netlist: the stage script traces the cone of 243 gates back
       to the update stage's registers, moves the response bit's one input (an AO21 of the cone) to
       the tie-high net 9.4 um away, and builds the three gates that it shares with a record flag again
       from spares 7 to 10 um away. No cone comparison takes part.
     - ``make eco``: the edit's report; ``[frozen]`` with no cell added, removed, moved or resized
   * - R27
     - The correlator's pipeline model compares the whole open-task SRAM with the sequential model when
       drained. With the write removed, a command, its response and a drain leave the word's open field
       set while the sequential model cleared it, so the invariant fails on a correct change.
     - medium
     - A response leaves the word in the pipeline and in the sequential model, apart from the open
       field in the rules. The drained invariant compares every open flag and the words of open tags
       only; a closed tag's word is made undefined in stage 6, so that any read of it fails, and stage 7
       asserts that only a command uses it. The unchanged model fails on the change alone, with the
       row's command, response and drain.
     - ``make model``: pipeline 2,544,763 states in 75 s; each changed assertion seen to fail on a bad
       variant (model document)
   * - R28
     - The locked limits hold no hold goal, power goal or 769 ps period. An ECO configuration with the
       limits alone passes a layout with +4.8 ps of hold at FF, as the spare trial's first routing gave.
     - medium
     - Release 1.4's settings and its three goals stand once in ``signoff/ufs_tracer.common.toml``,
       which both configurations include. The main configuration judged the same items with the same
       figures before and after the split (run ``config141``).
     - the ECO's sign-off run: goals ``hold_slack_ns``, ``power_mw`` and ``period_clk_core_ns``
   * - R29
     - Fakerams block M1 to M4, so over a macro row M6 is the only horizontal layer. A touched net with
       a shape on M6 or M7 loses its V5 and V6 cuts when it is routed again whole, and cannot be routed
       below M6 across a macro row.
     - medium
     - Changed nets keep their wiring, and only the changed branch is cut or added, on M2 to M5, in a
       scratch design that holds every other wire. A cut branch on V5 or above is rejected, and the
       held layers are compared with release 1.4 before the result is written. Of the 10 changed nets,
       ``net2287`` runs on M6 over its trunk and keeps it: its cut branch lay on M2, V1 and V2.
     - ``[frozen]`` layers V5 to V9 and base layers in the ECO's sign-off run; the edit's layer list
   * - R30
     - A hold miss on a scan hop is mended with a spare buffer in series, but the released spare check
       fails any spare pin on a net with a scan input, so a correct ECO layout fails ``make signoff``.
     - low
     - The tie, open-output, clock and scan rules apply to unused spares; used spares are listed with
       their nets and their number is bounded by the edit's. This edit met hold without a spare buffer.
     - own check ``spare_cells`` on the ECO layout, and its failing case with an unused spare on a scan
       net in ``tests/cases/spare_cells``

Review of release 1.5
=====================

Release 1.5 is a base-layer build that judges control frames on their CRC, gates the register bank's
counters and closes rows C11, E1, E2 and F7. Its plan, the specification's section Release 1.5 with
the frame decoder, merge and register bank of release 1.4.1, was reviewed by one reader who had no
part in it and saw the requirements, the plan, the specification and the interface. The reader found
sound the frame-end window (about 50 ns at 851 ps, inside the bench's 80 ns), the unreachable deskew
branch of row F7, the equal abstract, and the locked bench's control frames, whose CRCs pass the new
check. Row R36 was found by the replay model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R31
     - Each direction's counter block holds 16 counters, so a new counter there would move the other
       direction's. A word of ``AFC``, bad CRC pair, ``NAC``, bad CRC pair ends two bad frames in one
       cycle, and a counter that counts one a cycle reads 1.
     - medium
     - The counters stand at the free global addresses 0224h and 0228h and count up to four in one
       cycle, since a word can also end frames cut short by control symbols.
     - ``tests/control_frames``: ``two_in_word`` reads 2 after that word and 6 after a word of four
       control symbols
   * - R32
     - A control frame whose CRC pair is lost at a burst end waits for the next burst, whose first
       ``AFC`` then reads as the K symbol that cuts it: a framing error, and that ``AFC`` is neither
       counted nor passed on. A lane reset between the two pairs does the same.
     - medium
     - The merge flags every burst end; a control frame still waiting for its CRC pair then, at an
       abort or at a K symbol is dropped and counted at once, and the next control symbol starts its
       own frame.
     - ``tests/control_frames``: ``cut_short`` (K symbol, burst end, lane reset, each followed by a
       good ``AFC`` that ends a hold)
   * - R33
     - A dropped ``AFC(30)`` leaves ``AFC(14)`` as the last one seen. A hold for 31 then reads it as
       acknowledging N + 15, ends at once, and the clean replay of 31 is dropped as behind.
     - medium
     - A dropped control frame, a framing error or an abort of one direction clears the last ``AFC``
       that the other keeps, so the hold waits for the replay or a fresh ``AFC``.
     - ``tests/control_frames``: ``dropped_afc_hold``, ``kept_afc``; the replay model's
       ``model-replay-kept-afc``
   * - R34
     - Frame 5 is bad at the tap only and accepted by the device. No clean copy reaches the tap, so
       the property that every accepted frame is traced fails on any design.
     - low
     - The replay model checks that each frame is traced at most once and in order, that an accepted
       frame that is not traced is covered by a CRC-error record and the next gap flag, that nothing
       the receiver did not accept is traced, and that every hold can end.
     - ``make model-replay``, ``make model-variants``
   * - R35
     - The ``h2d`` lane 1 overflow counter's carry into bit 22 needs 2^22 counted overflows, at least
       28.8 ms of simulated time, so the plan's half hour on the RTL was too short.
     - low
     - The bench of ``tests/mutants`` drives that count at the fastest specified lane clock; it is
       timed at 10,000 overflows and run in full outside CI.
     - ``make mutant26_full``, run ``mutant26_15``
   * - R36
     - The replay model fails with the rules as the specification states them. The device's last
       ``AFC`` acknowledges 14 and host frames 15 to 30 go unacknowledged; the host replays from 15
       and the replay of 15 is bad at the tap alone, so a hold for 31 ends at once on ``AFC(14)``
       (read as 31 + 15) and adopt traces the replay of 16 a second time (S1). A replay that follows
       an ``AFC`` lost at the host does the same (S2), and a dropped ``AFC`` followed by one 16 frames
       on lets a hold take frame 37 for the replay of 5 without a gap flag (S3).
     - medium
     - None in release 1.5, whose locked bench's reference model takes adopt after such a hold.
       Release 1.5.1 returns a hold left on an ``AFC`` to normal for N, ends a hold on a clear and
       marks the last ``AFC`` lost (see Review of release 1.5.1).
     - closed in release 1.5.1: ``make model-replay`` passes, ``model-replay-release15`` fails;
       ``make control_frames_eco_rtl`` and ``control_frames_eco_netlist`` pass S1, S2 and S3, which
       fail on release 1.5

Review of release 1.5.1
=======================

Release 1.5.1 changes the frame decoder's hold rules in the metal and via layers of release 1.5
(row R36). Its plan, the specification's section Release 1.5.1 with the model document, the decoder
and the locked bench, was reviewed by one reader who had no part in it. The reader found the rule
sound: after a hold the decoder expects N again and drops frames 1 to 16 behind, so every accepted
frame lies after the last traced one, through S1, S2, the sequence wrap and the frame-end window. The
edit was estimated at about 8 gates and one spare flop a decoder; the mapped edit takes 25 gates and
one flop, because the next mode and the reset reach the edit's gates late and are rebuilt from early
signals (see the specification's section Release 1.5.1).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R37
     - Host frame 5 is bad at the tap only and a hold for 5 begins. The device's ``AFC(5)`` takes a
       tap-only error in its control symbol and decodes as a framing error, so no control frame is
       dropped and a rule on drops alone leaves the hold. ``AFC(21)`` is 16 past 5, and frame 37
       (number 5) is taken for the replay without a gap flag. A lane reset that flushes ``AFC(5)``
       does the same through an abort.
     - high
     - Every event that clears the last ``AFC`` (a dropped control frame, a framing error or an
       abort of the other direction) ends a hold and marks the last ``AFC`` lost.
     - ``tests/control_frames`` with its patch: ``framing_afc_hold``, ``aborted_afc_hold``
   * - R38
     - A dropped ``AFC(5)`` clears in cycle t while frame 5's bad CRC is judged in t and a hold
       begins. A lost mark set from the clear is seen only in t + 1, when the hold no longer begins,
       so the hold stays and S3 follows.
     - medium
     - A clear in the cycle in which a hold begins ends it; a clear in the cycle in which the replay
       of N is accepted changes nothing. The specification states both.
     - ``clear_at_verdict``: the clear one cycle before, in and after the verdict, in the replay's
       cycle and one cycle before it, in each direction
   * - R39
     - The locked bench reaches adopt only through a hold left on an ``AFC`` in two scenarios (a CRC
       error in adopt in ``errors``, a missed marker in adopt in ``lane_events``). Under the new rule
       both find normal, and deleting them would remove checks.
     - medium
     - The bench patch reaches adopt after a core reset in both, with the reason in the patch.
     - the patched bench's ``errors`` and ``lane_events`` runs (run ``bench151``)
   * - R40
     - The bench change is a patch that the ECO's configuration runs, and the lock compares only
       ``tb/``, so only its author guards the rule that no check is removed or eased.
     - medium
     - The patch is written from the specification's changed section apart from the RTL patch and
       the edit, each hunk names the rule that it follows, and ``tb/`` is locked again when the change
       is folded into the next base-layer build. Both rules in ``tb/`` behind a plusarg were not
       taken, since an ECO's test change stands as a patch.
     - the patch's hunks; the patched bench fails 6 of 12 runs on release 1.5's RTL (run
       ``bench151``)
   * - R41
     - The plan named ``peak``'s drops at the full queue as a possible design fault, but the scenario
       needs them. Its 48 tap-only bad frames end the hold on ``AFC(N + 47)``, which reads as N + 15,
       and under the new rule frames N + 48 and N + 49 are 16 and 15 behind N and dropped as replays.
     - low
     - The diagnosis is recorded. The case is the rule's whole-window cost, at most 16 frames, which
       the next expected number taken from a fresh ``AFC`` would avoid. That alternative passes the
       replay model's properties at every size but was not mapped onto the spares, so it is not taken.
     - ``runs/bench151.rst``; ``window_loss`` measures 16 frames lost; ``make
       model-replay-alternative``

Release 1.6: deskew mends
=========================

Rows R42 and R43 are the project's own. Each is a single marker error at the tap that cost frames
received correctly, and R43 is the case of row S5 that its fix of release 1.0 did not cover. Both
are mended in the deskew stage of both directions in a base-layer build, release 1.6 (the
specification's sections Deskew and merge and Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R42
     - ``d2h`` with ``d1`` 6 symbols behind ``d0``. A burst's 40-byte frame ends in the pair slot
       before the next burst's ``MK0``, with no ``EOB``. When ``d0`` holds p16, p18 and the new
       ``MK0``, p17 and p19 are still on their way on ``d1``. The ``MK0`` ends the burst at once, p16
       goes out alone and p17 to p19 are dropped in search, so the frame loses its ``EOF`` and CRC,
       the next burst's ``SOF`` is a framing error and begins a hold, and the next two frames are
       dropped as held. A burst whose ``EOB`` is corrupted on the early lane only does the same.
     - high
     - An ``MK0`` in the aligned state ends the burst only once the other lane shows a marker among
       its first three entries or holds three pairs, the wait that an ``EOB`` on one lane has.
     - ``tests/control_frames``: ``mk0_ends_burst``
   * - R43
     - ``h2d`` without skew. A burst's ``MK0`` on ``h1`` is lost at the tap, and a train of short
       bursts follows, its first ``MK0`` 31 to 35 core cycles after the lost one. The waiting marker
       on ``h0`` is within the 44-cycle wait when the train's first marker reaches ``h1``'s head and
       pairs with it, the mixed burst ends at its end markers, and each next ``MK0`` again finds the
       other lane's within the wait. Every frame of the train fails its CRC and no resynchronization
       is counted.
     - high
     - Head markers are partners only when their stamps differ by 26 core cycles or less, and
       otherwise the older is dropped as a resynchronization. The specification gives the closest
       burst spacing after a missed marker that costs only its own burst.
     - ``tests/control_frames``: ``missed_marker_train``, also with 8 idle lane cycles between the
       train's bursts
   * - R44
     - The lock holds release 1.5's bench in ``tb/``, so the change of its reference model for the
       hold rules of release 1.5.1 cannot be folded into ``tb/`` with the RTL change (row R40).
     - low
     - The bench change stays a patch, ``tests/locked_bench/tb.patch``, applied to a copy that is the
       design's bench, until the lock holds the patched bench.
     - ``make bench_sources``; the sign-off bench runs on the copy
