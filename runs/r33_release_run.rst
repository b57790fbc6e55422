Release run r33
===============

Run r33 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
ba8209d on the Makefile's 12 threads. Its build folder started as a copy of
release run r29's, so ``make`` kept every stage up to the ECO, whose inputs
ba8209d does not change, and ran ``skew-eco``, finish, the full
``signoff run`` and ``make checks``. ba8209d changes only the ``skew-eco``
stage: it now places decap in the sites that the removed leaf delay buffer
frees, before it routes, where r29's stage filled them with fill cells after
routing. Its full ``signoff run`` ended in **SIGNOFF PASS**
(``runs/r33_signoff.txt``)::

  SIGNOFF PASS fsc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

Sign-off figures
----------------

Every figure that the sign-off writes to ``runs/signoff.csv`` is r29's:
setup +0.036 ns and hold +0.001 ns (shift mode, fast corner), 974,177 um2 of
cells, 58.732 mW, 82,784 timed endpoints. The ``skew-eco`` log reads
``0 routing violations and 0 antenna violations``, as in r29.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: every chain shifts its pattern through in exactly its length
   * - ``check-reset-unknowns``
     - PASS: every control output is known after reset
   * - ``check-clock-tree``
     - FAIL, as in r29: utilization 53.93% (limit 53%), ``clk_core``
       insertion 2.516 ns (limit 2.5 ns), ``img_clk`` insertion 2.030 ns
       (limit 1.5 ns); skews 0.280 and 0.177 ns pass
   * - ``check-supply-em``
     - PASS
   * - ``check-spare-cells``
     - PASS: 816 cells, 1.03% of the cell area, farthest flip-flop 116.9 um
   * - ``check-decap-sites``
     - PASS: 737,531 of 770,936 free sites under decap (95.67%), 0 empty,
       0 sites without decap in a run of 4 or more. r29 had 8 such sites.
   * - ``check-seal-ring``
     - PASS

The build was not started empty, so r33 shows the ``skew-eco`` fix on r29's
stages, not a clean build of ba8209d. A clean build of ba8209d should give
the same stages, since every input up to the ECO is r29's, and r29's own
stages up to the ECO ran from 3c5769f and 47cb2f8, whose stage inputs
ba8209d keeps. That clean build was not run.
