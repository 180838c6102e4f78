r20: revision 4 laid out at both levels
=======================================

Run r20 lays out the slice and the top on revision 4 of the RTL (update
control priority for the ACK bound, see the specification's "RTL freeze"),
with the make targets ``layout-slice`` and ``eco-top`` at 8 threads, from an
empty build folder, and runs the flat clock check on the flow's own
databases (``make check-clock CLOCK_FROM=flow TOP_STAGE=eco``). No sign-off
run was made on these layouts.

The first top ECO kept the gate move of run r19d. On this layout it moved 31
of 52 late distributor gates and made the flat check worse, so the move was
taken out and the ECO was run again on the same routed database::

  eco: 31 of 52 late clock gates moved up one level
  clock: latest arrival 619.4 ps at u_distributor.g_entry[72].value[88]$_DFF_P_/CLK, against 595 ps
  clock: fast hold -11.4 ps, TNS -263.7 ps

  clock: latest arrival 582.6 ps at u_distributor.g_entry[85].value[64]$_DFF_P_/CLK, against 595 ps
  clock: skew 76.9 ps against 100 ps; earliest early-derated arrival 438.5 ps
  clock: pass

==========================================  ===============  ==============  ==============
Figure                                      rel1 (sign-off)  r20, gate move  r20
==========================================  ===============  ==============  ==============
Slice cells / flops after synthesis         66,934 / 13,929  67,077 / 13,938 same
Slice setup / fast hold, extracted          +36.7 / +12.0    +25.6 / +10.4   same
Top setup / fast hold, ECO's extraction     +54.2 / +28.7    +16.9 / -11.4   +40.0 / +27.7
Latest register, flat, slow corner          617.8 ps         619.4 ps        582.6 ps
Skew through the hierarchy                  103.0 ps         117.2 ps        76.9 ps
Slice clock pins                            310.3 to 324.4   301.8 to 306.6  301.9 to 306.6
Flat setup / hold, fast corner              +270.0 / +9.2    +294.0 / -11.4  +254.7 / +10.4
==========================================  ===============  ==============  ==============

The rel1 column is sign-off's extraction, the r20 columns the flow's, which
read the latest register 17.1 ps earlier than sign-off did in rel1. The flat
check therefore passes with 12.4 ps to spare on a reading that is not the
sign-off one, and stays listed until a release run confirms it.

Not run on these layouts: the sign-off of either level, rev B's ECO and its
equivalence, the hand-off views and the own checks other than the flat
clock check. The bench checks of both levels (``make bench-both``) ran on the
same RTL and passed, with the workload at 2.0000 events per cycle.
