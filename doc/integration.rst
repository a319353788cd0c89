=====================================
UFS command tracer: integration notes
=====================================

``ufs_tracer`` is the capture core of the protocol analyzer, one hardened level in ASAP7 with 16
SRAM macros and a 1.3 GHz core clock, whose layout also meets the chip's 1.175 GHz. It takes the
four capture lanes on its south edge, writes one 256-bit record per UPIU to the trace memory
controller on its east edge, and is set up over a register port on its north edge. It is handed off
as its layout, abstract, netlist, parasitics, constraints of both modes, a timing model for each
corner and its pin order.

Release 1.6
===========

Release 1.6 is a base-layer build of release 1.5.1's function with two mends in the deskew stage
(the specification's sections Deskew and merge and Release 1.6). The chip takes it in place of
release 1.5.1 with the same floorplan: the outline, pins, pin order, M7 bands, bump points and LEF
abstract are unchanged, and every mask is new.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.6
   * - LEF abstract, pin order, M7 bands, bump points (``signoff/bumps.toml``)
     - unchanged, the LEF byte for byte equal to release 1.5.1's
   * - netlist, SPEF, GDS
     - new
   * - SDC of both modes
     - new from the new netlist; the constraints themselves are unchanged
   * - timing models (SS, TT, FF)
     - new

What the trace shows after a marker error at the tap changes:

- A burst ended by the next burst's ``MK0`` without an ``EOB``, or with its ``EOB`` lost on one lane,
  keeps its last pairs under lane-to-lane skew, so its last frame gives its record and no framing
  error or hold follows.
- The marker wait pairs two head markers only when their arrival stamps differ by 26 core cycles or
  less, and drops the older one as a resynchronization otherwise. A marker alone at its head is
  dropped 44 core cycles after its stamp, as before. A missed marker costs only its own burst when
  the next burst's ``MK0`` on that lane reaches its port more than 28 core cycles and one lane cycle
  after the other lane's marker (25.0 ns at 769 ps, 27.3 ns at 851 ps). Before, a train of short
  bursts after a missed marker could stay paired one burst apart, every frame failing its CRC.
- A burst's alignment takes one core cycle more, which moves no bound of the interface.
- Timing, power and drop: see the README's table of release 1.6.

Release 1.5.1's metal-only ECO is retired from the build. ``make release RELEASE=1.5.1`` rebuilds it
from its commit with its own scripts.

Release 1.5.1
=============

Release 1.5.1 is release 1.5 with the frame decoder's hold rules changed in the metal and via layers
alone (the specification's sections Frame decoder and Release 1.5.1). The chip takes it in place of
release 1.5: cells, places, fill, pins, outline, clock trees and the masks from V5 up are release
1.5's, and only M2 to M5 and V1 to V4 change.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5.1
   * - LEF abstract, pin order, M7 bands, bump points (``signoff/bumps.toml``)
     - unchanged, the LEF byte for byte equal to release 1.5's
   * - masks M1 and V5 to V9, M6 to M9, base layers
     - unchanged
   * - masks M2 to M5 and V1 to V4
     - changed round the two frame decoders
   * - netlist, SPEF, GDS
     - new
   * - SDC of both modes
     - written from the new netlist; the constraints themselves are unchanged
   * - timing models (SS, TT, FF)
     - new

What the trace shows after a hold changes:

- A hold that ends on an ``AFC``, at once on the last one seen, or on a clear from the other
  direction now returns to normal for the same expected number N, with the gap flag pending and no
  header taken before an end of message. Release 1.5 went to adopt and took the next good frame
  whatever its number. A frame N + 1 to N + 15 now gives a record with the gap flag and counts a
  sequence gap; a frame 1 to 16 behind N is dropped and counted as a replay, so no frame is traced
  twice.
- A dropped control frame, a framing error or an abort in one direction now also ends a hold of the
  other direction, in progress or beginning in that cycle, and a hold that begins before the next
  good ``AFC`` ends at once. Such a hold used to wait, and could take a new frame numbered N for the
  replay without the gap flag.
- Adopt is entered only after a core reset, so a CRC-error record carries expected number 0 only
  before the first frame after a reset.
- After an ``AFC`` that acknowledges the whole window (N + 15) up to 16 new frames read as behind N
  and are lost, counted as replays, after a CRC-error record and before a header with the gap flag.
- Timing, power and drop: see the README's table of release 1.5.1 (sign-off run ``record151``).

Release 1.5
===========

Release 1.5 is a base-layer build of release 1.4.1's function with control frames judged on their
CRC and the register bank's counters gated (the specification's section Release 1.5). The chip takes
it in place of release 1.4.1 with the same floorplan: the outline, pins, pin order, M7 bands, bump
points and LEF abstract are unchanged, and every mask is new.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5
   * - LEF abstract, pin order, M7 bands, bump points (``signoff/bumps.toml``)
     - unchanged, the LEF byte for byte equal to release 1.4.1's
   * - netlist, SPEF, GDS
     - new
   * - SDC of both modes
     - new from the new netlist; the constraints themselves are unchanged
   * - timing models (SS, TT, FF)
     - new

- Two registers are added to the map, 0224h and 0228h, the ``h2d`` and ``d2h`` counts of control
  frames with a bad CRC, cut short or left without a CRC pair. They read and clear like every other
  counter, count up to four in one core cycle, and no other address moves. The control-frame counters
  at 0118h and 0158h now count good control frames only.
- An ``AFC`` or ``NAC`` is now checked against its CRC pair. One with a bad CRC is dropped and never
  passed to the other direction. An ``AFC`` whose CRC pair falls into the next merged word takes
  effect with that word, up to 33 core cycles later than in release 1.4.1; the interface's section
  Acknowledgement against a frame end gives the window in which an ``AFC`` and a frame end give a
  free outcome (46.9 ns and 44.4 ns at 851 ps).
- Setup in ``func`` at SS is +33.2 ps at 769 ps, hold at FF +10.7 ps against the 10 ps goal, and at
  the chip's 1.175 GHz the layout keeps +107.6 ps of setup and +14.0 ps of hold. Sign-off power in the
  bench's ``workload`` run is 49.90 mW (release 1.4.1: 52.47 mW), and the static drop 1.00% on VDD and
  0.99% on VSS.
- The 124 spare clusters of release 1.4 are built again by the same rules, every spare unused.

Release 1.4.1's metal-only ECO is retired from the tree. ``make release RELEASE=1.4.1`` rebuilds it
from its commit with its own scripts.

Release 1.4.1
=============

Release 1.4.1 is release 1.4 with one change made in the metal and via layers alone: a ``RESPONSE``
no longer writes its tag's open-task entry, which no port could see (the specification's sections
Open-task table and Release 1.4.1). The chip can take it in place of release 1.4, and the masks of
release 1.4 from V5 up are reused.

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.4.1
   * - base layers (wells, implants, active, poly, contacts, fill cells)
     - release 1.4's: no cell added, removed, moved, resized or swapped in threshold
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - new: 10 nets changed, with 60 um of wire added and the short branches to 11 moved pins cut
   * - V5, M6, V6, M7, V7, M8, V8, M9, V9
     - release 1.4's, held: the top's M7 and the power grid are unchanged

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4.1
   * - LEF abstract, pin order, M7 bands, bump points (``signoff/bumps.toml``)
     - unchanged, the LEF byte for byte
   * - netlist, SPEF, GDS
     - new: three spare gates of cluster 71 take part in the logic, and one gate input is tied high
   * - SDC of both modes
     - unchanged, byte for byte
   * - timing models (SS, TT, FF)
     - written anew from the new netlist and parasitics; no port path is touched, and the values
       differ from release 1.4's only in the sixth digit (run ``eco141b``)

