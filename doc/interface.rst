=====================
Zenith-SAR interface
=====================

Zenith-SAR has five interfaces. The UTOPIA Level 2 receive and transmit ports face the PHYs,
the ``voice_rx`` and ``voice_tx`` streams face the DSP cluster's interface block, and the
AHB-Lite port gives the chip fabric access to the registers and tables. The function behind
the ports is specified in *Zenith-SAR specification*.

Every output is driven from a register, and no combinational path runs from an input to an
output. ``VCC_COUNT`` is the parameter of the block. Values from 2 to 4 are accepted, and the
block is built with 2, the value that the trial synthesis showed to come nearest to the size
target. ``voice_tx_room`` is therefore 2 bits wide and VCC_CONFIG_0 and VCC_CONFIG_1 are
mapped.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB-Lite clock, 80 MHz
   * - ``clk_utopia_rx``
     - in
     - 1
     -
     - UTOPIA receive clock, 50 MHz, may stop
   * - ``clk_utopia_tx``
     - in
     - 1
     -
     - UTOPIA transmit clock, 50 MHz, may stop
   * - ``clk_netref``
     - in
     - 1
     -
     - Network timing reference, 8.192 MHz, may stop
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_utopia_rx_n``, ``rst_utopia_tx_n``,
       ``rst_netref_n``
     - in
     - 1
     - async
     - Reset of each domain, active low
   * - ``utopia_rx_data``
     - in
     - 16
     - utopia_rx
     - Cell word from the PHY
   * - ``utopia_rx_prty``
     - in
     - 1
     - utopia_rx
     - Odd parity over ``utopia_rx_data``
   * - ``utopia_rx_soc``
     - in
     - 1
     - utopia_rx
     - Start of cell, 1 on word 0
   * - ``utopia_rx_clav``
     - in
     - 1
     - utopia_rx
     - Cell available, answer to the poll
   * - ``utopia_rx_enb_n``
     - out
     - 1
     - utopia_rx
     - Enable, active low
   * - ``utopia_rx_addr``
     - out
     - 5
     - utopia_rx
     - PHY address for poll and selection
   * - ``utopia_tx_data``
     - out
     - 16
     - utopia_tx
     - Cell word to the PHY
   * - ``utopia_tx_prty``
     - out
     - 1
     - utopia_tx
     - Odd parity over ``utopia_tx_data``
   * - ``utopia_tx_soc``
     - out
     - 1
     - utopia_tx
     - Start of cell, 1 on word 0
   * - ``utopia_tx_enb_n``
     - out
     - 1
     - utopia_tx
     - Enable, active low
   * - ``utopia_tx_addr``
     - out
     - 5
     - utopia_tx
     - PHY address for poll and selection
   * - ``utopia_tx_clav``
     - in
     - 1
     - utopia_tx
     - Cell available, answer to the poll
   * - ``voice_rx_valid``
     - out
     - 1
     - core
     - Playout stream, word valid
   * - ``voice_rx_data``
     - out
     - 32
     - core
     - Playout stream, word
   * - ``voice_rx_last``
     - out
     - 1
     - core
     - Playout stream, last word of a packet
   * - ``voice_rx_ready``
     - in
     - 1
     - core
     - Playout stream, the DSP cluster takes the word
   * - ``voice_tx_valid``
     - in
     - 1
     - core
     - Voice packet stream, word valid
   * - ``voice_tx_data``
     - in
     - 32
     - core
     - Voice packet stream, word
   * - ``voice_tx_last``
     - in
     - 1
     - core
     - Voice packet stream, last word of a packet
   * - ``voice_tx_ready``
     - out
     - 1
     - core
     - Voice packet stream, the block takes the word
   * - ``voice_tx_room``
     - out
     - ``VCC_COUNT``
     - core
     - Bit v is 1 when VCC v holds fewer than 16 pool buffers
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - fabric
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - AHB-Lite byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - AHB-Lite
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - AHB-Lite
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - AHB-Lite
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - fabric
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - AHB-Lite
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - Interrupt, active high
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - Test mode and shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 12
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - Scan chain outputs, connected in the flow

