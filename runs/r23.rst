r23: record sign-off of revision 5 from a clean checkout
========================================================

Run r23 builds revision 5 of the RTL, as frozen at commit c9f0898, from a
clean checkout of commit 1fc6ae1 with an empty ``build/`` (linked to a cache
folder), and runs the record sign-off of all three configurations on it. It
started as ``make release`` at 00:19 UTC on 2026-12-23::

  make release THREADS=8 CORES=0-7 SIGNOFF_JOBS=14 RELEASE_FLAGS=--record

The layouts of both levels and the own checks that need no sign-off output
ran, but every sign-off run stopped at once with "SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own".
A release compares its figures with ``runs/signoff.csv``, which still held
release 1.0's figures, and sign-off refuses to write them in a release run.
The run was stopped, the release target went back to ``--release`` alone, and
the record runs followed on the same layouts::

  make signoff-slice SLICE_SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record
  make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=10-14
  make signoff-revb TOP_SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record
  make -k own-checks

The release of revision 5 is still to be run. It will compare with the
figures that these runs wrote.

Layout
------

The slice took 2 minutes and the top 5 minutes at 8 threads, beside the
project's CI run. Synthesis gave the slice 67,121 cells (14,122 flops) with an
estimated margin of 11 ps, and the top 42,732 cells with 8 ps.

==========================================  ================  ================  ================
Figure (flow's own extraction)              Slice             Top, rev A        Rev B
==========================================  ================  ================  ================
Setup after placement                       -26.4 ps          --                --
Setup, slow corner                          +38.8 ps          +24.6 ps          +42.4 ps
Hold, fast corner                           +9.8 ps           +28.5 ps          +28.6 ps
Hold cells after routing                    3,930             --                --
ECO cells added or resized                  --                20,016            458 of 1,500
Mean clock arrival at the registers         215.0 ps          508.5 ps          same sinks
==========================================  ================  ================  ================

Rev B's ECO added 93 cells, resized 332 and moved 33, removed one hold cell
from a moved input and added no flop. Its netlist is equivalent to the RTL
with ``scan_en`` at 0, and its 15,665 clock sinks lie within 0.902 ps of rev
A's (0.140 ps at the slice clock pins). The repair gave new wires to 80 of
the 1,811 clock nets whose cells it held, against 2 in run r22.

The flat clock check on the flow's extraction passes at both corners this
time: latest register 586.5 ps against 595 ps (``g_entry[54]`` of the
distributor), skew 71.2 ps, slice clock pins 311.0 to 314.5 ps with the late
derate, fast hold +9.8 ps. Run r22, on the RTL before source 8, read 602.1
ps. The trunk and the top's registers move by 15 ps between such layouts.

Rev B's ``desc_ready`` paths
----------------------------

On this layout rev B's worst path from ``desc_ready`` ends at
``u_selector.desc_data_q[97]`` with +42.8 ps on the flow's extraction, and
none of rev B's ten worst setup paths starts at the port. The input delay of
530 ps counts from the reference register, a distributor queue entry clocked
at 562.7 ps, while the capturing flop is clocked at 456.6 ps, 106 ps earlier.
The rest goes to the input buffer and its wire (72 ps), six logic stages
(224 ps, 73 ps of it in two buffers that setup repair placed in rev A and 63
ps in an ``OA332x1``), a hold cell of 36 ps on the flop's input, the setup
time (23 ps) and the uncertainty (32 ps). The ECO's setup repair reached its
margin of 50 ps on the placement estimate. The path through the selector's
skid clock gate that bound rev B in release 1.0 and in run r22 is no longer
among the worst ten.

Sign-off
--------

==============================  =============================  ========
Configuration                   Verdict                        Time
==============================  =============================  ========
Slice (``txs_slice``)           SIGNOFF OPEN, 27 checks pass,  31 min
                                mutants open
==============================  =============================  ========

===================================  ==================
Figure (sign-off)                    Slice
===================================  ==================
Setup, slow corner                   +47.4 ps
Hold, fast corner                    +11.0 ps
Clock insertion, skew at the ports   203.5 ps, 9.7 ps
Power of the workload, typical       48.45 mW
Static drop                          0.33%
DRC on the windows drawn             0 (79 of 391)
Utilization                          54.72%
Lines / branches, own bench          99.2% / 97.7%
Mutants, all / control               83.3% / 75%
Mutants by the own bench             80.0% / 65%
Update rate, hot bank                0.5000
Events per cycle                     2.0000
===================================  ==================
