# Zenith-SAR

Zenith-SAR is the AAL2 CPS multiplexer and reassembler of an ATM interworking chip. It takes
ATM cells from a 16-bit UTOPIA Level 2 receive port, delineates the CPS packets in them, steers
each packet by its CID to one of 64 voice channels and plays it out to the DSP cluster from a
per-channel ring when the channel's timer expires. In the other direction it queues voice
packets from the DSP cluster per VCC, packs them into cells with start fields and CRC-5
headers, and sends them on a UTOPIA Level 2 transmit port. It is one flat block, `zenith_sar`,
in IHP SG13G2 at a 120 MHz core clock, with eight SRAM macros. It is built with two VCCs
(`VCC_COUNT = 2`, from the trial synthesis in runs/).

<img src="runs/layout.png" width="480" alt="routed zenith_sar: the L outline with the DSP notch at the northeast, both cell FIFOs on the west edge, ring and pool SRAMs in two rows in the south arm">

The picture is the routed layout of the final database of the clean-checkout `make signoff`
run at b06e0d3: the notch for the DSP interface block at the northeast, the two cell FIFOs
against the west edge with the UTOPIA pins between them, the four 512x64 SRAMs in two rows in
the south arm with the datapath channel between them, and the context strip and CID map above.

## Targets and results

