r06: slice on the RTL of 86858c8 and its first whole sign-off
=============================================================

The slice was built again from synthesis with the flow of r05c and the RTL of
86858c8 (66,289 cells, 13,486 flops). Routing left no violation. Extracted,
the slow corner read +55.7 ps of setup and the fast corner +11.8 ps of hold,
with 3,121 hold cells. The mean clock arrival at the registers is 236.8 ps,
6.8 ps over the 230 ps that the specification budgets inside a slice, so the
top's budget to the slice pin (310 ps) has to absorb it or the tree must be
cut. The scan shift simulation passed on both chains of 6,743 flops, and the
routed netlist was proved equal to the RTL.

A whole sign-off run of this slice was started. At the time of this record it
had passed lock, design, size, placement, grid, crossings, LVS, equivalence,
macros, electrical, parasitics, slack (``func`` at SS +62.5 ps setup, at FF
+11.4 ps hold) and corners, and had failed structure on two counts:

.. code-block:: text

   cfg[13:0] unread input
   two [[allow]] entries for the scan ports match nothing in the routed netlist

The first is a real fault of the slice's configuration bus: the slice uses the
precomputed ``2 * MSS`` field and never reads the ``MSS`` field itself, so the
bus carries 14 bits that serve nothing. The second came from allowances that
only hold before the chains are stitched; they were removed. DRC runs in 79
windows and had done 6 after 35 minutes, all markers so far of the kinds that
stock blocks show, so the run was expected to take about three hours at four
cores and had not finished when this record was written. Power, drop, and the
verdict are therefore not known yet.
