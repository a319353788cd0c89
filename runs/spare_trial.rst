Spare trial
===========

Run ``spare_trial`` rebuilt one cone of ``clk_core`` logic from the spare cells by metal-only edits,
on a copy of the final database of run ``flow14e``, which is the release 1.4 layout (the flow is
deterministic, and run ``flow14f`` with eight threads gave the same final DEF). The edits were
routed, the layout was extracted with the platform's rules and timed at SS and FF with
``constraints/func.sdc`` and propagated clocks. The copy is not part of the release, and its netlist
was not signed off.

.. code-block:: text

   make spare_trial BUILD=COPY CPUS=10-11 THREADS=2

Cone
----

``scripts/spare_trial.tcl`` chooses the cone by query. It takes pairs of scan registers of one core
unit whose data cones, back to registers, ports, macros and the reset distribution, share gates and
hold 13 to 17 gates of the function besides the buffers and inverters that repair added, every one
of a kind that the spares rebuild, at least 8 of them logic and at most half of them repeaters. Of
the 3,708 such pairs it takes the one whose worse setup slack lies nearest the median of the 58,580
``clk_core`` endpoints at SS (300.7 ps). Another 70,388 pairs of that size hold a kind that no spare
rebuilds, most often OA332 (53,719), OA331 (35,752), AND4 (7,415) and OA21 (6,979).

The cone feeds ``u_correlator.ev_reused`` and ``u_correlator.task_write_data[255]``, both on the free
``clk_core`` tree: 13 gates of the function (four AND2, two OR2, an AO32, an AO21, an OAI21 and four
inverters) and 3 repair repeaters, with 290.6 ps of setup slack. The AO21 and OAI21 were built from an
AO32 with two inputs tied high and an OAI22 with one input tied low.

Edits
-----

Each gate took the nearest free spare of its kind and each register the nearest spare flop on
``clk_core``. Thirteen of the cone's gates also feed other logic, so they stay for it, and their
spares drive a copy of the net that reaches only the cone, as a fix would leave the shared logic in
place. The other three had their inputs moved to a tie net. The spare flops took the registers' data
and functional loads, and the old scan flops kept their chains with their data tied low, so both
bits left the scan chains. One hold miss on a scan hop (+4.8 ps after the first routing) got a spare
``BUFx2`` in series. No instance was added, removed, moved or resized, which the script checks and
was seen to fail on a copy that moved one cell by 54 database units.

.. list-table::
   :header-rows: 1

   * - cell
     - spare
     - distance, um
   * - ``_106662_`` AND2x2
     - ``spare_80_g8`` AND2x2
     - 9.6
   * - ``remap10225`` AND2x4
     - ``spare_83_g8`` AND2x2
     - 10.4
   * - ``remap10136`` AND2x4
     - ``spare_72_g8`` AND2x2
     - 7.8
   * - ``remap10059`` AND2x2
     - ``spare_71_g8`` AND2x2
     - 6.8
   * - ``_095733_`` OR2x2
     - ``spare_71_g9`` OR2x2
     - 5.9
   * - ``_097014_`` OR2x2
     - ``spare_70_g9`` OR2x2
     - 17.0
   * - ``_107230_`` AO32x1
     - ``spare_83_g10`` AO32x1
     - 11.1
   * - ``remap10058`` AO21x1
     - ``spare_71_g10`` AO32x1
     - 7.5
   * - ``_084003_`` OAI21x1
     - ``spare_72_g11`` OAI22x1
     - 10.9
   * - four inverters (``_085183_``, ``_106556_``, ``_095734_``, ``_084230_``)
     - ``INVx2`` RVT and SLVT of clusters 71, 83 and 84
     - 4.6 to 7.7
   * - three repair repeaters (``rebuffer5553``, ``rebuffer2287``, ``rebuffer1313``)
     - ``INVx2`` and ``BUFx2`` of clusters 64, 72 and 83
     - 1.9 to 13.0
   * - the two registers
     - ``spare_80_flop``, ``spare_83_flop``
     - 7.2, 10.0

Results
-------

.. list-table::
   :header-rows: 1

   * - slack, ps
     - before
     - after
   * - ``ev_reused`` data, setup at SS
     - +290.6
     - +285.5
   * - ``task_write_data[255]`` data, setup at SS
     - +342.8
     - +356.5
   * - ``task_write_data[255]`` output loads, setup at SS
     - +313.8
     - +257.5
   * - every path through a touched net, setup at SS
     - -
     - +67.7 (``u_correlator.record[199]``, +82.7 before)
   * - every path through a touched net, hold at FF
     - -
     - +17.3
   * - design WNS at SS, hold WNS at FF
     - +20.3, +14.2
     - +20.3, +14.2

The worst path into the rebuilt cone, from ``u_core_reset.held_n`` through three repair buffers, now
runs through four spares: ``spare_83_g8`` (AND2, 52.2 ps cell and 1.5 ps wire), ``spare_84_g0``
(inverter, 30.9 and 2.0 ps), ``spare_83_g0`` (inverter, 52.0 and 10.0 ps, into 48 um of wire) and
``spare_80_g8`` (AND2, 51.5 and 0.1 ps) to the spare flop. The cells that they replaced took 40.9,
24.8, 54.2 and 50.1 ps there. The router left no violation, and the edit added 385 um of wire over
47 nets, 268 um of it on the 13 copies of shared nets and 77 um on the two spare flops' outputs.

The cone meets 769 ps at SS and keeps 10 ps of hold at FF with 16 spare gates within 17 um, two
spare flops within 10 um and one spare hold buffer, so the grid and the mix stand. Earlier forms of
the trial changed them. On run ``flow14b`` the cone had to be made of the mix's kinds one for one, and
AO32 was in 792 of the 989 cones that the mix could not rebuild, so the AO22 became an AO32. On run
``flow14c`` a bus select needed four AO32 side by side and the fourth, 22 um away, missed setup by
2.1 ps on a side path, so each full cluster got a second AO32. That trial still moved shared gates
onto spares and rebuilt repair's wide inverters from ``INVx2`` spares, which cost 72 to 112 ps on
paths outside the cone on run ``flow14d``; the copies of shared nets replaced that.

Not checked: equivalence of the edited netlist, sign-off, the decks and the static drop of the copy,
and ``shift`` timing on its own.
