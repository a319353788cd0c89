Clock gating trials of release 1.2
==================================

Runs ``gsyn1``, ``t1``, ``t1b``, ``t1c``, ``t2`` to ``t7`` and ``flow12``, from release 1.1's RTL
with the SRAM gates and then with the added load enables, at 32 window entries, on release 1.1.1's
outline. Each trial ran the committed stages of its day in a build folder of its own. ``t1b``,
``t1c`` and ``t3`` ran four threads and the others seven or eight; placement gave the same figures
at four and eight threads.

Synthesis with gates
--------------------

Synthesis infers a clock gate from the load enable of a group of 8 to 32 register bits. On release
1.1's RTL it gated 5,583 bits with 200 gates, and left 2,356 bits in sets under 8 and 29 with a late
or untimed enable. With the load enables of release 1.2 it gates 10,911 bits with 428 gates.

.. code-block:: text

   gsyn1  SEQ-011 ... 200 clock gates for 5583 bits, of which 0 keep a multiplexer; no gate for 2356 bits in small sets and 29 with a late or untimed enable
   t4     SEQ-011 ... 428 clock gates for 10911 bits, of which 0 keep a multiplexer; no gate for 52 bits in small sets and 29 with a late or untimed enable

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - registers
     - inferred gates
     - gated bits
   * - release 1.1.1
     - release 1.1
     - 71,838
     - 20,504
     - 0
     - 0 (4,233 behind the RTL's 79 gates)
   * - ``gsyn1``
     - release 1.1
     - 67,404
     - 20,396
     - 200
     - 5,583
   * - ``t1``
     - and SRAM gates
     - 67,933
     - 20,396
     - 200
     - 5,583
   * - ``t4``
     - and load enables
     - 67,521
     - 20,436
     - 428
     - 10,911

The gates take the enable multiplexers out, so the netlist has fewer cells than release 1.1.1's. The
40 registers that ``t4`` adds are the written flags of the LUN slot and open-tag rows. The estimate
of synthesis, before any layout repair, put the worst path at -204 ps in ``gsyn1`` and -281 ps in
``t4``, both on the deskew queue's take path. Placement repaired both: +61.8 ps and +55.8 ps at SS.

Placed clock-tree trial
-----------------------

``t1``, ``t1b`` and ``t1c`` build the tree on the same placement of ``t1``'s netlist. ``t1`` stood each
register gate at leaf level, as the plan first had it: the gates' registers were taken onto the free
clock for the tree build, and each gate was then copied once for each leaf buffer that its registers
got, and hung on that buffer's input net. ``t1b`` and ``t1c`` left the gates on the tree, which
balances the branch behind each gate against the rest. ``t1b`` let the tree builder copy gates, and
``t1c`` did not. The figures are the flow's clock report at SS on the placement's wire estimates.

.. list-table::
   :header-rows: 1

   * - run
     - gates on the tree
     - insertion, ps
     - skew, ps
     - setup, ps
     - note
   * - release 1.1.1
     - 79
     - 336.2
     - 46.5
     - -
     - ``signoff_full5``
   * - ``t1``
     - 279 gates as 753 copies at leaf level
     - 543.1
     - 276.3
     - -22.1
     - 43 leaf buffers removed
   * - ``t1b``
     - 963, 668 of them copies
     - 364.1
     - 61.1
     - +3.7
     - routed: 333.4 ps, 59.0 ps
   * - ``t1c``
     - 295, no copies
     - 346.3
     - 47.6
     - +11.8
     - tree builder: 284.5 to 309.1 ps

``t1`` failed for two reasons. The tree was built without the 753 gates' clock pins (2.27 fF each
and their wires), so the nets that they were hung on came out 30 to 70 ps later than the tree had
planned. And where a gate's registers fell under several leaves, the small groups joined the largest
one, so some gates drove registers far away: the latest pins, the correlator's ``record`` register,
arrived at 543 ps behind ``clkgate_copy_135``, whose output left at 289 ps. In ``t1c`` half the gates
drive their registers directly and half drive a buffer stage, and no gate shares its input net with
registers. That is the tree of release 1.2.

Routed trials
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed insertion, ps
     - routed skew, ps
     - setup, ps
     - hold, ps
     - sign-off power, mW
   * - ``t2``
     - ``t1c``'s tree, SRAM gate at its leaf
     - 337.7
     - 66.0
     - +12.2
     - +13.8
     - 59.0
   * - ``t3``
     - SRAM gates aimed 20 ps ahead
     - 319.4
     - 52.2
     - +26.6
     - +13.3
     - -
   * - ``t4``
     - load enables, aim 20 ps
     - 323.6
     - 68.2
     - +27.8
     - +14.1
     - 49.8
   * - ``t5``
     - gates moved to their registers, aim 10 ps
     - 325.2
     - 54.4
     - +18.1
     - +14.0
     - -
   * - ``flow12``
     - SRAM hold margin as clock uncertainty
     - 329.0
     - 55.2
     - +15.1
     - +14.1
     - -
   * - ``t7``
     - SRAM gates on the tree
     - 304.0
     - 39.6
     - +20.0
     - +14.0
     - see the release record

