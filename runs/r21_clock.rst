r21: the distributor's clock gates against the free registers
=============================================================

Run r21 works on the top's clock tree alone, on revision 4 of the RTL (as
r20), with the slice and the top's placement of the r20 flow. Each try rebuilt
the top with ``make eco-top`` at 4 threads (a change of the top's settings
also reran floorplan to placement, which came out bit for bit as r20's), and
the flat clock check read the flow's own databases at the tree stage and on
the routed top (``make check-clock CLOCK_FROM=flow TOP_STAGE=cts`` and
``TOP_STAGE=eco``). Five shorter trials ran the tree stage alone. No sign-off
run was made.

Cause
-----

The latest registers belong to the distributor's 96 queue entries, each a
clock gate (``ICGx*``) for 94 flops. The tree of ``g_entry[85]`` was read at
the tree stage and on the routed top of r21a, which is r20 built again. Its
gate, an ``ICGx8DC_ASAP7_75t_SL`` at (36.1, 240.8) um, drives three buffers
(BUFx4f, BUFx6f and BUFx6f at y 247, 155 and 320 um) over a 166 um net. These
drive nine leaf buffers (BUFx8 and BUFx12f) over nets of 27 to 91 um, and each
leaf drives 8 to 19 flops over 43 to 72 um. The 94 flops lie from y 98 to 384
um and x 23 to 55 um of the west strip, with their centroid at (38.1, 257.6)
um.

=====================================  =====================  =====================
Arrival, slow corner, late             Tree stage (estimate)  Routed (extraction)
=====================================  =====================  =====================
Gate clock pin                         466.8 ps               453.9 ps
Gate delay                             25.2 ps                24.7 ps
Gate output to its far buffer          10.1 ps                28.7 ps
Registers                              555.8 to 575.0 ps      547.5 to 582.6 ps
=====================================  =====================  =====================

The placer already put 85 of the distributor's 104 gates within 20 um of their
flops' centroid, and all but two within 40 um (``g_entry[33]`` lies 117 um
off). Each bit of an entry is placed beside the same bit of the other entries,
so one entry spans 260 to 345 um of the strip and its tail needs two levels of
long wires, whatever drives it. The tree builder fed the gates through leaf
buffers of their own (one to four gates each, from 11 branches, the two
largest of 50 and 16 gates starting in the central channel) and balanced the
gated branches against the free registers on the placement estimate (the gated
registers 4.4 ps late on average). The router put the gated nets in the
crowded strip, with detours and much of their length on M5 (209 um routed for
the 166 um net above, 107 um of it on M5), and extraction read them slower
than the estimate:

==================================  =================  ==========  ==========
Stage of the tree                   Estimate           Extraction  Difference
==================================  =================  ==========  ==========
Gate to its first buffers           30.8 ps            35.7 ps     +4.9 ps
Inner gated stages                  37.9 ps            44.0 ps     +6.1 ps
Inner gated stages over 100 um      41.3 ps            49.7 ps     +8.4 ps
Stages above the gates              25.3 ps            25.1 ps     -0.1 ps
==================================  =================  ==========  ==========

On the routed top the gated registers came 21.9 ps after the free ones on
average, from 8.3 to 47.0 ps gate by gate. A global route of the tree-stage
database, priced by the extraction rules, read that offset as 22.4 ps (7.9 to
43.3), with a correlation of 0.64 gate by gate. No RTL change is indicated by
these reports: the gates and their enables are where the RTL and the placer
put them.

Fixes tried
-----------

Tries r21b to r21d ran a global route inside the tree stage, measured each
gate's registers against the free registers, and changed the tree before the
trunk or before the register balance. The tree builder's own balance was kept
otherwise.

* r21b gave each gate that missed its aim a buffer of its own on the gate
  branch net nearest the aim, in four rounds on the global route. The offset
  converged on the estimate, but the routed gates spread from -33 to +31 ps
  and the latest register reached 600.0 ps.
* r21c put one delay cell in front of each of the 13 free branches (the
  branches of the tree that leave a net above gates and hold no gate), so that
  the free registers moved by the gated offset and the gated branches kept the
  tree builder's balance among themselves::

    gates: routed estimate, free registers at 490.6 ps, the registers of 112 gates -14.5 to 38.4 ps after them, mean 22.2 ps
    gates: round 1, delay cells in front of 13 free branches, free registers at 508.1 ps, the registers of 112 gates -32.9 to 20.8 ps after them, mean 4.5 ps
    clock: latest arrival 581.6 ps at u_distributor.g_entry[85].value[64]$_DFF_P_/CLK, against 595 ps

* r21d ran the same after the trunk, so that the global route saw the trunk's
  wires in the central channel, fed the branch of 16 gates behind
  ``clkbuf_6_3_0_core_clk`` from one level up (26.1 to 18.6 ps late on the
  estimate), and padded seven small early branches with a delay cell.

