source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with both loaded, the fast view would get the slow clock-to-output.
set view $::env(VIEW)
set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$design_name.func.sdc"}]
switch $view {
  lef -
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

# abstract and hand-off constraints
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  write_sdc $results_dir/6_final.sdc
  exit
}

# timing model
# write_timing_model counts the driving cell of the clock ports into every arc, so the
# constraints are read with set_driving_cell turned off.
read_spef $results_dir/6_final.spef
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$view $results_dir/${design_name}_$view.lib
exit
