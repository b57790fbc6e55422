Hamburgo-FSC integration notes
==============================

``fsc_chip`` is handed over as a complete die: the core with its 12 SRAM
macros, the 88-pad ring and the seal ring, with one 350 x 350 um region left
for the process monitor and ESD clamp (``fsc_pmon``) that the test group adds.
These notes are for the chip team that packages the die, puts it on the board
and merges the monitor. The pads, registers and frames are specified in the
interface document, and the floorplan, clocks and budgets in the
specification.

Hand-off views
--------------

Run ``make finish``, then ``make handoff``. The hand-off target stops if the
flow has not finished, and otherwise writes every view into
``build/flow/handoff/``. The GDS and the netlist come straight from the flow,
and the other views of the die are written from the final database,
``6_final.odb``. The monitor's views are copied from ``views/``. A view is
written again only when the content of its inputs changes, and the target fails
if any view is missing or empty. ``manifest.sha256`` lists each file with its
SHA-256. You can check a copy with ``sha256sum -c manifest.sha256``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``fsc_chip.gds``
     - final layout with seal ring, fill on every layer and decap, and an
       empty ``fsc_pmon`` cell at ``u_core.u_pmon``
     - tape-out, after the monitor's layout is merged
   * - ``fsc_chip.v``
     - the final Verilog netlist with pad, macro and monitor instances
     - gate-level simulation with the macro and monitor models
   * - ``fsc_chip_lvs.v``
     - the same netlist with supply connections, the I/O filler and corner
       cells, and an empty module ``fsc_pmon``. Fill cells and bond pads,
       which hold no device, are left out
     - LVS
   * - ``fsc_chip.lef``
     - abstract of the die: outline, the 88 bond pads on TopMetal2 as pins,
       and every metal layer blocked over the die
     - package and assembly
   * - ``fsc_chip_pads.csv``
     - every pad with its port, side, cell and the centre of its bond pad
       in um from the die's south-west corner
     - bonding diagram, package
   * - ``fsc_chip_slow_1p08V_125C.lib``, ``fsc_chip_typ_1p20V_25C.lib``,
       ``fsc_chip_fast_1p32V_m40C.lib``
     - timing model of ``fsc_chip`` at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, with its supplies as
       pg_pins
     - board and system timing (see Timing models)
   * - ``fsc_chip_slow_1p08V_125C.spef``, ``fsc_chip_typ_1p20V_25C.spef``,
       ``fsc_chip_fast_1p32V_m40C.spef``
     - extracted parasitics for each corner
     - repeating the sign-off timing
   * - ``fsc_chip_func.sdc``, ``fsc_chip_shift.sdc``, ``fsc_chip_mbist.sdc``
     - constraints for the modes ``func``, ``shift`` and ``mbist``, as the
       final layout is timed
     - repeating the sign-off timing, tester set-up
   * - ``fsc_pmon.lef``
     - abstract of the monitor, class BLOCK, 350 x 350 um
     - placement and routing budget of the monitor
   * - ``fsc_pmon_slow_1p08V_125C.lib``, ``fsc_pmon_typ_1p20V_25C.lib``,
       ``fsc_pmon_fast_1p32V_m40C.lib``
     - timing and power of the monitor at the three corners
     - timing and IR runs until the delivered block's views replace them
   * - ``fsc_pmon_model.sv``
     - behavioural model of the monitor
     - simulation of the netlists
   * - ``fsc_pmon.rst``
     - the monitor's pins and supplies, as the LEF and Liberty files give them
     - the test group's design of the block

Because the kit has no -40 C Liberty for the SRAM macros, the fast corner
uses their 1.32 V, -55 C files.

The kit's extraction rules are nominal. The typical SPEF is the extraction
itself, and the slow and fast ones scale its capacitance by 1.12 and 0.88, as
the sign-off timing does. The resistance is the same at every corner.

The SDC files are written by the timer with all three corners and their
parasitics loaded. Every clock is propagated, and each port budget counts
from the clock edge at its pad, as the interface document states it.

Timing models
~~~~~~~~~~~~~

Each model is the ``func`` mode at one corner, written by OpenSTA's
``write_timing_model`` in a session that loads only that corner, so that the
fast model keeps the fast delays. Every clock-to-output arc holds its corner's
late delay, in a table over the load axis of the output pad. The board driver
of the constraints (``sg13g2_buf_4``) is left out, because the model would
otherwise count its delay into every arc from a clock port. Set your board's
drivers and loads where you use the model.

