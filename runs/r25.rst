r25: the top's register trees clustered
========================================

Run r25 lays out the top again with its register sinks clustered within
40 um and the tree levels balanced (commit 668a246). The RTL is revision 6
(commit 236863c). The top was first laid out again from its clock tree stage
on run r24's placement, and had its record sign-off there. That machine was
then replaced, and every layout was built again from an empty ``build/`` on a
new machine, from commit aada4de (the flow of 668a246), at ``THREADS=8``. The
rebuilt slice gave run r24's figures again (setup +25.5 ps, hold +10.9 ps,
insertion 208.0 ps at the slow corner), and the rebuilt top's ECO database
was the same file as the first one (MD5 40d563af of ``eco.def``). The record
sign-off of each configuration ran on the rebuilt layouts, one at a time::

  make layout-slice THREADS=8 CORES=0-7
  make gds-top bumps-top THREADS=8 CORES=0-7
  make signoff-slice SLICE_SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record
  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=0-7
  make signoff-revb TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

Cause and fix
-------------

On sign-off's extraction of run r24 the block's latest register was clocked
at 605.2 ps, against the insertion cap of 595 ps. The late registers were the
distributor's queue entries behind their clock gates: 887 of the top's 15,659
registers stood past 585 ps, and the slices' latest register was at 593.0 ps.
The registers of one queue entry spread along 200 um of the west strip. The
tree builder gave the gated branch of entry 1 two levels, and one buffer of
the upper level drove five leaf buffers over 127 um of wire. Its farthest leaf
took 80.6 ps, with a 109 ps slew at its input after 95 um of wire::

  474.0 ^ u_distributor.g_entry[1].u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
  521.2 ^ clkbuf_1_1__f__16343_/Y (BUFx12f_ASAP7_75t_SL)
  601.9 ^ clkbuf_leaf_8__16343_/Y (BUFx8_ASAP7_75t_SL)
  605.2 ^ u_distributor.g_entry[1].value[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The register trees are now grown with sink clustering at a diameter of 40 um
and with balanced levels, so that leaf buffers stand among their registers.
Two trials on r24's placement, at 4 threads, compared this with buffers at
most 60 um apart, which put the top's mean register at 665 ps on the
placement estimate, far past the slices' 525 ps, and was dropped. The kept
trial and this run's layout at 8 threads gave the same DEF.

The flow's extraction reads the clock about 3% earlier than sign-off's. The
difference lies in the extraction of the top's wires: the trunk nets read
between 8% less and 12% more capacitance in sign-off's extraction, and the
last four trunk stages 2.3 to 4.7 ps slower each, while the slices' own trees
agree within 0.5 ps. Reading the same database as DEF or as a database, with
sign-off's via resistances, gave the router's figures again, so the
difference is in the extraction engine and not in the data.

Layout
------

==========================================  ================  ================
Figure (flow's own extraction)              r24               r25
==========================================  ================  ================
Top clock buffers (netlist ``clkbuf``)      1,746             2,602
Mean top register, tree stage               532.1 ps          524.6 ps
Mean top register after the ECO             507.0 ps          496.1 ps
Slice clock pins after the ECO              292.4 to 296.8    291.0 to 294.4
Hold cells after routing                    7,213             8,015
ECO cells added or resized                  19,341            19,888
ECO setup, slow corner                      +37.3 ps          +45.2 ps
ECO hold, fast corner                       +28.9 ps          +30.0 ps
Rev B cells changed (of 1,500)              284               269
Rev B setup / fast hold                     +21.4 / +28.2     +21.7 / +29.0
==========================================  ================  ================

Rev B's ECO added 131 cells, resized 112 and moved 26 by the flow's count
(sign-off counts 17 moved and 260 changed), removed none and added no flop.
The router gave 16 of its 2,756 clock nets new wires, which r24's did not,
and no clock sink moved by more than 0.803 ps against rev A (limit 3 ps). Its netlist is equivalent to the RTL with ``scan_en`` at 0. Its 130
descriptor pins stand on M5 at x = 769.596 to 781.980 um of the north edge.

Sign-off
--------

Each sign-off ran alone, except the slice's beside the top's layout and rev
B's ECO, and the project's CI run beside rev B's. The first top record run on
the first machine, on the same database, had ended the same way (SIGNOFF
OPEN, 28 checks passing, open only on the slice's level), with the same
figures in ``runs/signoff.csv``.

==============================  ===================================  ========
Configuration                   Verdict                              Time
==============================  ===================================  ========
Slice (``txs_slice``)           SIGNOFF OPEN, 27 checks pass,        37 min
                                mutants open
Rev B (``shuffle_txs_revb``)    SIGNOFF OPEN, 29 checks pass,        96 min
                                open on the slice's level
Top (``shuffle_txs``)           SIGNOFF OPEN, 28 checks pass,        89 min
                                open on the slice's level
==============================  ===================================  ========

==========================================  ================  ================  ================
Figure (sign-off)                           Slice             Top               Rev B
==========================================  ================  ================  ================
Setup, slow corner                          +37.2 ps          +45.2 ps          +32.9 ps
Hold, fast corner                           +10.6 ps          +28.6 ps          +26.7 ps
Clock insertion (mean), port skew           219.5 ps, 17.4    512.8 ps, 23.7    512.8 ps, 23.7
Power of the workload, typical corner       48.88 mW          313.4 mW          313.6 mW
Static drop, VDD / VSS                      0.26% / 0.27%     0.88% / 1.00%     0.88% / 1.00%
DRC on the windows drawn                    0 (79 of 391)     0 (830 of 4150)   0 (830 of 4150)
Lines / branches, own bench                 99.7% / 99.1%     99.6% / 98.5%     99.6% / 98.5%
Mutants, all / control                      76.7% / 75%       90% / 80%         90% / 80%
Mutants by the own bench                    73.3% / 65%       --                --
Events / descriptors per cycle              2.0 / 1.0         2.0 / 1.0         2.0 / 1.0
Slice updates, one busy bank                0.5               0.5               0.5
Slice updates, both banks (update_banks)    1.0               1.0               1.0
Descriptors, one slice / two slices (scan)  0.5333 / 1.0      0.5333 / 1.0      0.5333 / 1.0
==========================================  ================  ================  ================

The slice's figures are run r24's to the last digit. The top's worst setup
path is the fall of ``core_rst_n`` into ``u_distributor.ack1_ready_q``, timed
in one cycle, and its worst hold path at the fast corner runs from
``db_data[54]`` into its port register (+28.6 ps in ``func``, +27.9 ps in
``shift``). Rev B's worst setup path
runs from ``desc_ready`` to the enable of the clock gate of selector skid
entry 2, and its worst hold path at the fast corner ends at the scan input
of one descriptor output register, from its neighbour in the chain. Its ECO changed 260 cells by sign-off's count, with no
change to the logic, the clock tree or the outline (``frozen``).

Own checks
----------

======================================  ========  ================================================
Check                                   Result    Figures
======================================  ========  ================================================
SLVT share                              pass      10.21% of 537,296 cells against 32% (rev B's DEF
                                                  10.23%)
Outline and channels                    **fail**  slice utilization 54.50% against 52.0% +/- 2.0;
                                                  block 5:3, channels 11.87 and 11.74 um
Flat clock, slow corner (sign-off's     **fail**  latest register 594.3 ps against 595 ps (the
extraction)                                       calendar SRAM of slice 5), skew 77.6 ps; slice
                                                  pins 322.0 to 333.4 ps against 326 ps, four
                                                  over; setup +22.9 ps, hold +25.5 ps
Flat clock, fast corner (sign-off's     pass      setup +252.4 ps, hold +10.5 ps
extraction)
Flat clock on the flow's extraction     pass      latest register 575.7 ps (a slice 1 calendar
                                                  SRAM), skew 81.4 ps, slice pins 312.8 to
                                                  316.1 ps; slow setup +25.5 ps, hold +28.0 ps;
                                                  fast setup +270.8 ps, hold +10.9 ps
Reset paths from ``core_rst_n``         pass      sign-off's extraction, slowest: the fall into
                                                  ``u_distributor.ack1_ready_q`` +22.9 ps
                                                  (slow); the rise into the first pipeline
                                                  register +249.5 ps; hold +38.9 ps (fast)
Slice clock tree (flow's database)      pass      latest 267.3 ps, skew 32.4 ps; slow setup
                                                  +18.2 ps, hold +23.1 ps; fast hold +10.9 ps
Scan shift                              pass      12 block chains of 8,442 to 8,444 flops and the
                                                  slice's 2 chains, no mismatch
Four-state check after reset            pass      slice and top
Rev B clock sinks                       pass      0 of 15,665 sinks past the 3 ps limit, worst
                                                  +0.803 ps
Rev B equivalence, ``scan_en`` at 0     pass      proved equivalent to the RTL
Timing models against sign-off          ran       20 ports of each revision compared; the
                                                  largest difference +40.5 ps (rev B
                                                  ``db_data[0]`` input hold, fast corner), rev A
                                                  +40.3 ps (``desc_ready`` hold); no limit
======================================  ========  ================================================

The clustered register trees brought the block's latest register on
sign-off's extraction from 605.2 ps (a distributor queue entry, run r24) to
594.3 ps, a slice's calendar SRAM, so the insertion cap is met with 0.7 ps
to spare. The slice clock pins did not move (322.0 to 333.4 ps, against
321.0 to 332.1 ps in run r24), because they hang on the trunk, which this
change leaves as it was, and sign-off's extraction reads them 9 to 19 ps
later than the flow's. That miss stays listed in ``signoff/pending``.

Not run or unchecked: the release under ``--release``, DRC outside the
windows that sign-off draws, and the flat clock check of rev B on sign-off's
extraction (its clock sinks were compared with rev A's on the flow's
extraction).
