SHUFFLE-TXS specification
=========================

SHUFFLE-TXS schedules transmission for an 800GbE TCP offload NIC. It takes
acknowledgement events from the RX TCP engine and doorbells from the host
queue manager on its west edge, keeps the congestion state of every
connection, decides when each connection may send, and issues up to one send
descriptor per cycle to the segment builder on its east edge. It is built in
ASAP7 and runs at 937.5 MHz, 1.2 times the 781.25 MHz datapath clock of the
800GbE MAC.

The block is six copies of one hardened partition, the slice, under a top
level that holds the event distributor, the send selector and the registers.
Each slice keeps 512 connections, so the block keeps 3,072. Section "Size and
slice count" gives the reason for six. What is seen at
the ports and registers is in the interface guide, and the units, their
ports and the exact arithmetic are in the microarchitecture guide.

Levels, names and modes
-----------------------

===========================  ==================================================
Item                         Name
===========================  ==================================================
Top level                    ``shuffle_txs``
Hardened partition           ``txs_slice``, instances ``u_slice_0`` to
                             ``u_slice_5``
Sizing parameter             ``NUM_SLICES`` in ``shuffle_txs``, 6 to 8, set to 6
Clocks                       ``core_clk`` 1.066667 ns, ``ctl_clk`` 2.133333 ns,
                             ``scan_clk`` 10 ns
Resets                       ``core_rst_n``, ``ctl_rst_n``, active low,
                             synchronous to their own clock
Rev A modes                  ``func``, ``shift``
Rev B modes                  ``func_revb``, ``shift_revb``
===========================  ==================================================

``ctl_clk`` is divided from ``core_clk`` outside the block and enters on its
own port. It rises with every other rising edge of ``core_clk``, so the
constraints create both clocks on their ports with waveforms that start at
zero and time them together as one synchronous family. In ``shift`` the
tester drives ``scan_clk`` on both clock ports. Rev B keeps every name and
adds its own modes, so that its tighter port budgets bind ahead of rev A's.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset.

Data flow
---------

An ACK or doorbell is registered at its pin and steered onto one of two input
lanes of the distributor. Lane 0 serves ``ack0`` and lane 1 serves ``ack1``. A
doorbell takes a lane that its ACK stream leaves idle and wins a lane in
round-robin turn when both wait, so the block accepts two events per cycle in
any mix. Each lane writes the event into a 16-entry queue of the event's
slice, chosen by connection ID bits 2:0 so that consecutive IDs spread over
the slices.

A spine arbiter takes up to two queue heads per cycle, of slices that hold a
credit, and drives them on two lanes that run along the central channel past
every slice. Each slice takes the events that carry its index. A slice grants
four credits, which cover the round trip from the arbiter to its intake and
back, so bursts wait at the top, before the slice port.

Inside the slice, an event merges with a pending event of its connection or
with that connection's update in flight, or waits in a 4-entry pending table.
The control blocks are kept in two banks of single-port macros, and a
connection lives in the bank given by its local bit 0 (connection ID bit 3).
An update reads the connection's 256-bit control block, applies the window
arithmetic (NewReno with byte counting, fast recovery, CUBIC in congestion
avoidance, loss response and smoothed RTT), works out the pacing, and writes
the block back nine cycles after the read. The distance is odd, so bank 0
reads on even cycles and writes on odd ones, and bank 1 reads on odd cycles
and writes on even ones. Each macro then sees one access per cycle, and update
control issues one update in every cycle, for the bank whose read comes next.
A slice therefore retires up to one update per cycle when its work is spread
over both banks, and one every two cycles when all of it falls in one bank.
An update that leaves the connection able to send inserts it into the
calendar at its next-send slot.

The calendar is a wheel of 64 slots of 24 cycles, one revolution every 1,536
cycles. Each bank has a slot scan that finds a due connection of its bank
for each of the bank's decide cycles, one every two cycles, rotating so that
no connection starves, and turns it into a scan-hit update. A scan hit whose
connection has an event pending rides that event's update instead, so the
connection's own events never hold its sends back. That update
reads the control block, sends ``min(cwnd room, receive-window room, data
available, burst limit)`` bytes as a candidate into the slice's candidate
queue, advances ``snd_nxt`` and reinserts the connection at its next-send
slot.

The send selector in the top counts the candidates queued in each slice and
grants one slice per cycle by weighted round-robin. A slice drives a candidate
only when granted, so each candidate already owns its output cycle and
reaches ``desc_data`` five cycles after it leaves the slice port. On the way
the window gate checks it once more against the newest window edge seen for
its connection, cuts or drops it, and returns a completion to the slice. A
short completion rewinds ``snd_nxt`` if nothing has moved it since.

Pending events have priority at issue, and scan hits take the free issue
slots with at least one in four kept for them, so sending never starves. A
scan hit or a rewind whose connection has an event pending rides that
event's update. An event that has waited four cycles goes ahead of scan
hits. These rules apply
to the issue slots of each bank on their own, among the sources whose
connection lies in that bank.

Size and slice count
--------------------

