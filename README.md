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

The picture shows the routed chip of the tenth pass (commit 1a5e7ab): two rows
of four banks around the spine, the three buffers along the south channel, the
table block to the north, and the pad ring. The placed chip is in
[runs/layout.png](runs/layout.png).

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Design freeze

The RTL was frozen at commit c21f42a: from there an RTL change needs a reason
from a report, a review or a failing test. Four changes have been made since;
the specification lists them with their commits and reasons (specification,
Design freeze). The outline was fixed at the freeze, sized for 52.0% utilization of the core by the
synthesized cells with their scan twins and the macros; the floorplan holds it
(`core_outline` in `flow/settings.tcl`) and fails if that is off the site and
row grid or too small for the pads and bank rows:

| Outline | Size | Area |
|---|---|---|
| core | 3049.44 x 2033.64 um | 6,201,463 um2 |
| die | 3829.92 x 2819.88 um | 10,799,915 um2 |

Every pass from the fifth on, the tenth included, holds this outline.

## Status

The design is **signed off**: `make signoff` from a clean checkout of 4044b3a,
rebuilding every level from an empty build, gave
`SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`,
and every own check passed
([runs/signoff_17_clean_checkout.rst](runs/signoff_17_clean_checkout.rst)).
Commits after 4044b3a change only documents and run records. That run is the
tenth pass, first built on the RTL, constraints and flow of 1a5e7ab on a copy
of the build of a clean checkout of 35e7e71, with the stages up to the ECO
reused by their input hashes
([runs/signoff_16_tenth_pass.rst](runs/signoff_16_tenth_pass.rst)). The tenth
pass is the first layout of the RTL in which a relock stops the peak finder's
scan and keeps both track lists (specification, Frame lock), and of the
constraints that hold the macros' own BIST enable registers in `func` and
`bist`, so that the controller's paths into those registers and into the banks'
BIST clock gates are timed at 10 ns.

`make signoff` from a clean checkout of 35e7e71 built it from synthesis with
the flow of c84f402 and closed the ECO in two rounds, but gave
`SIGNOFF FAIL htt: 27 passed; failed: ir` (static drop on VDD 1.6615% against
1.6%, along the spine between the bank rows), and the own antenna check failed
(the stricter deck, 8 markers at one clock gate's `SCE` input, 200.29 against
200, where the router read 199.37). Two stages after the ECO closed both:

- `flow/straps.tcl` (4d41084, 1a5e7ab) widens the 50 mesh straps on TopMetal1
  and TopMetal2 from 10 to 20 um inside the core, and keeps their drawn width
  where they meet the ring and the pads' feeds. No signal is routed above
  Metal5, so the routing is untouched. Widened end to end, two strap ends came
  within 0.88 and 1.87 um of a pad's feed (2 TM2.b markers in the run of
  4d41084).
- `flow/diodes.tcl` (1529722, 81ecf9c) now also judges standard cell inputs,
  by the router's ratio with the same 10% margin, and repairs a net that the
  new routes leave over the rule as the ECO's rounds do: 43 diodes on the tenth pass (6 at SRAM inputs, 36 at standard cell inputs, 1 from the repair).

Those stages, finish, the views, the whole sign-off command and the own checks
ran at 1a5e7ab on a copy of the clean checkout's build of 35e7e71, whose stages
up to the ECO were up to date by their input hashes
(runs/signoff_16_tenth_pass.rst). The clean checkout of 4044b3a, which holds
the same RTL, constraints and flow, then rebuilt every stage: its databases
from synthesis to the final one are identical byte for byte to that build's,
and its GDS differs only in the dates of writing
(runs/signoff_17_clean_checkout.rst).

The ninth pass, signed off before it on the RTL and constraints of 282b998
(runs/signoff_14_ninth_pass.rst, runs/signoff_15_antenna_check.rst), is
superseded: its relock kept the scan running, so a relock could fill or empty
a track list, and its BIST enable case analysis left the controller's enable
paths untimed at 10 ns. No earlier ECO script or metal patch is left outside
the flow: every stage that built the ninth pass built the tenth, with the two
stages above added.

Closed: every target in the table. Open: the known weaknesses below.

