Hamburgo-FSC interface
======================

``fsc_chip`` is seen from outside through its pads and the registers of its
register ring, and a testbench can be built from this document alone. The
sizes of the internal units, the floorplan and the clocking are in the
specification.

Pads
----

All times are at the pads. Inputs are sampled on the rising edge of their clock
unless a row says otherwise. Outputs drive a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - own
     - core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - async
     - board reset of the core and image domains, active low
   * - ``ring_rst_n``
     - in
     - async
     - reset of the register ring, active low
   * - ``enc_a``, ``enc_b``
     - in
     - async
     - quadrature web encoder
   * - ``img_clk``
     - in
     - own
     - image clock forwarded by the host, 100 MHz
   * - ``img_valid``
     - in
     - ``img_clk``
     - a word is offered on ``img_data``
   * - ``img_sol``
     - in
     - ``img_clk``
     - the offered word is the first of a line
   * - ``img_data[15:0]``
     - in
     - ``img_clk``
     - image word, with ``img_data[7:0]`` shared as ``scan_in[7:0]``
   * - ``img_ready``
     - out
     - ``img_clk``
     - the chip accepts a word in this cycle
   * - ``head_clk``
     - out
     - forwarded
     - head link clock, ``clk_core`` divided by 2 (17.02 ns)
   * - ``head_data[31:0]``
     - out
     - ``head_clk``
     - two commands per head clock cycle, with ``head_data[7:0]`` shared as
       ``scan_out[7:0]``
   * - ``ring_clk``
     - in
     - own
     - register ring clock, 20 MHz
   * - ``ring_fin``, ``ring_sin``
     - in
     - ``ring_clk``
     - frame marker and serial data from the previous controller
   * - ``ring_fout``, ``ring_sout``
     - out
     - ``ring_clk``
     - frame marker and serial data to the next controller
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port, 20 MHz
   * - ``tdo``
     - out
     - ``tck``
     - test data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - 1 selects scan: shared pads, clock mux and reset bypass
   * - ``scan_en``
     - in
     - static
     - 1 shifts the scan chains while ``test_mode`` is 1

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - requirement at the pads
   * - image inputs
     - change between 1.0 ns and 4.5 ns after the rising edge of ``img_clk``
       that launches them, and are sampled at the next rising edge
   * - ``img_ready``
     - settles at least 2.0 ns before the next rising edge of ``img_clk``
   * - ``head_data``
     - changes after a rising edge of ``head_clk`` and is valid 7.5 ns before
       the next one; the head samples on the rising edge
   * - ring inputs and outputs
     - inputs change up to 20 ns after the rising edge of ``ring_clk``, and
       outputs settle at least 22.5 ns before the next rising edge
   * - ``tms``, ``tdi``, ``tdo``
     - inputs change up to 15 ns after the ``tck`` edge that launches them.
       ``tdo`` is launched on the falling edge and settles 15 ns before the
       tester's sampling edge
   * - ``trst_n``
     - falls at any time. It rises after a rising edge of ``tck`` and at
       least 12.5 ns before the next one, at which ``tms`` must be 1
   * - scan pads
     - inputs change up to 10 ns after the rising edge of the 40 ns shift
       clock, and outputs settle 10 ns before the next one

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted at once and released through a
synchronizer in each domain that they reset. The TAP takes ``trst_n``
directly. The two soft resets are register bits of the ring. They
are asserted and released synchronously to the clock of the domain that they
reset, to avoid an address or enable change at an SRAM within a clock edge.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - what the other domains see
   * - ``rst_n``
     - core, image, head clock divider, memory BIST
     - The ring keeps running and refuses frames to core registers. The TAP
       keeps its state and ``BIST_STATUS`` reads 0. ``head_clk`` stops low
       and ``head_data`` is 0 while ``rst_n`` is held
   * - core soft reset (``SOFT_RESET.core``)
     - core logic and core registers (not the head clock divider, not the
       memory BIST)
     - ``head_clk`` keeps running, and ``head_data`` goes to 0 at a rising
       edge of ``head_clk``. The image FIFO is
       emptied and ``img_ready`` is low. Frames to core registers are
       refused, and the tables keep their contents
   * - image soft reset (``SOFT_RESET.image``)
     - image input and the image FIFO
     - The core keeps printing the lines that are complete in the line
       buffer. The line being received is dropped, and reception restarts at
       the next ``img_sol``. Lines that are missing when needed print blank
   * - ``ring_rst_n``
     - ring logic and ``SOFT_RESET``
     - Clearing ``SOFT_RESET`` releases both soft resets, and frames pass
       through unchanged
   * - ``trst_n``
     - TAP controller and instruction register
     - A BIST that is running goes on to its end. ``BIST_STATUS`` reads 0
       for a few ``tck`` and core cycles, until the sequencer has published
       its status again

