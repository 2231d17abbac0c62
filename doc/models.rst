Zenith-SAR protocol models
==========================

Two Murphi models check the ownership and context protocols of the playout and transmit units.
The first follows the ownership of ring slots and transmit pool buffers as messages between the
units. The second follows the channel context read-modify-write of the receive pipeline cycle by
cycle, as the RTL builds it with a context read whose data is registered two cycles after its
grant. ``make model`` runs ``protocol/run_models.sh``, which translates each model with rumur,
compiles it with ``cc -O2 -mcx16`` into ``build/model/``, runs it with four threads for at most
300 s and fails on an error, a violated liveness property or a run that does not finish. The
script runs the context pipeline three times: as the delivered build has it (``VCC_COUNT`` = 2),
with a third VCC, and with a third VCC under the slot rule of the RTL as frozen. The last run must
end in an error trace. The script reports it as XFAIL, and fails when that run finds no error or
does not finish. The models are not part of CI.


Slot and buffer ownership
-------------------------

``protocol/slot_ownership.m`` has one start state for the receive side and one for the transmit
side, because the two share nothing but the core reset. Each side is explored on its own, so the
state count is their sum and not their product.

On the receive side the playout writer, the scheduler, the reader and an AHB context write act on
the four slots of one channel. Each slot records its owner (empty, writer, full or reader), and each
message sent to it (claim, ring write, completion, abort, cancel, release, free) is checked against
that owner. A message that the owner does not expect stops the run with an error. Two VCCs feed the
channel, but a channel takes packets from one VCC at a time. A packet that has changed the context
(accepted, or discarded with a new lock state) holds the channel until its last payload or abort,
and a header of the other VCC is discarded meanwhile. A packet whose claim a tick or a table write
has cancelled goes on writing its payload into its old slot, as the RTL does, and every such write
is checked against the slot's owner. A tick passes over the channel while the packet that locked it
is still open. Headers, payload, last payload, aborts, ticks and the reader arrive in any order.

On the transmit side ``voice_tx_port`` takes the head of the free list at a good descriptor and
links the buffer on its VCC's queue after the last word, or returns it to the free list after a
length error. The packer reads a buffer at the head of its queue, and its last read of the packet
unlinks the buffer and frees it in the same cycle. The link, the return and the packer's last read
share the pool port, so at most one of them is made in a cycle, while an allocation can meet any of
them. The lists are registers updated from the state at the start of the cycle. Each packed buffer
fills its VCC's assembly buffer with one cell, which moves to the staging buffer while the tx FIFO
has room and is then written into it. A hold of ``utopia_tx`` empties the tx FIFO, which then reads
full until the clock restarts. The packer goes on until the assembly buffers are full, the staging
buffer keeps its cell, and the pool is left as it is.

A core reset can be applied once, from any state, and returns its side to the reset state. The
drain properties are required only in states after that reset, so the reset itself cannot meet
them.

.. list-table:: Checks of the ownership model
   :header-rows: 1

   * - Check
     - Form
   * - No slot has two owners, and every message matches the owner
     - errors inside the slot messages
   * - A cancelled packet's ring writes find its old slot empty
     - error inside the payload and last payload
   * - The writer table, context full bits, release queue and reader agree with the slot owners
     - three invariants
   * - At most one VCC holds the channel
     - invariant
   * - Slots are released in sequence order, exactly at the new playout sequence
     - error inside the release
   * - Every buffer is in exactly one place (free list, one queue or ``voice_tx_port``)
     - invariant
   * - Buffers of one VCC are packed in the order in which they were linked
     - error inside the packer's last read
   * - A VCC with room never finds the free list empty
     - error inside the allocation
   * - Every slot can return to empty and every buffer to the free list
     - liveness, one per side

.. list-table:: Size of the ownership model
   :header-rows: 1

   * - Parameter
     - Design
     - Model
   * - Channels
     - 64
     - 1
   * - VCCs feeding the channel or the pool
     - 2 to 4
     - 2
   * - Slots per channel
     - 4
     - 4
   * - Sequence numbers
     - 16
     - 8
   * - Lock threshold (consecutive packets outside the window)
     - 1 to 15, reset value 4
     - 2
   * - Release queue entries
     - 8
     - 4
   * - Pool buffers, limit per VCC
     - 64, 16
     - 4, 2
   * - tx FIFO cells
     - 2 per PHY
     - 2