- The function at the ports and registers is release 1.4's, and the interface document is unchanged:
  the entry that a response leaves is never read before the tag's next command rewrites it.
- Setup in ``func`` at SS is +20.3 ps at 769 ps and hold +13.8 ps at FF, as in release 1.4, and the
  worst paths through a changed net keep +78.4 ps of setup and +28.8 ps of hold. Sign-off power in
  the bench's ``workload`` run is 52.47 mW (release 1.4: 52.48 mW), and the static drop 1.01% on VDD
  and 1.00% on VSS.
- Four spare cells are used (``spare_71_g1``, ``spare_71_g8``, ``spare_71_g10`` and the tie cell
  ``spare_71_tie_high``), and the other 2,192 stay as release 1.4 left them, every input tied and every
  output open. ``make spare_cells`` on the ECO's layout lists the used ones with their nets.

In release 1.4.1's commit, ``make eco`` builds release 1.4.1 from release 1.4's final database in
``build/eco``, and ``make eco_views`` writes its views into ``build/views_eco``; ``make release
RELEASE=1.4.1`` runs both there.

Release 1.4
===========

Release 1.4 is release 1.3's function with spare cells built into the layout, so that a later
functional fix can be made in the metal and via layers alone. The chip can take it in place of
release 1.3:

- The abstract is release 1.3's byte for byte (``make check_abstract`` compares it with the abstract
  of release 1.3 rebuilt from its commit). The bump points are ``signoff/bumps.toml`` unchanged.
- The function at the ports and registers is release 1.3's, and the interface document is unchanged.
- The netlist, SPEF, GDS, both SDC files and the three timing models are new, since the placement,
  the clock trees and the repair are new. The scan chains keep their ports, lengths, parities and
  end flops.
- Setup in ``func`` at SS is +20.3 ps at 769 ps, and hold at least +13.8 ps at FF. Sign-off power in
  the bench's ``workload`` run is 52.48 mW (release 1.3: 51.53 mW), and the static drop 1.01% on VDD
  and 1.00% on VSS.
- ``clk_core``'s mean arrival at the port registers is 276.1 ps at SS and 166.2 ps at FF (release
  1.3: 276.7 ps and 168.4 ps).
- The layout holds 124 clusters of spare cells, 2,196 cells named ``spare_<cluster>_<role>``. The
  specification's section Release 1.4 gives the mix. The spares have no path to any port: every
  input is tied, every output is open, and the spare flops are clocked but in no scan chain.

.. list-table::
   :header-rows: 1

   * - clusters
     - where
     - spare flops
   * - 98 full
     - on a 16 um grid over the logic rows
     - 196 on ``clk_core``
   * - 8 full
     - two in each lane region
     - 4 on each lane clock
   * - 2 full
     - under the register port's pins
     - 4 on ``clk_reg``
   * - 16 strip, gates only
     - over the north macro row, over the LUN queue columns and between their macros
     - none

