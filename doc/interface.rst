SHUFFLE-TXS interface
=====================

SHUFFLE-TXS takes acknowledgement (ACK) events and doorbells on its west edge,
keeps the congestion state of 3,072 connections, and issues send descriptors on
its east edge. This guide gives everything that is seen at the ports and
registers: signals, formats, ordering, the outcome wherever two requests meet
on one connection or register, and what each reset does. You can build a
testbench from it alone.

Clocks and resets
-----------------

========================  =====  =================================================
Port                      Dir    Description
========================  =====  =================================================
``core_clk``              in     937.5 MHz, period 1.066667 ns
``ctl_clk``               in     468.75 MHz, divided from ``core_clk`` outside the
                                 block. It rises with every other rising edge of
                                 ``core_clk``, and both start at time zero.
``core_rst_n``            in     Active low, synchronous to ``core_clk``
``ctl_rst_n``             in     Active low, synchronous to ``ctl_clk``
``scan_en``               in     Held at 0 in functional mode, 1 in shift mode
``scan_in[11:0]``         in     Scan chain inputs, two per slice
``scan_out[11:0]``        out    Scan chain outputs
========================  =====  =================================================

The scan ports are ``2 * NUM_SLICES`` bits wide. ``NUM_SLICES`` is 6 in the
delivered block, so slices 0 to 5 exist and each keeps 512 connections. In the RTL the scan outputs are driven low, and the chains
are stitched in the layout.

Every port that starts a transfer is sampled on the rising edge of its clock.
Every valid, ready and data output comes straight from a flop.

Reset of ``core_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold ``core_rst_n`` low for at least 4 ``core_clk`` cycles. While it is low,
and afterwards until the internal sweep is done, ``ack0_ready``,
``ack1_ready`` and ``db_ready`` are low and ``desc_valid`` is low. The sweep
writes every control block to the closed state and marks every calendar word
empty. It takes 256 cycles after the internal reset ends, and the ready
outputs rise at most 300 cycles after ``core_rst_n`` rises. Status bit
``core_ready`` (register ``STATUS``) is 0 until the sweep is done.

A core reset clears every connection to closed, drops every queued event,
candidate and descriptor in flight, and clears the status counters. It keeps
the AXI4-Lite registers as they are and reloads the core copy of the
configuration from them, so the block comes out of reset with the
configuration last written, whether committed or not. An AXI4-Lite access
during a core reset completes normally. A read of a status counter then
returns 0.

Reset of ``ctl_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold ``ctl_rst_n`` low for at least 4 ``ctl_clk`` cycles. While it is low,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low and
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. An AXI4-Lite transaction
that was in progress is dropped. The configuration registers return to their
reset values. The core copy of the configuration is not changed, so traffic
keeps running on the configuration that it had until software writes
``COMMIT`` again. The reset input is registered and pipelined, so the ready
outputs rise after the third ``ctl_clk`` edge that follows the first edge at
which ``ctl_rst_n`` is sampled high. A request offered from that cycle on is
accepted at the next edge, and that first cycle is where the reset ends.

Reset at power-up
~~~~~~~~~~~~~~~~~

Hold both resets low together, each for at least its own minimum above, and
release ``core_rst_n`` no earlier than ``ctl_rst_n``. Each reset takes effect
at the first edge at which its pin is low, and its release passes three
register stages. While ``core_rst_n`` is low the core copy of the
configuration loads from the AXI4-Lite registers, so it takes their reset
values only once ``ctl_rst_n`` has been low for an edge of ``ctl_clk``.

ACK event streams (west)
------------------------

Two streams, ``ack0`` and ``ack1``, each a valid/ready pair with 96 bits of
data. A transfer takes place on a rising edge of ``core_clk`` where both valid
and ready are 1. Valid may be raised at any time and must then stay high with
stable data until the transfer. Ready does not depend on valid.

===========  =========  ============================================================
Bits         Field      Meaning
===========  =========  ============================================================
11:0         ``conn``   Connection ID. Bits 2:0 select the slice, bits 11:3 the
                        connection in the slice.
12           ``dup``    The RX engine saw a duplicate ACK
13           ``rto``    Retransmission timeout of this connection (a loss)
15:14        reserved   Ignored
47:16        ``ack``    Cumulative acknowledgement number (byte sequence number)
71:48        ``acked``  Bytes newly acknowledged by this ACK
87:72        ``rwnd``   Peer's receive window in units of 256 bytes
95:88        ``rtt``    Round-trip sample in units of 64 ``core_clk`` cycles,
                        0 for no sample
