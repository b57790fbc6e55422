# Hamburgo-FSC

Hamburgo-FSC is the fire scheduler of one printhead module on a print bar. It
follows the web with a quadrature encoder, takes a 2-bit-per-nozzle image over
a 16-bit source-synchronous port, works out when each of the 2,048 nozzles
(four staggered rows of 512) must fire, sorts the firing events by time and
sends them to the head as 16-bit commands, one event per 117.5 MHz core cycle.
The controllers of a bar are joined by a serial register ring, and a TAP runs
memory BIST on the 12 SRAM macros.

This repository is the implementation of the chip `fsc_chip` on IHP SG13G2:
one flat level with its 88-pad ring, from RTL to a GDS with seal ring and fill.

![routed layout](runs/fsc_chip_routed.png)

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, pipeline, memories, clocks and resets, modes, floorplan, power grid, scan and BIST, with the derived sizes and margins |
| `doc/interface.rst` | pads and port timing, image format, head link, ring frames and registers, TAP and BIST status |
| `doc/design_review.rst` | review findings of the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | notes for the chip team: hand-off views, package, board and monitor merge |
| `runs/` | run table and the records of runs that decided something |

## Tools

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with its
built-in slang front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, ngspice (with OSDI, for the head link
switching decks), Python 3, GNU make, and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Test command

    make ci

