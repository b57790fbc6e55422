Timing-driven placement and the head clock divider
==================================================

Global placement was run again with ``GPL_TIMING_DRIVEN = 1`` on the floorplan
of commit 73f6c3f (``make floorplan`` on 2 threads, then the ORFS step
``do-3_3_place_gp`` with the variable set on the command line), to find which
input the assertion of r02 depends on. OpenROAD reports its version as 26Q2.

The failure
-----------

The placer reached its first timing-driven iteration at iteration 277, with an
overflow of 0.633, and kept the resizer's changes. ``repair_design`` inserted
6,129 buffers in 721 nets, and the rebuffering of every driver had passed
30,000 of its 30,195 driver pins when OpenSTA stopped::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO RSZ-0038] Inserted 6129 buffers in 721 nets.
  stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
  Signal 6 received
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   7# sta::RequiredVisitor::visit(sta::Vertex*)

The step ended after 5 minutes 26 seconds. On one thread the backtrace is
complete and shows the caller, the required-time update inside the
rebuffering::

   9# sta::Search::findRequireds(int)
  10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  11# rsz::Resizer::findResizeSlacks(bool)

Reduction
---------

The iteration can be run without the placer. After the placer's initial step
alone (``global_placement -skip_nesterov_place``), ``rsz::resize_slack_preamble``
and ``rsz::find_resize_slacks`` run the same ``repair_design``, the same
rebuffering and the same update, and they stopped on the same assertion. Each
trial below read the floorplan database with both corners loaded and one set of
constraints, and took 2 to 8 minutes on one thread.

.. list-table::
   :header-rows: 1

   * - constraints read
     - steps
     - result
   * - flow SDC (``constraints/fsc_chip.sdc``)
     - repair and rebuffering
     - assertion
   * - flow SDC
     - rebuffering alone, without ``repair_design`` first
     - finished
   * - the four primary clocks
     - repair and rebuffering
     - finished
   * - primary clocks, derates, drivers, loads, port budgets other than the head link
     - repair and rebuffering
     - finished
   * - the same with the crossing exceptions
     - repair and rebuffering
     - finished
   * - the same with the flow SDC's own exceptions in place of the crossings
     - repair and rebuffering
     - finished
   * - flow SDC without the crossing exceptions
     - repair and rebuffering
     - assertion
   * - primary clocks, ``head_clk_div``, ``head_clk``, derates, drivers, loads, every port budget
     - repair and rebuffering
     - assertion
   * - primary clocks, ``head_clk_div`` and ``head_clk``
     - repair and rebuffering
     - assertion
   * - ``clk_core`` and ``head_clk_div`` alone
     - repair and rebuffering
     - assertion
   * - primary clocks, ``head_clk_div`` and ``head_clk``, with ``u_core.head_toggle`` set dont_touch
     - repair and rebuffering
     - finished

The trigger is the generated clock ``head_clk_div`` together with the resizer's
work on the net ``u_core.head_toggle``. The clock is divided by 2 on the output
of the test clock mux ``u_core.u_clock_reset.u_head_clock_mux.u_mux``, so its
source path runs from the ``clk_core`` pad through the toggle register
``u_core.u_clock_reset.head_toggle$_DFF_PN0_`` and its output net to the mux.
That net also carries the toggle to the head link as data and has 82 loads, so
``repair_design`` buffers it for fanout, and the rebuffering then takes those
buffers out and builds a new tree. Held with ``set_dont_touch``, the net was
left alone (``Inserted 4989 buffers in 896 nets`` against 5,004 in 897), and the
same constraints ran to the end. No port budget, crossing exception or scan
constraint is needed, and the pads and the process monitor are in every trial,
failing or not.