After ``rst_n`` or the core soft reset the core registers hold their reset
values and ``CONTROL.run`` is 0. A job starts when you set ``CONTROL.run`` and
ends with the core soft reset. Do not clear ``run`` alone to stop a job,
because that returns the position and tick line to -1 but leaves sorted events
in place. Tables in SRAM keep their contents through the soft resets, but not
through ``rst_n`` or a BIST run, after which you must write them again.

While ``test_mode`` is 1, every scanned domain takes its reset directly from
``rst_n``, and neither the synchronizers nor ``SOFT_RESET`` act. Keep
``rst_n`` high while you shift.

Stopped clocks
~~~~~~~~~~~~~~

You can stop ``img_clk`` and ``clk_core`` between jobs, for example when the
host stops its forwarded clock after the last line of a job. ``ring_clk`` must
run for every frame, and ``tck`` for every TAP access.

``rst_n`` is asserted at once in every domain that it resets, whether the
domain's clock runs or not.
Any other reset, and any release, acts only on edges of the clock of the
domain it resets. Keep ``SOFT_RESET.core`` at 1 for at least 8 ``clk_core``
cycles and ``SOFT_RESET.image`` at 1 for at least 8 ``img_clk`` cycles,
because a soft reset that is set and cleared while its clock is stopped has
no effect.

A reset of the core or the image domain also empties the image FIFO, and the
FIFO stays closed until both domains have taken part in the reset. No FIFO
entry written before the reset is read after it.

.. list-table::
   :header-rows: 1

   * - case
     - what you see
   * - core soft reset while ``img_clk`` is stopped
     - The core runs again after the release, and image words reach it only
       after ``img_clk`` has started again
   * - image soft reset while ``clk_core`` is stopped
     - The image domain stays in reset, with ``img_ready`` low, until
       ``clk_core`` runs again
   * - ``img_clk`` starts again
     - ``img_ready`` can show its value from before the stop at the first 3
       rising edges, so keep ``img_valid`` low for the first 4 rising edges
   * - frame to a core register or table while ``clk_core`` is stopped
     - Such frames are refused. A write among them can still take effect once
       ``clk_core`` runs, so do not send such frames until it runs

Image input
-----------

A line is 256 words of 16 bits, the first marked by ``img_sol``. A word is
transferred on a rising edge of ``img_clk`` at which ``img_valid`` and
``img_ready`` are both 1. ``img_ready`` is registered and goes low while the
image FIFO is nearly full, while the line buffer has no free line slot, and
while the core or the image domain is in reset. It stays low until both
domains are out of reset.

A transferred word reaches the core without any later rising edge of
``img_clk``. You can therefore stop ``img_clk`` right after the edge that
transfers the last word of a job, and a line completed, a stray word or a cut
at that edge is still received and counted.

