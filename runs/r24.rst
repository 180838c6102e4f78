r24: revision 6, the reset exception and the top's clock aim
============================================================

Run r24 lays out revision 6 of the RTL (commit 236863c): a slot scan for each
control-block bank, and scan hits and rewinds that ride their connection's
next event update. The same layout carries two flow changes. The core reset
pin's two-cycle exception now covers only its fall through the internal-reset
ANDs, with the rise through them a false path and every other path from the
pin timed in one cycle. The top's clock-tree step and clock ECO aim the top's
registers at the slice's own mean insertion, read from the slice's views
(208.0 ps at the slow corner), in place of a fixed 220 ps.

All layouts ran at ``THREADS=8`` in one work tree, with the record sign-off
of each configuration after them::

  make route-slice layout-slice THREADS=8 CORES=4-11
  make layout-top THREADS=8 CORES=4-11
  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=7-14
  make signoff-slice SLICE_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  make signoff-revb TOP_SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

Cause and fix
-------------

The top testbench's new runs showed both faults on revision 5 (commit
f5d36d4) and pass on revision 6. With due work in both banks of one slice, one
scan held one hit for both banks, and a hit waited for its own bank's decide
cycle while the other bank's decide cycles went without one. A connection
whose own events arrived every 12 cycles or less never sent, because update
control never issued its scan hit or its rewind while an event of it was
pending, in flight or entering. Each bank now scans on its own, a hit dropped
for a pending event is owed to that event, whose update makes the send, and
the head rewind is applied at R+2 of the next update of its connection.

==========================================  ==============  ==============
Figure (top testbench, seed 1)              Revision 5      Revision 6
==========================================  ==============  ==============
Descriptors per cycle, one slice, 2 banks   0.3333          0.5333
Descriptors per cycle, two slices           0.6667          1.0000
Slice updates per cycle, both banks         0.7500          1.0000
Slice updates per cycle, one bank           0.5000          0.5000
Workload events / descriptors per cycle     2.0000 / 1.0    2.0000 / 1.0
Descriptors in 2,000 cycles of own ACKs     1               66 to 83
Descriptors after a cut, under window ACKs  0               passes (20 at
                                                            least, gaps of
                                                            96 cycles at
                                                            most)
==========================================  ==============  ==============

The update control unit bench reads a worst ACK-to-calendar figure of 24
cycles (``update``), 22 (``leader``), 21 (``doorbell``) and 22 (``scan``),
within the limit of 24, and ``chain`` still reaches 28 (listed).

The reset exception was first limited to the fall alone. Timed in one cycle,
the pin's rise through the ANDs into the slices then read -337.7 ps at the
slow corner on the flow's extraction of a trial top, and the top's repair
spent itself on it (setup -335.5 ps after the ECO). The rise cannot pass an
AND whose pipelined input is still low, so it was made a false path, with the
reset pipeline's assertion as its proof.

Layout
------

Synthesis gave the slice 67,153 cells (14,277 flops, 339 more than revision
5) with an estimated miss of 14 ps, which placement and routing recovered.

==========================================  ================  ================  ================
Figure (flow's own extraction)              Slice             Top, rev A        Rev B
==========================================  ================  ================  ================
Setup, slow corner                          +25.5 ps          +37.3 ps          +21.4 ps
Hold, fast corner                           +10.9 ps          +28.9 ps          +28.2 ps
Hold cells after routing                    3,244             7,213             --
ECO cells added or resized                  --                19,341            284 of 1,500
Mean clock arrival at the registers         208.0 ps          532.1 ps          same sinks
==========================================  ================  ================  ================

Rev B's ECO added 121 cells, resized 148 and moved 15, removed none and added
no flop, and gave no clock net new wires. Its netlist is equivalent to the RTL
with ``scan_en`` at 0, and none of its 15,665 clock sinks moves past the
3 ps limit against rev A.

The placed slice fills 53.4% of its core against the floorplan check's 53.0%
(53.2% on revision 5), and the routed estimate is 55.1%. Both stay listed.

The flat clock check on the flow's extraction of the ECO'd top passes at
both corners: latest register 587.7 ps against 595 ps (``g_entry[1]`` of the
distributor), skew 75.7 ps, slice clock pins 313.5 to 317.7 ps against 326
ps, slow setup +25.5 ps and fast hold +10.9 ps. Every path from
``core_rst_n`` meets: the rise into the first pipeline register +314.5 ps,
the fall into the configuration copy's clock gate enable +103.3 ps (slow).

Sign-off
--------

The first attempt ran the three sign-offs side by side, with the project's
CI beside them. The kernel's out-of-memory killer ended the top's run after
four minutes, rev B's run twice (once by a hang-up signal when a memory guard
paused it, once at 17.6 GB), and one routing tile of the slice's run, whose
``routing`` check then failed as a crash. Each configuration was then signed
off again with no other sign-off beside it, except the end of the slice's run
beside the start of the top's.

