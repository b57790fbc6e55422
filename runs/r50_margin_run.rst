Run r50: setup and hold margins on r49's routed design
======================================================

Run r50 is r49's build folder (run record r48/r49) with the margin stage of
6ae6f56 after its ECO stage. The clone of r49 was brought to 6ae6f56, whose
inputs of every stage up to the ECO equal 7d2356e's in content, so ``make``
kept them by their stamps; ``make margin-eco`` ran the new stage, and ``make
signoff SIGNOFF_FLAGS=--record`` then ran the skew stage (no designed offset,
the database kept), the finish stage and the full sign-off, on the
Makefile's 12 threads.

Why the stage
-------------

The ECO stage repairs setup and hold to 0 ns. On r49 it left setup at
+0.072 ns (slow, func and mbist, ``u_registers.address_q[14]`` into
``acknowledge_data[29]`` through two ``sg13g2_buf_1`` driving 0.21 and
0.23 pF) and shift-mode hold at +0.009 ns (fast, ``img_data[6]`` into five
image FIFO rows), below release 1.4's +0.081 ns and +0.028 ns. At the fast
corner the ECO's hold repair had read those ``img_data[6]`` endpoints at
+0.050 ns: once the repair has run, every net is timed from placement, and
the pass's second look at the extracted wires (the hold mend) acts on
endpoints below 0 ns only.

Margin stage
------------

.. list-table::
   :header-rows: 1

   * - pass
     - figures
   * - setup, slow (``flow/eco_margin.tcl``)
     - extracted before: setup +0.072 ns, 11 endpoints below 0.2 ns
       (``acknowledge_data[26,28,29]`` from ``address_q[14]``,
       ``u_phase.spare[22]`` from ``edge_forward``, seven
       ``u_phase.release_fine`` bits). Sizing alone resized 6 cells
       (+14.6 um2) and read +0.201 ns with the changed nets on placement
       estimates. 22 of the 58 single-load ties had another of their kind
       within 60 um and were removed (-159.6 um2). 30 nets left unrouted
   * - hold, fast (``flow/eco_margin.tcl``)
     - extracted before: hold +0.008 ns, 13 endpoints below 0.05 ns, all
       from ``img_data[6]`` (5) and ``img_sol`` (8). One
       ``sg13g2_dlygate4sd3_1`` went ahead of each of 5 pad loads
       (+81.6 um2); no endpoint from a register stood below 0.05 ns. 7 nets
       left unrouted
   * - hold, fast (``flow/eco.tcl``)
     - extracted before, with the 37 changed nets still without wires: hold
       -0.029 ns at ``u_image_fifo.write_pointer[0,1]``, timed through nets
       that the margin passes had left without wires; the mend gave each a
       delay cell
       (+32.7 um2). 4 antenna guard diodes, detailed route 30 minutes with 0
       violations, no antenna net. Extracted after: hold +0.050 ns, setup
       +3.411 ns at fast
   * - hold, slow and second hold, fast (``flow/eco.tcl``)
     - nothing to repair: setup +0.205 ns and hold +0.142 ns at slow, hold
       +0.050 ns at fast; the database copied unchanged

The stage took 46 minutes, 36 of them in the ECO's fast pass. The design
area went from 1,946,091.7 um2 to 1,946,083 um2 (``check-clock-tree``:
931,081 um2 of cells and 1,015,002 um2 of macros, 52.76%), against release
1.4's 1,946,255.1 um2.

Fill
----

