==============================
Zenith-SAR integration notes
==============================

Zenith-SAR is delivered as one hard block, ``zenith_sar``, for a single instance on the chip.
Its outline is an L whose missing northeast corner takes the DSP cluster's interface block, so
the voice streams run straight from the two notch edges into that block. The UTOPIA ports,
clocks, resets and scan face the pads on the west edge, and the AHB-Lite register port is on the
south edge. The block is built with ``VCC_COUNT`` = 2, so ``voice_tx_room`` is 2 bits wide.
Ports and registers are specified in *Zenith-SAR interface*, and resets and clock stop in
*Zenith-SAR resets and clock stop*. Figures from a layout below come from ``make signoff`` at
commit 98b5e6f, run from a clean checkout.

Outline and pins
================

The outline is set from the synthesized area at 53% starting utilization, within the outline
of the RTL freeze. It is a 1.4:1 rectangle with a bounding box of 2,145.60 x 1,530.90 um, from
which the northeast corner, 643.68 x 612.36 um (30% of the width by 40% of the height), is cut
out. The die polygon is (0, 0), (2145.60, 0), (2145.60, 918.54), (1501.92, 918.54),
(1501.92, 1530.90), (0, 1530.90) um (*Zenith-SAR specification*, section *Size and outline*).
The notch's south-facing edge therefore lies at y = 918.54 um and its west-facing edge at
x = 1501.92 um. The LEF gives the bounding box as its size, and its obstructions cover the L
only, so the notch stays free for the interface block.

