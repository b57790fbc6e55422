Run r34: the lifted tree with img_clk beside the FIFO, to global route
=====================================================================

Run r34 took branch ``x-b`` through ``make global-route`` from a clone whose
Makefile was set to 3 threads, so every stage ran again from synthesis, and
none of its figures is a release figure. Each ``5_1_grt.odb`` was read by
``scripts/report_clock_route.tcl`` and by the same steps with ``img_clk`` in
place of ``clk_core`` and the utilization as ``scripts/check_clock_tree.tcl``
counts it, outside the repository. Timing is at the slow corner with the
SDC's derates, on global-route parasitics.

Trials
------

.. list-table::
   :header-rows: 1

   * - figure
     - t1 (77845a5)
     - t2 (4098b80)
   * - change
     - the tree of run record r32 (cfad0d6), and ``img_clk``'s pad moved from
       the south end of the west side to between ``img_data[8]`` and ``[9]``,
       beside the image FIFO's rows
     - t1 with the tree builder's dummy loads left out
       (``-dont_use_dummy_load``) and antenna guard diodes from 80% of the
       bare ratio instead of 70%
   * - ungated medians after the lifts, placement (ns)
     - ``clk_core`` 2.126, ``img_clk`` 1.240
     - ``clk_core`` 2.125, ``img_clk`` 1.239
   * - ``clk_core`` sinks after the delay pass, placement (ns)
     - 2.406 to 2.673, 207 leaf and 399 tree delay buffers
     - 2.412 to 2.895, 13 leaf and 84 tree delay buffers
   * - ``img_clk`` sinks after the delay pass, placement (ns)
     - 1.545 to 1.795, 18 leaf and 33 tree delay buffers
     - 1.558 to 1.784, 0 leaf and 2 tree delay buffers
   * - ``clk_core`` registers at global route (ns)
     - 2.119 to 2.465, skew 0.346; SRAM clock pins 2.181 to 2.296
     - stopped before global route
   * - ``img_clk`` registers at global route (ns)
     - 1.440 to 1.702, skew 0.261
     -
   * - utilization at global route
     - 53.00% (939,975 um2 of cells)
     -

Against r32's t1 (the same tree with the pad at the south-west corner, at
global route on r29's placement) the ``img_clk`` arrivals moved from 1.599 to
1.877 ns to 1.440 to 1.702 ns. t2 was stopped after the tree stage, since
its latest ``clk_core`` sink came 0.22 ns later than t1's.

img_clk path
------------

The latest ``img_clk`` pin at global route in t1 was
``u_image_fifo.g_row[10].row_data[47]``. Its clock, from the port, with the
early derate of a capture path::

  img_clk (in)                 0.218
  u_pad_img_clk/p2c            0.126  (sg13g2_IOPadIn)
  clock_entry_img_clk          0.149  (sg13g2_buf_16, fanout 8)
  clock_gate_lift23            0.172  (sg13g2_buf_8)
  g_row[10].u_row_gate.u_gate  0.338  (sg13g2_slgcp_1, 0.339 ns output slew)
  clkbuf_0 of row_clk          0.230  (sg13g2_buf_16, fanout 2)
  clock_split                  0.163  (sg13g2_buf_16, fanout 8)
  leaf buffer                  0.163  (sg13g2_buf_16, fanout 5)

The pad and entry buffer take 0.49 ns and the lift 0.17 ns. The row gate and
its three levels take 0.89 ns: a row of 66 registers needs nine leaf buffers,
one more than a gate can drive, so the builder put a root buffer below the
gate.

Area
----

Cells at t1's global route, by the name prefix of the step that made them:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - placement repair ``place*``, ``sg13g2_buf_1``
     - 4,368
     - 31,701
   * - placement repair ``place*``, larger buffers
     - 615
     - 8,907
   * - fanout repair ``fanout*``
     - 1,260
     - 9,160
   * - hold ``hold*``, ``sg13g2_dlygate4sd3_1``
     - 613
     - 10,010
   * - antenna guard diodes
     - 1,971
     - 10,729
   * - tree builder dummy loads ``clkload*`` (604 ``sg13g2_inv_1``)
     - 674
     - 4,674

The antenna report of t1's global route, rated as the guard rates it, had
2,115 gates over 70% of the bare ratio, 1,962 over 75%, 1,790 over 80%,
1,630 over 85% and 1,485 over 90%.

Result
------

The pad move takes about 0.17 ns off ``img_clk`` at global route, and
``img_clk`` stays above its 1.5 ns limit by about 0.2 ns there. The
utilization of 53.00% at global route leaves nothing for the route stage's
diodes and the ECO, which added 0.05 points in r29. The dummy loads stay,
since leaving them out moved the latest ``clk_core`` sink by 0.22 ns. The
guard threshold of 80% of the bare ratio still lies below r13's lowest
failing net (178 of 200), and takes about 325 gates off the guard.
Release run r35 builds 7c6d2ba, which keeps the dummy loads and the 80%
guard.
