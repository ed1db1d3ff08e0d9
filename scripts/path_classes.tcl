proc fail {message} {
  puts "path classes: FAIL: $message"
  exit 1
}

foreach name {PATH_MODE PATH_CORNER SIGNOFF_TIMING PATH_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set run [file join $::env(SIGNOFF_TIMING) $mode $corner]
set report_file $::env(PATH_REPORT)
set started [clock seconds]
set near_limit 20.0
set worst_tolerance 0.5
set failures {}

# what the sign-off run loaded for this mode and corner, as its own script names it
foreach name {sta.tcl sta.tsv} {
  if {![file readable $run/$name]} {
    fail "no $run/$name"
  }
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set file [open $run/sta.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $file
foreach key {libs odb spef sdc vars root} {
  if {[catch {$reader eval [list set ::so::$key]} value] || $value eq ""} {
    fail "$run/sta.tcl gives no $key"
  }
  set loaded($key) $value
}
interp delete $reader
foreach path [concat $loaded(libs) $loaded(odb) $loaded(spef) $loaded(sdc)] {
  if {![file readable $path]} {
    fail "the sign-off run read $path, which is gone"
  }
}

# endpoint slacks of the sign-off run
set file [open $run/sta.tsv]
while {[gets $file line] >= 0} {
  if {![string match "slack\t*" $line]} {
    continue
  }
  lassign [split $line \t] -> side -> -> slack endpoint
  dict set signoff_slack $side $endpoint [expr {$slack * 1000.0}]
}
close $file
foreach side {max min} {
  if {![dict exists $signoff_slack $side]} {
    fail "$run/sta.tsv has no $side slack rows"
  }
}

# The kit's combinational libraries time a few arcs from output ports, which the sign-off run silences too.
suppress_message STA 1212
foreach lib $loaded(libs) {
  read_liberty $lib
}
read_db $loaded(odb)
set file [open $loaded(spef)]
set divider ""
while {$divider eq "" && [gets $file line] >= 0} {
  regexp {^\*DIVIDER\s+(\S+)} $line -> divider
}
close $file
if {$divider ne "/"} {
  fail "$loaded(spef) has divider '$divider', not /"
}
read_spef $loaded(spef)

set ::clock_tree_built 1
foreach {name value} $loaded(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $loaded(root)
foreach sdc $loaded(sdc) {
  uplevel #0 [list source $sdc]
}
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals, after which the timer keeps the nets it reduced then.
# The parasitics are read again, as the sign-off run does.
read_spef $loaded(spef)
set load_seconds [expr {[clock seconds] - $started}]

# start sets
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  fail "the database has no macro"
}
set macro_cells [get_cells $macros]
foreach name $macros {
  dict set instance_kind $name macro
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set all_launch {}
foreach clock $clocks {
  set launch($clock) {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[dict exists $instance_kind $name] && [dict get $instance_kind $name] eq "macro"} {
      continue
    }
    if {[dict exists $instance_kind $name]} {
      fail "register $name is clocked by [lindex [dict get $instance_kind $name] 1] and by $clock"
    }
    dict set instance_kind $name "register $clock"
    lappend launch($clock) $cell
    lappend all_launch $cell
  }
}
set unclocked {}
foreach cell [all_registers -cells] {
  if {![dict exists $instance_kind [get_full_name $cell]]} {
    lappend unclocked $cell
  }
}

# ports by interface
set port_groups {
  resets input {rst_n s_axil_aresetn}
  "s_axis inputs" input {s_axis_*}
  "m_axis inputs" input {m_axis_*}
  "s_axil inputs" input {s_axil_*}
  "scan inputs" input {scan_*}
  "s_axis outputs" output {s_axis_*}
  "m_axis outputs" output {m_axis_*}
  "s_axil outputs and irq" output {s_axil_* irq}
  "scan outputs" output {scan_*}
}
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set group ""
  foreach {label side patterns} $port_groups {
    if {$side ne $direction || ($direction eq "input" && $name ni $data_inputs)} {
      continue
    }
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $label
      }
    }
  }
  if {$group eq ""} {
    set group other
    if {$name in $data_inputs} {
      lappend other_ports $port
    }
  } else {
    dict lappend group_ports $group $port
  }
  dict set port_kind $name [list port $group]
}

