SHUFFLE-TXS microarchitecture
=============================

This guide gives the units of the slice and the top, their interfaces and the
exact arithmetic. Port names and widths here are binding for the RTL. The
external behaviour is in the interface guide, and the plan, floorplan and
clocking are in the specification.

Conventions
-----------

* Every flop is clocked by ``core_clk`` (the AXI4-Lite registers by
  ``ctl_clk``) and has a synchronous reset or none.
* ``now`` is a 32-bit cycle counter that each slice and the top keep. All of
  them are cleared by the same core reset cycle, so they agree.
* The current slot is ``now / 24`` (a slot counter ``slot_now``, 16 bits, with
  a 5-bit cycle-in-slot counter), and the calendar index is
  ``slot_now[5:0]``.
* Serial-number compare: ``a`` is after ``b`` when ``a != b`` and
  ``(a - b) mod 2^32 < 2^31``. "Not before" means after or equal.
* Windows (``cwnd``, ``ssthresh``, ``w_max``) are unsigned counts of 64-byte
  units. ``MSS`` in units is ``mss_u = ceil(MSS / 64)``.

Internal event (spine lane)
---------------------------

97 bits: bit 96 is 1 for a doorbell and 0 for an ACK, bits 95:0 are the ACK
word as received, or the doorbell word zero-extended. The slice field
(``conn[2:0]``, bits 2:0) is kept.

Candidate (slice to top)
------------------------

92 bits: ``conn[11:0]`` in 11:0, ``len[15:0]`` in 27:12, ``seq[31:0]`` in
59:28, ``edge[31:0]`` in 91:60.

Completion (top to slice)
-------------------------

74 bits:

==========  ==============  ==========================================
Bits        Field           Meaning
==========  ==============  ==========================================
8:0         ``conn``        Connection in the slice
9           ``short``       1 when ``issued < len``
25:10       ``issued``      Bytes issued
41:26       ``len``         The candidate's ``len``
73:42       ``end``         ``seq + len`` of the candidate
==========  ==============  ==========================================

The rewind target is ``end - len + issued``.

Slice ports (``txs_slice``)
---------------------------

=====================  =====  ======  ==============================================
Port                   Dir    Width   Description
=====================  =====  ======  ==============================================
``core_clk``           in     1
``core_rst_n``         in     1       Pipelined reset from the top
``slice_index``        in     3       Tied at the top; events whose ``conn[2:0]``
                                      equals it are taken
``lane0_valid``        in     1       Spine lane 0
``lane0_event``        in     97
``lane1_valid``        in     1       Spine lane 1
``lane1_event``        in     97
``credit``             out    2       Each bit returns one credit this cycle
``cand_push``          out    1       A candidate entered the candidate queue
``cand_grant``         in     1       Drive the oldest candidate next cycle
``cand_valid``         out    1       Registered, one cycle after ``cand_grant``
``cand_data``          out    92      Registered, zero when ``cand_valid`` is 0
``cmpl_valid``         in     1       Completion from the top
``cmpl_data``          in     74
``cfg``                in     96      Configuration, see below
``update_pulse``       out    1       A control-block update issued this cycle
``scan_en``            in     1       Test enable of the clock gates
``scan_in``            in     2       Chain inputs (stitched in layout)
``scan_out``           out    2       Chain outputs, low in RTL
=====================  =====  ======  ==============================================

Every output is a flop. The top registers every input at the slice port.
After reset the slice returns its four credits, two on each of two cycles,
once its sweep has ended, and it returns one credit for each event that leaves
its intake buffer after that.

Configuration bus ``cfg`` (96 bits):

=========  =============  =====
Bits       Field          Width
=========  =============  =====
15:0       ``init_cwnd``  16
31:16      ``cubic_c``    16
39:32      ``beta``       8
55:40      ``cubic_kf``   16
63:56      ``gain``       8
79:64      ``burst``      16
95:80      ``mss_u2``     16, ``2 * mss_u``, computed in the top
=========  =============  =====

The MSS register itself stays in the top: the slices use only ``mss_u2``, so an
earlier layout of the bus that also carried the 14-bit MSS left those inputs
unread in the slice.

Control block
-------------

Each connection has 256 bits in the bank given by its local bit 0 (connection
ID bit 3), at the address given by local bits 8:1. Word 0 is in CB0 (CB2 for
bank 1) and word 1 in CB1 (CB3). Both words of a connection are read in the
same cycle and written in the same cycle.

Word 0:

=======  ============  ==============================================
Bits     Field         Meaning
=======  ============  ==============================================
31:0     ``snd_una``   Oldest unacknowledged byte
63:32    ``snd_nxt``   Next byte to send
95:64    ``data_end``  One past the last queued byte
127:96   ``edge``      Peer's window edge
=======  ============  ==============================================

Word 1:

=======  =============  ==============================================
Bits     Field          Meaning
=======  =============  ==============================================
1:0      ``state``      0 closed, 1 open, 2 recovery
3:2      ``dupacks``    Duplicate ACKs seen, saturating at 3
19:4     ``cwnd``       Units of 64 bytes
35:20    ``ssthresh``   Units of 64 bytes, 0xFFFF after open
51:36    ``w_max``      Units of 64 bytes
63:52    ``epoch``      Epoch start, ``now[21:10]``; 0 with no epoch
75:64    ``k``          CUBIC K, units of 1,024 cycles
87:76    ``srtt``       Units of 8 cycles, 0 with no sample
103:88   ``next_send``  Slot number of the next send, 16 bits
127:104  ``recover``    Low 24 bits of the recovery point
=======  =============  ==============================================

The closed state is all zeros.

Arithmetic
----------

All of this runs in the window and pacing units of the update pipeline, on the
fields read from the control block and the (merged) event.

ACK update
~~~~~~~~~~

Let ``a`` be the merged ACK: ``ack``, ``acked`` (24 bits, saturating sum),
``dups`` (number of merged ACKs with ``dup`` set, saturating at 3), ``rto``
(OR), the newest ``rwnd`` and the newest non-zero ``rtt``. ``acked_u`` is
``acked / 64`` rounded down, limited to 0xFFFF. On a closed connection an ACK
changes nothing.

