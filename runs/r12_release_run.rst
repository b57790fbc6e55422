Release run with the mended ECO
===============================

This run took a clean clone of commit f6bd04d through ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in a build folder of its own, starting
from synthesis. Later commits were pulled into the clone before the stages
that they change had started: the ECO (1d3780c, dd3d4e5, cb1509c) and the
metal fill (91f74cd, 1cc12ca) during detailed routing. One pulled change
belongs to a stage that had already run: c7fe3d9 rewrote the pad lookup of
``flow/input_hold.tcl``, which the tree stage had run at f6bd04d and so
delayed only the six pads whose cell names equal their port names.

Synthesis to global route
-------------------------

Synthesis to the end of the tree took 27 minutes, and global route with its
new repair 22 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - other
   * - placement, after repair
     - -0.25 / -3.64
     -
   * - clock tree, after the post-tree script and repair
     - -0.26 / -6.75 (flow view, both corners in one session)
     - 19 input-pad delay cells on six pads, 110 hold buffers; hold -2.36
       ns at the head link, the flow view's corner mixing on
       ``head_clk_div`` (4.64 ns of latency at the fast corner)
   * - global route, before the repair
     - -6.80 / -232.0 (global-route parasitics)
     - overflow 0, usage 15.35%
   * - global route, after ``flow/grt_repair.tcl``
     - -2.21 / -102.0
     - 96 + 269 buffers, 326 resized; second route: overflow 0, usage
       15.46%; 0 antenna violations

The floorplan's grid script moved three VSS straps (by 11, -3 and 5 um) off
the VDD stripes, and left out 54 strap cuts beside the ring's own arrays.

Detailed route
--------------

The route ran on 12 threads and reached no violations in 57 minutes
(``[INFO DRT-0267] cpu time = 09:18:02, elapsed time = 00:56:38``):
17,423 markers after iteration 0, 3,560 after the first, 3,251 after the
second, and 8, 4, 4 and 0 at the end.

ECO stage
---------

The extracted timing of the routed design, in the ECO's separate extraction::

  eco: before slow setup WNS -6.067 TNS -302.536 hold WNS -0.318 TNS -2.013 ns
  eco: before fast setup WNS 3.489 TNS 0.000 hold WNS -2.093 TNS -121.712 ns
  eco: before 215 slew, 122 capacitance and 7 fanout violations
  eco: 17 nets break the antenna rules before the ECO

The setup figure is 3.9 ns worse than the global route's estimate: after
routing, seven nets came out with 5.3 to 5.6 ns of slew against the 2.51 ns
limit (``_39651_/Y``, ``_39467_/Y``, ``_24158_/Y``). The repair inserted
24 buffers for slew and capacitance, 333 for setup (its estimate ended at
-2.297 ns on ``u_phase.release_fine[13]``) and 155 hold buffers. No input
pad missed hold. 79 hold endpoints stayed below 0 ns, all on the head link's
``head_data`` registers, which the flow's two-corner view times with the slow
latency of ``head_clk_div`` at the fast corner. 1,266 nets lost their wires
and 1,823 more were cleared for extended points; the detailed route read
7,883 markers after iteration 0.
7,883 markers after iteration 0, 1,594 and 1,583 after the next two, and 0
at the end, in 59 minutes.

The route left 63 nets over the antenna ratio (17 before the ECO). The first
antenna round put in 87 diodes and routed again to 0 markers, leaving 5
nets; the second left 1. Each round rerouted about 1,800 nets whose wires
the stage clears for extended points, and took 35 to 40 minutes, so the
stage ran 2 hours 33 minutes in all (``eco: done (9166 s)``).

