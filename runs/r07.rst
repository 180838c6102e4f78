r07: slice without the MSS field on its configuration bus
=========================================================

The whole sign-off run of r06 failed ``structure`` on ``cfg[13:0]``, the MSS
field of the slice's configuration bus, which no slice logic reads: the window
unit uses the rounded ``2 * MSS`` that the top computes. Commit a98a2a1 took
the field off the bus (110 to 96 bits), keeping the MSS register and the
rounding in the top. The slice was built again from synthesis with the flow of
r06, at 8 threads.

=======================================  ===========  ===========
Figure                                   r06          r07
=======================================  ===========  ===========
Cells after synthesis (flops)            66,289       65,572 (13,486)
Slow setup, extracted (ps)               +55.7        +38.9
Fast hold, extracted (ps)                +11.8        +13.4
Hold cells                               3,121        2,623
Mean clock arrival, slow (ps)            236.8        220.4
Utilization, routed                      54%          54% (53.5% by the outline check)
Router violations                        0            0
=======================================  ===========  ===========

The mean clock arrival came under the 230 ps that the specification budgets
inside a slice. The netlist changed, so the placement and the tree changed
with it. No setting of the tree was changed, so the 16 ps gained is not a
property of the flow and can be lost again by the next netlist.

.. code-block:: text

   cts: mean clock arrival 220.4 ps at the slow corner against 230 ps
   route: extracted slow setup 38.9 ps, hold 15.7 ps
   route: extracted fast setup 307.8 ps, hold 13.4 ps

A whole sign-off run of this slice followed (see the slice's report excerpts
in ``signoff/reports/txs_slice.rst``). Its ``structure`` check passed.
