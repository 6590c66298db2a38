# Shift clock stagger at every scan flop, one corner a run

set group_count 4
set stagger_ps 1250.0
set tolerance_ps 100.0
set shift_period_ps 5000.0

proc fail {message} {
  puts "scan_stagger: $message"
  puts "FAIL"
  exit 1
}

foreach variable {SCAN_CORNER SCAN_LEF SCAN_LIBERTY SCAN_DEF SCAN_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set parasitics {}
foreach variable {SCAN_SPEF SCAN_SET_RC} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set parasitics $variable
    break
  }
}
if {$parasitics eq ""} {
  fail "neither SCAN_SPEF nor SCAN_SET_RC is set"
}
foreach path [concat $::env(SCAN_LEF) $::env(SCAN_LIBERTY) $::env(SCAN_DEF) $::env(SCAN_SDC) $::env($parasitics)] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
set corner $::env(SCAN_CORNER)

# Layout in shift mode with its tree
set_thread_count 4
foreach path $::env(SCAN_LEF) {
  read_lef $path
}
foreach path $::env(SCAN_LIBERTY) {
  read_liberty $path
}
read_def $::env(SCAN_DEF)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Open the clock gates' test enables
# With SE held at 1 a clock gate passes no rising edge in this timer, so its
# flops would have no rising arrival. SE is set to 0 at each gate instead,
# which leaves ENA to pass the clock, and the case analysis at the ports
# stays as the mode has it.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {[llength $gate_enables] > 0} {
  set_case_analysis 0 $gate_enables
}
if {$parasitics eq "SCAN_SPEF"} {
  read_spef $::env(SCAN_SPEF)
} else {
  source $::env(SCAN_SET_RC)
  estimate_parasitics -placement
}

# Time unit of the session
# Liberty sets the unit, so it is read off the shift period.
set clock [get_clocks -quiet shift_clk0]
if {[llength $clock] != 1} {
  fail "no clock shift_clk0"
}
set period [get_property $clock period]
if {abs($period - $shift_period_ps) < 0.01 * $shift_period_ps} {
  set to_ps 1.0
} elseif {abs($period * 1000.0 - $shift_period_ps) < 0.01 * $shift_period_ps} {
  set to_ps 1000.0
} else {
  fail "shift_clk0 has a period of $period, not 5 ns"
}

# Clock edge at every scan flop
# The edge is the late rising arrival at CLK, which includes the clock's own
# offset in the waveform, so groups compare directly.
set earliest [lrepeat $group_count {}]
set latest [lrepeat $group_count {}]
set flop_count 0
set problems {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set clock_names {}
  foreach clock_object [get_property $pin clocks] {
    lappend clock_names [get_name $clock_object]
  }
  if {[llength $clock_names] != 1 || ![regexp {^shift_clk([0-9]+)$} [lindex $clock_names 0] -> group]
      || $group >= $group_count} {
    lappend problems "[get_full_name $pin] is clocked by {$clock_names}"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend problems "[get_full_name $pin] has no arrival"
    continue
  }
  set arrival [expr {$arrival * $to_ps}]
  if {[lindex $earliest $group] eq "" || $arrival < [lindex $earliest $group 0]} {
    lset earliest $group [list $arrival [get_full_name $pin]]
  }
  if {[lindex $latest $group] eq "" || $arrival > [lindex $latest $group 0]} {
    lset latest $group [list $arrival [get_full_name $pin]]
  }
}
if {$flop_count == 0} {
  fail "no scan flop in the layout"
}
for {set g 0} {$g < $group_count} {incr g} {
  if {[lindex $earliest $g] eq ""} {
    lappend problems "no flop on shift_clk$g"
  }
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "scan_stagger: $problem"
  }
  fail "[llength $problems] flops without a single shift clock"
}

# Stagger between neighbouring groups
# Group 3 is followed by group 0 of the next shift cycle.
puts "scan_stagger: corner $corner, $flop_count flops"
set worst 0.0
for {set g 0} {$g < $group_count} {incr g} {
  set next [expr {($g + 1) % $group_count}]
  set wrap [expr {$next == 0 ? $shift_period_ps : 0.0}]
  set low [expr {[lindex $earliest $next 0] + $wrap - [lindex $latest $g 0]}]
  set high [expr {[lindex $latest $next 0] + $wrap - [lindex $earliest $g 0]}]
  set deviation [expr {max(abs($low - $stagger_ps), abs($high - $stagger_ps))}]
  set worst [expr {max($worst, $deviation)}]
  puts [format "scan_stagger: shift_clk%d to shift_clk%d: %.1f to %.1f ps, spread in group %d %.1f ps" \
          $g $next $low $high $g [expr {[lindex $latest $g 0] - [lindex $earliest $g 0]}]]
}
for {set g 0} {$g < $group_count} {incr g} {
  puts [format "scan_stagger: group %d earliest %.1f ps at %s, latest %.1f ps at %s" $g \
          [lindex $earliest $g 0] [lindex $earliest $g 1] [lindex $latest $g 0] [lindex $latest $g 1]]
}
puts [format "scan_stagger: worst distance from %.0f ps is %.1f ps (limit %.0f ps)" $stagger_ps $worst $tolerance_ps]
if {$worst > $tolerance_ps} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
