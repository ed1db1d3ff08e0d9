source [file join [file dirname [info script]] settings.tcl]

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

# order inside a region
# A chain runs north along the west half of its region and back south along the east half,
# so both ends stay near the south edge, where the scan pins are.
set chains {}
foreach group $groups {
  set xs [lsort -integer [lmap flop $group {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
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
}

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
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $shift_net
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
  if {[string match TIE* [[$inst getMaster] getName]]} {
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