Nothing in the constraint is unusual. A divide-by-2 clock on a mux output, with
its master at the clock pad, is read by every later step of the flow and by
sign-off (r13), and the rebuffering alone, with no buffers of ``repair_design``
to take out, did not fail. The fault is the tool's: its incremental timing
update fails after the resizer has edited the source path of a generated clock.
OpenSTA issue 398 ("out-of-bounds
std::vector<Delay> access in RequiredCmp::requiredsSave during timing-driven
global placement") reports the same assertion and call chain on another IHP
SG13G2 design with SRAM macros, and was open when it was read.

Reproduction
------------

``runs/r16_timing_driven_assertion/repro.sdc`` holds the two clocks, and
``repro.tcl`` reads it with the floorplan database and runs the slack update.
After ``make floorplan``, run it from the repository root::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=base NUM_CORES=1 run \
    RUN_SCRIPT=runs/r16_timing_driven_assertion/repro.tcl RUN_LOG_NAME_STEM=r16_repro

It stopped on the assertion after 2 minutes 28 seconds, with the backtrace
above, after ``Inserted 5173 buffers in 916 nets``. With ``REPRO_KEEP_TOGGLE=1``
added, the script sets the net dont_touch first. That control run inserted 5,158
buffers in 915 nets and finished::

  repro: slack update finished, 3022 worst nets

Placement with the divider net held
-----------------------------------

A second run held the net only while the placer works. ``hold_toggle.tcl`` sets
``u_core.head_toggle`` dont_touch ahead of global placement, and
``release_toggle.tcl`` frees it afterwards and then runs the flow's own
post-placement hook (scan stitching and spare cells). The floorplan was copied
into the flow variant ``tdx2``, and the steps ran on 2 threads::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=tdx2 NUM_CORES=2 GPL_TIMING_DRIVEN=1 \
    PRE_GLOBAL_PLACE_TCL=runs/r16_timing_driven_assertion/hold_toggle.tcl \
    POST_GLOBAL_PLACE_TCL=runs/r16_timing_driven_assertion/release_toggle.tcl \
    do-3_3_place_gp
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=tdx2 NUM_CORES=2 do-3_4_place_resized do-3_5_place_dp

Both timing-driven iterations finished, at overflows of 0.633 and 0.193. An
earlier run, with the same commands in hook scripts outside the repository,
gave the same figures::

  [INFO GPL-0106] Timing-driven: worst slack 4.5930992e-10
  [INFO GPL-0106] Timing-driven: worst slack 2.7472868e-10
  [INFO GPL-1013] Total timing-driven delta area: 42347.99 (+5.50%)

For comparison, ``make place THREADS=2`` ran the flow as committed, with
``GPL_TIMING_DRIVEN = 0``, on the same floorplan. The setup figures are those
that ``flow/place_repair.tcl`` prints (flow SDC, both corners, placement
parasitics, ideal clocks), and the cell figures count the core cells of
``3_5_place_dp.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - timing-driven off
     - timing-driven, net held
   * - ``global_placement`` run time
     - 137 s
     - 720 s
   * - routability final weighted congestion
     - 1.1096
     - 1.1252
   * - ``repair_design`` in the resize step
     - 6,252 buffers in 868 nets, 163 s
     - 154 buffers in 140 nets, 25 s
   * - setup WNS before the setup repair, violating endpoints
     - -3.948 ns, 8,199
     - -0.479 ns, 16
   * - setup WNS / TNS after ``flow/place_repair.tcl``
     - -0.25 / -3.41 ns
     - -0.01 / -0.01 ns
   * - ``flow/place_repair.tcl`` run time
     - 310 s
     - 60 s
   * - core cells, buffers, cell area
     - 37,844, 6,383, 813,528 um2
     - 37,412, 5,986, 809,485 um2
   * - wirelength after legalization
     - 2,342,103 um
     - 2,333,370 um

With the flow as committed the placed setup is -0.25 ns, as in r13. With the
net held, timing-driven placement left 16 endpoints to repair and ended at
-0.01 ns, with slightly fewer cells and less wire. The held net itself was
buffered by the resize step, like every other net that breaks the fanout limit,
and drives 3 loads in ``3_5_place_dp.odb``.

Outcome
-------

``GPL_TIMING_DRIVEN`` stays 0, because the assertion is in the tool, and the
comment in ``flow/config.mk`` names this record. Holding the divider net during
global placement avoids it, but that needs the two hooks in the flow, and the
flow's settings were not changed here.

Not checked: the clock tree, routing and sign-off after timing-driven placement,
and whether the routability figure above costs anything at global route. A
separate toggle register that drives only the clock mux, so that the net on the
clock's source path has one load, was not tried.