`make signoff` was run from a clean clone of b06e0d3 placed beside the lock, on 8 threads for
the flow and 12 jobs for the command (96 minutes in all). The command gave **SIGNOFF PASS**
(29 checks passed, `lock` compared; frozen, rebuilt, levels, faults and record not applicable).
The design is **not signed off**, because one own check failed: `check-clocks` read the core skew
at 0.639 ns against 0.6 ns, and the utopia_tx port registers 189 ps from their mean against the
150 ps that the plan sets (sign-off's own window for port registers, 300 ps, passed). Every other
own check passed. Both misses stand in `signoff/pending`. There is one level, `zenith_sar`, so
flat timing across a hierarchy does not apply. runs/back_end.rst and runs/runs.rst hold the
records, and runs/signoff.csv the run's figures.

| Target | Result | Source |
|---|---|---|
| Function of requirement 1, self-checking bench | all 11 runs pass on the RTL, and on the synthesized and final netlists from four start states each | sign-off `bench` and `gatesim`, b06e0d3 |
| Throughput, at most 64 core cycles per cell | rx 38, tx 53 | sign-off figures of `test=workload`, b06e0d3 |
| Parser's last word to playout write, at most 9 cycles | 8 cycles | `make checks` in `make signoff`, b06e0d3 |
| Requirement 5 run (clock stops under traffic, under 50,000 cycles) | passes on the RTL and on the final netlist | `test=clock_stop` in sign-off `bench` and `gatesim`, b06e0d3 |
| Mutants (85% of 30, 70% of 20 in control) | 93.3% and 85%, survivors 2, 29, 94, 96, 97 (runs/mutants.rst) | sign-off `mutants`, b06e0d3 |
| Coverage, 90% of lines and branches | 99.3% lines, 98.7% branches | sign-off `coverage`, b06e0d3 |
| No control output unknown after reset (four-state) | passes | `make checks`, b06e0d3 |
| Starting utilization 53% | 53.06% of the L core | `check-final-floorplan`, b06e0d3 |
| Frozen outline, at most 3,396,790 um2 | met: 2,181.12 x 1,557.36 um, 3,396,790 um2 | sign-off `goals`, b06e0d3 |
| Setup met in func and shift, slow corner with OCV | met: func +0.103 ns, shift +22.775 ns | sign-off `slack`, b06e0d3 |
| Hold met, fast corner too | met: func and shift +0.050 ns at the fast corner | sign-off `slack`, b06e0d3 |
| Recovery and removal on every reset pin, both corners | met (recovery +6.618 ns, removal +0.182 ns at the fast corner) | sign-off `slack`, b06e0d3 |
| Skew within 0.6 ns per domain, insertion at most 2.7 ns | **core skew 0.639 ns, open** (insertion 2.343 ns); fabric 0.057 / 1.059, utopia_rx 0.198 / 0.690, utopia_tx 0.492 / 1.250, netref 0.003 / 0.266 | `check-clocks`, slow corner, extracted, b06e0d3 |
| Port budgets (UTOPIA 11/10 ns, voice 3.0 ns, AHB 5.6 ns), port registers within 150 ps of their mean | budgets met; port registers within 25 to 87 ps of their mean, **utopia_tx 189 ps, open** | sign-off `sdc`, `slack`, `clocks`; `check-clocks`, b06e0d3 |
| Slew, capacitance, fanout | met at every corner: worst slew 0.537 ns against 0.595 ns, worst capacitance 274 fF against 300 fF | sign-off `electrical`, b06e0d3 |
| Static IR drop within 3% | 0.062% VSS, 0.058% VDD, fed at the block's 43 TopMetal1 pins of each supply as ideal sources, so an estimate of the block's own share | sign-off `ir`, b06e0d3 |
| DC electromigration | met: worst 0.175 of the limit (VSS Metal1); via limits per via, as the process specification gives them (runs/electromigration.rst) | `check-em`, b06e0d3 |
| No TopMetal2 shape (TM2.bR) | none in the GDS | `check-topmetal2`, b06e0d3 |
| Scan chains shift on the final netlist | all 12 chains (6,856 flops) return their patterns | `check-scan`, b06e0d3 |
| About 31,000 placed cells (corrected plan: about 46,000) | 47,275 placed (31,654 logic cells at synthesis, 6,856 flops, 6,062 tie cells, 1,154 hold delay cells, trees and repair buffers) | sign-off `size`; final database, b06e0d3 |
| DRC, LVS, antennas, routing | DRC clean (862 rules), LVS clean, no antenna fault, no router violation | sign-off `drc`, `lvs`, `antenna`, `routing`, b06e0d3 |
| Equivalence and RTL comparison | pass | sign-off `equiv`, `rtl`, b06e0d3 |
| Clock-domain crossings | every crossing with a listed scheme | sign-off `crossings`, b06e0d3 |
| Power (typical corner, workload) | 55.5 mW | sign-off `power`, b06e0d3 |

Pictures of the placed, clock-tree and routed stages of that run (`make pictures`) are in
runs/placed.png, runs/clock_tree.png and runs/routed.png, and the global router's congestion
around the macro rows (`make congestion`) in runs/congestion.txt.

## RTL freeze and outline

The RTL was frozen at commit 138ea68 (doc/plan.rst, *RTL freeze*). One change followed, for a
counterexample of the protocol models (3272073). The outline is the die polygon (0, 0),
(2181.12, 0), (2181.12, 933.66), (1526.88, 933.66), (1526.88, 1557.36), (0, 1557.36) um, with a
bounding box of 2,181.12 x 1,557.36 um (3,396,789 um2, sign-off's `die_area_um2`).

## Release

Release 1.0 is the configuration of doc/plan.rst, *Released configuration* (`VCC_COUNT` 2), built
from b06e0d3, whose clean-checkout `make signoff` is the run above. It is not signed off: the
command passes, and the project's clock check misses on core skew and on the utopia_tx port
window.

## Status

Closed since the run of b6bfbd5 (runs/back_end.rst): the outline goal, slew and capacitance (the estimates now use
layer values fitted to sign-off's extraction, and the ring write registers stand at their banks'
pins), the fabric skew (0.604 ns before, 0.068 ns now), the third-VCC release write that the
protocol models found (`make model` passes; `make bench-vcc` runs the bench at `VCC_COUNT` 3 and
4, all 30 runs pass), the random start of the reset runs, the reading of the via current limits,
the SDC views (written from the final database; they agree with sign-off within 3 ps at the slow
and typical corners on the run of b6bfbd5, runs/views.rst) and the stage pictures. Open:

- Core skew 0.639 ns against 0.6 ns, and the utopia_tx port registers 189 ps from their mean
  against 150 ps (`make check-clocks` on the run of b06e0d3). The run of 1c938a6, whose die was
  one site wider, met both (0.442 ns, 139 ps): the tree stage balances against placement
  estimates, and one site of outline moved its result by 0.2 ns. The utopia_tx insertion rose
  from 0.746 to 1.250 ns. Not yet analysed or repaired; no trial has been made.
- The bench case `release_write_waits_for_port` passes on the RTL before the fix as well as after
  it: the bench keeps the context port busy for at most 4 cycles, and the fault needs about 6.
  With release writes forced to wait 6 cycles in a private copy, the case failed on the frozen
  RTL and passed on the fixed one (doc/plan.rst, *Verification*). Nine cases named in
  doc/models.rst's table are not bench runs of their own.
- The models check only a third VCC, which carries other channels' packets, and the drain
  property only with two VCCs (doc/models.rst).
- Mutants: five survive. 2, 29 and 97 survive at `VCC_COUNT` 4 too, 94 is held off by the issue
  hold after a last payload, and 96 needs five busy port cycles in a row where the bench reaches
  four (runs/mutants.rst).
- Size: 46,926 placed cells against the first plan's 31,000. The kit's flops all have a reset
  pin, so each unreset flop gets its own tie cell, and the trees, repair and hold buffers follow.
- The IR drop figure rests on ideal sources at the block's TopMetal1 pins; the chip's own grid
  and bumps are not modelled, so it is the block's share only.
- The fast-corner SDC view agreed with sign-off only after the extraction fix (761fdf8); that was
  shown on a corrected extraction of the b6bfbd5 layout, not on a run of the current flow.
- Yosys's slang front end dropped a conditional write through a variable part-select in the
  playout writer. The write now uses constant selects, and the mutant check runs every bench
  run on the RTL as Yosys reads it; no check covers this class of construct as such.
- The electromigration check applies the process specification's limits, given at 105 C, at the
  125 C corner without derating (runs/electromigration.rst).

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
layout), `check-topmetal2` (no TopMetal2 shape in the GDS, so the kit's TM2.bR holds),
`check-scan` (a pattern shifted through every chain of the final netlist) and `check-em` (DC
electromigration of the grid from the sign-off IR currents). It fails unless the command prints
SIGNOFF PASS and every own check passes. The run of b06e0d3 took 96 minutes in all, about an
hour of it for the flow on 8 threads. `make signoff SIGNOFF_FLAGS=--record` also writes the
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
bench at `VCC_COUNT` 3 and 4 (both outside CI); `make bench` runs the bench alone.