The placement stage writes every cluster with its place, clock and kind to
``build/flow/reports/place/spares.rpt``, and ``make spare_cells`` reports each kind's count and reach
on the final layout. The spare flops add 216 sinks to the clock trees, which the insertion and skew
figures include. A fix that uses them keeps the base layers, and its stage script and sign-off
configuration with a ``[frozen]`` table of the base layers are the next release's work.

Earlier releases are rebuilt from their commits: ``make release RELEASE=1.3`` builds commit f3e2550
through its final layout and views in ``build/release/1.3`` and compares every final DEF, netlist and
SPEF with those of its sign-off run by SHA-256 (``runs/release_1.3.sha256``), and ``RELEASE=1.2``,
``1.1.1`` and ``1.0`` do the same for commits 15ee0f8, 626424b and 088aba9.

Release 1.3
===========

Release 1.3 is release 1.2's function closed with ``clk_core`` at 769 ps (1.3 GHz). The chip can take
it in place of release 1.2:

- The abstract is release 1.2's byte for byte (``make check_abstract`` compares it with the
  abstract of release 1.2 rebuilt from its commit). The bump points are ``signoff/bumps.toml``
  unchanged.
- The function at the ports and registers is release 1.2's, and the interface document is
  unchanged. The deskew stage's marker wait is 44 core cycles, the same time as release 1.2's 40 at
  851 ps.
- The netlist, SPEF, GDS, both SDC files and the three timing models are new. The functional SDC
  creates ``clk_core`` at 769 ps, and every port budget keeps its value in nanoseconds, so the trace
  port's 425 ps are now 55% of the period.
- Setup in ``func`` at SS is +13.1 ps at 769 ps, and hold at least +13.4 ps at FF, by the flow's
  own repair. Sign-off power in the bench's ``workload`` run at 0.769 ns is 51.53 mW (release 1.2:
  49.96 mW at 0.851 ns), and the static drop 1.73% on VSS and 1.01% on VDD.
- ``clk_core``'s mean insertion delay is 286.7 ps at SS and 171.6 ps at FF (release 1.2: 285.5 ps and
  171.3 ps).

Earlier releases are rebuilt from their commits: ``make release RELEASE=1.2`` builds commit 15ee0f8
through its final layout and views in ``build/release/1.2`` and compares every final DEF, netlist and
SPEF with those of its sign-off run by SHA-256 (``runs/release_1.2.sha256``), and ``RELEASE=1.1.1``
and ``RELEASE=1.0`` do the same for commits 626424b and 088aba9.

Timing at 1.175 GHz
-------------------

The same layout meets the chip's 1.175 GHz, since setup slack only grows with the period and no
budget, bound or hold check depends on it. The hand-off constraints ``ufs_tracer_func.sdc`` are
written out with ``clk_core`` at 769 ps: to time the block at 851 ps, change the period of that one
``create_clock`` to 851 and keep the rest, uncertainties and port delays included. The project's own
constraints take the period from the Tcl variable ``core_period_ps`` when it is set before
``constraints/func.sdc`` is read:

.. code-block:: tcl

   set core_period_ps 851
   read_sdc constraints/func.sdc

The timing models hold no period. ``make timing_851`` times the final layout and its
parasitics at 851 ps in both modes at SS and FF: setup +92.4 ps at SS, hold +14.1 ps at
FF. ``make workload_851`` runs the locked bench's ``workload`` and ``peak`` runs on the RTL at
0.851 ns: line rate 100.00% and 0.9973 merged words per cycle, both passing.

Release 1.2
===========

Release 1.2 is a new implementation of release 1.1's function that gates the clocks of the SRAMs and
of most registers. The chip can take it in place of release 1.1.1:

- The abstract is release 1.1.1's byte for byte: outline, pins and pin shapes, pin order,
  obstructions and the six open M7 bands (``make check_abstract`` compares it with the abstract of
  release 1.1.1 rebuilt from its commit). The bump points are ``signoff/bumps.toml`` unchanged.
- The function at the ports and registers is release 1.1's, and the interface document is unchanged.
- The netlist, SPEF, GDS, both SDC files and the three timing models are new. The SDC files differ
  from release 1.1.1's only in the register clock pins to which the port budgets are referenced.
  Every timing model has new arcs, since the clock trees and the register placement are new.
- Sign-off power in the bench's ``workload`` run is 49.96 mW, against 118.7 mW for release 1.1.1
  (both with the specification's 2 mW for each SRAM). The static drop and the power figures below
  are at that power.
- ``clk_core``'s mean insertion delay is 285.5 ps at SS and 171.3 ps at FF (release 1.1.1: 273.7 ps
  and 163.5 ps), so the top's balance point for the block moves by about 12 ps at SS and 8 ps at FF.
- Hold is at least +11.8 ps on every path at FF in sign-off, by the flow's own repair (release 1.1.1:
  +11.4 ps, by the ECO's repair). Setup in ``func`` at SS is +43.5 ps (release 1.1.1: +28.8 ps).
- The scan chains have new lengths and parities (see Test). Every clock gate is open while
  ``scan_en`` is high, so every chain shifts as before.

