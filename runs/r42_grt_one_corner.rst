Run r42: repair at global route with one corner loaded
=======================================================

Run record r40 found that the global-route stage's own figures, read with
both corners loaded, hold false setup misses of up to -3.1 ns on the
staggered ``head_data`` outputs. Run r42 asks what those false misses cost
in cells, by repairing the same database once with both corners loaded and
once with the slow corner alone.

Both runs start from the same ``4_cts.odb``: a clean build of 49d48dd (r39's
stage inputs) on the Makefile's 12 threads. The two-corner run is that
build's own global-route stage. The one-corner run is the same stage with
``CORNERS=slow`` for ``flow/grt_repair.tcl`` (commit f10588d), in a build
folder of its own that took the clean build's results up to the tree stage.

Results
-------

Lines from ``5_1_grt_repair.log`` of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - slow and fast loaded
     - slow alone
   * - setup WNS / TNS before repair (ns)
     - -3.904 / -106.360
     - -3.904 / -69.261
   * - ``repair_design``
     - 127 buffers in 96 nets, 5 resized
     - 130 buffers in 100 nets, 6 resized
   * - setup repair
     - 120 buffers, 2 removed, pins swapped on 34 and 51 cells
     - 126 buffers, 3 removed, pins swapped on 35 and 38 cells
   * - setup WNS / TNS after repair (ns)
     - -3.100 / -45.809 as read; -0.513 / -7.030 at the slow corner alone
       (run r40 on r39's identical database)
     - -0.571 / -7.864
   * - hold WNS after repair (ns)
     - -2.324 as read
     - +0.177 (slow)

The false misses cost no cells. The stagger and delay cells ahead of the
``head_data`` pads are ``dont_touch``, so the repair found nothing to change
on those paths, and both runs added about 250 buffers elsewhere. The repair
with the slow corner alone ends 0.06 ns from the two-corner repair's result at
the slow corner.

The change is kept for what the stage reports: with one corner loaded its
figures are the true ones, and its TNS is no longer four fifths false
endpoints. The ECO's setup pass loads the slow corner alone for the same
reason (also f10588d), as its hold passes already did.

The tree stage
--------------

The tree stage repaired setup in its tree-building session, with both corners
loaded. In the clean build of 49d48dd that repair started at -3.197 ns on
``head_data[9]``, ended at -2.761 ns on ``head_data[7]`` with 36 buffers and
39 resized cells, and stopped with RSZ-0062, while its slow session read
-0.204 ns. The setup repair now runs in the tree stage's slow session, ahead
of that session's hold repair (commit 845661a). In run r43's tree it started
at -0.680 ns and ended at +0.023 ns with 3 buffers and 9 resized cells.

Not run
-------

The one-corner ECO setup pass has not been run alone: it first runs in
release run r44, with run r43's tree.