The plan estimated 24,000 cells for a slice and 15,000 for the top's own
logic. The first synthesis of the full RTL (run r01 in runs/) gave 60,744
cells for the slice, 13,069 of them flops, and 44,371 for the top's own logic
with eight slices. The flops follow from the architecture itself:

==========================================  ======
Slice structure                             Flops
==========================================  ======
Calendar (current and next slot, lap
counts, sched bits, held connections,
insertion buffers)                          6,208
Candidate queue, rewind queue and
outstanding bits                            2,526
Window arithmetic pipeline (the 256-bit
control block carried through 5 stages)     2,404
Intake and update control                   1,517
==========================================  ======

The slice count is chosen to come nearest the planned 207,000 cells of the
whole block: six slices give about 410,000 and eight about 530,000, so
``NUM_SLICES`` is 6. The planned size of a slice is corrected to about 61,000
cells and its outline to 170 x 221 um (see Floorplan). No function was cut
or added for size.

With six slices the block keeps 3,072 connections. Two events and one
descriptor per cycle need 0.33 event updates and 0.17 scan hits per slice and
cycle, 0.5 in all. Each bank retires one update every two cycles, so a slice
retires between 0.5 and 1.0 updates per cycle, according to how its work
falls on the two banks:

==================================  =============  ===========  ===========
Work of a slice                     Capacity       Demand       Load
==================================  =============  ===========  ===========
Spread evenly over both banks       1.0 per cycle  0.5          about 50%
All in one bank                     0.5 per cycle  0.5          100%
==================================  =============  ===========  ===========

The bank is ID bit 3, so a host that hands out IDs from the bottom spreads its
connections over both banks as it spreads them over the slices. When all the
work of a slice falls in one bank, the throughput goals rest on ACK merging,
as they did for every workload before revision 2 (see RTL freeze): every ACK
that merges into a pending event or into its connection's update in flight
frees an update.

In the sustained workload's window, a slice of the revision-2 RTL issued
0.48 to 0.49 updates per cycle, split 49 to 51% between the banks, and held
no more than one pending event in 89 to 92% of the cycles (counted by the
probe that the RTL freeze section describes). Revision 2 adds 443 flops
to the slice (from 13,486 to 13,929 in synthesis), for the second read-data
stage of update control and the second in-flight stage of the intake.

Slice units
-----------

=====================  ==========================================================
Module                 Job
=====================  ==========================================================
``txs_intake``         Two-lane intake, credit return, pending table and merge
``txs_update_ctl``     Issue priority, blocking of a second update of a
                       connection in flight, CB read and write, reset sweep
``txs_cc_window``      Window arithmetic, instantiates ``txs_cubic`` and
                       ``txs_pacing``
``txs_cubic``          CUBIC target ``C (t - K)^3 + W_max`` and K
``txs_pacing``         Pacing gap and next-send slot
``txs_calendar``       Next-slot prefetch, insertion, held connections,
                       insertion buffers, write-back of bits with laps left
``txs_slot_scan``      Rotating find-first over 512 bits, one hit every two
                       cycles
``txs_cand_queue``     Candidate FIFO, outstanding bits, completions and rewinds
``txs_cb_ram``         Wrapper of one ``fakeram_256x128``
``txs_cal_ram``        Wrapper of one ``fakeram7_64x256``
``txs_clock_gate``     Wrapper of the kit's clock-gating cell
=====================  ==========================================================

Top units
---------

=====================  ==========================================================
Module                 Job
=====================  ==========================================================
``txs_distributor``    Pin registers, input lanes, per-slice queues, spine
                       arbiter, credits
``txs_selector``       Candidate counts, weighted round-robin grant, strip and
                       selector pipeline, window gate, skid buffer, completions
``txs_axil_regs``      AXI4-Lite slave and registers on ``ctl_clk``
``txs_cfg_copy``       Core copy of the configuration and its pipeline
``txs_status``         Status counters in ``core_clk``
``txs_reset_pipe``     Reset registers and per-slice reset pipelines
=====================  ==========================================================

Memories
--------

=====================  =====  ==============  =====================================
Macro                  Count  Use             Organization
=====================  =====  ==============  =====================================
``fakeram_256x128``    4      Control blocks  Bank 0 (CB0 and CB1) holds the even
                                              local connections and bank 1 (CB2
                                              and CB3) the odd ones, addressed by
                                              local bits 8:1; each connection has
                                              one word in each of its pair
``fakeram7_64x256``    2      Calendar wheel  Address is the slot; CAL0 holds the
                                              even local connections and CAL1 the
                                              odd ones, bit ``b`` of a word being
                                              connection ``2b`` or ``2b + 1``
=====================  =====  ==============  =====================================

Both macros are single port with no write mask, so setting one calendar bit
costs a read and a write. Each calendar word therefore has a held-connection
register (8 bits and a valid bit), and each macro has an 8-entry insertion
buffer. The first insertion into a word fills its register at no access
cost. Later ones go through the buffer, which reads the word, sets the bits
of the buffered connection and of the register, and writes it back. The
calendar reads the next slot one slot ahead, ORs in the held connections and
any buffered ones, and keeps the 512 bits in flops. A word that has been read
is marked empty, so its next write needs no read.

