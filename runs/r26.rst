r26: the clock trunk out of the distributor's rows, and the slice timing bench
==============================================================================

Run r26 moves the top's clock trunk from x = 24 um to x = 12 um (commit
a719242) and adds the slice timing bench as a second extra bench of the slice
(commit 0191639). The RTL is revision 6 (commit 236863c) and the slice layout
is run r25's, untouched. The top and rev B were laid out again from the top's
floorplan, and each configuration had its record sign-off, one at a time::

  make signoff-slice SLICE_SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record
  make gds-top bumps-top THREADS=8 CORES=0-7
  make eco-revb gds-revb equiv-revb check-clock-revb THREADS=8 CORES=0-7
  make signoff-top TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  make signoff-revb TOP_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

Cause and fix: slice clock pins
-------------------------------

On sign-off's extraction of run r25 four of the six slice clock pins were
reached at up to 333.4 ps, against the budget of 310 ps (326 ps with the
derate). A stage-by-stage reading of the trunk on both extractions showed one
stage far slower than the rest: the second repeater's net took 49 ps, against
31 to 37 ps for every other 94 um stage. The router had led that net 22 um
east on M2 and M3 before it climbed to M7, because the global router found
the upper layers at x = 24 um full in the distributor fence's rows around
y = 174 um (the congestion report lists overflow at x = 28 to 34 um there)::

  clock_trunk_2_out  M2 21 um, M3 2, M4 2, M5 8, M6 8, M7 66 (run r25)
  clock_trunk_2_out  M4 7 um, M5 8, M6 27, M7 54 (run r26)

At x = 12 um, on the fence's west edge beside the ACK pin registers, every
trunk net runs on M6 and M7 with no M2 or M3 beyond pin access, and the stage
takes 36 ps.

Three other changes were tried from the same placement at 4 threads and
dropped, because each put the pins later or gained too little:

=============================================  ==============================  =========
Trial                                          Slice clock pins                Kept
=============================================  ==============================  =========
Trunk at x = 48 um, inside the fence's east    277.3 to 285.8 ps after the     no
side                                           ECO
Repeaters and taps BUFx16f, at x = 12 um       318.1 ps at the tree stage      no
                                               (304.5 ps with BUFx12f)
Repeaters every 80 um, at x = 12 um            302.0 to 305.4 ps after the     no
                                               ECO
A split buffer for each column, at x = 12 um   279.0 to 285.4 ps after the     no
                                               ECO; the arms 1.5 to 2 ps
                                               earlier, the middle column
                                               latest with a third delay cell
Trunk at x = 12 um                             277.8 to 284.2 ps after the     yes
                                               ECO
=============================================  ==============================  =========

The trial at x = 12 um and this run's layout at 8 threads gave the same
``eco.def``.

Cause and fix: slice mutants
----------------------------

The slice's "all" draw left 7 of 30 mutants in run r25, and five of them
change only the order, count or cycle of updates, or a send that no
port-level test of the top reaches. The slice timing bench
(``tests/slice/README.rst``) plans lane words to the cycle against the two
banks' decide cycles and checks what the microarchitecture guide gives
exactly for a quiet slice. On a copy of run r25's mutated slice it failed on
mutants 2, 4, 16, 18 and 91 and passed with none on. In the record run the
draws read 27 of 30 (90%) and 16 of 20 (80%), so the slice signs off.

Layout
------