The first ``make signoff`` after the margin stage was stopped in the finish
stage's metal fill: a ``signoff run --only drc`` on r49's GDS, run beside the
stage, had failed one item that the sign-off's density deck added after
release 1.4 (3 of 4 items passed):
AFil.g2, 24.985% Activ in the 800 x 800 um window from (1,800, 1,600) to
(2,600, 2,400), 96 um2 short of 25%. That window holds the process monitor's
350 um square, which carries no fill, and the east pads. The Activ fill
filled 26,912 um2 of the 92,567 um2 open to it there; the kit's pattern
interleaves GatPoly tiles and loses room at every edge. 1ef949a adds a
second Activ pass in that room; on r50's sealed GDS it added 519 tiles of
3.4 um and 8,143 of 1.6 um, and the window read 25.505% in a count of Activ
and Activ fill over the window. The kit's activfiller, gatpolyfiller and activ
tables on a clip of the window found 121 markers, all Act.a on the clip's
edge, where the clip cuts shapes; none inside it.

Sign-off
--------

The full ``signoff run`` (``make signoff SIGNOFF_FLAGS=--record``, started
after the finish stage at 1ef949a) ended in ``SIGNOFF PASS fsc_chip: 30
passed; not applicable: frozen, rebuilt, levels, record``
(``runs/r50_signoff.txt``) in about 90 minutes, 5,191 s of them in its DRC, whose
density deck now reads the 800 x 800 um windows. Recorded figures
(``runs/signoff.csv``): 931,081 um2 of cells, setup +0.225 ns, hold
+0.0495 ns, 64.95 mW, 3,226,309 um of wire, 81,646 timed endpoints, 37,379
cells in the synthesized netlist. Electrical 28 of 28, LVS 26 of 26,
routing 5 of 5 with 0 violations, antenna 0 nets, gate-level simulation 24
of 24, crossings 16 of 16, IR drop 0.23% on VDD and 0.24% on VSS, clock pin
slew 82.8 ps at typical. The mutants check left survivors 19 and 95 and
proved 3, 5 and 106 equivalent.

Worst path of each sign-off report (``runs/r50_worst_paths.rpt``), with
r49's in brackets where it differs:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.225 (+0.072)
     - +0.142
     - +3.411
     - +0.0495
   * - shift
     - +0.590 (+0.572)
     - +0.142
     - +5.235 (+5.222)
     - +0.050 (+0.009)
   * - mbist
     - +0.225 (+0.072)
     - +0.142
     - +3.411
     - +0.0495

``make checks`` on the final database: ``check-clock-tree`` passes
utilization (52.76%), the ``clk_core`` skew (0.322 ns) and insertion
(2.375 ns), the ``img_clk`` skew (0.141 ns) and the ``ring_clk`` and ``tck``
insertion (1.970 and 1.739 ns), and fails the ``img_clk`` insertion,
1.531 ns against 1.5 ns. Scan shift, unknowns after reset, spare cells (768,
farthest flop 128.2 um), decap in free row sites (112,262 cells, 0 empty
sites), the seal ring and supply EM (worst VDD Metal1 at 24.1% of 0.70
times the LEF's limit) pass.

``make handoff`` wrote the 20 views (``runs/r50_handoff_manifest.sha256``);
the read-back passed at each corner (106 timing arc sets), and ``make
handoff-readback-selftest`` found every planted fault. ``make checklist
RUN=r50`` meets 10 of 10 items (``doc/checklist.rst``).

``runs/fsc_chip_routed.png`` and ``runs/fsc_chip_placed.png`` are drawn by
``make picture`` from r50's databases.

Noted, not changed
------------------

- The margin stage's hold pass leaves the pad nets it changed without wires,
  and the ECO's fast pass then times the loads on those nets without them:
  it read -0.029 ns at two image FIFO write pointer bits and gave each a
  delay cell, which the routed design may not need (32.7 um2).
- The north-east Activ window reads 25.505% with the second pass, half a
  point over the minimum; a larger change of the cells or the monitor's
  square there can take it under again.
- The latest ``img_clk`` sinks (1.531 ns, ``g_row[4].g_field[3]``) sit two
  ``sg13g2_buf_16`` levels behind their field's clock gate; the insertion
  limit is 0.031 ns away, and no change of the image FIFO's field trees was
  tried.