===========  =========  ============================================================

The window's right edge that an ACK announces is ``ack + 256 * rwnd``, modulo
2\ :sup:`32`.

The ACKs of one connection must arrive in the order that the peer sent them.
They may use either stream. In one cycle an ACK on ``ack0`` is taken before an
ACK on ``ack1`` for the same connection.

Doorbells (west)
----------------

One stream ``db``, a valid/ready pair with 64 bits of data, with the same
handshake as the ACK streams.

===========  =========  ============================================================
Bits         Field      Meaning
===========  =========  ============================================================
11:0         ``conn``   Connection ID
15:12        ``op``     0 append, 1 open, 2 close, others ignored
47:16        ``value``  Append: the new end of queued data (sequence number one
                        past the last queued byte). Open: the initial sequence
                        number (ISN).
63:48        ``rwnd``   Open: the peer's initial receive window in units of 256
                        bytes. Ignored otherwise.
===========  =========  ============================================================

``open`` sets the connection to open with ``snd_una``, ``snd_nxt`` and the
data end at the ISN, the window edge at ``ISN + 256 * rwnd``, ``cwnd`` at
``INIT_CWND``, ``ssthresh`` at its maximum and no CUBIC epoch. ``append``
moves the data end forward; a value that is not ahead of the current data end
in serial-number order is ignored. ``close`` stops new descriptors for the
connection; descriptors already chosen still leave. Opening a connection that
is open starts it afresh.

Events of one connection take effect in the order in which they were
accepted, and in one cycle ``ack0`` before ``ack1`` before ``db``. ACKs of one
connection that meet in the slice, pending together or arriving before the
update of the earlier one has passed its merge stage, are applied as one
update: the later ``ack`` in serial-number order, the newest ``rwnd`` and
non-zero ``rtt``, the sum of ``acked``, the count of ``dup`` and the OR of
``rto``, as in the reference model. The result can differ from applying the
ACKs one by one (an ``rto`` ACK merged with an earlier ACK drops that ACK's
growth). Such a merge may pass an ``append`` or an ignored doorbell, never an
``open`` or ``close``. An ``append`` that arrives while an ACK of its
connection waits in the slice joins that ACK's update. A send made by that
update is formed with the ``append``'s data end and before the ACK.

Events of different connections have no order between them. In particular,
two connections of one slice that differ in ID bit 3 are kept in different
control-block banks, which issue their updates apart, so an event of one may
take effect before an event of the other that was accepted earlier.

An event of a connection whose slice field is at or above ``NUM_SLICES`` (6
or 7 in the delivered block) is dropped and counted in ``DROPPED``.

Send descriptors (east)
-----------------------

One stream ``desc``, a valid/ready pair with 128 bits of data. ``desc_valid``
and ``desc_data`` come from flops. ``desc_ready`` is taken combinationally into
the load enable of the output register, so a descriptor is transferred on every
edge where ``desc_valid`` and ``desc_ready`` are 1, and the next one, if any,
appears in the same edge's output. A candidate that the window gate drops
while it waits behind earlier descriptors takes one cycle of its own, so when
it is next in line the output shows no descriptor for that cycle. The rate is
given under "Throughput and latency".

===========  ============  ========================================================
Bits         Field         Meaning
===========  ============  ========================================================
11:0         ``conn``      Connection ID
15:12        ``index``     Descriptor number modulo 16, counting from core
                           reset
31:16        ``len``       Bytes to send, 1 to ``BURST``
63:32        ``seq``       Sequence number of the first byte
95:64        ``edge``      Window edge against which ``len`` was checked
127:96       ``time``      Cycle count (below) of the cycle in which the send
                           selector granted the candidate
===========  ============  ========================================================

The cycle count is 0 up to and including the third consecutive ``core_clk``
edge at which ``core_rst_n`` is sampled high, then one more at every edge. A
descriptor is first presented on ``desc_data`` in the cycle whose count is
``time + 6``, or later when earlier descriptors, or candidates dropped behind
them, are held by ``desc_ready``.

A descriptor never reaches beyond its connection's data end or window edge. For
every open connection, the bytes from ISN up to ``min(data end, window edge)``
are issued exactly once each in sequence order, unless a loss rewinds the
connection, after which the bytes from ``snd_una`` are issued again in order.