==========================================  ================  ================
Figure (flow's own extraction)              r25               r26
==========================================  ================  ================
Slice clock pins, tree stage estimate       296.1 to 304.1    296.5 to 304.5
Slice clock pins after the ECO              291.0 to 294.4    277.8 to 284.2
Mean top register after the ECO             496.1 ps          499.5 ps
ECO cells added or resized                  19,888            17,775
ECO setup, slow corner                      +45.2 ps          +49.6 ps
ECO hold, fast corner                       +30.0 ps          +30.9 ps
Rev B cells changed (of 1,500)              269               181
Rev B setup / fast hold                     +21.7 / +29.0     +33.3 / +28.1
==========================================  ================  ================

The tree stage times the trunk on placement estimates, which do not see the
detour, so its figures barely move. The top's register trees now come 10.4 ps
after the slices' registers on the flow's extraction, which the ECO's root
delay cells cannot mend, within the skew budget.

Rev B's ECO added 107 cells, resized 65 and moved 9 by the flow's count,
removed none and added no flop. One of its 2,756 clock nets has new wires,
and no clock sink moved by more than 0.125 ps against rev A (limit 3 ps). Its
netlist is equivalent to the RTL with ``scan_en`` at 0. Its 130 descriptor
pins stand on M5 at x = 769.404 to 781.788 um of the north edge.

Sign-off
--------

Each sign-off ran alone, except the slice's beside the top's layout and rev
B's ECO, and the project's CI run beside rev B's.

==============================  ===================================  ========
Configuration                   Verdict                              Time
==============================  ===================================  ========
Slice (``txs_slice``)           SIGNOFF PASS, 28 checks pass         38 min
Top (``shuffle_txs``)           SIGNOFF PASS, 29 checks pass         100 min
Rev B (``shuffle_txs_revb``)    SIGNOFF PASS, 30 checks pass                         95 min
==============================  ===================================  ========

==========================================  ================  ================  ================
Figure (sign-off)                           Slice             Top               Rev B
==========================================  ================  ================  ================
Setup, slow corner                          +37.2 ps          +40.0 ps          +40.0 ps
Hold, fast corner                           +10.6 ps          +20.1 ps          +20.1 ps
Clock insertion (mean), port skew           219.5 ps, 17.4    512.2 ps, 23.4    512.2 ps, 23.4
Power of the workload, typical corner       48.88 mW          313.2 mW          313.3 mW
Static drop, VDD / VSS                      0.26% / 0.27%     0.88% / 1.03%     0.88% / 1.03%
DRC on the windows drawn                    0 (79 of 391)     0 (830 of 4150)   0 (830 of 4150)
Lines / branches, own bench                 99.7% / 99.1%     99.6% / 98.5%     99.6% / 98.5%
Mutants, all / control                      90% / 80%         90% / 80%         90% / 80%
Mutants by the own bench                    73.3% / 65%       --                --
Events / descriptors per cycle              2.0 / 1.0         2.0 / 1.0         2.0 / 1.0
==========================================  ================  ================  ================

The slice's layout and its timing, power and drop are run r24's. The top's
worst setup path runs from slice 1's ``cand_data[1]`` into the selector's
strip register, and its worst hold path at the fast corner from the AXI4-Lite
read index into a status snapshot register, the same in ``func`` and
``shift``. Both are still single-cycle paths with no exception.

Own checks
----------

======================================  ========  ================================================
Check                                   Result    Figures
======================================  ========  ================================================
SLVT share                              pass      11.08% of 535,895 cells against 32%
Outline and channels                    **fail**  slice utilization 54.50% against 52.0% +/- 2.0;
                                                  block 5:3, channels 11.87 and 11.74 um
Flat clock, slow corner (sign-off's     pass      latest register 589.7 ps against 595 ps (a
extraction)                                       distributor queue register), skew 73.5 ps;
                                                  slice pins 309.3 to 320.3 ps against 326 ps;
                                                  setup +32.1 ps, hold +25.5 ps
Flat clock, fast corner (sign-off's     pass      setup +227.7 ps, hold +10.5 ps
extraction)
Flat clock on the flow's extraction     pass      latest register 578.4 ps (the same register),
                                                  skew 78.6 ps, slice pins 298.1 to 304.6 ps;
                                                  slow setup +25.5 ps, hold +28.0 ps; fast
                                                  setup +238.2 ps, hold +10.9 ps
Reset paths from ``core_rst_n``         pass      sign-off's extraction, slowest: the fall into
                                                  ``u_distributor.ack0_ready_q`` +58.5 ps (slow);
                                                  hold +29.8 ps (fast)
Slice clock tree (flow's database)      pass      latest 267.3 ps, skew 32.4 ps; slow setup
                                                  +18.2 ps, hold +23.1 ps; fast hold +10.9 ps
Scan shift                              pass      12 block chains of 8,442 to 8,444 flops and the
                                                  slice's 2 chains, no mismatch
Four-state check after reset            pass      slice and top
Rev B clock sinks                       pass      0 of 15,665 sinks past the 3 ps limit, worst
                                                  +0.125 ps
Rev B equivalence, ``scan_en`` at 0     pass      proved equivalent to the RTL
Timing models against sign-off          not run   the table of the integration notes is run r25's
======================================  ========  ================================================

With the trunk clear of the fence, sign-off's extraction puts the slice clock
pins 12.7 to 15.3 ps earlier than in run r25, and every pin now meets its
budget. The latest register is no longer a slice's calendar SRAM but a
distributor queue register behind its clock gate, at 589.7 ps, because the
top's register trees kept their aim while the slices moved earlier. The
core reset fall, which was the slowest reset path in run r25 at +22.9 ps into
``ack1_ready_q``, reads +58.5 ps.

Not run or unchecked: the release under ``--release``, DRC outside the
windows that sign-off draws, and the flat clock check of rev B on sign-off's
extraction (its clock sinks were compared with rev A's on the flow's
extraction).
