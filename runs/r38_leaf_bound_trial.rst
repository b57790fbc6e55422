Run r38: a fixed bound for the leaf delay pass, at the tree stage
================================================================

Run r38 ran the tree and global-route stages of branch ``x-leaf`` (2a49a9e)
on a copy of release run r37's placement (``3_place.odb`` of 9a55a2d), by the
flow's own steps (``do-cts``, the three corner sessions of
``flow/cts_corner.tcl``, ``do-5_1_grt`` and ``flow/grt_repair.tcl``), on 3
threads and outside the stamped stages. None of its figures is a release
figure. Both runs' ``4_cts.odb`` were read by ``scripts/check_clock_tree.tcl``
(placement parasitics, slow corner), both ``5_1_grt.odb`` by
``scripts/report_clock_route.tcl`` (global-route parasitics, slow corner, the
SDC's derates), and cells were counted by name prefix with an ad hoc script
outside the repository.

Cause
-----

In r37 the leaf delay pass of ``flow/post_cts.tcl`` put 2,790
``sg13g2_buf_4`` into the ``clk_core`` leaves. Its bound was the larger of
0.05 ns before the median and 0.30 ns before the latest pin, both taken again
after each pass. Its log::

  post_cts: clk_core median arrival 2.307 ns, 4 trunk delay buffers
  post_cts: clk_core median arrival 2.647 ns, 2790 leaf delay buffers

A net just under the bound comes out of its buffer up to 0.13 ns above it, so
each pass raised the median that set the next pass's bound. In r33's routed
design the latest ``clk_core`` pin of ``make check-clock-tree``,
``u_lane0.u_event0.read_data[10]`` at 2.516 ns, sits behind four of these
buffers (passes 0, 1, 2 and 7), which take 0.55 ns of its clock path on the
sign-off's slow parasitics without derate.

Change
------

The trial keeps the latest pin of the first pass and a bound 0.30 ns below
it, and drops the median bound. Its log, one line a pass::

  post_cts: clk_core pass 0, median 2.306 ns, latest 2.840 ns, bound 2.540 ns, 1019 early leaf nets
  post_cts: clk_core pass 1, median 2.446 ns, latest 2.840 ns, bound 2.540 ns, 787 early leaf nets
  post_cts: clk_core pass 2, median 2.564 ns, latest 2.840 ns, bound 2.540 ns, 414 early leaf nets
  post_cts: clk_core pass 3, median 2.605 ns, latest 2.840 ns, bound 2.540 ns, 93 early leaf nets
  ...
  post_cts: clk_core median arrival 2.609 ns, 2342 leaf delay buffers
  post_cts: img_clk median arrival 2.310 ns, 128 leaf delay buffers

Figures after the tree stage
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r37 (main)
     - r38
   * - leaf delay buffers
     - 2,975 (43,183 um2)
     - 2,470 (35,853 um2)
   * - hold buffers of the tree stage
     - 585 (9,553 um2)
     - 541 (8,834 um2)
   * - cells, utilization
     - 957,502 um2, 53.48%
     - 949,316 um2, 53.25%
   * - ``clk_core`` pins
     - 2.543 to 2.851 ns, skew 0.308 ns
     - 2.507 to 2.851 ns, skew 0.344 ns
   * - ``img_clk`` pins
     - 2.303 to 2.478 ns, skew 0.175 ns
     - 2.170 to 2.402 ns, skew 0.231 ns

At global route:

.. list-table::
   :header-rows: 1

   * - figure
     - r37 (main)
     - r38
   * - cells, utilization
     - 972,469 um2, 53.88%
     - 965,114 um2, 53.68%
   * - ``clk_core`` pins
     - 2.291 to 2.591 ns, skew 0.299 ns
     - 2.221 to 2.600 ns, skew 0.379 ns
   * - worst setup, both corners loaded (``grt_repair``)
     - -3.100 ns, TNS -45.809 ns
     - -2.972 ns, TNS -39.790 ns

Both setup figures are the flow's view with both corners loaded, which
r37's routed sign-off does not share; its paths were not read here.
Placement parasitics read the tree late: r37's ``clk_core`` read 2.851 ns
here and 2.516 ns routed (r33, the same tree).

What limits it
--------------

The latest ``clk_core`` pins are the same in both: the registers behind the
gates of merge queue 2's entries 3 and 4 and of its head entry. On r38's
``4_1_cts.odb`` the pins spread as follows (ns)::

  median 2.597, 90% 2.647, 99% 2.701, latest 2.819
  u_merge.g_queue[2].g_entry[3].entry[*]   2.814 to 2.819
  u_merge.g_queue[2].g_entry[4].entry[*]   2.735 to 2.739
  u_merge.g_queue[2].head_entry[*]         2.712

The gate lift moved ``g_queue[2].g_entry[6]`` (0.391 of 0.462 ns) but not
these three gates. With the bound tied to them, the bulk still needs two or
three buffers a net to come within 0.30 ns, and insertion stays where these
branches put it. The bound alone takes 0.20 points of utilization off at global
route, where 0.93 points are needed after routing, moves no insertion delay,
and widens the ``clk_core`` skew at global route past its 0.35 ns limit, so
the trial was not routed.

In r37 the stages after the tree added 16,689 um2 of cells (global route's
antenna guard, about 10,400 um2, and the ECO's repairs), so the tree stage
must end near 52.5% for the routed design to meet 53%.
