# Zenith-SAR

Zenith-SAR is the AAL2 CPS multiplexer and reassembler of an ATM interworking chip. It takes
ATM cells from a 16-bit UTOPIA Level 2 receive port, delineates the CPS packets in them, steers
each packet by its CID to one of 64 voice channels and plays it out to the DSP cluster from a
per-channel ring when the channel's timer expires. In the other direction it queues voice
packets from the DSP cluster per VCC, packs them into cells with start fields and CRC-5
headers, and sends them on a UTOPIA Level 2 transmit port. It is one flat block, `zenith_sar`,
in IHP SG13G2 at a 120 MHz core clock, with eight SRAM macros. It is built with two VCCs
(`VCC_COUNT = 2`, from the trial synthesis in runs/).

<img src="runs/clock_eco_layout_98b5e6f.png" width="480" alt="routed zenith_sar: the L outline with the DSP notch at the northeast, both cell FIFOs on the west edge, ring and pool SRAMs in two rows in the south arm">

The picture is the final layout of the clean-clone `make signoff` run of 98b5e6f (release 1.3):
the notch for the DSP interface block at the northeast, the two cell FIFOs against the west edge
with the UTOPIA pins between them, the four 512x64 SRAMs in two rows in the south arm with the
datapath channel between them, and the context strip and CID map above.

## Targets and results

Release 1.0 is signed off at 4b28c0f: `make signoff` from a clean clone placed beside the lock
gave **SIGNOFF PASS** and every own check passed. Release 1.1 (clock gating and shared tie cells)
is declared at 05b1353 and release 1.2 (five RTL repairs, the outline at 53% again) at 112dcc7;
both gave **SIGNOFF PASS** and missed the core skew in `check-clocks` (0.635 and 0.736 ns against
0.6 ns). There is one level, `zenith_sar`, so flat timing across a hierarchy does not apply.

Release 1.3 mends one more fault of the receive port's RTL, with a bench test that fails without
the mend (runs/repairs.rst), and adds a clock ECO after the route (doc/plan.rst, *Clock gating*),
which brings the core skew within its limit. A clean clone of 98b5e6f placed beside the lock ran
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` in 206 minutes. Every own check passed,
`check-clocks` with a core skew of 0.576 ns and a core insertion delay of 2.673 ns. The command
gave **SIGNOFF FAIL** on one item, the project's own goal on the cell area (761,785 um2 against
760,000 um2, release 1.1's target); 28 checks passed (`lock` compared; frozen, rebuilt, levels,
faults and record not applicable). The miss stood in signoff/pending until the run of 898c2b6
below, so release 1.3 is not signed off. After a step that was tried in the ECO and taken out again, the same
checkout, brought to 0e0c751 (equal RTL, constraints and flow, with the pending row and records
added), ran `make signoff` again from the ECO stage on. It repeated the ECO and every figure of
the run of 98b5e6f, every own check passed again, and the command printed SIGNOFF OPEN (28
passed, open: goals). The 1.3 column gives the run of 98b5e6f, runs/signoff.csv at 0e0c751 the
figures of the rerun, and runs/back_end.rst and runs/runs.rst the records (the figures of 1.0 and 1.1 are in the
history at 4b28c0f and c4aa79a).

After release 1.3, one more fault of the receive port's RTL was mended (90e7504), with a bench
test that fails without the mend (runs/repairs.rst). The flow gained a stage that orders the
scan chains by clock leaf after the tree, for fewer shift hold buffers (doc/plan.rst, *Clocks and
modes*), and a setup ECO after the hold ECO that delays the clock of a register still short of
setup on the extracted layout (doc/plan.rst, *Clock gating*). A clean clone of 8d1aecd beside the
lock ran the flow through the hold ECO, and its checkout, brought to 36e804a (4464897's flow
with signoff/pending brought up to date), ran `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12` from the setup ECO on.

The tree stage of 0694948 draws again every gated tree that reaches far and moves a clock gate
beside its loads (doc/plan.rst, *Clocking*). A clean clone of 4d2d694 (that flow, with documents
added) beside the lock ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` in 361 minutes.
The command gave SIGNOFF PASS and every own check passed but `check-clocks`, so the full build is
not signed off. runs/signoff.csv holds the figures of that run.

