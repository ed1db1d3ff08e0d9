source [file join [file dirname [info script]] settings.tcl]

set metal_step $::env(METAL_STEP)
if {$metal_step ni {patch route time}} {
  error "metal eco: no step $metal_step"
}
set eco_dir $results_dir/eco
file mkdir $results_dir/reports

proc read_layout {def_file} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
}

proc count_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $violations
}

# the patch on the spares
# A connection to a spare's pin first cuts the pin from its tie net. Every net that loses or
# gains a pin is routed again, and no other.
if {$metal_step eq "patch"} {
  read_db $::env(BASE_RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set patch_file [open $::env(METAL_PATCH)]
  set patch [split [string trim [read $patch_file]] "\n"]
  close $patch_file

  set changed {}
  foreach line $patch {
    set fields [lassign [split $line " "] command]
    switch -- $command {
      net {
        if {[$block findNet [lindex $fields 0]] ne "NULL"} {
          error "metal eco: net [lindex $fields 0] exists already"
        }
        odb::dbNet_create $block [lindex $fields 0]
      }
      connect -
      rewire {
        lassign $fields name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "metal eco: no cell $name"
        }
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL"} {
          error "metal eco: cannot read the patch line '$line'"
        }
        # Spares placed at the floorplan are held against repair, with their tie nets, and a
        # held pin cannot be cut. The layout is written as DEF, which keeps no hold.
        foreach object [list $inst $net [$iterm getNet]] {
          if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
          }
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set changed [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set changed $net_name 1
      }
      default {
        error "metal eco: cannot read the patch line '$line'"
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set changed_file [open $eco_dir/metal_changed.txt w]
  puts $changed_file [join [lsort [dict keys $changed]] "\n"]
  close $changed_file
  puts "metal eco: [dict size $changed] nets changed"
  write_def $eco_dir/metal_patched.def
  exit
}

# routing of the changed nets, around the others held as special nets
if {$metal_step eq "route"} {
  read_layout $eco_dir/metal_held.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose
  set drc_report $results_dir/reports/metal_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $router_seed -verbose 1
  set violations [count_violations $drc_report]
  puts "metal eco: $violations router violations"
  if {$violations > 0} {
    error "metal eco: the router left $violations violations, see $drc_report"
  }
  write_def $eco_dir/metal_routed.def
  exit
}

# the spliced layout, checked and timed on extracted wires
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_layout $eco_dir/metal_spliced.def
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set drc_report $results_dir/reports/metal_eco_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [count_violations $drc_report]
set faults [check_wiring]
puts "metal eco: $violations router violations and $faults wiring faults in the spliced layout"
if {$violations > 0 || $faults > 0} {
  error "metal eco: the spliced layout is not clean, see $drc_report"
}

extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/5_2_eco.spef
read_spef $results_dir/5_2_eco.spef
puts "metal eco: [check_antennas -report_file $results_dir/reports/metal_eco_antennas.rpt] antenna violations"

# the data pins that the patch drives
set patch_file [open $::env(METAL_PATCH)]
set ends {}
foreach line [split [string trim [read $patch_file]] "\n"] {
  lassign [split $line " "] command name pin
  if {$pin eq "D" && $command in {connect rewire}} {
    lappend ends [get_pins "$name/D"]
  }
}
close $patch_file
foreach corner {ss ff} {
  puts [format "metal eco: at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -to $ends -group_path_count 100]
    lappend slacks [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  }
  puts [format "metal eco: at %s, into the %d patched data pins setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [llength $ends] {*}$slacks]
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/metal_eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $results_dir/reports/metal_eco_hold_$corner.rpt
  report_checks -corner $corner -path_delay min_max -to $ends -format full_clock_expanded \
    > $results_dir/reports/metal_eco_patch_$corner.rpt
}
write_db $results_dir/5_2_eco.odb
exit
