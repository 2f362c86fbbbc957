Flow runs
=========

Every run below uses the RTL of commit ``c21f42a`` and the flow of commit ``4564a1a`` with
the timing-closure stages added on top (``flow/resize.tcl`` to ``flow/views.tcl``), except the
last runs, which use the RTL with the corridor filter's stage 4 (commit ``85de1a8``), and from
the fifth full pass its match registers (commit ``f738e53``). Timing
is at slow in ``func`` (``bist`` gives the same figures) unless a corner is named. Setup and
hold before routing use placement or global-route estimates, after routing the flow's own
extraction. Area is the placed cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router markers
     - area
     - record
   * - placement, no repair
     - stitch
     - -1.95
     - -59.7
     - -0.57
     - 
     - 
     - 52.8 %
     - flow_1_placement_timing
   * - placement repair
     - resize
     - +0.31
     - 0
     - -0.57
     - 
     - 
     - 53 %
     - flow_1_placement_timing
   * - first tree
     - route
     - -1.28 (global route)
     - -102 (global route)
     - -2.69 (global route)
     - 0
     - 0
     - 55 %
     - flow_2_clock_tree, flow_4_routing
   * - buffers every 250 um
     - global route
     - -1.06 (global route)
     - -77.8 (global route)
     - -1.22 (global route)
     - 0
     - 
     - 55 %
     - flow_2_clock_tree
   * - obstruction-aware tree
     - route
     - -1.46 (global route), -2.12 (extracted)
     - -127 (global route), -187 (extracted)
     - -0.84 (global route), -0.70 (extracted)
     - 0
     - 0
     - 55 %
     - flow_2_clock_tree, flow_4_routing
   * - first ECO
     - views
     - -7.39 (sign-off)
     - 
     - -2.74 (sign-off)
     - 0
     - 0 (sign-off checker: 7,499 Metal2 minimum-area)
     - 
     - flow_5_eco_and_finish
   * - channels at full capacity (d325372)
     - route
     - -1.36 (extracted, register groups only)
     - -78.1 (extracted)
     - -0.36 (extracted)
     - 0
     - 0
     - 
     - flow_6_channels
   * - first full pass (796f761), clean checkout
     - sign-off
     - -6.31 (sign-off)
     - -142.9 (sign-off)
     - -0.41 (sign-off)
     - 0
     - 0 (sign-off checker: 7,557 Metal2 minimum-area)
     - 
     - signoff_1_first_full_pass
   * - second pass (2708639)
     - route, partial sign-off
     - -4.89 (sign-off)
     - -120.3 (sign-off)
     - -0.37 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - flow_7_second_pass
   * - third pass (fab80b2)
     - route, partial sign-off
     - -1.57 (sign-off)
     - -49.3 (sign-off)
     - -0.25 (sign-off, slow)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - flow_8_third_pass
   * - second full pass (34e0594), clean checkout
     - sign-off
     - -1.57 (sign-off)
     - -49.3 (sign-off)
     - -0.25 (sign-off, slow)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - signoff_2_clean_checkout
   * - ECO round 1, trial (d5d7219)
     - ECO
     - -1.76 (ECO, extracted as sign-off)
     - -73.1
     - +0.08 (ECO)
     - 
     - 0
     - 
     - flow_9_eco
   * - clean checkout of 254fec7, ECO round 2 kept
     - sign-off
     - -5.94 (sign-off)
     - -527.8 (sign-off)
     - +0.043 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - flow_9_eco
   * - ECO round 1, trial (6913c1a)
     - ECO, partial sign-off
     - -0.73 (sign-off)
     - -21.4 (sign-off)
     - +0.021 (sign-off, fast)
     - 
     - 0 (sign-off routing rules pass)
     - 
     - flow_9_eco
   * - clean checkout of b85404a, third full pass
     - sign-off
     - -0.726 (sign-off)
     - -21.4 (sign-off)
     - +0.021 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - signoff_3_clean_checkout
   * - ECO steps as a second round on the ECO of 6913c1a, trial (round dropped)
     - ECO
     - -1.38 (ECO, extracted as sign-off)
     - -34.3
     - +0.03 (ECO)
     - 
     - 0
     - 
     - flow_9_eco
   * - ECO of 992591c, working build, whole sign-off
     - sign-off
     - -0.693 (sign-off)
     - -16.9 (sign-off)
     - -0.003 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - flow_9_eco
   * - ECO of f9959ed, clone build, whole sign-off
     - sign-off
     - -0.754 (sign-off)
     - -20.0 (sign-off)
     - +0.010 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - flow_9_eco
   * - polish round alone on the ECO of f9959ed, trial (cc0d983's ECO script)
     - ECO, partial sign-off
     - -0.651 (sign-off)
     - -16.55 (sign-off)
     - +0.034 (sign-off)
     - 
     - 0
     - 
     - flow_10_keep_stage
   * - stage 4 with the earlier gate groups, working build (ECO of cc0d983)
     - ECO
     - -0.41 (ECO, extracted as sign-off)
     - -1.89
     - -0.08 (ECO)
     - 
     - 0
     - 
     - flow_10_keep_stage
   * - clean checkout of cc0d983 (ECO script of c760e58), fourth full pass
     - sign-off
     - -0.350 (sign-off)
     - -2.16 (sign-off)
     - +0.021 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - signoff_4_clean_checkout
   * - fourth pass's routed database, ECO onward at b096fe5 (polish round kept)
     - sign-off
     - -0.332 (sign-off)
     - -0.835 (sign-off)
     - +0.030 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 
     - signoff_5_eco_rerun
   * - skew round alone on the ECO of b096fe5, trial (d237bb6's ECO script)
     - ECO
     - -0.33 (ECO)
     - -0.77 (ECO)
     - +0.08 (ECO, fast)
     - 
     - 0
     - 
     - flow_11_eco_steps
   * - skew round with two stages and 0.2 ns of room, trial (6edb47d), dropped
     - ECO
     - -0.40 (ECO)
     - -0.84 (ECO)
     - +0.07 (ECO, fast)
     - 
     - 0
     - 
     - flow_11_eco_steps
   * - clean checkout of f738e53 (ECO script of d237bb6), fifth full pass
     - sign-off
     - -0.448 (sign-off)
     - -2.262 (sign-off)
     - +0.008 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_6_clean_checkout
   * - clean checkout of 8fb700b
     - ECO (stopped: DRT-0073 in the upsizing round's hold repair)
     - -0.45 (ECO, round 1)
     - 
     - 
     - 0
     - 0 (round 1)
     - 52.9 % (stitched)
     - flow_12_sixth_pass_eco
   * - sixth pass: ECO of ce6f631 on the routed database of the fifth pass (identical to a clean checkout's)
     - sign-off
     - +0.109 (sign-off)
     - 0 (sign-off)
     - -0.040 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_8_sixth_pass
   * - polish round alone on the sixth pass's final database (87f1ad4)
     - sign-off
     - +0.046 (sign-off)
     - 0 (sign-off)
     - +0.069 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_9_polish_trial
   * - skew round alone on the sixth pass's final database (38fbb3e)
     - ECO (round dropped)
     - -0.86 (ECO)
     - 
     - 
     - 0
     - 0
     - 
     - flow_12_sixth_pass_eco
   * - polish round alone with the macro-input slew margin on the sixth pass's final database (21c7e8e, trial 12)
     - sign-off
     - +0.084 (sign-off)
     - 0 (sign-off)
     - +0.029 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_10_macro_slew_trial
   * - second polish round on trial 12's final database (ce9556b, trial 13)
     - ECO (round dropped: 3 slew pins)
     - +0.15 (ECO)
     - 
     - 
     - 0
     - 0
     - 
     - flow_13_polish_margins
   * - second polish round with limits by pin and a capacitance margin on trial 12's final database (ea4d4f0, trial 15)
     - ECO (round dropped: 8 items, 1 antenna net)
     - -0.03 (ECO)
     - 
     - -0.02 (ECO)
     - 0
     - 0
     - 
     - flow_13_polish_margins
   * - seventh pass: clean checkout of ce9556b (ECO rounds full, upsizing, polish, polish)
     - sign-off (SIGNOFF PASS on the run of a195068)
     - +0.171 (sign-off)
     - 0 (sign-off)
     - +0.068 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_11_seventh_pass
   * - trial 16: the trunk held to Metal5 by its route guides, stages up to the tree from the seventh pass (ECO rounds full, upsizing; polish dropped)
     - sign-off (SIGNOFF FAIL: electrical, 1 slew and 4 capacitance pins at slow)
     - +0.054 (sign-off)
     - 0 (sign-off)
     - +0.067 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - flow_14_trunk_metal5
   * - trial 17: polish rounds that upsize a driver before buffering it, on trial 16's round-2 database (two polish rounds)
     - ECO polish rounds (no sign-off run; 1 capacitance pin open in the ECO's timing)
     - +0.05 (ECO)
     - 0 (ECO)
     - +0.07 (ECO, fast)
     - 0
     - 0
     - 
     - flow_15_polish_upsize
   * - trial 18: the trunk on Metal5 with trial 17's polish rounds and a polish stage, from global routing on (ECO rounds full, upsizing; polish and the polish stage dropped)
     - polish stage (its database is trial 16's final database)
     - +0.05 (ECO)
     - 0 (ECO)
     - +0.07 (ECO, fast)
     - 0
     - 0
     - 52.9 % (stitched)
     - flow_16_polish_stage
   * - trial 19: ECO rounds that route the changed nets alone (pin access checked in a session of its own, changed nets' wires off after antenna repair), trunk guides on, from detailed routing on (rounds full, upsizing, polish)
     - sign-off run stopped (routing misses on two trunk nets)
     - +0.24 (ECO)
     - 
     - 
     - 0
     - 0
     - 52.9 % (stitched)
     - flow_17_incremental_eco
   * - trial 20: as trial 19 with a setup margin of 0.15 ns in the ECO (rounds full, upsizing)
     - sign-off (SIGNOFF FAIL: routing, lvs, parasitics, all on two trunk nets; electrical passed)
     - +0.241 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (router); 1 open, 2 minimum-area, 2 shorts at sign-off
     - 52.9 % (stitched)
     - flow_17_incremental_eco
   * - eighth pass: trial 20's second run (6d6e04d, the ECO of df5135b), trunk on Metal5, trunk nets routed again each round (ECO rounds full, upsizing)
     - sign-off (SIGNOFF PASS)
     - +0.243 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_12_eighth_pass
   * - trial 19's second run (02e62f1): as the eighth pass with a setup margin of 0.05 ns (ECO rounds full, upsizing, polish)
     - sign-off (SIGNOFF PASS)
     - +0.244 (sign-off)
     - 0 (sign-off)
     - +0.080 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - flow_17_incremental_eco
   * - clean checkout of 1e82c63 (the flow of df5135b): ``make signoff`` from an empty build, 128.3 minutes; databases identical to the eighth pass's
     - sign-off (SIGNOFF PASS)
     - +0.243 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_13_clean_checkout
   * - ninth pass (c84f402): the clean checkout's layout with the diode stage after the ECO (8 antenna diodes at SRAM inputs); a clean checkout of c84f402 (128.8 minutes) gave identical databases
     - sign-off (SIGNOFF PASS)
     - +0.243 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_14_ninth_pass
   * - clean checkout of e1c15ea (the flow of c84f402, with the own antenna check in ``make signoff-checks``): ``make signoff`` from an empty build, 144.5 minutes; databases identical to the ninth pass's
     - sign-off (SIGNOFF PASS)
     - +0.243 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_15_antenna_check
   * - f884b83 (the test-mode runs as an extra bench): the whole sign-off command on the clean checkout's build of e1c15ea; layout figures unchanged, mutants 93.3% and 85%
     - sign-off (SIGNOFF PASS)
     - +0.243 (sign-off)
     - 0 (sign-off)
     - +0.062 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_15_antenna_check
   * - working build of 04e735b (relock stops the scan, the macros' BIST enable registers held), from synthesis; not signed off: own clock skew 0.644 ns
     - views, own clock report
     - +0.12 (ECO)
     - 0 (ECO)
     - +0.04 (global routing, fast)
     - 0
     - 0
     - 
     - signoff_16_tenth_pass
   * - tenth pass, clean checkout of 35e7e71 (the restore of a clear at the relock edge added): ``make signoff`` from an empty build; failed only ``ir`` (VDD 1.6615%)
     - sign-off (SIGNOFF FAIL, ir)
     - +0.296 (sign-off)
     - 0 (sign-off)
     - +0.077 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_16_tenth_pass
   * - mesh straps widened end to end (4d41084), on a copy of the clean checkout's build from the diode stage on; ir passed, failed only drc (2 TM2.b) and the own antenna check
     - sign-off (SIGNOFF FAIL, drc)
     - +0.279 (sign-off)
     - 0 (sign-off)
     - +0.077 (sign-off, fast)
     - 0
     - 2 TM2.b (sign-off DRC)
     - 52.9 % (stitched)
     - signoff_16_tenth_pass
   * - tenth pass (1a5e7ab): straps widened inside the core, diodes at standard cell inputs too (43 in all), on a copy of the clean checkout's build from the diode stage on
     - sign-off (SIGNOFF PASS)
     - +0.267 (sign-off)
     - 0 (sign-off)
     - +0.078 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_16_tenth_pass
   * - clean checkout of 4044b3a (the RTL, constraints and flow of 1a5e7ab): ``make signoff`` from an empty build, 177.6 minutes; databases identical to the tenth pass's, GDS but for its dates
     - sign-off (SIGNOFF PASS)
     - +0.267 (sign-off)
     - 0 (sign-off)
     - +0.078 (sign-off, fast)
     - 0
     - 0 (sign-off routing rules pass)
     - 52.9 % (stitched)
     - signoff_17_clean_checkout

The flow's own slack reports left out path groups whose names hold a space until commit
2708639, so its figures before that commit miss the SPI-to-core bound (``path delay``); the
sign-off figures include it.
