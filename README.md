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

The picture shows the routed chip of the ninth pass (commit c84f402: the
eighth pass's layout with eight antenna diodes at SRAM inputs): two rows of four banks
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
| core, seventh pass (held) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, seventh pass (held) | 3829.92 x 2819.88 um | 10,799,915 um2 |
| core, eighth pass (held, signed off) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, eighth pass (held, signed off) | 3829.92 x 2819.88 um | 10,799,915 um2 |
| core, ninth pass (held, signed off) | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die, ninth pass (held, signed off) | 3829.92 x 2819.88 um | 10,799,915 um2 |

## Status

**Not signed off at this commit.** The RTL of 35e7e71 (a relock stops the
peak finder's scan and keeps both track lists) and the constraints of 04e735b
(the macros' own BIST enable registers held in `func` and `bist`) need a new
layout, the tenth pass. `make signoff` from a clean checkout of 35e7e71 gave
`SIGNOFF FAIL htt: 27 passed; failed: ir` (static drop on VDD 1.6615% against
1.6%, along the spine) and the own antenna check failed (the stricter deck, 8
markers at one clock gate's `SCE` input, 200.29 against 200). The mesh straps
widened to 20 um after routing (4d41084) brought the drop under the limit but
left 2 TM2.b markers where two straps met a pad's feed; 1529722, 81ecf9c and
1a5e7ab widen the straps inside the core only and put antenna diodes on
standard cell inputs near the limit too; their run is in progress.
The ninth pass's sign-off below is of the
RTL and constraints before those changes, and no longer stands for the tree.

## Status of the ninth pass


The design is **signed off** by the sign-off command on the ninth pass
([runs/signoff_14_ninth_pass.rst](runs/signoff_14_ninth_pass.rst)), and
`make signoff` from a clean checkout of e1c15ea passed again, with the own
antenna check now part of it
([runs/signoff_15_antenna_check.rst](runs/signoff_15_antenna_check.rst)):
`SIGNOFF PASS htt: 28 passed` and every own check passing, in 144.5 minutes,
with routed and final databases identical byte for byte to the ninth pass's
and a GDS that differs only in its dates. From e1c15ea the own check
`antenna` (`scripts/check_antenna.sh`) runs the kit's antenna deck and the
stricter copy of it from the sign-off command's guide on the final GDS: both
give 0 markers on the ninth pass, and the stricter one 40 on the eighth
pass's GDS, before the diode stage. From f884b83 two test-mode runs of the
bench (an extra bench) check that every macro port is disabled in test mode
and catch the two `test_mode` gating mutants that had survived; the whole
sign-off command on f884b83, run on that clean checkout's build, passed too
(`SIGNOFF PASS htt: 28 passed`; mutants 93.3% and 85%), with the layout's
figures unchanged.

The ninth pass's sign-off run:
`SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record`, in `func`, `shift` and `bist` at slow, typical and fast, with
every own check passing. The ninth pass is the eighth pass's layout, rebuilt
by the clean checkout of 1e82c63 (below), with a stage after the ECO
(`flow/diodes.tcl`, c84f402) that puts an antenna diode beside each SRAM input
whose net, by the router's ratio plus the pin's own ratio from the macro's LEF,
comes within 10% of the limit: 8 diodes on 7 nets. The router's check and the
sign-off command leave that own ratio out; a stricter copy of the kit's
antenna deck, run by hand, flagged 4 SRAM input gates over 200 on the eighth
pass's GDS (runs/drc_1_antenna_decks.rst) and none on the ninth's. The ninth
pass ran on a copy of the clean checkout's build, with the ECO's result reused
(its script changed only in the name of the file it writes); `make signoff`
from a clean checkout of c84f402 then passed in 128.8 minutes (SIGNOFF PASS,
28 passed, every own check passing) with final and routed databases identical
byte for byte to the ninth pass's and a GDS that differs only in the headers'
dates, so the ninth pass's figures stand for a clean checkout of the committed
flow. Its figures equal the
eighth pass's but for setup +0.24338 ns (+0.24325), typical hold +0.133 ns
(+0.134), 44,144 cells (8 more) and 4,519,521 um of wire.

The eighth pass, signed off before it with the clock trunk on
Metal5: `SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`, on the eighth pass
([runs/signoff_12_eighth_pass.rst](runs/signoff_12_eighth_pass.rst)), in
`func`, `shift` and `bist` at slow, typical and fast, and every own check
passes on it, the trunk check included (1,620 of 1,683 um on Metal5). The
eighth pass is the second run of trial 20 (branch commit 6d6e04d), whose ECO
script, pin access script and Makefile the committed flow of df5135b takes
unchanged; its `flow/grt.tcl` switches the trunk's route guides on, and run
from that file the global-route stage wrote a database identical byte for
byte to the one this pass routed. The pass itself was not a clean checkout: its build
was seeded with trial 16's stages up to detailed routing (their input hashes
matched). `make signoff` then ran from a clean checkout of 1e82c63, whose flow
is df5135b's, in 128.3 minutes, with SIGNOFF PASS (28 passed) and every own
check passing
([runs/signoff_13_clean_checkout.rst](runs/signoff_13_clean_checkout.rst)):
its global-routing, routed and final databases are identical byte for byte to
the eighth pass's, its GDS differs only in the headers' dates, and the figures
it recorded equal the committed `runs/signoff.csv`, so every figure below
stands for both runs.
Setup +0.243 ns and hold +0.062 ns at worst; no slew, capacitance or fanout pin
over; clock-pin slew 84.9 ps; own clock skew 0.572 ns at slow in `shift`
(0.518 ns in `func`); DRC 0 markers from the kit's deck, LVS 26 of 26; virus
power 218.11 mW at typical; static drop VDD 1.527% against 1.6%.

The change that closed it is in the ECO: every ECO round used to route the
whole chip again, since its pin access check in the ECO's own session made the
detailed router leave its incremental mode; the check now runs in a session of
its own (`flow/access.tcl`), the changed nets' wires come off again after
antenna repair, and the trunk's three nets are routed again in each round
(runs/flow_17_incremental_eco.rst). A round now moves only the nets that it
changes, the ECO took 44 minutes instead of 179 to 208 on the same routing, and
its setup margin is 0.15 ns.

The seventh full pass (ce9556b), the signed-off layout before this one, ran
`make signoff` from a clean checkout to the filled GDS, the hand-off views,
the full sign-off command and the own checks
([runs/signoff_11_seventh_pass.rst](runs/signoff_11_seventh_pass.rst)). The
clone was made of f8ee66e and brought
to ce9556b before its ECO stage began; those commits change only the ECO
script, so every stage ran the flow of ce9556b
(ea4d4f0 was reverted in d1af868). The routed database was identical byte for
byte to those of the sixth pass and of the clean checkout of 8fb700b. The ECO's
four rounds (full, upsizing, two polish rounds) ended with no open item.

On the seventh pass, the first sign-off run failed only `electrical`, on the command's rule against
a pending row with nothing failing under it (no slew, capacitance or fanout pin
was over anywhere). Commit a195068 removed the row, leaving `signoff/pending`
empty, and the whole command, run again on the same build, passed. Setup
+0.171 ns and hold +0.068 ns at worst; clock-pin slew 84.7 ps; every own check
of that pass passes (own clock skew 0.547 ns at slow against 0.6 ns), while the
trunk check added since fails on its layout (below); DRC 0 markers from the
kit's deck, LVS 26 of 26; virus power 218.45 mW at typical; static drop VDD
1.527% against 1.6%. The kit's extra DRC rules are left out, as the command
does at a design of this size (see Known weaknesses).

Trials on the sixth pass's final database, which led to the ECO changes of the seventh
pass, are in [runs/signoff_10_macro_slew_trial.rst](runs/signoff_10_macro_slew_trial.rst)
and [runs/flow_13_polish_margins.rst](runs/flow_13_polish_margins.rst); the
sixth pass is in [runs/signoff_8_sixth_pass.rst](runs/signoff_8_sixth_pass.rst)
and the polish trial of 87f1ad4 in
[runs/signoff_9_polish_trial.rst](runs/signoff_9_polish_trial.rst).

The trunk on Metal5 was the last open item. The plan puts the `rx_clk` trunk,
from the west pad to the core centre, on Metal5 with a double-width rule; on
the seventh pass global routing ran one 767 um stage and the pad's net on
Metal3, and the own check `clock_trunk` (`scripts/check_trunk.tcl`, in `make
signoff-checks` since f600a15) fails on that layout (755 of 1,689 um on
Metal5). Trial 16 ([runs/flow_14_trunk_metal5.rst](runs/flow_14_trunk_metal5.rst))
held the trunk to Metal5 by route guides written after global routing, but its
ECO left 1 slew and 4 capacitance pins at slow (`SIGNOFF FAIL htt: 27 passed;
failed: electrical`), and trials 17 and 18
([runs/flow_15_polish_upsize.rst](runs/flow_15_polish_upsize.rst),
[runs/flow_16_polish_stage.rst](runs/flow_16_polish_stage.rst)) lost 0.07 to
0.21 ns of setup in every polish round that tried to mend them. Trials 19 and
20 ([runs/flow_17_incremental_eco.rst](runs/flow_17_incremental_eco.rst))
found the cause, the ECO's full reroute of every round; their first runs closed
the pins but the router reworked two trunk nets that it kept (an open and a
short with the `rx_clk` pad at sign-off), and their second runs route those
nets again in each round. Trial 19's second run (branch
`trial-19-incremental-eco`, setup margin 0.05 ns) signed off as well
(`SIGNOFF PASS htt: 28 passed`, setup +0.244 ns, hold +0.080 ns, every own
check passing); the eighth pass is trial 20's, judged first. The branch
`trial-18-polish-stage` is kept and not merged.

Closed: every target in the table (marked met or recorded), the trunk on Metal5
included. Open: nothing in the table; the known weaknesses below stand.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS htt: 28 passed, with the trunk on Metal5. Seventh pass (trunk partly on Metal3): SIGNOFF PASS; sixth pass: SIGNOFF OPEN | f884b83, sign-off run on the build of the clean checkout of e1c15ea; e1c15ea, clean checkout (`make signoff`, the ninth pass's layout); c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); ce9556b, seventh pass (sign-off run of a195068); ce6f631, sixth pass | met |
| Bench on RTL, 12 runs | every run passes | 16 of 16 items | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (4,104 before the corridor's stage 4) | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches by the twelve runs; 99.3% of branches with the two test-mode runs of the extra bench | f884b83, sign-off run on the build of the clean checkout of e1c15ea; c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 85% with the test-mode runs (28 of 30, 17 of 20); 90% and 80% by the twelve runs alone, which is what a release counts; survivors in doc/verification.rst | f884b83, sign-off run on the build of the clean checkout of e1c15ea; c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Equivalence, RTL match, structure, crossings | pass | pass | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Cells (K = 8) | 62,000 ceiling | 27,750 (`size`; 29,954 with the flow's buffers, `synth_cells`) | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Core utilization | 52% at placement | 52.0% by the synthesized cells at the floorplan; 52.9% on the stitched database | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (`make signoff-checks`); ce9556b, seventh pass | met |
| Setup, all modes and corners | >= 0 | +0.243 ns at slow in `func` and `bist`, +0.753 ns in `shift`, +4.007 ns at typical, +4.70 ns at fast (+4.563 ns on the output paths). Seventh pass +0.171 ns; sixth pass +0.109 ns; fifth full pass -0.448 ns | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); ce9556b, seventh pass; ce6f631, sixth pass; f738e53, fifth full pass | met |
| Hold, all modes and corners | >= 0 | +0.062 ns at fast, +0.133 ns typical (+0.134 ns on the eighth pass), +0.125 ns slow. Seventh pass +0.068 ns; sixth pass: -0.040 ns at fast (1 endpoint) | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); ce9556b, seventh pass; ce6f631, sixth pass | met |
| Clock-pin slew | <= 150 ps at typical | 84.9 ps, none over. f9959ed: 228 ps on 19 pins | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); f9959ed, clone build | met |
| Port skew | within the window of the mean | 0.296 ns | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow 3.140 / 0.518 ns in `func` and `bist`, 3.195 / 0.572 ns in `shift`; typical 1.978 / 0.332 (`shift` 2.007 / 0.361), fast 1.318 / 0.231 ns (`shift` 1.323 / 0.235). Seventh pass 3.167 / 0.547 ns; sixth pass 3.213 / 0.610 ns | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (`make signoff-checks`); ce9556b, seventh pass; ce6f631, sixth pass | met |
| Slew, capacitance, fanout | none over | none over in any mode or corner. Trial 16 (trunk on Metal5, full-reroute ECO): 1 slew and 4 capacitance pins; sixth pass: 4 slew and 1 capacitance pin at slow | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); trial 16 (runs/flow_14_trunk_metal5.rst); ce6f631, sixth pass | met |
| Antennas | none | 0 nets by the router's check. Own check `antenna`: the kit's deck 0 markers and its stricter copy 0 on the ninth pass's GDS, after the diode stage; on the eighth pass's GDS the stricter copy gives 40 (4 SRAM input gates at 202.5 to 227.6 against 200, from the macro pins' own ratio that the router's check leaves out) and the kit's deck 0 | e1c15ea, clean checkout (`make signoff-checks`, runs/signoff_15_antenna_check.rst); c84f402, ninth pass (sign-off run); eighth pass's GDS (runs/drc_1_antenna_decks.rst, runs/signoff_15_antenna_check.rst) | met |
| Routing rules | none | 6 of 6 items, 0 router violations | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| Virus power, typical | recorded | 218.11 mW (macros 90.7, pads 77.5, clock 23.6, logic 15.3, registers 11.0); 218.45 mW on the seventh pass, 218.4 mW on the fifth full pass, 221.2 mW on the fourth | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run); ce9556b, seventh pass; f738e53, fifth full pass; cc0d983, fourth full pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.527% (18.32 mV), VSS 1.232% (14.78 mV); seventh, sixth and fifth passes VDD 1.527 to 1.528%, fourth 1.584% | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run and `make signoff-checks`) | met, 0.07 points of margin |
| Density | deck's limits | no window under or over its limit | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| DRC | none | 0 markers from the kit's deck and the density rules; the extra rules not run by the command (by hand on the second pass: 0 beyond the kit pads' Pad.fR) | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met, extra rules outside the command |
| LVS | match | 26 of 26 items | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (`make signoff-checks`) | met |
| Clock trunk on Metal5 (own check) | every trunk net on Metal5 under its rule, at most 15 um on another horizontal layer | PASS, 1,620 of 1,683 um on Metal5. Seventh pass: FAIL, 755 of 1,689 um (767.4 um of one stage and 85.4 um of the pad's net on Metal3) | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (`make signoff-checks`); ce9556b, seventh pass | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,697 and 1,698 flops shift both patterns; 8,856 reset cycles, none unknown | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (`make signoff-checks`) | met |
| Die area (goal) | the outline of the freeze | 10,799,915 um2 (sign-off `die_area_um2` 1.08e+07), the outline of the freeze held by the floorplan | c84f402, ninth pass and its clean checkout; df5135b, eighth pass and 1e82c63 clean checkout (sign-off run) | met |

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. On the ninth pass's GDS the command
  with the extra rules switched on ended four of its six extra decks with no
  marker (three latch-up rules; metal, fill and slit rules), while the well,
  implant and gate part and the latch-up rules `LU.c` and `LU.c1` had not
  finished when stopped after 170 minutes (runs/signoff_15_antenna_check.rst). The kit's
  whole deck, run by hand in deep mode, found nothing but the 906 Pad.fR
  markers at the kit's pads in its 37 rule tables, on the second full pass's
  GDS (runs/signoff_2_clean_checkout.rst) and on the ninth pass's (where its
  full rule set had not ended when stopped after 139 minutes); those hand runs are not the
  sign-off command's verdict.
- Setup closes only through the ECO, with +0.243 ns of margin at slow on the
  eighth pass (+0.171 ns on the seventh, where its upsizing round left -0.10 ns from the peak finder's
  `early_q[5]` register (an `sg13g2_sdfrbpq_1` on 0.318 pF) to the
  `track_status` registers, and the first polish round's driver buffer mended
  it). The fifth pass's misses (-0.448 ns) were the corridor's stage-1 registers
  behind a fanout tree of six `sg13g2_buf_1` from the placement stage, and the
  peak finder's `track_status` registers behind an `sg13g2_a21oi_2` on 0.31 pF
  whose loads sat 440 um away (runs/signoff_6_clean_checkout.rst,
  runs/flow_11_eco_steps.rst); the placement stage still builds such trees and
  places such gates, and the ECO mends them after routing.
- The ECO is the longest stage and its outcome has turned on small margins: on
  the seventh pass it took 265 minutes (beside other runs) and needed the second
  polish round that ce9556b allows, since the first left one register output
  at 317.9 fF against 300 fF; rerouting, which then took the whole chip, moved
  the capacitance of neighbouring nets by 1 to 20 fF, so a round could leave a
  pin newly over a limit (runs/flow_13_polish_margins.rst). On the eighth pass
  it took 44 minutes and ended after its upsizing round.
  The near-limit rule for macro inputs (21c7e8e) uses one threshold, 0.565 ns,
  for every input, though `A_BIST_EN` and `A_DLY` have a 1 ns limit; in a trial
  of a second polish round it put a second `sg13g2_buf_8` beside the one that
  drives the buffer macros' `A_BIST_EN` and left those pins at 1.27 ns (the
  stage dropped that round). The fix tried for it (ea4d4f0: limits by pin,
  a capacitance margin, repeaters at the loads) lost setup and hold in its one
  trial and was reverted.
