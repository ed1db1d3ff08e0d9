# design
set design_name rle_slice
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$design_name"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/$design_name.flow.sdc"}]
set dont_use_file [expr {[info exists ::env(DONT_USE_FILE)] ? $::env(DONT_USE_FILE) : "build/cells/dont_use.txt"}]
set flow_dir [file dirname [file normalize [info script]]]

# kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# speed grade
# The 900 MHz grade reads the SLVT views too, so that repair can swap critical cells to
# SLVT. RVT comes first, which gives the flops, and the approved list bars SLVT flops,
# latches and clock gates. The 800 MHz grade reads RVT and LVT, as released.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]
if {![dict exists {800 {} 900 {}} $grade]} {
  error "settings: no speed grade $grade"
}
set layout_vts [dict get {800 {R L} 900 {R L SL}} $grade]
# LANES = 4 is the four-lane derivative at 800 MHz, whose own settings follow those below.
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
if {$lanes != 2 && !($lanes == 4 && $grade == 800)} {
  error "settings: no configuration with $lanes lanes at grade $grade"
}
# MEMORY = rf is the derivative whose window store is in two-port register files, at 800 MHz
# and two lanes, with its own settings after those below.
set memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : "ram"}]
if {$memory ni {ram rf} || ($memory eq "rf" && ($lanes != 2 || $grade != 800))} {
  error "settings: no configuration with memory $memory, $lanes lanes at grade $grade"
}
set vt_libs {R RVT L LVT SL SLVT}

set cell_lefs {}
foreach vt $layout_vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set window_macro [dict get {ram fakeram7_128x64 rf fakeregfile_128x64} $memory]
set macro_lefs [list $platform_dir/lef/$window_macro.lef $platform_dir/lef/fakeregfile_64x64.lef]
set slow_libs {}
foreach vt [lmap vt $layout_vts {dict get $vt_libs $vt}] {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$window_macro.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# approved cell list
# Only the names of the flavors read are kept. DFFHQx4 has no scan twin, so repair must
# never bring it back.
if {![file readable $dont_use_file]} {
  error "settings: no approved cell list at $dont_use_file"
}
set list_file [open $dont_use_file]
set dont_use_cells [lsearch -all -inline -regexp [split [string trim [read $list_file]]] "_ASAP7_75t_([join $layout_vts |])\$"]
close $list_file
# The kit's separate SLVT flop libraries (DFFHQNV2X and kin) have no views here.
set dont_use_cells [lsearch -all -inline -not -regexp $dont_use_cells {^DFFHQN(H2V2X|V2X|V4X)x[0-9]_}]
lappend dont_use_cells DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L

# floorplan
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set start_utilization 0.50
set die_aspect 1.6
# the outline that 50% starting utilization gave the netlist at RTL freeze
set frozen_die {195.966 122.580}
set core_margin 1.08
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3.0}]
set keepout_route_layers {M1 M2 M3 M4}
set keepout_row_margin 0.54
set window_band {0.15 0.40}
set lane_channel 10.0
set lane_pair_gap 6.0
set macro_row_halo 1.0
set macro_grid_halo 0.0
set pin_hor_layer M4
set pin_ver_layer M5
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# power grid
set rail_width 0.018
set m5_width 0.120
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.600
set m8_pitch 21.6
set m9_width 1.600
set m9_pitch 21.6
set macro_m5_width 0.120
set macro_m5_pitch 2.16
set gap_macro_m5_width 0.216
set gap_macro_m6_pitch 2.70
set gap_macro_grid_halo 0.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_vts {R L}
set scan_out_inverter INVx2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
# Flops are chained by the clock gate that drives them, in place order, so that a link joins
# two flops of one gate, whose clock arrivals match, and hold repair has little to pad.
set scan_order by_clock_gate

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set clock_wire_layer M5
set setup_margin 0.0
set max_fanout 32

# fast corner
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set rc_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_cluster 24
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead 2
# A buffer beside the clk pin keeps the port's net short, so that the chip's driver sees the
# pin's load alone and the models' clk arcs do not hang on how a timer shares the long
# port net between that driver and the tree.
set clock_pin_buffer BUFx12f_ASAP7_75t_L
set lite_delay_buffer BUFx4_ASAP7_75t_R
set lite_balance_limit 12
set lite_balance_tolerance 5

# repair after the tree
set hold_margin 10
set cts_setup_margin 10
set hold_buffer_percent 40

# hold delay at input ports
# With port_hold_on_branches set, every hold repair leaves the net from an input port to its
# input buffer as it is, so hold delay goes after the buffer, on the branches of the flops
# that need it, and never ahead of a branch that has less setup slack than the delay.
set port_hold_on_branches 0

proc hold_port_nets {} {
  get_nets -of_objects [get_ports -filter "direction == input" {s_axis_* s_axil_* m_axis_* rst_n scan_*}]
}

proc repair_hold_on_branches {args} {
  global port_hold_on_branches
  if {!$port_hold_on_branches} {
    repair_timing -hold {*}$args
    return
  }
  set port_nets [hold_port_nets]
  set_dont_touch $port_nets
  repair_timing -hold {*}$args
  unset_dont_touch $port_nets
}

# routing
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.1 M7 0.15}
set route_bottom_layer M2
set route_top_layer M7
set router_seed 1

# repair after routing
# The hold margin is above that of the earlier stages, so that FF hold keeps some 15 ps on
# extracted wires once the new buffers are routed.
set eco_hold_margin 16
# Setup repair aims at the configuration's released worst setup slack less 10 ps, and power
# recovery keeps the paths above it.
set eco_setup_margin [dict get {800,2 57 900,2 33 800,4 46} $grade,$lanes]
set eco_recover_percent 100
# Recovery times the routes a little worse than extraction does, and takes its whole result
# back when the worst slack ends under its margin, so it aims 5 ps higher.
set eco_recover_margin [expr {$eco_setup_margin + 5}]
# With eco_hold_setup_floor set, hold repair keeps every path at or above that setup slack and
# a setup pass follows it. The released configurations leave it empty.
set eco_hold_setup_floor ""

# finishing
# fillers of each flavor read, since the placer fills a gap with its neighbours' implant
set filler_cells {}
foreach vt $layout_vts {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# the derivatives
if {$lanes == 4} {
  source $flow_dir/settings_x4.tcl
}
if {$memory eq "rf"} {
  source $flow_dir/settings_rf.tcl
}
