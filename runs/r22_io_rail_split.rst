I/O rails split at the head link
================================

Run r17 found that the 33 head link outputs lift the whole I/O ring, so that a
lightly loaded quiet output such as ``tdo`` crossed the 0.614 V threshold of
the next controller's input pad. It proposed cutting the IOVDD and IOVSS rails
on both sides of the head link's pads. This run put the cut into the pad
script at b7205c4, checked the floorplan, its layout at the two gaps and its
supply nets, and ran the switching decks again on the chip as built on the
2,600 x 2,680 um die, with the runner and decks committed with this record.

The cut
-------

Every cell of the kit's I/O library, filler and corner included, carries the
IOVDD and IOVSS rails on Metal3 to TopMetal2 and the pads' VDD and VSS rails
on Metal3 to TopMetal1 across its full width (``sg13g2_Filler200`` in the
kit's LEF and GDS), so a gap without filler cuts all four. The kit has no rail
end cell, and the library's documentation gives no rule for ending a ring
segment, so the kit's DRC deck was the judge. The pad script removes the
filler between two pairs of neighbours, collects each segment by abutment,
and connects each segment's ``iovdd`` and ``iovss`` pins to its own nets::

  pad ring: rails cut between u_pad_tdo u_pad_vdd3, 3 fillers removed
  pad ring: rails cut between u_pad_iovss0 IO_CORNER_NORTH_EAST_INST, 2 fillers removed
  pad ring: head rail segment of 108 cells, 39 of them pads
  pad ring: quiet rail segment of 151 cells, 49 of them pads

The proposed east cut, between ``head_data11`` and the north-east corner, is
a 2 um gap on this outline, because the pads of a side are spread with half a
gap at each end. The kit's deck (``ihp-sg13g2.drc``, main rules) found the
two cells' NWell and buried n-layer too close across it::

  NBL.c   1 marker   (2426.348,2358.62;2445.092,2359.38)
  NBL.d   1 marker   (2398.38,2358.62;2454.62,2359.38)
  NW.b1   3 markers  (2398.38,2358.62;2454.62,2359.38) and two more

The cut therefore lies on the north side of that corner, in the 12 um gap to
``u_pad_iovss0``, and the corner belongs to the head link's segment. The
south cut is the 9 um gap between ``tdo`` and ``u_pad_vdd3``. No pad moved,
and the ring keeps its 88 pads, 4 corners and 88 bond pads.

The pads' VDD and VSS rails are cut at the same gaps. The head link's segment
keeps ``u_pad_vdd3`` and ``u_pad_vss3``, the other segment the eight other
core supply pads, and the core ring joins all ten through their straps.

Checks on the floorplan
-----------------------

``make floorplan`` ran with the Makefile's 12 threads on a synthesis whose
stage hash matches the inputs of ce31f06.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run --only macros,grid -D layout=2_floorplan -j 3``
     - PASS, grid 15 of 15 items (``fed`` and ``connected`` for VDD, VSS,
       IOVDD, IOVSS, IOVDD_HEAD and IOVSS_HEAD), macros 19 of 19
   * - ``make check-ir-sources``
     - PASS, the 10 source points still follow the pad straps
   * - ``scripts/check_floorplan.tcl`` on the floorplan database
     - PASS for side (88 pads), pad-ring (4 corners, 88 bond pads), filler (0
       supply pads abut another pad), utilization and keep-out; the chain
       items fail there because the chains are stitched only at global
       placement, which this run did not reach
   * - the kit's DRC deck, main rules, on windows of the streamed floorplan
     - no marker near either gap but Pad.fR, where the kit's bond pad meets
       its I/O cell; the same Pad.fR markers, and no other, are found in the
       same windows of a floorplan of the main branch, with filler in the gaps
   * - the kit's extra rules (``sg13g2_maximal.drc``) on the same windows
     - only the recommended rules Pad.d1R and Pad.kR, at the bond pads, in
       the same numbers as in the windows with filler (south 4 and 24,
       north-east 2 and 12)

Each DRC window was cut from the floorplan's DEF, streamed with the kit's
I/O and bond pad GDS, flattened, and taken 100 um beyond the two neighbouring
cells on every side. Markers on the window's edge, where the clip cuts vias
and wells, were left out, and only markers over the two cells and their gap
were read (south: 849 to 1,038 by 130 to 330 um; north-east: 2,178 to 2,470
by 2,350 to 2,550 um).

The pad script was also run with the north-east cut left out. It stopped, as
it must when the ring is not cut in two::

  Error: floorplan.tcl, 117 pad ring: u_pad_ring_rst_n is on the head rail segment

Supply nets in the layout views
-------------------------------

The database holds IOVDD and IOVSS on 49 pads and 102 filler and corner
cells, and IOVDD_HEAD and IOVSS_HEAD on 39 pads and 69 cells, each with a
block pin on its two bond pads. The hand-off scripts read these nets from the
database. Run on the floorplan, ``flow/handoff_netlist.tcl`` gave an LVS
netlist with IOVDD_HEAD and IOVSS_HEAD as ports and every pad on its
domain's nets, and ``flow/handoff_pads.tcl`` a pad list with the ports
IOVDD_HEAD and IOVSS_HEAD at ``u_pad_iovdd1``, ``u_pad_iovss1``,
``u_pad_iovdd2`` and ``u_pad_iovss2``.

A KLayout trace of the streamed floorplan, over Metal1 to TopMetal2 and their
vias, probed at each supply pad's bond pad, found six nets: the five VDD pads
on one, the five VSS pads on one, ``u_pad_iovdd0`` with ``u_pad_iovdd3``,
``u_pad_iovss0`` with ``u_pad_iovss3``, ``u_pad_iovdd1`` with
``u_pad_iovdd2``, and ``u_pad_iovss1`` with ``u_pad_iovss2``. On the
floorplan of the main branch the same trace put all four IOVDD pads on one net
and all four IOVSS pads on another. Sign-off's LVS extracts the GDS with Magic and holds
each pad pin to the database, so it will see the same two domains, each port
with the labels of its two bond pads. It was not run, because it needs the
routed GDS.

Switching decks
---------------

``make_decks.py`` now reads the cuts from the pad script's ``rail_cuts`` and
opens the model's rails between the two pads on either side of each cut (the
north-east cut opens the rail from ``iovss0`` round the corner to
``head_data11``). The decks of the chip as built are the split ones and decide
the runner's exit status. The single ring is kept, with ``--joined``, as a
comparison and for the other arrangements that r17 tried. The generator
stopped, as it must, on copies of the pad script without ``rail_cuts`` and
with a cut between ``u_pad_tdo`` and ``u_pad_vss3``, which are not
neighbours. Every deck changed, since the committed decks were still those of
the 2,640 x 2,720 um die, so every deck ran again.

