foreach {key value} $argv {
    set option($key) $value
}
foreach key {source top out libdir cells} {
    if {![info exists option($key)]} {
        error "spare_map.tcl: missing $key"
    }
}

# slow corner, RVT, as the spares are
set libraries {}
foreach family {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob [file join $option(libdir) asap7sc7p5t_${family}_RVT_SS_nldm_*.lib*]]
}
read_liberty $libraries

# the spare gate types alone
set_dont_use -quiet *
unset_dont_use $option(cells)

read_rtl -top $option(top) $option(source)
synthesize -goal area -effort max
write_netlist -noattr $option(out)
report_cell_usage -flat
