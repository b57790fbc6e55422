Run r46: release run of the structural tree
===========================================

Run r46 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
c47e738 with an empty build folder, on the Makefile's 12 threads, started at
02:04, with the stages, the full sign-off and ``make checks`` at that one
commit. Its flow is r44's with the ECO's electrical mend (run record r44).
``3_place.odb`` and ``4_cts.odb`` equal r44's byte for byte, and
``5_1_grt.odb`` equals that of r45.

ECO
---

.. list-table::
   :header-rows: 1

   * - pass
     - figures
   * - setup, slow
     - routed: setup +0.079 ns, hold -0.203 ns; 15 long nets buffered
   * - hold, fast
     - 0 nets to mend; setup and hold met at fast
   * - hold, slow
     - 4 nets over the slew or capacitance limit read from the extracted
       wires: 3 drivers sized up, 1 SRAM output buffered; setup and hold met
   * - second hold, slow
     - 1 net (left by the first slow pass's route) sized up; setup +0.081 ns,
       hold +0.136 ns at slow

Sign-off
--------

The full ``signoff run`` ended in ``SIGNOFF PASS fsc_chip: 30 passed; not
applicable: frozen, rebuilt, levels, record`` (``runs/r46_signoff.txt``).
The electrical check passed 28 of 28 items. Recorded figures: 931,250 um2 of
cells, setup +0.081 ns and hold +0.028 ns, 49.61 mW, 3,103,100 um of wire,
82,777 timed endpoints. The mutants check proved mutants 4 and 106
equivalent and left survivors 3, 19, 92 and 94.

Worst path of each sign-off report (``runs/r46_worst_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - +0.081
     - +0.140
     - +4.137
     - +0.029
   * - shift
     - +0.560
     - +0.136
     - +5.125
     - +0.028
   * - mbist
     - +0.081
     - +0.140
     - +4.137
     - +0.029

``make handoff`` wrote the 20 views (``runs/r46_handoff_manifest.sha256``),
the read-back passed at each corner (103 timing arc sets), and
``make handoff-readback-selftest`` found every planted fault.

``make checks`` on the final database: ``check-clock-tree`` passes utilization
(52.76%), the ``clk_core`` skew (0.324 ns) and insertion (2.464 ns) and the
``img_clk`` skew (0.137 ns), and fails the ``img_clk`` insertion, 1.782 ns
against 1.5 ns. Every other project check passes: scan shift, unknowns after reset,
supply EM, spare cells, decap in free row sites and the seal ring. ``make
checklist RUN=r46`` meets 10 of 10 items (``doc/checklist.rst``).

Area
----

``make report-area`` on the final database, 1,946,255.1 um2 of cells and
macros over the 3,688,535.5 um2 core (52.76%), against r39's 1,989,178.4 um2
(53.93%, run record r41):

============================  ====================  =============  ===========  =======
class                         added at                      cells          um2    share
============================  ====================  =============  ===========  =======
logic                         synthesis                    30,310    624,404.0   32.08%
scan flop extra area          synthesis             (8,718 cells)    126,543.5    6.50%
clock gates                   synthesis                       192      5,922.2    0.30%
tie cells                     floorplan                       726      5,269.0    0.27%
scan-in gates                 global placement                  8         72.6    0.00%
SRAM macros                   synthesis                        12    892,501.6   45.86%
process monitor               synthesis                         1    122,500.0    6.29%
repair buffers                global placement              4,953     39,711.8    2.04%
repair buffers                placement repair              1,300      9,944.7    0.51%
repair buffers                placement setup                   4         29.0    0.00%
repair buffers                tree hold                         3         52.6    0.00%
repair buffers                global route                    161      2,997.4    0.15%
repair buffers                ECO setup                        92        772.9    0.04%
ECO long-net buffers          ECO setup                        15        217.7    0.01%
ECO macro output buffers      ECO slow hold                     1         14.5    0.00%
resizing                      global placement         (19 cells)        121.6    0.01%
resizing                      placement setup          (13 cells)         56.2    0.00%
resizing                      tree hold                 (6 cells)         29.0    0.00%
resizing                      global route             (88 cells)        353.8    0.02%
resizing                      ECO setup                 (4 cells)          9.1    0.00%
resizing                      ECO slow hold             (3 cells)         12.7    0.00%
resizing                      ECO second slow hold       (1 cell)          1.8    0.00%
tree builder buffers          tree                          1,926     69,936.0    3.59%
tree builder dummy loads      tree                            679      4,717.4    0.24%
clock inverter copies         tree                              1          5.4    0.00%
clock entry buffers           tree                              2         90.7    0.00%
clk_core trunk taps           tree                              6        272.2    0.01%
clk_core trunk delay buffers  tree                              3         43.5    0.00%
subtree delay buffers         tree                            151      1,489.6    0.08%
SRAM clock buffers            tree                             12        174.2    0.01%
clock split buffers           tree                             66      2,993.8    0.15%
hold buffers                  tree hold, fast                 136      2,220.8    0.11%
hold buffers                  tree hold, slow                 397      6,482.9    0.33%
hold buffers                  ECO fast hold                    40        653.2    0.03%
input pad hold delay cells    tree                            103      1,681.9    0.09%
head_data hold delay cells    tree hold, fast                   1         16.3    0.00%
head link delay cells         tree                             32        522.5    0.03%
head link stagger cells       tree                             96      1,567.6    0.08%
spare cells                   global placement                816      9,993.7    0.51%
antenna guard diodes          global route                  1,861     10,129.8    0.52%
antenna guard diodes          ECO fast hold                    82        446.3    0.02%
antenna guard diodes          ECO slow hold                     3         16.3    0.00%
router antenna diodes         global route                    223      1,213.8    0.06%
router antenna diodes         ECO setup                         4         21.8    0.00%
router antenna diodes         ECO fast hold                     5         27.2    0.00%
total                                                      44,423  1,946,255.1  100.00%
============================  ====================  =============  ===========  =======

The leaf delay buffers (43,168 um2 in r39) are gone, and the tree's own 151
subtree delay buffers take 1,490 um2. The tree stage's hold buffers fell from
585 (9,553 um2) to 533 (8,704 um2). The final GDS hashes, without its date
fields, to e55fcfba... (``make report-gds``).