The table below gives each output while the logic that drives it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value in reset
   * - ``utopia_rx_enb_n``, ``utopia_rx_addr``
     - 1 and 5'h1F while utopia_rx is in reset or held
   * - ``utopia_tx_enb_n``, ``utopia_tx_addr``, ``utopia_tx_soc``, ``utopia_tx_data``,
       ``utopia_tx_prty``
     - 1, 5'h1F, 0, 0 and 1 while utopia_tx is in reset or held
   * - ``voice_rx_valid``, ``voice_rx_last``
     - 0 while the core is in reset
   * - ``voice_tx_ready``
     - 0 while the core is in reset and during the hardware sweep
   * - ``voice_tx_room``
     - 0 while the core is in reset, all 1 from the first cycle after it
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``
     - 1, 0, 0 and 0 while the fabric is in reset

UTOPIA Level 2 ports
====================

The block is the ATM-layer side of both ports and runs the cell-level handshake with up to
four PHYs at addresses 0 to 3. Address 5'h1F is the null address. Every signal changes after a
rising edge of the port's clock and is sampled at the next rising edge. Below, "cycle c" is
the clock cycle that a signal is driven in, and it is sampled at the edge that ends it.

Cell format
-----------

A cell is 27 words of 16 bits. Parity is odd over the 16 data bits, so that the data and
``prty`` together hold an odd number of ones.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Word
     - Bits 15 to 8
     - Bits 7 to 0
   * - 0
     - Header octet 1 (GFC, VPI[7:4])
     - Header octet 2 (VPI[3:0], VCI[15:12])
   * - 1
     - Header octet 3 (VCI[11:4])
     - Header octet 4 (VCI[3:0], PT, CLP)
   * - 2
     - HEC
     - UDF
   * - 3 to 26
     - Payload octets 1, 3, ... 47
     - Payload octets 2, 4, ... 48

The header is the UNI format. Payload octet 1 is the AAL2 start field.

Polling
-------

On both ports the block polls PHYs 0, 1, 2 and 3 in turn, one address per cycle, whether a cell
is being moved or not, and a selection cycle takes the place of one poll. The receive port
skips the address that was due in the selection cycle. The transmit port goes on after it with
the address that was due in the selection cycle, so no address is skipped. The block drives
``addr`` = N in cycle c, and PHY N answers ``clav`` in cycle c+1. On receive,
``utopia_rx_clav`` = 1 means that the PHY holds a whole cell. On transmit, ``utopia_tx_clav`` =
1 means that the PHY can take a whole cell. After its reset a port drives 5'h1F for one more
cycle before polling starts.

Receive
-------

The block selects a PHY that answered ``utopia_rx_clav`` = 1, and only when the rx cell FIFO
has a free slot for it, so no cell is refused at the port for lack of space. PHYs with a cell
are selected in turn, starting after the PHY selected last. After a reset or hold of the port
the first choice starts as if PHY 0 had been selected last. The answer of the PHY that is
being selected or received is ignored, so a PHY is selected again only after a poll made
after the last enabled cycle of its previous cell has answered 1. There is no pause inside a
cell, and ``utopia_rx_enb_n`` is 1 for at least one cycle between cells.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Cycle
     - ``utopia_rx_addr``
     - ``utopia_rx_enb_n``
     - PHY drives
   * - s-1
     - N, the PHY selected
     - 1
     -
   * - s
     - next poll address
     - 0
     -
   * - s+1
     - poll
     - 0
     - word 0, ``soc`` = 1
   * - s+k, k = 2 to 26
     - poll
     - 0
     - word k-1, ``soc`` = 0
   * - s+27
     - next PHY selected, or poll
     - 1
     - word 26, ``soc`` = 0

The block samples the 27 words at the edges that end cycles s+1 to s+27. A word with a parity
error, or ``soc`` missing on word 0 or present on words 1 to 26, marks the cell bad. A bad cell
is still written into the FIFO, and the parser discards it and counts it in
``rx_cells_bad``.

