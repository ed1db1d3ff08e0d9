source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_corners {step} {
  global results_dir
  set functional_starts [concat [all_registers] [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n}]]
  foreach corner {ss ff} {
    puts [format "eco: %s at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts [format "eco: %s at %s, hold WNS %.1f ps from registers and functional inputs" $step $corner \
      [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/5_2_eco_${step}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/5_2_eco_${step}_hold_$corner.rpt
  }
}

# Each net is known by its pins, with the master, origin and orientation of their cells, so
# that a net whose wires no longer fit differs from its earlier self. The kit draws a cell
# alike in every threshold voltage but for the implant, so the master is named without it
# and a cell moved to another voltage keeps its wires.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend net_pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""] [$inst getOrigin] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $net_pins]
  }
  return $pins
}

# timing on extracted wires
file mkdir $results_dir/reports
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/5_2_eco.spef
read_spef $results_dir/5_2_eco.spef
report_corners before

# clock network held
# Repair leaves every cell on a clock net as it is, the registers and the clk_lite delay chain
# among them, because the route stage balanced the trees on extracted wires. The marks are
# taken off again before the database is saved.
set block [ord::get_db_block]
set held_nets {}
set held_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      lappend held_insts $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match clk_lite_delay* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_insts $inst
  }
}
# A resized input buffer sends its port's net back to the router, whose new route can be
# faster than the extracted one that hold repair timed. With hold delay kept off the port
# nets, the nets and their input buffers are therefore held too.
if {$port_hold_on_branches} {
  foreach port_net [hold_port_nets] {
    set net [$block findNet [get_full_name $port_net]]
    if {[$net isDoNotTouch]} {
      continue
    }
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        lappend held_insts $inst
      }
    }
  }
  puts "eco: [llength [hold_port_nets]] input port nets and their input buffers held"
}
set held_insts [lsort -unique $held_insts]
foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 1
}
puts "eco: [llength $held_nets] clock nets and the [llength $held_insts] cells on them held"

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set pins_before [net_pins $block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
}

# repair
# HOLD_REPAIR_ARGS and ECO_REPAIR_ARGS hold the router's own repair options and are set with
# the tools. Only ends under the hold margin are padded, since padding ends that just meet it
# as well took three times the buffers on this block, and no unchanged cell is moved.
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
set eco_repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_args

# power recovery
# Cells on paths with setup slack above the margin get a smaller size or a higher threshold
# voltage. Hold is repaired after it, because both make paths slower.
repair_timing -recover_power $eco_recover_percent -setup_margin $eco_recover_margin {*}$eco_repair_args
if {$eco_hold_setup_floor eq ""} {
  repair_hold_on_branches -hold_margin $eco_hold_margin {*}$hold_repair_args {*}$eco_repair_args
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_floor {*}$hold_repair_args \
    {*}$eco_repair_args
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_args
}

# Repair can shift unchanged cells by a site or two to make room for its buffers. They go
# back to where they were, and the legalizer places the new and resized cells around them,
# with every unchanged cell locked. A cell on another threshold voltage keeps its place.
set added 0
set resized 0
set swapped 0
set returned 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  lassign [dict get $cells $name] master origin orient
  set new_master [[$inst getMaster] getName]
  if {[regsub {_(R|L|SL)$} $master ""] eq [regsub {_(R|L|SL)$} $new_master ""]} {
    if {$master ne $new_master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setOrigin {*}$origin
        incr returned
      }
      lappend kept $inst
    }
  } else {
    incr resized
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $swapped moved to another threshold voltage, $removed removed, $returned unchanged cells put back in place"

# placement of the new and resized cells
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set changed 0
set changed_clocks 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [dict exists $unrouted [$net getName]]} {
    continue
  }
  incr changed
  if {[$net getSigType] eq "CLOCK"} {
    incr changed_clocks
  }
}
puts "eco: $changed nets to route again, $changed_clocks of them clock nets"
if {$changed_clocks > 0} {
  error "eco: repair changed $changed_clocks clock nets"
}

foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 0
}

if {$changed == 0 && $added + $resized + $swapped + $removed == 0} {
  puts "eco: repair found nothing to do, the routed database is kept as it is"
} else {
  # detailed route
  set drc_report $results_dir/reports/5_2_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $router_seed -verbose 1

  # The router's own count, as its report lists one violation a block.
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "eco: $violations router violations"
  if {$violations > 0} {
    error "eco: the router left $violations violations, see $drc_report"
  }

  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/5_2_eco.spef
  read_spef $results_dir/5_2_eco.spef
}
puts "eco: [check_antennas -report_file $results_dir/reports/5_2_eco_antennas.rpt] antenna violations"

# timing after repair
report_corners after
puts [format "eco: clk_lite mean arrival %.1f ps from clk's" [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_lite ss]}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/5_2_eco_limits.rpt
report_design_area

write_db $results_dir/5_2_eco.odb
exit
