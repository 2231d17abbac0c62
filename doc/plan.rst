=========================
Zenith-SAR specification
=========================

Zenith-SAR is the AAL2 CPS multiplexer and reassembler of the ATM interworking chip. On the
receive side it takes ATM cells from a 16-bit UTOPIA Level 2 port, finds the CPS packets in
each cell, steers every packet by its CID to one of 64 voice channels and holds it in that
channel's playout ring until the channel's timer releases it to the DSP cluster. On the
transmit side it queues voice packets from the DSP cluster for each VCC, packs them into cells
and sends the cells on a UTOPIA Level 2 transmit port.

The block is one flat level, ``zenith_sar``, in IHP SG13G2 with the PDK's SRAM macros. The core
clock is 120 MHz. The parameter ``VCC_COUNT`` sets the number of VCCs that have their own
receive straddle state and transmit assembly buffer. It may be set from 2 to 4, and the block
is built with 2. The trial synthesis gave 35,128, 32,300 and 29,406 logic cells at 4, 3 and 2
VCCs, and 2 is the value that comes nearest to the target of 31,000 placed cells (*Trial
synthesis and the VCC count*). Ports, stream formats and registers are specified in
*Zenith-SAR interface*, and the protocol models of slot and buffer ownership and of the context
pipeline in *Zenith-SAR protocol models*.

Function
========

Receive
-------

Cells arrive on the UTOPIA receive port from up to four PHYs and are written, with the PHY
address and an error flag, into the rx cell FIFO. The parser reads one cell at a time in the
core clock domain.

The cell belongs to the lowest-numbered VCC that is enabled, is assigned to the PHY the cell
came from, and has the VPI and VCI of the cell header. GFC, PT and CLP are not compared, and
neither the HEC nor the UDF octet is checked on receive. The VCC configuration is sampled once
for each cell, when its header has been read.

The first payload octet is the start field: a 6-bit offset field (OSF), a 1-bit sequence
number (SN) and an odd parity bit. For each VCC the parser keeps a straddle state, which holds
where the next header starts in the VCC's next cell, the octets of a header that straddles the
cell boundary, the expected SN, and whether the VCC is in step. A VCC is out of step after a
core reset, after a flush that lost a cell, after a VCC_CONFIG write that disables it or
changes its PHY, VPI or VCI, after a HEC failure, after a bad start field, and after a cell
whose OSF of 47 left it without a header start. The cell is handled by the first
rule that applies.

#. A cell received with a parity or start-of-cell error, or one that matches no VCC, is
   discarded and counted in ``rx_cells_bad``. No VCC state changes.
#. A start field with a parity error, or with an OSF above 47, cannot be trusted. The whole
   cell and the VCC's partial packet are discarded, the VCC is out of step and the cell is
   counted in ``rx_cells_bad``. The expected SN still advances by one, as it would for a
   good cell.
#. Every other cell is counted in ``rx_cells``. An SN error is an SN other than the expected
   one. It is only checked once the VCC has had a valid start field since the last core reset,
   flush that lost a cell, or VCC_CONFIG write that moved or disabled the VCC. An OSF mismatch is an OSF other than the octets still expected
   by the straddling packet or header, or other than 47 when 47 or more are expected. It is
   only checked while the VCC is in step. Either error counts the cell once in
   ``rx_sequence_errors``.
#. After an SN error, an OSF mismatch, or in a VCC that is out of step, the partial packet is
   discarded and delineation starts at the OSF. With an OSF of 47 no header starts in the
   cell, and the VCC stays out of step.
#. Otherwise the straddling packet or header continues with the first octets of the cell.

After every cell with a valid start field the expected SN is that cell's SN plus one. Both
checks are needed because the SN has one bit. Two lost cells leave the SN in step, and only the
OSF comparison then shows that the partial packet cannot be completed.

A VCC that is out of step resumes at the OSF of its next cell, and that OSF is not compared.
Whether the VCC lost step by a HEC failure, a bad start field, a flush that lost a cell, a
resynchronization to an OSF of 47 or a core reset, a next cell in sequence therefore counts no
error. The SN is still compared after a HEC failure, a bad start field or an OSF of 47, but
not after a core reset, a flush that lost a cell or a VCC_CONFIG write that moved or disabled
the VCC.

A VCC that is disabled, or given another PHY, VPI or VCI, carries another connection, so its
partial packet can have no continuation. The parser keeps a copy of each VCC's enable, PHY, VPI
and VCI. When a write disables an enabled VCC or changes any of the three, the parser ends the
VCC's partial packet as an abort, and puts the VCC out of step, in the first cycle after the
write in which it is between cells and can send an event, before it parses any later cell. The
abort frees the packet's channel for other VCCs and counts the packet in
``rx_packets_dropped`` if it had been accepted. A cell that is being parsed at the write
finishes with the old state.

Delineation advances one 32-bit word of the payload per core cycle. A CPS header is 3 octets
(CID, LI, UUI and a 5-bit HEC) and the packet's payload is LI + 1 octets, so the next header
starts LI + 4 octets after the current one. The HEC is a CRC-5 with generator
x\ :sup:`5` + x\ :sup:`2` + 1 over the 19 header bits that precede it, with initial value 0.
A header whose HEC is wrong is counted in ``rx_hec_errors``, the rest of the cell is skipped
because every later header position depends on its LI, and the VCC is out of step. A CID
octet of 0 where a header would start is padding. Delineation ends there for the cell, and
the VCC expects its next cell to begin with a header (OSF 0). A header or packet that runs
past the end of the cell continues in the VCC's next cell. The parser does not check LI or
UUI, which is left to the playout engine.

The parser hands the playout engine three kinds of receive event. A header event follows a
header whose three octets are complete and whose HEC is right. A payload event carries 1 to 4
octets of one packet from one 32-bit word of the payload, so a packet is split at word and
cell boundaries, and the event that holds the packet's last octet is marked. An abort event
discards the VCC's partial packet, that is a packet whose header event has been sent but not
its last payload. Events of one VCC arrive in order.

Playout
-------

The CID map holds, for every CID, one lane for each VCC with a valid bit and a channel number.
Each channel has a context that holds its enable, its playout period, its lock state, its
playout sequence, its timer and the state of its four ring slots. Each slot holds 48 octets,
enough for the longest packet of 45 octets. A packet's sequence number s is UUI[3:0] and its
slot is s modulo 4. The writer decides on each header by the first rule that applies.

#. The packet is discarded, and nothing in the context changes, if its VCC's lane is not
   valid, its LI exceeds 44, its UUI exceeds 15, its channel is disabled, or another VCC still
   has an open packet on the channel. A packet is open from its header to its last payload or
   abort if it was accepted, or if it reached rule 3 or 4 in a locked channel, even when it was
   discarded there. A packet discarded by rule 1 or 2 holds nothing.
#. In an unlocked channel the packet is discarded, and the channel stays unlocked, if its slot
   is queued for release or being read. Otherwise it is accepted and locks the channel. The
   playout sequence is set to s - 1 (modulo 16), the timer to the period and the count of missed
   packets to 0. Packets held in the other slots are discarded without being counted.
#. In a locked channel a packet whose s is one of the 4 numbers after the playout sequence
   (modulo 16) clears the count of missed packets. It is accepted if its slot is empty, that
   is neither full nor queued for release nor being read, and discarded otherwise.
#. In a locked channel any other packet is discarded and the count of missed packets grows by
   one. When the count reaches LOCK_THRESHOLD (where 0 acts as 1) the channel is unlocked,
   and the next packet locks it again by rule 2.

A lock takes effect when the lock packet completes, not at its header. The playout sequence,
the timer and the slot states are written into the context then, and the scheduler leaves the
channel alone until that write, so the first period starts at the completion. Headers that
follow on the channel are decided against the new lock at once. An abort of the lock packet
still locks the channel, but a table write of the context discards the lock.

A channel starts unlocked after a core reset and after every table write of its context. Every
accepted packet is counted in ``rx_packets``. Every discarded packet is counted in
``rx_packets_dropped``, and so is an accepted packet that an abort ends or whose context is
rewritten by a table write while the packet is in flight. Such a packet is counted as dropped
even when a tick has already cancelled its claim. A header for a VCC whose previous packet is
still open ends that packet as an abort would.

The playout tick paces the timers. At every tick the scheduler visits each channel that is
enabled and locked, with its lock packet completed, and decrements its timer. When the timer
expires it is reloaded with the channel's period (in ticks, where 0 acts as 1) and the playout
sequence advances by one. The slot of the new playout sequence is then handled according to its
state.

