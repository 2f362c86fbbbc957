# Clock tree insertion delay, skew and slew

source flow/settings.tcl
set build_dir build/checks/clock
file mkdir $build_dir
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/final.odb"}]
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "slow typical fast"}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift bist"}]
set latency_limit 3.5
set skew_limit 0.6
set shown 5
set parent [expr {[llength $corners] > 1 || [llength $modes] > 1}]
if {$parent} {
  file delete $build_dir/summary.txt
}

if {![file exists $database]} {
  puts "clock_report: FAIL, no database $database"
  exit 1
}

# Run one child session for each corner and mode
# The timer keeps every constraint that it has read, so each mode needs a session of its own.
if {$parent} {
  set failures 0
  set table [open $build_dir/summary.txt w]
  puts $table [format "%-8s %-6s %8s %8s %8s %8s %8s  %s" corner mode sinks latest earliest skew slew result]
  foreach corner $corners {
    foreach mode $modes {
      puts "clock_report: $corner corner, $mode mode"
      set log $build_dir/${corner}_$mode.log
      set ::env(CLOCK_CORNERS) $corner
      set ::env(CLOCK_MODES) $mode
      set status [catch {exec openroad -no_splash -exit -threads $thread_count [info script] > $log 2>@1}]
      set result {}
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        if {[string match "clock_report: result *" $line]} {
          set result [lrange $line 2 end]
        }
      }
      close $channel
      if {[llength $result] != 8} {
        puts "clock_report: FAIL, $corner $mode gave no result, see $log"
        puts $table [format "%-8s %-6s %s" $corner $mode "no result (see $log)"]
        incr failures
        continue
      }
      puts "  [lrange $result 2 end]"
      puts $table [format "%-8s %-6s %8s %8s %8s %8s %8s  %s" {*}$result]
      if {$status != 0 || [lindex $result end] ne "PASS"} {
        incr failures
      }
    }
  }
  close $table
  puts [exec cat $build_dir/summary.txt]
  if {$failures > 0} {
    puts "clock_report: FAIL in $failures of [expr {[llength $corners] * [llength $modes]}] runs"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

# Pick the corner's Liberty from the slow set in the flow settings
set corner [lindex $corners 0]
set mode [lindex $modes 0]
set corner_names {
  slow {}
  typical {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C}
  fast {sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_fast_1p32V_3p6V_m40C
        sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  puts "clock_report: FAIL, unknown corner $corner"
  exit 1
}
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
foreach file [list $sdc_file {*}[lmap lib $slow_libs {string map [dict get $corner_names $corner] $lib}]] {
  if {![file exists $file]} {
    puts "clock_report: FAIL, missing $file"
    exit 1
  }
}

# Load the design at this corner
read_db $database
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_names $corner] $lib]
}
source $platform_dir/setRC.tcl

# Record a clock-path transition limit while the constraints are read
set clock_slew_limit {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -inline -all -regexp $args {^[0-9.]+$}] 0]
    if {$::clock_slew_limit eq {} || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  set_max_transition_sdc {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Measure nominal insertion delay, without the on-chip variation derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Take extracted parasitics from a SPEF, from the routed wires, or else estimate them from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
# A %c in CLOCK_SPEF stands for the corner, whose view carries its own capacitance scale.
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string map [list %c $corner] $::env(CLOCK_SPEF)]
  if {![file exists $spef]} {
    puts "clock_report: FAIL, no SPEF $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $database, $corner corner, $mode mode, parasitics $parasitics"

# Collect register and macro clock pins on rx_clk
set clock [get_clocks rx_clk]
set half_period [sta::time_sta_ui [lindex [$clock waveform] 1]]
set sinks [all_registers -clock rx_clk -clock_pins -edge_triggered]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength $sinks] == 0} {
  puts "clock_report: FAIL, rx_clk reaches no register"
  exit 1
}

# Trace the latest rising arrival at each sink back to its source edge
set sink_pins {}
foreach pin $sinks {
  dict set sink_pins [get_full_name $pin] $pin
}
set latencies {}
set tree_pins {}
set unreached {}
dict for {name pin} $sink_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {rx_clk (\^|v) \(clock prop\)} [$path tag] -> edge]} {
    lappend unreached $name
    continue
  }
  set source_time [expr {$edge eq "^" ? 0.0 : $half_period}]
  set latency [expr {[sta::time_sta_ui [$path arrival]] - $source_time}]
  lappend latencies [list $latency $name]
  foreach tree_pin [$path pins] {
    dict set tree_pins [get_full_name $tree_pin] $tree_pin
  }
}
if {[llength $unreached] > 0} {
  puts "clock_report: [llength $unreached] clock pins with no arrival from rx_clk, first [lindex $unreached 0]"
}

# Insertion delay and skew
set sorted [lsort -real -index 0 $latencies]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]
set skew [expr {$latest - $earliest}]
puts "insertion delay over [llength $latencies] sinks: [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f $skew] ns"
puts "latest sinks"
foreach item [lrange [lreverse $sorted] 0 [expr {$shown - 1}]] {
  puts [format "  %7.3f ns  %s" {*}$item]
}
puts "earliest sinks"
foreach item [lrange $sorted 0 [expr {$shown - 1}]] {
  puts [format "  %7.3f ns  %s" {*}$item]
}

# Slew at every pin of the tree, from the pad to the clock pins
set slews {}
dict for {name pin} $tree_pins {
  lappend slews [list [get_property $pin slew_max] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_slew [lindex $slews 0 0]
puts "slew over [llength $slews] tree pins, worst [format %.3f $worst_slew] ns"
foreach item [lrange $slews 0 [expr {$shown - 1}]] {
  puts [format "  %7.3f ns  %s" {*}$item]
}

# Judge against the limits
set failures 0
if {[llength $unreached] > 0} {
  incr failures
}
if {$latest > $latency_limit} {
  puts "FAIL: insertion delay [format %.3f $latest] ns is over $latency_limit ns"
  incr failures
}
if {$skew > $skew_limit} {
  puts "FAIL: skew [format %.3f $skew] ns is over $skew_limit ns"
  incr failures
}
if {$clock_slew_limit eq {}} {
  puts "no clock-path transition limit in $sdc_file, slew not judged"
  set slew_field [format %.3f $worst_slew]
} else {
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $clock_slew_limit} {
      incr over
    }
  }
  if {$over > 0} {
    puts "FAIL: $over tree pins over the clock-path transition limit of $clock_slew_limit ns"
    incr failures
  }
  set slew_field [format %.3f/%s $worst_slew $clock_slew_limit]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clock_report: result $corner $mode [llength $latencies] [format %.3f $latest] [format %.3f $earliest] [format %.3f $skew] $slew_field $verdict"
exit [expr {$failures ? 1 : 0}]
