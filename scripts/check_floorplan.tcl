source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/3_place.def"}]
set record_file [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$results_dir/2_floorplan.txt"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc ok {mark message} {
  global failures
  if {$failures == $mark} {
    puts "ok: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlap {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach file [list $layout_def $record_file] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
set record [dict create]
set stream [open $record_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream
foreach key {synthesized_cell_area_um2 macro_area_um2 signal_layers clock_layers} {
  if {![dict exists $record $key]} {
    puts "FAIL: $record_file has no $key"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check: $layout_def"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set keepout_x [expr {$die_width * (1 - $keepout_width_share)}]
set keepout_y [expr {$die_height * (1 - $keepout_height_share)}]
set kx0 [expr {round($keepout_x * $dbu)}]
set ky0 [expr {round($keepout_y * $dbu)}]
set kx1 [$die xMax]
set ky1 [$die yMax]
set keepout_in_core [expr {([$core xMax] - max($kx0, [$core xMin])) * double([$core yMax] - max($ky0, [$core yMin])) / $dbu / $dbu}]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]

set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect) > 0.02} {
  fail [format "die aspect %.3f, not %.2f" $aspect $die_aspect]
} else {
  ok $failures [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
}

set spare_area [expr {[dict exists $record planned_spare_area_um2] ? [dict get $record planned_spare_area_um2] : 0.0}]
set start [expr {([dict get $record synthesized_cell_area_um2] + $spare_area + [dict get $record macro_area_um2]) / $free_area}]
if {abs($start - $start_utilization) > 0.01} {
  fail [format "start utilization %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
} else {
  ok $failures [format "start utilization %.1f%% (synthesized cells and macros over the core less the keep-out)" [expr {100 * $start}]]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check: placed utilization %.1f%% (%.1f um2 of cells, taps and macros)" [expr {100 * $placed_area / $free_area}] $placed_area]

# keep-out
set mark $failures
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set hard 1
  }
}
if {!$hard} {
  fail "keep-out has no hard placement blockage"
}
foreach layer $keepout_route_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out has no routing blockage on $layer"
  }
}
foreach row [$block getRows] {
  if {[overlap [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    fail "row [$row getName] enters the keep-out"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    incr intruders
    if {$intruders <= 5} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more instances lie in the keep-out"
}
ok $mark [format "keep-out from (%.3f, %.3f) to the northeast corner checked" $keepout_x $keepout_y]

# pin sides
set mark $failures
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set sides [pin_side $bterm]
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$sides ne $wanted} {
    fail "pin $name is on the [expr {$sides eq {} ? {no} : [join $sides {, }]}] edge, not $wanted"
    continue
  }
  if {$wanted eq "east"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] > $ky0 && [[$box getTechLayer] getRoutingLevel] < 5} {
          fail "pin $name is on the east edge above the keep-out's south side on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  incr pins_checked
}
ok $mark "$pins_checked pin sides checked"

# macros and their pin sides
set mark $failures
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count > $middle ? "east" : "west"}]
}

set windows [dict create]
set gap_lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $window_macro && [regexp {window_ram_w([01])_l([0-3])} [$inst getName] -> window lane]} {
    dict set windows $lane $window $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend gap_lists $inst
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $windows $lane 0] || ![dict exists $windows $lane 1]} {
    fail "lane $lane lacks a window macro"
    continue
  }
  set west [dict get $windows $lane 0]
  set east [dict get $windows $lane 1]
  if {[macro_pin_side $west] ne "east"} {
    fail "[$west getName] has its pins on the [macro_pin_side $west], not toward the lane channel"
  }
  if {[macro_pin_side $east] ne "west"} {
    fail "[$east getName] has its pins on the [macro_pin_side $east], not toward the lane channel"
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 5.0 || $channel > 15.0 || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    fail [format "lane %d pair is not side by side with a channel of about %.0f um (%.2f um)" $lane $lane_channel $channel]
  }
}
# The derivative's store starts at the west band's edge, in two columns of two lane pairs.
if {$memory eq "rf" && [dict size $windows] == 4} {
  set store_left [tcl::mathfunc::min {*}[lmap lane {0 1 2 3} {microns [[[dict get $windows $lane 0] getBBox] xMin]}]]
  set band_edge [expr {$die_width * $window_band_left}]
  if {abs($store_left - $band_edge) > 0.5} {
    fail [format "window store starts at x %.3f um, not at the west band's edge %.3f um" $store_left $band_edge]
  } else {
    ok $failures [format "window store starts at x %.3f um, the west band's edge (%.0f%% of the width)" $store_left [expr {100 * $window_band_left}]]
  }
  foreach lanes $window_columns {
    set column_x [lmap lane $lanes {[[dict get $windows $lane 0] getBBox] xMin}]
    if {[llength [lsort -unique $column_x]] != 1} {
      fail "lanes $lanes are not in one column"
    }
  }
}
if {[llength $gap_lists] != 2} {
  fail "[llength $gap_lists] gap-list macros, not 2"
}
foreach inst $gap_lists {
  set box [$inst getBBox]
  set against_south [expr {abs([$box yMax] - $ky0) <= 2 * $dbu && [$box xMax] > $kx0}]
  set against_west [expr {abs([$box xMax] - $kx0) <= 2 * $dbu && [$box yMax] > $ky0}]
  if {!$against_south && !$against_west} {
    fail "[$inst getName] is not against the keep-out's south or west edge"
  }
  if {[macro_pin_side $inst] ne "east"} {
    fail "[$inst getName] has its pins on the [macro_pin_side $inst], not toward the packer"
  }
}
ok $mark "[dict size $windows] lane pairs and [llength $gap_lists] gap-list macros checked"

