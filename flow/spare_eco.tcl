source [file join [file dirname [info script]] settings.tcl]

set spare_step $::env(SPARE_STEP)
if {$spare_step ni {place repair}} {
  error "spare eco: no step $spare_step"
}
set start_dir $::env(START_RESULTS_DIR)
set prefix $::env(ECO_PREFIX)
set spare_prefix $::env(SPARE_PREFIX)

define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
if {$spare_step eq "place"} {
  read_db $start_dir/5_2_eco.odb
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
    puts [format "spare eco: %s at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts [format "spare eco: %s at %s, hold WNS %.1f ps from registers and functional inputs" $step $corner \
      [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay min -from $functional_starts] {get_property $path slack}]]]
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/spare_eco_${step}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $results_dir/reports/spare_eco_${step}_hold_$corner.rpt
  }
}

# Each net is known by its pins, with the master, origin and orientation of their cells. A
# change of threshold voltage keeps the pins and their shapes, so it leaves the net as it is.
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

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare eco: no cell $name"
  }
  return $inst
}

# Start cells go back to their places and are locked while the legalizer places the others.
# They take back their own status after it.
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
  puts "spare eco: $returned start cells put back in place"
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
  puts "spare eco: $step, $changed nets routed again"

  set drc_report $results_dir/reports/spare_eco_${step}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -or_seed $router_seed -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "spare eco: $step, $violations router violations"
  if {$violations > 0} {
    error "spare eco: the router left $violations violations, see $drc_report"
  }
}

# start cells
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list [$inst getOrigin] [$inst getOrient]]
}
set pins_before [net_pins $block]

