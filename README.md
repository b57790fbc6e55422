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

![routed layout, cells coloured by unit](runs/fsc_chip_routed.png)

The picture is release run r52's routed layout (`runs/r51_r52_field_tree_runs.rst`),
drawn by `make picture` from its placed and routed databases.
Registers take the unit of their RTL instance, gates and buffers the unit that
owns most registers in their fan-out cone (else their fan-in cone), and clock
tree, tie, spare, fill and antenna cells are grey. `make picture` draws it from
the latest placed and routed databases.

## Targets and results

The table holds the specification's targets against the latest measured
figure, with the run that gave it. Release run r52
(`runs/r51_r52_field_tree_runs.rst`) is main's design and flow: its stages up
to the margin stage are runs r49's and r50's (`runs/r48_r49_reset_repairs_runs.rst`,
`runs/r50_margin_run.rst`), whose inputs equal main's in content and which
the Makefile's stamps kept, and the skew stage with the image FIFO's field
clock trees, the finish and the full sign-off ran at 13fda1b. Its full
`signoff run` ended in **SIGNOFF PASS** with 30 checks passed
(`runs/r52_signoff.txt`); the rows that name r52 were read from it, from
`make checks` on its final database and from `make handoff`; the bench,
coverage and mutants rows read the same figures from r52's sign-off and from
`make ci` at 413d82c. Every target is met; no item is pending.

