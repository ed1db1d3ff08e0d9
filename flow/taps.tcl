# rows around macros
cut_rows -endcap_master $tap_master -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Row pieces narrower than row_piece_min_width are removed. In the derivative these are the
# slivers between the backs of the window columns, which would each need taps and hold a
# few cells, and which no spare cluster fits in.
if {[info exists row_piece_min_width]} {
  set narrow_rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] dx] < round($row_piece_min_width * $dbu)} {
      odb::dbRow_destroy $row
      incr narrow_rows
    }
  }
  puts [format "taps: %d row pieces narrower than %.1f um removed" $narrow_rows $row_piece_min_width]
}

# taps in the open rows
place_tapcells -master $tap_master -distance $tap_distance

# taps in the lane channels
# The tap command places its taps in columns, which miss many of the short row pieces
# beside the macros. Every row piece without a tap gets one at each end and at the tap
# distance between them.
set tap_cell [[ord::get_db] findMaster $tap_master]
set taps_in_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps_in_rows [$inst getBBox]
  }
}
set channel_taps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set covered 0
  foreach tap $taps_in_rows {
    if {[$tap yMin] == [$row_box yMin] && [$tap xMin] >= [$row_box xMin] && [$tap xMax] <= [$row_box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set left [$row_box xMin]
  set right [expr {[$row_box xMax] - [$tap_cell getWidth]}]
  set step [expr {round($tap_distance * $dbu / [$tap_cell getWidth]) * [$tap_cell getWidth]}]
  set places {}
  for {set x $left} {$x < $right} {incr x $step} {
    lappend places $x
  }
  lappend places $right
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_cell "TAP_channel_$channel_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus LOCKED
    incr channel_taps
  }
}
puts "taps: $channel_taps placed in row pieces that the tap command left bare"
