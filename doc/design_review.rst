Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. Each finding below is a case
that they worked through and showed to fail, with the fix that the plan took
and the test or run that covers it. A second reading of the plan, also done
before any run, added the cases R2-1 to R2-5. DR-15 was found while the
microarchitecture was written and got the same treatment. R3-1 was found by
the top level's four-state check of the synthesized netlist, and R3-2 by the
flat clock check of the routed top. R4-1 to R4-5 come from the design review of
revision 2 (update issue on both banks, see the specification's RTL freeze
section), held before the change was made. R5-1 to R5-8 come from the design
review of revision 4 (update control priority for the ACK bound), held on the
revised microarchitecture guide beside the writing of its RTL, by a reviewer
given only the requirements and that guide. R6-1 to R6-10 come from the
design review of revision 5 (deadlines of leaders and doorbell followers that
join), held on the guide of commit abf2965 by a reviewer who had no part in
it. That review ran beside the writing of the revision-5 RTL, so the RTL of
commit fe4ccdc was already written when its findings came in. R7-1 was found
in a trace of the top testbench's hot-slice run on revision 5. R8-1 to R8-3
come from the design review of revision 6 (one scan per bank, sends and
rewinds that ride events), held on the guide and RTL of commit 236863c by a
reviewer who had no part in it, after the RTL was written. No requirement
was eased by any fix.

