source [file join [file dirname [info script]] settings.tcl]

set eco_step $::env(ECO_STEP)
if {$eco_step ni {patch repair}} {
  error "function eco: no step $eco_step"
}
set base_dir $::env(BASE_RESULTS_DIR)

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
if {$eco_step eq "patch"} {
  read_db $base_dir/5_2_eco.odb
} else {
  read_db $results_dir/5_1_patch.odb
}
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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results_dir/reports

proc report_corners {step} {
  global results_dir
  set functional_starts [concat [all_registers] [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n}]]
  foreach corner {ss ff} {
    puts [format "function eco: %s at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts [format "function eco: %s at %s, hold WNS %.1f ps from registers and functional inputs" $step $corner \
      [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/function_eco_${step}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/function_eco_${step}_hold_$corner.rpt
  }
}

# Each net is known by its pins, with the master, origin and orientation of their cells, as in
# the repair after routing.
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Unchanged cells go back to their places, since repair can shift them by a site or two, and
# are locked while the legalizer places the others. They take back their own status after it.
proc legalize {block start_status} {
  global start_places
  set returned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} {
      continue
    }
    lassign [dict get $start_places $name] origin orient
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setOrigin {*}$origin
      incr returned
    }
    if {[$inst getPlacementStatus] ne "FIXED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "function eco: $returned unchanged cells put back in place"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
  check_placement -verbose
}

proc route_changed {block pins_before step} {
  global results_dir route_bottom_layer route_top_layer router_seed
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  global_route -end_incremental
  puts "function eco: $step, $changed nets routed again"

  set drc_report $results_dir/reports/function_eco_${step}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $router_seed -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "function eco: $step, $violations router violations"
  if {$violations > 0} {
    error "function eco: the router left $violations violations, see $drc_report"
  }
}

# start cells
# The patch step locks every cell of the base while it places the new ones. The repair step
# locks the base's cells and lets new cells of either step move.
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list [$inst getOrigin] [$inst getOrient]]
}
set pins_before [net_pins $block]
if {$eco_step eq "patch"} {
  set start_file [open $results_dir/reports/start_cells.txt w]
  puts $start_file [join [lsort [dict keys $start_status]] "\n"]
  close $start_file
}

