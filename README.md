# shackle-HTT: Hough track-seed tagger

The Hough track-seed tagger is a concentrator chip for one sector of a time
projection chamber, in IHP SG13G2 at 100 MHz. It receives the 32-bit sample
words of 64 pad rows on two byte lanes, votes every seed word into eight
curvature banks of 1,024 angle bins, finds the peaks of each frame, and returns
every word exactly 4,105 cycles (two frames plus 9) after it arrived. A
low-amplitude word outside every track corridor leaves as an empty slot. The
chip holds about 28,000 cells and 11 SRAM macros (eight two-port banks and
three single-port frame buffers) inside 65 pads, with full scan, memory BIST
and an SPI register port.

![Routed chip](runs/layout_routed.png)

The picture shows the routed chip of the fourth full pass with the ECO rerun at
commit b096fe5: two rows of four banks
around the spine, the three buffers along the south channel, the table block to
the north, and the pad ring. The placed chip is in
[runs/layout.png](runs/layout.png).

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Design freeze

The RTL was frozen at commit c21f42a: from there an RTL change needs a reason
from a report, a review or a failing test. No report of the first full pass asked for an RTL change: every miss it
found lies in the flow, the layout or the own checks. One change has been made
since (commit 85de1a8), on the sign-off timing report of the ECO at f9959ed (-0.754 ns of setup
from the corridor filter's list compare to the transmit register): the filter
registers its keep decision and the word before the transmit unit, and the
latency grew from 4,104 to 4,105 cycles (specification, Design freeze). Coverage (90% of lines and
branches) runs in CI with the bench. The outline was fixed at the freeze, sized for 52.0% utilization of the core by the
synthesized cells with their scan twins and the macros (`make check-floorplan`
measured 53.0% on the placed and stitched database before the clock tree).
The floorplan computes it from the synthesized area rather than holding it, so
the corridor's stage 4 made the fourth pass's core one site (0.48 um) wider;
holding the outline of the freeze is open:

| Outline | Size | Area |
|---|---|---|
| core at the freeze | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die at the freeze | 3829.92 x 2819.88 um | 10,799,915 um2 |
| core, fourth full pass | 3049.92 x 2033.64 um | 6,202,439 um2 |
| die, fourth full pass | 3830.40 x 2819.88 um | 10,801,268 um2 |

## Status

The design is **not signed off**. The fourth full pass ran `make signoff` from a
clean checkout of commit cc0d983 (with the ECO script of c760e58, which changes
`flow/eco.tcl` alone, pulled in before the ECO stage) to a filled GDS with seal
ring and hand-off views, the full sign-off command in `func`, `shift` and `bist`
at slow, typical and fast, and the project's own checks, in 212 minutes
([runs/signoff_4_clean_checkout.rst](runs/signoff_4_clean_checkout.rst)). Its
verdict was `SIGNOFF FAIL htt (not signed off): 25 passed; failed: clocks; open:
slack, electrical`: `clocks` failed only because its pending row had nothing
left under it, since clock-pin slew is now met (106.9 ps at typical against
150 ps). Commit 23bbaff removed that row, and the sign-off command, run again
on the same build at that commit, gives `SIGNOFF OPEN htt (not signed off): 26
passed; open: slack, electrical`. The kit's
DRC deck (0 markers), LVS (26 of 26), routing, antennas, equivalence, the RTL
match, structure, crossings, the bench and gate-level bench, coverage, mutants,
power (221.2 mW) and static drop (VDD 1.584%) pass, and hold is met in every
mode and corner. Open: setup at slow (-0.350 ns on 10 endpoints: two of the
peak finder's list-entry clock-gate enables, the corridor's keep register and
one stage-1 register), slew and capacitance at slow (28 and 10 pins) and one
capacitance pin at typical, and the own clock report's skew at slow (0.639 ns
in `func`, 0.809 ns in `shift`, limit 0.6 ns; insertion is now within 3.5 ns).
The kit's extra DRC rules were left out, as at a release of this size (see
Known weaknesses).

