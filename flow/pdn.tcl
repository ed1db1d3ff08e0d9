# supply nets
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# M8 and M9 carry power only, and the block pins are on M9.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays on V6 and V8 break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grids
# The macros' supply pins are M4 stripes across their width, reached by M5 straps.
if {$window_macro eq "fakeram7_128x64"} {
  define_pdn_grid -name window_macros -macro -cells {fakeram7_128x64} \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
  add_pdn_stripe -grid window_macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
  add_pdn_connect -grid window_macros -layers {M4 M5}
  add_pdn_connect -grid window_macros -layers {M5 M6}
  set file_macros {fakeregfile_64x64}
} else {
  set file_macros [list $window_macro fakeregfile_64x64]
}

# The gap-list macros sit under the keep-out, where the core grid thins out, and
# their M5 straps alone dropped 6 mV to the nearest M6 strap. Their own M6 straps
# take the current up to M7 within a few microns.
# Their grid reaches past the outline so that a core M7 strap on the edge lies wholly inside it:
# split at the edge, that strap's M6 to M7 vias came from both grids and broke the V6 spacing rule.
# The derivative's window files are as narrow and taller still, so they take the same grid.
define_pdn_grid -name gap_macros -macro -cells $file_macros \
  -halo [list $gap_macro_grid_halo $gap_macro_grid_halo $gap_macro_grid_halo $gap_macro_grid_halo] -grid_over_boundary
add_pdn_stripe -grid gap_macros -layer M5 -width $gap_macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_stripe -grid gap_macros -layer M6 -width $m6_width -pitch $gap_macro_m6_pitch -offset [expr {$gap_macro_m6_pitch / 2}]
add_pdn_connect -grid gap_macros -layers {M4 M5}
add_pdn_connect -grid gap_macros -layers {M5 M6}
add_pdn_connect -grid gap_macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