In ``t2`` the two eastern open-task macros were the latest clock pins, at 337 ps against 318 ps for
the latest register, since the leaf buffer nearest them stood 57 um below the north row and their
gates' input slew was 110 ps. On the placement's estimate they had looked 10 ps late, which the stage
takes as in reach of its 5 ps, while routed and extracted the register leaves came out 20 to 40 ps
faster than that estimate and the SRAM branches within 10 ps of it. The SRAM gates were then aimed
ahead of their leaf's registers on the estimate: 20 ps in ``t3`` and ``t4``, which put the RTT macros
25 ps ahead of the registers in ``t4``, and 10 ps from ``t5`` on.

In ``t4`` 22 registers of the LUN queue 3 read capture came at 323 ps, behind their RTL gate, which
placement had left at the top of the macro column, 45 um from its registers. From ``t5`` on every
register gate is moved to the centre of its registers before the tree is built.

``t2`` also missed the 10 ps hold goal in sign-off (+9.0 ps at FF, into ``g_task[3]``'s write data),
since the SRAM inputs were padded to 19 ps only at the clock tree and global route, and the routed
repair held them to 14 ps. From ``flow12`` on the SRAM clock pins carry 5 ps more hold uncertainty
while each repair step runs, the routed one included.

The figures of ``flow12`` and ``t7`` are the project's clock-tree check at SS on the final stage's
extracted layout; the others are the flow's clock report after detailed routing.

SRAM gates on the tree
----------------------

Up to ``flow12`` each SRAM gate was taken off the tree while it was built and then hung on the input
net of the leaf buffer nearest its macro's clock pin. In ``flow12`` the latest clock pin of
``clk_core`` was ``g_task[3]``'s macro, and the clock-tree check read these transitions at SS:

.. code-block:: text

   clk_core: clock slew at 1046 pins of clock gates, worst 207.0 ps at u_correlator.g_lun_queue[0].u_sram.u_clock_gate.u_icg/CLK
   clk_core: clock slew at 16 pins of macros, worst 35.1 ps at u_correlator.g_task[2].u_sram.u_macro/clk

The leaves nearest the LUN queue columns and the north row stand tens of microns from the macros, and
up to five SRAM gates hung on one net there. ``t6`` built the tree of ``flow12``'s placement with each
SRAM gate sized to ``ICGx8DC`` and fixed in the row over its macro's pin before the tree, and left on
it, so that the builder drives the gate and balances the macro behind it as the branch of a gate.
Routed, ``t6`` read 294.2 ps of insertion and 38.9 ps of skew in the flow's clock report, against
329.0 ps and 55.1 ps for ``flow12``, and every SRAM gate's clock input had 28 to 55 ps of transition.
``t7`` is that change taken to the final stage with the committed scripts:

.. code-block:: text

   clk_core    18277   1303     304.0     264.4     285.1    39.6    33.6  u_correlator.g_task[3].captured[183]$_DFF_P_/CLK / u_correlator.record[14]$_DFFE_PP_/CLK
   pass clk_core: insertion delay 304.0 ps, limit 380
   pass clk_core: skew 39.6 ps, limit 60
   clk_core: clock slew at 1046 pins of clock gates, worst 58.1 ps at clockgate$_336/CLK
   clk_core: clock slew at 16 pins of macros, worst 33.6 ps at u_correlator.u_rtt_time.u_macro/clk

Power at the final stage
------------------------

``t2`` and ``t4`` were taken through sign-off's power check alone (``signoff run ... --only power``)
on their final layouts, with the locked bench's ``workload`` run. Classes below are from the
per-instance table by cell and instance name (clock buffers are the tree's ``clkbuf`` cells).

.. list-table::
   :header-rows: 1

   * - class, mW
     - release 1.1.1
     - ``t2``
     - ``t4``
   * - registers
     - 22.0
     - 14.1
     - 6.5
   * - clock buffers
     - 9.6
     - 7.5
     - 5.8
   * - clock gates
     - 0.05
     - 0.26
     - 0.68
   * - SRAMs (clock pin, leakage), estimate
     - 52.6
     - 2.5
     - 2.5
   * - logic and hold buffers
     - 2.4
     - 2.7
     - 2.3
   * - block's own
     - 86.7
     - 27.0
     - 17.8
   * - sign-off power, with 2 mW for each SRAM
     - 118.7
     - 59.0
     - 49.8

The SRAM gates alone took 50 mW off. The inferred gates on release 1.1's RTL took registers from 22.0
to 14.1 mW, and the load enables another 7.6 mW. ``t2`` met the goal by 1 mW, which is why the load
enables went in. The figures of the release's own layout are in its record. The SRAM views are
typical only, so the SRAM figures are estimates.
