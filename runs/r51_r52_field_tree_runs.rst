Runs r51 and r52: the image FIFO's field clock trees on r50's routed design
============================================================================

Runs r51 and r52 carry release run r50's build folder on, on the Makefile's
12 threads. Every stage up to the margin stage kept its database by its
content stamp; the skew stage ran with the field tree change of 85fa19a
(r51) and again with the hold passes of 13fda1b (r52), and r52 went on to
the finish stage and the full sign-off.

Why the change
--------------

In r50 ``make check-clock-tree`` read the ``img_clk`` insertion delay at
1.531 ns against the specification's 1.5 ns, at
``u_image_fifo.g_row[4].g_field[3].row_data[13]``. Its clock path at the slow
corner, extracted at 1.12 x C (arrival at each output):

.. list-table::
   :header-rows: 1

   * - cell
     - arrival (ns)
     - stage delay (ns)
   * - ``u_pad_img_clk`` (``sg13g2_IOPadIn``), from the port
     - 0.410
     - 0.410
   * - ``clock_entry_img_clk`` (``sg13g2_buf_16``)
     - 0.546
     - 0.136
   * - ``clkbuf_0_img_clk_entry`` (``sg13g2_buf_16``, 300 um from the entry)
     - 0.690
     - 0.144
   * - ``clkbuf_2_1__f_img_clk_entry`` (``sg13g2_buf_16``)
     - 0.813
     - 0.123
   * - ``clkbuf_leaf_16_img_clk_entry`` (``sg13g2_buf_4``, four clock gates)
     - 0.977
     - 0.164
   * - field clock gate (``sg13g2_slgcp_1``)
     - 1.211
     - 0.233
   * - field root (``sg13g2_buf_16``, four ``sg13g2_buf_16``, 0.111 pF)
     - 1.389
     - 0.177
   * - field leaf (``sg13g2_buf_16``, four registers)
     - 1.529
     - 0.141

The 80 field gates sit together near the middle of the FIFO, 6 to 208 um
(median 145 um) from the centre of the registers that they clock, which
spread over about 185 x 145 um for each 16-register field. Each field's tree
is the tree builder's: a root ``sg13g2_buf_16`` beside the gate and an
``sg13g2_buf_16`` for every 4 registers (64 fields of 16 registers), or for
every register (16 fields of 2).

Trials on placement estimates
-----------------------------

Each trial edited r50's final database in an ``openroad`` session, legalized
it and timed it on placement estimates at the slow corner
(``estimate_parasitics -placement``), which read the latest field register
at 1.615 ns against 1.531 ns extracted. None of these edits is in the flow
but the last.

.. list-table::
   :header-rows: 1

   * - edit
     - latest field register (ns)
     - other ``img_clk`` registers, latest (ns)
   * - none
     - 1.615
     - 1.486
   * - the gate drives one ``sg13g2_buf_4`` (or ``sg13g2_buf_8``) for every 8
       registers, field root and leaves taken out
     - 1.729 (1.690): the gate drives 100 to 200 um of wire
   * - the tree builder's root ``clkbuf_0_img_clk_entry`` taken out
     - 1.574
     - 1.587: the entry buffer drives the 300 um to the branches
   * - that root taken out, main-tree leaves ``sg13g2_buf_8``
     - 1.537
     - 1.587
   * - main-tree leaves ``sg13g2_buf_8`` (``sg13g2_buf_16``)
     - 1.575 (1.598)
     - 1.486
   * - field leaves: one ``sg13g2_buf_16`` for every 8 registers
     - 1.602
     - 1.486
   * - field roots ``sg13g2_buf_8``
     - 1.586
     - 1.486
   * - main-tree leaves and field roots ``sg13g2_buf_8``, field leaves one
       ``sg13g2_buf_8`` for every 8 registers
     - 1.502
     - 1.486

Skew stage (r51, 85fa19a)
-------------------------

``flow/eco_skew.tcl`` resized the 20 main-tree leaves that drive the gates
and the 80 field roots to ``sg13g2_buf_8`` and replaced the 288 field leaves
by 144 ``sg13g2_buf_8``, one for every 8 register clock pins split across
the longer side of their box; it legalized, and routed the 328 changed nets
with their non-default rule (detailed route 1,585 s, 0 violations, 0 antenna
nets). ``make check-clock-tree`` on its database (``5_5_skew.odb``) read
``img_clk`` insertion 1.441 ns and skew 0.127 ns (1.314 to 1.441 ns),
``clk_core`` unchanged at 0.322 / 2.375 ns, and utilization 52.46% (919,854
um2 of cells, 11,227 um2 less than r50).

