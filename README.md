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

The picture shows the routed chip of the fifth full pass (commit f738e53, ECO
of d237bb6): two rows of four banks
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
latency grew from 4,104 to 4,105 cycles (specification, Design freeze). A second change
(commit f738e53), on the sign-off timing report of the ECO at b096fe5 (-0.332 ns of setup from
the corridor's list select through the list compare and the 32-way OR to the registered keep
decision), registers the 32 list matches and two flags in place of the decision and forms the
decision after them, in the same cycle: the ports see no change and the latency stays 4,105
cycles. Coverage (90% of lines and
branches) runs in CI with the bench. The outline was fixed at the freeze, sized for 52.0% utilization of the core by the
synthesized cells with their scan twins and the macros (`make check-floorplan`
measured 53.0% on the placed and stitched database before the clock tree).
Up to the fourth pass the floorplan computed it from the synthesized area, so
the corridor's stage 4 made the fourth pass's core one site (0.48 um) wider.
From f738e53 the floorplan holds the core of the freeze (`core_outline` in
`flow/settings.tcl`), and fails if that is off the site and row grid or too
small for the pads and bank rows:

| Outline | Size | Area |
|---|---|---|
| core at the freeze | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die at the freeze | 3829.92 x 2819.88 um | 10,799,915 um2 |
| core, fourth full pass | 3049.92 x 2033.64 um | 6,202,439 um2 |
| die, fourth full pass | 3830.40 x 2819.88 um | 10,801,268 um2 |
| core, fifth full pass (held) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, fifth full pass (held) | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

The design is **not signed off**. The fifth full pass ran `make signoff` from a
clean checkout of commit f738e53 (with the ECO script of d237bb6, which changes
`flow/eco.tcl` alone, pulled in before the ECO stage) to a filled GDS with seal
ring and hand-off views, the full sign-off command in `func`, `shift` and `bist`
at slow, typical and fast, and the project's own checks, in 241.5 minutes
([runs/signoff_6_clean_checkout.rst](runs/signoff_6_clean_checkout.rst)). Its
verdict is `SIGNOFF OPEN htt (not signed off): 26 passed; open: slack,
electrical`. The kit's DRC deck (0 markers), LVS (26 of 26), routing, antennas,
equivalence, the RTL match, structure, crossings, the bench and gate-level
bench, coverage, mutants, clock-pin slew and port skew, power (218.4 mW) and
static drop (VDD 1.528%) pass, and hold is met in every mode and corner. Open:
setup at slow (-0.448 ns on 22 endpoints: the corridor's stage-1 registers
behind the readout row's fanout tree and the geometry multiplexer, and the peak
finder's track status), slew and capacitance (2 and 7 pins at slow, 2
capacitance pins at typical and 1 at fast), and the own clock report's skew at
slow in `shift` (0.624 ns, limit 0.6 ns; `func` and `bist` now 0.546 ns, and
every insertion delay within 3.5 ns). The kit's extra DRC rules were left out,
as at a release of this size (see Known weaknesses).

