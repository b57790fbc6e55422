The 53% outline, to global route
================================

This run took the flow from synthesis to the end of global route with its
repair, on 4 threads in a build folder of its own, at commit 1472337. It has
the RTL of run r14 (7cea7eb) and, since r14, the tree's leaf buffers of
460cf83. It is the first run on the 2,600 x 2,680 um die, whose area
(6,968,000 um2) is under the goal of 6,970,000 um2.

Floorplan
---------

The pads, the macros, the grid and the spare groups follow the die and core
that the database gives. The event RAM pairs, which stood at a fixed x, now
end a 520 um east region short of the core's east edge, as on the old
outline. The core's north and east edges are set on the row and site grid:
the round 360 um band gave 517 rows of 3,916 sites and a 1,879.68 x
1,954.26 um core, on which r13's final cells, macros and black box
(1,949,947 um2, read from its final database) come to 53.08%. With 519 rows
of 3,917 sites they come to 52.86%.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 and r14
     - this run
   * - die (um)
     - 2,640 x 2,720
     - 2,600 x 2,680
   * - rows, core (um)
     - 528 x 4,000 sites, 1,920.00 x 1,995.84
     - 519 x 3,917 sites, 1,880.16 x 1,961.82
   * - ``u_pmon`` (core x, y of its corner, as the macro script logs it, um)
     - 1,570.00, 1,644.84
     - 1,530.16, 1,610.82
   * - event RAM pairs (core x, um)
     - 846.4 to 1,400.0
     - 806.56 to 1,360.16
   * - lowest event RAM pair (core y, um)
     - 240.16
     - 206.14
   * - north VDD and VSS source points (die y, um)
     - 2,430.5 and 2,412.0
     - 2,390.5 and 2,372.0

The pad ring needs 2,480 x 2,640 um, and the east and west sides (24 pads
each) keep 120 um of filler, with a least pitch of 85 um. The pad straps moved
as before (``pdn: 10 core supply pads joined to the core ring, 3 straps
moved``), and ``make ir-sources`` wrote the ten source points from the
floorplan database. On r13's floorplan the same script gives r13's points
except two that had been typed in off the strap's centre (VSS x 2,048 for
2,045, y 1,923 for 1,928).

Global placement left 13 cells over the process monitor or its halo, one of
them (``u_ring.pm_count_q[0]``, next to a monitor pin) 3 um inside the block,
and the floorplan check on that database failed::

  FAIL keep-out: 1 cells in the keep-out 1890.2 1970.9 2240.2 2320.9 {u_core.u_ring.pm_count_q\[0\]$_DFF_PN0_}

The hook after global placement now moves such cells west or south off the
monitor and its halo, and the run was restarted from global placement.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``signoff run --only macros,grid -D layout=2_floorplan``
     - floorplan
     - macros 19 of 19, grid 11 of 11
   * - IR source check, and its self-test
     - floorplan
     - 10 sources follow the pad straps; the self-test found a pad with its
       strap taken out and a point moved by 0.5 um
   * - ``scripts/check_floorplan.tcl``, and its self-test
     - global placement
     - every item passed; the planted keep-out, orientation, side and chain
       faults were found
   * - ``scripts/check_floorplan.tcl``
     - placement
     - every item passed, utilization 49.6%
   * - ``signoff run --early``
     - global placement and placement
     - lock, exceptions, sdc, constrained passed on both
   * - ``signoff run --only placement -D layout=3_place``
     - placement
     - 3 of 3; ``die_area_um2=6.968e+06``, ``core_area_um2=3.6885e+06``,
       ``utilisation_pct`` 49.56

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
     - this run
   * - placement, setup WNS / TNS, slow (ns, flow view)
     - -0.25 / -3.64
     - not read
     - -0.30 / -2.02
   * - placement, cell area (um2) and utilization
     - 806,472, 47.5%
     - not read
     - 813,007, 49.6%
   * - tree, setup WNS / TNS, slow (ns, flow view)
     - -0.26 / -6.76
     - -0.37 / -2.37
     - -0.35 / -1.43
   * - tree, hold buffers, end of hold repair (ns)
     - 94, -2.36
     - 1,107, -0.89
     - 1,022, -0.75
   * - tree, leaf delay buffers on ``clk_core`` and ``img_clk``
     - 1,299 and 157
     - not read
     - 1,165 and 128
   * - tree, input-pad delay cells
     - 67
     - 73
     - 69