Each arc holds one delay, without the sign-off's 5% on-chip variation and its
0.05 ns hold uncertainty. A hold check on the fast model therefore shows more
margin than the sign-off timing, which checks the head link's hold at the pads
with both. Add your own variation and uncertainty when you time the board.

.. list-table::
   :header-rows: 1

   * - pins
     - in the model
   * - ``clk_core``, ``img_clk``, ``ring_clk``, ``tck``
     - clock inputs with their shortest and longest insertion delay
   * - image, ring, TAP and encoder inputs, ``rst_n``, ``ring_rst_n``,
       ``trst_n``
     - setup to their clock, and hold where the constraints check it
   * - ``img_ready``, ``ring_fout``, ``ring_sout``, ``tdo``
     - clock-to-output from their clock
   * - ``head_clk``, ``head_data[31:0]``
     - clock-to-output from the rising edge of ``clk_core``, rise and fall
   * - ``scan_en``
     - setup and hold to ``clk_core``, ``img_clk`` and ``ring_clk``, timed in
       the shift mode's constraints, and the case value 0 in ``func`` and
       ``mbist`` and 1 in ``shift``
   * - ``test_mode``
     - the same case values and no arc
   * - VDD, VSS, IOVDD, IOVSS, IOVDD_HEAD, IOVSS_HEAD
     - pg_pins with their voltage at the corner, and every signal pin names
       its I/O supply pair in ``related_power_pin`` and
       ``related_ground_pin``

``write_timing_model`` leaves three things out, and
``flow/handoff_liberty.tcl`` adds them after it. It makes a clock-to-output arc
only from a clock whose source is a port of the die. ``head_data`` is launched
by ``head_clk_div``, a clock generated inside on the test clock mux, and the
head link therefore gets no arc. It makes no arc from an input that
``set_case_analysis`` holds, which is the case for ``test_mode`` and
``scan_en`` in every mode. It lists every supply port as a plain input. The
script times ``head_clk`` and every ``head_data`` bit from ``clk_core`` in the
same session, at each load of the axis. It takes the ``scan_en`` checks from a
second model written with the shift constraints and ``scan_en`` freed. It
writes the supplies as pg_pins from the database's supply ports, and it records
the case values of ``test_mode`` and ``scan_en`` in a ``case_analysis``
attribute that the library defines.

A fresh OpenSTA reads each model back, and the view fails if:

- a supply of the pad list is not a pg_pin,
- a signal pin names no I/O supply,
- a head link port lacks its arc from ``clk_core``,
- ``scan_en`` lacks a setup or hold check to one of the three clocks,
- a case value is missing, or
- a head link delay table is not positive and rising with the load.

``make handoff-readback-selftest``
plants each of these faults in a copy of the slow model and requires the
read-back to fail on it.

Because ``test_mode`` and ``scan_en`` are static in every mode, the models
give them case values rather than timing. Change ``test_mode`` only while the
clocks are stopped, because it switches the head link's clock mux and the
resets.
``scan_en`` reaches every scan flop and clock gate, and its checks give the
window that a tester needs when it switches between shift and capture with
``test_mode`` at 1. Hold both at 0 on the board.

The head link's arcs start at ``clk_core``, but ``head_data`` changes only at
the ``clk_core`` edges at which ``head_clk`` rises, because its register is
clocked by the divided clock. Define the forwarded clock on the model's pin
and give the pair the two-cycle relation, for example:

.. code-block:: tcl

   create_generated_clock -name head_clk -source [get_pins u_die/clk_core] \
     -divide_by 2 [get_pins u_die/head_clk]
   # head_data is launched only where head_clk rises, one head clock before
   # the edge that samples it
   set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to [get_clocks head_clk]
   set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks head_clk]

Without the exception the timer would also launch ``head_data`` at the
``clk_core`` edge in the middle of a head clock cycle, half a head clock before
the sampling edge, which the die does not do. These commands were timed in
OpenSTA on a test model. The setup check then spans one head clock (17.02 ns),
and the hold check relates ``head_data`` to the ``head_clk`` edge at which it
changes, as the interface document's head link rule states.

Package and bonding
-------------------

The die is 2,600 x 2,680 um (flow settings at commit 746c49f), with the seal
ring inside that outline. Each of the 88 pads has a 70 x 70 um bond pad
(``bondpad_70x70``) on TopMetal2 at the outer edge of its cell, between the pad
and the seal ring. The pad list gives the centre of every bond pad, and the LEF
abstract gives the same bond pads as pins. The pads of a side are spread along
it with I/O filler between each two neighbours, which keeps the bond pad pitch
at or above the 80 um pad width. The 180 um corner cells have no bond pad.

