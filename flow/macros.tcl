# window and gap-list macros
set window_macros {}
set gap_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {window_ram_w([01])_l([0-3])} $name -> window lane]} {
      error "macros: cannot tell window and lane of $name"
    }
    lappend window_macros [list $window $lane $name]
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp {gap_ram_([01])} $name -> list_index]} {
      error "macros: cannot tell the gap list of $name"
    }
    lappend gap_macros [list $list_index $name]
  }
}
if {[llength $window_macros] != 8 || [llength $gap_macros] != 2} {
  error "macros: found [llength $window_macros] window and [llength $gap_macros] gap-list macros, expected 8 and 2"
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# window store: four lane pairs stacked
# Window 0 is mirrored so that its pins face the lane channel, and window 1 faces it unmirrored.
set ram_master [[ord::get_db] findMaster fakeram7_128x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set pair_width [expr {2 * $ram_width + $lane_channel}]
set band_left [expr {$die_width * [lindex $window_band 0]}]
set band_right [expr {$die_width * [lindex $window_band 1]}]
set pair_x [snap [expr {($band_left + $band_right - $pair_width) / 2}] $core_margin $site_width]
set stack_height [expr {4 * $ram_height + 3 * $lane_pair_gap}]
set stack_y [snap [expr {$core_margin + ($core_height - $stack_height) / 2}] $core_margin $row_height]
puts [format "macros: lane pairs %.2f um wide from x %.3f, stack %.2f um tall from y %.3f" $pair_width $pair_x $stack_height $stack_y]

foreach macro $window_macros {
  lassign $macro window lane name
  set y [snap [expr {$stack_y + $lane * ($ram_height + $lane_pair_gap)}] $core_margin $row_height]
  if {$window == 0} {
    place_macro -macro_name $name -location [list $pair_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $ram_width + $lane_channel}] $y] -orientation R0
  }
}

# gap lists under the keep-out
# Both are mirrored so that their pins face east, toward the packer, and the first has a
# channel on its pin side as the lane pairs do.
set gap_master [[ord::get_db] findMaster fakeregfile_64x64]
set gap_width [expr {double([$gap_master getWidth]) / $dbu}]
set gap_height [expr {double([$gap_master getHeight]) / $dbu}]
set gap_y [expr {$core_margin + floor(($keepout_y - $gap_height - $core_margin) / $row_height) * $row_height}]
foreach macro $gap_macros {
  lassign $macro list_index name
  set x [expr {$keepout_x + $list_index * ($gap_width + $lane_channel)}]
  place_macro -macro_name $name -location [list $x $gap_y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-4s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
