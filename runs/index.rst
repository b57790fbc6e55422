Runs
====

Each row is one run of the flow in ``build/flow``, on 8 threads unless the row
names its thread count, with the stage that it reached. Setup and hold are the functional mode at the slow corner
(hold also at the fast corner where given), from ``make report-place`` before
the clock tree and from the stage's own report after it. Area is the standard
cells without fill and decap. The records beside this file say what each run
decided.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - GRT overflow
     - DRC markers
     - cell area (um2)
     - record
   * - 64 bins, first flow
     - placement
     - not read
     -
     -
     -
     -
     - 873,285 before scan
     - r01, r02, r03, r04
   * - 32 bins, ``repair_design`` only
     - placement
     - -9.79
     - -1,863
     - -0.59 (ideal clocks)
     -
     -
     -
     - r06, r07
   * - 32 bins, setup repair at placement
     - placement
     - -0.68
     - -4.21
     -
     -
     -
     -
     - r07
   * - 32 bins, RTL path fixes
     - placement
     - -0.13
     - -0.45
     - -0.59 (ideal clocks)
     -
     -
     -
     - r07
   * - old outline, spares and scan-in gates
     - placement
     - -0.08
     - -0.31
     - -0.60 (ideal clocks)
     -
     -
     - 798,204 (53.8%)
     - r09
   * - old outline, first clock tree
     - clock tree
     - -1.39
     - -15.0
     - -0.23 (fast)
     -
     -
     -
     - r09
   * - old outline, tree with post-tree script
     - clock tree
     - -0.14
     - -1.87
     - 0.00 (fast and slow)
     -
     -
     - 935,165 (57.8%)
     - r09
   * - 2,640 x 2,720 um outline, RTL with split drain gates
     - placement
     - -0.25
     - -1.07
     - -0.43 (ideal clocks)
     -
     -
     - 800,092 (47.4%)
     - r10
   * - same, clock tree with the head clock mux fix
     - clock tree
     - -0.06
     - -0.50
     - -0.16 (fast)
     -
     -
     - 902,223 (50.0%)
     - r09, r10
   * - same, global route with repair
     - global route (failed)
     - -1.19 (GRT parasitics, flow view)
     -
     -
     - 0, then 1-track misses after the incremental reroute
     -
     -
     - r10
   * - same, global route without repair
     - global route
     - -2.06 (GRT parasitics)
     - -338
     - -0.16 (fast)
     - 0
     -
     -
     - r10
   * - same, detailed route (ended in iteration 2)
     - detailed route, not finished
     -
     -
     -
     -
     - 16,383 after iteration 0, 3,545 after 1, 3,233 at 60% of 2
     -
     - r10
   * - release run (clean clone of 246057a, RTL 9d5234d), placement
     - placement
     - -0.25
     - -3.64
     -
     -
     -
     -
     - r11
   * - same, clock tree
     - clock tree
     - -0.23 (flow view)
     - -4.90
     - 77 hold buffers
     -
     -
     - 909,753 (50.2%)
     - r11
   * - same, detailed route on 8 threads
     - detailed route, failed in ORFS's antenna repair (DPL-0036)
     -
     -
     -
     - 0
     - 0 after the last iteration
     -
     - r11
   * - same, detailed route on 12 threads without the router's antenna repair
     - detailed route
     - -17.88 (extracted, sign-off)
     - -392.3
     - -0.16 (fast, sign-off)
     - 0
     - 0
     -
     - r11
   * - same, ECO stage
     - stopped in its detailed route
     - -1.10 (repair's own estimate)
     - -34.7
     -
     -
     - 395,715 after iteration 0
     -
     - r11
   * - same, finished without the ECO stage (variant ``noeco``)
     - GDS with seal ring and fill
     - -17.88 (sign-off)
     - -392.3
     - -0.16 (fast, sign-off)
     - 0
     - 0
     - 50.26% utilization
     - r11
   * - release r12: pad straps clear of the other supply, repair at global route
     - global route
     - -2.21 (global-route parasitics)
     - -102.0
     - -2.52 (flow view)
     - 0
     -
     -
     - r12
   * - same, detailed route on 12 threads
     - detailed route
     - -6.07 (ECO's extraction)
     - -302.5
     - -2.09 (fast, flow view)
     - 0
     - 0 after the last iteration
     -
     - r12
   * - same, mended ECO stage with two antenna rounds
     - routed and repaired
     - -5.64 (ECO's extraction)
     - -159.8
     - -0.87 (fast, flow view)
     - 0
     - 0; 1 antenna net
     -
     - r12
   * - r14: second copy of the row settings, reset pins out of hold repair, chains stripped at global route (3 threads)
     - global route
     - -0.70 (global-route parasitics)
     - -17.4
     - -0.89 (fast, flow view, tree stage)
     - 0
     -
     -
     - r14
   * - r20: 2,600 x 2,680 um die, 1,880.16 x 1,961.82 um core, at 1472337 (4 threads)
     - global route
     - -0.77 (global-route parasitics)
     - -20.5
     - -0.75 (flow view, end of the tree stage's hold repair)
     - 0
     -
     - 813,007 at placement
     - r20
   * - release r13 at a9bf6f3, one make, no commit pulled in
     - global route
     - -1.09 (global-route parasitics)
     - -43.1
     - -2.36 (fast, flow view, tree stage)
     - 0
     -
     -
     - r13
   * - same, ECO with two antenna rounds
     - routed and repaired
     - -2.975 (ECO's extraction; sign-off -2.975)
     - -94.5
     - -0.82 (fast, flow view); sign-off -0.139 (shift)
     - 0
     - 0; 0 antenna nets; DRC 0 of 863 rules
     -
     - r13
   * - r15: estimates of r13's databases with layer RC fitted to r13's extraction (2 threads)
     - global route, estimates only
     - -5.47 (global-route estimate, against -5.11 extracted)
     - -210.5
     -
     -
     -
     -
     - r15
   * - r16: timing-driven global placement with head_clk_div's source net held (2 threads)
     - placement
     - -0.01
     - -0.01
     -
     -
     -
     - 809,485
     - r16
   * - r18 run C: SRAMs on the register tree, hold repaired one corner at a time (4 threads)
     - clock tree
     - -0.375
     - -5.06
     - 0.045 (fast, one corner loaded)
     -
     -
     -
     - r18
   * - r19: antenna guard on r13's tree database (3 threads)
     - global route
     - -2.52 (global-route parasitics)
     - -77.3
     -
     - 0
     -
     -
     - r19
   * - r22: I/O rails cut at the head link, on the floorplan only (12 threads)
     - floorplan
     -
     -
     -
     -
     - kit's DRC around both cuts: only the kit's bond-pad Pad.fR and recommended Pad.d1R and Pad.kR markers, as with one ring
     -
     - r22
   * - r21: integration run, 3b7ed0b without its keep attribute (12 threads)
     - global route
     - -0.263 (clk_core, slow corner alone, global-route estimate); -3.238 on the merged crossing to tck
     -
     - 0.045 (fast, tree stage, one corner loaded)
     - 0 after the antenna guard (1 left by the route after the repair)
     -
     -
     - r21
   * - same
     - routed, before the ECO
     - -5.313 (ECO's extraction, slow)
     - -33.4
     - -0.690 (fast, one corner loaded)
     -
     - 0 violations, 5 antenna nets
     -
     - r21
   * - r23: head link on three I/O supply pairs, on the floorplan of 746c49f (2 threads)
     - floorplan
     -
     -
     -
     -
     - kit's DRC around the new gap: only Pad.fR and the recommended Pad.d1R and Pad.kR at the bond pads, as with the gap refilled
     -
     - r23
   * - r24: release run, 746c49f (12 threads)
     - global route
     - -0.607 (after repair, both corners loaded)
     - -6.879
     - 0.042 (fast, tree stage, one corner loaded)
     - 0 in all four routes
     -
     -
     - r24
   * - same
     - routed, before the ECO
     - -0.455 (ECO's extraction, slow)
     - -6.101
     - -0.259 (fast, one corner loaded)
     -
     - 0 violations, 3 antenna nets
     -
     - r24
   * - same
     - routed, after the ECO
     - -0.978 (ECO's extraction, slow)
     - -47.5
     - 0.083 (slow); -0.032 (fast, after the fast pass)
     -
     - 0 violations, 0 antenna nets
     -
     - r24
   * - r25: release run, 0a97ca6 with the ECO of 55323ac (12 threads)
     - global route
     - -0.839 (after repair, both corners loaded)
     - -14.751
     - 0.040 (fast, tree stage, one corner loaded)
     - 0 in all four routes
     -
     -
     - r25
   * - same
     - routed, before the ECO
     - -1.089 (ECO's extraction, slow)
     - -6.731
     - -0.301 (fast, one corner loaded)
     -
     - 0 violations, 2 antenna nets
     -
     - r25
   * - same
     - signed off (SIGNOFF FAIL)
     - -0.174 (sign-off, slow)
     - -1.868
     - 0.008 (fast, output hold)
     -
     - 0 DRC violations; 6 opens and 1 short in LVS
     - 962,918
     - r25
   * - r26: ``clk_core`` trunk down the corridor, on r25's placement (3 threads)
     - global route
     - -0.432 (after repair, slow alone)
     - -6.374
     -
     - 0
     -
     -
     - r26
   * - r27: corridor trunk and sizing ECO, 35ed0c1 to 1dce04b (12 threads)
     - ECO done (slow setup -0.030 ns); stopped in the finish stage
     - -0.051 (ECO's extraction, slow)
     - -0.141
     - -0.073 (fast, one corner loaded)
     - 0 in all four routes
     - 0 violations, 1 antenna net
     -
     - r27
   * - r28: tree trials on r27's placement (12 threads)
     - global route
     - -0.440 (after repair, both corners)
     - -6.113
     -
     - 0
     -
     -
     - r28
   * - r29: release run, 3c5769f to 5201a11 (12 threads)
     - signed off (SIGNOFF PASS)
     - +0.036 (sign-off, slow)
     - 0.000
     - +0.001 (fast, shift); +0.031 (fast, func)
     - 0
     - 0 DRC violations; LVS clean
     - 974,177
     - r29
   * - r30: head link switching with the odd bits staggered
     - ngspice decks
     -
     -
     -
     -
     -
     -
     - r30
   * - r31: ECO sizing beyond the cell outline, r29's route (12 threads)
     - ECO
     - -0.041 (ECO's extraction, slow)
     - -0.042
     - +0.187 (slow)
     -
     - 0 violations
     -
     - r31
   * - r32: late clock gates and the delay pass, on r29's placement (3 threads)
     - global route
     - -0.464 (after repair, slow alone)
     - -7.447
     -
     - 0
     -
     -
     - r32
   * - r33: r29's stages with decap in the skew ECO's freed sites, ba8209d (12 threads)
     - signed off (SIGNOFF PASS)
     - +0.036 (sign-off, slow)
     - 0.000
     - +0.001 (fast, shift); +0.031 (fast, func)
     - 0
     - 0 DRC violations; LVS clean
     - 974,177
     - r33
   * - r34: lifted tree with ``img_clk`` beside the FIFO, branch ``x-b`` (3 threads)
     - global route
     - -3.044 (after repair, both corners)
     -
     -
     - 0
     -
     - 939,975
     - r34
   * - r35: lifted tree with ``img_clk`` beside the FIFO, branch ``x-b`` 7c6d2ba and c58bdff (12 threads)
     - sign-off (SIGNOFF FAIL: one open guard diode, shift hold)
     - +0.050 (ECO, slow)
     - 0.000
     - -0.057 (sign-off, fast, shift)
     - 0
     - 0 DRC violations; 1 open net in routing and LVS
     - 939,997
     - r35
   * - r37: clean build of 9a55a2d from an empty build folder (12 threads); build and log lost with the machine
     - signed off (SIGNOFF PASS)
     - not read
     -
     - not read
     -
     - 0 DRC violations (sign-off passed)
     - not read
     - r37
   * - r38: leaf delay pass with a fixed bound, branch ``x-leaf`` 2a49a9e on r37's placement (3 threads)
     - global route
     - -2.972 (after repair, both corners)
     - -39.790
     -
     - 0
     -
     - 965,114
     - r38
   * - r39: clean build of 6c60795 from an empty build folder (12 threads), repeating r37
     - signed off (SIGNOFF PASS)
     - +0.036 (sign-off, slow)
     - 0.000
     - +0.001 (fast, shift); +0.031 (fast, func)
     - 0
     - 0 DRC violations; LVS clean
     - 974,177
     - r39
   * - r40: r39's global-route database read one corner a session, ``make report-grt-corners`` (12 threads)
     - global route (read only)
     - -0.513 (slow alone)
     - -7.030
     - met at both corners alone
     - 0
     -
     -
     - r40
   * - r41: clean build of 49d48dd (r39's stage inputs) to the sealed GDS (12 threads); area by class, GDS streamed twice
     - final GDS
     - not read
     -
     -
     - 0
     -
     - 974,177
     - r41
   * - r42: global-route repair at the slow corner alone, on r41's tree stage (12 threads)
     - global route
     - -0.571 (slow alone)
     - -7.864
     - +0.177 (slow)
     - 0
     -
     - 972,469 (two corners, r41)
     - r42
   * - r43: structural clock tree at the tree stage (scratch, 2 threads) and at global route (fe850e1, 12 threads)
     - global route
     - -0.248 (slow alone)
     -
     -
     - 0
     -
     - 929,000
     - r43
   * - r44: clean build of 3125269 with its skew ECO and later at 76377b9 (12 threads)
     - signed off, SIGNOFF FAIL (electrical, 3 pins)
     - +0.081 (sign-off, slow)
     - 0.000
     - +0.029 (fast, func); +0.028 (fast, shift)
     - 0
     - 0 routing violations; LVS clean
     - 931,208
     - r44
   * - r45: clean build of 03cc5d8 (12 threads), stopped in its ECO to free the machine once r44 had shown the electrical fault
     - ECO (stopped)
     - -0.340 (global route, slow alone)
     -
     -
     - 0
     -
     -
     - r44
   * - r46: clean build of c47e738 from an empty build folder (12 threads)
     - signed off (SIGNOFF PASS)
     - +0.081 (sign-off, slow)
     - 0.000
     - +0.029 (fast, func); +0.028 (fast, shift)
     - 0
     - 0 DRC violations; LVS clean
     - 931,250
     - r46
   * - r47: clean clone, stages at f354e01 (reset and image input repairs, ``img_clk`` pad among its data pads), 12 threads
     - ECO (stopped in the slow pass)
     - -0.714 (ECO slow pass, before repair)
     - -23.863
     - -0.034 (ECO fast pass, after its route)
     - 0
     -
     -
     - r47
   * - r48: clean clone, tree at e5c171c, global route and route at 21c6116 (repair rounds at global route), 12 threads
     - ECO (stopped in the fast pass)
     - -0.991 (ECO setup pass, before repair)
     - -8.109
     - -0.064 (slow, ECO setup pass, before repair)
     - 0
     -
     -
     - r48_r49
   * - r49: clean clone, stages to placement from r48's folder, tree at 75ba7ec, global route and route at 413d82c (tie sharing), ECO at 413d82c and again at e06d0a8, 12 threads
     - sign-off at 7d2356e, stopped in its DRC; DRC alone failed the Activ density window AFil.g2
     - -0.682 (ECO setup pass, before repair); +0.072 after the ECO
     - -1.431; 0 after the ECO
     - -0.146 (fast, first ECO's fast pass, after its route); +0.008 (fast, fast pass at e06d0a8, after its route)
     - 0
     - 1 (AFil.g2, density deck)
     - 931,090 (check-clock-tree)
     - r48_r49, r50
   * - r50: r49's folder with the margin stage at 6ae6f56 and the second Activ fill at 1ef949a, 12 threads
     - SIGNOFF PASS, ``make checks`` (``img_clk`` insertion open)
     - +0.225 (sign-off)
     - 0
     - +0.050 (fast, sign-off)
     - 0
     - 0
     - 931,081 (check-clock-tree)
     - r50
   * - r51: r50's folder with the field clock trees in the skew stage at 85fa19a, 12 threads
     - finish; sign-off stopped in its DRC: the final database held no decap or fill cell
     - +0.205 (ECO slow pass)
     - 0
     - +0.050 (fast, ECO pass)
     - 0
     - not read
     - 919,854 (check-clock-tree on the skew stage's database)
     - r51_r52
   * - r52: r51's folder, skew stage at 13fda1b, 12 threads
     - SIGNOFF PASS, ``make checks`` all pass
     - +0.225 (sign-off)
     - 0
     - +0.0495 (fast, sign-off)
     - 0
     - 0
     - 919,854 (check-clock-tree)
     - r51_r52
