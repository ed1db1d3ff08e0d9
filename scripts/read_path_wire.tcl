source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/3_place.odb
source $platform_dir/setRC.tcl
read_sdc $flow_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hpwl {net} {
  global dbu
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $dbu}]
}

# read data by lane: file to read register, and read register to its loads
set lanes {}
foreach inst [$block getInsts] {
  if {![regexp {u_window_ram_w([01])_l([0-3])\.read_data} [$inst getName] -> window lane]} {
    continue
  }
  if {![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm QN] getNet]
  if {$q_net eq "NULL"} {
    set q_net [[$inst findITerm Q] getNet]
  }
  if {$d_net eq "NULL" || $q_net eq "NULL"} {
    error "read path: [$inst getName] has an open D or Q"
  }
  dict lappend lanes $lane [list [hpwl $d_net] [hpwl $q_net] [$inst getName]]
}
if {[dict size $lanes] != 4} {
  error "read path: found read registers of [dict size $lanes] lanes, expected 4"
}

set total_in 0.0
set total_out 0.0
foreach lane [lsort [dict keys $lanes]] {
  set in 0.0
  set out 0.0
  set worst ""
  foreach entry [dict get $lanes $lane] {
    lassign $entry d q name
    set in [expr {$in + $d}]
    set out [expr {$out + $q}]
  }
  set count [llength [dict get $lanes $lane]]
  set slack [get_property [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects \
    [get_cells -hierarchical *u_window_ram_w*_l${lane}.read_data*] -filter "direction == output"]] 0] slack]
  puts [format "read path: lane %s, %d registers, file to register %.0f um, register to loads %.0f um, worst slack %.1f ps" \
    $lane $count $in $out $slack]
  set total_in [expr {$total_in + $in}]
  set total_out [expr {$total_out + $out}]
}
puts [format "read path: all lanes, file to register %.0f um, register to loads %.0f um" $total_in $total_out]
