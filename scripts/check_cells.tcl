if {[llength $argv] < 2 || [llength $argv] > 4} {
    puts stderr "usage: check_cells.tcl CELL_LIST_DIR NETLIST \[TOP\] \[SLVT_LIMIT_PERCENT\]"
    exit 2
}
lassign $argv list_dir netlist_path top slvt_limit
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

proc fail {message} {
    puts stderr "check_cells: FAIL: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc read_list {path} {
    set names [dict create]
    foreach name [split [read_file $path] \n] {
        set name [string trim $name]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    if {[dict size $names] == 0} {
        fail "$path is empty"
    }
    return $names
}
set approved [read_list [file join $list_dir approved.txt]]
set physical [read_list [file join $list_dir physical.txt]]

# strip names, comments and attributes
set text [read_file $netlist_path]
regsub -all {\\[^\s]+} $text { ESCAPED } text
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\(\*.*?\*\)} $text { } text
regsub -all {"[^"]*"} $text { STRING } text
regsub -all {\mendmodule\M} $text {endmodule;} text

set declarations {input output inout wire tri reg logic supply0 supply1 assign parameter localparam defparam genvar timescale}
set identifier {[A-Za-z_][A-Za-z0-9_$]*}
set module ""
set modules [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    regsub {^`\S+\s+\S+\s*} $statement {} statement
    set first [lindex [regexp -inline "^$identifier" $statement] 0]
    if {$first eq "module"} {
        if {![regexp "^module\\s+($identifier)" $statement -> module]} {
            fail "unparsed module header: [string range $statement 0 80]"
        }
        dict set modules $module {}
        continue
    }
    if {$first eq "endmodule"} {
        set module ""
        continue
    }
    if {$first in $declarations} {
        continue
    }
    if {$module eq ""} {
        fail "statement outside a module: [string range $statement 0 80]"
    }
    if {![regexp "^($identifier)\\s*(#\\s*\\(.*\\))?\\s*($identifier|ESCAPED)(\\s*\\\[\[^\]\]*\\\])?\\s*\\((.*)\\)\$" $statement -> cell]} {
        fail "unparsed statement in $module: [string range $statement 0 80]"
    }
    dict set modules $module $cell [expr {[dict exists $modules $module $cell] ? [dict get $modules $module $cell] + 1 : 1}]
}
if {[dict size $modules] == 0} {
    fail "no module in $netlist_path"
}

# flatten from the top
if {$top eq ""} {
    set used {}
    dict for {name cells} $modules {
        lappend used {*}[dict keys $cells]
    }
    set tops {}
    foreach name [dict keys $modules] {
        if {$name ni $used} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        fail "top is not unique ([join $tops {, }]): name it"
    }
    set top [lindex $tops 0]
}
if {![dict exists $modules $top]} {
    fail "module $top is not in $netlist_path"
}

proc leaf_counts {name depth} {
    global modules
    if {$depth > 64} {
        fail "module $name is nested too deep"
    }
    set counts [dict create]
    dict for {cell count} [dict get $modules $name] {
        if {[dict exists $modules $cell]} {
            dict for {leaf inner} [leaf_counts $cell [expr {$depth + 1}]] {
                dict incr counts $leaf [expr {$count * $inner}]
            }
        } else {
            dict incr counts $cell $count
        }
    }
    return $counts
}
set counts [leaf_counts $top 0]

# tally by class
set total 0
set standard 0
set macro_count 0
set physical_count 0
set slvt 0
set unapproved {}
dict for {cell count} [lsort -stride 2 $counts] {
    incr total $count
    if {$cell in $macros} {
        incr macro_count $count
        continue
    }
    if {[dict exists $physical $cell]} {
        incr physical_count $count
        continue
    }
    incr standard $count
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt $count
    }
    if {![dict exists $approved $cell]} {
        lappend unapproved $cell $count
    }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]

puts "check_cells: $netlist_path, top $top"
puts "check_cells: instances $total, standard cells $standard, macros $macro_count, taps and fillers $physical_count"
puts [format "check_cells: SLVT %d of %d standard cells, %.2f%%" $slvt $standard $share]
set failed 0
foreach {cell count} $unapproved {
    puts stderr "check_cells: unapproved cell $cell, $count instances"
    set failed 1
}
if {$standard == 0} {
    puts stderr "check_cells: no standard cell in $top"
    set failed 1
}
if {$slvt_limit ne "" && $share > $slvt_limit} {
    puts stderr [format "check_cells: SLVT share %.2f%% is over the limit of %s%%" $share $slvt_limit]
    set failed 1
}
if {$failed} {
    fail "[expr {[llength $unapproved] / 2}] unapproved cells in $netlist_path"
}
puts "check_cells: PASS"