Word ``k`` of a line (0 to 255) fills bits ``16*(k%4)+15`` to ``16*(k%4)`` of
line word ``w = k/4``. Line word ``w`` holds row ``w/16`` and the 32 columns
from ``32*(w%16)``. Nozzle ``j`` of the word (0 to 31) has its 2-bit drop code
in bits ``2j+1:2j`` and is column ``32*(w%16) + j``. Drop code 0 fires nothing,
and 1 to 3 are the drop sizes.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``img_sol`` before word 256 of a line
     - the partial line is dropped, ``IMAGE_ERRORS`` counts 1, and the word
       starts a new line
   * - a word without ``img_sol`` after a complete line
     - the word is dropped and ``IMAGE_ERRORS`` counts 1; words are dropped
       until the next ``img_sol``
   * - a word without ``img_sol`` after a reset, before the first ``img_sol``
     - the word is dropped and not counted
   * - a line is complete
     - it becomes image line ``N`` and ``LINES_RECEIVED`` counts 1. Lines are
       counted from 0 after ``rst_n`` or the core soft reset, and an image
       soft reset does not restart the count

An image soft reset empties the image FIFO, and the errors of the words that
are still in it are dropped with them. The cut is the first rising edge of
``img_clk`` at which ``img_ready`` is low for the reset. At the rated clocks
(``img_clk`` 100 MHz, ``clk_core`` 117.5 MHz), an error whose word is
transferred within 4 cycles before the cut is not counted. An error whose word
is transferred 6 or more cycles before the cut is counted if, since the image
domain's last reset, only the first word of a line came before it. An error
behind other words waits for their entries, so it can be dropped up to about 10
cycles before the cut, depending on how many entries wait.

The line buffer holds 16 lines. Image line ``N`` is written only once print
line ``N - 6`` has been sorted or skipped, so lines up to 5 ahead of the next
sort can wait. Lane reads of the line buffer use fixed cycles and writes from
the FIFO use the others. A write therefore does not change a read, and the two
do not collide.

Printing
--------

Web position
~~~~~~~~~~~~

The position is a 16-bit line number above a 32-bit phase. One line is
``2**32`` phase units, and line numbers count modulo ``2**16``. The encoder is
decoded x4. Each change of ``enc_a`` or ``enc_b`` that is stable for 4 core
cycles is an edge, and a pulse of under 3 core cycles is ignored. A forward
edge (``enc_a`` leads ``enc_b``) adds ``EDGE_SCALE`` to the edge position, and
a reverse edge subtracts it. A change of both inputs in the same ``clk_core``
sample is an encoder error, counted in ``ENCODER_ERRORS``, and moves nothing.
Changes in different samples are two edges. The position is set to the edge
position at most 8 core cycles after the input change at the pad.

Between forward edges the position advances every core cycle by
``INCREMENT``, which is ``EDGE_SCALE / PERIOD`` rounded down. ``PERIOD`` is the
measured number of core cycles between the last two edges in the same
direction. The position does not pass ``edge position + EDGE_SCALE - 1`` and
waits just short of the next edge when the web slows or stops. After a reverse
edge, after the first edge following reset, and once ``PERIOD`` passes
``2**24 - 1`` (standstill), ``INCREMENT`` is 0. Edges closer than 64 core
cycles set ``STATUS.overspeed``. ``EDGE_SCALE`` must not exceed
``0x8000_0000``.

After reset the position is line -1, phase 0, and the tick line is -1. Each
time the position's line number exceeds the tick line, which means that their
16-bit difference taken as signed is positive, the tick line advances by one
and a line tick is issued, one per core cycle at most. So a line that the
web crosses twice gives one tick, and a jump made by an edge gives a tick
as well as one made by counting. The release time is the highest phase
reached in the tick line, which is cleared at each tick and never falls. The
current bin is the top 5 bits of the release time. While ``CONTROL.run`` is
0, the position and tick line stay at their reset values. ``PERIOD`` and
``INCREMENT`` are measured while ``run`` is 0 as well. Once ``run`` is set, the
position advances from line -1, phase 0 by ``INCREMENT``, up to
``EDGE_SCALE - 1`` before the next edge.

Strobe time
~~~~~~~~~~~

