==========
Runs table
==========

One row for each run that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) and hold at the fast corner, with the 5% derates and the 3% setup
uncertainty of the constraints, scan flops and clock gates in, ideal clocks before the tree.
Area is the standard-cell area after the stage, without the macros (815,428 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - func WNS / TNS (ns)
     - shift WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Trial synthesis, 4/3/2 VCCs (:doc:`trial_synthesis`)
     - c748af6
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 35,128 / 32,300 / 29,406 logic
     - not recorded
   * - First placement, no setup repair (:doc:`placement`)
     - 7f8e693 RTL, 8b84234 flow
     - placement
     - -9.229 / -6986.6
     - +21.488
     - -0.177
     - not run
     - not run
     - 39,406 placed
     - 643,550
   * - Placement with setup repair, clean clone (:doc:`placement`)
     - 0b55779
     - placement
     - -5.695 / -3845.0
     - +23.275
     - -0.170
     - not run
     - not run
     - 39,629 placed
     - not recorded
   * - Placement after the first RTL timing round (:doc:`placement`)
     - 113003c
     - placement
     - -3.658 / -393.8
     - +21.631
     - -0.253
     - not run
     - not run
     - 42,553 placed
     - not recorded
   * - Placement after the second RTL timing round, clean clone (:doc:`placement`)
     - 3cd487f
     - placement
     - -0.511 / -22.2
     - +21.898
     - -0.250
     - not run
     - not run
     - 42,756 placed
     - 693,525 (at synthesis)
   * - Placement with the repair in the func reading, clean clone (:doc:`placement`)
     - 01a25be
     - placement
     - +0.129 / 0.0
     - +21.898
     - -0.250
     - not run
     - not run
     - 42,701 placed
     - 693,525 (at synthesis)
   * - Placement, FIFOs in the west arm (:doc:`back_end`)
     - 9f7484a
     - placement
     - +0.123 / 0.0
     - +22.669
     - -0.242
     - not run
     - not run
     - 45,676 placed
     - 731,514 (global placement)
   * - Trial global route of that placement, no repair (:doc:`back_end`)
     - 9f7484a
     - global route
     - not timed
     - not timed
     - not timed
     - 0 (was 292)
     - not run
     - not recorded
     - not recorded
   * - Global route with hold repair, stopped after 25 min (:doc:`back_end`)
     - 9f7484a with the stage changes of 445f67e in progress
     - global route
     - +0.127 at global-route estimates
     - not timed
     - -0.335, repair not finished
     - 0
     - not run
     - not recorded
     - not recorded
   * - Detailed route, no ECO, whole sign-off run (:doc:`back_end`)
     - 9f7484a with the stage changes of 445f67e in progress
     - GDS, sign-off
     - -1.838 / 144 endpoints (sign-off)
     - met (sign-off)
     - -0.260 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 46,309 placed
     - 798,040 (sign-off)
   * - Hold ECO on the routed layout, sign-off run1 (:doc:`back_end`)
     - 9f7484a with the stage changes of 445f67e in progress
     - GDS, sign-off
     - -1.457 / 80 endpoints (sign-off)
     - met (sign-off)
     - -0.005 (sign-off, fast)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - Trial tree with the channel subtree, global route (:doc:`back_end`)
     - 872d6ae
     - global route
     - +0.18 (flow reading)
     - not timed
     - -0.18 (flow reading)
     - 0
     - not run
     - not recorded
     - not recorded
   * - make signoff, clean checkout (:doc:`back_end`)
     - b6bfbd5
     - GDS, sign-off
     - +0.065 / 0.0 (sign-off)
     - +22.558 (sign-off)
     - +0.042 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 46,338 placed
     - 804,349 (sign-off)
   * - Trial hand repair of slew and capacitance in the ECO (:doc:`back_end`)
     - b6bfbd5 with a trial ECO
     - GDS, timing checks
     - +0.117 (sign-off)
     - not timed
     - -0.088 (sign-off, slow), 4 endpoints
     - 0
     - not run
     - not recorded
     - not recorded
   * - Trial hand repair ahead of the hold repair (:doc:`back_end`)
     - b6bfbd5 with a trial ECO
     - GDS, timing checks
     - +0.094 (sign-off)
     - not timed
     - -0.059 (sign-off, slow), 3 endpoints
     - 0
     - not run
     - not recorded
     - not recorded
   * - Write registers at every macro, calibrated estimates, fabric tree fix (:doc:`back_end`)
     - b6bfbd5 netlist with the flow of 71d2fb4 to 11be726 in trial
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - overflow, not converging
     - not run
     - not recorded
     - not recorded
   * - Gap between the upper macros 250 um (:doc:`back_end`)
     - 3272073 RTL, trial floorplan
     - global route, failed
     - not timed
     - not timed
     - not timed
     - 287
     - not run
     - not recorded
     - not recorded
   * - Working build (:doc:`back_end`)
     - 11be726
     - GDS, timing checks
     - +0.039 (sign-off)
     - +22.616 (sign-off)
     - -0.009 (sign-off, fast), 1 endpoint
     - 0
     - not run
     - not recorded
     - 813,746 at global route (flow)
   * - make signoff, clean clone beside the lock (:doc:`back_end`)
     - 1c938a6
     - GDS, sign-off
     - +0.087 / 0.0 (sign-off)
     - +22.616 (sign-off)
     - +0.056 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 46,926 placed
     - 816,103 (sign-off)
   * - make signoff, clean clone beside the lock, frozen outline set (:doc:`back_end`)
     - b06e0d3
     - GDS, sign-off
     - +0.103 / 0.0 (sign-off)
     - +22.775 (sign-off)
     - +0.050 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 47,275 placed
     - 822,268 (sign-off)
   * - make signoff, clean clone beside the lock, tree trimmed in a session of its own (:doc:`back_end`)
     - 67b6a09
     - GDS, sign-off (electrical failed on one detoured net)
     - +0.312 / 0.0 (sign-off)
     - +22.690 (sign-off)
     - +0.076 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 47,062 placed
     - 818,648 (sign-off)
   * - make signoff, clean clone beside the lock, ECO buffers long nets (:doc:`back_end`)
     - 4b28c0f
     - GDS, sign-off (SIGNOFF PASS, every own check passed)
     - +0.314 / 0.0 (sign-off)
     - +22.691 (sign-off)
     - +0.074 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 47,063 placed
     - 818,683 (sign-off)
   * - First gated layout, working build, sign-off without DRC and LVS (:doc:`back_end`)
     - RTL c1b7d1c, flow 207887f
     - GDS, sign-off (crossings and clock slew failed, 28.4 mW)
     - +0.243 / 0.0 (sign-off)
     - +22.741 (sign-off)
     - +0.054 (sign-off, fast)
     - 0
     - not run
     - 34,804 placed
     - 735,218 (sign-off)
   * - Replays of the gate step with gate trees, regions of 48 and 24 gates, on the tree database of 70ea681 (:doc:`back_end`)
     - 25491e8 (working copy)
     - tree stage and trim, placement estimate
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - not measured
   * - make signoff, clean clone beside the lock, gate trees (:doc:`back_end`)
     - 25491e8
     - GDS, sign-off (clocks failed: slew at register pins 213.5 ps; core skew 1.155 ns in ``check-clocks``)
     - +0.328 / 0.0 (sign-off)
     - +22.612 (sign-off)
     - +0.052 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,484 placed
     - 752,648 (sign-off)
   * - make signoff, clean clone beside the lock, far registers below gates buffered (:doc:`back_end`)
     - 44ef05a
     - global route (stopped: GRT-0232 in the reroute of ``repair_design``)
     - not timed
     - not timed
     - not timed
     - 0 in the first route
     - not run
     - not counted
     - not measured
   * - make signoff, clean clone beside the lock, gates one by one, early leaves padded (:doc:`back_end`)
     - 20f2245
     - detailed route and extraction (``check-clocks``: core skew 1.126 ns); stopped in the ECO, on a long net's name
     - not timed at sign-off
     - not timed at sign-off
     - -0.26 at global route, before the ECO's hold repair
     - 0
     - not run
     - not counted
     - not measured
   * - make signoff, clean clone beside the lock, tree of 20f2245 with the route and ECO fixes (:doc:`back_end`)
     - c7d0b5c
     - GDS, sign-off (failed: parasitics on one tie net, setup, capacitance at one pin, cell area goal; ``check-clocks``: core skew 1.063 ns)
     - -0.103 / -0.103 (sign-off)
     - +22.788 (sign-off)
     - +0.072 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 37,416 placed
     - 782,872 (sign-off)
   * - Gates on a tree of the builder's own, from the trunk's tap, fork buffer kept; routed with a scratch global route that let one gcell's overflow stand and ran no repairs (:doc:`back_end`)
     - 05b1353 without its last two changes (working copy)
     - detailed route and extraction (``check-clocks``: core skew 0.877 ns, insertion 2.782 ns)
     - not timed
     - not timed
     - not timed
     - 1 (one gcell)
     - not run
     - not counted
     - not measured
   * - Gates on a tree of the builder's own, fork buffer taken out, late gates hung again in the trim; the flow's own stages from the placed database of 20f2245 (:doc:`back_end`)
     - 05b1353 (working copy)
     - detailed route and extraction (``check-clocks``: core skew 0.644 ns, insertion 2.564 ns, every port window met)
     - +0.19 at global route
     - not timed
     - -0.07 at global route, before the ECO's hold repair
     - 0
     - 0 router violations
     - not counted
     - 740,646 (after global route)
   * - Clock ECO trial on the routed database of the row above: 29 late gates moved at once, from extracted arrivals (:doc:`back_end`)
     - 05b1353 with a copy of the ECO stage, not kept
     - ECO and extraction (``check-clocks``: core skew 0.711 ns)
     - not timed
     - not timed
     - not timed
     - not run
     - 0 router violations
     - not counted
     - not measured
   * - make signoff, clean clone beside the lock, gates on a tree of the builder's own; release 1.1 (:doc:`back_end`)
     - 05b1353
     - GDS, SIGNOFF PASS (``check-clocks``: core skew 0.635 ns missed)
     - +0.143 / 0.0 (sign-off)
     - +22.096 (sign-off)
     - +0.068 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,231 placed
     - 748,540 (sign-off)
   * - make signoff, clean clone beside the lock, the repairs of release 1.1's RTL and the outline at 53% again; release 1.2 (:doc:`back_end`, :doc:`repairs`)
     - 112dcc7
     - GDS, SIGNOFF PASS (``check-clocks``: core skew 0.736 ns missed)
     - +0.267 / 0.0 (sign-off)
     - +22.584 (sign-off)
     - +0.050 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,404 placed
     - 755,380 (sign-off)
   * - make signoff, clean clone beside the lock, the receive mend of release 1.3 without a clock ECO (:doc:`back_end`)
     - e53733b
     - GDS, SIGNOFF FAIL (goal ``cell_area_um2``); ``check-clocks``: core skew 0.780 ns and insertion 2.825 ns missed
     - +0.006 / 0.0 (sign-off)
     - +22.529 (sign-off)
     - +0.045 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,946 placed
     - 762,309 (sign-off)
   * - make signoff, clean clone beside the lock, with the clock ECO; release 1.3 (:doc:`back_end`)
     - 98b5e6f
     - GDS, SIGNOFF FAIL (goal ``cell_area_um2`` alone); every own check passed, core skew 0.576 ns
     - +0.059 / 0.0 (sign-off)
     - +22.539 (sign-off)
     - +0.046 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,893 placed
     - 761,785 (sign-off)
   * - The same checkout at a9ce0bf from the hold ECO on, with a down-sizing step ahead of the hold repair (:doc:`back_end`)
     - a9ce0bf
     - final database, stopped before sign-off
     - -0.203 / -0.203 (final stage)
     - not timed
     - +0.041 (final stage, fast)
     - 0
     - 0 (router)
     - not counted
     - 753,571 (final stage, design area less the macros)
   * - The same checkout at 0e0c751, make signoff again from the hold ECO on, with the goal in the pending list (:doc:`back_end`)
     - 0e0c751
     - GDS, SIGNOFF OPEN (goal ``cell_area_um2`` pending); every own check passed, core skew 0.576 ns
     - +0.059 / 0.0 (sign-off)
     - +22.539 (sign-off)
     - +0.046 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,893 placed
     - 761,785 (sign-off)
   * - make signoff, clean clone beside the lock, the receive mend of 90e7504 with the scan order in the tree stage (:doc:`back_end`)
     - 0fec22f
     - tree stage, stopped by EST-0104 after the scan order
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not counted
     - not measured
   * - The clean clone of 90e7504, its tree stage kept and its checkout brought to 898c2b6, make signoff from the scan order stage on (:doc:`back_end`)
     - 898c2b6
     - GDS, SIGNOFF FAIL (structure: 9 scan_in unread; electrical: one SRAM pin's slew); ``check-clocks`` (core insertion 3.557 ns, skew 0.628 ns, voice_tx window 186 ps), ``check-scan`` and ``check-final-floorplan`` failed
     - +0.165 / 0.0 (sign-off)
     - +22.450 (sign-off)
     - +0.044 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,500 placed
     - 757,214 (sign-off)
   * - The clean clone of 8d1aecd, run through the hold ECO, its checkout brought to 36e804a, make signoff from the setup ECO on (:doc:`back_end`)
     - 36e804a
     - GDS, SIGNOFF PASS; ``check-clocks`` failed (core skew 1.783 ns, insertion 3.861 ns), every other own check passed
     - +0.086 / 0.0 (sign-off)
     - +22.652 (sign-off)
     - +0.068 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,549 placed
     - 757,483 (sign-off)
   * - make signoff, clean clone beside the lock of 4d2d694 (the tree stage of 0694948) (:doc:`back_end`)
     - 4d2d694
     - GDS, SIGNOFF PASS; ``check-clocks`` failed (core skew 0.706 ns, insertion 2.737 ns, voice_tx window 241 ps), every other own check passed
     - +0.310 / 0.0 (sign-off)
     - +22.452 (sign-off)
     - +0.058 (sign-off, fast)
     - 0
     - 0 (sign-off drc)
     - 35,798 placed
     - 758,697 (sign-off)
