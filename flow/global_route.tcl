source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Without -allow_congestion the router stops on overflow, and the congestion report
# then shows where.
file mkdir $results_dir/reports
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set functional_starts [concat [all_registers] [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n}]]
foreach corner {ss ff} {
  puts [format "grt: before repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps from registers and functional inputs" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
}

# repair on the global routes
# HOLD_REPAIR_ARGS holds the router's own hold repair options and is set with the tools. They
# pad only the ends under the margin: padding ends that meet it narrowly as well took 873
# buffers for 98 failing ends.
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold_on_branches -hold_margin $hold_margin {*}$hold_repair_args -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# reports
foreach corner {ss ff} {
  puts [format "grt: after repair at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts [format "grt: after repair at %s, hold WNS %.1f ps from registers and functional inputs" $corner \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/5_1_grt_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/5_1_grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/5_1_grt_limits.rpt
puts "grt: [check_antennas -report_file $results_dir/reports/5_1_antennas.rpt] antenna violations"
report_design_area

write_db $results_dir/5_1_grt.odb
exit
