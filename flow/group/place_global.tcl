source flow/group/stage.tcl

# EDGE STRIPS
# The strips north and south of the tiles are kept for the port buffers that repair
# adds later. Blockages keep the logic out of them while it is spread: a cell pushed
# into a strip across a tile does not come back, and registers there would each need
# a clock branch of their own over the tiles.
set tiles [tiles]
set die [$block getDieArea]
set south_edge [[[lindex $tiles end 1] getBBox] yMin]
set north_edge [[[lindex $tiles 0 1] getBBox] yMax]
set strips [list \
  [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $south_edge] \
  [odb::dbBlockage_create $block [$die xMin] $north_edge [$die xMax] [$die yMax]]]

# GLOBAL PLACEMENT
# Timing-driven placement takes out the trunk's repeaters and buffers the spine on
# its own, with about twice the buffers, so timing is left to repair after the stitch.
global_placement -routability_driven -density $group_place_density

foreach blockage $strips {
  odb::dbBlockage_destroy $blockage
}

# STATION REGISTERS
# The placer piles each station's registers up at the west end of its stretch, next
# to the trunk that feeds them, and the wires into them overflow there in global
# routing. Each register that drives tile pins, directly or through one cell, moves
# with that cell under those pins, where its drop is shortest; the cell comes to the
# register's row, since the placer may have left it over a tile. Detailed placement
# legalizes them later.
proc tile_pin_x {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $xs
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_station\d+\.} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set group [list $inst]
  set xs [tile_pin_x $net]
  if {![llength $xs]} {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        continue
      }
      set xs [tile_pin_x [[lindex [lmap other [$cell getITerms] { if {![$other isOutputSignal]} continue; set other }] 0] getNet]]
      if {[llength $xs]} {
        lappend group $cell
        break
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [[$inst getBBox] yMin]
  foreach cell $group {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
  }
  incr moved
}

# Each repeater of the trunk follows the station registers that share its input, so
# that every segment of the chain spans one column pitch.
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match trunk* [$inst getName]]} {
    continue
  }
  set xs {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^u_station\d+\.} [$load getName]]} {
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
    incr repeaters
  }
}
puts "Stations: $moved registers moved under the tile pins that they drive, $repeaters trunk repeaters beside them"

# REGISTER GATES
# Each clock gate goes to the centre of its flops, which it drives as a leaf of the
# tree. Detailed placement legalizes it with the rest.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "clock gate [$inst getName] drives nothing"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round([mean $xs] * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round([mean $ys] * $::dbu - [$master getHeight] / 2.0)}]
  incr gates
  puts "Register gate: [$inst getName] at the centre of [llength $xs] flops"
}
puts "Register gates placed: $gates"

# The regions go once their cells are placed: legalization would keep every
# other cell out of them, as from a fence, and the spine would have no room left.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage
save_stage 6_global
