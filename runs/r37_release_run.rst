Release run r37: the clean build of 9a55a2d, lost with its machine
==================================================================

Run r37 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
9a55a2d on the Makefile's 12 threads, with a build folder that started
empty. 9a55a2d is the first commit whose flow holds the antenna guard fix
a5803d9 together with r29's tree; release run r33 had not been built from
empty. The machine on which r37 ran was replaced before anything of its build
folder, log or ``runs/signoff.csv`` row was committed. This record holds only
what was read from the log while the run went on; nothing below can be read
again, and release run r39 repeats the build (``runs/r39_release_run.rst``).

Stages
------

The run was cut off in the ``skew-eco`` stage when its session stopped, and
was resumed by the same ``make signoff SIGNOFF_FLAGS=--record`` in the same
clone and build folder at the same commit. ``make`` kept the stages whose
content stamps matched (synthesis to the ECO) and ran ``skew-eco`` again.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 1.5
   * - floorplan
     - 1.0
   * - placement
     - 5.8
   * - clock tree
     - 11.1
   * - global route
     - 8.0
   * - detailed route
     - 18.9
   * - ECO
     - 45.8
   * - ``skew-eco`` (the rerun after the stop)
     - 9.5
   * - finish
     - 4.2
   * - ``signoff run``
     - about 76 (DRC 2,224 s, LVS 1,276 s)

The ECO's log figures were read equal to release run r29's. The ``skew-eco``
stage took out the leaf delay buffer ``leaf_delay_clk_core_4_246720256`` as
in r33 and ended with 0 routing violations and 0 antenna violations.

Sign-off
--------

The full ``signoff run`` ended in::

  SIGNOFF PASS fsc_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The sign-off's figures (setup,
hold, cell area, power, endpoints) were not read before the machine was
replaced, and are not compared here with r33's.

Project checks
--------------

``make checks`` was started after the sign-off. ``check-supply-em`` was read
as passing; the other checks' results were not read before the machine was
replaced. No hand-off views or checklist record were written from r37.
