==============================
Zenith-SAR integration notes
==============================

Zenith-SAR is delivered as one hard block, ``zenith_sar``, for a single instance on the chip.
Its outline is an L whose cut-out northeast corner takes the DSP cluster's interface block,
so the voice streams run straight from the notch edges into that block. The UTOPIA ports,
clocks and resets face the pads on the west edge, and the AHB-Lite register port is on the
south edge.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Final layout of the block
   * - LEF
     - Abstract with the L outline, pins, supply pins on TopMetal1 and obstructions on Metal1
       to Metal5
   * - Liberty
     - Timing models at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), each
       written in a session of its own. The SRAM macros enter the fast model with their -55 C
       data, the fastest the PDK gives.
   * - Netlist
     - Verilog netlist with scan chains
   * - SPEF
     - Extracted parasitics at the slow and fast corners: the kit's nominal extraction rules
       with the capacitance 12% above and below them
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Reset note
     - *Zenith-SAR resets and clock stop*

Parameters
==========

``VCC_COUNT`` sets the width of ``voice_tx_room`` and the number of VCC_CONFIG registers.
Values from 2 to 4 are accepted, and the block is delivered with 2. The trial synthesis gave
35,128, 32,300 and 29,406 logic cells at 4, 3 and 2 VCCs, and 2 comes nearest to the target of
31,000 placed cells. ``voice_tx_room`` is therefore 2 bits wide.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Note
   * - ``clk_core``
     - 8.333
     - 0.25
     - Must run whenever the core is out of reset
   * - ``clk_fabric``
     - 12.5
     - 0.375
     - AHB-Lite
   * - ``clk_utopia_rx``
     - 20.0
     - 0.6
     - May stop and restart
   * - ``clk_utopia_tx``
     - 20.0
     - 0.6
     - May stop and restart
   * - ``clk_netref``
     - 122.07
     - 3.662
     - May stop and restart

The clocks are asynchronous to each other, and hold uncertainty is 50 ps on all of them. In
shift mode every clock runs at 40 ns. Inside the block the insertion delay is at most 2.7 ns
and the skew at most 0.6 ns in each domain. The core clock enters at the middle of the west
edge.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Input (ns)
     - Output (ns)
     - Reference
   * - ``utopia_rx_*``, ``utopia_tx_*``
     - 11.0
     - 10.0
     - Clock pin of the block
   * - ``voice_rx_*``, ``voice_tx_*``
     - 3.0
     - 3.0
     - Mean clock arrival at the block's port registers
   * - ``ahb_*``
     - 5.6
     - 5.6
     - Mean clock arrival at the block's port registers
   * - Every port in shift mode
     - 12.0
     - 12.0
     - Clock pin of the block

The external delays above are what the chip may use outside the block. Every output comes
straight from a register. The block is timed with an ``sg13g2_buf_2`` driving each input and a
load of 50 fF on each UTOPIA output and 20 fF on every other output. The reset ports are
asynchronous. In ``func`` the scan inputs feed no timed path and the scan outputs are not
timed.

Pins and outline
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West
     - Clocks, resets, UTOPIA receive in the northern part, UTOPIA transmit in the southern
       part, scan
   * - Notch, south-facing
     - ``voice_rx_*``
   * - Notch, west-facing
     - ``voice_tx_*`` and ``voice_tx_room``
   * - South
     - ``ahb_*``, west of the SRAM macros

The order of the pins on the two notch edges is that of the DSP cluster's interface block and
is given in *Zenith-SAR interface*. Signal pins are on Metal2 and Metal3.

The outline is a 1.4:1 rectangle with its northeast corner, 30% of the width by 40% of the
height, cut out. It was set from the synthesized area at 53% starting utilization and is fixed
with the RTL freeze: a die bounding box of 2,181.12 x 1,557.36 um with a notch of
654.24 x 623.70 um (the polygon is in *Zenith-SAR specification*, section *Size and outline*).

Supply
======

The block uses Metal1 to Metal5 for signals and its grid. Its supply pins, VDD and VSS, are
the TopMetal1 straps, which the chip connects from its grid above. Nothing inside the block
is drawn on TopMetal2, so the chip may route TopMetal2 over the whole block. Where the chip's
TopMetal2 lines are wider than 5 um and run side by side for more than 50 um, they must keep
5 um apart (rule TM2.bR of the PDK), over the block as elsewhere.

The block's static IR drop is held within 3% on each rail, measured from its TopMetal1 pins.
The chip's own drop down to those pins adds to it, so the chip grid must keep within what is
left of the chip's total budget.

Scan
====

The block has 12 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are in the core
domain, 8 in fabric, 9 in utopia_rx, 10 in utopia_tx and 11 in netref, so no chain mixes
clocks. ``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode both are 1,
every clock runs at 25 MHz and every reset port is held at 1. The chain lengths are recorded
after stitching.

Software start-up
=================

After a core reset the hardware sweep clears the CID map and the channel contexts.
Software waits until STATUS init_busy is 0, or for IRQ_STATUS bit 3, then writes the VCC
configuration, the CID map entries and the contexts of the channels in use. The registers
and tables are specified in *Zenith-SAR interface*.