- Up to the seventh pass every ECO round routed the whole chip again, not only
  the nets that it changed: its pin access check in the ECO's session made the
  detailed router leave its incremental mode, so a round that changed a few
  dozen nets moved the wires of about 20,000 others (trial 18: 19,861 nets),
  and the same round gave different results on the held and on the reloaded
  database. From df5135b the rounds route the changed nets alone
  (runs/flow_17_incremental_eco.rst). That way has run on one routing
  only (trials 19 and 20, each run twice, and the clean checkout of 1e82c63,
  which repeated trial 20's second run exactly), and relies on steps that work
  round the router: the pin access check in a session of its own, taking the
  changed nets' wires off again after antenna repair (which leaves them
  wires), and routing the trunk's three nets again in every round (kept, the
  router reworked them into an open and a short). Should the router still
  stop on a pin without access point, the ECO takes the wires off that cell's
  nets and retries, then routes every net again as before. The retry ran only
  in a first form of trial 19, before the wires came off after antenna repair,
  and the router did not recover there (a new pin each try, and violation
  counts up to 324,430); the last resort has not run.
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
  ECO took 110 to 154 minutes a run up to the sixth pass, 265 on the seventh,
  44 on the eighth (rounds that route the changed nets alone).
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin. With the longer bound the placement
  stage left the path longer (15.4 ns routed on the working build of
  runs/flow_10_keep_stage.rst; 13.4 ns after the fourth pass's ECO, in its
  own timing).
