r01: first placement of the slice
=================================

The first synthesis of the full slice RTL gave 61,866 cells (13,069 flops,
8,816 um2 of cells), two and a half times the plan's 24,000. Placed in the
plan's outline of 140 x 182 um (r01a), utilization was 76.0% against 52%, and
the floorplan check failed on it:

.. code-block:: text

   FAIL utilization 76.0% of the core, target 52.0% +- 4.0
   FAIL routed estimate 88.2% of the core, target 52.0% +- 4.0

Timing met (+4.2 ps), with the worst path in the CUBIC multiplier
(``u_cubic.s2_scaled_distance`` to ``s3_product_low_low``, about 30 cells).

The outline was sized again from the synthesized area, grown 16% for routing
and added to the 8,730 um2 of macros, at 52%: 170 x 221 um. The same netlist
placed at 51.4% in it (r01b). With the RTL of commit a3caa6f, r01c placed at
51.0% with WNS +18.7 ps, no TNS and +21.1 ps of hold with ideal clocks.

=================  ==========  ==========
Figure             140 x 182   170 x 221
=================  ==========  ==========
Utilization        76.0%       51.0%
WNS (ps)           +4.2        +18.7
Floorplan check    2 fail      pass
=================  ==========  ==========

The worst paths of r01c are all in the window arithmetic, stage R+4:
``u_cubic.s2_square[19]`` to ``s3_product_low_high[23]`` (+18.7 ps),
``u_pacing.s2_recip[1]`` to ``s3_product_high[23]`` (+34.3 ps) and
``cfg_q[48]`` to ``u_cubic.s1_scaled_window[23]`` (+38.1 ps). The scan swap
made two chains of 6,534 and 6,535 flops, and ``scan_en`` got a buffer tree.
The placed netlist was proved equal to the RTL with ``scan_en`` held at 0.

Not checked in this run: the power grid's drop (218 warnings about missing M4
to M5 vias at the control-block macros' edges were left), shift-mode timing,
and hold beyond the ideal-clock report. The larger outline changes the block
outline, which the specification now derives for six slices.
