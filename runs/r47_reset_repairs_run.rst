Run r47: reset and image-clock repairs, laid out with img_clk among its data pads
=================================================================================

Run r47 lays out the RTL that mends the image input, the ring reset, the
handshake words, the head link and the TAP reset (README, "RTL changes after
the freeze"), with the ``img_clk`` pad moved between ``img_data[7]`` and
``img_data[8]``. It is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone on the Makefile's 12 threads. The stages from synthesis to the GDS ran
at f354e01. Before the sign-off step the clone was brought to 71a0e9f, which
adds the ``trst_n`` port budget to the sign-off configuration, one bench
check and README lines, none of them an input of a flow stage, so the
sign-off, the checks and the record are those of 71a0e9f.

The ``img_clk`` pad
-------------------

With the pad at the south end of the west edge, every ``img_clk`` path
crossed about 1 mm of wire to the image FIFO (run record r43). Between
``img_data[7]`` and ``[8]`` the pad sits at y 1,258 um, inside the span of
the image cells (y 1,247 to 1,686 um), as ``head_clk`` sits central to its
head pads. The core supply pads keep their places, so the supply feed points
and the grid are unchanged. The tree stage's own figures at the slow corner
on placement estimates (the latest sinks after its last delay pass):

.. list-table::
   :header-rows: 1

   * - build (12 threads unless given)
     - ``clk_core`` sinks (ns)
     - ``img_clk`` sinks (ns)
   * - RTL of b9dbee2, pad at the south end (8 threads)
     - 2.362 to 2.683
     - 1.903 to 2.123
   * - RTL of b9dbee2, pad moved (8 and 12 threads, equal)
     - 2.738 to 2.981
     - 1.580 to 1.801
   * - new RTL, pad at the south end (run stopped after the tree)
     - 2.695 to 2.971
     - 1.761 to 1.978
   * - new RTL, pad moved (r47)
     - 2.375 to 2.621
     - 1.424 to 1.664

The pad move takes 0.32 to 0.46 ns off ``img_clk`` in both netlists. The
``clk_core`` figure moves by 0.3 ns either way between placements that differ
only away from its tree (the latest sinks are lane SRAM clocks in the south),
so it follows the placement, not the pad. On b9dbee2's netlist the moved pad
read ``img_clk`` 1.770 ns at global route on placement estimates against
r44's 2.197 ns.

Tree and global route
---------------------

The tree stage's slow session repaired setup to +0.012 ns and put in 377
hold buffers. ``scripts/check_clock_tree.tcl`` on ``5_1_grt.odb``, on
placement estimates (the routed and extracted figures lay 0.26 to 0.42 ns
below these in r44 and r46):

.. list-table::
   :header-rows: 1

   * - figure
     - r44 (3125269)
     - r47
   * - utilization
     - 52.71%
     - 52.78%
   * - ``clk_core`` skew / latest arrival (ns)
     - 0.293 / 2.725
     - 0.324 / 2.662
   * - ``img_clk`` skew / latest arrival (ns)
     - 0.154 / 2.197
     - 0.152 / 1.619

``make report-clock-route`` on the global routes read ``clk_core`` at
2.446 ns insertion and 0.318 ns skew. The global-route repair ended at
-1.263 ns setup (TNS -8.902 ns) at slow, against about -0.34 ns in r44. Its
worst paths start at ``u_core.u_phase.position[30]``, whose
``sg13g2_sdfrbpq_1`` drives 0.409 pF at 2.56 ns of slew (2.09 ns from clock
to output), and pass a ``sg13g2_buf_1`` that drives 0.337 pF (1.59 ns).

ECO
---

.. list-table::
   :header-rows: 1

   * - pass
     - figures
   * - setup, slow
     - before: setup -1.861 ns (TNS -15.214 ns), hold -0.063 ns, 89 slew,
       59 capacitance and 77 fanout violations; repaired: setup +0.022 ns,
       hold -0.015 ns
   * - hold, fast
     - before: hold -0.307 ns (TNS -2.375 ns); after its route: hold
       -0.034 ns (TNS -0.037 ns), "setup or hold still fails at fast". Its
       detailed route took 2,124 s, where r46's took 11 to 12 minutes
   * - hold, slow
     - before: setup -0.714 ns (TNS -23.863 ns), hold +0.038 ns

The slow pass starts from two groups of misses that the fast pass's hold
buffers and route left:

- ``set_max_delay`` 8 ns from ``test_mode`` to the reset pins of the
  offset table's and line buffer 0's read registers, -0.714 ns. The path
  runs through the reset distribution's ``fanout19163`` (``sg13g2_buf_1``
  into 0.258 pF, 1.35 ns at 1.63 ns of slew) and four more ``sg13g2_buf_1``.
- ``clk_core`` into ``u_core.u_phase.spare[26:32]``, down to -0.336 ns.

The slow pass repairs setup by sizing alone, and the second slow pass
follows it.

Where the run stands
--------------------

The run had reached the slow pass's detailed route (00:06) when it was
stopped to land this record; the second slow pass, the GDS, the sign-off
and ``make checks`` did not run, so r47 has no sign-off verdict and no
routed clock, power, IR or EM figure. Its build folder holds every stage
database up to ``5_4_eco_fast.odb``, and the stages rerun only where their
inputs' content changes.

For the next run:

- The global-route repair leaves 0.3 to 0.4 pF on single-strength drivers
  in ``u_phase`` and the reset distribution. Mending them by driver size
  before the ECO, rather than in its slow passes, keeps the fast pass from
  starting on nets that later passes resize.
- The fast pass's route left -0.034 ns of hold at fast, which no later pass
  repairs (README, "Surviving mutants and known weaknesses").
