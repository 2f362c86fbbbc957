# Engineering change on the routed database, in rounds
# Each round times the extracted wires, repairs, legalizes the new and resized cells with every
# other cell locked, routes again the nets whose pins changed or moved, and extracts the result.
# The database with the fewest open items (the routed one included) becomes final_eco.odb, which
# the diode stage (flow/diodes.tcl) takes to final.odb.
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# ECO settings, kept here so that a change of them reruns this stage alone
# One round: the second round of the trial of 254fec7 put delay cells on fanout nets (below), and
# a round with the steps of this commit run again on the ECO of 6913c1a read -1.38 ns of setup at
# slow, since repair design, timing its new nets by wire load, left an sg13g2_buf_1 on 0.29 pF
# in a path into the corridor filter.
set eco_rounds 1
# Clock pins whose slew at typical exceeds this get a stronger driver (the limit is 150 ps at
# typical). Judged at slow, 0.15 ns picked 725 pins where 53 miss at typical, and upsizing their
# 111 drivers raised the skew at slow from 0.54 to 0.71 ns.
set eco_clock_slew 0.14
set eco_clock_upsize {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
# Margins of the repair, in percent of the limits and in ns
set eco_slew_margin 10
set eco_cap_margin 15
# The setup margin is 0.15 ns rather than 0.05 ns, so that the worst path keeps room for the
# polish rounds: on trial 16's routing each polish round, rerouting the whole chip, cost the worst
# path 0.07 to 0.21 ns from +0.05 ns (runs/flow_16_polish_stage.rst).
set eco_setup_margin 0.15
# Hold margin of the change's repair: with the flow's 0.05 ns, the stage of 992591c left one macro
# input at -0.003 ns at fast once its nets were rerouted and extracted
set eco_hold_margin 0.08
# Route again every net at a macro or pad pin, not only the nets that the change touched
set eco_reroute_macro_nets 0
# Antenna ratio margin, in percent, of the diodes put in ahead of detailed routing
set eco_antenna_margin 30
# Tries at giving every pin an access point before routing
set eco_access_tries 10
# Buffer put next to a driver whose net stays over a slew or capacitance limit after repair
set eco_driver_buffer sg13g2_buf_8
# Driver buffers also go on nets whose slew is over this, in ns, below the cells' 2.507 ns limit
# at slow: rerouting in the polish round of b096fe5 took two row clock-gate enables, each an
# sg13g2_o21ai_1 on 460 um of wire, from 2.31 and 2.48 ns (under the limit, so left alone) to
# 2.69 and 2.52 ns, and they stayed open at sign-off. At 2.0 ns the extracted first round of that
# ECO held about 100 such nets.
set eco_weak_driver_slew 2.0
# Driver buffers also go on nets into macro data and control inputs whose slew at slow is over
# this, in ns, 0.03 ns below the macros' 0.5952 ns limit: the polish round of 87f1ad4 on the
# sixth pass's final database rerouted neighbours of bank 0's B_DIN[19] net (an sg13g2_a21oi_1 on
# 31 fF), its wire capacitance rose by 1 fF, and its slew went from 0.5796 to 0.5954 ns, the one
# pin left open at sign-off.
set eco_macro_slew 0.565
# Launch registers of failing setup paths take their clock from up to this much earlier in their
# own chain of balance buffers, at slow, but never earlier than the earliest sink of the tree
set eco_launch_skew 0.40
# Capture registers of failing setup paths get one buffer stage in front of their clock pins
# when the paths that they launch and the hold paths into them have this much room, at slow
# (an sg13g2_buf_8 stage with its wire took 0.22 to 0.24 ns in a trial on the ECO of 6913c1a)
set eco_capture_stage 0.25
set eco_capture_buffer sg13g2_buf_8
# An upsizing round after the full rounds: every buffer of the weakest sizes on a failing setup
# path at slow, and every other cell there whose output slew is over eco_upsize_slew, takes the
# next size up (buffers sg13g2_buf_4). The fifth pass's kept ECO round left the corridor's
# step_1_q registers at -0.45 ns behind a chain of six sg13g2_buf_1 from the placement stage's
# fanout tree (0.61 to 1.12 ns each), which setup repair on extracted nets did not resize.
set eco_upsize 1
set eco_upsize_slew 0.3
# In the same round an output on such a path whose slew is over eco_path_buffer_slew, in ns, gets
# a driver buffer in front of its loads, unless its cell is a buffer. On the trial of that round
# on the fifth pass's final database, setup at slow stayed at -0.150 ns through an sg13g2_a21oi_2
# (the kit's largest) whose four loads sat 440 um away: 0.31 pF, 2.04 ns of slew, 1.56 ns of
# delay, from u_core.u_peak.count_first_reg to track_status[16..31].
set eco_path_buffer_slew 0.8
if {[info exists ::env(ECO_UPSIZE)]} {
  set eco_upsize $::env(ECO_UPSIZE)
}
# Buffer in front of a macro's hold-short inputs on a net shared with logic, and how far from the
# macro's pins, in um, an antenna diode on that net goes with them
set eco_macro_buffer sg13g2_buf_4
set eco_macro_diode_reach 20.0
# A skew round after the others: registers of rx_clk whose clock arrives more than
# eco_skew_target before the latest sink (at slow, in this stage's timing) get one buffer stage in
# front of their clock pins, where the paths that they launch have room for it; hold repair
# follows. The own clock report read 0.651 ns of skew at slow in func with the ECO of b096fe5
# (limit 0.6 ns): the latest sinks were 125 entry-table registers behind gate copies, the
# earliest 538 registers (banks 2 and others) below 2.766 ns, so lifting the early side moves
# fewer paths than it would take to pull the gated side down. This stage's timing read 0.684 ns
# where the own report read 0.651 ns. Trials on the final database of that ECO
# (runs/flow_11_eco_steps.rst): this form took the own report's skew in func to 0.602 ns with
# setup unchanged; a form that also moved the tx_clk pad with the transmit registers stopped
# OpenSTA in hold repair, and one with a second stage where one fell short and 0.2 ns of room
# read 0.649 ns and -0.40 ns of setup, so that the stage dropped that round. The round was off
# until the ECO of ce6f631 (upsizing and polish rounds, setup met in this stage's timing) left
# 0.640 ns here and 0.610 ns in the own report at slow in func and shift, the latest sinks the
# peak finder's entry table behind its gate copies (3.213 ns), the earliest the buffer's din
# registers (2.603 ns). The target is 0.58 ns rather than 0.55 ns, so that fewer registers move.
# Run alone on that ECO's final database (runs/flow_12_sixth_pass_eco.rst) it lifted 32 registers
# and took the skew here to 0.561 ns, but setup fell to -0.86 ns: a hold delay cell
# (sg13g2_dlygate4sd3_1) on 0.21 pF, 1.84 ns, in front of the vote unit's azimuth registers, after
# a legalization that moved a cell by 203.9 um. The stage dropped the round, and it is off again.
set eco_skew 0
set eco_skew_target 0.58
set eco_skew_buffer sg13g2_buf_8
set eco_skew_stage 0.25
if {[info exists ::env(ECO_SKEW)]} {
  set eco_skew $::env(ECO_SKEW)
}
# A last round on the extracted result of the rounds before, with only driver buffers and hold
# repair: repair design times the nets that it changes by wire load (EST-0027), so the slew and
# capacitance misses of the rerouted nets show only once they are extracted (6 and 4 pins at slow
# at f9959ed, among them a row clock-gate enable at 2.86 ns and request_data[12] at 376 fF).
# Two such rounds: the second runs only where the first, kept, leaves an item open, since the
# first one's rerouting can itself push a pin over (bank 0's B_DIN[19] on the trial of 87f1ad4).
set eco_polish 2
# Rounds can be set from the environment for trials on a copy of the build
if {[info exists ::env(ECO_POLISH)]} {
  set eco_polish $::env(ECO_POLISH)
}
if {[info exists ::env(ECO_ROUNDS)]} {
  set eco_rounds $::env(ECO_ROUNDS)
}

# Extract in a session of its own, since extraction reorders the wires of the database it works
# on (flow/extract.tcl), and read the SPEF at each corner's capacitance
# The sign-off command times slow with the extracted capacitance scaled by 1.12 and fast by 0.88
# (its max and min RC). Read unscaled, the third pass's worst setup path came out at -0.73 ns
# here against -1.57 ns at sign-off; scaled, both read -1.57 ns.
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}
set extract_script [file dirname [info script]]/extract.tcl
proc extract {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -no_splash -exit -threads 1 $::extract_script >& $spef.log
  if {![file exists $spef]} {
    puts "ERROR: extraction of $db wrote no SPEF, see $spef.log"
    exit 1
  }
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::corner_cap_scale {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      puts "ERROR: $spef has no capacitance unit of 1 PF"
      exit 1
    }
    set file [open $spef.$corner w]
    puts -nonewline $file $scaled
    close $file
    # A second read under the same name replaces the first
    read_spef -name $corner $spef.$corner
  }
}

