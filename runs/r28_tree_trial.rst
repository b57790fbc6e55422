Run r28: tree trials on r27's placement
=======================================

Run r28 took r27's placement through the tree and global-route stages with
``make global-route`` on the Makefile's 12 threads, in a build folder that
started as a copy of r27's up to ``3_place.odb``. It tried four changes to
the tree, to bring the ``clk_core`` and ``img_clk`` insertion delays and the
utilization under the specification's limits. Two went into main, two did
not. Every figure is from placement or global-route parasitics at the slow
corner, none from sign-off.

Trunk tap nets
--------------

Run r27's trunk taps and their output nets had the same names
(``clock_trunk_tap0`` to ``clock_trunk_tap5``). A SPEF names an inner node of
a net ``net:index`` and a pin ``instance:pin``, so the timer read the trunk
nets' inner nodes as pins of the tap instances and dropped the wire behind
them. ``make check-clock-tree`` on r27's routed database printed::

  [WARNING STA-1652] /tmp/check_clock_tree_hk1nzx.spef line 223908, pin clock_trunk_tap1:160 not found.

over 1,000 times, as did the ECO's own extraction. 395c7e9 names the tap
nets ``clock_band0`` to ``clock_band5``. The ECO now stops on any net that
shares its name with an instance (cd201a6). On r27's routed database it
fails as it should::

  CHECK FAILED: eco: 6 nets share their name with an instance, and their SPEF nodes would be read as pins: clock_trunk_tap0 clock_trunk_tap2 clock_trunk_tap1 clock_trunk_tap3 clock_trunk_tap4 clock_trunk_tap5

Clock pad buffers
-----------------

Each clock input pad drove the wire to the first tree buffer itself. At
placement in r27, ``img_clk`` left the pad with 0.90 ns of slew into
0.34 pF, and its first tree buffer took 0.69 ns. With an ``sg13g2_buf_16``
at the core's edge next to each pad (3fd26f6), the same stages read:

.. list-table::
   :header-rows: 1

   * - stage (placement, slow)
     - r27
     - r28
   * - ``img_clk`` pad, ``p2c``
     - 0.378 ns, 0.897 ns slew
     - 0.141 ns, 0.115 ns slew
   * - ``img_clk`` first register tree buffer out
     - 1.365 ns
     - 1.105 ns
   * - ``clk_core`` first trunk buffer out
     - 1.147 ns
     - 0.968 ns

Leaf delay bound and gate order
-------------------------------

The leaf delay pass of ``flow/post_cts.tcl`` delays every leaf net that lies
more than 0.05 ns before the median or 0.30 ns before the latest pin, and
takes both again after each pass. r27 put in 2,787 ``sg13g2_buf_4`` that way
(40,454 um2, 1.1 points of utilization), up to five in a row. Two changes
were tried. A bound fixed before the first pass at 0.25 ns before the latest
pin put in 2,744. The latest pins were merge queue entries behind their clock
gates, 0.53 ns after the median, whose gates had found every ancestor net full
(fanout 8)::

  LATE 2.840 u_core.u_merge.g_queue[2].g_entry[3].entry[21]$_DFF_PN0_/CLK

With the gates taken latest first, 2,334 buffers went in. 68 gates moved
up, and 102 found no net with room::

  post_cts: u_core.u_merge.g_queue\[2\].g_entry\[4\].u_gate.u_gate 0.424 ns late, no ancestor net with room

Global routing then read the tree as follows (``scripts/report_clock_route.tcl``
on each ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - figure (global route, slow)
     - r27
     - r28, both trials
   * - ``clk_core`` arrivals
     - 2.398 to 2.695 ns
     - 2.256 to 2.607 ns
   * - ``clk_core`` skew
     - 0.297 ns
     - 0.351 ns
   * - leaf delay buffers
     - 2,787
     - 2,334
   * - setup after the global-route repair
     - -0.480 ns, TNS -7.508 ns
     - -0.440 ns, TNS -6.113 ns

The skew rose above the 0.35 ns limit, with the earliest pin a lane fill
counter whose gate had been moved up, and the buffers fell by 16% only, so
neither change went into main. The tree of main is r27's with the pad buffers
and the tap net names. Its utilization stays above 53% until the late gated
branches come earlier, since every leaf net is raised towards them.

Not run
-------

No trial was routed in detail, and the odd head_data stagger cells of 3c5769f
were not in these trees.