This pass made one RTL change since the freeze (the corridor filter's stage 4,
on the sign-off report of f9959ed), bounded the SPI request fields at 15 ns
after their synchronizer, split the clock gates' register groups by span, and
added ECO steps ([runs/flow_10_keep_stage.rst](runs/flow_10_keep_stage.rst)).
Against the ECO of f9959ed (setup -0.754 ns on 40 endpoints, clock-pin slew
228 ps on 19 pins, slew and capacitance 6 and 4 pins at slow), setup and
clock-pin slew improved and slew and capacitance got worse: the ECO's polish
round, which would have mended most of them, lost 0.25 ns of setup and was
dropped by the stage's own rule. The cause was read from its database: its
driver buffers left the antenna diodes on the driver's net, which kept the long
wire there (an `sg13g2_o21ai_1` still on 0.198 pF behind its new buffer).
Commit b096fe5 moves the diodes with the loads.

**Latest figures.** The fourth pass's build, rerun from its routed database with
the ECO of b096fe5 (the stages before the ECO are the same for a clean checkout
of that commit) and judged by the whole sign-off command and the own checks
([runs/signoff_5_eco_rerun.rst](runs/signoff_5_eco_rerun.rst)), gives
`SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical`: setup
-0.332 ns at slow on 5 endpoints (the corridor's keep register, two vote-unit
azimuth registers, two corridor stage-1 registers; the peak finder's gate
enables now meet), hold met everywhere (+0.030 ns at fast), slew and
capacitance 5 and 3 pins at slow and 1 capacitance pin at typical, clock-pin
slew met, DRC, LVS, routing, antennas, power (221.2 mW) and drop (VDD 1.584%)
passing, and the own clock report's skew at slow 0.651 ns in `func` and
0.795 ns in `shift` (limit 0.6 ns). The table below gives these figures;
`runs/signoff.csv` is from this run.

