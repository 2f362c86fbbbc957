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

The picture shows the routed chip of the polish round's trial on the sixth
pass's final database (commit 87f1ad4): two rows of four banks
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
| core, sixth pass (held) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, sixth pass (held) | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

The design is **not signed off**. The latest result is a trial: the ECO's
polish round with hold repair's delay cells moved to their loads (commit
87f1ad4), run alone on the sixth pass's final database, then finish, hand-off
views, the full sign-off command in `func`, `shift` and `bist` at slow, typical
and fast, and the project's own checks
([runs/signoff_9_polish_trial.rst](runs/signoff_9_polish_trial.rst)). Its
verdict is `SIGNOFF FAIL htt (not signed off): 26 passed; failed: slack; open:
electrical`. **Timing is closed in every mode and corner**: setup +0.046 ns and
hold +0.069 ns at worst; `slack` failed only on the command's rule against a
pending row with nothing under it, and that row is now removed. One item is
open: the slew of one bank macro data input at slow, 0.5954 ns against
0.5952 ns. Every own check passes there, the clock report's skew included
(0.552 ns at slow). The kit's DRC deck (0 markers), LVS (26 of 26), routing,
antennas, equivalence, the RTL match, structure, crossings, the bench and
gate-level bench, coverage, mutants, clock-pin slew and port skew, power
(218.5 mW) and static drop (VDD 1.528%) pass. The kit's extra DRC rules were
left out, as at a release of this size (see Known weaknesses).

A later trial of the same kind (commit 21c7e8e, whose polish round also buffers the nets of
macro inputs near their slew limit) closed that slew pin but left one capacitance pin open,
a register output at 316.9 fF against 300 fF, with setup +0.084 ns, hold +0.029 ns and the
own skew at 0.595 ns ([runs/signoff_10_macro_slew_trial.rst](runs/signoff_10_macro_slew_trial.rst)).
Second polish rounds on that result lost items or timing and were dropped
([runs/flow_13_polish_margins.rst](runs/flow_13_polish_margins.rst)).

The last full pass is the sixth
([runs/signoff_8_sixth_pass.rst](runs/signoff_8_sixth_pass.rst)): the ECO of
commit ce6f631 on the routed database of a clean checkout (every stage through
routing is unchanged since f738e53; a clean checkout of 8fb700b made a routed
database identical byte for byte to the one used). It met setup (+0.109 ns)
but left hold at fast (-0.040 ns on one BIST address input), 4 slew pins and 1
capacitance pin, and the own skew at 0.610 ns, since its polish round lost
setup and was dropped.

