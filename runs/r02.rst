r02: slice clock tree, routing and views
========================================

The slice was taken from placement (r01) through clock tree, routing, fill,
GDS and a timing view for each corner, with the RTL of the trial netlist.
Setup is at the slow corner and hold at the fast corner.

Clock tree
----------

The first tree (r02a) met setup with +47.9 ps but needed 9,236 hold buffers,
mostly on the scan inputs, which are stitched by location without regard to
the tree. The hold margin went from 10 to 5 ps and the HB delay cells were
freed for hold repair only (r02b, about 5,000 cells). Both calendar SRAMs then
hung on one leaf 45 um away and took their clock at about 313 ps, so each SRAM
got its own SLVT BUFx6f fed from an ungated branch (r02c): tree 204 to 226 ps,
skew 22.2 ps, mean arrival 211.6 ps, 3,950 hold cells, SLVT 5.8%.

Routing
-------

Filler placement first stopped on DPL-0050, since the fill list had no SLVT
fillers. Detailed routing then left 119 violations (r02d), all at M5 pins on
the north and south edges: the pins are placed at the floorplan, before the
grid, and the M5 straps run to the die edge through the pin slots
(``lane0_event[71]`` overlapped a VSS strap). The route stage now moves the 46
pins that lie within 0.096 um of an M5 strap to the nearest free track on the
same edge. The cleaner fix, placing the pins after the grid or ending the M5
straps at the core, is still open.

=====================  ==========  ==========
Figure                 r02d        r02e
=====================  ==========  ==========
Router violations      119         0
Antenna violations     --          0
Setup (ps, extracted)  --          +60.3
Hold (ps, fast)        --          +2.7
=====================  ==========  ==========

Global route was judged before detailed routing: after repair +55.8 ps setup
and +6.9 ps fast hold, with no real overflow (192 tracks over the adjusted
capacity, all with free tracks).

Sign-off groups run on r02e (``--only``): placement, grid, macros,
electrical, slack and routing passed. ``func`` at SS read +71.9 ps setup, at
FF +0.7 ps hold and at TT +10.2 ps. The worst hold path is
``u_update_ctl.write_word1[51]`` into the write data of ``u_cb3.u_ram``, whose
view is typical only, so the figure is an estimate. Flat timing of the top is
expected to read hold 4 to 6 ps worse, so the next pass raises the hold
margin.

Not run: the whole sign-off (DRC, LVS, power, drop), equivalence of the
routed netlist, and the clocks group, which had not finished.