Earlier releases are rebuilt from their commits, since the tree holds only the latest release:
``make release RELEASE=1.1.1`` builds commit 626424b through both final layouts and their views in
``build/release/1.1.1`` and compares every final DEF, netlist and SPEF with those of its sign-off run
by SHA-256 (``runs/release_1.1.1.sha256``), and ``RELEASE=1.0`` does the same for commit 088aba9.
Release 1.1 changed one function of release 1.0, the control-frame counts, as an ECO on the released
layout, and release 1.1.1 changed only its records, bench and sign-off configurations. The functional
ECO scripts stay as the block's method for its next functional ECO, which the specification's
section Release 1.1 describes. Release 1.5.1 is such an ECO: ``make eco`` applies the patches in
``eco/`` and fails when ``eco/`` holds none.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final stage's database, and rewrites a
view when that database or the view's own script changes. The pin order is ``flow/pins.cfg``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - file
     - contents
     - how it is written
     - resting on the typical-only SRAM views
   * - ``ufs_tracer.gds``
     - The routed block with the layout of every standard cell. The 16 SRAM cells are empty, because
       the kit has no layout of the fakeram macros. The top merges the macros' own layouts.
     - The final stage's DEF is streamed by KLayout with the kit's cell layouts and copied here.
     - nothing
   * - ``ufs_tracer.lef``
     - The outline of 247.482 x 165.24 um, the signal pins on M4 and M5, the VDD and VSS pins on the
       24 M9 straps, and obstructions over the whole outline on M1 to M6, M8 and M9. On M7 the
       obstruction covers only the spaces beside the six bands, which stay open for the top's bus.
     - ``write_abstract_lef`` with the occupied layers bloated, from the final database, then the M7
       obstruction cut to the spaces between the layout's M7 blockages.
     - nothing
   * - ``ufs_tracer.v``
     - The final netlist with its scan flops, clock trees and repair buffers, without fillers and
       taps.
     - ``write_verilog`` from the final database, in the same session as the abstract.
     - nothing
   * - ``ufs_tracer.spef``
     - The parasitics of every routed net. One set serves every corner.
     - The final stage's extraction with the platform's extraction rules, copied here.
     - nothing
   * - ``ufs_tracer_func.sdc``
     - The functional constraints as the routed layout reads them, with clocks, port budgets,
       crossings, derates, drivers and loads. Clocks are propagated, and each port budget is
       referenced to a register clock pin at the mean clock arrival.
     - One session reads the final database and ``constraints/func.sdc`` and writes them out with
       ``write_sdc``.
     - nothing, but it carries the 10% derate of the SRAM delays
   * - ``ufs_tracer_shift.sdc``
     - The shift constraints, written in the same way.
     - One session reads the final database and ``constraints/shift.sdc``.
     - nothing, but it carries the 10% derate of the SRAM delays
   * - ``ufs_tracer_SS.lib``, ``ufs_tracer_TT.lib``, ``ufs_tracer_FF.lib``
     - The timing model of the functional mode at one corner, described below.
     - ``write_timing_model`` in a session of its own for each corner, with only that corner's
       libraries loaded, the final database, the final SPEF and the functional SDC without its
       ``set_driving_cell`` lines.
     - the minimum period of ``clk_core``, which covers the internal paths through the SRAMs

Each timing model is written with one corner loaded, because with several loaded every corner's
model takes the slow corner's clock-to-output times. The driving cells are left out of its SDC,
because a driving cell would be counted into every arc of the model and the top's own driver would
then be counted twice. The model holds these arcs:

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
   * - each clock port
     - minimum period, minimum pulse width, and the shortest and longest clock tree path from the port
       to the block's registers
   * - lane, trace and register inputs, ``scan_in``
     - setup and hold against the rising edge of the port's clock
   * - ``trace_data``, ``trace_valid``, ``reg_ack``, ``reg_rdata``, ``scan_out``
     - clock-to-output from the rising edge of the port's clock, late and early
   * - reset ports
     - setup against each clock that the reset reaches, from the 600 ps bound, and no hold
   * - ``scan_en``, ``scan_mode``
     - none, since the functional mode holds both at 0
   * - ``reg_addr[1:0]``, ``reg_wdata[31:14]``
     - none, since no register reads them

The port arcs run between a port and a register and pass through no SRAM. The fakeram Liberty has
one typical view, which is read at every corner and derated by 10% instead of the 5% of on-chip
variation, so every figure of a path through an SRAM is an estimate. There is no model of the shift
mode. A top that times shift uses the netlist, the SPEF and ``ufs_tracer_shift.sdc``.

Outline and pins
================

The die is 247.482 x 165.24 um (40,894 um2), long side east-west, with the core 1.08 um inside it on
every side. Pins are placed in the order of ``flow/pins.cfg``, evenly along each span and on a track
of their layer. The table gives the pin centres in um from the die's south-west corner, read from the
final layout's DEF. They follow from the pin file and the outline alone. South and north positions
are x, west and east positions are y, and ports are listed from west to east and from south to north.