* A full slot is queued for release and sent on ``voice_rx``.
* An empty slot sends nothing for that sequence number.
* A slot whose packet from four sequence numbers earlier is still queued for release or being
  read also sends nothing, and that packet is sent undisturbed.
* A slot still being written (the packet's tail is in the VCC's next cell) has its claim
  cancelled. The writer completes the packet into no slot, the slot stays empty and the
  packet is counted in ``rx_packets_late``. The rest of the packet is still written into the
  slot. This is harmless, because no other packet can claim the slot and no tick can release
  it before the packet ends.

Every packet sent on ``voice_rx`` is counted in ``rx_packets_played``.

The tick comes from the netref clock, whose cycles are divided by TICK_PRESCALE (1024 after
reset, which gives 125 us at 8.192 MHz). While netref is stopped the tick comes from a core
clock divider set by TICK_DIVIDER (15000 after reset, also 125 us), so playout goes on. A new
prescaler or divider value takes effect in the current period. If the count has already passed
a smaller new value, the tick comes at the next count.

Transmit
--------

The DSP cluster writes voice packets on ``voice_tx``, each with a descriptor that names the
VCC, the CID, the UUI and the LI. An accepted packet is stored in a free buffer of the
transmit pool and linked at the tail of its VCC's queue. A packet is discarded (and counted in
``tx_packets_dropped``) if its VCC number is ``VCC_COUNT`` or more or its VCC is disabled, if
its LI exceeds 44 or its CID is below 8, if its word count does not match its LI, or if its
VCC already holds 16 pool buffers when the descriptor is checked. The UUI is not checked on
transmit. Every queued packet is counted in ``tx_packets``, and a queued packet is always
sent, even if its VCC is disabled afterwards. Because at most 4 VCCs hold at most 16 buffers
each, a VCC with room always finds a free buffer among the 64.

For each VCC the packer takes packets from the head of the queue and fills the VCC's assembly
buffer with one 48-octet cell payload. It writes each packet's CPS header with its CRC-5 and
then the packet's payload. A packet or header that does not fit in the cell continues in the
VCC's next cell, whose OSF gives the octets of it still to come (header octets included), or
47 when 47 or more are to come. The OSF is 0 when no packet straddles into the cell. The start
field carries the OSF in bits 7 to 2, an SN in bit 1 that alternates for each VCC starting at
0 after reset, and odd parity in bit 0.

A cell is closed when its 47 octets after the start field are full, or when its combined-use
timer has expired and the VCC's queue holds no further packet. The timer starts when the first
octet for an empty assembly buffer is decided and runs for CU_TIMER units of 16 core cycles (100
units, 13.3 us, after reset). Packets that are queued when it expires still fill the cell, so a
cell is never padded in the middle of a packet. A CU_TIMER of 0 closes the cell as soon as the
queue is empty and the octets already read have reached the assembly buffer. The rest of a cell
that is closed before it is full is filled with zeros (padding), and such a cell is counted in
``tx_cells_padded``.

A closed cell moves into the shared staging buffer only when its PHY's queue in the tx cell
FIFO has a free slot. The staging buffer adds the UNI header (GFC 0, the VCC's VPI and VCI,
PT 0, CLP 0), its HEC and a UDF octet of 0, and writes the 27 words into the PHY's queue. The
PHY, VPI and VCI are those of the cycle in which the move is decided, whose PHY queue was
checked.
The HEC is the CRC-8 with generator x\ :sup:`8` + x\ :sup:`2` + x + 1 over the four header
octets, XORed with 0x55. Every cell written into the tx FIFO is counted in ``tx_cells``. The
transmit port sends the cells of each PHY in order and serves the PHYs that have a cell and
can take one in turn.

Because each VCC holds at most 16 pool buffers, and the tx FIFO has a queue for each PHY, a
PHY that holds its cell-available signal low stops only the VCCs assigned to it. The DSP
cluster sees this on ``voice_tx_room`` and can hold back packets for those VCCs.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
     - Reset port
   * - core
     - ``clk_core``
     - 8.333 ns (120 MHz)
     - board oscillator
     - ``rst_core_n``
   * - fabric
     - ``clk_fabric``
     - 12.5 ns (80 MHz)
     - chip fabric, AHB-Lite
     - ``rst_fabric_n``
   * - utopia_rx
     - ``clk_utopia_rx``
     - 20.0 ns (50 MHz)
     - PHY, may stop
     - ``rst_utopia_rx_n``
   * - utopia_tx
     - ``clk_utopia_tx``
     - 20.0 ns (50 MHz)
     - PHY, may stop
     - ``rst_utopia_tx_n``
   * - netref
     - ``clk_netref``
     - 122.07 ns (8.192 MHz)
     - network timing reference, may stop
     - ``rst_netref_n``

The five clocks are asynchronous to each other. Setup uncertainty is 3% of the period and
hold uncertainty is 50 ps.

The block has two modes. In ``func`` every clock runs at the period above, and ``scan_mode``
and ``scan_en`` are 0. In ``shift`` every clock runs at 40 ns (25 MHz), ``scan_mode`` and
``scan_en`` are 1 and every reset port is held at 1. ``scan_mode`` forces every synchronized
reset and every clock-stop hold to its inactive level. The 12 scan chains never mix clock
domains, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 7
     - core
   * - 8
     - fabric
   * - 9
     - utopia_rx
   * - 10
     - utopia_tx
   * - 11
     - netref

Scan flops are inserted and stitched in the flow. The RTL declares ``scan_in`` and
``scan_out`` and ties ``scan_out`` low. No chain ends on the first stage of a synchronizer.
Once the clock tree is built, each chain is put in order by clock leaf, the flops of one leaf
in a row, so that few shift paths join two leaves and need hold buffers.

Resets and clock stop
=====================

Reset structure
---------------

Each domain has its own active-low reset port. A reset is asserted asynchronously and released
through a two-flop synchronizer clocked in its own domain. The core's synchronized reset drives
one further register in each of four floorplan regions (receive front, playout, transmit and
control), and each region register drives the reset pins of its region. Every core flop
therefore leaves reset at the same edge, the third rising edge of ``clk_core`` after
``rst_core_n`` rises, and no reset net has to cross the die within one period. In ``shift`` the
force to inactive is applied at the output of each region register, on the net that reaches the
reset pins, because the region registers are in the scan chains themselves.

Clock stop
----------

Each of utopia_rx, utopia_tx and netref runs a toggle flop, which the core samples through a
synchronizer. The toggle flop is reset only by its own port reset and never by the hold, so it
toggles again as soon as its clock restarts. The clock monitor asserts a domain's hold when it
has seen no toggle for 16 core cycles (utopia_rx and utopia_tx) or 64 core cycles (netref).
The hold is an asynchronous reset of the rest of the domain. The monitor releases it once
toggles have been seen for 16 further cycles, and the domain then leaves reset through its own
synchronizer. STATUS shows every hold while it lasts.

Only a clock stop is counted, that is a hold that the monitor asserts while the domain's port
reset is released and after the clock has been seen toggling since that reset ended. Each clock
stop is counted once (``utopia_rx_stops``, ``utopia_tx_stops`` and ``netref_stops``) and sets
its bit in IRQ_STATUS. A port reset that lasts longer than the threshold also asserts the hold,
because its toggle flop stops, but that hold is neither counted nor flagged. A core reset
starts every monitor in the held state, so each domain leaves reset only once its clock has
been seen running, and these holds are not counted either.

A hold or a reset of a UTOPIA domain flushes the core side of that domain's cell FIFO. The raw
reset sets the core's flush flag asynchronously, so the core stops using the FIFO before the
reset of the write or read pointers can pass the pointer synchronizer. On transmit one core
register takes the flag, and the packer and the write side of the tx FIFO use only that copy,
so every core register that uses the flush sees it at the same edge. The flush then takes
effect one core cycle after the flag rises, or two when it rises at an edge, which is still
before a reset read pointer can pass its two-stage synchronizer. The flag is cleared
only when the domain's release has crossed into core through a synchronizer, and by then the
core's copies of the domain's pointers are at 0.

