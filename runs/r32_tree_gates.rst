Run r32: late clock gates and the delay pass
============================================

Run r32 took r29's placement (``3_place.odb`` of 3c5769f) through the ORFS
steps of the cts and global-route stages by hand, with the variables of the
Makefile's recipes but 3 threads, as run record r26 describes. Each
``5_1_grt.odb`` was then read by ``scripts/report_clock_route.tcl``, and in
the same session by a few lines outside the repository (they print as
``report_trial``) that read ``img_clk`` and the utilization the way
``scripts/check_clock_tree.tcl`` does. Every figure at global route
is from global-route parasitics at the slow corner without derates, and none
is a sign-off figure. The reference is r29's own ``5_1_grt.odb`` (3c5769f's
tree, built on 12 threads), read the same way. A start of 3c5769f on 3
threads gave r29's log lines exactly (median 2.307 ns after the taps, 2,790
leaf delay buffers) before it was stopped.

Cause
-----

The delay pass of 3c5769f held every leaf net within 0.05 ns of the median
and 0.30 ns of the latest pin. The latest pins lay behind clock gates, and the
pass raised the median at placement from 2.307 to 2.647 ns with 2,790
``sg13g2_buf_4``. The gates could not move up, because every ancestor net was
at the fanout limit of 8, the net of the trunk tap too once a few gates had
taken it. For ``img_clk`` the pass worked the wrong way round: 1,056 of its
1,190 registers sit behind the 16 FIFO row gates, so the median lay in the
gated rows, the 134 ungated registers were delayed up to them, and r29 read
its latest pin on ``u_image_in`` at global route::

  report_trial: img_clk 1190 pins, 1.927 ns (u_core.u_image_fifo.g_row[13].row_data[25]$_DFF_PN0_/CLK) to 2.122 ns (u_core.u_image_in.entry_data[46]$_DFFE_PN0P_/CLK), skew 0.194 ns

Changes
-------

cfad0d6 changes two steps of ``flow/post_cts.tcl``:

- A gate is late against the median of the registers that no gate drives.
  A late gate that finds no ancestor net within 50 ps of its excess gets a
  lift buffer, an ``sg13g2_buf_8`` beside it fed from the net of its trunk tap
  or clock entry buffer, which later late gates within 400 um share. On r29's
  placement 29 lifts went in, 23 for ``clk_core`` and 6 for the FIFO rows.
- The delay pass takes the latest sink once, before its first pass, and holds
  every sink within a window below it. Where every sink below a tree buffer or
  gate lies below the window, one buffer goes in ahead of that buffer or gate,
  so a gate that a lift has made early is delayed at its own CLK pin. The
  median no longer sets the bound.

The trunk, the taps, their balancing and the SRAM hook-up are as before.

Trials
------

.. list-table::
   :header-rows: 1

   * - figure
     - r29 (3c5769f)
     - t1 (cfad0d6)
     - t2 (27ea88b)
     - t3 (cf7843e)
     - t4 (1b8872c)
   * - change
     - reference
     - lifts, ungated median, delays at subtree tops, 0.25 ns window
     - t1 with every gate able to reach a lift, 0.22 ns window
     - t1 with a 0.22 ns window
     - t1 with a delay for several loads beside the net's driver
   * - ``clk_core`` delay buffers (leaf and tree)
     - 2,790 and none
     - 222 and 350
     - 248 and 461
     - 242 and 443
     - 220 and 356
   * - ``img_clk`` delay buffers (leaf and tree)
     - 185 and none
     - 18 and 31
     - 18 and 54
     - 18 and 54
     - 20 and 37
   * - cell area (um2)
     - 972,469
     - 938,542
     - 941,024
     - 940,313
     - 938,785
   * - utilization
     - 53.88%
     - 52.96%
     - 53.03%
     - 53.01%
     - 52.97%
   * - ``clk_core`` arrivals (ns)
     - 2.291 to 2.591
     - 2.098 to 2.413
     - 2.110 to 2.466
     - 2.126 to 2.480
     - 2.115 to 2.438
   * - ``clk_core`` skew (ns)
     - 0.299
     - 0.315
     - 0.356
     - 0.354
     - 0.323
   * - ``img_clk`` arrivals (ns)
     - 1.927 to 2.122
     - 1.599 to 1.877
     - 1.620 to 1.863
     - 1.635 to 1.864
     - 1.606 to 1.877
   * - setup WNS / TNS after the repair, slow alone (ns)
     - -0.513 / -7.030
     - -0.464 / -7.447
     - -0.502 / -7.090
     - -0.530 / -5.696
     - -0.438 / -5.558
   * - setup WNS / TNS in the repair's log, both corners (ns)
     - -3.100 / -45.809
     - -3.075 / -44.927
     - -3.055 / -45.192
     - -3.079 / -44.063
     - -3.070 / -43.337
   * - hold buffers, fast + slow session
     - 564 + 21
     - 553 + 11
     - 537 + 11
     - 537 + 11
     - 550 + 10