# Count what is left to repair: scenes with a setup or hold miss, and pins over a slew or
# capacitance limit. Fanout is left out: OpenSTA counts the antenna diodes on a net as loads,
# which the sign-off command does not, so that the polish round of cc0d983, whose rerouted nets
# took new diodes, counted 35 more items than before (311 to 346) while its setup went from
# -0.75 to -0.65 ns and the sign-off command's fanout check had no miss before it.
proc open_violations {} {
  set count 0
  foreach scene [get_scenes *] {
    foreach path_delay {max min} {
      if {[scene_slack $scene $path_delay] < 0} {
        incr count
      }
    }
  }
  case_analysis unset
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  case_analysis set
  foreach line [split $text "\n"] {
    # The output pads' board loads stand above their own limits on purpose
    if {[regexp {VIOLATED} $line] && ![regexp {^u_pad_} $line]} {
      incr count
    }
  }
  return $count
}

# Worst setup slack over every scene
proc worst_setup {} {
  set worst 1e9
  foreach scene [get_scenes *] {
    set worst [expr {min($worst, [scene_slack $scene max])}]
  }
  return $worst
}

# A net's pins with their cells' places, to find what a change touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
  lsort $pins
}
proc reaches_macro {net} {
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {$type eq "BLOCK" || [string match PAD* $type]} {
      return 1
    }
  }
  return 0
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
# Cells that a round moved on purpose (in ::eco_moved) are left free as well.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && ![dict exists $::eco_moved $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Give every pin an access point before routing
# A change's detailed routing stopped with DRT-1231 on an upsized clock buffer whose output pin
# had no access point where the legalizer had put it. A resized cell with such a pin goes back to
# its old master, and a new cell moves along its row; the check then runs again.
# The check runs in a session of its own (flow/access.tcl) on a copy of the database, since
# pin_access in this session made the round's detailed_route reroute every net of the chip.
set access_script [file dirname [info script]]/access.tcl
proc fix_pin_access {masters} {
  set dbu [$::block getDbUnitsPerMicron]
  set db $::build/eco_access.odb
  for {set try 1} {$try <= $::eco_access_tries} {incr try} {
    write_db $db
    set ::env(ACCESS_DB) $db
    set failed [catch {exec openroad -no_splash -exit -threads $::thread_count $::access_script >& $db.log}]
    set file [open $db.log]
    set text [read $file]
    close $file
    if {!$failed && [regexp {access: every pin has an access point} $text]} {
      puts "eco: every pin has an access point"
      file delete $db
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      puts $text
      puts "ERROR: pin access failed, see $db.log"
      exit 1
    }
    set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      puts "ERROR: no cell $name for the pin $pin without access"
      exit 1
    }
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts "eco: $pin has no access point, $name goes back to [dict get $masters $name]"
      replace_cell $name [dict get $masters $name]
    } else {
      lassign [$inst getLocation] x y
      set step [expr {int(4 * $::site_width * $dbu) * ($try % 2 ? 1 : -1) * $try}]
      puts "eco: $pin has no access point, $name moves by [expr {double($step) / $dbu}] um"
      $inst setLocation [expr {$x + $step}] $y
    }
    legalize_changed $masters
  }
  puts "ERROR: pins without access points after $::eco_access_tries tries"
  exit 1
}

