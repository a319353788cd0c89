Closure of release 1.3 at 769 ps
================================

Three builds of the whole flow, each followed by sign-off's slack check, took release 1.3 from the
timing trial to the layout of the release. Each flow run took 3.5 minutes on 8 threads.

First build
-----------

Run ``flow13`` built the three RTL changes of the trial (``runs/trial13.rst``) with the release 1.2
floorplan, grid, tree and margins at 769 ps. Synthesis gave 72,754 cells against 67,505, and the
placed and routed layout 97,309 with clock and hold buffers. The flow read +14.9 ps at SS and +14.1 ps
of hold at FF, and its own timing sessions found no failing endpoint in either mode at either
corner. Sign-off run ``so13`` passed every check but the record, which still held release 1.2's
figures:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 405 s
   PASS  power        8 of 8 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 2309 s
   FAIL  record       11 of 17 items passed, 0 s
   figures: ... power_mw=52.045 period_ns=0.769 setup_slack_ns=0.010012 hold_slack_ns=0.011847 ...

The worst setup path was no longer in the correlator or the frame decoders but at the trace port:
``trace_ready`` to ``trace_data[111]``, +10.0 ps. Of its 241 ps from the port, 61 ps were two hold
buffers that the 21 ps hold margin at port paths had put on shared nets, and the capture register was
clocked 45 ps before the reference register of the budget (5% derate on both branches and its leaf).
Sign-off's mutants left a new survivor, a data bit of the RTT history write, which the window bench
now reaches (``tests/window/README.rst``).

Marker wait
-----------

The review of the changes (row P4 of the design review) found the marker wait of 40 core cycles too
short at 769 ps, and it became 44. Run ``flow13b`` rebuilt the layout with that one constant, and
placement came out different enough to read +6.7 ps after routed repair, +6.3 ps in sign-off
(``slack2``), again at ``trace_ready`` to ``trace_data[190]``, with one ``hold`` and one
``port_hold`` buffer on the path.

Trace port and setup margin
---------------------------

Two changes went into run ``flow13c``:

- The RTL of the trace port's output registers: ``trace_ready`` selected between the next record and
  the held value, both from registers alone, at each bit's last mux.
- Setup margin in repair: 10 ps behind the tree and at global route, 15 ps in the repair on extracted
  parasitics, in place of 0. In ``so13`` and ``slack2`` sign-off read the worst port path 0.4 to
  4.9 ps worse than the flow.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, SS
     - sign-off setup, SS
     - sign-off hold, FF
     - placed cells
     - worst path
   * - ``flow13`` / ``so13``
     - +14.9 ps
     - +10.0 ps
     - +11.8 ps
     - 97,309
     - ``trace_ready`` to ``trace_data[111]``
   * - ``flow13b`` / ``slack2``
     - +6.7 ps
     - +6.3 ps
     - +13.9 ps
     - 96,855
     - ``trace_ready`` to ``trace_data[190]``
   * - ``flow13c`` / ``slack3``
     - +16.2 ps
     - +13.1 ps
     - +13.4 ps
     - 97,196
     - ``trace_ready`` to ``trace_data[28]``

Synthesis still mapped each bit's mux into an ``AND2`` and an ``AO331`` with the held value. Run
``flow13d`` built ``flow13c``'s settings with release 1.2's RTL of the output registers: its
synthesized netlist and its final DEF are equal to ``flow13c``'s by SHA-256, so the rewrite changed
nothing that synthesis gives, and the whole gain is the margin's. The rewrite was withdrawn, and the
RTL of the trace buffer is release 1.2's. It had also moved one site of sign-off's mutant draw,
which is taken from the RTL's text, onto the lost reset of ``ev_written``: a register loaded in every
cycle from registers that the same reset clears, so the mutant changes no output, but sign-off's
proof stopped undecided and counted it as a survivor (25 of 30 caught in the ``ci13`` preview, below
the bar of 26). With the rewrite withdrawn the draw is ``so13``'s again.

The path keeps one ``hold`` and one ``port_hold`` buffer. Moving the trace port's registers to a later
leaf would help setup by what it costs hold at the same port, so it was not tried. The layout of
``flow13c`` and ``flow13d`` is the release's; its own timing sessions read +16.3 ps at SS in
``func``, +14.1 ps of hold at FF, and the window table's gate enables at +176.2 ps of setup at SS
and +71.4 ps of hold at FF.
