# spare cell masters
# A cluster is one row of abutted cells in the order of spare_cells.
set db [ord::get_db]
set spare_masters {}
set cluster_width 0
foreach {role cell} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$spare_vt"
  }
  lappend spare_masters $role $master
  incr cluster_width [$master getWidth]
}
set first_width [[lindex $spare_masters 1] getWidth]
set last_width [[lindex $spare_masters end] getWidth]

# The reach runs to the centre of a cluster's farthest cell, so along a row it is the
# distance to the middle of the cell centres plus half their span.
set centre_offset [expr {($first_width / 2 + $cluster_width - $last_width / 2) / 2}]
set half_span [expr {($cluster_width - $first_width / 2 - $last_width / 2) / 2.0 / $dbu}]
set reach_margin 0.5
set reach_aim [expr {$spare_reach - $reach_margin}]
set pitch [expr {$reach_aim - $half_span}]

# rows and free spans
# Only taps are placed at this point. A span is a run of free sites in one row.
set row_height_dbu [expr {round($row_height * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set cell [$inst getBBox]
    dict lappend placed [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}
set row_spans {}
set free_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set y [$box yMin]
  dict lappend row_spans $y [list $low [$box xMax]]
  set taken {}
  if {[dict exists $placed $y]} {
    foreach cell [dict get $placed $y] {
      if {[lindex $cell 0] < [$box xMax] && [lindex $cell 1] > $low} {
        lappend taken $cell
      }
    }
  }
  foreach cell [lsort -integer -index 0 $taken] {
    lassign $cell left right
    if {$left - $low >= $cluster_width} {
      lappend free_spans [list $y $low $left [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
    }
    set low [expr {max($low, $right)}]
  }
  if {[$box xMax] - $low >= $cluster_width} {
    lappend free_spans [list $y $low [$box xMax] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
  }
}
set row_spans [lsort -integer -stride 2 -index 0 $row_spans]

# nearest free span that holds a cluster
# Returns the cluster's lower left corner and orientation, and takes its sites out of the
# free spans.
proc take_cluster_site {x y} {
  global free_spans cluster_width centre_offset row_height_dbu
  set best {}
  set index 0
  foreach span $free_spans {
    lassign $span row_y low high orient origin site
    if {$high - $low >= $cluster_width} {
      set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($high - $cluster_width - $origin) / $site) * $site}]
      if {$first <= $last} {
        set wanted [expr {round(double($x - $centre_offset - $origin) / $site) * $site + $origin}]
        set left [expr {min(max($wanted, $first), $last)}]
        set cost [expr {abs($left + $centre_offset - $x) + abs($row_y + $row_height_dbu / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $left $row_y $orient]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free row span holds a cluster near ($x, $y)"
  }
  lassign $best cost index left row_y orient
  lassign [lindex $free_spans $index] row_y low high orient origin site
  set rest {}
  if {$left > $low} {
    lappend rest [list $row_y $low $left $orient $origin $site]
  }
  if {$high > $left + $cluster_width} {
    lappend rest [list $row_y [expr {$left + $cluster_width}] $high $orient $origin $site]
  }
  set free_spans [lreplace $free_spans $index $index {*}$rest]
  return [list $left $row_y $orient]
}

# reach over the row sites
# Along one row the reach of a cluster is b + |x - m|, so between two neighbouring centres m
# the nearest cluster's reach is min(x + P, S - x), which peaks once. The peak is taken over
# the whole row span, not only at site centres, so the figure errs high by under half a site.
proc worst_reach {sites} {
  global row_spans row_height_dbu dbu centre_offset half_span
  set worst {-1 0 0}
  dict for {row_y spans} $row_spans {
    set y [expr {($row_y + $row_height_dbu / 2.0) / $dbu}]
    set shapes {}
    foreach site $sites {
      lassign $site left bottom
      set centre [expr {double($left + $centre_offset) / $dbu}]
      set base [expr {abs($y - ($bottom + $row_height_dbu / 2.0) / $dbu) + $half_span}]
      lappend shapes [list $centre $base]
    }
    set shapes [lsort -real -index 0 $shapes]
    set centres [lmap shape $shapes {lindex $shape 0}]
    set count [llength $shapes]
    set left_best [list Inf]
    foreach shape $shapes {
      lappend left_best [expr {min([lindex $left_best end], [lindex $shape 1] - [lindex $shape 0])}]
    }
    set right_best [list Inf]
    foreach shape [lreverse $shapes] {
      lappend right_best [expr {min([lindex $right_best end], [lindex $shape 1] + [lindex $shape 0])}]
    }
    set right_best [lreverse $right_best]
    foreach span $spans {
      lassign $span low high
      set low [expr {double($low) / $dbu}]
      set high [expr {double($high) / $dbu}]
      set piece [expr {[lsearch -real -sorted -bisect $centres $low] + 1}]
      for {} {$piece <= $count} {incr piece} {
        set from [expr {$piece == 0 ? $low : max($low, [lindex $centres $piece-1])}]
        set to [expr {$piece == $count ? $high : min($high, [lindex $centres $piece])}]
        if {$from > $high} {
          break
        }
        set before [lindex $left_best $piece]
        set after [lindex $right_best $piece]
        if {$before == Inf} {
          set x $from
        } elseif {$after == Inf} {
          set x $to
        } else {
          set x [expr {min(max(($after - $before) / 2.0, $from), $to)}]
        }
        set value [expr {min($x + $before, $after - $x)}]
        if {$value > [lindex $worst 0]} {
          set worst [list $value $x $y]
        }
      }
    }
  }
  return $worst
}

# staggered lattice over the core
# Centres are a pitch apart in y and twice that in x, alternate rows offset by a pitch, which
# covers the plane within one pitch in the Manhattan metric. A centre off the rows goes to the
# nearest free span, clusters are then added at the worst site until the aim is met, and
# each cluster is dropped if the rest still meet it, the one moved farthest first.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $dbu / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $dbu / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
proc lattice_clusters {phase_x phase_y} {
  global core columns lines step_x step_y centre_offset row_height_dbu reach_aim dbu
  set sites {}
  set moved {}
  for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {min(round([$core yMin] + ($line + $phase_y) * $step_y), [$core yMax])}]
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
      set x [expr {min(round([$core xMin] + ($column + $phase_x) * $step_x), [$core xMax])}]
      set site [take_cluster_site $x $y]
      lassign $site left bottom
      lappend sites $site
      lappend moved [expr {abs($left + $centre_offset - $x) + abs($bottom + $row_height_dbu / 2 - $y)}]
    }
  }
  set lattice_count [llength $sites]
  set shifted 0
  foreach distance $moved {
    if {$distance > $row_height_dbu} {
      incr shifted
    }
  }

  # worst sites
  set added 0
  set worst [worst_reach $sites]
  while {[lindex $worst 0] > $reach_aim} {
    if {$added >= $lattice_count} {
      return {}
    }
    lassign $worst value x y
    lappend sites [take_cluster_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    lappend moved 0
    incr added
    set worst [worst_reach $sites]
  }

  # redundant clusters
  set removed 0
  foreach entry [lsort -integer -decreasing -index 1 [lmap site $sites distance $moved {list $site $distance}]] {
    set site [lindex $entry 0]
    set rest [lsearch -all -inline -not -exact $sites $site]
    set trial [worst_reach $rest]
    if {[lindex $trial 0] <= $reach_aim} {
      set sites $rest
      set worst $trial
      incr removed
    }
  }
  return [list $sites $worst $lattice_count $shifted $added $removed]
}

# lattice phase
# The edges of the core, the macros and the keep-out cut the lattice differently at each
# phase, so a few phases are tried and the one with the fewest clusters is kept.
set all_free_spans $free_spans
set best {}
foreach phase_y {0 0.5} {
  foreach phase_x {0 0.25 0.5 0.75} {
    set free_spans $all_free_spans
    set result [lattice_clusters $phase_x $phase_y]
    if {$result ne "" && ($best eq "" || [llength [lindex $result 0]] < [llength [lindex $best 0]])} {
      set best [list {*}$result $phase_x $phase_y]
    }
  }
}
if {$best eq ""} {
  error [format "spares: no lattice phase meets a reach of %.1f um" $reach_aim]
}
lassign $best sites worst lattice_count shifted added removed phase_x phase_y
puts [format "spares: lattice pitch %.2f x %.2f um at phase (%.2f, %.2f) for a %.2f um cluster, %d centres, %d moved off macros, halos or the keep-out, %d added, %d redundant" \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $phase_x $phase_y [expr {double($cluster_width) / $dbu}] \
  $lattice_count $shifted $added $removed]

# cluster numbers from south to north, then west to east
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -index 1 $sites]
if {[llength $sites] > 100} {
  error "spares: [llength $sites] clusters, more than two digits can number"
}

# clocks of the spare flops
# The clusters nearest the AXI4-Lite pins take clk_lite flops, all others clk.
set lite_x 0.0
set lite_y 0.0
set lite_pins 0
foreach bterm [$block getBTerms] {
  if {[string match s_axil_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set lite_x [expr {$lite_x + [$box xCenter]}]
    set lite_y [expr {$lite_y + [$box yCenter]}]
    incr lite_pins
  }
}
if {$lite_pins == 0} {
  error "spares: no s_axil_* pin"
}
set lite_x [expr {$lite_x / $lite_pins}]
set lite_y [expr {$lite_y / $lite_pins}]
set by_distance {}
set number 0
foreach site $sites {
  lassign $site left bottom
  lappend by_distance [list $number [expr {abs($left + $centre_offset - $lite_x) + abs($bottom + $row_height_dbu / 2 - $lite_y)}]]
  incr number
}
set lite_clusters [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 $spare_lite_flops-1] {lindex $entry 0}]
set clock_nets {}
foreach port {clk clk_lite} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $port"
  }
  dict set clock_nets $port [$bterm getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# cells, ties, clocks
set number 0
set spare_count 0
set flop_clocks {clk 0 clk_lite 0}
set held {}
foreach site $sites {
  lassign $site left bottom orient
  set prefix [format "%s%02d_" $spare_prefix $number]
  set cells {}
  set x $left
  foreach {role master} $spare_masters {
    set inst [odb::dbInst_create $block $master $prefix$role]
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus LOCKED
    dict set cells $role $inst
    incr x [$master getWidth]
    incr spare_count
  }

  set low [odb::dbNet_create $block ${prefix}low]
  set high [odb::dbNet_create $block ${prefix}high]
  set clock [expr {$number in $lite_clusters ? "clk_lite" : "clk"}]
  dict for {role inst} $cells {
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match TIELO* $cell] && $pin eq "L"} {
        $iterm connect $low
      } elseif {[string match TIEHI* $cell] && $pin eq "H"} {
        $iterm connect $high
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {$role eq "flop"} {
        switch -- $pin {
          CLK {$iterm connect [dict get $clock_nets $clock]}
          SE {$iterm connect $scan_enable}
          D {$iterm connect $low}
        }
      } else {
        $iterm connect [expr {$cell in $spare_high_inputs ? $high : $low}]
      }
    }
    lappend held $inst
  }
  if {[dict exists $cells flop]} {
    dict incr flop_clocks $clock
  }
  lappend held $low $high
  incr number
}
global_connect

# No later repair may size, buffer or remove a spare, so each cell and tie net is held.
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d clusters, %d cells, reach %.2f um at (%.3f, %.3f)" [llength $sites] $spare_count {*}$worst]
puts "spares: [dict get $flop_clocks clk] flops on clk, [dict get $flop_clocks clk_lite] on clk_lite nearest the AXI4-Lite pins"
if {[llength $sites] > $spare_planned_clusters} {
  puts "spares: warning: [llength $sites] clusters, over the $spare_planned_clusters that the outline allows for"
}
