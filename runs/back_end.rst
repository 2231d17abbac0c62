=====================
Back end to sign-off
=====================

First bring-up
==============

The back-end stages were first run on the placed database of 12:27 (RTL before the second timing
round). The clock tree met its skew and insertion targets at placement estimates (core arrivals
1.926 to 2.287 ns, port registers within 65 ps of their mean), after the SRAM clock pins were
taken off the builder's macro tree and a double-width trunk was drawn from the west pin to the
centroid of the core registers.

Global route then stopped:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   ...
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with 292 overflows, 219 of them on spots of no capacity over the tx FIFO and in the 61 um gap
between it and the pool macro. The tx FIFO stood over the AHB logic in the southwest corner, and
that logic, whose nets reach the whole core, was boxed in by the FIFO, the pool macro and the die
edges. Test routes with the overflow allowed were not a measure of the design (extracted core skew
0.883 ns from detoured routes).

Floorplan change
================

Both cell FIFOs now stand in the west arm, the tx FIFO below the utopia_tx pins and those just
below the utopia_rx pins, and the fabric and scan pins moved to the south end of the west edge,
beside the AHB logic (commit 9f7484a). A trial global route of the new placement, before any
repair, had no overflow:

.. code-block:: text

   Metal2          182983        100378           54.86%             0 /  0 /  0
   Metal3          335981        177960           52.97%             0 /  0 /  0
   Metal4          446429        101835           22.81%             0 /  0 /  0
   Metal5          564651        111584           19.76%             0 /  0 /  0
   Total          1530044        491757           32.14%             0 /  0 /  0

Hold repair at global route
===========================

With hold repair at global route, each hold buffer rerouted its nets globally
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``), and 224 endpoints were
still being repaired after 25 minutes. The run was stopped. Setup is now repaired there in the
func reading (scan_en held at 0), and hold waits for the routed layout. The global-route stage then
took 4 min 47 s: no overflow, setup -0.19 ns and hold -0.34 ns at global-route estimates.

Detailed route and the first sign-off run
=========================================

Detailed routing (8 threads) took 15 min 26 s, with three antenna rounds, and ended with no
violation and no antenna fault. That layout, taken to GDS without the ECO, was given to the whole
sign-off run (``signoff run`` on a copy of the configuration, 30 minutes on 6 cores). Every check
passed but these:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 144 pins over; worst u_playout_reader.returned[41]$_DFF_P_/D 4.518 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 68 pins over; worst u_playout_ring.u_ring_bank1.read_data[17]$_DFFE_PP_/Q 567 fF (at most 300)
   FAIL  slack        29 of 36 items passed
         fail setup/func/slow_1p08V_125C: -1.8375 ns (at least 0), u_playout_ring.read_bank3[1]$_DFF_PN0_/Q to u_playout_reader.returned[10]$_DFF_P_/D; 144 of 14461 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.26044 ns (at least 0), ... to u_playout_ring.u_ring_bank0.u_macro/A_DIN[3]; 115 of 14427 endpoints miss
   FAIL  clocks       32 of 34 items passed
         fail slew/func/typ_1p20V_25C: 404.19 ps (at most 150), u_playout_writer.ring_write_data[7]$_SDFFCE_PN0P_/CLK; 3 of 6854 pins over
   SIGNOFF FAIL f1 (not signed off): 26 passed; failed: slack, clocks, electrical, record

DRC (main and extra rules) and LVS passed on that GDS, as did equivalence, the RTL comparison,
the bench on both netlists, crossings, grid, IR drop, antennas and the mutants.

Hold ECO
========

The ECO stage (``eco.tcl``) repairs slew, hold and setup on the extracted routed layout and
routes again only the nets whose pins, cells or cell sizes changed. Two faults were met on the way,
both on a copy of an older routed database:

* Extraction in the same session dropped the router's patches, and the detailed router then
  found 366,263 faults in its first pass (97,260 of them Metal2 minimum area) and did not converge.
  Extraction now has a session of its own (``extract.tcl``).
* The router cannot read back its own wires to the off-grid pins of the macros and the ports
  (``[ERROR DRT-1010] Unsupported non-orthogonal wire``). Those nets are routed again too.

On the real layout the ECO, which then also repaired slew and capacitance, inserted 165 hold
buffers and 49 repair buffers, resized 84 cells, rerouted 3,439 nets in 14 min 28 s, and ended
with no routing or antenna fault. Sign-off on it
(run ``run1``) left one hold miss of 5 ps at the fast corner, but setup at -1.457 ns (80
endpoints) and 40 slew and 40 capacitance misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.4567 ns (at least 0), u_voice_tx_port.port_octets[0]$_DFFE_PN0P_/Q to u_tx_packer.offset[3]$_DFFE_PN0P_/D
   fail hold/func/fast_1p32V_m40C: -0.005398 ns (at least 0), ... to u_playout_ring.u_ring_bank2.u_macro/A_DIN[22]; 1 of 14427 endpoints miss

The path shows the cause: the ECO's own repair had put a ``sg13g2_buf_1`` (``fanout12352``) on a
290 fF net with a 1.83 ns edge. The nets that a repair changes lose their extracted parasitics,
and with no estimate behind them they were taken as bare pins (``EST-0027``).

Diagnosis of the slew and capacitance misses
--------------------------------------------

On 477 sampled nets the extracted wire capacitance was 0.83 of the global-route estimate (median),
and 1.21 on nets above 50 fF, but the nets from the SRAM read registers in the channels came out
at twice it:

.. list-table::
   :header-rows: 1

   * - Net
     - Placement estimate
     - Global-route estimate
     - Extracted
   * - ``u_playout_ring.bank_data[81]``
     - 0.2 pF, 1.47 ns
     - 0.3 pF, 1.69 ns
     - 0.6 pF, 3.54 ns
   * - ``u_playout_ring.pin_address[11]``
     - 0.1 pF, 0.75 ns
     - 0.3 pF, 1.85 ns
     - 0.5 pF, 3.27 ns

