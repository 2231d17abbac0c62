================
Hand-off views
================

The views were written and read back from the final database of the clean-checkout run of
b6bfbd5 (``6_final.odb``, ``6_final.v``, ``6_final_slow.spef``, ``6_final_fast.spef``,
``6_final_abstract.lef`` and ``6_final.gds`` of that run, left unchanged). The sign-off figures
quoted below are the ``slack`` check of ``signoff run`` on that database, from its
``report.json``. No sign-off run was made for this record. Every session ran with 2 threads and
one corner loaded.

SDC views
=========

``flow/scripts/sdc_views.tcl`` writes ``zenith_sar_func.sdc`` and ``zenith_sar_shift.sdc`` from
the final database with the trees propagated. It reads the mode's SDC as sign-off does
(``clock_tree_built`` set, ``scan_en`` held at 0 in func) and writes it back with
``write_sdc``, so the view needs neither the flow's variables nor ``/opt/signoff/sdc.tcl``.
``make views`` runs it four times: func and shift, each at slow and then at fast.

Port budgets that count from the mean clock arrival become ``-reference_pin`` delays. Sign-off
takes the register nearest the mean at each corner, and these registers differ between corners
(for core, the slow pick is 9.8 ps from the mean at fast, and the fast pick 39.5 ps from it at
slow). Each session therefore writes the latency of every register against its clock's mean,
and the fast session takes for each clock the register that stays closest to sign-off's pick at
both corners. The view lists the pins and their offsets in its first lines.

``write_sdc`` drops comments and merges exceptions (the five ``set_false_path -hold`` of the
reset ports become one). While the source SDC is read, every exception and case analysis is
recorded with the comment block right above it, and each written exception gets the comments of
all source lines that it covers. A written exception without one stops the session. With the
comment above the ``scan_out`` false path removed from a scratch copy of the constraints, the
session stopped with

.. code-block:: text

   no reason found for: set_false_path\
   [ERROR FLW-0020] func: 1 exceptions without a comment right above them in the source SDC

and wrote no view. A fast session whose slow latency table was older than the database stopped
with ``FLW-0021``.

Agreement with sign-off
-----------------------

Each view was read alone in a fresh OpenSTA 3.1.0 session with the final netlist, one SPEF and
the Liberty files of the flow (the platform's ``sg13g2_stdcell_slow_1p08V_125C.lib`` or
``sg13g2_stdcell_fast_1p32V_m40C.lib`` and the four SRAM files of
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib`` at ``slow_1p08V_125C`` or ``fast_1p32V_m55C``,
the same files as sign-off). The flow writes no typical SPEF, so the typical rows use sign-off's
own typical extraction. ``view_timing.tcl`` was:

.. code-block:: tcl

   set corner $::env(CORNER)
   set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
   set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
   read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
   foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
     read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
   }
   read_verilog $::env(NETLIST)
   link_design zenith_sar
   read_sdc $::env(VIEW)
   read_spef $::env(SPEF)
   check_setup -verbose
   puts [format "VIEW %s %s setup %.6f hold %.6f" $::env(MODE) $corner \
     [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

run as ``MODE=func CORNER=slow NETLIST=6_final.v SPEF=6_final_slow.spef
VIEW=zenith_sar_func.sdc sta -no_init -exit -threads 2 view_timing.tcl`` for each mode and
corner. No session printed a warning, and ``check_setup`` reported nothing.

The views from the flow's SPEF files agree within 3 ps at slow and typical, and miss at fast:

.. code-block:: text

   VIEW func slow setup 0.064500 hold 0.137849
   VIEW func fast setup 3.542805 hold 0.027744
   VIEW shift fast setup 25.259806 hold 0.027739

``6_final_fast.spef`` carries 0.786 times the nominal capacitance instead of 0.88 times. The
first net of each file reads 0.00267907 pF in sign-off's nominal extraction, 0.00300056 in
``6_final_slow.spef`` (1.12 times) and 0.00210498 in ``6_final_fast.spef`` (0.88 / 1.12 times).
``adjust_rc`` scales against the factor of its previous call, and ``finish.tcl`` (like
``extract.tcl``) extracts again for the fast corner after the slow call of 1.12. A scratch
session that extracted once and called ``adjust_rc`` with 1.12 and then 0.88 wrote a slow SPEF
identical to the flow's and a fast one at 0.00235758 pF (0.88 times). The views were written
again with that fast SPEF (same database and scripts), and every row is then within 3 ps.

.. list-table:: Worst setup slack
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off (ns)
     - View, flow SPEF (ns)
     - Difference (ps)
     - View, fast SPEF at 0.88 (ns)
     - Difference (ps)
   * - func
     - slow
     - 0.064502
     - 0.064500
     - 0.0
     - 0.064500
     - 0.0
   * - func
     - typical
     - 2.533085
     - 2.530379
     - -2.7
     - 2.530079
     - -3.0
   * - func
     - fast
     - 3.485020
     - 3.542805
     - +57.8
     - 3.486052
     - +1.0
   * - shift
     - slow
     - 22.557600
     - 22.556954
     - -0.6
     - 22.556830
     - -0.8
   * - shift
     - typical
     - 24.250085
     - 24.247378
     - -2.7
     - 24.247080
     - -3.0
   * - shift
     - fast
     - 25.202016
     - 25.259806
     - +57.8
     - 25.203051
     - +1.0

.. list-table:: Worst hold slack
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off (ns)
     - View, flow SPEF (ns)
     - Difference (ps)
     - View, fast SPEF at 0.88 (ns)
     - Difference (ps)
   * - func
     - slow
     - 0.137849
     - 0.137849
     - 0.0
     - 0.137849
     - 0.0
   * - func
     - typical
     - 0.072575
     - 0.072575
     - 0.0
     - 0.072575
     - 0.0
   * - func
     - fast
     - 0.041972
     - 0.027744
     - -14.2
     - 0.041972
     - 0.0
   * - shift
     - slow
     - 0.137819
     - 0.137818
     - 0.0
     - 0.137818
     - 0.0
   * - shift
     - typical
     - 0.086141
     - 0.086141
     - 0.0
     - 0.086141
     - 0.0
   * - shift
     - fast
     - 0.048502
     - 0.027739
     - -20.8
     - 0.048502
     - 0.0

The remaining 3 ps at typical is on ``voice_rx_ready``, whose budget counts from the core
reference pin: the view's pin is chosen at slow and fast, and sits 3 ps from sign-off's pick at
typical. The fast rows meet the 5 ps only once the fast SPEF is extracted at 0.88. That fix was
made afterwards in ``finish.tcl`` and ``extract.tcl`` (761fdf8), which now extract once and scale
to 1.12 and 0.88 from nominal.

Views of the signing run of b06e0d3
-----------------------------------

The same ``view_timing.tcl`` was run again, unchanged, on the views that ``make signoff`` wrote in
the clean-checkout run of b06e0d3 (``zenith_sar.v``, ``zenith_sar_func.sdc``,
``zenith_sar_shift.sdc`` and the two SPEF views of that run, with sign-off's own typical SPEF of
the same run). The sign-off figures are from that run's ``report.json``. Every row agrees within
1 ps.

.. list-table:: Worst slack of the views against sign-off, run of b06e0d3
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off (ns)
     - Setup, view (ns)
     - Hold, sign-off (ns)
     - Hold, view (ns)
   * - func
     - slow
     - 0.102632
     - 0.102629
     - 0.171148
     - 0.171149
   * - func
     - typical
     - 2.659803
     - 2.659120
     - 0.121359
     - 0.121359
   * - func
     - fast
     - 3.566467
     - 3.566881
     - 0.049933
     - 0.049933
   * - shift
     - slow
     - 22.775476
     - 22.774862
     - 0.171194
     - 0.171195
   * - shift
     - typical
     - 24.376803
     - 24.376120
     - 0.121277
     - 0.121277
   * - shift
     - fast
     - 25.283470
     - 25.283882
     - 0.049922
     - 0.049922

Views of the signing run of 4b28c0f
-----------------------------------

The same sessions were run on the views of the clean-checkout run of 4b28c0f, against that
run's ``report.json``. Every row agrees within 2 ps.

.. list-table:: Worst slack of the views against sign-off, run of 4b28c0f
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off (ns)
     - Setup, view (ns)
     - Hold, sign-off (ns)
     - Hold, view (ns)
   * - func
     - slow
     - 0.313748
     - 0.313745
     - 0.179373
     - 0.179374
   * - func
     - typical
     - 2.611086
     - 2.611122
     - 0.117752
     - 0.117752
   * - func
     - fast
     - 3.538621
     - 3.539157
     - 0.074441
     - 0.074441
   * - shift
     - slow
     - 22.690671
     - 22.689904
     - 0.179340
     - 0.179341
   * - shift
     - typical
     - 24.328086
     - 24.328122
     - 0.117718
     - 0.117718
   * - shift
     - fast
     - 25.255623
     - 25.256161
     - 0.074469
     - 0.074468

Liberty views
=============

``views.tcl`` was unchanged. Its two sessions on the same database wrote Liberty files with the
same lines as the run's own, in a different order of some timing groups. Each was read back with
``read_liberty`` in OpenSTA, instantiated in a one-cell top, and timed against the flat netlist
with its SPEF of the same corner under the same boundary constraints: ``clk_core`` at 8.333 ns,
0 ns input and output delay, 20 fF on the output, ``scan_en`` and ``scan_mode`` at 0, no
uncertainty, no derates, clocks propagated on both sides.

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
     - Corner
     - Model (ns)
     - Flat (ns)
     - Difference (ps)
   * - ``voice_rx_ready`` to ``u_playout_reader.fifo_used[3]``
     - setup slack
     - slow
     - 6.3603
     - 6.3603
     - 0.0
   * - ``voice_rx_ready`` to ``u_playout_reader.voice_rx_valid``
     - hold slack
     - slow
     - -1.2022
     - -1.2022
     - 0.0
   * - ``clk_core`` to ``voice_rx_valid``
     - late arrival
     - slow
     - 2.5429
     - 2.4512
     - +91.7
   * - ``clk_core`` to ``voice_rx_valid``
     - early arrival
     - slow
     - 2.5154
     - 2.4338
     - +81.6
   * - ``voice_rx_ready`` to ``u_playout_reader.fifo_used[3]``
     - setup slack
     - fast
     - 7.7035
     - 7.7035
     - 0.0
   * - ``voice_rx_ready`` to ``u_playout_reader.voice_rx_valid``
     - hold slack
     - fast
     - -0.5135
     - -0.5135
     - 0.0
   * - ``clk_core`` to ``voice_rx_valid``
     - late arrival
     - fast
     - 1.0435
     - 1.0053
     - +38.2
   * - ``clk_core`` to ``voice_rx_valid``
     - early arrival
     - fast
     - 1.0320
     - 0.9984
     - +33.6
   * - ``clk_core`` through ``u_tx_buffer_pool.u_tx_pool.u_macro`` (``A_CLK`` to ``A_DOUT[7]``)
       to ``u_tx_buffer_pool.u_tx_pool.read_data[7]``
     - setup slack, func view
     - slow
     - no arc
     - 0.6078
     -
   * - worst path from an SRAM read (``u_tx_pool`` to ``read_data[63]``)
     - setup slack, func view
     - fast
     - no arc
     - 5.3431
     -

The input checks agree exactly: the model holds, for each input, the worst register behind it,
with the clock latency of that register. The clock-to-output arcs are later than the flat path
by about one clock-port driver. With ``sg13g2_buf_2`` driving ``clk_core`` in the flat run the
late arrival is 2.5477 ns at slow and 1.0400 ns at fast, within 5 ps of the model, although
``views.tcl`` reads the constraints without ``set_driving_cell`` and the model's input checks
show no driver. A chip that drives ``clk_core`` from its own tree therefore counts a driver twice
on the block outputs. That is pessimistic for setup and optimistic for hold by 82 ps at slow and
34 ps at fast on this port. The model has one clock-to-output table per edge, so the early
arrival is also not the flat early arrival. The 5% OCV derates are not in the model. With them the
flat figures are 6.0932 and 7.6019 ns (setup slack) and 2.3121 and 0.9484 ns (early output
arrival) at slow and fast.

A path from the clock through an SRAM read ends on a register inside the block, so the model has
no arc for it. The model covers only arcs from and to ports, and assumes the internal paths met
at sign-off. The SRAM macros enter the model only through the clock latency of the registers at
the ports.

The model must be read with propagated clocks. With ideal clocks OpenSTA takes the block's
``min_clock_tree_path`` and ``max_clock_tree_path`` (1.625 and 2.144 ns for ``clk_core`` at
slow) off the checks, and gave 4.7353 ns setup slack and 0.9414 ns hold slack on the input
above instead of 6.3603 and -1.2022.

LEF view
========

``zenith_sar.lef`` (44,108 bytes) was parsed by a scratch script that takes the outline from the
``DIEAREA`` of ``6_final.def`` and classifies each pin rectangle by the edge it touches.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Outline and size
     - 2,181.12 x 1,557.36 um, notch corner at (1,526.88, 933.66)
   * - ``clk_*``, ``rst_*``, ``utopia_*``, ``scan_*`` on the west edge
     - 86 of 86, Metal3
   * - ``ahb_*`` on the south edge
     - 87 of 87, Metal2
   * - ``voice_rx_*`` on the south-facing notch edge
     - 35 of 35, Metal2, in the interface order west to east
   * - ``voice_tx_*`` and ``voice_tx_room`` on the west-facing notch edge
     - 37 of 37, Metal3, in the interface order south to north
   * - Supply pins
     - VDD and VSS, 43 rectangles each, all on TopMetal1
   * - Obstructions
     - the L polygon of the die on Metal1 to Metal5 and TopMetal1, none on TopMetal2

Nothing needed fixing, and ``finish.tcl`` is unchanged. The same script on a copy with
``ahb_hsel`` moved to the west edge and a TopMetal2 obstruction added reported
``WRONG EDGE ahb_hsel {'west'} expected south``, ``OBS on TopMetal2`` and ``RESULT FAIL 2``.

The obstruction on TopMetal1 covers the supply pins too. In a scratch OpenROAD top with the
block placed and ``pdngen`` drawing TopMetal2 stripes with ``add_pdn_connect -layers {TopMetal2
TopMetal1}`` on a macro grid, 1,920 TopVia2 vias were placed on the block's pins both with and
without the TopMetal1 obstruction, so it does not stop the chip's grid from joining them. The
integration notes name obstructions on Metal1 to Metal5 only, and should add TopMetal1.

GDS, netlist and SPEF views
===========================

The GDS, netlist and SPEF views are byte-identical copies of ``6_final.gds``, ``6_final.v`` and
the two ``6_final_*.spef`` files (``cmp``).

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``zenith_sar.gds``
     - KLayout 0.30.8 Python module (``klayout.db``)
     - one top cell ``zenith_sar``, bounding box 2,181.12 x 1,557.36 um. The SRAM cells are
       present with their layouts (4 x 512x64, 1 x 256x32, 1 x 64x64, 2 x 256x16 placed, 2 to
       16 million shapes in each cell's hierarchy)
   * - ``zenith_sar.v``
     - OpenSTA ``read_verilog``, ``link_design``
     - 46,346 instances, 46,731 nets, 245 ports, linked without warnings
   * - ``zenith_sar_slow.spef``, ``zenith_sar_fast.spef``
     - OpenSTA ``read_spef`` on that netlist
     - no warnings. ``report_parasitic_annotation`` lists 52 unannotated drivers, and none of
       them has a load (unused SRAM outputs, clock buffer outputs without sinks, one unused
       input)

Not checked
===========

The fast SPEF was not corrected in the flow, so the fast Liberty view still comes from the
lower capacitance, and ``make views`` was not run on a rebuilt database. The SDC views were
read in OpenSTA only. The abstract was tried in a scratch top for the supply connection only,
and not routed against.
