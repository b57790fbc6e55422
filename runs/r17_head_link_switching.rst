Head link switching, simulated
==============================

This run simulated the I/O supply bounce of the head link in ngspice 45 with
the kit's I/O cell netlist and its fast corner models (MOS ``mos_ff``,
diodes ``dio_ff``, resistors ``res_bcs``, -40 C, VDD 1.32 V, IOVDD 3.6 V).
The decks are in ``sim/head_link_switching``, and ``make head-link-switching
THREADS=2`` runs them and writes ``build/sim/head_link_switching/summary.csv``.
Each deck ran once in ngspice, some before the generator that writes them was
committed. The
runner at ca63952 checked that every committed deck is the text that ran and
read the table from those logs (``--reuse``). The package is assumed, since
none has been chosen, so every figure below is an estimate.

Model
-----

Each deck holds the whole pad ring. Every pad of ``fsc_chip`` is the kit's
subcircuit of its cell, in the order of ``flow/pad_ring.tcl``, spread evenly
along its side of the 2,640 x 2,720 um die. The pads sit on an IOVDD and an
IOVSS rail that runs round the ring through the corners, so every I/O supply
pair serves every output. The switching pattern is the worst one of the
specification: at 2 ns ``head_clk`` and the 32 ``head_data`` bits rise, at
10.51 ns ``head_clk`` falls alone, and at 19.02 ns the 32 bits fall as
``head_clk`` rises again. The east and south groups were also switched on
their own, with the other group's outputs held low. The other outputs are
quiet (``tdo`` and ``ring_fout`` low, ``ring_sout`` and ``img_ready`` high).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - I/O rail resistance
     - 0.143 mOhm/um (IOVDD), 0.125 mOhm/um (IOVSS)
     - rails of ``sg13g2_Filler10000`` on Metal3 to TopMetal2 in the kit's
       LEF, sheet resistance from the technology LEF
   * - I/O rail inductance
     - 0.5 nH/mm, 180 um of rail round each corner
     - assumed
   * - bond and package lead
     - 3 nH and 0.1 Ohm for every pad, 1 nH in one case
     - assumed
   * - board
     - ideal IOVDD and ground planes at the package pins, 10 pF from each
       output pin to ground, 50 Ohm drivers at static levels on every input
     - assumed, load from the interface document
   * - core supply
     - ideal 1.32 V with the core supply pads left out, or in two cases fed
       through those pads and bonds with 1 nF between VDD and VSS and 100 pF
       from VSS to the board
     - assumed
   * - core side of the outputs
     - every switching ``c2p`` in 0.1 ns at the same instant
     - assumed

The kit's antenna diode models carry a transit time of 0.7 us, and with it
ngspice stops with a time step too small at the gate diode of the output
clamps. The decks set it to zero, since the kit states that these models
hold for reverse bias only.

The receivers are judged against two levels. A quiet output's pin must stay
below the lower of the LVCMOS low level of 0.8 V and the threshold of the
kit's input pad, because ``ring_fout`` and ``ring_sout`` drive that pad on
the next controller. The threshold was swept at the fast corner and is
0.614 V against VSS, with no hysteresis. A quiet high output must stay above
2.0 V. The chip's own inputs must not change at ``p2c``, and their pads must
stay on their side of the threshold.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - IOVSS rise on the die (V)
     - IOVDD droop on the die (V)
     - worst quiet low output at its pin (V)
     - worst quiet high output at its pin (V)
     - input pad margin (V)
     - receivers
   * - east group (22), as built
     - 0.827
     - 0.694
     - 0.435 (``head_data0``)
     - 3.272
     - 0.606
     - within
   * - south group (11), as built
     - 0.468
     - 0.467
     - 0.270 (``head_clk``)
     - 3.425
     - 0.606
     - within
   * - all 33, as built
     - 1.285
     - 0.874
     - 0.526 (``tdo``)
     - 3.178
     - 0.599
     - within
   * - all 33, as built, quiet outputs into 2 pF
     - 1.303
     - 0.886
     - 1.149 (``tdo``)
     - 2.873
     - 0.599
     - exceeds
   * - all 33, as built, core through its pads, 2 pF
     - 1.264
     - 0.874
     - 1.195 (``tdo``)
     - 2.879
     - 0.597
     - exceeds
   * - all 33, 1 nH bonds
     - 0.894
     - 0.507
     - 0.250 (``tdo``)
     - 3.446
     - 0.607
     - within
   * - all 33, west IOVSS moved between head_data17 and head_data16
     - 1.242
     - 0.871
     - 0.550 (``tdo``)
     - 3.179
     - 0.599
     - within
   * - all 33, two pairs added (after head_data17 and head_data5)
     - 1.104
     - 0.674
     - 0.405 (``tdo``)
     - 3.293
     - 0.602
     - within
   * - all 33, odd data bits 1.5 ns late
     - 0.887
     - 0.592
     - 0.359 (``tdo``)
     - 3.335
     - 0.604
     - within
   * - all 33, rails split at the head link
     - 1.730
     - 1.331
     - 0.000 (``tdo``)
     - 3.600
     - 0.614
     - within
   * - all 33, rails split, core through its pads, 2 pF
     - 1.712
     - 1.303
     - 0.038 (``tdo``)
     - 3.596
     - 0.612
     - within