| Target | Limit | Measured on the tenth pass (clean checkout of 4044b3a) | Status |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS from a clean checkout | SIGNOFF PASS htt: 28 passed, `make signoff` from a clean checkout of 4044b3a | met |
| Bench on RTL, 12 runs | every run passes | 16 of 16 items (twelve runs, `rtl_simulation_s` 22.5 s against 40 s, beside one hand DRC run) | met |
| Full-rate voting | >= 500 words per 1,000 cycles | 500 (`bench_words_per_kcycle`) | met |
| Fixed latency | 4,096 to 4,106 cycles | 4,105 for every word (`bench_latency_cycles`) | met |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 97.9% of branches by the twelve runs; 99.3% of branches with the two test-mode runs of the extra bench | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 85% with the test-mode runs (28 of 30, 17 of 20); 90% and 80% by the twelve runs alone, which is what a release counts; survivors in doc/verification.rst | met |
| Gate-level bench | synthesized and final netlists | 24 of 24 items | met |
| Equivalence, RTL match, structure, crossings | pass | pass | met |
| Cells (K = 8) | 62,000 ceiling | 27,987 (`size`; 30,207 with the flow's buffers, `synth_cells`) | met |
| Core utilization | 52% at placement | 52.9% on the stitched database (`make signoff-checks`) | met |
| Setup, all modes and corners | >= 0 | +0.267 ns at slow in `func` and `bist` (the vote unit's row register to its pitch register), +0.460 ns in `shift`, +4.031 ns at typical, +4.476 ns at fast | met |
| Hold, all modes and corners | >= 0 | +0.078 ns at fast, +0.104 ns at slow, +0.138 ns at typical | met |
| BIST enable paths (controller to the macros' registers and BIST clock gates) | timed at 10 ns, >= 0 | setup at slow: +4.37 ns from the controller's register to a bank BIST clock-gate enable (`func`), +2.78 ns on the worst path into any of them, +6.71 ns into the macros' registers (`func` and `bist`); hold at fast +0.22 ns (OpenSTA on the views with the slow and fast SPEF, by hand) | met |
| Clock-pin slew | <= 150 ps at typical | 80.2 ps, none over | met |
| Port skew | within the window of the mean | 0.307 ns | met |
| Clock insertion delay, skew (own limits) | <= 3.5 ns, <= 0.6 ns | slow 3.311 / 0.560 ns in `func`, `shift` and `bist`; typical 2.055 / 0.332 ns, fast 1.361 / 0.228 ns | met, 40 ps of margin |
| Slew, capacitance, fanout | none over | none over in any mode or corner | met |
| Antennas | none | 0 nets by the router's check; own check `antenna`: the kit's deck 0 markers and its stricter copy 0 | met |
| Routing rules | none | 6 of 6 items, 0 router violations, no net above Metal5 | met |
| Virus power, typical | recorded | 220.55 mW (macros 90.7, pads 77.5, clock 25.9, logic 15.4, registers 11.1); 218.11 mW on the ninth pass | recorded |
| Static IR drop at virus power | <= 1.6% per rail | VDD 1.444% (17.3 mV), VSS 1.058% (12.7 mV); 1.6615% on VDD before the straps were widened | met, 0.16 points of margin |
| Density | deck's limits | no window under or over its limit | met |
| DRC | none | 0 markers from the kit's deck (591 rules) and the density rules; the extra rules outside the command, four of their six decks run by hand without a marker (see Known weaknesses) | met, extra rules outside the command |
| LVS | match | 26 of 26 items | met |
| TopMetal2 wide spacing (own check) | 5 um between wide lines | 0 TM2.bR violations | met |
| Clock trunk on Metal5 (own check) | every trunk net on Metal5 under its rule, at most 15 um on another horizontal layer | PASS, 1,624 of 1,680 um on Metal5 | met |
| Scan shift, four-state reset (own checks) | pass on final netlist | 4 chains of 1,701 and 1,702 flops shift both patterns; 8,856 reset cycles, none unknown | met |
| Die area (goal) | the outline of the freeze | 10,799,915 um2 (`die_area_um2` 1.08e+07) | met |

Every figure in the table is from `make signoff` on the clean checkout of
4044b3a (runs/signoff_17_clean_checkout.rst): the sign-off command's report and
`runs/signoff.csv`, which that run recorded, and the own checks of
`make signoff-checks` after it. Its figures equal those of the run of 1a5e7ab
on the reused build (runs/signoff_16_tenth_pass.rst) but for
`rtl_simulation_s` (33.6 s there, beside other runs). The BIST enable paths
were read by hand with OpenSTA from the views of the run of 1a5e7ab, whose
netlist, SDC and SPEF equal the clean checkout's but for their dates (same
records).

## Known weaknesses

- The kit's extra DRC rules (among them its well, latch-up and minimum-area
  rules) are left out of the sign-off run, as a release of over 10,000 cells
  leaves them out: run flat on one core they had not finished after four hours
  and 45 minutes on the first full pass. On the tenth pass's GDS the command
  with the extra rules switched on ended four of its six extra decks with no
  marker (the latch-up rules `LU.a`, `LU.d`, `LU.d1` and the metal, fill and
  via rules), while the well, implant and gate part and the latch-up rules
  `LU.c` and `LU.c1` had not finished when stopped after 60 minutes; the kit's
  37 rule tables in deep mode found nothing but the 906 Pad.fR markers at the
  kit's pads, and its full rule set had not ended after 255 minutes
  (runs/signoff_17_clean_checkout.rst). Those hand runs are not the command's
  verdict.
- The own clock skew has little margin and depends on the netlist more than
  the flow controls: 0.560 ns at slow in every mode on the tenth pass (limit
  0.6 ns; 0.572 ns before the diodes and straps), from the peak finder's entry-table registers behind their
  clock gates to the transmit registers. A working-build run of the RTL of
  04e735b, with the same flow and a clock tree that differed only through the
  netlist, read 0.644 ns and would have failed the own check
  (runs/signoff_16_tenth_pass.rst). The ECO's useful-skew steps raise the skew
  (0.460 to 0.600 ns in the ECO's own measure on the tenth pass); the skew
  round that could pull it back lost setup on the sixth pass and is off.
- Setup closes only through the ECO: the routed tenth pass read -2.34 ns in the
  ECO's timing, and +0.267 ns after it. The placement stage builds fanout trees
  of `sg13g2_buf_1` up to ten levels deep (the vote unit's row address) and
  places wide gates far from their loads, and the ECO mends them after routing.
  The stages before the ECO estimate wires without the sign-off command's
  capacitance scale (1.12 at slow), and in the ECO setup repair on extracted
  nets can resize cells and swap pins but not buffer (`RSZ-0075
  makeBufferedNet failed`). With every corner in one session the forwarded
  `tx_clk` reads 3 ns worse than at sign-off, so the ECO leaves the transmit
  outputs to sign-off.
- The ECO's rounds route the changed nets alone, which relies on steps that
  work round the router: the pin access check in a session of its own, taking
  the changed nets' wires off again after antenna repair, and routing the
  trunk's three nets again in every round (kept, the router reworked them into
  an open and a short). Should the router stop on a pin without access point,
  the ECO takes the wires off that cell's nets and retries, then routes every
  net again; neither fallback has run to an end
  (runs/flow_17_incremental_eco.rst). The near-limit rule for macro inputs
  uses one threshold, 0.565 ns, for every input, though `A_BIST_EN` and `A_DLY`
  have a 1 ns limit.
- The ECO's session has left a global-routing congestion report (one gcell
  over its capacity by one track) under a file name of unreadable characters in
  the folder that it runs from, in the clean checkout of e1c15ea among others;
  the clean checkout of 4044b3a left none. The likely cause, read in OpenROAD's
  global router source and not reproduced alone: the router keeps the name
  given to `global_route -end_incremental -congestion_report_file` as a pointer
  to the command's argument, which is freed when the command returns, so the
  name that it writes under depends on what reuses that memory. The stray file carries no
  result that the flow reads.
- The SPI request fields into `rx_clk` are bounded at 15 ns on the argument of
  doc/constraints.rst (two `rx_clk` periods after the toggle's arrival, less
  5 ns); no simulation checks that margin.
- The spine between the bank rows is the most crowded band, and bank 3's vote
  address registers sit about 1,000 um from bank 3; keeping each bank's
  registers beside it is a placement change not made.
- The clock trunk is held to Metal5 by route guides that `flow/grt.tcl` writes
  after global routing's repair, so global routing does not count the trunk's
  Metal5 use (three nets).
- The router's antenna check, and the sign-off command's that reads it, do
  not add an SRAM input pin's own cumulative ratio (`ANTENNAMAXAREACAR` in the
  macro's LEF, up to 82 for the address pins), and their area sums differ a
  little from the kit's deck (199.37 against 200.29 at one clock gate on the
  tenth pass). The diode stage (`flow/diodes.tcl`) judges every SRAM input by
  the router's ratio plus that own ratio and every standard cell input by the
  router's ratio, with a 10% margin that is a choice, and trusts the LEF's
  ratios. It adds its diodes after the ECO, so the ECO's timing does not see
  them (the sign-off command does). The own check `antenna` judges the GDS with
  the kit's deck and a stricter copy of it from the sign-off command's guide,
  not a deck of the kit's own (runs/drc_1_antenna_decks.rst).