The "Covered by" column names the bench run (``+test=NAME``), the assertion in
the RTL, or the script that exercises the case. A row whose cover has not run
yet says so, and the sign-off pending list carries it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All eight slices offer a candidate in one cycle. With arbitration after
       the slice ports, the last one reaches ``desc_data`` 12 cycles later,
       against the 5-cycle limit.
     - Serious
     - The selector counts queued candidates and grants before the port. A
       slice drives a candidate only when granted, so the path from its port
       is a fixed 5-stage pipeline.
     - Assertion in the selector on every descriptor; ``+test=workload`` and
       ``+test=many_slices`` keep every slice busy.
   * - DR-2
     - Two ACKs of one connection two cycles apart. The second misses the
       pending entry, waits for the first update's write and reaches its
       calendar bit late. The first plan also had an even read-to-write
       distance.
     - Serious
     - A newer ACK merges into the in-flight update up to its merge stage, two
       cycles after the read. Read to write is 9 cycles. An event that has
       waited 4 cycles goes ahead of scan hits. Budget 1+1+6+9+3 with 4 spare.
       The RTL later let ACKs and appends join pending entries and in-flight
       updates of their connection, and serves an event blocked by a write
       first.
     - Assertion in update control, from the slice port to the calendar
       landing, at most 24 cycles; the worst over all bench runs and ten
       random seeds is 23. The ``back_to_back`` case. The bound on paper (in
       the microarchitecture guide) still depends on how many decide cycles an
       ACK loses.
   * - DR-3
     - A closed receive window costs a scan hit and an empty grant on every
       pacing interval, and out-of-order rewinds lose bytes.
     - Serious
     - The slice limits ``len`` to the window and offers no empty candidate. A
       connection without room leaves the calendar until an update makes it
       eligible. A rewind applies only if ``snd_nxt`` still equals ``seq +
       len``, and the outstanding bit stays set until it is written.
     - ``zero_window`` and ``window_shrink`` cases; the bench scoreboard checks
       exactly-once issue in every run.
   * - DR-4
     - Three duplicate ACKs merge into one pending entry, the byte sum is zero
       and fast retransmit never fires.
     - Serious
     - The merge keeps a saturating duplicate count that the window arithmetic
       applies.
     - ``dup_acks`` case.
   * - DR-5
     - Connections 0 to 39 stay due and connection 300 is due. A find-first
       from bit 0 never reaches 300.
     - Serious
     - The find-first starts past the last connection served and keeps its
       pointer across slot changes.
     - Bench starvation run; calendar unit bench.
   * - DR-6
     - The host opens connections 0 to 99, all in one slice, and the block
       takes one event every two cycles.
     - Minor
     - The slice is chosen by ID bits 2:0.
     - ``consecutive_ids`` case and ``+test=workload``.
   * - DR-7
     - ``desc_ready`` taken into a flop repeats or drops a descriptor. The same
       holds for ``s_axil_bready`` and ``s_axil_rready``.
     - Serious
     - These ready inputs drive the load enables of their output registers
       through one gate.
     - ``+test=ready_toggle``; sign-off timing of the ready paths.
   * - DR-8
     - Twelve insertions of a slot into one calendar macro need 24 accesses
       and the prefetch, and multi-revolution gaps cost two updates per send.
     - Serious
     - Held-connection register per word and a lap count per connection in
       flops. R2-3 later showed the access count still short, see there.
     - ``+test=hot_slice`` (figure ``slice_updates_per_cycle``); calendar unit
       bench worst slot.
   * - DR-9
     - A core reset in mid-traffic leaves stale calendar bits and control
       blocks, and after power-up the prefetch reads unknown words.
     - Serious
     - The core reset marks every calendar word empty and sweeps every
       control block to closed in 256 cycles. No credit or ready rises until
       the sweep ends.
     - ``+test=reset_core``; gate-level runs from random starts (sign-off).
   * - DR-10
     - A one-cycle core event counted on ``ctl_clk`` is missed on alternate
       edges.
     - Minor
     - Status counters count in ``core_clk`` flops and are read as timed
       synchronous paths.
     - The bench compares every counter with its own count.
   * - DR-11
     - With six slices, 12 slice chains feed 16 scan ports and the balance
       fails.
     - Minor
     - There are ``2 * NUM_SLICES`` scan ports.
     - Scan shift simulation and the floorplan check script (chain lengths).
   * - DR-12
     - At six slices, events and sends need all of a slice's update capacity.
     - Serious
     - The demand is derived for six and eight slices. The first synthesis
       decides the count with this in view.
     - Trial synthesis cell count, then ``+test=workload`` at the chosen count.
   * - DR-13
     - A slice sized at 52% from synthesis ends at 55 to 58% after routing.
     - Serious
     - Utilization is measured on the routed database and the outline is
       sized from the routed estimate, about 140 x 182 um.
     - Floorplan check script on the placed slice; the routed figure comes
       with the first full pass.
   * - DR-14
     - The clock trunk to the northeast slice is about 790 um and passes the
       595 ps insertion cap with the slice tree and derates.
     - Serious
     - Double-width M6 and M7 trunk with repeaters about every 150 um.
       Budgets 310 ps to the slice pin and 230 ps inside.
     - Insertion and skew script on flat timing of the first full pass (not
       run yet).
   * - DR-15
     - With two credits per slice and about eight cycles from the spine
       arbiter to the intake and back, a slice takes at most 0.25 events per
       cycle. Two events per cycle over eight slices need exactly 0.25, so any
       unevenness stops the ACK ports.
     - Serious
     - Four credits and a four-entry pending table. The DR-2 budget still
       holds because an event that has waited 4 cycles issues first.
     - ``+test=workload`` (figure ``events_per_cycle``); the DR-2 assertion.
       With six slices the figure is 1.9843, still short of 2.0, because the
       demand equals the slices' update capacity (DR-12).
   * - R2-1
     - A candidate queued in a slice keeps its old window edge when an ACK
       shrinks the window, and the top has no store of edges, so bytes are
       sent beyond the peer's window.
     - Serious
     - Each ACK entering a slice replaces the edge of queued candidates of its
       connection. Candidates in the top compare with the ACKs on the input
       lanes and in their slice's distributor queue. The interface states the
       8-cycle rule.
     - ``window_shrink`` case; the bench scoreboard's edge rule in every run.
   * - R2-2
     - A connection due two revolutions ahead is found by the scan, its lap
       count lowered, and nothing writes its bit back, so it is lost or sent
       48 cycles later.
     - Serious
     - At the slot change, bits with laps left are decremented and written
       back to their own slot's word. Only due bits carry forward.
     - Calendar unit bench (multi-revolution insertions); bench run with RTT
       samples and long pacing gaps.
   * - R2-3
     - Twelve insertions into twelve non-empty words of one macro whose held
       registers are full need 24 accesses, plus the prefetch, in 24 cycles.
     - Serious
     - An 8-entry insertion buffer per macro, ORed into the prefetch and
       drained in free cycles. A nearly full buffer stops update issue, so
       nothing is lost. The buffer holds 12 entries since revision 5 (see
       R5-6).
     - Calendar unit bench worst-slot burst; assertion on macro access
       conflicts.
   * - R2-4
     - A short completion rewinds ``snd_nxt`` after an ACK update that found
       no room, and nothing reinserts the connection, which then hangs.
     - Serious
     - Every update type, the rewind included, checks eligibility after its
       changes and inserts the connection.
     - ``rewind_reinsert`` case; the bench's time bound on sending all data.
   * - R2-5
     - An insertion for the next slot lands after the slot change and goes to
       a word that was already read, so it is served a revolution late.
     - Serious
     - The landing compares the target with the current slot again. A target
       that is current or past sets the bit in the current-slot flops.
     - Calendar unit bench (insertions in the last cycles of a slot); bench
       lateness bound.
   * - R3-1
     - At power-up with both resets held for the old minimum of 2
       ``ctl_clk`` cycles, the three register stages of the reset inputs
       leave the AXI4-Lite block unreset: ``s_axil_bvalid`` is unknown for
       two cycles after release, and without a ``COMMIT`` the core copy of
       the configuration loads unknown values.
     - Serious
     - Each internal reset is asserted straight from its pin and released
       through the pipeline, so the logic is reset from the first edge. The
       interface asks for at least 4 ``ctl_clk`` cycles of ``ctl_rst_n`` and,
       at power-up, a release of ``core_rst_n`` no earlier than that of
       ``ctl_rst_n``. The same pipeline had let the logic run for up to three
       cycles on its power-up state, which fired the credit assertions in
       sign-off's gate-level runs from random starts.
     - Four-state check of the top (``xcheck_top_tb``), which holds both
       resets for 16 ``core_clk`` cycles; sign-off's gate-level runs from
       random starts and from all ones. The documented minimum itself is not
       run.
   * - R3-2
     - The planned trunk, double width on M6 and M7 with repeaters about
       every 150 um and one split net over both arms, reaches the slice clock
       pins at 334 to 359 ps against 310 ps (325.5 ps derated), and the
       latest register at 611.8 ps with 131.8 ps of skew. The router tapers
       the double-width wires to the default rule, the split net carries
       89 fF, mostly coupling in the crowded channel, and the top's registers
       are balanced on placement estimates that read the trunk about 100 ps
       early.
     - Serious
     - An arm of its own to each outer column, repeaters at most every
       100 um, double spacing on M4 to M7 in place of double width, SLVT
       delay cells, and a second balance of the register roots on the
       extracted trunk in the timing ECO.
     - Flat clock check (``make check-clock``) of run r14b: pins 321.0 to
       324.8 ps, latest register 578.4 ps, skew 49.9 ps. On the revision-2
       layout of r16b four pins reached 329.2 ps, because each arm's first
       repeater stood beside the split. With each arm cut into equal
       segments from the split, the flat check of run r17 reads the pins at
       297.6 to 315.2 ps, the latest register at 564.9 ps and skew 58.6 ps.
   * - R4-1
     - Bank 0 issues an ACK update of connection 4 in one cycle and bank 1 an
       update of connection 5 in the next. The single read-data, append and
       intake in-flight registers, built for one update every two cycles,
       take connection 5's block and event over connection 4's, so
       connection 4 is written with connection 5's state and a lane ACK that
       matched it is lost.
     - Serious
     - Every register from the read to the merge stage is a stage of its own
       or a copy per bank. Update control has a second read-data stage, which
       also carries the data end of a merged ``append``, and the intake has a
       second in-flight stage with its own late bit, compared with every lane
       ACK.
     - Every bench run of both levels on the revision-2 RTL, the workload
       with each slice issuing 49 to 51% of its updates in each bank. The
       intake unit bench (intake and update control together) with a hot
       connection in each bank on both lanes, which fails unless ACKs meet the
       update of each bank at its read, one cycle later and at its merge
       stage.
   * - R4-2
     - With the bank on local bit 8 (ID bit 11), the sustained workload's IDs
       0 to 255 all fall in bank 0 of every slice, so the revision gains
       nothing there, nor for any host that hands out IDs from the bottom.
     - Serious
     - The bank is local bit 0 (ID bit 3), control blocks are addressed by
       local bits 8:1, and the calendar halves split on the same bit.
     - ``+test=workload``: 1.9775 events and 1.0000 descriptors per cycle on
       the revision-2 RTL. The events goal is still missed, and the trace in
       the specification (RTL freeze) places the loss in the distributor's
       queues and the credit loop. The miss stays on the sign-off pending
       list. ``+test=hot_slice`` measures 0.5 updates per cycle in one bank
       and 0.7277 spread over both.
   * - R4-3
     - Comparing all ten stages in flight marks an ACK blocked a cycle before
       the write that frees it, so an ACK that arrives as its connection's
       scan hit is decided reaches its calendar bit at cycle 25.
     - Serious
     - The blocking compare stays at the four updates read one, three, five
       and seven cycles before the decide cycle, which are exactly the
       deciding bank's.
     - DR-2 assertion in update control, which held in every bench run of
       both levels on the revision-2 RTL. The slice race bench's scan phase
       puts an ACK into the decide cycle of its connection's scan hit (2 of
       48 trials reach it) and requires the calendar bit within 24 cycles of
       the port (at most 23).
   * - R4-4
     - An assertion in the bank wrapper cannot see a collision, because update
       control merges the read and the write into one enable and the write
       wins. A bank-1 rewind at the head of the rewind queue, issued in a
       bank-0 cycle, loses its read unseen.
     - Minor
     - Assertions in update control ahead of the merged enable, on a read and
       a write of one bank in one cycle, on a read or a write on the wrong
       parity for its bank, and on an issue whose bank does not match the
       cycle. Every source has a bank term, the rewind queue head included.
     - The assertions, in every bench run. Each was seen to fail with the bank
       term taken off the scan hit (workload run) or the rewind (window run),
       and the window run also fails on its own checks with the rewind's
       term and every assertion taken out. The update control unit bench
       puts rewinds of each bank at the queue head in the other bank's
       decide cycles (36 and 38 rewinds on seed 1) and fails on its own port
       checks, with the assertions off, when the rewind's bank term is taken
       out.
   * - R4-5
     - One shared insertion stall stops both banks when one calendar buffer is
       nearly full, which gives up the new capacity when one bank is busy.
     - Minor
     - The calendar gives a stall bit per macro, and each bank stops only on
       its own macro's buffer.
     - ``+test=hot_slice``, whose insertions all go to CAL0. The calendar unit
       bench brings CAL0 to its stall count and checks each macro's
       ``ins_level`` against its own count of that macro's buffer. The update
       control unit bench holds each bank's stall for 160 cycles and fails when the other bank issues
       nothing with a source ready (seen with one stall stopping both banks)
       or when the stalled bank decides or inserts (seen with the stall
       ignored). No assertion covers it.

   * - R5-1
     - A blocked ACK entry loses its last two decide cycles to an older entry
       that holds no ACK and one spaced stall. A doorbell follower of an ACK
       entry is freed by its leader's write in the ACK's last decide cycle,
       or an older ``append`` that an ACK joins is issued first, and the ACK
       reaches its calendar bit in 26 cycles.
     - Serious
     - Pending events are served in deadline order: ACK entries first, by
       the arrival of their first ACK, then entries without an ACK. The age
       of an entry counts from its first ACK, the short-of-cycles rule ranks
       ACK entries only, and a follower is not issued before its leader.
     - The update control unit bench, R5-1 sequences (``+only=sequences``):
       the doorbell follower freed in the ACK's last decide cycle reads 24
       cycles with the stall, and the ACK behind an append, on lane 1 or
       merged, reads at most 24 in 48 trials, each at the priority model's
       cycle (seed 1). The old priority fails both, at 26 cycles and more.
       The blocked case (``+only=blocked``) covers the blocked ACK entries
       freed one per decide cycle. The DR-2 assertion runs in every bench
       run of both levels.
   * - R5-2
     - The head rewind is held while ACKs of its connection keep arriving
       every 10 cycles, so every rewind behind it waits and the slice's
       scan hits stop at 16 outstanding candidates. No overflow follows,
       because a rewind counts as outstanding until it is written.
     - Moderate
     - Fixed in revision 6, where the head rewind rides the next update of
       its connection (see R6-9).
     - Units ``cut`` and ``ride``, which bound the head rewind's wait.
   * - R5-3
     - The guide did not say that a scan hit waits while its connection has
       an update in flight, so a hit could seem to read the control block
       before an ACK's write.
     - Minor
     - Text only. The RTL already held such a hit, and the guide says so.
     - The assertion in update control on an issue of a connection in
       flight, in every bench run.
   * - R5-4
     - An unblocked ACK whose first decide cycle goes to a rewind or scan hit
       while no entry is short, then loses one cycle to a stall and three to
       earlier ACKs, reaches 24 cycles, not the 23 that the first text gave.
     - Minor
     - Text: the worst case is the limit exactly, and source 2 carries the
       whole bound.
     - The aimed unblocked ACK case of the update control unit bench reads
       24 in 16 of 48 trials and checks each trial against the priority
       model's cycle and 24 (seed 1). The worst unblocked case of the
       short-of-cycles run (``+only=short``) reads 24 with four rewinds and a
       stall. Four scan hits cannot take those cycles, because source 5
       gives a hit only one turn in four, and read 16.
   * - R5-5
     - The blocked case missed an ACK that arrives in the cycle of a
       follower's join, which takes a fresh entry behind an update decided
       two cycles earlier.
     - Minor
     - Text only; the entry is freed at ``a+8`` and holds.
     - The join cycle case of the update control unit bench
       (``+only=join``): the ACK takes a fresh entry behind the update
       decided in ``a-2`` and reads 21 cycles, or 23 with a stall in
       ``a+8`` (seed 1).
   * - R5-6
     - The stall count reaches 6 with an empty buffer after six issues in a
       row, so a bank at its full rate stalls once in six decide cycles.
     - Minor
     - Fixed in revision 5 by a new stall rule. The earlier acceptance was
       wrong, because the stall broke the requirement of one update every
       two cycles in each slice, even with all its work in one bank: the
       slice's sign-off on revision 4 read 0.4794 updates per cycle against
       the goal of 0.5. A bank now stalls at a count of 8 when its last five
       decide cycles did not, and at 12 in any case, and each buffer holds 12
       entries, so a bank at its full rate stalls only with two or more
       entries buffered. The hot bank of ``+test=hot_slice`` no longer
       stalls, but the figure reads 0.4953 and still misses the goal. The
       14 decide cycles that it lacks are lost late in the window, one in
       every 16 cycles, when the bank's only pending event is blocked by an
       update of its connection in flight. On the RTL before the change the
       same window held 82 stalls of the hot bank and one such cycle. That
       loss is not in the stall rule. R7-1 gives its cause and its fix.
     - ``+test=hot_slice`` (figure ``slice_updates_per_cycle``); the stall
       level phase of the calendar unit bench and the ``stall_spaced_at_6``
       and ``stall_forced_at_8`` mutants of the update control unit bench,
       which fail on the old rule.
   * - R5-7
     - Two events of one connection in one cycle cannot come from the top,
       whose lanes go to different slices.
     - Minor
     - None. The slice takes them from its own bench, and the path stays.
     - The slice's lane bench.
   * - R5-8
     - The guide does not give the order between the prefetch of a word and
       a read-modify-write of that word from the insertion buffer.
     - Minor
     - Open in the text. The calendar's assertions fail on a buffered
       insertion left for the current or next slot's word.
     - The calendar assertions, in every bench run.

   * - R6-1
     - An ACK that merges into a third chained entry of its connection misses
       the limit. With an ``append`` pending, an ignored doorbell behind it
       and an ``append`` behind that, an ACK that merges into the last entry
       reaches its calendar bit in 25 cycles, 31 with rewinds and two spaced
       stalls, and 34 when the first entry is itself blocked. Two events of one
       connection in one cycle give the same chain with one event less.
     - Serious
     - Open. The guide states that its bound does not cover this case. The
       fix proposed by the review removes chains longer than a leader and
       one follower at the intake: an ``append`` merges into a pending
       doorbell entry, an ``open`` or ``close`` replaces the newest entry of
       its connection and keeps its first-ACK arrival, an ignored doorbell
       is dropped, and lane 1 follows only a fresh lane 0 entry. It changes
       the pending table and the unit benches' stand-in of the intake and
       was not made in this revision. Working it out showed one more point:
       an ``open`` that replaces an ACK entry leaves a neutral ACK in the
       entry, and a later ACK of the old connection, numbered before the
       ISN, would set the window through the merge, which the update of
       the ``open`` followed by that ACK does not. The entry then needs a
       mark that its ACK fields are neutral, on every merge path, or a due
       bit of its own from the intake, so that it keeps its deadline as a
       plain doorbell entry. Lane pairs reach the same chain at the slice
       port, although the top never sends them (R5-7).
     - The update control unit bench, ``+only=chain`` (listed as
       ``units/chain``): 27 or 28 cycles in all 8 trials on seed 1, and the
       DR-2 assertion stops the run at the first.
   * - R6-2
     - An ACK of a connection merges into the update in flight while a
       newer pending entry of the connection exists, and passes it: an
       ``open`` queued behind an issued ACK entry, an ACK in the cycle after
       a follower's join, or an ACK at R into a leader whose follower holds an
       ``open``.
     - Serious as written
     - Text only. The intake merges into the update in flight only when no
       pending entry of the connection exists, and the RTL already did so
       (the stage match is taken only without a pending entry). The guide
       now puts the newest pending entry first and states the join cycle.
     - The intake unit bench checks every update's event against the merge
       of its ACKs in arrival order, and the top testbench's reopen and
       ``hot_slice`` runs send ACKs behind doorbells. No aimed case of the
       three sequences was written.
   * - R6-3
     - A leader without an ACK that takes its follower's deadline is still
       held in every decide cycle in which an ACK of its connection enters,
       although that ACK merges into the follower. ACKs every other decide
       cycle keep it back, and the ACK reaches its calendar bit in 28 cycles
       (26 when the leader is blocked first).
     - Serious
     - Only the newest pending entry of a connection, without an ACK, is
       held for an entering ACK. Such an entry is not due, and the bound
       table gives holds as a zero term.
     - The update control unit bench, ``+only=hold`` (also in the whole
       ``update`` unit): 19 or 20 cycles in 8 trials on seed 1, each at the
       model's cycle. On the RTL of fe4ccdc, before the fix, it fails the
       ``decide`` and ``predict`` checks (21 cycles against the model's 19).
   * - R6-4
     - Source 1 can be read as letting an entry that is not due, freed by
       the write, pass a short due entry (26 cycles).
     - Moderate
     - Text only. The RTL takes the first free entry in deadline order when
       the write freed it, and the guide now says so.
     - The update control unit bench's ``predict`` check, whose model takes
       the first entry in deadline order.
   * - R6-5
     - The worst unblocked case named in the guide (four scan hits) cannot
       occur, and the age that source 4 uses for an entry with an inherited
       deadline is not given.
     - Minor
     - Text only: the worst case is four rewinds and a stall, and source 4
       uses the entry's own age, as the RTL does.
     - The worst unblocked case of ``+only=short``: 24 cycles with four
       rewinds, 16 with four scan hits.
   * - R6-6
     - The guide does not say that a join makes the update an ACK update, or
       how a leader's own ``open`` or ``close`` without an ACK is applied
       when a follower joins.
     - Moderate
     - Text only. The RTL turns the update into an ACK update at R+1 and
       puts the leader's doorbell state in place of the read data, and a
       follower's own ``open`` or ``close`` takes the place of both.
     - The intake unit bench's doorbell follower trials: an ``open`` or
       ``close`` that follows an ``append`` and holds an ACK joins the
       ``append``'s update with the doorbell's state and the ACK alone, 8
       trials on seed 1, which fail on the intake of revision 4. A probe
       build of the top testbench (not kept) saw no follower join in its
       ``cases``, ``hot_slice``, ``workload`` and ``window`` runs, so the
       top covers no join.
   * - R6-7
     - The merge in the decide cycle and the hold of an entry for an
       entering ACK describe that cycle differently.
     - Minor
     - Text only. The guide states that the kind is fixed at R, that the
       hold is not needed for the merge and that it costs no due entry a
       decide cycle.
     - The ``holds`` case of the update control unit bench (15 cycles).
   * - R6-8
     - A bank at its full rate counts 6 with an empty buffer and stalls once
       in six decide cycles, 5 updates in 12 cycles against the interface
       guide's one every two cycles per bank.
     - Moderate
     - Fixed with R5-6. A full flight and a landing count 6, below the
       spaced threshold of 8, and the microarchitecture guide derives both
       thresholds from the buffer's inflow and drain. The interface guide's
       figure stands.
     - As R5-6.
   * - R6-9
     - A rewind at the head of the rewind queue is held as long as ACKs of
       its connection keep a pending event or an update in flight, which can
       stop its connection and every connection queued behind it until the
       ACKs pause.
     - Moderate
     - Fixed in revision 6. The head rewind rides the next update of its
       connection from any source, applied to the block as read at R+2.
     - Unit ``cut`` (head rewind out after 2 cycles under an own ACK stream,
       the one behind after 4), unit ``ride``, and ``+test=cut_stream`` of
       the top testbench.
   * - R6-10
     - Dropped scan hits and a configuration commit have no term in the
       bound table.
     - Minor
     - Text only. A dropped hit is taken beside the decide cycle's issue and
       is now a zero term. A commit never holds an issue, because the slice
       registers ``cfg`` once and the window reads it at its stages. Whether
       an update that straddles a commit can mix old and new fields was not
       checked in this revision.
     - The update control unit bench's ``decide`` check (dropped hits).
   * - R7-1
     - The hot bank of ``+test=hot_slice`` loses a decide cycle once in every
       16 cycles late in the window, 14 in all (0.4953 updates per cycle).
       The ACKs return in the order of the scan. In each lost cycle the
       bank's only pending entry is an ACK that entered two cycles after the
       scan hit of its connection was decided and waits for that hit's
       write, since a scan-hit update takes no ACK. The waiting hit of the
       next connection is held, because an ACK of that connection enters the
       intake in the decide cycle. The other three credits of the slice are
       on their way from the distributor, whose queue for the slice is full,
       so the intake holds nothing else. For example, the hit of local
       connection 130 is decided in slice cycle 3977 and its ACK enters in
       3979. Two older ACK entries issue in 3981 and 3983. In 3985 the entry
       of 130 waits for the write of 3987, the hit of 132 is held for an ACK
       of 132 on lane 0, and nothing issues, although 123 other connections
       of the bank are ready in the current slot. The scan offers one hit at
       a time.
     - Moderate
     - Update control issues the entering ACK itself when the held hit was
       the bank's only source (source 8). The index of the entry that the ACK
       takes in that cycle goes to the read at R, and the hit is dropped
       beside the issue. The source takes only decide cycles that no other
       source wants, so the ACK bound is unchanged, and the ACK reaches its
       calendar bit 13 cycles after the slice port.
     - ``+test=hot_slice`` (figure ``slice_updates_per_cycle``, 1504 updates
       in 3008 cycles, 0.5000); the ``holds`` case of the update control unit
       bench (13 cycles beside a scan hit, on seed 1); the intake's
       assertion that the issued entry holds the connection that is read.
   * - R8-1
     - A dropped scan hit is owed to a follower that is leaving the table.
       The leader of connection C issues from the pending table in decide
       cycle D, and the bank's waiting hit of another connection is dropped
       beside it. The scan captures C in D+1. In D+2 the leader carries no
       send, and C's hit meets C's follower, which joins the leader's update
       at R+1 (D+2) and is still valid in that cycle. The hit is dropped
       against it and the send is owed to the follower alone, which leaves
       the table at D+3 without an issue of its own, so the owed send rides
       nothing. C is inserted again only by the leader's update at R+8
       (D+9), and the send waits for a new scan hit instead of C's next
       event, against the guide's bound of the update in flight and the
       next event.
     - Minor
     - The intake marks an entry that joins an update in this cycle, and
       update control leaves it out of the pending compare of the scan hit
       and of the owed marks. The hit is then held as blocked by the
       leader's update in flight, and is issued or dropped after its write.
     - None yet. A probe build of the top testbench (not kept) saw no owed
       mark leave with its entry in the ``ack_stream``, ``cut_stream``,
       ``hot_slice``, ``workload``, ``loss``, ``cases`` and ``open_join``
       runs.
   * - R8-2
     - The guide states that a scan hit whose connection has a send in
       flight is held and never owed. The RTL holds it only while no event
       of the connection is pending. With an ACK of C pending behind the
       send's update, the hit is dropped in the next decide cycle of the
       bank (its ``cur`` and ``sched`` bits are cleared) and no entry is
       marked. C is then inserted again by the send's update at R+8 or by
       the ACK's update, so nothing is lost, but the text does not describe
       what the RTL does.
     - Minor
     - Text only. The guide now states that such a hit is dropped without
       a mark when an event of its connection is pending, and held otherwise.
     - None yet. A probe build of the top testbench (not kept) saw the drop
       232 times in ``ack_stream`` and 153 times in ``cut_stream``, with
       both runs passing.
   * - R8-3
     - The guide states that a send riding an event is left out when the
       event is an ``open`` or ``close``. The RTL looks only at the update
       kind, so an ``open`` kept by an ACK entry (an ACK that joined a pending
       ``open``) or joined by a follower is not seen. If connection C is
       closed while its bit is still in the calendar, a later scan hit of C
       is dropped against the pending ``open`` entry that holds an ACK, and
       the owed send rides that ACK update. The read is replaced by the
       ``open`` state at R+1, and a candidate of the new incarnation is
       queued in the update that opens it. The bytes are within the new
       window, but the same ``open`` without an ACK sends nothing.
     - Minor
     - Text only in revision 6. The guide states that an ACK update whose
       read was replaced by a joined ``open`` keeps its send, taken from the
       opened state. Clearing the send there (``carry_opened``) was proposed
       and not made, because the layout of revision 6 was already running.
     - None yet. A probe build of the top testbench (not kept) saw no send
       on an opened read in the ``open_join`` and ``cases`` runs.
