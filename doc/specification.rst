Hamburgo-FSC specification
==========================

Hamburgo-FSC schedules the nozzle strobes of one printhead module on a print
bar. It follows the web with a quadrature encoder and takes a 2-bit-per-nozzle
image over a 16-bit source-synchronous port. From these it works out when each
of the 2,048 nozzles (four staggered rows of 512) must fire, sorts the firing
events by time and sends them to the head as 16-bit commands, one event per
core cycle. The chip is one flat level, ``fsc_chip``, in IHP SG13G2 with an
88-pad ring and a 117.5 MHz core clock.

The pads, registers, frames and commands seen from outside the chip are
described in the interface document (Hamburgo-FSC interface) and are not
repeated here. Figures marked *estimate* rest on a model that is not yet the
final one, such as an assumed package, a placeholder Liberty or a typical-only
figure.

Data flow
---------

Each core cycle the phase accumulator advances by an increment that the encoder
front end derives from the measured edge period. At every encoder edge the
position is set from the edge count, which keeps the rounding of the increment
from accumulating. Between edges the position does not pass the next expected
edge. A line tick opens each new print line. Image lines cross from ``img_clk``
into the core through an asynchronous FIFO and wait in the line buffer until
every row has printed them. For each print line the four row lanes read their
row's image bits and correction values, compute a strobe time for every firing
nozzle, and counting-sort the events into time bins in an event RAM. While one
event RAM of a lane is filled for the next line, the other is drained for the
current one. The merge releases the earliest eligible event every core cycle
and the head link sends two commands per head clock cycle.

The reciprocal of the edge period is computed by a fixed-point
Newton-Raphson iteration on one shared 24 x 24 multiplier. The initial
approximation and the iteration follow "Low-cost multiplier-based FPU for
embedded processing on FPGA", sections 2 and 3, and the reciprocal follows its
section 3.1.3. The iteration finishes within 64 core cycles, and a new
increment is therefore ready before the next edge unless the web is in
overspeed (edges closer than 64 cycles).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
     - planned cells
   * - pad ring
     - ``fsc_chip``
     - none
     - pad cells, scan-out muxes on the shared pads, instance of ``fsc_core``
     - 500
   * - encoder front end
     - ``fsc_encoder``
     - core
     - synchronizers, glitch filter, x4 decode, edge period, direction,
       standstill
     - 600
   * - reciprocal
     - ``fsc_recip``
     - core
     - Newton-Raphson reciprocal of the period times ``EDGE_SCALE``
     - 1,800
   * - phase accumulator
     - ``fsc_phase``
     - core
     - position, line tick, release time, current bin
     - 400
   * - image input
     - ``fsc_image_in``
     - image
     - start-of-line check, lane and row selects of the FIFO writes,
       ``img_ready``
     - 400
   * - image FIFO
     - ``fsc_cdc_fifo``
     - image to core
     - Gray-pointer asynchronous FIFO, 16 entries written one 16-bit lane
       at a time
     - 1,400
   * - line buffer
     - ``fsc_line_buffer``
     - core
     - 16 line slots in two 512x64 macros, row delays of 0 to 10 lines
     - 900
   * - correction tables
     - ``fsc_tables``
     - core
     - offset and stretch macros, holding register for table writes
     - 700
   * - sort control
     - ``fsc_sort_control``
     - core
     - lock-step column walk of the four lanes, sort start and skip rules
     - part of the lanes
   * - row lane (x4)
     - ``fsc_lane``
     - core
     - strobe time, two-pass counting sort, scatter, ping-pong event RAMs,
       drain
     - 4,000 each
   * - merge
     - ``fsc_merge``
     - core
     - four head queues of 8 entries, earliest eligible head each cycle
     - 1,100
   * - head link
     - ``fsc_head_link``
     - core and ``head_clk_div``
     - command pairing and output registers
     - 400
   * - register ring
     - ``fsc_ring``, ``fsc_registers``
     - ring and core
     - frame shifting, hop count, register file, handshake to the core
     - 2,600
   * - TAP
     - ``fsc_tap``
     - ``tck``
     - IEEE 1149.1 controller, IDCODE, BYPASS, BIST control and status
     - 300
   * - memory BIST
     - ``fsc_mbist``, ``fsc_mbist_collar``
     - core
     - one March C- sequencer, a collar at each of the 12 macros
     - 2,400
   * - clocks and resets
     - ``fsc_clock_reset``
     - all
     - reset synchronizers, head clock divider and test clock mux
     - 300
   * - total
     -
     -
     -
     - about 29,800 at ``NUM_BINS`` = 64 (planned)

``NUM_BINS`` in ``fsc_pkg`` has the largest effect on the design size. Each
lane holds two arrays of ``NUM_BINS`` 10-bit counters (bin bases on the fill
side and bin ends on the drain side). At 64 bins these are
4 x 2 x 64 x 10 = 5,120 flip-flops in the lanes alone. ``NUM_BINS`` is set
after the first synthesis, within the accepted range of 32 to 128, so that the
cell count comes nearest 32,000. The first synthesis at 64 bins gave 39,613
logic cells (buffers, ties, pads and macros left out), about 7,600 over the
requirements' estimate of 32,000. At 32 bins it gave 30,377, the nearer of the two, and ``NUM_BINS``
is therefore 32. The run records give both counts.

Pipeline of a line
------------------

A print line ``P`` passes through these steps. Cycle counts are core cycles at
``NUM_BINS`` = 32.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - what happens
     - cycles
   * - sort start
     - sort control
     - starts under the rule of the interface document, section Sort and skip
       rules (tick line ``P - 1``, a free event RAM in every lane, the image
       lines complete, ``run``), and samples row bases, row delays and the
       stretch word
     - 1
   * - pass 1 (count)
     - lanes
     - walks the 512 columns in lock step, one column a cycle. Each lane
       computes the strobe time of its nozzle, clamps it, and counts the
       event in its bin
     - 512
   * - prefix sum
     - lanes
     - turns the 32 counts into bin bases, one bin a cycle
     - ``NUM_BINS`` + 8 = 40
   * - pass 2 (scatter)
     - lanes
     - walks the columns again with the same inputs and writes each event
       ``{column, drop, fine[4:0]}`` at its bin's base, which then advances
     - 512
   * - swap
     - lanes
     - the filled RAM becomes the drain RAM once the drain side is empty and
       the fill is complete (not at the tick)
     - 1
   * - drain
     - lanes
     - reads events in bin order into the lane's queue beside the merge,
       refilled by credit over a 4-cycle loop, each event tagged with its line
     - one a cycle
   * - merge
     - merge
     - releases the eligible head of the oldest line, then smallest bin, fine
       time and row
     - one a cycle
   * - head link
     - head link
     - pairs two releases into one ``head_data`` word per ``head_clk_div``
       cycle
     - one pair per 2 cycles