if {$spare_step eq "place"} {
  set start_file [open $results_dir/reports/start_cells.txt w]
  puts $start_file [join [lsort [dict keys $start_status]] "\n"]
  close $start_file

  global_route -start_incremental

  # spare cells at the planned sites
  set spares {}
  set clusters {}
  set links {}
  set inverters {}
  set plan_file [open $::env(SPARE_PLAN)]
  set plan [split [string trim [read $plan_file]] "\n"]
  close $plan_file
  foreach line $plan {
    set fields [lassign $line kind]
    switch -- $kind {
      reach {
        lassign $fields reach dense_reach
      }
      cluster {
        lassign $fields number x y clock
        dict set clusters $number $clock
      }
      cell -
      inverter {
        if {$kind eq "cell"} {
          lassign $fields name master x y orient
        } else {
          lassign $fields chain flop master x y orient
          set name "${prefix}scan_inverter_$chain"
        }
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL"} {
          error "spare eco: no cell $master in the libraries"
        }
        if {[$block findInst $name] ne "NULL"} {
          error "spare eco: $name is already in the layout"
        }
        set inst [odb::dbInst_create $block $lib_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set spares $name [list $x $y]
        if {$kind eq "inverter"} {
          lappend inverters [list $inst $chain [find_inst $block $flop]]
        }
      }
      link {
        lappend links $fields
      }
      "#" {
      }
      default {
        error "spare eco: cannot read the plan line '$line'"
      }
    }
  }
  puts "spare eco: [dict size $clusters] clusters, [expr {[dict size $spares] - [llength $inverters]}] spare cells"
  puts [format "spare eco: reach %.1f um at most, %.1f um around the register block and control pins" $reach $dense_reach]

  # tie nets
  # Every spare input is tied through its own cluster's tie cells, never to a rail, so that a
  # metal change cuts one tie connection and joins the logic.
  set high_inputs {NAND2x1 AOI22x1}
  set tie_nets {}
  dict for {number clock} $clusters {
    set low [odb::dbNet_create $block "${spare_prefix}${number}_low"]
    set high [odb::dbNet_create $block "${spare_prefix}${number}_high"]
    [[find_inst $block "${spare_prefix}${number}_tielo"] findITerm L] connect $low
    [[find_inst $block "${spare_prefix}${number}_tiehi"] findITerm H] connect $high
    dict set tie_nets $number [list $low $high]
  }
  dict for {name place} $spares {
    if {![regexp "^${spare_prefix}(\\d+)_" $name -> number] || [string match *_tie* $name]} {
      continue
    }
    lassign [dict get $tie_nets $number] low high
    set inst [$block findInst $name]
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      $iterm connect [expr {$cell in $high_inputs ? $high : $low}]
    }
  }
  global_connect
  legalize $block $start_status
  set moved 0
  dict for {name place} $spares {
    set box [[$block findInst $name] getBBox]
    if {[list [$box xMin] [$box yMin]] ne $place} {
      incr moved
    }
  }
  puts "spare eco: $moved spare cells moved off their planned sites by the legalizer"

  # clocks and scan
  # A spare flop behind a clock gate would capture only while the gate is enabled, so every
  # leaf is traced back to the port through the drivers of the tree.
  proc behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return 0
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return 1
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
      }
      set net [$input getNet]
    }
    return 0
  }
  # Each spare flop takes the leaf of its link's flops and goes between them: it takes the
  # shift net of the SI pin of the flop that follows, and that pin takes its output, through
  # the chain's inverter where the chain gains an odd count.
  set inverter_of {}
  foreach entry $inverters {
    lassign $entry inverter chain flop
    dict set inverter_of [$flop getName] $inverter
  }
  set spare_flops {}
  set shared_leaves 0
  foreach link $links {
    lassign $link name chain before after leaf_name
    set flop [find_inst $block $name]
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL"} {
      error "spare eco: no clock net $leaf_name"
    }
    if {[behind_gate $leaf]} {
      error "spare eco: leaf $leaf_name of $name is behind a clock gate"
    }
    set sinks [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$sinks >= $clock_sink_cluster} {
      error "spare eco: leaf $leaf_name has $sinks sinks, no room for $name"
    }
    [$flop findITerm CLK] connect $leaf
    foreach neighbour [list $before $after] {
      if {[[[find_inst $block $neighbour] findITerm CLK] getNet] eq $leaf} {
        incr shared_leaves
        break
      }
    }

    set follower [[find_inst $block $after] findITerm SI]
    set shift_net [$follower getNet]
    $follower disconnect
    [$flop findITerm SI] connect $shift_net
    set link_net [odb::dbNet_create $block "${name}_scan"]
    [$flop findITerm QN] connect $link_net
    if {[dict exists $inverter_of $name]} {
      set inverter [dict get $inverter_of $name]
      set inverted_net [odb::dbNet_create $block "${prefix}scan_link_$chain"]
      [$inverter findITerm A] connect $link_net
      [$inverter findITerm Y] connect $inverted_net
      set link_net $inverted_net
    }
    $follower connect $link_net
    lappend spare_flops $flop
  }

  # scan enable
  # Each spare flop takes the scan_en net of the nearest start flop whose net still has room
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
  foreach inst $spare_flops {
    set best ""
    dict for {name entry} $enable_nets {
      lassign $entry net loads place
      if {$loads < $max_fanout && ($best eq "" || [distance $place [center $inst]] < $best_distance)} {
        set best $name
        set best_distance [distance $place [center $inst]]
      }
    }
    if {$best eq ""} {
      error "spare eco: no scan_en net has room for [$inst getName]"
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

  set start_chains {}
  set chain_file [open $start_dir/scan_chains.txt]
  foreach line [split [string trim [read $chain_file]] "\n"] {
    if {![string match "#*" $line]} {
      lassign [regexp -all -inline {\S+} $line] chain position inverted name
      dict lappend start_chains $chain [list $name $inverted]
    }
  }
  close $chain_file
  set chain_report [open $results_dir/scan_chains.txt w]
  puts $chain_report "# chain position inverted instance"
  set chain_lengths {}
  set walked {}
  dict for {chain members} $start_chains {
    set position 0
    set inversions 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_inverted ""
    while {1} {
      set found [next_link $net 16 "scan_out\[$chain\]"]
      if {[llength $found] == 0} {
        error "spare eco: chain $chain breaks after $position flops"
      }
      lassign $found inst count
      incr inversions $count
      if {$inst eq ""} {
        break
      }
      set inverted [expr {($position + $inversions) % 2}]
      puts $chain_report "$chain $position $inverted [$inst getName]"
      dict set walked [$inst getName] $inverted
      incr position
      set net [[$inst findITerm QN] getNet]
    }
    lappend chain_lengths $position
    # The last start flop must see the same polarity from scan_in as before, so the chain
    # shifts out as it did.
    lassign [lindex $members end] last_name last_inverted
    if {[dict get $walked $last_name] != $last_inverted} {
      error "spare eco: chain $chain changed its polarity at $last_name"
    }
  }
  close $chain_report
  set lengths [lsort -unique -integer $chain_lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "spare eco: chains of $lengths flops are not balanced within one flop"
  }
  set lite_flops 0
  foreach inst $spare_flops {
    if {![dict exists $walked [$inst getName]]} {
      error "spare eco: [$inst getName] is on no chain"
    }
    if {[dict get $clusters [regsub {^.*_(\d+)_flop$} [$inst getName] {\1}]] eq "clk_lite"} {
      incr lite_flops
    }
  }
  puts "spare eco: [llength $spare_flops] spare flops on ungated leaves, $lite_flops of them on clk_lite, $shared_leaves on a neighbour's leaf"
  puts "spare eco: chains of $lengths flops, [llength $inverters] inverters in new links"

  set unconnected 0
  dict for {name place} $spares {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] eq "NULL" && ([$iterm getSigType] in {POWER GROUND} || [$iterm isInputSignal])} {
        puts "spare eco: $name pin [[$iterm getMTerm] getName] on no net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "spare eco: $unconnected pins of new cells on no net"
  }

  # The spare flops' scan links are routed at twice the spacing, so that they add little
  # coupling to the wires beside them. The start ECO's clock branch has about 1 ps of port skew
  # margin, and a link along its trunk at the normal spacing took all of it.
  create_ndr -name spare_link -spacing *2
  set spaced 0
  foreach net [$block getNets] {
    if {[regexp "^${spare_prefix}\\d+_flop_scan\$|^${prefix}scan_link_\\d+\$" [$net getName]]} {
      assign_ndr -ndr spare_link -net [$net getName]
      incr spaced
    }
  }
  if {$spaced < [llength $spare_flops]} {
    error "spare eco: $spaced scan links at twice the spacing, fewer than the [llength $spare_flops] spare flops"
  }
  puts "spare eco: $spaced scan links at twice the spacing"

  route_changed $block $pins_before place
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/5_1_patch.spef
  read_spef $results_dir/5_1_patch.spef
  report_corners place
  write_db $results_dir/5_1_patch.odb
  exit
}

