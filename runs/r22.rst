r22: revision 5 laid out at both levels, with rev B
====================================================

Run r22 lays out revision 5 of the RTL as of commit db68083, before its
last change (source 8 of update control): deadline
inheritance and follower joins in update control and the intake, and the
insertion-buffer stall at a count of 8 with 12 buffer entries per calendar
macro. It ran in the project's build folder with 8 threads on a machine with
15 cores::

  make layout-slice THREADS=8 CORES=4-11
  make layout-top THREADS=8 CORES=4-11
  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=4-11
  make check-clock CLOCK_FROM=flow TOP_STAGE=eco THREADS=2 CORES=0-1

The slice took 1 minute 47 seconds from synthesis to its views, the top 3
minutes 46 seconds to its ECO and GDS, and rev B 1 minute 44 seconds with its
proof and sink comparison. The layouts repeat exactly at 8 threads: the
same commands on revision 4 gave the figures of run r20 to the tenth of a
picosecond.

Before the layout, a sign-off run of the slice of revision 4 (run r20's
layout, commit a379e69, ``make signoff-slice SIGNOFF_FLAGS=--record``)
passed 26 checks and failed the update capacity goal: the top testbench's
hot-slice run read 0.4794 updates per cycle against 0.5, because the stall
rule of revision 4 stalled a bank at its full rate once in six decide cycles
with an empty buffer (design review R5-6 and R6-8). Its setup slack was
+31.9 ps and its hold slack +6.4 ps at sign-off. Revision 5 changes that
rule, and this run is its first layout.

Results
-------

=====================================  ======================  ======================
Figure (flow's own extraction)         r20 (revision 4)        r22 (revision 5)
=====================================  ======================  ======================
Slice cells after synthesis            67,077 (13,938 flops)   67,565 (14,122 flops)
Slice setup after placement            +20.4 ps                -11.4 ps (target -53 ps)
Slice setup, slow corner               +25.6 ps                +38.5 ps
Slice hold, fast corner                +10.4 ps                +8.2 ps
Slice hold cells after routing         3,373                   3,047
Top ECO setup, slow corner             +40.0 ps                +34.6 ps
Top ECO hold, fast corner              +27.7 ps                +28.4 ps
Top ECO cells added or resized         19,744                  19,858
Rev B cells changed (limit 1,500)      151                     158
Rev B setup, slow corner               +26.2 ps                +16.8 ps
Rev B hold, fast corner                +30.4 ps                +28.6 ps
Rev B sinks against rev A (3 ps)       pass                    worst -0.199 ps, pass
Rev B equivalence, ``scan_en`` at 0    equivalent              equivalent
Flat clock, latest register            582.6 ps                **602.1 ps** (595 ps)
Flat clock, skew                       76.9 ps                 86.0 ps (100 ps)
Slice clock pins, late derate          301.9 to 306.6 ps       318.3 to 324.0 ps
=====================================  ======================  ======================

The flat clock check fails on revision 5. Its latest register is again one
of the distributor's gated queue entries (``g_entry[86]``), about 50 ps
(before derate) after the aim of 521.7 ps that the ECO gives the top's
registers, as in run r21. The trunk reached the slice clock pins 17 ps later
than in r20 (303.9 against 287.0 ps at the ECO stage), with the same trunk
structure and a smaller slice clock pin (2.43 fF against 3.27 fF in the slow
view), so the top's registers were aimed later by the same amount. The check
stays listed.

Rev B's worst path
------------------

Rev B's worst setup path starts at ``desc_ready`` and ends at the enable of
the selector's skid clock gate ``g_skid[1].u_gate.u_icg`` (+16.8 ps). The
input delay of 530 ps counts from the reference register, which is a
distributor queue entry clocked at 564.1 ps, while the skid gate's clock pin
is reached at 415.6 ps, so the gate captures 148 ps earlier than the
reference. The rest of the cycle goes to the input buffer and its wire
(78 ps), five logic stages (190 ps, of which 56 ps in the ``AO32x2`` that
drives 11 loads and 21 ps in a buffer that hold repair placed in rev A), the
gate's setup time (69.6 ps) and the uncertainty (32 ps). The ECO's setup
repair ran to its margin of 50 ps and stopped at +12.3 ps on the placement
estimate, so the cell changes allowed here give no more on this path. Moving
the gate's clock would break the 3 ps limit on rev B's sinks.

Not run
-------

No sign-off run of the top or of rev B on revision 5 is part of this record.