It runs the bench, the mutants and the lock and design checks through
`signoff`, the flow through global placement, the floorplan check with its
fault-planting self-test, and `signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it; in a clean clone with an empty
`HOME` it took 8 minutes 42 seconds at commit aa28d68, on 8 flow threads
with the machine otherwise idle.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(GDS), `report-place`, `picture`, `handoff` (the views that the integration
notes list under "Hand-off views"), `head-link-switching` (the ngspice decks
of the head link's supply bounce), and `make signoff`, which rebuilds every
stage from a clean checkout and runs the full sign-off. Each flow stage reruns
only when the content of its inputs changes.

## Targets and results

The table holds the specification's targets against the latest measured
figure, with the run that gave it. Runs named after a sign-off check
(`bench`, `mutants`, `gatesim` and so on) are `signoff run --only` at the
commit named. Run r13 (`runs/r13_release_run.rst`) is `make signoff` from a
clean clone of a9bf6f3, in one make with no commit pulled in; where a row
names r13's ECO, the figure is the flow's own two-corner view of the ECO's
extraction, not the sign-off. The commits after a9bf6f3 (listed under
State) are not yet in a layout. Only a SIGNOFF PASS of the full `signoff
run` signs the design off, and the design is **not signed off**.

| target | specification | measured | run | state |
|---|---|---|---|---|
| cells | about 32,000 (sign-off bar 64,000) | 30,118 cells, buffers and ties aside (32,481 in the synthesized netlist) | `size`, r13 | closed |
| throughput, `bench_line_cycles` | at most 2,304 | 2,239 | `bench` at 028eb15 | closed |
| testbench on RTL | every run passes | 9 of 9 runs | `bench` at 028eb15 | closed |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%); five survivors, listed under "Surviving mutants and known weaknesses" | `mutants` at 028eb15 | closed |
| coverage | 90% of lines and branches | 100% and 100% after the listed exclusions | `coverage` at 028eb15 | closed |
| testbench on the synthesized and final netlists | every run passes, BIST on all 12 macros included | 18 of 18 items | `gatesim`, r13 | closed for the r13 netlist |
| equivalence and RTL match of the final netlist | proved | 6 of 6 and 6 of 6 items | `equiv`, `rtl`, r13 | closed for the r13 netlist |
| clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items | `crossings`, r13 | closed |
| placed setup, func, slow corner | no worse than -0.43 ns | -0.25 ns | `placement`, r13 | closed |
| setup and hold, all modes and corners | no violation | setup -2.975 ns at slow in func and mbist (`row_config_q[19]` to `u_sort_control.stale_q`, 53 endpoints); recovery -0.330 ns from `core_release_q` to 12 merge-queue reset pins (-0.266 ns from `rst_n` in shift); hold -0.016 ns from `u_mbist.address_pipe[5]` to the SRAMs' `A_BIST_ADDR[5]`; output hold -0.113 ns at `head_data[12]` (fast); shift hold -0.139 ns at `img_data[2]` | `slack`, r13 | open |
| slew, capacitance, fanout | Liberty's limits | 69 pins over the slew limit and 38 over capacitance at slow (worst 4.69 ns at `u_lane2.b_sum[11]/D` and 383 fF at `u_sort_control.config_base[63]/Q`); fanout met | `electrical`, r13 | open |
| port budgets against the pads | the interface's budgets, pin edge | 35 of 35 items; input hold behind the pads is met in func, and misses by 0.139 ns in shift at `img_data[2]` | `sdc`, `slack`, r13 | open |
| clock pin slew | 150 ps at typical | 30 of 8,617 register clock pins over, worst 182.2 ps behind an `sg13g2_buf_2` leaf delay buffer (r12's SPEF missed these nets) | `clocks`, r13 | open |
| utilization | 53% | 50.86% | `make check-clock-tree`, r13 final database | closed |
| clock skew and insertion | `clk_core` 0.35 ns and 2.5 ns, `img_clk` 0.35 ns and 1.5 ns | `clk_core` 0.655 ns (between SRAM clock pins) and 1.771 ns, `img_clk` 0.098 ns and 1.473 ns (routed, extracted) | `make check-clock-tree`, r13 final database | `clk_core` skew open, the rest closed |
| spare cells | about 1% of cell area, within 150 um of every flop | 808 cells in 101 groups, 1.06% of the cell area; farthest flop 126.9 um | `make check-spare-cells`, r13 final database | closed |
| scan shift through every chain | every chain flushes | all eight chains flush (1,179, 1,164 x 4, 1,159, 1,189 and 340 flops) | `make check-scan-shift`, r13 final netlist | closed |
| no unknown control output after reset | none | none unknown | `make check-reset-unknowns`, r13 final netlist | closed |
| antennas | none | 0 nets over the ratio | `antenna`, r13 | closed |
| routing | no open, short or rule marker; no signal wire on TopMetal1 or TopMetal2 | rules, opens and shorts pass in r13; the wire-length goals on TopMetal1 and TopMetal2 replaced `top_layer` after r13 and have not been measured yet (r13 routed no signal above Metal5) | `routing`, r13 | open until the next release run |
| LVS | clean | 25 of 25 items | `lvs`, r13 | closed |
| DRC | clean, without waivers | 0 violations of 863 rules and the density deck; 1,040 markers of the recommended rule Pad.fR lie where a bond pad meets its I/O cell, inside the kit's cells, and are not counted | `drc`, r13 | closed |
| static IR drop | at most 1.6% at the workload's power | 0.274% on VDD and 0.213% on VSS at 53.07 mW (typical corner); r13's own sign-off stopped on a VSS source point off its strap, corrected in c63b0ba | `power`, `ir` on r13's layout with c63b0ba's source points | closed |
| supply electromigration | under 70% of the technology LEF's DC limit at 1.25 times the power | at most 28.6% of that limit (a TopVia2 cut of the west VSS pad) | `make check-supply-em` on that IR run's currents | closed |
| hand-off views | every view of the integration notes | 14 views (GDS, netlists, LEF abstract, pad list, SPEF and Liberty at three corners, SDC of three modes), each Liberty read back | `make handoff`, r13 final database | closed |

## Design choices

`NUM_BINS` sets the design's size most. At 64 bins the first synthesis gave
39,613 logic cells, so the design uses 32 bins, at which it gave 30,377 (run
records r01 and r05). The first outline, 2,480 x 2,640 um, is the least that
the pad ring needs; its clock tree read 58.1% utilization, so the die is now
2,640 x 2,720 um with a 1,920 x 2,000 um core (50.03% after the tree).

## State

The RTL is frozen at commit 9d5234d. After it, each RTL change names the
report, review finding or failing test that calls for it. One has been made:
7cea7eb gives the sort control a second local copy of the row settings and
compares the two copies, for r12's slack report (-5.64 ns from the register
file's `row_config_q[18]` into `stale_q`, through three 0.25 pF wires). A
settings change now takes effect one cycle later. `signoff run --only
design,bench,coverage,mutants` passes on it with the same six surviving
mutants as r12. A later bench check catches one of them (028eb15).

Release run r13 (`runs/r13_release_run.rst`) is `make signoff
SIGNOFF_FLAGS=--record THREADS=12` from a clean clone of a9bf6f3, run in
one make with no commit pulled in. It routed with no violations in 50
minutes, and its ECO repaired and routed the design again with no
violations and no antenna net, in 1 hour 58 minutes. Its full `signoff run`
ended with SIGNOFF FAIL: 21 checks passed, `antenna`, `power`,
`parasitics` and `clocks` failed, and `routing`, `ir`, `slack` and
`electrical` stayed open. Its figures are in `runs/signoff.csv`, which
`signoff run --record` writes.

Three checks failed only on pending rows of r12's misses that r13 no longer
has: `parasitics` (every net of the SPEF now matches), `antenna` and
`power`. Those rows are removed. The IR check stopped because one VSS
source point lay 1 um off its strap, which the grid change of b603e38 had
moved. c63b0ba moves the point, and `signoff run --only parasitics,power,ir`
on r13's layout with that point passes (0.274% and 0.213%).

The changes after a9bf6f3 are not yet in a layout:

- 7cea7eb gives the sort control a second copy of the row settings, for
  the `stale_q` setup miss (r13: -2.975 ns). Run r14 took it to global
  route, where setup after repair read -0.70 ns against r13's -1.09 ns.
- 8b45c81 keeps the head link's reset pins out of the flow's hold repair,
  whose two-corner view reads false removal misses there, and strips
  rebuffer chains after setup repair at global route and in the ECO.
- 6801be9 has the ECO buffer the routed nets that repair leaves over the
  slew or capacitance limit. Its repair part was run on r12's pre-ECO
  database only.
- 460cf83 drives the clock leaf pins from an `sg13g2_buf_4`, for r13's 30
  clock pins over 150 ps.
- 028eb15 adds a bench check that catches one more mutant.
- a920ef9 makes `check-supply-em` fail when a supply with a grid has no
  current file; in r13's check step it had passed on VDD alone.

Any make in a release clone must use the run's own `THREADS`, since each
stage's hash includes the flow's thread count. A `make picture THREADS=2`
during r13's sign-off started synthesis again (see the run record).

## Surviving mutants and known weaknesses

The mutants check at 028eb15 leaves five survivors. Each was simulated
against the unmutated design in all nine runs and in directed cases, and no
check drawn from the specification or the interface fails it.

| mutant | change | what differs at the pins |
|---|---|---|
| 17 | `u_clock_reset.fifo_read_release_q` stuck at 1 | only the timing of `img_ready` around resets (10 ns later after a core reset, 10 to 20 ns earlier after an image soft reset or `rst_n`), which the interface does not bound |
| 19 | `u_core_active_sync.stage1` never reset | nothing: the image write side is released one `img_clk` cycle earlier after `rst_n`, and `img_ready` waits for the read side anyway (also 52 `rst_n` releases at chosen clock phases) |
| 25 | bit 0 of the ring's patch status stuck at 0 | nothing while `clk_core` runs: only the answer to the stray request that `ring_rst_n` alone leaves behind changes, and it is gone before the ring can run a frame |
| 92 | the image FIFO's `read_open` stuck at 1 in the error pipe | `IMAGE_ERRORS` counts an error transferred within one `img_clk` cycle of the cut-off before an image soft reset, which the design drops; the interface does not say which is right |
| 94 | `u_mbist.bist_status_toggle` never reset | `BIST_STATUS` only while `rst_n` is held low, where the design itself reads 0 or the last status, depending on the handshake's state |

Directed simulations outside the bench found these weaknesses. None has a
test in the bench, and none is fixed:

- A core soft reset while `img_clk` is stopped does not reset the image
  write pointer, so after the release the core reads up to 31 old FIFO
  entries again (`IMAGE_ERRORS` read 1 with no image word since the reset).
  The interface does not say whether `img_clk` may stop. If it may, this is
  a design fault, and the directed case fails on the design as it stands.
- An image soft reset while `clk_core` is paused makes the next correctly
  started line count as an image error.
- `ring_rst_n` alone, after an odd number of core accesses, leaves the ring
  to core toggle looking like a new request, which the core answers as an
  unknown command. Nothing is written and no pin shows it while `clk_core`
  runs, but the specification's Crossings section says that a reset must not
  create a request. The reason of the `fsc_registers` coverage exclusion in
  the locked sign-off configuration ("the core sees only known reads ...")
  is therefore not exact: the bench's resets_side run reaches that answer
  once.
- `BIST_STATUS` is not defined while `rst_n` is held low.
- The bench's new check pauses `clk_core` across a TAP reset. The interface
  does not say whether `clk_core` may stop.