# repair on the extracted wires
read_spef $results_dir/5_1_patch.spef
report_corners before
set start_file [open $results_dir/reports/start_cells.txt]
set base_cells {}
foreach name [split [string trim [read $start_file]] "\n"] {
  dict set base_cells $name 1
}
close $start_file
set spare_flops {}
set link_nets {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*_flop" [$inst getName]]} {
    lappend spare_flops $inst
    foreach pin {SI QN} {
      dict set link_nets [[$inst findITerm $pin] getNet] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match "${prefix}scan_inverter_*" [$inst getName]]} {
    dict set link_nets [[$inst findITerm Y] getNet] 1
  }
}

# hold on the spare flops' links
# Every cell and every other net is held, so that hold buffers go only on the nets into and
# out of the spare flops and their inverters. The start paths keep their own repair.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $link_nets $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
set hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args {*}$repair_args
foreach object $held {
  $object setDoNotTouch 0
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set hold_ceiling [expr {2 * [llength $spare_flops]}]
puts "spare eco: [llength $hold_buffers] hold buffers on the spare flops' links, under the ceiling of $hold_ceiling"
if {[llength $hold_buffers] > $hold_ceiling} {
  error "spare eco: [llength $hold_buffers] hold buffers, over the ceiling of $hold_ceiling"
}
legalize $block $start_status
report_corners hold

# setup by sizing start cells in place
# A start cell may take another threshold voltage, or a larger drive whose footprint fits in
# its own sites and the free sites to its right, so that no neighbour moves. Cells of the clock
# tree, flops, clock gates, macros and the cells of this ECO keep their masters. A size that
# does not fit falls back to the old size at the new threshold voltage and is held there, and
# repair looks again.
proc row_cells {block} {
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

proc fits {block inst} {
  global row_spans occupied
  set box [$inst getBBox]
  set inside 0
  foreach span [expr {[dict exists $row_spans [$box yMin]] ? [dict get $row_spans [$box yMin]] : {}}] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach entry [dict get $occupied [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      return 0
    }
  }
  return 1
}

set row_spans {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict lappend row_spans [lindex $origin 1] \
    [list [lindex $origin 0] [expr {[lindex $origin 0] + [$row getSiteCount] * [[$row getSite] getWidth]}]]
}
set sizable {}
set start_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set start_masters $name [$master getName]
  if {![dict exists $base_cells $name] || [$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    dict set sizable $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $sizable [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
set setup_margin_ps [expr {[info exists ::env(SPARE_SETUP_MARGIN)] ? $::env(SPARE_SETUP_MARGIN) : $eco_setup_margin}]
set fallbacks 0
for {set round 0} {$round < 3} {incr round} {
  repair_timing -setup -setup_margin $setup_margin_ps -sequence size,vt_swap {*}$repair_args
  # sizing can shift a neighbour by a site or two to make room, so every cell goes back first
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [list [$inst getOrigin] [$inst getOrient]] ne [dict get $start_places $name]} {
      lassign [dict get $start_places $name] origin orient
      $inst setOrient $orient
      $inst setOrigin {*}$origin
    }
  }
  set occupied [row_cells $block]
  set misfits 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $sizable $name] || [$inst isDoNotTouch]} {
      continue
    }
    set start_master [dict get $start_masters $name]
    if {[[$inst getMaster] getName] eq $start_master} {
      continue
    }
    lassign [dict get $start_places $name] origin orient
    if {[fits $block $inst]} {
      continue
    }
    set same_size [regsub {_(R|L|SL)$} $start_master "_[lindex [split [[$inst getMaster] getName] _] end]"]
    if {[$db findMaster $same_size] eq "NULL" || [lsearch -exact $dont_use_cells $same_size] >= 0} {
      set same_size $start_master
    }
    replace_cell $name $same_size
    $inst setOrigin {*}$origin
    $inst setDoNotTouch 1
    lappend held $inst
    incr misfits
  }
  incr fallbacks $misfits
  puts "spare eco: sizing round $round, $misfits sizes that do not fit in place taken back"
  if {$misfits == 0} {
    break
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "spare eco: [llength $resized] start cells resized in place"
set resized_file [open $results_dir/reports/spare_eco_resized.txt w]
foreach name $resized {
  puts $resized_file "$name [dict get $start_masters $name] [[[$block findInst $name] getMaster] getName]"
}
close $resized_file
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [list [$inst getOrigin] [$inst getOrient]] ne [dict get $start_places $name]} {
    puts "spare eco: $name moved from [dict get $start_places $name] to [$inst getOrigin] [$inst getOrient]"
    incr moved
  }
}
if {$moved > 0} {
  error "spare eco: $moved start cells moved"
}
check_placement -verbose

route_changed $block $pins_before repair
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/5_2_eco.spef
read_spef $results_dir/5_2_eco.spef
puts "spare eco: [check_antennas -report_file $results_dir/reports/spare_eco_antennas.rpt] antenna violations"
report_corners after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/spare_eco_limits.rpt

# exceptions of the frozen clock tree, for the sign-off configuration
# The spare flops are new sinks of the tree.
set except_file [open $results_dir/frozen_except.toml w]
puts $except_file "# Generated by the repair step of flow/spare_eco.tcl for [file tail $results_dir]: the spare flops,"
puts $except_file "# which are new sinks of the clock tree. make check-except compares this file with the one"
puts $except_file "# that the build writes."
puts $except_file "\[frozen\]"
puts $except_file "except = \["
foreach name [lsort [lmap inst $spare_flops {$inst getName}]] {
  puts $except_file "  '$name',"
}
puts $except_file "\]"
close $except_file
write_db $results_dir/5_2_eco.odb
exit