* While utopia_rx is held, the rx FIFO is flushed. The cells it held, the cell being
  received and the cell being parsed are lost. A cell was lost if, in the last cycles before
  the flush, the FIFO held a committed cell, the parser was busy with a cell, or a cell was in
  progress at the port. A cell is in
  progress from the edge that ends the cycle in which ``utopia_rx_enb_n`` is driven low for it,
  where the PHY samples the enable, until two cycles after its commit. A stop in the selection
  cycle or in the cycle after it moves no word and loses nothing. The port's flag for a cell in
  progress is cleared at the first utopia_rx edge in reset, not at the reset itself, and the core
  samples it through a synchronizer, before the flush and in its first three cycles, so a port
  reset just after the PHY has sampled the enable still counts the cell as lost. Only
  when a cell was lost, at the end of the flush, ``rx_cells_flushed`` counts one event, an abort
  event is sent for every VCC with a partial packet, and every VCC is put out of step, so that
  it starts at the OSF of its next cell without counting an error. A flush is judged only from
  the cycles since the previous flush ended, and a flush that interrupts the aborts of an
  earlier one sends them all after its own end. A stop between cells loses nothing and keeps
  the straddle state, so a packet that straddles the stop is completed.
* While utopia_tx is held, the tx FIFO is flushed and reads as full to the packer, so closed
  cells wait in their assembly buffers. A cell that was being written into the FIFO stays in
  the staging buffer and is written again afterwards. Only cells already committed to the
  FIFO are lost, at most 8. Packets in the pool are kept, and each VCC can go on queueing up
  to its 16 buffers.
* While netref is held, the playout tick comes from the core divider (TICK_DIVIDER) and
  playout goes on. The divider starts a full period when the hold asserts. After the
  release the tick from netref counts TICK_PRESCALE from the release, so the first one comes at
  the TICK_PRESCALE-th netref edge after it. After a core reset the first ticks come
  from the divider until netref has been seen running.

Reset of one domain
-------------------

Every reset may be asserted at any time, alone or with others, and released in any order. A
reset of one domain changes no state in another domain except as listed here. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - What is seen at the ports
   * - ``rst_core_n``
     - All core logic. The hold registers are reset to asserted, so the utopia_rx and utopia_tx
       logic is reset asynchronously too and both sides of each cell FIFO restart empty. The
       toggle flops are not reset, and the tick runs from the divider until netref has been
       seen running. After the release the hardware sweep writes 0 to every
       CID map entry and every channel context. Packets in the rings, the pool and the
       assembly buffers are lost, and every register and counter returns to its reset value.
     - ``voice_tx_ready`` and ``voice_rx_valid`` are 0. Every AHB transfer gets an ERROR
       response. The UTOPIA ports are idle until the monitor has seen their clocks toggle.
       During the sweep (at most 256 core cycles) ``voice_tx_ready`` stays 0, STATUS
       init_busy is 1, no cell is read from the rx FIFO and table commands wait.
   * - ``rst_fabric_n``
     - The AHB-Lite slave, the fabric side of the register handshake and ``ahb_irq``. A
       handshake in progress ends. The core completes an access that it has already seen and
       drops its acknowledge when the request falls, so an interrupted write is carried out
       once or not at all.
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and ``ahb_irq`` is 0. The master must
       start no transfer in the first 4 fabric cycles after the release, because the slave
       leaves reset through its synchronizer 2 to 3 cycles after the pin.
   * - ``rst_utopia_rx_n``
     - The utopia_rx port logic. The core flushes the rx FIFO as for a clock stop.
     - ``utopia_rx_enb_n`` is 1 and ``utopia_rx_addr`` is 5'h1F.
   * - ``rst_utopia_tx_n``
     - The utopia_tx port logic. The core flushes the tx FIFO as for a clock stop.
     - ``utopia_tx_enb_n`` is 1, ``utopia_tx_addr`` is 5'h1F, ``utopia_tx_soc`` is 0,
       ``utopia_tx_data`` is 0 and ``utopia_tx_prty`` is 1.
   * - ``rst_netref_n``
     - The toggle flop and its reset synchronizer. The core holds netref from the assertion
       and takes the tick from its divider until the toggle has been seen for 16 core cycles
       after the release.
     - No port.

The handshake between fabric and core keeps its address, direction and write data registers in
fabric, and its read data register in core, without reset. A reset of one side therefore never
changes a value that the other side is still sampling.

Minimum reset lengths
---------------------

A reset is applied asynchronously to the flops of its own domain, so their length only matters
for the synchronizers and handshakes that carry the reset into other domains. Each minimum
below covers the slowest of those.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - What must be cleared within it
   * - ``rst_core_n``
     - 8 core cycles (66.7 ns)
     - The fabric side must see the core reset through its two-flop synchronizer, which takes
       up to 3 fabric cycles (37.5 ns), so that it answers ERROR. The core's own release takes
       3 core cycles (synchronizer and region register).
   * - ``rst_fabric_n``
     - 3 fabric cycles (37.5 ns)
     - The handshake request falls. The core sees the fall through its synchronizer and drops
       its acknowledge afterwards, before the fabric side can raise a new request.
   * - ``rst_utopia_rx_n``, ``rst_utopia_tx_n``
     - 3 cycles of their clock (60 ns)
     - The core's flush flag is set asynchronously at once. The domain's reset synchronizer
       and the pointer synchronizers are reloaded.
   * - ``rst_netref_n``
     - 3 netref cycles (366 ns)
     - The toggle flop and its reset synchronizer.



Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Unit
     - Clock
     - Region
     - Function
   * - ``utopia_rx_port``
     - utopia_rx
     - front
     - Polls PHYs 0 to 3, selects a PHY with a cell when the rx FIFO has a free slot, takes
       the 27 words, checks parity and start of cell, and writes the cell and its status word
       into the FIFO.
   * - ``cell_fifo``
     - two
     - front, transmit
     - Two-port 256x16 SRAM with Gray pointers counted in whole cells of 32 words, so a cell
       becomes visible to the reader only when it is complete. The rx instance has one queue
       of 8 slots, the tx instance four queues of 2 slots, one for each PHY.
   * - ``cps_parser``
     - core
     - front
     - VCC match, start field checks, delineation, CRC-5, padding, straddle state of each
       VCC, and the receive events.
   * - ``cid_lookup``
     - core
     - playout
     - Event queue of 4 entries and the CID map with its arbiter.
   * - ``channel_context``
     - core
     - playout
     - The context SRAM, read-modify-write with forwarding, and the arbiter shared by the
       receive pipeline, the scheduler and AHB.
   * - ``playout_writer``
     - core
     - playout
     - Slot decision with the in-flight table, channel lock, packing of payload octets into
       64-bit words and the ring writes.
   * - ``playout_scheduler``
     - core
     - playout
     - Timer scan of the 64 channels at each tick and the release queue of 8 entries.
   * - ``playout_reader``
     - core
     - playout
     - Reads released slots and sends each packet on ``voice_rx``.
   * - ``playout_ring``
     - core
     - playout
     - The three ring banks and the bank ports shared by the writer and the reader.
   * - ``voice_tx_port``
     - core
     - transmit
     - Checks each packet on ``voice_tx``, writes it into a pool buffer and links the buffer
       on its VCC's queue.
   * - ``tx_buffer_pool``
     - core
     - transmit
     - The pool SRAM and its arbiter, the free list and the VCC queues of the 64 buffers, with
       the links in flops.
   * - ``tx_packer``
     - core
     - transmit
     - Assembly buffer of each VCC, CPS headers, start fields, combined-use timer and the
       staging buffer.
   * - ``utopia_tx_port``
     - utopia_tx
     - transmit
     - Polls PHYs 0 to 3 and sends a cell to each PHY that has one queued and can take it.
   * - ``ahb_registers``
     - fabric, core
     - control
     - AHB-Lite slave in fabric (``ahb_slave``) and the registers and counters in core
       (``register_file``), joined by a request and acknowledge handshake.
   * - ``reset_sync``, ``core_reset_tree``, ``domain_reset``
     - each domain
     - control
     - Reset synchronizers, the region registers of the core reset, and the domain resets and
       flush flags of utopia_rx and utopia_tx.
   * - ``clock_toggle``
     - utopia_rx, utopia_tx, netref
     - control
     - Toggle flop of a clock that may stop.
   * - ``clock_monitor``
     - core
     - control
     - Watches the toggles of utopia_rx, utopia_tx and netref and holds a stopped domain in
       reset.
   * - ``playout_tick``
     - core
     - control
     - Divides netref toggles, or core cycles while netref is held, into the playout tick.

