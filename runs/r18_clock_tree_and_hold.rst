Clock tree with the SRAMs on the register tree, and hold one corner at a time
=============================================================================

These runs took the flow from synthesis to the end of the clock tree stage with
``make cts THREADS=4``, in a build folder of their own. Run A is commit 78d0cb8,
run B is f80b567 and run C is 4649976. None of them was routed, so every figure
below comes from placement parasitics at the tree stage and none is a sign-off
figure. For comparison, r13's tree database (a9bf6f3) was read by the same
one-corner sessions of ``flow/cts_corner.tcl``, on a copy.

Hold at one corner
------------------

The tree stage repaired hold in the same session as setup, with the slow and
fast views loaded together. In that session ``head_clk_div`` takes the slow
corner's latency up to its divider at the fast corner too, so the repair saw
misses of up to 2.36 ns on the head link that neither corner has alone. r13's
repair gave up there after 94 buffers, and r14's put in 1,107 with the reset
pins left out.

Hold is now repaired after the tree session, in one openroad session per
corner (``CORNERS=fast``, then ``slow``), each with that corner's views alone
and the flow's constraints. The procedure ``repair_hold_at_one_corner`` in
``flow/repair.tcl`` leaves no endpoint out. A third session at the typical
corner reports the clock pin slew. Read that way, r13's tree still missed hold
at the fast corner at 14 endpoints, worst -0.068 ns at the head link's data
pins, and the fast session mended it with 76 buffers.

SRAM clock pins
---------------

The tree builder put the 24 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) on
its macro tree with 177 other sinks, with an average sink wire of 2,464 um.
The post-tree script balanced them against the registers on placement
parasitics, where the long clock wires are slow. On r13's tree the SRAM pins
read 2.658 to 2.777 ns at the slow corner with up to 577 ps of slew, inside the
register band, but after routing they spread from 1.116 ns (``u_offset``) to
1.771 ns (``u_lane1.u_event1``), which failed the 0.35 ns skew limit.

``flow/pre_cts.tcl`` now takes the SRAM clock pins off their net before the tree
is built. After it, ``flow/post_cts.tcl`` gives each SRAM an ``sg13g2_buf_4``
under its pins, fed from the net that feeds the register leaf buffer nearest to
them (26 to 78 um away), so that each SRAM hangs at the depth of the registers
and on the same kind of short leaf wire. In run B the SRAM pins read 2.658 to
2.745 ns at the slow corner, inside the register band of 2.589 to 2.815 ns,
with at most 68 ps of slew.

With the SRAMs off the macro tree, four merge queue entry gates still trailed
the median by 0.33 ns, and the median no longer climbed towards them, so run A
read 0.393 ns of ``clk_core`` skew. The leaf delay pass now also lifts every
leaf net that lies more than 0.30 ns before the latest pin. Run B read 0.226 ns,
with 2,007 leaf delay buffers on ``clk_core`` against 259 in run A::

  check_clock_tree: clk_core       7066 pins, arrival 2.589 ns (u_core.u_lane3.g_fill[27].count[6]$_DFF_PN0_/CLK) to 2.815 ns (u_core.u_merge.g_queue[1].g_entry[5].entry[18]$_DFF_PN0_/CLK), skew 0.226 ns
  check_clock_tree: PASS clk_core skew: 0.226 ns (limit 0.35 ns)

The placement parasitics do not tell the routed skew. A global route of each
tree database, read at the slow corner with global-route parasitics and without
derates, gave these arrivals (``clk_core`` registers and SRAM ``A_CLK`` pins):

.. list-table::
   :header-rows: 1

   * - database
     - registers (ns)
     - SRAMs (ns)
     - skew (ns)
   * - r13's tree
     - 2.698 to 3.311
     - 2.740 (``u_offset``) to 3.086
     - 0.613
   * - run C
     - 2.646 to 3.198
     - 2.817 to 3.076
     - 0.552

