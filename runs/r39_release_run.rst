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

``signoff run`` ran from 16:30 to 18:04 UTC (DRC 5,402 s, LVS 2,764 s) and
ended in **SIGNOFF PASS** (``runs/r39_signoff.txt``)::

  SIGNOFF PASS fsc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

Every verdict line is r33's, apart from the check times. The figures of the
sign-off's report are r33's and r29's: setup +0.036 ns at the slow corner in
func and mbist (+0.317 ns in shift); hold +0.031 ns at the fast corner in
func and mbist and +0.001 ns in shift; 974,177 um2 of cells; 58.73 mW; 82,784
timed endpoints; 3,156,790 um of wire, none on TopMetal1 or TopMetal2; static
IR drop 0.331%; 0 DRC and 0 router violations. The worst path of each timing
report (``runs/r39_worst_paths.rpt``, ``make worst-paths RUN=r39``) is the
same path with the same slack as in r33's.

Beside it, ``make handoff HANDOFF_THREADS=3`` wrote the 20 hand-off views
from the final database at low priority (``runs/r39_handoff_manifest.sha256``,
written by ``make handoff``); the read-back passed on each corner's timing
model (103 timing arc sets each), and ``make handoff-readback-selftest``
found every one of its six planted faults. 16 of the 20 views are r33's byte
for byte. The three SPEF files differ, and each carries the date it was
written in its header; the GDS differs too, and the cause was not read.

Project checks
--------------

``make signoff`` runs ``make checks`` after the sign-off, since
``check-supply-em`` reads the sign-off's supply currents.

``make signoff`` ended with status 2, from ``check-clock-tree`` alone:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: every chain shifts its pattern through in exactly its length
   * - ``check-reset-unknowns``
     - PASS: every control output is known after reset
   * - ``check-clock-tree``
     - FAIL, as in r33: utilization 53.93% (limit 53%), ``clk_core``
       insertion 2.516 ns (limit 2.5 ns), ``img_clk`` insertion 2.030 ns
       (limit 1.5 ns); skews 0.280 and 0.177 ns pass
   * - ``check-supply-em``
     - PASS
   * - ``check-spare-cells``
     - PASS: 816 cells, farthest flip-flop 116.9 um
   * - ``check-decap-sites``
     - PASS: 737,531 of 770,936 free sites under decap (95.67%), 0 empty,
       0 sites without decap in a run of 4 or more
   * - ``check-seal-ring``
     - PASS

``make checklist RUN=r39`` wrote ``doc/checklist.rst``: 10 of 10 items met,
sign-off verdict PASS.

Mutants
-------

The ``mutants`` check passed with 28 of 30 caught in the whole draw (93.3%,
mutant 4 proved equivalent) and 17 of 20 in control logic (85%, none proved
equivalent), where r33's sign-off read 18 of 20 with one control mutant
proved equivalent. The fifth survivor is mutant 106 (``u_lane3.c_pass`` never
reset). Its equivalence proof ran under the sign-off's CPU limit of 20 s
(``prlimit --cpu=20``) and left an empty log, so it stopped at the limit on
this machine; it is listed as a survivor in the README.
