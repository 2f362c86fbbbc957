# shackle-HTT: Hough track-seed tagger

The Hough track-seed tagger is a concentrator chip for one sector of a time
projection chamber, in IHP SG13G2 at 100 MHz. It receives the 32-bit sample
words of 64 pad rows on two byte lanes, votes every seed word into eight
curvature banks of 1,024 angle bins, finds the peaks of each frame, and returns
every word exactly 4,104 cycles (two frames plus 8) after it arrived. A
low-amplitude word outside every track corridor leaves as an empty slot. The
chip holds about 28,000 cells and 11 SRAM macros (eight two-port banks and
three single-port frame buffers) inside 65 pads, with full scan, memory BIST
and an SPI register port.

![Routed chip](runs/layout_routed.png)

The picture shows the routed chip of the second full pass (commit 34e0594): two rows of four banks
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
found lies in the flow, the layout or the own checks. Coverage (90% of lines and
branches) runs in CI with the bench. The outline is fixed, sized for 52.0% utilization of the core by the
synthesized cells with their scan twins and the macros (`make check-floorplan`
measures 53.0% on the placed and stitched database before the clock tree):

| Outline | Size | Area |
|---|---|---|
| core | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

The design is **not signed off**. The second full pass ran `make signoff` from a
clean checkout of commit 34e0594 (flow of fab80b2) to a filled GDS with seal ring
and hand-off views, the full sign-off command in `func`, `shift` and `bist` at
slow, typical and fast, and the project's own checks, in 98 minutes; every
check reached a verdict ([runs/signoff_2_clean_checkout.rst](runs/signoff_2_clean_checkout.rst)).
The kit's DRC deck, LVS, routing, antennas, equivalence, the RTL match,
structure, crossings, the gate-level bench, power and static drop pass. Open:
setup and hold, clock-pin slew, electrical limits, and the own clock report in
`shift`; each stands in `signoff/pending` with its figure. The kit's extra DRC
rules were left out, as at a release of this size (see Known weaknesses). The
first full pass (796f761, [runs/signoff_1_first_full_pass.rst](runs/signoff_1_first_full_pass.rst))
had no DRC verdict, since those extra rules had not finished.

Since then the ECO stage repairs the routed database (runs/flow_9_eco.rst). Its
trial at commit 6913c1a on the same routed database, judged by the sign-off
command's `slack`, `clocks`, `electrical`, `antenna` and `routing` checks, met
hold in every mode and corner and cut setup to -0.726 ns (43 endpoints); a
second run on its filled GDS passed DRC (0), LVS (26 of 26), the gate-level
bench, equivalence, the RTL match, structure, crossings, power (217.4 mW) and
static drop (VDD 1.546%). A clean-checkout `make signoff` of that commit, and
the own checks on its layout, have not run. A clean-checkout run of the ECO's
previous form (254fec7) went through the whole sign-off: DRC 0, LVS 26 of 26,
hold met, but setup -5.94 ns and one net over the antenna rule, since its repair
had used delay cells as fanout buffers and its round choice counted open items
alone (both fixed at 6913c1a). On that run the own clock report, reading the
sign-off extraction for the first time, also failed in `func` (0.67 ns of skew at
slow).

