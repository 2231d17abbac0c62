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
run at b6bfbd5: the notch for the DSP interface block at the northeast, the two cell FIFOs
against the west edge with the UTOPIA pins between them, the four 512x64 SRAMs in two rows in
the south arm with the datapath channel between them, and the context strip and CID map above.

## Targets and results

The design is **not signed off**. `make signoff` was run from a clean checkout of b6bfbd5 to
GDS, with `signoff run` in both modes at the slow, typical and fast corners; its verdict was
SIGNOFF FAIL, with `electrical` the only failed check of the command (27 passed), and two own
checks failed: `check-clocks` on fabric skew, and `check-final-floorplan`, whose chain trace
did not look through the hold repair's delay cells (fixed after the run, and passing on that
database). The items that failed stand in `signoff/pending` with their figures. There is one
level, `zenith_sar`, so flat timing across a hierarchy does not apply. Figures name the run and
commit that gave them; "sign-off" below is that run (runs/back_end.rst, runs/runs.rst).

| Target | Result | Source |
|---|---|---|
| Function of requirement 1, self-checking bench | all 10 runs pass on the RTL, and on the synthesized and final netlists | sign-off `bench` and `gatesim`, b6bfbd5 |
| Throughput, at most 64 core cycles per cell | rx 38, tx 53 | sign-off figures of `test=workload`, b6bfbd5 |
| Parser's last word to playout write, at most 9 cycles | 8 cycles | `make checks` in `make signoff`, b6bfbd5 |
| Requirement 5 run (clock stops under traffic, under 50,000 cycles) | passes on the RTL and on the final netlist | `test=clock_stop` in sign-off `bench` and `gatesim`, b6bfbd5 |
| Mutants (85% of 30, 70% of 20 in control) | 93.3% and 80%, 6 survivors (runs/mutants.rst) | sign-off `mutants`, b6bfbd5 |
| Coverage, 90% of lines and branches | 99.3% lines, 98.6% branches | sign-off `coverage` (also in CI), b6bfbd5 |
| No control output unknown after reset (four-state) | passes | `make checks`, b6bfbd5 |
| Starting utilization 53% | 53.04% of the L core; outline 2,181.12 x 1,557.36 um with a 654.24 x 623.70 um notch | `check-final-floorplan`, b6bfbd5 |
| Setup met in func and shift, slow corner with OCV | met: func +0.065 ns, shift +22.558 ns | sign-off `slack`, b6bfbd5 |
| Hold met, fast corner too | met: func +0.042 ns and shift +0.049 ns at the fast corner (+0.138 ns slow, +0.073 ns typical) | sign-off `slack`, b6bfbd5 |
| Recovery and removal on every reset pin, both corners | met (part of the 36 slack items) | sign-off `slack`, b6bfbd5 |
| Skew within 0.6 ns per domain, insertion at most 2.7 ns | core 0.545 / 2.352 ns, utopia_rx 0.185 / 0.688, utopia_tx 0.218 / 0.769, netref 0.002 / 0.259; **fabric skew 0.604 ns, open** (insertion 1.180) | `check-clocks`, slow corner, extracted, b6bfbd5 |
| Port budgets (UTOPIA 11/10 ns, voice 3.0 ns, AHB 5.6 ns), port registers near their mean | met; port registers within 17 to 94 ps of their interface's mean | sign-off `sdc`, `slack`, `clocks`, b6bfbd5 |
| Slew, capacitance, fanout | **open**: 10 SRAM data inputs over the slew limit (worst 0.780 ns against 0.595 ns) and 12 pins over capacitance (worst 695 fF against 600 fF) | sign-off `electrical`, b6bfbd5 |
| Static IR drop within 3% | 0.059% (0.70 mV), fed at the block's 43 TopMetal1 pins of each supply as ideal sources, so an estimate of the block's own share | sign-off `ir`, b6bfbd5 |
| DC electromigration | met: worst 0.133 of the limit (VSS Metal1); via limits read as mA per cut (runs/electromigration.rst) | `check-em`, b6bfbd5 |
| No TopMetal2 shape (TM2.bR) | none in the GDS | `check-topmetal2`, b6bfbd5 |
| Scan chains shift on the final netlist | all 12 chains (6,854 flops) return their patterns | `check-scan`, b6bfbd5 |
| About 31,000 placed cells | **open**: 46,338 placed (31,600 logic cells at synthesis, 6,854 flops, tie cells, trees, repair and hold buffers) | sign-off `placement`, b6bfbd5 |
| DRC, LVS, antennas, routing | DRC clean (main and extra rules), LVS clean, no antenna fault, no router violation | sign-off `drc`, `lvs`, `antenna`, `routing`, b6bfbd5 |
| Equivalence and RTL comparison | pass | sign-off `equiv`, `rtl`, b6bfbd5 |
| Clock-domain crossings | 137 crossings, all with a listed scheme | sign-off `crossings`, b6bfbd5 |
| Power (typical corner, workload) | 55.4 mW | sign-off `power`, b6bfbd5 |

