r16: both levels laid out again on the revision-2 RTL
=====================================================

Revision 2 lets each control-block bank of a slice issue on its own cycle
parity, so that a slice can retire up to one update per cycle. It was made
because the top's sign-off run r14b ended OPEN on the sustained workload's
1.9843 events per cycle against 2.0. r16 lays out the slice and then the top
on the frozen RTL of 33b19cf (revision 2 and the intake's follower link fix),
with the flow scripts unchanged since r14b and 4 threads.

Throughput after the revision
-----------------------------

The bench run of the new RTL passes every run at both levels and measures
1.9775 events and 1.0000 descriptors per cycle. A probe in a local copy of the
testbench, not kept, counted the workload's 4,000-cycle window on both
versions of the RTL:

==============================================  ==============  ==============
Figure                                          Before (r14b)   Revision 2
==============================================  ==============  ==============
Events per cycle (goal 2.0)                     1.9843          1.9775
Updates issued per slice and cycle              0.49 to 0.50    0.48 to 0.49
Cycles in which the distributor's staging       44              59
FIFO waits on a full slice queue
==============================================  ==============  ==============

The slices no longer limit the rate: each issues under half an update per
cycle against a capacity of 0.5 to 1.0, and holds at most one pending event
in 89 to 92% of cycles. The loss is in the distributor. Its staging FIFO takes
at most two events per cycle, so a cycle in which its head waits for room in
a full slice queue is never made up (29 of the 59 cycles on slice 1, 24 on
slice 5, 6 on slice 4). A slice takes at most one event per cycle from the
spine, and about 0.6 per cycle in a burst with four credits held about 6.6
cycles each. A trial that returned every credit a cycle earlier gave 1.9840.
The goal stays listed in ``signoff/pending`` with this cause.

The intake fix
--------------

A unit bench aimed at a case found by reading the intake: an ACK that enters
in the cycle in which its connection's follower joins the in-flight update
took a new entry linked to that follower, and the link was never dropped. On
the revision-2 RTL the bench reached that cycle 4 times in 18 trials and
failed with 20 errors (one connection lost its ACK, another took its window).
The intake now refuses a link to an entry that is issued or joins in the same
cycle, and the bench passes.

Slice
-----

=====================================  ==================  ==================
Figure                                 r11 (cb38d7f)       r16 (33b19cf)
=====================================  ==================  ==================
Cells / registers after synthesis      66,025 / 13,486     66,940 / 13,929
Setup at placement (slow)              +11.4 ps            +44.4 ps
Mean clock arrival (slow, estimate)    214.9 ps            221.1 ps
Hold cells after routing               2,609               3,171
Setup / hold, extracted, slow          +44.7 / +29.8 ps    +38.0 / +27.7 ps
Hold, extracted, fast                  +8.4 ps             +12.0 ps
Router violations, antennas            0, 0                0, 0
Utilization of the core (own check)    53.69%              54.53%
SLVT share                             7.46%               6.90%
=====================================  ==================  ==================

The routed slice fills 54.53% of its frozen core against the 52% +/- 2 that
the outline was sized for. Registers grew by 158 um2 and hold cells by 37 um2.
A trial that sized cells for area at global route
(``repair_timing -recover_power 100`` down to 20 ps of setup slack, in
``flow/route.tcl``) resized 1,038 cells and gained 0.02 points, so it was not
kept, and the miss is listed. The slice's own checks on r16 pass otherwise:
insertion 255.6 ps at the latest sink and 30.4 ps of skew at the slow corner,
scan shift through both chains (6,964 and 6,965 flops), and the four-state
check.

Top
---

=====================================  ==================  ==================
Figure                                 r14b                r16
=====================================  ==================  ==================
Top cells after synthesis              31,670              31,676
Setup after the tree (slow)            +15.8 ps            -73.2 ps
Setup after routing, extracted         +77.6 ps            -31.2 ps
Slice clock pins before the ECO        302 to 307 ps       294.3 to 297.2 ps
Cells added or resized by the ECO      15,089              14,609
Setup / hold after the ECO, slow       +79.3 / +35.7 ps    +15.5 / +60.6 ps
Hold after the ECO, fast               +30.8 ps            +30.2 ps
Router violations, antennas            0, 0                0, 0
SLVT share of the block                8.10%               7.71%
=====================================  ==================  ==================

The top's worst paths now end at the slice's completion inputs
(``cmpl_data``), from the selector's ``cmpl_data_q`` registers, where the new
slice's views ask 24 ps of setup at the pin. The ECO closed them to +15.5 ps.
The ECO aimed the register roots at the slices' registers (515.4 ps) with two
delay cells at ``core_clk`` and one at ``ctl_clk``.

Slice sign-off
--------------

The slice's whole sign-off of r16 (``signoff run -j 5 --record``, 2 hours
beside the other runs, on the bench of commit e68f50d) gives SIGNOFF PASS,
28 checks::

  PASS  slack        36 of 36 items passed
  PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 75 %, 15 of 20
  PASS  coverage     lines 99.858 %, branches 98.928 %
  PASS  ir           drop/VDD 0.27257 % (at most 0.5)
  PASS  drc          0 violations, 41,932 stock markers
  SIGNOFF PASS txs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +50.2 ps at the slow corner and hold +9.9 ps at the fast one; the