Closed: everything in the table marked met. Open: the rows marked open.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | 34e0594, second full pass | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | 34e0594, second full pass (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,104 for every word | 34e0594, second full pass (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | passed | 34e0594, second full pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | passed, survivors in doc/verification.rst | 34e0594, second full pass | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | 34e0594, second full pass | met |
| Equivalence, RTL match, structure, crossings | pass | pass | 34e0594, second full pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,896 synthesized (30,122 with the flow's buffers, `synth_cells`) | 34e0594, second full pass (`size`) | met |
| Core utilization | 52% at placement | 53.0% on the stitched database | 34e0594, second full pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | -1.573 ns at slow in `func` and `bist` (96 endpoints); after the ECO of 6913c1a -0.726 ns (43 endpoints, 21.4 ns in all); `shift`, typical and fast met | 34e0594, second full pass; 6913c1a, ECO trial (build/signoff/eco4) | open |
| Hold, all modes and corners | >= 0 | -0.248 ns at slow on the second full pass; after the ECO of 6913c1a met everywhere (+0.092 slow, +0.056 typical, +0.021 fast) | 34e0594, second full pass; 6913c1a, ECO trial | met on the ECO trial, not yet on a full run |
| Clock-pin slew | <= 150 ps at typical | 218 ps on 53 of 6,722 pins; after the ECO of 6913c1a 246 ps on 20 pins | 34e0594; 6913c1a, ECO trial | open |
| Port skew | within the window of the mean | 0.18 ns at slow in `func`, 0.91 of 1.2 ns in `shift` | 34e0594, second full pass | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | `func` and `bist` 3.07 / 0.45 ns at slow; `shift` 3.71 / 1.09 ns at slow, skew 0.73 ns at typical | 34e0594, second full pass (`make signoff-checks`) | open in `shift` |
| Slew, capacitance, fanout | none over | 516 slew and 40 capacitance pins at slow, 72 fanout misses in `shift`; after the ECO of 6913c1a 69 slew and 20 capacitance pins at slow, fanout met | 34e0594; 6913c1a, ECO trial | open |
| Antennas | none | 0 nets (also after the ECO of 6913c1a) | 34e0594, second full pass; 6913c1a, ECO trial | met |
| Routing rules | none | 0 router violations, 0 opens, 0 shorts | 34e0594, second full pass | met |
| Virus power, typical | recorded | 217.1 mW (macros 90.7, pads 77.5, clock 22.5, registers 10.7, logic 15.7) | 34e0594, second full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.55% (18.5 mV), VSS 1.10% (13.2 mV) | 34e0594, second full pass | met, 0.05 points of margin |
| Density | deck's limits | no window under or over its limit | 34e0594, second full pass | met |
| DRC | none | 0 markers from 591 rules and the density rules; the extra rules not run by the command (by hand: 0 beyond the kit pads' Pad.fR) | 34e0594, second full pass | met, extra rules outside the command |
| LVS | match | 26 of 26 items | 34e0594, second full pass | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | 34e0594, second full pass (`make signoff-checks`) | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,680 and 1,681 flops shift both patterns; 8,856 reset cycles, none unknown | 34e0594, second full pass (`make signoff-checks`) | met |
| Die area (goal) | fixed outline | 10,799,915 um2 | 34e0594, second full pass (`goals`) | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- The stages before the ECO estimate wires without the sign-off command's
  capacitance scale (1.12 at slow): global routing read -0.55 ns of setup where
  sign-off reads -1.57 ns on the routed result, so the ECO carries the rest of
  the repair. In the ECO, setup repair on extracted nets can resize cells and
  swap pins but not buffer (`RSZ-0075 makeBufferedNet failed`), and new nets
  are timed by wire load until the next extraction. The ECO takes about 50
  minutes, most of it in rerouting and antenna rounds.
- The own clock report fails at slow: on the clean-checkout run of 254fec7,
  3.32 ns and 0.67 ns in `func`, 3.60 ns and 0.95 ns in `shift` (limits 3.5
  and 0.6 ns). Its SPEFs now carry the sign-off extraction and corner scale,
  so these do not compare one to one with the second full pass's 3.07 and
  0.45 ns in `func`.
- The placement stage's repair builds fanout trees of `sg13g2_buf_1` up to ten
  levels deep (the vote unit's row address); these trees carry the worst setup
  paths after the ECO's first round.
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

On the second full pass (commit 34e0594) `make signoff` took 98 minutes from a
clean checkout on 15 cores with other runs beside it: 58 to the hand-off views
(detailed routing 28 of them), then the sign-off command and the own checks 40,
of which the DRC deck took 32.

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
