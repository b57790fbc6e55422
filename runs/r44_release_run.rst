Run r44: the structural tree, routed and signed off
===================================================

Run r44 was started as the release run of the structural tree (run record
r43) and of the one-corner repairs (run record r42): ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 3125269 with an empty build
folder, on the Makefile's 12 threads, from 23:47. Beside it ran the clean
build of run r41, a CI run and trials, so its stage times are not figures of
the flow alone.

The run stopped in the skew ECO stage, which still named r29's designed
offset and looked for a leaf delay buffer that the new tree no longer has::

  eco_skew: u_core.u_phase.spare\[32\]$_DFF_PN0_ is clocked by clkbuf_leaf_122_clock_band5,
  not by a leaf delay buffer

The ECO had ended with setup met at the slow corner without the offset, so
03cc5d8 empties the offset list (the specification's "Designed clock
offsets" now says so), and the stage keeps the ECO's database. The clone
was brought to 76377b9, whose stage inputs are 03cc5d8's, and ``make signoff
SIGNOFF_FLAGS=--record`` was run again in the same build folder: every stage
up to the ECO kept its result, since its inputs were unchanged, and the skew
ECO, finish, the full sign-off and ``make checks`` ran at 76377b9. Release
run r45, the same flow from a clean clone of 03cc5d8, was stopped in its ECO
to free the machine once r44's sign-off had shown the fault below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree
     - 192 gated tree roots moved beside their gates, 30 gates lifted, 3
       trunk delay buffers, 151 subtree delay buffers; slow session setup
       -0.680 ns to +0.000 ns with 3 buffers, 397 hold buffers at slow and 136
       at fast
   * - global route
     - setup -4.343 ns before and -0.340 ns (TNS -2.642 ns) after the repair,
       slow corner alone; utilization 52.71%
   * - ECO
     - routed and extracted: slow setup +0.079 ns, hold -0.203 ns before;
       after the fast pass slow setup +0.081 ns and hold +0.137 ns, fast
       setup and hold met; both slow passes found nothing to repair; 0
       routing and 0 antenna violations

Sign-off
--------

The full ``signoff run`` ended in ``SIGNOFF FAIL fsc_chip (not signed off): 29
passed; failed: electrical; not applicable: frozen, rebuilt, levels,
record``. DRC, LVS, routing, antennas, IR drop, gate-level simulation,
equivalence and the timing checks passed. It recorded 931,210 um2 of cells,
49.60 mW (r39: 58.73 mW, with 2,974 more clock buffers), 3,103,000 um of wire
and 82,777 timed endpoints. ``make checks`` passed every project check but
``check-clock-tree`` (below). The electrical check failed on three pins::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_lane0.u_event1.u_macro/A_BIST_REN
    0.604 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout18804/X 354.8 fF (at most 300),
    u_core.u_tables.u_stretch.u_macro/A_DOUT[16] 66.82 fF (at most 64)

The ECO's setup pass repairs the electrical limits and buffers the routed
nets left over them, but the fast hold pass then puts guard diodes on the
nets that it routes again, and the hold passes leave ``repair_design`` out.
``fanout18804`` (an ``sg13g2_buf_1``) drives seven gates and three guard
diodes, two of them the fast pass's; the BIST enable net of two event RAMs
carries five diodes; the stretch table's output bit 16 drives one register
and one diode. With the slow passes finding nothing to repair, nothing
mended them. Commit c47e738 lets each hold pass read such nets from the
extracted wires before its other repairs, size up a cell that drives one and
buffer an SRAM output beside its pin, and counts them in the test that lets
a pass copy its input unchanged. On r44's fast-pass database its slow pass
read 4 such nets, sized up 3 drivers and buffered 1 SRAM output.

Worst paths of the sign-off (``make worst-paths RUN=r44`` in the build's
clone):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.081
     - +0.141
     - +4.137
     - +0.029
   * - shift
     - +0.562
     - +0.137
     - +5.126
     - +0.028
   * - mbist
     - +0.081
     - +0.141
     - +4.137
     - +0.029

Clock tree
----------

``make check-clock-tree`` on the final database, routed and extracted at
1.12 x C (the same figures as on the ECO's final database):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r39
     - r44
   * - utilization
     - 53%
     - 53.93%
     - 52.76%
   * - ``clk_core`` skew / insertion
     - 0.35 / 2.5 ns
     - 0.280 / 2.516 ns
     - 0.323 / 2.464 ns
   * - ``img_clk`` skew / insertion
     - 0.35 / 1.5 ns
     - 0.177 / 2.030 ns
     - 0.137 / 1.783 ns

Four of the five limits are met. ``img_clk`` insertion is 0.28 ns over its
limit, set by the distance from its pad to the image FIFO (run record r43).

Repeatability
-------------

r45 and r46, clean builds of commits whose stages up to global route have
r44's inputs, wrote ``3_place.odb`` and ``4_cts.odb`` byte for byte as r44
did, and ``5_1_grt.odb`` byte for byte as each other, but r44's
``5_1_grt.odb`` differs from theirs, with the same slack after the stage's
repair (-0.340 ns, TNS -2.642 ns). r44's global route ran while the machine
carried two other builds and trials; what differs in the database was not
read.

Not finished
------------

No release is taken from r44, since its sign-off failed. Release run r46,
``make signoff`` from a clean clone of c47e738 with an empty build folder,
was started at 02:04 to sign the flow off with the mended ECO, and ended in
SIGNOFF PASS (run record r46).