The input pad margin is the distance of the nearest input pad from the
0.614 V threshold. In the two cases with the core fed through its pads it is
taken against the board's ground, while the core's VSS moved by 0.11 V. The
check on ``head_clk`` starts where the edge passes 2.0 V, so a monotonic edge
reads about 2.0 V there and only a fall below would show.

The I/O rails bounce almost as one node. With all 33 outputs switching,
IOVSS rises from 1.16 V at ``head_data11`` and ``head_data10`` to 1.29 V at
``head_data29``, so where a supply pair stands changes little, and moving the
west IOVSS pad between ``head_data17`` and ``head_data16`` lowered the peak
by only 0.04 V. The peak comes 0.5 ns after the falling data edge, from the
current of 32 outputs returning through four IOVSS bonds.

The chip's own inputs do not see the bounce. The kit's input pad runs its
receiver on the core supply, and the bounce reaches it only through the ESD
diodes, which stayed off, so no input pad moved by more than 15 mV and no
``p2c`` changed. The quiet outputs see it through their bond and load. At the
interface's 10 pF, ``tdo`` reaches 0.53 V at its pin and ``ring_fout``
0.48 V, which is within both levels, with 0.09 V left against the next
controller's input threshold. With 2 pF on the quiet outputs, ``tdo``
reached 1.15 V, and 1.20 V with the core fed through its own pads, so the
chip as built misses the margin for any quiet output with a light load. No
rising ``head_clk`` edge fell back below 2.0 V once it had passed it.

Design change
-------------

The kit's 4 mA pad cannot carry the link. Its slow-corner Liberty gives 8.6
ns of delay and a 14.2 ns transition into 10 pF, longer than the 8.51 ns half
period of ``head_clk``. The 30 mA pad has faster edges and more current, so
the 16 mA pad stays.

The ring holds 88 pads by requirement, so a supply pad can only move, and
moving one gains little because the rails bounce as one node. Two added pairs
(92 pads, and an east side with no slot left for filler) lowered IOVSS only
to 1.10 V. Delaying the odd ``head_data`` bits by 1.5 ns, or a package with
1 nH bonds, brought it to 0.89 V. Each of these leaves the quiet outputs on
the rails that the head link drives, and none brings the die's IOVSS under
the 0.614 V that a lightly loaded quiet output must keep.

The proposed change therefore separates the rails. The I/O rails are cut in
two places, on the south side between ``tdo`` and VDD (``u_pad_vdd3``) and
on the east side between ``head_data11`` and the north-east corner, by
leaving those two gaps without I/O filler. The head link's pads, with
``u_pad_vdd3``, ``u_pad_vss3``, ``u_pad_iovdd1``, ``u_pad_iovss1``,
``u_pad_iovdd2`` and ``u_pad_iovss2``, then have their own IOVDD and IOVSS,
and the other pads keep ``u_pad_iovdd0``, ``u_pad_iovss0``,
``u_pad_iovdd3`` and ``u_pad_iovss3``. No pad moves and no slot is used, so
the pad count stays 88 and every side keeps its filler (design review,
finding R5). The head
link's own bounce grows, since two pairs carry it alone. IOVSS rose 1.73 V
and IOVDD fell 1.33 V, and no ``head_clk`` edge fell back below 2.0 V. A
``head_data`` bit that does not switch while the others do follows that
IOVSS, which the head tolerates because it samples 17.02 ns later. With the
core fed through its pads and 2 pF on the quiet outputs, the other domain's
outputs stayed within 0.04 V of their levels at their pins.

The change needs the two domains as separate nets in the pad script's
global connections and in the LVS netlist, and DRC of the two open gaps.
Each domain keeps two IOVDD pads with the kit's clamp, and ``u_pad_vss3``
ties the head link's IOVSS to the core ground through its diodes, as the
core VSS pads do for the other domain. Whether that is enough for ESD
between the domains was not checked. The change is not yet in
``flow/pad_ring.tcl``.

``make head-link-switching`` now fails on the two cases of the chip as built
with 2 pF on its quiet outputs, and stays failing until the rails are split.
The runner was also seen to fail on a deck with a measure of a missing node
and on a committed deck that no longer matched its generator.

Not modelled
------------

Mutual inductance between bonds, the package's planes and the board's
decoupling were not modelled. The core supply pads, whose diodes between
IOVSS and VSS let part of a bounce above about 0.6 V flow into the core
ground, are in two cases only, and the core's own switching current in none. The kit's netlist has no wiring inside the pad
cells and no substrate network. Only the fast corner was run, and the input
threshold was taken at that corner alone. The north pads are spread evenly in
the model, while the pad script places ``clk_core`` over a channel. Ground
bounce on the board and in the receiving chip was not included in the margins.