Closed: everything in the table marked met. Open: the rows marked open.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | cc0d983, fourth full pass | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | cc0d983, fourth full pass (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (4,104 before the corridor's stage 4) | cc0d983, fourth full pass (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | passed | cc0d983, fourth full pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | passed, survivors in doc/verification.rst | cc0d983, fourth full pass | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | cc0d983, fourth full pass | met |
| Equivalence, RTL match, structure, crossings | pass | pass | cc0d983, fourth full pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,782 (`size`; 29,999 with the flow's buffers, `synth_cells`) | cc0d983, fourth full pass | met |
| Core utilization | 52% at placement | 52.9% on the stitched database | cc0d983, fourth full pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | -0.332 ns at slow in `func` and `bist` (5 endpoints, 0.835 ns in all); `shift`, typical and fast met. Fourth full pass (cc0d983): -0.350 ns, 10 endpoints; third (b85404a): -0.726 ns, 43 endpoints; f9959ed: -0.754 ns, 40 endpoints | b096fe5, fourth pass's routed database with its ECO; cc0d983, fourth full pass; b85404a, third full pass; f9959ed, clone build | open |
| Hold, all modes and corners | >= 0 | met: +0.116 slow, +0.063 typical, +0.030 ns fast | b096fe5, fourth pass's routed database with its ECO | met |
| Clock-pin slew | <= 150 ps at typical | 106.9 ps, none over. f9959ed: 228 ps on 19 pins | b096fe5, fourth pass's routed database with its ECO; cc0d983, fourth full pass; f9959ed, clone build | met |
| Port skew | within the window of the mean | 0.21 ns at slow in `func` (0.5 allowed), 0.53 of 1.2 ns in `shift` | b096fe5, fourth pass's routed database with its ECO | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow: `func` and `bist` 3.316 / 0.651 ns, `shift` 3.461 / 0.795 ns; typical and fast within both. Fourth full pass: 3.302 / 0.639 and 3.471 / 0.809 ns. f9959ed: `func` 3.297 / 0.608 ns, `shift` 3.637 / 0.948 ns | b096fe5, fourth pass's routed database with its ECO (`make signoff-checks`); cc0d983, fourth full pass; f9959ed, clone build | open (skew at slow) |
| Slew, capacitance, fanout | none over | at slow 5 slew and 3 capacitance pins; 1 capacitance pin at typical; none at fast; fanout met. Fourth full pass: 28 and 10 at slow. f9959ed: 6 and 4 at slow, 0 and 2 at typical, 1 at fast | b096fe5, fourth pass's routed database with its ECO; cc0d983, fourth full pass; f9959ed, clone build | open |
| Antennas | none | 0 nets | cc0d983, fourth full pass | met |
| Routing rules | none | 0 router violations, 0 opens of 44,436 nets, 0 shorts | b096fe5, fourth pass's routed database with its ECO | met |
| Virus power, typical | recorded | 221.2 mW (also with the ECO of b096fe5); on the second full pass 217.1 mW (macros 90.7, pads 77.5, clock 22.5, registers 10.7, logic 15.7) | cc0d983, fourth full pass; 34e0594, second full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.584% (19.0 mV), VSS 1.161% (13.9 mV); fourth full pass the same to 0.001 points | b096fe5, fourth pass's routed database with its ECO | met, 0.016 points of margin |
| Density | deck's limits | no window under or over its limit | cc0d983, fourth full pass | met |
| DRC | none | 0 markers from 591 rules and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | cc0d983, fourth full pass | met, extra rules outside the command |
| LVS | match | 26 of 26 items | cc0d983, fourth full pass | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | cc0d983, fourth full pass (`make signoff-checks`) | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,689 and 1,690 flops shift both patterns; 8,856 reset cycles, none unknown | cc0d983, fourth full pass (`make signoff-checks`) | met |
| Die area (goal) | the outline of the freeze | 10,801,268 um2 (sign-off `die_area_um2`): one site column (0.48 um) wider than the 10,799,915 um2 of the freeze, since the floorplan sizes the core from the cell area | cc0d983, fourth full pass; b85404a, third full pass | open: the outline is not pinned |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- The setup misses at slow (-0.332 ns with the ECO of b096fe5) are three
  paths. The corridor's keep register (-0.332 ns) still has about 10 ns of list
  compare with the 448-way fanout of the list select in front of it, now
  without the wire to the transmit unit. The vote unit's azimuth registers
  (-0.239 ns) are fed from a buffer's write-data register. The corridor's
  stage-1 registers `step_1_q` (-0.105 ns) sit behind the readout geometry
  multiplexer, 64 rows wide. On the fourth full pass the worst were the peak
  finder's list-entry clock-gate enables (-0.350 ns), each an `sg13g2_o21ai_1`
  (the kit's only size) driving gate copies that the split by span spread
  apart; the polish round's driver buffers mend them with b096fe5.
- The stages before the ECO estimate wires without the sign-off command's
  capacitance scale (1.12 at slow): on the fourth pass global routing read no
  register-to-register miss where the routed result read -1.41 ns in the ECO's
  timing, so the ECO carries the rest of the repair. In the ECO, setup repair on
  extracted nets can resize cells and swap pins but not buffer (`RSZ-0075
  makeBufferedNet failed`), and new nets are timed by wire load until the next
  extraction, so repair design cannot see long wires: the ECO's own driver
  buffers cover those it leaves. With every corner in one session the forwarded
  `tx_clk` reads 3 ns worse than at sign-off, so the ECO leaves the transmit
  outputs to sign-off. The polish round (driver buffers and hold repair on the
  extracted result) mended most slew and capacitance misses in its trials (6
  and 4 pins at slow to 2 and 2 on f9959ed; 42 to 26 items in the fourth pass's
  own count) but lost 0.25 ns of setup on the fourth pass, where the stage's
  rule dropped it, since its buffers left the antenna diodes, and with them the
  long wires, on the drivers' nets. With b096fe5 the round is kept and leaves 5
  slew and 3 capacitance pins at slow and 1 capacitance pin at typical, on nets
  that it changed and timed by wire load. The ECO took 110 minutes on each
  run.
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin. With the longer bound the placement
  stage left the path longer (15.4 ns routed on the working build of
  runs/flow_10_keep_stage.rst; 13.4 ns after the fourth pass's ECO, in its
  own timing).
- The own clock report's skew fails at slow: 0.651 ns in `func` and 0.795 ns
  in `shift` with the ECO of b096fe5 (0.639 and 0.809 ns on the fourth full
  pass; limit 0.6 ns); insertion is within 3.5 ns (3.316 and 3.461 ns). In `shift` the SPI output register is the latest
  sink: its active edge is the fall of `rx_clk`, which leaves the pad 0.58 ns
  later than the rise at slow. In `func` the latest are the peak finder's
  entry-table registers behind their gate copies, the earliest bank 2's
  registers. The split of gate groups by span (981 gate copies, from 708) closed
  clock-pin slew but gave the tree builder more gated sinks to balance: the
  ECO read 0.691 ns of skew on the routed database against 0.530 ns with the
  earlier groups. Its SPEFs carry the sign-off extraction and corner scale.
- The outline is computed from the synthesized area at 52% and not held to the
  freeze's figures: the fourth pass's die is one site column wider
  (10,801,268 um2 against 10,799,915 um2).
- The placement stage's repair builds fanout trees of `sg13g2_buf_1` up to ten
  levels deep (the vote unit's row address); these trees carried the worst setup
  paths of earlier ECO trials.
- The spine between the bank rows is the most crowded band, and bank 3's vote
  address registers sit 1,000 um from bank 3; keeping each bank's registers
  beside it is a placement change not made.
- The clock trunk is not held to Metal5 as the plan puts it: its double-width
  rule covers Metal2 to Metal5 and the router chooses among them.
- The sign-off command notes 906 Pad.fR markers (recommended 7 um exit from a
  bond pad) inside the kit's pad cells, where the bond pad meets its I/O cell,
  and does not count them.
- The static drop on VDD is 1.584% against 1.6% on the fourth full pass
  (1.55% on the third): 0.016 points of margin, with no change to the grid
  since the first full pass, while the virus power rose to 221.2 mW.
- The own clock report and the sign-off command measure the tree differently
  (the own report takes the latest and earliest arrival over every register and
  macro clock pin at one corner; the command judges clock-pin slew and the
  registers on port paths against their mean).
- The bench takes about 36 s of its 40 s budget; the SDC and the crossing
  entries name four synthesized nets; three mutants survive that no functional
  run reaches (doc/verification.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed test cases match the reference model, runs the
model's own tests, the four-state reset check and
`signoff run signoff/htt.toml --only lock,design,bench,coverage,mutants`,
and in parallel builds the chip through placement (`make place`), holds it
to the floorplan (`make check-floorplan`) and runs `signoff --early` on the
placed database. In a fresh clone of commit ca9c526 with an empty HOME it passed in 261 seconds on 15 cores.

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), and the unit benches with `tests/unit/run.sh`.

On the fourth full pass (commit cc0d983, ECO script of c760e58) `make signoff`
took 212 minutes from a clean checkout on 15 cores with two other flow runs
beside it for most of the flow: 183 to the hand-off views (detailed routing 49
and the ECO 110 of them), then the sign-off command 25 and the own checks 4. On
the third full pass (commit b85404a) it took 137 minutes.

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow scripts'
platform files under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level self-checking testbench |
| model/ | reference model and case generator |
| tests/ | generated cases, unit benches, simulation models |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, units, verification, constraints |
| runs/ | run records and pictures |