- The own clock report's skew has little margin: 0.572 ns at slow in `shift`
  on the eighth pass and 0.547 ns on the seventh (limit 0.6 ns), 0.595 ns on trial 12 of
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
- The clock trunk is held to Metal5 by route guides that `flow/grt.tcl` writes
  after global routing's repair, so global routing does not count the trunk's
  Metal5 use (three nets); its double-width rule covers Metal2 to Metal5, and
  1,620 of its 1,683 um run on Metal5 on the eighth pass.
- The ECO's session leaves a global-routing congestion report (one gcell over
  its capacity by one track) under a file name of unreadable characters in the
  folder that it runs from, once or twice in a run on trials 19 and 20. The
  likely cause, read in OpenROAD's global router source and not reproduced
  alone: the router keeps the name given to `global_route -end_incremental
  -congestion_report_file` as a pointer to the command's argument, which is
  freed when the command returns, and the antenna repair that follows in the
  same round reroutes its diodes' nets and writes its report under whatever
  that pointer then holds. The stray file carries no result that the flow
  reads.
- The router's antenna check, and the sign-off command's that reads it, do
  not add an SRAM input pin's own cumulative ratio (`ANTENNAMAXAREACAR` in the
  macro's LEF, up to 82 for the address pins): on the eighth pass a stricter
  copy of the kit's antenna deck (from the sign-off command's guide: a diode
  protects a gate at a layer only if the metals up to that layer join them),
  run by hand, flagged 4 gates inside SRAM macros at 202.5 to 227.6 against
  200, where the router read 196.13 for bank 0's `B_DIN[2]` and the LEF adds
  15.47 (sum 211.6, the deck's 211.9); the kit's deck as installed finds 0
  (runs/drc_1_antenna_decks.rst). From c84f402 the diode stage
  (`flow/diodes.tcl`) judges every SRAM input by that sum and put 8 diodes
  on the ninth pass, whose GDS the stricter deck passes. The stage trusts the
  LEF's own ratios (buffer memory 1's `A_ADDR[6]`, 225.7 by the sum, was not
  flagged by the deck), and its 10% margin is a choice; it adds its diodes
  after the ECO, so the ECO's timing does not see them (the sign-off command
  does). From e1c15ea both decks run in `make signoff` as the own check
  `antenna`, which judges the GDS itself; they take about 20 minutes on two
  cores, beside the other own checks. The stricter deck is a copy of the
  kit's with three edits from the sign-off command's guide, not a deck of
  the kit's own.
