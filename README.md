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

The picture shows the routed chip of the seventh full pass (a clean checkout of
commit ce9556b): two rows of four banks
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
| core, seventh pass (held, signed off) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, seventh pass (held, signed off) | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

The design is **signed off** by the sign-off command: `SIGNOFF PASS htt: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record`, on the seventh full pass
([runs/signoff_11_seventh_pass.rst](runs/signoff_11_seventh_pass.rst)).
`make signoff` ran from a clean checkout to the filled GDS, the hand-off views,
the full sign-off command in `func`, `shift` and `bist` at slow, typical and
fast, and the project's own checks. The clone was made of f8ee66e and brought
to ce9556b before its ECO stage began; those commits change only the ECO
script, so every stage ran the flow of ce9556b, which is the committed flow
(ea4d4f0 was reverted in d1af868). The routed database was identical byte for
byte to those of the sixth pass and of the clean checkout of 8fb700b. The ECO's
four rounds (full, upsizing, two polish rounds) ended with no open item.

That first sign-off run failed only `electrical`, on the command's rule against
a pending row with nothing failing under it (no slew, capacitance or fanout pin
was over anywhere). Commit a195068 removed the row, leaving `signoff/pending`
empty, and the whole command, run again on the same build, passed. Setup
+0.171 ns and hold +0.068 ns at worst; clock-pin slew 84.7 ps; every own check
of that pass passes (own clock skew 0.547 ns at slow against 0.6 ns), while the
trunk check added since fails on its layout (below); DRC 0 markers from the
kit's deck, LVS 26 of 26; virus power 218.45 mW at typical; static drop VDD
1.527% against 1.6%. The kit's extra DRC rules are left out, as the command
does at a design of this size (see Known weaknesses).

Trials on the sixth pass's final database, which led to the ECO changes of this
pass, are in [runs/signoff_10_macro_slew_trial.rst](runs/signoff_10_macro_slew_trial.rst)
and [runs/flow_13_polish_margins.rst](runs/flow_13_polish_margins.rst); the
sixth pass is in [runs/signoff_8_sixth_pass.rst](runs/signoff_8_sixth_pass.rst)
and the polish trial of 87f1ad4 in
[runs/signoff_9_polish_trial.rst](runs/signoff_9_polish_trial.rst).

The trunk on Metal5 is open. The plan puts the `rx_clk` trunk, from the west pad
to the core centre, on Metal5 with a double-width rule; the signed-off layout
carries the rule, but global routing ran one 767 um stage and the pad's net on
Metal3. The own check `clock_trunk` (`scripts/check_trunk.tcl`, in `make
signoff-checks` since f600a15) fails on that layout, 755 of
1,689 um on Metal5, and stands in `signoff/pending`. Trial 16
([runs/flow_14_trunk_metal5.rst](runs/flow_14_trunk_metal5.rst)) held the trunk
to Metal5 by its route guides (1,620 of 1,683 um, the check passing), with
timing met at sign-off (setup +0.054 ns, hold +0.067 ns, own skew 0.575 ns), but
its ECO left 1 slew pin (`A_BIST_ADDR[7]` of buffer memory 1, 0.6285 ns against
0.5952 ns) and 4 capacitance pins (up to 315.4 fF against 300 fF) at slow:
`SIGNOFF FAIL htt: 27 passed; failed: electrical`. The committed flow therefore
keeps the guides off (`trunk_guides 0` in `flow/grt.tcl`); with them off the
global-route stage wrote a database identical byte for byte to the seventh
pass's (the later stages were not run again).

Two more trials tried to close those five pins on the trunk's routing. Trial 17
([runs/flow_15_polish_upsize.rst](runs/flow_15_polish_upsize.rst)) made the
ECO's polish round give a driver over its limit the next size up before
buffering it: on trial 16's round-2 database its first round mended all five
without losing setup, but its rerouting pushed two near-limit outputs over, and
after a second round one register output stayed at 305.9 fF. Trial 18
([runs/flow_16_polish_stage.rst](runs/flow_16_polish_stage.rst)) ran that flow
from global routing on, with a polish stage after the ECO for pins over their
own limits alone; both its polish round in the ECO and the polish stage lost
0.07 to 0.08 ns of setup (from +0.05 ns) with 4 items open, and were dropped,
so its final database is trial 16's (its sign-off run gave trial 16's verdict,
and every own check, the trunk check included, passed on it). That flow is kept on the branch
`trial-18-polish-stage` and not merged.

