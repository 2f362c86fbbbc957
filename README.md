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

The picture shows the routed chip of the third full pass (commit b85404a): two rows of four banks
around the spine, the three buffers along the south channel, the table block to
the north, and the pad ring. The placed chip is in
[runs/layout.png](runs/layout.png).

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Design freeze

The RTL is frozen as it stands at commit c21f42a, the last commit that changed
it: from here an RTL change needs a reason from a report, a review or a failing
test. No report of the first full pass asked for an RTL change: every miss it
found lies in the flow, the layout or the own checks. One change has been made
since, on the sign-off timing report of the ECO at f9959ed (-0.754 ns of setup
from the corridor filter's list compare to the transmit register): the filter
registers its keep decision and the word before the transmit unit, and the
latency grew from 4,104 to 4,105 cycles (specification, Design freeze). Coverage (90% of lines and
branches) runs in CI with the bench. The outline is fixed, sized for 52.0% utilization of the core by the
synthesized cells with their scan twins and the macros (`make check-floorplan`
measures 53.0% on the placed and stitched database before the clock tree):

| Outline | Size | Area |
|---|---|---|
| core | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

The design is **not signed off**. The third full pass ran `make signoff` from a
clean checkout of commit b85404a to a filled GDS with seal ring and hand-off
views, the full sign-off command in `func`, `shift` and `bist` at slow, typical
and fast, and the project's own checks, in 137 minutes
([runs/signoff_3_clean_checkout.rst](runs/signoff_3_clean_checkout.rst)). Its
verdict is `SIGNOFF OPEN htt (not signed off): 25 passed; open: slack, clocks,
electrical`: every check reached a verdict, and the three open checks fail only
on items that stand in `signoff/pending` with their figures. The kit's DRC deck
(0 markers), LVS (26 of 26), routing, antennas, equivalence, the RTL match,
structure, crossings, the gate-level bench, power and static drop pass, and hold
is met in every mode and corner. Open: setup at slow (-0.726 ns, the corridor
filter's keep decision to the transmit unit), clock-pin slew (246 ps on 20
pins), slew and capacitance (69 and 20 pins at slow), and the own clock report
(0.648 ns of skew at slow in `func`, 3.62 ns of insertion in `shift`). The
kit's extra DRC rules were left out, as at a release of this size (see Known
weaknesses).

Since then the ECO stage buffers the drivers of long nets and uses the tree's
spread for useful skew (runs/flow_9_eco.rst). Its current form (commit f9959ed),
rerun from the same routed database in a clone of that commit and judged by the
whole sign-off command, gives `SIGNOFF OPEN` with the same three open checks:
setup -0.754 ns at slow (40 endpoints), hold met in every mode and corner
(+0.010 ns at fast), clock-pin slew 228 ps on 19 pins, slew and capacitance 6
and 4 pins at slow, and the own clock report at 3.297 / 0.608 ns in `func` and
3.637 / 0.948 ns in `shift` at slow; DRC, LVS, antennas, routing, power
(217.8 mW) and drop (VDD 1.549%) pass. The commit between (992591c) read -0.693
ns of setup but left one hold miss of 3 ps at fast. A clean-checkout
`make signoff` of f9959ed has not run; the routed database that its ECO started
from is byte for byte the one the third full pass rebuilt from a clean checkout
(same SHA-256).

