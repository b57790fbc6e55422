Run r41: where the area of release run r39 goes
================================================

Run r41 is a clean build of 49d48dd, whose stage inputs are release run r39's,
from an empty build folder to the sealed GDS (``make finish``) on the
Makefile's 12 threads, on a new machine, from 22:16 to 00:24. Its final
database holds r39's cells exactly: ``make check-clock-tree`` counts 974,177
um2 of cells and 53.93% utilization, as in r39. ``make report-area``
(``scripts/report_area.py``, added here) reads its 17 stage databases in flow
order and counts each cell at the stage that added it.

Area by class
-------------

``make report-area`` on the final database, 1,989,178.4 um2 of cells and
macros over the 3,688,535.5 um2 core:

============================  ================  =============  ===========  =======
class                         added at                  cells          um2    share
============================  ================  =============  ===========  =======
logic                         synthesis                30,310    624,404.0   31.39%
scan flop extra area          synthesis         (8,718 cells)    126,543.5    6.36%
clock gates                   synthesis                   192      5,922.2    0.30%
tie cells                     floorplan                   726      5,269.0    0.26%
scan-in gates                 global placement              8         72.6    0.00%
SRAM macros                   synthesis                    12    892,501.6   44.87%
process monitor               synthesis                     1    122,500.0    6.16%
repair buffers                global placement          4,953     39,711.8    2.00%
repair buffers                placement repair          1,300      9,944.7    0.50%
repair buffers                placement setup               4         29.0    0.00%
repair buffers                tree                         18        161.5    0.01%
repair buffers                global route                167      3,091.7    0.16%
repair buffers                ECO setup                    76        626.0    0.03%
ECO long-net buffers          ECO setup                    14        203.2    0.01%
ECO long-net buffers          ECO slow hold                 3         43.5    0.00%
resizing                      global placement     (19 cells)        121.6    0.01%
resizing                      placement setup      (13 cells)         56.2    0.00%
resizing                      tree                 (28 cells)        310.3    0.02%
resizing                      global route        (141 cells)        553.4    0.03%
resizing                      ECO setup             (7 cells)         21.8    0.00%
resizing                      ECO slow hold          (1 cell)          1.8    0.00%
tree builder buffers          tree                      1,924     69,907.0    3.51%
tree builder dummy loads      tree                        679      4,717.4    0.24%
clock inverter copies         tree                          1          5.4    0.00%
clock entry buffers           tree                          2         90.7    0.00%
clk_core trunk taps           tree                          6        272.2    0.01%
clk_core trunk delay buffers  tree                          4         58.1    0.00%
leaf delay buffers            tree                      2,974     43,168.2    2.17%
SRAM clock buffers            tree                         12        174.2    0.01%
clock split buffers           tree                         66      2,993.8    0.15%
hold buffers                  tree hold, fast             564      9,209.9    0.46%
hold buffers                  tree hold, slow              21        342.9    0.02%
hold buffers                  ECO fast hold                34        555.2    0.03%
input pad hold delay cells    tree                        112      1,828.9    0.09%
head_data hold delay cells    tree hold, fast               1         16.3    0.00%
head link delay cells         tree                         32        522.5    0.03%
head link stagger cells       tree                         96      1,567.6    0.08%
spare cells                   global placement            816      9,993.7    0.50%
antenna guard diodes          global route              1,865     10,151.6    0.51%
antenna guard diodes          ECO fast hold               107        582.4    0.03%
antenna guard diodes          ECO slow hold                 2         10.9    0.00%
router antenna diodes         global route                164        892.7    0.04%
router antenna diodes         ECO setup                     2         10.9    0.00%
router antenna diodes         ECO fast hold                 3         16.3    0.00%
total                                                  47,271  1,989,178.4  100.00%
============================  ================  =============  ===========  =======

Counts in parentheses belong to other rows: the scan flop row is each scan
flop's area over that of its plain twin, and a resizing row the area change
of the cells whose master that stage changed. The tree stage's fast and slow
hold sessions both write ``4_cts.odb``; their buffers are told apart by the
count in each session's log and the resizer's numbering. Fill and decap
(131,303 cells) are outside the total, as in ``make check-clock-tree``.

At the same core, 53% leaves 1,954,924 um2 for cells and macros, 34,255 um2
less than r39 holds. The classes that the flow adds after synthesis and that
can give that much are the leaf delay buffers (43,168 um2), the tree
builder's buffers (69,907 um2) and dummy loads (4,717 um2), the hold buffers
of the tree stage (9,553 um2), the guard diodes (10,745 um2) and the repair
buffers of global placement (39,712 um2). Run r43 takes the first at its
cause.

The GDS of r39 and r33
----------------------

r39's hand-off manifest gives its GDS the SHA-256 fa456132..., r33's gives
b5754218..., and this build's ``6_final.gds`` hashes to 11c7c231... A GDS
file carries the date and time of its writing in every BGNLIB and BGNSTR
record, and the final GDS is written last by the fill step. ``make
report-gds`` (``scripts/gds_content_hash.py``, added here) hashes the file
with those date fields cleared. The final GDS of this build was streamed and
sealed and filled a second time from the same database (ORFS ``do-gds`` and
``flow/seal_and_fill.sh`` in a scratch build folder, 2 threads)::

  build    10820344 records  file 11c7c231...  without dates d0caba35...  dates 2026-12-24 00:24:07
  again    10820344 records  file d1f6e0c0...  without dates d0caba35...  dates 2026-12-24 00:36:45

The two files differ only in their dates. r33's and r39's GDS files are gone
with their machines, so their own date-free hashes cannot be taken; that their
hashes differ is what the dates alone give, and nothing here shows a
difference in their layout. From r44 on the release record gives the
date-free hash beside the manifest.

Mutant 106
----------

r39's ``mutants`` check counted mutant 106 (``u_lane3.c_pass`` never reset) as
a survivor, since its equivalence proof stopped at the sign-off's CPU limit.
The reports of r29's and r33's sign-offs were not committed and their build
folders went with their machines, so the mutant that they proved equivalent
cannot be read from them. The ``mutants`` check alone, run again at 49d48dd
(r39's RTL, the same draw) on this machine, proved mutant 106 equivalent and
counted 18 of 20 control mutants caught, the count of r29 and r33::

  28 of 30 caught (1 others proved equivalent)
  18 of 20 caught (1 others proved equivalent)
  4,all,equivalent,...,u_core.u_merge.g_queue[1].buffer_read[0] stuck at 0 ...
  106,control,equivalent,,rtl/fsc_lane.sv:193: u_core.u_lane3.c_pass is never reset

Survivors 3, 19, 92 and 94 stand as before.
