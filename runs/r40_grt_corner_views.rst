Run r40: the global-route figures, one corner at a time
=======================================================

Since release run r29 the global-route stage has reported about -3 ns of
setup after its repair, with both corners loaded (r37 and r39: -3.100 ns,
TNS -45.809 ns, hold -2.324 ns; trial r38: -2.972 ns), while the ECO that
follows the route ends within 0.05 ns of setup. Release run record r29
already put the figure down to the staggered ``head_data`` outputs, with
about -0.5 ns at the slow corner alone. Run r40 reads those paths, gives the
flow a report that loads one corner a session, and compares it with the
routed extraction.
No flow stage was run again and no figure here is a release figure.

Method
------

Release run r39's ``5_1_grt.odb`` and ``5_1_grt.sdc`` (the database after the
repair at global route) were copied into a build folder of their own and read
in three ways, each routing the database again with ``flow/fastroute.tcl``
and estimating from the global routes:

- as the stage's repair session reads it (both corners loaded, the flow SDC
  sourced again), by an ad hoc script outside the repository, on 3 threads;
- the same with one corner loaded, slow and then fast, on 1 thread;
- by ``make report-grt-corners`` (``scripts/report_grt_corners.tcl``, added
  here), which loads one corner a session, on the Makefile's 12 threads.

Findings
--------

With both corners loaded the worst setup paths at the slow corner are the
16 odd ``head_data`` outputs, -2.09 to -3.11 ns, each behind its six delay
cells of the head link's stagger. The path's capture clock ``head_clk`` is
the forwarded clock at its pad, and in the two-corner session its clock path
is timed with the fast corner's delays although the report names the slow
corner: 0.09 ns at the ``clk_core`` input against 0.22 ns, and 1.73 ns
through ``u_pad_head_clk`` against 4.04 ns with the slow corner alone. The
capture edge comes 3.86 ns early, and the one-corner view also credits
1.70 ns of clock reconvergence pessimism that the two-corner view does not. ``head_data[11]``::

  both corners loaded     required 12.08  arrival 15.19  slack -3.11
  slow corner alone       required 17.64  arrival 15.19  slack +2.45

At the fast corner the same fault turns round: the removal checks of the
``head_data`` registers' reset pins take ``head_clk_div``'s latency of the
slow corner and read -1.84 to -2.30 ns, and +0.16 ns and more with the fast
corner alone. This is the fault for which the tree stage and the ECO's hold
passes already load one corner a session (run records r09 and r18), and which
the sign-off tool's closing guide names for timing views. These paths make
up about 39 ns of the stage's TNS of -45.8 ns.

``make report-grt-corners`` on r39's database, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow
     - -0.513
     - -7.030
     - met
   * - fast
     - met
     - met
     - met (worst ``head_data[3]`` removal +0.16)

The 21 slow endpoints that fail are 20 ``u_phase.position`` bits (-0.18 to
-0.51 ns) and ``u_lane0.g_fill[11].count[9]`` (-0.00 ns), 21 of 82,784
endpoints: the ECO is left a few hundred picoseconds on well under 1% of
the endpoints.

Against the routed extraction
-----------------------------

The ECO's own report of r39's routed database before repair
(``5_3_fillcell.odb``, both corners loaded) reads the same fault: slow setup
WNS -2.318 ns, fast hold WNS -1.978 ns. The same database was read once more
with the ECO's slow extraction (``eco_before_slow.spef``, capacitance times
1.12) and the slow corner alone, by an ad hoc script outside the repository
on 1 thread: setup WNS -0.121 ns and TNS -0.548 ns, on 10 ``u_phase.position``
endpoints, with hold met. The global-route estimate of the slow corner alone
(-0.513 ns on the same ``u_phase.position`` bits) is 0.39 ns more pessimistic
than the extraction, against the aim of about 0.3 ns.

Left as it is
-------------

The repair at global route still runs with both corners loaded
(``flow/grt_repair.tcl``), so it works on the false ``head_data`` misses too:
its log reads -3.904 ns before the repair and -3.100 ns after, and the
paths that it changed there were not read. Moving it to one corner a session
changes the global-route stage and every stage after it, and was not tried.
The ECO's setup pass also loads both corners (its log reads -2.676 ns after
its repair, worse than the -2.318 ns before it; which paths moved was not
read), and was left as it is too. The ECO's hold passes load one corner
each. The stage's own figures stay in the runs table as they were read,
with this record beside them.
