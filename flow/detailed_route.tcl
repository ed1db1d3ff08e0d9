source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# detailed route
file mkdir $results_dir/reports
set drc_report $results_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -or_seed $router_seed -verbose 1

# The router's own count, as its report lists one violation a block.
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations router violations"
puts "route: [check_antennas -report_file $results_dir/reports/5_route_antennas.rpt] antenna violations"

# clk_lite delay chain on extracted wires
# Routing moves the two mean arrivals apart by some 10 ps, which no estimate foretells. The
# chain is built of RVT buffers, and each is swapped for its LVT twin, of the same footprint
# and pins, while that brings clk_lite nearer to clk at SS. The wires stay as they are.
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef
set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_lite ss]}]
puts [format "route: clk_lite mean arrival %.1f ps from clk's" $gap]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clk_lite_delay* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} [$master getName]]]
  set trial [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_lite ss]}]
  if {abs($trial) < abs($gap)} {
    set gap $trial
    puts [format "route: %s now %s, clk_lite mean arrival %.1f ps from clk's" [$inst getName] [[$inst getMaster] getName] $gap]
  } else {
    $inst swapMaster $master
  }
}
check_placement -verbose

# checkpoint
write_db $results_dir/5_route.odb

# timing on extracted wires
set functional_starts [concat [all_registers] [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n}]]
foreach corner {ss ff} {
  puts [format "route: at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts [format "route: at %s, hold WNS %.1f ps from registers and functional inputs" $corner \
    [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/5_route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/5_route_hold_$corner.rpt
}
exit