The first decks with cut rails stopped in ngspice::

  doAnalyses: TRAN:  Timestep too small; time = 1.902e-08, timestep = 1.25e-23: trouble with node "iovss_trst_n"

and, with the core fed through its pads, at 2.1 ps at ``iovss_tms``, both at
the last pads before the south cut. A shunt of 1 TOhm from every node to
ground (``rshunt=1e12``) took both past those points, and every deck now
carries it.

.. list-table::
   :header-rows: 1

   * - case (3 nH bonds, 10 pF loads unless stated)
     - IOVSS rise on the die (V)
     - IOVDD droop on the die (V)
     - worst quiet low output at its pin (V)
     - worst quiet high output at its pin (V)
     - input pad margin (V)
     - receivers
   * - split, east group (22)
     - 1.160
     - 1.096
     - 0.636 (``head_data0``)
     - 3.600
     - 0.614
     - exceeds
   * - split, south group (11)
     - 0.621
     - 0.735
     - 0.365 (``head_clk``)
     - 3.600
     - 0.614
     - within
   * - split, all 33
     - 1.729
     - 1.330
     - 0.000 (``tdo``)
     - 3.600
     - 0.614
     - within
   * - split, all but ``head_data0`` (32)
     - 1.644
     - 1.312
     - 0.796 (``head_data0``)
     - 3.600
     - 0.614
     - exceeds
   * - split, all 33, quiet outputs into 2 pF
     - 1.729
     - 1.330
     - 0.000 (``tdo``)
     - 3.600
     - 0.614
     - within
   * - split, all 33, core through its pads, 2 pF
     - 1.714
     - 1.301
     - 0.038 (``tdo``)
     - 3.596
     - 0.613
     - within
   * - one ring, all 33
     - 1.283
     - 0.871
     - 0.526 (``tdo``)
     - 3.177
     - 0.600
     - within
   * - one ring, all 33, quiet outputs into 2 pF
     - 1.301
     - 0.883
     - 1.149 (``tdo``)
     - 2.872
     - 0.599
     - exceeds
   * - one ring, all 33, core through its pads, 2 pF
     - 1.265
     - 0.872
     - 1.195 (``tdo``)
     - 2.878
     - 0.597
     - exceeds
   * - one ring, all 33, 1 nH bonds
     - 0.891
     - 0.505
     - 0.250 (``tdo``)
     - 3.446
     - 0.607
     - within
   * - one ring, all 33, west IOVSS moved between head_data17 and head_data16
     - 1.241
     - 0.869
     - 0.550 (``tdo``)
     - 3.178
     - 0.599
     - within
   * - one ring, all 33, odd data bits 1.5 ns late
     - 0.886
     - 0.590
     - 0.359 (``tdo``)
     - 3.335
     - 0.604
     - within

