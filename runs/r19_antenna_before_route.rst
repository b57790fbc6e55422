Antenna diodes before detailed routing
======================================

Release run r13 spent 1 hour 58 minutes in its ECO, and 68 minutes of that
were two antenna rounds of about 34 minutes, each a whole detailed route.
The global-route stage had ended with no antenna net on its guides, yet the
route stage left 15 nets over the ratio, and the ECO's own detailed route
left 68. This record finds why from r13's own databases, and tries the
change on them with 3 threads. No design was routed in full.

Cause
-----

``check_antennas -verbose`` rated every gate of r13's routed database
(``5_3_fillcell.odb``) and of its global-route database, on the guides that
the router followed. The 15 nets that broke the rule after detailed routing
were all inside the limit of 200 on their guides, most of them by far:

.. list-table::
   :header-rows: 1

   * - net
     - after detailed route
     - on the guides
     - on the guides, bare
   * - ``net3923``
     - 1,052
     - 4
     - 1,247
   * - ``net4653``
     - 335
     - 32
     - 657
   * - ``net3104``
     - 324
     - 199
     - 290
   * - ``net4586``
     - 282
     - 6
     - 559
   * - ``net3984``
     - 278
     - 26
     - 214
   * - ``net880``
     - 258
     - 176
     - 204
   * - ``_11327_``
     - 247
     - 4
     - 182
   * - ``net6864``
     - 245
     - 142
     - 224
   * - ``u_core.u_line_buffer.entry_data[32]``
     - 244
     - 7
     - 239
   * - ``_10941_``
     - 228
     - 152
     - 457
   * - ``u_core.u_line_buffer.entry_data[37]``
     - 224
     - 186
     - 325
   * - ``u_core.u_lane3.strobe_sum[11]``
     - 222
     - 3
     - 246
   * - ``net2309``
     - 220
     - 12
     - 196
   * - ``u_core.u_line_buffer.entry_data[34]``
     - 217
     - 33
     - 393
   * - ``net809``
     - 206
     - 88
     - 178

The worst case shows the mechanism. ``net3923`` joins an ``sg13g2_buf_8``
to an ``sg13g2_buf_1`` 1,123 um away on Metal4. On its guides the driver's
diffusion joins that Metal4 wire, so the limit rises with it and the gate
reads 4. The router climbed to Metal5 at the driver, so the Metal4 wire stays
on the gate alone while it is made, and reads 1,052 against 200. The column
"bare" rates each gate on its guides as if no diffusion joined it below the
top, which is that case. All 15 are over 178 there.

A ratio margin on the ordinary check does not find them. With the limit
lowered by 40%, 198 nets of r13's guides are over it, and 10 of the 15 are not
among them. Two of the 15 (``net4653`` and ``net4586``) had been mended at
global route by moving a piece of wire up a layer (389 and 286 on a fresh
global route, 32 and 6 with the change), and the router put the wire back.

The ECO routes again every net whose pins changed (1,024 in r13) and every
net with an extended wire point (1,823), and r13's ECO ran no antenna repair
before its detailed route. Note that once any net has detailed wires,
``check_antennas`` reads those alone: with the wires of three routed nets
removed and routed globally, it reported none of them. A rating in the ECO
session therefore sees none of the nets that are still to be routed.

Change
------

``flow/antenna_guard.tcl`` reads a verbose antenna report and puts an
``sg13g2_antennanp`` beside every gate that is over 140 bare (a 30% margin on
the limit of 200 that the technology LEF gives every metal), unless a diode
on the net already sits within 10 um of it. The diodes are then legalized.

- ``flow/grt_repair.tcl`` guards every net after the second global route,
  routes again, and repairs what is left with ``repair_antennas -diode_only
  -ratio_margin 20``.
- ``flow/eco.tcl`` puts diodes on the nets that the route stage left over the
  ratio (``repair_antennas`` on the detailed wires) before the timing repair,
  so they are routed again with the repaired nets. After the global route of
  the nets without wires, it writes the database, rates their guides in a
  separate openroad with every wire removed, guards them and routes them
  globally again.
