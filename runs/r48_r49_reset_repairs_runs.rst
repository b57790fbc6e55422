Runs r48 and r49: the reset repairs laid out with repair rounds at global route and the late clock gates moved up
==================================================================================================================

Run r48 lays out main at e5c171c (the reset and image-clock repairs of run
r47 and the BIST live flag) from synthesis in a clean clone on the
Makefile's 12 threads: ``make cts`` at e5c171c, and then ``make signoff
SIGNOFF_FLAGS=--record`` with the clone brought to 21c6116 (repair rounds at
global route, second fast ECO pass) before its global-route stage. It was stopped in the
ECO's fast pass, once run r49 had shown a better tree and global route.
Run r49 is a clean clone of main on the same 12 threads. Its stages from
synthesis to placement were taken from r48's build folder, whose inputs for
those stages are equal in content at every commit named here (the Makefile's
stamps, which hash the content, kept them). The tree stage ran at 75ba7ec
(``make global-route``). The global-route stage stopped at b4514f0 with
EST-0104 in its first repair_design, after the tie cells had been shared
behind the stage's first estimate of parasitics; at 413d82c, which shares
them before it, ``make signoff SIGNOFF_FLAGS=--record`` ran the global-route
stage, the route and a first ECO.

Tree stage
----------

The tree stage's own figures at the slow corner on placement estimates (the
latest sinks after its last delay pass):

.. list-table::
   :header-rows: 1

   * - run
     - gates moved up
     - ``clk_core`` sinks (ns)
     - ``img_clk`` sinks (ns)
     - subtree delay buffers
     - hold buffers (slow, fast)
   * - r47 (f354e01)
     - 24
     - 2.375 to 2.621
     - 1.424 to 1.664
     -
     - 377 in all
   * - r48 (e5c171c)
     - 28
     - 2.664 to 2.923
     - 1.415 to 1.649
     - 169 (``clk_core``)
     - 387, 160
   * - r49 (75ba7ec)
     - 45
     - 2.288 to 2.587
     - 1.415 to 1.649
     - 153 (``clk_core``)
     - 387, 201

