Head link with the odd data bits staggered
==========================================

In r23 a ``head_data`` bit held low while the other 32 head link outputs
switched reached 0.655 V at its pin, over the 0.614 V limit, and the same deck
with the odd data bits 1.5 ns late gave 0.451 V. Commit 3c5769f puts six
``sg13g2_dlygate4sd3_1`` cells on each odd ``head_data`` bit ahead of its pad
in ``flow/post_cts.tcl``. From the library one cell into another cell's input
is about 0.27 ns at the fast corner, so the odd bits leave about 1.6 ns after
the even bits and ``head_clk``. This run moved the switching decks of the chip
as built to that stagger and ran them in ngspice 45 at the fast corner. No
flow was run, so the 1.6 ns is the library's figure, not a delay measured on
a routed database.

Decks
-----

The stagger is one constant, ``ODD_BIT_STAGGER_NS`` in
``sim/head_link_switching/run.py``, which every gating case with a switching
``head_data`` bit passes to ``make_decks.py --stagger``. A change of the
constant makes those decks stale until they are written again. The generator
now puts the stagger in each deck's title line. The cases are:

.. list-table::
   :header-rows: 1

   * - cases
     - role
   * - ``east_16ma_3nh``, ``south_16ma_3nh``, ``all_16ma_3nh``,
       ``all_but_data0_16ma_3nh``, ``all_16ma_3nh_quiet_2pf``,
       ``all_16ma_3nh_core_2pf``
     - as built, odd bits 1.6 ns late, gating
   * - ``all_but_data1_16ma_3nh`` (new)
     - as built, ``head_data[1]`` held low, gating
   * - ``other_but_ring_fout_16ma_3nh``, ``other_but_ring_sout_16ma_3nh``
     - as built, gating, unchanged since no head link output switches in them
   * - the first six with the suffix ``_unstaggered``
     - the design before 3c5769f, not gating, the decks that r23 ran with
       only their title line changed
   * - ``all_16ma_3nh_joined_stagger_1p5ns``,
       ``all_but_data0_16ma_3nh_stagger_1p5ns``
     - r23's trials of 1.5 ns, renamed from ``..._stagger``, decks unchanged

The new case holds an odd bit low. With the stagger, ``head_clk`` and the 16
even bits switch first, so a held odd bit sees 17 outputs switch together and
``head_data[0]`` sees 16.

The PWL sources of each staggered deck were compared with its
``_unstaggered`` twin. Every odd ``head_data`` bit that switches (16 in the
all-output decks, 11 in the east group, 5 in the south group) moved by exactly
1.6 ns at each breakpoint, for example::

  vc2p_head_data1 c2p_head_data1 0 pwl(0n 0 2n 0 2.1n 1.32 19.02n 1.32 19.12n 0)
  vc2p_head_data1 c2p_head_data1 0 pwl(0n 0 3.6n 0 3.7n 1.32 20.62n 1.32 20.72n 0)

``head_clk``, the even bits and the quiet outputs kept their sources, and the
decks differ nowhere else but in the title line. The stale-deck check was seen
to fail twice. With the edge of ``head_data1`` moved by hand to 3.5 ns in
``all_but_data0_16ma_3nh.cir``, and again with the constant set to 1.7, the
runner stopped before it ran a switching deck::

  head_link_switching: FAIL sim/head_link_switching/all_but_data0_16ma_3nh.cir is missing or stale, regenerate it with make_decks.py --group all_but_data0 --stagger 1.6
  head_link_switching: FAIL sim/head_link_switching/east_16ma_3nh.cir is missing or stale, regenerate it with make_decks.py --group east --stagger 1.7

With the deck and the constant restored, all 25 committed decks matched the
generator.

Results
-------

``python3 sim/head_link_switching/run.py --jobs 3`` with ``OMP_NUM_THREADS=1``
ran the eight gating cases of 9a4ad5c with ``all_but_data0_16ma_3nh_unstaggered``,
then the other five ``_unstaggered`` cases, and ``all_but_data1_16ma_3nh``
alone. Each deck took 4 to 10 minutes. A last call with ``--reuse`` on those
15 cases read the logs and ended with::

  head_link_switching: all_but_data0_16ma_3nh: IOVSS +1.006 V, IOVDD -0.705 V, quiet low 0.451 V (margin 0.163 V), quiet high 3.6 V, input margin 0.614 V, within
  head_link_switching: all_but_data1_16ma_3nh: IOVSS +1.047 V, IOVDD -0.735 V, quiet low 0.472 V (margin 0.142 V), quiet high 3.6 V, input margin 0.614 V, within
  head_link_switching: all_but_data0_16ma_3nh_unstaggered: MISS quiet low output head_data0 reaches 0.655 V at its pin, over 0.614 V
  head_link_switching: PASS

