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

![placed layout](runs/fsc_chip_placed.png)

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
`HOME` it took 10 minutes (commit b0f40cc).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(GDS), `report-place`, `picture`, `handoff` (the views that the integration
notes list under "Hand-off views"), and `make signoff`, which rebuilds every
stage from a clean checkout and runs the full sign-off. Each flow stage reruns
only when the content of its inputs changes.

## Targets and results

The table holds the specification's targets against the latest measured
figure, with the run that gave it. Runs named `bench`, `mutants` and `gatesim`
are `signoff run` checks at the commit named; flow runs are described in
`runs/`. Only a SIGNOFF PASS of the full `signoff run` signs the design off,
and the design is **not signed off** yet.

| target | specification | measured | run | state |
|---|---|---|---|---|
| cells | about 32,000 (sign-off bar 64,000) | 30,377 logic cells in the flow's synthesis; 32,131 counted by sign-off | r05; `signoff --only size` at b9ad638 | closed |
| throughput, `bench_line_cycles` | at most 2,304 | 2,239 | bench at 3e4f833 | closed |
| testbench on RTL | every run passes | 9 of 9 runs | bench at 3e4f833 | closed |
| mutants | 26 of 30 all, 14 of 20 control | 27 of 30, 17 of 20 | mutants at 3e4f833 | closed |
| coverage | 90% of lines and branches | 100% and 100% after the listed exclusions | coverage at 3e4f833 | closed |
| testbench on the synthesized netlist | every run passes | 9 of 9 runs | gatesim at b9ad638 | open: final netlist not yet run |
| placed setup, func, slow corner | no worse than -0.43 ns | -0.25 ns | placement on the final outline, RTL 3e4f833 (`runs/index.rst`) | closed |
| setup and hold, all modes and corners | no violation | after the clock tree, func at one corner with placement parasitics: setup -0.06 ns, hold -0.02 ns slow and -0.16 ns fast; global-route parasitics: setup -2.06 ns; routed figures not yet read | clock tree on the final outline (`runs/index.rst`) | open |
| utilization | 53% | 50.03% after the clock tree (58.1% on the first outline) | `make check-clock-tree` on `4_cts.odb` of the final outline | open until measured after routing |
| clock skew and insertion | `clk_core` 0.35 ns and 2.5 ns, `img_clk` 0.35 ns and 1.5 ns | `clk_core` 0.848 ns and 2.900 ns, `img_clk` 0.633 ns and 2.245 ns (missed, in `signoff/pending`); `ring_clk` and `tck` insertion met | `make check-clock-tree` on `4_cts.odb` of the final outline | open |
| spare cells | about 1% of cell area, within 150 um of every flop | 840 cells in 109 groups, 1.14% of the cell area; farthest flop 121.7 um | `make check-spare-cells` on `4_cts.odb` of the final outline | closed before routing; recheck on the final database |
| static IR drop | at most 1.6% at the workload's power | not run yet | | open |
| supply electromigration | under 70% of the technology LEF's DC limit at 1.25 times the power | not run yet | | open |
| DRC, LVS, antennas | clean, without waivers | not run yet | | open |
| scan shift through every chain | every chain flushes | all eight chains flush (1,162, 1,147 x 4, 1,146, 1,189 and 340 flops) | `make check-scan-shift` on the netlist of `4_cts.odb` of the final outline | open until run on the final netlist |
| no unknown control output after reset | none | none unknown | `make check-reset-unknowns` on the netlist of `4_cts.odb` of the final outline | open until run on the final netlist |

## Design choices

`NUM_BINS` sets the design's size most. At 64 bins the first synthesis gave
39,613 logic cells, so the design uses 32 bins, at which it gave 30,377 (run
records r01 and r05). The first outline, 2,480 x 2,640 um, is the least that
the pad ring needs; its clock tree read 58.1% utilization, so the die is now
2,640 x 2,720 um with a 1,920 x 2,000 um core (50.03% after the tree).

## State

The RTL is not frozen yet. The run on the final outline (RTL of commit
3e4f833, record r10) passed placement, the clock tree and global route with no
overflow, and was ended in its third detailed-routing iteration (3,233 router
violations), so there is no routed database or GDS yet. Its global-route
parasitics read setup at -2.06 ns on paths from `u_registers.row_config_q`
through `u_sort_control`, which the extracted timing has still to confirm. No
full `signoff run` has been made on a GDS. Misses of the project's own checks
stand in `signoff/pending` with their figures. The hand-off views that the
integration notes list (LEF, Liberty, SPEF, SDC, pad list) have no Makefile
target yet.