Each slot costs each macro one prefetch read and one write-back of the bits
that are due in a later revolution, which leaves 22 cycles of the slot for
insertions. In the worst slot all twelve updates of the slot insert into
twelve non-empty words of one macro, 24 accesses. The buffer takes the
excess and drains it in the next slot, and a buffer that runs short of room
stops update issue in its own bank, so no insertion is ever lost. A calendar
macro holds the connections of one control-block bank, so it still takes at
most one insertion every two cycles.

Both Liberty views are typical only, so their timing carries a 10% derate,
and every figure that rests on them is an estimate.

Latency budgets
---------------

==========================================  ======  =================================
Path                                        Budget  Plan (cycles)
==========================================  ======  =================================
ACK at the slice port to its calendar bit   24      Port register 1, intake and merge
                                                    1, wait for issue up to 6, CB
                                                    read to write 9, insertion 3,
                                                    spare 4
Slice candidate to ``desc_data``            5       Slice output 1, strip 1,
                                                    selector 1, window gate 1,
                                                    output register 1
ACK merge into the in-flight window         1       9-bit match and merge stage: a
                                                    24-bit add, a compare and a
                                                    forwarding select
==========================================  ======  =================================

The wait for issue is bounded because an event that has waited four cycles
goes ahead of scan hits and its bank issues one update every two cycles. The
worst case is an ACK that misses the merge stage of its own connection's
update and waits for its write, at most six cycles. Only the sources of the
ACK's own bank compete with it, so this worst case is the one with all work
in one bank, and the wait is shorter when the work is spread.

Floorplan
---------

The slice outline is 1:1.3 (width to height) at 52% utilization, where
utilization is standard cells (fill, decap and taps aside) plus macros over
the core area, measured on the routed database. Cell area grows 8 to 24%
from the scan netlist to routing, and each SRAM input needs hold buffers, so
the outline is sized from the routed estimate. The first synthesis gave
8,816 um2 of cells. Grown by 16% to 10,227 um2 and added to the six macros
(4 x 16.72 x 84.0 um plus 2 x 33.25 x 46.8 um, 8,730 um2), that needs a core
of 36,460 um2 at 52%, about 168 x 218 um. With a 1.08 um core margin the
slice is 170 x 221 um. The first placement (run r01) gave 51.0% with this
outline, against 76% with the plan's first estimate of 140 x 182 um.
Revision 2 added 443 flops and their hold cells, and the routed slice of run
r17 filled 54.5% of that core. The outline is frozen, so the core margin is
now 0.54 um, which gives a core of 37,123 um2 and 53.9%.

Bank 0 (CB0, CB1) is stacked on the west edge, mirrored so that its pins face
east. Bank 1 (CB2, CB3) is stacked on the east edge with its pins facing
west. Stacked, each bank is 168 um high. The two calendar macros sit side by
side in the middle near the outer edge, their pins facing each other across
the scan logic, and the datapath fills the column between the banks.

.. figure:: images/txs_slice_routed.png

   The routed slice of run r23, 170 x 221 um, drawn up to M3 by
   ``make pictures``. The control-block SRAMs stand along the west and east
   edges and the calendar SRAMs at the top.

The block is a 5:3 rectangle with the slices in two rows of three and 12 um
channels between them. The north row is placed R0 and the south row mirrored
about the x axis, so that both rows present the same edges to the centre.
Each slice has its event port and clock pin on its inner edge, facing the
central channel, and its candidate and completion ports on its outer edge,
facing a strip along the north or south edge of the block.

==========================  ==========================================  ==============
Region                      Contents                                    First size
==========================  ==========================================  ==============
Slice array                 6 slices and 12 um channels                 534 x 454 um
North and south strips      Candidate buses, grants, completions,       20 um high
                            pipeline registers
West strip                  Distributor, input registers, queues        61 um wide
East strip                  Selector, window gate, descriptor output    228 um wide
Central channel             Event lanes, credits, configuration, clock  12 um
                            trunk
==========================  ==========================================  ==============

The array is 3 x 170 + 2 x 12 = 534 um wide and 2 x 221 + 12 = 454 um high.
With 20 um strips north and south the block is 494 um high, and the 5:3
ratio makes it 823 um wide. The west strip kept the plan's 49 um, so that the
clock trunk from the southwest corner stays short, until the slice queues grew
to 16 entries. The distributor's hold cells then left 1,480 routing faults
where its lanes turn into the central channel, so the west strip is now 61 um
wide and the east strip takes the remaining 228 um. Its spare width carries
rev B's descriptor route to the north edge.
Slices route on M1 to M6, so top routing over a slice uses M7 only, which
runs north to south, and horizontal top routing lives in the channels and
strips. The descriptor pins sit at the north end of the east edge and the
descriptor output registers in the northeast corner of the east strip, so that
rev B's pins on the north edge reach the same registers.

