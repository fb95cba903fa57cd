# CLOCK TREE CELLS
# Cells whose output drives a clock net, counted apart as buffers and inverters
# and as clock gates, with their area.
read_db $::env(CLOCK_CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
set buffer_area 0.0
set gates 0
set gate_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  if {![llength $outputs] || [[lindex $outputs 0] getSigType] ne "CLOCK"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match ICG* [$master getName]]} {
    incr gates
    set gate_area [expr {$gate_area + $area}]
  } elseif {![$master isSequential]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
}
if {$buffers == 0} {
  error "no clock tree cell in $::env(CLOCK_CELLS_DB)"
}
puts [format "clock tree cells %s: %d buffers and inverters, %.1f um2; %d clock gates, %.1f um2" \
  [$block getName] $buffers $buffer_area $gates $gate_area]
