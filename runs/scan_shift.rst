===================
Scan shift, placed
===================

``tests/scan/run.sh`` traces the 12 chains of a gate-level netlist from ``scan_in[k]`` to
``scan_out[k]``, through any buffers and inverters on the way, and takes each chain's length and
clock from the flops that it passes. The netlist is then simulated in Verilator with cell models
that Yosys makes from the kit's typical Liberty file and with the kit's SRAM models. Every clock
runs at 40 ns with ``scan_mode``, ``scan_en`` and every reset port held at 1, and the flops start
from random values. Each chain shifts its own 256-bit pattern (random bits with a run of 24 ones
and one of 24 zeros) for its length plus 288 cycles, and passes when ``scan_out`` returns the
pattern exactly after as many cycles as the chain has flops. The run also fails when a chain ends
at another chain's port or runs on a clock other than the plan gives it, and when a scan flop is
on no chain.

Icarus is not used. With the kit's Verilog models at zero delay, two flops with the second behind
two ``sg13g2_buf_1`` lost a bit in Icarus 13 (both flops held the new value after the first
edge), and the same pair shifted correctly in Verilator.

Placed netlist
==============

A netlist written from the placed database (``3_place.odb``, 5,991 scan flops) was run with
``bash tests/scan/run.sh NETLIST``. The build and the run took 22 s.

.. code-block:: text

   traced 5991 of 5991 scan flops in 12 chains
   SCAN PASS 12 chains
   PASS scan: 12 chains of 5991 flops shift their patterns at their traced lengths

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Result
   * - 0
     - clk_core
     - 716
     - pass
   * - 1 to 7
     - clk_core
     - 715 each
     - pass
   * - 8
     - clk_fabric
     - 90
     - pass
   * - 9
     - clk_utopia_rx
     - 79
     - pass
   * - 10
     - clk_utopia_tx
     - 98
     - pass
   * - 11
     - clk_netref
     - 3
     - pass

Chain 6 contains the four region reset registers, so the pass also shows that the ``scan_mode``
force acts at their outputs.

Bad copies
==========

Copies of the same netlist were changed at one pin each and run the same way. Each run exited
with status 1, and every chain not named below passed.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - SCD pins of flop 301 of chain 2 and flop 401 of chain 5 swapped
     - chain 2 ``length 615 fail, 121 of 256 bits wrong (ends at scan_out[5])``, chain 5
       ``length 815 fail, 129 of 256 bits wrong (ends at scan_out[2])``
   * - SCD of flop 201 of chain 3 moved to a tie-low net
     - chain 3 ``length 200 fail, 127 of 256 bits wrong (breaks after flop 200)``, and
       ``515 scan flops are on no chain``
   * - SCE of flop 41 of chain 9 moved to a tie-low net
     - chain 9 ``length 79 fail, 130 of 256 bits wrong``, found by the simulation alone
   * - ``scan_mode`` force taken off the parser's reset net, so that the receive front's region
       register drives it alone
     - chains 6 and 7 ``fail, 118 of 256 bits wrong`` and ``fail, 123 of 256 bits wrong``, found
       by the simulation alone
   * - ``scan_out`` declared 11 bits wide
     - ``12 scan_in and 11 scan_out ports, 12 of each expected``, nothing simulated

Not run
=======

The final netlist of the current flow was not run, because the flow has not yet produced one.
The netlist of an earlier test route with overflow allowed did not build: ``cts.tcl`` gives each
buffer that it adds the same name as its output net (499 pairs), which Verilog does not allow,
and Verilator stops with ``Instance has the same name as variable``. A copy with those instances
renamed passed on all 12 chains with the same lengths, behind the built clock tree.

The simulation runs at zero delay, so shift timing is left to the shift mode of the timing
sign-off.

Final netlist
=============

``make signoff`` at b6bfbd5 ran the check on the final netlist (``build/flow/results/6_final.v``,
after the clock trees, the repairs and the hold ECO, whose delay cells sit on some scan paths):

.. code-block:: text

   traced 6854 of 6854 scan flops in 12 chains
   chain  0  clk_core       length  823  pass
   ...
   chain  8  clk_fabric     length   90  pass
   chain  9  clk_utopia_rx  length   79  pass
   chain 10  clk_utopia_tx  length   98  pass
   chain 11  clk_netref     length    3  pass
   SCAN PASS 12 chains

Chains 0 to 7 hold 823 core flops each. The run is zero-delay, so it shows the chains' order and
the scan_mode force at each region reset register (review finding R6), not shift timing, which
the sign-off command judges in mode shift.
