foreach {key value} $argv {
    set option($key) $value
}
foreach key {top lanes threads slvt out sdc cells sources boxes libdir macros} {
    if {![info exists option($key)]} {
        error "synth.tcl: missing $key"
    }
}
set out $option(out)
set reports [file join $out synth]
file mkdir $reports

set_thread_count $option(threads)

# slow corner, RVT first for flops and clock gates, macros last
set libraries {}
foreach vt {RVT LVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob [file join $option(libdir) asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
    }
}
if {$option(slvt)} {
    foreach family {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob [file join $option(libdir) asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib*]]
    }
}
foreach macro $option(macros) {
    lappend libraries [file join $option(libdir) $macro.lib]
}
read_liberty $libraries
set channel [open [file join $reports liberty.txt] w]
puts $channel [join $libraries \n]
close $channel

# approved list, and cells that the layout's scan swap can't take
set channel [open $option(cells) r]
set barred [split [string trim [read $channel]] \n]
close $channel
lappend barred {DFFHQx4_ASAP7_75t_*} {SDF*_ASAP7_75t_*} {DFFASRHQN*_ASAP7_75t_*}
set_dont_use -quiet $barred

# sources, and units that are only declared for a trial
foreach module $option(boxes) {
    read_rtl -blackbox $module -boxes_by_parameters
}
read_rtl -top $option(top) -parameter LANES=$option(lanes) {*}$option(sources)

set_reset_inputs {rst_n s_axil_aresetn}

# registers keep their source names and polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages [file join $out hints]
write_hints [file join $out hints]
write_netlist [file join $out 1_synth.v]

report_wns > [file join $reports wns.rpt]
report_tns > [file join $reports tns.rpt]
report_checks -path_count 20 -group_path_count 20 > [file join $reports paths.rpt]
report_cell_usage -flat > [file join $reports cells.rpt]
report_design_area > [file join $reports area.rpt]
report_estimate > [file join $reports estimate.rpt]
write_register_record [file join $reports registers.tsv]