Bond every pad. The five VDD and five VSS pads are the only entries of the core
supply, and the IR sign-off feeds the grid at all ten. Each I/O supply domain
(see I/O supply domains) needs separate package pins for its IOVDD and IOVSS
pads. The head link switching estimate assumes 3 nH and 0.1 Ohm per bond, so a
package with longer bonds on the head link's supply pins raises its bounce.
Repeat the simulation with your package's model before you fix the bonding
diagram.

Pad list
--------

Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
order along each side is in the specification.

.. list-table::
   :header-rows: 1

   * - pads
     - side
     - cell
     - function
   * - ``enc_a``, ``enc_b``
     - north
     - input
     - web encoder, asynchronous
   * - ``rst_n``, ``ring_rst_n``
     - north
     - input
     - board reset and ring reset, active low
   * - ``clk_core``
     - north
     - input
     - core clock, 117.5 MHz
   * - ``ring_clk``, ``ring_fin``, ``ring_sin``
     - north
     - input
     - register ring from the previous controller
   * - ``ring_fout``, ``ring_sout``
     - north
     - output
     - register ring to the next controller
   * - ``head_clk``, ``head_data[31:11]``
     - east
     - output
     - head link
   * - ``head_data[10:0]``
     - south, east half
     - output
     - head link, with ``head_data[7:0]`` shared as ``scan_out[7:0]``
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - south, west half
     - input
     - test access port
   * - ``tdo``
     - south, west half
     - output
     - test access port
   * - ``test_mode``, ``scan_en``
     - south, west half
     - input
     - scan control, static
   * - ``img_clk``, ``img_valid``, ``img_sol``, ``img_data[15:0]``
     - west
     - input
     - image port, with ``img_data[7:0]`` shared as ``scan_in[7:0]``
   * - ``img_ready``
     - west
     - output
     - image port
   * - VDD x5
     - north x3, south, west
     - ``sg13g2_IOPadVdd``
     - core supply, 1.2 V
   * - VSS x5
     - north x3, south, west
     - ``sg13g2_IOPadVss``
     - core ground
   * - IOVDD x1
     - west
     - ``sg13g2_IOPadIOVdd``
     - I/O supply of every pad but the head link's, 3.3 V
   * - IOVSS x1
     - west
     - ``sg13g2_IOPadIOVss``
     - I/O ground of those pads
   * - IOVDD_HEAD x3
     - north (east end), east (middle), south (east half)
     - ``sg13g2_IOPadIOVdd``
     - I/O supply of the head link's pads, 3.3 V
   * - IOVSS_HEAD x3
     - north (east end), east (middle), south (east half)
     - ``sg13g2_IOPadIOVss``
     - I/O ground of the head link's pads

The east side has no core supply pad, and the south-east of the core is fed
through the core ring.

I/O supply domains
~~~~~~~~~~~~~~~~~~

The I/O supply rails of the pad ring are cut in two places, so the die has
two I/O supply domains. The head link domain holds ``head_clk``,
``head_data[31:0]``, the south VDD and VSS pads and three IOVDD_HEAD and
IOVSS_HEAD pairs, one each on the north, east and south sides. It runs from
``u_pad_vdd3`` on the south side round the south-east corner, up the east
side and round the north-east corner to ``u_pad_iovdd0``. The other domain
holds every other pad, with one IOVDD and IOVSS pair on the west side. The
cuts are gaps without I/O filler, between ``tdo`` and ``u_pad_vdd3`` and
between ``u_pad_vss2`` and ``u_pad_iovdd0`` (commit 746c49f, which moved the
north cut west of the north pair). The pad list and the LVS netlist name the
two domains' nets IOVDD, IOVSS, IOVDD_HEAD and IOVSS_HEAD.

The split keeps the head link's switching current off the rails of the other
outputs (see Head link switching). On the board you must:

- bond IOVDD_HEAD and IOVSS_HEAD to separate package pins, since nothing
  on the die joins them to IOVDD and IOVSS,
- supply both domains from the same 3.3 V and tie both grounds to the
  board's ground plane, because the timing takes one I/O supply and one
  ground for every pad, and
- decouple each domain at its pins.

