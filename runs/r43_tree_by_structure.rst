Run r43: a clock tree balanced by its structure
===============================================

Release run r39's tree met both skew limits but missed utilization (53.93%
against 53%) and both insertion delays. Run r38 found that the leaf delay
pass raises every early leaf net towards the latest sink. Run r43 reads the
tree that the tree builder leaves, before and after each step of
``flow/post_cts.tcl``, and replaces the leaf delay pass with steps that
remove the late sinks at their cause and delay early subtrees once, at their
top.

All figures here are arrivals at the slow corner on placement estimates
(``arrival_max_rise``), read in a scratch build of the tree stage on the clean
build's ``3_place.odb`` (49d48dd, 12 threads), by scripts outside the
repository, on 2 threads. They are not the routed figures that
``make check-clock-tree`` judges.

The tree as built
-----------------

Before any step of ``flow/post_cts.tcl`` the ungated ``clk_core`` registers
arrive at 1.85 to 2.26 ns, spread by the depth of each band's tree. The gated
registers arrive later: 2.49 to 3.07 ns behind the lane drain gates, 2.20 to
2.83 ns behind the fill gates and 2.39 to 2.84 ns behind the merge queue
gates. For ``img_clk`` the ungated registers arrive at 1.58 to 1.62 ns and
the 16 FIFO rows at 2.25 to 2.35 ns.

Each gate of the 192 drives exactly one ``sg13g2_buf_16``, the root of its
gated tree, which the tree builder places among the gate's sinks, 12 to
292 um from the gate. The ``sg13g2_slgcp_1`` then drives that wire itself:
0.28 to 0.45 ns from CLK to GCLK. Below the root each gated tree has a second
level of leaf buffers.

The old steps lifted 62 late gates up the tree, added 4 trunk delay buffers
and then 2,790 leaf delay buffers, which raised the ``clk_core`` median from
2.307 to 2.647 ns (the clean build's tree stage log).

Steps tried
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result at the tree stage
     - kept
   * - root buffer of each gated tree moved beside its gate
     - the lift step then moves 30 gates where it moved 62; ``img_clk``
       median 2.310 to 2.138 ns
     - yes
   * - subtree delay pass, bound taken again after each pass
     - each ``sg13g2_buf_2`` takes up to 0.14 ns where 0.08 ns was assumed, so
       each pass raised the latest sink and the next pass's bound: 2.66 to
       3.43 ns in 16 passes
     - no
   * - subtree delay pass, bound taken once before the first pass
     - 99 to 118 buffers; ``clk_core`` 2.33 to 2.68 ns, since sinks on a net
       beside a later branch could not be delayed
     - yes
   * - gate feed buffers: a gate whose ancestor nets are full shares the
       earliest branch of one of them through a new ``sg13g2_buf_16``
     - the latest sink rose from 2.659 to 2.693 ns (eight merge queue gates on
       one feed) and 2.745 ns (two gates a feed), since the feed sits at the
       branch, away from the gates
     - no
   * - early sinks beside later branches delayed as one group
     - 150 buffers; ``clk_core`` 2.440 to 2.683 ns (skew 0.243 ns),
       ``img_clk`` 2.001 to 2.123 ns
     - yes

The kept steps are commits 845661a, fe850e1 and 3125269. The tree stage's
setup repair moved to its slow session in the same commits (run record r42).

At global route
---------------

The version of fe850e1 (without the grouped delay) was taken through global
route in a build folder that took the clean build's results up to placement,
and the kept version (3125269) is release run r44's own global-route
database. ``scripts/check_clock_tree.tcl`` on each ``5_1_grt.odb``, on
placement estimates since the design has no wires yet:

.. list-table::
   :header-rows: 1

   * - figure
     - r39's tree (clean build of 49d48dd)
     - fe850e1
     - 3125269 (r44)
   * - utilization
     - 53.88%
     - 52.70%
     - 52.71%
   * - ``clk_core`` skew / latest arrival (ns)
     - 0.316 / 2.859
     - 0.394 / 2.695
     - 0.293 / 2.725
   * - ``img_clk`` skew / latest arrival (ns)
     - 0.175 / 2.478
     - 0.154 / 2.197
     - 0.154 / 2.197
   * - setup WNS / TNS after the stage's repair, slow corner (ns)
     - -0.571 / -7.864 (run r42)
     - -0.248
     - -0.340 / -2.642
   * - tree stage hold buffers, fast and slow sessions
     - 564 and 21
     - 144 and 413
     - 136 and 397
   * - subtree delay buffers
     - none (2,974 leaf delay buffers)
     - 99
     - 151

r39's tree read 2.859 and 2.478 ns here and 2.516 and 2.030 ns routed and
extracted, so the routed figures lie about 0.35 to 0.45 ns below these.

With the slow session first, the slow corner's hold misses come before any
fast-corner buffer: 299 endpoints, down to -1.815 ns at the ``head_clk_div``
registers (launched by ``clk_core`` registers, captured 2.1 ns after the
divider's own clock pin) and -0.638 ns at the SRAM data inputs. The two
sessions together put in 533 hold buffers (8,704 um2), where the old order
put in 585 (9,553 um2).

``img_clk``
-----------

The ``img_clk`` pad sits at the south end of the west edge, and its entry
buffer at the core's corner (360, 363 um), while the image FIFO was placed at
y 1,243 to 1,678 um, beside the middle of the image data pads. On the old
tree a FIFO register's clock path at the slow corner reads 0.438 ns to the
pad's core pin, 0.168 ns through the entry buffer, 0.499 ns over the wire to
the tree's root near the FIFO, about 0.27 ns down to the row gates (1.37 ns
at CLK), the gate, the gated root and the leaf buffer. The tree below the
root cannot lose a level: 66 registers behind each row gate need nine leaf
nets under the fanout limit of 8, so the gate's tree has two levels. Moving
the gated roots beside the gates took 0.17 ns off; the remaining miss is set
by the distance from the pad to the FIFO.

Not tried
---------

A placement region for the image input and FIFO beside the ``img_clk`` pad,
which would take most of the 0.5 ns wire out of every ``img_clk`` path, was
not run. It moves the FIFO below the plan's starting range (west edge, y 200
to 1,300 um from the core's corner) and changes every stage from global
placement on.