Every SRAM, clock gate and synchronizer is used through its wrapper (``sram_sp_512x64``,
``sram_sp_256x32``, ``sram_sp_64x64``, ``sram_dp_256x16``, ``clock_gate`` and ``sync_cell``).
Every SRAM wrapper registers the macro's read data at its pins, so data read in cycle t is
available in cycle t+2. Every macro input is driven from a register with only the wrapper's own
gates after it, so a read granted by an arbiter in cycle g has its data in cycle g+3. The clock
gates are ``sg13g2_slgcp_1`` cells whose test enable is ``scan_en``.

Receive pipeline
----------------

The rx cell FIFO is read 16 bits per core cycle. The status word is read first, so that a bad
cell is known before its payload, then words 0 and 1 and then words 3 to 26. Word 2 (HEC and
UDF) is not read, so a cell takes 27 reads. A cell is started only while CONTROL bit 0 is 1, no
sweep or flush runs and the FIFO holds a committed cell, and a cell that has been started is
read to its end. Reads run through a queue of 4 words with credits, so back-pressure from the
event queue stops them without loss. The first event of a word leaves the parser 5 core cycles
after the read request of its second half when nothing stalls. The parser resolves the
recurrence for the next header offset within the cycle of each 32-bit word. A word holds at
most one header start because the shortest packet is 4 octets. The HEC octet of a header never
lies in a later word than the start of the next header, so a failing HEC is known, and stops
delineation, before the next header is taken. Header events enter the 4-entry queue of the
lookup pipeline.

Every receive event (header, payload or abort) takes the same path through the playout engine,
one per cycle and in order. Cycle P0 is the cycle in which the parser hands the event over.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - P0
     - The event is written into the event queue of 4 entries. The issue decision for P1 and
       the CID map inputs are registered.
   * - P1
     - The event at the head of the queue is issued. A header reads the CID map at its CID.
   * - P2
     - CID map read data registered at the macro pins
   * - P3
     - The VCC's lane is selected. A header with a valid lane is granted the context port.
   * - P4
     - Context read
   * - P5
     - Context read data registered. Payload octets are packed into the VCC's 64-bit ring
       word, and a header's slot is looked up in the release queue, the reader and the
       context's write queue.
   * - P6
     - Slot decision for a header, from the context read data with forwarding. Ring write of
       the header's CID (slot word 5), of a completed payload word, or of the last word, is
       registered, with its bank reserved against the reader.
   * - P7
     - Ring write at the macro. The completion of a packet whose last event was at P6 is
       granted the context port.
   * - P8
     - Completion written into the context. A second last-word write that falls in the same
       bank as the first is held to this cycle.

Nothing stalls after P1. Events wait only at the head of the queue, in three cases.

* After a payload event that ends a packet, the next event is issued 2 cycles later at the
  earliest, which keeps the ring bank free for a held second write at P8.
* A header is not issued while the event at P5 ends a packet or is an abort, because that
  event's completion takes the context port in the cycle in which the header would read it.
* No event is issued while the hardware sweep runs.

Without contention the last ring write of a packet is made at P7 (P8 for a held second word),
and its completion is written at P8. The latency run (``tests/latency``, commit 113003c, idle
pipeline) measured 8 core cycles from the parser's last event to the playout write, against the
limit of 9. A wait in the event queue adds its cycles. A packet of LI 0 (one header and one
payload event) is issued every 3 cycles, so the 12 packets of the shortest-packet cell take 36
cycles.

The context is written once for each packet, at its completion, and never at the header. Until
then the header's decision is held in the writer's in-flight table, which has one entry for the
open packet of each VCC and one for the packet completing. A decision sees the context read data
overlaid, oldest first, with the write made by the macro in the previous cycle, the write in the
macro's input registers, the completion granted in the same cycle and the scheduler's decided
but unwritten updates (a write queue of 2 entries). The writer also takes the lock state of the
newest decision on the channel that is not yet written. Back-to-back packets for one channel
therefore see each other without a gap. A channel takes packets from one VCC at a time, which
keeps its completions in the order of its decisions. Writes use byte enables. A completion
writes its own slot byte and the lock byte, and at a lock also the timer, the playout sequence
and the other slot bytes. The scheduler writes the timer, the playout sequence and the byte of
the slot that it releases.

Arbiters
--------

Every single-port macro has one arbiter, which grants one access per cycle in fixed priority.
Each arbiter decides one cycle ahead of the access and registers the winner into the macro's
inputs. The context arbiter serves the completion write (granted at P7), then the lookup read
(P3), then the scheduler (its queued write before its next read), then AHB. An AHB write is not
granted in a cycle in which a read returns, so no decision races it. The CID map arbiter serves
the lookup before AHB. On each ring bank the writer comes before the reader, which retries. On
the transmit pool the packer's reads come before the ``voice_tx`` writes. Assertions in the RTL
check that every arbiter grants at most one requester per cycle and that no macro is requested
twice in a cycle.

Playout scheduler and reader
----------------------------

Each playout tick starts a scan of channels 0 to 63. Ticks that arrive during a scan are kept,
up to 3, and each starts one more scan. For each channel the scheduler reads the context,
decides and writes it back. It serves a channel only if the channel is enabled and locked and
is not waiting for the completion of its own lock packet or of an unlock decision. The first
release after a lock therefore comes one period after the lock packet's completion.

The release queue holds 8 entries (channel, slot, LI and UUI). The reader takes one entry at a
time and reads slot word 5 first, for the CID, then words 0 up to the last word that holds
payload. The slot is free again once its last ring read has been issued and the scheduler's
write of the release has been granted the context port, and it can be claimed from the next
cycle. A read is issued only when its word has a place in the output queue of 7 entries, which
holds the descriptor and the six 64-bit words of the longest packet, and the word arrives 3
cycles after the grant. A packet starts on ``voice_rx`` only when all of it is held,
so ``voice_rx_valid`` stays 1 from the descriptor to the last word. Packets leave in release
order, and within one tick in channel order. When the DSP cluster holds ``voice_rx_ready`` low
the release queue fills, and the scan waits for space in it.

Transmit pipeline
-----------------

``voice_tx_port`` registers the stream inputs, holds up to 4 words in a queue and makes every
decision at the head of the queue. ``voice_tx_ready`` is a register, and it is 1 only while
the queue can take every word that may still arrive. A good descriptor takes the buffer at the
head of the free list at once, and the buffer counts against its VCC's 16 from then on.

Stream words are written into the pool in pairs, one pool word per pair. Word 0 holds the
descriptor in bits 63 to 32 and the first payload word in bits 31 to 0, and word k holds stream
words 2k and 2k+1. A packet with LI = n has 1 + ceil((n+1)/4) stream words and takes half as
many pool words, rounded up, which is 1 for LI 0 to 3 and 7 for LI 40 to 44. A packet whose
``last`` comes early or late returns its buffer to the free list at the word that shows the
error, and the rest of the packet up to ``last`` is taken and dropped.

The free list and the VCC queues are linked lists in flops. After reset the free list holds
the 64 buffers in order and every queue is empty. In one cycle the pool allows one allocation
and one of these: a link, a return, or the release of a packet that the packer has finished.
The packer's reads win the pool port. In a cycle in which the pool refuses a
``voice_tx_port`` operation, the packer makes no read decision, so the port is free in the next
cycle and ``voice_tx_port`` never waits more than one cycle for each packer read.

The packer stays on one VCC while that VCC has a queued packet and space in its cell, and moves
to the next VCC in turn after each finished packet. Each pool read moves as many octets as the
pool word, the packet and the free space allow. The CPS header is built again from the
descriptor whenever word 0 is read, which lets a header straddle two cells. A read decided in
cycle t is on the pool port in t+1 and at the macro in t+2, its data is at the wrapper's output
in t+4, and its octets are in the assembly buffer at the end of t+5. The packer makes at most
one decision per cycle. The last read of a packet takes it off the queue and frees its buffer in
the cycle in which it is on the pool port.

A closed cell moves into the staging buffer when no read for its VCC is still in the pipeline,
the staging buffer is free and its PHY's queue is not full. VCCs that are ready together are
served in turn. The move is decided in one cycle, which also registers the VCC's PHY, VPI and
VCI, and copied in the next, and the VCC's
assembly buffer starts empty in the cycle after that. The staging buffer writes the 27 words
in 27 consecutive cycles and commits the cell with the last one, so it moves one cell every 28
cycles. A flush of the tx FIFO does not stop the packer. A cell that is being written when the
flush starts stays in the staging buffer and is written again from word 0 once the flush has
ended, so only cells already committed to the FIFO are lost.

