Release run at a single commit
==============================

This run took a clean clone of commit a9bf6f3 through ``make signoff
SIGNOFF_FLAGS=--record THREADS=12`` in a build folder of its own, from
synthesis to the project's own checks, in one make and with no commit pulled
into the clone. It is the first release run to carry the new names of the
tree's leaf delay buffers (fdc23ed), which r12's SPEF did not match.

Synthesis to global route
-------------------------

Synthesis to the end of the tree took 35 minutes, and global route with its
repair 19 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - other
   * - clock tree, after the post-tree script and repair
     - -0.26 / -6.76 (flow view, both corners in one session)
     - 1,299 leaf delay buffers on ``clk_core`` and 157 on ``img_clk``
       (median arrivals 2.827 and 2.260 ns); 67 input-pad delay cells; 94
       hold buffers, repair gave up at -2.36 ns on the head link
   * - global route, before the repair
     - -8.06 / -206.0 (global-route parasitics)
     - overflow 0
   * - global route, after ``flow/grt_repair.tcl``
     - -1.09 / -43.1
     - second route: overflow 0, usage 15.34%

Detailed route
--------------

The route ran on 12 threads and reached no violations in 50 minutes
(``[INFO DRT-0267] cpu time = 08:48:35, elapsed time = 00:50:07``): 17,476
markers after iteration 0, 3,334 and 3,193 after the next two, then 126, 2
and 0.

ECO stage
---------

The extracted timing of the routed design, in the ECO's separate
extraction, which now reads every net of the SPEF (r12's ECO session could
not match the leaf delay nets)::

  eco: before slow setup WNS -5.106 TNS -112.490 hold WNS -0.305 TNS -3.703 ns
  eco: before fast setup WNS 3.797 TNS 0.000 hold WNS -2.080 TNS -120.483 ns
  eco: before 191 slew, 112 capacitance and 5 fanout violations
  eco: 15 nets break the antenna rules before the ECO

The repair put in 27 buffers for slew and capacitance, 156 for setup, and
hold buffers for 198 endpoints. 79 hold endpoints stayed below 0 ns in the
flow's two-corner view, all on the head link's ``head_data`` registers (32
reset pins, 32 data pins, 15 scan inputs). 1,024 nets lost their wires and
1,823 more were cleared for extended points. The detailed route took 42
minutes to 0 markers and left 68 nets over the antenna ratio. The first
antenna round left 3 nets and the second none, each in about 34 minutes.
The stage ran 1 hour 58 minutes (``eco: done (7056 s)``).

