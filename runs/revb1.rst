revb1: the rev B I/O ECO on rev A's run r14b
=============================================

Rev B moves the descriptor interface from the north end of the east edge to
the east half of the north edge and tightens two port budgets (ACK 400 to
560 ps, descriptors 420 to 530 ps, in modes ``func_revb`` and
``shift_revb``). revb1 ran ``make eco-revb`` (``flow/eco_revb.tcl``) on the
routed top of run r14b, the RTL of cb38d7f and the r11 slice, with 6 threads.
The whole ECO took one to two minutes.

Cause
-----

Under rev B's budgets rev A's own layout already missed setup by 30.6 ps at
the slow corner on the flow's extraction, on the paths from ``desc_ready`` to
the load enables of the descriptor output registers and the skid buffer's
clock gates. Rev A's hold repair had put three hold cells at the front of
that path. The 130 pins were then moved by query to the north edge, above the
descriptor output registers, on M5 at rev A's pitch of 0.096 um and in rev
A's order, and their nets were routed again. The new wire from the pin to
the port buffer, which stays at the old pin, took ``desc_ready`` to
-60.7 ps::

  revb: rev A slow setup -30.6 ps, hold 35.7 ps
  revb: 130 pins moved from M4 on the east edge to M5 on the north edge, x 768.780 to 781.164 um, pitch 0.096 um
  revb: pins moved slow setup -60.7 ps, hold 35.7 ps
  revb: pins moved setup TNS -1821.0 ps, hold TNS 0.0 ps

The descriptor output nets, which now run from the port buffers at the old
pins to the north edge, broke the slew limit on 44 nets and the router's edge
rule for nets over the slices on 54.

Fix
---

- Slew repair added 98 buffers, all on the descriptor output nets, and
  resized their drivers.
- Setup repair, with the clock tree held and no cell moves, resized 19 cells
  on the ``desc_ready`` paths (among them the port buffer to ``BUFx12f``,
  the hold cells to plain buffers, and the fanout buffers and gates before
  the enables) and reached +16.1 ps on the wires at hand, judged before
  detailed routing. The two repairs resized 42 cells in all, one flop
  (``u_selector.desc_data_q[59]``) among them.
- A first run let hold repair pad every end near its 30 ps margin, as the
  router does by default. It added 867 hold buffers to ends that rev A had
  already closed, for 1,680 changed cells against the limit of 1,500. Hold
  repair now pads only the ends that miss the margin, and none did.
- Only new and resized cells could move in legalization. Five resized cells
  moved by a row or turned, which sign-off's ``frozen`` check counts as moved.

The repair's worst path after routing and extraction, from ``setup.rpt``::

     1   14.74   46.42   15.40 1087.47 v desc_ready (in)
     1    0.65   12.11   40.25 1127.72 v hold16316/Y (BUFx2_ASAP7_75t_SL)
     1    2.46   14.89   22.28 1150.00 v hold39302/Y (BUFx2_ASAP7_75t_SL)
     1    9.45   14.26   19.11 1169.11 v input12560/Y (BUFx12f_ASAP7_75t_SL)
     ...
                                 16.83   slack (MET)

Results
-------

Slack is in ps, at the slow corner for setup and the fast corner for hold,
each revision in its own modes. "Flow" is the ECO's own extraction in the
functional mode.

============================================  ===============  ===============
Figure                                        r14b (rev A)     revb1 (rev B)
============================================  ===============  ===============
Descriptor pins                               east, M4         north, M5
Cells added / resized / moved / removed       --               98 / 42 / 5 / 0
Flops added                                   --               0
Nets routed again                             --               288
Clock nets with new wires                     --               0 of 1,014
Flow: setup / hold                            +79.3 / +30.8    +16.8 / +29.5
Sign-off ``slack``, functional: setup / hold  +74.2 / +22.9    +18.3 / +22.9
Sign-off ``slack``, shift: setup / hold       +8,078.6 / +1.7  +8,078.6 / +1.7
Worst clock sink difference (late or early)   --               0.26 ps
Worst difference at the slice clock pins      --               0.00 ps
Router violations                             0                0
============================================  ===============  ===============

The cell counts are sign-off's (``frozen``). The ECO's own count gives the
same, and counts fill apart: 1,402 fill and decap cells changed around the
new cells.

Checks
------

- ``make equiv-revb``: the netlist of revb1 is proved equal to the
  unchanged RTL with ``scan_en`` held at 0 (21 s). Sign-off's ``equiv`` and
  ``rtl`` pass too, in the ``--only logic`` run.