They met the slew limit (2.507 ns) at global route with the 10% margin and failed after routing.

Changes for the next run
------------------------

Commit 445f67e: global route repairs slew and capacitance with 40% margins; the ECO estimates the
nets it changes from the placement (later dropped, see below); registers more than 150 um from their clock driver get a leaf
buffer beside them (the 404 ps clock edge was a register hung on an upper branch 570 um away,
across a macro row); extraction scales capacitance by 1.12 and 0.88, as sign-off's RC corners do.

Clock skew and insertion after routing
======================================

The project's clock check on the ECO'd layout (slow corner, extracted) failed:

.. code-block:: text

   core        6584 registers  8 macro pins: arrival 1.703 to 2.888 ns
   FAIL core skew 1.185 ns within 0.6 ns
   FAIL core insertion delay 2.888 ns within 2.7 ns
   FAIL fabric skew 0.603 ns within 0.6 ns

The latest core registers were the SRAM read registers in the channel between the macro rows. The
same check with global-route parasitics (``CHECK_CLOCKS_SPEF=global``, new for this purpose) gave
1.057 ns and 2.852 ns, so tree changes can be judged at global route. The clock path to one of them:

.. code-block:: text

     4    0.414    0.150    0.182    1.955 ^ clkbuf_8_170__f_clock_trunk_011451/X (sg13g2_buf_8)
                   0.945    0.487    2.443 ^ clkbuf_leaf_957_clock_trunk_011451/A (sg13g2_buf_8)

The builder fed the channel's leaves from branch points across the upper row, and the routes
around the macros made that branch net 0.41 pF with a 0.95 ns edge. The channel's 373 registers
and the four SRAM clock pins facing it now get a tree of their own, fed by a ``sg13g2_buf_16`` in
the gap between the upper row's macros and hung on the core tree like the port subtrees. On a
trial tree and global route of the same placement:

.. list-table::
   :header-rows: 1

   * - Global-route estimate
     - Before
     - Channel tree
   * - core skew
     - 1.057 ns
     - 0.539 ns
   * - core insertion delay
     - 2.852 ns
     - 2.396 ns
   * - fabric skew
     - 0.585 ns
     - 0.585 ns
   * - setup / hold (flow reading)
     - +0.13 / -0.53 ns
     - +0.18 / -0.18 ns

The fabric's 0.59 ns came from the registers that the small tree hangs straight on the root net,
0.74 ns against about 1.14 ns for the 81 AHB port registers; those registers of the fabric and
UTOPIA clocks are now balanced one by one when they lie more than 0.3 ns from their mean. That
change was not tried on its own before the clean-checkout run below.

ECO without its own slew repair
===============================

On a trial copy of the flow at 872d6ae (same placement, 6 threads), the ECO stopped at its first
repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

because an estimate from the placement cannot be mixed with read parasitics. The ECO now adds hold
buffers and resizes cells for setup only (b48ca02), and slew and capacitance are left to the
global-route repair. On that trial, the extracted layout before the ECO read -1.196 ns of func
setup; the ECO sized it to +0.014 ns on the routes it started from, and once its 2,750 touched nets
were routed again the final extraction read -0.213 ns. With the setup repair aiming at the 0.3 ns
margin of the other stages (27ee420), the trial ended at +0.065 ns setup and +0.028 ns hold, and
the sign-off command's timing checks on it gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       34 of 34 items passed
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 10 pins over; worst u_playout_ring.u_ring_bank2.u_macro/A_DIN[18] 0.7148 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 12 pins over; worst _49954_/X 695.2 fF (at most 600)

The remaining slew misses are SRAM data inputs, whose Liberty limit is 0.595 ns at the slow corner,
and the capacitance misses are the longest nets from the channel's read registers. Both need a
repair on extracted parasitics that can judge the nets it creates, which the ECO does not have yet.

make signoff from a clean checkout
==================================

A clean clone of b6bfbd5 (the flow of 872d6ae with the ECO changes above) ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``: 50 minutes from synthesis to the views on 8 threads, the
ECO again for its last change (13.5 minutes), and 27 minutes for the command and the own checks.
The command gave:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 169 s
         fail slew/func/slow_1p08V_125C: 10 pins over; worst u_playout_ring.u_ring_bank2.u_macro/A_DIN[18] 0.7804 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 12 pins over; worst _49954_/X 695.2 fF (at most 600)
   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       34 of 34 items passed, 353 s
   PASS  drc          3 of 3 items passed, 1509 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL zenith_sar (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone without the lock folder beside it; CI and the working
checkout compare it.) Setup is +0.065 ns (func, slow) and hold +0.042 ns (func, fast); the
figures are in runs/signoff.csv and the README. The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - latency, four-state (``make checks``)
     - pass (8 cycles; 272,181 output checks, none unknown)
   * - ``check-final-floorplan``
     - failed on its own fault: its chain trace looked through buffers but not through the hold
       repair's delay cells, and read chain 0 as 29 flops. It now looks through both and passes on
       that database (all 12 chains, 6,854 flops).
   * - ``check-clocks``
     - core skew 0.545 ns, insertion 2.352 ns; fabric skew 0.604 ns (limit 0.6), failed; the
       other domains pass, port registers within 17 to 94 ps of their mean
   * - ``check-topmetal2``
     - pass
   * - ``check-scan``
     - pass, 12 chains of 6,854 flops
   * - ``check-em``
     - pass, worst 0.133 of the limit (VSS Metal1)

Trial of a hand repair of slew and capacitance
==============================================

