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
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

    make ci

It runs the bench, the mutants and the lock and design checks through
`signoff`, the flow through global placement, the floorplan check with its
fault-planting self-test, and `signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it; in a clean clone with an empty
`HOME` it took 10 minutes 40 seconds at commit dbbf5b8, on 8 flow threads
beside the end of a sign-off run.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(GDS), `report-place`, `picture`, `handoff` (the views that the integration
notes list under "Hand-off views"), and `make signoff`, which rebuilds every
stage from a clean checkout and runs the full sign-off. Each flow stage reruns
only when the content of its inputs changes.

## Targets and results

The table holds the specification's targets against the latest measured
figure, with the run that gave it. Runs named after a sign-off check
(`bench`, `mutants`, `gatesim` and so on) are `signoff run --only` at the
commit named. Run r11 (`runs/r11_release_run.rst`) routed a clean clone of
246057a and was finished without an ECO; its sign-off ran one group at a
time. Run r12 (`runs/r12_release_run.rst`) is `make signoff` from a clean
clone of f6bd04d with the mended ECO; where a row names r12's ECO, the figure
is the flow's own two-corner view of the ECO's extraction, not the sign-off.
Only a SIGNOFF PASS of the full `signoff run` signs the design off, and the
design is **not signed off**.

| target | specification | measured | run | state |
|---|---|---|---|---|
| cells | about 32,000 (sign-off bar 64,000) | 32,481 in the synthesized netlist | `size`, r12 | closed |
| throughput, `bench_line_cycles` | at most 2,304 | 2,239 | `bench` at 7cea7eb | closed |
| testbench on RTL | every run passes | 9 of 9 runs | `bench` at 7cea7eb | closed |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%); five survivors, listed under "Surviving mutants and known weaknesses" | `mutants` at 028eb15 | closed |
| coverage | 90% of lines and branches | 100% and 100% after the listed exclusions | `coverage` at 7cea7eb | closed |
| testbench on the synthesized and final netlists | every run passes, BIST on all 12 macros included | 18 of 18 items | `gatesim`, r12 | closed for the r12 netlist |
| equivalence and RTL match of the final netlist | proved | 6 of 6 and 6 of 6 items | `equiv`, `rtl`, r12 | closed for the r12 netlist |
| clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items | `crossings`, r12 | closed |
| placed setup, func, slow corner | no worse than -0.43 ns | -0.25 ns | r12 placement | closed |
| setup and hold, all modes and corners | no violation | setup -5.640 ns at slow in func and mbist (`row_config_q[18]` to `u_sort_control.stale_q` through three 0.25 pF wires driven by X1 cells, 83 endpoints); recovery -0.430 ns at the head link's reset pins; hold -0.184 ns in shift at `img_data[1]`, -0.113 ns output hold at `head_data[12]`, -0.008 ns at a register | `slack`, r12 | open |
| slew, capacitance, fanout | Liberty's limits | 71 pins over the slew limit and 41 over capacitance at slow (worst 4.37 ns and 390 fF) | `electrical`, r12 | open |
| port budgets against the pads | the interface's budgets, pin edge | 35 of 35 items; input hold behind the pads is met in func, and misses by 0.184 ns in shift at `img_data[1]` | `sdc`, `slack`, r12 | open |
| clock pin slew | 150 ps at typical | no pin over | `clocks`, r12 | closed |
| utilization | 53% | 50.89% | `make check-clock-tree`, r12 final database | closed |
| clock skew and insertion | `clk_core` 0.35 ns and 2.5 ns, `img_clk` 0.35 ns and 1.5 ns | `clk_core` 0.654 ns (between SRAM clock pins) and 1.771 ns, `img_clk` 0.098 ns and 1.473 ns (routed, extracted) | `make check-clock-tree`, r12 final database | `clk_core` skew open, the rest closed |
| spare cells | about 1% of cell area, within 150 um of every flop | 808 cells in 101 groups, 1.06% of the cell area; farthest flop 126.9 um | `make check-spare-cells`, r12 final database | closed |
| scan shift through every chain | every chain flushes | all eight chains flush (1,179, 1,164 x 4, 1,159, 1,189 and 340 flops) | `make check-scan-shift`, r12 final netlist | closed |
| no unknown control output after reset | none | none unknown | `make check-reset-unknowns`, r12 final netlist | closed |
| antennas | none | 1 net (`net4393` into an SRAM's `A_BIST_ADDR[2]`, ratio 625 against 200) | `antenna`, r12 | open |
| routing | no open, short or rule marker; signals on Metal1 to Metal5 | rules, opens and shorts pass (r11's VDD to VSS short is gone); only `top_layer` fails, on the 70 signal ports, which are the bond pads on TopMetal2 (no signal wire above Metal5) | `routing`, r12 | open: the limit misstates the requirement for a padded die (signoff/pending) |
| LVS | clean | every item passes; the check's only miss is the pending row of r11's short, which no longer fails | `lvs`, r12 | closed |
| DRC | clean, without waivers | 0 violations of 863 rules and the density deck (r11's 23 density windows are gone); 1,040 markers of the recommended rule Pad.fR lie where a bond pad meets its I/O cell, inside the kit's cells, and are not counted | `drc`, r12 | closed |
| static IR drop | at most 1.6% at the workload's power | r11: 0.26% on VDD and 0.21% on VSS at 50.3 mW (typical corner); r12's check did not run (parasitics do not fit the layout) | `power`, `ir`, r11; r12 | open for r12 |
| supply electromigration | under 70% of the technology LEF's DC limit at 1.25 times the power | r11: at most 4.3% of that limit; cannot run on r12, whose IR check stopped | `make check-supply-em`, r11; r12 | open for r12 |
| hand-off views | every view of the integration notes | `make handoff` exists; not yet run on a final database | | open |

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

Release run r12 (`runs/r12_release_run.rst`) is `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean clone of f6bd04d, with the
ECO and metal fill commits pulled in before those stages ran. It routed with
no violations in 57 minutes, and its ECO stage, mended since r11, repaired
the routed design and routed it again with no violations. Its full
`signoff run` ended with SIGNOFF FAIL: 19 checks passed, routing, LVS, DRC
and clocks failed only on pending rows of r11's misses that r12 no longer
has (since removed), power and IR stopped, and antenna, parasitics, slack,
electrical and routing's `top_layer` stayed on the pending list. Its figures
are in `runs/signoff.csv`, which `signoff run --record` writes. The check
step of `make signoff` then began to rebuild from the tree stage, whose
script had changed since the clone, and was stopped; the project's own
checks ran on r12's final database outside it. The tree's leaf delay buffers of r12 carry names that the sign-off's SPEF does not
match, which fails the parasitics check and stops power, IR and with them
the supply electromigration check; flow/post_cts.tcl names them afresh for
the next layout.

The flow changes that r12 is the first to carry:

- the core ring puts VDD outside and moves each pad strap clear of the other
  supply, which removes the five VDD to VSS overlaps of r11 (none in r12's
  final database, by a query of its supply wires outside the sign-off);
- `flow/grt_repair.tcl` repairs slew and setup on the global-route parasitics
  and routes the design again (-6.80 to -2.21 ns at global route in r12);
- `flow/input_hold.tcl` chains delay cells behind input pads that miss hold,
  after the tree and again in the ECO;
- the ECO extracts in a separate openroad, since extraction rewrote the
  routed wires of the design it read and the ECO's route then diverged;
- the metal fill uses closer tiles than the kit's defaults, which on the r11
  GDS leaves no window under the 25% density (23 before), read with the
  kit's density deck outside the sign-off.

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