proc start_kind {name} {
  if {[dict exists $::port_kind $name]} {
    return [dict get $::port_kind $name]
  }
  set instance [string range $name 0 [string last / $name]-1]
  if {[dict exists $::instance_kind $instance]} {
    return [dict get $::instance_kind $instance]
  }
  return other
}

# The worst path of each endpoint within a query, with its start and clocks.
proc endpoint_paths {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set pin [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    set slack [get_property $path slack]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} {
      continue
    }
    dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] $pin [get_property $path startpoint]]
  }
  return $found
}

proc pins_of {ends args} {
  set pins {}
  foreach kind $args {
    if {[dict exists $ends $kind]} {
      lappend pins {*}[dict get $ends $kind]
    }
  }
  return $pins
}

proc merge {first second} {
  dict for {endpoint path} $second {
    if {![dict exists $first $endpoint] || [lindex $path 0] < [lindex [dict get $first $endpoint] 0]} {
      dict set first $endpoint $path
    }
  }
  return $first
}

set report [open $report_file w]
puts $report "path classes: $mode mode, $corner corner"
puts $report "sign-off run: $run"
foreach path [concat $loaded(libs) $loaded(odb) $loaded(spef) $loaded(sdc)] {
  puts $report "read: $path"
}
puts $report ""
puts $report "Register classes end at D pins and clock gate enables, scan links at SI pins and scan_out."
puts $report "A port path also counts in scan links where it ends there. Each class gives the worst path"
puts $report "of the class at each endpoint, and '< 20 ps' counts the endpoints where that is below 20 ps."
puts $report ""