The core supply pads tie each I/O ground to the core ground through the
kit's diodes, IOVSS through ``u_pad_vss0`` to ``u_pad_vss2`` and
``u_pad_vss4``, and IOVSS_HEAD through ``u_pad_vss3``. The head link domain
has three IOVDD pads with the kit's supply clamp and the other domain one. No
cell of the ring joins the two I/O grounds directly, so a discharge between a
head link pin and a pin of the other domain finds its path through those
diodes, the core ground and the other domain's clamp. That path was not
simulated and is not covered by any check of the kit's decks.

Process monitor black box
-------------------------

The block ``fsc_pmon`` is the instance ``u_core.u_pmon`` in the north-east
corner of the core (x 1,530 to 1,880 um, y 1,610 to 1,960 um from the core's
south-west corner). Its counter is read through the ring register
``PMON_COUNT`` and enabled by ``PMON_CONTROL`` bit 0. The repository holds
these views of it, and ``make handoff`` copies all of them but the stub and
the generator into the hand-off folder:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl/fsc_pmon.sv``
     - port stub, marked as a black box for synthesis
   * - ``views/fsc_pmon_model.sv``
     - behavioural model for simulation, which replaces the stub. While
       ``pm_enable`` is 1 the count advances by one on each rising edge of
       ``pm_clk`` and saturates at 0xFFFF. It holds while ``pm_enable`` is 0
       and is 0 at power-up
   * - ``views/fsc_pmon.lef``
     - abstract, class BLOCK, 350 x 350 um
   * - ``views/fsc_pmon_slow_1p08V_125C.lib``,
       ``views/fsc_pmon_typ_1p20V_25C.lib``,
       ``views/fsc_pmon_fast_1p32V_m40C.lib``
     - timing and power for the three corners
   * - ``views/fsc_pmon.rst``
     - the pins and supplies of the LEF and Liberty files, as tables
   * - ``views/make_pmon_views.py``
     - generator of the LEF, Liberty and pin files

The LEF and Liberty files are the budget that the delivered block must meet.
Run ``python3 views/make_pmon_views.py`` after changing a figure in the
generator. ``make handoff`` writes the views again into its work folder and
stops if a file in ``views/`` differs from what the generator gives. The pin
file, the LEF and the Liberty files that leave together therefore agree. The
abstract was read by OpenROAD with the technology LEF, routed to in a test
placement without DRC errors, and joined to a TopMetal1 grid by pdngen. The
Liberty files were read by OpenSTA and by Yosys.

What the test group delivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - outline
     - 350 x 350 um, origin at the south-west corner, placed R0 or MX
   * - signal pins
     - Metal3, 0.20 x 1.00 um, touching the west edge, centred at y 26.88
       (``pm_clk``), 33.60 (``pm_enable``) and 36.96 + 3.36k for
       ``pm_count[k]``. These are multiples of 3.36 um and lie on both the
       0.42 um Metal3 pitch of the technology LEF and the platform's 0.48 um
       Metal3 tracks, provided the block's origin is on a multiple of 3.36 um
       too
   * - supply
     - six horizontal Metal5 stripes, 8 um wide, from x 2 to 348 um, centred
       at y 50, 150 and 250 (VDD) and 100, 200 and 300 (VSS), open from above
       so that TopVia1 lands on them. The chip grid crosses the block on
       TopMetal1 and TopMetal2, which the block leaves empty
   * - other metal
     - Metal1 to Metal5 only, with Metal2 to Metal4 clear within 1.5 um of
       the west edge apart from the pins
   * - timing at the slow corner
     - ``pm_enable`` has a setup of at most 0.35 ns and a hold of at most
       0.10 ns to the rising edge of ``pm_clk``, and ``pm_count`` is valid at
       most 0.95 ns + 2.6 ns/pF after that edge. The input capacitance is at
       most 6 fF (``pm_clk``) and 4 fF (``pm_enable``), and ``pm_count``
       drives up to 0.2 pF. ``pm_clk`` is high and low for at least 1.2 ns
   * - antenna
     - Each input has at least 0.2132 um2 of gate area, or a diode, on its
       pin, and each output has at least 0.7068 um2 of diffusion. The block's
       LEF states its figures, and the chip's antenna check is run again with
       them
   * - power
     - at most 0.75 mW from VDD with ``pm_enable`` at 1 (fast corner) and
       2 uW with it at 0 (slow corner), as the Liberty files state
   * - views
     - GDS with a top cell named ``fsc_pmon``, a LEF with the same pins and
       antenna figures, Liberty for the three corners, and a CDL netlist for
       LVS