Eight sequence numbers keep every relation that the window and the slot index use, because eight
is a multiple of the four slots and leaves numbers outside the window on both sides of it.

The model leaves out the timer period (a tick stands for the expiry of the channel's timer), the
channel enable bit, the netref hold (the tick continues from the core divider), the counters and
the word-level ring writes and reads. A flush of the rx FIFO appears as aborts of the straddling
packets that it discards. The transmit side has one PHY, and each packed buffer makes one cell, so
packets that share a cell or straddle two are not modelled. With one channel the release queue is
never full, so the scheduler's behaviour at a full release queue is not checked.


Context pipeline
----------------

``protocol/context_pipeline.m`` fires one rule for each core cycle. Every unit reads the state at
the start of the cycle, and every register and macro write takes effect at its end.

Events reach P3 two cycles after they are issued from the event queue. The queue and the two CID
map stages are folded into the choice of the event that reaches P3 in a cycle. A parser that times
its events freely gives every issue pattern that the two issue holds allow, so the fold loses no
behaviour: nothing follows a last payload in the next cycle, and no header is issued while a
packet end is at P5, two cycles before its completion at P7. Payload events other than the last are
left out, because they reach the context only as idle cycles.

The context port serves the completion at P7, the lookup at P3, the queued scheduler write, the
scheduler's read and an AHB table write in that order. A table write is not granted in a cycle in
which a read returns. A tick or a table request can arrive just before any cycle in which the
arbiter would grant it, so the model chooses the grant directly. A decision is made two cycles
after its read is granted. The port makes no write in the cycle of the read, so the read data
with the overlay of the previous cycle's write equals the macro content at the start of the
decision cycle, and the model takes that content. Over it the decision sees the completion of the
same cycle and then the queued scheduler write (timer, playout sequence and released slot byte,
but not the lock state). The queued write is left out of the view when the completion is a lock.

The in-flight table has an entry for the open packet of each VCC and one each for P6 and P7. An
entry holds the accepted slot, the decided lock state and playout sequence, and whether the
decision locked the channel, is the newest on the channel, or has been cancelled by a tick, a
table write or an abort. Entries take the playout sequence of every context write of their
channel, except an entry that locked it. A decision takes its lock state from the newest entry of
the channel. When that entry locked the channel, the decision also takes the playout sequence from
it and, until the entry is written, treats every slot as empty. The completion writes its own slot byte and the lock byte, and at
a lock also the timer and every other slot byte.

The scheduler reads the channel when a tick reaches it, decides two cycles later and writes its
decision through the write queue. It passes over the channel while the packet that locked it, or
an unlock decision, is not yet written. At an expiry it queues a full slot for release, or cancels
the claim on the slot, which reaches the in-flight table one cycle later. A later completion to the
channel copies its lock state into the queued write, and a lock completion or a table write drops
it. The reader holds a released slot for at least three cycles (the pop and the reads of slot words
5 and 0) and frees it at any later time. A header cannot claim a released slot while the reader
holds it or while the write of the release is still queued (rule 1). Clearing
``HOLD_UNTIL_WRITTEN`` drops the second condition, as in the RTL as frozen.

A header at P5 can also belong to another channel. Its packet then takes the port only at its
completion. With ``THIRD_VCC`` set, a third VCC carries packets of other channels only, as with a
``VCC_COUNT`` of 3 or 4.

A sequential reference runs alongside the pipeline. It keeps the channel's context and the owner of
each slot as the specification defines them, and applies each table write and completion, and
then each decision, in cycle order.

.. list-table:: Checks of the context pipeline model
   :header-rows: 1

   * - Check
     - Form
   * - The header decision at P5 equals the sequential decision (accept, lock state, playout
       sequence, whether it locks the channel)
     - error at every decision
   * - The scheduler serves the channel when the sequential model does, and its timer, playout
       sequence and release equal the sequential ones
     - error at every decision
   * - A tick that reaches the slot of a late packet cancels its claim
     - error at every decision
   * - A completion fills its slot exactly when the sequential model still gives the slot to the
       packet
     - error at every completion
   * - Without a pending write, the macro holds the sequential context, so no update is lost or
       overwritten by an older one
     - invariant
   * - No slot has two owners, no two live claims share a slot, and no claim is on a released slot
     - three invariants
   * - A packet that still writes the ring (a cancelled one included) shares its slot with no
       other owner
     - invariant
   * - At most one decision is the newest on the channel
     - invariant
   * - The completion and the lookup never request the context port in one cycle, and P5 and the
       scheduler never decide in one cycle
     - errors in every cycle
   * - The second ring write of a last word never meets a P6 write
     - error in every cycle
   * - The scheduler's write queue never overflows
     - error at every decision
   * - From every state the pipeline can empty
     - liveness

.. list-table:: Size of the context pipeline model
   :header-rows: 1

   * - Parameter
     - Design
     - Model
   * - Channels
     - 64
     - 1, with packets of other channels as port traffic
   * - VCCs
     - 2 (delivered), 2 to 4
     - 2, or 3 with ``THIRD_VCC``
   * - Slots per channel, window
     - 4, 4
     - 2, 2
   * - Sequence numbers
     - 16
     - 4
   * - Lock threshold
     - 1 to 15
     - 2
   * - Playout period
     - 1 to 255 ticks
     - 2 ticks
   * - Scheduler write queue
     - 2 entries
     - 1 entry

Four sequence numbers keep the relations of two slots and a window of two, because four is a
multiple of the slots and leaves two numbers outside the window. The window equals the number of
slots, as in the design. The VCCs are symmetric, and the model turns the sequence numbers after
each cycle so that the reference playout sequence (or the one in the macro while the reference is
unlocked) is 0. Both reductions merge equivalent states only. Fields that no later cycle reads are
cleared.

With one channel the scheduler has at most one read in flight, and a read is granted only with an
empty write queue, so the queue holds one entry. Across channels a read is also granted only with
an empty queue and at most two reads are in flight, so two queued writes were always decided in
the order in which the queue writes them. This argument is not checked by the model.

The model leaves out the following.

* A second channel. Packets of other channels appear only as port traffic.
* AHB table reads, the hardware sweep, the channel enable bit and the counters.
* Headers with no valid lane, which make no context read. A header that fails the LI or UUI check
  differs from a header for a busy channel only when ``REPLACE`` is set.
* The ring banks, the reader's bank arbitration and the order of the release queue. The reader
  frees released slots in any order.
* The last-write overlay of the read data, which the model takes as exact.
* The 63 other channels that the scheduler reads between two reads of one channel. In the model a
  tick can come as soon as the scheduler is free.
* Four slots and eight sequence numbers, with which a run does not finish in 300 s (see the
  results below).
* The drain property in the runs with a third VCC, because its proof at that size takes far
  longer than 300 s. The run with two VCCs checks it.


Results
-------

The figures come from runs on the 15-core build host with four threads for each verifier.

.. list-table:: Model runs
   :header-rows: 1

   * - Model and setting
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``slot_ownership``
     - 1,095,584
     - 11,487,608
     - 27
     - no error
   * - ``context_pipeline``, delivered build
     - 866,360
     - 5,114,467
     - 114
     - no error
   * - ``context_pipeline``, ``THIRD_VCC``
     - 4,067,737
     - 26,096,936
     - 141
     - no error
   * - ``context_pipeline``, ``THIRD_VCC``, ``HOLD_UNTIL_WRITTEN`` cleared (as frozen)
     - 2,550,699
     - 13,966,742
     - 77
     - header decision differs from the sequential model (expected)
   * - ``context_pipeline``, ``REPLACE``
     - 3,709
     - 10,219
     - below 1
     - the macro differs from the sequential context with no write pending
   * - ``context_pipeline``, delivered build, ``SLOTS`` = 3
     - 3,266,003
     - 22,313,794
     - 142
     - no error

The first four rows come from one run of ``make model`` with ``HOLD_UNTIL_WRITTEN`` set by
default, and the rows with a third VCC leave out the drain property. A failing run stops at a
point that depends on the order of its four threads, and earlier runs of the fourth row stopped
after 2,340,816 and 2,810,395 states. The last two rows were run by setting the named constants in
a copy of the model, and the ``SLOTS`` = 3 run without the drain property. A run of the model as
frozen with four slots, a window of four and eight sequence numbers, without the drain property
and the ring write invariant, had explored 5.7 million states when it was stopped at 300 s.

Eighteen mutations were run, each removing one mechanism from a copy of a final model. In the
context pipeline they removed, one at a time, the forwarding of the completion, of the queued write,
of the newest decision's lock state, and of a lock decision's playout sequence and slot state, the
issue hold after a last payload, the hold of headers behind a packet end, the one-VCC rule, the copy
of lock states into the queued write, its drop at a lock, the scheduler's pass over a channel with
a lock or unlock pending, the tick cancel, the table write window, the table write's cancel of
packets in flight and the playout snoop of the in-flight table. Every one of these runs failed
within 5 s. Without the hold after a last payload, the first failure is a header decision and not
a ring port conflict (see rule 6 below). In the ownership model, a free list that loses the pushed
buffer when an allocation empties it failed at once, and so did the channel without the one-VCC
rule (and its invariant), at the write of a cancelled packet into a slot that the other VCC had
claimed.


Counterexample on the design as built
-------------------------------------

With a third VCC the context pipeline fails. The scheduler's release of a slot reaches the context
only when its queued write is granted, but the reader frees the slot after its last ring read,
whether or not that write has been made. While the port stays busy, a new packet can claim the
slot, complete, and then have its full bit cleared by the late write. The run's trace has two slots,
so its new sequence number is s+2. In the slots and sequence numbers of the design it is as
follows.

#. The channel is locked and slot k holds a full packet of sequence s. In cycle d the scheduler's
   decision releases it. The write (timer, playout sequence s, slot byte k cleared) enters the write
   queue and the slot enters the release queue.
#. From d+1 to d+7 the context port is taken in every cycle. It serves the lookup of a third VCC's
   header in d+1, the lookup of the packet below in d+2, the completions of two aborted packets of
   other channels (one of the third VCC, one of VCC 1) in d+3 and d+4, the lookups of two more
   headers in d+5 and d+6, and the completion of the packet below in d+7.
#. The reader pops the slot in d+1 and reads words 5 and 0 in d+2 and d+3, so the slot is free in
   d+4.
#. In d+4 a VCC 1 header of sequence s+4 (slot k) is decided. The view shows slot k empty through the
   queued write, and the packet is accepted. Its last payload follows, and its completion in d+7
   sets slot k full in the macro.
#. In d+7 a second VCC 1 header of sequence s+4 is decided. The view lays the queued write's slot byte
   over the completion of the same cycle, so slot k reads empty and the duplicate is accepted into
   the full slot. The sequential model has the slot full and discards it.
#. When the queued write is granted after d+7, it clears slot k in the macro. The packet of
   sequence s+4 is never released, although it was counted in ``rx_packets``.

In the trace two aborts, which come with a flush or a start field error, keep the port busy for
this long. With two VCCs the model finds no such run, in both the two-slot and the three-slot
runs, because each VCC has one packet open at a time and a last payload leaves a free cycle behind
it.

The RTL now holds rule 1. ``channel_context`` compares each write in its queue that releases a
slot with the channel and slot of the header at P5 (``header_channel``, ``header_slot``), and
registers the match for each of its two entries. At P6 a match counts only while its entry is still
queued. The result (``header_write_queued``) joins the release queue and the reader in the
writer's ``slot_busy``, which adds one AND and one OR after registers to the slot decision. A write
that enters the queue in the cycle of the compare is left out, because the scheduler's staged
release already covers the decision in the cycle after its own. A header whose slot has a queued
release is therefore discarded as slot not empty, and the slot can be claimed from the cycle after
the write is granted. In the trace above both headers of sequence s+4 are now discarded, nothing is
sent for s+4, and the late write clears a slot that is already empty. An assertion in
``channel_context`` checks that no completion fills a slot whose release write is still queued,
except a lock completion, which drops the queued write.

``HOLD_UNTIL_WRITTEN`` is set by default, and the model passes with a third VCC. The same run with
it cleared must still end in this counterexample.

Rule 1 also decides with two VCCs. A copy of the model that stops at a header whose slot is held by
the queued write alone reached one with two VCCs after 493,612 states, when the reader's last read
had been issued while the write waited behind two lookups and a completion. The RTL as frozen
accepted such a header without harm, and it is now discarded.


Header without an abort
-----------------------

With ``REPLACE`` set, a header may reach P5 while its VCC still has an open packet. The RTL then
overwrites the VCC's table entry, so the open packet makes no completion and its context write is
lost. If the new header is discarded by rule 1 of the slot decision, or the open packet had locked
the channel, the macro keeps the older context. The run fails after a header that locks the channel
is followed on its VCC by a header that fails the checks. The specification says that such a
header ends the open packet as an abort would, which writes its lock decision. As far as
``cps_parser`` has been read, it sends an abort for every open packet that it discards and starts
no header while its VCC has a packet open, so the front does not make this sequence. This was not
checked, and ``run_models.sh`` runs the model without ``REPLACE``.


RTL against the rules of the first models
-----------------------------------------

The first version of the models needed rules that the specification does not state. The RTL was
read against each of them, and against the transmit hold.

.. list-table::
   :header-rows: 1

   * - Rule
     - RTL
     - Where
   * - A tick that finds the slot of the new playout sequence still held by the reader sends
       nothing for that sequence number
     - Holds. The slot byte was cleared at its release and no packet can claim a slot that is
       queued or being read, so the scheduler finds it empty and without a claim.
     - ``playout_scheduler.sv`` lines 117 to 119 (``next_full``, ``release_push``,
       ``cancel_now``), ``playout_writer.sv`` lines 290 to 313 (``queued``, ``slot_busy``,
       ``locking``, ``accept``)
   * - A packet makes no further ring writes after its claim is cancelled
     - Does not hold as stated. Payload words of a cancelled packet are still written into its old
       slot. No other packet can own the slot meanwhile, because the channel takes packets from one
       VCC at a time, and the issue hold after a last payload puts the next packet's first ring
       write after this packet's last one. Both models check this.
     - ``playout_writer.sv`` lines 363 and 364 (no cancel term in ``write_now_valid``), 284 to 288
       (``channel_busy``), ``cid_lookup.sv`` lines 106 to 113
   * - An allocation meeting a return or a release on a one-buffer free list loses no buffer
     - Holds. The appended buffer becomes the head when the allocation empties the list, and a
       return and a release never meet because the pool port serves one of them.
     - ``tx_buffer_pool.sv`` lines 119 to 136, 70 and 96 to 98, assertion at line 199
   * - A link and an unlink meeting on one VCC queue lose no buffer
     - Cannot happen. The link uses the pool port, which the packer's reads win.
     - ``tx_buffer_pool.sv`` lines 70 and 96 to 98
   * - The packer stalls while the tx FIFO reads full
     - Holds only at the cell move. A closed cell moves to the staging buffer only while its PHY's
       queue is not full, and a flush makes every queue read full. The packer goes on reading the
       pool until the assembly buffers are full, and a cell that the staging buffer was writing
       is written again from word 0 after the flush.
     - ``tx_packer.sv`` lines 107, 296 to 299, 429 and 458 to 466, ``cell_fifo.sv`` lines 116 to
       118

Line numbers refer to the RTL that the models follow, in which a context read returns two cycles
after its grant.


Rules for the specification
---------------------------

The models needed the following rules. Rules 1 to 3 are not stated in the specification, and rules
4 to 6 settle what it leaves open.

#. A released slot may be claimed again only after the scheduler's context write of the release
   has been made. The RTL as frozen did not hold this rule (see the counterexample above), and the
   RTL holds it now.
#. A tick that finds the slot of the new playout sequence still held by the reader sends nothing
   for that sequence number.
#. A packet whose claim is cancelled still writes its payload into its old slot. This is safe
   because no other packet can claim the slot before the packet's last ring write.
#. A packet holds its channel against the other VCCs from its header to its last payload or
   abort if it was accepted, or if it reached rule 3 or 4 of the slot decision in a locked
   channel, even when it was discarded there. A packet discarded under rule 1 or 2 holds
   nothing.
#. The scheduler passes over a channel whose lock packet or unlock decision is not yet written,
   including the cycle in which that packet's completion is written.
#. A header is not decided in the cycle after a last payload's decision, when the packet is at P6
   and its full bit is not yet forwarded. The issue hold after a last payload gives this as well as
   the free ring cycle. An abort needs no such hold, because its entry carries all that a decision
   reads.


Testbench cases
---------------

Each case below comes from a counterexample, a rule above or a mutation that the models caught.
The cycle relations of the context cases are reached by sweeping the offset of one stream against
the other.

.. list-table::
   :header-rows: 1

   * - Case
     - Initial state
     - Sequence
     - Expected outcome
     - Source
   * - release_write_waits_for_port
     - ``VCC_COUNT`` 3 or 4, channel locked, slot k full with sequence s, the DSP always ready
     - the tick that releases s falls while headers and aborts of three VCCs keep the context port
       busy for seven cycles, and a packet of sequence s+4 is decided four cycles after the release
       with its last payload right behind it
     - both headers of sequence s+4 are discarded as slot not empty and counted in
       ``rx_packets_dropped``, nothing is sent for s+4, and no slot is held twice (as frozen the
       first is counted in ``rx_packets`` but never played, and the second is accepted into the
       full slot)
     - rule 1
   * - one_vcc_per_channel
     - channel locked, VCCs 0 and 1 mapped to it
     - VCC 0 packet straddling into its next cell, a VCC 1 packet in the window, then VCC 0's last
       payload
     - the VCC 1 packet is discarded and counted in ``rx_packets_dropped``, the VCC 0 packet is
       played
     - rule 4
   * - cancelled_packet_keeps_writing
     - channel locked, period 1
     - VCC 0 packet of sequence p+1 straddling, a tick before its last payload, a VCC 1 packet of
       sequence p+5 during the straddle and another right after VCC 0's last payload
     - the VCC 0 packet is counted late, the first VCC 1 packet is dropped, the second is played
       with its own payload
     - rule 3
   * - tick_finds_slot_being_read
     - channel locked, period 1, ``voice_rx_ready`` held low
     - a packet of sequence s and LI 44, which the reader cannot finish while the output queue is
       full, released at its tick, four more ticks, and a header of sequence s+4 before the fourth
     - nothing is sent for s+4 and its header is discarded as slot not empty, s is played once
       when ``voice_rx_ready`` rises
     - rule 2
   * - tick_skips_lock_packet
     - channel unlocked, period 2
     - a packet that locks the channel straddles over two ticks
     - the timer does not run until the lock packet completes, and the packet is played two ticks
       after its completion
     - rule 5
   * - completion_meets_tick
     - channel locked, a packet's last payload two cycles before its completion
     - the scheduler's read of the channel is granted two cycles before the completion write, so
       its decision falls in the completion cycle
     - the scheduler sees the slot full, and the packet is released at its sequence number or kept
       full, never lost
     - completion forwarding
   * - header_after_last_payload
     - channel locked
     - a last payload issued, and a header of the same sequence number offered in the next cycle
     - the header is issued two cycles after the last payload and discarded as slot not empty
     - rule 6
   * - header_after_abort
     - channel unlocked
     - a packet that locks the channel is aborted, and a header of another VCC is decided in the
       next cycle
     - the header is decided on the new lock, and the channel is not locked again
     - rule 6
   * - table_write_cancels_claim
     - channel locked, a packet holds a claim and its last payload is still to come
     - AHB table write of the channel's context, then the packet's last payload
     - the packet completes into no slot and is counted in ``rx_packets_dropped``, the context
       reads back as written
     - table write cancel
   * - table_write_waits_for_decision
     - channel locked, a header of the channel at P4 and an AHB table write requested
     - the port is free in the cycle of the header's decision at P5
     - the table write is granted after the decision, the decided packet then completes into no
       slot, and the context reads back as written
     - table write window
   * - pool_free_meets_allocate
     - the free list holds one buffer
     - the packer's last read of a packet in the cycle in which ``voice_tx_port`` allocates the last
       free buffer
     - the freed buffer is the only free buffer, no buffer is lost
     - free list check
   * - tx_hold_fills_assembly
     - packets queued for every VCC of one PHY
     - ``utopia_tx`` held for longer than it takes to fill the assembly buffers, ``voice_tx`` at full
       rate, then restarted
     - buffers stay queued, ``voice_tx_room`` falls when a VCC holds 16, no buffer is lost, and the
       cells after the restart carry every queued packet once and in order
     - transmit hold

Every case of the table is a test of the bench under its own name, except
tick_finds_slot_being_read and cancelled_packet_keeps_writing, which run inside
``test=tick_scan``. release_write_waits_for_port is a sign-off run of its own. The other nine
follow each other, each from a fresh reset, in one sign-off run whose ``+test`` names them
separated by commas, because the sign-off command accepts at most twelve runs of a bench. Any of
them can be run alone with ``+test=NAME``. Each test judges the outcome of the table from the
ports, that is from the ``voice_rx`` and ``utopia_tx`` streams, the counters and the context read
back over AHB. Where a packet's fate is judged directly, the test keeps it from the playout model
and adds its count to the model afterwards.

.. list-table:: Tests of the cases
   :header-rows: 1

   * - Case
     - What the test does
     - Cycle relation reached
   * - one_vcc_per_channel
     - Four rounds, in which VCC 0 and VCC 1 take turns to send the straddling packet (LI 40).
       The other VCC's packet has the next sequence number or the same one. It must never be
       played and must be counted in ``rx_packets_dropped``, and the straddling packet must be
       played.
     - In every round
   * - tick_skips_lock_packet
     - Two rounds. The context is read between the two ticks, where it must read as written,
       and after the completion, where it must hold the timer at 2, the playout sequence s-1,
       lock state 1 and the slot full. The packet must be played at the second tick after its
       completion.
     - In every round
   * - completion_meets_tick
     - The cell with the tail of the packet due at the tick (LI 24) and a whole packet due one
       tick later is swept over 24 cycles, from 38 to 15 cycles before the tick. The due packet
       must be played at its tick or counted in ``rx_packets_late``, once along the sweep, and the
       second packet must always be played at its own tick. A round takes two ticks.
     - Completions of the channel were granted from 6 cycles before to 6 cycles after the
       scheduler's read grant, in every cycle but that of the read. A completion granted two
       cycles after the read, and written in the cycle of the scheduler's decision, came in 7
       of 72 rounds.
   * - header_after_last_payload
     - Eight rounds, over the four word alignments and with a first packet of LI 0 or 3. The
       second header must never be played and must be counted in ``rx_packets_dropped``, and
       the first packet must be played.
     - In all 8 rounds the second header was decided 2 cycles after the last payload
   * - header_after_abort
     - Four rounds. The lock packet (LI 30) is aborted by an SN error in its VCC's next cell. A
       header of sequence s+5 follows, in turn from the same VCC at OSF 0 of that cell and from
       the other VCC's cell parsed next. The context must read back locked at s-1 with lock
       state 2, and the lock packet must be counted as accepted and as dropped.
     - Not reached for another VCC. Its header was decided 29 cycles after the abort, because
       the parser sends an abort only at a start field and still reads the rest of that cell.
       The header of the same VCC was decided in the cycle after the abort.
   * - table_write_cancels_claim
     - Two rounds, one for each of VCC 0 and 1. The context must read as written before and
       after the tail, and the counters must show one packet accepted, two dropped (the packet
       and a filler packet without a CID lane), none late and none played.
     - In every round
   * - table_write_waits_for_decision
     - The TABLE_COMMAND write is swept over 32 fabric cycles after the CONTROL write that lets
       the parser start on the waiting cell. The context must read back as written, with the
       packet counted as dropped, or locked by the packet with its slot full. The outcome must
       change once along the sweep.
     - The write was pending at the decision and granted 4 cycles after it in 1 of 32 rounds.
       In another round it was granted between the header's read and its decision.
   * - pool_free_meets_allocate
     - Every VCC is filled to 16 buffers with its PHY held. One PHY then sends one cell, and a
       shortest packet for its VCC is checked in a swept cycle, 40 to 87 core cycles after the
       cell's first word. The packet must be dropped before the VCC's first buffer is freed and
       queued after it, once along the sweep. At the end every VCC fills to 16 again and every
       queued packet must be sent.
     - Reached only with ``VCC_COUNT`` 4, where one allocation met a release with one buffer
       free, in ``make bench-vcc``. With 2 and 3 VCCs at least 32 and 16 buffers stay free.
   * - tx_hold_fills_assembly
     - Every VCC is assigned to PHY 0, and ``clk_utopia_tx`` stops for 30 us while 24 packets
       for each VCC are sent. ``voice_tx_room`` must be 0 for every VCC before the restart, and
       some packets must be dropped for room. Packets queued during the stop must leave once and
       in order, at most the two cells of the FIFO may be lost, and the pool is then filled to
       every VCC's limit again.
     - In the run

The relations were found with a probe in a private copy of the bench, at ``VCC_COUNT`` 2 and for
pool_free_meets_allocate at 4. In the sign-off bench check recorded in *Mutant survivors*, the run
of the nine took 6.1 s of the 34.2 s of simulation.

``test=release_write_waits_for_port`` locks channel 10 with a period of one tick, and a packet of
sequence s fills slot k two ticks before the tick that releases it. Channel 9, with a period of 255
ticks, is scanned just before it, so that its timer write takes the first entry of the context
write queue and the release write of channel 10 the second. With CONTROL bit 0 at 0 a busy cell of
VCC 0 (with three or more VCCs, one of VCC 2 before it) and the case cell of VCC 1 wait in the rx
FIFO. A busy cell opens with an SN error, which aborts its VCC's open packet, carries shortest
packets for a channel whose four slots stay full, so that each is decided and discarded with a
context write, and ends with the header of the VCC's next open packet. The case cell opens with
the first packet of s+4 (LI 0) and its duplicate (LI 1) right behind it. Each round sets CONTROL
bit 0 back to 1 in another core cycle against the tick, until 48 cycles in a row have been
reached. The bench keeps both packets of s+4 from its playout model and judges them from the
ports. Each must be discarded, or accepted and played at the tick of s+4, at most one may be
accepted, and ``rx_packets`` and ``rx_packets_dropped`` must agree. The case runs in the sign-off
bench with two VCCs, and at 3 and 4 in ``make bench-vcc``.

.. list-table:: Runs of release_write_waits_for_port
   :header-rows: 1

   * - RTL
     - ``VCC_COUNT``
     - Result
   * - as frozen (7581423)
     - 2, 3 and 4
     - passes, 14 or 15 of 48 rounds play a packet of s+4
   * - with the release write check (3272073)
     - 2, 3 and 4
     - passes
   * - as frozen, in a private copy whose release writes wait at least 6 cycles
     - 4
     - fails at two offsets, where the first packet is counted in ``rx_packets`` and never played
   * - with the release write check, in the same private copy
     - 4
     - passes
   * - as frozen, with the case cell rearranged in a private copy of the bench (see below)
     - 3 and 4
     - passes, the release write of channel 10 waits at most 5 cycles

The case therefore does not catch the fault in the RTL as frozen. A probe bound into a private
build counted at most 4 consecutive cycles in which a completion or a lookup took the context port,
in this run and in every other run at ``VCC_COUNT`` 4, and the release write of channel 10 waited
at most 3 cycles for its grant. The fault needs that write to wait past the completion of a packet
decided after the reader has freed the slot, about 6 cycles. The model's trace fills that window
with two aborts issued one cycle apart, while the parser sends one abort at the start field of a
cell, or one for each VCC at the end of a flush, with no event behind them. The model times events
more freely than the parser, and no run of the bench has reached its counterexample.

A second search was made on the RTL as frozen at ``VCC_COUNT`` 3 and 4, with private copies of the
bench and a probe. The release write of channel 10 waits behind the timer write of channel 9, so it
is granted in the second cycle in which neither a completion nor a lookup takes the port. The fault
needs that grant to come after the completion of a packet of s+4 that is decided at least 4 cycles
after the release decision, which means a wait of 7 cycles or more. Shortest packets take a lookup
and a completion in every 3 cycles and leave the third cycle free. Four busy cycles in a row come
only where the straddling header at the end of one cell meets the first header of the next cell
while the event queue is full, and the reads of channels 9 and 10 must then fall into two free
cycles in a row just before that burst. A short script enumerated event sequences under the rules by
which events leave the event queue (one event per cycle, none in the cycle after a packet end, no
header while a packet end or an abort is at P5, one abort at the start field of a cell). With
ordinary cells it found the fault only when the reads of channels 9 and 10 are granted in
consecutive cycles. The case cell was rearranged to match those sequences. It opened with the tail
of a straddling packet (40 to 20 octets), then carried up to five shortest packets, the first packet
of s+4 and, at its end, the header of the duplicate. Cells of shortest packets of the other VCCs
followed at OSF 0. Swept over 48 offsets, the release write waited at most 5 cycles and every run
passed on the RTL as frozen. At the end of a flush the parser sends one abort for each VCC in
consecutive cycles, but no event follows them, because the FIFO is then empty, so a flush gives at
most ``VCC_COUNT`` busy cycles. AHB table accesses come after the scheduler's writes on the port and
cannot hold them back. No legal sequence that makes the case fail on the RTL as frozen was found,
and the case is left unchanged.