foreach side {max min} {
  set check [dict get {max setup min hold} $side]

  # every endpoint, and its kind by what it captures
  set all [endpoint_paths $side]
  set ends {}
  dict for {endpoint path} $all {
    set kind [start_kind $endpoint]
    if {[lindex $kind 0] eq "register" && [string range $endpoint [string last / $endpoint]+1 end] eq "SI"} {
      set kind scan
    } elseif {[lindex $kind 0] ni {port macro}} {
      set kind [expr {[lindex $path 3] in $clocks ? [list data [lindex $path 3]] : "other"}]
    }
    dict set end_kind $endpoint $kind
    dict lappend ends $kind [lindex $path 4]
  }

  # class queries
  set data_ends [pins_of $ends {*}[lmap clock $clocks {list data $clock}]]
  set macro_ends [pins_of $ends macro]
  set scan_ends [pins_of $ends scan {port {scan outputs}}]
  set other_ends [pins_of $ends other {port other}]
  set class_names {}
  set queries {}
  lappend queries "macro to register" [list -from $macro_cells -to $data_ends]
  lappend queries "register to macro" [list -from $all_launch -to $macro_ends]
  foreach launch_clock $clocks {
    foreach capture_clock $clocks {
      lappend queries "$launch_clock to $capture_clock" \
        [list -from $launch($launch_clock) -to [pins_of $ends [list data $capture_clock]]]
    }
  }
  foreach {label direction patterns} $port_groups {
    if {![dict exists $group_ports $label]} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend queries $label [list $option [dict get $group_ports $label]]
  }
  lappend queries "scan links" [list -to $scan_ends]
  lappend queries other [list -from $macro_cells -to $macro_ends]
  if {[llength $other_ports] || [llength $unclocked]} {
    lappend queries other [list -from [concat $other_ports $unclocked]]
  }
  if {[llength $other_ends]} {
    lappend queries other [list -to $other_ends]
  }

  set results {}
  foreach {label arguments} $queries {
    if {$label ni $class_names} {
      lappend class_names $label
      dict set results $label {}
    }
    set empty 0
    foreach {option objects} $arguments {
      if {![llength $objects]} {
        set empty 1
      }
    }
    if {!$empty} {
      set query_start [clock milliseconds]
      set found [endpoint_paths $side {*}$arguments]
      dict set results $label [merge [dict get $results $label] $found]
      puts [format "path classes: %s %s, %s: %d endpoints in %.1f s" $mode $corner "$check $label" [dict size $found] \
        [expr {([clock milliseconds] - $query_start) / 1000.0}]]
    }
  }

  # Each endpoint's worst path must come back from every class it belongs to. A filtered search
  # can settle on another clock path for the reconvergence credit, so it is held to the
  # tolerance of the sign-off comparison, and the largest difference is reported.
  set covered {}
  dict for {label found} [dict get $results] {
    dict for {endpoint path} $found {
      dict set covered $endpoint 1
    }
  }
  set unclassified 0
  foreach endpoint [dict keys $all] {
    if {![dict exists $covered $endpoint]} {
      incr unclassified
    }
  }
  set missed 0
  set expected {}
  set class_difference 0.0
  set class_difference_at ""
  dict for {endpoint path} $all {
    lassign $path slack start
    set from [start_kind $start]
    set to [dict get $end_kind $endpoint]
    set members {}
    if {$from eq "macro" && [lindex $to 0] eq "data"} {
      lappend members "macro to register"
    }
    if {[lindex $from 0] eq "register" && $to eq "macro"} {
      lappend members "register to macro"
    }
    if {[lindex $from 0] eq "register" && [lindex $to 0] eq "data"} {
      lappend members "[lindex $from 1] to [lindex $to 1]"
    }
    if {[lindex $from 0] eq "port" && [lindex $from 1] ne "other"} {
      lappend members [lindex $from 1]
    }
    if {[lindex $to 0] eq "port" && [lindex $to 1] ne "other"} {
      lappend members [lindex $to 1]
    }
    if {$to eq "scan" || $to eq {port {scan outputs}}} {
      lappend members "scan links"
    }
    if {($from eq "macro" && $to eq "macro") || $from eq "other" || [lindex $from 1] eq "other" || $to eq "other" || [lindex $to 1] eq "other"} {
      lappend members other
    }
    if {![llength $members]} {
      lappend failures "$check: endpoint $endpoint from $start falls in no class"
    }
    foreach label $members {
      dict set expected $label 1
      set found [dict get $results $label]
      if {![dict exists $found $endpoint]} {
        set instead "no path"
      } else {
        lassign [dict get $found $endpoint] class_slack class_start
        set difference [expr {abs($class_slack - $slack)}]
        if {$difference > $class_difference} {
          set class_difference $difference
          set class_difference_at "$endpoint in $label"
        }
        if {$difference <= $worst_tolerance} {
          continue
        }
        set instead [format "%.3f ps from %s" $class_slack $class_start]
      }
      incr missed
      if {$missed <= 10} {
        lappend failures [format "%s: class %s lost the worst path of %s (%.3f ps from %s), it has %s" \
          $check $label $endpoint $slack $start $instead]
      }
    }
  }
  if {$missed > 10} {
    lappend failures "$check: [expr {$missed - 10}] more lost worst paths"
  }

  # table
  set worst ""
  dict for {endpoint path} $all {
    if {$worst eq "" || [lindex $path 0] < [lindex $worst 1]} {
      set worst [list $endpoint {*}$path]
    }
  }
  puts $report "$check at $corner"
  puts $report [format "%-24s %10s %9s %9s  %-21s %s" class "worst ps" endpoints "< 20 ps" clocks "path that sets the worst"]
  foreach label $class_names {
    set found [dict get $results $label]
    if {![dict size $found]} {
      if {[dict exists $expected $label]} {
        lappend failures "$check: class $label has endpoints but its query found no path"
      }
      puts $report [format "%-24s %10s %9s %9s  %-21s %s" $label - 0 - - "no timed path"]
      continue
    }
    set class_worst ""
    set near 0
    dict for {endpoint path} $found {
      if {[lindex $path 0] < $near_limit} {
        incr near
      }
      if {$class_worst eq "" || [lindex $path 0] < [lindex $class_worst 1]} {
        set class_worst [list $endpoint {*}$path]
      }
    }
    lassign $class_worst endpoint slack start launch_clock capture_clock
    puts $report [format "%-24s %10.2f %9d %9d  %-21s %s -> %s" $label $slack [dict size $found] $near \
      "$launch_clock -> $capture_clock" $start $endpoint]
    dict set class_worsts $side $label $class_worst
  }
  puts $report ""

  # against the sign-off run
  set signoff [dict get $signoff_slack $side]
  set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]
  set largest 0.0
  set largest_at ""
  set absent 0
  dict for {endpoint slack} $signoff {
    if {![dict exists $all $endpoint]} {
      incr absent
      continue
    }
    set difference [expr {abs([lindex [dict get $all $endpoint] 0] - $slack)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_at $endpoint
    }
  }
  puts $report [format "%s endpoints: %d timed here, %d by the sign-off run, %d of them in no class" \
    $check [dict size $all] [dict size $signoff] $unclassified]
  puts $report [format "%s worst: %.3f ps here at %s, %.3f ps by the sign-off run, difference %.3f ps" \
    $check [lindex $worst 1] [lindex $worst 0] $signoff_worst [expr {[lindex $worst 1] - $signoff_worst}]]
  puts $report [format "%s largest endpoint difference from the sign-off run: %.3f ps at %s" $check $largest $largest_at]
  puts $report [format "%s largest difference between a class and the endpoint's worst path: %.3f ps at %s" \
    $check $class_difference [expr {$class_difference_at eq "" ? "-" : $class_difference_at}]]
  puts $report ""
  if {$unclassified} {
    lappend failures "$check: $unclassified endpoints in no class"
  }
  if {[dict size $all] != [dict size $signoff] || $absent} {
    lappend failures "$check: [dict size $all] endpoints here, [dict size $signoff] by the sign-off run, $absent of those not timed here"
  }
  if {abs([lindex $worst 1] - $signoff_worst) > $worst_tolerance} {
    lappend failures [format "%s: worst %.3f ps differs from the sign-off run's %.3f ps" $check [lindex $worst 1] $signoff_worst]
  }
  set worst_by_side($side) $worst
}