- After its detailed route the ECO checks the antennas and runs a repair
  round only when the check fails, at most ``ECO_ANTENNA_ROUNDS`` (2) of
  them. It says so when nets are still over the ratio after the rounds.

The SRAM views give their input pins an ``ANTENNAGATEAREA`` and their outputs
an ``ANTENNADIFFAREA``, and the process monitor's view does the same, so their
pins are rated like any other gate. The bare rating also covers a gate that an
SRAM output drives, so macro pins get no diode beyond that rating.

Runs on r13's data
------------------

The change was tried on r13's databases in the flow variant ``r13test`` and
in scratch sessions, on 3 threads at most.

The global-route stage (ORFS's global route, then ``flow/grt_repair.tcl``)
ran on r13's ``4_cts.odb`` with 3 threads, in 24 minutes 43 seconds for
ORFS's step and about 24 minutes for the repair script (r13 took 8 and 11
minutes on 12 threads). The second global route left 139 nets over the ratio,
and the guard put in 2,345 diodes::

  antenna: 2557 of 106179 gates over the bare ratio with a margin of 30%
  antenna: 2345 guard diodes placed, 212 gates already beside a diode
  [INFO GRT-0012] Found 21 antenna violations.
  [INFO GRT-0015] Inserted 35 diodes.
  ...
  grt_repair: 0 nets break the antenna rules on the global routes

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics)
     - r13
     - this run
   * - diodes from ``flow/grt_repair.tcl``
     - 96
     - 2,345 guards and 39 from the repair
   * - antenna nets on the final global routes
     - 0
     - 0
   * - overflow, usage after the last global route
     - 0, 15.34%
     - 0, 15.47%
   * - setup WNS / TNS after the script, slow (ns)
     - -1.09 / -43.1
     - -2.52 / -77.3

Every one of the 15 gates that broke the rule after r13's detailed route
has the same name in this run, and each now has a guard diode on its net
between 1.4 and 17.0 um from its pin (``fanout2303/A`` of ``net2309`` is the
farthest). The diodes take 13,000 um2, 0.34% of the 3.84 mm2 core. The setup figure is not the
guard's. The repair's first pass ended at -0.982 ns as in r13, and its second
pass, which strips rebuffer chains since 8b45c81, ended at -1.570 ns. With
the guard diodes removed from this run's result and the design routed again in
one session, setup read -2.870 / -90.1 ns, against -2.417 / -63.7 ns with them.
In this run the legalization after the guard could move other cells (61.6 um
at most). The committed script locks every other cell while the diodes are
legalized, and was not run again.

The ECO's steps up to its detailed route ran on r13's ``5_3_fillcell.odb``
without the timing repair, on 1 thread. The 15 antenna nets got 18 diodes.
The wires of those nets and of 1,835 nets with extended points were removed,
as the ECO does, and the separate session found 2,400 gates over 140 bare in
the whole design. The 1,850 nets to be routed got 290 guard diodes. The guard
and the second global route took 144 seconds (``eco: global route (177 s)``
to ``eco: 290 antenna guard diodes placed (321 s)``). Run again with the
committed scripts, which lock every other cell, the same 290 diodes were
legalized (the farthest moved 58.6 um) and the step took 138 seconds. Given
an empty report, the rating stops with ``antenna: empty.rpt lists no gate``.

A detailed route of the 15 nets alone, with 30 guard diodes beside their
gates and r13's other wires kept, was started on 2 threads.

Its first iteration took about 62 minutes and ended with 1,157 routing
markers (``[INFO DRT-0199] Number of violations = 1157.``). The route was
stopped in its second iteration to meet the session's end, so no antenna
figure came from it.

The stricter copy of the kit's ``antenna.drc`` that the sign-off command's
help gives (section "closing", ihp-sg13g2) was run on r13's final GDS for the
macro edges. It took 76 minutes on 1 thread and marked 28 gate shapes in pairs. 24 of them lie
inside seven SRAMs, at their pin edge, with cumulative ratios from 201.4 to
234.8, and only the pair in ``u_lane3.u_event0`` is over the 220 that may
stand. The other four, at 200.1, are in the standard cells.
