Release run r39: the clean build, again
=======================================

Run r39 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
6c60795 on the Makefile's 12 threads, with a build folder that started
empty at 11:50:54 UTC. It repeats release run r37, whose records were lost
with its machine (``runs/r37_release_run.rst``): 6c60795 differs from r37's
9a55a2d only in run records, so every stage input is r37's. It ran on a
machine with 15 cores at 2.0 GHz, on which the stages took longer than r37's;
the global route and the route overlapped with the reads of run r40 (1 to 3
threads, and one 12-thread global route of about two minutes).

Stages
------

The times are those of the stage stamps in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (r37)
     - figures
   * - synthesis
     - 1.3 (1.5)
     -
   * - floorplan
     - 1.9 (1.0)
     -
   * - placement
     - 11.8 (5.8)
     -
   * - clock tree
     - 15.5 (11.1)
     -
   * - global route
     - 16.5 (8.0)
     - 0 overflow; after repair -3.100 ns setup, TNS -45.809 ns and -2.324 ns
       hold with both corners loaded, r37's figures; one corner a session,
       -0.513 ns at the slow corner and met at the fast corner (run r40)
   * - detailed route
     - 52.7 (18.9)
     - 0 violations
   * - ECO
     - 121.9 (45.8)
     - slow setup -0.334 ns before the slow passes and -0.041 ns after them
       (TNS -0.042 ns); fast hold -0.163 ns before and -0.000 ns after, fast
       corner alone; 0 routing and 0 antenna violations; release run r29's
       figures
   * - ``skew-eco``
     - 28.7 (9.5)
     - ``leaf_delay_clk_core_4_246720256`` taken out, as in r33 and r37; 0
       routing and 0 antenna violations
   * - finish
     - 29.1 (4.2)
     - sealed and filled GDS

Sign-off
--------

``signoff run`` began at 16:30 UTC. When this record was last written its
first checks had passed (``lock``, ``design``, ``size``, ``structure``,
``placement``) and the rest were running; its result is not in this record.
Beside it, ``make handoff HANDOFF_THREADS=3`` wrote the 20 hand-off views
from the final database at low priority (``runs/r39_handoff_manifest.sha256``,
written by ``make handoff``); the read-back passed on each corner's timing
model (103 timing arc sets each), and ``make handoff-readback-selftest``
found every one of its six planted faults. 16 of the 20 views are r33's byte
for byte. The three SPEF files differ, and each carries the date it was
written in its header; the GDS differs too, and the cause was not read. ``make checks`` runs after the sign-off, since
``check-supply-em`` reads the sign-off's supply currents.

The build folder stays under the build link of the clone. A later ``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone at a commit with the same
stage inputs, with this build folder, keeps every stage and runs the sign-off
and the checks alone.
