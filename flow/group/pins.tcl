source flow/group/stage.tcl

# FROZEN PINS
# The group's abstract went to chip integration with release 1.1, so every signal
# pin stays where that hand-off put it. The table was written from that LEF. The
# rules that first placed the pins are the plan's: core_clk on the north edge over
# the channel between tiles 1 and 2, the ingress centred on the spine at the west
# edge, the AXI4-Lite port on the spine's stretch of the east edge, and each read
# port and tile chain on the edge that faces its tile.
set tech [[ord::get_db] getTech]
set table [open flow/group/pins.tsv]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which is no port of agu_group"
  }
  set layer [$tech findLayer $layer_name]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus PLACED
  incr placed
}
close $table
puts "Pins placed from the table: $placed"

# Every port must have its pin.
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports without a pin, first [lrange $unplaced 0 4]"
}

save_stage 4_pins