The print line ``P`` is the line of the tick that opens it. For row ``r`` and
column ``c`` of print line ``P`` the chip prints image line
``P - ROW_CONFIG[r].delay``. Row ``r`` prints blank in the first
``ROW_CONFIG[r].delay`` print lines after ``rst_n`` or the core soft reset. The
strobe time is the 16-bit fine time

``t = ROW_CONFIG[r].base + 16 * stretch[P mod (REPEAT_LENGTH + 1)][r] + offset[c][r]``

with the stretch value and the offset taken as signed. A time below 0 is
clamped to 0 and one above 65535 to 65535, and each clamp counts 1 in
``CLAMP_COUNT``. The bin of the event is ``t[15:11]``, and the event keeps
``t[10:6]`` as its fine time. Row settings and the stretch value are sampled
once per line, when its sort starts, and an offset write waits until the sort
has ended, so both passes of a sort see the same values.

Sort and skip rules
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the sort of print line ``P``
     - starts when every lane has a free event RAM, every image line that it
       reads is complete, ``CONTROL.run`` is 1 and the tick line is ``P - 1``
   * - tick ``P`` arrives before the sort of line ``P`` has started
     - Line ``P`` prints blank, ``UNDERRUN_COUNT`` counts 1, and the next
       sort is for line ``P + 1``. Image lines keep their numbers, and later
       lines stay registered
   * - tick ``P`` arrives while events of line ``P - 2`` are still waiting
     - Those events are dropped and counted in ``LATE_DROPS``. No event
       leaves more than one line after its own. Events already in a row's
       merge queue (up to 8 a row) are dropped one per core cycle ahead of any
       release, and each takes the release slot of that cycle. The rest are
       dropped at once

Release
~~~~~~~

An event of an older line than the tick line is always eligible. An event of
the tick line is eligible once the current bin has reached its bin. An event
of the next line is not eligible. Each row offers its events in bin order,
and within a bin in column order. Every core cycle, the chip compares the
first waiting event of each row and releases the eligible one of the oldest
line, then of the smallest bin, then of the smallest fine time, and on a tie
the one of the lowest row. It releases at most one event per core cycle.

From the core cycle in which the current bin reaches an event's bin to the
rising edge of ``head_clk`` at which the head samples its command takes at most
8 core cycles, the output registers included, when the event is the first
waiting event of its row and no other eligible event goes before it. After a
row has released an event, its next event of the same line waits within 8 core
cycles. A line of 2,048 events leaves at one event per core cycle while events
are eligible, and a full line therefore leaves within 2,304 core cycles from
its first release to its last.

Head link
---------

``head_clk`` is ``clk_core`` divided by 2 and sent with the data. Each rising
edge of ``head_clk`` presents two command slots, the earlier release in
``head_data[31:16]`` and the later in ``head_data[15:0]``. An empty slot is
all zeros.

.. list-table::
   :header-rows: 1

   * - bits of a slot
     - field
   * - 15
     - valid
   * - 14:13
     - row
   * - 12:4
     - column
   * - 3:2
     - drop size, 1 to 3
   * - 1:0
     - bits 1:0 of the print line

During memory BIST and while the core is in reset, every valid bit is 0. With
``rst_n`` low, ``head_clk`` is held low.

Register ring
-------------

Frames
~~~~~~

The controllers of a print bar form a ring. A frame is 96 bits, sent most
significant bit first on ``ring_sin`` while ``ring_fin`` is 1, one bit per
``ring_clk`` cycle. Frames need at least one cycle with ``ring_fin`` at 0
between them.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:88
     - hop count
   * - 87:84
     - command: 1 read register, 2 write register, 3 write offset word,
       4 write stretch word, 5 fill the offset table, 6 fill the stretch
       table; others do nothing
   * - 83:80
     - status: bit 3 done, bit 2 refused, bit 1 error, bit 0 unused
   * - 79:64
     - address
   * - 63:0
     - data