# Take the SPI clock mux's rx_clk input from higher up the rx_clk tree
# In shift the SPI domain's registers take rx_clk through the mux below the SPI tree. With the
# mux's input on a leaf net they were the latest sinks of the tree (3.71 ns at slow against 3.07
# for the rest), and the skew in shift was 1.09 ns against the limit of 0.6 ns. The input moves
# to the ancestor net, among nets with room for one more load, that best centres the SPI sinks
# in the window of the other sinks: from the earliest SPI register to the falling-edge SPI output
# register, which runs eco_falling_register_lead behind the latest SPI register. Centring the
# latest SPI register on the mean of the others, as before, left the output register the latest
# sink of the tree in shift at slow on the fifth full pass (3.229 ns, skew 0.624 ns), and
# 3.214 ns on the trial of the upsizing round, where the other SPI registers sat at 2.829 to
# 2.862 ns and the other sinks at 2.586 to 3.157 ns (own clock report, nominal delays): a lead
# of 0.35 ns, behind the SPI tree's first buffer (0.16 ns). With the register's inverter now on
# the mux's own net (pull_inverted_sinks below) the lead is taken as 0.19 ns, an estimate.
set eco_falling_register_lead 0.19

# Where a clock pin's net comes from, up the tree's buffers: spi below the SPI clock mux, rx
# elsewhere, inverted behind an inverter (the falling-edge register, allowed for by the lead)
set clock_sources {}
proc clock_source {net} {
  set seen {}
  set kind rx
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
      set kind [dict get $::clock_sources $name]
      break
    }
    lappend seen $name
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_spi_clock_mux* [$inst getName]]} {
      set kind spi
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set kind inverted
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach name $seen {
    dict set ::clock_sources $name $kind
  }
  return $kind
}
proc balance_test_clock {} {
  set mux_input [get_pins -quiet *u_spi_clock_mux.u_cell/A1]
  if {[llength $mux_input] != 1} {
    puts "ERROR: no single SPI clock mux input"
    exit 1
  }
  set mux_iterm [sta::sta_to_db_pin $mux_input]
  set input_arrival [get_property $mux_input arrival_max_rise]
  set spi_earliest {}
  set spi_latest {}
  set rx_earliest {}
  set rx_latest {}
  # Every register clock pin of every mode (the SPI registers take rx_clk in shift alone), but
  # the clock gates', in order of arrival
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  foreach item [lsort -real -index 0 $sinks] {
    lassign $item arrival pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    switch [clock_source [$iterm getNet]] {
      spi {
        if {$spi_earliest eq {}} {
          set spi_earliest $arrival
        }
        set spi_latest $arrival
      }
      rx {
        if {$rx_earliest eq {}} {
          set rx_earliest $arrival
        }
        set rx_latest $arrival
      }
    }
  }
  if {$spi_earliest eq {} || $rx_earliest eq {}} {
    puts "ERROR: no SPI or no other register on rx_clk"
    exit 1
  }
  set below [expr {$spi_earliest - $input_arrival}]
  set span [expr {$spi_latest - $spi_earliest + $::eco_falling_register_lead}]
  set target [expr {($rx_earliest + $rx_latest - $span) / 2.0 - $below}]
  puts [format "eco: SPI clock mux input at %.3f ns, SPI registers %.3f to %.3f ns, others %.3f to %.3f ns, target %.3f ns" \
    $input_arrival $spi_earliest $spi_latest $rx_earliest $rx_latest $target]
  set net [$mux_iterm getNet]
  set best $net
  set best_error [expr {abs($input_arrival - $target)}]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < $::max_fanout && abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  if {$best ne [$mux_iterm getNet]} {
    puts "eco: SPI clock mux input moves from [[$mux_iterm getNet] getName] to [$best getName]"
    $mux_iterm disconnect
    $mux_iterm connect $best
  }
}

# A falling-edge register on the SPI clock takes its clock inverter's input from near the root of
# the SPI tree. The SPI output register (core_spi_miso_reg) is the chip's only falling-edge
# register, behind an sg13g2_inv_1 on a leaf net of that tree. In shift mode rx_clk clocks the SPI
# domain, and the falling edge of rx_clk leaves the pad 0.58 ns later than the rising one at
# slow, so this register was the latest sink of the tree at f9959ed (3.637 ns at slow, over the
# 3.5 ns limit, against 3.297 ns for the next). Its paths are half-cycle paths from and to the
# SPI registers and to the spi_miso port, with tens of ns to spare in either direction.
proc pull_inverted_sinks {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set clocks_register 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_register 1
      }
    }
    if {!$clocks_register} {
      continue
    }
    # Walk up the buffers of the tree to the net that the SPI clock mux drives
    set input [$inst findITerm A]
    set chain {}
    set net [$input getNet]
    set root 0
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq {}} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match *u_spi_clock_mux* [[$driver getInst] getName]]} {
        lappend chain $net
        set root 1
        break
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      lappend chain $net
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$root} {
      continue
    }
    # The net nearest the mux with room for one more load, the mux's own net first: on the
    # clock tree's buffer below the mux, as at f738e53, the register stayed the latest sink of the
    # tree in shift (3.229 ns at slow on the fifth full pass, 0.16 ns of it in that buffer), and
    # an sg13g2_inv_1 adds next to nothing to the mux's load
    set best {}
    foreach net $chain {
      if {[llength [$net getITerms]] - 1 < $::max_fanout} {
        set best $net
      }
    }
    if {$best ne {} && $best ne [$input getNet]} {
      puts "eco: inverter [$inst getName] of a falling-edge register moves from [[$input getNet] getName] to [$best getName]"
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  puts "eco: $moved inverters of falling-edge registers moved up the SPI tree"
}

