source [file join [file dirname [info script]] settings.tcl]

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $results_dir/1_synth.v
link_design $design_name
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die size from the starting utilization
# The usable core is the core less the part of the keep-out inside it, so the width is
# found by bisection on that area rather than from a closed form.
proc die_width_for {needed_area} {
  global die_aspect core_margin keepout_width_share keepout_height_share
  set low 10.0
  set high 2000.0
  while {$high - $low > 0.001} {
    set width [expr {($low + $high) / 2.0}]
    set height [expr {$width / $die_aspect}]
    set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
    set keepout [expr {($width * $keepout_width_share - $core_margin) * ($height * $keepout_height_share - $core_margin)}]
    if {$core - $keepout < $needed_area} {
      set low $width
    } else {
      set high $width
    }
  }
  return $high
}

# planned spare clusters count as standard cells
set spare_area 0.0
if {[info exists spare_cells]} {
  foreach {role master} $spare_cells {
    set spare_master [[ord::get_db] findMaster ${master}_ASAP7_75t_$spare_vt]
    set spare_area [expr {$spare_area + double([$spare_master getWidth]) * [$spare_master getHeight] / $dbu / $dbu}]
  }
  set spare_area [expr {$spare_area * $spare_planned_clusters}]
  puts [format "floorplan: %d planned spare clusters, %.1f um2" $spare_planned_clusters $spare_area]
}
set needed_area [expr {($cell_area + $spare_area + $macro_area) / $start_utilization}]
set high [die_width_for $needed_area]
set core_width [expr {ceil(($high - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($high / $die_aspect - 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, sum %.1f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: at %.0f%% the core less the keep-out must hold %.1f um2" [expr {100 * $start_utilization}] $needed_area]

# the same netlist with the single-port window macros, for comparison
if {$window_macro ne "fakeram7_128x64"} {
  set lef_file [open $platform_dir/lef/fakeram7_128x64.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef_file] -> ram_width ram_height
  close $lef_file
  set window_master [[ord::get_db] findMaster $window_macro]
  set window_area [expr {double([$window_master getWidth]) * [$window_master getHeight] / $dbu / $dbu}]
  set area_change [expr {8.0 * ($ram_width * $ram_height - $window_area)}]
  set single_port_width [die_width_for [expr {$needed_area + $area_change / $start_utilization}]]
  puts [format "floorplan: with fakeram7_128x64 in the window store the die would be %.3f x %.3f um, %.1f um2" \
    $single_port_width [expr {$single_port_width / $die_aspect}] [expr {$single_port_width * $single_port_width / $die_aspect}]]
}

# outline fixed at RTL freeze
if {[llength $frozen_die] == 2} {
  puts [format "floorplan: derived die %.3f x %.3f um, frozen die %.3f x %.3f um" $die_width $die_height {*}$frozen_die]
  lassign $frozen_die die_width die_height
}
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), core margin %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $core_margin]

set record [open $results_dir/2_floorplan.txt w]
puts $record "synthesized_cell_area_um2 [format %.3f $cell_area]"
puts $record "macro_area_um2 [format %.3f $macro_area]"
if {$spare_area > 0} {
  puts $record "planned_spare_area_um2 [format %.3f $spare_area]"
}
puts $record "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $record "signal_layers $signal_layers"
puts $record "clock_layers $clock_layers"
close $record

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# routing tracks
foreach layer {M1 M3} {
  make_tracks $layer -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# keep-out for the process monitors
# Its edges are snapped outward to the row and site grid, so no row is cut part way.
set keepout_x [expr {$core_margin + floor(($die_width * (1 - $keepout_width_share) - $core_margin) / $site_width) * $site_width}]
set keepout_y [expr {$core_margin + floor(($die_height * (1 - $keepout_height_share) - $core_margin) / $row_height) * $row_height}]
puts [format "floorplan: keep-out from (%.3f, %.3f) to the northeast corner, %.3f x %.3f um" \
  $keepout_x $keepout_y [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}]]
set kx [expr {round($keepout_x * $dbu)}]
set ky [expr {round($keepout_y * $dbu)}]
set dx [expr {round($die_width * $dbu)}]
set dy [expr {round($die_height * $dbu)}]

# Rows stop a margin short of the keep-out because its M3 and M4 obstructions would leave
# the rail on its edge without vias.
set row_stop_x [expr {$kx - round($keepout_row_margin * $dbu)}]
set row_stop_y [expr {$ky - round($keepout_row_margin * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_stop_y || [$box xMax] <= $row_stop_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_stop_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
}

odb::dbBlockage_create $block $kx $ky $dx $dy
set tech [ord::get_db_tech]
foreach layer $keepout_route_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx $ky $dx $dy
}

# floorplan steps
source $flow_dir/[dict get {ram macros.tcl rf macros_rf.tcl} $memory]
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
if {[info exists spare_cells]} {
  source $flow_dir/spare_clusters.tcl
}
source $flow_dir/pdn.tcl

# checkpoint
report_design_area
write_db $results_dir/2_floorplan.odb
exit
