# scan flop swap
# SDFH keeps the pins CLK, D and QN of DFFHQN and adds SE and SI, so each flop is rebuilt
# as its scan twin under the same name with the same nets. SI stays open until stitching.
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    continue
  }
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_([A-Z]+)$} $master -> flop vt] || [lsearch -exact $scan_vts $vt] < 0} {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
if {[llength $refused] > 0} {
  error "scan: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr gates
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "scan: $swapped flops swapped to scan flops, $gates clock gates on scan_en"