## RTL freeze and outline

The RTL is frozen at commit 138ea68 (doc/plan.rst, *RTL freeze*): from then on an RTL change
needs a reason from a report, a review finding or a failing test. The outline that 53% starting
utilization gave is the die polygon (0, 0), (2181.12, 0), (2181.12, 933.66), (1526.88, 933.66),
(1526.88, 1557.36), (0, 1557.36) um, with a bounding box of 2,181.12 x 1,557.36 um
(3,396,789 um2, sign-off's `die_area_um2`) and an L of 2,988,740 um2.

## Status

What is closed: the RTL (frozen at 138ea68, doc/plan.rst), its bench and reference model, the
protocol models, the specification and the interface, the constraints of both modes, and the
flow from synthesis to GDS and the hand-off views, all from `make`. What is open:

- Electrical: 10 SRAM data-input pins over their slew limit and 12 pins over capacitance at
  the slow corner (signoff/pending). The nets from the read registers in the channel between
  the macro rows extracted at about twice their global-route capacitance, and the ECO stage has
  no repair that judges the nets it creates. Two trial ECOs that buffered the offending pins
  by hand, after this run, cleared most of them but broke hold at three or four SRAM inputs
  (runs/back_end.rst); they are not in the flow and not part of its figures.
- Fabric skew is 0.604 ns against 0.6 ns: the registers that the small fabric tree hangs on its
  root arrive 0.6 ns ahead of the AHB port subtree once extracted, while the placement estimate
  put them together.
- Size. 46,338 placed cells against the planned 31,000: the kit's flops all have a reset pin, so
  each unreset flop gets its own tie cell, and the trees, repair and hold buffers follow.
- The IR drop figure rests on ideal sources at the block's TopMetal1 pins; the chip's own grid
  and bumps are not modelled, so it is the block's share only.
- The protocol models find, with a third VCC, a release write that can erase a newer packet in
  the same slot (doc/models.rst). The delivered build has two VCCs and passes; `make model`
  reports that run as failed until the writer treats a slot with a pending release write as
  busy. The RTL is frozen without this change.
- Mutants: six survive. Survivors 2, 29 and 97 are argued unobservable with two VCCs, 94 and 96
  are argued unreachable from the ports (96 only on queue entry 0; the same fault on entry 1 is
  now caught), and 101 is partly covered (runs/mutants.rst).
- In RTL simulation from a random initial state, assertions can fire at the first core edge,
  because a region reset register that starts at 1 sees no falling reset edge. Hardware resets
  are level-sensitive; the netlists and the zero-initialized runs are not affected.
- Yosys's slang front end dropped a conditional write through a variable part-select in the
  playout writer. The write now uses constant selects, and the mutant check runs every bench
  run on the RTL as Yosys reads it; no check covers this class of construct as such.
- Each stage saves its database, but only the final layout has a picture (`make finish`, from the
  GDS): OpenROAD cannot save images without a display (GUI-0078), and no picture of the
  intermediate stages is drawn from their DEF yet.
- The DC electromigration check reads the kit's via limits as mA per cut; read per square um
  of cut area, Via1 to Via4 would stand near their limit (runs/electromigration.rst).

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

`make signoff` rebuilds from the checkout to GDS and the hand-off views (`build/views`: GDS,
LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC of both modes), runs
`signoff run signoff/zenith_sar.toml` and then the project's own checks: `make checks` (latency
and four-state), `check-final-floorplan` (utilization, keep-outs, pin sides and order, macro
orientation, chains and layers on the final database), `check-clocks` (skew and insertion per
domain and port-register windows at the slow corner on the extracted layout), `check-topmetal2`
(no TopMetal2 shape in the GDS, so the kit's TM2.bR holds), `check-scan` (a pattern shifted through
every chain of the final netlist) and `check-em` (DC electromigration of the grid from the
sign-off IR currents). It fails unless the command prints SIGNOFF PASS and every own check
passes. It takes about 50 minutes to the views and 30 more for the command, on 8 threads.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` and
`views` run the flow stages, each again only when the content of its inputs or the values of
its settings change; `make model` runs the protocol models (outside CI); `make bench` runs the
bench alone.
