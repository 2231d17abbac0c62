# Zenith-SAR

Zenith-SAR is the AAL2 CPS multiplexer and reassembler of an ATM interworking chip. It takes
ATM cells from a 16-bit UTOPIA Level 2 receive port, delineates the CPS packets in them, steers
each packet by its CID to one of 64 voice channels and plays it out to the DSP cluster from a
per-channel ring when the channel's timer expires. In the other direction it queues voice
packets from the DSP cluster per VCC, packs them into cells with start fields and CRC-5
headers, and sends them on a UTOPIA Level 2 transmit port. It is one flat block, `zenith_sar`,
in IHP SG13G2 at a 120 MHz core clock, with eight SRAM macros. It is built with two VCCs
(`VCC_COUNT = 2`, from the trial synthesis in runs/).

<img src="runs/repaired_layout_112dcc7.png" width="480" alt="routed zenith_sar: the L outline with the DSP notch at the northeast, both cell FIFOs on the west edge, ring and pool SRAMs in two rows in the south arm">

The picture is the final layout of the clean-clone `make signoff` run of 112dcc7 (release 1.2):
the notch for the DSP interface block at the northeast, the two cell FIFOs against the west edge
with the UTOPIA pins between them, the four 512x64 SRAMs in two rows in the south arm with the
datapath channel between them, and the context strip and CID map above.

## Targets and results

Release 1.0 is signed off at 4b28c0f: `make signoff` from a clean clone placed beside the lock
gave **SIGNOFF PASS** and every own check passed. Release 1.1 (clock gating and shared tie cells)
is declared at 05b1353: its clean-clone `make signoff` gave **SIGNOFF PASS**, and `check-clocks`
missed the core skew (0.635 ns against 0.6 ns). There is one level, `zenith_sar`, so flat timing
across a hierarchy does not apply.