# Put a buffer in front of some loads of a net, at a place given in database units
# Nets and buffers get different names, since SPEF cannot tell a net's node from a pin of a cell
# with the same name.
set eco_moved {}
set eco_added 0
proc add_buffer {net loads master x y kind} {
  set block $::block
  # Names already in the database, from an earlier change, are passed over
  while {[$block findInst eco_${kind}_$::eco_added] ne "NULL"
         || [$block findNet eco_${kind}_net_$::eco_added] ne "NULL"} {
    incr ::eco_added
  }
  set name eco_${kind}_$::eco_added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block eco_${kind}_net_$::eco_added]
  incr ::eco_added
  if {[$net getSigType] eq "CLOCK"} {
    $output setSigType CLOCK
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The mean place of some pins, in database units
proc center_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Loads in groups of at most max_fanout, split in halves across their longer extent
proc group_loads {loads} {
  if {[llength $loads] <= $::max_fanout} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}}} $index] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [group_loads [lrange $sorted 0 [expr {$half - 1}]]] [group_loads [lrange $sorted $half end]]
}

# The driving pin of a net, or {} for a net driven from a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A buffer next to the driver of a net, in front of its loads, or the net's single load buffer
# moved there; returns the counts of buffers moved and added
proc buffer_at_driver {net name} {
  set moved 0
  set added 0
  set driver [net_driver $net]
  if {$driver eq {}} {
    return {0 0}
  }
  lassign [$driver getAvgXY] found dx dy
  # Antenna diodes follow the loads, each to the group nearest it: left on the driver's net,
  # where they sit along the old route, they kept its long wire, and the polish round of the
  # fourth full pass left an sg13g2_o21ai_1 on 0.198 pF behind its new buffer (2.4 ns, and
  # 0.25 ns of setup lost)
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
      lappend diodes $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return {0 0}
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    $first setLocation [expr {int($dx)}] [expr {int($dy)}]
    dict set ::eco_moved [$first getName] 1
    set output [[$first findITerm X] getNet]
    foreach iterm $diodes {
      $iterm disconnect
      $iterm connect $output
    }
    incr moved
  } else {
    # One buffer for each group of at most max_fanout loads, nearest ones together: one
    # buffer in front of every load of request_data[12] (47 of them) broke the fanout limit
    set groups [group_loads $loads]
    set centers [lmap group $groups {center_of $group}]
    foreach iterm $diodes {
      lassign [$iterm getAvgXY] found x y
      set nearest 0
      set best_distance {}
      for {set index 0} {$index < [llength $centers]} {incr index} {
        lassign [lindex $centers $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best_distance $distance
          set nearest $index
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
    }
    foreach group $groups {
      add_buffer $net $group $::eco_driver_buffer $dx $dy driver_buffer
      incr added
    }
    puts "eco: [llength $groups] buffers at the driver of $name ([llength $loads] loads, [llength $diodes] diodes)"
  }
  list $moved $added
}

# A buffer next to each driver whose net is still over a slew or capacitance limit, or over
# eco_weak_driver_slew, after repair design, which times the nets that it changes by wire load (EST-0027) and so leaves long wires
# behind weak drivers: after the trial of 6913c1a, 28 clock-gate enables of the table rows, each
# an sg13g2_o21ai_1 (the kit's only size) 430 um from the buffer that it drives, read 2.5 to
# 3.3 ns of slew at slow. A net whose single load is a buffer gets that buffer moved next to
# its driver instead; other nets get a new buffer there, in front of all their loads.
proc buffer_weak_drivers {round} {
  case_analysis unset
  # The tighter slew limit holds for this report alone; the SDCs set no design-wide limit
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $::eco_weak_driver_slew [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach mode $::modes {
    set_mode $mode
    set_max_transition 1000.0 [current_design]
  }
  # Macro inputs near their limit, read with the same case analysis lifted
  set near {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni [list $::bank_master $::buffer_master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::eco_macro_slew} {
        lappend near [get_full_name $pin]
      }
    }
  }
  case_analysis set
  set clock_names {}
  foreach net [clock_nets] {
    dict set clock_names [$net getName] 1
  }
  set nets {}
  set lines [split $text "\n"]
  foreach name $near {
    lappend lines "$name near the macro limit VIOLATED"
  }
  puts "eco round $round: [llength $near] macro inputs over [format %.3f $::eco_macro_slew] ns of slew"
  foreach line $lines {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name] || [regexp {^u_pad_} $name]} {
      continue
    }
    # Brackets in a cell's name are escaped, or get_pins reads them as a pattern's character
    # class: the stage of 992591c found no pin of a bus register this way and left such nets over
    # their limits. A macro's bus pin keeps its brackets as an index.
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      set cut [string last / $name]
      set cell [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
      set pins [get_pins -quiet $cell[string range $name $cut end]]
    }
    if {[llength $pins] != 1} {
      puts "eco: no single pin $name over a limit"
      continue
    }
    set net [[sta::sta_to_db_pin $pins] getNet]
    if {$net ne "NULL" && ![dict exists $clock_names [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  set moved 0
  set added 0
  dict for {name net} $nets {
    lassign [buffer_at_driver $net $name] one_moved one_added
    incr moved $one_moved
    incr added $one_added
  }
  puts "eco round $round: [dict size $nets] nets over a limit, $moved buffers moved to their drivers, $added buffers added"
}

# One buffer stage in front of the clock pins of the capture registers of failing setup paths
# The transmit registers that end the worst paths of the trial of 6913c1a were the earliest sinks
# of the tree (2.80 ns against a mean of 2.9 ns), which also held the launch side back (above).
# A register gets the stage only where the stage fits under the latest sink of the tree, where
# the paths that it launches have setup slack for it, and where the hold paths into it have
# hold slack for it.
proc skew_capture_registers {round} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  # The path ends are read before any other timing query, which would free them
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    lappend ends [sta::sta_to_db_pin [get_property $path_end endpoint]]
  }
  set capture {}
  foreach end $ends {
    if {$end eq "NULL" || ![[[$end getInst] getMaster] isSequential]} {
      continue
    }
    set clock_iterm [[$end getInst] findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set name [[$end getInst] getName]
    set clock_pin [get_pins $name/CLK]
    set room [expr {$latest - [get_property $clock_pin arrival_max_rise]}]
    # Paths to registers only: with every corner in one session, the forwarded tx_clk takes the
    # fast corner's latency against slow data, and the output paths read 3 ns worse than at
    # sign-off, which times them one corner at a time.
    foreach path_end [find_timing_paths -path_delay max -from [get_pins $name/CLK] \
                        -to [all_registers -data_pins] -group_path_count 1] {
      set room [expr {min($room, [get_property $path_end slack] - $::eco_setup_margin)}]
    }
    foreach pin [get_pins -quiet $name/D] {
      set room [expr {min($room, [get_property $pin slack_min] - $::hold_margin)}]
    }
    if {$room >= $::eco_capture_stage} {
      dict set capture [[$clock_iterm getNet] getName] $clock_iterm 1
    }
  }
  set added 0
  dict for {name pins} $capture {
    set net [$::block findNet $name]
    set sum_x 0
    set sum_y 0
    foreach iterm [dict keys $pins] {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [dict size $pins]
    add_buffer $net [dict keys $pins] $::eco_capture_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] capture_stage
    incr added $count
  }
  puts "eco round $round: $added capture registers clocked one stage later, on [dict size $capture] nets"
}

# Take the clock of each launch register of a failing setup path from earlier in its own chain
# of balance buffers
# The worst paths of the trial of 6913c1a ran from the page bit readout_list_reg through the
# corridor filter to the 32 transmit registers (-0.73 ns at slow), and that register's clock came
# 0.66 ns after the net that fed its chain of four balance buffers. The register may move up its
# chain by no more than the setup slack of the paths into it leaves (less the margin), by at most
# eco_launch_skew, and to no net earlier than the earliest sink of the tree, so that neither
# insertion delay nor skew grows. Hold repair follows in the same round.
proc skew_launch_registers {round} {
  set earliest 1e9
  foreach pin [all_registers -clock_pins] {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  # The path ends are read before any other timing query, which would free them
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0] {
    lappend starts [list [sta::sta_to_db_pin [get_property $path_end startpoint]] [get_property $path_end slack]]
  }
  set launch {}
  foreach item $starts {
    lassign $item start slack
    if {$start eq "NULL" || ![[[$start getInst] getMaster] isSequential]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects [get_pins [[$start getInst] getName]/[[$start getMTerm] getName]]]]
    if {![dict exists $launch $name] || $slack < [dict get $launch $name]} {
      dict set launch $name $slack
    }
  }
  set moved 0
  dict for {name slack} $launch {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set room 1e9
    foreach data_pin [get_pins -quiet $name/D] {
      set room [expr {min($room, [get_property $data_pin slack_max])}]
    }
    set wanted [expr {min(-$slack + $::eco_setup_margin, $room - $::eco_setup_margin, $::eco_launch_skew)}]
    if {$wanted <= 0} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set best {}
    set best_gain 0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set net_driver [net_driver $net]
      if {$net_driver eq {}} {
        break
      }
      set net_arrival [get_property [get_pins [[$net_driver getInst] getName]/[[$net_driver getMTerm] getName]] arrival_max_rise]
      set gain [expr {$arrival - $net_arrival}]
      if {$gain > $wanted || $net_arrival < $earliest} {
        break
      }
      if {[llength [$net getITerms]] - 1 < $::max_fanout} {
        set best $net
        set best_gain $gain
      }
    }
    if {$best ne {}} {
      puts [format "eco: %s launches %.3f ns earlier, from %s (worst setup %.3f ns, %.3f ns into it)" \
        $name $best_gain [$best getName] $slack $room]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "eco round $round: $moved launch registers clocked earlier"
}

# The clock pins of rx_clk that the own clock report reads: registers but the clock gates, and
# the macros' clock pins, each with its arrival at slow (the latest over the scenes)
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock rx_clk -clock_pins -edge_triggered] {
    if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    foreach pin [get_pins -quiet -hierarchical */$name] {
      lappend sinks [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  lsort -real -index 0 $sinks
}

proc clock_skew {} {
  set sinks [clock_sinks]
  expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}
}

# One buffer stage in front of the clock pins of the early registers (see eco_skew above)
# A register is lifted only where every path that it launches to a register or macro keeps
# eco_skew_stage of setup slack beyond the margin; the transmit registers, whose net also clocks
# the tx_clk pad, stay.
proc lift_early_sinks {round} {
  set sinks [clock_sinks]
  set latest [lindex $sinks end 0]
  set floor [expr {$latest - $::eco_skew_target}]
  set early {}
  foreach item $sinks {
    lassign $item arrival pin
    if {$arrival >= $floor} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set skip 0
    foreach pattern $::transmit_registers {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend early $pin
    }
  }
  set stages {}
  set held 0
  foreach pin $early {
    set room 1e9
    foreach path_end [find_timing_paths -path_delay max -from $pin -to [all_registers -data_pins] \
                        -group_path_count 1] {
      set room [expr {min($room, [get_property $path_end slack] - $::eco_setup_margin)}]
    }
    if {$room < $::eco_skew_stage} {
      incr held
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set stages [[$iterm getNet] getName] $iterm 1
  }
  set added 0
  dict for {net_name pins} $stages {
    set net [$::block findNet $net_name]
    lassign [center_of [dict keys $pins]] x y
    add_buffer $net [dict keys $pins] $::eco_skew_buffer $x $y skew_stage
    incr added [dict size $pins]
  }
  puts [format "eco round %d: latest sink %.3f ns, %d registers below %.3f ns, %d lifted by a stage on %d nets, %d held by their setup room" \
    $round $latest [llength $early] $floor $added [dict size $stages] $held]
}

# The next size up for the cells on the failing setup paths (see eco_upsize above)
proc upsize_path_cells {round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max 0]
  set chosen {}
  set weak {}
  foreach path_end $ends {
    set path [$path_end path]
    foreach pin [$path pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        continue
      }
      # A slow output of any core cell but a buffer gets a buffer at its driver (see above); pads
      # and nets at ports are left alone
      set net [$iterm getNet]
      if {![string match sg13g2_buf_* $master] && [string match CORE* [[$inst getMaster] getType]]
          && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0
          && [get_property $pin slew_max] > $::eco_path_buffer_slew} {
        dict set weak [$net getName] $net
      }
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        dict set chosen [$inst getName] sg13g2_buf_4
        continue
      }
      if {![regexp {^(.*)_([12])$} $master -> base size]} {
        continue
      }
      if {[get_property $pin slew_max] <= $::eco_upsize_slew} {
        continue
      }
      set bigger ${base}_[expr {2 * $size}]
      if {[[ord::get_db] findMaster $bigger] ne "NULL" && $bigger ni $::eco_dont_use} {
        dict set chosen [$inst getName] $bigger
      }
    }
  }
  dict for {name master} $chosen {
    replace_cell $name $master
  }
  set added 0
  dict for {name net} $weak {
    incr added [lindex [buffer_at_driver $net $name] 1]
  }
  puts "eco round $round: [llength $ends] failing endpoints, [dict size $chosen] cells on their paths upsized, [dict size $weak] slow outputs buffered with $added buffers"
}