The tape-out GDS holds an empty ``fsc_pmon`` cell. The delivered GDS replaces
it by name, and DRC, LVS and the antenna check are run again on the merged
layout. The behavioural model stands for the block in every simulation until
then, and the count that it gives tells nothing about the process.

Supply and IR budget
--------------------

The static IR limit of the specification is 2% per rail at 1.25 times the
power of a full-coverage print at the top line rate. In a hierarchy the drops
of the levels add, so the chip's grid and the monitor's internal grid share
the limit:

.. list-table::
   :header-rows: 1

   * - level
     - drop at 1.25 times full-coverage power
     - at full-coverage power
   * - chip grid, at the monitor's Metal5 stripes
     - 1.6% (19.2 mV of 1.2 V)
     - 1.28%
   * - chip grid, elsewhere
     - 2.0%
     - 1.6%
   * - monitor's own grid, stripes to devices
     - 0.4% (4.8 mV)
     - 0.32%

The monitor's share is what its delivered layout may drop between the Metal5
stripes and its devices at its Liberty power (at most 0.75 mW), and the test
group shows it with an IR run of the block. The sign-off IR check reads the
monitor's LEF and Liberty with the other macros. It takes the power over the
workload's full-coverage lines, where every nozzle fires its largest drop at
2,304 core cycles a line (the bench's figures ``full_coverage_start_ns`` to
``full_coverage_end_ns``). On the layout of release run r52 it read 0.23%
on VDD and 0.24% on VSS at 65.03 mW (the sum of its instance list over 389,945 to
468,373 ns of the workload run), and supply EM passed at 1.25 times that
power, the worst strap at 24.1% of 0.70 times the LEF's limit (VDD, Metal1).
The drop at the monitor's stripes themselves was not read out, and whether
that run counted the monitor's power was not checked, so repeat the IR check
on the merged layout with the delivered block's power. Supply
electromigration is checked at 1.25 times the IR check's power, with straps
and vias under 70% of the technology LEF's DC limit.

Board rules
-----------

Every output drives a 10 pF board load in the timing, and every input is
modelled as driven by ``sg13g2_buf_4``. The kit's output pad is rated for
2.1 pF at the slow corner, so its delay into 10 pF (about 4.2 ns) and slew
(about 3.7 ns) are taken from the upper range of its table, and OpenSTA flags
every output pad over its limits. A smaller load helps the timing, but not
the switching noise on quiet outputs (see Head link switching).

.. list-table::
   :header-rows: 1

   * - interface
     - board rule
   * - head link
     - ``head_data`` changes no earlier than the rising edge of ``head_clk``
       at the pads and is valid 7.5 ns before the next one. Route ``head_clk``
       no longer than the shortest ``head_data`` trace, so that the head's
       hold time is met, and the spread of the data traces counts against the
       7.5 ns.
   * - image port
     - ``img_clk`` is forwarded with the data. The data may change from 1.0
       ns to 4.5 ns after a rising edge at the pads (input delay 1.0 min,
       4.5 max), and ``img_ready`` is valid 2.0 ns before the next edge.
   * - register ring
     - ``ring_clk`` is distributed to every controller. The chip is timed for
       ring inputs arriving up to 20 ns after a rising edge, and guarantees
       its outputs 22.5 ns before the next, that is up to 27.5 ns after the
       edge. The two budgets do not chain on their own, so check the routed
       chip's output delay (about 7 ns at the slow corner, estimate) plus the
       board's trace delay and ``ring_clk`` skew against the 20 ns.
   * - TAP
     - ``tdo`` is driven low outside the Shift states, since the pad has no
       high-impedance state. Do not wire it to a shared TDO line.
   * - ``test_mode``, ``scan_en``
     - Tie both low. Only a tester drives them, and it changes ``test_mode``
       only with the clocks stopped.
   * - supplies
     - Bond and decouple each I/O supply domain at its own pins, and join the
       two domains' supplies and grounds on the board (see I/O supply
       domains).

Head link switching
-------------------

Up to 33 outputs can switch at one ``head_clk`` edge. Six delay cells ahead of
each odd ``head_data`` pad split them into two groups. ``head_clk`` and the
even bits switch first, and the odd bits follow at least 1.28 ns later at the
fast corner (the routed design of run r29) and about 3.5 ns later at the slow
corner (from the library). At the head, the odd bits
therefore change later than the even bits after each ``head_clk`` edge.

