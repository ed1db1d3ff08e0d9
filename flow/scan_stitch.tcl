source [file join [file dirname [info script]] settings.tcl]
if {$scan_order ni {by_place by_clock_gate}} {
  error "scan: no scan order $scan_order"
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/3_1_place_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: only $flop_count scan flops for $scan_chains chains"
}

# chain lengths within one flop of each other
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
}

# regions of equal flop count
# Four columns of four chains each split the die by x, and each column is split by y, so
# every chain is one compact region.
set columns 4
set per_column [expr {$scan_chains / $columns}]
set by_x [lsort -integer -index 1 $flops]
set groups {}
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set column_size 0
  foreach length [lrange $lengths [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]] {
    incr column_size $length
  }
  set column_flops [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set offset 0
  for {set row 0} {$row < $per_column} {incr row} {
    set length [lindex $lengths [expr {$column * $per_column + $row}]]
    lappend groups [lrange $column_flops $offset [expr {$offset + $length - 1}]]
    incr offset $length
  }
}

# clock group of each flop
# A flop belongs to the clock gate that drives its clock pin, or to the clock port when its
# clock is ungated. Buffers and inverters on the way are passed.
set clock_group {}
set net_group {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set clock_net [$net getName]
  if {![dict exists $net_group $clock_net]} {
    set root ""
    while {$root eq ""} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          set root [$bterm getName]
        }
        if {$root eq ""} {
          error "scan: clock net [$net getName] has no driver"
        }
      } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set root [$driver getName]
      }
    }
    dict set net_group $clock_net $root
  }
  dict set clock_group $inst [dict get $net_group $clock_net]
}

# place along the serpentine of a region
proc path_position {x y middle top} {
  expr {$x < $middle ? $y : 2 * $top - $y}
}