- The sign-off command notes 906 Pad.fR markers (recommended 7 um exit from a
  bond pad) inside the kit's pad cells and does not count them.
- The static drop on VDD is 1.444% against 1.6% only because the mesh straps
  are widened after routing: at the grid stage's 10 um the tenth pass read
  1.6615%. The grid stage itself still draws 10 um straps, so every stage up to
  the ECO sees a weaker grid than the chip has.
- The own clock report and the sign-off command measure the tree differently
  (the own report takes the latest and earliest arrival over every register and
  macro clock pin at one corner; the command judges clock-pin slew and the
  registers on port paths against their mean).
- The SDC and the crossing entries name synthesized nets and registers. The
  BIST enable case analysis names the macros' registers by pattern
  (`u_core.g_bank*.u_bank.bist_en_q_reg`, `u_core.u_buffer.g_ram*.bist_en_q_reg`),
  since synthesis merges the three buffers' registers into one.
- Five drawn mutants survive (doc/verification.rst): a reset value that the
  bank sweep overwrites, a clock inversion at one register gate that only
  timing can show, a BIST clock gate held open, and two registers without
  reset that load before any use; their reasons were read from the RTL, not
  proved. The two test-mode runs that catch the `test_mode` gating mutants are
  an extra bench, since the design description holds the most runs that the
  bench check allows (12): a release counts the twelve runs alone, and the
  gate-level check does not run them. To make room for the relock run,
  `random2` and `random3` play in one run.
