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

==============================  ===================================  ========
Configuration                   Verdict                              Time
==============================  ===================================  ========
Slice (``txs_slice``)           SIGNOFF OPEN, 27 checks pass,        31 min
                                mutants open
Top (``shuffle_txs``)           SIGNOFF OPEN, 28 checks pass,        91 min
                                open on the slice's level
Rev B (``shuffle_txs_revb``)    SIGNOFF OPEN, 29 checks pass,        118 min
                                open on the slice's level
==============================  ===================================  ========

The top's run overlapped the end of the slice's and the start of rev B's.
When rev B's run began beside the top's DRC, the machine's free memory fell
to 2 GB, and rev B's run was held (SIGSTOP) from 02:05 to 02:16 UTC until
the top's run had ended. Each run wrote its figures to ``runs/signoff.csv``.

==========================================  ================  ================  ================
Figure (sign-off)                           Slice             Top               Rev B
==========================================  ================  ================  ================
Setup, slow corner                          +47.4 ps          +11.6 ps          +19.5 ps
Hold, fast corner                           +11.0 ps          +24.3 ps          +26.3 ps
Clock insertion (mean), port skew           203.5 ps, 9.7 ps  528 ps, 25.8 ps    same tree
Power of the workload, typical corner       48.45 mW          310.4 mW          310.6 mW
Static drop, VDD / VSS                      0.33% / 0.28%     0.87% / 0.98%     0.87% / 0.98%
DRC on the windows drawn                    0 (79 of 391)     0 (830 of 4150)   0 (830 of 4150)
Lines / branches, own bench                 99.2% / 97.7%     99.5% / 98.2%     99.5% / 98.2%
Mutants, all / control                      83.3% / 75%       86.7% / 85%       86.7% / 85%
Mutants by the own bench                    80.0% / 65%       same              same
Update rate, hot bank                       0.5000            0.5000            0.5000
Events per cycle                            2.0000            2.0000            2.0000
==========================================  ================  ================  ================

The top's worst setup path runs from ``u_selector.cmpl_data_q[4]`` into
``u_slice_1`` (+11.6 ps), and its worst hold path from ``ack0_data[47]`` to
its pin register.

Own checks
----------

======================================  ========  ================================================
Check                                   Result    Figures
======================================  ========  ================================================
SLVT share                              pass      9.32% of 538,849 cells against 32%
Outline and channels                    **fail**  slice utilization 54.40% against 52.0% +/- 2.0;
                                                  block 5:3, channels 11.87 and 11.74 um
Flat clock, slow corner                 **fail**  latest register 603.1 ps against 595 ps, skew
                                                  76.1 ps; slice pins 319.7 to 334.7 ps against
                                                  326 ps; setup +18.3 ps, hold +28.4 ps
Flat clock, fast corner                 pass      setup +267.9 ps, hold +11.0 ps
Slice clock tree, both corners          pass      placement estimate, not a sign-off
Scan shift                              pass      2 slice chains of 7,061 flops; 12 block chains
                                                  of 8,365 and 8,366 flops, no mismatch
Four-state check after reset            pass      slice and top
Rev B clock sinks                       pass      worst +0.902 ps of 15,665 sinks, 0.140 ps at
                                                  the slice pins (flow's extraction)
Rev B equivalence, ``scan_en`` at 0     pass      proved equivalent to the RTL
Timing models against sign-off          ran       largest difference 45.1 ps (rev A) and 42.9
                                                  ps (rev B), input hold at the fast corner
======================================  ========  ================================================

The flat clock check reads sign-off's netlists and extraction. On the flow's
own extraction of the same layout it passes (586.5 ps), so sign-off reads the
clock tree about 3% later than the flow, as in release 1.0. The latest
registers are again the distributor's gated queue entries, and the slice
clock pins now miss as well. The hand-off views of both revisions were
written from these layouts (``make handoff``, 2 minutes each), and the
integration notes take their clock, pin, power and model figures from this
run.

Not run
-------

The release of revision 5 under ``--release`` was not run: it needs these
recorded figures, and its slice run would fail on the mutant score by the
own bench. DRC covered the windows that sign-off draws.