.. list-table::
   :header-rows: 1
   :widths: 8 6 16 40 30

   * - edge
     - layer
     - span and pitch
     - ports in order
     - reason
   * - west
     - M4
     - 1.788 to 28.668, 20 pins about 1.41 apart
     - ``scan_in[0]``, ``scan_out[0]`` ... ``scan_in[3]``, ``scan_out[3]``, ``rst_core_n`` (13.116),
       ``clk_core`` (14.508), ``scan_en`` (15.948), ``scan_mode`` (17.340), ``scan_in[4]``,
       ``scan_out[4]`` ... ``scan_in[7]``, ``scan_out[7]``
     - No data enters or leaves on the west edge, so the core clock, its reset, the test controls and
       the eight core chains share it. The LUN queue columns fill the edge above 29.376 um, so the
       pins stand below them.
   * - south
     - M5
     - ``h0`` 13.836 to 52.140, ``h1`` 67.788 to 106.092, ``d0`` 141.372 to 179.676, ``d1``
       195.372 to 233.676, 41 pins each, 0.96 apart
     - for each lane: ``scan_in[n]``, ``rst_<lane>_n``, ``lane_<lane>_valid``,
       ``lane_<lane>_data[0:17]``, ``rxclk_<lane>``, ``lane_<lane>_data[18:35]``, ``scan_out[n]``,
       with n 8 to 11 for ``h0``, ``h1``, ``d0``, ``d1``
     - The capture PHYs lie south. Each lane's front end stands in a placement region of the 22 um
       south band under its own pins, so the wires to the PHYs stay short. Each lane chain holds only
       the flops of that lane's clock, which lie in the region, so its ends frame the lane's pins.
   * - east
     - M4
     - 23.244 to 115.068, 258 pins about 0.36 apart
     - ``trace_data[0:127]`` (to 68.652), ``trace_valid`` (68.988), ``trace_ready`` (69.324),
       ``trace_data[128:255]`` (from 69.708)
     - The trace output faces the trace memory controller. The trace buffer macros and the 16 um
       strip of the output stage lie at the east edge, and the span runs from the south band to the
       open-task row.
   * - north
     - M5
     - 123.708 to 152.748, 87 pins about 0.34 apart
     - ``scan_in[12]``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[0:15]``, ``clk_reg``
       (130.476), ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``, ``scan_out[12]``
     - The control processor's port enters in the 29.4 um gap between the two open-task pairs of the
       north macro row. The ``clk_reg`` chain holds only the register port's ``clk_reg`` flops, which
       serve these pins, so its ends frame them.

The lane clock pins are ``rxclk_h0`` at 33.948, ``rxclk_h1`` at 87.900, ``rxclk_d0`` at 161.484 and
``rxclk_d1`` at 215.484 um, each in the middle of its lane's data pins. M4 pins are 0.084 um deep and
0.024 um wide, and M5 pins 0.024 um wide and 0.084 um deep, at the die edge.

Clocks
======

All six clocks are asynchronous to each other. Each has its own tree of LVT ``BUFx12f`` buffers from
its port, and each SRAM has a clock gate of its own over its clock pin, which runs the macro's clock
only in the cycles of its chip enable. The specification limits
the insertion delay of the core and of each lane clock to 380 ps and their skew to 60 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - source
     - period, ``func``
     - period, ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - west, M4
     - chip PLL, 1.3 GHz (1.175 GHz: see Timing at 1.175 GHz)
     - 769 ps
     - 5 ns
     - 25 ps
     - 8 ps
   * - ``rxclk_h0``, ``rxclk_h1``, ``rxclk_d0``, ``rxclk_d1``
     - south, M5
     - recovered by the capture PHYs, 291.52 MHz, +/-300 ppm
     - 3429 ps, the +300 ppm edge
     - 5 ns
     - 100 ps
     - 8 ps
   * - ``clk_reg``
     - north, M5
     - control processor, 125 MHz
     - 8000 ps
     - 5 ns
     - 250 ps
     - 8 ps

The timing model's arcs are referenced to the clock ports, so the block's insertion delay is inside
every arc. A clock-to-output arc of ``trace_data`` holds the ``clk_core`` tree's delay to the output
registers, and the hold arc of ``trace_ready`` grows by the same delay. The top balances its own tree
so that its registers that exchange data with the block are clocked at the block's mean insertion
delay after the edge at the block's clock port. The model's clock tree path arcs give that delay to a
tree builder at each corner. The port budgets below count from the same point, because each is
referenced to the clock pin of a register whose arrival lies nearest the mean of its clock.

The table gives the mean insertion delay of each clock in run ``release13``, measured by the
project's clock-tree check on the final layout and parasitics. It is the mean of the late arrivals,
with the 5% derate of on-chip variation, at every register and macro clock pin of the clock.

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion delay, SS
     - mean insertion delay, FF
   * - ``clk_core``
     - 286.7 ps
     - 171.6 ps
   * - ``rxclk_h0``
     - 84.1 ps
     - 49.4 ps
   * - ``rxclk_h1``
     - 82.3 ps
     - 48.4 ps
   * - ``rxclk_d0``
     - 83.1 ps
     - 48.9 ps
   * - ``rxclk_d1``
     - 85.0 ps
     - 49.9 ps
   * - ``clk_reg``
     - 121.7 ps
     - 73.6 ps

Constraints
===========

Functional mode
---------------

