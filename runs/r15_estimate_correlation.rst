Parasitic estimates against extraction
======================================

Release run r13 read -0.25 ns of setup slack at placement and -8.06 ns at
global route before the repair there, and its routed design read -5.11 ns in
the ECO's extraction. The repairs at placement and global route work on
estimated parasitics, so the ECO was left to close most of the gap. This run
compares the estimates with the extraction on r13's own databases, finds the
layers and nets that the estimates misjudge, and sets layer RC that follows
the extraction. No flow stage was run again. Every figure below is setup at
the slow corner, with both corners loaded as in the flow.

Method
------

``scripts/rc_correlation.tcl`` runs through ORFS's ``run`` target, so that it
loads the flow's libraries and corners, in one of three views:

- ``extracted`` reads r13's ``5_3_fillcell.odb`` (routed, before the ECO)
  with the SPEF that the ECO extracted from it (the rules' capacitance times
  1.12 at the slow corner) and lists the 20 worst endpoints, one path each.
- ``estimate`` reads ``5_1_grt.odb``, which is the same netlist after the
  repair at global route, estimates from placement, routes globally with
  ``flow/fastroute.tcl`` and estimates from the global routes.
- ``placement`` estimates from placement alone.

Each view reports the 20 paths through the same pins, and writes every net's
pin and wire capacitance and its length on each layer. ``scripts/rc_fit.py``
compares the views and fits capacitance and resistance per layer to the
extracted nets. With r13's databases copied into ``build/flow/results`` and
its ECO's SPEF files into ``build/corr``, you repeat the comparison from the
repository root with::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    NUM_CORES=2 RUN_SCRIPT=scripts/rc_correlation.tcl CORR_VIEW=estimate \
    CORR_ODB=5_1_grt.odb CORR_SDC=5_1_grt.sdc CORR_OUT=build/corr/after \
    CORR_PATHS=build/corr/worst_paths.txt run
  python3 scripts/rc_fit.py build/corr/extracted build/corr/before --cap-scale 1.12

The extracted view takes ``CORR_SPEF="slow FILE fast FILE"`` instead and
writes the path list. For the platform's RC, ``LAYER_PARASITICS_FILE`` is set
to the platform's ``setRC.tcl`` on the command line, and ``CORR_IDEAL_CLOCKS=1``
times a database without its clock tree.

Note that r13's -8.06 ns was read before the repair at global route, on
another netlist than the extracted -5.11 ns. On the netlist that the repair
handed on, r13's own estimate read -1.09 ns and this run's -1.44 ns, so the
global-route estimate was about 4 ns optimistic.

Misjudged layers
----------------

The fit over the 42,579 routed nets, against each net's detailed-route
length on each layer, gives the extraction's RC per um at the slow corner.
Resistance comes out at the rules' 0.44 ohm/um on every layer and 20 ohm a
cut, the value in the kit's technology LEF.

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - extracted R (ohm/um)
     - platform C (fF/um, every corner)
     - extracted C, slow (fF/um)
   * - Metal2
     - 2.54
     - 0.44
     - 0.169
     - 0.136
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.184
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.167
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.205
   * - Via1 to Via4
     - 2 a cut
     - 20 a cut
     -
     -

The platform's Metal5 capacitance is 42% of the extracted value, and its
values serve both corners, while the slow extraction is 1.12 times the
rules. The platform's resistance is too high on Metal2 and Metal3 and too low
on the vias, which matters less on the long upper-metal nets that bind.

Misjudged nets
--------------