| target | specification | measured | run | state |
|---|---|---|---|---|
| cells | about 32,000 (sign-off bar 64,000) | 30,719 cells, buffers and ties aside (37,379 in the synthesized netlist) | `size`, r52 | closed |
| throughput, `bench_line_cycles` | at most 2,304 | 2,239 | `bench`, r52 and `make ci` at 413d82c | closed |
| release latency, `bench_release_latency_cycles` | at most 8 core cycles from the current bin's reach to the head's sample | 5 (4 in every run but workload); the bench times only commands that waited behind none, see the weaknesses below | `bench`, r52 and `make ci` at 413d82c | closed |
| testbench on RTL | every run passes | 18 of 18 items in 12 runs | `bench`, r52 and `make ci` at 413d82c | closed |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) with 3 and 5 proved equivalent, 19 of 20 (95%) with 106 proved equivalent; survivors 19 and 95, listed under "Surviving mutants and known weaknesses" | `mutants`, r52 and `make ci` at 413d82c | closed |
| coverage | 90% of lines and branches | 99.87% of lines and 99.70% of branches after the listed exclusions; the register file's exclusion covers only the error answer | `coverage`, r52 and `make ci` at 413d82c | closed |
| testbench on the final netlist | every run passes, BIST on all 12 macros included, on the kit's SRAM models | 24 of 24 items, all 12 macros on the kit's models | `gatesim`, r52 | closed |
| equivalence and RTL match of the final netlist | proved | 6 of 6 and 7 of 7 items; one of 28,293 compare points (`u_ring.request_command[3]`) rests on 20,000 random cycles, as the `rtl` check notes | `equiv`, `rtl`, r52 | closed |
| clock-domain crossings | every crossing listed and of its scheme | 16 of 16 items | `crossings`, r52 | closed |
| setup and hold, all modes and corners | no violation | setup +0.225 ns at slow in func and mbist (+0.590 ns in shift); hold +0.0495 ns at fast in func and mbist and +0.050 ns in shift; recovery and removal met; no designed clock offset. Release 1.5 (r50) read +0.225 ns, +0.0495 ns and +0.050 ns | `slack`, r52 (`runs/r52_worst_paths.rpt`) | closed |
| slew, capacitance, fanout | Liberty's limits | 28 of 28 items; output pads under the board load are listed as such | `electrical`, r52 | closed |
| port budgets against the pads | the interface's budgets, pin edge | 35 of 35 items, input and output hold met in every mode | `sdc`, `slack`, r52 | closed |
| clock pin slew | 150 ps at typical | worst 82.8 ps | `clocks`, r52 | closed |
| utilization | 53% | 52.46% (1,934,855 um2 of cells and macros, against release 1.5's 1,946,083 um2; r39: 53.93%) | `make check-clock-tree`, r52 final database | closed |
| die area | at most 6,970,000 um2 | 6,968,000 um2 (2,600 x 2,680 um) | `goals`, r52 | closed |
| clock skew and insertion | `clk_core` 0.35 ns and 2.5 ns, `img_clk` 0.35 ns and 1.5 ns | `clk_core` 0.322 ns and 2.375 ns, `img_clk` 0.127 ns and 1.441 ns (routed, extracted at 1.12 x C); release 1.5 (r50): `img_clk` 0.141 ns and 1.531 ns, 0.031 ns over | `make check-clock-tree`, r52 final database | closed |
| spare cells | about 1% of cell area, within 150 um of every flop | 768 cells (1.02% of the cell area); farthest flop 128.2 um | `make check-spare-cells`, r52 final database | closed |
| scan shift through every chain | every chain flushes | all eight chains shift their pattern through in exactly their length | `make check-scan-shift`, r52 final netlist | closed |
| no unknown control output after reset | none | none unknown | `make check-reset-unknowns`, r52 final netlist | closed |
| antennas | none | 0 nets | `antenna`, r52 | closed |
| routing | no open, short or rule marker; no signal wire on TopMetal1 or TopMetal2 | 5 of 5 items, 0 router violations, 0 um on TopMetal1 and TopMetal2, 3,222,495 um of wire | `routing`, `goals`, r52 | closed |
| LVS | clean | 26 of 26 items | `lvs`, r52 | closed |
| DRC | clean, without waivers | 0 violations (3 of 3 items, 863 rules and the density deck) | `drc`, r52 | closed |
| decap in free row sites | every free site under decap, fill only where no decap fits | 113,203 decap cells, 4.14% of the free sites without decap, 0 empty, 0 sites without decap where a decap cell fits | `make check-decap-sites`, r52 final database | closed |
| fill on every layer | the kit's density limits | density deck clean, the 800 x 800 um Activ windows among it | `drc`, r52 | closed |
| seal ring | the kit's ring in the final GDS | closed on all 18 layers | `make check-seal-ring`, r52 final GDS | closed |
| static IR drop | at most 1.6% at the power of the workload's full-coverage lines (2% at 1.25 times it) | 0.23% on VDD and 0.24% on VSS at the power of the full-coverage lines (389,945 to 468,373 ns of the workload run), 65.03 mW summed over the power check's instance list (r39: 0.331% at 58.73 mW, the whole run's average) | `power`, `ir`, r52 | closed |
| supply electromigration | under 70% of the technology LEF's DC limit at 1.25 times the full-coverage power | every strap and via under its limit at 1.25 times the IR run's power; the worst is VDD Metal1 at 24.1% of 0.70 times the LEF's limit | `make check-supply-em`, r52 | closed |
| head link switching (estimate) | every quiet output below 0.614 V at its pin, `head_clk` monotonic through 2.0 V | odd `head_data` bits at least 1.25 ns late at the fast corner (r29's routed design): a `head_data` bit held low while the other 32 outputs switch reaches 0.472 V (0.655 V without the stagger), the other domain's outputs within 0.08 V, `head_clk` monotonic; every gating case passes | `make head-link-switching` cases, r30 | closed (estimate) |
| hand-off views | every view of the integration notes | 20 views, listed with their hashes in `runs/r52_handoff_manifest.sha256`; the read-back passes on each corner's timing model (106 timing arc sets), and its self-test finds all six planted faults | `make handoff`, `make handoff-readback-selftest`, r52 | closed |

The tapeout checklist record of r52 is `doc/checklist.rst` (`make checklist
RUN=r52`, 10 of 10 items met), and the worst paths of each mode are in
`runs/r52_worst_paths.rpt` (`make worst-paths RUN=r52`).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, pipeline, memories, clocks and resets, modes, floorplan, power grid, scan and BIST, with the derived sizes and margins |
| `doc/interface.rst` | pads and port timing, image format, head link, ring frames and registers, TAP and BIST status |
| `doc/design_review.rst` | review findings of the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | notes for the chip team: hand-off views, package, board and monitor merge |
| `doc/checklist.rst` | tapeout checklist record of release run r52, generated by `make checklist RUN=r52` |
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

It runs the bench, its coverage, the mutants and the lock and design checks
through `signoff`, the flow through global placement, the floorplan check with
its fault-planting self-test, the check that the sign-off's supply feed points
lie on the pad straps (also with a self-test), and `signoff run --early` on the
placed database.
`.ci/run` installs what it needs and calls it. In a clean clone with an empty
`HOME` it passed at commit 6ae6f56 in 16 minutes 4 seconds, beside a layout
run's finish stage, at 4771256 in 13 minutes 54 seconds, and at 514c4d5 in
13 minutes 26 seconds; the commits after 514c4d5 change only documents. The bench's runs took 35.8 s together at
b6c6855, under the sign-off's 40 s, and 45 s beside the layout run at 413d82c.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(GDS), `report-place`, `report-clock-route` (the `clk_core` skew, trunk routes and setup at global route), `report-grt-corners` (setup and hold on the global routes, one corner a session; the stage's own two-corner figures read false `head_data` misses, run record r40), `report-area` (the cell area of `AREA_STAGE`, by default `6_final`, by class and by the stage that added it, read from the stage databases in `AREA_RESULTS` and the tree stage's hold logs; it stops when a database is missing, a cell falls in no class or the classes miss the total of `check-clock-tree`, and `report-area-selftest` requires it to stop on a missing database and on a planted cell), `report-gds` (the SHA-256 of the final GDS with the date of each record cleared, since every write stamps the file anew, run record r41), `picture`, `worst-paths RUN=rNN` (the least-slack path of each sign-off timing report, into `runs/`), `handoff` (the views that the integration
notes list under "Hand-off views"), `ir-sources` (the sign-off's supply feed
points, written from the pad straps of the floorplan), `head-link-switching`
(the ngspice decks of the head link's supply bounce), and `make signoff`, which rebuilds every
stage from a clean checkout and runs the full sign-off. Each flow stage reruns
only when the content of its inputs changes. `make checks` runs the project's
own checks on the final database (scan shift, unknowns after reset, clock tree,
supply EM, spare cells, decap in free row sites and the seal ring) and keeps
each log in `build/checks`; the sign-off's faults check runs their self-tests
and the hand-off read-back's.
After `make signoff`, `make checklist RUN=rNN` writes `doc/checklist.rst`, the
tapeout checklist record of that build, and `make handoff-readback-selftest`
plants six faults in a timing model and requires the read-back to find each.

## Design choices

`NUM_BINS` sets the design's size most. At 64 bins the first synthesis gave
39,613 logic cells, so the design uses 32 bins, at which it gave 30,377 (run
records r01 and r05). The first outline, 2,480 x 2,640 um, is the least that
the pad ring needs; its clock tree read 58.1% utilization, so the die grew to
2,640 x 2,720 um with a 1,920 x 2,000 um core. Release run r13 measured
1.950 mm2 of cells, macros and black box on it, and the die is now 2,600 x
2,680 um (6,968,000 um2) with a 1,880 x 1,960 um core, which holds that area
at 52.9%.

## State

Release run r52 is signed off (SIGNOFF PASS) and is the latest signed-off
layout; release 1.6 is taken from it (below, "Releases"). It lays out main's
design, with the image input, ring reset, handshake, head link, TAP reset and
BIST live-flag mends (below, "RTL changes after the freeze") and the
`img_clk` pad beside the image FIFO, with main's flow. Its stages from
synthesis to the ECO are run r49's and its margin stage run r50's, kept by
their content stamps; the skew stage with the image FIFO's field clock trees
(85fa19a, 13fda1b), the finish and the full sign-off ran in the same build
folder at 13fda1b. It was not built from an empty build folder, as r46 and
r39 were. Its tree is balanced by its structure (run record r43) and no
clock offset is designed. Against release 1.5 (r50): setup +0.225 ns
(same), hold +0.0495 ns in func and +0.050 ns in shift (+0.0495 and
+0.050 ns), utilization 52.46% on 1,934,855 um2 (52.76%, 1,946,083 um2),
`clk_core` 0.322 / 2.375 ns (same), `img_clk` skew 0.127 ns (0.141 ns) and
insertion 1.441 ns (1.531 ns), line cycles 2,239 and release latency 5
cycles. Every target is met and no item is pending: every project
check on r52's final database passes, the hand-off views pass the read-back
and its self-test, and the bench, coverage and mutants of main pass in
`make ci`.

Run r44, the same flow before the ECO's mend, failed its sign-off on three
slew and capacitance pins (`runs/r44_release_run.rst`). Releases 1.1 to 1.3
(r29, r33, r39) were signed off on r29's tree.

Release run r37 at 9a55a2d, whose stage inputs are r39's, also ended in
SIGNOFF PASS from an empty build folder, but its machine was replaced before
its build folder, log or figures were committed (`runs/r37_release_run.rst`).

### RTL changes after the freeze

The RTL is frozen at commit 9d5234d. After it, each RTL change names the
report, review finding or failing test that calls for it.

| commit | change | called for by |
|---|---|---|
| 7cea7eb | the sort control keeps a second local copy of the row settings, so a settings change takes effect one cycle later | r12's slack report, -5.64 ns from `row_config_q[18]` into `stale_q` through three 0.25 pF wires |
| 56d79c3 | each image FIFO side stays in reset until the other side has been seen in reset | the bench run clock_stops, which read `IMAGE_ERRORS` 1 after a core soft reset with `img_clk` stopped and 2 after an image soft reset with `clk_core` paused |
| f248979 | the ring to core handshake is four-phase, so `ring_rst_n` alone makes no request | clock_stops, where a core read was refused after `ring_rst_n` with `clk_core` paused |
| 96fcc4e | `BIST_STATUS` reads 0 while `rst_n` is low | clock_stops, which read 00000004 |
| 78e793b | the core reset is released by seven copies of the release register, one per region, each moved into its region after global placement | r13's slack report, recovery -0.330 ns at the merge queue's reset pins through one shared tree |
| 3b7ed0b | the BIST sequencer's live register is kept apart from an equal register, with which synthesis had merged it | run r21's placement, -1.63 ns on the crossing to `tck`, and the `crossings` check, which listed it as unlisted |
| 0a97ca6 | `u_phase` forms both directions' edge sums and both spare sums and selects after the adders; `scripts/equiv_module.sh` proves the module equivalent to 67ee2fb's | r24's slack report, -0.978 ns from `u_encoder.edge_forward` through its fanout tree into two 32-bit carry chains |
| 9e77a4d | the image input writes each word from the pads into its lane of the FIFO row at the edge that transfers it, and the write pointer moves at the same edge (80 lane gates in place of 16 row gates, `img_ready` at 3 free entries) | the bench run image_clock_stop, which read `LINES_RECEIVED` one short and the last line blank with `img_clk` stopped after the last word |
| e519fa3 | a ring reset ends the leaving frame and keeps `ring_fout` low until `ring_fin` has been low, so the bypass never joins two frames | resets_side, where a reset while one frame left and the next arrived sent on a 96-bit piece of both (hop 0, `EDGE_SCALE`, data no host sent) |
| 32b701c | the handshake words of the ring request, the core's answer and the BIST status have no reset, only their levels | resets_side, where `rst_n` between the core's answer and the ring's patch returned status 0000 and data 0, and the assertion `request_words_held`, which a ring reset in the copy window failed |
| e5c171c | the BIST sequencer's live flag stays low from `rst_n` until the TAP has acknowledged the status published after it, and later publications wait for the flag | bist, where `BIST_STATUS` captured at the fourth `tck` edge after `rst_n` pulses of 2 and 12 ns read 00000004 |
| 6461d3d | `head_data` is cleared at once only by the board reset, and a soft reset or BIST hold reaches it at the next `head_clk` rising edge; the TAP takes `trst_n` without a synchronizer | reset_edges, where a core soft reset cleared `head_data` 8.5 ns before the head sampled and IDCODE read 00000000 after `trst_n` |

### Flow changes after r13

- The die is 2,600 x 2,680 um (6,968,000 um2) with a core on the row and
  site grid, and the sign-off's supply feed points are written from the pad
  straps by `make ir-sources` (run record r20).
- Every stage that estimates parasitics uses layer RC fitted to the kit's
  extraction of r13 (r15). With it, the global-route estimate of r13's
  netlist read -5.47 ns against -5.11 ns extracted, where the platform's RC
  read -1.44 ns.
- Global placement is timing driven again. The OpenSTA assertion that had
  stopped it comes from rebuffering the source net of `head_clk_div`, which
  is held for the placer together with the nets behind the reset release
  registers (r16 has the reproduction).
- The tree stage clocks the SRAMs from the register tree and repairs hold in
  a session for each corner with that corner's views alone (r18). The ECO
  has a setup pass with both corners loaded and a hold pass for each corner.
- Gates exposed to the antenna rule get a diode before detailed routing, and
  the ECO repairs antennas only when its check fails (r19).
- The Makefile fixes the flow's thread count at 12, which no command line
  can change, since each stage's hash includes it. `picture`, `handoff`,
  `early`, `report-place` and the project's checks only read finished stages
  and stop with a message when one has not run.
- The gaps of the three macro rows lie on the core's centre line, so that
  north-south wires cross them in one corridor, and the channel under the
  line buffers is 110 um wide (746c49f, r24).
- The ECO's hold passes repair setup at their corner when it fails there
  (c946452, r24).
- The ECO routes on the router's own wires and clears wires with extended
  points only after a stop with DRT-1010, which has not come (524e7fe). Its
  detailed routes now take 11 to 12 minutes instead of 35. A second slow pass
  repairs what the first slow pass's route took back (55323ac, r25).
- The global-route repair works in rounds: each round routes only the nets
  it changed, incrementally, and the next repairs on those routes, since
  nets that cross the wall of line buffer macros detour round its ends once
  routed (21c6116). The ECO has a second fast pass after the second slow
  pass, for hold that a route takes back at the fast corner (21c6116).
- Before the repair rounds, a single-load tie cell within 20 um of another
  of its kind hands its load to it and is removed, up to 8 loads a tie
  (b4514f0; on r48's global routes 617 of 905 ties, 4,478 um2).
- The ECO's hold passes read the extracted wires again before the hold mend,
  since after the repair every net is timed from placement (e06d0a8; in r49
  the fast pass's mend found no endpoint below 0 ns and its route read
  -0.146 ns).
- The tree step that pulls late clock gates up takes the latest gates first,
  and moves a gate 0.25 ns or more past the median even where the nearest
  net with room overshoots, leaving its registers to the subtree delay pass
  (75ba7ec; on r48's placement the latest `clk_core` sink at the tree stage
  went from 2.923 to 2.587 ns).
- A margin stage follows the ECO (6ae6f56). On the extracted wires it sizes
  the paths below 0.2 ns of setup at the slow corner, with no new buffer,
  shares the single-load ties within 60 um, and delays the input pad loads
  below 0.05 ns of hold at the fast corner; the ECO's hold passes then route
  the changed nets and check both corners. The ECO's own hold repair judges
  from placement once it has run, where r49's `img_data[6]` endpoints read
  +0.050 ns against +0.008 ns extracted (run record r50).
- After the kit's Activ and GatPoly pattern, a second pass puts Activ tiles of
  3.4 and 1.6 um where the pattern left room (1ef949a): the north-east
  800 x 800 um window, which holds the monitor's square without fill, read
  24.985% Activ against the 25% minimum without it (run record r50).
- The skew stage resizes and regroups the image FIFO's field clock trees on
  the routed design (85fa19a, 13fda1b): `sg13g2_buf_8` for the 20 main-tree
  leaves that drive the field gates and for the 80 field roots, and one
  `sg13g2_buf_8` for every 8 registers below each root in place of an
  `sg13g2_buf_16` for every 4. It routes the changed nets and runs the ECO's
  hold passes on its own database. `img_clk` insertion went from 1.531 to
  1.441 ns, with 11,227 um2 of cells less (run record r51/r52).
- `make check-clock-tree` times a routed tree on its extracted wires at the
  sign-off's 1.12 times the capacitance (81ef743). Before, the wires never
  reached the timer, so r13's skew of 0.655 ns and insertion of 1.771 ns
  were read without them.

### Releases

A release is the commit that records a release run. The repository holds no
release tags, so each release is named here by its commit.

| release | commit | release run | built from | sign-off |
|---|---|---|---|---|
| 1.0 | 50f5d4f | r25 | 0a97ca6, ECO commits 524e7fe and 55323ac | SIGNOFF FAIL, not signed off |
| 1.1 | 8a9ef1b | r29 | stages of 5201a11 | SIGNOFF PASS |
| 1.2 | 5875224 | r33 | r29's stages, skew ECO of ba8209d | SIGNOFF PASS |
| 1.3 | 9ea59bc | r39 | 6c60795 from an empty build folder | SIGNOFF PASS |
| 1.4 | 853fa19 | r46 | c47e738 from an empty build folder | SIGNOFF PASS |
| 1.5 | 0b92599 | r50 | r49's stages to the ECO (inputs of 7d2356e), margin stage of 6ae6f56, finish and sign-off at 1ef949a | SIGNOFF PASS |
| 1.6 | 514c4d5 | r52 | r50's stages to the margin stage, skew stage, finish and sign-off at 13fda1b | SIGNOFF PASS |

### Release run r25 and release 1.0

Run r25 (`runs/r25_release_run.rst`) is `make signoff` from a clean clone of
0a97ca6, with the ECO commits 524e7fe and 55323ac pulled before its ECO stage
ran. Synthesis to global route took 18 minutes, the route 16.5 minutes with 0
violations, and the ECO 67 minutes in four passes. Hold, recovery, removal and
every port budget are met in all three modes at both corners, and shift mode
meets setup. DRC, antennas, IR drop, supply EM, fill, decap, seal ring,
gate-level simulation with BIST on all 12 macros, scan shift, equivalence and
crossings pass. These remain open:

- Setup misses by 0.174 ns at slow in func and mbist, on 14 endpoints of
  `u_phase`. The path has 7.46 ns of logic, and its launch clock arrives
  0.79 ns after its capture clock, because the `clk_core` trunk nets route
  round the line buffers (`clknet_3_3_0_core_clk_core_regs`, 2,153 um of
  route for pins about 600 um apart). The routed skew of `clk_core` is
  1.038 ns against 0.35 ns, and its insertion delay 3.299 ns against 2.5 ns.
- Six nets are open at a guard diode, and LVS reads one short. The ECO's slow
  passes buffered nets whose guard diodes counted towards the fanout limit,
  and left those diodes on the driver's net, away from every other pin, where
  the router did not connect them. The short, between the two nets into pins
  B and C of `_34815_`, was not yet traced.
- Three slew pins behind an ECO buffer placed beside the loads of an 838 um
  net, and two SRAM outputs at 71.7 and 66.8 fF against 64 fF.
- Utilization is 53.62% against 53%.

Release 1.0 is commit 50f5d4f, with the layout, the views of `make
handoff` and the checklist record of run r25. It is **not signed off**: the
misses above stood in `signoff/pending` and in the table.

### Release run r29 and release 1.1

Run r29 (`runs/r29_release_run.rst`) routed the corridor trunk of run r26 with
three changes: each clock pad drives a buffer of its own at the core's edge,
the trunk tap nets are named apart from the taps (their SPEF nodes had been
read as missing pins, run r28), and six delay cells stagger each odd
`head_data` bit. Its ECO ran through after f351190, which numbers the
router's antenna diodes without gaps (r27's segmentation fault in
`repair_antennas` came from a name already in use). The ECO ended 0.041 ns
short of setup on two `u_phase` endpoints, which the ECO's sizing could not
take (run r31). The `skew-eco` stage then clocked their launch register's
leaf net one buffer earlier, a designed offset that the specification
states, and the full sign-off passed. Release 1.1 is commit 8a9ef1b, which records
r29, whose flow stages are those of 5201a11, with
the layout picture, hand-off manifest and checklist record of r29.

### Release run r52 and release 1.6

Run r52 (`runs/r51_r52_field_tree_runs.rst`) is r50's build folder carried on
at 85fa19a and 13fda1b on the Makefile's 12 threads: `make finish` kept
every stage up to the margin stage by its stamp and ran the skew stage with
the field clock trees and the finish, and `make signoff
SIGNOFF_FLAGS=--record` ran the full sign-off, which passed with 30 checks
(`runs/r52_signoff.txt`, figures in `runs/signoff.csv`), and every project
check, `check-clock-tree` among them. `make handoff` wrote the 20 views
(`runs/r52_handoff_manifest.sha256`), the read-back passed at each corner
(106 timing arc sets), and `make handoff-readback-selftest` found every
planted fault. `make checklist RUN=r52` meets 10 of 10 items. Release 1.6
is commit 514c4d5, which records r52; the checklist record was written at
it, whose stage inputs equal 13fda1b's (the Makefile kept every stage). Run
r51, the same change before 13fda1b, left its final database without decap
and fill, and its sign-off was stopped.

### Release run r50 and release 1.5

Run r50 (`runs/r50_margin_run.rst`) is r49's build folder carried on at
6ae6f56 and 1ef949a on the Makefile's 12 threads: `make margin-eco` ran
the new stage on r49's ECO database, and `make signoff
SIGNOFF_FLAGS=--record` then ran the skew stage (no offset), the finish
with the second Activ fill pass and the full sign-off, which passed with
30 checks (`runs/r50_signoff.txt`, figures in `runs/signoff.csv`). Every
project check passes but `check-clock-tree`, which fails only on the
`img_clk` insertion delay (1.531 ns). `make handoff` wrote the 20 views
(`runs/r50_handoff_manifest.sha256`), the read-back passed at each corner,
`make handoff-readback-selftest` found every planted fault, and `make
checklist RUN=r50` meets 10 of 10 items. Release 1.5 is commit 0b92599,
which records r50; the checklist record was written at it, whose stage
inputs equal 1ef949a's (the Makefile kept every stage).

### Release run r46 and release 1.4

Run r46 (`runs/r46_release_run.rst`) is `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of c47e738 with an empty build folder, on the Makefile's 12
threads, in 3 hours on this machine (a CI run and one ECO pass ran beside its
first hour). Its sign-off
passed with 30 checks, and every project check but `check-clock-tree`
passed; that check fails only on the `img_clk` insertion delay. The hand-off
views pass the read-back and its self-test, and `make checklist RUN=r46`
meets 10 of 10 items. Release 1.4 is commit 853fa19, which records r46.

### Release run r39 and release 1.3

Run r39 (`runs/r39_release_run.rst`) is `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of 6c60795 with an empty build folder, in one session: the
stages from synthesis to the sealed GDS, the full sign-off and `make checks`
ran at one commit on the Makefile's 12 threads, in 6 h 24 min on a machine on
which the stages took up to seven times as long as r37's. Its sign-off passed
with r33's figures, and every project check but `check-clock-tree` passed,
with r33's figures. The hand-off views of r39 pass the read-back, its
self-test finds every planted fault, and `make checklist RUN=r39` meets 10 of
10 items. Release 1.3 is commit 9ea59bc, which records r39, with the checklist record, hand-off manifest, worst paths and
routed picture of r39. Its `mutants` check counted 17 of 20 control mutants
caught where r33 counted 18, since one equivalence proof stopped at the
sign-off's CPU limit (see the survivors below).

### Release run r33 and release 1.2

Run r33 (`runs/r33_release_run.rst`) took r29's stages up to the ECO, ran the
`skew-eco` stage of ba8209d, which places decap in the 8 sites that the
removed leaf delay buffer frees, and ran finish, the full sign-off and
`make checks`. The sign-off passed with r29's figures, and every project
check but `check-clock-tree` passed, `check-decap-sites` among them. The
hand-off views of r33 pass the read-back, and its self-test finds every
planted fault. Release 1.2 is commit 5875224, which records r33, with the checklist record (10 of 10), hand-off
manifest and worst paths of r33. Its build was not started empty, so it
stands on r29's stages, which ran from 3c5769f and 47cb2f8 with the same
stage inputs as ba8209d; a clean build of ba8209d was not run.

### Clock tree targets

`make check-clock-tree` has missed on every signed-off tree. r39's tree
(from r29) met both skews, but its leaf delay pass put in 2,974 buffers
(43,168 um2, run record r41) and raised the `clk_core` median by 0.34 ns,
and utilization read 53.93%.

The tree of run record r43, which main builds since 3125269, is balanced by
its structure:

- the root buffer of each gated tree sits beside its gate, so the
  `sg13g2_slgcp_1` no longer drives up to 290 um of wire (0.28 to 0.45 ns
  from CLK to GCLK at the slow corner);
- late gates are lifted to an earlier net where one has room, as before;
- early subtrees take a delay buffer at their top, and early sinks beside
  later branches one buffer together, against a bound taken once: 151
  buffers in place of 2,974.

Routed and signed off in release run r46, it reads 52.76% utilization,
`clk_core` skew 0.324 ns and insertion 2.464 ns, and `img_clk` skew 0.137 ns,
all within their limits, and `img_clk` insertion 1.782 ns against 1.5 ns. That last miss is set by the
floorplan: the `img_clk` pad sits at the south end of the west edge and the
image FIFO beside the middle of the data pads, about 1 mm away, which costs
0.5 ns at the slow corner before the tree starts. A placement region for the
image input and FIFO beside the pad was tried (branch `fence`, commits on it
name the trial): the timing-driven global placer stopped twice with RSZ-2008
("wire step options empty") while rebuffering nets into the region
(`u_core.img_rst_n`, then `u_pad_scan_en/p2c`), so the trial never reached
global route. Gate feed buffers for late gates with no room were tried and
dropped (run record r43).

Run r47 moves the `img_clk` pad between `img_data[7]` and `img_data[8]`,
inside the span of the image cells, as `head_clk` sits central to its head
pads. On the same netlist the tree stage's latest `img_clk` sink came 0.32
to 0.46 ns earlier, and at global route r47 read 1.619 ns on placement
estimates against r44's 2.197 ns (run record r47). Routed and signed off
with the moved pad in release run r50, the tree reads `img_clk` insertion
1.531 ns, still 0.031 ns over the limit, with `clk_core` skew 0.322 ns and
insertion 2.375 ns and `img_clk` skew 0.141 ns. The image FIFO's field trees
then took the rest: sized and regrouped on the routed design by the skew
stage, they read `img_clk` insertion 1.441 ns and skew 0.127 ns in release
run r52, and `make check-clock-tree` passes every item (run record r51/r52).

Earlier attempts on r29's tree: run r28 (a fixed leaf delay bound and gate
lifts, `clk_core` skew 0.351 ns), run r32 (lift buffers, 52.96% at global
route) and run r35 (that tree routed with `img_clk`'s pad moved beside the
FIFO, which the pad order does not allow: 53.00%, `clk_core` skew 0.386 ns,
insertion 2.384 ns, `img_clk` 1.609 ns, SIGNOFF FAIL). Trial r38 read why
the leaf delay pass raised the median.

### Head link switching

Run r17 simulated the head link's supply bounce in ngspice with the kit's I/O
cells and an assumed package of 3 nH a bond, and b7205c4 and 746c49f gave the
head link I/O rails and three supply pairs of its own (r22, r23). A
`head_data` bit that stays low while the other 32 outputs switch still reached
0.655 V at its pin against 0.614 V. Six delay cells ahead of each odd
`head_data` pad (3c5769f) now split the outputs into two groups. On r29's
routed design the odd bits leave at least 1.28 ns after the even bits at the
fast corner, and with 1.25 ns in the decks the held bit reaches 0.451 V
(`head_data[0]`) and 0.472 V (`head_data[1]`), and every gating case of
`make head-link-switching` passes (run r30). The other domain's outputs stay
within 0.08 V of their levels. The figures rest on the assumed package.

## Surviving mutants and known weaknesses

The mutants of main's RTL (`make ci` at 413d82c) are caught 29 of 30 in the
whole draw, with 3 and 5 proved equivalent, and 19 of 20 in control logic,
with 106 proved equivalent. The RTL changes after release 1.4
moved the draw, so its numbers are not those of r46's sign-off, which left
survivors 3, 19, 92 and 94 and proved 4 and 106 equivalent (run record r46).
Two mutants survive:

| mutant | change | why no test catches it |
|---|---|---|
| 19 | `u_core_active_sync.stage1` never reset | in function mode the stage samples the core side's release, which is 0 throughout, at every `img_clk` edge, including the two before the second stage leaves reset, so it reads as if reset. Only `test_mode` at 1, where the reset bypasses the synchronizer, could show it, and the interface defines `test_mode` only for scan shift. No proof was run |
| 95 | `u_mbist.bist_status_toggle` never reset | after `rst_n` the sequencer publishes once with its live flag low, and the TAP clears its copy while the flag is low, so an old toggle value costs at most one more handshake round (a few `tck` and core cycles) before the flag rises, while `BIST_STATUS` reads 0 either way. A status change in that window (a start) is published after the round, later than with the reset, and the interface bounds neither. Before the live-flag mend (e5c171c) the bist run caught it; no proof was run |

These weaknesses remain. None has a test in the bench:

- The bench times the release latency from the latest cycle in which the
  interface lets the current bin reach a bin, 8 core cycles after the encoder
  pad change. A chip whose encoder took fewer cycles would have that many more
  for the release path without failing the 8-cycle check, and only the
  16-cycle check from the pad change bounds the sum. Only commands in bins
  that an encoder edge opened, and that waited behind no other command, are
  timed (12 in clamp_latency, 37 of about 19,000 in workload).

- A frame to a core register that is sent while `clk_core` is stopped is
  refused, but a write among such frames still takes effect once `clk_core`
  runs. The interface tells you not to send them.
- After a reset with `img_clk` stopped, `img_ready` can show its old value
  at the first 3 edges once `img_clk` runs. The interface asks the host to
  keep `img_valid` low for 4 edges, and the bench does so.
- A soft reset that is set and cleared while its clock is stopped has no
  effect. The interface states it.
- The ECO repairs hold at the fast corner only in its fast pass, before that
  pass's own route. A fast miss that the route leaves stays to the sign-off:
  run r35 ended with -0.057 ns of shift-mode hold at `img_data[1]`. The
  release runs r29 and r33 ended their fast pass at -0.000 ns and passed.
- The `IMAGE_ERRORS` rule at the cut of an image soft reset leaves errors
  transferred 5 to about 10 `img_clk` cycles before the cut open, because the
  result depends on how many entries wait in the image FIFO.
  The figures 4 and 6 come from timing the new image input and one sweep of
  offsets at one clock phase each; the grey cycle was not swept over phases.
- The BIST start handshake keeps its reset: the TAP's one-bit start request
  is what keeps the toggle flip of a TAP reset from counting as a start. A
  `trst_n` within a few core cycles of a start gives a start or none, never
  a mix, but the flop that reads it can go metastable.
- A ring reset asserted within a setup time of a `ring_clk` edge can still
  send on a piece of one bit, since `bypass` is set asynchronously and feeds
  flops without reset. Zero-delay simulation cannot show it, and the design
  before the mend had the same exposure.
- The bench's `head_clk` monitor counts reset cycles on `clk_core` falling
  edges, so an `rst_n` pulse shorter than one core cycle would read as
  `head_clk` stopped. No run pulses `rst_n` that short.
