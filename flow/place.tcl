source [file join [file dirname [info script]] settings.tcl]
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

foreach lib $slow_libs {
  read_liberty $lib
}
if {$step eq "global"} {
  read_db $results_dir/2_floorplan.odb
} else {
  read_db $results_dir/3_2_place_scan.odb
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
if {$step eq "global"} {
  global_placement -timing_driven -density $place_density
  write_db $results_dir/3_1_place_global.odb
  exit
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# constraint gaps
# A port without delay, an unclocked register, an untimed endpoint or a broken generated
# clock stops the flow here.
file mkdir $results_dir/reports
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks \
  > $results_dir/reports/3_place_check_setup.rpt
if {[file size $results_dir/reports/3_place_check_setup.rpt] > 0} {
  puts "place: constraint gaps, see $results_dir/reports/3_place_check_setup.rpt"
  exit 1
}

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area [expr {([$die xMax] * $keepout_width_share - $core_margin * $dbu) *
  ([$die yMax] * $keepout_height_share - $core_margin * $dbu) / $dbu / $dbu}]
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "place: %d instances, %.1f um2 with taps and macros, utilization %.1f%% of the core less the keep-out" \
  [llength [$block getInsts]] $cell_area [expr {100 * $cell_area / ($core_area - $keepout_area)}]]

# checkpoint
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
exit