Transmit
--------

A cell for PHY N is sent only when N has answered ``utopia_tx_clav`` = 1 since its previous
cell. The cells of one PHY leave in the order they were queued. PHYs that have a cell and have
answered ``utopia_tx_clav`` = 1 are served in turn, starting after the PHY served last. After a
reset or hold of the port the first choice starts as if PHY 3 had been served last.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Cycle
     - ``utopia_tx_addr``
     - ``utopia_tx_enb_n``
     - Block drives
   * - s-1
     - N, the PHY selected
     - 1
     - ``data`` 0, ``prty`` 1, ``soc`` 0
   * - s
     - poll
     - 0
     - word 0, ``soc`` = 1
   * - s+k, k = 1 to 26
     - poll
     - 0
     - word k, ``soc`` = 0
   * - after the cell
     - poll
     - 1
     - ``data`` 0, ``prty`` 1, ``soc`` 0

``utopia_tx_prty`` is valid in every cycle. ``utopia_tx_enb_n`` is 1 for at least one cycle
between cells. The HEC octet is computed by the block and the UDF octet is 0. A reset or hold
of utopia_tx during a cell ends the cell at once, and the outputs take their reset values.

Voice streams
=============

Both streams run on the core clock with a valid and ready handshake. A word moves at a rising
edge where valid and ready are both 1. The first word of every packet is a descriptor. It is
followed by the payload, with the first octet in bits 31 to 24 of the first payload word.
A packet with LI = n has n+1 payload octets and ceil((n+1)/4) payload words. ``last`` is 1 on
the final word of the packet and 0 on every other word.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - ``voice_tx`` descriptor
     - ``voice_rx`` descriptor
   * - 31:30
     - 0
     - 0
   * - 29:24
     - VCC number in 25:24, 0 in 29:26
     - channel (0 to 63)
   * - 23:16
     - CID (8 to 255)
     - CID
   * - 15:13
     - 0
     - 0
   * - 12:8
     - UUI
     - UUI
   * - 7:6
     - 0
     - 0
   * - 5:0
     - LI
     - LI

voice_rx
--------

The block sends each packet as one burst. ``voice_rx_valid`` stays 1 from the descriptor to the
last word, and a word is held until ``voice_rx_ready`` takes it. The DSP cluster may hold
``voice_rx_ready`` at 0 in any cycle. The descriptor carries the channel and the packet's CID,
UUI and LI as received. Unused low octets of the last payload word are 0. Packets leave in the
order in which they were released, and the packets released at one tick in channel order.
While ``voice_rx_ready`` is held at 0, released packets wait in the release queue of 8
entries, and when it is full the playout scan waits too.

voice_tx
--------

``voice_tx_ready`` is 0 while the core is in reset, while the hardware sweep runs and in the
cycle after the sweep ends. Apart from those times it is 0 for at most one cycle at a time,
when the pool port is taken by the packer, at any ``VCC_COUNT`` and packet mix. The DSP cluster may drop ``voice_tx_valid`` between the words of a packet. Unused
low octets of the last payload word are ignored.

A packet is discarded in any of these cases. All of its words are still taken, nothing is
queued, and ``tx_packets_dropped`` counts it once, at its last word.

* Bits 29 to 24 of the descriptor, read as the VCC number, give ``VCC_COUNT`` or more, or the
  VCC is disabled.
* LI is above 44, or the CID is below 8.
* ``last`` comes on a word other than the one that LI gives, including a descriptor that
  carries ``last``. On a late ``last`` the packet ends at the word that carries it.
* The VCC has no room, that is it holds 16 pool buffers when the descriptor is checked.

The other reserved descriptor bits (31:30, 15:13 and 7:6) are ignored, and every UUI from 0 to
31 is accepted. A packet that has been accepted is always sent, even if its VCC is disabled
before it is packed. ``tx_packets`` counts it when its last word is written into the pool.

