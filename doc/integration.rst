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
registers are clocked at a mean of 512.2 ps (``core_clk``) and 494.5 ps
(``ctl_clk``) at the slow corner by sign-off's own measure (record runs of
r26 on revision 6, the same in both revisions), 349.5 ps and 303.6 ps at the
fast corner, and the ports are timed against that mean. Across the
hierarchy, with every slice's own parasitics from sign-off's extraction, the
latest register is clocked at 589.7 ps (a distributor queue register) and
the skew is 73.5 ps at the slow corner with the 5% late derate, within the
budget of 595 ps and 100 ps (the project's flat clock check on run r26).
Each slice's clock pin is reached at 309.3 to 320.3 ps with the derate,
against a budget of 310 ps (326 ps with the derate), and the slice adds a
mean of 220 ps to its registers. The flow's own extraction of the same
layout reads the pins 11 to 16 ps earlier (298.1 to 304.6 ps), and the top's
clock tree aims at the slice's insertion as the flow reads it.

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
own clock. Each internal reset of the block is its pipelined copy ANDed with
``core_rst_n``, so the pin's fall fans out to every register of the top and
the six slices. That fall, through the ANDs, is timed over two ``core_clk``
cycles (a multicycle path of 2). Hold ``core_rst_n`` low for at least 4
``core_clk`` cycles. The block's reset pipeline asserts on a release after
fewer than 3, so a register that sees the fall one cycle late is still reset.
The release through the ANDs is not timed, because the pipelined input of
each AND is still low when the pin rises, and the internal resets are
released by the timed paths from the pipeline's last registers. Every other
path from the pin is timed in one cycle: the release into the first register
of the reset pipeline, and the fall into the event ready registers and into
the enable of the clock gate of the configuration copy. The readies therefore go low at the first edge that
samples the pin low. ``ctl_rst_n`` is timed in one ``ctl_clk`` cycle. At
power-up, release ``core_rst_n`` no earlier than ``ctl_rst_n``, as the
interface guide describes.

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

=========================  ==========  =================  ==========
Figure                     Slice       Top with 6 slices  Rev B
=========================  ==========  =================  ==========
Power of the workload      48.9 mW     313.2 mW           313.3 mW
Static drop on ``VDD``     0.26%       0.88%              0.88%
Static drop on ``VSS``     0.27%       1.03%              1.03%
Limit on each rail         0.5%        1.5%               1.5%
=========================  ==========  =================  ==========

The figures are from the record sign-off runs of the slice, the top and rev
B in run r26. The top's power counts the six slices.

SRAM views
----------

The SRAMs have typical-corner Liberty views only. Sign-off times every path
that starts or ends at an SRAM pin from those views, derated by 10% at the
slow corner, so the slack of those paths, the clock insertion to the SRAM
clock pins and the power and drop of the SRAMs are estimates. The slice's
worst hold path at the fast corner (+10.6 ps in runs r24 to r26) ends at a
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
``desc_ready``, takes off any hold cell that rev A put on ``desc_ready`` (none
in run r26), and adds no flop. In run r26 it added 107 cells, resized 65 and
moved 9 by the flow's count (181 of the 1,500 allowed). Rev B's worst setup
path in its record sign-off of run r26 is rev A's (+40.0 ps, inside the top),
and no path from ``desc_ready`` is worse.

The pins keep rev A's pitch and order. Both revisions place them
counterclockwise round the die, so the group's first pin (``desc_valid``) is
the southernmost in rev A and the easternmost in rev B. The ECO places the
group above the descriptor output registers, and the pin placer places rev
A's group within its edge span, so the pins of both revisions can move from
one layout to the next. The figures below are pin centres from run r26.

==================  ===============================  ===============================
Item                Rev A                            Rev B
==================  ===============================  ===============================
Edge                East (x = 823 um)                North (y = 494 um)
Layer               M4                               M5
Pitch               0.096 um                         0.096 um
``desc_valid``      y = 364.764 um                   x = 781.788 um
``desc_ready``      y = 364.860 um                   x = 781.692 um
``desc_data[127]``  y = 364.956 um                   x = 781.596 um
``desc_data[0]``    y = 377.148 um                   x = 769.404 um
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
(512.8 ps for ``core_clk`` and 493.9 ps for ``ctl_clk`` at the slow corner,
350.7 ps and 303.2 ps at the fast one, in both revisions), and sets the
model's slack beside sign-off's own. The figures below are in ps, setup at
the slow corner and hold at the fast corner, from the sign-off timing of the
record runs of r25 (both revisions) and the views that ``make handoff`` wrote
from the same layouts. The comparison was not run again on run r26's layouts. Sign-off's table keeps the worst path of each register
only, so each port is one whose own path binds at its register.

======================  =====  ========  =======  ========  =======
Port                    Check  Rev A     Rev A    Rev B     Rev B
                               sign-off  model    sign-off  model
======================  =====  ========  =======  ========  =======
``ack0_data[0]``        setup  350.9     370.3    190.9     210.3
``ack1_data[95]``       setup  345.0     364.3    185.0     204.3
``ack0_ready``          setup  418.1     430.9    258.1     270.9
``db_data[0]``          setup  286.4     304.9    286.4     304.9
``db_ready``            setup  318.2     334.6    318.2     334.6
``desc_ready``          setup  107.7     122.6    32.9      47.6
``desc_valid``          setup  377.0     397.7    168.7     187.7
``desc_data[0]``        setup  364.7     384.2    117.1     145.3
``s_axil_arvalid``      setup  724.7     751.7    724.7     751.7
``s_axil_rdata[0]``     setup  801.3     806.0    801.3     806.0
``ack0_data[0]``        hold   30.6      69.5     29.6      69.5
``ack1_data[95]``       hold   31.2      70.1     30.1      70.1
``ack0_ready``          hold   86.1      72.1     87.1      72.1
``db_data[0]``          hold   34.3      73.8     33.3      73.8
``db_ready``            hold   116.9     103.6    118.0     103.6
``desc_ready``          hold   44.4      84.6     83.1      116.8
``desc_valid``          hold   104.9     84.7     156.6     141.0
``desc_data[0]``        hold   101.6     82.3     168.6     151.3
``s_axil_arvalid``      hold   35.0      56.3     35.0      56.3
``s_axil_rdata[0]``     hold   133.5     138.0    133.5     138.0
======================  =====  ========  =======  ========  =======

The models read setup 4.7 to 28.1 ps better than sign-off, input hold up to
40.5 ps better (``db_data[0]`` in rev B) and output hold up to 20.2 ps worse.
The differences are alike in both revisions, which points to the method
rather than the layout. The wrapper carries no on-chip variation and counts
from the midway reference arrival, while sign-off derates the clock tree
early and late by 5%. This cause has not been checked further. Until it is,
time the block flat with its netlist and SPEF where a port path has less
slack than these differences, or keep 50 ps of margin on the model's input
hold.