A chip passes each frame on with the hop count decreased by 1 (modulo 256).
The next controller samples each bit 104 rising edges of ``ring_clk`` after
this chip sampled it (1 edge in the bypass). A chip that receives a frame with
hop count 0 executes it, sets status bits 3:1 to its outcome and passes bit 0
on as received. For a read it also puts the value in the data field. So a
frame sent with hop count ``k`` is executed by chip ``k + 1`` counted from the
sender.

.. list-table::
   :header-rows: 1

   * - case
     - status bits and outcome
   * - access done
     - Done. A read returns the register in the low bits of data and zeros
       above
   * - core register or table while the core is in reset or in BIST
     - Refused. Nothing is written, and the data is unchanged
   * - table write while an earlier table write still waits
     - Refused. Nothing is written. Repeat the frame.
   * - unknown command or address, write to a read-only register
     - Error, also while the core is in reset. Nothing is written, and a
       read returns 0
   * - ring logic in reset (``ring_rst_n`` low or just released)
     - The frame passes unchanged one cycle later, with hop count and status
       untouched. A frame that is passing when the reset is asserted can be
       cut and is then lost, so repeat it. From the reset, ``ring_fout``
       stays at 0 until ``ring_fin`` has been 0 for a cycle, so parts of two
       frames are never joined. The chip leaves this bypass at the first
       cycle with ``ring_fin`` at 0 after its reset ends, so that a frame is
       not cut

A table write is accepted into a holding register and written to the table when
the lanes do not read it. An offset write waits until the sort in progress has
ended, and a stretch write waits for the next free cycle. At most one table
write waits at a time. A fill writes its data to every word of the table, one
word per core cycle, under the same rule, and table writes are refused until it
has finished.

Registers
~~~~~~~~~

Ring registers are always reachable while the ring runs. Core registers are
reset by ``rst_n`` and the core soft reset. Counters saturate at their top
value and are cleared only by reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``RING_ID``
     - RO, ring
     - ``0x0000_F5C1``
     - identification
   * - 0x0001
     - ``SOFT_RESET``
     - RW, ring
     - 0
     - bit 0 core soft reset, bit 1 image soft reset
   * - 0x0002
     - ``PMON_CONTROL``
     - RW, ring
     - 0
     - bit 0 enables the process monitor
   * - 0x0003
     - ``PMON_COUNT``
     - RO, ring
     - 0
     - 16-bit count of the process monitor
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``
   * - 0x0101
     - ``EDGE_SCALE``
     - RW
     - ``0x4000_0000``
     - 32 bits, phase units per encoder edge
   * - 0x0102
     - ``REPEAT_LENGTH``
     - RW
     - 0
     - 9 bits, lines in the job repeat minus 1
   * - 0x0104 to 0x0107
     - ``ROW_CONFIG[0..3]``
     - RW
     - 0
     - bits 15:0 row base (fine time), bits 19:16 row delay in lines, 0 to 10
       (larger values act as 10 and read back as written)
   * - 0x0110
     - ``STATUS``
     - RO
     - 0
     - bit 0 standstill, bit 1 reverse (the last edge was a reverse edge),
       bit 2 overspeed (sticky), bit 3 run (a copy of ``CONTROL.run``)
   * - 0x0111
     - ``POSITION``
     - RO
     - line -1, phase 0
     - bits 47:32 line, bits 31:0 phase
   * - 0x0112
     - ``PERIOD``
     - RO
     - 0
     - 24 bits, core cycles between the last two edges
   * - 0x0113
     - ``INCREMENT``
     - RO
     - 0
     - 32 bits
   * - 0x0114
     - ``TICK_LINE``
     - RO
     - ``0xFFFF``
     - 16 bits
   * - 0x0118
     - ``UNDERRUN_COUNT``
     - RO
     - 0
     - 16 bits, print lines skipped
   * - 0x0119
     - ``CLAMP_COUNT``
     - RO
     - 0
     - 16 bits, strobe times clamped
   * - 0x011A
     - ``LATE_DROPS``
     - RO
     - 0
     - 16 bits, events dropped as two lines old
   * - 0x011B
     - ``ENCODER_ERRORS``
     - RO
     - 0
     - 16 bits
   * - 0x011C
     - ``IMAGE_ERRORS``
     - RO
     - 0
     - 16 bits
   * - 0x011D
     - ``LINES_RECEIVED``
     - RO
     - 0
     - 16 bits