# scan chains
set mark $failures
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops have no scan, such as [lindex $plain_flops 0]"
}

# Repair may have put buffers or inverters on a link, so each link is followed through them.
proc link_ends {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set lengths {}
set on_chain 0
for {set chain 0} {$chain < 64} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    break
  }
  set net [$scan_in getNet]
  set length 0
  set end ""
  while {$length <= $scan_flops} {
    lassign [link_ends $net] inputs ports
    if {[llength $inputs] + [llength $ports] != 1} {
      set end "[llength $inputs] scan inputs and [llength $ports] ports"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    incr length
    set net [[[lindex $inputs 0] getInst] findITerm QN]
    set net [$net getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
  }
  lappend lengths $length
  incr on_chain $length
}
set chains [llength $lengths]
if {$chains != $scan_chains} {
  fail "$chains scan chains, not $scan_chains"
}
if {$chains > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops differ by more than one"
}
if {$on_chain != $scan_flops} {
  fail "[expr {$scan_flops - $on_chain}] flops are on no chain"
}
ok $mark "$chains chains of [lsort -unique -integer $lengths] flops hold $on_chain of $scan_flops scan flops"

# scan enable tree
set mark $failures
# Every SE pin must hang on scan_en through buffers and inverters alone, with an even number
# of inversions, and no net of the tree may drive more than the fanout limit.
set enable_pins 0
set worst_fanout 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {$net eq "NULL"} {
    fail "scan_en drives nothing"
    break
  }
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        fail "SE of [$inst getName] sees scan_en inverted"
      }
      incr enable_pins
    } elseif {[regexp {^(BUF|INV|CKINVDC)} $master]} {
      set output [$inst findITerm Y]
      lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINVDC)} $master]}]]
    } else {
      fail "scan_en reaches [$inst getName] ($master) through its [[$iterm getMTerm] getName] pin"
    }
  }
}
if {$worst_fanout > $max_fanout} {
  fail "a net of the scan_en tree drives $worst_fanout pins, over $max_fanout"
}
ok $mark "scan_en reaches $enable_pins SE pins, at most $worst_fanout on a net"

# taps along the wells
set mark $failures
# A cell's lower well is shared with the row below and its upper well with the row above,
# so a tap in its own row or in the row on that side serves it.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {row xs} $taps_by_row {
  dict set taps_by_row $row [lsort -integer $xs]
}
proc nearest_tap {row x} {
  global taps_by_row
  if {![dict exists $taps_by_row $row]} {
    return 1e12
  }
  set xs [dict get $taps_by_row $row]
  set index [lsearch -bisect -integer $xs $x]
  set best 1e12
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $xs]} {
      set best [expr {min($best, abs([lindex $xs $candidate] - $x))}]
    }
  }
  return $best
}
set row_step [expr {round($row_height * $dbu)}]
set reach [expr {round($tap_reach * $dbu)}]
set far_cells 0
set checked_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [$box yMin]
  set own [nearest_tap $row $x]
  set lower [expr {min($own, [nearest_tap [expr {$row - $row_step}] $x])}]
  set upper [expr {min($own, [nearest_tap [expr {$row + $row_step}] $x])}]
  incr checked_cells
  if {max($lower, $upper) > $reach} {
    incr far_cells
    if {$far_cells <= 5} {
      fail [format "cell %s at (%.2f, %.2f) is %.1f um from a tap along a well" [$inst getName] [microns $x] [microns $row] [microns [expr {max($lower, $upper)}]]]
    }
  }
}
if {$far_cells > 5} {
  fail "[expr {$far_cells - 5}] more cells are beyond $tap_reach um of a tap"
}
ok $mark "$checked_cells cells checked against taps within $tap_reach um along both wells"

# routing layers
foreach {kind layers} [list signal [dict get $record signal_layers] clock [dict get $record clock_layers]] {
  if {![regexp {^M(\d)-M(\d)$} $layers -> bottom top] || $bottom < 1 || $top > 7} {
    fail "$kind layers $layers are not within M1 to M7"
  } else {
    ok $failures "$kind layers $layers"
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$supply pins are on [expr {$layers eq {} ? {no layer} : [lsort -unique $layers]}], not M9 alone"
  }
}

if {$failures > 0} {
  puts "check: FAIL, $failures misses"
  exit 1
}
puts "check: PASS"
exit 0
