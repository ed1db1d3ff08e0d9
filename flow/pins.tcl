# pin sides
set west_pins {}
set east_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match s_axis_* $name]} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}

# The keep-out closes M4 at the east edge above its south side, so the output stream stays below it.
set east_top [expr {floor($keepout_y - 1.0)}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:$core_margin-$east_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0

puts "pins: [llength $west_pins] west, [llength $east_pins] east below y $east_top, [llength $south_pins] south"