# Macro inputs that need hold delay get a buffer of their own where their net also feeds logic
# Hold repair delays a net at a pin that carries the hold miss: where a macro's data input hangs
# on the same buffer as logic, the delay lands in front of both. On the ECO of b096fe5 a delay
# cell (0.62 ns) sat between a word register and the buffer that fed three buffer macros' data
# inputs and the vote unit's multiplier, and that multiplier's path missed setup by 0.239 ns.
# The macro pins of each such net move, macro by macro, behind a new buffer beside them, and the
# antenna diodes within reach of them follow, so that hold repair can delay them alone.
proc split_macro_hold_loads {round} {
  set macro_pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni [list $::bank_master $::buffer_master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin is_clock]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $::eco_hold_margin} {
        dict lappend macro_pins [$net getName] $iterm
      }
    }
  }
  set added 0
  set nets 0
  dict for {name pins} $macro_pins {
    set net [$::block findNet $name]
    set logic {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $::antenna_diode} {
        lappend diodes $iterm
      } elseif {[$master getType] ne "BLOCK"} {
        lappend logic $iterm
      }
    }
    if {[llength $logic] == 0} {
      continue
    }
    incr nets
    # Every macro input of the net moves, held or not, macro by macro
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        dict lappend groups [[$iterm getInst] getName] $iterm
      }
    }
    dict for {macro group} $groups {
      lassign [center_of $group] x y
      foreach iterm $diodes {
        lassign [$iterm getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) < $::eco_macro_diode_reach * [$::block getDbUnitsPerMicron]} {
          lappend group $iterm
        }
      }
      add_buffer $net $group $::eco_macro_buffer $x $y macro_stage
      incr added
    }
  }
  puts "eco round $round: [dict size $macro_pins] nets with macro inputs short of hold margin, $nets of them also feed logic, $added macro buffers added"
}