Clocking
--------

``core_clk`` enters at the southwest corner. The top tree runs north in the
west strip to the central channel and east along it to the middle slice
column. From there an arm runs to each outer column, so that the tree is a
balanced H-tree along the channel with one tap per slice column, each tap
feeding the north and south slice of that column. The farthest tap is
61 + 2 x 182 + 85 = 510 um east of the root and 20 + 221 + 6 = 247 um north
of it, so every slice clock pin sits about 757 um of wire from the root,
against the plan's 790 um for eight slices. The trunk and the arms are
repeated at most every 100 um with SLVT buffers (they count toward the SLVT
share). Each arm is cut into equal segments from the split, so the trunk's
last repeater drives the first segment of both arms and the middle tap. The
middle tap is delayed toward the outer ones by SLVT delay cells, and a cell is
added only while the middle column is more than one cell's delay early, so
that no column passes the latest.

The channel is crowded by the event lanes and candidate buses, so the trunk
is routed with double spacing on M4 to M7 to keep its coupling down. The plan
asked for double width on M6 and M7, but the router tapers such wires back to
the default width and spacing, and with them the slice clock pins came out
later (runs r12 and r14a). At the slow corner with sign-off's extraction a
92 um stage of the trunk takes 24 to 32 ps.

====================================  ======
Budget (slow corner)                  ps
====================================  ======
Port to a slice clock pin             310
Slice clock pin to its registers      230
Sum with 5% late derate               567
Insertion cap                         595
Skew inside a slice                   40
Skew between slice clock pins         20
Skew between top and slice registers  40
====================================  ======

The top's own registers are clocked late on purpose to match the slices. The
tree builder grows their trees from the clock ports while the slice clock pins
are detached, so that it balances the branches behind clock gates with the
free ones, and the trunk to the slices is laid afterwards. It clusters the
registers within 40 um and balances the levels of the branches, because the
registers of one distributor queue entry spread along 200 um of the west
strip, and an unclustered branch left their leaf wires up to 95 um long.
Delay cells at the roots of the register trees then bring the mean arrival
of the top's registers to that of the slices' registers, the slice clock
pin's arrival plus the slice's own insertion. Placement estimates read the
trunk about 100 ps early, so the timing ECO on the routed database measures
the slice pins again on the extracted wires and adds delay cells at the roots
where the top's registers still come early. ``ctl_clk`` has its own port and
tree and is balanced to the same arrival, so the registers that cross
between the two clocks are clocked together. Every clock gate is the kit's
ICG behind ``txs_clock_gate``, with its test enable on ``scan_en``.

Power
-----

Slices carry their own grid on M1 to M6 with supply pins on M6. The top builds
M8 and M9 straps and drops to the slice pins through M7. The 2% static drop
per rail is split as 0.5% inside a slice and 1.5% at the top, because the
drops add. Each ``fakeram_256x128`` is taken at 3 mW and each
``fakeram7_64x256`` at 2 mW. The top's drop is computed from feed points at
the chip's bumps, assumed on a 50 um pitch for each rail.

Test
----

Full scan covers every flop. Each slice has two chains, and the block has two
scan ports per slice (``scan_in`` and ``scan_out`` are ``2 * NUM_SLICES``
bits). Each block chain is one slice chain followed by a share of the top's
own registers, balanced within 10%. The slice chain keeps the scan input port
that the RTL gives it, so the slice's pins are wired as in the RTL, and the
top's share ends at the scan output port. ``shift`` holds ``scan_en`` at 1 and ``func``
holds it at 0. The scan ports stand in the RTL with the outputs driven low.
The chains are stitched by location after the first global placement and
stitched again after the clock tree, one clock leaf at a time, which halved
the hold cells on the scan inputs (run r05).

Reset
-----

Each reset input is registered at its pin and pipelined to its domain, one
copy per slice for ``core_rst_n``. While a domain is in reset, or its reset
pipeline is still draining, every ready output of that domain is low.

A reset of ``core_clk`` alone clears the core flops, reloads the core copy of
the configuration from the registers and leaves the AXI registers as they
are. The SRAMs keep their contents, so the calendar marks every word empty and
each slice writes every control block to the closed state, 256 cycles for
both banks in parallel. No slice returns a credit and no ready rises until
that sweep is done.

A reset of ``ctl_clk`` alone returns the registers to their defaults and holds
the AXI ready outputs low. The core copy of the configuration is loaded only
when software writes the commit register, so traffic keeps running on the
configuration that it had.

RTL freeze
----------

The RTL was first frozen at commit cb38d7f, after the changes that the first full
pass called for. The outlines are frozen with it:

==========================  ==============================  =====================
Level                       Outline                         Utilization
==========================  ==============================  =====================
Slice (``txs_slice``)       170 x 221 um (1:1.3)            53.7% routed (r11),
                                                            54.53% (r16)
Block (``shuffle_txs``)     823 x 494 um (5:3), channels    58% of the core with
                            11.87 um between columns and    the slices (r12)
                            11.74 um between rows
