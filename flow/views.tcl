source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $results_dir/views
set mode_sdc constraints/$design_name.$mode.sdc
if {![file readable $mode_sdc]} {
  error "views: no constraints for mode $mode"
}
file mkdir $views_dir

# abstract
if {$view eq "lef"} {
  read_db $results_dir/6_final.odb
  foreach clock {clk clk_lite} {
    [[ord::get_db_block] findBTerm $clock] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  exit
}

# hand-off constraints
# Both corners are loaded, so the reference pin of the port budgets sits near the mean
# register arrival at SS and at FF alike.
if {$view eq "sdc"} {
  define_corners ss ff
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
  read_db $results_dir/6_final.odb
  read_spef $results_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/${design_name}_$mode.sdc
  exit
}

# timing model, one corner a session
# With both corners loaded the fast model would get the slow clock-to-output.
switch $view {
  ss {
    set libs $slow_libs
  }
  ff {
    set libs $fast_libs
  }
  default {
    error "views: no view named $view"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef

# The model would count the driving cell of the clock ports into every arc, so the
# constraints are read with set_driving_cell turned off.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Sign-off holds scan_en at 1 in shift. The chip also times its change against the
# test clock, so the shift model keeps the scan_en arcs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
write_timing_model -library_name ${design_name}_${mode}_$view $views_dir/${design_name}_${mode}_$view.lib

# mean register arrival without a clock driver, as the model sees it
file mkdir $results_dir/reports
set report [open $results_dir/reports/views_${mode}_$view.rpt w]
foreach clock {clk clk_lite} {
  puts $report [format "views: %s %s at %s, mean register arrival %.1f ps" $mode $clock $view [mean_clock_arrival $clock]]
}
close $report
exit