The top must meet the port budgets below. An input delay is the part of the port's clock period that
the top may use before the port, and an output delay the part that it needs after the port, setup of
its register included. Each budget counts from the clock edge at the block's mean insertion delay.
With the minimum at 0, the block assumes that an input changes no earlier than that edge, and that an
output may change right after it, so the top's wire from an output must cover the hold time of its
register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``lane_<lane>_data``, ``lane_<lane>_valid``
     - the lane's own ``rxclk_<lane>``
     - 1.37 ns (40%) and 0
     -
   * - ``trace_ready``
     - ``clk_core``
     - 425 ps (55%) and 0
     -
   * - ``trace_data``, ``trace_valid``
     - ``clk_core``
     -
     - 425 ps (55%) and 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 3.6 ns (45%) and 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 3.6 ns (45%) and 0
   * - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk_core``
     - 307.6 ps (40%) and 0
     - 307.6 ps (40%) and 0
   * - ``scan_in[8:11]``, ``scan_out[8:11]``
     - the chain's lane clock
     - 1371.6 ps (40%) and 0
     - 1371.6 ps (40%) and 0
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``clk_reg``
     - 3.2 ns (40%) and 0
     - 3.2 ns (40%) and 0
   * - ``rst_core_n``, ``rst_reg_n``, ``rst_h0_n`` ... ``rst_d1_n``
     - none
     - a bound of 600 ps to every reset synchronizer, no hold
     -

The block was timed with a ``BUFx2`` cell driving each data input, a ``BUFx4`` cell driving each clock
port and 4 fF on each output. A top that drives a port more weakly or loads an output more heavily
times that port itself with the model, whose arcs are tables over input slew and load.

Every crossing between two clocks has a written bound. Each has a maximum delay of 600 ps
with ``-ignore_clock_latency``, so that the bound counts the data path from the launching clock pin
to the first synchronizer without the two trees' latencies, which are unrelated between asynchronous
clocks. Each also has a false path for hold, because a synchronizer takes whatever it samples and its
second stage resolves it.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what crosses
     - why the bound suffices
   * - each lane clock
     - ``clk_core``
     - the Gray write pointer, the lane clock toggle, the elastic-buffer entries
     - Each pointer and toggle bit enters its own two-flop ``sync_cell``. An entry is read only below
       the synchronized write pointer, and the bound keeps the pointer from arriving before its
       entry.
   * - ``clk_core``
     - each lane clock
     - the Gray read pointer, the 16-bit Gray timestamp copy
     - Each bit enters its own ``sync_cell``. Only one bit of a Gray count changes at a time, so a
       sample taken while the bits travel reads the old or the new value, as long as the bit-to-bit
       spread stays well inside a core period.
   * - ``clk_reg``
     - ``clk_core``
     - the request, address and write data
     - The four-phase handshake's request enters a ``sync_cell``. Address and data are held while the
       request is raised and are read after its synchronized edge, and the bound lies below the two
       synchronizer stages.
   * - ``clk_core``
     - ``clk_reg``
     - the acknowledge and read data
     - The acknowledge enters a ``sync_cell``, and the read data is held while it is raised.
   * - reset ports
     - every clock
     - asynchronous assertion
     - Every ``reset_sync`` sees a reset within one core period.

The SDC cannot bound the bit-to-bit spread of a Gray bus. The project's Gray bus check measures the
delay from launch to the first synchronizer (at most 600 ps) and the spread (at most 100 ps) of each
lane's write and read pointers and timestamp copy on the final layout at SS and FF. A top that times
the block flat keeps the crossing exceptions of the block's SDCs.

Shift mode
----------

In ``shift`` every clock runs at 5 ns from its own port, so the tester drives all six clock ports.
The functional port budgets keep their values in nanoseconds against the 5 ns clocks, and every scan
port's budget becomes 2.0 ns (40%) and 0. The crossing bounds and the reset bound are the same as in
the functional mode.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - effect when high
   * - ``scan_en``
     - held at 0 by case analysis
     - held at 1 by case analysis
     - Every scan flop loads from its chain, the clock gates are open and the SRAM chip enables are
       held off. The port has its own buffer tree.
   * - ``scan_mode``
     - held at 0 by case analysis
     - held at 1 by case analysis
     - The output of every reset synchronizer is held inactive, so that no reset disturbs shift or
       capture. A reset port then reaches only the asynchronous clear of its synchronizer's two
       flops.

In functional operation the top ties ``scan_en`` and ``scan_mode`` low.

Routing and power over the block
================================

The block routes signals on M2 to M7 and clocks on M4 to M7. The top keeps one third of the M7
tracks across the block for the trace controller's DRAM bus, as six north-south routing blockages
on M7 that span the die's full height. No shape of the block lies inside them. The M7 tracks are
0.064 um apart, starting at x = 0.016 um, 3,867 across the die, and the six bands hold 1,290 of them
(33.4%).

.. list-table::
   :header-rows: 1

   * - band
     - x from, um
     - x to, um
     - width, um
     - M7 tracks
   * - 1
     - 13.744
     - 27.504
     - 13.76
     - 215
   * - 2
     - 54.960
     - 68.720
     - 13.76
     - 215
   * - 3
     - 96.240
     - 110.000
     - 13.76
     - 215
   * - 4
     - 137.456
     - 151.216
     - 13.76
     - 215
   * - 5
     - 178.736
     - 192.496
     - 13.76
     - 215
   * - 6
     - 219.952
     - 233.712
     - 13.76
     - 215

The bands are one sixth of the die width (41.247 um) apart. The block's own M7 wires and the power
grid's via stacks through M7 lie only outside them. The abstract's M7 obstruction covers only the
spaces beside the bands, so the top's router finds the six bands open.