- The sign-off command notes 906 Pad.fR markers (recommended 7 um exit from a
  bond pad) inside the kit's pad cells, where the bond pad meets its I/O cell,
  and does not count them.
- The static drop on VDD is 1.527% against 1.6% on the eighth and seventh passes and
  1.528% on the sixth and fifth passes (1.584% on the fourth, 1.55% on the third), with no change to the
  grid since the first full pass: 0.07 points of margin at 218.45 mW.
- The own clock report and the sign-off command measure the tree differently
  (the own report takes the latest and earliest arrival over every register and
  macro clock pin at one corner; the command judges clock-pin slew and the
  registers on port paths against their mean).
- The SDC and the crossing entries name four synthesized nets. Five drawn
  mutants survive (doc/verification.rst): a reset value that the bank sweep
  overwrites, a clock inversion at one register gate that only timing can
  show, a BIST clock gate held open, and two registers without reset that
  load before any use; their reasons were read from the RTL, not proved. The
  two test-mode runs that catch the `test_mode` gating mutants (f884b83) are
  an extra bench, since the design description holds the most runs that the
  bench check allows: a release counts the twelve runs alone (mutants 90% and
  80%), and the gate-level check does not run them. The bench's
  twelve runs take 18.9 s together by the sign-off command's figure
  (`rtl_simulation_s`, clean checkout of e1c15ea) against its 40 s limit, and
  18.3 s run one after another by hand from that build's binary; the first full
  pass's bench took about 36 s.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed test cases match the reference model, runs the