1. Window edge: if ``a.ack`` is not before ``snd_una``, ``edge = a.ack + 256 *
   a.rwnd``.
2. Sequence: if ``a.ack`` is after ``snd_una`` and not after ``snd_nxt``,
   ``snd_una = a.ack`` and ``dupacks = 0``. If ``a.ack`` is after ``snd_nxt``
   (it acknowledges bytes sent before a rewind), ``snd_una = snd_nxt = a.ack``.
3. Duplicates: otherwise ``dupacks = min(3, dupacks + a.dups)``.
4. RTT: with ``a.rtt`` non-zero, ``sample = 8 * a.rtt`` (units of 8 cycles);
   ``srtt = sample`` if ``srtt`` is 0, else ``srtt = srtt - srtt / 8 + sample /
   8`` (divisions round down, 12-bit result, saturating).
5. Loss, when ``a.rto`` is set or ``dupacks`` reaches 3 in this update while
   the state is open: ``w_max = cwnd``, ``ssthresh = max(cwnd * beta / 256,
   mss_u2)``, ``cwnd = ssthresh``, ``epoch = max(now[21:10], 1)``, ``k`` as
   below, ``recover = snd_nxt[23:0]``, ``snd_nxt = snd_una``, ``dupacks = 0``,
   ``state = recovery``. The loss step replaces steps 6 and 7.
6. Recovery exit: in recovery, if ``snd_una[23:0] - recover`` (24-bit) is
   below 2^23, the state returns to open. Growth (step 7) is skipped in the
   update that ends recovery and in recovery.
7. Growth, open state only: in slow start (``cwnd < ssthresh``) ``cwnd = cwnd +
   min(acked_u, mss_u2)``. In congestion avoidance ``cwnd = min(max(cwnd,
   target), cwnd + acked_u)``. ``cwnd`` saturates at 0xFFFF.

CUBIC target
~~~~~~~~~~~~

With no epoch (``epoch`` 0) the target is ``cwnd``. Otherwise ``t =
(now[21:10] - epoch) mod 4096``, ``d = t - k`` as a signed 13-bit value, and

``target = w_max + ((cubic_c * d^3) >>> 32)``

with ``d^3`` a signed 37-bit product and ``cubic_c * d^3`` a signed 53-bit
product, shifted arithmetically, and the result limited to 0 to 0xFFFF. The
multiply is pipelined so that no stage holds more than one 16 x 16 partial
product tree.

CUBIC K
~~~~~~~

``x = (w_max - cwnd_new) * cubic_kf``, a 32-bit product of the 16-bit drop and
the factor. ``k`` approximates the cube root of ``x`` by this fixed
procedure: if ``x`` is 0, ``k`` is 0. Otherwise let ``p`` be the
position of the leading one (0 to 31), ``e = p / 3`` and ``r = p mod 3``, and
take the 6 bits below the leading one as ``m`` (zero-filled where ``p < 6``).
``k = (ROOT[r][m] << e) >> 8``, limited to 4095, where ``ROOT[r][m] =
floor(256 * ((64 + m) / 64 * 2^r) ^ (1/3))``, a table of 3 x 64 entries of 9
bits. The table is generated by a script that the RTL and the reference model
share.

Pacing
~~~~~~

After a scan hit issues ``len`` bytes: if ``srtt`` is 0, ``gap = 0``.
Otherwise

``gap = 2 * len * srtt / (cwnd * gain)`` cycles, computed as follows. ``q = len * srtt`` (a 28-bit product of 16 and 12 bits).
Let ``c = cwnd * gain`` (a 24-bit product; with ``cwnd`` 0 take 1). Let ``p``
be the leading-one position of ``c`` and ``m`` its 6 bits below the leading one
(zero-filled). ``RECIP[m] = floor(2^12 / (1 + m / 64))``, 64 entries of 13
bits. Then

``gap_cycles = (q * RECIP[m]) >> (p + 11)``

in cycles (``srtt`` counts 8 cycles, ``cwnd`` 64 bytes and ``gain`` 1/16,
which leaves a factor of 2), and
``gap_slots = ceil(gap_cycles / 24)``, limited to 1,023. The next send slot
is ``next_send = max(next_send, slot_now) + gap_slots`` in 16-bit slot
arithmetic (with "max" as a serial compare on 16 bits).

Scan hit
~~~~~~~~

A send is made by a scan hit's update, or by an event update that a dropped
scan hit rides (see Update control). If ``next_send`` is after ``slot_now`` (a
saturated lap count), nothing is sent and the connection is inserted again. Otherwise
``room = min(snd_una + 64 * cwnd, edge, data_end) - snd_nxt`` using serial
compares for the minimum; room is 0 when the minimum is not after
``snd_nxt``. ``len = min(room, burst)`` limited to 16 bits. With ``len`` 0 or
the state closed, nothing is sent. Otherwise a candidate ``{conn, len,
snd_nxt, edge}`` is queued, ``snd_nxt += len``, the outstanding bit is set, and
``next_send`` is advanced as above.

In an event update the room and ``len`` are taken from the block as read
with the update's data end applied at R+2, so the send comes after the appends
that the update carries and before its other event fields, and the candidate
carries the edge after the event. The send is left out when the update's event
is an ``open`` or ``close`` doorbell, or an ACK that declares a loss or moves
``snd_nxt`` past itself. An ACK update whose read was replaced by a joined ``open`` keeps its
send, which is then taken from the opened state. The update then
reinserts the connection by the eligibility rule below, which for an event
update with a send is taken before the send's ``snd_nxt`` and can only find
more room than there is.

Eligibility and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

After every update the connection is eligible when its state is not closed and
its room is above zero. An eligible connection that is not in the calendar is
inserted at ``next_send`` (or the current slot when ``next_send`` is not after
``slot_now``). A scan hit that leaves the connection eligible reinserts it. A
connection that is not eligible after its update is left out of the calendar.
Every update type (ACK, doorbell, scan hit and rewind) applies this rule.

