source flow/group/stage.tcl

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# TILE OUTLINE
set tiles [tiles]
set tile_master_db [[lindex $tiles 0 1] getMaster]
set tile_width [um [$tile_master_db getWidth]]
set tile_height [um [$tile_master_db getHeight]]
set columns [expr {$tile_count / 2}]

# DIE
# The die follows the tile outline: bays west and east, four columns with their
# channels, two rows with the spine between them and a strip at each edge. Column
# pitches are whole tile steps, so every channel is the same width. Both bays are
# as wide, so the channel between tiles 1 and 2 lies on the die's centre line.
set west_x [snap_up $west_bay $tile_step_x]
set column_pitch [snap_up [expr {$tile_width + $column_channel}] $tile_step_x]
set die_width [snap_up [expr {2 * $west_x + ($columns - 1) * $column_pitch + $tile_width}] $site_width]
set die_height [snap_up [expr {2 * $edge_strip + 2 * $tile_height + $spine_height}] $row_height]
puts [format "Die: %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

# The core stops the kit's margin short of the die edge, which keeps the rails and
# straps clear of the pins.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source [file join $platform_dir openRoad make_tracks.tcl]
set_layers

# TILES
# Tiles 0 to 3 form the north row west to east in R0, tiles 4 to 7 the south row in MX,
# so that every tile's spine edge faces the spine.
set north_y [expr {floor(($die_height - $edge_strip - $tile_height) / $tile_step_y + 1e-9) * $tile_step_y}]
set south_y [snap_up $edge_strip $tile_step_y]
foreach entry $tiles {
  lassign $entry index inst
  set column [expr {$index % $columns}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Every origin must sit on the tile grid, whatever place_macro did with it.
foreach entry $tiles {
  lassign $entry index inst
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {abs($x - [snap $x $tile_step_x]) > 1e-6 || abs($y - [snap $y $tile_step_y]) > 1e-6} {
    error "tile $index at ($x, $y) is off the tile grid"
  }
  puts [format "Tile %d: %s at (%.3f, %.3f) %s" $index [$inst getName] $x $y [$inst getOrient]]
}

# The core_clk pin goes over the channel between tiles 1 and 2, on the centre line.
set channel_x [expr {$west_x + ($columns / 2) * $column_pitch - ($column_pitch - $tile_width) / 2}]
if {abs(2 * $channel_x - $die_width) > 1e-6} {
  error [format "channel between tiles 1 and 2 at %.3f um, die centre at %.3f um" $channel_x [expr {$die_width / 2}]]
}

# REGIONS
# They hold their cells through global placement only.
proc region {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set members 0
  foreach inst [$::block getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "region $name: no cell matches $patterns"
  }
  puts [format "Region %s: %d cells in (%.3f %.3f) (%.3f %.3f)" $name $members {*}$box]
}

set spine_bottom [expr {[um [[[lindex $tiles $columns 1] getBBox] yMax]] + $tile_halo}]
set spine_top [expr {[um [[[lindex $tiles 0 1] getBBox] yMin]] - $tile_halo}]
region ingress [list 0 0 [expr {$west_x - $tile_halo}] $die_height] $ingress_cells

# Each station spans the x of its north tile's signal pins on the spine edge.
for {set column 0} {$column < $columns} {incr column} {
  set inst [lindex $tiles $column 1]
  set xs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq $clock_port} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box yMin] - [[$inst getBBox] yMin]) < $dbu} {
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  set box [list [tcl::mathfunc::min {*}$xs] $spine_bottom [tcl::mathfunc::max {*}$xs] $spine_top]
  region station$column $box [list [format $station_cells $column]]
}

region divider [list [expr {$channel_x - $divider_width / 2}] $spine_bottom \
  [expr {$channel_x + $divider_width / 2}] $spine_top] $divider_cells

# ROWS AND TAPS
# Row pieces in the column channels, narrower than the bays, are dropped: they would
# hold cells out of a tap's reach, and the channels are kept for wires. So are the
# pieces in the east bay beside the tiles, where no port or cell needs a row and
# each piece would only cost its endcaps and taps.
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo -endcap_master $tap_master
set east_of_tiles [[[lindex $tiles [expr {$columns - 1}] 1] getBBox] xMax]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $row_min_width || [$box xMin] >= $east_of_tiles} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "Rows: [llength [$block getRows]] kept, $dropped in the channels and beside the tiles in the east bay dropped"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

report_design_area
save_stage 1_floorplan
