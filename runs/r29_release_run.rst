Release run r29
===============

Run r29 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
3c5769f, with an empty build folder, on the Makefile's 12 threads. Its full
``signoff run`` ended in **SIGNOFF PASS** (``runs/r29_signoff.txt``)::

  SIGNOFF PASS fsc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The clone was fast-forwarded three times while the run went on, each time
before the stage that the new commits change, and ``make`` kept every stage
whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run at it
   * - 3c5769f
     - pad buffers, tap net names, odd ``head_data`` stagger
     - synthesis to the tree, then the global route again after ``make`` was
       stopped by a process kill meant for run r27, whose command line
       matched
   * - 47cb2f8
     - ECO guard step skipped with no net to route
     - global route, route, ECO, finish, first sign-off
   * - 5201a11
     - pending rows of the first sign-off removed, the ``skew-eco`` stage
     - ``skew-eco``, finish, the sign-off above, ``make checks``

Between 3c5769f and 5201a11 no input of the stages up to the ECO changed, so a
clean clone of 5201a11 gives the same stages on 12 threads. CI was not run on
5201a11 itself.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - tree
     - 4 trunk delay buffers, 2,790 ``clk_core`` and 185 ``img_clk`` leaf
       delay buffers, 96 stagger cells; 564 hold buffers at fast and 21 at
       slow; worst clock pin slew at typical 128.3 ps
   * - global route
     - 0 overflow; -3.100 ns with both corners loaded, on the staggered
       ``head_data`` outputs, whose capture clock the two-corner view takes
       from the fast corner (the slow corner alone reads about -0.5 ns)
   * - detailed route
     - 21 minutes beside other runs, 0 violations, 2 antenna nets
   * - ECO
     - slow setup -0.334 ns before the slow passes and -0.041 ns after them;
       fast hold -0.163 ns before and -0.000 ns after (fast corner alone);
       0 routing and 0 antenna violations
   * - first sign-off (47cb2f8)
     - SIGNOFF FAIL: 25 passed; routing, lvs, parasitics and electrical
       failed only on pending rows under which nothing failed any more; slack
       open at -0.041 ns on 2 of 18,712 endpoints, ``u_phase.spare[32]`` to
       ``position[34]`` and ``position[32]``
   * - ``skew-eco``
     - one leaf delay buffer out, 0 routing and 0 antenna violations
   * - sign-off (5201a11)
     - SIGNOFF PASS

The designed offset
-------------------

The two misses of the first sign-off had one launch register, whose clock
arrived 0.35 ns after the capture registers' through three leaf delay buffers.
Run r31 (``runs/r31_eco_footprint.rst``) showed that the ECO's sizing could
not take the 41 ps. The eight registers on ``spare[32]``'s leaf net had at
least 0.40 ns of setup slack into them at the slow corner and 0.16 ns of hold
slack out of them at the fast corner, so the ``skew-eco`` stage clocks that
leaf net one buffer earlier, as the specification's "Designed clock offsets"
states::

  eco_skew: leaf_delay_clk_core_4_246720256 taken out, leaf_delay_clk_core_1_164519434 now drives leaf_delay_clk_core_4_246720255 (8 clock pins, u_core.u_phase.spare\[32\]$_DFF_PN0_ among them)
  eco_skew: 0 routing violations and 0 antenna violations

The worst setup path at the slow corner is now ``u_phase.active_increment[1]``
to ``position[34]`` at +0.036 ns (``runs/r29_worst_paths.rpt``).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow (func and mbist; shift)
     - +0.036 ns; +0.317 ns
   * - hold, fast (func and mbist; shift)
     - +0.031 ns; +0.001 ns
   * - DRC, LVS, antennas, routing
     - 0 violations; 26 of 26 items; 0 nets; 0 opens, shorts and markers
   * - power at the workload, IR drop
     - 58.73 mW; 0.331%
   * - worst clock pin slew at typical
     - 122.6 ps
   * - utilization (sign-off's figure)
     - 53.93%

The project's checks
--------------------

``make checks`` passed scan shift, unknowns after reset, supply EM, spare
cells and the seal ring, and failed two::

  check_clock_tree: FAIL utilization: 53.93% (limit 53.00%)
  check_clock_tree: FAIL clk_core insertion: 2.516 ns (limit 2.5 ns)
  check_clock_tree: FAIL img_clk insertion: 2.030 ns (limit 1.5 ns)
  check_decap_sites: FAIL missed: 8 sites without decap in 1 runs of 4 sites or more, widest 8 sites at (1850.40, 1942.92) um (at most 0)

``clk_core`` skew is 0.280 ns and ``img_clk`` skew 0.177 ns, both within
0.35 ns. The eight missed decap sites are those of the leaf delay buffer that
``skew-eco`` took out: the stage fills the freed sites with fill cells and
puts no decap there. The ``make checklist RUN=r29`` record meets 9 of 10
items (``doc/checklist.rst``). ``make handoff`` wrote all 20 views, listed
with their hashes in ``runs/r29_handoff_manifest.sha256``; the read-back
self-test was not run on them.

The odd ``head_data`` stagger
-----------------------------

Extracted at the fast corner, the earliest odd bit reaches its pad 1.28 ns
after the latest even bit. The switching decks took 1.25 ns and every gating
case passed (run record r30).

Not checked
-----------

A clean clone of 5201a11 was not built, and CI was not run at that commit.