``voice_tx_room[v]`` is 1 while VCC v holds fewer than 16 pool buffers. A buffer is held from
the check of its descriptor until the packer has read the packet's last word. The output is a
register and lags the count by one cycle, and it does not cover packets still in the port's
input queue of 4 words, so a DSP cluster that sends several packets for a VCC near its limit
must allow for those packets. ``voice_tx_room`` is 0 while the core is in reset.

Pin order
---------

The voice streams follow the pin order of the DSP cluster's interface block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge of the notch
     - Direction
     - Pins in order
   * - South-facing
     - west to east
     - ``voice_rx_valid``, ``voice_rx_ready``, ``voice_rx_last``, ``voice_rx_data[31]`` down
       to ``voice_rx_data[0]``
   * - West-facing
     - south to north
     - ``voice_tx_valid``, ``voice_tx_ready``, ``voice_tx_last``, ``voice_tx_data[31]`` down
       to ``voice_tx_data[0]``, ``voice_tx_room[0]`` up to ``voice_tx_room[VCC_COUNT-1]``

AHB-Lite port
=============

The register port is an AHB-Lite slave on the fabric clock. A transfer starts at an edge where
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY response. Only 32-bit transfers (``ahb_hsize`` = 2) to
word-aligned addresses are supported. The master must accept any number of wait states. A
register access crosses into core and back through two synchronizers. When its address phase
is sampled 3 or more fabric cycles after the end of the previous transfer, it takes 6 or 7
wait states, depending on the phase of the two clocks (7 in 246 of 299 transfers of the
register unit testbench, 6 in the rest). An access that comes sooner waits until the core has
dropped the previous acknowledge, so it takes up to 10 wait states: 8 to 10 when its address
phase is sampled at the edge that ends the previous transfer, 7 to 9 one edge later, and 6 to 8
two edges later. A table command waits in addition for the table access.

Every register, counter and table access is carried out in the core clock domain through a
request and acknowledge handshake. ``ahb_hreadyout`` is 0 during the data phase until the
access is done, and the last data-phase cycle has ``ahb_hreadyout`` = 1 with ``ahb_hresp`` =
OKAY and, for a read, the data on ``ahb_hrdata``. Write data is taken in the first data-phase
cycle.

A transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other than 0, and every
transfer while the fabric side sees the core in reset, gets the two-cycle ERROR response: one
cycle with ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then one with ``ahb_hreadyout`` = 1 and
``ahb_hresp`` = 1. Such a transfer changes nothing. Reads of unmapped addresses return 0 and
writes to them are ignored, both with an OKAY response. Writes to read-only registers are
ignored.

The fabric side sees the core reset through a two-flop synchronizer. It sees the assertion of
``rst_core_n`` within 3 fabric cycles. After ``rst_core_n`` rises the core leaves reset in 4
core cycles, and the fabric side sees that within 3 more fabric cycles. A transfer that starts
before then gets ERROR.

``ahb_irq`` is 1 while any bit is 1 in both IRQ_STATUS and IRQ_ENABLE. The two are combined in
a core register, which reaches ``ahb_irq`` through a synchronizer in fabric, so ``ahb_irq``
follows a change 3 to 4 fabric cycles later.

Register map
============