M8 and M9 carry only power. M8 holds 15 straps of each rail, 1 um wide and 10.8 um apart, across
the die. M9 holds 12 straps of each rail, 1.6 um wide, running north to south in pairs of one VDD
and one VSS strap in the spaces between the M7 bands. The M9 straps are the block's supply pins.

The chip feeds the block through bumps on M9, and the static drop analysis assumes them at the points
below, which the final stage writes for the sign-off configuration. The specification's Power section
derives the pitch. The bumps stand in seven columns over the spaces between the M7 bands, the outer
two over the spaces at the west and east edges. Along a column a 16 um pad stands every 25 um from
y = 12.5 to 162.5 um, and the rails alternate. Neighbouring columns start on opposite rails, so each
rail has a bump every 50 um along a column. A pad covers the straps of its rail under it (two, or one
at the edges), and the drop is fed on each of these straps at three points 6 um apart, at the pad's
centre and 6 um either side. That gives 25 VDD and 24 VSS bumps with 120 feed points on each rail.

.. list-table::
   :header-rows: 1

   * - column
     - pad centre x, um
     - VSS straps, x in um
     - VDD straps, x in um
     - rail at y = 12.5 um
   * - 0
     - 5.200
     - 3.400
     - 7.000
     - VDD
   * - 1
     - 40.447
     - 32.647, 44.647
     - 36.247, 48.247
     - VSS
   * - 2
     - 81.694
     - 73.894, 85.894
     - 77.494, 89.494
     - VDD
   * - 3
     - 122.941
     - 115.141, 127.141
     - 118.741, 130.741
     - VSS
   * - 4
     - 164.188
     - 156.388, 168.388
     - 159.988, 171.988
     - VDD
   * - 5
     - 205.435
     - 197.635, 209.635
     - 201.235, 213.235
     - VSS
   * - 6
     - 240.682
     - 238.882
     - 242.482
     - VDD

The specification allows a static drop of 3% on each rail, which the sign-off command takes of the
typical supply of 0.7 V (21.0 mV). Drops of the
block and of the chip add, so the limit is shared. The block's figure is measured from ideal supplies
at the bump points, so the package, the bumps and the chip's grid above the bump points must fit in
what remains. In run ``release13`` the block draws 51.53 mW in the functional workload at the
typical corner with ``clk_core`` at 0.769 ns, 34.5 mW of it in the SRAMs, most of that the
specification's 2 mW for each SRAM (release 1.2: 49.96 mW at 0.851 ns, 0.99% on VSS). The SRAM power
rests on the typical-only views and on the specification's 2 mW for each active SRAM, so power and
drop are estimates. The worst VSS point is a local one: a clock leaf buffer at the west end of a row
segment beside the LUN queue macros (x = 39.8 um, y = 81.0 um), fed along its M1 rail from the first
strap to its east, 12.1 mV against 1.6 mV on average.

.. list-table::
   :header-rows: 1

   * - share of the 3% per rail
     - VDD
     - VSS
   * - taken by the block, from the bump points, run ``release13``
     - 1.01% (7.1 mV)
     - 1.73% (12.1 mV), the worse rail
   * - left for the package, the bumps and the chip's grid
     - 1.99% (13.9 mV)
     - 1.27% (8.9 mV)

Bumps placed elsewhere, or fewer of them, change the block's figure, and the drop must then be
analysed again with the chip's bump points.

Resets
======

Each domain has its own active-low reset port, as the specification's Resets section gives.
Assertion is asynchronous at each ``reset_sync`` and release is synchronous, so the top may assert
and release each reset at any time against every clock. No port accepts a transfer while the logic
behind it is in reset, and each port waits for every reset behind it, so the resets may be released
in any order. A minimum length covers four periods of the slowest clock that the reset reaches. A
stopped clock needs no periods, because the asynchronous clear of the elastic buffers and of the
synchronizers acts at once.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - reset
     - minimum length
     - effect of this reset alone
     - port ready after release
   * - ``rst_core_n``
     - 32 ns
     - All core logic and both sides of every elastic buffer are cleared, and the SRAM sweep then
       writes every word of the open-task, LUN queue and RTT macros in 256 core cycles. The trace
       buffer is emptied and ``trace_valid`` falls within two core clock edges, so a record in
       transfer is lost. A register request held across the reset is performed once after the
       sweep, and a write acknowledged just before the reset can be performed twice.
     - ``trace_valid`` and ``reg_ack`` can rise, and lane data is taken, 260 core cycles after
       ``rst_core_n`` rises.
   * - ``rst_h0_n``, ``rst_h1_n``, ``rst_d0_n``, ``rst_d1_n``
     - 14 ns
     - The lane's capture logic and both sides of its elastic buffer are cleared. In the core the
       direction's lane FIFOs are emptied, its deskew returns to marker search, the frame in
       progress is dropped with no record, and a lane event is counted.
     - The first lane word taken is the one on the third rising edge of the lane clock after release,
       and none before the sweep has ended.
   * - ``rst_reg_n``
     - 32 ns
     - The ``clk_reg`` side of the register port is cleared. A request in progress is abandoned, and
       its write may or may not have been performed. A request raised again after the reset is
       performed once.
     - ``reg_ack`` can rise once ``rst_reg_n`` and ``rst_core_n`` are both released and the sweep
       has ended.

The correlation SRAMs keep their contents through a reset and power up random, which the sweep after
every core reset clears. The interface document's Lane ports, Trace port and Register port sections
give the behaviour at each port cycle by cycle.

