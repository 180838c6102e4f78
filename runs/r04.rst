r04: top placement after moving the window gate's compare west
================================================================

After r03 the window gate's compare against the distributor's queues was
moved into the distributor (commit bed74b3). Only the candidate's connection (12
bits and a valid) goes west, one cycle after the slice port, and only the
newest matching edge (32 bits and a valid) comes back to the gate, each
crossing between registers. The top's own logic fell to 31,127 cells (11,108
flops, 5,446 um2). The same layout measured by one global-route script in all
three columns:

==========================  ==========  ==========  ====================
Figure                      r03a        r04a        r04b (strip fences)
==========================  ==========  ==========  ====================
Placement WNS (ps)          -1,423      -1,395      -1,358
Placement TNS (ns)          -506.6      -527.8      -94.8
Global-route overflow       135,956     105,133     12,476
Peak congestion             406%        356%        287%
WNS / TNS after repair      -374 / -27  -428 / -49  -532 / -8.7
==========================  ==========  ==========  ====================

This script reads r03a at 135,956 tracks of overflow where the flow's own
report of r03 gave 326,054, so only the columns of this table compare.

Routing improved, timing did not. The worst paths are now the crossings
themselves (queue_select to found_edge, the returned edge, at -1,394
ps), and the distributor's cells still spill into the gaps between slice
columns. Fencing the distributor into the west strip and the selector into
the east strip (r04b, a trial outside the committed flow) cut the overflow to
12,476 and the TNS to -94.8 ns. After repair the spine arbiter
(queue_avail to credit_count, -531 ps) and the probe crossing (-303
ps) were worst.

The placement's wire estimate charges two to three times the 47 to 51 ps per
100 um that the specification derives for repeated wire on M6 and M7, so no
700 um crossing with logic on it meets timing before repeaters and the clock
tree. Clocking the top's registers late to match the slices gains about 220
ps on the probe path. Next: fence the strips in the flow, put repeaters on the
crossings and take the top through its clock tree. Not run: clock tree,
routing, sign-off and equivalence of the top.