The combined-use timer starts in the cycle after the decision of a cell's first octet, is
loaded with CU_TIMER x 16 - 1 and counts down every cycle. The cell therefore moves
16 x CU_TIMER + 1 cycles after that start when nothing else holds it (65 cycles at CU_TIMER 4
in the transmit unit testbench). With CU_TIMER 0 the cell closes once the queue is empty and
the reads in the pipeline have reached the assembly buffer, and it moved 6 cycles after the
start in the same testbench.

The transmit port reads a cell from the FIFO at one word per utopia_tx cycle. It decides for a
PHY in cycle d, drives the PHY's address in cycle d+3 and the 27 words in cycles d+4 to d+30,
and can decide again in cycle d+31. A cell therefore takes 31 utopia_tx cycles (620 ns, 74
core cycles) at the pins.

Slot and buffer ownership
-------------------------

A ring slot is owned by one party at a time. It is empty, then owned by the writer from the
header's decision (P6) until its completion, then full, then owned by the reader from the moment
the scheduler queues it until its last ring read has been issued and its release write has been
granted the context port, and then empty again. A claim that a tick cancels, or that an abort or
a table write ends, completes into no slot and leaves the slot empty. Each header's slot is
looked up at P5 in the release queue, in the reader and in the context's write queue, and the
answer is registered for the decision at P6. A release pushed in the cycle of the lookup is
included, and a match in the write queue counts only while its entry is still queued at P6. A
pool buffer is likewise free, then written by ``voice_tx_port``, then queued on its VCC, then
read by the packer and freed. It is linked on its VCC's queue in the cycle of its
last write, and the packer reads only buffers that are queued, so a read never meets a write on
one buffer. Assertions in the RTL check that no slot and no buffer is ever held twice. They are
active in every simulation. The ownership protocols are also modelled and checked in *Zenith-SAR
protocol models*.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 18 26

   * - Role
     - Instance
     - Wrapper
     - Size (um)
     - Address
   * - Ring banks 0 to 2
     - ``u_ring_bank0`` to ``u_ring_bank2``
     - ``sram_sp_512x64``
     - 784.48 x 191.34
     - {channel, slot, word bit 0}
   * - Transmit pool
     - ``u_tx_pool``
     - ``sram_sp_512x64``
     - 784.48 x 191.34
     - {buffer, word}
   * - CID map
     - ``u_cid_map``
     - ``sram_sp_256x32``
     - 416.64 x 118.78
     - CID
   * - Channel context
     - ``u_context``
     - ``sram_sp_64x64``
     - 784.48 x 64.36
     - channel
   * - rx cell FIFO
     - ``u_rx_fifo.u_ram``
     - ``sram_dp_256x16``
     - 419.95 x 136.97
     - {slot, word}
   * - tx cell FIFO
     - ``u_tx_fifo.u_ram``
     - ``sram_dp_256x16``
     - 419.95 x 136.97
     - {PHY, slot, word}

The macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``,
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x16_c2_bm_bist``. Their BIST pins are
tied inactive, and A_DLY and B_DLY are tied to 1.

A slot of the ring holds 6 words of 64 bits. Words 0 and 1 are in bank 0, words 2 and 3 in
bank 1 and words 4 and 5 in bank 2, so a packet's writes and reads rotate over the banks.
Payload octet n is in word n/8, with octet 0 in bits 63 to 56. Word 5 holds payload octets 40
to 44 in its upper five bytes and the packet's CID in bits 7 to 0. The LI is kept in the
context's slot byte, and the UUI follows from the playout sequence at the release. Neither a
reset nor the sweep clears the rings, but after the sweep no slot is full. A pool
buffer holds 8 words of 64 bits, of which words 0 to 6 are used for the descriptor and up to 12
payload words of the stream. A cell FIFO slot holds 32 words of 16 bits. The rx FIFO keeps the
27 cell words in words 0 to 26 and a status word in word 27 (bit 15 for a parity or
start-of-cell error, bits 1 and 0 for the PHY address). The tx FIFO keeps the 27 words to be
sent in words 0 to 26.

Throughput
==========

The core has 64 core cycles for each cell in each direction, whatever the packet length. At
the pins the UTOPIA link is slower. A 27-word cell takes at least 27 x 20 ns = 540 ns, which
is 64.8 core cycles. With the selection cycle the receive port takes 28 utopia_rx cycles per
cell (67.2 core cycles) when two PHYs alternate, and 32 when one PHY sends every cell, because
that PHY must answer a new poll after each cell. The transmit port takes 31 utopia_tx cycles
per cell (74.4 core cycles).

On receive the longest work per cell comes with the shortest packets (LI 0, 4 octets). The 47
octets after the start field then hold up to 12 header starts, which need 12 CID map reads, 24
context accesses (a read at each header and a write at each completion) and 24 ring writes
(the CID into word 5 and the payload into word 0, in different banks). No single-port macro
gets more than 24 requests per cell. The FIFO read takes 27 cycles per cell (the status word,
the two header words and the 24 payload words), and delineation keeps pace with it. The
playout pipeline issues a packet of LI 0 every 3 cycles, 36 cycles for the cell. Each stage
therefore stays well inside the 64 cycles.

On transmit the shortest packets again give the most work. Twelve packets of LI 0 fill one
cell. Each takes two stream words and one pool word, so the cell costs 24 stream cycles, 12
pool writes by ``voice_tx_port`` and 12 pool reads by the packer, 24 accesses of the one pool
port in 64 cycles. At LI 44 one packet of 7 pool words fills a cell. The staging buffer takes
28 cycles for each cell and overlaps the next fill.

The workload run measures the core itself, with the link taken out of the figure.
``rx_cycles_per_cell`` is the number of core cycles the core takes to drain a full rx FIFO (8
cells) with the receive link idle, divided by the cells moved and rounded up.
``tx_cycles_per_cell`` is the number of core cycles it takes to fill the empty tx FIFO (8 cells
over four PHYs) with every TxClav low and ``voice_tx`` driven at full rate throughout, so that
the stream's writes compete with the packer's reads. The latency of reading the FIFO levels is
counted against the core. Both are measured at LI 0 and at the longest packets, on one VCC and
on all VCCs, and the worst case of each must be at most 64.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``test=workload``, commit 113003c)
     - Worst case (core cycles per cell)
     - Limit
   * - ``rx_cycles_per_cell``
     - 38
     - 64
   * - ``tx_cycles_per_cell``
     - 53
     - 64

The playout tick has a minimum. TICK_PRESCALE values below 32 act as 32, and 32 netref cycles
are 3,906 ns or 468.8 core cycles. TICK_DIVIDER values below 470 act as 470 to match. In the
worst case every one of the 64 channels expires at the same tick, and the scan needs a context
read and a context write for each, 128 accesses. Receive takes at most 24 context cycles of
every 64 at higher priority, so the scheduler gets at least 40 of every 64 and the scan ends
within 128 x 64 / 40 = 205 cycles, well inside the 470.

Timing budgets
==============

SRAM paths
----------

The 512x64 macro's clock-to-output at the slow corner (1.08 V, 125 C) is 6.42 ns at light load.
Against the 8.333 ns period this leaves 1.67 ns after the setup uncertainty of 0.25 ns, and
about 1.3 ns once 5% OCV on the macro's delay and the capturing flop's setup are taken. The
other macros (256x32, 64x64 and the two-port 256x16) are at 5.07 to 5.15 ns and leave about
2.7 ns. Read data is therefore registered at the macro pins before any logic. The macro input
setup is at most 0.37 ns at the slow corner.

The macro input hold requirement is up to 1.05 ns at the slow corner and 0.41 ns at the fast
corner, more than a flop's clock-to-output, so hold buffers are needed on about 950 macro
inputs. They are counted in the size estimate.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 36

   * - Interface
     - Period (ns)
     - External delay (ns)
     - Reference
     - Left inside the block (ns)
   * - UTOPIA inputs
     - 20.0
     - 11.0
     - clock pin
     - 8.4 from the pin to the capturing flop, after 0.6 uncertainty
   * - UTOPIA outputs
     - 20.0
     - 10.0
     - clock pin
     - 9.4 from the clock pin through the tree and the launching flop to the pin
   * - ``voice_rx``, ``voice_tx``
     - 8.333
     - 3.0
     - mean register clock arrival
     - 5.08 in and out, after 0.25 uncertainty
   * - AHB-Lite
     - 12.5
     - 5.6
     - mean register clock arrival
     - 6.53 in and out, after 0.375 uncertainty
   * - Every port in ``shift``
     - 40.0
     - 12.0
     - mean register clock arrival
     - 26.8 after 1.2 uncertainty