The specification's simulated estimate (run r30, ngspice with the kit's I/O
cells, 3 nH a bond, 10 pF loads, odd bits 1.25 ns late) is 1.14 V of bounce on
IOVSS_HEAD with its three bonds, against 1.53 V without the stagger. The other
domain's outputs (``tdo``, ``ring_fout``, ``ring_sout``, ``img_ready``) stayed
within 0.08 V of their levels with 2 pF loads. A ``head_data`` bit that stays
low while the other 32 outputs switch reached 0.472 V at its pin (0.655 V
without the stagger), under the 0.614 V threshold of the kit's input pad. Your
head's receivers must take 0.48 V as low. The bounce is set by the I/O supply
bonds, the outputs' edge rate and the number of outputs that switch together,
so a package with longer bonds on the head link's I/O supply pins raises it.
Repeat the simulation with your package's model. Series resistors at the head
outputs slow the edges and reduce the bounce further.

Reset and bring-up
------------------

Follow this sequence after power-up. Frame commands and addresses are those of
the interface document, section Register ring.

1. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low while the supplies and
   the clocks ``clk_core``, ``img_clk`` and ``ring_clk`` start. Keep
   ``test_mode`` and ``scan_en`` at 0.
2. Release ``ring_rst_n``, then ``rst_n``, each after at least four cycles of
   the slowest running clock (200 ns of ``ring_clk``). A chip leaves its ring
   bypass at the first ``ring_fin`` low after its reset ends. Release
   ``trst_n`` with ``tms`` high.
3. Read ``RING_ID`` (0x0000_F5C1) of every chip by hop count to find the bar.
   A chip whose ring is still in reset passes frames on unchanged and is not
   counted, so the hop counts of the chips behind it shift by one.
4. If the memories are to be tested, run BIST now (next section). It
   overwrites the tables and the line buffer.
5. Write ``EDGE_SCALE``, ``REPEAT_LENGTH`` and ``ROW_CONFIG[0..3]``, and load
   the offset and stretch tables (commands 3 and 4, or 5 and 6 to fill).
   With ``CONTROL.run`` at 0 no sort runs, and a table write waits at most one
   core cycle. A fill takes 512 core cycles (4.4 us), less than one frame
   (97 ring cycles), so the next frame to the same chip is accepted. During
   printing an offset write waits for the end of the sort in progress, up to
   about 1,100 core cycles, and a second one in that time is refused.
6. Clear ``SOFT_RESET`` if it was set. ``img_ready`` rises once both the core
   and the image domain are out of reset and a line slot is free. Start the
   image stream at an ``img_sol``.
7. Set ``CONTROL.run`` to 1. The position starts at line -1, phase 0, and the
   first tick comes when the web reaches line 0.

Check ``STATUS``, ``UNDERRUN_COUNT``, ``LATE_DROPS``, ``IMAGE_ERRORS`` and
``LINES_RECEIVED`` while printing. A soft reset of the core (``SOFT_RESET``
bit 0) clears ``CONTROL.run`` and the core registers but keeps the tables, so
step 5 is then needed only for the registers.

Memory BIST through the TAP
---------------------------

1. Set ``SOFT_RESET.core`` to 1 through the ring. A start without it is
   refused.
2. Reset the TAP (five ``tck`` cycles with ``tms`` high, or ``trst_n``), shift
   the instruction ``1000`` (``BIST_CTRL``), and shift a 1 into its 1-bit data
   register. The start request is made at Update-DR.
3. Shift the instruction ``1001`` (``BIST_STATUS``) and read its 32 bits in
   each Capture-DR and Shift-DR pass until ``running`` (bit 1) is 0 and
   ``done`` (bit 0) is 1, after about 5,200 core cycles (44 us). A ``refused``
   bit (bit 2) means that the soft reset was not set or that a BIST run was in
   progress.
4. Bits 14:3 flag a failing macro each (index 0 at bit 3), bit 28 is set on
   any fail, and bits 18:15 and 27:19 give the first failing macro and
   address. The macro indices are listed in the interface document,
   section Memory BIST.
5. Write the tables again, then clear ``SOFT_RESET.core``.

During the run every ``head_data`` valid bit is 0 and the functional core is
held in reset whatever ``SOFT_RESET`` says. ``IDCODE`` reads 0x1F5C_0001 with a
manufacturer field of 0. Set the manufacturer's identity code in ``IDCODE``
before tape-out.
