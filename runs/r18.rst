r18: two events per cycle, the slice core margin, and the top laid out again
============================================================================

r18 closes the two items that r17 left listed. The sustained workload took
1.9775 events per cycle against 2.0, and the routed slice filled 54.53% of its
core against 52% and two points. Both causes were fixed in RTL and floorplan,
and the slice and the top were laid out again in a working build at 4 and 8
threads (the databases are the same at both counts).

Throughput
----------

A probe of the distributor in the workload's 4,000-cycle window counted the
cycles in which fewer than two events left the staging FIFO::

  cycles 4000, pop below 2: FIFO short 0, head waiting on a full slice queue 59
  slice 1 queue at 7 or 8 for 135 cycles, slice 4 for 35, slice 5 for 88

The slices keep up on average (each retires about 0.33 events and 0.17 scan
hits a cycle), but a slice falls behind for a few dozen cycles at a time, its
8-entry queue fills, and the FIFO's head then blocks events for every other
slice. With 16 entries no head waited over 16,000 cycles, and the deepest queue
reached 15. The window then read 1.9995, two events short, because the
staging FIFO held two more events at the window's start than at its end. The
readies had gone round a fixed turn, so a doorbell ready with no doorbell
offered lost a slot, and the FIFO swung between 2 and 4 entries. The readies
now go first to an offer that stood without ready, then to streams that were
valid (ACK before doorbell), and a tie moves the turn. In saturation every
ready meets an offer, the FIFO holds 3 or 4 events and the window reads
2.0000. The ready choices come from registers, so synthesis estimated the
latest path at +8 ps (the window compare, 42,732 cells against 31,676).

Two bench checks failed on the new RTL and were found stale against the
interface guide, not broken by it:

* The pacing run committed a new ``INIT_CWND`` as soon as its opens were
  accepted. Opens still queued in the distributor then took the new value,
  and connection 2400 opened with 228 and starved. The bench now waits until
  each connection opened before a commit has sent a descriptor. On the old
  RTL the same run had passed only by timing.
* ``check_counters`` bounded each slice's ``UPDATES`` by one every two cycles,
  the one-bank rate. Both banks issue, so the bound is one a cycle.
  Verilator's ``random`` seed 1 read 3,281 updates in 6,549 cycles.

Both fixes were seen to fail on the bad timing or bound. All twelve runs pass
under the simulator and under Verilator, with 2.0000 events and 1.0000
descriptors per cycle.

Slice utilization
-----------------

The slice outline is held by its die-area goal (170 x 221 um), and the cells
cannot shrink without shrinking the design. Of the routed slice's 11,265 um2,
scan flops take 5,089, logic 4,806, inverters 683 and hold cells 228. The core
margin was four rows (1.08 um); it is now two (0.54 um), which gives a core of
37,123 um2 against 36,705.

=============================  ===============  ===============
Routed slice                   r17              r18
=============================  ===============  ===============
Core margin                    1.08 um          0.54 um
Utilization, routed            54.53%           53.86%
Utilization, placed            53.4%            52.8%
Setup, flow's extraction       +38.0 ps         +28.5 ps
Fast hold, flow's extraction   +12.0 ps         +10.8 ps
Hold cells                     3,171            3,234
=============================  ===============  ===============

Top
---

=====  ========================  ==========  =========  ==================================
Run    Change                    Setup       Fast hold  Outcome
=====  ========================  ==========  =========  ==================================
r18a   16-entry queues           +9.4 (GR)   +0.2       ECO detailed route left 1,480
                                                        faults, extraction refused the
                                                        database
r18b   West strip 61 um          +10.6       +22.7      Clean route, hold repair stopped
                                                        at its buffer limit (18,854)
r18c   Hold repair with the      +42.8       +30.5      Clean route, 20,177 ECO cells
       setup margin
=====  ========================  ==========  =========  ==================================

Setup and hold are on the flow's extraction after the ECO, r18a's after
routing. In r18a the faults sat at x 20 to 40 um, y 250 to 300 um, where the
distributor's lanes turn from the west strip into the central channel, and
the global route had left 923 tracks of overflow there. The west strip took
12 um from the east strip, whose selector fence held 1,474 um2 of cells in
40,200 um2, and the distributor fence grew from 36 x 320 um to 48 x 400 um.
In r18b the ECO's hold repair to 30 ps put a 55 ps hold cell at the head of a
selector adder path (``g_skid[1].seq_value[0]`` to ``skid_mid_room[1][31]``)
and took it from the 50 ps target to 10.6 ps. Hold repair now keeps to the
setup margin (commit 9c9ce13).

A slack check of sign-off on r18c then failed in shift mode alone::

  FAIL  slack  fail output_hold/shift/FF: -0.007843 ns (at least 0),
        u_axil_regs.awready_q$_SDFF_PP0_/QN to s_axil_awready; 31 of 181 endpoints miss

Shift mode times every port from a core_clk register, so the AXI4-Lite
outputs, launched from the ctl_clk tree, get no common-path credit. At the
fast corner their hold is required 82 ps later than in the functional mode
(381.5 ps against 299.4 ps at ``s_axil_rdata[27]``). The ECO's hold repair now
sees a 75 ps external hold on them (a first try with 40 ps left -9.3 ps), and
run r18d, the final top of this record, reads them at +43.7 ps in the flow's
shift-mode check, with setup +42.9 ps and fast hold +30.6 ps.

Rev B
-----

The first rev B ECO on r18c stopped at -8.7 ps after its repair. Rev A's hold
repair had put a 99 ps hold cell on ``desc_ready``, where rev A's budget of
420 ps left room for it and rev B's 530 ps did not::

  530.00 1074.22 v input external delay
   99.15 1190.93 v hold33165/Y (HB3xp67_ASAP7_75t_L)
  ...    1439.58   u_selector.g_skid[1].u_gate.u_icg/ENA   -94.11 (VIOLATED)

Rev B now takes hold cells off its moved inputs before the pins move, and its
own hold repair pads them again within rev B's budget. On r18d (run revb4) it
ends at +7.6 ps of setup and 30.6 ps of fast hold on the flow's extraction, with 66 cells added,
14 resized, 2 moved and 1 removed (82 of 1,500). Weighting the setup repair
toward area (``area_per_period`` 20) gained nothing, and was not kept. Rev B's
netlist is proved equal to the RTL with ``scan_en`` at 0, and its clock sinks
lie within 0.238 ps of rev A's (0.000 ps at the slice pins).