Addresses are byte offsets in the 12-bit address space. Every register is 32 bits wide, and
bits not listed read as 0. Reset values are 0 unless given. TICK_PRESCALE, TICK_DIVIDER and
LOCK_THRESHOLD read back the value written, not the value that acts. VCC_CONFIG_v for v of
``VCC_COUNT`` or more is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h5A53_0100
   * - 0x004
     - STATUS
     - RO
     - [0] init_busy, [1] utopia_rx held, [2] utopia_tx held, [3] netref held, [11:8]
       committed cells in the rx FIFO (0 to 8), [15:12] committed cells in the tx FIFO over
       all queues (0 to 8). Both counts are the core's view.
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - [0] utopia_rx stopped, [1] utopia_tx stopped, [2] netref stopped, [3] hardware sweep
       done, [4] a counter saturated
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - Same bits as IRQ_STATUS
   * - 0x010
     - TICK_PRESCALE
     - RW
     - [15:0] netref cycles per playout tick. Values below 32 act as 32. Reset 1024.
   * - 0x014
     - TICK_DIVIDER
     - RW
     - [19:0] core cycles per playout tick while netref is held. Values below 470 act as
       470. Reset 15000.
   * - 0x018
     - CU_TIMER
     - RW
     - [15:0] combined-use timer in units of 16 core cycles. Reset 100.
   * - 0x01C
     - LOCK_THRESHOLD
     - RW
     - [3:0] consecutive packets outside the window that unlock a channel. 0 acts as 1.
       Reset 4.
   * - 0x024
     - CONTROL
     - RW
     - [0] receive enable. While it is 0 the parser reads no cell from the rx FIFO, and the
       cells wait there. Reset 1.
   * - 0x030 + 4v
     - VCC_CONFIG_v
     - RW
     - [31] enable, [25:24] PHY, [23:16] VPI, [15:0] VCI, for v = 0 to ``VCC_COUNT``-1
   * - 0x040
     - TABLE_INDEX
     - RW
     - [8] table (0 CID map, 1 channel context), [7:0] index
   * - 0x044
     - TABLE_DATA_LOW
     - RW
     - Entry bits [31:0]
   * - 0x048
     - TABLE_DATA_HIGH
     - RW
     - Entry bits [63:32], context only
   * - 0x04C
     - TABLE_COMMAND
     - WO
     - Write 1 to read the entry into TABLE_DATA_LOW and TABLE_DATA_HIGH, write 2 to write
       them to the entry. Other values are ignored. Reads return 0.
   * - 0x080 + 4k
     - COUNTER_k
     - RO, clear on read
     - [15:0] saturating count of event k, for k = 0 to 15

Table access
------------

A table command is carried out while its AHB transfer waits, so the transfer completes only
when the entry has been read or written. A read command loads TABLE_DATA_LOW and, for a
context, TABLE_DATA_HIGH. For a CID map entry TABLE_DATA_HIGH is left as it was.

Each CID map entry is 32 bits at the address of its CID and holds one 8-bit lane for each VCC.
Lanes of VCC numbers of ``VCC_COUNT`` or more are not used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of lane v
     - Field
   * - [8v+7]
     - valid
   * - [8v+6]
     - 0
   * - [8v+5:8v]
     - channel

Each channel context is 64 bits at the address of its channel. For a context, bits 7 and 6 of
TABLE_INDEX are ignored. A table write sets the enable and the period from TABLE_DATA_HIGH and
writes 0 into every other bit, whatever the data holds, so the channel restarts unlocked with
empty slots. Software should write the other bits as 0. A table read returns the live state.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Bits
     - Field
     - Written by
   * - [63]
     - enable
     - software
   * - [62:58]
     - 0
     -
   * - [57:50]
     - playout period in ticks, 0 acts as 1
     - software
   * - [49:48]
     - 0
     -
   * - [47:40]
     - timer, ticks left in the current period
     - scheduler, and the writer at a lock
   * - [39:36]
     - playout sequence, the last sequence number released or skipped
     - scheduler, and the writer at a lock
   * - [35:32]
     - lock state: 0 unlocked, n above 0 locked after n-1 packets in a row outside the window
     - writer
   * - [31:24]
     - slot 3: [7] full, [6] 0, [5:0] LI of the packet held. A slot that holds no packet,
       and one whose packet has been queued for release or is being read, reads 8'h00, because
       the full bit falls at the scheduler's decision.
     - writer sets full, scheduler clears it
   * - [23:16]
     - slot 2, as slot 3
     -
   * - [15:8]
     - slot 1, as slot 3
     -
   * - [7:0]
     - slot 0, as slot 3
     -

After every core reset the hardware sweep writes 0 to all 64 contexts, in the first 64 cycles,
and to all 256 CID map entries, in 256 cycles. STATUS init_busy is 1 from the reset until the
CID map sweep ends, 256 core cycles after the release. While it is 1 no cell is read from the
rx FIFO, no receive event is taken, the scheduler is idle, ``voice_tx_ready`` is 0 and table
commands wait. IRQ_STATUS bit 3 is set when it falls.