The utilization is taken at global route, before the route stage's diodes
and the ECO, so it is not comparable with r27's routed 53.79%. Against r29's
own global route, t1 has 33,927 um2 less cell area (0.92 points).

The ends of the spread at global route are gated groups in every trial. The
lane 1 drain gates took the same lifts in t1, t2 and t3, which brought back
0.48 to 0.49 ns of excesses up to 0.82 ns, and in t2 and t3 their registers
were the latest pins::

  report_clock_route: clk_core registers  7168 pins, 2.126 ns (u_core.u_lane3.g_fill[9].count[8]$_DFF_PN0_/CLK) to 2.480 ns (u_core.u_lane1.drain_end[154]$_DFF_PN0_/CLK)

The earliest pins were lane fill counters whose gates hang on lifts
(``u_lane0.g_fill[18]`` in t1). The 0.22 ns window of t3 did not narrow the
skew. Its delay pass took the latest sink at placement from 2.638 to
2.682 ns while it inserted 685 buffers (572 in t1), and at global route the
latest pin moved from 2.413 to 2.480 ns. 02f4699 took the tree back to
cfad0d6 after t2, and t3 and t4 each change cfad0d6 in one place. t4's setup TNS
was 1.9 ns less negative than t1's, with its clock figures within 0.03 ns of
t1's.

Result
------

4cb1e6e keeps cfad0d6's tree. Against r29 at global route it takes
0.92 points of utilization, 0.178 ns of ``clk_core`` and 0.245 ns of
``img_clk`` insertion delay off, with setup at the slow corner 49 ps better
in WNS and 0.42 ns worse in TNS. The ``clk_core`` skew of 0.315 ns is
0.016 ns wider than r29's and above the 0.30 ns aimed at, the insertion
delay of 2.413 ns is above the 2.35 ns aimed at, and ``img_clk`` stays far
above 1.35 ns.

Tried at placement only
-----------------------

Three further sets of changes were tried in a session that ran the steps of
``flow/post_cts.tcl`` up to the timing report on the tree builder's own
database (``4_1_pre_repair_hold_setup.odb``, written with
``CTS_SNAPSHOTS=1``), with the slow corner's views and the SDC's derates.
Each started from 27ea88b's walk to the top net, and none was committed.

.. list-table::
   :header-rows: 1

   * - change (placement, derated, slow)
     - ``clk_core`` sinks (ns)
     - delay buffers
     - note
   * - cfad0d6, for comparison
     - 2.382 to 2.638
     - 572
     - median after the taps 2.298 ns
   * - lifts of gates that a tap net lift leaves over 0.1 ns late fed from the
       trunk net ahead of the tap, and lifts below a full tap net
     - not reached
     - not reached
     - median after the taps 2.486 ns, with 9 tap delay buffers
   * - lifts below a full tap net, and each leaf buffer more than 0.10 ns past
       the median moved up to an ancestor net
     - 2.491 to 2.743
     - 995
     - 56 lifts instead of 29, 70 of 278 late leaf buffers moved
   * - lifts from the tap nets alone, and late leaf buffers moved up
     - 2.637 to 3.035
     - 2,827
     - 95 of 310 moved, latest pin ``u_tables.u_offset.read_data[29]``

Lifts on the trunk nets slowed every tap. A leaf buffer moved up adds its
wire to an upper net, which the move itself does not time, and the other
loads of that net then came late.

img_clk
-------

The ``img_clk`` entry buffer sits next to its pad at the core's south-west
corner (360, 363 um), and the FIFO rows lie between y 1,257 and 1,672 um. At
placement in t1 the entry buffer's output switched at 0.605 ns and the lift
inputs at 0.914 ns, so the wire to the rows alone takes 0.31 ns, and a row's
gate and gated tree take another 1.25 ns from the lift's input. The lifts
brought the latest pin from 2.122 to 1.877 ns at global route, but 1.35 ns
needs the rows closer to the pad or a shallower row tree.

Not checked
-----------

No trial was routed in detail or signed off, so the routed skew and
insertion delay, to which the specification's limits apply, are not known.
The fast and typical corners were read only in the hold sessions of the tree
stage, where the worst clock pin slew at typical stayed at 129.5 ps (128.3 ps
in r29). The shift and mbist modes were not read.