==========================  ==============================  =====================

Slice utilization counts standard cells and macros over the core, with fill,
decap and taps left out, as the outline check measures it. From here on, an
RTL change needs a reason from a report, a review or a failing test, and the
run that follows it names that reason.

Revision 2: update issue on both banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was changed after the freeze because the top's whole sign-off run
r14b ended OPEN on its throughput goal: the sustained workload measured
1.9843 events per cycle against 2.0, with 1.0000 descriptors per cycle. Every
read of either bank then fell on an even cycle, so each bank stood idle half
of the time, and a slice's capacity of 0.5 updates per cycle equalled the
demand at six slices. Three earlier attempts (issue priority and the credit
loop, append and doorbell merges, followers) had raised the figure from
1.9425. Revision 2 moves the bank to local bit 0 and lets each bank issue on
its own cycle parity, as the data flow above describes. The findings of its
design review are rows R4-1 to R4-5 of the design review record.

The bench run of the revision-2 RTL (sign-off's design and bench checks of the
slice and the top) passes every run and measures the following. The last
three rows were counted in the workload's 4,000-cycle window by a probe in a
local copy of the testbench, which is not kept, on both versions of the RTL.

==============================================  ==============  ==============
Figure                                          Before (r14b)   Revision 2
==============================================  ==============  ==============
Events per cycle (goal 2.0)                     1.9843          1.9775
Descriptors per cycle (goal 1.0)                1.0000          1.0000
Update capacity of a slice, per cycle           0.5             0.5 to 1.0
Updates issued per slice and cycle              0.49 to 0.50    0.48 to 0.49
Cycles in which the distributor's staging       44              59
FIFO waits on a full slice queue
Mean credits of a slice in use                  2.25 to 2.38    2.16 to 2.20
==============================================  ==============  ==============

The events goal is still missed, and the trace places the loss outside the
slice's update capacity. In the traced stretches a slice issued each event in
the first decide cycle of its bank after it arrived. The staging FIFO in the
distributor takes at most two events per cycle, so a cycle in which its head
waits for room in a full slice queue is lost for good. A slice takes at most
one event per cycle from the spine and, with four credits held for about 6.6
cycles each, about 0.6 per cycle in a burst. In the stretch traced in detail,
a run of doorbells for slice 5 joined its share of the ACKs and kept its
queue at 4 to 7 entries, and the head waits fell on slices 1, 5 and 4 (29,
24 and 6 cycles). A trial that bypassed the slice's credit register, so that
every credit came back one cycle earlier, gave 1.9840, so a shorter slice
round trip alone does not close the gap. The remedy lies in the distributor's
queues or the credit count, which this revision leaves as they are.

The RTL is frozen again at commit 33b19cf, which holds revision 2 and a fix
of the intake found by a unit bench (a follower link to an entry that joins
in the same cycle, see the microarchitecture guide). The outlines above stay
as they are. Run r16 lays out both levels on this RTL, and the figures of runs
r11 to r15 describe the RTL before the revision.

Revision 3: deeper slice queues and readies by rank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of run r17 ended OPEN on the same goal, 1.9775 events per
cycle. Revision 3 changes the distributor alone, as revision 2's trace
pointed to. Each slice queue holds 16 events in place of 8, and when the
staging FIFO has room for only one or two events the readies go to the
streams whose offers are sure or likely, as the microarchitecture guide
describes. The slice and its databases are unchanged.

==============================================  ==============  ==============
Figure                                          Revision 2      Revision 3
==============================================  ==============  ==============
Events per cycle (goal 2.0)                     1.9775          2.0000
Descriptors per cycle (goal 1.0)                1.0000          1.0000
Cycles in which the staging FIFO waits on a     59              0
full slice queue
Deepest slice queue over 16,000 cycles          8               15
Staging FIFO entries in the window              2 to 8          3 or 4
Top's cells after synthesis                     31,676          42,732
==============================================  ==============  ==============

The queue figures were counted in the workload's window by a probe that is
not kept. The RTL is frozen again at commit e72a07c, and run r18 lays out the
top on it with the west strip widened to 61 um for the distributor (see
"Floorplan").

Revision 4: update control priority for the ACK bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was changed again because a trial of the update control unit bench
failed the fixed latency "ACK at the slice port to its calendar bit, 24
cycles at most": with a rewind every 7 cycles beside events at the full rate
of one bank, an ACK reached its calendar bit in 25 cycles. Rewinds went ahead
of every event that no write had freed, and an insertion buffer stall lasted
as long as its buffer held three entries, so neither term was bounded.
Revision 4 changes update control, the intake and the calendar only, as the
microarchitecture guide describes under "Update control":

* pending events are served in deadline order, by the arrival of their first
  ACK, and a follower waits for its leader,
* a rewind or a scan hit takes a decide cycle only while no ACK entry of the
  bank is short of decide cycles,
* a scan hit, a rewind or an ``append`` or doorbell entry of a connection is
  held in a decide cycle in which an ACK of that connection enters the intake,