The UTOPIA budgets are counted from the clock pin, so the insertion delay of the utopia clock
trees (at most 2.7 ns) adds to the output path and helps the input path. The voice and AHB
budgets count from the mean clock arrival at the port registers, which is why each interface's
port registers hang on one subtree and arrive within 150 ps of their mean. Every port register
is placed beside its pins. Every output is driven directly from a register, and no path runs
from an input to an output. Outside drivers are ``sg13g2_buf_2``. The load is 50 fF on the
UTOPIA ports and 20 fF on every other port.

Clock domain crossings
----------------------

Every bit that crosses between clocks passes through ``sync_cell``, or is held stable and
qualified by a synchronized signal.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Crossing
     - Method
   * - Cell FIFO pointers
     - Gray pointers of each queue, counted in whole cells, through ``sync_cell``. The SRAM
       words of a cell are written before the pointer that makes the cell visible.
   * - Register handshake
     - Four-phase request and acknowledge through ``sync_cell``. Address, direction, write
       data and read data are held while they are sampled, and the receiving side loads them
       only when the synchronized request or acknowledge allows it.
   * - Cell in progress (receive)
     - Level from utopia_rx through ``sync_cell`` into core, for the flush rule. The domain
       reset clears it at the next utopia_rx edge, so it outlasts the reset pin by up to one
       cycle.
   * - Clock toggles
     - Toggle flops of utopia_rx, utopia_tx and netref through ``sync_cell`` into core.
   * - Core reset seen in fabric
     - A core register that is 0 in reset and 1 from the first cycle after the release,
       through ``sync_cell`` in fabric. The reset net itself is never sampled as data.
   * - Holds and domain resets
     - Asserted asynchronously, released through the synchronizer of the receiving domain.
       The release of each UTOPIA domain crosses back into core through ``sync_cell`` to clear
       the flush flag.
   * - Interrupt
     - IRQ_STATUS and IRQ_ENABLE are combined in a core register, which reaches ``ahb_irq``
       through ``sync_cell`` in fabric.

Each crossing path is bounded by a maximum delay no longer than the smaller of the launching
and capturing periods, with clock latency ignored, and has no hold check. The reset inputs
are bounded by one core period in the same way.

Reset distribution
------------------

The core reset is released by the region registers in the same cycle everywhere. Each region
register reaches only its own region, so its recovery path is a local net within the 8.333 ns
period at the slow corner, and its removal is met at the fast corner without a crossing of the
L.

Size and outline
================

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells (estimate)
   * - Straddle state and assembly buffer, 3,000 for each of 4 VCCs
     - 12,000
   * - Parser, CID lookup and context pipeline
     - 6,000
   * - Playout writer, scheduler and reader
     - 5,000
   * - ``voice_tx`` port, buffer pool and staging buffer
     - 4,000
   * - UTOPIA ports and FIFO control
     - 2,000
   * - AHB registers and counters
     - 3,000
   * - Clock monitor and reset synchronizers
     - 600
   * - Clock, reset and scan-enable trees at fanout 8, hold buffers on macro inputs, tie cells
     - 4,000
   * - Total at ``VCC_COUNT`` = 4
     - 36,600

Each VCC adds about 3,000 cells, which gives 33,600 at ``VCC_COUNT`` = 3 and 30,600 at 2.
``VCC_COUNT`` is chosen within 2 to 4 to come nearest to 31,000 placed cells. The trial
synthesis counted 35,128, 32,300 and 29,406 logic cells at 4, 3 and 2 VCCs, about 2,900 for
each VCC, without the buffers that the floorplan stage removes. With the trees, hold buffers
and tie cells of the table added, 2 VCCs come nearest to the target, so ``VCC_COUNT`` is 2.
The first placement of the full RTL at 2 VCCs placed 39,406 cells, and 39,629 once setup
repair was added (*Runs table*).

The outline follows from the areas at the starting utilization of 53% (cells and macros over
the core area). The estimate below was made for 4 VCCs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells (estimate)
     - 705,000 um\ :sup:`2`
   * - Macros (4 x 512x64, 256x32, 64x64, 2 x 256x16)
     - 815,400 um\ :sup:`2`
   * - Core area of the L at 53%
     - 2.87 mm\ :sup:`2`
   * - Bounding rectangle (the L is 1 - 0.3 x 0.4 = 0.88 of it)
     - 3.26 mm\ :sup:`2`
   * - Rectangle at 1.4:1
     - 2,136 x 1,526 um
   * - Notch at the northeast corner (30% x 40%)
     - 641 x 610 um
   * - South arm, under the notch
     - 2,136 x 916 um
   * - West arm, beside the notch
     - 1,495 x 1,526 um

The floorplan stage derives the outline from the synthesized cell and macro areas at the
starting utilization of 53%, rounds the width to the site and the height to the row, and the
floorplan check holds the start within 53 +/- 1%. The outline at the RTL freeze (commit
138ea68), whose bounding box was 2,181.12 x 1,557.36 um (3,396,789 um\ :sup:`2`), is the
ceiling, as sign-off's goal on ``die_area_um2``, so an RTL change may shrink the outline but
not grow it past that. The table gives the outline of the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Outline
   * - Die polygon (um, counter-clockwise from the origin)
     - (0, 0), (2145.60, 0), (2145.60, 918.54), (1501.92, 918.54), (1501.92, 1530.90),
       (0, 1530.90)
   * - Die bounding box
     - 2,145.60 x 1,530.90 um, 3,284,699 um\ :sup:`2`
   * - Die area of the L
     - 2,890,535 um\ :sup:`2`
   * - Notch at the northeast corner
     - 643.68 x 612.36 um
   * - Core margin (west and east, south and north)
     - 20.16 um, 18.90 um
   * - Starting utilization over the L-shaped core
     - 53.07%

Sign-off's ``die_area_um2`` figure is the bounding box, 3,284,699 um\ :sup:`2`.

RTL freeze
----------

