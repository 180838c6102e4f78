r19: late clock gates of the distributor fed from higher in the tree
=====================================================================

The flat clock check of rel1 missed at the slow corner, with the latest register at 617.8 ps against
595 ps and the skew at 103.0 ps against 100 ps. The latest registers belong to the distributor's
gated queue entries. Each entry has one clock gate for 94 flops, and its flops are spread over
300 um of the west strip (``g_entry[34]`` from y 104 to 414 um), because each bit is placed beside
the same bit of the other entries. The tree builder reached them from the gate through two levels
of buffers on long wires, and balanced that tail on placement estimates. Extraction read the far
end of the tail 26 ps later than the estimate, while the near end came earlier, so the entries'
registers spread from 527 to 601 ps on the flow's extraction against 546 to 573 ps at the tree
stage::

  clkbuf_leaf_23_core_clk/Y (BUFx6f_ASAP7_75t_SL)         35.67  431.55
  u_distributor.g_entry[34].u_gate.u_icg/GCLK (ICGx8DC)   37.06  468.60
  clkbuf_1_0__f__16310_/Y (BUFx12f_ASAP7_75t_SL)          46.54  515.14
  clkbuf_leaf_0__16310_/Y (BUFx12f_ASAP7_75t_SL)          78.84  593.98
  u_distributor.g_entry[34].value[53]$_DFF_P_/CLK          6.68  600.67

The ECO now reads each gate's registers on the extracted wires. A gate whose latest register is
more than a quarter of the register skew (10 ps) after every ungated register of the top is fed
from the input of its leaf buffer, which takes 22 to 32 ps off all its registers, as long as its
earliest register then stays within 10 ps of the ungated ones. The moves are chosen before any is
made, latest first, and each upper net takes one gate at most. Six of 34 late gates moved
(``g_entry[34]``, ``[36]``, ``[60]``, ``[10]``, ``[83]`` and ``[74]``). The tree stage is unchanged.

Runs
----

All figures are from the flow's own databases (``make check-clock CLOCK_FROM=flow``), with the
routed slice of the same build. The flat check reads the top at the tree stage with its wires
estimated from the placement, and the routed top with the flow's extraction.

=====  ==========================================  ==========  =======  =================
Run    Change                                      Latest      Skew     Outcome
=====  ==========================================  ==========  =======  =================
r19a   none (the layout as built, as r18d)        600.7 ps    88.5 ps  fails insertion
r19b   every late gate moved, each timed after     657.0 ps    158.0    upper nets loaded,
       the moves before it                                              setup -8.0 ps
r19c   tree buffers at most 50 um apart            --          --       latency 676 ps at
                                                                        the tree stage
r19d   moves chosen first, one gate a net          579.3 ps    67.1 ps  pass
r19e   as r19d, two gates a net                    581.4 ps    68.6 ps  pass, not kept
=====  ==========================================  ==========  =======  =================

Before and after
----------------

===============================  ===============  ===============  ===============
Figure                           Tree stage       r19a, routed     r19d, routed
===============================  ===============  ===============  ===============
Latest register, slow            577.3 ps         600.7 ps         579.3 ps
Skew, slow                       57.0 ps          88.5 ps          67.1 ps
Slice clock pins, slow           313.8 to 322.0   305.7 to 310.6   305.8 to 310.7
Flat setup, slow                 -117.7 ps        +28.5 ps         +28.5 ps
Flat hold, slow                  +20.2 ps         +32.2 ps         +32.2 ps
Flat setup, fast                 +161.3 ps        +282.9 ps        +270.4 ps
Flat hold, fast                  +9.9 ps          +10.8 ps         +10.8 ps
Top setup, ECO extraction        --               +42.9 ps         +41.1 ps
Top hold, fast, ECO extraction   --               +30.6 ps         +28.7 ps
===============================  ===============  ===============  ===============

The tree stage's setup is before the routing repair and the ECO, as in earlier runs. The latest
register of r19d is ``g_entry[63].value[54]``, whose gate was a candidate but was left in place
because its upper net had already taken a later gate. The flat check's fast hold of +10.8 ps is a slice path and did not
change.

With ``INSERTION_LIMIT=560`` on the command line the slow corner failed on insertion, the fast
corner still ran and passed, and ``make check-clock`` exited with an error.

Not checked
-----------

No sign-off run was made. In rel1 sign-off read the latest register 17.1 ps later and the skew
14.5 ps wider than the flow's extraction of the same layout, so r19d leaves 15.7 ps against
595 ps, which may not be enough there. The ECO's fast hold of +28.7 ps is under its 30 ps aim. The
moved gates were not proved equal to the RTL again (they keep their enable and their registers),
and rev B was not rebuilt on r19d.