Window edge at issue
~~~~~~~~~~~~~~~~~~~~

The last check of a descriptor is made against the newest window edge that the
block has seen for its connection. Every ACK of the connection accepted at an
ACK port 8 or more cycles before the descriptor is first presented on
``desc_data`` is taken into account. ``len`` is cut to the room up to that
edge, and a candidate with no room left is dropped and issues nothing.

A descriptor chosen before an ``open`` may carry, and be checked against, the
window edge of either incarnation of its connection. An ACK whose ``ack`` is
before ``snd_una`` leaves the stored window edge as it is, but its edge can
still cut a descriptor at the window gate.

Sending rules
~~~~~~~~~~~~~

A connection may send when it is open, has a candidate room
``min(snd_una + cwnd, window edge, data end) - snd_nxt`` above zero, and its
next-send time has come. The slot scan of its slice then chooses it and forms
a candidate of ``min(room, BURST)`` bytes, which leaves as a descriptor once
the send selector has granted it and the window gate (the last check under
"Window edge at issue") has passed it. The next-send time moves forward by
the pacing interval of the candidate:

``interval = len * srtt * 16 / (cwnd * PACING_GAIN)``

in ``core_clk`` cycles, with ``srtt`` in cycles, as computed by the reference
model to within its stated rounding. A connection with no RTT sample yet
(``srtt`` of 0) is not paced. The scheduler works on slots of 24 cycles, so
the next-send time is rounded up to a slot. The interval counts from the slot
in which the slice chose the connection, which can be before ``time``.

When its slice has nothing else to do, a connection is chosen no later than
the second slot after the slot in which its next-send time falls. A slice
holds at most 16 candidates that are chosen and not yet past the window gate
(its outstanding candidates).

Congestion control
~~~~~~~~~~~~~~~~~~

The congestion window follows NewReno with appropriate byte counting and
CUBIC growth in congestion avoidance. All windows are held in units of 64
bytes and the reference model gives the exact arithmetic. In short:

* Slow start (``cwnd < ssthresh``): ``cwnd`` grows by the acknowledged bytes,
  at most ``2 * MSS`` per ACK.
* Congestion avoidance: ``cwnd`` moves toward the CUBIC target
  ``C * (t - K)^3 + W_max``, growing by no more than the acknowledged bytes.
* Three duplicate ACKs, or an ACK with ``rto`` set: ``W_max`` takes
  ``cwnd``, ``ssthresh`` and ``cwnd`` take ``beta * cwnd`` (at least
  ``2 * MSS``), a new CUBIC epoch starts, the recovery point is set to
  ``snd_nxt``, and ``snd_nxt`` goes back to ``snd_una`` so that sending
  starts again from the first unacknowledged byte.
* In recovery, an ACK at or past the recovery point ends it.

AXI4-Lite slave (south)
-----------------------

Clocked by ``ctl_clk`` and reset by ``ctl_rst_n``. 12-bit byte addresses
(``s_axil_awaddr[11:0]``, ``s_axil_araddr[11:0]``), 32-bit data, 4-bit
``s_axil_wstrb``, ``s_axil_awprot`` and ``s_axil_arprot`` (ignored), 2-bit
responses. Every register is a 32-bit word, so address bits 1:0 are not
decoded, and an access names its word by bits 11:2. ``s_axil_bready`` and ``s_axil_rready`` drive the load enables of
their response registers combinationally, so a response is completed on every
edge where valid and ready are 1.

Write address and data may arrive in either order or together. The block
accepts one write at a time and one read at a time; a write and a read may be
in progress together. Every access gets an OKAY response. A write to a
read-only or unused address changes nothing, and a read of an unused address
returns 0. Byte strobes are honoured on the configuration registers.

Registers
~~~~~~~~~

========  ===============  ====  ==========  =========================================
Offset    Name             Type  Reset       Description
========  ===============  ====  ==========  =========================================
0x000     ``ID``           RO    0x54585331  Block identifier
0x004     ``STATUS``       RO    0           Bit 0 ``core_ready``: the sweep after core
                                             reset is done. It is set one cycle
                                             before the ready outputs rise, and a
                                             read returns it as it stood at the
                                             ``core_clk`` edge at which the read
                                             address was accepted, as for the
                                             counters. Bits 11:8 ``NUM_SLICES`` (6).
0x008     ``COMMIT``       WO    --          Any write copies registers 0x010 to
                                             0x02C into the core copy, whatever its
                                             strobes. A read returns 0.
