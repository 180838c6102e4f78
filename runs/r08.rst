r08: top level through its clock tree, routing and ECO
======================================================

The top (31,353 cells, 11,024 flops, RTL of afa5ff9) was placed with the
distributor fenced into the west strip and the selector into the east strip,
timed with the r07 slice views, and taken through its clock tree, routing
and a timing ECO. All runs used 4 or 5 threads.

Placement
---------

Two placement faults set the start. The window probe's return crossing ran
from the distributor's pick registers through a 56-way read of the picked ACK,
the edge adder and 600 um of wire to the selector (-994 ps at placement).
Commit afa5ff9 moved the read into the cycle of the pick, so only the adder
stands before the crossing, with no change of latency. Then the merge of the
six slice ports in front of the probe register was placed in the east strip,
500 um from its register in the west strip (-441 ps at placement, -324 ps
after the tree), because the slice outputs also feed the selector's strip
registers and their nets gave the fence vote to the selector. Nets at a
slice pin no longer vote.

Clock tree
----------

=====================================  =========  =========  =========  =========
Figure                                 r08a       r08b       r08c       r08d
=====================================  =========  =========  =========  =========
Top register trees                     one tap    one tree   one tree   one tree
                                       a strip
Probe merge placed in                  east       east       west       west
Chains restitched by clock leaf        no         no         no         yes
Slow setup (ps)                        -323.9     -224.6     +12.6      +9.3
Fast hold (ps)                         +10.0      +10.0      +9.0       +10.0
Hold cells                             9,243      5,825      6,166      2,561
=====================================  =========  =========  =========  =========

In r08a the trunk fed the slices and one register tap a strip, each with a
tree of its own below it and below each clock gate. The gated branches came
out about 190 ps after the free ones (the distributor's queue entries at 618
ps against 430 ps), so the tree builder's separate trees were not balanced.
From r08b the tree builder grows the top's register trees first, with the
slice clock pins detached, and balances the gated branches with the free
ones (its own estimate: 17 ps of skew). The designed trunk is laid
afterwards from the port to one tap a column, and delay cells in front of the
tree roots clock the top's registers with the slices' registers:

.. code-block:: text

   trunk: slice pin skew 10.6 ps against 20 ps
   balance: slice registers at 519.5 ps
   balance: core_clk tree at clkbuf_0_core_clk drives 10765 registers at 511.1 ps after 1 delay cells
   balance: ctl_clk tree at clkbuf_0_ctl_clk drives 259 registers at 522.9 ps after 22 delay cells

Most hold cells were on the scan wires (4,358 of 6,166 before the distributor's
scan inputs), between flops of different clock leaves. Stitching the top's
part of each chain again by clock leaf (r08d) cut them to 2,561.

Routing, ECO and the channel fix
--------------------------------

r08d routed with no router violation and extracted at -3.8 ps of slow setup
(TNS -5.9 ps) and +6.9 ps of fast hold. The new ECO stage repaired on the
extracted wires with all unchanged cells locked and rerouted the touched
nets: +13.9 ps and +14.6 ps, still with no router violation.

The outline check then failed the channels: snapping each slice origin to the
0.432 um grid had rounded two channels up to 12.30 and 12.01 um, over the
12 um cap. Later columns and rows are now snapped down from their neighbour
(11.87 and 11.74 um), and the whole top was run again (r08e):

=====================================  =============  =============
Figure                                 r08d           r08e
=====================================  =============  =============
Placement WNS, ideal clocks (ps)       -963           -652
Clock tree: slow setup / fast hold     +9.3 / +10.0   +15.5 / +9.8
Global route overflow left (tracks)    297            1,389
Router violations                      0              0
Extracted slow setup (ps)              -3.8           +52.4
Extracted fast hold (ps)               +6.9           +9.9
After the ECO: setup / hold (ps)       +13.9 / +14.6  +52.4 / +13.7
Hold cells after routing               4,387          3,633
Core utilization, slices included      58%            58%
=====================================  =============  =============

The placement figures use unrepeated wire estimates and ideal clocks, so only
the later rows judge the layout. Global routing left overflow in both runs,
which the router cleared. The routed top is in the README's picture
(``doc/images/shuffle_txs_routed.png``).

Not run in this record: sign-off of the top (see the top's report excerpts)
and its DRC.
