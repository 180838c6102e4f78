Runs
====

Each row is one run of the flow that decided something. Setup is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 32 ps setup uncertainty, in ps, with
ideal clocks before the tree. Hold is in ps, at the fast corner from the clock
tree on. TNS is in ps unless marked. Area is standard-cell area without fill,
taps or macros unless marked. A dash means that the stage did not produce the
figure. The RTL column names the commit of the RTL that the run used; the flow
scripts of the r02 runs were committed in 012b5ca. The r01 runs used a draft of
the slice RTL that was committed, with small changes, in 508a9a0 and 7070efa,
and the flow of a3caa6f.

=====  =====  =======  ==============  ======  =========  =====  ========  ===  ===========================  ======
Run    Level  RTL      Stage reached   WNS     TNS        Hold   Overflow  DRC  Cells / area (um2) / util.   Record
=====  =====  =======  ==============  ======  =========  =====  ========  ===  ===========================  ======
r01a   slice  draft    placement       +4.2    0          +16.8  --        --   61,866 / 8,816 / 76.0%       r01
r01b   slice  draft    placement       +41.3   0          +18.6  --        --   61,866 / 8,816 / 51.4%       r01
r01c   slice  draft    placement       +18.7   0          +21.1  --        --   60,744 / 8,724 / 51.0%       r01
r02a   slice  7070efa  clock tree      +47.9   0          +10.0  --        --   9,236 hold buffers, 54%      r02
r02b   slice  7070efa  clock tree      +33.8   0          +5.2   --        --   about 5,000 hold cells, 53%  r02
r02c   slice  7070efa  clock tree      +44.4   0          +5.2   --        --   3,950 hold cells, 53%        r02
r02d   slice  7070efa  detailed route  --      --         --     0         119  --                           r02
r02e   slice  7070efa  final           +60.3   0          +2.7   0         0    19,513 with macros, 53%      r02
r03a   top    48d0ff7  placement       -1,423  -506.6 ns  +18.4  326,054   --   32,477 / 5,676               r03
r03b   top    48d0ff7  placement       -3,782  -1,689 ns  --     --        --   same, strip fences           r03
r03c   top    48d0ff7  placement       -712    -87.8 ns   +19.6  121,365   --   trial, 24 um channel         r03
r03d   top    48d0ff7  placement       -333    -22.7 ns   +19.5  2,042     --   trial, 40 um channel         r03
r04a   top    bed74b3  placement       -1,395  -527.8 ns  --     105,133   --   31,127 / 5,446               r04
r04b   top    bed74b3  placement       -1,358  -94.8 ns   --     12,476    --   same, trial strip fences     r04
r05a   slice  eee1741  final           +66.7   0          +5.8   0         0    2,678 hold cells, 53%        r05
r05b   slice  eee1741  final           +65.0   0          +13.4  0         0    10,465 hold cells, rejected  r05
r05c   slice  eee1741  final           +65.6   0          +13.8  0         0    2,672 hold cells, 53%        r05
r06    slice  86858c8  final           +55.7   0          +11.8  0         0    3,121 hold cells, 54%        r06
r07    slice  a98a2a1  final           +38.9   0          +13.4  0         0    2,623 hold cells, 54%        r07
r08a   top    afa5ff9  clock tree      -323.9  -9.6 ns    +10.0  --        --   9,243 hold cells             r08
r08b   top    afa5ff9  clock tree      -224.6  --         +10.0  --        --   5,825 hold cells             r08
r08c   top    afa5ff9  clock tree      +12.6   0          +9.0   --        --   6,166 hold cells             r08
r08d   top    afa5ff9  ECO             +13.9   0          +14.6  297       0    4,387 hold cells, 58%        r08
r08e   top    afa5ff9  ECO             +52.4   0          +13.7  1,389     0    3,633 hold cells, 58%        r08
r09    top    8d7488d  ECO             +43.0   0          +29.2  33        0    4,007 hold cells, 58%        r09
r10    top    8d7488d  ECO             +38.6   0          +31.0  27        0    4,403 hold cells, 58%        r09
r11    slice  cb38d7f  final           +44.7   0          +8.4   0         0    54%                          r09
r12    top    cb38d7f  ECO             +16.4   0          +30.6  1,285     0    3,947 hold cells, 58%        r09
r14a   top    cb38d7f  ECO             +72.5   0          +30.1  1,267     0    3,891 hold cells, 58%        r14
r14b   top    cb38d7f  ECO             +79.3   0          +30.8  1,267     0    3,864 hold cells, 58%        r14
revb1  top    cb38d7f  rev B ECO       +16.8   0          +29.5  --        0    98 added, 42 resized, 58%    revb1
r16    slice  33b19cf  final           +38.0   0          +12.0  0         0    3,171 hold cells, 54.5%      r16
r16    top    33b19cf  ECO             +15.5   0          +30.2  --        0    14,609 ECO cells, 58%        r16
r16b   top    33b19cf  ECO             +38.0   0          +30.2  --        0    14,827 ECO cells, 58%        r16
revb2  top    33b19cf  rev B ECO       +41.8   0          +23.6  --        0    88 added, 103 resized        revb2
r17    slice  33b19cf  final           +38.0   0          +12.0  0         0    3,171 hold cells, 54.5%      r17
r17    top    33b19cf  ECO             +55.0   0          +30.5  --        0    12,970 ECO cells, 58%        r17
revb3  top    33b19cf  rev B ECO       +50.1   0          +26.4  --        0    109 added, 93 resized        revb3
r18    slice  e72a07c  final           +28.5   0          +10.8  0         0    3,234 hold cells, 53.86%     r18
r18a   top    e72a07c  ECO             +9.4    0          +0.2   923       --   ECO route: 1,480 faults      r18
r18b   top    e72a07c  ECO             +10.6   0          +22.7  45        0    20,238 ECO cells, 59%        r18
r18c   top    e72a07c  ECO             +42.8   0          +30.5  45        0    20,177 ECO cells, 59%        r18
r18d   top    e72a07c  ECO             +42.9   0          +30.6  45        0    20,191 ECO cells, 59%        r18
revb4  top    e72a07c  rev B ECO       +7.6    0          +30.6  --        0    66 added, 14 resized, 1 off  r18
r19    top    e72a07c  ECO             +41.1   0          +28.7  --        0    21,176 ECO cells, 59%        r19
r20    slice  879ab31  final           +25.6   0          +10.4  0         0    3,373 hold cells             r20
r20    top    879ab31  ECO             +40.0   0          +27.7  --        0    19,744 ECO cells             r20
r21b   top    879ab31  ECO             +46.1   0          +27.2  --        --   own taps for late gates      r21_clock
r21c   top    879ab31  ECO             +9.3    0          +25.2  --        --   free branches delayed        r21_clock
r21d   top    879ab31  ECO             +44.5   0          +22.2  --        --   gate branches balanced       r21_clock
r21e   top    879ab31  ECO             +22.2   0          +30.3  --        --   tree skew bound 20 ps        r21_clock
r22    slice  db68083  final           +38.5   0          +8.2   0         0    3,047 hold cells             r22
r22    top    db68083  ECO             +34.6   0          +28.4  --        0    19,858 ECO cells             r22
r22b   top    db68083  rev B ECO       +16.8   0          +28.6  --        0    158 of 1,500 changed         r22
r23    slice  c9f0898  final           +38.8   0          +9.8   0         0    3,930 hold cells             r23
r23    top    c9f0898  ECO             +24.6   0          +28.5  --        0    20,016 ECO cells             r23
r23b   top    c9f0898  rev B ECO       +42.4   0          +28.6  --        0    458 of 1,500 changed         r23
r24    slice  236863c  final           +25.5   0          +10.9  0         0    3,244 hold cells             r24
r24    top    236863c  ECO             +37.3   0          +28.9  --        0    19,341 ECO cells             r24
r24b   top    236863c  rev B ECO       +21.4   0          +28.2  --        0    284 of 1,500 changed         r24
r25    top    236863c  ECO             +45.2   0          +30.0  --        0    19,888 ECO cells             r25
r25b   top    236863c  rev B ECO       +21.7   0          +29.0  --        0    269 of 1,500 changed         r25
r26t1  top    236863c  ECO             +44.5   0          +29.5  --        --   trunk at x = 48 um           r26
r26t2  top    236863c  clock tree      -8.8    --         +10.0  --        --   trunk BUFx16f                r26
r26t3  top    236863c  ECO             +51.8   0          +30.4  --        --   trunk repeaters every 80 um  r26
r26t4  top    236863c  ECO             +31.2   0          +23.7  --        --   a split buffer per column    r26
r26    top    236863c  ECO             +49.6   0          +30.9  --        0    17,775 ECO cells             r26
r26b   top    236863c  rev B ECO       +33.3   0          +28.1  --        0    181 of 1,500 changed         r26
=====  =====  =======  ==============  ======  =========  =====  ========  ===  ===========================  ======

