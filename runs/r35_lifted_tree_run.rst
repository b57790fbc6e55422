Run r35: the lifted tree with img_clk beside the FIFO, routed and signed off
==========================================================================

Run r35 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
branch ``x-b`` at 7c6d2ba, with an empty build folder, on the Makefile's 12
threads. Branch ``x-b`` is main at ba8209d with four changes:

- the tree of run record r32 (cfad0d6): lift buffers for late clock gates
  and a delay pass that holds every sink within 0.25 ns of the latest one;
- ``img_clk``'s pad between ``img_data[8]`` and ``[9]``, beside the image
  FIFO's rows (run record r34);
- antenna guard diodes at global route for gates over 80% of the bare ratio
  instead of 70%;
- no designed clock offset (``SKEW_EARLY`` is ``none``).

The first ECO stopped at its start on 29 lift nets that had their buffers'
names (``clock_gate_lift<n>``), whose SPEF nodes the timer would read as
pins. c58bdff names them ``<buffer>_clk``, the clone was fast-forwarded to
it, and ``make`` ran the tree stage and everything after it again. The
synthesis, floorplan and placement stages ran at 7c6d2ba, whose inputs
c58bdff keeps. The branch is not merged into main.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - at placement, ``clk_core`` sinks 2.406 to 2.673 ns with 207 leaf and
       399 tree delay buffers, ``img_clk`` 1.545 to 1.795 ns; the same figures
       as trial t1 of r34 on 3 threads
   * - global route
     - no overflow; worst setup slack -3.048 ns after the repair, in its
       two-corner view (r29: -3.100 ns)
   * - route
     - 0 violations in 19 min 35 s, 7 antenna nets
   * - ECO, setup pass (both corners)
     - diodes on the 7 antenna nets; slow setup read -2.120 ns before in the
       two-corner view
   * - ECO, hold pass at fast
     - hold -0.024 ns before and -0.057 ns after its route, at
       ``img_data[1]`` to ``u_image_in.input_data[1]``; two antenna rounds
   * - ECO, hold pass at slow
     - setup -0.232 ns before and +0.050 ns after, hold +0.065 ns
   * - ``skew-eco``
     - no designed offset, the ECO's database passed through
   * - finish
     - GDS with seal ring and fill

Sign-off
--------

The full ``signoff run`` ended in **SIGNOFF FAIL** (``runs/r35_signoff.txt``)::

  SIGNOFF FAIL fsc_chip (not signed off): 26 passed; failed: routing, lvs, parasitics, slack; not applicable: frozen, rebuilt, levels, record

DRC passed with 0 violations. The checks that failed:

- ``parasitics``, ``routing`` and ``lvs``: one net open, ``eco_long_net319635``
  (in two pieces in LVS), where
  ``eco_antenna_guard85/A`` on Metal1 at (1151.065, 780.555) um does not reach
  the net's driver. The ECO's hold pass at fast put this guard diode on the
  net and routed it. The slow pass then placed 8 guard diodes of its own
  with the same name prefix, and ``antenna_guard`` locked every cell but
  those whose names carry the prefix while it legalized them, so the fast
  pass's diode moved from (1152.00, 782.46) to (1150.56, 778.68) um, away
  from its routed wire. a5803d9 on main locks every cell but the diodes of
  the call itself. It has not been in a layout yet.
- ``slack``: hold in shift mode, -0.057 ns at fast and -0.015 ns at typical,
  from ``img_data[1]`` to ``u_image_in.input_data[1]`` (1 of 18,682
  endpoints). With the pad in the middle of the west side, ``img_clk``
  reaches the input registers at the south end later (0.656 ns at fast in
  the flow's view) than from the old pad beside them. The ECO's fast pass
  ended with this miss after its route, and no later pass repairs hold at
  the fast corner.

Clock tree
----------

``make check-clock-tree`` on r35's final database (routed, extracted at
1.12 x C):

.. list-table::
   :header-rows: 1

   * - item
     - r35
     - r33 (r29's tree)
     - limit
   * - utilization
     - 53.00% (939,997 um2 of cells, 75 um2 over)
     - 53.93%
     - 53%
   * - ``clk_core`` skew
     - 0.386 ns
     - 0.280 ns
     - 0.35 ns
   * - ``clk_core`` insertion delay
     - 2.384 ns
     - 2.516 ns
     - 2.5 ns
   * - ``img_clk`` skew
     - 0.223 ns
     - 0.177 ns
     - 0.35 ns
   * - ``img_clk`` insertion delay
     - 1.609 ns
     - 2.030 ns
     - 1.5 ns

``clk_core`` now runs from 1.998 ns (``u_lane3.g_fill[7].count[7]``, behind
a lifted fill gate) to 2.384 ns (``u_line_buffer.entry_data[0]``), so the
lifts that took the insertion delay under its limit widened the skew past
its own. ``img_clk`` runs from 1.386 ns to 1.609 ns at
``u_image_fifo.g_row[13].row_data[44]``: the row gate and its three buffer
levels (run record r34) still stand between the lift and the FIFO's
registers.

Other figures
-------------

The sign-off read setup +0.050 ns, 939,997 um2 of cells, 51.03 mW of power
(clock 15.30 mW) against r33's 58.73 mW (clock 22.99 mW), worst clock pin
slew 114.4 ps at typical and 0.237% of IR drop. ``make check-clock-tree``
counted 41.3 pF of wire on 1,888 tree nets, against 26.5 pF on 1,917 in
r33. The other project checks (scan shift, reset unknowns, supply EM, spare
cells, decap sites, seal ring) passed on r35's final database.

Result
------

r35 is the third attempt at the clock tree targets after r28 and r32, and
the first that was routed and signed off. It meets the ``clk_core``
insertion delay and comes within 75 um2 of the utilization limit, but
misses the ``clk_core`` skew, which r29's tree met, and still misses the
``img_clk`` insertion delay by 0.109 ns. Its sign-off failed on the open
guard diode and the shift-mode hold at ``img_data[1]``. Main keeps r29's
tree, and release run r33 stays the signed-off layout.
