rel1: release 1.0 run of both revisions
=======================================

rel1 is the release run of SHUFFLE-TXS. It ran on a clean checkout of commit
c72e6a8 with an empty ``build/``
(linked to a cache folder), from 21:30 UTC on 2026-12-21 to 00:05 UTC on 2026-12-22, 2 hours 34 minutes. It used the
make targets of ``make release`` one by one, with ``SIGNOFF_FLAGS=--release``,
so that rev B's preparation could start as soon as rev A's top was laid out::

  make layout-slice THREADS=4 CORES=0-3
  make -j 2 signoff-slice layout-top THREADS=4 CORES=10-13 SLICE_SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
  make signoff-top TOP_SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
  make -k own-checks THREADS=2 CORES=0-1
  make gds-revb equiv-revb check-clock-revb THREADS=4 CORES=2-5
  make signoff-revb TOP_SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--release

The top's sign-off first ran beside rev B's, at 8 and 6 jobs. At 22:01 the
machine held 48.3 GB in use and the kernel killed the top's sign-off after
its placement check. Both were stopped and run again one after the other, and
the own checks ran beside rev B's sign-off. The layouts were built once, and
every check below reads them.

Verdicts
--------

==============================  ==========================  ===============================
Level                           Verdict                     Time
==============================  ==========================  ===============================
Slice (``txs_slice``)           SIGNOFF PASS, 29 checks     23 min, beside the top's layout
Top (``shuffle_txs``)           SIGNOFF PASS, 30 checks     56 min, alone
Rev B (``shuffle_txs_revb``)    SIGNOFF PASS, 31 checks     59 min, alone
==============================  ==========================  ===============================

Every verdict compared the locked limits (``lock``) and the figures of
``runs/signoff.csv`` (``record``, within 2%), which the record runs of r18 and
revb4 wrote on the same layouts.

============================================  ================  ================  ================
Figure                                        Slice             Top               Rev B
============================================  ================  ================  ================
Setup, slow corner                            +36.7 ps          +54.2 ps          +7.1 ps
Hold, fast corner                             +12.0 ps          +28.7 ps          +28.7 ps
Shift-mode output hold, fast corner           --                +70.7 ps          +70.5 ps
Power of the workload, typical corner         47.94 mW          307.7 mW          307.9 mW
Static drop, VDD / VSS                        0.27% / 0.24%     0.87% / 1.00%     0.87% / 1.00%
DRC on the windows drawn                      0 (79 of 391)     0 (830 of 4150)   0 (830 of 4150)
Lines / branches, own bench                   99.43% / 97.59%   99.63% / 98.10%   99.63% / 98.10%
Mutants, all / control, own bench             86.7% / 70%       90% / 70%         90% / 70%
============================================  ================  ================  ================

Own checks
----------

======================================  ========  ================================================
Check                                   Result    Figures
======================================  ========  ================================================
SLVT share                              pass      6.95% of 533,446 cells against 32%
Outline and channels                    pass      slice 53.86%, block 5:3, channels 11.87 and
                                                  11.74 um
Flat clock, slow corner                 **fail**  latest register 617.8 ps against 595 ps, skew
                                                  103.0 ps against 100 ps; slice pins 310.3 to
                                                  324.4 ps against 326 ps; setup +36.6 ps, hold
                                                  +31.5 ps
Flat clock, fast corner                 pass      setup +270.0 ps, hold +9.2 ps (run by hand after
                                                  the slow corner's failure stopped the target)
Slice clock tree, both corners          pass      placement estimate, not a sign-off
Scan shift                              pass      2 slice chains; 12 block chains of 8,269 and
                                                  8,270 flops, no mismatch
Four-state check after reset            pass      slice and top
Rev B clock sinks                       pass      worst +0.238 ps of 15,665 sinks, 0.000 ps at the
                                                  slice pins
Rev B equivalence, ``scan_en`` at 0     pass      proved equivalent to the RTL
======================================  ========  ================================================

The flat clock check is the only miss of the release. Its latest register,
``u_distributor.g_entry[34].value[53]``, is reached 145 ps after the input of
its entry's clock gate on the flow's extraction (the gate 31 ps, then two
buffers of 41 and 68 ps). Revision 3 doubled the distributor's gated entries
to 96, and r17's latest register was 564.9 ps with a skew of 58.6 ps. The
check was not run on the r18 layouts before the release. The item is listed
in ``signoff/pending``.

Left out
--------

DRC ran on the windows that sign-off draws at each level, not on the whole
die. The kit has no LVS deck, so ``lvs`` traced the GDS's metal to the cells'
pins and extracted no device. SRAM timing and power rest on typical-only
views. At a release, coverage and mutants count the design's own bench
alone. The handoff views and the model comparison in the integration notes
were built from the r18 and revb4 layouts, which rel1 rebuilt unchanged
(``record`` within 2% on every figure), and were not rebuilt in rel1.
