SHUFFLE-TXS integration notes
=============================

SHUFFLE-TXS is delivered as a hardened block for the chip top: a GDS, a LEF
abstract, a Liberty timing model for each corner, the netlist, its parasitics
and the SDC of each mode. This guide gives what you need to place it, clock
it, feed it and time it.

Outline and pins
----------------

The block is a 5:3 rectangle of 823 x 494 um, frozen with the RTL (see the
specification's "RTL freeze"). Pins are on these edges:

=========================  ===================================================
Interface                  Edge
=========================  ===================================================
``ack0_*``, ``ack1_*``     West
``db_*``                   West
``desc_*`` (rev A)         East, at its north end
``desc_*`` (rev B)         North, east half
``s_axil_*``               South
``scan_*``                 South
Clocks and resets          Southwest corner
=========================  ===================================================

Signal routing inside the block uses M1 to M7. M8 and M9 carry power.

Clocks
------

``core_clk`` comes from the MAC clock region and enters at the southwest
corner. ``ctl_clk`` must be ``core_clk`` divided by two, rising with every
other rising edge of ``core_clk``, and is timed with it as one synchronous
family. Balance neighbouring logic to the block's insertion delay, which is
budgeted at 595 ps at the slow corner, with at most 100 ps of skew through the
hierarchy. The port budgets of the interface assume that balance. The top's
registers are clocked at a mean of 530 ps (``core_clk``) and 500 ps
(``ctl_clk``) at the slow corner by sign-off's own measure (release run
rel1), 369 ps and 309 ps at the fast corner, and the ports are timed against
that mean. Across the hierarchy, with every slice's own parasitics, the
latest register is clocked at 617.8 ps and the skew is 103.0 ps at the slow
corner with the 5% late derate, so the block misses its insertion and skew
budgets by 23 ps and 3 ps (the project's flat clock check in rel1). The
latest registers are the distributor's queue entries, each reached 145 ps
after the input of its entry's clock gate. This miss is open.
Each slice's clock pin is reached at 310 to 324 ps with the derate, against a
budget of 310 ps (326 ps with the derate), and the slice adds a mean of
206 ps to its registers.

Port budgets
------------

===============================  ===========  ===========
Interface                        Rev A (ps)   Rev B (ps)
===============================  ===========  ===========
ACK inputs                       400          560
Doorbell inputs                  450          450
Descriptor outputs               420          530
AXI4-Lite, each way              960          960
Resets and scan                  450          450
===============================  ===========  ===========

Each figure is the delay outside the block, counted from the mean clock
arrival at the block's port registers. Ports are driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous to their
clocks, with 450 ps of input budget each. Drive each from a register of its
own clock. The fall of ``core_rst_n`` is timed over two ``core_clk`` cycles
(a multicycle path of 2 from the port), because each internal reset is its
pipelined copy ANDed with the pin, so the pin's fall fans out to every
register of the top and the six slices. Hold ``core_rst_n`` low for at least
4 ``core_clk`` cycles. The block's reset pipeline asserts on a release after
fewer than 3, so a register that sees the fall one cycle late is still
reset. The release cannot pass the AND, whose pipelined input is still low,
so it needs only the single-cycle budget. ``ctl_rst_n`` is timed in one
``ctl_clk`` cycle. At power-up, release ``core_rst_n`` no earlier than
``ctl_rst_n``, as the interface guide describes.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. The LEF
abstract gives both as pins on the M8 and M9 straps and leaves those two
layers free of obstructions, so that the chip can join them there. Feed them
from the chip's bumps. The static drop budget of 2% for each rail is split as
1.5% at the top level and 0.5% inside each slice, because the two drops add.
The top's figure assumes feed points at bumps on a 50 um pitch for each rail,
five points on M9 under each 16 um pad. A coarser bump pitch must be checked
again at the chip level.

Sign-off computes power from the bench's sustained workload run
(``+test=workload``, 937.5 MHz, typical corner) on the final netlist with its
parasitics, and the static drop at that power. The SRAMs are taken at 3 mW
for each ``fakeram_256x128`` and 2 mW for each ``fakeram7_64x256``, because
their views carry no power.

=========================  ==========  =================
Figure                     Slice       Top with 6 slices
=========================  ==========  =================
Power of the workload      47.9 mW     307.7 mW
Static drop on ``VDD``     0.27%       0.87%
Static drop on ``VSS``     0.24%       1.00%
Limit on each rail         0.5%        1.5%
=========================  ==========  =================

The figures are from the sign-off runs of the slice and the top in the
release run rel1. The top's power counts the six slices. Rev B's workload
power is 307.9 mW (run revb4).

SRAM views
----------

The SRAMs have typical-corner Liberty views only. Sign-off times every path
that starts or ends at an SRAM pin from those views, derated by 10% at the
slow corner, so the slack of those paths, the clock insertion to the SRAM
clock pins and the power and drop of the SRAMs are estimates. The slice's
worst hold path at the fast corner (+12.0 ps in run rel1) ends at a
control-block SRAM's data input, so that figure is an estimate too. The top's
worst setup and hold paths do not touch an SRAM.

Test
----

There are ``2 * NUM_SLICES`` scan chains, 12 in the delivered block, each
with its own ``scan_in`` and ``scan_out`` bit and a shared ``scan_en``. In
shift mode the tester drives ``scan_clk`` (10 ns) on both clock ports.

Rev B
-----

Rev B is the same block with the descriptor interface moved to the north
edge, for the segment builder's place in the rev B chip floorplan. It is an
ECO on the routed rev A top (``make eco-revb``), so the RTL, the slices, the
clock tree and the outline are rev A's. Only the 130 descriptor pins
(``desc_valid``, ``desc_ready`` and ``desc_data[127:0]``) move, and every
other pin keeps its rev A place. Inside the block the ECO adds buffers on the
descriptor outputs, resizes cells on those outputs and on the paths from
``desc_ready``, takes off the hold cell that rev A put on ``desc_ready``, and
adds no flop. The paths from ``desc_ready`` keep the least setup slack of rev
B, +7.1 ps by sign-off in run revb4, so a chip that drives ``desc_ready``
later than the 530 ps budget allows will miss there first.

The pins keep rev A's pitch and order. Both revisions place them
counterclockwise round the die, so the group's first pin (``desc_valid``) is
the southernmost in rev A and the easternmost in rev B. The ECO places the
group above the descriptor output registers, and the pin placer places rev
A's group within its edge span, so the pins of both revisions can move from
one layout to the next. The figures below are pin centres from run r23.

==================  ===============================  ===============================
Item                Rev A                            Rev B
==================  ===============================  ===============================
Edge                East (x = 823 um)                North (y = 494 um)
Layer               M4                               M5
Pitch               0.096 um                         0.096 um
``desc_valid``      y = 372.924 um                   x = 782.124 um
``desc_ready``      y = 373.020 um                   x = 782.028 um
``desc_data[127]``  y = 373.116 um                   x = 781.932 um
``desc_data[0]``    y = 385.308 um                   x = 769.740 um
==================  ===============================  ===============================

Each revision is timed in modes of its own. Rev B keeps rev A's rule for the
shift mode, in which every port keeps its functional budget with 450 ps as
the least. The budgets in ps of the interfaces that change are:

==================================  ======  ======  ===========  ============
Interface                           func    shift   func_revb    shift_revb
==================================  ======  ======  ===========  ============
ACK inputs and ``ack*_ready``       400     450     560          560
Descriptor outputs, ``desc_ready``  420     450     530          530
==================================  ======  ======  ===========  ============

The other interfaces keep their budgets in every mode.

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their routed
databases, ``build/handoff/rev_a`` from rev A's top and
``build/handoff/rev_b`` from rev B's. Build both revisions first, because the
views never rebuild a layout.

===========================  ==================================================
File                         Contents
===========================  ==================================================
``shuffle_txs.gds``          The block with the slices' layout merged in
``shuffle_txs.lef``          Abstract: signal pins, M1 to M7 closed over the
                             die, and the M8 and M9 supply straps as ``VDD``
                             and ``VSS`` pins
``shuffle_txs_slow.lib``     Timing model at the slow corner
``shuffle_txs_fast.lib``     Timing model at the fast corner
``shuffle_txs.slow.spef``    Parasitics extracted for the slow corner
``shuffle_txs.fast.spef``    Parasitics extracted for the fast corner
``shuffle_txs.v``            Netlist without fill and decap cells
``shuffle_txs.MODE.sdc``     Constraints of each mode as the timer reads them
===========================  ==================================================

Each model is written in a session with one corner loaded, from the
functional constraints without their port drivers, so that no driving cell
on the clock port is counted into the model's arcs. Your top must set its own
drivers. The SDC files keep the drivers and give each port delay against
the register clock pin nearest the mean clock arrival (``-reference_pin``),
which is how the block's constraints count their port budgets.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics.

Timing models against sign-off
------------------------------

``make check-models`` reads each revision's models in a wrapper, gives a few
ports of each interface the same budgets, drivers and loads as the block's
sign-off, counts the port delays from sign-off's reference clock arrival
(530.1 ps for ``core_clk`` and 500.1 ps for ``ctl_clk`` at the slow corner,
369.0 ps and 309.4 ps at the fast one), and sets the model's slack beside
sign-off's own. The figures below are in ps, setup at the slow corner and
hold at the fast corner, from the sign-off timing of the record runs of r18
(rev A) and revb4 (rev B) and the views that ``make handoff`` wrote from the
same layouts. Sign-off's table keeps the worst path of each register only, so
each port is one whose own path binds at its register.

====================  =====  ========  =======  ========  =======
Port                  Check  Rev A     Rev A    Rev B     Rev B
                             sign-off  model    sign-off  model
====================  =====  ========  =======  ========  =======
``ack0_data[0]``      setup  281.1     296.7    121.1     136.7
``ack1_data[95]``     setup  280.2     297.4    120.2     137.4
``ack0_ready``        setup  428.5     444.6    268.5     284.6
``db_data[0]``        setup  227.2     242.6    227.2     242.6
``db_ready``          setup  315.2     329.6    315.2     329.6
``desc_ready``        setup  67.9      82.4     7.1       18.6
``desc_valid``        setup  353.9     375.2    180.6     206.6
``desc_data[0]``      setup  389.2     410.2    230.8     255.8
``s_axil_wvalid``     setup  695.3     725.8    695.3     725.8
``s_axil_rdata[0]``   setup  796.4     796.8    796.4     796.8
``ack0_data[0]``      hold   46.7      93.0     46.7      93.0
``ack1_data[95]``     hold   49.5      94.6     49.5      94.6
``ack0_ready``        hold   81.1      61.3     81.1      61.3
``db_data[0]``        hold   49.1      95.5     49.1      95.5
``db_ready``          hold   109.7     93.6     109.7     93.6
``desc_ready``        hold   45.1      91.5     45.3      94.7
``desc_valid``        hold   112.8     91.4     148.1     127.6
``desc_data[0]``      hold   89.7      67.3     124.1     99.9
``s_axil_wvalid``     hold   32.3      51.5     32.3      51.5
``s_axil_rdata[0]``   hold   135.7     142.6    135.7     142.6
====================  =====  ========  =======  ========  =======

The models read setup 0.4 to 31 ps better than sign-off, input hold up to
49 ps better and output hold up to 24 ps worse. The differences are
alike in both revisions, which points to the method rather than the layout.
The wrapper carries no on-chip variation and counts from the midway
reference arrival, while sign-off derates the clock tree early and late by
5%. This cause has not been checked further. Until it is, time the block
flat with its netlist and SPEF where a port path has less slack than these
differences, or keep 50 ps of margin on the model's input hold.
