=================================
Zenith-SAR resets and clock stop
=================================

Zenith-SAR has five clock domains (core, fabric, utopia_rx, utopia_tx and netref), each with its
own active-low reset port. A reset is asserted asynchronously at the pin and released through a
two-flop synchronizer in its own domain, so the ports have no timing relation to any clock. They
may be asserted alone or together, at any time, and released in any order, but a domain leaves
reset only while its clock runs. The core's release passes one further register in each of its
four floorplan regions, so every core flop is released at the third rising edge of ``clk_core``
after ``rst_core_n`` rises and is first clocked at the fourth. No port accepts a transfer while
the logic behind it is in reset, and the output values in reset are listed in *Zenith-SAR
interface*, section *Ports*.

Reset of one domain
===================

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Port
     - Minimum length
     - Clears
     - Leaves, and what the other domains see
   * - ``rst_core_n``
     - 8 core cycles (66.7 ns)
     - All core logic. The clock-stop holds reset to asserted, so the utopia_rx and utopia_tx
       logic is reset too and both cell FIFOs restart empty.
     - The fabric and netref domains and the toggle flops. Packets in the rings, pool and
       assembly buffers are lost. AHB transfers get ERROR until the fabric side sees the
       release. A sweep then clears the CID map and contexts in 256 core cycles, with
       ``voice_tx_ready`` at 0, and the UTOPIA ports and the netref tick restart once their
       clocks have been seen.
   * - ``rst_fabric_n``
     - 3 fabric cycles (37.5 ns)
     - The AHB-Lite slave, the fabric side of the register handshake and ``ahb_irq``
     - Every core register, counter and table. An interrupted write is carried out once or not
       at all, and an interrupted read is lost. The first access after the reset waits until an
       interrupted table command has been carried out, at most until the sweep ends.
   * - ``rst_utopia_rx_n``
     - 3 utopia_rx cycles (60 ns)
     - The receive port and the write side of the rx FIFO. The core flushes the read side.
     - Cells in the FIFO, on the port and in the parser are lost, and the flush is counted once
       in ``rx_cells_flushed``. A reset between cells, with the FIFO empty and the parser idle,
       loses nothing.
   * - ``rst_utopia_tx_n``
     - 3 utopia_tx cycles (60 ns)
     - The transmit port and the read side of the tx FIFO. The core flushes the write side.
     - At most the 8 committed cells are lost. The pool, the assembly buffers and the cell in
       the staging buffer are kept and sent afterwards.
   * - ``rst_netref_n``
     - 3 netref cycles (366 ns)
     - The netref toggle flop and its reset synchronizer
     - Everything else. The core holds netref from the assertion, as for a clock stop, so the
       tick moves to the divider at once and playout goes on. A reset while netref is already
       held leaves the divider's period running.

A reset clears the flops of its own domain at the pin, so a minimum length is set by the
crossings that carry the reset into other domains. The core reset must reach the fabric side,
which sees it through a two-flop synchronizer within 3 fabric cycles (37.5 ns) and answers ERROR
from then on, and 8 core cycles cover that. The fabric reset drops the handshake request at
once. The core sees the fall through its synchronizer and drops its acknowledge within 3 core
cycles (25 ns), so the acknowledge is low before the AHB slave leaves reset and is never taken
for the answer to a new request. The slave leaves reset 2 to 3 fabric cycles after the pin
rises, and the master must start no transfer in the first 4. The UTOPIA and netref resets reach
core only through flops that they clear at the pin (the flush flags and the monitor's copies of
the port resets), so their 3 cycles are a margin and not the time of a crossing. The transmit
flush flag passes one more core register, whose copy is the only one that the packer and the tx
FIFO use. The flush flag
then holds until the domain's release has crossed back through a core synchronizer, by which
time the core's copies of the FIFO pointers are 0. Each minimum is tested at that length, alone,
together and in each cycle of a transfer between clocks (``test=reset_lengths``).

Clock stop
==========

Each of utopia_rx, utopia_tx and netref runs a toggle flop that the core samples through a
synchronizer. The toggle flop is reset only by its own port reset, never by the hold, so it runs
again as soon as its clock returns. When the core has seen no toggle for the threshold below, it
asserts the domain's hold. The hold resets the UTOPIA domain logic asynchronously and flushes
the core side of its FIFO, and for netref it moves the playout tick to the core divider. Once
the toggle has been seen for 16 core cycles (133 ns) the hold is released, and the domain leaves
reset through its own synchronizer. A UTOPIA domain's flush ends when that release has crossed
back into core. No other domain is reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Clock
     - Held after
     - While held
     - After the restart
   * - utopia_rx
     - 16 core cycles (133 ns) without a toggle
     - Port in reset and rx FIFO flushed, with the cells lost as for a port reset
     - VCCs that lost a partial packet get an abort and resume at their next OSF without an
       error
   * - utopia_tx
     - 16 core cycles (133 ns)
     - Port in reset, tx FIFO flushed and read as full, so closed cells wait in the block
     - The staging buffer's cell is written again from word 0
   * - netref
     - 64 core cycles (533 ns)
     - Tick from TICK_DIVIDER, which starts a full period when the hold asserts
     - Tick from TICK_PRESCALE, counted from the release, so the first one comes at the
       TICK_PRESCALE-th netref edge after it

STATUS bits 1 to 3 show each hold while it lasts. A hold that the monitor asserts while the port
reset is released, after the clock has been seen since that reset, is a clock stop. It is
counted once in ``utopia_rx_stops``, ``utopia_tx_stops`` or ``netref_stops`` and sets IRQ_STATUS
bit 0, 1 or 2. A port reset asserts its domain's hold at once, and the hold lasts until the
toggle has been seen for 16 core cycles after the reset, so a port reset of any length and its
hold are one reset of the domain, with one flush. Such a hold, and the holds with which a core
reset starts every monitor, are neither counted nor flagged.

Scan shift
==========

During shift the chip must hold ``scan_mode`` and ``scan_en`` at 1 and every reset port at 1,
and drive every clock at 25 MHz (40 ns). ``scan_mode`` forces every synchronized reset and every
hold inactive, at the output of each core region register because those registers are in the
chains themselves. The reset ports must still be held at 1, because each one clears its own
synchronizers, the flush flags and the monitor's copies at the pin, ahead of the force.