# worst paths in full, overall and of each class within 10 ps
foreach side {max min} {
  set shown {}
  foreach {label class_worst} [concat [list overall $worst_by_side($side)] [dict get $class_worsts $side]] {
    if {$label ne "overall" && [lindex $class_worst 1] >= 10.0} {
      continue
    }
    dict lappend shown [lrange $class_worst 0 2] $label
    dict set shown_path [lrange $class_worst 0 2] $class_worst
  }
  dict for {key labels} $shown {
    lassign [dict get $shown_path $key] endpoint slack start launch_clock capture_clock end_pin start_pin
    set from [expr {[dict exists $port_kind $start] ? "-from" : "-through"}]
    with_output_to_variable text [list report_checks -path_delay $side $from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {slew cap} -digits 2]
    puts $report "[dict get {max setup min hold} $side] at $corner, worst path of [join $labels {, }]"
    puts $report $text
  }
}

foreach failure $failures {
  puts $report "FAIL: $failure"
}
set seconds [expr {[clock seconds] - $started}]
puts $report "run time: $seconds s, of which $load_seconds s loading"
close $report
foreach failure $failures {
  puts "path classes: FAIL: $mode $corner: $failure"
}
puts "path classes: $mode $corner: [llength $failures] failures, $seconds s"
exit [expr {[llength $failures] > 0}]