if {$eco_step eq "patch"} {
  set prefix $::env(ECO_PREFIX)
  set patch_file [open $::env(ECO_PATCH)]
  set patch [split [string trim [read $patch_file]] "\n"]
  close $patch_file

  proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "function eco: no net $name"
    }
    return $net
  }

  proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "function eco: no cell $name"
    }
    return $inst
  }

  proc new_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "function eco: no cell $name in the libraries"
    }
    return $master
  }

  # setup slack of the start nets that the patch loads, before it does
  set isolation_slack 400
  set start_slacks {}
  foreach line $patch {
    lassign [split $line " "] command name pin net
    if {$command ne "connect" || [dict exists $start_slacks $net]} {
      continue
    }
    set start_net [$block findNet $net]
    if {$start_net eq "NULL"} {
      continue
    }
    foreach iterm [$start_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
        dict set start_slacks $net [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
      }
    }
  }

  global_route -start_incremental

  # netlist patch
  set new_cells {}
  set new_flops {}
  set old_nets {}
  foreach line $patch {
    set fields [split $line " "]
    set fields [lassign $fields command]
    switch -- $command {
      net {
        odb::dbNet_create $block [lindex $fields 0]
      }
      cell {
        lassign $fields name master
        lappend new_cells [odb::dbInst_create $block [new_master $db $master] $name]
      }
      flop {
        set clock [lassign $fields name master]
        if {![regexp {^(DFFHQNx[123])_ASAP7_75t_([A-Z]+)$} $master -> flop vt]} {
          error "function eco: $name is a $master, which has no scan twin"
        }
        set inst [odb::dbInst_create $block [new_master $db "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"] $name]
        lappend new_cells $inst
        lappend new_flops [list $inst $clock]
      }
      connect {
        lassign $fields name pin net
        set iterm [[find_inst $block $name] findITerm $pin]
        if {$iterm eq "NULL"} {
          error "function eco: $name has no pin $pin"
        }
        $iterm connect [find_net $block $net]
      }
      rewire {
        lassign $fields name pin net
        set iterm [[find_inst $block $name] findITerm $pin]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [find_net $block $net]
      }
      remove {
        set inst [find_inst $block [lindex $fields 0]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend old_nets [[$iterm getNet] getName]
          }
        }
        odb::dbInst_destroy $inst
      }
      default {
        error "function eco: cannot read the patch line '$line'"
      }
    }
  }
  puts "function eco: [llength $new_cells] cells from the patch, [llength $new_flops] of them flops"

  # A start net that gains loads of the patch and lies on a path with less than 400 ps of
  # setup slack drives them through a buffer, so that its own paths, which repair can not
  # resize, keep their delay. The slack is estimated from placement before the patch, and
  # reads about 100 ps above the extracted one on these paths.
  set isolation_master [new_master $db BUFx2_ASAP7_75t_R]
  set isolated 0
  set isolation_buffers {}
  set new_names [lmap inst $new_cells {$inst getName}]
  foreach {name slack} $start_slacks {
    if {$slack >= $isolation_slack} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set new_loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [lsearch -exact $new_names [[$iterm getInst] getName]] >= 0 ? $iterm : [continue]}
    }]
    if {$driver eq "" || [llength $new_loads] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $isolation_master "${prefix}isolate_$isolated"]
    set isolated_net [odb::dbNet_create $block "${prefix}isolated_$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated_net
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $isolated_net
    }
    lappend new_cells $buffer
    lappend isolation_buffers [list $buffer $driver]
    incr isolated
  }
  puts "function eco: $isolated start nets drive their new loads through a buffer"

  # cells that no longer drive anything
  # Only the cones that the patch cut off are swept. Registers, macros and clock cells stay.
  set removed {}
  set queue $old_nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL)} $master] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set inputs {}
      set other_outputs 0
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[$iterm getNet] ne $net} {
            incr other_outputs
          }
        } else {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      if {$other_outputs > 0} {
        continue
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      lappend queue {*}$inputs
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  set removed [lsort $removed]
  set removed_file [open $results_dir/reports/function_eco_removed.txt w]
  puts $removed_file [join $removed "\n"]
  close $removed_file
  puts "function eco: [llength $removed] cells removed, whose function the patch replaces"

  # placement near drivers and loads
  # A new cell starts at the mean place of the placed cells on its nets, leaving out nets of
  # many pins such as resets, and cells joined only to new cells take the mean of those.
  set placed {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      dict set placed [$inst getName] [center $inst]
    }
  }
  set core [$block getCoreArea]
  for {set pass 0} {$pass < 8} {incr pass} {
    set next {}
    foreach inst $new_cells {
      set points {}
      set far_points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {$name ne [$inst getName] && [dict exists $placed $name]} {
            if {[llength [$net getITerms]] > 16} {
              lappend far_points [dict get $placed $name]
            } else {
              lappend points [dict get $placed $name]
            }
          }
        }
      }
      if {[llength $points] == 0} {
        set points $far_points
      }
      if {[llength $points] > 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set next [$inst getName] [list $x $y]
      }
    }
    set placed [dict merge $placed $next]
  }
  foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
      error "function eco: [$inst getName] is joined to no placed cell"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax]))}] [expr {max([$core yMin], min($y, [$core yMax]))}]
    $inst setPlacementStatus PLACED
  }
  # an isolating buffer sits by its register, so that the register sees little wire
  foreach pair $isolation_buffers {
    lassign $pair buffer register
    $buffer setLocation {*}[center $register]
  }
  global_connect
  legalize $block $start_status

  # Rows of 20 um on one branch leave a leaf's far sinks late and its slew high where the flops
  # spread, so the new leaves of rle_slice-900-eco1 and rle_slice-x4-eco1 are cut from the
  # flops by place until each holds at most a cluster within 30 um, half the perimeter of its
  # box. rle_slice-eco1 keeps its rows, since its database is the start of eco2.
  set leaf_grouping $::env(ECO_LEAF_GROUPING)
  if {$leaf_grouping ni {rows place}} {
    error "function eco: no leaf grouping $leaf_grouping"
  }

  # Cut by place, a flop takes a counters' leaf only within 40 um of its buffer, since a leaf
  # that reached six flops 119 to 134 um away broke the clock slew limit at four lanes.
  set leaf_reach [expr {40 * $dbu}]

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # the clock port at the root of a net through buffers alone, or nothing behind any other cell
  proc clock_root {net} {
    while {1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        return [expr {[llength [$net getBTerms]] > 0 ? [[lindex [$net getBTerms] 0] getName] : ""}]
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  proc place_groups {insts cluster reach} {
    set xs [lmap inst $insts {lindex [center $inst] 0}]
    set ys [lmap inst $insts {lindex [center $inst] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $insts] < 2 || ([llength $insts] <= $cluster && $width + $height <= $reach)} {
      return [list $insts]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      set difference [expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}]
      expr {$difference != 0 ? $difference : [string compare [$a getName] [$b getName]]}
    }} $axis] $insts]
    # the widest gap in the middle half, so that a cut follows the flops' own groups
    set count [llength $sorted]
    set cut [expr {$count / 2}]
    set widest -1
    for {set index [expr {max(1, $count / 4)}]} {$index <= [expr {max(1, 3 * $count / 4)}]} {incr index} {
      set gap [expr {[lindex [center [lindex $sorted $index]] $axis] - [lindex [center [lindex $sorted [expr {$index - 1}]]] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    return [concat [place_groups [lrange $sorted 0 [expr {$cut - 1}]] $cluster $reach] \
      [place_groups [lrange $sorted $cut end] $cluster $reach]]
  }

  # clocks
  # clk flops hang on the leaves that clock the counters and clk_lite flops on those that clock
  # the snapshots, up to the tree's cluster size. Where those leaves are full, a new leaf
  # buffer on the parent net of the nearest such leaf clocks the rest. It is the tree's buffer
  # of the smaller input, which loads the parent half as much as the leaf buffers do.
  set leaf_master [new_master $db [lindex $clock_buffers 0]]
  set leaf_names {clk u_csr.counter* clk_lite u_csr.snapshot*}
  set leaf_buffers {}
  foreach {clock pattern} $leaf_names {
    set clock_flops [lmap flop $new_flops {expr {[lindex $flop 1] eq "port $clock" ? [lindex $flop 0] : [continue]}}]
    if {[llength $clock_flops] == 0} {
      continue
    }
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $leaves [$net getName]]} {
        set place ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set place [center [$iterm getInst]]
          }
        }
        if {$place eq ""} {
          error "function eco: clock net [$net getName] has no driver"
        }
        dict set leaves [$net getName] [list $net [expr {$clock_sink_cluster - [llength [$net getITerms]] + 1}] $place]
      }
    }
    if {[dict size $leaves] == 0} {
      error "function eco: no $clock leaf clocks $pattern"
    }
    set waiting {}
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $clock_flops] {
      set best ""
      dict for {name leaf} $leaves {
        lassign $leaf net room place
        if {$room > 0 && ($best eq "" || [distance $place [center $inst]] < $best_distance)} {
          set best $name
          set best_distance [distance $place [center $inst]]
        }
      }
      if {$best eq "" || ($leaf_grouping eq "place" && $best_distance > $leaf_reach)} {
        lappend waiting $inst
        continue
      }
      lassign [dict get $leaves $best] net room place
      [$inst findITerm CLK] connect $net
      dict set leaves $best [list $net [expr {$room - 1}] $place]
    }

    # new leaves for the rest, on a branch of their own
    # The branch buffer hangs beside the counters' parent buffer of the earliest arrival, on
    # the same net, so that each existing net of the tree gains one small buffer input at most
    # and the new leaves sit as deep in the tree as the counters' own.
    if {[llength $waiting] > 0 && $leaf_grouping eq "rows"} {
      set parent_driver ""
      foreach {name leaf} $leaves {
        foreach iterm [[lindex $leaf 0] getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set leaf_parent [[[$iterm getInst] findITerm A] getNet]
          foreach parent_iterm [$leaf_parent getITerms] {
            if {![$parent_iterm isOutputSignal]} {
              continue
            }
            set candidate [$parent_iterm getInst]
            set arrival [get_property [get_pins "[$candidate getName]/[[$parent_iterm getMTerm] getName]"] arrival_max_rise]
            if {$parent_driver eq "" || $arrival < $parent_arrival} {
              set parent_driver $candidate
              set parent_arrival $arrival
            }
          }
        }
      }
      set branch [odb::dbInst_create $block $leaf_master "${prefix}clock_${clock}_branch"]
      set parent [odb::dbNet_create $block "${prefix}clocknet_${clock}_branch"]
      $parent setSigType CLOCK
      [$branch findITerm A] connect [[$parent_driver findITerm A] getNet]
      [$branch findITerm Y] connect $parent
      $branch setLocation {*}[center $parent_driver]
      $branch setPlacementStatus PLACED
      lappend leaf_buffers $branch
      lappend new_cells $branch
      puts "function eco: ${prefix}clock_${clock}_branch beside [$parent_driver getName]"
    }
    if {[llength $waiting] == 0} {
      set groups {}
    } elseif {$leaf_grouping eq "place"} {
      set groups [place_groups $waiting $clock_sink_cluster [expr {30 * $dbu}]]
    } else {
      set group_count [expr {([llength $waiting] + $clock_sink_cluster - 1) / $clock_sink_cluster}]
      set waiting [lsort -command {apply {{a b} {
        lassign [center $a] ax ay
        lassign [center $b] bx by
        expr {$ay / 20000 != $by / 20000 ? $ay - $by : $ax - $bx}
      }}} $waiting]
      set groups {}
      for {set group 0} {$group < $group_count} {incr group} {
        set first [expr {$group * [llength $waiting] / $group_count}]
        set last [expr {($group + 1) * [llength $waiting] / $group_count - 1}]
        lappend groups [lrange $waiting $first $last]
      }
    }
    # Cut by place, a leaf hangs beside the nearest leaf of an ungated start flop of its clock,
    # on that leaf's parent net, so that its flops sit as deep in the tree as the start's and
    # no branch net runs across the core. A parent net takes a second new leaf only where none
    # is left within twice the distance.
    if {[llength $groups] > 0 && $leaf_grouping eq "place"} {
      set new_names {}
      foreach inst $new_cells {
        dict set new_names [$inst getName] 1
      }
      set parents {}
      set seen {}
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master] || [dict exists $new_names [$inst getName]]} {
          continue
        }
        set leaf_net [[$inst findITerm CLK] getNet]
        if {$leaf_net eq "NULL" || [dict exists $seen [$leaf_net getName]]} {
          continue
        }
        dict set seen [$leaf_net getName] 1
        set driver [net_driver $leaf_net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set parent_net [[$driver findITerm A] getNet]
        if {[clock_root $parent_net] ne $clock} {
          continue
        }
        dict lappend parents [$parent_net getName] [center $driver]
      }
      if {[dict size $parents] == 0} {
        error "function eco: no ungated $clock leaf for the new leaves"
      }
      set parent_use {}
    }
    for {set group 0} {$group < [llength $groups]} {incr group} {
      set members [lindex $groups $group]
      set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 1}]] / [llength $members]}]
      if {$leaf_grouping eq "place"} {
        set best ""
        dict for {name places} $parents {
          set near [tcl::mathfunc::min {*}[lmap place $places {distance $place [list $x $y]}]]
          set cost [expr {$near * (1 + ([dict exists $parent_use $name] ? [dict get $parent_use $name] : 0))}]
          if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
          }
        }
        dict incr parent_use $best
        set parent [$block findNet $best]
      }
      set name "${prefix}clock_${clock}_$group"
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set leaf_net [odb::dbNet_create $block "${prefix}clocknet_${clock}_$group"]
      $leaf_net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          $iterm connect $leaf_net
        } else {
          $iterm connect $parent
        }
      }
      foreach inst $members {
        [$inst findITerm CLK] connect $leaf_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend leaf_buffers $buffer
      lappend new_cells $buffer
      puts "function eco: $name clocks [llength $members] flops[expr {$leaf_grouping eq "place" ? " from [$parent getName]" : ""}]"
    }
  }
  if {[llength $leaf_buffers] > 0} {
    global_connect
    legalize $block $start_status
  }
  foreach flop $new_flops {
    if {[[[lindex $flop 0] findITerm CLK] getNet] eq "NULL"} {
      error "function eco: [[lindex $flop 0] getName] has no clock"
    }
  }

  # scan
  # New flops are spread over the chains so that every chain keeps within one flop of the
  # others. A chain that gains an odd count gets an inverter after its new flops, so that it
  # still returns its input unchanged.
  set chain_file [open $base_dir/scan_chains.txt]
  set chains {}
  foreach line [split [string trim [read $chain_file]] "\n"] {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line chain position inverted name
    dict lappend chains $chain [find_inst $block $name]
  }
  close $chain_file
  set total [llength $new_flops]
  foreach chain [dict keys $chains] {
    incr total [llength [dict get $chains $chain]]
  }
  set chain_count [dict size $chains]
  set quota {}
  set lengths [lsort -integer -decreasing [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
  set targets {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend targets [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  }
  # the longest chains take the largest targets, so that no chain would have to shrink
  set index 0
  foreach chain [lsort -command {apply {{a b} {
    upvar chains chains
    expr {[llength [dict get $chains $b]] - [llength [dict get $chains $a]]}
  }}} [dict keys $chains]] {
    dict set quota $chain [expr {[lindex $targets $index] - [llength [dict get $chains $chain]]}]
    if {[dict get $quota $chain] < 0} {
      error "function eco: chain $chain would lose flops"
    }
    incr index
  }
  # Runs of new flops on one clock leaf, in order of place, go into the chains whole, each at
  # the link where it adds the least wire, so that only the two ends of a run cross leaves
  # and need hold buffers. A run goes ahead of a flop of the chain and takes over its SI pin,
  # never after the last flop, whose output can reach scan_out through functional inverters.
  set ordered [lsort -command {apply {{a b} {
    set leaf_a [[[$a findITerm CLK] getNet] getName]
    set leaf_b [[[$b findITerm CLK] getNet] getName]
    if {$leaf_a ne $leaf_b} {
      return [string compare $leaf_a $leaf_b]
    }
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} [lmap flop $new_flops {lindex $flop 0}]]
  set added_links {}
  while {[llength $ordered] > 0} {
    set best ""
    dict for {chain members} $chains {
      set size [dict get $quota $chain]
      if {$size == 0} {
        continue
      }
      set run [lrange $ordered 0 [expr {$size - 1}]]
      set head [center [lindex $run 0]]
      set tail [center [lindex $run end]]
      for {set position 0} {$position < [llength $members]} {incr position} {
        set before [expr {$position == 0 ? "" : [center [lindex $members [expr {$position - 1}]]]}]
        set after [center [lindex $members $position]]
        if {$before eq ""} {
          set cost [distance $tail $after]
        } else {
          set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best [list $chain $position $run]
          set best_cost $cost
        }
      }
    }
    lassign $best chain position run
    dict set chains $chain [linsert [dict get $chains $chain] $position {*}$run]
    dict set quota $chain 0
    dict set added_links $chain $run
    set ordered [lrange $ordered [llength $run] end]
  }

  # stitch the new flops into their chains
  # A run of new flops takes the shift net of the SI pin of the flop that follows it, and that
  # pin takes the run's last output.
  set inverter_master [new_master $db INVx1_ASAP7_75t_R]
  set link_inverters 0
  set chain_report [open $results_dir/scan_chains.txt w]
  puts $chain_report "# chain position inverted instance"
  dict for {chain members} $chains {
    set added [expr {[dict exists $added_links $chain] ? [dict get $added_links $chain] : {}}]
    set odd [expr {[llength $added] % 2}]
    set run {}
    set inversions 0
    lappend members ""
    for {set position 0} {$position < [llength $members]} {incr position} {
      set inst [lindex $members $position]
      if {$inst ne "" && [lsearch -exact $added $inst] >= 0} {
        lappend run $inst
        continue
      }
      if {[llength $run] > 0} {
        set follower [$inst findITerm SI]
        set shift_net [$follower getNet]
        $follower disconnect
        foreach flop $run {
          [$flop findITerm SI] connect $shift_net
          set shift_net [[$flop findITerm QN] getNet]
        }
        if {$odd} {
          set name "${prefix}scan_inverter_$chain"
          set inverter [odb::dbInst_create $block $inverter_master $name]
          set inverted_net [odb::dbNet_create $block "${prefix}scan_link_$chain"]
          [$inverter findITerm A] connect $shift_net
          [$inverter findITerm Y] connect $inverted_net
          lassign [center [lindex $run end]] x y
          $inverter setLocation $x $y
          $inverter setPlacementStatus PLACED
          lappend new_cells $inverter
          set shift_net $inverted_net
          set odd 0
          incr link_inverters
        }
        $follower connect $shift_net
        set run {}
      }
    }
  }

  # scan enable
  # Each new flop takes the scan_en net of the nearest start flop whose net still has room
  # under the fanout limit, so that the tree keeps its limit and its polarity.
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      dict set enable_nets [$net getName] [list $net $loads [center $inst]]
    }
  }
  foreach flop $new_flops {
    set inst [lindex $flop 0]
    set best ""
    dict for {name entry} $enable_nets {
      lassign $entry net loads place
      if {$loads < $max_fanout && ($best eq "" || [distance $place [center $inst]] < $best_distance)} {
        set best $name
        set best_distance [distance $place [center $inst]]
      }
    }
    if {$best eq ""} {
      error "function eco: no scan_en net has room for [$inst getName]"
    }
    lassign [dict get $enable_nets $best] net loads place
    [$inst findITerm SE] connect $net
    dict set enable_nets $best [list $net [expr {$loads + 1}] $place]
  }

  # the chain list, by walking each chain from its scan input
  # From a shift net the walk passes buffers and inverters, up to 16 deep, to the next SI pin or
  # to scan_out. Functional loads of a flop's output end nowhere and are left behind.
  proc next_link {net depth end} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end} {
        return [list "" 0]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] 0]
      }
    }
    if {$depth == 0} {
      return {}
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set found [next_link $output [expr {$depth - 1}] $end]
      if {[llength $found] > 0} {
        lassign $found next inversions
        return [list $next [expr {$inversions + [string match INV* $master]}]]
      }
    }
    return {}
  }

  set chain_lengths {}
  dict for {chain members} $chains {
    set position 0
    set inversions 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set found [next_link $net 16 "scan_out\[$chain\]"]
      if {[llength $found] == 0} {
        error "function eco: chain $chain breaks after $position flops"
      }
      lassign $found inst count
      incr inversions $count
      if {$inst eq ""} {
        break
      }
      puts $chain_report "$chain $position [expr {($position + $inversions) % 2}] [$inst getName]"
      incr position
      set net [[$inst findITerm QN] getNet]
    }
    lappend chain_lengths $position
    if {$position != [llength [dict get $chains $chain]]} {
      error "function eco: chain $chain walks through $position flops, not [llength [dict get $chains $chain]]"
    }
  }
  close $chain_report
  puts "function eco: chains of [lsort -unique -integer $chain_lengths] flops, $link_inverters inverters in new links"
  foreach flop $new_flops {
    if {[[[lindex $flop 0] findITerm SE] getNet] eq "NULL"} {
      error "function eco: [[lindex $flop 0] getName] has no scan enable"
    }
  }
  if {$link_inverters > 0} {
    global_connect
    legalize $block $start_status
  }

  set unconnected 0
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && ([$iterm getSigType] in {POWER GROUND} || [$iterm isInputSignal])} {
        puts "function eco: [$inst getName] pin [[$iterm getMTerm] getName] on no net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "function eco: $unconnected pins of new cells on no net"
  }

  # exceptions of the frozen placement and clock tree, for the sign-off configuration
  set except_file [open $results_dir/frozen_except.toml w]
  puts $except_file "# Generated by the patch step of flow/function_eco.tcl for [file tail $results_dir]: the start cells"
  puts $except_file "# that the patch removes, and the new flops and buffers of the clock tree. make check-except"
  puts $except_file "# compares this file with the one that the build writes."
  puts $except_file "\[frozen\]"
  puts $except_file "except = \["
  foreach name [concat $removed [lsort [lmap inst $new_cells {
    expr {[lsearch -exact $leaf_buffers $inst] >= 0 || [string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]] {
    puts $except_file "  '$name',"
  }
  puts $except_file "\]"
  close $except_file

  # routing of the changed nets
  route_changed $block $pins_before patch
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/5_1_patch.spef
  read_spef $results_dir/5_1_patch.spef
  report_corners patch
  write_db $results_dir/5_1_patch.odb
  exit
}

# repair on the extracted wires
# Start cells keep their size and place, and so does every cell on a clock net. Slew and load
# limits come first, for the new nets of many loads, with 10% in hand, since sign-off read a
# new scan link 3% over the slew limit where the layout read it under. Setup and hold are repaired wherever
# they fail, since the new sinks slow the old sinks of their leaves too. Hold goes first as
# well as last, so that setup repair can size the hold buffers that land on start paths.
set base_cells {}
set base_file [open $results_dir/reports/start_cells.txt]
foreach name [split [string trim [read $base_file]] "\n"] {
  dict set base_cells $name 1
}
close $base_file
set lock_status [dict filter $start_status script {name status} {dict exists $base_cells $name}]
# ECO_REPAIR_SPEF, where set, holds the patched layout's wires from the open extractor
# (flow/extract_open.tcl), which the repair then judges on in place of its own extraction.
set repair_spef [expr {[info exists ::env(ECO_REPAIR_SPEF)] && $::env(ECO_REPAIR_SPEF) ne "" ? \
  $::env(ECO_REPAIR_SPEF) : "$results_dir/5_1_patch.spef"}]
puts "function eco: repair reads the wires of $repair_spef"
read_spef $repair_spef
report_corners before
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend held $net
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        lappend held [$iterm getInst]
      }
    }
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 1
}
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
global_route -start_incremental
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args {*}$repair_args
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_args
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args {*}$repair_args
foreach object $held {
  $object setDoNotTouch 0
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
puts "function eco: repair added $added cells"
legalize $block $lock_status
route_changed $block $pins_before repair
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/5_2_eco.spef
read_spef $results_dir/5_2_eco.spef
# After a repair on the open extractor's wires, hold is repaired once more on the layout
# tool's own extraction of the routed result, on which the hand-off models are timed, so that
# an input's hold in the models keeps the same margin. The changed nets are routed again.
if {$repair_spef ne "$results_dir/5_1_patch.spef"} {
  set pins_repaired [net_pins $block]
  set cells_repaired [llength [$block getInsts]]
  foreach object $held {
    $object setDoNotTouch 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args {*}$repair_args
  foreach object $held {
    $object setDoNotTouch 0
  }
  puts "function eco: hold on the layout's own wires added [expr {[llength [$block getInsts]] - $cells_repaired}] cells"
  legalize $block $lock_status
  route_changed $block $pins_repaired hold
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/5_2_eco.spef
  read_spef $results_dir/5_2_eco.spef
}
puts "function eco: [check_antennas -report_file $results_dir/reports/function_eco_antennas.rpt] antenna violations"
report_corners after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/function_eco_limits.rpt
report_design_area
write_db $results_dir/5_2_eco.odb
exit