* the stall of a bank is derived from its buffer level and its updates in
  flight, and is spaced to one in six decide cycles.

The design review of the revised guide gave rows R5-1 to R5-8 of the design
review record. Its first finding changed the order from arrival order to
deadline order before the layout run.

==============================================  ==============  ==============
Figure                                          Revision 3      Revision 4
==============================================  ==============  ==============
Events per cycle (goal 2.0)                     2.0000          2.0000
Worst ACK latency, update control unit bench    25 (trial)      24
Slice cells after synthesis                     66,934          67,077
Slice flops after synthesis                     13,929          13,938
==============================================  ==============  ==============

The events figure is the top bench's workload (sign-off's bench check, run
r20), and the latency figure is the unit bench's worst over its cases on seed
1. The limit is met with no cycle to spare. The guide names one input that
the bound leaves out (an ACK that joins a doorbell queued behind a pending
event of its connection, 32 cycles in the unit bench). The aimed cases that
the review asked for are written, and one more input breaks the limit: an
ACK that follows a pending entry of its connection holding no ACK waits
behind younger ACK entries, 29 cycles within the slice's credits (see the
unit benches' notes). Both are listed as misses. The RTL is frozen again at the commit that lands revision 4 with
run r20.

Revision 5: deadlines of leaders and joining doorbell followers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two aimed cases of the update control unit bench missed the 24-cycle limit on
the RTL of revision 4 and were listed as failing units. An ACK that follows a
pending entry of its connection without an ACK waited behind every ACK entry
of its bank and reached its calendar bit in 28 or 29 cycles (``leader``). An
ACK that joins a doorbell queued behind a pending entry of its connection
waited for that entry's write and took 31 or 32 cycles (``doorbell``).
Revision 5 changes update control and the intake only, as the
microarchitecture guide describes under "Update control":

* an entry takes the deadline of the younger ACK entries of its connection,
  in the deadline order and in the short-of-cycles rule,
* a follower that holds an ACK joins its leader's update at R+1 also when it
  holds a doorbell, and an ``open`` or ``close`` of the follower takes the
  place of the leader's event,
* only the newest pending entry of a connection is held for an entering ACK.

The design review of the revised guide gave rows R6-1 to R6-10 of the design
review record. It ran beside the writing of the RTL, and its third finding
brought the last change above. Its first finding, an ACK behind a third
chained entry of its connection, is still open and is listed as the failing
unit ``chain``.

==============================================  ==============  ==============
Figure                                          Revision 4      Revision 5
==============================================  ==============  ==============
Events per cycle (goal 2.0)                     2.0000          2.0000
Worst ACK latency, whole ``update`` unit        24              24
Worst ACK latency, ``leader`` unit              29              20
Worst ACK latency, ``doorbell`` unit            32              20
Worst ACK latency, ``chain`` unit               not written     28
Slice cells after synthesis                     67,077          67,247
Slice flops after synthesis                     13,938          13,938
==============================================  ==============  ==============

