source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Before routing the wires are estimated from the placement, after it the stage's SPEF is read.
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# insertion delay and skew by clock and corner
foreach clock {clk clk_lite} {
  foreach corner {ss ff} {
    set mean_arrival [mean_clock_arrival $clock $corner]
    dict set mean_arrivals $clock $corner $mean_arrival
    puts [format "clock: %s at %s, mean register arrival %.1f ps" $clock $corner $mean_arrival]
    report_clock_latency -clock $clock -corner $corner -digits 1
    report_clock_skew -clock $clock -corner $corner -digits 1
  }
}

# macros on the register tree
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      continue
    }
    foreach corner {ss ff} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [$inst getName]/$pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [$inst getName]/$pin at $corner"
      }
      puts [format "clock: %s/%s at %s, arrival %.1f to %.1f ps, %.1f ps ahead of the clk registers' mean" \
        [$inst getName] $pin $corner $early $late [expr {[dict get $mean_arrivals clk $corner] - $late}]]
    }
  }
}
exit