0x00C     ``COMMITS``      RO    0           Number of commits taken, 32 bits.
                                             Cleared by a ``ctl_clk`` reset, kept by
                                             a ``core_clk`` reset.
0x010     ``MSS``          RW    1460        Bits 13:0, bytes
0x014     ``INIT_CWND``    RW    228         Bits 15:0, units of 64 bytes
0x018     ``CUBIC_C``      RW    410         Bits 15:0, CUBIC C in the reference
                                             model's fixed point
0x01C     ``CUBIC_BETA``   RW    179         Bits 7:0, beta in units of 1/256
0x020     ``CUBIC_KF``     RW    640         Bits 15:0, factor for K
0x024     ``PACING_GAIN``  RW    20          Bits 7:0, gain in units of 1/16
0x028     ``BURST``        RW    8192        Bits 15:0, largest descriptor in bytes
0x02C     ``WRR``          RW    0x11111111  Bits 4n+3:4n, weight of slice n (0 is
                                             read as 1)
0x100     ``ACKS``         RO    0           ACK events accepted
0x104     ``DOORBELLS``    RO    0           Doorbells accepted
0x108     ``DESCS``        RO    0           Descriptors transferred
0x10C     ``DROPPED``      RO    0           Events dropped for an absent slice
0x110     ``SHORTS``       RO    0           Candidates cut or dropped at issue
0x120+4n  ``UPDATES[n]``   RO    0           Control-block updates of slice n, for
                                             n below ``NUM_SLICES``; 0 above
========  ===============  ====  ==========  =========================================

The status counters are 32 bits, count in ``core_clk`` and wrap. A read
returns the count as it stood at the ``core_clk`` edge at which the read
address was accepted, which includes every event of the cycles before that
edge and none of that edge's own. A core reset clears them. A dropped event
counts as an event of the cycle in which it leaves the distributor's staging
FIFO, behind the events accepted before it. That is two cycles after its
acceptance at the soonest, and can be many cycles later.

The send selector grants the current slice for up to its ``WRR`` weight of
consecutive grants while that slice has a candidate queued, then moves to the
next slice with a candidate queued. A slice whose queue runs empty loses the
rest of its turn, so the shares follow the weights only while every slice
keeps candidates queued.

Meeting requests
~~~~~~~~~~~~~~~~

======================================  ===========================================
Requests that meet                      Outcome
======================================  ===========================================
Two ACKs of one connection in a cycle   ``ack0`` is taken as the earlier one
ACK and doorbell of one connection      ACKs first, then the doorbell
Write to a register and a read of it    The read returns the value before the write
in the same cycle
Write to ``COMMIT`` and a write to a    The write address is accepted first, so the
configuration register                  commit takes what was written before it
Counter update and a read of it in      The read returns the value before that
the same ``core_clk`` cycle             cycle's update
Candidate of a connection and an ACK    The ACK's window applies to the candidate if
that shrinks its window                 accepted 8 cycles or more before the
                                        descriptor (see above); otherwise either
                                        edge may apply
Commit while traffic runs               Each slice takes the new configuration at
                                        one update boundary, within 8 cycles of the
                                        commit; updates never mix old and new
                                        fields. A candidate formed before that
                                        still leaves with the old ``BURST``, and
                                        at most the first 16 descriptors of each
                                        slice after the commit are such
                                        candidates
======================================  ===========================================

Throughput and latency
----------------------

==========================================  =======================================
Figure                                      Value
==========================================  =======================================
Events accepted                             2 per cycle in any mix of ACKs and
                                            doorbells, when consecutive events go
                                            to the present slices in turn. A slice
                                            takes about one event every two cycles
                                            at most, so uneven spreading lowers
                                            the rate.
Descriptors issued                          1 per cycle while ``desc_ready`` is
                                            high and work is due in two slices or
                                            more. One slice supplies about one
                                            descriptor every two cycles, limited
                                            by its 16 outstanding candidates.
Control-block updates in one slice          1 every 2 cycles in each of its two
                                            banks (ID bit 3), so 0.5 to 1 per
                                            cycle
ACK at the slice port to its calendar bit   24 cycles at most. Before the slice
                                            port, an event waits behind the
                                            earlier events of its slice in the
                                            distributor, and that wait has no
                                            bound.
Slice candidate to ``desc_data``            5 cycles at most, while
                                            ``desc_ready`` is high
==========================================  =======================================