Trials 19 and 20 ([runs/flow_17_incremental_eco.rst](runs/flow_17_incremental_eco.rst))
found why each polish round cost so much setup: every ECO round routed the whole chip again,
since the round's pin access check (`pin_access` in the ECO's session) made the detailed router
drop its incremental mode. With the check in a session of its own and the changed nets' wires
taken off again after antenna repair, a round routes the changed nets alone; on the trunk's
Metal5 routing the ECO then ended with no open item and +0.24 ns of setup in its own timing,
in 44 to 57 minutes instead of 179 to 208. Trial 20's sign-off run passed `electrical` (no
slew, capacitance or fanout pin over) and timing (setup +0.241 ns, hold +0.062 ns), but failed
`routing`, `lvs` and `parasitics` on two of the trunk's three nets, which the router had
reworked although no round changed them (one open, two minimum-area markers, and the pad
net's pin segments written back at double width, a short with the `rx_clk` pad). Those flows
are on the branches `trial-19-incremental-eco` and `trial-20-incremental-margin`, not merged;
their last commits route the trunk's nets again in every round, and were not judged by
sign-off when this was written.

Closed: every target in the table but one (marked met or recorded). Open: the
trunk on Metal5 (own check `clock_trunk`); the known weaknesses below stand.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS htt: 28 passed. Sixth pass: SIGNOFF OPEN | ce9556b, seventh pass (sign-off run of a195068); ce6f631, sixth pass | met |
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | ce9556b, seventh pass (sign-off run of a195068) | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | ce9556b, seventh pass (sign-off run of a195068) (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (4,104 before the corridor's stage 4) | ce9556b, seventh pass (sign-off run of a195068) (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | ce9556b, seventh pass (sign-off run of a195068) | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 80%, survivors in doc/verification.rst | ce9556b, seventh pass (sign-off run of a195068) | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | ce9556b, seventh pass (sign-off run of a195068) | met |
| Equivalence, RTL match, structure, crossings | pass | pass | ce9556b, seventh pass (sign-off run of a195068) | met |
| Cells (K = 8) | 62,000 ceiling | 27,750 (`size`; 29,954 with the flow's buffers, `synth_cells`) | ce9556b, seventh pass (sign-off run of a195068) | met |
| Core utilization | 52% at placement | 52.0% by the synthesized cells at the floorplan; 52.9% on the stitched database | ce9556b, seventh pass (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | +0.171 ns at slow in `func` and `bist`, +0.334 ns in `shift`, +3.95 ns at typical, +4.56 ns at fast. Sixth pass +0.109 ns; fifth full pass -0.448 ns | ce9556b, seventh pass (sign-off run of a195068); ce6f631, sixth pass; f738e53, fifth full pass | met |
| Hold, all modes and corners | >= 0 | +0.068 ns at fast, +0.132 ns typical, +0.169 ns slow. Sixth pass: -0.040 ns at fast (1 endpoint) | ce9556b, seventh pass (sign-off run of a195068); ce6f631, sixth pass | met |
| Clock-pin slew | <= 150 ps at typical | 84.7 ps, none over. f9959ed: 228 ps on 19 pins | ce9556b, seventh pass (sign-off run of a195068); f9959ed, clone build | met |
| Port skew | within the window of the mean | 0.278 ns | ce9556b, seventh pass (sign-off run of a195068) | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow 3.163 / 0.543 ns in `func` and `bist`, 3.167 / 0.547 ns in `shift`; typical 1.989 / 0.347, fast 1.325 / 0.246 ns. Sixth pass 3.213 / 0.610 ns | ce9556b, seventh pass (`make signoff-checks`); ce6f631, sixth pass | met |
| Slew, capacitance, fanout | none over | none over in any mode or corner. Sixth pass: 4 slew and 1 capacitance pin at slow | ce9556b, seventh pass (sign-off run of a195068); ce6f631, sixth pass | met |
| Antennas | none | 0 nets | ce9556b, seventh pass (sign-off run of a195068) | met |
| Routing rules | none | 6 of 6 items, 0 router violations | ce9556b, seventh pass (sign-off run of a195068) | met |
| Virus power, typical | recorded | 218.45 mW (macros 90.7, pads 77.5, clock 23.8, logic 15.5, registers 11.0); 218.4 mW on the fifth full pass, 221.2 mW on the fourth | ce9556b, seventh pass (sign-off run of a195068); f738e53, fifth full pass; cc0d983, fourth full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.527% (18.33 mV), VSS 1.24% (14.91 mV); sixth and fifth passes VDD 1.528%, fourth 1.584% | ce9556b, seventh pass (sign-off run of a195068); ce9556b, seventh pass (`make signoff-checks`) | met, 0.07 points of margin |
| Density | deck's limits | no window under or over its limit | ce9556b, seventh pass (sign-off run of a195068) | met |
| DRC | none | 0 markers from the kit's deck and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | ce9556b, seventh pass (sign-off run of a195068) | met, extra rules outside the command |
| LVS | match | 26 of 26 items | ce9556b, seventh pass (sign-off run of a195068) | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | ce9556b, seventh pass (`make signoff-checks`) | met |
| Clock trunk on Metal5 (own check) | every trunk net on Metal5 under its rule, at most 15 um on another horizontal layer | seventh pass: FAIL, 755 of 1,689 um on Metal5 (767.4 um of one stage and 85.4 um of the pad's net on Metal3); trial 16: PASS, 1,620 of 1,683 um, but SIGNOFF FAIL on electrical; trials 17 and 18 did not mend its five pins; trial 20: electrical passed, but SIGNOFF FAIL on routing, LVS and parasitics of two trunk nets | ce9556b, seventh pass (`scripts/check_trunk.tcl` on its final database); trial 16 (runs/flow_14_trunk_metal5.rst); trials 17 and 18 (runs/flow_15_polish_upsize.rst, runs/flow_16_polish_stage.rst; branch trial-18-polish-stage, 9a7e027); trial 20 (runs/flow_17_incremental_eco.rst; branch trial-20-incremental-margin, 8cafe04) | open |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,697 and 1,698 flops shift both patterns; 8,856 reset cycles, none unknown | ce9556b, seventh pass (`make signoff-checks`) | met |
| Die area (goal) | the outline of the freeze | 10,799,915 um2 (sign-off `die_area_um2` 1.08e+07), the outline of the freeze held by the floorplan | ce9556b, seventh pass (sign-off run of a195068) | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. The kit's whole deck, extra rules
  included, run by hand in deep mode on the second full pass's GDS, found
  nothing but the 906 Pad.fR markers at the kit's pads
  (runs/signoff_2_clean_checkout.rst); that hand run is not the sign-off
  command's verdict.
- Setup closes only through the ECO, with +0.171 ns of margin at slow on the
  seventh pass: its upsizing round left -0.10 ns from the peak finder's
  `early_q[5]` register (an `sg13g2_sdfrbpq_1` on 0.318 pF) to the
  `track_status` registers, and the first polish round's driver buffer mended
  it. The fifth pass's misses (-0.448 ns) were the corridor's stage-1 registers
  behind a fanout tree of six `sg13g2_buf_1` from the placement stage, and the
  peak finder's `track_status` registers behind an `sg13g2_a21oi_2` on 0.31 pF
  whose loads sat 440 um away (runs/signoff_6_clean_checkout.rst,
  runs/flow_11_eco_steps.rst); the placement stage still builds such trees and
  places such gates, and the ECO mends them after routing.
- The ECO is the longest stage and its outcome turns on small margins: on the
  seventh pass it took 265 minutes (beside other runs) and needed the second
  polish round that ce9556b allows, since the first left one register output
  at 317.9 fF against 300 fF. Each polish round reroutes the nets it changes,
  and rerouting moves the capacitance of neighbouring nets by 1 to 20 fF, so a
  round can leave a pin newly over a limit (runs/flow_13_polish_margins.rst).
  The near-limit rule for macro inputs (21c7e8e) uses one threshold, 0.565 ns,
  for every input, though `A_BIST_EN` and `A_DLY` have a 1 ns limit; in a trial
  of a second polish round it put a second `sg13g2_buf_8` beside the one that
  drives the buffer macros' `A_BIST_EN` and left those pins at 1.27 ns (the
  stage dropped that round). The fix tried for it (ea4d4f0: limits by pin,
  a capacitance margin, repeaters at the loads) lost setup and hold in its one
  trial and was reverted.
- Every ECO round of the committed flow routes the whole chip again, not only
  the nets that it changed: its pin access check (`pin_access` in the ECO's
  session) makes the detailed router leave its incremental mode. A round that
  changes a few dozen nets therefore moves the wires of about 20,000 others
  (trial 18: 19,861 nets), which is why a polish round can lose 0.07 to
  0.21 ns of setup or push a near-limit pin over, and why the same round gives
  different results on the held and on the reloaded database. The signed-off
  seventh pass was built this way. The branches of trials 19 and 20 route the
  changed nets alone (runs/flow_17_incremental_eco.rst); they are not merged,
  since their sign-off runs are not clean yet (the trunk's nets, above).
- Polish and skew rounds have lost setup before: on the sixth pass the polish
  round read -0.91 ns and a skew round -0.86 ns, and the stage dropped both,
  the latter through a hold delay cell on 0.21 pF (1.84 ns) after a
  legalization had moved a cell by 203.9 um. Since 87f1ad4 moves hold repair's
  new delay cells to their loads, the polish rounds of the seventh pass kept
  setup met (+0.13 and +0.17 ns in the ECO's timing). The skew round is off.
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
  on the sixth -0.91 ns against +0.11 ns), and kept twice on the seventh. The
  ECO took 110 to 154 minutes a run up to the sixth pass, 265 on the seventh.
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin. With the longer bound the placement
  stage left the path longer (15.4 ns routed on the working build of
  runs/flow_10_keep_stage.rst; 13.4 ns after the fourth pass's ECO, in its
  own timing).
- The own clock report's skew has little margin: 0.547 ns at slow in `shift`
  on the seventh pass (limit 0.6 ns), 0.595 ns on trial 12 of
  runs/flow_13_polish_margins.rst and 0.610 ns on the sixth pass, from the peak
  finder's entry-table registers behind their gate copies to the buffer's
  `din` and select registers. The ECO's rounds lengthen a few clock nets when
  they reroute their neighbours, so the skew moves by a few tens of
  picoseconds from run to run. The skew round (a buffer stage on the early
  registers) reached 0.561 ns in the ECO's timing on the sixth pass but lost
  setup and is off.
- The placement stage's repair builds fanout trees of `sg13g2_buf_1` up to ten
  levels deep (the vote unit's row address); these trees carried the worst setup
  paths of earlier ECO trials.
- The spine between the bank rows is the most crowded band, and bank 3's vote
  address registers sit 1,000 um from bank 3; keeping each bank's registers
  beside it is a placement change not made.
- The clock trunk is not held to Metal5 on the signed-off layout (open, above):
  its double-width rule covers Metal2 to Metal5 and global routing chose
  Metal3 for one stage. The route guides of trial 16 put it on Metal5, and that
  routing's ECO missed on 5 slew and capacitance pins, the same kind of
  near-limit pins that the full reroute of every ECO round leaves from run to
  run (above); they are not traced to the trunk. With rounds that route the
  changed nets alone (trials 19 and 20) those pins closed, but the router
  reworked two trunk nets that no round had changed, and the sign-off command
  found an open, two minimum-area markers and a short with the `rx_clk` pad on
  them. The guides are written after global routing's repair, so global
  routing does not count the trunk's Metal5 use (three nets).
- On the branches of trials 19 and 20, the ECO's session left a global-routing
  congestion report (one gcell over its capacity by one track) under a file
  name of unreadable characters in the folder that it ran from, twice in each
  run; the call that wrote it was not traced, and the committed flow has not
  been seen to do so.
- The sign-off command notes 906 Pad.fR markers (recommended 7 um exit from a
  bond pad) inside the kit's pad cells, where the bond pad meets its I/O cell,
  and does not count them.
- The static drop on VDD is 1.527% against 1.6% on the seventh pass and
  1.528% on the sixth and fifth passes (1.584% on the fourth, 1.55% on the third), with no change to the
  grid since the first full pass: 0.07 points of margin at 218.45 mW.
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
placed database. In a fresh clone of commit 806efae with an empty HOME it passed (7 of 7
steps) in 210 seconds on 15 cores (322 seconds for 5b3ca7a).

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), and the unit benches with `tests/unit/run.sh`.

The last `make signoff` from a clean checkout is the seventh full pass
(ce9556b): 377.5 minutes on 15 cores, with two or three ECO trials, a CI run
and a second sign-off run beside it for most of that time: synthesis to
global routing 11, detailed routing 36, the ECO 265, finish 9, views 3, then
the sign-off command about 46 and the own checks about 7. It exited with
status 2 only because that sign-off run failed on the pending row that
a195068 then removed (above). On the fifth full pass (commit f738e53)
`make signoff` took 241.5 minutes (ECO 143), on the fourth (cc0d983) 212, on
the third (b85404a) 137.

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