The stage then ran the margin stage's fast hold pass and the ECO's fast,
slow and second fast hold passes. The margin pass found no endpoint below
0.05 ns, and every ECO pass found nothing to repair (setup +0.205 ns and
hold +0.142 ns at slow, hold +0.050 ns at fast). The margin pass takes every
decap and fill cell out and leaves them to the ECO pass after it, which,
with nothing to repair, copied its input unchanged: ``5_route.odb`` and
the finish stage's ``6_final.odb`` held none of the 135,803 decap and fill
cells of ``5_5_skew.odb``. The sign-off was stopped in its DRC.

Skew stage (r52, 13fda1b) and finish
------------------------------------

The stage runs the ECO's hold passes on its own routed database, which
holds its decap and fill. It gave the same ``5_5_skew.odb`` (288 buffers
replaced by 144, 328 nets, 0 violations, detailed route 1,431 s), and the three ECO passes again found nothing to repair and copied
it: ``5_route.odb`` holds 135,803 decap and fill cells, 113,203 of them
decap. The stage took 29 minutes; the finish stage (grid mend, GDS, seal
ring and fill) took about 25.

Sign-off
--------

The full ``signoff run`` (``make signoff SIGNOFF_FLAGS=--record`` at 13fda1b)
ended in ``SIGNOFF PASS fsc_chip: 30 passed; not applicable: frozen, rebuilt,
levels, record`` (``runs/r52_signoff.txt``) in about 90 minutes, 5,227 s of
them in its DRC. Recorded figures (``runs/signoff.csv``): 919,854 um2 of
cells, setup +0.225 ns, hold +0.0495 ns, 65.03 mW, 3,222,495 um of wire,
81,646 timed endpoints, 37,379 cells in the synthesized netlist. Electrical
28 of 28, LVS 26 of 26, routing 5 of 5 with 0 violations, antenna 0 nets,
gate-level simulation 24 of 24, crossings 16 of 16, IR drop 0.23% on VDD and
0.24% on VSS, clock pin slew 82.8 ps at typical, ``img_clk`` mean arrival
1.374 ns at slow. The mutants check left survivors 19 and 95.

Worst path of each sign-off report (``runs/r52_worst_paths.rpt``), with
r50's in brackets where it differs by 1 ps or more:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.225
     - +0.142
     - +3.363 (+3.411)
     - +0.0495
   * - shift
     - +0.590
     - +0.142
     - +5.235
     - +0.050
   * - mbist
     - +0.225
     - +0.142
     - +3.363 (+3.411)
     - +0.0495

The fast setup figure is an ``img_data`` input into a field register, whose
clock now comes about 0.05 ns earlier at that corner.

``make checks`` on the final database passes every item:
``check-clock-tree`` reads utilization 52.46%, ``clk_core`` skew 0.322 ns
and insertion 2.375 ns, ``img_clk`` skew 0.127 ns and insertion 1.441 ns
(1.314 to 1.441 ns), ``ring_clk`` and ``tck`` insertion 1.970 and
1.739 ns. Scan shift, unknowns after reset, spare cells (768, farthest flop
128.2 um), decap in free row sites (113,203 cells, 0 empty sites), the seal
ring and supply EM (worst VDD Metal1 at 24.1% of 0.70 times the LEF's limit)
pass. ``make report-area`` classes every cell: 1,934,855.2 um2, the 144
field tree buffers 3,396.6 um2, and 288 tree builder buffers (13,063.7 um2)
removed by the skew stage.

``make handoff`` wrote the 20 views (``runs/r52_handoff_manifest.sha256``);
the read-back passed at each corner (106 timing arc sets), and ``make
handoff-readback-selftest`` found every planted fault.
``runs/fsc_chip_routed.png`` is drawn by ``make picture`` from r52's
databases; the placed picture is unchanged.

Noted, not changed
------------------

- The margin stage's own passes have the same gap that stopped r51: its
  hold pass takes the decap and fill out, and were both of its passes to
  change nothing, the ECO passes after them would copy a database without
  decap and fill. ``make check-decap-sites`` fails on such a database.
  Changing ``flow/eco_margin.tcl`` reruns the margin stage, so it was left.
- The skew stage's legalize and route steps repeat those of
  ``flow/eco.tcl`` and ``flow/eco_margin.tcl``; folding them into
  ``flow/eco_util.tcl`` would change the ECO stage's inputs and rerun it.
- The 16 two-register fields now take an ``sg13g2_buf_8`` root and one
  ``sg13g2_buf_8`` leaf, and are the earliest ``img_clk`` registers
  (1.314 ns); the skew, 0.127 ns, is within its 0.35 ns limit.