The split cases are the chip as built. The IOVSS and IOVDD columns are taken
at the switching pads, so for the split cases they are IOVSS_HEAD and
IOVDD_HEAD. With the core fed through its pads the core's VSS moved by
0.10 V in both arrangements, through the core supply pads' diodes. Every
``head_clk`` edge rose monotonically through 2.0 V (least level after the
crossing 2.002 V or more).

The split does for the other domain what r17 proposed. On one ring ``tdo``
reached 1.15 V at its pin into 2 pF, and 1.20 V with the core fed through its
pads. On the split rails it stayed at 0.00 and 0.04 V. The head link's own
bounce grows from 1.28 to 1.73 V, since two pairs now carry it alone, and the
chip's inputs kept their margin.

The split moves the exposure to a ``head_data`` bit that stays low while
others switch, since it now shares the head link's rails alone. With the 22
east outputs switching and the south bits low, ``head_data0`` reached
0.636 V at its pin at 20.38 ns, 0.4 ns before ``head_clk`` passed 2.0 V at
20.78 ns, so inside the head's sampling window at that edge. On one ring the
same bit had stayed at 0.44 V in r17, on the old outline. With every output but ``head_data0``
switching, which a command with one low bit gives, it reached 0.796 V, 4 mV
under the 0.8 V low level of an LVCMOS input. The runner holds every quiet
output to 0.614 V, so two cases of the chip as built fail, and ``make
head-link-switching SWITCHING_FLAGS=--reuse`` ends with::

  head_link_switching: east_16ma_3nh: MISS quiet low output head_data0 reaches 0.636 V at its pin, over 0.614 V
  head_link_switching: all_but_data0_16ma_3nh: MISS quiet low output head_data0 reaches 0.796 V at its pin, over 0.614 V
  head_link_switching: FAIL the chip as built exceeds the margins in east_16ma_3nh all_but_data0_16ma_3nh

The interface document gives no input levels for the head, so the limit
stays, and both misses are listed. The deck with one low bit ran in ngspice
beside the runner, which then read its log since the text was the same. It
was not run on one ring, so how the split changes that case is not known.

Cutting west of ``u_pad_iovdd0`` and ``u_pad_iovss0`` instead would give the
head link a third I/O pair and leave the other domain one. Its east group deck
stopped with a time step too small at 31 ps at ``iovss_tms``, and the runner
stopped the deck of all 33 with it, so that arrangement has no figure and its
decks were not kept.

r17's case with two added I/O pairs (92 pads) stopped on this outline with a
time step too small at 19.02 ns at ``iovss_tdi``, with the shunt as well. It
needs more pads than the 88 of the requirements, so it was taken out of the
cases, and its r17 figure on the old outline stands.

ESD between the domains
-----------------------

Each domain has two ``sg13g2_IOPadIOVdd`` pads, whose clamp holds its IOVDD
against its IOVSS. In the kit's netlist ``sg13g2_IOPadVss`` holds a diode from
the pad's IOVSS to VSS and one from VSS to its IOVDD, so ``u_pad_vss3`` ties
IOVSS_HEAD and IOVDD_HEAD to the core ground as the other four VSS pads tie
IOVSS and IOVDD. No cell of the ring joins the two I/O grounds directly, so a
discharge from a head link pin to a pin of the other domain runs through these
diodes, the core ground and the other domain's clamp. Its voltage at ESD
current was not simulated, and no deck or rule of the kit checks it.

Not checked
-----------

- Sign-off's LVS and DRC on a routed GDS with seal ring and fill. The windows
  saw the floorplan's cells, core ring and pad straps, not the routed signal
  wires to the pads or the fill in the two gaps.
- The flow past the floorplan, and the chain items of the floorplan check.
- ESD between the two domains, and latch-up beyond the deck's rules.
- Mutual inductance, the package, the board's decoupling and the core's own
  switching current, as in r17. Only the fast corner was simulated.