The 20 paths (one into ``u_sort_control.stale_q``, 16 into
``u_phase.release_fine``, three into ``u_sort_control.sort_delay``) hold 71
distinct nets. The misjudged ones are 1.3 to 2.0 mm long, mostly on Metal4
and Metal5, and driven by small cells. Their global routes are within 13% of
their detailed routes in length, so the per-um values are at fault at global
route. At placement they are also read short: ``_02444_`` joins a pin at
(1001, 2051) um to one at (912, 1703) um, across the SRAM of
``u_line_buffer0`` (x 496 to 1280, y 1755 to 1947), and routes 1,553 um,
about 3.3 times its Steiner length.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - routed length (um), on Metal4 / Metal5
     - placement C before / after (fF)
     - global-route C before / after (fF)
     - extracted C (fF)
   * - ``_02434_``
     - sg13g2_inv_1
     - 1,586, 329 / 1,249
     - 75 / 86
     - 168 / 319
     - 400
   * - ``_02444_``
     - sg13g2_nand3_1
     - 1,553, 429 / 955
     - 81 / 93
     - 156 / 293
     - 309
   * - ``_02647_``
     - sg13g2_nand3_1
     - 1,326, 128 / 769
     - 79 / 91
     - 166 / 295
     - 246
   * - ``_06171_``
     - sg13g2_inv_1
     - 1,798, 452 / 1,284
     - 103 / 118
     - 290 / 389
     - 439
   * - ``_17035_``
     - sg13g2_nor2b_2
     - 2,026, 358 / 1,541
     - 129 / 150
     - 193 / 384
     - 397
   * - ``net749``
     - sg13g2_buf_8
     - 1,995, 256 / 0
     - 137 / 156
     - 155 / 158
     - 448

``net749`` is the one net whose detailed route (1,426 um on Metal3) is far
longer than its global route (809 um), which no layer value can follow.

Layer RC
--------

``flow/set_rc.tcl`` now sets the estimates' RC, through
``LAYER_PARASITICS_FILE`` in ``flow/config.mk``. Resistance is the rules' and
the LEF's. Capacitance is the fit above at the rules' nominal, scaled by 1.12
at the slow corner and 0.88 at the fast corner. The placement estimate's
wire RC is fitted against the nets' Steiner lengths, with capacitance over the
total length of the nets of 20 um and more (the median net's value read the
repaired netlist at -0.68 / -29.8 ns, and a fit over the nets of 300 um and
more alone at -2.07 / -933 ns). Every stage that estimates reads the file.
ORFS loads it for placement, the tree and global route. ``flow/place_repair.tcl``
sources it again after ORFS's detailed placement has sourced the platform's,
and ``flow/eco.tcl`` and ``flow/report_timing.tcl`` source it in place of the
platform's.

.. list-table::
   :header-rows: 1

   * - layer or wire
     - R (ohm/um)
     - C, nominal (fF/um)
   * - Metal2
     - 0.44
     - 0.122
   * - Metal3
     - 0.44
     - 0.164
   * - Metal4
     - 0.44
     - 0.149
   * - Metal5
     - 0.44
     - 0.183
   * - placement, signal
     - 1.29
     - 0.180
   * - placement, clock
     - 1.45
     - 0.141

A second fit, against the global routes' layer lengths, gives 3 to 12% less
capacitance per layer, since the global router runs short nets longer and
puts 1.65 times as much on Metal2. With it the global-route estimate read
-4.68 / -75.8 ns, 0.42 ns optimistic on the worst path. The fit to the
detailed routes was kept, because the long nets that set the worst paths
have global routes as long as their detailed ones.

Before and after
----------------

On r13's repaired netlist (``5_1_grt.odb``, routed and extracted as
``5_3_fillcell.odb``):

.. list-table::
   :header-rows: 1

   * - view
     - WNS / TNS, platform RC (ns)
     - WNS / TNS, ``flow/set_rc.tcl`` (ns)
   * - placement estimate
     - -0.84 / -41.3
     - -1.26 / -180.5
   * - global-route estimate
     - -1.44 / -46.5
     - -5.47 / -210.5
   * - extraction (ECO, before repair)
     - -5.11 / -112.5
     - -5.11 / -112.5

Before the repairs that the new RC would steer:

.. list-table::
   :header-rows: 1

   * - database
     - platform RC (ns)
     - ``flow/set_rc.tcl`` (ns)
   * - ``3_place.odb``, placement estimate, ideal clocks
     - -0.26 / -3.6
     - -0.85 / -260.0
   * - ``4_cts.odb``, global-route estimate
     - -7.44 / -270.8 (r13's own session: -8.06 / -206.0)
     - -14.79 / -651.1

With the new RC, the global route of the tree's netlist reads about twice
the miss that r13's repair at global route started from. This run's own
global route of ``4_cts.odb`` with the platform's RC read 0.6 ns less than
r13's session did.

The 20 paths, in slack (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - extracted
     - global route, platform RC
     - global route, new RC
     - placement, platform RC
     - placement, new RC
   * - ``u_sort_control.stale_q``
     - -5.11
     - -0.58
     - -5.47
     - 1.25
     - 0.68
   * - ``u_phase.release_fine[13]``
     - -2.85
     - 0.19
     - -3.12
     - 0.01
     - -0.72
   * - ``u_phase.release_fine[12]``
     - -2.81
     - 0.26
     - -3.01
     - 0.07
     - -0.65
   * - ``u_phase.release_fine[1]``
     - -2.71
     - 0.64
     - -2.43
     - 0.60
     - -0.04
   * - ``u_phase.release_fine[2]``
     - -2.69
     - 0.68
     - -2.38
     - 0.60
     - -0.03
   * - ``u_phase.release_fine[0]``
     - -2.68
     - 0.66
     - -2.40
     - 0.61
     - -0.02
   * - ``u_phase.release_fine[8]``
     - -2.67
     - 0.66
     - -2.41
     - 0.61
     - -0.01
   * - ``u_phase.release_fine[6]``
     - -2.67
     - 0.67
     - -2.40
     - 0.61
     - -0.02
   * - ``u_phase.release_fine[7]``
     - -2.66
     - 0.65
     - -2.42
     - 0.62
     - 0.00
   * - ``u_phase.release_fine[10]``
     - -2.57
     - 0.78
     - -2.30
     - 0.74
     - 0.10
   * - ``u_phase.release_fine[9]``
     - -2.56
     - 0.79
     - -2.29
     - 0.72
     - 0.10
   * - ``u_phase.release_fine[3]``
     - -2.55
     - 0.84
     - -2.24
     - 0.74
     - 0.12
   * - ``u_phase.release_fine[4]``
     - -2.54
     - 0.83
     - -2.24
     - 0.74
     - 0.12
   * - ``u_phase.release_fine[5]``
     - -2.50
     - 0.83
     - -2.24
     - 0.77
     - 0.16
   * - ``u_phase.release_fine[15]``
     - -2.31
     - 0.79
     - -2.27
     - 0.82
     - 0.18
   * - ``u_phase.release_fine[14]``
     - -2.28
     - 0.85
     - -2.20
     - 0.84
     - 0.20
   * - ``u_phase.release_fine[11]``
     - -1.98
     - 1.14
     - -1.95
     - 1.12
     - 0.46
   * - ``u_sort_control.sort_delay[1]``
     - -1.28
     - 0.09
     - -1.22
     - 1.82
     - 1.30
   * - ``u_sort_control.sort_delay[5]``
     - -1.27
     - 0.10
     - -1.22
     - 1.83
     - 1.30
   * - ``u_sort_control.sort_delay[12]``
     - -1.21
     - 0.15
     - -1.16
     - 1.88
     - 1.36

Summed over the 71 nets of the paths, the load and the stage delays were:

.. list-table::
   :header-rows: 1

   * - view
     - load, platform RC (fF)
     - delay, platform RC (ns)
     - load, new RC (fF)
     - delay, new RC (ns)
   * - placement
     - 2,412
     - 23.78
     - 2,735
     - 25.74
   * - global route
     - 2,964
     - 27.46
     - 4,164
     - 36.77
   * - extraction
     - 4,367
     - 35.84
     - 4,367
     - 35.84

Placement repair with the new RC
--------------------------------

To see how the repair at placement answers, ORFS's detailed placement step,
with ``flow/place_repair.tcl``, ran on r13's ``3_4_place_resized.odb``
(``make -f $FLOW_HOME/Makefile ... NUM_CORES=2 do-3_5_place_dp``). Both
runs ended their passes with RSZ-0062 (unable to repair all setup
violations).

.. list-table::
   :header-rows: 1

   * - figure
     - r13, platform RC, 12 threads
     - this run, new RC, 2 threads
   * - first pass, start WNS / TNS (ns)
     - -5.24 / -17,025
     - -6.21 / -22,251
   * - buffers inserted, first and second pass
     - 74, 74
     - 75, 75
   * - cells resized, first and second pass
     - 171, 50
     - 219, 147
   * - after the stage, WNS / TNS (ns)
     - -0.25 / -3.64
     - -0.67 / -13.29
   * - stage time
     - 3 min 18 s
     - 4 min 45 s

Repair at global route with the new RC
--------------------------------------

``flow/grt_repair.tcl`` ran on r13's ``4_cts.odb`` (copied as
``5_1_grt.odb`` of a variant of its own, so ORFS's own global route step was
left out) with the new RC on 2 threads, and took about 23 minutes. The electrical
repair now finds the long nets that r13's ECO met only after routing (191
slew and 112 capacitance violations in its extraction).