# order inside a region
# A chain runs north along the west half of its region and back south along the east half,
# so both ends stay near the south edge, where the scan pins are.
set chains {}
foreach group $groups {
  set xs [lsort -integer [lmap flop $group {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  if {$scan_order eq "by_place"} {
    set west {}
    set east {}
    foreach flop $group {
      if {[lindex $flop 1] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    lappend chains [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    continue
  }

  # by clock gate
  # The flops of one gate follow each other, so that a link rarely joins two clock arrivals.
  # Gates take their turn by centroid, and the flops of a gate by place, both along the path.
  set top [tcl::mathfunc::max {*}[lmap flop $group {lindex $flop 2}]]
  set gate_flops {}
  foreach flop $group {
    dict lappend gate_flops [dict get $clock_group [lindex $flop 0]] $flop
  }
  set runs {}
  dict for {gate members} $gate_flops {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double($count)}]
    set run {}
    foreach flop $members {
      lappend run [list [path_position [lindex $flop 1] [lindex $flop 2] $middle $top] $flop]
    }
    lappend runs [list [path_position $x $y $middle $top] [lmap pair [lsort -integer -index 0 $run] {lindex $pair 1}]]
  }
  lappend chains [concat {*}[lmap run [lsort -real -index 0 $runs] {lindex $run 1}]]
}

# spare flops
set dbu [$block getDbUnitsPerMicron]
set spare_flops {}
if {[info exists spare_prefix]} {
  foreach flop $flops {
    if {[string match ${spare_prefix}*_flop [[lindex $flop 0] getName]]} {
      dict set spare_flops [lindex $flop 0] 1
    }
  }
}
if {[dict size $spare_flops] > 0} {
  # clock port of each flop, through buffers, inverters and clock gates
  set port_of_net {}
  set flop_port {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set net [[$inst findITerm CLK] getNet]
    set clock_net [$net getName]
    if {![dict exists $port_of_net $clock_net]} {
      set port ""
      for {set depth 0} {$port eq "" && $depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          foreach bterm [$net getBTerms] {
            set port [$bterm getName]
          }
          if {$port eq ""} {
            error "scan: clock net [$net getName] has no driver"
          }
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
          set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
          set net [[$driver findITerm CLK] getNet]
        } else {
          error "scan: clock net $clock_net passes [$driver getName], which is no buffer, inverter or clock gate"
        }
      }
      if {$port eq ""} {
        error "scan: clock net $clock_net reaches no port"
      }
      dict set port_of_net $clock_net $port
    }
    dict set flop_port $inst [dict get $port_of_net $clock_net]
  }

  # Each spare flop goes into the link of its own chain, between two flops of its own clock,
  # where it adds the least wire, so that its shift paths have no hold across clk and clk_lite.
  proc link_cost {before flop after} {
    set cost 0
    if {$before ne ""} {
      incr cost [expr {abs([lindex $before 1] - [lindex $flop 1]) + abs([lindex $before 2] - [lindex $flop 2])}]
    }
    if {$after ne ""} {
      incr cost [expr {abs([lindex $flop 1] - [lindex $after 1]) + abs([lindex $flop 2] - [lindex $after 2])}]
    }
    if {$before ne "" && $after ne ""} {
      incr cost [expr {-abs([lindex $before 1] - [lindex $after 1]) - abs([lindex $before 2] - [lindex $after 2])}]
    }
    return $cost
  }
  proc best_link {kept flop clock} {
    global flop_port
    set best ""
    for {set index 1} {$index < [llength $kept]} {incr index} {
      set before [lindex $kept $index-1]
      set after [lindex $kept $index]
      if {[dict get $flop_port [lindex $before 0]] eq $clock && [dict get $flop_port [lindex $after 0]] eq $clock} {
        set cost [link_cost $before $flop $after]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
    }
    return $best
  }
  set kept_chains {}
  set moving_chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set kept {}
    set moving {}
    foreach flop [lindex $chains $chain] {
      if {[dict exists $spare_flops [lindex $flop 0]]} {
        lappend moving $flop
      } else {
        lappend kept $flop
      }
    }
    lappend kept_chains $kept
    lappend moving_chains $moving
  }

  # A spare flop whose region's chain has no link of its clock goes to the chain with the
  # nearest such link, and a spare flop of that chain comes back in exchange, so that the
  # chain lengths stay as they were.
  set exchanged 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach flop [lindex $moving_chains $chain] {
      set clock [dict get $flop_port [lindex $flop 0]]
      if {[best_link [lindex $kept_chains $chain] $flop $clock] ne ""} {
        continue
      }
      set target ""
      for {set other 0} {$other < $scan_chains} {incr other} {
        if {$other == $chain} {
          continue
        }
        set link [best_link [lindex $kept_chains $other] $flop $clock]
        if {$link ne "" && ($target eq "" || [lindex $link 0] < [lindex $target 0])} {
          set target [list [lindex $link 0] $other]
        }
      }
      if {$target eq ""} {
        error "scan: no chain has a link between two $clock flops for [[lindex $flop 0] getName]"
      }
      set other [lindex $target 1]
      set swap ""
      foreach candidate [lindex $moving_chains $other] {
        set link [best_link [lindex $kept_chains $chain] $candidate [dict get $flop_port [lindex $candidate 0]]]
        if {$link ne "" && ($swap eq "" || [lindex $link 0] < [lindex $swap 0])} {
          set swap [list [lindex $link 0] $candidate]
        }
      }
      set here [lindex $moving_chains $chain]
      set there [lindex $moving_chains $other]
      if {$swap ne ""} {
        set candidate [lindex $swap 1]
        set there [lsearch -all -inline -not -exact $there $candidate]
      } else {
        # without a spare flop to give, the flop of a clock that the chain links nearest to
        # the chain's centre goes instead
        set linked {}
        set kept [lindex $kept_chains $chain]
        for {set index 1} {$index < [llength $kept]} {incr index} {
          set before [dict get $flop_port [lindex $kept $index-1 0]]
          if {$before eq [dict get $flop_port [lindex $kept $index 0]]} {
            dict set linked $before 1
          }
        }
        set centre_x [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 1}]] / double([llength $kept])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 2}]] / double([llength $kept])}]
        set nearest ""
        foreach member [lindex $kept_chains $other] {
          if {[dict exists $linked [dict get $flop_port [lindex $member 0]]]} {
            set distance [expr {abs([lindex $member 1] - $centre_x) + abs([lindex $member 2] - $centre_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
              set nearest [list $distance $member]
            }
          }
        }
        if {$nearest eq ""} {
          error "scan: chain $other has no flop to give chain $chain for [[lindex $flop 0] getName]"
        }
        set candidate [lindex $nearest 1]
        lset kept_chains $other [lsearch -all -inline -not -exact [lindex $kept_chains $other] $candidate]
      }
      lset moving_chains $chain [linsert [lsearch -all -inline -not -exact $here $flop] end $candidate]
      lset moving_chains $other [linsert $there end $flop]
      puts "scan: spare flop [[lindex $flop 0] getName] on $clock moves from chain $chain to chain $other, [[lindex $candidate 0] getName] back"
      incr exchanged
    }
  }

  set spare_clocks {}
  set spare_wire 0
  set misplaced 0
  set spare_lines {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set kept [lindex $kept_chains $chain]
    set moving [lindex $moving_chains $chain]
    foreach flop $moving {
      set inst [lindex $flop 0]
      set clock [dict get $flop_port $inst]
      set best [best_link $kept $flop $clock]
      if {$best eq ""} {
        # no link of its clock, so it goes beside the nearest flop of its clock
        set nearest ""
        set index 0
        foreach other $kept {
          if {[dict get $flop_port [lindex $other 0]] eq $clock} {
            set distance [link_cost $other $flop ""]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
              set nearest [list $distance $index]
            }
          }
          incr index
        }
        if {$nearest eq ""} {
          error "scan: chain $chain has no flop on $clock for [$inst getName]"
        }
        set index [lindex $nearest 1]
        set ahead [link_cost [lindex $kept $index-1] $flop [lindex $kept $index]]
        set behind [link_cost [lindex $kept $index] $flop [lindex $kept $index+1]]
        set best [expr {$ahead <= $behind ? [list $ahead $index] : [list $behind [expr {$index + 1}]]}]
        puts "scan: warning: chain $chain has no link between two $clock flops for [$inst getName], which goes beside [[lindex $kept $index 0] getName]"
        incr misplaced
      }
      lassign $best cost index
      set before [lindex $kept $index-1]
      set after [lindex $kept $index]
      set kept [linsert $kept $index $flop]
      if {[dict exists $spare_flops $inst]} {
        dict incr spare_clocks $clock
      }
      incr spare_wire $cost
      lappend spare_lines [format "scan spare: %s on %s in chain %d between %s and %s, %.1f um more" [$inst getName] $clock $chain \
        [expr {$before eq "" ? "scan_in" : [[lindex $before 0] getName]}] [expr {$after eq "" ? "scan_out" : [[lindex $after 0] getName]}] \
        [expr {double($cost) / $dbu}]]
    }
    lset chains $chain $kept
  }
  puts [format "scan: %d spare flops, %s, in links between two flops of their own clock but %d, %d exchanged between chains, %.0f um more link wire" \
    [dict size $spare_flops] [join [lmap {clock count} [lsort -stride 2 $spare_clocks] {format "%d on %s" $count $clock}] " and "] \
    $misplaced $exchanged [expr {double($spare_wire) / $dbu}]]
  puts [join $spare_lines \n]
}

