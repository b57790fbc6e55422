Release run from a clean clone
==============================

This run took a clean clone of commit 246057a (registered sort start, phase
sums picked after the adders) through every stage on 8 threads in a build
folder of its own. Later commits were pulled into it only where a stage had
not run yet: the supply connection of the spare cells (f81f706) before
detailed routing, and the ECO and finish stages (3b5ba62, fe56f2f, 3be33f9).

Synthesis to global route
-------------------------

Synthesis gave 32,512 cells (2.92 mm2 with the macros and pads), against 30,377
logic cells before the sort control kept its own copy of the row settings.
Synthesis to global route took 29 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - other
   * - placement, after repair
     - -0.25 / -3.64 (``u_phase.spare[31]``, -0.23 at the end of the repair)
     -
   * - clock tree, after the post-tree script and repair
     - -0.23 / -4.90 (flow view, both corners in one session)
     - 77 hold buffers; utilization 50.23%
   * - global route, no repair
     -
     - overflow 0, usage 15.25%; antenna repair 197, 116, 15, 12, 1, 0

The project's clock check on ``4_cts.odb`` read ``clk_core`` skew 1.018 ns and
insertion 2.948 ns, ``img_clk`` 0.591 and 2.209 ns (placement parasitics, slow
corner), against 0.35/2.5 and 0.35/1.5 ns.

Detailed route and its failure
------------------------------

The pre-route hook now connects the supplies of the 808 dont_touch spare
cells (``decap: every row cell on its supplies, 808 of them dont_touch``).
Detailed routing on 8 threads reached no violations in 93 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - router violations
   * - 0
     - 16,420
   * - 1
     - 3,524
   * - 2
     - 2,999
   * - last three
     - 4, 4, 0

ORFS then repaired antennas after routing. Its 13 violations got diodes that
the detailed placer could not place, since the decap fills every free site::

  [WARNING DPL-0037] Use remove_fillers before detailed placement.
  [INFO DPL-0034] Detailed placement failed on the following 15 instances:
  Error: detail_route.tcl, 71 DPL-0036

The step wrote no database. The route stage now skips that repair
(``SKIP_ANTENNA_REPAIR_POST_DRT = 1``), so that the ECO stage can repair
antennas with the decap taken out, and detailed routing has its own thread
count (12). The route ran again, from the same global route, and ended with
no violations in 60 minutes (``[INFO DRT-0267] cpu time = 08:38:50, elapsed
time = 00:51:20``). For 20 minutes of that time a second route of the same
stage, left from a ``make eco`` that had found the route stage unfinished,
ran beside it until it was stopped. Its log rename at the end failed, so the
stage's remaining copy steps (``do-5_3_fillcell do-5_route``) were run by hand
and the stage's stamp was written with the hash that the Makefile computes.

ECO stage
---------

The ECO stage read ``5_3_fillcell.odb`` and matched the sign-off's timing of
the same layout exactly (setup -17.882 ns at the slow corner)::

  eco: before slow setup WNS -17.882 TNS -392.319 hold WNS -0.137 TNS -0.611 ns
  eco: before fast setup WNS -0.293 TNS -0.293 hold WNS -1.808 TNS -81.502 ns
  eco: before 397 slew, 163 capacitance and 11 fanout violations
  eco: 13 nets break the antenna rules before the ECO

The fast-corner hold of -1.8 ns is on ``u_head_link.head_data`` and shows only
with both corners in one session; the sign-off reads -0.16 ns there, one
corner at a time. ``repair_design`` inserted 71 buffers, the setup repair 201
(its own estimate ended at -1.10 ns with 163 endpoints left), and the hold
repair 138. After legalization, the incremental global route of 1,256 changed
nets and the decap, the detailed route of the whole design diverged::

  Completing 60% with 196795 violations.
  [INFO DRT-0199]   Number of violations = 395715.

with 107,696 minimum-area markers on Metal2 and 128,228 shorts on Metal3
after iteration 0. The same happened on a test database, so the cause lies
in the ECO script's routing step, not in this layout, and it was not found in
this run. The stage was stopped; no mended database exists. The finish stage
was then run by hand on the routed database without the ECO, as flow variant
``noeco`` (``do-finish``, the grid mend, ``do-gds``, seal ring and fill), to
measure the rest of the flow and the sign-off.

Finish
------

The grid mend removed 36 strap cuts and bridged one TopMetal1 gap. ORFS's
final report estimated a worst IR drop of 3.81% (its own feed model, not the
sign-off's pads). The seal ring took 11 s, the Activ and GatPoly fill 29 s and
the kit's metal fill about 11 minutes.

Sign-off of the layout without the ECO
--------------------------------------

The sign-off ran one group at a time on variant ``noeco``, each with its own
``--out``; no full run was made. Timing was read on the routed database
before finish (the same cells and wires, before the fill cells).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, gatesim
     - pass (32,481 cells; the bench passes on both netlists, 18 of 18 items)
   * - crossings
     - one item failed: the shift-mode reset entry named ``ring_rst_n``, which
       has no crossing in that mode; with the entry narrowed, 17 of 17 pass
   * - placement, grid
     - pass (grid 11 of 11, with the spare cells now on the supplies)
   * - antenna
     - 13 nets, up to a ratio of 261 against 200
   * - slack
     - setup -17.882 ns at slow in func and mbist, 389 endpoints; hold
       -0.161 ns at fast, 19 endpoints
   * - electrical
     - 360 slew and 124 capacitance pins over at slow
   * - parasitics
     - one net, ``spare_g62_low``, without parasitics
   * - clocks
     - one clock pin at 197.5 ps slew at typical, against 150 ps
   * - sdc
     - every pad port fails against the pin edge with this run's
       constraints; passes 35 of 35 with those of 01b5a5a
   * - corners, constrained, exceptions
     - pass
   * - routing
     - rules and opens pass; one VDD to VSS short on TopMetal2 at (340.0,
       1837.9) um, where the west VDD pad strap overlaps a horizontal VSS wire;
       ``top_layer`` counts the 70 bond-pad ports (no signal wire above
       Metal5: 0 um on TopMetal1 and TopMetal2)
   * - lvs
     - 24 of 25 items; the same VDD to VSS short
   * - macros, power, ir
     - pass; 50.3 mW at typical, IR drop 0.26% on VDD and 0.21% on VSS
   * - drc
     - did not finish in the session (started 05:13, stopped at 06:40); the
       density deck found 23 windows of metal fill under 25% (M2Fil.h 8,
       M3Fil.h 6, M4Fil.h 5, M5Fil.h 4), and the wells and four extra decks
       found nothing

The worst setup path runs from ``u_registers.row_config_q[19]`` into the new
``u_sort_control.stale_q``: the wire from the register file is driven with an
8.9 ns slew, since no repair runs on the routed wires without the ECO stage.

The project's own checks on the final database and netlist: scan shift
through all eight chains and the four-state reset check pass; spares pass
(808 cells, 1.09% of the cell area, farthest flop 126.9 um); utilization
50.26%; clock skew fails (``clk_core`` 0.607 ns, ``img_clk`` 0.472 ns, routed
and extracted) while insertion is met (1.610 and 1.457 ns). Supply electromigration
passes at 4.3% of its limit at most.

Not run in this record: a full ``signoff run``, the hand-off views, and any
layout with the constraints or tree of the later commits.
