# Parasitics of a routed layout, by the open extractor from the layout's DEF, with the kit's RC
# rules and each cut layer's resistance from the kit's RC settings. The layout tool's own
# extraction gives vias no resistance and reads some nets' capacitance otherwise. A repair that
# must judge its paths on the wires that sign-off times reads this SPEF instead.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set rc_file [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: no cut layer $name in $tech_lef"
    }
    # the RC settings give kilohms, the database ohms
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [get_nets *]] nets, $cuts cut layers with resistance"