* r21e bounded the tree builder's skew at 20 ps through the layout hook that
  the slice's tree stage uses (40 ps there), with no gate branch balance. The
  top's registers came 21 ps later on the estimate (546.7 ps before any root
  delay, against 519.6 ps aimed), the ECO could not take that back (15.4 ps
  after its aim), and the flat check read 593.9 ps and 72.9 ps at the tree
  stage (setup -142.6 ps) and 623.6 ps and 104.6 ps on the routed top (slice
  clock pins 312.9 to 320.6 ps, ECO setup +22.2 ps, fast hold +30.3 ps,
  3,859 and 6,767 hold cells at the tree and routing stages), which fails.

The tree-stage trials were: gates hung straight on other branch nets (the
offset ran to 91 ps in three rounds, as each move loaded a net of other
gates), tap buffers also allowed on nets above free registers (the latest
free register went from 574 to 606 ps on the estimate), tree buffers at most
80 um apart (latency 571 to 592 ps, 73 ps more), whole branches fed from one
level up through a tap beside the upper net's driver (branches 54 to 110 ps
late, as the tap then drove the whole upper wire), and the 12 gates more than
10 ps after the gated mean hung past their leaf buffers before r21c's free
delay (the latest gate went from 39.8 to 49.3 ps after the free registers on
the estimate, as the upper nets took the gates' load).

Results
-------

Setup and hold of the flat check are in ps, with the tree stage's before the
routing repair and the ECO. The ECO row is the ECO's own extraction. Hold
cells are the ``HB*`` cells of the database.

===================================  ===============  ===============  ===============  ===============
Figure                               r20 (r21a)       r21b             r21c             r21d
===================================  ===============  ===============  ===============  ===============
Latest register, tree stage          576.2            586.1            572.8            573.1
Skew, tree stage                     58.8             84.0             51.7             57.8
Slice clock pins, tree stage         311.2 to 319.2   311.2 to 319.2   314.9 to 323.0   314.9 to 323.0
Flat setup / hold, slow, tree        -21.4 / +20.4    -59.6 / +23.0    +2.8 / +20.6     -7.0 / +20.4
Flat setup / hold, fast, tree        +182.8 / +10.0   +164.3 / +6.2    +144.9 / +10.0   +121.3 / -6.3
Latest register, routed              582.6            600.0            581.6            588.2
Skew, routed                         76.9             100.4            83.6             83.9
Slice clock pins, routed             301.9 to 306.6   308.4 to 319.0   301.7 to 310.8   298.2 to 302.1
Flat setup / hold, slow, routed      +25.6 / +26.5    +25.6 / +26.5    +9.8 / +26.5     +25.6 / +26.5
Flat setup / hold, fast, routed      +254.7 / +10.4   +283.4 / +10.4   +287.5 / +10.4   +287.6 / +10.4
ECO setup / fast hold                +40.0 / +27.7    +46.1 / +27.2    +9.3 / +25.2     +44.5 / +22.2
Gated registers after free, routed   21.9 (8 to 47)   1.3 (-33 to 31)  4.2 (-9 to 32)   10.6 (-3 to 35)
Hold cells, tree / routing stage     4,559 / 8,579    5,002 / 8,453    4,722 / 8,654    4,774 / 8,621
Cells and hold cells after the ECO   90,244 / 28,077  not counted      not counted      87,598 / 27,602
===================================  ===============  ===============  ===============  ===============

None of the tries lowered the routed latest register, and r21c lost 31 ps of
top setup (r21e is left out of the table above), so the tree stage was taken
back to r20's, and the top was built again to r20's figures. At the tree
stage, before the routing repair, the flat check fails on setup in r20, r21b
and r21d, as it did in earlier runs. The routing stage of r21c repaired to -136.4 ps before
the ECO recovered +9.3 ps.

What is open
------------

The global route foretells the gated offset as a whole, so the tree stage can
remove it (4.2 ps left in r21c). It does not foretell single gates or branches
well enough: the latest registers of r21c and r21d are single entries
(``g_entry[85]`` 31.8 ps and ``g_entry[41]`` 24.6 ps after the free
registers), whose registers also spread by up to 53 ps among themselves. The
ECO's aim at the slices' registers moves the whole top by whole delay cells of
about 17 ps, so the top's mean lands anywhere from 10 ps before to 7 ps after
the aim (r21d landed 4.6 ps after it with two cells, r20 3.0 ps before it
with none). With every entry centred on the free registers, r21c's arrivals
would still put the latest register at about 565 ps on the routed top. A
latest register of 570 ps with margin therefore needs shorter gated tails:
each entry's flops grouped in the placement, or more than one gate an entry,
which changes the netlist, its equivalence proof and the sign-off's register
checks. Neither was tried.

The flat check on the routed top still passes with 12.4 ps against 595 ps
(r20), which sign-off read 17.1 ps later in rel1. Not run: sign-off, rev B's
ECO and equivalence, and the own checks other than the flat clock check.