Release 1.2 mends five faults of release 1.1's RTL, each with a bench test that fails without
its mend (runs/repairs.rst), and sizes the outline from the netlist at 53% starting utilization
again. A clean clone of 112dcc7 placed beside the lock ran `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` in 199 minutes and gave **SIGNOFF PASS** (29 checks passed, `lock` compared;
frozen, rebuilt, levels, faults and record not applicable). Of the own checks, `check-clocks`
missed the core skew, 0.736 ns against 0.6 ns, and every other passed. The core skew stands in
signoff/pending (Status below), so release 1.2 is not fully signed off. The tests for three
mutant survivors were added after 112dcc7 (765b023, 7c2963f), with no change to the RTL or the
flow; `signoff run --only lock,design,bench,gatesim,coverage,mutants` of d16142c on the same
build passed every bench run on the RTL and both netlists and caught 96.7% and 90% of the
mutants. The 1.2 column gives those runs, runs/signoff.csv the figures of the 112dcc7 run, and
runs/back_end.rst and runs/runs.rst the records (1.0's figures are in the history at 4b28c0f).

| Target | 1.1, 05b1353 (clean clone, SIGNOFF PASS, check-clocks missed on the core skew) | 1.2, 112dcc7 (clean clone, SIGNOFF PASS, check-clocks missed on the core skew) | Source |
|---|---|---|---|
| Function of requirement 1, self-checking bench | all 12 runs pass on the RTL; the netlists pass from four start states each | all 12 runs pass on the RTL, with the tests of four repairs; the netlists pass from four start states each (also with the bench of d16142c) | sign-off `bench`, `gatesim` |
| Throughput, at most 64 core cycles per cell | rx 38, tx 53 | rx 38, tx 53 | figures of `test=workload` |
| Parser's last word to playout write, at most 9 cycles | 8 cycles | 8 cycles | `make checks` |
| Requirement 5 run (clock stops under traffic, under 50,000 cycles) | passes on the RTL and on the final netlist | passes on the RTL and on the final netlist | `test=clock_stop` in `bench` and `gatesim` |
| Mutants (85% of 30, 70% of 20 in control) | 93.3% and 90%, survivors 2, 11, 93, 95 | 90% and 85% with the bench of 112dcc7 (survivors 2, 11, 15, 93, 95, 96); 96.7% and 90% with the bench of d16142c (survivors 2, 93, 95) | sign-off `mutants` |
| Coverage, 90% of lines and branches | 99.5% lines, 98.7% branches | 99.5% lines, 98.6% branches | sign-off `coverage` |
| No control output unknown after reset (four-state) | passes | passes | `make checks` |
| Starting utilization 53% | **51.04%** on the outline of the RTL freeze, missed | 53.07% of the L core, on an outline sized from the netlist | `check-final-floorplan` |
| Outline of the RTL freeze as a ceiling, at most 3,396,790 um2 | 2,181.12 x 1,557.36 um, 3,396,789 um2 | 2,145.60 x 1,530.90 um, 3,284,699 um2 | sign-off `goals` |
| Setup met in func and shift, slow corner with OCV | func +0.143 ns, shift +22.096 ns | func +0.267 ns, shift +22.584 ns | sign-off `slack` |
| Hold met, fast corner too | +0.068 ns at the fast corner | +0.050 ns at the fast corner | sign-off `slack` |
| Recovery and removal on every reset pin, both corners | met at both corners | recovery +5.144 ns (slow), removal +0.181 ns (fast) | sign-off `slack` |
| Skew within 0.6 ns per domain, insertion at most 2.7 ns | **core 0.635 (missed) / 2.548 ns**, fabric 0.090 / 1.019, utopia_rx 0.133 / 0.837, utopia_tx 0.280 / 1.346, netref 0.003 / 0.316 | **core 0.736 (missed) / 2.659 ns**, fabric 0.209 / 1.005, utopia_rx 0.321 / 1.012, utopia_tx 0.346 / 1.413, netref 0.002 / 0.356 | `check-clocks`, slow corner, extracted |
| Clock slew at register pins, 150 ps at the typical corner | met (worst 75.2 ps) | met (worst 79.0 ps) | sign-off `clocks` |
| Port budgets (UTOPIA 11/10 ns, voice 3.0 ns, AHB 5.6 ns), port registers within 150 ps of their mean | budgets met; port registers within 45, 77, 126, 110 and 20 ps | budgets met; port registers within 22 (utopia_rx), 30 (utopia_tx), 103 (voice_rx), 110 (voice_tx) and 24 ps (AHB) | sign-off `sdc`, `slack`, `clocks`; `check-clocks` |
| Slew, capacitance, fanout | no pin over its limit at any corner | no pin over its limit at any corner (worst slew 0.478 ns against 0.595 ns) | sign-off `electrical` |
| Static IR drop within 3% | 0.101%, fed at the block's TopMetal1 pins as ideal sources, so an estimate of the block's own share | 0.103% VDD, 0.067% VSS, the same estimate | sign-off `ir` |
| DC electromigration | worst 0.303 of the limit (VDD Metal1) | worst 0.142 of the limit (VSS Metal1) | `check-em` |
| No TopMetal2 shape (TM2.bR) | none in the GDS | none in the GDS | `check-topmetal2` |
| Scan chains shift on the final netlist | all 12 chains return their patterns | all 12 chains (6,940 flops) return their patterns | `check-scan` |
| No clock gate's enable from an input port | passes, 399 gates | passes, 401 gates | `check-gate-enables` |
| About 31,000 placed cells (corrected plan: about 46,000) | 35,231 placed (24,063 logic cells at synthesis, 6,856 flops, 399 clock gates, 1,343 tie cells) | 35,404 placed (24,208 logic cells at synthesis, 6,940 flops, 401 clock gates, 1,330 tie cells) | sign-off `size`, final database |
| 1.1: power at most 36.0 mW (typical corner, workload) | 24.8 mW | 25.2 mW | sign-off `power`, `goals` |
| 1.1: cell area at most 760,000 um2 | 748,540 um2 | 755,380 um2 | sign-off `goals` |
| 1.1: placed cells at most 41,000 | 35,231 | 35,404 | sign-off `goals` |
| DRC, LVS, antennas, routing | DRC clean, LVS clean, no antenna fault, no router violation | DRC clean (862 rules), LVS clean, no antenna fault, no router violation | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Equivalence and RTL comparison | pass | pass | sign-off `equiv`, `rtl` |
| Clock-domain crossings | every crossing with a listed scheme (13 of 13) | every crossing with a listed scheme (15 of 15, the transmit flush flag's chain with an entry of its own) | sign-off `crossings` |

Pictures of the placed, clock-tree and routed stages of the 1.0 run (`make pictures`) are in
runs/placed.png, runs/clock_tree.png and runs/routed.png, and the global router's congestion
around the macro rows (`make congestion`) in runs/congestion.txt. Those of the release 1.1 run
of 05b1353 are runs/gated_*_05b1353.png, and those of the release 1.2 run of 112dcc7
runs/repaired_placed_112dcc7.png, runs/repaired_clock_tree_112dcc7.png,
runs/repaired_routed_112dcc7.png and runs/repaired_layout_112dcc7.png.

## RTL freeze and outline

The RTL was frozen at commit 138ea68 (doc/plan.rst, *RTL freeze*). One change followed, for a
counterexample of the protocol models (3272073), release 1.1 added the clock gates (c1b7d1c,
b6aa779), for the sign-off power of release 1.0, and release 1.2 mends five faults (2ed6d78,
93c5984, e65cd47, 9667aa9, 0a5b89c). The outline is sized from the synthesized netlist at 53%
starting utilization, with the outline of the RTL freeze (2,181.12 x 1,557.36 um) as the
ceiling, sign-off's goal on `die_area_um2`. Release 1.2's outline is the die polygon (0, 0),
(2145.60, 0), (2145.60, 918.54), (1501.92, 918.54), (1501.92, 1530.90), (0, 1530.90) um, with a
bounding box of 2,145.60 x 1,530.90 um (3,284,699 um2). Release 1.1 kept the freeze's outline.

## Release

Release 1.0 is the configuration of doc/plan.rst, *Released configuration* (`VCC_COUNT` 2), built
from 4b28c0f, whose clean-checkout `make signoff` gave SIGNOFF PASS with every own check passed.
Its SDC views were read alone in new OpenSTA sessions and gave sign-off's worst setup and hold
slack within 2 ps at the slow, typical and fast corners (runs/views.rst). Release 1.0 stays
buildable from 4b28c0f and stays the fully signed-off release.

Release 1.1 (clock gating and shared tie cells, the targets in signoff/zenith_sar.toml as goals)
is declared at 05b1353. Release 1.2 is declared at 112dcc7, the same configuration with the
repaired RTL and the outline above. Its clean-clone `make signoff` gave SIGNOFF PASS and met the
three targets of 1.1 (25.2 mW, 755,380 um2, 35,404 placed cells); every own check passed but
`check-clocks` on the core skew (0.736 ns against 0.6 ns), which is listed in signoff/pending.
The hand-off views of `make views` (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF at both corners, func and shift SDC) come from that run. The chip integrator must take the
new outline and pin positions of doc/integration.rst.

## Status

Release 1.2, open:

- Core skew (`check-clocks`, 0.6 ns): 0.736 ns on the release run of 112dcc7 (core registers
  1.923 to 2.659 ns), and it stands in signoff/pending. The best figure is 0.635 ns, from release
  1.1's run of 05b1353 on the same tree structure. Four tree structures with the gates have missed
  it: 0.662 ns with the gates hung one by one on the register tree (RTL c1b7d1c, flow 207887f),
  1.155 ns with gate trees of their own for regions of 24 gates (clean clone of 25491e8), 1.126 ns
  one by one with the early leaves padded (clean clone of 20f2245; 1.063 ns at c7d0b5c), and 0.635
  ns with the gates on a tree of the builder's own, its buffer in front of the register tree taken
  out and late gates hung again (05b1353). What is left is the read-data registers behind the SRAM
  wrappers' byte gates beside the macros, which come late once extracted (on 112dcc7 the
  transmit pool, ring bank 1 and context bytes, up to 2.659 ns against a mean of 2.211 ns). A clock ECO on the routed
  database that moved 29 late gates at once made 0.711 ns and was not kept; one that reads the
  arrival after each move is not written (runs/back_end.rst). The limit is the specification's and
  stays. Release 1.2 changes the RTL and the outline, not the clock tree scripts.
- The tree stage takes about 110 minutes, most of it hanging some 400 gates again one by one.
- The extraction of short wrong-way Metal2 jogs can leave a net's extracted network open while its
  wire and LVS are whole (one shared tie net in the clean clone of c7d0b5c). The later runs had no
  such net, but the cause is not mended.
- A broken update term of the context queue's lock-field gate in `channel_context` passes every
  bench run; a private formal comparison of the unit against release 1.0 caught it. No bench test
  has been added for it.
- Mutants 2, 93 and 95 survive (runs/repairs.rst, runs/mutants.rst).
- The receive flush flag reaches the rx FIFO's read pointers and the parser's read start directly,
  beside the parser's registered copy. By a reading of the RTL, no cell or count depends on the
  edge at which each sees it, because the receive flush keeps no cell; no test with delays covers
  it (runs/repairs.rst).
- A transmit packet that straddles two cells of a VCC whose VPI or VCI is rewritten between them
  leaves its tail in the first cell of the new connection. A receiver of that connection that is
  out of step discards the tail by the OSF; this was found by reasoning and is not tested.
- The test of the transmit flush mend is the sign-off crossing check alone, because a zero-delay
  simulation cannot show the fault. `rx_reset_counts_one_flush` counts the clocks of a cell from
  its selection cycle, and `tx_move_to_held_phy` expects the cells already queued on PHY 0 to leave
  before those of PHY 1 once PHY 1 is released; the specification states neither directly.
- The worst paths and the power table by group of the release run are in runs/back_end.rst.

Release 1.0:

Closed since the run of b06e0d3 (runs/back_end.rst): the core skew (0.639 ns before, 0.474 ns
now) and the utopia_tx port window (189 ps before, 58 ps now). The tree stage had balanced the
tx_packer gate against a core mean that its own hanging then moved, and its timer read a slew of
0 at the top of the utopia_tx port subtree. Targets are now read again after each change, and
gated branches and port registers are trimmed in a session of their own. A net that the detailed
router took three times its global route (3.18 ns edge in the run of 67b6a09) now gets a strong
buffer in the ECO. The nine cases of the protocol models' table are bench tests under their own
names. Open:

- The voice_tx port registers pass their 150 ps window by 6 ps (144 ps). The three registers
  away from the notch edge are 55 ps early in the trim's placement estimate and 144 ps once
  extracted; the trim does not see the difference (runs/back_end.rst).
- The tree stage's own timer read a slew of 0 at one buffer input on a clock port's net. Its
  cause was not found. The trim in a new session covers gated branches and port registers, but
  the other steps of the tree stage still balance with that timer.
- The bench case `release_write_waits_for_port` passes on the RTL before the fix as well as after
  it. Two searches for a port sequence that keeps the context port busy long enough found none
  (the release write waited at most 5 cycles, and the fault needs 7). With release writes forced
  to wait in a private copy, the case failed on the frozen RTL and passed on the fixed one
  (doc/models.rst).
- Two cases of the protocol models' table do not reach their cycle relation in the bench:
  header_after_abort for a header of another VCC, and pool_free_meets_allocate below
  `VCC_COUNT` 4 (doc/models.rst).
- The models check only a third VCC, which carries other channels' packets, and the drain
  property only with two VCCs (doc/models.rst).
- Mutants: five survive. 2, 29 and 97 survive at `VCC_COUNT` 4 too, 94 is held off by the hold
  after a last payload, and 96 needs five busy port cycles in a row where the bench reaches four
  (runs/mutants.rst).
- Size: 47,063 placed cells against the first plan's 31,000. The kit's flops all have a reset
  pin, so each unreset flop gets its own tie cell, and the trees, repair and hold buffers follow.
- The IR drop figure rests on ideal sources at the block's TopMetal1 pins; the chip's own grid
  and bumps are not modelled, so it is the block's share only.
- The Liberty views of the 1.0 run count each output's load twice in its clock-to-output arc, 82
  ps at slow and 34 ps at fast on `voice_rx_valid` (fixed for later runs in 603afc1).
- Yosys's slang front end dropped a conditional write through a variable part-select in the
  playout writer. The write now uses constant selects, and the mutant check runs every bench
  run on the RTL as Yosys reads it; no check covers this class of construct as such.
- The electromigration check applies the process specification's limits, given at 105 C, at the
  125 C corner without derating, since the specification gives no rule for other temperatures;
  runs/electromigration.rst estimates what the worst figure's margin covers.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `zenith_sar.sv` is the top |
| tb/, model/ | self-checking top-level testbench and its reference model |
| tests/ | the project's own checks: parser-to-playout latency, four-state simulation, scan shift through every chain |
| protocol/ | Murphi models of slot and buffer ownership and of the context pipeline |
| flow/ | ORFS configuration, constraints by mode, the Tcl stages from floorplan to the final database and views, and the own checks of the layout (floorplan, clocks, electromigration, TopMetal2) |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, reset note, integration notes, protocol models |
| runs/ | runs table, run records and the layout picture |

## Building and testing

The tools are those installed on the build machine: Yosys with its built-in slang front end,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 PDK (`$PDK_ROOT`), rumur for the protocol models (Debian package `rumur`), and the
`signoff` command, which is the project's sign-off tool. Only a run of
`signoff run signoff/zenith_sar.toml` that ends in SIGNOFF PASS signs the design off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/zenith_sar.toml --only lock,design,bench,coverage,mutants`, the project's
latency and four-state checks, the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply) with
the floorplan check, and `signoff run --early` on the placed database.

`make signoff` rebuilds from the checkout to GDS and the hand-off views, draws the stage pictures
and the congestion excerpt, runs `signoff run signoff/zenith_sar.toml` and then the project's own
checks: `make checks` (latency and four-state), `check-final-floorplan` (utilization, keep-outs,
pin sides and order, macro orientation, chains and layers on the final database), `check-clocks`
(skew and insertion per domain and port-register windows at the slow corner on the extracted
layout), `check-gate-enables` (no clock gate's enable traced back to an input port other than
`scan_mode`), `check-topmetal2` (no TopMetal2 shape in the GDS, so the kit's TM2.bR holds),
`check-scan` (a pattern shifted through every chain of the final netlist) and `check-em` (DC
electromigration of the grid from the sign-off IR currents). It fails unless the command prints
SIGNOFF PASS and every own check passes. The run of 4b28c0f took 101 minutes in all, about an
hour of it for the flow on 8 threads, and that of 112dcc7 199 minutes, 111 of them in the tree
stage. `make signoff SIGNOFF_FLAGS=--record` also writes the
run's figures to runs/signoff.csv.

The hand-off views, from `make views`, are in `build/views`:

| View | File | Made by |
|---|---|---|
| Layout, SRAM layouts merged | `zenith_sar.gds` | the final database, streamed with the kit's SRAM GDS |
| Abstract | `zenith_sar.lef` | the final stage's abstract: pins on the plan's edges, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1, TopMetal2 free |
| Timing models | `zenith_sar_slow.lib`, `zenith_sar_fast.lib` | `write_timing_model`, one corner a session |
| Netlist | `zenith_sar.v` | the final database |
| Parasitics | `zenith_sar_slow.spef`, `zenith_sar_fast.spef` | extraction at 1.12 and 0.88 of the kit's nominal capacitance |
| Constraints | `zenith_sar_func.sdc`, `zenith_sar_shift.sdc` | written from the final database with the tree built, each exception with its reason; each reads alone in OpenSTA |

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` and
`views` run the flow stages, each again only when the content of its inputs or the values of
its settings change; `make pictures` and `make congestion` draw the stage pictures and the
global-route congestion excerpt; `make model` runs the protocol models and `make bench-vcc` the
bench at `VCC_COUNT` 3 and 4 (both outside CI; the last `make bench-vcc`, at 112dcc7, passed all
32 runs); `make bench` runs the bench alone.