Because both passes read the image and offset words again rather than storing
the strobe times, both must see the same inputs. The lane therefore samples its
row settings at sort start, and offset writes wait in the holding register of
``fsc_tables`` from the start of pass 1 to the end of pass 2. A sort takes
2 x 512 + 40 cycles plus about 8 of pipeline, about 1,072 cycles, which is 47%
of the line period at the top line rate. The line-buffer reads are prefetched.
Each lane needs one 64-bit word per 32 columns, and at most 4 reads fall in 32
cycles.

Release latency
~~~~~~~~~~~~~~~

The interface document (section Release) bounds the latency from the core cycle
in which the current bin reaches an event's bin to the ``head_clk`` edge at
which the head samples its command at 8 core cycles. The pipeline takes 5 in
the worst case, which leaves 3 cycles of margin. The testbench measures it and
prints ``FIGURE release_latency_cycles N``.

.. list-table::
   :header-rows: 1

   * - core edge
     - step
   * - 0
     - current bin register reaches the event's bin
   * - 1
     - the merge picks the earliest eligible head without a register, and the
       head link's pairing register beside the merge takes the release and its
       command
   * - 2 or 3
     - ``head_data`` register loads it at the next ``head_clk_div`` rising
       edge. The earlier command of a pair waits one cycle in a slot register
   * - 4 or 5
     - the head samples it at the next rising edge of ``head_clk``

The bound holds for an event at the head of its queue when no other eligible
event goes before it in the merge order. Events that share a bin leave one per
cycle, and a bin with ``n`` events of the same line spreads over ``n`` cycles.

Throughput
~~~~~~~~~~

At the top line rate a line lasts 2,304 core cycles, which gives a line rate of
117.5 MHz / 2,304 = 51.0 kHz (19.6 us a line). A full-coverage line of 2,048
events keeps the merge busy 89% of the line. The workload run of the testbench
prints ``FIGURE line_cycles N``, which is the largest number of core cycles
from the release of a line's first command to the release of its last, counted
at the merge. Its limit is 2,304. A line spread evenly over 32 bins gives about
2,296 (bin 31 opens at cycle 31 x 72 = 2,232 and its 64 events leave by 2,295),
and a line with all its events in one bin gives 2,048.

Late bins
~~~~~~~~~

The worst case is a line whose 2,048 events all fall in bin 31, for example
four rows with late row bases. Bin 31 of line ``L`` opens at cycle 2,232 after
tick ``L`` and its events leave from 2,232 to 4,279, well into line ``L + 1``.
Meanwhile line ``L + 1`` sits sorted in the other event RAM of each lane, so
the sort of line ``L + 2`` must wait until the drain of ``L`` empties its RAM
at about 4,275. It starts about 330 cycles before tick ``L + 2`` (at 4,608) and
ends near 5,350, before bin 31 of ``L + 2`` opens at 6,840. If every line is
like this, each line leaves in the same window after its tick and the backlog
does not grow.

The skip rules (interface document, section Sort and skip rules) bound what
happens when the web runs faster. With a line period of ``T`` cycles, the sort
of ``L + 2`` starts in time while (31/32)T + 2,040 < 2T, and no event of ``L``
is two lines old while (31/32)T + 2,047 < 2T. Both hold for ``T`` above about
1,986 cycles. For a sustained full-coverage print the merge's one event per
cycle sets the limit at ``T`` = 2,048, 12.5% above the top line rate. Beyond
that, a line whose sort cannot start prints blank and counts in
``UNDERRUN_COUNT``, and leftover events two lines old count in ``LATE_DROPS``.
No event leaves more than one line after the line it belongs to. At most
three lines are therefore in flight, and the 2-bit line tag does not alias.

Memories
--------

All 12 macros are 512 words deep, and one BIST address counter serves them
all.
Each sits in a wrapper (``fsc_sram_512x64``, ``fsc_sram_512x32``,
``fsc_sram_512x16``) that ties ``A_DLY`` high, holds the BIST collar and
registers the read data beside the macro. No byte mask is used.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
     - read by
     - written by
     - accesses a line
   * - ``u_line_buffer0``, ``u_line_buffer1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8 line slots of 64 words each (even and odd slots)
     - sort control, for the lanes
     - image FIFO
     - 64 writes, 128 reads
   * - ``u_offset``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - per column, four signed 16-bit offsets
     - sort control, every column of both passes
     - ring, through the holding register
     - 1,024 reads
   * - ``u_stretch``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - per line of the job repeat, four signed 8-bit values
     - sort control, at sort start
     - ring, through the holding register
     - 1 read
   * - ``u_event0``, ``u_event1`` of each lane
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - sorted events of one row, ping-pong
     - drain of the same lane
     - scatter of the same lane
     - 512 writes, up to 512 reads

The sizes follow from the data. A line is 2,048 nozzles of 2 bits, 64 words of
64 bits. Print line ``P`` needs image lines ``P - 10`` to ``P``, and image line
``N`` may be written once print line ``N - 6`` is sorted. Lines up to ``P + 5``
can therefore wait, which takes 11 + 5 = 16 slots, 8 in each line-buffer macro.
Together the two line-buffer macros are busy 192 cycles a line (8%), and
``u_offset`` is busy 1,024 cycles (44%). The FIFO writes and table writes find
free cycles without a second port. An image line takes 256 ``img_clk`` cycles
(2.56 us, 301 core cycles), 13% of the line period.