Tables are written by commands 3 and 4. Address bits 8:0 select the word, and
the bits above are ignored.

.. list-table::
   :header-rows: 1

   * - table
     - word
     - data
   * - offset (command 3)
     - column, 0 to 511
     - four signed 16-bit offsets in fine time, row 0 in bits 15:0 up to row 3
       in bits 63:48
   * - stretch (command 4)
     - line of the job repeat, 0 to 511
     - four signed 8-bit values in units of 16 fine time, row 0 in bits 7:0 up
       to row 3 in bits 31:24
   * - offset fill (command 5)
     - every column
     - as for command 3
   * - stretch fill (command 6)
     - every line of the job repeat
     - as for command 4

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. Test-Logic-Reset selects ``IDCODE``. After ``trst_n`` rises, the
controller follows ``tms`` from the next rising edge of ``tck``, at which
``tms`` must be 1 (Port timing), so a scan can start at the edge after it.
There is no boundary-scan
register, so ``EXTEST``, ``SAMPLE`` and ``PRELOAD`` are not offered, and every
code not listed selects ``BYPASS``. ``tdo`` is driven low outside the Shift
states, since the pad has no high-impedance state.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, ``0x1F5C_0001``: version 1, part ``0xF5C0``, manufacturer
       field 0 to be assigned at integration, bit 0 set
   * - 1000
     - ``BIST_CTRL``
     - 1 bit. Update-DR with 1 requests a BIST start
   * - 1001
     - ``BIST_STATUS``
     - 32 bits, captured in Capture-DR, see below
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

Memory BIST
-----------

A start is accepted only while ``SOFT_RESET.core`` is 1 and no BIST run is in
progress. A start at any other time is refused and sets ``refused``, and a BIST
run in progress goes on to its end. From an accepted start until the collars
give the macros back, the functional core logic is held in reset, whatever
``SOFT_RESET`` says, and every ``head_data`` valid bit is 0. BIST runs March C-
(10 operations a word) on all 12 macros at once, with all-zero and all-one
data, and takes about 5,200 core cycles. Only ``rst_n`` resets the BIST
sequencer and its collars. ``BIST_STATUS`` reads 0 when it is captured from the
fourth rising edge of ``tck`` after ``rst_n`` falls, and after ``rst_n`` rises
it stays 0 until a start is requested.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - meaning
   * - 0
     - done, set at the end of a run and cleared at a start
   * - 1
     - running
   * - 2
     - refused, the last start request was refused
   * - 14:3
     - fail flag of each macro, index 0 at bit 3
   * - 18:15
     - index of the first failing macro
   * - 27:19
     - first failing address
   * - 28
     - any fail
   * - 31:29
     - 0

.. list-table::
   :header-rows: 1

   * - macro index
     - instance
   * - 0, 1
     - ``u_line_buffer0``, ``u_line_buffer1``
   * - 2
     - ``u_offset``
   * - 3
     - ``u_stretch``
   * - 4 + 2r, 5 + 2r
     - ``u_event0``, ``u_event1`` of lane r

Scan
----

With ``test_mode`` at 1 the chip has 8 scan chains, each on one clock: chains
0 to 5 on ``clk_core`` (the head link registers included, through the test
clock mux), chain 6 on ``img_clk`` and chain 7 on ``ring_clk``. Chain ``i``
shifts in on ``img_data[i]`` and out on ``head_data[i]`` while ``scan_en`` is
1, at a 40 ns clock. The TAP is not scanned.