slice's clock reaches its registers at 213.0 ps on average at the slow corner
with 30.3 ps of skew, and the workload draws 48.0 mW at the typical corner.

r16b: the top's ECO at a wider margin
-------------------------------------

The top's sign-off of r16 (every check but DRC, ``-j 5``) failed ``slack`` on
three endpoints, all of them completion paths from the selector to the far
slice::

  FAIL  slack  setup/func/SS: -0.018389 ns, u_selector.cmpl_data_q[31]$_DFF_P_/QN to u_slice_1/cmpl_data[31]; 3 of 24331 endpoints miss

The flow's ECO had read the same path at +16.7 ps. Sign-off read the launch
clock 17 ps later (554.5 against 537.2 ps), the 830 ps of buffered wire 29 ps
slower and the capture clock at the slice pin 11 ps later, with the same
setup time of 49 ps at the slice's pin. The ECO now repairs setup to 50 ps
instead of 15 ps (``eco_setup_margin``), so that this class of long paths
keeps the margin that sign-off's extraction takes. r16b reran the top from its
floorplan, since the settings file is an input of every stage, and reached
the same tree and routing as r16:

  eco: 14827 cells added or resized
  eco: extracted slow setup 38.0 ps, hold 65.6 ps
  eco: extracted fast setup 288.7 ps, hold 30.2 ps

The completion path of the miss reads +39.2 ps in the flow. The earlier run's
report also shows that ``power`` and ``ir`` at the top could not run while the
slice's own sign-off was still writing its report, because the top reads the
slice's power from it.

Top sign-off
------------

The top's sign-off of r16b ran every check but DRC (``--only`` with every
other check, ``-j 8``, 1.5 hours) and ends PARTIAL with only the listed goal
open::

  PASS  slack        36 of 36 items passed
  PASS  ir           drop/VDD 0.86771 % (at most 1.5); drop/VSS 1.0636 %
  PASS  mutants      86.667 %, 26 of 30; control 70 %, 14 of 20
  PASS  routing, lvs, levels
  OPEN  goals        fail bench_events_per_cycle: 1.9775 (at least 2) [open]
  SIGNOFF PARTIAL shuffle_txs (not signed off): 27 passed; open: goals; not run: drc, record

Setup is +23.7 ps in ``func`` at the slow corner (from ``u_slice_5`` to the
distributor's ``probe_conn``), hold +29.1 ps in ``func`` and +6.8 ps in
``shift`` at the fast corner (the AXI4-Lite ``awready`` output), against +1.7
ps in r14b. The workload draws 306.0 mW. A first run of the same checks on
r16 was killed by the kernel for lack of memory, with the slice's and rev B's
sign-off beside it.

The project's own checks on r16b, on sign-off's extraction of both levels:

=============================================  ================  ==============
Check                                          r14b              r16b
=============================================  ================  ==============
Flat setup / hold, slow                        +52.9 / +28.8 ps  +29.9 / +31.9 ps
Flat hold, fast                                +7.9 ps           +4.1 ps
Latest register (cap 595 ps)                   578.4 ps          580.1 ps
Skew through the hierarchy (at most 100 ps)    49.9 ps           47.9 ps
Slice clock pins (at most 326 ps)              321.0 to 324.8    323.4 to 329.2
Scan shift, 12 chains                          pass              pass
SLVT share of the block                        8.10%             7.71%
=============================================  ================  ==============

The slice clock pins of four slices now arrive up to 3.2 ps past their budget,
so the flat clock check fails and is listed. The trunk scripts are those of
r14b. The cause was not traced in this run.

Not run
-------

- The top's DRC on r16b, so the top's sign-off is not whole.
- ``make signoff`` from a clean checkout with an empty ``build/``.