In r48 the latest ``clk_core`` sink before the subtree delay pass (2.895 ns)
was ``u_merge.g_queue[0].g_entry[3].entry[2]``, behind its entry's clock gate
on a full leaf net under a delayed trunk tap; lane fill gates sat 0.3 to 0.5
ns past the median on full leaf nets too. The step that pulls late gates up
skipped every gate whose ancestors with room would take back more than 0.1 ns
over its excess. With 75ba7ec the latest gates take the room first and a gate
0.25 ns or more past the median moves even when that overshoots, and the
subtree delay pass puts its registers back in the window.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r47
     - r48
     - r49
   * - before repair (slow, ns)
     - -3.984
     - -6.525
     - -8.184
   * - repair rounds (worst setup after each round's route, ns)
     - one repair, full route
     - -0.771, -0.759, -0.759
     - -0.044, +0.003
   * - end of the stage (setup WNS / TNS, ns)
     - -1.263 / -8.902
     - -0.639 / -9.880
     - -0.199 / -0.911
   * - tie cells shared
     -
     -
     - 616 of 906 (4,471 um2)
   * - design area (um2)
     - 1,946,763
     - 1,947,137
     - 1,943,312
   * - ``make report-clock-route``: ``clk_core`` insertion / skew (ns)
     - 2.446 / 0.318
     - 2.749 / 0.330
     - 2.383 / 0.284

Release 1.4 (r46) ended at 1,946,255.1 um2 of design area (52.76%).

r48's route read -0.991 ns of setup (TNS -8.109 ns) and -0.064 ns of hold at
the slow corner in the ECO's setup pass, with 65 slew, 52 capacitance and 81
fanout violations and 4 antenna nets; that pass buffered 24 nets, removed 67
diodes 50 um or more from every gate of their net and left 262 nets to be
routed again. The run was stopped in the fast pass's detailed route.

Route and ECO of r49
--------------------

The route took 50 minutes and ended with 0 violations and 3,247,775 um of
wire. The ECO ran first at 413d82c:

.. list-table::
   :header-rows: 1

   * - pass
     - figures
   * - setup, slow
     - extracted before: setup -0.682 ns (TNS -1.431 ns), hold -0.126 ns;
       74 slew, 57 capacitance and 80 fanout violations; 4 antenna nets.
       Repaired to +0.003 ns on placement estimates of the 269 nets it
       changed; 59 diodes 50 um or more from every gate of their net removed
   * - hold, fast
     - extracted before: hold -0.256 ns (TNS -2.238 ns), 142 endpoints; the
       repair put in 52 hold buffers and read +0.050 ns, the mend found no
       endpoint below 0 ns. Detailed route 27 minutes, one antenna round, 60
       minutes in all. Extracted after: hold -0.146 ns (TNS -0.548 ns), at
       the scan-in of ``u_recip.normalized[4]`` (from ``img_data[0]``) and at
       image FIFO clock gates (-0.066 ns), the figures of the extracted
       wires before the pass
   * - hold, slow
     - extracted before: setup -0.332 ns (TNS -3.066 ns, ``u_phase.position``),
       hold -0.123 ns; 16 nets changed. Stopped in its detailed route

The repair in the hold pass sets the parasitics source to placement, and once
it has run every net is timed from placement: a hold buffer for one load of
an input pad's net re-estimates the whole net, and the other loads of that
net read slower than on their extracted wires. The mend after the repair
judged its endpoints in that view and found none. In a session on the fast
pass's database and its extracted wires at the fast corner, reading the
extracted parasitics again before the mend found 11 endpoints below 0 ns,
gave each a delay cell and left +0.009 ns (new nets without wires), so
e06d0a8 reads them again there. A session on the same database with its
extracted wires at the slow corner showed the slow pass's sizing taking setup
from -0.332 ns to +0.091 ns on the extracted wires, so setup needs no such
change.

``runs/r49_routed.png`` is r49's ``5_route.odb`` before the ECO, drawn by
the commands of ``make picture`` (``scripts/cell_units.py`` and
``scripts/layout_picture.py``) into a file of its own. The band of logic
between the line buffers and the tables reaches the core below only through
the 80 um channel between the two line buffers or round their ends, which is
where the global-route repair found its detours.

The clone was then brought to e06d0a8, and ``make signoff
SIGNOFF_FLAGS=--record`` started the ECO stage again from its setup pass at
04:41, every earlier stage kept by its stamp.

Trials
------

Each trial ran in a session of its own on a copy of a run's database, at 3
threads unless given, and changed no run.

- On r47's ``5_1_grt.odb``, a second repair round on its routes, routed again
  in full, read -5.025 ns: the new route sent a net of the register file's
  address decode (``_52345_``, an ``sg13g2_a221oi_1`` at y 1,958 um into a
  gate at y 1,652 um) round the east end of ``u_line_buffer1``, 0.375 pF at
  7.2 ns of slew. With the rounds routed incrementally the rounds read
  -0.652 ns and -1.244 ns and the stage ended at -0.576 ns.
- On r47's ``5_1_grt.odb``, ``repair_timing -recover_power 100`` sized down
  636 cells (4,948 um2), but after a full route setup read -1.518 ns and TNS
  -1,716 ns, so the flow does not use it.
- On r48's ``5_1_grt.odb``, 617 of 905 single-load ties had another of their
  kind within 20 um (4,478 um2); with the sharing between
  ``global_route -start_incremental`` and ``-end_incremental`` and before any
  estimate of parasitics, the session ran clean.
- The tree stage alone on r48's ``3_place.odb`` (12 threads): a second pull-up
  after the subtree delay pass moved 3 gates and left the latest sink at
  2.923 ns; the ordered pull-up of 75ba7ec gave the figures of r49 above.

ECO of r49 at e06d0a8
---------------------

.. list-table::
   :header-rows: 1

   * - pass
     - figures
   * - setup, slow
     - the figures of the first ECO's setup pass, to the same 269 nets
   * - hold, fast
     - extracted before: hold -0.256 ns (TNS -2.238 ns). After the repair, on
       the extracted wires read again, 35 endpoints lay below 0 ns, and each
       got an ``sg13g2_dlygate4sd3_1``. Detailed route 25 minutes, one
       antenna round (4 nets), 54 minutes in all. Extracted after: hold
       +0.008 ns, setup +3.412 ns at fast; setup and hold met at fast
   * - hold, slow
     - extracted before: setup -0.320 ns (TNS -2.601 ns), hold +0.142 ns.
       Sizing and 4 drivers sized up for slew and
       capacitance, 16 nets changed, detailed route 26 minutes, no antenna
       net after it, 29 minutes in all. Extracted after: setup +0.072 ns,
       hold +0.142 ns; met at slow
   * - second hold, slow
     - nothing to repair (setup +0.072 ns, hold +0.142 ns), copied
   * - second hold, fast
     - nothing to repair (setup +3.411 ns, hold +0.008 ns), copied

The ECO stage ended at 06:33, 112 minutes after its start, and the skew ECO
found no designed clock offset and kept the ECO's database. Its
``5_route.odb`` holds 1,946,092 um2 of design area (``report_design_area``),
against release 1.4's 1,946,255.1 um2 (52.76%).

Finish, sign-off and checks of r49
----------------------------------

The finish ran at e06d0a8. A first ``signoff run`` failed its crossings check
on a name that matched nothing (``u_core.u_image_fifo.read_pointer``, whose
top Gray bit is a register of its own in this netlist); 7d2356e drops the
name, ``signoff run --only crossings`` then passed, and the full sign-off was
run again at 7d2356e (``make signoff SIGNOFF_FLAGS=--record``, every stage
kept by its stamp). When this record was written it had passed every check up
to its DRC: slack 63 of 63, electrical 28 of 28, lvs 26 of 26, routing 5 of
5, power 6 of 6, ir 2 of 2, gatesim 24 of 24, equiv, rtl, crossings,
mutants, bench and coverage. Its worst path of each timing report is in
``runs/r49_worst_paths.rpt``: setup +0.072 ns at slow (func, mbist), +0.572
ns in shift; hold +0.050 ns at fast (func, mbist), +0.009 ns in shift. IR:
0.23% on VDD, 0.24% on VSS, over the full-coverage lines (the power check's
instance list sums to 64.95 mW).

``make checks`` on the final database and netlist, run beside the sign-off:
check-clock-tree fails only on ``img_clk`` insertion (utilization 52.76%,
``clk_core`` 0.322 / 2.376 ns, ``img_clk`` 0.141 / 1.531 ns); check-supply-em
passes, worst VDD Metal1 at 24.1% of 0.70 times the LEF's limit;
check-spare-cells (768 cells, farthest flop 128.2 um), check-decap-sites,
check-seal-ring (18 layers), check-scan-shift and check-reset-unknowns pass.