.. list-table::
   :header-rows: 1

   * - figure (ECO's extraction)
     - before
     - after
   * - slow setup WNS / TNS (ns)
     - -6.067 / -302.5
     - -5.639 / -159.8
   * - slow hold WNS / TNS (ns)
     - -0.318 / -2.01
     - -0.167 / -0.39
   * - fast hold WNS / TNS (ns)
     - -2.093 / -121.7
     - -0.868 / -42.5
   * - slew / capacitance / fanout violations
     - 215 / 122 / 7
     - 108 / 79 / 9
   * - router markers, antenna nets
     - 0, 17
     - 0, 1

The worst paths after the ECO, read with the ECO's SPEF at the slow corner
in an STA session of its own:

- ``u_registers.row_config_q[18]`` to ``u_sort_control.stale_q``, -5.639 ns.
  Three single-fanout nets of 0.25 pF each are driven by an
  ``sg13g2_sdfrbpq_2``, an ``sg13g2_nand4_1`` (4.34 ns slew, 3.39 ns delay)
  and an ``sg13g2_nand3_1`` (3.35 ns slew, 2.64 ns). The comparison of the
  row settings with the sort control's copy spans the die, and the repairs
  on estimated parasitics did not buffer these wires. This is the path that
  failed r11 (``row_config_q[19]``, 8.9 ns slew).
- ``u_encoder.edge_forward`` to ``u_phase.spare[1]``, -3.473 ns, through a
  chain of 47 ``rebuffer`` ``sg13g2_buf_1`` cells, which the setup repair at
  global route or in the ECO strung on the path. The two-pass setup repair that removes such
  chains runs only at placement and after the tree, not in
  ``flow/grt_repair.tcl`` or the ECO.
- The reset recovery into ``u_head_link.head_data`` and ``slot_pair``,
  -1.29 ns: the hold repair put ``sg13g2_dlygate4sd3_1`` cells on the reset
  fanout (``hold12958``, 1.48 ns) for fast-corner hold misses that exist only
  in the flow's two-corner view of ``head_clk_div``.

Finish
------

ORFS's finish step estimated a worst IR drop of 3.81% with its own feed
model (not the sign-off's pads). The grid mend found nothing to do
(``grid_eco: VDD has 60 strap cuts, 0 of them too near another via array``,
and none for VSS), where it had removed 36 cuts and bridged a gap in r11.

Layout
------

``runs/fsc_chip_routed.png`` and ``runs/fsc_chip_placed.png`` are drawn from
this run's routed and placed databases. The logic sits in the upper and
middle core around the SRAMs, and rows in the south-west and along the east
edge stay nearly empty, so nets between distant units, such as the register
file and the sort control, cross long stretches of the core.

Sign-off
--------

``make signoff`` started ``signoff run`` on the finished layout at about
12:30, and it ended at about 14:00 with::

  SIGNOFF FAIL fsc_chip (not signed off): 19 passed; failed: routing, power, ir, drc, lvs, clocks; open: antenna, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, LVS, DRC and clocks failed only on pending rows of r11's misses that
r12 no longer has; those rows are removed. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, bench, crossings, equiv,
       corners, coverage, grid, constrained, exceptions, sdc, macros, gatesim
     - pass (bench 15 of 15, gatesim 18 of 18, crossings 17 of 17, sdc 35
       of 35, grid 11 of 11)
   * - clocks
     - 42 of 43; the one miss is the pending row itself, since no clock pin
       is over its slew limit any more
   * - slack
     - 49 of 63: setup -5.640 ns at slow in func and mbist (``stale_q``, 83
       endpoints); recovery -0.430 ns at the head link's reset pins; hold
       -0.184 ns in shift at ``img_data[1]``; output hold -0.113 ns at
       ``head_data[12]`` (fast); register hold -0.008 ns
   * - electrical
     - 71 pins over the slew limit and 41 over capacitance at slow, worst
       4.37 ns on the ``stale_q`` path and 390 fF
   * - antenna
     - 1 net, ``net4393`` into ``A_BIST_ADDR[2]`` of an SRAM, ratio 625
   * - parasitics
     - 919 nets with no or partial parasitics at every corner
   * - routing
     - 5 of 7: rules, opens and shorts pass, and r11's VDD to VSS short is
       gone; ``top_layer`` counts the 70 bond-pad ports on TopMetal2, and the
       other miss is the pending row of the old short, which no longer fails
       (2,413 s)
   * - lvs
     - 25 of 26; the one miss is the pending row of the old short (2,483 s)
   * - rtl, mutants
     - pass (mutants 27 of 30 and 17 of 20, the same six survivors)
   * - drc
     - 0 violations of 863 rules and the density deck (5,108 s), so r11's
       23 density windows are gone. The back deck's 1,040 markers of the
       recommended rule Pad.fR (``Min. recommended M2 exit length is 7.0
       um``) lie where a bond pad meets its I/O cell, inside the kit's cells,
       and are not counted
   * - levels, faults; goals
     - not applicable; goals pass
   * - power, ir
     - did not run: ``the parasitics do not fit the layout (net
       clknet_4_8__leaf_u_core.u_lane0.g_drain\[3\].group_clock_delay07242_delay48074
       not found)``

The parasitics, power and IR results share one cause. The tree's leaf delay
buffers (542bd93) took the leaf net's name with its escaped brackets, for the
cell and the new net, and the sign-off's SPEF does not match such names. The
naming is changed for the next layout (fdc23ed).

Own checks
----------

After the sign-off, the check step of ``make signoff`` began to rebuild
from the tree stage (``cts: running do-cts``), since ``flow/post_cts.tcl``
and ``flow/input_hold.tcl`` had changed in the clone since that stage ran,
and it was stopped before it wrote anything. The project's checks had
already run on r12's final database and netlist from the development build
(``make -k checks CHECK_STAGE= FINAL_ODB=... FINAL_NETLIST=...``), beside the
sign-off, in 2 minutes 44 seconds:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass; chains of 1,179, 1,164 x 4, 1,159, 1,189 and 340 flops
   * - reset unknowns
     - pass
   * - clock tree
     - utilization 50.89%; ``clk_core`` skew 0.654 ns fails (SRAM clock
       pins from 1.116 ns at ``u_tables.u_offset`` to 1.771 ns at
       ``u_lane1.u_event1``), ``img_clk`` skew 0.098 ns, every insertion
       delay met (``clk_core`` 1.771 ns, ``img_clk`` 1.473 ns)
   * - supply EM
     - cannot run: ``no current files match .../ir/*.current.csv``, since
       the sign-off's IR check stopped
   * - spare cells
     - pass; 808 cells in 101 groups, 1.06% of the cell area, farthest flop
       126.9 um

Not run in this record
----------------------

- The project's checks inside ``make signoff`` (stopped, see above).
- ``make handoff``. In this clone it would rerun the stages whose inputs
  changed with the pulled commits, so it waits for a build at one commit.
