Second copy of the row settings, to global route
================================================

This run took the flow from synthesis to the end of global route with its
repair, in the flow variant ``rtlfix`` on 3 threads, at commit 7cea7eb with
the comment of ``flow/repair.tcl`` changed since. It carries three changes
that release run r13 (commit a9bf6f3) does not have:

- the sort control compares two local copies of the row settings (7cea7eb),
  for r12's slack report of -5.64 ns into ``stale_q``;
- the hold repair after the tree and in the ECO leaves out the 32 reset pins
  on ``head_clk_div``, whose misses exist only in the flow's two-corner view
  (8b45c81);
- the setup repair at global route and in the ECO strips chains of four or
  more rebuffer cells and repairs again without new buffers (8b45c81).

The run was not routed in detail, so none of its figures is a sign-off
figure, and the ECO changes were not run on it.

Synthesis
---------

Synthesis gave 36,618 cells against 32,512 in r13. The difference is ABC's
buffers, which the floorplan removes::

  rtlfix  [INFO IFP-0105] Number of instances: 36618
          [INFO RSZ-0026] Removed 6523 buffers.
  r13     [INFO IFP-0105] Number of instances: 32512
          [INFO RSZ-0026] Removed 2291 buffers.

After the floorplan the design has 30,095 cells against 30,221.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (a9bf6f3)
     - r14 (7cea7eb)
   * - tree stage, setup WNS / TNS, slow (ns, flow view)
     - -0.26 / -6.76
     - -0.37 / -2.37
   * - tree stage, hold buffers
     - 94, repair gave up at -2.36 ns
     - 1,107, repair ended at -0.89 ns
   * - tree stage, input-pad delay cells
     - 67
     - 73
   * - global route before repair, setup WNS / TNS (ns)
     - -8.06 / -206.0
     - -3.28 / -185.0
   * - global route after ``flow/grt_repair.tcl``, setup WNS / TNS (ns)
     - -1.09 / -43.1
     - -0.70 / -17.4
   * - rebuffer cells removed from chains at global route
     - (no stripping at global route)
     - 56
   * - overflow after the second global route
     - 0
     - 0

The global-route setup before repair is 4.8 ns better with the second copy
of the row settings. The hold repair of the tree stage, with the reset pins
left out, no longer stopped early and put 1,107 buffers in, most of them
ahead of the head link's data and scan pins, where the two-corner view reads
about 2.3 ns more hold miss than the fast corner alone (at most 0.07 ns
there, on r12's tree database). That delay is more than the fast corner
needs, and how much setup margin it takes on the head link's paths was not
read.

Not run
-------

Detailed route, the ECO, the final database and the sign-off were not run
on this variant. A detailed route on 3 threads was started and stopped after
two hours, still in its first iterations (17,755 markers after iteration 0),
to leave the cores to r13's sign-off. Whether ``stale_q`` meets setup after routing, and whether
the recovery miss at the head link's reset pins is gone, needs the next
release run.