On r13 this view put ``u_offset`` first, as the routed design did (0.655 ns of
skew after routing). In run C the SRAMs stay inside the register band, and the
spread comes from the registers themselves, the latest being the read data
registers beside ``u_line_buffer1``. So the tree is balanced on placement
parasitics only, and the 0.35 ns limit after routing is not shown to be met.

Port and SRAM hold misses
-------------------------

``head_data[12]``. Its delay cell was in r13's tree database and gone from the
database after the repair at global route, and sign-off read -0.113 ns of
output hold at that pad at the fast corner. The 32 delay cells are now set
``dont_touch``. The fast session also reads the output hold at the
``head_data`` ports, which the flow's constraints keep out of repair, and puts
a second delay cell on each pad that keeps less than the 0.05 ns margin. In run
B the worst pad kept 0.001 ns, and in run C two pads took a second cell::

  cts_corner: fast: 2 head_data pads delayed, output hold now 0.079 ns

``img_data[2]`` in the shift mode. The delay cell behind the pad drove the whole
wire to both loads (0.29 pF, 0.88 ns at the fast corner at the tree stage). The
repair at global route buffered that wire, the cell then took 0.44 ns, and
sign-off read -0.139 ns at ``u_tables.hold_data[2]``. The cells now stand at
each load that misses, one chain per load, and every pass adds one cell to each
load that still misses.

``A_BIST_ADDR[5]``. The path from ``u_mbist.address_pipe[5]`` met hold with
0.160 ns at the fast corner on r13's tree and missed by 0.016 ns after routing,
where its data path took 0.47 ns against 0.67 ns at the tree. The SRAM's clock
came from the macro tree, whose delay after routing did not follow the
estimate. The SRAMs hang on the register tree now, and the fast session repairs
every SRAM input to the 0.05 ns margin (0.045 ns worst in run B).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - r13's tree
     - run A
     - run B
     - run C
   * - hold buffers (fast + slow session)
     - 94 in the two-corner session, then 76 + 0
     - 576 + 5
     - 559 + 1
     - 559 + 1
   * - hold WNS, fast alone, after repair (ns)
     - -0.068 before the 76
     - 0.048
     - 0.045
     - 0.045
   * - head link data pins, hold at fast (ns)
     - -0.068
     - 0.071
     - 0.050
     - 0.050
   * - ``head_data`` output hold at fast (ns)
     - 0.041
     - 0.001
     - 0.001
     - 0.079 (two pads took a second cell)
   * - setup WNS / TNS, slow alone (ns)
     - -0.263 / -6.76
     - -0.354 / -1.78
     - -0.375 / -5.06
     - -0.375 / -5.06
   * - worst SRAM read path setup, slow (ns)
     - 0.166
     - 0.355
     - 0.359
     - 0.359
   * - ``clk_core`` skew, ``check_clock_tree.tcl`` (ns)
     - 0.236
     - 0.393
     - 0.226
     - 0.226
   * - worst clock pin slew at typical (ps)
     - 377.5 (57 pins over 150)
     - 85.7
     - 99.6
     - 99.6
   * - leaf delay buffers, ``clk_core`` / ``img_clk``
     - 1,299 / 157
     - 259 / 152
     - 2,007 / 152
     - 2,007 / 152
   * - input pad delay cells
     - 67
     - 112
     - 114
     - 114
   * - utilization (%)
     - 50.48
     - 50.36
     - 50.91
     - 50.91

In run A, 156 of the 581 hold buffers sit ahead of SRAM inputs, whose hold
time is about 0.32 ns at the fast corner, and 137 ahead of the head link
registers on ``head_clk_div``, which arrives about 2 ns after ``clk_core`` at
the slow corner.

Not run
-------

Global and detailed route, the ECO and sign-off were not run on these
databases, so the routed SRAM skew, the clock pin slew on extracted wires and
the three hold misses above are not yet confirmed. The setup misses at the tree
stage of run C, at the slow corner alone, end at ``u_phase.position[35]``
(-0.37 ns) and at the ``img_ready`` output (-0.35 ns), and neither was traced
further. The ECO still repairs hold in its
two-corner session with ``repair_hold_outside_head_reset``.