Counters
--------

Each counter counts its events, saturates at 16'hFFFF and is cleared when it is read. A counter
steps a few core cycles after the event that causes it, so a read made right after an event may
not include it yet. IRQ_STATUS bit 4 is set when a counter reaches 16'hFFFF.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - k
     - Name
     - Event
   * - 0
     - ``rx_cells``
     - A cell matched to an enabled VCC and parsed
   * - 1
     - ``rx_cells_bad``
     - A cell discarded whole for a parity or start-of-cell error, no matching VCC, a start
       field parity error or an OSF above 47
   * - 2
     - ``rx_sequence_errors``
     - An SN error or an OSF that does not match the octets expected. The OSF is compared
       only while the VCC is in step. The partial packet is discarded and delineation resumes
       at the OSF.
   * - 3
     - ``rx_hec_errors``
     - A CPS header whose HEC failed. The rest of the cell is skipped.
   * - 4
     - ``rx_packets``
     - A header accepted into a ring slot
   * - 5
     - ``rx_packets_dropped``
     - A packet discarded for no valid CID lane, LI above 44, UUI above 15, channel disabled,
       channel busy with an open packet of another VCC, sequence outside the window, or slot
       not empty, and an accepted packet ended by an abort or written into no slot after a
       table write of its context, counted at the packet's own end
   * - 6
     - ``rx_packets_late``
     - A packet completed into no slot because its claim was cancelled at a tick
   * - 7
     - ``rx_packets_played``
     - A packet sent on ``voice_rx``
   * - 8
     - ``tx_packets``
     - A packet queued from ``voice_tx``
   * - 9
     - ``tx_packets_dropped``
     - A packet discarded at ``voice_tx``
   * - 10
     - ``tx_cells``
     - A cell written into the tx FIFO
   * - 11
     - ``tx_cells_padded``
     - A cell closed by the combined-use timer
   * - 12
     - ``rx_cells_flushed``
     - A flush of the rx FIFO that lost one or more cells (one event for each flush)
   * - 13
     - ``utopia_rx_stops``
     - A clock stop of utopia_rx: a hold that the clock monitor asserts while the port reset is
       released. A hold caused by a port reset or a core reset is not counted.
   * - 14
     - ``utopia_tx_stops``
     - A clock stop of utopia_tx: a hold that the clock monitor asserts while the port reset is
       released. A hold caused by a port reset or a core reset is not counted.
   * - 15
     - ``netref_stops``
     - A clock stop of netref: a hold that the clock monitor asserts while the port reset is
       released. A hold caused by a port reset or a core reset is not counted.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is fixed as below, or the