The RTL (``rtl/`` and ``design.json``'s sources) is frozen at commit 138ea68. From the freeze on,
an RTL change needs a reason from a report, a review finding or a failing test, and is named with
it in the commit. The design as frozen passes the bench, coverage and mutant checks in CI; the
open items at the freeze are listed in the README and in ``signoff/pending``.

One change was made after the freeze, for a counterexample of the context pipeline model
(*Zenith-SAR protocol models*, "Counterexample on the design as built"). With a third VCC the
scheduler's release write of a slot could still wait in the context write queue after the reader
had freed the slot, and then clear the full bit of a newer packet that had claimed it. A slot
whose release write is queued now counts as queued for release, so the writer discards a header
for it. The match is registered at P5 from the write queue of ``channel_context`` and reaches the
slot decision as ``header_write_queued``. This holds at every ``VCC_COUNT``. With two VCCs it
also discards a header that is decided between the reader's last read and the grant of the
write, which the frozen RTL accepted without harm.

The second change after the freeze is release 1.1's clock gating, for the sign-off power of
release 1.0: 55.6 mW at the typical corner, of which 29.4 mW in the flops and 25.1 mW in the clock
network, most of it spent on registers that hold their value. The function at every port is
unchanged, and the bench and the reference model of release 1.0 are used as they are. The rules
are in "Clock gating" below.

The third change mends five faults of release 1.1's RTL, each with a bench test that fails
without its mend: a receive cell counted as in progress from its selection cycle, a short
UTOPIA port reset that could bring a second hold and a second flush, a VCC_CONFIG write that
left a VCC's partial packet open, a moved cell whose PHY, VPI and VCI were read one cycle after
its PHY queue was checked, and a transmit flush flag that reached the packer's registers
without a register of its own. The rules are those of *Receive*, *Transmit* and *Clock stop*.

The fourth change, for release 1.3, counts a receive cell as in progress from the edge at which
the PHY samples its enable, one edge later than before (*Clock stop*).

The fifth change, after release 1.3, keeps that flag up to the first utopia_rx edge in reset and
lets the core take it in the first cycles of a flush, so that a port reset just after the PHY
has sampled the enable counts its flush (*Clock stop*).

Released configuration
----------------------

Release 1.0 is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``VCC_COUNT``
     - 2 (the RTL also builds and passes the bench at 3 and 4, ``make bench-vcc``)
   * - Outline
     - The L of the die polygon (0, 0), (2145.60, 0), (2145.60, 918.54), (1501.92, 918.54),
       (1501.92, 1530.90), (0, 1530.90) um, bounding box 2,145.60 x 1,530.90 um
   * - Clocks
     - core 8.333 ns, fabric 12.5 ns, utopia_rx and utopia_tx 20.0 ns, netref 122.07 ns, all
       asynchronous to each other
   * - Modes
     - ``func``, and ``shift`` with every clock at 40 ns, ``scan_mode`` and ``scan_en`` at 1 and
       every reset port at 1
   * - Scan
     - 12 chains: 0 to 7 core, 8 fabric, 9 utopia_rx, 10 utopia_tx, 11 netref

Floorplan
=========

The outline is an L. The northeast corner of the 1.4:1 rectangle, 30% of its width by 40% of
its height, is left to the DSP cluster's interface block. The UTOPIA, clock and reset pins
face the pads on the west edge, the voice streams face the interface block on the two edges of
the notch, and AHB is on the south edge.

The placement follows the data flow. Cells enter on the west edge into the rx FIFO and the
parser, go east through the CID map and the context strip to the ring banks in the south arm,
and leave through the playout reader under the notch's south-facing edge. Voice packets enter
at the notch's west-facing edge into ``voice_tx_port``, go into the pool and the packer in the
south arm, and leave through the tx FIFO on the west edge.

Macro placement
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Macro
     - Place
     - Orientation
   * - Lower row of 512x64
     - On the south edge of the south arm, flush with its east end. The transmit pool is the
       western macro, next to the packer, and a ring bank the eastern one.
     - MX, pins facing north
   * - Upper row of 512x64
     - Above the lower row across a 140 um channel, flush with the east end. Two ring banks.
     - R0, pins facing south
   * - rx cell FIFO
     - West edge of the west arm, beside the utopia_rx pins
     - R0 or MX, pins facing its logic
   * - tx cell FIFO
     - West edge of the west arm, below the utopia_tx pins, which stand just below the
       utopia_rx pins
     - MX, pins facing north toward its port logic
   * - CID map and context
     - Between the parser and the ring banks
     - R0 or MX

The channel between the two rows of 512x64 macros holds the ring and pool datapath registers,
which reach both rows' pins. Every macro keeps a halo of 20 um, and channels between macros
that carry no pins get a soft placement blockage. No macro is turned by 90 degrees. The
supply pins of every macro are Metal4 stripes that run across it from the pin edge, and only
an unturned macro lets the horizontal Metal5 straps cross them.

Both FIFOs stand in the west arm, so that the southwest corner of the south arm, where the
AHB port's logic lies under its pins, is open to the logic north of it. With the tx FIFO in
that corner, the AHB logic was boxed in by the FIFO, the pool macro and the die edges, and
global routing stopped with 292 overflows there (runs/back_end.rst). Each FIFO takes 137 um of
the west edge. The two rows of 512x64 macros take about 1,610 um
of the south arm's 2,146 um width and about 560 um of its 919 um height, halos included, in
the released outline.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Ports
     - Pins at ``VCC_COUNT`` = 2
   * - West
     - UTOPIA receive and transmit (north part, between the two FIFOs), the core and netref
       clocks and resets (middle), the fabric clock and reset and scan (south part, beside the
       AHB logic)
     - 86 on 1,554 um
   * - Notch, south-facing
     - ``voice_rx_*`` in the interface block's order
     - 35 on 652 um
   * - Notch, west-facing
     - ``voice_tx_*`` and ``voice_tx_room`` in the interface block's order
     - 37 on 620 um
   * - South, west of the macros
     - ``ahb_*``
     - 87 on about 500 um

The pin order on the notch edges is given in *Zenith-SAR interface*. Pins are on Metal2 and
Metal3.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has Metal1 rails in the standard cell rows and
TopMetal1 straps, joined by via stacks, and the TopMetal1 straps are the block's supply pins.
Nothing is drawn on TopMetal2. Metal5 straps are drawn only over the macros, as a grid of their
own for each, so that straps of both supplies cross the macro's Metal4 supply stripes, including the
VDDARRAY! band (18.9 um tall on the 64x64 macro). VDD! and VDDARRAY! connect to VDD and VSS!
to VSS. The static IR drop must stay within 3% on each rail.

Tie cells
---------

Every flop of the library has a reset pin, so each flop without a reset has it tied high. In
release 1.0 each tied pin had a tie cell of its own, 6,062 cells in all. From release 1.1 the tied
pins of each level are grouped by place after global placement, and each group gets one tie cell
at its centre. A group holds at most 8 pins, the library's default fanout limit, and spans at most
80 um in width plus height, so that no pin is more than 40 um from its tie cell. A tie net then
has at most 8 pins and about 100 um of wire, which the tie cell holds at its level with no current
but leakage. Nets that reach a port keep their own tie cell, because scan stitching replaces the
tie on each ``scan_out``.

Clocking
========

The core clock enters at the middle of the west edge and is carried on a double-width trunk
to the centroid of the core registers, where the tree starts. This keeps the insertion delay
within 2.7 ns and the skew within 0.6 ns over the L. The utopia_rx and utopia_tx trees serve
the port logic beside the west edge, the fabric tree the AHB logic in the southwest, and the
netref tree only the toggle flop and its synchronizer. Each interface's port registers hang
on one subtree of their clock and arrive within 150 ps of its mean. The registers and SRAM
clock pins in the channel between the two rows of 512x64 macros hang on a subtree of their own,
fed from a buffer in the gap between the upper row's macros, because routes from branch points
across the rows go around the macros. Reset and scan enable are buffered as trees at fanout 8,
like the clocks.

The tree builder draws each gated branch as an H-tree over the box of its registers. Where one
register lies apart from the rest, or the box's centre falls on a macro, the builder's buffers are
legalized far from the registers, and the gate's weak output then drives a long wire. A gated tree
with a wire from a driver to a load longer than 150 um is therefore drawn again, with leaves of at
most 8 registers within 50 um and each upper buffer at the centroid of what it drives, and a gate
whose own output still reaches a load farther than 100 um is moved beside the centroid of its loads.

A gated branch or a port subtree is hung where its registers meet the mean arrival of the other
registers of its clock, and that mean is measured again after each buffer is added, because a
branch hung on an upper net loads that net and delays everything below it. No branch is hung on
the net of a clock pin itself, which would load the trunk's input with the branch's wire. After timing repair,
the tree is measured once more in a session of its own on the saved database. A gated branch
or port register that arrives more than 50 ps early there gets buffers in front of it. The
tree stage's own timer cannot be trusted for this, because it read a slew of 0 at a buffer
that had been connected to a clock port's net, and with it a port subtree 0.19 ns early.

Clock gating
------------

Release 1.1 gates the clocks of the enable registers. In the sign-off power of release 1.0
(typical corner, the bench's workload run, layout of 4b28c0f) the block took 55.6 mW: 29.4 mW in
the flops, 25.1 mW in the clock network, 0.7 mW in combinational logic and 0.3 mW in the SRAMs.
Two thirds of the 6,856 flops load on an enable and held their value through a feedback path
while they were clocked in every cycle. The clock pin of ``sg13g2_sdfrbpq_1`` takes 0.021 pJ a
cycle at the typical corner, 2.55 uW at 120 MHz, so a gated flop saves up to that, and the clock
network below its gate saves the rest.

A register group is the set of flops of one clock that load under one enable. Every group of 4 or
more flops is clocked through its own ``clock_gate``, whose enable is the condition under which
the group may change, and its flops have no hold path. A gate takes 1.8 uW at its clock pin, and
about as much again while it is enabled, so it pays for itself on 4 flops unless they load in
most cycles. These registers are not gated:

* groups of fewer than 4 flops, and registers that load in every cycle
* synchronizer stages, toggle flops and reset registers
* port registers, which capture an input port or drive an output port directly, because each
  interface's port registers hang on a subtree of their own that holds them within 150 ps, and a
  gate would add its delay and a second branch to that window
* a group whose enable would need an input port, because the port budgets end at registers
  beside the pins and not at a gate that is clocked ahead of its registers

A group that is cleared synchronously without its enable has the clear in the gate's enable.
Each gate's enable is computed from registers and synchronizer outputs of the gate's own clock
domain and from ``scan_mode``, which is static, never from another clock or a reset net. The
flush flags ``utopia_rx_flush`` and ``utopia_tx_flush`` are synchronizer outputs that the UTOPIA
resets set asynchronously. ``utopia_rx_flush`` enters the enable of the rx FIFO's read pointers as
their clear, which repeats in every cycle while it is set, so a pulse that the latch shortens is
followed by the same clear. ``utopia_tx_flush`` reaches the packer and the tx FIFO's write side
only through one core register, so the enables that it blocks there change at a core edge like
any other.

Every unit with enable registers has gates, 399 in all, and 4,978 of the 6,856 flops are gated.
The SRAM wrappers gate their read-data registers one byte a gate, so that each gate stands beside
its 8 registers along the macro's edge.

.. list-table:: Gated flops by unit, in the synthesized netlist at ``VCC_COUNT`` = 2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Flops
     - Gated flops
     - Gates
   * - ``u_tx_packer``
     - 1,510
     - 1,275
     - 104
   * - ``u_tx_buffer_pool``
     - 990
     - 897
     - 145
   * - ``u_ahb_registers``
     - 670
     - 519
     - 28
   * - ``u_playout_reader``
     - 707
     - 485
     - 9
   * - ``u_playout_writer``
     - 825
     - 469
     - 12
   * - ``u_cps_parser``
     - 415
     - 352
     - 19
   * - ``u_cid_lookup``
     - 371
     - 236
     - 12
   * - ``u_playout_ring``
     - 237
     - 192
     - 24
   * - ``u_voice_tx_port``
     - 247
     - 191
     - 8
   * - ``u_playout_scheduler``
     - 189
     - 151
     - 11
   * - ``u_channel_context``
     - 350
     - 110
     - 12
   * - ``u_rx_fifo``
     - 47
     - 30
     - 4
   * - ``u_playout_tick``
     - 37
     - 16
     - 1
   * - ``u_tx_fifo``
     - 73
     - 16
     - 2
   * - ``u_utopia_tx_port``
     - 48
     - 13
     - 3
   * - ``u_utopia_rx_port``
     - 59
     - 11
     - 2
   * - ``u_netref_monitor``
     - 20
     - 5
     - 1
   * - ``u_utopia_rx_monitor``
     - 18
     - 5
     - 1
   * - ``u_utopia_tx_monitor``
     - 18
     - 5
     - 1
   * - all units
     - 6,856
     - 4,978
     - 399

The gate is ``sg13g2_slgcp_1``: a latch that is open while the clock is low, followed by an AND.
Its test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mode
     - Gate
   * - ``func``
     - follows its enable, since ``scan_en`` is 0
   * - ``shift``
     - passes every clock pulse, since ``scan_en`` is 1, so every chain shifts through its gated
       flops
   * - capture (``scan_mode`` 1, ``scan_en`` 0)
     - follows its enable, which the scan flops feed, so a pattern loads a gated group only
       where its enable is 1

No mode times ``scan_en`` to the gates, as none times it to the scan flops. It must be stable
for a whole shift period (40 ns) before and after each capture edge.

Every gate is placed at the centre of its registers once they are placed, so that its output net
stays short. The gates stay on their clock's root while the tree builder runs, and the builder
gives them a tree of their own beside the register tree, and every gated net a tree of its own,
a root buffer at least, because the gate is made in one size and its edge on 8 registers reached
650 ps at the typical corner, against the 150 ps allowed at register clock pins. The builder's
own buffer in front of the register tree is taken out, so that the registers are not a level
deeper than the gates. The gates' tree reaches a gate about when the register tree reaches its
leaves, so a gate whose registers then arrive more than 0.15 ns after the mean of its clock's
other registers is hung again, one by one, on the nearby net that reaches it closest to that
mean less the gate's depth, and never later. Gates left early get buffers in front of them, in
rounds. Three earlier structures took the gates off the root and hung every one of them on the
register tree (one by one, as trees of their own for the gates of a region, and one by one with
the early leaves padded); once extracted they left the core skew at 0.66 to 1.16 ns
(runs/back_end.rst). The trim session hangs again any gate whose registers arrive more than
0.15 ns late, and pads, in rounds, any gate whose registers arrive more than 50 ps early and any
register more than 0.15 ns ahead of its clock's mean. The skew and insertion limits apply to
gated registers as to all others.

The tree is estimated at placement, and a few branches come out early or late only once the
layout is routed and extracted, most of them small gated groups whose registers stand apart.
A clock ECO therefore follows the route. It reads the slow-corner arrival of every core sink from
the extracted layout and keeps the 0.52 ns window that holds the most sinks. An early sink, or a
leaf whose sinks are all early, gets ``sg13g2_buf_4`` pads in front of it, as many as the pads'
measured delay needs. A late sink's gate, its leaf buffer or the sink itself is moved to a nearby
ungated net whose nearest load arrives earlier by the shift that the branch needs, and never to a
gated net. The voice port registers stay, since their interfaces' windows are their own. The
changed nets are routed again and extracted, at most twice, and the database with the least
core skew goes on to the hold ECO. A layout whose core skew is within 0.56 ns is left as it is.

The hold ECO sizes cells for setup with a margin of 0.3 ns and then routes its touched nets again,
which can take a path below zero once more. A setup ECO therefore reads the hold ECO's extracted
layout, and each register whose setup slack at the slow corner is still below 50 ps gets
``sg13g2_buf_4`` pads in front of its clock pin, as many as the pads' measured delay needs for
that margin. A register is padded only where the hold slack of each of its data inputs (scan
input included) and the setup slack of its own launches keep the margin with the pads' delay
added, and where its clock stays no later than the core's latest sink, so that the core skew and
insertion delay do not grow. No data net is touched.

The enable path ends at the gate's latch, which closes at the rising edge at the gate. The gate
is clocked ahead of its registers by its depth, which at the slow corner is about 0.35 ns for a
gate that drives its registers directly, 0.7 to 1.1 ns with one level of leaf buffers below it
(up to 64 registers) and 1.0 to 1.25 ns with two. The enable therefore has the period less the
setup uncertainty (0.25 ns), the gate's setup (about 0.2 ns), that depth and the 5% derates.
An enable that misses this at sign-off is registered a cycle earlier, or its group keeps the hold
path. The library's clock-gating setup and hold arcs on ``GATE`` are timed at every corner like
any other check.


Verification
============

The self-checking testbench ``tb/zenith_sar_tb.sv`` drives every port and compares what the block
sends and counts with the reference model in ``model/zenith_sar_model_pkg.sv``. Each run is
chosen by ``+test=NAME``, and the sign-off bench runs the list in ``design.json``. The bench finds
the number of VCCs from the VCC configuration registers that answer, so the same bench runs at
every ``VCC_COUNT``.

Every run starts with all resets asserted at time 0 and with ``scan_mode`` at 1, which falls at
1 ns, before the first clock edge. From a random start a synchronizer output can begin at 0, and
the region registers of the core reset would then see no falling edge and keep their random
value until the first core clock, where the RTL assertions would see it. Leaving shift makes every
synchronized reset fall once, so each acts at once, as the level-sensitive reset of the hardware
does.

.. list-table:: Start state of the bench runs
   :header-rows: 1

   * - Runs
     - Start state
   * - ``resets`` and ``reset_lengths`` in the sign-off bench
     - random: every flop, memory and variable without an initial value (Verilator
       ``+verilator+rand+reset+2``, seeds 3 and 4)
   * - ``resets`` and ``reset_lengths`` in ``make bench-vcc``
     - the same, and again from seeds 1 and 2
   * - every other run of the bench and of ``make bench-vcc``
     - all zeros, Verilator's default
   * - every run in the sign-off gate-level simulation
     - three random starts and all ones on each netlist, as the sign-off command sets them

``make bench-vcc`` builds the RTL at ``VCC_COUNT`` 3 and 4 with the sign-off bench's Verilator
options and runs every sign-off run, and the reset runs from further seeds, at each count with
up to four jobs. It prints one PASS or FAIL line for each run and count, and fails unless every
run passes. The sign-off design check rejects a parameter override in the bench, so the target
builds a copy of ``rtl/`` whose top has the count as its default. ``BENCH_VCC_RTL`` names another
RTL folder to test. The target is not part of CI or sign-off.
