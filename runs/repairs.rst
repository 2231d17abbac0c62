===========================
Repairs of the released RTL
===========================

Release 1.2
===========

Five faults of release 1.1's RTL were mended for release 1.2. Each has a bench test, written from
the specification, that fails on the RTL of 91b6376 and passes on the mended RTL. The tests were run with the sign-off bench's Verilator build, each alone on
91b6376's RTL and then as part of the full bench (12 runs) on the mended RTL of 112dcc7, where
every run passed. The crossing fault of the transmit flush cannot be shown by a zero-delay
simulation, so its evidence is the sign-off crossing check on a placed database.

Receive cell counted from its selection
---------------------------------------

``utopia_rx_port`` set ``cell_active`` from ``pending_next != 0``, so a cell counted as in
progress from the cycle that selected its PHY, before ``utopia_rx_enb_n`` fell for it. A clock
stop in that cycle moves no word, yet the parser took it for a stop that cut a cell, counted a
flush and aborted the VCC's straddling packet. The flag now counts a cell from the cycle after
its selection (2ed6d78).

Test ``stop_in_selection_cycle`` (run ``clock_stop``) stops ``clk_utopia_rx`` 1 ns after the edge
that begins the selection cycle of the cell that completes a straddling packet, for 300 core
cycles, in two rounds. On 91b6376:

.. code-block:: text

   ERROR 42264.2 ns: stop_in_selection_cycle: round 0: rx_cells_flushed counted 1 for a stop in the selection cycle, expected 0

Two flushes for one short port reset
------------------------------------

After a short utopia_rx port reset the toggle flop stays silent for the reset and 2 to 3 cycles
after it, which reached the monitor's threshold of 16 core cycles just after the domain had left
reset. The hold then reset the domain a second time, and the parser judged that second flush
from samples frozen by the first (``risk_d1``, ``cell_risk``) and from its own abort sequence,
which counted as a busy parser. The monitor now asserts the hold at once while the port reset
is asserted and releases it only after 16 core cycles of toggles, so a port reset and its hold
are one reset of the domain. The parser clears its samples during a flush, does not count its
abort sequence as busy, and starts the aborts again after a flush that cut them short
(93c5984). The monitor is shared by utopia_tx and netref, where a short utopia_tx reset also
flushed the tx FIFO twice in 18 of 40 trials of a private test.

Test ``rx_reset_counts_one_flush`` (run ``reset_lengths``) applies 14 resets of 60 ns at clocks
18 to 31 of a lone cell and 16 resets of 3 to 6 cycles with 8 cells held in the FIFO, at phases
that move by fractions of a nanosecond. On 91b6376 8 of the 30 counted two flushes:

.. code-block:: text

   ERROR 17214.2 ns: rx_reset_counts_one_flush: reset at clock 20 of a cell, 14.74 ns after its falling edge, trial 2: rx_cells_flushed grew by 2, expected 1

The test counts the clocks of a cell from the selection cycle, which the specification does not
name.

Partial packet kept across a VCC_CONFIG write
---------------------------------------------

The parser changed a VCC's open packet, step and SN state only at a cell of that VCC, a flush or
a core reset. A disabled VCC's accepted packet therefore held its channel against every other
VCC for good, and a VCC moved to another connection completed its old packet with the new
connection's octets. The parser now keeps a copy of each VCC's enable, PHY, VPI and VCI and,
when a write disables an enabled VCC or changes any of the three, sends an abort for its open
packet and puts it out of step, when it is next between cells (e65cd47). The bench's receive
model learned the same rule.