SRAM read timing
~~~~~~~~~~~~~~~~

The wrapper drives enable, write, address and data from flip-flops in cycle
``t``. The macro samples them at the edge that ends ``t``, and the read data is
registered beside the macro at the next edge. You get the data from cycle
``t + 2``. No logic is placed between the macro output and that register,
because the macro's slow-corner clock-to-output leaves little else in the
period.

.. list-table::
   :header-rows: 1

   * - slow corner (1.08 V, 125 C)
     - ns
   * - clock period
     - 8.51
   * - setup uncertainty
     - -0.25
   * - macro clock-to-output (512x16 at light load to 512x64 at 64 fF)
     - -6.25 to -6.56
   * - 5% OCV on the clock-to-output
     - -0.33
   * - setup of the read register (estimate)
     - -0.20
   * - left for clock skew and the wire to the register
     - 1.2 to 1.5

The macro's address and data hold time is about 0.85 ns at the slow corner and
0.34 ns at the fast corner (from the kit's Liberty at small slews). Both are
longer than a flip-flop's clock-to-output, and hold repair therefore adds delay
on the macro inputs. Because the kit has no -40 C Liberty for the macros, the
fast corner uses their 1.32 V, -55 C files, and fast-corner hold figures at the
macros are an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period (ns)
     - setup / hold uncertainty (ps)
   * - ``clk_core``
     - pad ``clk_core``, board oscillator
     - 8.51 (117.5 MHz)
     - 250 / 50
   * - ``img_clk``
     - pad ``img_clk``, forwarded with the image data
     - 10 (100 MHz)
     - 300 / 50
   * - ``ring_clk``
     - pad ``ring_clk``
     - 50 (20 MHz)
     - 1,000 / 50
   * - ``tck``
     - pad ``tck``
     - 50 (20 MHz)
     - 1,000 / 50
   * - ``head_clk_div``
     - generated, ``clk_core`` / 2, at the output of the test clock mux after
       the divider flip-flop
     - 17.02
     - 250 / 50
   * - ``head_clk``
     - generated on the output port ``head_clk`` from ``head_clk_div``
     - 17.02
     - 250 / 50

``clk_core``, ``img_clk``, ``ring_clk`` and ``tck`` are asynchronous to each
other. ``head_clk_div`` is synchronous to ``clk_core``. The core logic knows
its phase from the divider flip-flop (``head_toggle``), and ``head_clk_div``
rises at the core edge at which ``head_toggle`` goes from 0 to 1. The process
monitor is clocked by ``ring_clk`` (its ``pm_clk``), and ``PMON_COUNT`` needs
no crossing.

Crossings
~~~~~~~~~

Every crossing uses one of three schemes and is bounded by ``set_max_delay``
of at most 8 ns, with no other exception on it.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - pads (asynchronous)
     - ``clk_core``
     - ``enc_a``, ``enc_b``
     - two-flop synchronizer, then the 4-cycle glitch filter
   * - ``img_clk``
     - ``clk_core``
     - image words ``{error, first, data[63:0]}``
     - Gray-pointer FIFO of 16 entries, pointers through ``fsc_sync``
   * - ``ring_clk``
     - ``clk_core``
     - register and table accesses
     - request and acknowledge handshake on held address, data, command,
       read data and status
   * - ``ring_clk``
     - ``clk_core``, ``img_clk``
     - ``SOFT_RESET`` bits
     - ``fsc_sync``, then a register in the domain they reset
   * - ``clk_core``
     - ``ring_clk``
     - core in reset (frames refused)
     - ``fsc_sync`` on a level
   * - ``tck``
     - ``clk_core``
     - BIST start
     - request through ``fsc_sync``
   * - ``clk_core``
     - ``tck``
     - BIST status
     - held status word, captured after a synchronized done qualifier
   * - ``clk_core``
     - ``img_clk`` and back
     - FIFO resets
     - each side's reset synchronized into the other domain

The image input writes each word from the pads straight into its 16-bit lane
of the FIFO row at the write pointer. The row's error and first bits and the
pointer are written at the edge of the row's fourth word or of an error mark,
so an entry is complete behind the pointer at the edge that transfers its last
word and needs no later ``img_clk`` edge. A cut writes its error mark into the
current row and the first word of the new line into the next row at the same
edge. The read side only reads rows behind the synchronized pointer, so it
never sees a row that is being filled.

``img_ready`` is registered from the free count, which does not yet include
the entries committed at the edge that loads ``img_ready`` and at the next one.
With the extra row of a cut, ``img_ready`` therefore needs 3 free entries. At
full rate the host fills an entry every 40 ns. A new entry reaches the read
side 3 core edges after its pointer moves and is popped within 2 more core
cycles, and the read pointer takes 3 ``img_clk`` edges and the ``img_ready``
register to come back, about 80 ns or 2 entries in all. Five entries keep the
host at full rate, and the other 11 of the 16 cover the core cycles in which
the line buffer takes no FIFO write.

A reset of one side alone must neither create nor lose a request in the ring
and TAP handshakes. With toggle signalling, a side that is reset while the
other is not returns its toggle to 0 and can look like a new request, for
example after ``trst_n`` alone when an odd number of BIST starts has been
made. Four-phase level signalling (request up, acknowledge up, request down,
acknowledge down) meets the rule, because each side only moves after it sees
the other's level. The ring handshake uses it.

Resets
------

The pads ``rst_n``, ``ring_rst_n`` and ``trst_n`` assert their resets
asynchronously. The release of ``rst_n`` and ``ring_rst_n`` passes a
synchronizer of each domain. The TAP takes ``trst_n`` directly, as IEEE 1149.1
intends, so the controller follows ``tms`` from the first rising edge of
``tck`` after ``trst_n`` rises. This is safe because ``tms`` must be high at
that edge, where every TAP register but the status synchronizers loads its
reset value. The release of ``trst_n`` is timed against ``tck`` like ``tms``.
The soft resets from ``SOFT_RESET`` assert and release synchronously to avoid
an address or enable change at a macro within a clock edge, and the tables
survive them.

.. list-table::
   :header-rows: 1

   * - reset net
     - domain
     - asserted by
     - resets
   * - ``core_board_rst_n``
     - ``clk_core``
     - ``rst_n``
     - memory BIST sequencer, collars and SRAM wrappers, head clock divider,
       ``head_data`` register, core side of the ring handshake
   * - ``core_rst_n``
     - ``clk_core``
     - ``rst_n``, and the core soft reset and BIST hold (synchronous)
     - encoder, reciprocal, phase, line buffer, sort control and core
       registers
   * - ``lane_rst_n[3:0]``, ``merge_rst_n``, ``head_rst_n``
     - ``clk_core``
     - as ``core_rst_n``
     - one row lane each, the merge queues, the head link's pairing
       registers
   * - ``img_rst_n``
     - ``img_clk``
     - ``rst_n``, and the image soft reset (synchronous), held until the
       FIFO read side's reset has been seen
     - image input
   * - ``fifo_write_rst_n``
     - ``img_clk``
     - image reset, or the FIFO read side's reset synchronized
     - FIFO write side
   * - ``fifo_read_rst_n``
     - ``clk_core``
     - core functional reset, or the image reset synchronized, held until
       the write side's reset has been seen
     - FIFO read side
   * - ``ring_rst_sync_n``
     - ``ring_clk``
     - ``ring_rst_n``
     - ring logic, ``SOFT_RESET``, ``PMON_CONTROL``
   * - ``trst_n`` (pad)
     - ``tck``
     - ``trst_n``
     - TAP controller and instruction register

The interface document (section Resets) lists what you see of each reset alone
in the other domains, and it follows from this table. A core reset empties the
FIFO through the read side and, synchronized, through the write side, and
``img_ready`` stays low until both domains are out of reset. The read side
stays in reset until it has seen the write side's reset, and the image domain
until it has seen the read side's. A reset that a stopped clock misses
therefore still empties the FIFO once that clock runs. The head clock divider,
the ``head_data`` register and the core side of the ring handshake are reset by
``core_board_rst_n``. As a result, a soft reset keeps ``head_clk`` running and
cannot hang the ring. It clears the pairing registers, and ``head_data`` takes
the cleared pair at the next rising edge of ``head_clk_div``, so the pads never
change while the head samples them. A ring reset clears ``SOFT_RESET`` and
``PMON_CONTROL``, which releases the soft resets and stops the process monitor
with its count held. An image soft reset alone empties the FIFO the same way,
and the core goes on printing the lines that are complete in the line buffer,
while a line that is missing when its sort is due prints blank under the skip
rule. ``rst_n`` also resets the BIST sequencer and the collars, which ends a
run in progress. The ring keeps running and refuses core frames through its
synchronized view of the core reset. ``trst_n`` alone resets only the TAP, and
a BIST run goes on to its end. While ``test_mode`` is 1, every scanned domain
takes its reset straight from ``rst_n``.

The functional core reset is released by seven copies of one register in
``u_clock_reset``. Each is loaded from the same term, which is low while the
synchronized core soft reset or the BIST hold is set. All copies therefore
release on the same ``clk_core`` edge, and the core leaves reset in one cycle.
``core_release_q``, loaded the same way, is kept for the image and ring
domains, which synchronize it, and drives no reset pin.

.. list-table::
   :header-rows: 1

   * - release register
     - reset net
     - reset pins after synthesis
   * - ``g_region[0]`` to ``g_region[3].release_q``
     - ``lane_rst_n[0]`` to ``lane_rst_n[3]``
     - 917 each
   * - ``g_region[4].release_q``
     - ``merge_rst_n``
     - 781
   * - ``g_region[5].release_q``
     - ``head_rst_n``
     - 48
   * - ``g_region[6].release_q``
     - ``core_rst_n``
     - 1,669

Each copy drives a separate buffer tree, and delay cells that hold repair
inserts on one tree cannot slow the others. After global placement, and before
the tree is buffered, the flow moves each region's copy and its test
multiplexer to the reset pin nearest the middle of the region. The placer would
otherwise leave the copy beside the reset synchronizer, because the wire length
of its reset net is the same anywhere inside the region. The release registers
carry a ``keep`` attribute, because synthesis would otherwise merge the equal
registers back into one. In release run r13 one shared tree served about 6,000
reset pins, and three hold delay cells on the branch that also served the head
link (3.1 ns at the slow corner) made recovery fail by 0.330 ns at the merge
queues and the shift-mode bound from ``rst_n`` fail by 0.266 ns.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - what is timed
     - clocks
   * - ``func``
     - ``test_mode`` 0
     - printing, image input, ring and TAP access
     - all six above
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift through the 8 chains, scan pads at 10 ns in and out
     - ``clk_core``, ``img_clk``, ``ring_clk``, ``tck`` at 40 ns, each with
       its own uncertainty. The divider is bypassed by the test clock mux
   * - ``mbist``
     - ``test_mode`` 0, BIST enable of the collars held at 1
     - March C- on the 12 macros at the core clock
     - as in ``func``

Pad ring
--------

The ring holds 88 pads: 70 signal pads, 5 VDD and 5 VSS core supply pads
(the only core supply entries), and 4 IOVDD and 4 IOVSS pads, three pairs of
which feed the head link alone (see I/O supply domains). Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

Die size
~~~~~~~~

Pads sit at the platform's 80 um pitch, 140 um inside the die edge for the seal
ring and bond pads, between 180 um corner cells. Some of the kit's supply pads
violate its rules where they abut another pad. Each side therefore keeps at
least one slot's worth of I/O filler, and no two pads abut. The east edge and
the east half of the south edge must hold the 33 head link pads, which sets the
height.

.. list-table::
   :header-rows: 1

   * - side
     - slots
     - length (um)
   * - north and south
     - 24.5
     - 24.5 x 80 + 2 x 180 + 2 x 140 = 2,600
   * - east and west
     - 25.5
     - 25.5 x 80 + 2 x 180 + 2 x 140 = 2,680

The die is 2,600 x 2,680 um (6,968,000 um2). Inside the pads a 40 um band
carries the core ring, which makes the core
2,600 - 2 x (140 + 180 + 40) = 1,880 um wide and 2,680 - 720 = 1,960 um high.
Because the rows start and end on the row and site grid (3.78 and 0.48 um), the
core's edges are set where 519 rows of 3,917 sites fit. The core is
1,880.16 x 1,961.82 um (3.689 mm2), with bands of 359.1 um south and north and
360 um west and 359.8 um east. The outline is set by utilization (see Area and
utilization) and is larger than the pad ring needs. The pads alone need 23 and
25 slots, a die of 2,480 x 2,640 um, which was the first outline. The east and
west sides, with 24 pads each, are the tightest. Their 25.5 slots leave 120 um
of filler, and the smallest pitch is 85 um.

The pad script spreads the pads of each side evenly between the corners on
whole microns, which turns the spare slots of a side into filler gaps between
each pair of neighbours. It reads the die and core from the database and places
``clk_core`` from the position of the north macro row. The ring therefore
follows a new outline without edited coordinates. The script stops when a
side's pads no longer fit with a filler gap beside each of them.

Side assignment
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - order
   * - north (24.5 slots)
     - 10 signal pads, VDD x3, VSS x3, IOVDD, IOVSS, 6.5 slots of filler
     - from the west: ``enc_a``, ``enc_b``, ``ring_clk``, ``ring_sin``,
       ``ring_fin``, ``ring_sout``, ``ring_fout``, then ``clk_core`` over the
       channel between ``u_offset`` and ``u_stretch``, then ``rst_n``,
       ``ring_rst_n`` and the eight supply pads toward the keep-out
   * - east (25.5 slots)
     - ``head_clk``, ``head_data[31:11]``, IOVDD, IOVSS, 1.5 slots of filler
     - from the south: ``head_clk``, ``head_data[31]`` to ``[22]``, the
       IOVDD/IOVSS pair, ``head_data[21]`` to ``[11]``
   * - south (24.5 slots)
     - 7 TAP and test pads, VDD, VSS, IOVDD, IOVSS, ``head_data[10:0]``,
       2.5 slots of filler
     - from the west: ``tck``, ``tms``, ``tdi``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``tdo``, VDD, VSS, then IOVDD and IOVSS beside
       ``head_data[10]`` to ``[0]`` in the east half
   * - west (25.5 slots)
     - 20 image pads, VDD, VSS, IOVDD, IOVSS, 1.5 slots of filler
     - from the south: ``img_valid``, ``img_sol``, ``img_data[0]`` to
       ``[15]`` with ``img_clk`` between ``img_data[7]`` and ``[8]``, IOVDD
       and IOVSS among them and the VDD/VSS pair facing the line-buffer row,
       then ``img_ready``

The east side carries no core supply pad. An I/O supply pair sits in the
middle of the east head pads, with the south pair beside the south head pads
and the north pair next to the north-east corner, so that no head link output
is more than 11 pads from an I/O supply pair. ``head_clk`` sits at the south-east corner,
central to the 33 head pads, and ``img_clk`` in the middle of the image data
pads, beside the image FIFO, whose clock paths it keeps short. The head pads at the north end of the east side
face the keep-out, whose obstruction covers Metal1 to Metal5. Their wires run
south in the 40 um ring band to the head registers below it. The scan ports
share the image and head pads (``scan_in[7:0]`` on ``img_data[7:0]`` and
``scan_out[7:0]`` on ``head_data[7:0]``), which puts all scan pads on the west
and south sides.

I/O supply domains
~~~~~~~~~~~~~~~~~~

Every pad, filler and corner cell of the kit carries the IOVDD and IOVSS rails
(Metal3 to TopMetal2) and the pads' VDD and VSS rails (Metal3 to TopMetal1)
across its full width, and abutting cells join them into rings. The pad script
leaves two gaps without filler, which cut all four rails and split the ring
into two segments.

.. list-table::
   :header-rows: 1

   * - domain
     - I/O supply nets
     - pads
   * - head link
     - IOVDD_HEAD, IOVSS_HEAD
     - ``head_clk``, ``head_data[31:0]``, ``u_pad_vdd3``, ``u_pad_vss3``,
       ``u_pad_iovdd0`` to ``u_pad_iovdd2``, ``u_pad_iovss0`` to
       ``u_pad_iovss2`` (41 pads)
   * - quiet
     - IOVDD, IOVSS
     - every other pad, with ``u_pad_iovdd3`` and ``u_pad_iovss3`` (47 pads)

The cuts lie on the south side between ``tdo`` and ``u_pad_vdd3`` (a 9 um gap)
and on the north side between ``u_pad_vss2`` and ``u_pad_iovdd0`` (14 um). The
head link segment therefore holds the south-east and north-east corner cells
and the north edge's I/O supply pair. The quiet segment, with four outputs,
keeps the west pair. No cut is placed in the 2 um gap between ``head_data11``
and the north-east corner, because it leaves the NWell and buried n-layer of
the two cells closer than the kit's spacing between nets (NW.b1, NBL.c, NBL.d).
The pad script removes the filler between each pair of neighbours, collects
each segment by abutment, and stops unless the head link segment holds every
``head_`` pad and no other signal pad and each segment holds an IOVDD, an
IOVSS, a VDD and a VSS pad. It then connects the ``iovdd`` and ``iovss`` pins
of each segment to that segment's nets, and ``connect_by_abutment`` stops on
any two touching cells whose nets differ.

The pads' VDD and VSS rails are cut at the same gaps. The head link segment
takes its core supply from ``u_pad_vdd3`` and ``u_pad_vss3``, the other
segment from the remaining eight core supply pads, and the core ring joins
all ten through their straps, so VDD and VSS stay single nets.

Port budgets
~~~~~~~~~~~~

The limits are those of the interface document and the constraints. The pad
delays are from the kit's slow-corner I/O Liberty into the 10 pF board load:
about 4.2 ns for an output pad and 0.2 ns for an input pad. Internal delays are
estimates until the first placement.

.. list-table::
   :header-rows: 1

   * - interface
     - budget (slow corner)
     - margin
   * - image inputs
     - 10 - 4.5 (input delay) - 0.3 (uncertainty) = 5.2 ns from the pad to
       the FIFO lane registers and the enables of their clock gates, plus the
       ``img_clk`` insertion delay at the capturing cell
     - about 2.4 ns (estimate from a synthesis of the image input and FIFO
       alone, with ideal clocks and no repair). The worst paths run five
       gates from ``img_valid`` to the line state and the clock-gate
       enables. Hold needs the data path within 0.95 ns of the clock
       insertion delay, and the FIFO rows are therefore placed beside the
       west pads
   * - ``img_ready``
     - 10 - 2.0 - 0.3 = 7.7 ns for clock insertion (1.0), clock-to-output
       (0.5), wire (0.2) and output pad (4.2)
     - about 1.8 ns
   * - ``head_data``
     - 17.02 - 7.5 - 0.25 = 9.27 ns for the data path less the forwarded
       clock's path. Both end in the same pad type and load
     - about 7 ns. Hold needs about 0.5 ns of delay on the data path, because
       the pad falls 0.2 to 0.35 ns faster than it rises
   * - ring inputs
     - 50 - 20 - 1.0 = 29 ns from the pad to the first register
     - over 25 ns
   * - ring outputs
     - 50 - 22.5 - 1.0 = 26.5 ns for insertion, clock-to-output and pad
     - about 20 ns
   * - ``tms``, ``tdi``
     - 50 - 15 - 1.0 = 34 ns
     - over 30 ns
   * - ``tdo``
     - launched on the falling edge: 25 - 15 - 1.0 = 9 ns for insertion,
       clock-to-output and pad
     - about 3 ns
   * - scan pads
     - 40 - 10 - uncertainty, through the scan-out mux and pad
     - over 20 ns

The output pad's Liberty limits the load on its pad pin to 2.1 pF at the
slow corner (6.5 pF at the fast corner), and the library's default slew limit
is 1.2 ns, while the 10 pF board load gives about 3.7 ns of slew. The delays
above are read within the table, which reaches 15 pF, but OpenSTA reports
every output pad over its capacitance and slew limits. The kit has no output
pad rated for 10 pF at the slow corner.

The ring's fixed latency of 104 ``ring_clk`` cycles sets a separate budget.
The status bits of a frame leave 104 cycles after they arrive, at cycle 116 of
the frame. A write's data is complete only at cycle 95, so a write must
cross to the core, be accepted or refused, and return within about 20 ring
cycles. The handshake takes about 6 (two synchronizer stages each way and the
register access), and a read has 85 cycles from its address to its status.

Simultaneous switching of the head link (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 32 ``head_data`` outputs can change at one ``head_clk`` rising edge, with
``head_clk`` itself. The worst pattern goes from two empty slots to two
commands of all ones (row 3, column 511, drop 3, line 3). To split that edge,
each odd ``head_data`` bit passes six ``sg13g2_dlygate4sd3_1`` cells ahead of
its pad, which the flow inserts after the clock tree. In run r29's routed
design, extracted at the fast corner, the earliest odd bit reaches its pad
1.28 ns after the latest even bit, and each odd bit about 1.5 ns after its even
neighbour. From the library the cells cost the odd bits about 3.5 ns at the
slow corner. ``head_clk`` and the 16 even bits
therefore switch first, and the 16 odd bits follow. The cells are part of the
netlist, so the timing of the head link outputs includes them.

Run r30 simulated the worst pattern in ngspice with the kit's I/O cell netlist
at the fast corner, where edges are fastest, with the odd bits 1.25 ns late. The
deck holds the whole pad ring of the 2,600 x 2,680 um die, with its rails cut
where the pad script cuts them. No package has been chosen, so the deck assumes
3 nH and 0.1 Ohm per bond. The 1.25 ns is the least gap of r29, taken down to
the next 0.05 ns. The figures are an estimate, since the package is assumed. ``make head-link-switching`` repeats the run, and its decks of the
chip as built decide its exit status.

.. list-table::
   :header-rows: 1

   * - quantity (all 33 outputs switching, 3 nH bonds)
     - split rails, odd bits 1.25 ns late (as built)
     - split rails, no stagger
     - one ring round the die, no stagger
   * - output slew into 10 pF, 10 to 90%
     - 1.5 ns rising, 1.4 ns falling
     - 1.6 ns rising, 1.5 ns falling
     - 1.6 ns rising, 1.5 ns falling
   * - peak current from the IOVDD pins
     - 0.54 A
     - 0.67 A
     - 0.69 A
   * - IOVSS rise on the die, head link pads
     - 1.14 V
     - 1.53 V
     - 1.28 V
   * - IOVDD droop on the die, head link pads
     - 0.74 V
     - 1.08 V
     - 0.87 V
   * - quiet low output at its pin, 10 pF load (2 pF load)
     - 0.00 V (0.00 V)
     - 0.00 V (0.00 V)
     - 0.53 V (1.15 V)
   * - the same, 2 pF load, core fed through its pads
     - 0.08 V
     - 0.09 V
     - 1.20 V
   * - quiet high output at its pin, 10 pF load
     - 3.60 V
     - 3.60 V
     - 3.18 V

The I/O rails of each segment bounce almost as one node. The bounce is
therefore set by the number of I/O supply bonds on a segment and by the number
of outputs that switch together, rather than by their position. With the rails
split, the head link's three pairs carry its current alone, and the other
outputs, on the west pair, no longer see it. The stagger halves the number of
outputs at each instant, which lowers the IOVSS_HEAD rise from 1.53 to 1.14 V.
Every ``head_clk`` edge rose monotonically through 2.0 V. The chip's inputs are
not at risk. The kit's input pad has its receiver on the core supply, with a
threshold of 0.614 V against VSS at the fast corner, and every input pad kept
its margin within 11 mV in the decks with an ideal core supply.

A quiet low output must stay below 0.614 V at its pin, since ``ring_fout``
and ``ring_sout`` drive the same input pad on the next controller, and below
the LVCMOS low level of 0.8 V. On one shared ring ``tdo`` met this only at the
interface's 10 pF load, and with 2 pF it reached 1.15 V. On the split rails
the other domain's outputs stay within 0.08 V of their levels while the head
link switches, also with 2 pF and the core fed through its pads, where the
core's VSS moved by 0.06 V. When three of the other domain's own outputs
switch together, ``ring_fout`` held low reaches 0.31 V and ``ring_sout`` held
high stays at 3.34 V.

The margin is smallest on the head link's own outputs. A ``head_data`` bit
that stays low while others switch follows IOVSS_HEAD through its bond and
load. Because the interface document gives no input levels for the head, the
runner holds these outputs to the same 0.614 V as the quiet outputs.

.. list-table::
   :header-rows: 1

   * - ``head_data`` bit held low, 3 nH bonds
     - at its pin, odd bits 1.25 ns late (as built)
     - at its pin, no stagger
   * - ``head_data[1]``, the other 32 outputs switching
     - 0.472 V
     - not simulated
   * - ``head_data[0]``, the other 32 outputs switching
     - 0.451 V
     - 0.655 V
   * - ``head_data[0]``, the 22 east outputs switching
     - 0.269 V
     - 0.504 V

An odd bit held low is the worst case, because ``head_clk`` and all 16 even
bits then switch in the first group. Its peak comes 0.87 ns before ``head_clk``
passes 2.0 V, at the falling edge of the first group, and leaves 0.142 V to the
limit. The second group adds no higher peak. With staggers of 1.25, 1.5 and
1.6 ns ``head_data[0]`` reached the same 0.451 V (runs r23 and r30), since its
peak comes with the first group.

Floorplan
---------

The tables feed the lanes from the north, the lanes run west to east in bands,
and the merge sits in the east beside the head pads. Coordinates are in um from
the core's south-west corner and are the starting point for the first
placement.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - keep-out ``u_core.u_pmon``
     - north-east corner, x 1,530 to 1,880, y 1,610 to 1,960
   * - ``u_offset``, ``u_stretch``
     - along the north edge west of the keep-out, pins facing south, 60 um
       apart on either side of the core's centre line (x 126 to 910 and 970
       to 1,387), with ``clk_core`` over the channel between them
   * - ``u_line_buffer0``, ``u_line_buffer1``
     - a second row at y about 1,357, 80 um apart on either side of the centre
       line (x 116 to 900 and 980 to 1,765), pins facing south. The gap carries
       the offset and stretch words south
   * - table band
     - between the two rows: ring, register file, encoder, reciprocal, phase
       accumulator, table controller
   * - image input and FIFO
     - west edge, y 1,200 to 1,700, beside the ``img_clk`` pad
   * - lanes 0 to 3
     - four bands of 300 um below a 110 um channel under the line-buffer
       row, lane 0 at the top. Each lane's event RAM pair is at the top of its
       band, 80 um apart on either side of the centre line (x 663 to 1,217),
       pins facing south into its logic
   * - merge, release, head link
     - the 663 um east region beside the event RAM pairs and below the
       keep-out, with the head output registers along the east edge and the
       east half of the south edge
   * - TAP and BIST sequencer
     - south-west, near the TAP pads, and each collar beside its macro

Macros are placed R0 or MX only, with a 20 um halo and at least 60 um between
neighbours. The macro script finds each macro by its instance name and places
it from the core's edges and the macro sizes in the database: the black box in
the north-east corner, the north row along the north edge, and below it the
line-buffer row and the lane pairs. The gaps of the three rows lie on the
core's centre line, which gives north-south wires one straight corridor through
all three rows. Every pin of the line buffers faces the channel under them,
which is therefore 110 um wide. A new outline moves the macros with no edited
coordinate, and the script stops when a macro leaves the core, the east region
falls under 520 um or the lane bands no longer fit.

Before the scan chains are stitched, the flow moves any cell over the black
box or its halo west or south off it, because global placement can leave a
cell that drives a black-box pin partly over the block. The rows fit with
room to spare:

.. list-table::
   :header-rows: 1

   * - row
     - width needed
     - room
   * - north row
     - 784.48 + 60 + 416.64 = 1,261 um
     - 1,510 um west of the keep-out and its halo
   * - line-buffer row
     - 2 x 784.48 + 80 = 1,649 um
     - 1,880 um
   * - event RAM pair of a lane
     - 2 x 236.80 + 80 = 554 um, 191 um high
     - a 300 um band (4 x 300 = 1,200 um of the 1,249 um below the
       line-buffer row)
   * - table band
     - about 6,100 cells, about 0.12 mm2 (estimate)
     - y 1,568 to 1,749 between the halos (north row flush with the core
       edge), about 0.27 mm2 west of the keep-out

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is the area of the standard cells (with clock tree, repair and
spare cells), the macros and the black box, divided by the core area. Fill
and decap are not counted.

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
   * - 3 x 512x64 (784.48 x 191.34)
     - 0.450
   * - 1 x 512x32 (416.64 x 191.34)
     - 0.080
   * - 8 x 512x16 (236.80 x 191.34)
     - 0.362
   * - macros
     - 0.892
   * - ``fsc_pmon`` (350 x 350)
     - 0.1225
   * - standard cells, budget
     - 0.8
   * - total over the first 1,760 x 1,920 core (3.379 mm2)
     - 1.815, 53.7%
   * - measured in release run r13, over its 1,920 x 1,995.84 core (3.832 mm2)
     - 1.950, 50.9%
   * - the same area over the 1,880.16 x 1,961.82 core (3.689 mm2)
     - 1.950, 52.9%

The standard-cell budget was planned from the lane bin arrays at 64 bins, 5,120
scan flip-flops of 68.9 um2 (0.353 mm2), and adds the other logic and 15 to 20%
for the clock tree and repair. The outline is fixed from the measured cell area
and is not smaller than the pad ring needs. The first clock tree on the
1,760 x 1,920 um core gave 58% (cells about 0.95 mm2 with scan, tree and hold
buffers), and the die was grown to 2,640 x 2,720 um with a 1,920 x 2,000 um
core. Release run r13 on that die measured 1.950 mm2 of cells, macros and black
box after routing and repair. The die is now the smallest that holds this area
at 53% with the 360 um band for the pad ring and core ring, and its area is
bounded at 6,970,000 um2. Note that this leaves 0.13% of the core, about
5,000 um2, for cells beyond r13's.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 in the 40 um band, VDD outside
VSS, and is fed only by the 5 VDD and 5 VSS core pads. Each pad reaches the
ring through a 20 um strap, which is moved along its pad, by up to 20 um, until
it keeps 3 um from the other supply's ring and stripes. Straps cross the core
on TopMetal1 (vertical, its preferred direction in the technology LEF) and
TopMetal2 (horizontal). Standard-cell rails are Metal1, joined to TopMetal1.
Each SRAM gets Metal5 straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins, joined to the TopMetal grid, and ``fsc_pmon`` brings its supply
up as horizontal Metal5 stripes that a macro grid joins from TopMetal1. Signals
route on Metal1 to Metal5 only.

The sign-off IR run feeds each supply at one point on every core supply pad's
strap, 8 um inside the strap's end on the pad's supply bus. You write these
points into the sign-off configuration with ``make ir-sources``, which reads
them from the floorplan database and stops if a point has no strap of its own
net under it. ``make check-ir-sources``, which CI and ``make signoff`` also
run, fails when the configuration no longer matches the straps, so that a
moved pad or strap cannot leave a source point beside its wire.

The static IR limit is 2% per rail at 1.25 times the power of a full-coverage
print at the top line rate, which is 1.6% at the workload's power because
static drop is linear in current. Straps and vias stay under 70% of the
technology LEF's DC current limit at 1.25 times that power. Part of the 2% is
left to the black box (see the integration notes). With no core supply pad on
the east side, the merge and head link in the south-east are fed through the
ring from the north-east group and the south-west pair. Watch this corner in
the IR results.

Decap goes into free row sites after placement and before detailed routing,
and fill cells without decap close the rows after routing.

Clock tree and layout limits
----------------------------

The tree keeps the kit's fanout limit of 8 at every level and clocks the SRAMs
from the same tree as the flip-flops. Each core clock pad drives one
``sg13g2_buf_16`` at the core's edge beside it, which drives the rest of the
tree, so that the pad never drives the long wire into the core. The
``clk_core`` trunk runs from that buffer down the corridor of the macro rows,
and a tap buffer in each band between the rows drives that band's own tree.
The image FIFO's 80 field clock gates sit together near the middle of the
FIFO, up to about 200 um from the registers that they clock. On the routed
design the ``skew-eco`` stage gives each main-tree leaf that drives the gates,
and the root of each field's tree, an ``sg13g2_buf_8``, and rebuilds the level
below that root as one ``sg13g2_buf_8`` for every 8 registers in place of the
tree builder's ``sg13g2_buf_16`` for every 4. The timing budgets of the
interfaces assume the insertion delays below, and
the skew limits leave the uncertainty of the constraints (0.25 ns on
``clk_core``) for jitter and other effects. Skew is the spread of the clock
arrival over the flip-flops and macro clock pins of one clock, and insertion
delay is the latest arrival from the clock pad's input, both at the slow
corner after routing.

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - ``clk_core`` skew
     - 0.35 ns
   * - ``clk_core`` insertion delay
     - 2.5 ns
   * - ``img_clk`` skew and insertion delay
     - 0.35 ns and 1.5 ns
   * - ``ring_clk`` and ``tck`` insertion delay
     - 3.0 ns
   * - utilization after routing (as defined above)
     - 53%
   * - distance from any flip-flop to the nearest spare-cell group
     - 150 um

Designed clock offsets
~~~~~~~~~~~~~~~~~~~~~~

The ``skew-eco`` stage can clock named registers one leaf delay buffer
earlier on the routed design, after the timing ECO, and the sign-off times
such an offset with every other path. The tree built since run r43 delays
early subtrees at their top and has no leaf delay buffers, and no offset is
designed on it: the stage's list of offsets is empty.
Releases 1.1 to 1.3 (runs r29, r33 and r39) carried the one offset below, on
the tree of r29, inside the skew limit above.

.. list-table::
   :header-rows: 1

   * - registers
     - offset
     - reason, from the timing report
   * - the leaf net of ``u_phase.spare[32]``: ``u_phase.spare[30]`` to
       ``spare[32]``, ``position[26]``, ``headroom[28]``,
       ``edge_position[24]`` to ``edge_position[26]``
     - one ``sg13g2_buf_4`` leaf delay buffer fewer, about 0.13 ns earlier
       at the slow corner
     - release run r29 missed setup by 0.041 ns and 0.001 ns at the slow
       corner from ``spare[32]`` to ``position[34]`` and ``position[32]``,
       whose launch clock arrived 0.35 ns after the capture clock. Before the
       offset, the paths into these eight registers had at least 0.40 ns of
       setup slack at the slow corner, and the paths out of them at least
       0.16 ns of hold slack at the fast corner

Scan and BIST
-------------

Scan uses mux-D flip-flops (``sg13g2_sdfrbp``) in 8 chains, each on one
clock: chains 0 to 5 on ``clk_core`` (the head link registers through the test
clock mux), chain 6 on ``img_clk`` and chain 7 on ``ring_clk``. Chain ``i``
shifts in on ``img_data[i]`` and out on ``head_data[i]``. No chain ends on the
first stage of a synchronizer, clock gates take ``scan_en`` as their test
enable, and the TAP is not scanned. In shift mode ``rst_n`` is held high.
About 1% of the cell area is spare cells, in groups within 150 um of every
flip-flop.

BIST runs March C- (10 operations a word) on all 12 macros at once at the core
clock, with all-zero and all-one data: 10 x 512 = 5,120 operations plus the
sequencer's overhead, about 5,200 core cycles (44 us). Each collar switches
``A_BIST_EN`` itself, with ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on
each side of the change as the macro requires, and compares the read data
``BIST_READ_LATENCY`` = 4 cycles after the read command. The start and status
rules and the ``BIST_STATUS`` bits are in the interface document, section
Memory BIST. Because a start is accepted only under the core soft reset and the
functional core stays in reset until the collars return the macros, no lane,
table or line-buffer access is under way during a run.
