r09 to r12: the top's first sign-off findings, and the slice's register pairing
================================================================================

A sign-off run of the r08e top (all checks but ``drc``, which is left for
later because of its run time) and the whole run of the r07 slice found these
faults. Each was fixed and the affected level built again.

==========================================  ===============================================
Finding                                     Fix
==========================================  ===============================================
Gate-level runs from random starts and      Each internal reset is the pipelined copy ANDed
from all ones fail at the first edge: the   with its pin (d5077a8). The pin's fall is timed
logic ran on its power-up state until the   over two cycles (8d7488d), with an RTL assertion
reset pipeline filled, and the credit       on the minimum low time; single-cycle it missed
assertions fired                            by 317 ps into the far slices (r09)
``rtl`` on the slice: 1,395 registers       The intake's age matrix is packed in its second
"differ" from the RTL                       index (cb38d7f). Sign-off's reader mirrored an
                                            unpacked inner dimension against synthesis, so
                                            it paired the wrong flops
``equiv`` and ``rtl`` at the top: the 12    Each block chain starts with its slice on the
slice scan inputs differ from synthesis     RTL's port pair (4b79567), and the slice's
                                            scan output gets a net of its own (39beffe)
Hold into the slice event pins -11.5 ps     ECO hold margin 30 ps; sign-off read these
at the fast corner                          pins 25 ps worse than the flow
Output hold of ``s_axil_rdata`` in shift    ``ctl_clk`` is balanced to the core registers
mode -21 ps                                 as built, since in shift mode one scan clock
                                            sets both port budgets
One pin 0.2 ps over the slew limit          ``repair_design`` in the ECO
Unread ``s_axil_*addr[1:0]``, crossings     Configuration: listed with reasons;
between ``core_clk`` and ``ctl_clk``        ``related_clocks``
Two channels of 12.30 and 12.01 um          Found by the outline check before sign-off, see
                                            r08
==========================================  ===============================================

Flat timing of r10 with the r07 slice, at the slow corner with sign-off's
extraction, found the slice clock pins at 322 to 333 ps against the 310 ps
budget, with setup +40.5 ps, hold +34.4 ps, latest register 566.3 ps and
59.0 ps of skew. The trunk was on single-width wire; r12 routes it at double
width and spacing, as the specification plans.

===================================  ==========  ==========  ==========  ==========
Figure                               r09 top     r10 top     r11 slice   r12 top
===================================  ==========  ==========  ==========  ==========
RTL                                  8d7488d     8d7488d     cb38d7f     cb38d7f
Slice views from                     r07         r07         --          r11
Clock tree: slow setup (ps)          +16.0       +19.8       --          +17.6
Hold cells after routing             4,007       4,403       --          3,947
Extracted slow setup (ps)            +44.1       +42.0       +44.7       +47.8
Extracted fast hold (ps)             +4.0        +10.4       +8.4        -14.1
After the ECO: setup / hold (ps)     +43.0/29.2  +38.6/31.0  --          +16.4/30.6
Global route overflow left           33          27          0           1,285
Router violations                    0           0           0           0
===================================  ==========  ==========  ==========  ==========

In r12 the double-width trunk brought the slice clock pins about 50 ps earlier
by the placement estimate, after the column taps had been balanced on
single-width estimates. The top's registers then came out 15 ps after the
slices' registers, which the tree roots cannot advance, so hold into the
slices fell to -14.1 ps at extraction; the ECO repaired it, at the cost of
31 ps of setup.

Flat timing of r12 with the r11 slice, at the slow corner with sign-off's
extraction, read setup +27.6 ps and hold +28.8 ps, but the slice clock pins at
334 to 359 ps, the latest register (an SRAM clock pin of ``u_slice_5``) at
611.8 ps against the 595 ps cap, and 131.8 ps of skew against 100 ps. The
flow's own extraction of the trunk tells the same story:

===========================  =============  ==========  ==========
Trunk, flow's extraction     r10            r12         r13 trial
===========================  =============  ==========  ==========
Trunk and tap buffers        BUFx12f        BUFx12f     BUFx16f
Double width and spacing     no             yes         no
Slice views                  r07            r11         r11
Global route overflow        27             1,285       1,169
Slice pins, late (ps)        280 to 294     320 to 331  335 to 346
Split net capacitance (fF)   59.6           86.3        81.5
===========================  =============  ==========  ==========

The trunk runs on M6 along the central channel in every run, at about the
same length. What changed with the r11 slice views is the crowding of the
channel (global route overflow 27 against 1,169 to 1,285), and with it the
capacitance of the trunk's nets, by 30 to 45%. The wider rule of r12 did not
pay for its own area capacitance, and larger buffers (r13, rejected) did not
help either. Keeping the trunk's neighbours away, with a spacing-only rule or
shield tracks, and clearing the channel are the next steps. r12 stands as the
top's layout of record.
