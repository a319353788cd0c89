Release 1.1.1
=============

Run ``release111``: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 626424b, the
commit that holds every change of release 1.1.1 but its records. The run removed the build folder,
rebuilt release 1.0 from synthesis to the GDS and its hand-off views, applied the ECO and built its
views, compared the bump points and the ECO's list of changed cells with the committed copies, ran the
sign-off command on both configurations side by side (each on seven CPUs with four jobs and its own
``--out``), and then the project's own checks on both final layouts, in 72 minutes. Nothing else ran
on the machine meanwhile. Verdict: SIGNOFF PASS for both configurations with the release bars, and
every own check passed on both final layouts.

.. code-block:: text

   pass bump points: signoff/bumps.toml equals build/flow/reports/finish/bumps.toml
   pass bump points: build/eco/bumps_committed.toml equals build/eco/bumps_points.toml
   pass frozen list: the committed copy is the ECO's
   SIGNOFF PASS ufs_tracer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ufs_tracer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ufs_tracer_eco: PASS  goals    8 of 8 items passed, 0 s
   ufs_tracer_eco: PASS  record  17 of 17 items passed, 0 s
   gray_bus SS, gray_bus FF, clock_tree SS and FF in both modes, slvt_share, layers: all passed
   scan_shift: all chains passed; xprop_reset: no control output unknown   (each on both final layouts)

Release 1.1.1 changes no RTL, constraint or flow stage. The final DEF, netlist and SPEF of release 1.0
and of the ECO are equal by SHA-256 to ``release11``'s, and the own checks printed the same reports
word for word. Every figure of both sign-off reports equals ``release11``'s but for the mutant
figures and the bench's simulation time, so ``runs/signoff.csv`` needed no new record.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release11``
     - ``release111``
   * - release 1.0: mutants, in control logic
     - 90%, 90%
     - 90%, 95%
   * - release 1.1: mutants, in control logic
     - 86.7%, 90%
     - 93.3%, 95%
   * - coverage, lines and branches, both configurations
     - 100%, 448 of 450 and 446 of 448
     - the same
   * - bench, all runs on the RTL, release 1.0 and 1.1
     - 26.6 s, 29.0 s
     - 28.4 s, 31.9 s
   * - ECO goals checked
     - 7 (no hold goal)
     - 8: ``hold_slack_ns`` +11.4 ps (at least 10 ps)
   * - setup ``func`` SS, hold FF, release 1.0 and 1.1
     - +44.6 and +28.8 ps, +5.8 and +11.4 ps
     - the same
   * - power, static drop
     - 118.7 mW, 2.46%
     - the same

The hold goal is back in the ECO's configuration and passed at +11.4 ps at FF, the figure that
``release11`` measured without checking it. The run ``eco_goal``, ``--only lock,slack,frozen,goals``
on ``release11``'s layout with the restored goal, had passed it first. Both configurations now include
``signoff/ufs_tracer.common.toml`` and gave the same checks, items and figures as before, with the one
goal more.

Survivors
---------

Each survivor of both draws was read on the mutated netlist and run on the bench. Counter mutants
change one carry of one counter's adder, so the count at which each shows was found by evaluating the
mutated carry for every counter value up to 2^28. The failing lines are those of the mutant runs in
``mut111`` and ``release111``, which repeat the lines that the new checks first printed.

.. list-table::
   :header-rows: 1
   :widths: 10 32 18 40

   * - mutant
     - logic changed
     - needs
     - outcome
   * - 1.0 #95, 1.1 #95
     - case match of the idle state inverted in the register bank's acknowledge: the core's
       acknowledge falls one core cycle late
     - a ``clk_reg`` period below about 1.7 ns
     - caught by ``registers``: ``ERROR access 1 at a 0.93 ns clk_reg period: reg_ack rose at clk_reg
       edge 19 (47129.760 ns), expected edge 18..18``
   * - 1.1 #6
     - d2h framing-error counter (1Ch), carry into bit 17
     - 8,192 events
     - caught by ``peak``: ``ERROR peak d2h framing: counter 015c reads 139472, expected 8400..33600``
   * - 1.1 #23
     - d2h lane 1 overflow counter (34h), carry into bit 5 stuck at 1
     - 2 events
     - caught by ``peak``: ``ERROR peak d2h lane 1 overflows: counter 0174 reads 34, expected 2..2``
   * - 1.0 #108, 1.1 #107
     - the response term of the open-task write enable stuck at 0, so a ``RESPONSE`` does not clear
       its tag's entry
     - none: no port sees it
     - survives. Whether a tag is open is held in flops, and a closed tag's entry is never read before
       a command rewrites all of it (review row F5). ``errors`` now sends a second response, a DATA
       and an RTT to a tag after its response and reuses the tag; the mutant passes it.
   * - 1.1 #27
     - d2h headers-released counter (20h), a carry term inverted
     - 123,392 events
     - known miss: at one header every 5 core cycles, 616,960 cycles, about 48 s of bench time
   * - 1.0 #6
     - d2h headers-released counter (20h), carry into bit 22
     - 262,144 events
     - known miss: 1,310,720 core cycles, about 100 s of bench time
   * - 1.0 #27
     - d2h headers-dropped counter (24h), a carry term inverted
     - 3,948,544 events
     - known miss: the correlator takes an event every two cycles, so drops come at most 0.75 a
       cycle (0.499 measured in a flood of bad one-word frames); at least 5.3 million cycles
   * - 1.1 #25
     - h2d lane 1 overflow counter (34h), carry into bit 22 stuck at 0
     - 4,194,304 events
     - known miss: one overflow takes at least two lane clocks, so at least 7.2 ms simulated
   * - 1.0 #25
     - h2d resynchronization counter (38h), carry into bit 27 stuck at 0
     - 134,217,728 events
     - known miss: one resynchronization takes at least 41 core cycles

The bench's runs take 40 s together at most, and the twelve runs of the ECO's configuration are all
in use, so the five counter mutants in the last rows stay as known misses, and the register map has no
counter preset that would shorten them. The counts assume the fastest event rate found in the bench;
none was proved to be the fastest possible.

Two further branches are not covered: the saturation of the time from a command to its first data,
which needs 65,536 core cycles between them, and a branch of the deskew's idle counter that cannot be
reached (review row F7).

What did not run
----------------

The new handshake check runs ``clk_reg`` at 0.93 to 2.27 ns for part of the ``registers`` run, which
sign-off's clock check does not report; it reports the 8 ns period that the runs apply. The
records of the run were committed after it, so the final commit differs from 626424b only in
``README.md``, ``doc/integration.rst`` and ``runs/``. CI ran on the final commit.
