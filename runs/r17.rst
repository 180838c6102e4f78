r17: the slice clock pins, the scan enable's slew, and make signoff end to end
==============================================================================

r17 is the first ``make signoff`` of the project from a clean checkout with an
empty ``build/``. Two causes found on the way were fixed first, in the top's
clock trunk and in its ECO, on trial layouts of the same commit in a working
build. The slice is that of r16, rebuilt bit for bit: the slice flow is the
same and gives the same database (setup +38.0 ps, hold +12.0 ps, 3,171 hold
cells on the flow's extraction).

Slice clock pins
----------------

The flat clock check of r16b failed on four slice clock pins at 323.4 to
329.2 ps against 326 ps. The trunk's stage delays, read on the flow's
extraction of the rebuilt r16b top at the slow corner, put the cause in the
arms to the outer columns. Each arm's first repeater stood 1 um from the
split and drove no wire::

  clock_trunk_6    A 202.8  Y 223.9   wire   2.3 um
  clock_arm_0_0    A 224.4  Y 241.7   wire 104.4 um
  clock_arm_0_1    A 258.9  Y 282.6   wire  92.9 um
  clock_tap_0      A 294.6  Y 316.0   wire  12.3 um
  u_slice_0/core_clk 316.8

Each arm is now cut into equal segments from the split (commit 68d88a4), so
the trunk's last repeater drives the first segment of both arms (201.7 um,
33 fF) and the arm has one repeater in place of two. The outer slice pins came
21 ps earlier on the flow's extraction. A first trial then showed a second
fault: the middle column's third delay cell overshot the outer columns by
8 ps, which made it the latest. A cell is now added only while the column is
more than one cell's delay early, and the middle column stops 8 ps before the
outer ones, within the 20 ps allowed between columns.

============================================  ===============  ===============
Slice clock pins, slow corner                 r16b             r17
============================================  ===============  ===============
Tree stage, placement estimate                302 to 307 ps    287.3 to 295.4 ps
Flat check on sign-off's extraction (326)     323.4 to 329.2   297.6 to 315.2
Latest register (595)                         580.1 ps         564.9 ps
Skew through the hierarchy (100)              47.9 ps          58.6 ps
============================================  ===============  ===============

The register trees of the top follow the slice pins, so the top's registers
came earlier too, and the latest register gained 15 ps. The skew grew by
11 ps because the slices' own registers now span a wider range of pin
arrivals (the middle column is 8 to 18 ps earlier than the outer ones).

Scan enable slew
----------------

A check of ``electrical`` and ``slack`` on the trial top failed::

  FAIL  electrical   fail slew/func/SS: 9 pins over; worst u_axil_regs.reg_gain[5]$_SDFFE_PP0P_/SE 0.3209 ns (at most 0.32)

The functional mode holds ``scan_en`` at 0, so the flow's repair saw no
transition on the enable's nets (75 ps on the same pin), while sign-off
checks slew with the enable switching (321 ps, confirmed in the flow with the
case analysis lifted). The ECO now repairs slew with ``scan_en`` free and
restores the case analysis before timing repair (commit 45c9855), which added
42 cells. ``electrical`` then passed 13 of 13 items and ``slack`` 36 of 36.

The clean run
-------------

A first ``make signoff`` on 18a57a4 was stopped after 25 minutes, when the
slew miss was found. The run of record started at 15:10 on a clean clone of
85e78fc with an empty ``build/``::

  make signoff THREADS=4 CORES=10-13 SLICE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

It took 1 hour 59 minutes of wall time and 28.4 GB of memory at most. The
slice's layout took 2 minutes, its sign-off 36 minutes beside the top's
layout (6 minutes), the top's sign-off 78 minutes and the own checks
4 minutes. make ended with status 2, because the outline check fails on the
slice's utilization, which is listed.

=====================================  ===================================================
Step                                   Result
=====================================  ===================================================
Slice sign-off                         SIGNOFF PASS, 28 checks
Top sign-off                           SIGNOFF OPEN, 28 pass, open: goals (1.9775 events per cycle, listed)
SLVT share                             8.08% of the block's cells (slice 6.90%), pass
Outline and channels                   slice 54.53% against 52% +/- 2, FAIL (listed); channels 11.87 and 11.74 um
Flat clock and timing, slow            pass: pins 297.6 to 315.2 ps, latest 564.9 ps, skew 58.6 ps, setup +43.2 ps, hold +31.9 ps
Flat timing, fast                      pass: hold +10.0 ps
Slice clock tree alone                 pass: skew 30.4 ps; hold +24.1 ps slow, +8.3 ps fast (placement wires)
Scan shift                             pass: slice 2 chains, top 12 chains of 7,882 to 7,884 flops
Four-state after reset                 pass: slice 800 cycles, top 1,544 cycles
=====================================  ===================================================

The top's flow on this commit::

  cts: slow setup -43.2 ps, hold 17.3 ps
  route: extracted slow setup 40.9 ps, hold 34.0 ps
  eco: 12970 cells added or resized
  eco: extracted slow setup 55.0 ps, hold 62.7 ps
  eco: extracted fast setup 304.4 ps, hold 30.5 ps

Sign-off figures
----------------

=========================================  ================  ================
Figure                                     r16b              r17
=========================================  ================  ================
Top setup, ``func``, slow                  +23.7 ps          +37.7 ps
Top hold, ``func``, fast                   +29.1 ps          +28.3 ps
Top output hold, ``shift``, fast           +6.8 ps           +6.0 ps
Top register arrival, slow (core / ctl)    --                509.1 / 496.1 ps
Top power, workload, typical               306.0 mW          306.1 mW
Top drop, VDD / VSS                        0.87% / 1.06%     0.87% / 1.06%
Top DRC                                    not run           0 violations
Slice setup / fast hold                    +50.2 / +9.9 ps   +50.2 / +9.9 ps
=========================================  ================  ================

The thin margin of the shift mode's output hold at the fast corner is on the
AXI4-Lite ``awready`` output, 6.0 ps. The worst setup path of the top is a
completion path from the selector to slice 1, 37.7 ps against 23.7 ps in
r16b, because the slice pins of the far columns came earlier.

Not run or open
---------------

- The throughput goal (``bench_events_per_cycle`` 1.9775 against 2.0) and the
  slice's utilization (54.53%) stay listed in ``signoff/pending``.
- DRC at both levels ran on the windows that sign-off draws (79 of 391 in
  the slice, 830 of 4,150 at the top), not on the whole die.
- Neither level was run under ``--release``.