Test ``vcc_config_ends_partial_packet`` (run ``playout``) runs input A (a disabled VCC's packet
on a shared channel, then six packets of another VCC) and input B (a VPI and VCI change, and a
disable and later enable, with the new connection's first cell carrying a foreign tail). On
91b6376:

.. code-block:: text

   ERROR 69601.7 ns: vcc_config_ends_partial_packet: disable: 0 of the 6 vcc 1 packets played (0 counted), 7 dropped, expected 6 played and 2 dropped

Moved cell written into a full queue
------------------------------------

``tx_packer`` checked the PHY queue of ``cfg_vcc_phy`` in the cycle of the move decision but took
``stage_queue`` and the header's VPI and VCI from the configuration one cycle later, at the copy.
A VCC_CONFIG write in between wrote the cell into a full queue of another PHY, and cells of both
VCCs were lost uncounted. The PHY, VPI and VCI are now registered with the decision (9667aa9).

Test ``tx_move_to_held_phy`` (run ``tx_packing``) moves VCC 0 to a held PHY whose queue is full, at
each of 90 core-cycle offsets over a cell time. On 91b6376 the write at offset 53 lost cells:

.. code-block:: text

   ERROR 421206.9 ns: utopia_tx: vcc 0 start field 0b out of sequence
   tx_move_to_held_phy: the write 53 core cycles after the start of a vcc 0 cell on PHY 0 lost, duplicated or reordered cells

Transmit flush without a register of its own
--------------------------------------------

The transmit flush flag rises at any point of a core cycle, and it went straight to the packer's
staging state, its commit and count, its move decision and the tx FIFO's write pointers. A flop
of one group could see it one edge before another, so a staged cell could be overwritten by the
next move, or committed into the flushed FIFO and written again. One core register now takes the
flag, and the packer and the FIFO's write side use only that copy (0a5b89c).

The reset crossing entry of ``rst_utopia_tx_n``, whose reason is about the release, had also
passed the raw flag. It now covers only the chains of its reason, and the flag's chain has an
entry of its own with three stages. The sign-off crossing check was run on a placed database of
each RTL with a private copy of the configuration that pointed its database at
``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Crossing entries
     - ``crossings``
   * - 91b6376
     - as released
     - PASS, 13 of 13
   * - 91b6376
     - narrowed
     - FAIL, 14 of 15: stage 2 of 3 (``u_utopia_tx_reset.u_release_sync.q``) must feed one flip-flop of its own clock and nothing else, and feeds ``u_tx_fifo.write_binary[0]``, ``u_tx_fifo.write_binary[2]``, ``u_tx_fifo.write_binary[4]`` and 33 more
   * - 0a5b89c
     - narrowed
     - PASS, 15 of 15

The receive flush flag also reaches more than one core register directly: the parser's
registered copy, the rx FIFO's read pointers and, through the forced empty, the parser's read
start. The receive flush keeps no cell, the pointers stay at 0 while it lasts, and the parser
judges a lost cell from samples taken before the flush, so a one-edge split changes nothing that
the specification states. This is by reading the RTL; no test with delays covers it.

Mutants of the mended RTL
-------------------------

``signoff run --only lock,design,bench,coverage,mutants`` in CI at 112dcc7 passed (coverage 211 s,
bench 217 s, mutants 454 s) with five survivors: 2, 11, 93 and 95 of release 1.1, and 15, new to
the draw.

.. code-block:: text

   survivor 15 (all): rtl/domain_reset.sv:25: u_utopia_rx_monitor.port_rst_n stuck at 1 in 'port_rst_n & ~hold', in the logic of u_utopia_rx_reset.raw_rst_n

Survivor 15 delays the domain reset to the monitor's hold, one core cycle after the pin. Two
monitors now check at every fall of ``rst_utopia_rx_n`` and ``rst_utopia_tx_n`` that the port's
outputs hold their reset values from 1 ns after the fall until the rise, and test
``port_reset_at_pin`` (run ``resets``) resets each port at 8 phases of the core clock (765b023).
In a private copy with the mutant on the utopia_rx instance alone:

.. code-block:: text

   ERROR 9523.1 ns: utopia_rx: enb_n 1 addr 00 after the fall of rst_utopia_rx_n

Survivor 11 sets the CRC feedback of the transmitted header's HEC. The bench already compared
every cell's HEC with its own CRC-8, but with two VCCs it used only VPI 0x20 and 0x21 and VCI
0x100 and 0x110, for which a stuck bit in 8 of the 32 loop steps changes nothing. Test
``tx_header_hec`` (run ``tx_packing``) sends one padded cell for each of the 24 headers with a
single 1 in VPI or VCI (75fe4b1). In a private copy with one loop step stuck at a time it failed
at each of the 32 steps:

.. code-block:: text

   ERROR 8246.9 ns: utopia_tx: HEC a6 for header 00100000

Survivor 96 is new to the draw and lies in the mend of the double flush:

.. code-block:: text

   survivor 96 (control): rtl/cps_parser.sv:868: u_cps_parser.clear_index stuck at 1 as the condition of 'if (clear_index == VB'(VCC_COUNT - 1)) begin', in the logic of u_cps_parser.clear_owed

It forgets that aborts are owed after the first step of the abort sequence, so a second flush
that starts between VCC 0's abort and VCC 1's leaves VCC 1's packet open. Test
``rx_reset_during_aborts`` (run ``reset_lengths``) leaves an accepted packet open on each VCC,
cuts a cell with a port reset, and asserts a second port reset at 16 offsets of a quarter core
cycle after the port's first poll that follows the first reset (7c2963f). Each VCC's packet must
be dropped once and the next packet on its channel taken. In a private copy with the mutant:

.. code-block:: text

   ERROR   59801.7 ns: rx_reset_during_aborts: second reset 8.33 ns after the first poll: 3 accepted and 5 dropped, expected 4 and 4

``signoff run --only lock,design,bench,coverage,mutants -j 6`` of the working tree at 7c2963f then
caught 96.7% of the 30 mutants (29) and 90% of the 20 in control (18), with survivors 2, 93 and
95 left, and covered 99.5% of lines and 98.6% of branches.

By a reading of the RTL, survivor 2 shows only when four short packets are kept in the playout
reader's output queue while ``voice_rx_ready`` is 0 and ring reads are delayed by receive writes.
No test for it was written.
Survivors 93 and 95 are those of release 1.1 (runs/mutants.rst).

Release 1.3
===========

