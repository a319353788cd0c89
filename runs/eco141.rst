Metal-only change of release 1.4.1
==================================

Run ``eco141`` applied the change of row F5 to release 1.4's final database in the metal and via
layers alone, with the stage script of commit 0c5fbe2. It was run twice, at four threads on CPUs 0-3
and on CPUs 10-13, and gave the same final DEF, netlist and SPEF by SHA-256. The release 1.4 database
was the tree's own build, equal by SHA-256 to run ``release14``'s.

.. code-block:: text

   make eco CPUS=10-13 THREADS=4

Edit
----

``flow/eco_metal.tcl`` traced 243 gates from the ``ce_in`` and ``we_in`` pins of the four open-task
macros through ``task_we`` and ``task_ce[0..3]`` to the update stage's registers ``stage_valid[5]``,
``update_kind[1..3]`` and ``update_open``. The response bit enters at one pin. Of the 590 nets after
that gate, 3 lead both to the write registers and to ``record[88]``, the record's open flag, so their
drivers are shared and were built again from spares for the flag:

.. code-block:: text

   entry: remap10058/A1 (AO21x1_ASAP7_75t_SL), response input moved from _004175_ to tie net spare_71_high (high, 9.4 um)
   shared: 3 gates lead both to the write registers and elsewhere
     remap10058 (AO21x1_ASAP7_75t_SL) copied on spare_71_g10 (AO32x1_ASAP7_75t_R), 7.5 um away
     remap10059 (AND2x2_ASAP7_75t_SL) copied on spare_71_g8 (AND2x2_ASAP7_75t_R), 6.8 um away
     rebuffer2287 (INVx2_ASAP7_75t_R) copied on spare_71_g1 (INVx2_ASAP7_75t_SL), 9.6 um away
   gates left unused: 0
   pins moved: 14

The AO32 is an AO21 with A3 and B2 on the cluster's tie-high net. The two inputs of ``_106759_``
(AO332) that took the inverter's output moved to the copy, and the write registers keep the original
gates with the tied input. Distances are Manhattan, between cell centres. Four spares are used, the
three gates and the tie-high cell of cluster 71, whose net now reaches ``remap10058``.

The script's choice rests on structure alone: which registers each net reaches. The proofs of
``make equiv_eco`` (the patched RTL against its synthesis, and that against the ECO's final netlist)
show that the tied input and the copies give the patched function at every register.

Wiring
------

Ten nets changed pins: three new nets of the copies, five that gained a pin (``_004175_``,
``net1313``, ``_044861_``, ``_043572_``, ``spare_71_high``), ``net2287``, which lost two, and the
cluster's tie-low net, which lost eight. Four of them (``_004175_``, ``_043572_``, ``_044861_``,
``net2287``) already had wiring on V5 or above, and keep it.

.. code-block:: text

   cut _004175_: 2 of 110 wiring elements removed, on M2 V1
   cut net2287: 4 of 108 wiring elements removed, on M2 V1 V2
   cut spare_71_low: 12 of 105 wiring elements removed, on M2 V1 V2
   scratch: 8 nets to route, 21329 nets held in the window (70.8 58.9 149.4 125.8 um)
   branch net2287_eco: 29 wiring elements, 23.1 um, on M2 M3 M4 M5 V1 V2 V3 V4
   (seven more branches of 0.3 to 8.0 um, 60 um in all, on M2 to M5)
   nets_rerouted 10
   nets_touched 10
   check_drc: 0 violations

The comparison with release 1.4's final DEF found every other net's wiring, the supply wiring and all
shapes on V5 and above unchanged, also after the result was read and written again by the final step.

Three forms of the scratch design were tried before this one:

.. list-table::
   :header-rows: 1

   * - form
     - result
     - fix
   * - held nets as special nets without their pins
     - 195,629 router markers between held wires and the pins that they reach
     - the held nets keep their pins
   * - patches of odd width as special wires
     - the DEF reader refused a width of 13 units
     - an odd patch grows by one unit in the scratch design only
   * - a changed net's own wiring left out of the scratch design
     - the router closed, but the check on the spliced layout found 3 markers: two V1 cuts of a new
       branch beside the old via on the same pin, and an M4 short between ``_004175_``'s new branch
       and ``spare_71_high``'s old wiring; extraction refused the layout
     - each changed net keeps its own wiring as special wires of its own and is made a signal net
       again after reading, so the router connects to the old pins beside it and keeps off every other
       net's wiring

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ``eco141``
   * - setup at SS, design WNS
     - +20.3 ps
     - +20.3 ps
   * - hold at FF, design WNS
     - +14.2 ps
     - +14.2 ps
   * - setup at SS through a changed net, worst
     - -
     - +78.4 ps (``_004175_``)
   * - hold at FF through a changed net, worst
     - -
     - +28.8 ps (``net1313``)
   * - cells, cell area
     - 98,909, 15,571.7 um2
     - 98,909, 15,571.7 um2

These are the flow's own figures with its extraction; the sign-off run ``record141`` gives sign-off's.

Checks seen to fail
-------------------

Each check of the stage was run once on a bad input:

- the cut, with ``net2287``'s other two eastern pins also taken off: "FAIL cut net2287: the branch
  needs M6 V5, which are held", exit 1;
- the splice, with an M6 segment added to a routed branch: "FAIL splice net9284_eco: the branch uses
  M6", exit 1;
- the comparison, with one ``VIA56`` of ``clk_core`` moved by 48 units in the result: "FAIL wiring:
  net clk_core changed but the edit did not touch it" and "FAIL held layers: net clk_core differs on
  V5 and above", exit 1;
- ``make check_eco_edit``, with the committed goal set to 9: "FAIL nets_rerouted", exit 1.

Not checked by the stage: the router's rules outside 30 um of the changed pins (sign-off's DRC reads
the whole layout), and antenna rules, which the kit's technology LEF does not give.