order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two enabled VCCs with the same PHY, VPI and VCI
     - The cell goes to the lower-numbered VCC.
   * - VCC_CONFIG write while the VCC carries traffic
     - A received cell is matched with the configuration of the cycle in which its header has
       been read. A write that disables an enabled VCC, or changes its PHY, VPI or VCI, ends
       the VCC's partial packet as an abort before the parser takes another cell, counted in
       ``rx_packets_dropped`` if the packet had been accepted, so its channel takes other VCCs'
       packets again. The VCC is then out of step, its next cell starts at its OSF without an
       error, and its SN is not compared until a valid start field. A transmitted cell takes the PHY, VPI and VCI of the cycle in which its move
       into the staging buffer is decided, the cycle whose PHY queue was checked. A write that
       lands in the following cycle applies from the VCC's next cell. Packets accepted before a disable are still sent.
   * - CONTROL bit 0 cleared while a cell is being parsed
     - The cell is parsed to its end, and no further cell is read.
   * - Writer and reader of a cell FIFO on one slot
     - A cell becomes visible to the reader only after its commit has crossed, 2 to 3 edges of
       the reading clock later, and its slot is written again only after the release has
       crossed back. The two never meet on one slot.
   * - Flush of the rx FIFO while a cell is being parsed
     - The cell is abandoned and its VCC's state is not updated. Events already formed are
       still delivered, and the abort events follow at the end of the flush.
   * - Flush of the tx FIFO in the cycle of a commit
     - The cell is lost with the FIFO's contents. It has been counted in ``tx_cells``.
   * - AHB table write and a receive lookup of the same CID map entry
     - The lookup is granted first. A header issued to the lookup before the write is granted
       uses the old entry, and every header issued after it the new entry. Which headers in
       the event queue fall on which side is free.
   * - AHB table read of the CID map during traffic
     - The read returns the entry as last written.
   * - AHB table read of a context during traffic
     - The read returns the live state, with every completed packet and every decided
       scheduler update applied. Packets still in flight are not visible until their
       completion.
   * - AHB table write of a context during traffic
     - The write is granted only in a cycle in which no context read returns. Packets of the
       channel still in flight keep their hold on the channel until their own last payload or
       abort. They then complete into no slot and are counted in ``rx_packets_dropped``, also
       when a tick has already cancelled their claim, and their lock decisions are discarded.
       Packets already queued
       for release are still played. The channel restarts unlocked.
   * - AHB table command during the hardware sweep
     - The transfer waits until the sweep ends and is then carried out.
   * - Writer and reader on one ring slot
     - They never own a slot at the same time. A slot counts as queued for release from the
       scheduler's decision until both its last ring read has been issued and its release write
       has been granted the context port. In a locked channel a packet whose slot is full, queued
       for release or being read is discarded as slot not empty. In an unlocked channel a packet
       whose slot is queued for release or being read is discarded, and the channel stays
       unlocked.
   * - Tick while the writer owns the next slot
     - The claim is cancelled and the playout sequence advances. The packet is completed into
       no slot and counted late. Its remaining words are still written into the slot, which
       stays empty, so they are never sent.
   * - Tick while the next slot is still queued for release or being read
     - Nothing is sent for the new sequence number. The packet that holds the slot is sent
       undisturbed.
   * - Headers on a channel whose lock packet has not completed
     - They are decided against the new lock. The scheduler leaves the channel alone until
       the lock packet completes, and its first period starts then.
   * - Completion and scheduler decision on one channel
     - A completion written no later than the cycle of the scheduler's decision is seen
       through forwarding, and the full slot is released. A later completion finds its claim
       cancelled.
   * - Writer and reader on one ring bank in one cycle
     - The writer is granted and the reader retries. Packets on ``voice_rx`` have no gap,
       because a packet is started only when it is held whole in the reader's output queue
       of 7 entries.
   * - Two packets for one channel from two VCCs
     - A header is discarded while another VCC has an open packet on the channel, so a
       channel takes packets from one VCC at a time.
   * - Back-to-back packets for one channel
     - The second header's decision sees the first packet's claim and completion through
       forwarding. No gap is needed between them.
   * - Ticks during a scan
     - Up to 3 ticks are kept, and each starts one more scan after the current one.
   * - Packer read and ``voice_tx`` write on the pool
     - The packer is granted, and ``voice_tx_port`` waits at most one cycle for each packer
       read, so ``voice_tx_ready`` drops for a few cycles at most. A buffer is read only after
       it has been linked, so the two never meet on one buffer.
   * - ``voice_tx`` packet for a VCC without room
     - The packet is discarded and counted in ``tx_packets_dropped``. Packets of other VCCs
       are not delayed. Whether a packet finds room is decided when its descriptor is
       checked, in stream order.
   * - Counter read in the cycle its event occurs
     - The value read does not include the event, and the counter holds 1 after the clear.
       No event is lost or counted twice.
   * - IRQ_STATUS write of 1 in the cycle its event occurs
     - The bit stays set, because the new event wins over the clear.
   * - AHB transfer while the core is in reset
     - ERROR response. A transfer in progress when the core reset asserts ends with ERROR
       unless the fabric side has already seen the acknowledge.
   * - Fabric reset during a transfer
     - A write is carried out once or not at all. A read is lost, and if it was a counter the
       counter may have been cleared. A TABLE_COMMAND write that waits for the sweep is still
       carried out after the sweep, and the first access after the reset waits until it is
       done.
