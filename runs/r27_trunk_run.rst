Run r27: the corridor trunk and the sizing ECO
==============================================

Run r27 is ``make signoff`` from a clean clone of 35ed0c1, whose flow stages
are those of main after release 1.0: the ``clk_core`` trunk down the corridor
of the macro rows (run record r26) and the ECO whose hold passes size cells
only and drop stray guard diodes. The build folder started as a copy of r25's,
so that synthesis, floorplan and placement, whose inputs had not changed, were
kept by their stamps, and the run began at the tree stage. It ran on the
Makefile's 12 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r25
     - r27
   * - tree, hold buffers at fast and slow
     - 607 and 10
     - 554 and 22
   * - tree, worst clock pin slew at typical
     - 128.8 ps
     - 128.3 ps
   * - global route, setup after repair (both corners loaded)
     - -0.839 ns, TNS -14.751 ns
     - -0.480 ns, TNS -7.508 ns
   * - global route overflow
     - 0
     - 0
   * - guard diodes at global route
     - 1,991
     - 1,864
   * - detailed route
     - 16.5 min, 0 violations, 2 antenna nets
     - 16.5 min, 0 violations, 1 antenna net
   * - routed, extracted, slow setup before the ECO
     - -1.089 ns, TNS -6.731 ns
     - -0.051 ns, TNS -0.141 ns
   * - routed, extracted, fast hold before the ECO (fast alone)
     - -0.301 ns
     - -0.073 ns

With the trunk in the corridor, the routed design before the ECO misses setup
by 51 ps, against r25's 1,089 ps.

The ECO's first start
---------------------

The setup pass dropped 40 guard diodes that stood 50 um or more from every
gate of their net, and the fast pass then stopped in its detailed route::

  [ERROR DRT-0222] Pin fanout21666/X is not visited by any guide
  Error: eco.tcl, 202 eco: detailed route stopped: DRT-0222

The setup pass's repair_design had given the new buffer ``fanout21666`` only
guard diodes to drive, since diodes count towards the fanout limit. With those
diodes dropped, its net ``net21665`` held the driver alone. d5b5dc3 removes
every buffer and inverter that drives nothing after the diodes go, keeping
spare cells and the tree's dummy loads, whose outputs are on no net. On the
setup pass's database it removes 5 buffers and leaves no single-pin net.
``make signoff`` was then started again, and kept every stage up to the route.

The second start
----------------

The setup pass repeated the first start exactly and removed the 5 unloaded
buffers. The fast pass repaired hold, routed in 13.7 minutes without a stop,
and found 2 antenna nets. Its antenna round then stopped openroad::

  [INFO GRT-0012] Found 2 antenna violations.
  Signal 11 received
   2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
   3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...
   4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, ...

The fast pass had dropped one diode earlier in the same session. That the
destroyed instance is what the router's antenna repair reached is likely but
not shown. 1dce04b drops stray diodes in the setup pass alone, which is the
only pass that buffers nets and which routes nothing in its own session, and
``make signoff`` was started a third time.

The third start
---------------

With no diode dropped in the fast pass, the fast pass routed again in 13.7
minutes, found 3 antenna nets, and its antenna round stopped with the same
segmentation fault in ``grt::RepairAntennas::setDiodeLoc``. The in-session drop
is therefore not the cause. What differs from r25, whose antenna rounds ran,
is that the setup pass destroyed 40 diodes and 5 buffers before it wrote its
database. The fault was not reduced further, and run r27 stopped here, before
its slow passes, the finish stage and the sign-off.

The cause and the fourth start
------------------------------

``repair_antennas`` names its diodes ``ANTENNA_<n>``. When its repair object
is made, it counts n up from 1 to the first name not in use, and from then on
counts on without looking. The setup pass had removed 40 diodes, nine of
them the router's (``ANTENNA_38``, ``40``, ``57``, ``59``, ``60``, ``62``,
``63``, ``96`` and ``199``), and the others on up to ``ANTENNA_203`` stayed.
The fast pass's first diode was therefore ``ANTENNA_38``, its second
``ANTENNA_39``, which was in use, so ``dbInst::create`` returned no instance,
and ``setDiodeLoc`` read its bounding box. f351190 renames the diodes
``ANTENNA_1`` to ``ANTENNA_<count>`` in order when each ECO pass reads its
database. On the setup pass's database it renamed 157 of 194.

``make signoff`` was started a fourth time at f351190. The setup pass
repeated, the fast pass routed, and its antenna round ran through::

  eco: 157 of 194 ANTENNA_ diodes renamed to close gaps in their numbering
  eco: antenna round 1, 0 nets break the antenna rules, 0 routing violations

The fast pass's hold buffers and routes took the slow corner's setup from
-0.076 ns after the setup pass to -0.574 ns. The first slow pass sized two
cells and rerouted 14 nets, and read -0.030 ns after its route.

The second slow pass changed no net, yet its guard step put 541 diodes on
routed nets, since ``antenna_guard`` takes an empty list of nets as every
net, and its route took 12.5 minutes for them. 47cb2f8 skips the step when no
net is left to route. The ECO ended at -0.030 ns of setup at the slow corner
(one endpoint) and +0.175 ns of hold, with 0 routing and 0 antenna
violations. Run r27 was stopped in its finish stage, before the sign-off,
since its extraction of the trunk was wrong (below) and run r29 was by then
building the same flow with the fix.

Extraction of the trunk
-----------------------

The trunk taps and their output nets had the same names, and the timer read
the trunk nets' inner SPEF nodes as pins of the taps and dropped the wire
behind them (STA-1652, over 1,000 times in each ECO pass and in ``make
check-clock-tree``). Every routed timing figure of r27, the ECO's and the
clock check's, is therefore short on the trunk. Run record r28 gives the fix.

Not checked
-----------

The finish stage and every sign-off check were not reached. r27's figures are
the flow's own.