| Figure | 1.3, 98b5e6f | 36e804a (receive mend, scan order, setup ECO; not a release) | 4d2d694 (tree stage of 0694948; not a release) |
|---|---|---|---|
| Sign-off command | SIGNOFF FAIL on the cell area goal alone | **SIGNOFF PASS** (29 passed); `check-clocks` failed on the core skew and insertion delay | **SIGNOFF PASS** (29 passed); `check-clocks` failed on the core skew, insertion delay and voice_tx window |
| Cell area, goal at most 760,000 um2 | **761,785 um2 (missed)** | 757,483 um2 | 758,697 um2 |
| Hold buffers inserted by the ECO | 440 | 241 | 202 |
| Clock pads of the setup ECO | no setup ECO | 2 | none |
| Setup, func and shift; hold at the fast corner | +0.059, +22.539, +0.046 ns | +0.086, +22.652, +0.068 ns | +0.310, +22.452, +0.058 ns |
| Core skew and insertion (`check-clocks`) | 0.576 / 2.673 ns | **1.783 / 3.861 ns (missed)** | **0.706 / 2.737 ns (missed)** |
| voice_tx port registers, within 150 ps | 102 ps | 136 ps | **241 ps (missed)** |
| Scan chains (`check-scan`) | 12 of 12 | 12 of 12 (6,942 flops) | 12 of 12 (6,942 flops) |
| Placed cells, power at the typical corner | 35,893, 25.9 mW | 35,549, 28.7 mW | 35,798, 28.0 mW |

