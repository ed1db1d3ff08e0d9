# register-file derivative
# the outline that 50% starting utilization gave the derivative's first synthesis
set frozen_die {192.726 120.690}

# window store
# Two columns of two lane pairs start at the west band's edge, so the west band keeps its
# width and the centre band gives up what the taller files need. Each column lists its lanes
# from south to north, the west column first.
set window_band_left 0.15
set window_columns {{0 1} {2 3}}
# a floorplan trial gives other columns in WINDOW_COLUMNS
if {[info exists ::env(WINDOW_COLUMNS)]} {
  set window_columns $::env(WINDOW_COLUMNS)
}
set window_column_gap 6.0
# the columns' offset is a multiple of the site width and the M5 track pitch (8 x 0.054 um,
# 9 x 0.048 um)
set window_column_step 0.432
# the 4 um row pieces between the columns are removed
set row_piece_min_width 5.0

# spare cells, placed as fixed clusters at the floorplan
# Roles and masters of a cluster, the tie cells last. The mix follows what the metal-only
# changes used: most gates were NAND2, NOR2 and inverters.
set spare_cells {
  flop SDFHx1
  inv_0 INVx1 inv_1 INVx1 inv_2 INVx1
  buf_0 BUFx2
  nand2_0 NAND2x1 nand2_1 NAND2x1 nand2_2 NAND2x1 nand2_3 NAND2x1
  nor2_0 NOR2x1 nor2_1 NOR2x1 nor2_2 NOR2x1 nor2_3 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor2 XOR2x1
  tielo TIELOx1 tiehi TIEHIx1
}
set spare_vt R
set spare_prefix spare_
# inputs of these cells tie high, all others low
set spare_high_inputs {NAND2x1 AOI22x1}
# farthest spare cell of the nearest cluster from any standard-cell site, Manhattan
set spare_reach 20.0
# clusters nearest the AXI4-Lite pins take clk_lite flops
set spare_lite_flops 8
# the outline allows for this many clusters before the lattice is known
set spare_planned_clusters 70

# repair
# The input stage's head comparator shares each s_axis input buffer with flops that take the
# beat directly. Hold delay put ahead of that buffer lands on the comparator's setup path, so
# it goes on the branches of the flops that need it.
set port_hold_on_branches 1
# Setup is repaired to +120 ps after the tree, on the global routes and after routing, over the
# 111 to 113 ps that a spare gate costs at SS in this layout, so that a metal-only change can
# reach the clk paths of the west band: with repair to +10 and +64 ps, 366 to 729 of them (3.4
# to 6.8%) lay below that cost. Power recovery leaves every path under 125 ps as it is, and
# hold repair takes no path below the product's setup aim of +63.6 ps.
set cts_setup_margin 120
set eco_setup_margin 120
set eco_recover_margin 125
set eco_hold_setup_floor 64