model's own tests, the four-state reset check and
`signoff run signoff/htt.toml --only lock,design,bench,coverage,mutants`,
and in parallel builds the chip through placement (`make place`), holds it
to the floorplan (`make check-floorplan`) and runs `signoff --early` on the
placed database, and from e1c15ea checks the antenna check on its three case
layouts (`make check-antenna-case`). In a fresh clone of commit f884b83 with an
empty HOME it passed (8 of 8 steps) in 251 seconds on 15 cores, beside a
sign-off run (e1c15ea: 270 seconds, beside a `make signoff` run and two DRC
runs; 34c47f3: 7 of 7 in 210 seconds, beside an ECO run; 201 seconds for
1d35855 with nothing beside it).

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make eco`, `make diodes` (antenna diodes at SRAM
inputs, after the ECO), `make finish` (fill, seal ring, GDS), `make views`
(hand-off views: GDS, abstract LEF, netlist, SDC, and a Liberty model and SPEF
for each corner, one session a corner), `make signoff` (a clean rebuild to GDS,
then `signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), `make check-antenna` (both antenna decks on the final
GDS), and the unit benches with `tests/unit/run.sh`.

`make signoff` from a clean checkout of e1c15ea took 144.5 minutes on 15 cores,
beside a CI run and two DRC runs (runs/signoff_15_antenna_check.rst): synthesis
to global routing 9.2, detailed routing 31.6, the ECO 44.7, the diode stage 4.2,
finish 6.9, views 1.9, the sign-off command 26.0 and the own checks 20.5 (the
antenna decks; the other checks took 5.4).

`make signoff` from a clean checkout of c84f402, the committed flow, took
128.8 minutes on 15 cores (runs/signoff_14_ninth_pass.rst): synthesis to global
routing 9.1, detailed routing 30.7, the ECO 43.0, the diode stage 4.1, finish
6.8, views 1.8, the sign-off command 26.1 and the own checks 5.4.
`make signoff` from a clean checkout of 1e82c63 (the flow of df5135b) took
128.3 minutes on 15 cores, beside two four-thread KLayout runs and, during finish, a CI run:
synthesis to global routing 9.4, detailed routing 30.6, the ECO 43.4, finish
6.8, views 1.8, the sign-off command 31.0 and the own checks 5.3
(runs/signoff_13_clean_checkout.rst). Before it, the seventh full pass (ce9556b): 377.5 minutes on 15 cores, with two or three ECO trials, a CI run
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