Closed: everything in the table marked met. Open: the rows marked open.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | b85404a, third full pass | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | b85404a, third full pass (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,104 for every word | b85404a, third full pass (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | passed | b85404a, third full pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | passed, survivors in doc/verification.rst | b85404a, third full pass | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | b85404a, third full pass | met |
| Equivalence, RTL match, structure, crossings | pass | pass | b85404a, third full pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,896 synthesized (30,122 with the flow's buffers, `synth_cells`) | b85404a, third full pass (`size`) | met |
| Core utilization | 52% at placement | 53.0% on the stitched database | b85404a, third full pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | -0.726 ns at slow in `func` and `bist` (43 endpoints, 21.4 ns in all); `shift`, typical and fast met. 992591c: -0.693 ns (36 endpoints). f9959ed: -0.754 ns (40 endpoints, 20.0 ns) | b85404a, third full pass; 992591c, working build; f9959ed, clone build | open |
| Hold, all modes and corners | >= 0 | met: +0.092 slow, +0.056 typical, +0.021 ns fast. 992591c: -0.003 ns at fast on one macro input. f9959ed: met, +0.036 slow, +0.025 typical, +0.010 ns fast | b85404a, third full pass; 992591c, working build; f9959ed, clone build | met |
| Clock-pin slew | <= 150 ps at typical | 246 ps on 20 of 6,722 pins. 992591c: 252 ps on 28 pins. f9959ed: 228 ps on 19 pins | b85404a, third full pass; 992591c, working build; f9959ed, clone build | open |
| Port skew | within the window of the mean | 0.23 ns at slow in `func`, 0.71 of 1.2 ns in `shift` | b85404a, third full pass | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow: `func` and `bist` 3.312 / 0.648 ns, `shift` 3.620 / 0.957 ns; typical `shift` skew 0.628 ns. 992591c: `func` 3.294 / 0.618 ns, `shift` 3.605 / 0.930 ns. f9959ed: `func` 3.297 / 0.608 ns, `shift` 3.637 / 0.948 ns, typical `shift` 0.623 ns | b85404a, third full pass (`make signoff-checks`); 992591c, working build; f9959ed, clone build | open |
| Slew, capacitance, fanout | none over | at slow 69 slew and 20 capacitance pins; 2 and 3 at typical, 1 capacitance pin at fast; fanout met. 992591c: 5 and 7 at slow, 0 and 3 at typical, 1 at fast. f9959ed: 6 and 4 at slow, 0 and 2 at typical, 1 at fast | b85404a, third full pass; 992591c, working build; f9959ed, clone build | open |
| Antennas | none | 0 nets | b85404a, third full pass | met |
| Routing rules | none | 0 router violations, 0 opens, 0 shorts | b85404a, third full pass | met |
| Virus power, typical | recorded | 217.4 mW; on the second full pass 217.1 mW (macros 90.7, pads 77.5, clock 22.5, registers 10.7, logic 15.7) | b85404a, third full pass; 34e0594, second full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.546% (18.5 mV), VSS 1.103% (13.2 mV) | b85404a, third full pass | met, 0.05 points of margin |
| Density | deck's limits | no window under or over its limit | b85404a, third full pass | met |
| DRC | none | 0 markers from 591 rules and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | b85404a, third full pass | met, extra rules outside the command |
| LVS | match | 26 of 26 items | b85404a, third full pass | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | b85404a, third full pass (`make signoff-checks`) | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,680 and 1,681 flops shift both patterns; 8,856 reset cycles, none unknown | b85404a, third full pass (`make signoff-checks`) | met |
| Die area (goal) | fixed outline | 10,799,915 um2 | b85404a, third full pass (`goals`) | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- The setup miss at slow is the corridor filter's stage 3: about 6 ns through
  the 32-entry track match and the `keep` decision (combinational outputs of
  the filter), then 1.3 ns through five `sg13g2_buf_16` across the core to the
  transmit unit. The ECO's useful skew stays within the tree's own spread, so it
  cannot cover this; the report asks for a register stage between the filter's
  keep decision and the transmit unit (one more cycle of latency, 4,105 within
  the 4,096 to 4,106 target), an RTL change not made.
- The stages before the ECO estimate wires without the sign-off command's
  capacitance scale (1.12 at slow): global routing read -0.55 ns of setup where
  sign-off reads -1.57 ns on the routed result, so the ECO carries the rest of
  the repair. In the ECO, setup repair on extracted nets can resize cells and
  swap pins but not buffer (`RSZ-0075 makeBufferedNet failed`), and new nets
  are timed by wire load until the next extraction, so repair design cannot
  see long wires: the ECO's own driver buffers cover those it leaves. A second
  round on an extracted database made new long nets that it could not see
  (-1.38 ns in a trial). With every corner in one session the forwarded
  `tx_clk` reads 3 ns worse than at sign-off, so the ECO leaves the transmit
  outputs to sign-off. Slew and capacitance misses that appear only once the
  change is rerouted and extracted (6 and 4 pins at slow at f9959ed) are left;
  a last round of driver buffers and hold repair alone is the next step. The
  ECO takes 50 to 70 minutes, most of it in rerouting and antenna rounds.
- Clock-pin slew over 150 ps at typical stands on the far registers of table-row
  leaf nets: a row's 7 or 8 registers spread over about 400 by 500 um, behind
  an `sg13g2_buf_16` that meets the limit at its output. A repeater half way to
  them made those sinks 0.25 ns later (3.73 ns at slow, over the 3.5 ns
  insertion limit) and was dropped; clustering each row's registers near its
  clock gate is a placement change not made.
- The own clock report fails at slow: on the third full pass 3.312 ns and
  0.648 ns in `func`, 3.620 ns and 0.957 ns in `shift` (limits 3.5 and 0.6
  ns); in `shift` the SPI registers behind the test clock mux are the latest
  sinks. Its SPEFs carry the sign-off extraction and corner scale.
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
- The static drop on VDD is 1.55% against 1.6%: 0.05 points of margin, with no
  change to the grid since the first full pass.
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
placed database. It takes about 15 minutes on 15 cores.

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), and the unit benches with `tests/unit/run.sh`.

On the third full pass (commit b85404a) `make signoff` took 137 minutes from a
clean checkout on 15 cores with other runs beside it: 97 to the hand-off views
(detailed routing 24 and the ECO 48 of them), then the sign-off command 35 (its
DRC deck the longest check) and the own checks 6.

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