Test
====

The flops are stitched by location into 13 chains after a first placement, and no chain mixes
clocks. ASAP7's scan flop has only an inverted output, so a chain inverts once for each flop, and a
chain of odd length returns the complement of the bit shifted in. The asynchronous-clear flops of the
elastic-buffer pointers and their synchronizers, and the flops of the reset synchronizers, stay out of
the chains. Shift runs at 200 MHz with ``scan_en`` and ``scan_mode`` high, and every clock comes from
its own port. Every clock gate, those of the SRAMs and those that synthesis inferred included, takes
``scan_en`` as its test enable and is open in shift. The lengths and parities are those of release 1.2 (run ``release12``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ``scan_in`` and ``scan_out`` pins
     - length
     - inverting
   * - 0
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 1
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 2
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 3
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 4
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 5
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 6
     - ``clk_core``
     - west
     - 2,273
     - yes
   * - 7
     - ``clk_core``
     - west
     - 2,274
     - no
   * - 8
     - ``rxclk_h0``
     - south, framing the ``h0`` pins
     - 512
     - no
   * - 9
     - ``rxclk_h1``
     - south, framing the ``h1`` pins
     - 512
     - no
   * - 10
     - ``rxclk_d0``
     - south, framing the ``d0`` pins
     - 512
     - no
   * - 11
     - ``rxclk_d1``
     - south, framing the ``d1`` pins
     - 512
     - no
   * - 12
     - ``clk_reg``
     - north, framing the register port
     - 65
     - yes

The placement stage writes each chain's order and parity with the layout. The project's scan shift
check shifts a pattern through every chain of the final netlist and compares the length and parity
of each with this list.

Margins and known limits
========================

The sign-off command times both modes at the slow, typical and fast corners with the extracted
parasitics and 5% on-chip variation. The table gives the worst slack of each mode and corner of
release 1.3 in run ``release13``, with ``clk_core`` at 769 ps, and release 1.2's at 851 ps (run
``release12``) in parentheses. Each row takes in paths through the SRAMs, whose slack is an
estimate. The worst setup path in ``func`` runs from ``trace_ready`` into the load of the trace
port's output registers, in ``shift`` it is the 600 ps bound of a lane crossing, and the worst hold
path at FF runs between two flops of a lane's timestamp synchronizer, into a scan input.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - ``func``
     - SS
     - +13.1 ps (+43.5 ps)
     - +33.6 ps (+32.0 ps)
   * - ``func``
     - TT
     - +101.5 ps (+173.6 ps)
     - +21.4 ps (+20.4 ps)
   * - ``func``
     - FF
     - +149.0 ps (+225.9 ps)
     - +13.4 ps (+11.8 ps)
   * - ``shift``
     - SS
     - +99.8 ps (+96.3 ps)
     - +33.6 ps (+32.0 ps)
   * - ``shift``
     - TT
     - +259.3 ps (+249.7 ps)
     - +21.4 ps (+20.4 ps)
   * - ``shift``
     - FF
     - +346.7 ps (+333.3 ps)
     - +13.4 ps (+11.8 ps)

Every hold path keeps at least 10 ps at the fast corner, because a top that times the block flat can
read hold a few ps worse than the block alone. The flow's own repair gives it: 14 ps of margin in
every repair step, 19 ps at the SRAM inputs and 21 ps at the port paths, and the sign-off
configuration holds the whole block to 10 ps by a goal. Setup at 769 ps keeps 13.1 ps, from 10 ps of
setup margin in repair and 15 ps after routing. At 851 ps the same layout keeps at least +92.4 ps of
setup at SS (``make timing_851``).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - limit
     - what it means for the chip
     - where it is recorded
   * - An ``AFC`` control frame's CRC is not checked, so a bit error in an ``AFC`` can end a hold
       early.
     - The tracer only observes the link, so this affects the trace and never the link. It needs a
       bit error in an ``AFC`` while the decoder holds after a CRC error.
     - Design review, section Review of the specification, row C11 (open)
   * - Only the last ``AFC`` of a merged word is passed on. A bit error in it can hide an earlier
       ``AFC`` of the same word that would have ended a hold.
     - As for row C11, this needs a bit error in an ``AFC`` while the decoder holds.
     - Design review, section Review of the release 1.1 change, row E1
   * - Equivalence of the routed netlist with the RTL is proven in two steps, from the RTL to the
       synthesized netlist and from that to the routed netlist, because a single proof did not
       finish.
     - The two proofs together cover the routed netlist, its clock gates included. The sign-off
       command's own comparison of the RTL with the layout's netlist leaves 15 of 63,434 compare
       points, the window table's group counters, to 20,000 random cycles in run ``release12``.
     - the run record Equivalence of the routed netlist
   * - The fakeram Liberty has one typical view, used at every corner with a 10% derate.
     - Timing of paths through the SRAMs, the minimum period of ``clk_core`` in the model, power and
       static drop are estimates.
     - the derates of the clock constraints and the notes of the sign-off report
   * - The GDS holds the SRAM cells empty.
     - The top merges the 16 macros' own layouts before DRC and LVS of the chip.
     - this document, Hand-off views
   * - The timing model covers the functional mode only.
     - Shift is timed with the netlist, the SPEF and the shift SDC.
     - this document, Hand-off views
