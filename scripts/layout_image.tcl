source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$results_dir/3_place.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "[file rootname $layout_def].png"}]
set spare_map [expr {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def

# cells, macros and the keep-out, without wires and power straps
set image_options {-width 1600
  -display_option {{Nets/*} false}
  -display_option {{Shape Types/Routing/*} false}
  -display_option {{Instances/Physical/*} false}
  -display_option {{Tracks/*} false}
  -display_option {{Misc/Scale bar} true}}
if {!$spare_map} {
  save_image {*}$image_options $image
  puts "image: $image"
  exit
}

# spare cells by name, spare_<cluster>_<role> with an optional _<index>
set gate_roles {inv buf nand2 nor2 aoi22 oai22 ao22 xor2}
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{2,})_([a-z][a-z0-9]*)(_[0-9]+)?$} [$inst getName] -> cluster role]} {
    if {$role ni [concat $gate_roles flop tielo tiehi]} {
      puts "spare map: FAIL: [$inst getName] has the role $role, which is no spare role"
      exit 1
    }
    dict lappend clusters $cluster [list $inst $role]
  }
}
if {[dict size $clusters] == 0} {
  puts "spare map: FAIL: $layout_def holds no spare cell (no instance named spare_<cluster>_<role>)"
  exit 1
}

proc reaches_beyond {net members} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $members} {
      return 1
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# tie nets of every cluster
set tie_nets {}
dict for {cluster entries} $clusters {
  foreach entry $entries {
    lassign $entry inst role
    if {$role in {tielo tiehi}} {
      lappend tie_nets {*}[output_nets $inst]
    }
  }
}

# cells in use
# A gate is in use once its output reaches another pin, and a flop once its D leaves the
# tie nets, since every spare flop is clocked and on a scan chain from the start. A tie
# cell is in use once its net reaches a pin outside its cluster.
set used {}
set totals {}
set used_counts {}
foreach cluster [lsort [dict keys $clusters]] {
  set members [lmap entry [dict get $clusters $cluster] {lindex $entry 0}]
  foreach entry [dict get $clusters $cluster] {
    lassign $entry inst role
    set in_use 0
    if {$role in {tielo tiehi}} {
      foreach net [output_nets $inst] {
        set in_use [expr {$in_use || [reaches_beyond $net $members]}]
      }
    } elseif {$role eq "flop"} {
      set data [$inst findITerm D]
      if {$data eq "NULL"} {
        puts "spare map: FAIL: [$inst getName] has no pin D"
        exit 1
      }
      set in_use [expr {[$data getNet] ne "NULL" && [$data getNet] ni $tie_nets}]
    } else {
      foreach net [output_nets $inst] {
        set in_use [expr {$in_use || [reaches_beyond $net [list $inst]]}]
      }
    }
    dict incr totals $role
    dict incr used_counts $role $in_use
    if {$in_use} {
      dict lappend used $cluster [$inst getName]
    }
  }
}

# summary
set spare_count [tcl::mathop::+ {*}[dict values $totals]]
set used_count [tcl::mathop::+ {*}[dict values $used_counts]]
set counts [lmap role [lsort [dict keys $totals]] {
  format "%s %d of %d" $role [dict get $used_counts $role] [dict get $totals $role]
}]
puts "spare map: [dict size $clusters] clusters, $spare_count spares, $used_count in use ([join $counts {, }])"
dict for {cluster names} $used {
  puts "spare map: cluster $cluster in use: [join [lsort $names] { }]"
}

# markers
# The cells are about two pixels high at this width, so each cluster also gets a square
# around it and its number, and each spare in use a dot, all drawn as text labels, whose
# size is in pixels.
set cluster_group 2
set cluster_color cyan
set used_group 3
set used_color magenta
set box_pixels 30
set dot_pixels 12
set number_pixels 15
set legend_pixels 15
set die [$block getDieArea]
set die_centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# picture area, the die with a margin and a band below for the legend
set margin [expr {0.03 * [ord::dbu_to_microns [$die dx]]}]
set microns_per_pixel [expr {([ord::dbu_to_microns [$die dx]] + 2 * $margin) / [dict get $image_options -width]}]
set legend_band [expr {2 * $legend_pixels * $microns_per_pixel}]
set image_area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die yMin]] - $margin - $legend_band}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

proc centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc overlaps {area others} {
  lassign $area left bottom right top
  foreach other $others {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      return 1
    }
  }
  return 0
}

# cluster centres and squares, the squares also as areas in microns
set centres {}
set taken {}
dict for {cluster entries} $clusters {
  set box [[lindex $entries 0 0] getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach entry $entries {
    set box [[lindex $entry 0] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set x [ord::dbu_to_microns [expr {($left + $right) / 2}]]
  set y [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]
  set extent [ord::dbu_to_microns [expr {max($right - $left, $top - $bottom)}]]
  set pixels [expr {max($box_pixels, int(ceil($extent / $microns_per_pixel)) + 6)}]
  set half_box [expr {$pixels * 0.55 * $microns_per_pixel}]
  dict set centres $cluster [list $x $y $pixels]
  lappend taken [list [expr {$x - $half_box}] [expr {$y - $half_box}] [expr {$x + $half_box}] [expr {$y + $half_box}]]
}

# dots of the spares in use
set half_dot [expr {$dot_pixels * 0.4 * $microns_per_pixel}]
dict for {cluster names} $used {
  foreach name $names {
    lassign [centre [[$block findInst $name] getBBox]] x y
    lappend taken [list [expr {$x - $half_dot}] [expr {$y - $half_dot}] [expr {$x + $half_dot}] [expr {$y + $half_dot}]]
  }
}

# Each number goes beside its square, towards the middle of the block, else above, below or
# on the far side, wherever it covers no other square or number.
set numbers {}
dict for {cluster point} $centres {
  lassign $point x y pixels
  set gap [expr {$pixels * 0.55 * $microns_per_pixel + 3 * $microns_per_pixel}]
  set width [expr {0.62 * $number_pixels * [string length $cluster] * $microns_per_pixel}]
  set height [expr {$number_pixels * $microns_per_pixel}]
  set inward [expr {$x < $die_centre ? 1 : -1}]
  set candidates [list \
    [list [expr {$x + $inward * $gap}] $y [expr {$inward > 0 ? "left center" : "right center"}] \
      [expr {$x + $inward * ($gap + $width / 2)}] $y] \
    [list $x [expr {$y + $gap}] "bottom center" $x [expr {$y + $gap + $height / 2}]] \
    [list $x [expr {$y - $gap}] "top center" $x [expr {$y - $gap - $height / 2}]] \
    [list [expr {$x - $inward * $gap}] $y [expr {$inward > 0 ? "right center" : "left center"}] \
      [expr {$x - $inward * ($gap + $width / 2)}] $y]]
  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    lassign $candidate - - - middle_x middle_y
    set area [list [expr {$middle_x - $width / 2}] [expr {$middle_y - $height / 2}] \
      [expr {$middle_x + $width / 2}] [expr {$middle_y + $height / 2}]]
    if {![overlaps $area $taken]} {
      set chosen $candidate
      break
    }
  }
  lassign $chosen label_x label_y anchor middle_x middle_y
  lappend taken [list [expr {$middle_x - $width / 2}] [expr {$middle_y - $height / 2}] \
    [expr {$middle_x + $width / 2}] [expr {$middle_y + $height / 2}]]
  dict set numbers $cluster [list $label_x $label_y $anchor]
}

# legend texts
set legend_texts [list "\u25a1 spare cluster" "\u25cf spare in use ($used_count)"]
set legend_widths [lmap text $legend_texts {expr {0.62 * $legend_pixels * [string length $text] * $microns_per_pixel}}]
set legend_gap [expr {4 * $legend_pixels * $microns_per_pixel}]

proc draw_spares {} {
  global clusters used centres numbers image_options image
  global cluster_group cluster_color used_group used_color dot_pixels number_pixels
  global legend_texts legend_widths legend_gap legend_pixels image_area margin legend_band
  dict for {cluster entries} $clusters {
    set in_use [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : {}}]
    foreach entry $entries {
      set name [[lindex $entry 0] getName]
      if {$name ni $in_use} {
        gui::highlight_inst $name $cluster_group
      }
    }
    lassign [dict get $centres $cluster] x y pixels
    gui::add_label $x $y "\u25a1" "center" $cluster_color $pixels
    lassign [dict get $numbers $cluster] x y anchor
    gui::add_label $x $y $cluster $anchor $cluster_color $number_pixels
  }

  # spares in use last, so that no square or number covers them
  dict for {cluster names} $used {
    foreach name $names {
      gui::highlight_inst $name $used_group
      gui::add_label {*}[centre [[[ord::get_db_block] findInst $name] getBBox]] "\u25cf" "center" $used_color $dot_pixels
    }
  }

  # legend in the band below the die
  lassign $image_area x bottom
  set x [expr {$x + $margin}]
  foreach text $legend_texts width $legend_widths color [list $cluster_color $used_color] {
    gui::add_label $x [expr {$bottom + $legend_band / 2}] $text "left center" $color $legend_pixels
    set x [expr {$x + $width + $legend_gap}]
  }
  save_image -area $image_area {*}$image_options $image
}

# Highlights and labels exist only in the GUI, which runs the drawing and then closes.
file delete $image
gui::show draw_spares false
if {![file exists $image]} {
  puts "spare map: FAIL: $image was not written"
  exit 1
}
puts "image: $image"
exit