After that run, a trial ECO on a copy (872d6ae's placement and tree, 6 threads) put a
``sg13g2_buf_8`` beside each driver over its capacitance limit and a ``sg13g2_buf_4`` beside each
load pin over its slew limit, 18 buffers, after the hold and setup repairs. The command's timing
checks on it:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold12013/X 306.6 fF (at most 300), _49915_/Y 306.4 fF (at most 300)
   FAIL  slack        30 of 36 items passed
         fail hold/func/slow_1p08V_125C: -0.087651 ns (at least 0), u_playout_writer.ring_write_data[46]$_DFFE_PP_/Q to u_playout_ring.u_ring_bank0.u_macro/A_DIN[46]; 4 of 14427 endpoints miss

The slew misses were gone and capacitance fell to two pins 2% over, but a buffer at an SRAM input
took the load off the hold repair's delay cell in front of it, which then ran faster, and four
hold endpoints failed. A second trial put the 20 buffers ahead of the hold repair, which then
inserted 66 hold buffers:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_load_1212466/A 2.627 ns (at most 2.507), _39172_/Y 2.617 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold12013/X 311.7 fF (at most 300)
   FAIL  slack        30 of 36 items passed
         fail hold/func/slow_1p08V_125C: -0.05894 ns (at least 0), u_playout_ring.pin_address[14]$_DFF_P_/Q to u_playout_ring.u_ring_bank1.u_macro/A_ADDR[5]; 3 of 14427 endpoints miss

Setup was +0.094 ns. A buffer at the far end of a long net leaves the net's own edge as slow as
before, and the hold repair of the new nets works without their parasitics, so neither trial
closed both checks, and the change is not in the flow. What the next round needs is a repair on
extracted parasitics that also estimates the nets it creates: buffers along the long nets from
the channel's read registers (or those registers drawn nearer their loads at placement), and a
second extraction and hold pass after them.

Closure of slew, capacitance and fabric skew
============================================

Cause of the slew and capacitance misses
----------------------------------------

The long nets of the run at b6bfbd5 were routed round the west end of the upper macro row. The
global route already did so (the guides of ``_20125_``, from a writer mux north of the row to two
gates in the channel, reach x = 14 um), and ``make congestion`` on that run's global route shows
why:

.. code-block:: text

   region (x, y in um)                       layer    tracks  capacity  demand  usage
   upper gap 1226-1376, 352-543              Metal2     8190      2432    2307    95%
                                             Metal4     8190      5807    5622    97%
   west of upper row 20-442, 352-543         Metal2    22620      6612    5843    88%
                                             Metal4    22620     16160   14712    91%

No vertical track crosses a macro, so the gap between the upper macros is the channel's way
north, and it was full. The detours were long Metal5 runs, and the estimates took Metal5 at the
platform's 0.086 fF/um. A fit of every net of 100 um or more of that layout against sign-off's
own slow-corner extraction (``flow/scripts/fit_layer_rc.py``, 9,000 nets) gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C (fF/um)
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.170
     - 2.54
     - 0.436
   * - Metal3
     - 0.183
     - 0.185
     - 1.54
     - 0.440
   * - Metal4
     - 0.166
     - 0.185
     - 0.63
     - 0.436
   * - Metal5
     - 0.086
     - 0.208
     - 0.68
     - 0.440

with 20 ohm a via. So the detoured nets came out at twice their global-route capacitance after
routing, while the median net agreed. Two further causes sat in the placement: the write
registers of ring bank 2 stood beside the writer, north of the row (``ring_write_data[146]`` at
y = 771 um, with its hold and repair buffers), so 64 of the slew misses' nets crossed the row to
their SRAM pins; and the three banks' write registers each took their own copy of the writer's
sources.

Fixes
-----

* ``layer_rc.tcl`` (the fit's output) follows the platform's ``setRC.tcl`` wherever the flow
  estimates, so the global-route repair sees the extracted capacitance (commit 71d2fb4).
* The placement stage puts every ring bank's write registers at its pins, with the gates that feed
  only them, so the banks share one source net a bit across the row, and lets the bank select of
  the read data follow the read registers (37bd65a).
* The fast-corner SPEF of the ECO and final stages was at 0.786 of nominal: a second
  ``extract_parasitics`` kept the first ``adjust_rc`` (761fdf8).

Trials that did not stay
------------------------

Each was judged at global route (``[ERROR GRT-0116]`` ends the stage on overflow). A quick global
route with 5 congestion iterations of each placement, before the tree, gave these overflows
(the run of b6bfbd5's placement: 1,594 with that setting, none after the stage's 30 iterations):

.. list-table::
   :header-rows: 1

   * - Placement
     - Quick route overflow
     - Stage's global route
   * - Write registers pulled at every macro, FIFOs included
     - not run
     - overflow, stopped after 20 minutes of iterations; the FIFO write registers crowded the band
       between the FIFOs
   * - Write registers at the four 512x64 macros, bank select following its inputs
     - 736
     - not run
   * - Write registers at the ring banks only
     - 330
     - none (this flow)
   * - Same, gap between the upper macros 250 um
     - 174
     - 287 overflows after 30 iterations: the narrower passage west of the row filled
   * - Write registers at all four 512x64 macros, gap 250 um
     - not run
     - 1,087 overflows: the pool's pulled registers took two nets each across the row
   * - Same as this flow, gap 200 um
     - not run
     - 10 overflows after 31 iterations, stopped

A global-route region adjustment that kept the gap's Metal2 and Metal3 tracks was dropped: the
router's resource table then showed ten times the Metal2 capacity of the whole die, which could
not be right.

Fabric tree
-----------

The list of tree nets was cached before the port subtrees were built, so the fabric mean left the
81 AHB registers out (0.690 ns against 1.078 ns), and the nine registers on the root were never
balanced. The list is now rebuilt after each subtree, and registers more than the leaf window from
their clock's mean are balanced on their own (11be726). The tree stage then hung six fabric
leaves again against 0.960 ns.

Result on the working build
---------------------------

The working build of 11be726 (all stages from synthesis, 8 threads) went through global route
with no overflow after 16 extra iterations. The congestion excerpt of that route:

.. code-block:: text

   upper gap 1227-1377, 352-543              Metal2     8190      2406    2072    86%
                                             Metal4     8190      5781    4995    86%
   west of upper row 20-442, 352-543         Metal2    22620      6612    4882    74%
                                             Metal4    22620     16160   10310    64%
                                             Metal5    25868     20476    3209    16%

The command's timing checks on its final layout (``--only slack,electrical,clocks,parasitics,corners``):

.. code-block:: text

   FAIL  electrical   19 of 21 items passed
         fail pending/slew/*: nothing fails under the pending row zenith_sar:electrical:slew/*: remove the row
         fail pending/capacitance/*: nothing fails under the pending row zenith_sar:electrical:capacitance/*: remove the row
   FAIL  slack        34 of 36 items passed
         fail hold/func/fast_1p32V_m40C: -0.009098 ns (at least 0), u_tx_buffer_pool.sram_data[50]$_DFF_P_/Q to u_tx_buffer_pool.u_tx_pool.u_macro/A_DIN[50]; 1 of 14431 endpoints miss
   PASS  clocks       34 of 34 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - b6bfbd5
     - 11be726 (working build)
   * - Slew, slow corner
     - 10 pins over, worst 0.780 ns (limit 0.595)
     - none over, worst 0.495 ns (limit 0.595)
   * - Capacitance, slow corner
     - 12 pins over, worst 695 fF (limit 600)
     - none over, worst 276 fF (limit 300)
   * - Setup, func slow
     - +0.065 ns
     - +0.039 ns
   * - Hold, func fast
     - +0.042 ns
     - -0.009 ns (one SRAM data input of the pool)
   * - Fabric skew (``make check-clocks``)
     - 0.604 ns
     - 0.068 ns
   * - Core skew / insertion
     - 0.545 / 2.352 ns
     - 0.453 / 2.271 ns

The hold miss is on a net of a macro pin. The ECO routes every such net again after its hold
repair (the router cannot read back its own wires to those pins), and this one, repaired to the
0.05 ns margin, came back 59 ps faster. The ECO now has a hold margin of its own, 0.08 ns
(1c938a6).

make signoff from a clean clone of 1c938a6
==========================================

A clean clone of 1c938a6 beside the lock ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in 94 minutes. Its layout was the working build's to the bit (the same setup and
hold figures), and the command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  clocks       34 of 34 items passed, 446 s
   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 3.3975e+06 (at most 3.3968e+06)
   SIGNOFF FAIL zenith_sar (not signed off): 28 passed; failed: goals

Every own check passed (core skew 0.442 ns, fabric 0.068 ns, EM 0.172 of the limit, 12 scan
chains of 6,856 flops). The floorplan stage had derived the die from the netlist's area at 53%,
and the netlist with the fix after the freeze (41,445 cells against 41,320) gave a die one site
wider, 2,181.60 um. The frozen outline is now set by the floorplan stage (b06e0d3). Margins kept
at the slow and fast corners: setup +0.087 ns of 8.333 ns after the 5% derates and 0.25 ns of
uncertainty, hold +0.056 ns after 50 ps of uncertainty, recovery +4.34 ns and removal +0.21 ns;
each is on top of the uncertainty the specification asks for, and the layout figures are
sign-off's own extraction, so no further margin is taken.

make signoff from a clean clone of b06e0d3
==========================================

With the frozen outline set by the floorplan stage, a clean clone of b06e0d3 beside the lock ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in 96 minutes:

.. code-block:: text

   PASS  goals        3 of 3 items passed
   PASS  slack        36 of 36 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  drc          3 of 3 items passed, 1686 s
   SIGNOFF PASS zenith_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: not signed off, failed: check-clocks

The project's clock check failed twice:

.. code-block:: text

   core        6586 registers  8 macro pins: arrival 1.704 to 2.343 ns, registers alone 1.704 to 2.343 ns
   FAIL core skew 0.639 ns within 0.6 ns
   utopia_tx     98 registers  1 macro pins: arrival 0.758 to 1.250 ns, registers alone 0.758 to 1.250 ns
   utopia_tx    23 port registers, mean arrival 0.947 ns, farthest u_utopia_tx_port.utopia_tx_soc$_DFF_PN0_/CLK
   FAIL utopia_tx port registers within 0.189 ns of their mean (150 ps)

The same flow on a die one site wider (1c938a6) met both, at 0.442 ns and 139 ps. The trees are
balanced against placement estimates, and the narrower die moved the result by about 0.2 ns on
the core tree and 0.5 ns of utopia_tx insertion. The cause was not analysed in this session and no
repair was tried; both misses stand in signoff/pending. Setup keeps +0.103 ns and hold +0.050 ns
at the fast corner, after the uncertainties of the specification and on sign-off's own extraction.

Clock misses of b06e0d3: cause and repair
=========================================

The two misses of the b06e0d3 run were traced on its own database, with the clock arrivals read
from its extracted layout and, for the tree stage, from a placement estimate of ``4_cts.odb`` in a
session of its own.

Core skew. The early end was the 450 registers behind the ``tx_packer`` clock gate, at 1.70 to
1.81 ns against 1.95 to 2.15 ns for most of the core. The tree stage had balanced the gate against
the core mean of that moment (2.156 ns in its log), then hung it on the middle net of the trunk with
three buffers in front. The 700 um of wire from the trunk to the gate loaded the trunk, and the mean
of the other registers moved to 2.348 ns before the next step. The branch was left 0.2 ns early in
the estimate and 0.25 ns early once extracted. Every balancing step now takes its target as a
command that is read again after each buffer (the mean of the other registers), and the gate now
hangs on the builder's root net.

utopia_tx port window. ``utopia_tx_soc`` lies 153 um from the nearest pin of its interface, so it is
balanced on its own beside the port subtree of the other 22 registers. The tree stage's log had
the subtree at 0.780 ns, equal to the register, but a new session on the saved database read it at
0.958 ns and the extracted layout at 0.947 ns. A probe in the tree stage showed the cause:

.. code-block:: text

   probe before_trim      input port_tree_utopia_tx_710/A arr 0.319 slew 0.000 net clk_utopia_tx
   probe before_trim      input clock_pad_713/A arr 0.323 slew 0.434 net clk_utopia_tx

Both pins are loads of the port net ``clk_utopia_tx``. The subtree's top buffer, connected to that
net by the stage, kept a slew of 0 in the stage's own timer, and so a delay of 0.09 ns where a new
session computes 0.27 ns. The cause inside the timer was not found. Connecting loads to a port net
in a new session, and creating new nets there, updated slews and arrivals correctly. The tree stage
therefore ends by saving ``4_2_cts.odb``, and a new script, ``clock_trim.tcl``, opens it in a session
of its own, pads every gated branch and port register that is more than 50 ps early, legalizes only
the new buffers and saves ``4_cts.odb``. On the b06e0d3 placement it gave:

.. code-block:: text

   clock gate u_tx_packer.u_stage_gate.u_cell: 1 buffers, registers at 2.443 ns against 2.360 ns
   port registers of utopia_tx: 2 buffers, 0.958 to 1.029 ns about 0.969 ns

A global-route estimate of that tree read the core at 2.124 to 2.524 ns and ``utopia_tx_soc`` 79 ps
after its port mean, before the run below.

make signoff from a clean clone of 67b6a09
==========================================

A clean clone of 67b6a09 beside the lock ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in 91 minutes. Its tree stage and trim gave the lines above to the digit. The
project's clock check passed:

.. code-block:: text

   core        6586 registers  8 macro pins: arrival 1.917 to 2.390 ns, registers alone 1.917 to 2.390 ns
   PASS core skew 0.473 ns within 0.6 ns
   utopia_tx    23 port registers, mean arrival 0.954 ns, farthest u_utopia_tx_port.utopia_tx_soc$_DFF_PN0_/CLK
   PASS utopia_tx port registers within 0.058 ns of their mean (150 ps)
   voice_tx     37 port registers, mean arrival 2.088 ns, farthest u_voice_tx_port.voice_tx_room\[1\]$_DFF_PN0_/CLK
   PASS voice_tx port registers within 0.144 ns of their mean (150 ps)

The command failed on one net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 298 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst _39543_/B1 3.181 ns (at most 2.507), ANTENNA_53/A 3.181 ns (at most 2.507)
   SIGNOFF FAIL zenith_sar (not signed off): 28 passed; failed: electrical

Net ``_10947_`` runs from a ``sg13g2_nand2_2`` at (1073.8, 839.2) to an ``sg13g2_o21ai_1`` at
(1440.5, 302.4), about 900 um. It had this shape since placement in both runs. In the b06e0d3 run
it was extracted at 0.191 pF (slow corner), and here at 0.585 pF in the routed layout before the
ECO, so the
detailed router took it about three times its global route, after the global-route repair had
passed it. The ECO now reads the nets over their slew or capacitance limit from the extracted
layout and gives each a ``sg13g2_buf_8`` beside its driver, which takes the loads farther than
150 um (4b28c0f). On the routed database of this run:

.. code-block:: text

   long net _10947_: _39542_ given a sg13g2_buf_8 for 2 of 3 loads
   long nets given a buffer: 1

.. list-table:: Routed database of the 67b6a09 run, ECO and finish again
   :header-rows: 1

   * - Check
     - ECO of 67b6a09
     - ECO with the long-net buffer
   * - sign-off ``electrical``
     - 17 of 19, 4 pins over
     - 19 of 19
   * - sign-off ``slack``
     - 36 of 36
     - 36 of 36
   * - ``make check-clocks``
     - all passed (core skew 0.473 ns)
     - all passed (core skew 0.474 ns)

The right-hand column was run with ``signoff run --only electrical,slack`` on the new final
database, not with the whole command. The voice_tx port window passes by 6 ps. Its three
registers away from the notch edge (``voice_tx_ready`` and ``voice_tx_room``) are 55 ps early
in the trim's placement estimate and 144 ps early once extracted, because the port subtree gains
more delay from extraction than the builder's leaves that drive them. The trim tried a buffer in
front of the earliest, and took it out again because it overshot in the estimate.

make signoff from a clean clone of 4b28c0f
==========================================

A clean clone of 4b28c0f beside the lock ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in 101 minutes, with the run of 67b6a09's last checks still on the machine for
its first 25. Its ``4_cts.odb`` and ``5_route.odb`` were identical to those of the run of 67b6a09
(same checksums), and the ECO buffered the same net:

.. code-block:: text

   long net _10947_: _39542_ given a sg13g2_buf_8 for 2 of 3 loads
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  drc          3 of 3 items passed, 1728 s
   SIGNOFF PASS zenith_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passed

.. list-table:: Clean-clone runs of b06e0d3 and 4b28c0f
   :header-rows: 1

   * - Figure
     - b06e0d3
     - 4b28c0f
   * - core skew / insertion (``check-clocks``)
     - 0.639 / 2.343 ns
     - 0.474 / 2.390 ns
   * - utopia_tx skew / insertion
     - 0.492 / 1.250 ns
     - 0.346 / 1.229 ns
   * - port registers from their mean, worst interface
     - 189 ps (utopia_tx)
     - 144 ps (voice_tx)
   * - setup, func, slow
     - +0.103 ns
     - +0.314 ns
   * - hold, fast
     - +0.050 ns
     - +0.074 ns
   * - worst slew / capacitance
     - 0.537 ns / 274 fF
     - 0.545 ns / 264 fF
   * - placed cells, hold delay cells
     - 47,275, 1,154
     - 47,063, 925
   * - electromigration, worst ratio
     - 0.175
     - 0.191

Setup gained 0.21 ns and the hold buffers fell by a fifth. That fits the gated branch no longer
arriving 0.25 ns early, but no path-by-path comparison was made. The margins kept are on top of the 3% setup and 50 ps
hold uncertainty of the specification and the 5% derates, on sign-off's own extraction, so no
further margin is taken. The voice_tx port window is the smallest margin of the run, 6 ps.

Release 1.1: the first gated layout
===================================

Release 1.1 gates the enable registers (*Zenith-SAR specification*, "Clock gating") and shares the
tie cells ("Tie cells"). The layout below was built in a working build from the RTL of c1b7d1c
with the flow scripts of 207887f, on 8 threads. It still holds the two gates of the voice_rx
FIFO's head and reservation count that b6aa779 took out again. ``signoff run`` was given every
check but ``lock``, ``bench``, ``coverage``, ``mutants``, ``drc``, ``lvs`` and ``record``; the bench,
coverage and mutants were run on the same RTL the same day, and DRC and LVS were not run on this
layout.

Placement grouped the 6,075 tie cells of synthesis into 1,357 (1,350 after scan stitching took
the scan outputs' ties), at most 8 pins within 80 um in width plus height each. Synthesis gave
24,006 logic cells, against 31,654 in release 1.0, since the gated flops lost their hold paths.

Gates on the tree
-----------------

The tree stage of release 1.0 balanced each gated branch one at a time, with the timer brought up
to date after every move. With 401 gates that would have taken hours, so each gate's depth is
now read once, and every gate is hung on the latest nearby tree net that does not reach it later
than the clock's mean arrival less that depth. The step was replayed on the saved database of
one trial (``4_1_cts.odb``) until the gated registers sat near the mean:

.. list-table:: Gated registers against their clock's mean, one trial database
   :header-rows: 1

   * - Rule
     - Range (ns)
     - Cause of the extremes
   * - search widened until a net within 0.15 ns was found
     - -0.35 to +1.20
     - gates hung 3 mm off, on the channel's tree
   * - nearest net that is not late, trunk included
     - -2.20 to +0.28
     - tx_packer gates hung on the core trunk
   * - the same, trunk left out
     - -0.46 to +0.38
     - copies of an overloaded net's driver that served gates 300 um apart
   * - the same, gates of an overloaded net grouped within 100 um behind copies
     - -0.72 to +0.19
     - early gates, which the trim pads

The leaf step of the tree stage had also moved nets that feed gates back to the registers' mean,
and now leaves them alone. The trim pads early gates in rounds, one buffer a gate and one timer
update a round, and takes out a buffer that left its gate farther off. On this layout it put in
780 buffers in four rounds. Several hundred gates padded one at a time had taken most of an hour.

Result
------

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rx_fifo.read_binary[3] (core) ...
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       32 of 34 items passed
           fail slew/func/typ_1p20V_25C: 650.01 ps (at most 150), u_voice_tx_port.port_vcc[1]$_DFF_PN0_/CLK;
             1726 of 6856 pins over
   PASS  power        7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... cell_area_um2=7.3522e+05 ... power_mw=28.395 ... setup_slack_ns=0.24256 hold_slack_ns=0.054424

.. list-table:: Release 1.0 against the first gated layout
   :header-rows: 1

   * - Figure
     - 1.0 (4b28c0f)
     - 1.1 layout
     - Target of 1.1
   * - power, typical corner, workload (sign-off ``power``)
     - 55.6 mW
     - 28.4 mW
     - at most 36.0 mW
   * - cell area (sign-off ``cell_area_um2``)
     - 818,683 um2
     - 735,218 um2
     - at most 760,000 um2
   * - placed cells (sign-off ``placed_cells``)
     - 47,063 (6,062 tie cells)
     - 34,804 (1,350 tie cells)
     - at most 41,000
   * - setup, func, slow / hold, fast
     - +0.314 / +0.074 ns
     - +0.243 / +0.054 ns
     - met
   * - core skew / insertion (``check-clocks``, extracted, slow)
     - 0.474 / 2.390 ns
     - 0.662 / 2.392 ns
     - 0.6 / 2.7 ns
   * - port registers from their mean, worst interface
     - 144 ps (voice_tx)
     - 108 ps (voice_tx)
     - 150 ps
   * - clock slew at register pins, typical (sign-off ``clocks``)
     - within 150 ps
     - 650 ps, 1,726 pins over
     - 150 ps

The sign-off power fell by half, 27.2 mW: 19.7 mW in the flops and 8.2 mW in the clock tree's
buffers, less 0.8 mW for the gates themselves. The tree gained 540 buffers (the trim's and the
copies'), but below each gate it stops while the enable is low. The table sums the sign-off power of each instance by group
(``flow/scripts/power_groups.tcl`` on each run's ``power/instances.tsv``, cell counts in
parentheses):

.. list-table:: Sign-off power by group, typical corner, workload run (mW)
   :header-rows: 1

   * - Group
     - 1.0 (4b28c0f)
     - 1.1 layout, free flops
     - 1.1 layout, gated flops
   * - flops of ``u_tx_packer``
     - 4.89 (1510)
     - 1.16 (235)
     - 0.12 (1275)
   * - flops of ``u_tx_buffer_pool``
     - 4.68 (990)
     - 0.43 (93)
     - 0.04 (897)
   * - flops of ``u_playout_writer``
     - 3.72 (825)
     - 1.62 (356)
     - 0.20 (469)
   * - flops of ``u_ahb_registers``
     - 3.22 (670)
     - 0.62 (151)
     - 0.01 (519)
   * - flops of ``u_playout_reader``
     - 3.19 (707)
     - 1.01 (211)
     - 0.03 (496)
   * - flops of ``u_cps_parser``
     - 1.86 (415)
     - 0.31 (63)
     - 0.36 (352)
   * - flops of ``u_channel_context``
     - 1.76 (350)
     - 1.22 (240)
     - 0.04 (110)
   * - flops of ``u_cid_lookup``
     - 1.68 (371)
     - 0.62 (135)
     - 0.03 (236)
   * - flops of ``u_voice_tx_port``
     - 1.12 (247)
     - 0.27 (56)
     - 0.20 (191)
   * - flops of ``u_playout_ring``
     - 1.11 (237)
     - 0.22 (45)
     - 0.01 (192)
   * - flops of ``u_playout_scheduler``
     - 0.87 (189)
     - 0.19 (38)
     - 0.02 (151)
   * - flops of the other 16 units
     - 1.29 (345)
     - 0.93 (244)
     - 0.06 (101)
   * - clock tree buffers
     - 25.12 (2038)
     - 16.93 (2578)
     - 
   * - clock gates
     - 0.00 (1)
     - 0.78 (401)
     - 
   * - SRAM macros
     - 0.31 (8)
     - 0.31 (8)
     - 
   * - other logic
     - 0.74 (32106)
     - 0.64 (23619)
     - 
   * - tie cells
     - 0.00 (6062)
     - 0.00 (1350)
     - 
   * - all
     - 55.55
     - 28.39
     - 

Three misses remain on this layout. The crossing is the top bit of the rx FIFO's pointers, which
synthesis keeps as one flop for the binary and the Gray count now that the pointers are gated;
e5b690e lists it with the Gray pointers, and ``crossings`` then passed 13 of 13 on this layout.
The clock slew comes from the gates that drove their 8 registers themselves: ``sg13g2_slgcp_1``
is the kit's only size, and its edge reached 650 ps at the typical corner. a1dcbc3 gives every
gated net a tree, a root buffer at least. The core skew is set by a few ungated registers at
1.73 ns (two of ``u_tx_packer.stage_begin``, ``u_channel_context.view_channel[3]``), against 1.89 ns
for the first percentile, and by the voice_rx FIFO head's gated registers at 2.39 ns, which
b6aa779 ungated. None of these fixes had been through a layout when this was written.

The worst setup path in func at the slow corner runs from a gated SRAM read register of the tx
pool to the tx packer's staging octets, through the header check's XOR tree:

.. code-block:: text

   Startpoint: u_tx_buffer_pool.u_tx_pool.read_data[52]$_DFF_P_  (clock 2.130 ns, behind
               g_read_byte[6].u_read_gate and four trim buffers)
   Endpoint:   u_tx_packer.stage5_octets[35]$_DFF_P_              (clock 10.287 ns)
   cells:      sdfrbpq_1, xnor2_1 x5, xor2_1 x2, xnor2_1, nand2_1, o21ai_1, a21oi_1 x2, a21oi_2,
               buf_8 x2
   slack:      +0.243 ns

The worst hold path at the fast corner runs from the pool's write-data register to its SRAM:

.. code-block:: text

   Startpoint: u_tx_buffer_pool.sram_data[56]$_DFF_P_  (clock 0.839 ns)
   Endpoint:   u_tx_buffer_pool.u_tx_pool.u_macro A_DIN[56]  (A_CLK 0.858 ns, channel tree)
   cells:      sdfrbpq_1, buf_4
   slack:      +0.054 ns

Tree stage with a tree under every gate
---------------------------------------

A layout of 70ea681 (every gated net built by the tree builder, early registers padded in the
trim) was started in a working build. Its tree stage was stopped after more than an hour in the
leaf step, before routing, so it gave no sign-off figures. The
gate step was replayed on that build's ``4_1_cts.odb`` with the same scripts, and the leaves were
counted afterwards in a new session:

.. code-block:: text

   clock gates: 399 hung, 240 copies for fanout, registers from -1.169 to 0.274 ns off their clock's mean
   clk_core target 2.459515836858006 leaf nets 304 off 157: -0.35 -0.35 -0.35 -0.34 ...

Half of the leaves of ungated registers stood 0.3 ns or more from the clock's mean once the gates
were hung, most of them ahead of it. The likely cause, not traced leaf by leaf, is the copies that
take the gates off overloaded nets: they load the upper levels, the registers below those levels
come later, and the mean moves with them. The leaf
step then balances each of the 157 leaves on its own, with the timer brought up to date several
times a leaf, about 25 seconds each. The gates should be hung where they no longer move the
registers that they are balanced against: after the leaves, or on a level of the tree kept for
them. That change was not made in this work.

A choice that prefers nets with fewer than 8 loads for the gates was replayed on the same
database and made it worse: 249 copies and 183 of the 304 leaves 0.2 ns or more off the mean,
against 240 and 157. It was not kept.

Gate trees
----------

The tree stage of 25491e8 splits the gates of typical depth by place into regions and gives each
region a small tree of its own, hung as one branch at the mean arrival of the clock's ungated
registers (doc/plan.rst, *Clock gating*). Its gate step was first replayed, with regions of 48
gates, on the ``4_1_cts.odb`` of the 70ea681 build above, with the rest of the tree stage after
it, then the trim session, and then ``check-clocks`` on parasitics estimated from the placement
(working build; not extracted, so only a guide):

.. code-block:: text

   gate tree 8 of clk_core: 47 gates, 699 registers 1.451 ns below its top, on clock_trunk_010382, at 2.305 ns against 2.187 ns
   gate tree 10 of clk_utopia_tx: 5 gates, 29 registers 0.975 ns below its top, on clk_utopia_tx, at 1.060 ns against 0.724 ns
   clock gates: 384 on 10 gate trees, 15 hung on their own, 1 copies for fanout, registers from -0.285 to 0.342 ns off their clock's mean
   leaves of clk_core: 3 off the mean 2.258 ns: 0.16 0.17 0.18
   clock gates: 140 buffers in all, registers from -0.066 to 0.457 ns off their clock's mean   (trim)
   FAIL core skew 0.761 ns within 0.6 ns
   FAIL voice_rx port registers within 0.170 ns of their mean (150 ps)
   FAIL voice_tx port registers within 0.151 ns of their mean (150 ps)

The gate trees took one copy of a tree buffer where single gates had taken 240, and 3 of the
core's leaves stood off the mean where 157 had; the gate step took 8 minutes. The core skew came
from gated registers that arrived late: the deepest region's tree (1.45 ns) found no net early
enough, and the two small trees of the utopia clocks were deeper than those clocks' own
registers. The stage of 25491e8 therefore takes regions of 24, hangs a region of 8 gates or
fewer gate by gate, and takes a gate that comes more than the leaf window late off its tree.
Replayed on the same database (it also needed a fallback, the earliest net, for a utopia_rx gate
with no net early enough):

.. code-block:: text

   gate tree 16 of clk_core: 24 gates, 245 registers 1.318 ns below its top, on clock_trunk_010382, at 2.336 ns against 2.350 ns
   clock gates late on their gate trees: 27
   clock gates: 349 on 16 gate trees, 50 hung on their own, 18 copies for fanout, registers from -0.345 to 0.269 ns off their clock's mean
   leaves of clk_core: 3 off the mean 2.408 ns: 0.17 0.17 0.18

While the 16 trees were hung, the mean of the ungated core registers moved from 2.077 to 2.350 ns,
since each tree hung on the trunk's tap loads it; trees hung early in the step then end early
(the trim pads them), and trees hung on another tree's buffers delay that tree. A variant that
kept the gate trees' nets free of other loads was replayed as well and was stopped in its gate
step: once the tap and its first branch held 8 loads each, the last four trees found no early net
with room and came 0.2 to 0.54 ns late. It was not kept.

make signoff from a clean clone of 25491e8
------------------------------------------

A clean clone of 25491e8 (the gate trees above) beside the lock ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in 114 minutes. Its tree stage repeated the replay's
figures to the digit. The command gave SIGNOFF FAIL on ``clocks`` alone (28 checks passed, among
them ``lock``, ``slack``, ``drc`` with no violation, ``lvs``, ``equiv``, ``gatesim``,
``crossings``, ``power`` and ``goals``):

.. code-block:: text

   FAIL  clocks       32 of 34 items passed, 531 s
         fail slew/func/typ_1p20V_25C: 213.5 ps (at most 150), u_playout_writer.pack_second[13]$_DFF_P_/CLK; 17 of 6856 pins over
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL zenith_sar (not signed off): 28 passed; failed: clocks

and of the own checks, ``check-clocks`` failed on the extracted layout:

.. code-block:: text

   core        6586 registers  8 macro pins: arrival 1.760 to 2.915 ns, registers alone 1.760 to 2.915 ns
   FAIL core skew 1.155 ns within 0.6 ns
   FAIL core insertion delay 2.915 ns within 2.7 ns
   FAIL voice_tx port registers within 0.350 ns of their mean (150 ps)

The trim session's own estimate on the same tree had read the core registers from 2.142 to 2.650
ns. Once extracted, the ungated registers of the builder's tree came earlier (722 of 6,586 before
2.0 ns) and the gate trees later: the 102 registers after 2.6 ns all hang below gate trees, the
latest (2.915 ns) below the read gates of the playout ring's third bank, with four buffers of a
gate tree above each gate. Those trees have wires of several hundred um on each upper level, which the estimate
on Metal4 read too short. The slew misses were the 25 registers of one gate's builder tree, whose
leaves the builder had left 600 to 740 um from their buffer; 44ef05a gives such a register a leaf
buffer of its own, and the placement estimate of that tree then had no register clock pin over
150 ps at the typical corner (worst 111 ps).

The other figures of this run: 25.0 mW (typical corner, workload), cell area 752,648 um2, 35,484
placed cells, setup +0.328 ns (func, slow), hold +0.052 ns (fast), no DRC violation, LVS clean,
EM 0.218 of the limit. A clean clone of 44ef05a stopped in the global route stage, in the
incremental route after ``repair_design`` (GRT-0232, congestion too high; its first route had
ended with no overflow after 13 of its 30 extra passes); c1948d4 then routes every net again when
an incremental route stops.

Worst paths of that run, from sign-off's own reports (``timing/func/slow_1p08V_125C/setup.rpt``
and ``timing/func/fast_1p32V_m40C/hold.rpt`` of the run's folder; the cells of the data path,
without the clock tree):

.. code-block:: text

   setup, func, slow:  u_tx_buffer_pool.u_tx_pool.read_data[52]$_DFF_P_ -> u_tx_packer.stage5_octets[33]$_DFF_P_
                       arrival 9.320 ns, required 9.648 ns, slack +0.328 ns
                       cells: sdfrbpq_1, xnor2_1 x5, xor2_1, a21oi_1 x3, a21oi_2, buf_8, sdfrbpq_1
   hold, func, fast:   u_tx_buffer_pool.sram_data[21]$_DFF_P_ -> u_tx_buffer_pool.u_tx_pool.u_macro/A_DIN[21]
                       arrival 1.255 ns, required 1.203 ns, slack +0.052 ns
                       cells: sdfrbpq_1, dlygate4sd3_1 (an ECO hold buffer), buf_4, RM_IHPSG13_1P_512x64_c2_bm_bist

The setup path is the tx packer's header CRC over a word read from the buffer pool, launched by a
gated read-data register; the hold path is the pool SRAM's write data, whose capture edge comes
at the SRAM's own clock pin on the channel tree.

Sign-off power of that run by group (``flow/scripts/power_groups.tcl`` on the run's
``power/instances.tsv``; cell counts in parentheses; typical corner, workload run):

.. list-table:: Sign-off power by group, typical corner, workload run (mW)
   :header-rows: 1

   * - Group
     - 1.0 (4b28c0f)
     - clean clone of 25491e8
   * - flops, ungated
     - 29.4 (6,856, all sequential power)
     - 8.67 (1,878)
   * - flops, gated
     - (none)
     - 1.12 (4,978)
   * - clock gates
     - (one gate)
     - 0.76 (399)
   * - clock tree buffers
     - 25.1 (clock network)
     - 13.50 (2,945)
   * - other logic
     - 0.7 (combinational)
     - 0.65 (23,941)
   * - SRAM macros (an estimate, from the kit's Liberty)
     - 0.3
     - 0.31 (8)
   * - tie cells
     - 0 (6,062)
     - 0 (1,343)
   * - total (sign-off ``power_mw``)
     - 55.6
     - 25.0

The 1.0 column is sign-off's own split of that run (sequential, clock network, combinational,
macros), which the group sums follow only roughly; the per-unit table of the first gated layout
above gives the flops unit by unit.

The gate trees were dropped again in 20f2245, for the gates hung one by one on the register tree,
as in the first gated layout, whose gated registers ended at 2.392 ns once extracted. The leaves
that the gates' copies leave early are padded in rounds, so that the leaf step no longer takes an
hour.