The events figure of revision 5 is the top testbench's workload in sign-off's
bench check (``signoff run signoff/shuffle_txs.toml --only
design,bench,coverage``) on the RTL of commit 701464f, where all 16 bench runs
and the coverage check pass. The slice's own bench and coverage checks pass
on the same RTL (15 bench items, 99.5% of lines and 98.1% of branches by the
design's own bench). The latency figures
are the unit benches on seed 1 (``tests/unit/run_units.py``, the ``chain``
figure with the RTL assertions off) on the same RTL, and the slice figures
come from ``make synth-slice`` on it, which estimates the clock as met with
21 ps to spare. The revision-4 figures are those of run r20 and of the unit
runs recorded in the unit benches' notes. The limit is still met with no
cycle to spare in the whole ``update`` unit. Layout was not run on
revision 5, so its timing after placement and routing is not known.

Revision 5 also changes the insertion-buffer stall, in update control and
the calendar only. The slice's sign-off on revision 4 read 0.4794 updates per
cycle against its goal of 0.5, because a bank at its full rate counted six
insertions with an empty buffer and stalled once in six decide cycles
(design review rows R5-6 and R6-8). A bank now stalls at a count of 8 when
none of its last five decide cycles stalled, and at 12 in any case, and each
calendar macro's insertion buffer holds 12 entries in place of 8. The
microarchitecture guide derives both thresholds under "Update control", and
the spacing that the ACK bound counts on is unchanged.

==============================================  ==============  ==============
Figure                                          Old stall       New stall
==============================================  ==============  ==============
Hot-slice updates per cycle (goal 0.5)          0.4794          0.4953
Stalls of the hot bank in the hot-slice window  82              0
Events per cycle (goal 2.0)                     2.0000          2.0000
Worst ACK latency, whole ``update`` unit        24              24
Calendar stall level phase, count at most       7               8
Slice cells after synthesis                     67,247          67,565
Slice flops after synthesis                     13,938          14,122
Worst setup slack after placement (target       -41.3 ps        -11.4 ps
-53 ps)
Placed utilization (at most 53.0%)              52.9%           53.3%
==============================================  ==============  ==============

The old hot-slice figure is the slice's sign-off on revision 4, and the old
latency, cell and flop figures are those of revision 5 above. The old
placement figures come from ``make place-slice`` and the floorplan check on
an export of commit 6c36f82 under ``build/``. The new figures
come from the RTL of the stall change: the top testbench in sign-off's bench
check (``signoff run signoff/shuffle_txs.toml --only design,bench``, all 16
bench runs passing), the unit benches on seed 1 (``tests/unit/run_units.py``,
11 units passing and ``chain`` failing as listed), ``make synth-slice``,
which estimates the clock as met with 26 ps to spare, and ``make
place-slice``. The stall count of the hot bank was read by a probe bound into
update control in copies of the top testbench under ``build/``, on the RTL
before and after the change, over cycles 1,180 to 4,200 of the run, which
hold the 3,008-cycle window. Before the change that run gives 0.4794, the
same as revision 4's sign-off. The twelve
tests of the top testbench, built with the RTL assertions on (the forced
stall's spacing and the buffer overflow among them), pass with none failing. The
calendar's old count comes from its bench with the stall model set back to
the old thresholds. The slice's goals check (``signoff run
signoff/txs_slice.toml --only design,bench,goals``) still fails the update
rate at 0.4953 and measured no die area, since no layout was run for it. The
missing updates are decide cycles in which the bank's only pending event
waits for an update of its connection in flight, which the stall rule does
not touch, and the miss is listed in the sign-off items. The four added
entries of each buffer take the placed slice past the floorplan check's limit
of 53.0%. The outline is frozen and the routed estimate (55.1%) stays inside
52% +/- 4, so that miss is listed as well. The clock tree, routing and
sign-off timing were not run on the stall change.

A third change of revision 5 lets update control issue an ACK in the decide
cycle in which it enters the intake, when the scan hit of its connection is
held for it and nothing else of the bank can issue (source 8 under "Update
control" in the microarchitecture guide, design review row R7-1). A trace of
the hot-slice run on the stall change showed that each of the 14 missing
updates was such a cycle. The bank's only pending entry was an ACK that waited
for the write of its connection's scan hit, and the next hit was held for an
ACK of its own connection that entered in that cycle. The hit is now dropped
beside the ACK's issue, and no other source loses a cycle to it.

==============================================  ==============  ==============
Figure                                          Stall change    Source 8
==============================================  ==============  ==============
Hot-slice updates per cycle (goal 0.5)          0.4953          0.5000
Lost decide cycles of the hot bank in the       14              0
window
Hot-slice updates per cycle, testbench of       0.4997          0.5000
commit a8bba3d
Both-bank hot-slice figure (no goal)            0.7211          0.7104
Events per cycle (goal 2.0)                     2.0000          2.0000
Worst ACK latency, whole ``update`` unit        24              24
Slice cells after synthesis                     67,565          67,121
Slice flops after synthesis                     14,122          14,122
Clock margin estimated by synthesis             26 ps           11 ps
Worst setup slack after placement (target       -11.4 ps        -26.4 ps
-53 ps)
Placed utilization (at most 53.0%)              53.3%           53.2%
==============================================  ==============  ==============

The source-8 figures come from the RTL of commit 27f885f. The top testbench
ran in sign-off's bench check (``signoff run signoff/shuffle_txs.toml --only
design,bench``, all 16 bench items passing), and its twelve tests also pass in
a build with the RTL assertions on. The testbench of commit
a8bba3d was built from a copy under ``build/`` with the assertions on, and
its twelve tests pass. The unit benches ran on seed 1
(``tests/unit/run_units.py``, 11 units passing and ``chain`` failing as
listed), where the update control unit bench models source 8 and its ``holds``
case reads 13 cycles beside a scan hit. The slice's goals check (``signoff run
signoff/txs_slice.toml --only design,bench,goals``, 15 bench items passing)
passes the update rate at 0.5 and again measured no die area, since no layout
was run for it. Synthesis and placement came from ``make synth-slice``, ``make
place-slice`` and the floorplan check on that RTL.

The stall-change column repeats the figures above. Its synthesis and placement
were run again on an export of commit db68083 under ``build/`` and gave the
same figures, and the testbench of a8bba3d built on that export gives 0.4997 (1503
updates in 3008 cycles). The lost decide cycles were counted by a probe bound
into update control in a copy of the top testbench under ``build/``. In the
window of the new RTL, source 8 issued once, in the cycle of the first loss,
and the later ACKs no longer met the scan in step.

The both-bank figure has no goal. It drops by 1.5%, and by 1.9% with the testbench
of a8bba3d (0.7241 to 0.7104). A second probe, which sorts the lost decide
cycles of slice 5 by cause, counted no source-8 issue in the both-bank window
of the top testbench. That window starts 170 cycles later on the new RTL, the
slice took 1483 events in it against 1530, and 845 of its 871 lost decide
cycles (816 of 839 before) had no source of their bank at all, neither a
pending event nor a waiting hit. The drop thus comes from the traffic that
reached the slice after the earlier phases of the run, not from a decide cycle
that source 8 took. The margin of the synthesis estimate falls by 15 ps, and
its latest path now runs from the intake's in-flight stage to the read data
register of update control, which the change does not touch. Why the path
moved was not traced. The placed slice keeps 26.6 ps of margin to its target.
The clock tree, routing and sign-off timing were not run.