# Hold repair, with the cells that the round has put in or moved so far legalized first and
# every pin given an access point: hold repair's incremental global routing takes the pin access
# of new cells from the detailed router, and on the clean checkout of 8fb700b the upsizing
# round's hold repair stopped OpenROAD (DRT-0073, an uncaught error) on a driver buffer that
# still sat on top of its driver.
# Hold repair times the nets of its new delay cells by wire load (EST-0027), so a delay cell put
# in at the driver end of a long net looks harmless and then drives the whole wire: on the skew
# round's trial of 38fbb3e, hold25826 (sg13g2_dlygate4sd3_1) drove 0.21 pF for 1.84 ns and setup
# fell to -0.86 ns. Each new delay cell farther than eco_hold_cell_reach (um) from the centre of
# its loads moves to that centre, so that the stronger driver before it drives the long wire.
set eco_hold_cell_reach 50.0
proc repair_hold {masters} {
  legalize_changed $masters
  fix_pin_access $masters
  unset_dont_use sg13g2_dlygate*
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.0
  set_dont_use $::eco_dont_use
  set reach [expr {$::eco_hold_cell_reach * [$::block getDbUnitsPerMicron]}]
  set moved 0
  # Again until none moves, since a chain of delay cells moves from its far end back
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved_now 0
    foreach inst [$::block getInsts] {
      if {[dict exists $masters [$inst getName]]
          || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      lassign [center_of $loads] x y
      lassign [$inst getLocation] ix iy
      if {abs($x - $ix) + abs($y - $iy) > $reach} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        incr moved
        incr moved_now
      }
    }
    if {$moved_now == 0} {
      break
    }
  }
  puts "eco: $moved moves of new hold delay cells to their loads"
}

