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
# The bloated abstract blocks every occupied layer over the whole die. flow/views.py then
# opens the keep-out up to M4 for the chip's cells, from the keep-out reported here.
if {$view eq "lef"} {
  read_db $results_dir/6_final.odb
  set block [ord::get_db_block]
  foreach clock {clk clk_lite} {
    [$block findBTerm $clock] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $results_dir/6_abstract.lef

  # keep-out, the one hard placement blockage of the floorplan
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  if {[llength $keepouts] != 1} {
    error "views: [llength $keepouts] hard placement blockages, not the keep-out alone"
  }
  set box [lindex $keepouts 0]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  file mkdir $results_dir/reports
  set report [open $results_dir/reports/abstract_keepout.rpt w]
  puts $report [format "views: keep-out from (%.3f, %.3f) to (%.3f, %.3f) um" [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  close $report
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

# The model's clock-to-output arcs leave out the derates, which flow/views.py then applies
# with the design's one factor. A memory, derated 10%, must not lie on such a path.
foreach cell [get_fanin -to [all_outputs] -only_cells] {
  if {[get_property $cell is_macro]} {
    error "views: memory [get_full_name $cell] lies on a path to an output"
  }
}
write_timing_model -library_name ${design_name}_${mode}_$view $results_dir/6_model_${mode}_$view.lib

# mean register arrival without a clock driver, as the model sees it, midway and on each side
# The registers are those that mean_clock_arrival averages: no macros, clock gates or dividers.
file mkdir $results_dir/reports
set report [open $results_dir/reports/views_${mode}_$view.rpt w]
foreach clock {clk clk_lite} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_macro] || 1 in [lmap out $outputs {sta::is_clock $out}]} {
      continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
  }
  puts $report [format "views: %s %s at %s, mean register arrival %.1f ps, early %.1f ps, late %.1f ps" $mode $clock $view \
    [mean_clock_arrival $clock] [expr {$early / $count}] [expr {$late / $count}]]
}
close $report
exit