- ``make check-clock-revb``: 11,030 sinks (the top's registers and the six
  slice clock pins) at the slow corner on each revision's own extraction,
  worst difference 0.26 ps at ``u_selector.g_skid[4].seq_value[1]``, against
  3 ps. On sign-off's extraction of both revisions (``REV_A_SPEF`` and
  ``REV_B_SPEF`` pointed at the ``SS.spef`` of each run) the worst is 0.43 ps
  at the same register, and the slice clock pins do not move.
- Sign-off, group by group with ``--only``: see below.

Sign-off
--------

Rev B's sign-off ran group by group with ``--only``, each into its own
folder under ``build/signoff/``, with ``signoff/shuffle_txs_revb.toml``:

=========================================  =====================================================
Run (``--only``)                           Result
=========================================  =====================================================
``logic``                                  size, structure, equiv, crossings, rtl and frozen pass
``timing``                                 all eight checks pass
``layout``                                 placement, macros, grid, routing, power and ir pass;
                                           antenna is not applicable
``lvs``                                    passes
``function``                               design, bench, coverage, gatesim and mutants pass
                                           (26 of 30 and 17 of 20 caught)
``project``                                lock and levels pass
``goals,frozen,bench,placement,record``    goals and record fail (below)
``drc``                                    not run (stopped before its first window)
=========================================  =====================================================

Some lines of the reports::

  PASS  frozen       3 of 3 items passed
  figures: cells_added=98 cells_removed=0 cells_resized=42 cells_moved=5 nets_rerouted=288
  PASS  slack        36 of 36 items passed
  figures: setup_slack_func_revb_SS_ns=0.018292 hold_slack_func_revb_FF_ns=0.02294 hold_slack_shift_revb_FF_ns=0.001684
  drop/VDD  0.86257 % (at most 1.5), 6.04 mV at u_slice_3 (315.688, 131.003)
  drop/VSS  1.0569 % (at most 1.5), 7.4 mV at u_slice_3 (315.688, 131.387)
  FAIL  goals        3 of 4 items passed
          fail bench_events_per_cycle: 1.9843 (at least 2)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for shuffle_txs_revb: run once with --record, and commit it

The goal ``eco_cells_changed`` (cells added, resized and moved) is 145
against at most 1,500, and ``eco_cells_removed`` is recorded at 0. The
worst setup path in ``func_revb`` runs from ``desc_ready`` to the clock gate
of a skid-buffer entry (``u_selector.g_skid[5].u_gate.u_icg/ENA``). The
thinnest hold is rev A's, an AXI4-Lite output in shift mode at the fast
corner.

Not run or open
---------------

- No whole sign-off run of rev B has been made, so rev B is not signed off.
  ``drc`` was started alone with ``-j 5`` once the other groups had run, and
  stopped after 20 minutes, before its first window, when another level's
  DRC started on the same machine. A top's DRC needs 20 to 30 GB and about
  830 windows of 2 to 3 minutes on one core, about six hours on five cores,
  so it could not have ended within this work either. The GDS of rev B has
  therefore not been checked against the kit's rules.
- ``goals`` fails on the throughput goal, 1.9843 events per cycle against
  2.0. The RTL is rev A's, whose run lists the same figure in
  ``signoff/pending`` under ``shuffle_txs``. That row does not cover the name
  ``shuffle_txs_revb``, so rev B needs a row of its own.
- ``record`` fails because ``runs/signoff.csv`` has no row for
  ``shuffle_txs_revb``. A whole run with ``--record`` writes one.
- ``frozen`` keeps the logic, the clock tree and the outline. It counts
  nets rerouted but does not hold the clock wires, which the ECO compares
  itself (0 of 1,014 clock nets changed) and which ``make check-clock-revb``
  times.
- The equivalence proofs hold ``scan_en`` at 0. The scan chains were
  simulated instead, on rev B's netlist: ``make scan-sim-top
  TOP_STAGE=../shuffle_txs_revb/final`` shifted all 12 chains with no
  mismatch.
- The flat clock check ran on rev B with sign-off's netlist and extraction
  (``make check-clock`` with ``SIGNOFF_OUT`` pointed at a folder that links
  the rev B timing run as ``shuffle_txs``): latest register 578.4 ps, skew
  49.9 ps, slice clock pins 321.0 to 324.8 ps, as in r14b. The check reads
  rev A's functional constraints, so its flat setup (+52.9 ps slow) and hold
  (+7.9 ps fast) are under rev A's port budgets.

Note on the build folder
------------------------

The second ECO run was started with ``make -o`` on rev A's ``eco.odb``, which
did not stop make from remaking the stages behind it: rev A's floorplan,
power grid, scan, placement and clock tree stages ran again in the build
folder, because their stamps named the folder of r14b. The routed and ECO
databases of r14b were not touched, and the earlier stages were restored
from r14b's own copies. The rev B targets now hash rev A's database instead
of depending on it.