Rewind
~~~~~~

A short completion becomes a rewind: if ``snd_nxt == end``, ``snd_nxt = end -
len + issued``. Update control applies it to the block as read at R+2, ahead
of the window arithmetic, so a rewind can be an update of its own or ride an
event update of its connection, which then applies its event to the rewound
block. A rewind is not applied to a closed block or to the state of an
``open`` that joined the update. The outstanding bit is cleared when the
control-block write of the update that carried the rewind is done. A full
completion clears the outstanding bit at once and makes no update.

Slice units
-----------

Intake (``txs_intake``)
~~~~~~~~~~~~~~~~~~~~~~~

Takes the two lanes. An event enters when its valid is set and ``conn[2:0]``
equals ``slice_index``. Two events may enter in one cycle, lane 0 first. The
intake holds at most four events (the credits). Each event either merges at
once or takes a pending entry:

* An ACK merges into the newest pending entry of the same connection,
  whatever its kind, and an ``append`` merges into that entry when it is an
  ACK or an ``append``. An ``append`` behind an ``open``, ``close`` or ignored
  doorbell that no ACK has joined starts a new entry.
* Otherwise, with no pending entry of its connection, an ACK merges into the
  in-flight ACK update of its connection while that update has not passed the
  merge stage (see below).
* Otherwise it takes a free pending entry.

An ACK and an ``append`` change disjoint fields of the control block, and
eligibility is worked out after both, so one update can apply the two in
either order with the same control block. A send that rides the update sees
the append and not the ACK. An entry that holds both is issued as an ACK
update and carries the data end (the later of its appends) beside the
ACK fields. Update control applies that data end at R+2, as the doorbell
update would (only when it is ahead of the stored one and the connection is
not closed). Merged ACKs are combined as before. The age of the entry is
kept, and its arrival cycle for the DR-2 check is that of its first ACK. An
entry already chosen for issue takes a merge only of its own kind in cycle R,
because its update kind is then fixed. A merge in the decide cycle is still
taken, and an ACK merged into a chosen ``append`` turns the update into an
ACK update at R.

An ACK that joins a pending ``open``, ``close`` or ignored doorbell turns the
entry into an ACK entry that also keeps the doorbell (its code, and for an
``open`` the ISN and ``rwnd``). Update control issues it as an ACK update and
puts the control block that the doorbell would leave in place of the read
data at R+1: the ``open`` state with ``snd_una``, ``snd_nxt`` and the data end
at the ISN, or all zeros for a ``close``. The ``open``'s ``cwnd`` and
``next_send`` are taken at R+3, where the doorbell update would take them. The
ACK then applies to that state, so the result equals the doorbell update
followed by the ACK update. ``append`` events that follow merge into such an
entry as into any ACK entry, and their data end is applied at R+2 against the
data end that the ``open`` set (a ``close`` leaves the state closed, so they
change nothing).

The update in flight is held in one of two stages, one per bank, from its
load at R to the merge stage. A stage is early at R+1, when a follower may
join it, and late at R+2, when it feeds the merge stage, and has its own late
bit. The other bank's update is one cycle behind, so in any cycle one stage
may be early and the other late, and a load into one stage may fall in the
cycle of a merge or a join into the other. Each lane ACK is compared with
both stages. Only the stage of its connection's bank can match, and lane 0 is
taken first when both lanes carry one connection.