.. list-table::
   :header-rows: 1

   * - figure (ECO's extraction)
     - before
     - after
   * - slow setup WNS / TNS (ns)
     - -5.106 / -112.5
     - -2.975 / -94.5
   * - slow hold WNS / TNS (ns)
     - -0.305 / -3.70
     - -0.131 / -0.18
   * - fast hold WNS / TNS (ns)
     - -2.080 / -120.5
     - -0.824 / -41.2
   * - slew / capacitance / fanout violations
     - 191 / 112 / 5
     - 106 / 76 / 4
   * - router markers, antenna nets
     - 0, 15
     - 0, 0

The ECO session read every net of its SPEF, and the 79 endpoints it left
all belong to the two-corner view of ``head_clk_div``. Sign-off, one corner
at a time, reads none of them.

Finish
------

The finish took about 30 minutes, most of it the metal fill. At 18:38,
during the sign-off run, a ``make picture THREADS=2`` in the clone started
synthesis again, because a stage's hash includes the flow's thread count.
It was stopped after synthesis had written ``1_2_yosys.v`` and
``1_synth.odb`` again, and before the scan step and the stamp. The netlist
came out byte-identical (SHA-256 7fd24b58..., the same as r12's), and the
sign-off's netlist reads (``gatesim``, ``netlist``) had started before. A
synthesis at a9bf6f3 with ``THREADS=12`` in a scratch clone gave a
``1_synth.odb`` whose hash reproduces the floorplan stage's stamp, so the
check step of ``make signoff`` ran synthesis once more and kept every later
stage.

Sign-off
--------

The full ``signoff run`` took 1 hour 52 minutes, of which DRC took 1 hour 47
(its largest deck ran 79 minutes)::

  SIGNOFF FAIL fsc_chip (not signed off): 21 passed; failed: antenna, power,
  parasitics, clocks; open: routing, ir, slack, electrical

- ``antenna``, ``power`` and ``parasitics`` failed only on pending rows of
  r12's misses that r13 no longer has: no net over the antenna ratio, power
  53.07 mW at the typical corner, and every loaded net of the SPEF matched
  at every corner. Those rows are removed.
- ``clocks``: 30 of 8,617 register clock pins are over the 150 ps slew limit
  at the typical corner, the worst at 182.2 ps on
  ``u_lane0.g_fill[7].count[0]/CLK`` behind the ``sg13g2_buf_2``
  ``leaf_delay_clk_core_3_4307630`` with six loads. r12 had the same kind
  of buffers, but its SPEF did not match their nets. 460cf83 drives the
  leaf pins from an ``sg13g2_buf_4``.
- ``ir`` stopped on VSS: ``power.sources: ['TopMetal1', 1614.0, 2412.0] lies
  on no wire of VSS``. The grid change of b603e38 had moved that pad's
  strap to x 1615 to 1635 um. With the point at x 1625 (c63b0ba),
  ``signoff run --only parasitics,power,ir`` on r13's layout read 0.274% on
  VDD and 0.213% on VSS, and ``make check-supply-em`` on its currents at
  most 28.6% of the limit (a TopVia2 cut of the west VSS pad).
- ``routing`` stays open only on ``top_layer``, the 70 bond pads.
- ``drc`` passed 863 rules and the density deck; the 1,040 Pad.fR markers
  inside the kit's pad cells are not counted. ``lvs`` passed 25 of 25.

.. list-table::
   :header-rows: 1

   * - slack item (sign-off)
     - r12
     - r13
   * - setup, slow, func and mbist (ns)
     - -5.640 (``stale_q``)
     - -2.975 (``stale_q``, 53 endpoints)
   * - recovery, slow (ns)
     - -0.430 (head link reset pins)
     - -0.330 (merge queue reset pins, 12 endpoints)
   * - hold, func (ns)
     - -0.008
     - -0.016 (``u_mbist.address_pipe[5]`` to ``A_BIST_ADDR[5]``)
   * - output hold, fast (ns)
     - -0.113 (``head_data[12]``)
     - -0.113 (``head_data[12]``)
   * - hold, shift (ns)
     - -0.184 (``img_data[1]``)
     - -0.139 (``img_data[2]``)
   * - slew / capacitance pins over, slow
     - 71 / 41
     - 69 / 38

The setup miss is the same path as r12's, now through
``row_config_q[19]``. The sort control's second copy of the row settings
(7cea7eb) is meant for it and is not in this layout. The capacitance misses
are wires that the ECO's repair judged by its own estimate: a probe of
r12's pre-ECO database showed ``u_registers.late_drop_total[3]`` at 0.386 pF
in the timer while ``repair_design`` left it, and 6801be9 buffers such nets
in the ECO.

The project's own checks in the check step: scan shift through all eight
chains, no unknown control output after reset, spare cells (808 in 101
groups, farthest flop 126.9 um) and utilization (50.86%) pass.
``check-clock-tree`` fails on ``clk_core`` skew, 0.655 ns between the SRAM
clock pins of ``u_tables.u_offset`` (1.116 ns) and ``u_lane1.u_event1``
(1.771 ns), as in r12. ``check-supply-em`` passed on VDD alone, since the
IR check had written no VSS currents. That is a fault of the check, which
now stops when a supply has no current file.

Hand-off and picture
--------------------

After ``make signoff``, ``make handoff THREADS=12`` and ``make picture
THREADS=12`` ran in the clone with every stage kept. The hand-off wrote
14 views from the final database (GDS, netlist, LVS netlist, LEF abstract,
pad list, SPEF and Liberty at three corners, each Liberty read back with 76
pins and 64 timing groups, and the SDC of three modes). The pictures in
``runs/`` are r13's placed and routed databases.