The tree stage took 36 minutes on 4 threads.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
     - this run
   * - first route: overflow, usage, wire length (um)
     - 0, 15.35%, 4,147,610
     - 0, 15.73%, 4,242,499
     - 0, 16.45%, 4,243,838
   * - before repair, setup WNS / TNS (ns, global-route parasitics)
     - -8.06 / -206.0
     - -3.28 / -185.0
     - -2.54 / -184.2
   * - after ``flow/grt_repair.tcl``, setup WNS / TNS (ns)
     - -1.09 / -43.1
     - -0.70 / -17.4
     - -0.77 / -20.5
   * - after repair, hold WNS (ns, flow view, both corners)
     - not read
     - -2.03
     - -2.22
   * - second route: overflow, usage, wire length (um)
     - 0, 15.46%, not read
     - 0, not read
     - 0, 16.58%, 4,277,109
   * - antenna nets after the repair's rounds
     - 0
     - 0
     - 0 (122, 65, 7, then 0)

The routing resource is 4.4% smaller than on the old core (2,772,213
against 2,898,673) for the same demand, so usage rose by about 0.7 points.
The stage took 17 minutes for the first route and 16 for the repair and the
second route on 4 threads. The repair stripped 54 rebuffer cells from chains
(r14: 56). After it, one repair buffer drives 12 loads against the kit's 8
(``fanout10919``), as one did in r14 (``fanout11600``, 11 loads), and the
output pads read over their capacitance and slew limits as in every run.

Congestion
----------

Every run ended with no overflow, so the congestion is read from the
router's reports after its fifth and tenth rip-up iteration, which list the
gcells still over capacity then. Most entries are gcells of no capacity over
the SRAMs, which the router crosses while it searches. The gcells over a
capacity greater than 0 lie as follows.

.. list-table::
   :header-rows: 1

   * - report
     - place
     - r14
     - this run
   * - first route, iteration 5
     - channel under the line buffers (61 um, above lane 0's pair)
     - 84
     - 69
   * - first route, iteration 10
     - gap between the line buffers, channel under them
     - 23, 7
     - 19, 0
   * - second route, iteration 5
     - channel under the line buffers
     - 87
     - 70
   * - second route, iteration 10
     - channel under the line buffers, gap between them
     - 31, 0
     - 0, 10

The lane bands, the channels between the event RAM pairs of lanes 0 to 3
and the east region beside the keep-out had no such gcell in either run. The
channel under the line-buffer row is the one to watch. The line buffers'
pins face south into it, and the nets listed there are mostly the line
buffers' read data, with the phase accumulator's ``position`` and a few ring
and table nets. The router gives the gcells over the SRAMs no horizontal
capacity, so these nets cannot move onto Metal5 over the macros.

A count of each net's route guides per gcell and layer, against the layer's
tracks after the flow's adjustments, was read for this run and r14 from the
global-route databases. It overstates the demand on Metal2 and Metal3,
where every pin has a guide, so only its comparison is given. On Metal5 the
channel under the line buffers averaged 0.76 of the tracks (0.65 in r14) and
the channel under lane 0's pair 0.50 (0.49). The east strip beside the
keep-out rose from 0.04 to 0.07 on Metal5 and from 0.38 to 0.50 on Metal3,
and the band under the keep-out from 0.06 to 0.15 on Metal3, since the
region below the keep-out is 34 um shorter. Every other region was within
0.1 of r14.

Placement picture
-----------------

A map of cell area per 20 um bin on the placed database shows the same
layout as r13: the cells at about 0.6 to 0.8 of their bins in the table
band, along the lane bands west of the event RAM pairs, in the columns
beside the pairs and in a block south of lane 3's pair, which now reaches
the core's south edge (206 um below the pair, against 240 um). The east
region below the keep-out holds the head link registers along the east edge
and little else, as in r13. The bins over 0.9 of their area numbered 161
(r13: 144).

Not run
-------

Detailed routing, the ECO, the finish and the sign-off were not run on this
outline, so the final utilization, the IR drop from the new source points and
DRC are not known. At r13's final area the core gives 52.86%. The
placement, tree and route maps and the guide count came from scratch
sessions in the build folder and are not part of the flow.
