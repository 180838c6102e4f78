r14: the top's clock trunk rebuilt for the hierarchy's budgets
===============================================================

Run r12 met timing at sign-off but failed the project's flat clock check:
slice clock pins at 334 to 359 ps against 325.5 ps (310 ps with the 5% late
derate), the latest register at 611.8 ps against the 595 ps cap, and 131.8 ps
of skew against 100 ps. r14 rebuilds the trunk from the tree stage on, with
the same placement (the r12 databases up to ``place.odb``).

Cause
-----

The capture clock path of ``u_slice_0`` in r12, from sign-off's extraction at
the slow corner, showed where the time went::

     Fanout  Cap    Slew   Delay   Time   Pin
     1   17.4   16.4   19.9 1092.7 ^ clock_trunk_root/Y (BUFx16f_ASAP7_75t_SL)
     1   20.6   22.9   34.9 1127.6 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_SL)
     1   29.7   34.1   41.8 1169.4 ^ clock_trunk_2/Y (BUFx12f_ASAP7_75t_SL)
     1   36.7   38.3   52.7 1222.1 ^ clock_trunk_3/Y (BUFx12f_ASAP7_75t_SL)
     3   93.0   99.3   66.2 1288.2 ^ clock_trunk_4/Y (BUFx12f_ASAP7_75t_SL)
     2    5.3   21.7   90.6 1378.9 ^ clock_tap_0/Y (BUFx12f_ASAP7_75t_SL)

- One net from the split drove both arms, 364 um of channel, with 89 fF of
  which 66 fF was coupling to its neighbours. Its stage and the outer tap's
  took 157 ps.
- The 138 um trunk stages in the central channel carried 27 of their 35 fF as
  coupling, and took up to 53 ps.
- Under the double-width rule the router wrote every trunk segment as TAPER,
  so the wires had the default width and the default spacing.
- The tree stage balanced the top's registers on placement estimates, which
  read the slice pins at 234 to 263 ps, about 100 ps earlier than sign-off.
- The flow's own extraction gave the vias no resistance, since the technology
  LEF has none, and read the trunk about 40 ps earlier than sign-off.

Fix
---

- Each outer column gets an arm of its own from the split, with repeaters,
  and every trunk and arm stage is at most 100 um long.
- The trunk's rule doubles the spacing on M4 to M7 and keeps the default
  width. r14a kept double width on M6 and M7 as well. The router again
  tapered the M6 runs to the default rule, and the pins came out 12 ps later
  than in r14b, which is the run kept.
- The delay cells in front of the middle tap and at the register roots are
  SLVT, like the tree, instead of LVT.
- The ECO extracts the routed design with the platform's via resistance, reads
  the slice pins on the extracted trunk and aims the register roots at the
  slices' registers again (``flow/shuffle_txs/clock_eco.tcl``). In r14b it
  added one delay cell at the ``core_clk`` root and none at ``ctl_clk``.

The same path in r14b::

     1   11.0   14.1   18.4 1089.2 ^ clock_trunk_root/Y (BUFx16f_ASAP7_75t_SL)
     1   13.0   17.8   24.2 1113.5 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_SL)
     ...
     3    4.6   12.1   32.2 1268.8 ^ clock_trunk_6/Y (BUFx12f_ASAP7_75t_SL)
     1   18.0   22.2   16.4 1285.1 ^ clock_arm_0_0/Y (BUFx12f_ASAP7_75t_SL)
     1   17.7   24.0   34.0 1319.2 ^ clock_arm_0_1/Y (BUFx12f_ASAP7_75t_SL)
     2    5.2   12.6   31.7 1350.8 ^ clock_tap_0/Y (BUFx12f_ASAP7_75t_SL)

Results
-------

=========================================  ===========  ===========  ===========
Figure                                     r12          r14a         r14b
=========================================  ===========  ===========  ===========
Trunk rule                                 2x width     2x width M6  2x spacing
                                           and spacing  and M7,      M4 to M7
                                                        2x spacing
Slice pins, tree stage estimate (ps)       234 to 264   302 to 304   302 to 304
Slice pins, ECO extraction (ps)            --           297 to 301   285 to 290
Delay cells added at the roots by the ECO  --           2            1
After the ECO: slow setup / fast hold      +16.4/+30.6  +72.5/+30.1  +79.3/+30.8
Global route overflow                      1,285        1,267        1,267
Router violations                          0            0            0
Flat check, slice pins (ps, late)          334 to 359   --           321.0 to 324.8
Flat check, latest register (ps)           611.8        --           578.4
Flat check, skew (ps)                      131.8        --           49.9
Flat check, setup / hold, slow (ps)        +27.6/+28.8  --           +52.9/+28.8
Flat check, setup / hold, fast (ps)        --           --           +277.0/+7.9
Sign-off, shift-mode output hold at FF     -6.1 ps      --           met
=========================================  ===========  ===========  ===========

The flat check (``make check-clock``) ran on sign-off's netlist and
extraction of r14b from a ``--only timing`` run. Sign-off's ``slack`` found
nothing under the pending shift-mode hold row, which was removed. The ECO
figures of r14 include the via resistance and are not comparable with r12's.

Rebuild
-------

r14b was built from the r12 databases up to placement, whose scripts and
inputs had not changed. A fresh clone of the committed project (6653136),
built from synthesis to the ECO at 4 threads with the r11 slice, gave the
same ECO figures and a DEF equal to r14b's in every line but its date, in
6.5 minutes.

Still open
----------

- The slice pins meet their budget by 0.7 ps (``u_slice_0`` and ``u_slice_1``
  at 324.8 ps).
- The tree stage still balances on placement estimates, and the ECO corrects
  only in one direction: it can add delay at a root but not take any away.
- r14a was not taken to sign-off.