Signal pins are 0.2 x 0.8 um on Metal2 (south edge and the notch's south-facing edge) and Metal3
(west edge and the notch's west-facing edge). On each edge the pins follow the order below, at a
pitch of 4.2 um on the west edge. The notch pins are spread over the middle half of each notch
edge in the interface block's order (*Zenith-SAR interface*, section *Pin order*). Positions are
those of the LEF of ``make signoff`` at 98b5e6f.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Pins in order
     - Span (um)
   * - West, south to north
     - ``rst_fabric_n``, ``clk_fabric``, then ``scan_mode``, ``scan_en`` and ``scan_in[k]``,
       ``scan_out[k]`` for k = 0 to 11, then ``rst_netref_n``, ``clk_netref``, ``rst_core_n``,
       ``clk_core``, then the utopia_tx group from ``rst_utopia_tx_n`` to
       ``utopia_tx_data[0]``, then the utopia_rx group from ``utopia_rx_data[0]`` to
       ``rst_utopia_rx_n``
     - y 79.0 to 209.2, 752.6 to 765.7 and 1,115.5 to 1,354.9
   * - South, west to east
     - ``ahb_*``, west of the SRAM macros
     - x 40.3 to 496.3
   * - Notch, south-facing, west to east
     - ``voice_rx_valid``, ``voice_rx_ready``, ``voice_rx_last``, ``voice_rx_data[31]`` down
       to ``voice_rx_data[0]``
     - x 1,662.7 to 1,984.8
   * - Notch, west-facing, south to north
     - ``voice_tx_valid``, ``voice_tx_ready``, ``voice_tx_last``, ``voice_tx_data[31]`` down
       to ``voice_tx_data[0]``, ``voice_tx_room[0]``, ``voice_tx_room[1]``
     - y 1,071.8 to 1,378.0

The core clock enters at the middle of the west edge (y = 765.66 um). The UTOPIA pins stand
between the two cell FIFOs in the west arm, the transmit group below the receive group.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 22 20

   * - Clock
     - Frequency
     - Source
     - Relation
     - Insertion (ns)
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - board oscillator via pad
     - main clock
     - 2.10 to 2.67
   * - ``clk_fabric``
     - 80 MHz (12.5 ns)
     - chip fabric, AHB-Lite
     - asynchronous
     - 0.79 to 0.99
   * - ``clk_utopia_rx``
     - 50 MHz (20.0 ns)
     - PHY via pad
     - asynchronous, may stop
     - 0.73 to 0.99
   * - ``clk_utopia_tx``
     - 50 MHz (20.0 ns)
     - PHY via pad
     - asynchronous, may stop
     - 1.06 to 1.38
   * - ``clk_netref``
     - 8.192 MHz (122.07 ns)
     - network timing reference
     - asynchronous, may stop, paces playout
     - 0.32 to 0.33

The five clocks are asynchronous to each other. Every bit that crosses between them inside the
block passes a synchronizer or is held stable under a synchronized qualifier, so the chip needs
no phase relation between them. Setup uncertainty is 3% of each period and hold uncertainty
50 ps. The insertion delays are the clock arrivals at the registers at the slow corner on the
extracted layout (``check-clocks`` of ``make signoff`` at 98b5e6f).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Input (ns)
     - Output (ns)
     - Counted from
   * - ``utopia_rx_*``, ``utopia_tx_*``
     - 11.0
     - 10.0
     - the edge of its UTOPIA clock at the block's clock pin
   * - ``voice_rx_*``, ``voice_tx_*``
     - 3.0
     - 3.0
     - the edge of ``clk_core`` at the block's registers
   * - ``ahb_*``
     - 5.6
     - 5.6
     - the edge of ``clk_fabric`` at the block's registers
   * - every port in shift
     - 12.0
     - 12.0
     - the edge of its clock at the block's registers

The external delays above are what the chip may use outside the block, and the minimum is 0 on
every port. "At the block's registers" means the clock arrival at the register nearest the mean
arrival of that clock's registers. The block's insertion delay is therefore no part of these
budgets, and the chip must balance the neighbouring logic's clock against it. The port registers
of each interface hang on one subtree and stay within 150 ps of their mean (19 to 102 ps in
``make signoff`` at 98b5e6f). Every output is driven from a register, and no path runs from an
input to an output. The block is timed with an ``sg13g2_buf_2`` driving each input, 50 fF on
each UTOPIA output and 20 fF on every other output.

The reset ports are asynchronous. Each is constrained to reach every flop that it clears within
one core period (8.333 ns), because the UTOPIA and netref resets also clear flops in core. In
functional operation ``scan_mode`` and ``scan_en`` must be held at 0. The scan inputs then feed
no timed path, and the scan outputs, which follow the last flop of each chain, are not timed.

Supply
======

The block has one supply, VDD and VSS, and the SRAM macros' VDD!, VDDARRAY! and VSS! are joined
to it inside. Its supply pins are upright TopMetal1 straps, 3.0 um wide, on a pitch of 50 um for
each net, with every VDD strap 25 um east of a VSS strap (22 um between their edges). In the LEF
of ``make signoff`` at 98b5e6f each net has 42 straps, VSS centred at x = 30.16 + 50k um and VDD
at x = 55.16 + 50k um for k = 0 to 41. The straps west of the notch (30 of VSS, 29 of VDD) run
up to y = 1,512.2 um, and those under the notch (12 of VSS, 13 of VDD) end at y = 916.90 um. Inside the block the straps
connect through via stacks to the Metal1 rails of the cell rows, and over each SRAM macro to
Metal5 straps that cross the macro's Metal4 supply stripes. The LEF obstructs Metal1 to
TopMetal1 over the whole L, so the chip connects to the straps from TopMetal2 through TopVia2.

The static IR drop in ``make signoff`` at 98b5e6f was 0.063% on VSS (0.76 mV) and 0.096% on VDD
(1.16 mV), at 1.2 V with the instance power of the bench's workload run at the typical corner
(25.9 mW). The analysis feeds each net at its 43 TopMetal1 pins as ideal sources, so the figure
is the block's own share of the 3% limit per rail. The chip grid's drop down to those pins adds
to it and must stay within the remaining 2.90%.

The DC current density of the grid is checked against the limits of the SG13G2 Process
Specification (section 2.15, Maximum Current Densities), which hold for 11 years at 105 C. The
specification gives no rule for any other temperature, so the same limits are applied at the
125 C sign-off corner. In ``make signoff`` at 98b5e6f the worst grid segment, on Metal1 of VDD,
carried 0.162 of its limit. As an estimate only, Black's equation with a current exponent of 2 and
an activation energy of 0.7 to 0.9 eV, which the kit does not state, puts the limits at 125 C at
0.50 to 0.58 of those at 105 C, and that segment at 0.33 of its limit at most.

TopMetal2 is left to the chip. The block draws no shape on TopMetal2 or TopVia2, and
``check-topmetal2`` found none in the GDS of ``make signoff`` at 98b5e6f. The LEF has no
obstruction on TopMetal2, so the chip's straps and rings may cross the whole block. They must
keep the kit's rule TM2.bR, which asks 5.0 um between TopMetal2 lines where one of them is wider
than 5.0 um and they run side by side for more than 50 um. The kit's KLayout deck checks TM2.bR
only with its recommended rules turned on.

Scan
====

The block has 12 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted on the rising
edge of its clock. No chain mixes clock domains, so the chains need no lockup latch and the
clocks no phase relation in shift. The lengths are those of ``check-scan`` in ``make signoff``
at 98b5e6f, which shifted a pattern through every chain of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 7
     - ``clk_core``
     - 832 to 835
   * - 8
     - ``clk_fabric``
     - 90
   * - 9
     - ``clk_utopia_rx``
     - 79
   * - 10
     - ``clk_utopia_tx``
     - 98
   * - 11
     - ``clk_netref``
     - 3

The tester holds ``scan_mode`` and ``scan_en`` at 1 and every reset port at 1, and drives every
clock at 25 MHz (40 ns). Each scan input must arrive no later than 12.0 ns after its chain's
clock edge at the registers, and each scan output is valid at least 12.0 ns before the next
edge, with a setup uncertainty of 1.2 ns. ``scan_en`` is timed against ``clk_core`` in the same
way. ``make signoff`` at 98b5e6f met shift setup with 22.539 ns of slack and shift hold with
0.046 ns at the fast corner. Shift is the only test mode that the
constraints cover, and capture is not timed. Why the resets must be held is explained in
*Zenith-SAR resets and clock stop*, section *Scan shift*.

Software start-up
=================

After a core reset the hardware sweep clears the CID map and the channel contexts. Software
waits until STATUS init_busy is 0, or for IRQ_STATUS bit 3, and then writes the VCC
configuration, the CID map entries and the contexts of the channels in use.

Hand-off views
==============

``make views`` writes every view into ``build/views``, and ``make signoff`` builds them on its
way to the sign-off run.

* ``zenith_sar.gds``, the final layout with the SRAM macros' layout merged in
* ``zenith_sar.lef``, the abstract described above
* ``zenith_sar_slow.lib`` and ``zenith_sar_fast.lib``, timing models
* ``zenith_sar.v``, the netlist with the scan chains, without fill cells
* ``zenith_sar_slow.spef`` and ``zenith_sar_fast.spef``, parasitics
* ``zenith_sar_func.sdc`` and ``zenith_sar_shift.sdc``, the constraints of both modes

The Liberty models are written from the final database with the ``func`` constraints, without the
outside drivers, on the extracted parasitics of their corner. The slow model is at 1.08 V, 125 C
and the fast one at 1.32 V, -40 C, each written in a session of its own, and the SRAM macros enter
the fast model with their -55 C data, the only fast corner of the PDK's SRAM models. The arcs run
from the block's clock pins, so they include the insertion delay, and the models must be read with
propagated clocks. Each clock-to-output arc is a table over the load on the output and holds none
of the block's own output loads, so the chip's load is looked up there. The models carry no OCV
derates. The chip's derates act on the clock-to-output arcs, but not on the setup and hold checks
of the inputs, so the chip must keep its own margin on the block's inputs. The SPEF views use the
kit's nominal extraction rules with the capacitance 12% above them (slow) and 12% below them
(fast). The SDC views are written from the final database, so that each reads alone in OpenSTA
with the netlist and the SPEF.
