source flow/stage.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REGISTER GATES
# Each gate that clocks registers goes to the centre of its flops, so that the tree
# below it starts among its loads. The gates of the SRAMs are placed with the tree.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  set sram 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      set sram [expr {$sram || [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  if {$sram || [llength $loads] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set master [$inst getMaster]
  set x [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
  puts [format "Register gate: %s moved %.1f um to the centre of %d flops" [$inst getName] $distance [llength $loads]]
}
puts "Register gates moved: $moved"
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage 4_global