.. list-table::
   :header-rows: 1

   * - figure (global-route estimate)
     - r13, platform RC
     - this run, new RC
   * - before repair, WNS / TNS (ns)
     - -8.06 / -206.0
     - -14.79 / -651.1
   * - slew / capacitance violations found by ``repair_design``
     - 46 / 3
     - 92 / 103
   * - buffers from ``repair_design``
     - 97 in 59 nets
     - 240 in 157 nets
   * - start of ``repair_timing``, WNS / TNS (ns)
     - -2.08 / -171.6
     - -2.20 / -319.0
   * - buffers from ``repair_timing``, first pass
     - 317
     - 237 (72 removed again in chains)
   * - after repair and the second route, WNS / TNS (ns)
     - -1.09 / -43.1
     - -0.84 / -19.6
   * - overflow after the second route
     - 0
     - 0

This design was not routed in detail, so its extracted slack is not known.
On r13's netlist the new RC read the worst path 0.37 ns pessimistic, which
puts the routed figure of this one near -0.8 ns, against r13's -5.11 ns, if
that correlation holds on the repaired netlist.

What remains
------------

- The global-route estimate reads the worst path 0.37 ns pessimistic, and
  654 failing endpoints against the extraction's 208 (TNS -210.5 against
  -112.5). On endpoints that fail in both, it is within 0.05 ns (median).
  Its wire capacitance is 9% over the extraction in total, since the global
  routes are 16% longer than the detailed ones (1.65 times on Metal2).
- Single nets still differ by 10 to 20% either way. In the run with the
  second fit, the global route of ``_17035_`` came out at 762 um against
  1,914 um in the others, which moved its path by 2.3 ns.
- Placement cannot see nets that route around a macro, so it still reads the
  worst paths short.
- The flow was not run through with the new RC, so its effect on the
  routed slack, the area and the run time is not known. The repair at
  placement left -0.67 ns by its own estimate, where r13's left -0.25 ns,
  so expect more work after the tree and at global route.
- Hold and the fast corner were not compared. The fast factor of 0.88 is the
  hand-off's, not a fit. Clock nets and skew were not compared apart from
  the data paths.
- The estimates' own wire resistance could not be read (the resizer's sum
  reads zero on estimated nets), so resistance is checked only through the
  fit to the extraction. Metal1 carries no route and was not fitted.
- The project's clock-tree check still takes the platform's RC when it
  estimates a placed database.
- The fit rests on one design and one routed database.
