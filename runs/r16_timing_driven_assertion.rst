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
6,129 buffers in 721 nets, and the rebuffering of every driver then ran through
30,000 of its 30,195 pins before OpenSTA stopped::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO RSZ-0038] Inserted 6129 buffers in 721 nets.
  stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
  Signal 6 received
   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   7# sta::RequiredVisitor::visit(sta::Vertex*)

The step ended after 5 minutes 26 seconds. On one thread the backtrace is
complete and shows the caller, the required-time update at the end of the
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
same constraints ran to the end. The pads, the process monitor, the crossing
exceptions and the scan constraints are not needed.

Nothing in the constraint is unusual. A divide-by-2 clock on a mux output, with
its master at the clock pad, is read by every later step of the flow and by
sign-off (r13), and the rebuffering alone, with no buffers of ``repair_design``
to take out, did not fail. The fault lies in the resizer's incremental timing update when it edits the
source path of a generated clock. OpenSTA issue 398 ("out-of-bounds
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

Outcome
-------

``GPL_TIMING_DRIVEN`` stays 0, and the comment in ``flow/config.mk`` names this
record. No placed setup figure with timing-driven placement exists, so r13's
-0.25 ns after detailed placement has nothing to compare with.

Not tried: holding ``u_core.head_toggle`` in global placement only and
releasing it before the resize step, or a separate toggle register for the clock
mux. Either would change the flow or the RTL rather than the constraints.