| Target | 1.2, 112dcc7 (clean clone, SIGNOFF PASS, check-clocks missed on the core skew) | 1.3, 98b5e6f (clean clone, SIGNOFF FAIL on the cell area goal alone, every own check passed) | Source |
|---|---|---|---|
| Function of requirement 1, self-checking bench | all 12 runs pass on the RTL, with the tests of four repairs; the netlists pass from four start states each (also with the bench of d16142c) | all 12 runs pass on the RTL, with the test of the receive mend; the netlists pass from four start states each | sign-off `bench`, `gatesim` |
| Throughput, at most 64 core cycles per cell | rx 38, tx 53 | rx 38, tx 53 | figures of `test=workload` |
| Parser's last word to playout write, at most 9 cycles | 8 cycles | 8 cycles | `make checks` |
| Requirement 5 run (clock stops under traffic, under 50,000 cycles) | passes on the RTL and on the final netlist | passes on the RTL and on the final netlist | `test=clock_stop` in `bench` and `gatesim` |
| Mutants (85% of 30, 70% of 20 in control) | 90% and 85% with the bench of 112dcc7 (survivors 2, 11, 15, 93, 95, 96); 96.7% and 90% with the bench of d16142c (survivors 2, 93, 95) | 96.7% and 90% (survivors 2, 93, 95) | sign-off `mutants` |
| Coverage, 90% of lines and branches | 99.5% lines, 98.6% branches | 99.5% lines, 98.6% branches | sign-off `coverage` |
| No control output unknown after reset (four-state) | passes | passes | `make checks` |
| Starting utilization 53% | 53.07% of the L core, on an outline sized from the netlist | 53.06% of the L core, on the same outline | `check-final-floorplan` |
| Outline of the RTL freeze as a ceiling, at most 3,396,790 um2 | 2,145.60 x 1,530.90 um, 3,284,699 um2 | 2,145.60 x 1,530.90 um, 3,284,699 um2 | sign-off `goals` |
| Setup met in func and shift, slow corner with OCV | func +0.267 ns, shift +22.584 ns | func +0.059 ns, shift +22.539 ns | sign-off `slack` |
| Hold met, fast corner too | +0.050 ns at the fast corner | +0.046 ns at the fast corner | sign-off `slack` |
| Recovery and removal on every reset pin, both corners | recovery +5.144 ns (slow), removal +0.181 ns (fast) | recovery +5.158 ns (slow), removal +0.203 ns (fast) | sign-off `slack` |
| Skew within 0.6 ns per domain, insertion at most 2.7 ns | **core 0.736 (missed) / 2.659 ns**, fabric 0.209 / 1.005, utopia_rx 0.321 / 1.012, utopia_tx 0.346 / 1.413, netref 0.002 / 0.356 | core 0.576 / 2.673 ns, fabric 0.201 / 0.993, utopia_rx 0.261 / 0.991, utopia_tx 0.313 / 1.375, netref 0.003 / 0.325 | `check-clocks`, slow corner, extracted |
| Clock slew at register pins, 150 ps at the typical corner | met (worst 79.0 ps) | met (worst 82.6 ps) | sign-off `clocks` |
| Port budgets (UTOPIA 11/10 ns, voice 3.0 ns, AHB 5.6 ns), port registers within 150 ps of their mean | budgets met; port registers within 22 (utopia_rx), 30 (utopia_tx), 103 (voice_rx), 110 (voice_tx) and 24 ps (AHB) | budgets met; port registers within 49 (utopia_rx), 39 (utopia_tx), 55 (voice_rx), 102 (voice_tx) and 19 ps (AHB) | sign-off `sdc`, `slack`, `clocks`; `check-clocks` |
| Slew, capacitance, fanout | no pin over its limit at any corner (worst slew 0.478 ns against 0.595 ns) | no pin over its limit at any corner (worst slew 0.579 ns against 0.595 ns) | sign-off `electrical` |
| Static IR drop within 3% | 0.103% VDD, 0.067% VSS, the same estimate | 0.096% VDD, 0.063% VSS, the same estimate | sign-off `ir` |
| DC electromigration | worst 0.142 of the limit (VSS Metal1) | worst 0.162 of the limit (VDD Metal1) | `check-em` |
| No TopMetal2 shape (TM2.bR) | none in the GDS | none in the GDS | `check-topmetal2` |
| Scan chains shift on the final netlist | all 12 chains (6,940 flops) return their patterns | all 12 chains (6,940 flops) return their patterns | `check-scan` |
| No clock gate's enable from an input port | passes, 401 gates | passes, 401 gates | `check-gate-enables` |
| About 31,000 placed cells (corrected plan: about 46,000) | 35,404 placed (24,208 logic cells at synthesis, 6,940 flops, 401 clock gates, 1,330 tie cells) | 35,893 placed (24,281 logic cells at synthesis, 6,940 flops, 401 clock gates, 1,340 tie cells) | sign-off `size`, final database |
| 1.1: power at most 36.0 mW (typical corner, workload) | 25.2 mW | 25.9 mW | sign-off `power`, `goals` |
| 1.1: cell area at most 760,000 um2 | 755,380 um2 | **761,785 um2 (missed)** | sign-off `goals` |
| 1.1: placed cells at most 41,000 | 35,404 | 35,893 | sign-off `goals` |
| DRC, LVS, antennas, routing | DRC clean (862 rules), LVS clean, no antenna fault, no router violation | DRC clean (862 rules), LVS clean, no antenna fault, no router violation | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Equivalence and RTL comparison | pass | pass | sign-off `equiv`, `rtl` |
| Clock-domain crossings | every crossing with a listed scheme (15 of 15, the transmit flush flag's chain with an entry of its own) | every crossing with a listed scheme (15 of 15) | sign-off `crossings` |

Pictures of the placed, clock-tree and routed stages of the 1.0 run (`make pictures`) are in
runs/placed.png, runs/clock_tree.png and runs/routed.png, and the global router's congestion
around the macro rows (`make congestion`) in runs/congestion.txt. Those of the release 1.1 run
of 05b1353 are runs/gated_*_05b1353.png, those of the release 1.2 run of 112dcc7
runs/repaired_*_112dcc7.png, and those of the release 1.3 run of 98b5e6f
runs/clock_eco_placed_98b5e6f.png, runs/clock_eco_clock_tree_98b5e6f.png,
runs/clock_eco_routed_98b5e6f.png (the route before the clock ECO) and
runs/clock_eco_layout_98b5e6f.png.

## RTL freeze and outline

The RTL was frozen at commit 138ea68 (doc/plan.rst, *RTL freeze*). One change followed, for a
counterexample of the protocol models (3272073), release 1.1 added the clock gates (c1b7d1c,
b6aa779), for the sign-off power of release 1.0, release 1.2 mends five faults (2ed6d78,
93c5984, e65cd47, 9667aa9, 0a5b89c), release 1.3 one more (e53733b) and one followed release
1.3 (90e7504). The outline is sized from the synthesized netlist at 53%
starting utilization, with the outline of the RTL freeze (2,181.12 x 1,557.36 um) as the
ceiling, sign-off's goal on `die_area_um2`. Release 1.2's outline is the die polygon (0, 0),
(2145.60, 0), (2145.60, 918.54), (1501.92, 918.54), (1501.92, 1530.90), (0, 1530.90) um, with a
bounding box of 2,145.60 x 1,530.90 um (3,284,699 um2), and release 1.3 comes out on the same
outline. Release 1.1 kept the freeze's outline.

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
`check-clocks` on the core skew (0.736 ns against 0.6 ns), which was listed in signoff/pending.
The hand-off views of `make views` (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF at both corners, func and shift SDC) come from that run. The chip integrator must take the
new outline and pin positions of doc/integration.rst.

Release 1.3 is declared at 0e0c751, whose RTL, constraints and flow are those of 98b5e6f: the
receive mend of e53733b and the clock ECO of 98b5e6f. Its clean-clone `make signoff` met the core
skew and every other own check, and the command passed every check but the project's cell area
goal (761,785 um2 against 760,000 um2), which is listed in signoff/pending. Release 1.3 is
therefore not signed off either, and release 1.0 stays the fully signed-off release. The
hand-off views come from the rerun of the same checkout at 0e0c751 (runs/back_end.rst). No
script or patch of an earlier ECO is left that this layout no longer needs: the hold ECO
(flow/scripts/eco.tcl) and the clock ECO (flow/scripts/clock_eco.tcl) both run in `make`.

No release follows 1.3 yet. The layouts of 36e804a and of 4d2d694, with the receive mend of
90e7504 and the flow changes after it, give SIGNOFF PASS, but `check-clocks` fails on both, so
neither is released. The run of 4d2d694 made hand-off views with `make views`, which are not
released. The current hand-off views are therefore still those of release 1.3, from 0e0c751, and
they lack the receive mend of 90e7504. The final layouts are runs/setup_eco_layout_36e804a.png
and runs/tree_layout_0694948.png.

## Status

Since release 1.3, closed:

- A utopia_rx port reset just after the PHY has sampled the enable now counts its flush, aborts
  the partial packet and puts every VCC out of step (90e7504). Test `rx_reset_after_enable` (run
  `reset_lengths`) failed at 12 of its 19 reset times on the RTL of b94efa9 and passes on
  90e7504; the function checks of the command (bench, coverage, mutants) passed on the working
  tree at 5fb4ef0.
- Setup at the slow corner is met on the layout of 36e804a: +0.086 ns in func, hold +0.068 ns at
  the fast corner, with the setup ECO padding the clock of one capture register
  (runs/back_end.rst, *Setup ECO after the hold ECO*).
- The cell area goal is met (757,483 um2 against 760,000 um2), every scan_in port reaches its
  chain (sign-off `structure`), and no pin is over its slew limit (sign-off `electrical`) on
  the layout of 36e804a.

Since release 1.3, open:

- The core tree misses its skew and insertion delay on the layout of 4d2d694: `check-clocks`
  reads the core registers at 2.031 to 2.737 ns, a skew of 0.706 ns against 0.6 ns and an
  insertion delay of 2.737 ns against 2.7 ns (36e804a: 1.783 and 3.861 ns). The late
  `pack_second` tree of 36e804a is mended by the tree stage of 0694948. The trim then left the
  pool buffers' link and next-octets gates, tx_packer octet gates and parser entry gates late
  (core 2.306 to 3.311 ns at its estimates). By its log, each gate was within 0.05 ns of the mean
  when it was hung, and later hangings and pads on the same nets delayed it again. The two clock
  ECO rounds ended at 0.710 ns. Two
  more rounds, run outside the flow on copies, reached 0.612 ns. Both misses are listed in signoff/pending
  (runs/back_end.rst, *make signoff of 0694948*).
- The voice_tx port registers spread 241 ps from their mean on the layout of 4d2d694, against a
  window of 150 ps (136 ps on 36e804a); the trim already read them at 2.407 to 2.668 ns. The
  cause is not read yet. It is listed in signoff/pending.
- On the layout of 36e804a the setup ECO met setup by delaying the clock of the capture register
  (`u_tx_packer.stage5_octets[4]`, two pads); on that of 4d2d694 it padded nothing (+0.310 ns).
  The data path, the header CRC over a word from the tx pool's read register, is not shortened,
  and the hold ECO's sizing could not bring it to its 0.3 ns margin on the layout of 36e804a.
- The parser takes the port's synchronized flag in the first three cycles of a flush. The third
  cycle is for a first synchronizer stage that misses the rise, which no zero-delay simulation
  shows, so no test covers it.

Release 1.3, closed since 1.2:

- Core skew (`check-clocks`, 0.6 ns): 0.576 ns on the release run of 98b5e6f (core registers
  2.097 to 2.673 ns), with 24 ps to spare, and the core insertion delay 2.673 ns against 2.7 ns,
  with 27 ps. The same layout without the clock ECO, the clean clone of e53733b, read 0.780 ns and
  2.825 ns, so both limits rest on the ECO. Its first round, on the route stage's extraction, took
  the core from 2.035 to 2.822 ns to 2.111 to 2.664 ns with 16 pad buffers and 14 moved gates
  (most of them the transmit pool's next-octets gates, whose six registers spread over 0.2 ns);
  the hold ECO and the final extraction then added 23 ps (runs/back_end.rst). Every tree structure
  tried since the clock gates of 1.1 had missed the limit without it (0.635 to 1.155 ns).

Release 1.3, open:

- Cell area goal (sign-off `goals`, the project's own target of release 1.1, 760,000 um2):
  761,785 um2, listed in signoff/pending until the run of 898c2b6. Release 1.2 had 755,380 um2. The ECO's 440 hold buffers
  (`sg13g2_dlygate4sd3_1`) and the setup sizing added about 10,400 um2 to the routed layout. One
  attempt was made, a down-sizing step ahead of the ECO's repairs; it saved 8,700 um2 before
  routing but put delay cells and `sg13g2_buf_1` into the reset tree and fanout trees, and the
  routed layout missed setup by 0.203 ns, so it was taken out (runs/back_end.rst).
- Setup holds +0.059 ns at the slow corner, on the tx_packer's rotate path to its staging octets.
- `make bench-vcc` on the RTL and bench of 5b384d7 passed 31 of 32 runs. The reset-length run at
  `VCC_COUNT` 4 (seed 4) fails in `rx_reset_during_aborts`: channel 23 plays packets that the model
  does not expect (first `voice_rx: channel 23 played cid 93 uui 14 li 3, but no packet was due`),
  and the straddling packet of VCC 3 is not accepted by the model. It fails in the same way on the
  RTL of c4aa79a, before the receive mend, and the test was added after the last full `make
  bench-vcc` (112dcc7). Whether the test or the RTL is wrong at four VCCs is not found yet. The
  released configuration has two VCCs, where the run passes.
- The tree stage takes about 160 minutes and the trim about 80 on the run of 4d2d694, most of it
  hanging some 400 gates again one by one.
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
hour of it for the flow on 8 threads, that of 112dcc7 199 minutes, 111 of them in the tree
stage, that of 98b5e6f 206 minutes, 98 in the tree stage and 12 in the clock ECO, and that of
4d2d694 361 minutes, 162 in the tree stage and 77 in the trim. `make signoff SIGNOFF_FLAGS=--record` also writes the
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

Other targets: `make synth`, `floorplan`, `place`, `cts`, `scan-order`, `grt`, `route`, `clock-eco`, `eco`, `finish` and
`views` run the flow stages, each again only when the content of its inputs or the values of
its settings change; `make pictures` and `make congestion` draw the stage pictures and the
global-route congestion excerpt; `make model` runs the protocol models and `make bench-vcc` the
bench at `VCC_COUNT` 3 and 4 (both outside CI; the last `make bench-vcc`, on the RTL and bench
of 5b384d7, passed 31 of 32 runs, see Status); `make bench` runs the bench alone.