- The relock run checks relocks in mid-scan, 4 cycles into a frame and at the
  edge of a list clear (9 cycles into the frame). Relock A at 3, 9 and 2,056
  cycles into a frame and relock B at 1 and 8 cycles passed as scratch cases
  on the RTL of 35e7e71 and are not committed. From 10 cycles on, the clear
  lies before the relock and the run's reads do not fit such a case, so a
  relock there is checked by no run.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks that the committed test cases match the reference model, runs the
model's own tests, the four-state reset check, the antenna check on its three
case layouts (`make check-antenna-case`) and
`signoff run signoff/htt.toml --only lock,design,bench,coverage,mutants`,
and in parallel builds the chip through placement (`make place`), holds it
to the floorplan (`make check-floorplan`) and runs `signoff --early` on the
placed database. In a fresh clone of 866e0c4 with an empty HOME it passed (8 of 8 steps) in 312 seconds on 15 cores with nothing beside it (c31be04: 373 seconds).

Other targets: `make synth-k` (trial synthesis at K = 6, 8 and 10),
`make place`, `make route`, `make eco`, `make diodes` (antenna diodes at SRAM and standard cell
inputs, after the ECO), `make straps` (the top mesh straps widened to 20 um),
`make finish` (fill, seal ring, GDS), `make views` (hand-off views: GDS,
abstract LEF, netlist, SDC, and a Liberty model and SPEF for each corner, one
session a corner), `make signoff` (a clean rebuild to GDS, then
`signoff run signoff/htt.toml` in full and the project's own checks through
`make signoff-checks`), `make check-antenna` (both antenna decks on the final
GDS), and the unit benches with `tests/unit/run.sh`.

`make signoff` from a clean checkout of 4044b3a took 177.6 minutes on 15
cores, beside one hand DRC run: synthesis to global routing 13.0, detailed
routing 34.9, the ECO 48.7, the diode stage 12.7, the strap stage 1.4, finish
7.4, views 1.9, the sign-off command 31.8, then the own checks 26.4 (the
antenna decks) (runs/signoff_17_clean_checkout.rst).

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
