source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/4_1_cts.odb

# Port budgets count from the mean register arrival once the tree stands, so the
# constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

foreach corner {ss ff} {
  puts [format "cts: before repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# setup, then hold from the approved buffers
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold_on_branches -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
# Hold is also given from registers and functional inputs alone, since the scan ports carry
# multicycle paths for the shift clock in the flow constraints.
file mkdir $results_dir/reports
set functional_starts [concat [all_registers] [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n}]]
foreach corner {ss ff} {
  puts [format "cts: after repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts [format "cts: after repair at %s, hold WNS %.1f ps from registers and functional inputs" $corner \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
  set stream_inputs [get_ports s_axis_*]
  puts [format "cts: after repair at %s, setup WNS %.1f ps and hold WNS %.1f ps from the s_axis inputs" $corner \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay max -from $stream_inputs] {get_property $path slack}]] \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $stream_inputs] {get_property $path slack}]]]
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/4_cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/4_cts_hold_$corner.rpt
}

# hold into the macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay min -to $macro_inputs -format end -group_path_count 3 \
    > $results_dir/reports/4_cts_macro_hold_$corner.rpt
  puts [format "cts: macro input hold at %s, worst slack %.1f ps" $corner \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -to $macro_inputs] {get_property $path slack}]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/4_cts_limits.rpt
report_design_area

write_db $results_dir/4_cts.odb
exit
