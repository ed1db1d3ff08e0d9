source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "spare cost: FAIL: $message"
  exit 1
}

set report_file $::env(SPARE_COST_REPORT)
set reach [expr {[info exists spare_reach] ? $spare_reach : 25.0}]
set trials 24

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $results_dir/6_final.spef
read_spef -corner ff $results_dir/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# unused spare NAND2 gates, by cluster
# SPARE_COST_PREFIX names other spares, which the test uses to give a database without any.
set prefix [expr {[info exists spare_prefix] ? $spare_prefix : "spare_"}]
if {[info exists ::env(SPARE_COST_PREFIX)]} {
  set prefix $::env(SPARE_COST_PREFIX)
}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}(\\d+)_nand2_0\$" [$inst getName] -> cluster]} {
    continue
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  dict set spares $cluster $inst
}
if {[dict size $spares] == 0} {
  fail "no unused spare NAND2 in $results_dir/6_final.odb"
}

# clk endpoints at SS on the extracted wires
set endpoints {}
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -to [get_clocks clk]] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $name -> flop]} {
    continue
  }
  dict set endpoints $name [list $flop [expr {[get_property $path slack]}]]
}
if {[dict size $endpoints] == 0} {
  fail "no clk data endpoint at SS"
}

# trials
# The farthest spare NAND2 within the reach is put in front of the D pin of a clk flop, its
# other input kept on its tie. The wires of both sides are estimated from
# placement, before and after, so that the difference is the cost of the gate and its detour.
estimate_parasitics -placement
set sorted [lsort -real -index 1 -stride 2 [concat {*}[dict map {name entry} $endpoints {lindex $entry 1}]]]
set step [expr {max(1, [llength $sorted] / 2 / $trials)}]
set costs {}
set lines {}
for {set index 0} {$index < [llength $sorted] / 2 && [llength $costs] < $trials} {incr index $step} {
  set pin_name [lindex $sorted [expr {2 * $index}]]
  set flop [lindex [dict get $endpoints $pin_name] 0]
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    continue
  }
  set place [center $inst]
  set best ""
  dict for {cluster spare} $spares {
    set span [distance $place [center $spare]]
    if {$span <= $reach && ($best eq "" || $span > $best_span)} {
      set best $spare
      set best_span $span
    }
  }
  if {$best eq ""} {
    continue
  }
  set span [distance $place [center $best]]
  set data [$inst findITerm D]
  set net [$data getNet]
  set input [$best findITerm A]
  set tie [$input getNet]
  set before [get_property [get_pins $pin_name] slack_max]
  # spares held against repair are let go for the trial
  set held {}
  foreach object [list $best $tie] {
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  $data disconnect
  $input disconnect
  $input connect $net
  set detour [odb::dbNet_create $block spare_cost_trial]
  [$best findITerm Y] connect $detour
  $data connect $detour
  estimate_parasitics -placement
  set after [get_property [get_pins $pin_name] slack_max]
  $data disconnect
  [$best findITerm Y] disconnect
  odb::dbNet_destroy $detour
  $input disconnect
  $input connect $tie
  $data connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  estimate_parasitics -placement
  set cost [expr {$before - $after}]
  lappend costs $cost
  lappend lines [format "trial %-60s %-18s %6.1f um %6.1f ps" $flop [$best getName] $span $cost]
}
if {[llength $costs] < $trials / 2} {
  fail "only [llength $costs] trials ran"
}
set mean [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}]
set worst [tcl::mathfunc::max {*}$costs]

# clk endpoints that cannot take a spare
set tight {}
dict for {name entry} $endpoints {
  lassign $entry flop slack
  if {$slack < $worst} {
    regsub {(\\?\[[0-9]+\\?\])+} [regsub {\$.*$} $flop ""] {[*]} group
    dict incr tight $group
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $tight]]

set report [open $report_file w]
puts $report [format "spare cost: %d trials with the farthest spare within %.0f um, mean %.1f ps, worst %.1f ps at SS" \
  [llength $costs] $reach $mean $worst]
puts $report [format "spare cost: %d of %d clk endpoints (%.2f%%) have less setup slack than %.1f ps" \
  $count [dict size $endpoints] [expr {100.0 * $count / [dict size $endpoints]}] $worst]
foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $tight] {
  puts $report [format "tight %-60s %4d" $group $number]
}
puts $report [join $lines \n]
close $report
puts [exec head -n 2 $report_file]