# The full repair of a round: the test clock's balance, clock drivers, repair design, driver
# buffers, useful skew, setup repair and hold repair
proc full_repair {round masters} {
  global build block
  balance_test_clock
  pull_inverted_sinks

  # A stronger driver for every clock net whose sinks see a slew over the clock-pin limit
  # Where the driver is already sg13g2_buf_16 the slew comes from the wire to a few sinks about
  # 400 um away (g_row[47]: 246 ps at the far register, 67 ps at the near ones). A trial of a
  # repeater half way to such sinks, on the ECO of 6913c1a, made them 0.25 ns later (3.73 ns at
  # slow, over the 3.5 ns insertion limit), so those pins are left open.
  # The transmit leaves (sg13g2_buf_4, seven registers each) gave 218 ps at typical on the third
  # pass, against 150 ps.
  set upsized 0
  set drivers {}
  set typical [get_scenes *_typical]
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]] {
    sta::redirect_string_begin
    report_slews -scenes $typical -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      puts "ERROR: no slew read at [get_full_name $pin]: $text"
      exit 1
    }
    if {max($rise, $fall) > $::eco_clock_slew} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[dict exists $::eco_clock_upsize $master]} {
      replace_cell $name [dict get $::eco_clock_upsize $master]
      incr upsized
    } else {
      puts "eco: clock driver $name ($master) has no stronger replacement"
    }
  }
  puts "eco round $round: $upsized clock drivers upsized"

  # Repair slew, capacitance and fanout with the case analysis of every mode lifted, since the
  # scan enable's tree switches in shift mode and the clock gates' test enables on the tester
  # New nets have no extracted wires and are timed by wire load until the next round.
  case_analysis unset
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  case_analysis set
  buffer_weak_drivers $round
  skew_capture_registers $round
  skew_launch_registers $round
  repair_timing -setup -setup_margin $::eco_setup_margin
  split_macro_hold_loads $round
  repair_hold $masters
}

# Detailed routing of the changed nets, with the routing stage's antenna repair after it
# The router keeps the routed nets and routes the rest (its incremental mode). It can stop on a
# pin of an untouched cell that has no access point beside the kept wires (DRT-1231: two scan
# inputs, u_core.bist_fail_addr[7]_reg/SCD and u_core.u_peak.entry_table[1154]_reg/SCD, in the
# first round of trial 19): the wires of every signal net on that cell, clock pins aside, are
# taken off and the router runs again, up to eco_access_tries times, and then on every net.
proc eco_detailed_route {drc_report} {
  for {set try 1} {$try <= $::eco_access_tries} {incr try} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} error]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error $error
    }
    set cleared 0
    foreach {match pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "no cell $name for the pin $pin without access"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco: [expr {[llength $pins] / 2}] pins without access point, wires of $cleared nets on their cells taken off, try $try"
  }
  # Last resort: pin access in this session, after which the router routes every net again, as
  # every ECO round did before the check moved to a session of its own
  puts "eco: pins without access point after $::eco_access_tries tries, every net is routed again"
  pin_access
  detailed_route -output_drc $drc_report -verbose 1
}
proc eco_route {drc_report} {
  eco_detailed_route $drc_report
  for {set round 0} {$round < $::antenna_iterations && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
    filler_placement $::fill_cells
    global_connect
    eco_detailed_route $drc_report
  }
  check_placement -verbose
  check_supply_pins
}

# One round of change: a full one, or a polish round (driver buffers and hold repair alone)
# Returns the router's marker count, or -1 where the router stopped.
proc eco_round {round {kind full}} {
  global build block
  # Global routing of the routed nets, as the base for incremental routing of the changed ones
  # The macro rows' channels keep their full capacity, as in the global routing stage.
  foreach {layer adjustment} $::channel_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach band [logic_bands] {
    foreach {layer adjustment} $::layer_adjustments {
      set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
    }
  }
  remove_fillers
  global_route -start_incremental

  set ::eco_moved {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  if {$kind eq "polish"} {
    buffer_weak_drivers $round
    repair_hold $masters
  } elseif {$kind eq "upsize"} {
    upsize_path_cells $round
    repair_timing -setup -setup_margin $::eco_setup_margin
    # The larger input pins put nets over their limits (three more on the trial of 18fec14)
    buffer_weak_drivers $round
    repair_hold $masters
  } elseif {$kind eq "skew"} {
    lift_early_sinks $round
    repair_hold $masters
  } else {
    full_repair $round $masters
  }

  set locked [legalize_changed $masters]
  fix_pin_access $masters

  # Take the wires off every net whose pins changed or moved, and route those nets again
  # Routing only those nets with every cell free to move stopped on wires left askew by moved
  # neighbours (DRT-1010); with the other cells locked it routes clean.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
        || ($::eco_reroute_macro_nets && [reaches_macro $net])} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco round $round: $changed nets changed, $locked cells held in place"
  global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

  # Diodes on the changed nets ahead of detailed routing: without them the first change's routing
  # left 52 nets over the antenna rule, and each round of repair after it reran the router.
  # The margin is wider than the routing stage's, since the incremental global routes of the
  # changed nets matched their detailed routes less well: with 10%, 100 nets broke the rule.
  repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::eco_antenna_margin

  # Antenna repair reads the routed database as detailed routing (GRT-0121) and leaves wires on
  # the changed nets again: in the first round of trial 19, 1,558 of the 1,673 changed nets had
  # wires before detailed routing, which the router kept as routed and then stopped on their pins
  # (DRT-1231). Their wires, and those of nets that took a diode, come off once more here.
  # The nets with a non-default rule (the clock trunk's three) are routed again in every round
  # too: kept, the router read them and wrote them back with the rule on their pin segments
  # (clk_trunk_0's Metal2 at the rx_clk pad, a short with the pad at sign-off), and reworked
  # clk_trunk_2 beside nearby changes into an open (trial 20's first sign-off run).
  set again 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
        || [$net getNonDefaultRule] ne "NULL"
        || ($::eco_reroute_macro_nets && [reaches_macro $net])} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
  }
  puts "eco round $round: wires of $again changed nets taken off again after antenna repair"

  # Fill and route in detail, repairing antennas
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  check_supply_pins
  set_thread_count $::route_thread_count
  # A stop of the router (DRT-1231, a pin without access point, is one that was met) drops the
  # round rather than the stage, so that the best database so far goes on.
  if {[catch {eco_route $build/eco_$round.drc.rpt} error]} {
    puts "eco round $round: detailed routing stopped: $error"
    set_thread_count $::thread_count
    return -1
  }
  set_thread_count $::thread_count
  check_antennas -report_file $build/eco_$round.antenna.rpt
  set markers [router_markers $build/eco_$round.drc.rpt]
  puts "eco round $round: router markers $markers"
  return $markers
}

