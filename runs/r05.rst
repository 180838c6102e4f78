r05: second slice back-end pass
===============================

r02 left three things in the slice flow: pins moved off the M5 straps at
routing as a workaround, +0.7 ps of fast-corner hold at sign-off against the 4
to 6 ps that flat timing at the top takes away, and about 6,000 hold cells,
mostly on scan inputs of chains stitched by location.

Placing the pins after the grid failed, since the pin placer refuses ordered
groups of 198 pins once it sees the straps (PPL-0093). The M5 straps now end
at the core instead, so the pin slots at the die edge stay free and the
routing workaround is gone. After the tree, each chain is stitched again in
the order of its clock-tree leaves, which cut the scan wire from 20,217 and
18,402 um to 16,980 and 16,609 um. The hold margins are 10 ps at the tree and
15 ps at global route, where the estimates are now priced by the extraction
rules, because outliers lost about 9 ps between the global-route estimate and
extraction.

=====================  ===========  ===========  ===========
Figure                 r05a         r05b         r05c
=====================  ===========  ===========  ===========
Route hold margin      15 ps        20 ps        15 ps, RC
Hold cells             2,678        10,465       2,672
Setup (ps, extracted)  +66.7        +65.0        +65.6
Fast hold (ps)         +5.8         +13.4        +13.8
Router violations      0            0            0
=====================  ===========  ===========  ===========

r05b bought its hold with four times the cells, because the hops inside a leaf
sit at +14 to +19 ps, so it was rejected. r05c was chosen. Sign-off's timing
groups on r05c (``--only slack,electrical,clocks``) passed: ``func`` at SS
+78.3 ps setup, at FF +9.9 ps hold, at TT +14.7 ps hold, ``shift`` at SS +12.3
ps hold; electrical 13 of 13, slack 36 of 36, clocks 10 of 10 (the clocks
group alone took 32 minutes). The scan shift simulation passed on both chains
of 6,521 flops, and the routed netlist was proved equal to the RTL of
eee1741.

Not run on r05c: DRC, LVS, power and drop. The slice RTL changed again after
eee1741 (86858c8), so the official build is redone on that RTL.