The RTL is frozen again at commit c9f0898, which holds all three changes of
revision 5, for the reasons above: the two failing units of the update
control bench and the slice's update-rate goal. Run r23 lays out that RTL
from a clean checkout and runs the record sign-off of each configuration on
it. The slice's sign-off reads setup +47.4 ps and hold +11.0 ps, the update
rate 0.5000 and the events 2.0000 per cycle, and passes 27 checks. It stays
open on the mutant check alone, whose all draw reads 83.3% against 85%.

Revision 6: a scan for each bank, and sends and rewinds that ride events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of revision 5 were shown by runs of the top testbench that fail on
its RTL. With due work in both banks, a slice sent 0.33 descriptors per cycle
(``+test=scan_banks``) and retired 0.75 updates per cycle with events and
sends in both banks (``+test=update_banks``), because one slot scan held one
hit for both banks and a hit waited for its own bank's decide cycle. A
connection whose own events arrived every 12 cycles or less sent one
descriptor in 2,000 cycles (``+test=ack_stream``), and after a window-gate
cut it sent nothing until its events stopped (``+test=cut_stream``), because
a scan hit and a rewind were never issued while their connection had an
event pending, in flight or entering. Revision 6 changes the calendar, the
slot scan, update control and the window arithmetic, as the
microarchitecture guide describes under "Calendar", "Scan hit", "Rewind" and
"Update control":

* each bank has a slot scan of its own, and update control takes the hit of
  the deciding bank,
* a scan hit dropped for a pending event is owed to its connection's pending
  entries, and the first update of the connection to issue makes the send,
* the head rewind rides the next update of its connection, and update
  control applies it to the block as read at R+2, ahead of the window
  arithmetic,
* a waiting hit whose connection has a send in flight is held and then
  dropped by its scan once the candidate is outstanding.

==============================================  ==============  ==============
Figure                                          Revision 5      Revision 6
==============================================  ==============  ==============
Events per cycle, workload (goal 2.0)           2.0000          2.0000
Descriptors per cycle, workload                 1.0000          1.0000
Slice updates per cycle, one bank (goal 0.5)    0.5000          0.5000
Slice updates per cycle, both banks             0.7500          1.0000
Descriptors per cycle, one slice, both banks    0.3333          0.5333
Descriptors per cycle, two slices               0.6667          1.0000
Descriptors in 2,000 cycles of own ACKs         1               66 to 83
Slice cells after synthesis                     67,247          67,153
Slice flops after synthesis                     13,938          14,277
==============================================  ==============  ==============

The rate figures come from the top testbench on the RTL of commit 236863c
(runs ``workload``, ``hot_slice``, ``update_banks``, ``scan_banks`` and
``ack_stream``, seed 1) and, for revision 5, the same runs on commit
f5d36d4. The one-bank figure is the hot-slice run and the both-bank figure
the update-banks run. A slice supplies about one descriptor every two cycles
even with both banks due: it holds at most 16 outstanding candidates, and
at 0.53 per cycle each stays outstanding for about 30 cycles. The update control unit bench on the same RTL
(``tests/unit/run_units.py``, seed 1) reads a worst ACK-to-calendar figure of
24 cycles in the whole ``update`` unit, 22 in ``leader``, 21 in ``doorbell``
and 22 in ``scan``, all within the limit of 24, and ``chain`` still reaches 28.
Its ``ride`` unit bounds the wait of an owed send at 20 decide cycles and
reads 6 at worst, and the slice-level units ``stream`` and ``cut``, which fail
on revision 5, read a longest gap of 39 cycles between candidates under an
own ACK stream and a head rewind leaving the queue after 2 cycles. The
design review of revision 6 gave rows R8-1 to R8-3 of the design review
record. R8-2 and R8-3 changed the guide's text, and R8-1, a send owed to a
follower that leaves the table as it joins, is open.

The RTL is frozen again at the commit that lands revision 6 with run r24,
for the reasons above.

Rev B
-----

Rev B moves ``desc_*`` to the east half of the north edge and tightens the ACK
input delay from 400 to 560 ps and the descriptor output delay from 420 to
530 ps. The RTL, the latencies, the slice databases and the clock tree are
frozen, so rev B is a script on the routed rev A top that adds, resizes or
moves at most 1,500 top cells and no flops, with sink arrivals within 3 ps of
rev A. It is proved equivalent to the unchanged RTL with scan held inactive,
the method that "A Set of Formal Applications" (section "Gate-level
applications") describes for late gate-level changes. Rev A is laid out for
it: the ACK input registers sit at their pins, the east strip leaves room to
the north edge for the moved descriptor route, and the north strip's east
half keeps free tracks for it.
