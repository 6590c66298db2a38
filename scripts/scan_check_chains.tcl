# Scan chains of a layout against the scan description and the chain targets

set group_count 4
set chains_per_group 8
set length_spread_limit_pct 2.0
# First stage of the two-flop synchronizer (register stage of flc_sync)
set first_stage_pattern {\.stage(\[[0-9]+\])?(\$.*)?$}

proc fail {message} {
  puts "scan_check_chains: $message"
  puts "FAIL"
  exit 1
}

foreach variable {SCAN_LEF SCAN_LIBERTY SCAN_DEF SCAN_SDC SCAN_CHAINS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach path [concat $::env(SCAN_LEF) $::env(SCAN_LIBERTY) $::env(SCAN_DEF) $::env(SCAN_SDC) $::env(SCAN_CHAINS)] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

# Layout in shift mode
set_thread_count 4
foreach path $::env(SCAN_LEF) {
  read_lef $path
}
foreach path $::env(SCAN_LIBERTY) {
  read_liberty $path
}
read_def $::env(SCAN_DEF)
read_sdc $::env(SCAN_SDC)
set block [ord::get_db_block]

# Description
set chain_info [dict create]
set chain_flops [dict create]
set stream [open $::env(SCAN_CHAINS)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "chain" && [llength $words] == 8} {
    lassign $words - chain group clock scan_in scan_out length output_inverted
    dict set chain_info $chain [list $group $clock $scan_in $scan_out $length $output_inverted]
  } elseif {[lindex $words 0] eq "flop" && [llength $words] == 5} {
    lassign $words - chain position name inverted
    dict lappend chain_flops $chain [list $position $name $inverted]
  } else {
    close $stream
    fail "$::env(SCAN_CHAINS):$line_number: line not understood"
  }
}
close $stream

# Instances by their plain names
set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# Shift clocks at every scan flop
set flop_clocks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set name [string range [get_full_name $pin] 0 end-4]
  if {[dict exists $flop_by_name $name]} {
    set clock_names {}
    foreach clock_object [get_property $pin clocks] {
      lappend clock_names [get_name $clock_object]
    }
    dict set flop_clocks $name [lsort $clock_names]
  }
}
if {[dict size $flop_clocks] != [dict size $flop_by_name]} {
  fail "found the clock pins of [dict size $flop_clocks] of [dict size $flop_by_name] scan flops"
}

set errors {}
proc problem {message} {
  lappend ::errors $message
}

# Follow a net through buffers and inverters to the scan inputs and scan
# outputs it reaches, counting inversions on the way. Functional loads are
# left out.
proc reached {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $pin_name eq "SI"} {
      lappend found [list flop [string map {\\ {}} [$inst getName]] $parity]
    } elseif {[regexp {^(BUF|HB)} $master_name] || [regexp {^INV} $master_name]} {
      set step [expr {[string match INV* $master_name] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {($parity + $step) % 2}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  return $found
}

# Count and groups
set chain_count [dict size $chain_info]
if {$chain_count != $group_count * $chains_per_group} {
  problem "$chain_count chains, not [expr {$group_count * $chains_per_group}]"
}
set per_group [dict create]
dict for {chain info} $chain_info {
  lassign $info group clock
  if {$group != $chain / $chains_per_group || $clock ne "shift_clk$group"} {
    problem "chain $chain is in group $group on $clock, not group [expr {$chain / $chains_per_group}]"
  }
  dict incr per_group $group
}

# Every flop on exactly one chain, clocked by its group's shift clock
set seen [dict create]
set lengths {}
dict for {chain info} $chain_info {
  lassign $info group clock scan_in scan_out length output_inverted
  if {![dict exists $chain_flops $chain]} {
    problem "chain $chain has no flops"
    continue
  }
  set flops [lsort -integer -index 0 [dict get $chain_flops $chain]]
  if {[llength $flops] != $length} {
    problem "chain $chain lists [llength $flops] flops for a length of $length"
  }
  lappend lengths [llength $flops]
  if {[regexp $first_stage_pattern [lindex $flops end 1]]} {
    problem "chain $chain ends on the synchronizer stage [lindex $flops end 1]"
  }
  set position 0
  foreach flop $flops {
    lassign $flop listed_position name inverted
    if {$listed_position != $position} {
      problem "chain $chain: position $listed_position where $position was due"
    }
    incr position
    if {![dict exists $flop_by_name $name]} {
      problem "chain $chain: no scan flop $name in the layout"
      continue
    }
    if {[dict exists $seen $name]} {
      problem "$name is on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    set clock_names [dict get $flop_clocks $name]
    if {$clock_names ne [list $clock]} {
      problem "chain $chain: $name is clocked by {$clock_names} in shift mode, not $clock"
    }
  }
}
set unchained [expr {[dict size $flop_by_name] - [dict size $seen]}]
if {$unchained > 0} {
  set names {}
  dict for {name inst} $flop_by_name {
    if {![dict exists $seen $name] && [llength $names] < 5} {
      lappend names $name
    }
  }
  problem "$unchained scan flops are on no chain, such as $names"
}

# Connections and inversions
dict for {chain info} $chain_info {
  lassign $info group clock scan_in scan_out length output_inverted
  if {![dict exists $chain_flops $chain]} {
    continue
  }
  set flops [lsort -integer -index 0 [dict get $chain_flops $chain]]
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    problem "chain $chain: no net on $scan_in"
    continue
  }
  set net [$port getNet]
  set parity 0
  foreach flop $flops {
    lassign $flop position name inverted
    set targets [reached $net $parity]
    if {[llength $targets] != 1 || [lrange [lindex $targets 0] 0 1] ne [list flop $name]} {
      problem "chain $chain position $position: the previous stage reaches {$targets}, not $name"
      break
    }
    set parity [lindex $targets 0 2]
    if {$parity != $inverted} {
      problem "chain $chain position $position: $name is listed with inversion $inverted, the layout gives $parity"
    }
    set inst [dict get $flop_by_name $name]
    set net [[$inst findITerm QN] getNet]
    set parity [expr {($parity + 1) % 2}]
    if {$net eq "NULL"} {
      problem "chain $chain: $name drives nothing"
      break
    }
  }
  if {$position == [llength $flops] - 1 && $net ne "NULL"} {
    set targets [reached $net $parity]
    if {[list port $scan_out $output_inverted] ni $targets} {
      problem "chain $chain: the last flop reaches {$targets}, not $scan_out with inversion $output_inverted"
    }
  }
}

# Figures
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread_pct [expr {100.0 * ($longest - $shortest) / $shortest}]
puts "scan_check_chains: $chain_count chains, flops [dict size $seen] of [dict size $flop_by_name]"
puts -nonewline "scan_check_chains: chains per group"
for {set g 0} {$g < $group_count} {incr g} {
  puts -nonewline " [expr {[dict exists $per_group $g] ? [dict get $per_group $g] : 0}]"
}
puts ""
puts [format "scan_check_chains: lengths %d to %d, spread %.2f%% (limit %.1f%%)" \
        $shortest $longest $spread_pct $length_spread_limit_pct]
if {$spread_pct > $length_spread_limit_pct} {
  problem [format "length spread %.2f%% over %.1f%%" $spread_pct $length_spread_limit_pct]
}
foreach message [lrange $errors 0 29] {
  puts "scan_check_chains: $message"
}
if {[llength $errors] > 0} {
  puts "scan_check_chains: [llength $errors] problems"
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