Runs revb1 and revb2 are rev B's ECO on the routed tops of runs r14b and
r16b, timed in rev B's own modes. Run r17 is the first ``make signoff`` from a
clean checkout (commit 85e78fc, RTL of 33b19cf), with the top's new clock
trunk arms and the ECO's slew repair with the scan enable free; its slice is
r16's, rebuilt the same. Run revb3 is rev B's ECO on r17, with rev B's whole
sign-off. ``runs/signoff.csv`` is written by the sign-off runs made with
``--record``, last by those of r26 at all three levels. Runs r18 and revb4 lay out
revision 3 with the new floorplans, and the release run rel1 (its own record)
rebuilt them from a clean checkout and signed off both revisions. The hold of r16 and r16b at the top is the
flow's fast-corner figure after the ECO; sign-off read r16 at -18.4 ps of
setup on three completion paths, and r16b at +23.7 ps.

Run r20 lays out revision 4 of the RTL at both levels, with the top ECO
without r19d's gate move, and runs the flat clock check on the flow's
databases. It made no sign-off run.

Run r21 tries five changes of the top's clock tree on revision 4 against the
flat clock check, none kept (``runs/r21_clock.rst``). Run r22 lays out
revision 5 before its last change (source 8 of update control) at both levels
with rev B, and records the slice sign-off of revision 4 that found the update
capacity miss.

Run r23 builds revision 5 from a clean checkout and runs the record sign-off
of each configuration (``runs/r23.rst``). Its slice and top runs wrote their
rows of ``runs/signoff.csv``, and so did its rev B run.

Run r24 lays out revision 6 (a slot scan for each bank, sends and rewinds
that ride events), with the core reset exception limited to the fall and the
top's clock aim read from the slice's own insertion, and runs the record
sign-off of each configuration on it (``runs/r24.rst``).

Run r25 lays out the top again with its register sinks clustered within 40
um and balanced tree levels (commit 668a246), on revision 6 and run r24's
slice. Its layouts were built again from an empty ``build/`` on a new
machine, which gave the same slice figures and the same top database, and it
runs the record sign-off of each configuration on them (``runs/r25.rst``).

Run r26 moves the top's clock trunk out of the distributor fence's crowded
rows (commit a719242), after four trials from the same placement (r26t1 to
r26t4), adds the slice timing bench to the slice's sign-off, and runs the
record sign-off of each configuration on revision 6 (``runs/r26.rst``).