One fault of release 1.2's RTL was mended for release 1.3 (e53733b). Its bench test fails on the
RTL of c4aa79a and passes on the mended RTL, where every run of the bench (12 runs, Verilator,
seed 1) passed.

Receive cell counted from the edge that drives its enable
---------------------------------------------------------

After the mend of release 1.2, ``cell_active`` counted a cell from the edge that moves the port
from ``PORT_SELECT`` to ``PORT_RECEIVE`` and drives ``utopia_rx_enb_n`` low. The PHY samples the
enable only at the next edge, so a clock stop between the two moves no word, yet the parser took
it for a stop that cut a cell: it counted a flush, put every VCC out of step and aborted the
straddling packet. The flag now leaves out, besides a cell chosen in the same cycle, the cell
whose selection cycle it is, so a cell counts from the edge that ends its enable cycle.

Test ``stop_in_enable_cycle`` (run ``clock_stop``) has the setup of ``stop_in_selection_cycle``
(a packet of LI 40 straddling into the VCC's next cell, the FIFO empty and the parser idle) and
stops ``clk_utopia_rx`` 1 ns after the edge that follows the selection edge, once it has seen
``utopia_rx_enb_n`` at 0 there, for 300 core cycles, in two rounds. On c4aa79a it fails with 10
errors, among them:

.. code-block:: text

   ERROR   42264.2 ns: stop_in_enable_cycle: round 0: rx_cells_flushed counted 1 for a stop before the first word, expected 0
   ERROR   42264.2 ns: stop_in_enable_cycle: round 0: packet 3 (vcc 0 cid 85 li 40 uui 6 channel 21 seq 6) not played
   ERROR   42264.2 ns: stop_in_enable_cycle: round 0: rx_packets_dropped grew by 2, expected 1

With the mend it passes, with no flush counted and as many drops as the model counts (the
packets of CID 250, which has no lane).


After release 1.3
=================

One fault of release 1.3's RTL was mended after it (90e7504), with a bench test that fails on the
RTL of b94efa9 and passes on the mended RTL. The function checks of the sign-off command on the
working tree at 5fb4ef0 (``signoff run --only lock,design,bench,coverage,mutants -j 4``, RTL of
90e7504) passed: every run of the bench, 96.7% of the 30 mutants and 90% of the 20 in control
(survivors 2, 93 and 95, as before), 99.5% of lines and 98.6% of branches.

Receive port reset just after the PHY samples the enable
--------------------------------------------------------

Since release 1.3, ``cell_active`` rises at the edge at which the PHY samples
``utopia_rx_enb_n``. A port reset cleared it at once, asynchronously, and set the core's flush
flag at once. The parser judges a loss from ``port_active_sync``, two core flops behind the flag,
and stops sampling as soon as its registered flush is up, so a flag that had been up for less
than about two core cycles was never seen. The flush was not counted, the VCC stayed in step with
its partial packet, and the following cell counted a sequence error. Release 1.2's flag rose one
utopia_rx cycle earlier, which covered that time.

The port now clears ``cell_active`` with its domain reset at the next utopia_rx edge instead of
at once, so the flag outlasts the reset pin by up to one cycle, and the parser still takes
``port_active_sync`` into ``cell_risk`` in the first three cycles of a flush. Two cycles cover
every case of a zero-delay simulation; the third is for a first synchronizer stage that samples
the rise while it is settling, which no simulation here can show. The rules of the plan are
unchanged (*Clock stop*): a reset or a stop in the selection cycle or the cycle after it still
loses nothing, since the flag is 0 there and is cleared, not set, by the reset edge.

Test ``rx_reset_after_enable`` (run ``reset_lengths``) sends a cell of VCC 0 with a packet of LI
10 and one of LI 40 that straddles into the next cell, offers the next cell with the FIFO empty
and the parser idle, and lowers ``rst_utopia_rx_n`` for 3 utopia_rx cycles 0.5 to 18.5 ns (19
points, 1 ns apart) after the edge that ends the enable cycle. The VCC's following cell skips the
lost cell's SN. Each point must count one flush and no clock stop, abort the straddling packet,
count no sequence error or bad cell, and agree with the reference model's cells, accepted and
dropped packets; every packet sent after a reset must be played. On b94efa9's RTL the test alone
failed at 12 of the 19 points (0.5 to 10.5 and 12.5 ns) with seeds 1 to 5, and at 11 in the full
run, whose core-to-utopia_rx phase differs:

.. code-block:: text

   ERROR 29114.2 ns: rx_reset_after_enable: reset 0.5 ns after the enable was sampled: rx_cells_flushed grew by 0 and utopia_rx_stops by 0, expected 1 and 0
   ERROR 29114.2 ns: rx_reset_after_enable: reset 0.5 ns after the enable was sampled: the next cell counted 1 sequence errors and 0 bad cells, expected none

On 90e7504 it passes at every point, alone and in the full run (about 10 s for the run), with 40
cells, no bad cell and no sequence error. The ``clock_stop`` run, with ``stop_in_selection_cycle``
and ``stop_in_enable_cycle``, and the ``resets`` run passed on the mended RTL as well.