This pass made a second RTL change since the freeze (the corridor's match
registers, on the sign-off report of b096fe5), held the core outline of the
freeze, and added ECO steps ([runs/flow_11_eco_steps.rst](runs/flow_11_eco_steps.rst)).
Against the ECO rerun of b096fe5 (setup -0.332 ns on 5 endpoints, slew and
capacitance 5 and 3 pins at slow, own skew 0.651 and 0.795 ns): the keep
register and the vote unit's azimuth registers now meet, and the skew
improved, but the placement of this pass put new paths on top (the readout
row's fanout tree of six `sg13g2_buf_1`), and the ECO's polish round, which
buffers the drivers over their limits, lost 0.17 ns of setup and was dropped
by the stage's rule, so setup and the electrical count got worse. After this
run, commit 18fec14 adds an upsizing round to the ECO (the weak buffers and
slow cells on failing paths take the next size). Run alone on this pass's final
database it took setup from -0.45 to -0.16 ns in the ECO's timing but put three
more nets over their slew or capacitance limits, so the stage's rule dropped it;
with the polish round's driver buffers inside it (commit 4aa5010) the same trial
gave -0.15 ns and 10 open items against 12, and the stage kept it
([runs/flow_11_eco_steps.rst](runs/flow_11_eco_steps.rst)). No sign-off run
has judged that result yet.

**Latest figures.** The fifth pass's final database with that upsizing round
(commit 4aa5010, run alone, without the polish round that a clean checkout runs
after it), judged by the whole sign-off command and the own checks
([runs/signoff_7_upsize_trial.rst](runs/signoff_7_upsize_trial.rst)), gives
`SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical`: setup
-0.150 ns at slow on 16 endpoints (the peak finder's `track_status` registers
alone), hold met (+0.042 ns at fast), slew and capacitance 4 and 4 pins at slow
and none at typical or fast, DRC, LVS, routing, antennas, power (218.4 mW) and
drop (VDD 1.527%) passing, and the own skew at slow 0.571 ns in `func` and
0.628 ns in `shift`. The table below gives the fifth pass's figures with these
beside them; `runs/signoff.csv` is from the fifth pass's sign-off run.

Closed: everything in the table marked met. Open: the rows marked open.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | f738e53, fifth full pass | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | f738e53, fifth full pass (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (4,104 before the corridor's stage 4) | f738e53, fifth full pass (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | passed | f738e53, fifth full pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | passed, survivors in doc/verification.rst | f738e53, fifth full pass | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | f738e53, fifth full pass | met |
| Equivalence, RTL match, structure, crossings | pass | pass | f738e53, fifth full pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,750 (`size`; 29,954 with the flow's buffers, `synth_cells`) | f738e53, fifth full pass | met |
| Core utilization | 52% at placement | 52.0% by the synthesized cells at the floorplan; 52.9% on the stitched database | f738e53, fifth full pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | -0.448 ns at slow in `func` and `bist` (22 endpoints, 2.262 ns in all); `shift`, typical and fast met. With the upsizing round: -0.150 ns, 16 endpoints, 1.034 ns in all. ECO rerun of b096fe5 on the fourth pass: -0.332 ns, 5 endpoints; fourth full pass (cc0d983): -0.350 ns, 10 endpoints | f738e53, fifth full pass; 4aa5010 upsizing round on the fifth pass's final database; b096fe5, fourth pass's routed database with its ECO; cc0d983, fourth full pass | open |
| Hold, all modes and corners | >= 0 | met: +0.057 slow, +0.036 typical, +0.008 ns fast | f738e53, fifth full pass | met |
| Clock-pin slew | <= 150 ps at typical | 83.9 ps, none over. f9959ed: 228 ps on 19 pins | f738e53, fifth full pass; f9959ed, clone build | met |
| Port skew | within the window of the mean | 0.28 ns at slow in `func` (0.5 allowed), 0.34 of 1.2 ns in `shift` | f738e53, fifth full pass | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow: `func` and `bist` 3.152 / 0.546 ns, `shift` 3.229 / 0.624 ns; typical and fast within both. With the upsizing round: 3.157 / 0.571 and 3.214 / 0.628 ns. ECO rerun of b096fe5: 3.316 / 0.651 and 3.461 / 0.795 ns | f738e53, fifth full pass (`make signoff-checks`); 4aa5010 upsizing round on the fifth pass's final database; b096fe5, fourth pass's routed database with its ECO | open (skew at slow in `shift`) |
| Slew, capacitance, fanout | none over | at slow 2 slew and 7 capacitance pins (8 in `shift`); 2 capacitance pins at typical; 1 at fast; fanout met. With the upsizing round: 4 and 4 at slow, none at typical or fast. ECO rerun of b096fe5: 5 and 3 at slow, 1 at typical | f738e53, fifth full pass; 4aa5010 upsizing round on the fifth pass's final database; b096fe5, fourth pass's routed database with its ECO | open |
| Antennas | none | 0 nets | f738e53, fifth full pass | met |
| Routing rules | none | 0 router violations, 0 opens of 43,785 nets, 0 shorts | f738e53, fifth full pass | met |
| Virus power, typical | recorded | 218.4 mW; 221.2 mW on the fourth full pass; on the second full pass 217.1 mW (macros 90.7, pads 77.5, clock 22.5, registers 10.7, logic 15.7) | f738e53, fifth full pass; cc0d983, fourth full pass; 34e0594, second full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.528% (18.3 mV), VSS 1.245% (14.9 mV); fourth full pass VDD 1.584% | f738e53, fifth full pass | met, 0.07 points of margin |
| Density | deck's limits | no window under or over its limit | f738e53, fifth full pass | met |
| DRC | none | 0 markers from the kit's deck and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | f738e53, fifth full pass | met, extra rules outside the command |
| LVS | match | 26 of 26 items | f738e53, fifth full pass | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | f738e53, fifth full pass (`make signoff-checks`) | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,697 and 1,698 flops shift both patterns; 8,856 reset cycles, none unknown | f738e53, fifth full pass (`make signoff-checks`) | met |
| Die area (goal) | the outline of the freeze | 10,799,915 um2 (sign-off `die_area_um2` 1.08e+07), the outline of the freeze held by the floorplan | f738e53, fifth full pass | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- The setup misses at slow on the fifth pass (-0.448 ns) are two groups. The
  corridor's stage-1 registers (`step_1_q`, `threshold_1_q`) sit behind the
  readout row: a read-data register, the 3-way select, then a fanout tree of
  six `sg13g2_buf_1` in a row from the placement stage (0.61 to 1.12 ns each)
  into the 64-row geometry multiplexer. The peak finder's `track_status`
  registers miss by up to 0.165 ns from the count registers. The keep register
  and the vote unit's azimuth registers, the worst of the run before, meet with
  the corridor's match registers (f738e53) and the macro inputs' own buffers
  (d237bb6). The ECO's upsizing round, aimed at the first group, took the
  ECO's setup to -0.15 ns in a trial on this pass's final database (commit
  4aa5010, with driver buffers inside it): there the corridor's paths meet, and
  16 `track_status` registers miss by up to 0.150 ns from
  `u_core.u_peak.count_first_reg`, through an `sg13g2_a21oi_2` on 0.31 pF
  (1.56 ns, 2.04 ns of slew) and with their clock 0.40 ns earlier than the
  launch register's.
- The stages before the ECO estimate wires without the sign-off command's
  capacitance scale (1.12 at slow): on the fifth pass the routed database read
  -2.04 ns in the ECO's timing where global routing had read -0.30 ns, so the
  ECO carries the rest of the repair. In the ECO, setup repair on extracted
  nets can resize cells and swap pins but not buffer (`RSZ-0075
  makeBufferedNet failed`), and it left the six `sg13g2_buf_1` above unsized;
  new nets are timed by wire load until the next extraction, so repair design
  cannot see long wires, and the ECO's own driver buffers cover those it
  leaves. With every corner in one session the forwarded `tx_clk` reads 3 ns
  worse than at sign-off, so the ECO leaves the transmit outputs to sign-off.
  The polish round (driver buffers and hold repair on the extracted result)
  was kept on the ECO rerun of b096fe5 and dropped on the fourth and fifth
  passes, each time for setup (on the fifth -0.62 ns against -0.45 ns), which
  leaves the slew and capacitance misses of the first round: on the fifth pass
  read-data registers of the buffers and banks on up to 402 fF, and two bank
  address and mask inputs at 0.62 and 0.60 ns against 0.595 ns. The ECO took
  110 to 143 minutes a run.
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin. With the longer bound the placement
  stage left the path longer (15.4 ns routed on the working build of
  runs/flow_10_keep_stage.rst; 13.4 ns after the fourth pass's ECO, in its
  own timing).
- The own clock report's skew fails at slow in `shift`: 0.624 ns on the fifth
  pass (limit 0.6 ns), where the SPI output register is the latest sink: its
  active edge is the fall of `rx_clk`, which leaves the pad 0.58 ns later than
  the rise at slow. In `func` and `bist` the skew is 0.546 ns (0.651 ns on the
  ECO rerun of b096fe5, whose tree was the same as this pass's but for its
  placement). The ECO's skew round (lifting the early registers by a buffer
  stage) took that rerun's `func` skew to 0.602 ns in a trial and is off until
  a full pass judges it (runs/flow_11_eco_steps.rst); it does not reach the
  `shift` case.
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
- The static drop on VDD is 1.528% against 1.6% on the fifth full pass
  (1.584% on the fourth, 1.55% on the third), with no change to the grid since
  the first full pass: 0.07 points of margin at 218.4 mW.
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
placed database. In a fresh clone of commit 152d07d with an empty HOME it passed (7 of 7 steps) in 205 seconds on 15 cores.

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), and the unit benches with `tests/unit/run.sh`.

On the fifth full pass (commit f738e53, ECO script of d237bb6) `make signoff`
took 241.5 minutes from a clean checkout on 15 cores, with ECO trials beside it
for most of its ECO: 208 to the hand-off views (detailed routing 41 and the ECO
143 of them), then the sign-off command 28.5 and the own checks 5. On the
fourth full pass (commit cc0d983) it took 212 minutes, on the third (b85404a)
137.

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