# links across clock gates
set links 0
set crossings 0
set link_length 0
foreach chain $chains {
  foreach flop [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    incr links
    if {[dict get $clock_group [lindex $flop 0]] ne [dict get $clock_group [lindex $next 0]]} {
      incr crossings
    }
    incr link_length [expr {abs([lindex $flop 1] - [lindex $next 1]) + abs([lindex $flop 2] - [lindex $next 2])}]
  }
}
puts [format "scan: %d links, %d of them between flops under different clock gates, %.0f um in all" \
  $links $crossings [expr {double($link_length) / $dbu}]]

# stitch
# SDFH has only QN, so each flop inverts the shift data. A chain with an odd number of flops
# ends in an inverter and one with an even number in a buffer, so that scan_out repeats
# scan_in exactly after as many clocks as the chain has flops.
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# chain position inverted instance"
set inverter [$db findMaster $scan_out_inverter]
set buffer [$db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$scan_in getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $shift_net
  }
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    # spare flops are held against repair, and let go only to be stitched
    set held [$inst isDoNotTouch]
    if {$held} {
      $inst setDoNotTouch 0
    }
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $shift_net
    }
    if {$held} {
      $inst setDoNotTouch 1
    }
    puts $chain_file "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }

  # scan_out driver
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set old_driver [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach pin [$old_driver getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded && ![string match TIE* [[$old_driver getMaster] getName]]} {
      odb::dbInst_destroy $old_driver
    }
  }
  set driver [odb::dbInst_create $block [expr {$position % 2 ? $inverter : $buffer}] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $shift_net
  [$driver findITerm Y] connect $out_net
  lassign [lindex [lindex $chains $chain] end] last_flop last_x last_y
  $driver setLocation $last_x $last_y
  $driver setPlacementStatus PLACED
  puts [format "scan: chain %2d, %4d flops, ends in %s" $chain $position [[$driver getMaster] getName]]
}
close $chain_file

# dangling ties
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && !([info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]])} {
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $results_dir/3_2_place_scan.odb
exit
