source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results_dir/3_place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route of the placement, clock nets unbuilt
# Overflow is allowed, so that a trial's congestion report shows where it lies.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results_dir/reports/3_place_congestion.rpt -verbose