A new entry behind a pending entry of its connection follows that entry. This
happens when both lanes carry events of one connection in a cycle (lane 1
takes a fresh entry, to avoid a three-way add), and when an event cannot
merge into the newest entry of its connection (an ``append`` behind a
doorbell, a doorbell behind anything). When update control issues the leader
at R and the follower then holds an ACK, the follower leaves the table at R+1
and joins the update in the merge stage, as an ACK applied after the leader's
event (and its data end after the leader's). A follower that also holds an
``open`` or ``close`` puts the state of that doorbell in place of the read
data at R+1, as a joined entry does, and the leader's event fields and data
end are dropped from the update, because the doorbell sets every field that
they could change. Only the follower's ACK and data end then apply, and the
update keeps the arrival of the leader's first ACK if it had one. A follower
that holds an ignored doorbell joins as one that holds none. A join makes the
update an ACK update from R+1. When the leader itself is an ``open`` or
``close`` without an ACK, its state replaces the read data at R+1 in the same
way, with the ``open``'s ``cwnd`` and ``next_send`` taken at R+3, and the
follower's ACK and data end apply to that state at R+2. No link is
made to an entry that is issued or joins in the same cycle, because that entry
is leaving and its leaving would not be seen again, and a link is dropped when
its leader leaves. In the cycle of the join (R+1) the follower is still in
the table, so no lane event merges into the follower or into the update, and
such an event takes a fresh entry with no link. That entry is pending at R+2,
so a later ACK of the connection merges into it and not into the update,
which keeps the arrival order and never needs a third ACK sum in the merge
stage.

The byte count ``acked`` of a merged ACK wraps in the pending table and in the
merge stage, with a sticky overflow bit in bit 83 of the entry, and is
saturated to 0xFFFFFF as it leaves the merge stage. This keeps the carry-out
of the merge adders off the 24 sum bits of the entries. The valid bit of an
entry, not the lane match, makes the last select of its next contents,
because a free entry can only be allocated and a valid one only merged into.

A credit is returned for each event in the cycle after it merges, in the
cycle after update control decides to issue its pending entry (the entry
itself frees a cycle later, at R), or in the cycle after a follower joins.
An ACK that update control issues in the cycle in which it enters (source 8)
takes its entry at the decision like any other event and frees it at R.
The next event on that credit reaches the intake no sooner than five cycles
after the decision. The pending table has
4 entries, each with its age in cycles. The credit round trip from the spine
arbiter to the intake and back is 7 cycles when an event issues at once, so
four credits let a slice take about 0.5 events per cycle in a burst, one and
a half times its share at two events per cycle over six slices.

Events of one connection issue in arrival order. Each arriving ACK is also
passed to the candidate queue, which updates the edge of any queued candidate
of that connection.

Update control (``txs_update_ctl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decides in every cycle for the bank whose read comes next: bank 0 in odd
cycles of ``now``, so that it reads in even ones, and bank 1 in even cycles.
Only the sources whose connection lies in the deciding bank take part, the
rewind at the head of the rewind queue included. The pending events of the
bank are served in deadline order, and a rewind or a scan hit takes a decide
cycle only when every due entry of the bank can still reach its calendar bit
in time without it. The sources of the bank, in priority order:

1. the first pending event, when the control block write of the decide cycle
   freed it (the first free entry in deadline order, so an entry that is not
   due takes source 1 only when no due entry is free),
2. the first pending event, when the bank is short of decide cycles (see
   below),
3. a rewind from the rewind queue,
4. a pending event that has waited 4 cycles or more,
5. a scan hit, if the last three issues were not scan hits,
6. the first pending event,
7. a scan hit,
8. an ACK that enters the intake in the decide cycle, when the waiting scan
   hit of its connection is held for it (see below).

The age of an entry counts from its first ACK, or from its arrival when it
holds none. An entry that holds an ACK, or that has a younger pending entry of
its connection holding one, is due. None of those younger entries can issue
before it, so a due entry takes the largest first-ACK age among itself and
them as its deadline age. The deadline order puts the due entries first, the
one with the largest deadline age ahead, and then the other entries
(``append`` and doorbells) in arrival order. In a tie of ages the older entry
goes first, so a leader stays ahead of its follower. A leader without an ACK
is therefore issued by the deadline of the ACK that follows it, and the ACK
joins its update at R+1. Source 4 uses the entry's own age, not its deadline
age. "First" is taken among the entries that are free to issue: not blocked,
and not following a leader that is still pending, so a blocked entry never
holds back another and a follower never passes its leader. Source 1 keeps an
event that waited for a write from then waiting for rewinds and scan hits as
well. The 4-cycle age, the first event and the reservation of source 5,
counted over the issues of the bank since its last scan hit, all apply to
each bank on its own. The intake marks the entries of the written connection
a cycle ahead from the update at R+8, so the decide cycle needs no extra
compare.

The bank is short of decide cycles when any due entry of the bank, of age
``g`` (0 in the cycle after the first ACK that it holds or inherits entered
the intake) and of rank ``k`` among the bank's due entries in deadline order
(1 for the first, blocked entries and followers counted), has ``g >= 9 - 2 *
k``. A follower that will join needs no decide cycle of its own, so counting
it only makes the bank short earlier. That is age 7 for the first
entry, 5 for the second, 3 for the third and 1 for the fourth. Below these
ages, the bank can give the current decide cycle away and still issue every
due entry by the cycle that its limit needs, with one insertion-buffer stall
on the way. The thresholds have no slack: one cycle later lets an ACK reach
25 cycles. The rule is derived with the bound below.

An event, rewind or scan hit whose connection has an update in flight (issued
and not yet written) is not issued, so events of one connection issue in arrival
order. The blocking compare reads the updates read one, three, five and seven
cycles before the decide cycle, which are exactly the deciding bank's updates
in flight. The update read nine cycles before is written in the decide cycle
and blocks nothing. The other bank's updates can never match, and comparing
them would block an event a cycle before the write that frees it. Events of
different connections in different banks may issue out of arrival order.

Sources are also held for one decide cycle when an ACK of their connection
is entering the intake in that cycle and could not ride their update:

* a scan hit or a rewind of that connection (neither is an ACK update, so the
  ACK would wait for its write),
* a pending ``append`` or doorbell entry of that connection that is the
  newest entry of the connection, which the ACK merges into.

The cycle meant here is the intake cycle of the decide cycle. The kind of an
issued update is fixed at R from its entry, so a merge in the decide cycle
still turns an ``append`` into an ACK update, and the hold of such an entry
is not needed for the merge. It is kept because it costs no due entry a
decide cycle: the held entry holds no ACK and no younger entry of its
connection does, so it is not due. A leader whose follower takes the ACK is
not held, because the follower carries the ACK into the leader's update.

The ACK then merges into the pending entry, or takes an entry of its own,
with no update of its connection in flight. A rewind is also held while an
event of its connection is pending, so no event waits for the write of a
rewind that was issued after it. Instead, the head rewind rides the next
update of its connection that issues from any source: the update applies
the rewind at R+2 and the rewind leaves the queue in the decide cycle. A
rewind therefore waits for at most its connection's update in flight and its
next event, and the rewinds behind it wait no longer than that.

When the held scan hit was the bank's only source, the entering ACK is issued
itself (source 8), from the entry that it takes in the decide cycle. Lane 0
takes the lowest free entry and lane 1 the highest, so update control works
out the index from the valid bits and hands it to the read at R, when the
entry is in the table. The hit is dropped beside the issue, as it would be in
the next decide cycle with the ACK pending, and the ACK's update reinserts
the connection. Only an ACK that is the one event of its connection in the
cycle is issued this way. The case is common when ACKs return in the order
of the scan, and before source 8 it cost the hot bank of the top testbench's
hot-slice run a decide cycle once in every 16 cycles. Source 8 is used only
in a decide cycle that no other source takes, so it costs no other event a
cycle. The ACK reaches its calendar bit 13 cycles after the slice port.

A scan hit whose connection has a pending event is never issued. Update
control takes it from the calendar in the next decide cycle of its bank
without an update, which clears its ``sched`` bit, and marks the send as owed
to every pending entry of that connection. The first update of the
connection to issue then carries the send (it rides the event), if the
candidate queue has room, and clears the marks of the connection's entries
either way. Without room the event's own update reinserts the connection if
it is eligible, as it does for an update without a send. An issue of the
hit's own connection in the decide cycle of the drop, and source 8, carry the
send at once. The send therefore waits for at most the connection's update
in flight and its next event, however densely the connection's events
arrive. A hit whose connection has a send in flight (an earlier update
reinserted it) is never owed. With no event of the connection pending it is
held until the scan drops it once the candidate is outstanding, and with one
pending it is dropped like any other hit. A send in its write cycle blocks
the hit for that decide cycle, which the scan's check sees one cycle late. A hit whose connection
has any event entering the intake in the decide cycle also loses the
reserved turn of source 5. Taking a dropped hit goes beside whatever source
issues in that decide cycle and costs no decide cycle.

An insertion buffer stall stops every source of the bank for one decide
cycle. Update control counts, for each bank, the insertions that may still
reach the buffer: the entries in the buffer, the landing in the calendar, and
the bank's updates from the issue up to the insertion request. The count is
taken a cycle ahead and registered. The bank stalls when the count is 8 or
more and none of its last five decide cycles stalled, and in any case when
the count is 12, the size of the buffer. An RTL assertion fails on a stall at
12 that breaks the spacing. With the spacing, any six consecutive decide
cycles of a bank hold at most one stall.

A bank that issues in every decide cycle has five updates in flight (at R,
R+2, R+4, R+6 and R+8) and at most one landing, so its count is 6 with an
empty buffer and 7 with one entry, and it does not stall. It stalls only when
two or more entries wait in the buffer behind a full flight.

The thresholds follow from the rates of one macro:

=====================  ====================================================
Rate                   Per 24-cycle slot
=====================  ====================================================
Inflow                 At most 12 insertions, one per decide cycle of the
                       bank.
Drain                  At least 10 entries while the buffer holds one. A
                       read-modify-write takes a read and a write two
                       cycles later, and the reads of two entries
                       interleave, so an entry is done every two cycles.
                       The write-back (slot cycle 23) and the prefetch
                       (cycle 0) take two accesses, and a read cannot start
                       in cycles 21 and 22, whose writes would fall on them.
                       A blind write takes one access.
Spaced stalls          At most 2, one in six decide cycles.
=====================  ====================================================

While the count is 7 or more, the buffer holds an entry, because the flight
is at most 5 and the landing at most 1, and it drains. Between two decide
cycles of the bank the count rises by one at most, and only when the bank
issues. A bank that stays at 8 or more stalls every six decide cycles, which
lets 10 updates into a slot against at least 10 entries drained, so the count
does not grow from slot to slot. Within a slot the engine loses its reads
only in the four cycles from 21 to 0, two decide cycles of the bank, so
between two spaced stalls the count rises at most 2 above the level of the
first, and at most 1 over the six decide cycles, while six decide cycles
without those four lose it 1. The first spaced stall comes at 8 and the two
kinds of window alternate, so every spaced stall comes at 9 or less, the
count stays at 11 or below, and a forced stall cannot occur. This
is an argument by access counts, checked in simulation and not by a formal
proof. It assumes that consecutive read-modify-writes go to different words,
because a read of the word that the previous entry is writing waits one cycle
more.

A scan hit is issued only while fewer than 16 candidates of the slice are
outstanding (queued, or granted and not completed); otherwise it stays
waiting in the scan unit.

The update pipeline, with R the cycle of the CB read (the issue cycle):

========  ====================================================================
Cycle     Work
========  ====================================================================
R         CB read of both words of the bank, intake stage of the bank loaded
R+1       Read data registered, or replaced by the state that a joined
          ``open`` or ``close`` leaves. A follower joins the update.
R+2       Merge stage: a newer ACK merges into the update's event fields, and
          a merged ``append`` moves the data end read from the CB. The read
          data moves to a second stage.
R+3..R+7  Window arithmetic, CUBIC and pacing (5 stages)
R+8       Result registered, eligibility and insertion request
R+9       CB write of both words, request registered in the calendar
R+10      Landing register in the calendar
R+11      Bit visible in ``cur`` or ``nxt``, or stored in its held register
          or insertion buffer
========  ====================================================================

Bank 0 reads on even cycles and writes on odd ones, and bank 1 the other way
round. Every register from R to R+3 is a stage of its own or a copy per bank,
because the other bank's update enters one cycle behind: the read data has a
stage at R+1 and one at R+2, and the intake's in-flight update has a stage per
bank. Assertions ahead of the merged macro enable fail on a read and a write
of one bank in one cycle, on a read or a write on the wrong parity for its
bank, and on an issue whose bank does not match the cycle.

The DR-2 assertion in update control checks every ACK update that inserts
its connection. It counts from the cycle in which the oldest merged ACK was
at the slice port (one cycle before the intake took it) to R+11, and the
limit is 24 cycles. A bit placed in the insertion buffer counts as landed,
because the buffer is ORed into the prefetch of its word.

The bound follows from the pipeline. An ACK that enters the intake in cycle
``a`` (port cycle ``a-1``) and is carried by an update decided in cycle ``d``
lands at ``d+12``, so its latency is ``d - a + 13`` and the limit holds while
``d`` is at most ``a+11``. The decide cycles of the ACK's bank are every other
cycle, so the ACK has five decide cycles from ``a+2`` to ``a+10``, or six from
``a+1`` to ``a+11``, depending on the parity of ``a``. The other bank decides
in the cycles between, and its sources never compete with the ACK's, so every
count below covers the ACK's own bank only. An event held before the slice
port, by its credits or by a full distributor queue, is not counted, because
the limit starts at the port.

The ACK is carried by an update in flight that it merges into (then ``d`` is
before ``a``), by the update of the pending entry ``E`` that it merges into or
takes, or by the update of ``E``'s leader ``L``, which ``E`` joins at R+1
because it holds an ACK. Let ``H`` be the entry whose issue carries the ACK:
``E`` when it leads no other entry's update, ``L`` otherwise. ``H`` is due
with a deadline no later than the ACK's, since ``E``'s first ACK entered at
``a`` or before and ``L`` inherits it. The decide cycles of ``H`` can be lost
to the things below, each bounded here:

========================  ==================================================
Term                      Bound in the ACK's window
========================  ==================================================
Earlier due entries       At most 3, and at most 2 when ``H`` is ``L``. The
                          intake holds four entries shared by both banks.
                          ACKs taken after ``a`` come later in deadline
                          order, and so do the entries that inherit only
                          their deadlines. Entries that are not due are
                          served only in cycles that no due entry needs.
Rewinds and scan hits     None that the window needs. A rewind or a scan hit
                          takes a decide cycle only while no due entry of the
                          bank is short of decide cycles (source 2).
Insertion-buffer stalls   At most 1, since six consecutive decide cycles of a
                          bank hold at most one stall. The forced stall at
                          12 never breaks the spacing (RTL assertion).
The write that ``H``      ``H`` is free from the write, at most 10 cycles
waits for                 after the issue of the blocking update ``U``, and
                          ``U`` was issued before ``a`` (below).
Updates of the other      None. The other bank never decides in the ACK's
bank                      cycles.
Arrival holds             None. A held entry is the newest of its connection
                          and holds no ACK, so it is not due, and a held
                          rewind or scan hit would not have been issued
                          ahead of a short due entry anyway.
Dropped scan hits         None. They are taken beside the decide cycle's
                          issue.
Entering ACKs (source 8)  None. They take only decide cycles that no other
                          source wants.
========================  ==================================================

If ``H`` is not blocked, it is served in deadline order among the bank's
pending entries from its first decide cycle. A rewind, a scan hit or an entry
that is not due takes one of its decide cycles only while no due entry of the
bank is short, which leaves every due entry of rank ``k`` at least ``k + 1``
of the bank's decide cycles up to its limit. From the first cycle in which
an entry is short, every decide cycle goes to an earlier due entry, a stall
or ``H`` itself. With at most three earlier due entries and one stall, ``H``
issues by ``a+11``, and the worst case reaches the limit of 24 cycles
exactly (four rewinds while ``H`` is the first entry and young, then a
stall in its last decide cycle but one). Scan hits cannot take those four
cycles, because source 5 gives a hit only one turn in four and source 4 is
ahead of it from age 4. Source 2 carries the whole bound. When ``H`` is ``L``, ``E`` joins
the update at R+1, whether it holds a doorbell or not, so the ACK lands with
``L``'s update.

If ``H`` is blocked by an update ``U`` of its connection in flight, ``U`` was
decided in cycle ``a-1`` or earlier. A scan hit, a rewind or an ``append`` or
doorbell entry of the connection is held in the cycle of the ACK's arrival,
and an ACK update decided in ``a-3`` or later takes the ACK at its merge stage
(then there is no ``E``), except in the cycle of a follower's join, where the
ACK takes a fresh entry behind an update decided in ``a-2``. An entry that was
pending when the ACK arrived can only be blocked by an update already in
flight then. ``U`` is written 10 cycles after its decision, in cycle ``a+9`` or
earlier, which is a decide cycle of the bank, and ``H`` is free from then.
Two decide cycles are left up to ``a+11`` in the worst case. Earlier due
entries that are blocked are freed by writes of other updates, one per decide
cycle, and are served as they are freed. Entries that are not due and are
freed in the same cycles come after every due entry, and the short-of-cycles
rule counts the blocked due entries, so no rewind or scan hit is placed
between them. The stall in the window is the only other loss, so ``H`` issues
by ``a+11``.

Every term is therefore bounded while ``E`` is the first pending entry of
its connection or follows the first. This was checked by cases and by the
unit benches named in the design review, not by a formal proof. Only the
first follower of an issued entry joins its update. A third entry that
follows the second (for example an entry, a doorbell that follows it and an
``append`` or another doorbell behind that doorbell) loses its link when the
second joins, and then waits for the write of that update. An ACK that
merges into such an entry while the first is still pending can therefore
miss the limit. The case is not covered by the bound and is listed as an
open item in the sign-off items.

The old priority, with rewinds ahead of every event that was not freed by a
write and stalls held as long as the buffer held three entries, broke the
limit. In the update control unit bench, with a rewind every 7 cycles beside
events at the full rate of one bank, an ACK lost five decide cycles to three
older events and two rewinds and reached its calendar bit in 25 cycles.


Calendar (``txs_calendar``) and slot scan (``txs_slot_scan``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wheel has 64 slots of 24 cycles. Each slot has one 256-bit word in CAL0,
for the even connections (bank 0), and one in CAL1, for the odd ones
(bank 1). Bit ``b`` of a word is connection ``2b`` or ``2b + 1``, and a held
register keeps bits 8:1 of its connection. The calendar keeps:

* ``cur``: 512 flops, the bits of the current slot,
* ``nxt``: 512 flops, the bits of the next slot, filled by a prefetch read,
* ``lap``: a 4-bit lap count per connection (2,048 flops),
* ``sched``: one bit per connection, set while it is in the calendar,
* per word (64 slots x 2 macros) a held-connection register of 8 bits and a
  valid bit, and an empty bit,
* per macro an insertion buffer of 12 entries.

An insertion request carries ``conn`` (9 bits) and ``next_send`` (16 bits).
When it lands, with ``diff = next_send - slot_now`` in 16-bit arithmetic taken
as signed:

* If ``diff`` is 0 or less, the bit is set in ``cur`` with lap 0.
* Otherwise the target slot is ``next_send[5:0]`` and ``laps = min(15,
  diff / 64)``. A target equal to the current slot sets the bit in ``cur``, and
  one equal to the next slot sets it in ``nxt``, each with ``laps``.
* Otherwise the connection goes to its word: into an empty held register at no
  access cost, else through the insertion buffer, which does a read and a
  write of the word (a single blind write when the word is empty) and folds
  the held register in too.

``lap`` and ``sched`` are set when the request lands.

Each macro does one access per cycle. In every slot it spends one read on
the prefetch of the next slot's word and one write on the write-back of the
current slot's word, and the rest on the insertion buffer. The prefetch ORs
in the word's held register and any buffered insertion for that word, and
marks the word empty.

At the slot change, ``nxt`` becomes ``cur``, and of the old ``cur``:

* bits with a lap count above 0 are decremented and written back to their
  slot's word (with its held register), because they are due in a later
  revolution;
* bits with lap 0 that were not served are ORed into the new ``cur``, so a
  late connection is served late and never lost.

Each bank has a slot scan of its own over its 256 connections. A scan looks
for set bits of ``cur`` with lap 0 whose connection has no outstanding
candidate. It starts just past the last connection that it served and keeps
that pointer across slot changes. It holds one hit at a time and finds the
next one in the cycle after the hit is taken, so each bank has a new hit ready
for every decide cycle of its own, and the slice can find up to one hit per
cycle over both banks. A hit that is taken clears the bit in ``cur`` and
``sched`` and goes to update control. A connection whose candidate is
outstanding is skipped and, being unserved, is carried into the next slot. A
waiting hit whose connection gets a candidate outstanding (a send that rode an
event while an earlier update had reinserted the connection) is dropped in
the next cycle, and its bit stays in the calendar.

Each macro reports how many entries of its insertion buffer are taken,
counting a landing that is being pushed, and update control stalls the
macro's bank on that figure (see Update control). A stall happens only when
the bank inserts into held words faster than the buffer drains, and loses
nothing. The other bank's insertions never reach that macro, so the other
bank goes on.

Candidate queue (``txs_cand_queue``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO of 8 candidates. ``cand_push`` pulses when a candidate enters. On
``cand_grant`` the oldest is driven on ``cand_data`` in the next cycle and
leaves. Each ACK that enters the intake replaces the edge of every queued
candidate of its connection (step 1 of the ACK update). An ACK that entered
the intake while the scan-hit update of its connection was in flight waits in
the pending table, which the control block read did not see. So a candidate
takes, as it enters the queue, the edge of a pending ACK of its connection if
there is one. The queue keeps the
outstanding bit of each connection and the outstanding count. A rewind queue
of 16 entries holds short completions until update control issues them.

Top units
---------

Distributor (``txs_distributor``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers ``ack0``, ``ack1`` and ``db`` at the pins and writes the accepted
events, in acceptance order (``ack0``, then ``ack1``, then ``db`` within a
cycle), into an 8-entry staging FIFO. The two oldest entries go onto the two
input lanes each cycle. The ready outputs are registered and fall when the
FIFO might lack room for the next cycle's events, so no stream can overtake
another on one connection. When the FIFO has room for only one or two, the
readies go to the streams by what the last cycle showed: first a stream whose
offer stood without ready, which is sure to be there, then an ACK stream that
was valid and taken, then the doorbell stream in that case, then a stream seen
idle; a tie goes by a turn that moves only on ties. In saturation each ready
then meets an offer and the block takes as many events as it drains, so the
staging FIFO holds three or four events and never runs dry. With room for
three or more, every stream gets ready, so a stream that was idle waits no
extra cycle at low load.

Each input lane writes the queue of the event's slice. Each slice has a
16-entry queue that takes two writes a cycle, lane 0 into an even entry and
lane 1 into the odd one after it, so each entry has a single write source.
Bits 2:0 of the connection are not stored, since the queue gives them. Each
slice selects its head entry from a pointer decoded a cycle ahead, and each
cycle the spine arbiter takes up to two heads of slices with credit,
round-robin, and drives them on the two spine lanes, which are registered
twice on the way along the central channel. It keeps a credit counter of 0 to
4 for each slice, starting at 0 after reset. A returned credit can be used in
the cycle in which its input register loads, one cycle before it reaches the
counter. The two lanes in one cycle go to two different slices.

The distributor also looks up the window edges for the selector's window
gate, so that its queues never have to be seen from the east strip. The
connection of the candidate that leaves a slice port (``cand_valid`` and bits
11:3 of ``cand_data``) loads the probe register in the west strip one cycle
later. In that cycle the probe is compared with every ACK that is still on its
way to the slices: the staging FIFO, the two input lanes, the queue of the
candidate's slice, the first spine register and four cycles of spine history
behind it. The newest match is picked and registered, the sources ranking
newest first in that order. In the next cycle the picked ACK is read, its edge
``ack + 256 * rwnd`` is formed and sent to the gate as ``window_hit`` and
``window_edge``. A picked queue entry or staging slot still holds its ACK at
that read, because a freed slot is written two cycles later at the soonest.
Lanes and spine registers move every cycle, so their pick is registered with
its data.

For candidates that wait in the skid buffer, the distributor also registers
the connection and window edge of each ACK in its pin registers and drives
them on ``accept_valid``, ``accept_conn`` and ``accept_edge`` one cycle after
the pin registers.

Selector (``txs_selector``) and window gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts the queued candidates of each slice from ``cand_push`` and grants one
slice with a queued candidate per cycle by weighted round-robin. A weight
counts consecutive grants, as the interface guide gives under "Registers", and
a cycle with no grant for lack of room in the skid buffer leaves the turn as
it is. The grant pipeline is:

========  ====================================================================
Cycle     Work
========  ====================================================================
G         Grant registered at the slice port
G+1       Slice drives ``cand_data`` (the slice port, cycle 0 of the budget)
G+2       Strip pipeline register, probe register in the distributor,
          compare, pick and read of the picked ACK's fields
G+3       Selector register (OR of the ``NUM_SLICES`` strips), picked fields
          registered in the distributor, edge formed and sent east
G+4       Window gate register, which also takes the picked edge
G+5       Output register (``desc_data``), cycle 4 of the budget
========  ====================================================================

Three narrow buses cross the block between the west and east strips, each
from a register to a register: the probe (12 bits and a valid) from the slice
ports, the picked edge (32 bits and a valid) back to the gate, and the
connection and edge of each accepted ACK (2 x 44 bits and the two valids). A
crossing is 600 to 800 um, which takes 300 to 400 ps at the 47 to 51 ps per
100 um of repeated M6 and M7 wire that the specification gives, so each
crossing has a cycle of its own. The picked ACK is read in the cycle of the
pick, so only the edge adder stands in front of the return crossing, and only
the slice's output delay and the OR of the slice ports in front of the probe
crossing.

The gate takes the picked edge when ``window_hit`` is set and the candidate's
own edge otherwise. It cuts ``len`` to the room, returns a completion to the
slice (short when cut), and drops the candidate when no room is left. The
room ``edge - seq`` and the overshoot ``seq + len - edge`` are worked out side
by side, because the edge arrives at the start of the cycle: the candidate is
dropped when the edge is not after ``seq`` and cut when the overshoot is after
zero. The output skid buffer holds 8 descriptors. A skid entry that a later
edge leaves with no room is dropped when it reaches the head, in a cycle of
its own that does not load the output register. Grants stop while its free
entries are fewer than the candidates in flight plus one.

Window edge timing
~~~~~~~~~~~~~~~~~~

Take P as the slice port cycle (G+1). The descriptor can load the output
register at P+4 at the earliest, so the interface rule asks for every ACK
accepted at P-4 or before. Each ACK is covered by one of the places
below, according to where it stands:

=====================================  ==============================================
Where the ACK is                       What applies it
=====================================  ==============================================
In the first spine register at P-4     The slice: it reaches the candidate queue's
or before                              edge registers by P-1, the cycle in which the
                                       candidate is read out
In the staging FIFO, an input lane,    The probe at P+1, which sees every ACK accepted
a queue or the first spine register    at P or before
at P+1, or in the spine history
(first spine register at P-3 to P)
Accepted at P+1 or later               ``accept_edge``: the gate stage takes the ACKs
                                       accepted at P+1 as pending edges, and the skid
                                       buffer every later one
=====================================  ==============================================

A candidate that goes straight to the output register sees every ACK accepted
at P or before, four cycles more than the rule needs. An accepted edge reaches
the east strip two cycles after its pin register, and in the skid buffer a
pending edge takes three more cycles (edge, room, then the cut). An ACK
therefore changes every descriptor that loads the output register six cycles
or more after the ACK was accepted, against the eight that the rule allows.

Registers (``txs_axil_regs``) and configuration copy (``txs_cfg_copy``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the registers of the interface guide, on ``ctl_clk``.
A commit raises a toggle that the core side samples (a timed synchronous
path) and then copies the register values into its own flops, which are
pipelined to the slices through two register stages. The status counters are
core flops that the AXI side reads as timed synchronous paths.

Reset distribution (``txs_reset_pipe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is registered at its pin and pipelined through two more stages,
one copy per slice for ``core_rst_n``. The pin itself is ANDed into every
internal copy, so a reset is asserted at the first edge at which its pin is
low and only its release waits for the pipeline. The stages hold unknown
values at power-up, and the logic would otherwise run on its power-up state
for up to three cycles. The path from the pin through the AND is timed like
any other input path of the block.

Interfaces inside the slice
---------------------------

These two units are built apart from the rest of the slice, so their ports are
fixed here.

Window arithmetic (``txs_cc_window``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It covers cycles R+3 to R+7 of the update pipeline and instantiates
``txs_cubic`` and ``txs_pacing``. Its latency is exactly 5 cycles from
``in_valid`` to ``out_valid``, with no stall, and it takes a new input in any
cycle. ``in_now`` and ``in_slot_now`` are sampled with the input and used for
the whole update.

==================  =====  =====  ================================================
Port                Dir    Width  Description
==================  =====  =====  ================================================
``core_clk``        in     1
``core_rst_n``      in     1      Resets the valid pipeline only
``in_valid``        in     1
``in_kind``         in     2      0 ACK, 1 doorbell, 2 scan hit, 3 rewind
``in_conn``         in     9
``in_word0``        in     128    Control block word 0 as read
``in_word1``        in     128    Control block word 1 as read
``in_event``        in     96     Event fields, below
``in_now``          in     32
``in_slot_now``     in     16
``cfg``             in     96
``out_valid``       out    1
``out_kind``        out    2
``out_conn``        out    9
``out_word0``       out    128    Word 0 to write
``out_word1``       out    128    Word 1 to write
``out_cand_valid``  out    1      A scan hit sends
``out_cand``        out    80     ``{edge, seq, len}``: edge 79:48, seq 47:16,
                                  len 15:0
``out_eligible``    out    1      Eligible after the update
==================  =====  =====  ================================================

``in_event`` layout:

==========  ==========================================================
Kind        Fields
==========  ==========================================================
ACK         ``ack`` 31:0, ``acked`` 55:32, ``dups`` 57:56, ``rto`` 58,
            ``rwnd`` 74:59, ``rtt`` 82:75
Doorbell    ``op`` 3:0, ``value`` 35:4, ``rwnd`` 51:36
Rewind      ``issued`` 15:0, ``len`` 31:16, ``end`` 63:32
Scan hit    unused
==========  ==========================================================

Update control inserts the connection when ``out_eligible`` is 1 and its
``sched`` bit is 0, with ``next_send`` from ``out_word1``.

Calendar (``txs_calendar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

It instantiates ``txs_slot_scan`` and two ``txs_cal_ram``.

===================  =====  =====  ===============================================
Port                 Dir    Width  Description
===================  =====  =====  ===============================================
``core_clk``         in     1
``core_rst_n``       in     1      Clears the flops and marks every word empty
``scan_en``          in     1      Test enable of the clock gates
``slot_now``         in     16     Current slot
``slot_cycle``       in     5      Cycle in the slot, 0 to 23; 0 is the first
``ins_valid``        in     1      Insertion request, registered inside
``ins_conn``         in     9
``ins_next_send``    in     16
``ins_level``        out    8      Bits 3:0 for CAL0, 7:4 for CAL1: entries
                                   taken in that macro's insertion buffer,
                                   plus 1 while a landing is pushed into it
``sched``            out    512    Connection is in the calendar
``outstanding``      in     512    Connections that the scan skips
``hit_valid``        out    1      A scan hit waits; held until taken
``hit_conn``         out    9
``hit_take``         in     1      Update control takes the hit this cycle
===================  =====  =====  ===============================================

``sched`` is set in the cycle after an insertion request and cleared in the
cycle after ``hit_take``. ``hit_valid`` falls in the cycle after
``hit_take``, and the next hit comes no sooner than one cycle later.
