# window and gap-list files
set window_macros {}
set gap_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $window_macro} {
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
  error "macros: found [llength $window_macros] window and [llength $gap_macros] gap-list files, expected 8 and 2"
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# window store: two columns of two lane pairs
# The store starts at the west band's edge and grows east. Window 0 is mirrored so that its
# pins face the lane channel, and window 1 faces it unmirrored.
set file_master [[ord::get_db] findMaster $window_macro]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set pair_width [expr {2 * $file_width + $lane_channel}]
set column_height [expr {2 * $file_height + $lane_pair_gap}]
set store_x [snap [expr {$die_width * $window_band_left}] $core_margin $site_width]
set stack_y [snap [expr {$core_margin + ($core_height - $column_height) / 2}] $core_margin $row_height]
puts [format "macros: two columns of lane pairs %.2f um wide, %.2f um apart, from x %.3f; columns %.2f um tall from y %.3f" \
  $pair_width $window_column_gap $store_x $column_height $stack_y]

# The east column starts a whole number of column steps east of the west one, so that the
# files of both columns meet the M5 tracks alike. Off that step the router could reach the
# pins of the east column's window-1 files only across their supply stripes.
set column_offset [expr {ceil(($pair_width + $window_column_gap) / $window_column_step - 1e-9) * $window_column_step}]
set lane_places {}
foreach lanes $window_columns column {0 1} {
  set pair_x [expr {$store_x + $column * $column_offset}]
  foreach lane $lanes position {0 1} {
    set y [snap [expr {$stack_y + $position * ($file_height + $lane_pair_gap)}] $core_margin $row_height]
    dict set lane_places $lane [list $pair_x $y]
  }
}
foreach macro $window_macros {
  lassign $macro window lane name
  lassign [dict get $lane_places $lane] pair_x y
  if {$window == 0} {
    place_macro -macro_name $name -location [list $pair_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $file_width + $lane_channel}] $y] -orientation R0
  }
}
puts [format "macros: store from x %.3f to %.3f, %.1f%% to %.1f%% of the width, columns %.3f um apart" $store_x \
  [expr {$store_x + $column_offset + $pair_width}] [expr {100 * $store_x / $die_width}] \
  [expr {100 * ($store_x + $column_offset + $pair_width) / $die_width}] [expr {$column_offset - $pair_width}]]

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