==============================  ===================================  ========
Configuration                   Verdict                              Time
==============================  ===================================  ========
Slice (``txs_slice``)           SIGNOFF OPEN, 27 checks pass,        30 min
                                mutants open
Top (``shuffle_txs``)           SIGNOFF OPEN, 28 checks pass,        110 min
                                open on the slice's level
Rev B (``shuffle_txs_revb``)    not run whole; its timing checks     24 min
                                (``--only frozen,parasitics,
                                electrical,slack,corners,clocks``)
                                PARTIAL, 6 pass
==============================  ===================================  ========

The top's last 35 minutes ran beside the project's CI run. Rev B's whole
sign-off was left out for time, after its two killed runs. The slice's and
the top's runs wrote their rows of ``runs/signoff.csv``, and rev B's rows are
still those of run r23.

==========================================  ================  ================  ================
Figure (sign-off)                           Slice             Top               Rev B
==========================================  ================  ================  ================
Setup, slow corner                          +37.2 ps          +43.6 ps          +38.5 ps
Hold, fast corner                           +10.6 ps          +21.7 ps          +21.7 ps
Clock insertion (mean), port skew           219.5 ps, 17.4    525.0 ps, 25.6    525.0 ps, 25.3
Power of the workload, typical corner       48.88 mW          313.0 mW          not run
Static drop, VDD / VSS                      0.26% / 0.27%     0.88% / 0.99%     not run
DRC on the windows drawn                    0 (79 of 391)     0 (830 of 4150)   not run
Lines / branches, own bench                 99.3% / 98.1%     99.6% / 98.5%     not run
Mutants, all / control                      76.7% / 75%       90% / 80%         not run
Mutants by the own bench                    73.3% / 65%       --                not run
Update rate, hot bank                       0.5000            0.5000            --
Events per cycle                            2.0000            2.0000            --
==========================================  ================  ================  ================

The slice's survivors are listed in ``signoff/pending``. Two are new with
revision 6: the outstanding mask of one connection in the calendar's ready
bits, whose hit the scan now drops a cycle later, and a send that rides a
``close`` doorbell, which no bench run makes. Rev B's worst setup path runs
from ``desc_ready`` to the enable of a selector skid clock gate.

Own checks
----------

======================================  ========  ================================================
Check                                   Result    Figures
======================================  ========  ================================================
SLVT share                              pass      10.54% of 531,813 cells against 32%
Outline and channels                    **fail**  slice utilization 54.50% against 52.0% +/- 2.0;
                                                  block 5:3, channels 11.87 and 11.74 um
Flat clock, slow corner                 **fail**  latest register 605.2 ps against 595 ps, skew
                                                  72.8 ps; slice pins 321.0 to 332.1 ps against
                                                  326 ps; setup +32.1 ps, hold +25.5 ps
Flat clock, fast corner                 pass      setup +254.5 ps, hold +10.5 ps
Reset paths from ``core_rst_n``         pass      slowest: fall into the copy clock gate enable
                                                  +100.3 ps (slow); rise into the first pipeline
                                                  register +316.2 ps
Scan shift                              pass      12 block chains of 8,442 to 8,444 flops, no
                                                  mismatch
Four-state check after reset            pass      slice and top
Rev B clock sinks                       pass      0 of 15,665 sinks past the 3 ps limit
Rev B equivalence, ``scan_en`` at 0     pass      proved equivalent to the RTL
Timing models against sign-off          **fail**  rev A largest difference +44.5 ps (input hold,
                                                  fast corner), then no sign-off figure for
                                                  ``s_axil_wvalid`` hold; rev B not compared
======================================  ========  ================================================

The flat clock check reads sign-off's netlists and extraction. On the flow's
own extraction of the same layout it passes (587.7 ps), so sign-off still
reads the tree about 3% later than the flow. The new aim brought the top's
registers in by the difference between 220 ps and the slice's 208.0 ps, and
sign-off reads the slice's own insertion as 219.5 ps, so the slice pins on
its extraction barely moved (321.0 to 332.1 ps against 319.7 to 334.7 ps in
run r23), and the latest register moved from 603.1 to 605.2 ps.

Not run or unchecked: rev B's whole sign-off (lock, design, bench,
coverage, mutants, gate simulation, equivalence, structure, routing, DRC,
power and drop), the rev B model comparison, and the release under
``--release``.

