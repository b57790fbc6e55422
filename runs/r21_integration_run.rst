Integration run on the 53% outline
==================================

This run took the merged changes of this round through the flow in the build
folder's base variant, on the Makefile's 12 threads, to find what the next
release run will meet. It is not a release run. Its checkout was 3b7ed0b
with two differences, both made after its synthesis:

- ``rtl/fsc_mbist.sv`` as at eee4b54, without the keep attribute of 3b7ed0b,
  which this run's placement called for. The stages after synthesis kept
  their stamps, so the run went on with the merged register.
- ``flow/grt_repair.tcl`` routed with ``-allow_congestion`` after the repair
  and after the antenna guard, because the first attempt stopped on one
  overflow (see Global route). The second route of the attempt that went on
  ended with no overflow.

It has the reset release copies, the fitted layer RC, timing-driven global
placement, the tree stage's one-corner hold repair with the SRAMs on the
register tree, the antenna guard and the ECO's setup and hold passes. It
does not have the I/O rail split of b7205c4, which changes only the pad
ring.

Placement and tree
------------------

Timing-driven global placement ran to the end with the divider's source net
and the nets behind the reset release registers held (11 min 38 s). The
seven release copies moved 312 to 1,312 um into their regions. Setup at
placement read one failing endpoint, ``u_core.u_tap.u_status_live_sync.stage1``
at -1.62 ns. Synthesis had merged the BIST sequencer's live register with
``u_registers.warm_up[0]``, which is equal to it, so the crossing's bound to
``tck`` named no net on the path and the path was timed as a synchronous
one between unrelated clocks. ``signoff run --only crossings -D
layout=3_place`` listed the same crossing as unlisted. 3b7ed0b keeps the
register apart, and a synthesis of 3b7ed0b shows
``u_core.u_mbist.bist_status_live$_DFF_PN0_`` as a flop of its own.

.. list-table::
   :header-rows: 1

   * - tree stage, one corner loaded
     - fast
     - slow
     - typical
   * - setup WNS / TNS (ns), the crossing above included
     - -2.036 / -2.036
     - -3.336 / -3.657
     - -2.496 / -2.496
   * - hold WNS before repair (ns)
     - -0.594 at 470 endpoints
     - 0.094
     - 0.080
   * - hold buffers
     - 676
     - 0
     -
   * - hold WNS after repair (ns)
     - 0.045
     - 0.094
     -
   * - ``head_clk_div`` data pins, hold after repair (ns)
     - 0.111
     - 0.116
     - 0.095
   * - SRAM inputs, hold after repair (ns)
     - 0.045
     - 0.094
     - 0.080
   * - ``head_data`` output hold (ns)
     - 0.070
     - 0.834
     - 0.309
   * - clock pins over 150 ps of slew
     -
     -
     - 0 of 8,851, worst 92.9 ps

Global route
------------

The repair at global route ended with one overflow, in the gcell at (475.2,
1900.8) to (482.4, 1908.0), which lies over the north-west corner of
``u_line_buffer0`` and has no vertical capacity. One net, ``_11919_``,
crossed it on its way from north of the macro to a cell west of it. The
overflow was the last of 2,649 congested gcells at the router's fifth
iteration, most of them in the 61 um channel between the line buffers and
lane 0's event RAMs and along the line buffers' edges, where run r20 had
counted 69 to 70. The stage stopped there (GRT-0116). With
``-allow_congestion`` on the two routes after the repair, the route after
the antenna guard ended with no overflow. The flow now lets only the first of
the two leave overflow, since the second routes the whole design again and
stays strict.