The ECO changes since the fifth pass ([runs/flow_12_sixth_pass_eco.rst](runs/flow_12_sixth_pass_eco.rst)):
driver buffers on slow outputs of failing paths in the upsizing round (which
met setup), and the SPI output register's clock inverter on the SPI clock
mux's own net (which took that register off the top of the tree in `shift`).
A clean `make signoff` of 8fb700b stopped in the ECO: OpenROAD aborted in the
upsizing round's hold repair (DRT-0073) on an unlegalized driver buffer.
Commit 38fbb3e legalizes each round's new cells before its hold repair, and
**no full pass or clean checkout has run the flow of the current commit**. The
polish round (-0.91 ns) and a skew-round trial (-0.86 ns) lost setup, the
latter through a hold delay cell left at the driver end of a long net, and the
stage dropped them; the skew round is off again. With hold repair's new delay
cells moved to their loads (87f1ad4), the polish round alone on the sixth
pass's final database left 1 open item in the ECO's timing against 7 (setup
+0.05 ns, hold +0.07 ns at fast, skew 0.580 ns in the ECO's reading), which
the stage's old rule dropped for 0.06 ns of setup; 8aba793 keeps such a round.
Sign-off judged that database as above. The fifth full pass
([runs/signoff_6_clean_checkout.rst](runs/signoff_6_clean_checkout.rst)) is
the last `make signoff` that ran from a clean checkout to the end.

Closed: everything in the table marked met. Open: the rows marked open.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | ce6f631, sixth pass | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | ce6f631, sixth pass (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (4,104 before the corridor's stage 4) | ce6f631, sixth pass (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | passed | ce6f631, sixth pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | passed, survivors in doc/verification.rst | ce6f631, sixth pass | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | ce6f631, sixth pass | met |
| Equivalence, RTL match, structure, crossings | pass | pass | ce6f631, sixth pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,750 (`size`; 29,954 with the flow's buffers, `synth_cells`) | ce6f631, sixth pass | met |
| Core utilization | 52% at placement | 52.0% by the synthesized cells at the floorplan; 52.9% on the stitched database | ce6f631, sixth pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | met: +0.046 ns at slow in `func` and `bist`, +0.460 ns in `shift`, +3.90 ns at typical, +4.67 ns at fast. Sixth pass +0.109 ns; fifth full pass -0.448 ns | 87f1ad4 polish trial on the sixth pass's final database; ce6f631, sixth pass; f738e53, fifth full pass | met |
| Hold, all modes and corners | >= 0 | met: +0.069 ns at fast, +0.141 ns typical, +0.186 ns slow. Sixth pass: -0.040 ns at fast (1 endpoint) | 87f1ad4 polish trial; ce6f631, sixth pass | met |
| Clock-pin slew | <= 150 ps at typical | 85.3 ps, none over. f9959ed: 228 ps on 19 pins | 87f1ad4 polish trial; f9959ed, clone build | met |
| Port skew | within the window of the mean | 0.28 ns at slow in `func` (0.5 allowed), 0.28 of 1.2 ns in `shift` | 87f1ad4 polish trial | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow 3.157 / 0.552 ns in `func`, `shift` and `bist`; typical 1.982 / 0.353, fast 1.310 / 0.243 ns. Sixth pass 3.213 / 0.610 ns; fifth full pass 0.546 / 0.624 ns (`func` / `shift`) | 87f1ad4 polish trial (`make signoff-checks`); ce6f631, sixth pass; f738e53, fifth full pass | met |
| Slew, capacitance, fanout | none over | 1 slew pin at slow in every mode (bank 0 `B_DIN[19]`, 0.5954 against 0.5952 ns); no capacitance or fanout pin. Sixth pass: 4 slew and 1 capacitance pin at slow | 87f1ad4 polish trial; ce6f631, sixth pass | open |
| Antennas | none | 0 nets | 87f1ad4 polish trial; ce6f631, sixth pass | met |
| Routing rules | none | 0 router violations, 0 opens of 43,910 nets, 0 shorts | 87f1ad4 polish trial | met |
| Virus power, typical | recorded | 218.5 mW on the polish trial and the sixth pass (macros 90.7, pads 77.5, clock 23.8, logic 15.5, registers 11.0 on the sixth); 218.4 mW on the fifth full pass, 221.2 mW on the fourth | 87f1ad4 polish trial; ce6f631, sixth pass; f738e53, fifth full pass; cc0d983, fourth full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.528% (18.3 mV), VSS 1.241% (14.9 mV); sixth and fifth passes VDD 1.528%, fourth 1.584% | 87f1ad4 polish trial; ce6f631, sixth pass | met, 0.07 points of margin |
| Density | deck's limits | no window under or over its limit | ce6f631, sixth pass | met |
| DRC | none | 0 markers from the kit's deck and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | 87f1ad4 polish trial; ce6f631, sixth pass | met, extra rules outside the command |
| LVS | match | 26 of 26 items | 87f1ad4 polish trial; ce6f631, sixth pass | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | 87f1ad4 polish trial; ce6f631, sixth pass (`make signoff-checks`) | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,697 and 1,698 flops shift both patterns; 8,856 reset cycles, none unknown | 87f1ad4 polish trial; ce6f631, sixth pass (`make signoff-checks`) | met |
| Die area (goal) | the outline of the freeze | 10,799,915 um2 (sign-off `die_area_um2` 1.08e+07), the outline of the freeze held by the floorplan | ce6f631, sixth pass | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- Setup met on the sixth pass only through the ECO's upsizing round with its
  driver buffers on slow outputs, and with +0.109 ns of margin at slow (the
  `track_status` registers from the count registers). The fifth pass's misses
  (-0.448 ns) were the corridor's stage-1 registers behind a fanout tree of six
  `sg13g2_buf_1` from the placement stage, and the peak finder's
  `track_status` registers behind an `sg13g2_a21oi_2` on 0.31 pF whose loads
  sat 440 um away (runs/signoff_6_clean_checkout.rst,
  runs/flow_11_eco_steps.rst); the placement stage still builds such trees and
  places such gates, and the ECO mends them after routing.
- The current commit's flow has not run end to end. The sixth pass ran the ECO
  of ce6f631; commit 38fbb3e then put legalization and pin access before every
  round's hold repair, after a clean checkout of 8fb700b stopped in the ECO
  (OpenROAD aborted with DRT-0073 in hold repair, an error thrown in a worker
  thread that the stage cannot catch); 87f1ad4 moves hold repair's new delay
  cells to their loads, and 8aba793 keeps a round whose setup stays met. Each
  changes what the rounds do; they ran only in trials of single rounds on the
  sixth pass's final database (runs/flow_12_sixth_pass_eco.rst).
  The sixth pass's stages through routing were copied from the fifth pass, not
  run again (a clean checkout made the same routed database, MD5 compared).
- The ECO's rounds after the upsizing round lose setup: on the sixth pass the
  polish round read -0.91 ns and a skew round -0.86 ns, and the stage dropped
  both. In the skew round's case the worst path ran through a hold delay cell
  on 0.21 pF (1.84 ns), after a legalization with every other cell locked had
  moved a cell by 203.9 um; the polish round's legalization also moved a cell
  by 203.9 um. With the new delay cells moved to their loads (87f1ad4) the
  polish round kept setup met and mended the sixth pass's hold miss, the
  macros' `A_BIST_EN` slew (a `sg13g2_buf_4` 890 um from three macros) and the
  capacitance pin, but only in a trial of that round alone
  (runs/flow_12_sixth_pass_eco.rst, runs/signoff_9_polish_trial.rst).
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
  was kept on the ECO rerun of b096fe5 and dropped on the fourth, fifth and
  sixth passes, each time for setup (on the fifth -0.62 ns against -0.45 ns,
  on the sixth -0.91 ns against +0.11 ns). The ECO took 110 to 154 minutes a
  run.
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin. With the longer bound the placement
  stage left the path longer (15.4 ns routed on the working build of
  runs/flow_10_keep_stage.rst; 13.4 ns after the fourth pass's ECO, in its
  own timing).
- The own clock report's skew has little margin: 0.552 ns at slow on the
  polish trial, and 0.610 ns on the sixth pass in all three modes (limit
  0.6 ns), from the peak finder's entry-table registers
  behind their gate copies (3.213 ns) to the buffer's `din` registers
  (2.603 ns). The ECO's rounds lengthened a few clock nets when they rerouted
  their neighbours (those registers went from 3.309 to 3.373 ns in the ECO's
  timing against the fifth pass). The SPI output register, clocked by the fall
  of `rx_clk`, which leaves the pad 0.58 ns later than the rise at slow, was
  the latest sink in `shift` up to the fifth pass (0.624 ns); with its inverter
  on the SPI clock mux's own net it is no longer among the five latest. The
  skew round (a buffer stage on the early registers) reached 0.561 ns in the
  ECO's timing but lost setup (above) and is off; the polish trial's 0.552 ns
  came from its rerouting, not from a round aimed at the skew.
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
- The static drop on VDD is 1.528% against 1.6% on the sixth and fifth
  passes (1.584% on the fourth, 1.55% on the third), with no change to the
  grid since the first full pass: 0.07 points of margin at 218.5 mW.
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
placed database. In a fresh clone of commit 49ba457 with an empty HOME it passed (7 of 7 steps) in 219 seconds on 15 cores.

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), and the unit benches with `tests/unit/run.sh`.

The last `make signoff` to run from a clean checkout to the end was the fifth
full pass: a clean checkout of 8fb700b reached the ECO in 53 minutes and
stopped there (above), and the sixth pass ran the ECO, finish, views, the
sign-off command and the own checks on copied routed stages in 200 minutes
(ECO 154, sign-off command 29). On the fifth full pass (commit f738e53, ECO
script of d237bb6) `make signoff` took 241.5 minutes from a clean checkout on 15 cores, with ECO trials beside it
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