# The routed database, with a scene for each mode at slow, typical and fast
# The transmit outputs stay out of hold repair, as after the tree, and out of setup repair too:
# with every corner in one session, the forwarded tx_clk takes the fast corner's latency against
# the slow corner's data, so that the output paths read -0.46 ns here on the trial of 6913c1a
# where the sign-off command, timing one corner at a time, read +2.69 ns. The setup repair of a
# later trial stopped on tx_data[1] at -0.55 ns. Those paths run through the pads' hold delays,
# which are dont_touch, so the change could not mend them in any case; sign-off judges them.
read_db $build/route.odb
foreach corner [dict keys $corner_cap_scale] {
  foreach lib [set ::${corner}_libs] {
    read_liberty $lib
  }
}
foreach mode $modes {
  set sdc $build/scratch_$mode.sdc
  set file [open $sdc w]
  puts $file "source $constraints_dir/$mode.sdc\nset_false_path -to \[get_ports {$transmit_data_ports}\]"
  close $file
  read_sdc -mode $mode $sdc
}
extract $build/route.odb $build/eco_0.spef
foreach mode $modes {
  foreach corner [dict keys $corner_cap_scale] {
    define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef $corner
  }
}
# New nets are estimated from the layers' parasitics until they are routed and extracted.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
# The change buffers with sg13g2_buf_4 and stronger: timed by wire load until extracted, the
# sg13g2_buf_1 and _2 cells that the first change put on the scan enable's tree and on the vote
# unit's row fanout came out at 1 to 1.9 ns of slew once routed (setup -1.76 ns at slow in func,
# -0.50 ns in shift, from -1.57 ns and +0.26 ns).
# Delay cells serve hold repair alone: with the weak buffers barred, repair_design took
# sg13g2_dlygate4sd3_1 as its smallest buffer for fanout, and the trial of 254fec7 read -5.94 ns
# of setup at slow through three of them in a row (2 ns each).
set eco_dont_use [concat $place_dont_use sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
set_dont_use $eco_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set block [ord::get_db_block]

file delete $build/eco.rpt
report_scenes $build/eco.rpt "routed, extracted, before the change"
report_clock_tree $build/eco.rpt "clock tree at slow, func, extracted, before the change"
set best_db $build/route.odb
set best [open_violations]
set best_setup [worst_setup]
puts "eco: $best open items on the routed database, worst setup slack $best_setup ns"

# The database in memory, with its extraction read: a dropped round leaves none
set memory_db $build/route.odb
set best_skew [clock_skew]
puts "eco: clock skew at slow [format %.3f $best_skew] ns on the routed database"
set kinds [concat [lrepeat $eco_rounds full] [lrepeat $eco_upsize upsize] [lrepeat $eco_polish polish] \
             [lrepeat $eco_skew skew]]
for {set round 1} {$round <= [llength $kinds]} {incr round} {
  set kind [lindex $kinds [expr {$round - 1}]]
  # Repair rounds stop once nothing is open; a skew round runs while the skew is over its target
  if {$kind ne "skew" && $best == 0} {
    continue
  }
  if {$kind eq "skew" && $best_skew <= $eco_skew_target} {
    break
  }
  if {$kind ne "full"} {
    # An upsizing, polish or skew round starts from the kept database alone
    if {$memory_db ne $best_db} {
      puts "eco: no $kind round, since the database in memory is not the kept one"
      break
    }
  }
  set memory_db {}
  puts "eco round $round: $kind"
  set markers [eco_round $round $kind]
  if {$markers != 0} {
    puts "eco round $round: the router left $markers markers (-1: it stopped), so the round is dropped"
    break
  }
  write_db $build/eco_$round.odb
  set memory_db $build/eco_$round.odb
  extract $build/eco_$round.odb $build/eco_$round.spef
  report_scenes $build/eco.rpt "after round $round"
  report_clock_tree $build/eco.rpt "clock tree at slow, func, extracted, after round $round"
  set remaining [open_violations]
  set setup [worst_setup]
  set antennas [check_antennas]
  set skew [clock_skew]
  puts "eco round $round: $remaining open items, worst setup slack $setup ns, $antennas antenna nets, clock skew [format %.3f $skew] ns"
  # A round is kept only if it leaves fewer open items, no worse setup and no antenna miss: the
  # trial of 254fec7 kept a second round by its count of items alone, at -5.94 ns of setup.
  # A skew round must also lower the skew.
  # Setup that stays met counts as no worse: the stage dropped the polish round of the trial of
  # 87f1ad4 (1 open item against 7, setup +0.05 ns against +0.11 ns) by the old form of the rule.
  if {$remaining <= $best && $setup >= min($best_setup - 0.01, 0.0) && $antennas == 0
      && ($kind ne "skew" || $skew < $best_skew)} {
    set best $remaining
    set best_setup $setup
    set best_skew $skew
    set best_db $build/eco_$round.odb
  }
}

# The chosen database is copied, not written again
case_analysis unset
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.drv.rpt
case_analysis set
file copy -force $best_db $build/final_eco.odb
puts "eco: final_eco.odb is [file tail $best_db] with $best open items"