The worst setup slack of each group, timed with the slow corner alone on
the global routes in a separate openroad on the stage's database:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack (ns)
     - endpoint
   * - ``clk_core``
     - -0.263
     - ``u_sort_control.stale_q``, behind ``config_base[52]`` and an ``sg13g2_xor2_1`` that drives 0.30 pF
   * - ``tck``
     - -3.238
     - the merged register's crossing above
   * - recovery (asynchronous)
     - 1.522
     - ``u_phase.position[18]`` from ``g_region[6].release_q``; r13 had -0.330
   * - bounds (``set_max_delay``)
     - 0.051
     - reset pins behind ``test_mode``
   * - ``head_clk``
     - 0.275
     - ``head_data[11]``

The antenna guard put 1,915 diodes beside gates over the bare ratio with a
margin of 30%, and one net broke the rule on the global routes after the
repair that followed.

Detailed route
--------------

``runs/r21_routed.png`` shows the routed design before the ECO. The route stage took 46 min with 0 violations after its seventh iteration
(9,002, 3,421, then 2 before the last), against r13's 50 min. No signal wire
lies on TopMetal1 or TopMetal2.

The ECO's extraction of the routed design (its "before" figures, slow corner
at 1.12 times the rules' capacitance) gave these worst setup slacks, read
again with the slow corner alone in a separate openroad:

.. list-table::
   :header-rows: 1

   * - group
     - global route, estimate
     - routed, extracted
   * - ``clk_core``
     - -0.263 (``stale_q``)
     - -5.313 (``stale_q``), -2.104 (``u_registers.clamp_count[0]``)
   * - ``tck``
     - -3.238
     - -3.122 (the merged register's crossing)
   * - recovery
     - 1.522
     - 1.256
   * - bounds (``set_max_delay``)
     - 0.051
     - -0.013 (reset pins of ``u_sort_control.config_base`` behind ``test_mode``)
   * - ``img_clk``
     -
     - 0.456 (``img_ready``)

Setup TNS at slow was -33.4 ns against r13's -112.5 ns. Hold at fast read
-1.867 ns with both corners loaded and -0.690 ns in the hold pass with the
fast corner alone. The ``stale_q`` miss is one net: the
``sg13g2_xnor2_1`` at (1037, 1665), in the 61 um channel under
``u_line_buffer0``, drives a ``sg13g2_nand3_1`` at (977, 1953), north of the
macro, so its route goes round the 785 um wide macro. The extraction read
0.80 pF and a slew of 10.3 ns on it, where the placement's Steiner estimate
is some 350 um. The placer puts the sort control's cells on both sides of
the line buffer row, and no estimate before detailed routing follows such a
detour. Keeping logic out of that channel, or the sort control on one side
of the row, is the fix to try next. Five nets broke the antenna rules after
the route stage, against 15 in r13.

ECO
---

The first start of the ECO stopped before its first step, because the setup
pass's arguments were expanded before ``flow/handoff.mk`` set the corner
factors, so ``ECO_RC_SCALE`` was empty. The Makefile now expands them when
used, and the stage was started again.

The setup pass put buffers on 24 of 66 nets still over the slew or
capacitance limit, stripped no rebuffer chain, and ended at -3.122 ns and
-5.167 ns of TNS at slow by its own view (extracted wires for the nets it
left, placement estimates for those it changed), the crossing to ``tck``
being the worst. It left 233 nets without wires. The hold pass at the fast
corner alone put in 280 hold buffers and left no endpoint below 0 ns, then
routed 523 changed nets and the 1,770 nets with extended points again, with
463 guard diodes.

The hold pass's detailed route took 36 minutes. Five nets then broke the
antenna rules, so the pass started a repair round, which clears the wires of
the nets with extended points again (1,790) and routes them once more. This
record was written during that round: the ECO's final extraction, the slow
pass and the finish stage had not run, so the routed slack after the ECO,
the sign-off and the ECO's run time are not known from this run. The guard
cut the antenna nets after the route stage from r13's 15 to 5, and after the
ECO's route from r13's 68 to 5, but did not remove them.

Not checked
-----------

No ``signoff run`` was made on this layout except ``--only crossings`` on
its placement. The shift and mbist modes were not timed. The I/O rail split
is not in this run.
