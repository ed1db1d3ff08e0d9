source [file join [file dirname [info script]] settings.tcl]

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results_dir/3_place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Placement leaves the ports wired straight to logic, and sign-off wants a buffer at every
# port that switches.
buffer_ports
detailed_placement

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the
# registers, so their pins are cut loose here and hung on the register tree after it.
# A macro clock pin behind a port's clock gate stays on the gate, and the gate's clock input
# comes off the tree instead.
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
      continue
    }
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne "NULL"} {
      dict set macro_gates [$gate getName] [list $gate $iterm]
      [$gate findITerm CLK] disconnect
    } else {
      dict lappend macro_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength [concat {*}[dict values $macro_pins]]] clock pins of [dict size $macro_pins] macros taken off the clock nets"
if {[dict size $macro_gates] > 0} {
  puts "cts: [dict size $macro_gates] port clock gates of macros taken off the clock nets"
}

# trees for clk and clk_lite
# CTS_ARGS carries the options that only the make include of the tools knows, such as a
# bound on skew for a tree builder that otherwise spends skew on timing.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster \
  {*}$cts_args
detailed_placement

# register leaves of clk
# A leaf counts when a tree buffer drives register clock pins and its way back to the clk
# port passes buffers and inverters only, never a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set stage $driver
  set source ""
  while {$stage ne "NULL"} {
    set master [[$stage getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set upstream [[$stage findITerm A] getNet]
    set stage NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set stage [$iterm getInst]
      }
    }
    if {$stage eq "NULL"} {
      foreach bterm [$upstream getBTerms] {
        set source [$bterm getName]
      }
    }
  }
  if {$source eq "clk"} {
    dict set leaves [$net getName] [list $net {*}[$driver getLocation] $driver]
  }
}
puts "cts: [dict size $leaves] register leaves of clk"
if {[dict size $leaves] == 0} {
  error "cts: no register leaf of clk for the macro clock pins"
}

# macro clock pins on buffers of their own
# Each macro clock pin loads 25 fF, twice a whole leaf of registers, so a macro gets its own
# buffer beside the nearest register leaf's driver. The buffer is fed from the tree
# macro_clock_lead levels above that leaf's input net, so that the macro clock comes
# earlier than the registers' and the memories' 50 ps hold at their inputs needs fewer
# buffers. The memory paths have some 900 ps of setup slack at SS to give.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_count 0
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lassign [dict get $leaves $best] leaf_net leaf_x leaf_y leaf_driver
  set feed [[$leaf_driver findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set feed_driver NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver [$iterm getInst]
      }
    }
    if {$feed_driver eq "NULL" || ![regexp {^BUF} [[$feed_driver getMaster] getName]]} {
      break
    }
    set feed [[$feed_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_count]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, beside %s" $macro [$buffer getName] [$feed getName] [$leaf_driver getName]]
  incr macro_count
}

# port clock gates on a trunk buffer of their own
# The gates take one buffer fed from the clk pin's net, ahead of the tree's root buffer, at the
# centre of the gates, so that the file clocks lead the registers by about a tree level and
# the files' 50 ps input hold needs few buffers. Gates hung lower in the tree needed 1,047
# hold buffers at the file pins, and gates on the root net itself made every register's clock
# 18 ps later. Only the gates' clock inputs move.
if {[dict size $macro_gates] > 0} {
  set feed [[$block findBTerm clk] getNet]
  set sum_x 0
  set sum_y 0
  dict for {name entry} $macro_gates {
    lassign $entry gate pin
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_name
        set best_distance $distance
      }
    }
    lassign [dict get $leaves $best] leaf_net leaf_x leaf_y leaf_driver
    $gate setLocation [expr {round(($leaf_x + $pin_x) / 2)}] [expr {round(($leaf_y + $pin_y) / 2)}]
    $gate setPlacementStatus PLACED
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set trunk [odb::dbInst_create $block $buffer_master clkbuf_file_trunk]
  set trunk_net [odb::dbNet_create $block clknet_file_trunk]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$sum_x / [dict size $macro_gates]}] [expr {$sum_y / [dict size $macro_gates]}]
  $trunk setPlacementStatus PLACED
  dict for {name entry} $macro_gates {
    [[lindex $entry 0] findITerm CLK] connect $trunk_net
  }
  puts [format "cts: %d port clock gates on %s from %s at (%.3f, %.3f)" [dict size $macro_gates] [$trunk getName] \
    [$feed getName] {*}[lmap value [$trunk getLocation] {expr {double($value) / $dbu}}]]
}
global_connect
detailed_placement

# clk pin buffer
if {$clock_pin_buffer ne ""} {
  set clk_port [$block findBTerm clk]
  set pin_x [expr {double([[$clk_port getBBox] xCenter]) / $dbu}]
  set pin_y [expr {double([[$clk_port getBBox] yCenter]) / $dbu + 2.0}]
  insert_buffer -buffer_cell $clock_pin_buffer -net [[$clk_port getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name clk_pin_buffer -net_name clk_pin
  detailed_placement
  puts [format "cts: %s beside the clk pin at (%.3f, %.3f)" $clock_pin_buffer $pin_x $pin_y]
}

# clk_lite balanced to clk
# Paths between the two clocks are timed as synchronous, so the smaller clk_lite tree is
# delayed at its root until its mean register arrival at SS meets that of clk.
set ::clock_tree_built 1
estimate_parasitics -placement
set lite_port [$block findBTerm clk_lite]
set port_x [expr {double([[$lite_port getBBox] xCenter]) / $dbu}]
set port_y [expr {double([[$lite_port getBBox] yCenter]) / $dbu + 2.0}]
set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_lite ss]}]
puts [format "cts: clk_lite mean arrival %.1f ps ahead of clk" $gap]
set added 0
set step [expr {2.0 * $lite_balance_tolerance}]
while {$step > 0 && $gap > $step / 2 && $added < $lite_balance_limit} {
  insert_buffer -buffer_cell $lite_delay_buffer -net [[$lite_port getNet] getName] \
    -location [list $port_x $port_y] -buffer_name clk_lite_delay -net_name clk_lite_delay
  estimate_parasitics -placement
  set new_gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival clk_lite ss]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  incr added
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: %d delay buffers at the clk_lite root, mean arrival %.1f ps from clk's" $added $gap]

# reports
foreach corner {ss ff} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  foreach clock {clk clk_lite} {
    puts [format "cts: %s at %s, mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

write_db $results_dir/4_1_cts.odb
exit