The ``_unstaggered`` decks gave r23's figures to the millivolt.

.. list-table:: 3 nH bonds, 10 pF loads unless stated, limit 0.614 V for a quiet low output
   :header-rows: 1

   * - case
     - IOVSS rise on the die, before (V)
     - IOVSS rise on the die, staggered (V)
     - worst quiet low at its pin, before (V)
     - worst quiet low at its pin, staggered (V)
     - staggered
   * - east group (22)
     - 1.004
     - 0.631
     - 0.504 (``head_data0``)
     - 0.269 (``head_data0``)
     - within
   * - south group (11)
     - 0.625
     - 0.399
     - 0.321 (``head_clk``)
     - 0.180 (``head_clk``)
     - within
   * - all 33
     - 1.528
     - 1.135
     - 0.000
     - 0.000
     - within
   * - all but ``head_data0`` (32)
     - 1.428
     - 1.006
     - 0.655 (``head_data0``)
     - 0.451 (``head_data0``)
     - within
   * - all but ``head_data1`` (32)
     - not run
     - 1.047
     - not run
     - 0.472 (``head_data1``)
     - within
   * - all 33, quiet outputs into 2 pF
     - 1.528
     - 1.135
     - 0.000
     - 0.000
     - within
   * - all 33, core through its pads, 2 pF
     - 1.576
     - 1.171
     - 0.092 (``ring_fout``)
     - 0.038 (``ring_fout``)
     - within
   * - other domain, ``ring_fout`` held low (3)
     - 0.649
     - 0.649
     - 0.310 (``ring_fout``)
     - 0.310 (``ring_fout``)
     - within
   * - other domain, ``ring_sout`` held high (3)
     - 0.806
     - 0.806
     - 0.000
     - 0.000
     - within

With every output switching, the peak current from the IOVDD_HEAD pins fell
from 0.665 to 0.451 A and the IOVDD_HEAD droop from 1.079 to 0.735 V. The
edges of ``head_data11`` into 10 pF became faster (1.606 to 1.486 ns rising,
1.500 to 1.415 ns falling), since the drivers lose less of their supply.
With the core fed through its pads the core VSS moved by 0.062 V, against
0.100 V before. Every ``head_clk`` edge rose monotonically through 2.0 V.

The held bit's peak comes at the first group's falling edge, at 19.90 ns for
both ``head_data0`` and ``head_data1``, while ``head_clk`` passes 2.0 V at
20.77 ns. The odd bits' edge gave no higher peak. ``head_data0`` reached the
same 0.451 V as with r23's 1.5 ns, because the first group alone sets it
while the groups do not overlap. ``make head-link-switching`` therefore
passes on the estimate, and the miss of r23 is closed as far as this model
goes.

The routed stagger
------------------

Release run r29 routed the cells. Its ECO's setup-pass database, extracted
at the fast corner at 0.88 times the rules' capacitance and timed with the
fast corner alone, gives the latest arrival at each pad's input::

  STAG 27 c2p rise 2.954 3.825 fall 2.995 3.872 pad rise 5.788 fall 5.452
  STAG 28 c2p rise 1.799 2.549 fall 1.810 2.562 pad rise 4.511 fall 4.141

Each odd bit arrives about 1.5 ns after its even neighbour, and the earliest
odd bit (``head_data[27]``, 3.825 ns rising) 1.28 ns after the latest even one
(``head_data[28]``, 2.549 ns). ``ODD_BIT_STAGGER_NS`` was set to 1.25 ns, the
decks were written again, and the seven staggered gating cases ran again with
``--jobs 3`` and ended in ``PASS``. The held bits gave the same 0.451 V and
0.472 V, and every IOVSS rise and droop was as at 1.6 ns. The peak current
from the IOVDD_HEAD pins rose from 0.451 to 0.536 A with every output
switching, and with the core fed through its pads ``ring_fout`` reached
0.084 V instead of 0.038 V.

Not checked
-----------

- Staggers below 1.25 ns. The gap on another routed design must be measured
  again, and the decks run with it.
- Timing. The cells cost the odd bits about 3.5 ns of setup slack at the slow
  corner against the head link's output budget. The sign-off of r29 times
  them.
- A ``head_data`` bit held high while the others fall. The decks hold every
  quiet head link output low, as before.
- The one-ring, moved-IOVSS and bond decks, which describe earlier designs or
  the design before the stagger, were not run again.
- Mutual inductance, the package, the board's decoupling and the core's own
  switching current, as in r17 and r23. Only the fast corner was simulated.
