source flow/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# MACROS BY QUERY
set banks [macros_of fakeram_256x64]
set descriptors [macros_of fakeram7_128x64]
set staging [macros_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $descriptors] != 2 || [llength $staging] != 1} {
  error "expected 8 banks, 2 descriptor and 1 staging SRAMs, found [llength $banks], [llength $descriptors], [llength $staging]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^([A-Z]+Q?N?x\d+)(_ASAP7_.*)$} $name -> base suffix] && [dict exists $scan_twins $base]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $base]$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The bank pairs set the width: two banks and their shared channel, four times over.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set core_width [expr {ceil([llength $banks] / 2 * $pair_width / $site_width) * $site_width}]

# The taps are counted from a first layout at the height without them.
proc draw_floorplan {core_height} {
  global core_width banks bank_width bank_height bank_channel pair_width staging descriptors
  set margin $::core_margin
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site $::site
  source [file join $::platform_dir openRoad make_tracks.tcl]
  set_layers

  # LANDING BANKS
  # Four mirrored pairs line the outer edge. The left bank of a pair is flipped so that
  # both face the shared channel with their pins; neighbouring pairs stand back to back.
  # Both are also upside down, which brings the clock, address and enable pins to the
  # inner end of the channel, beside the clock tree and the crossbar. Upright, the clock
  # pins sat at the outer edge, far from every register leaf.
  # The read data then leaves at the outer end, where the read port gathers it from all
  # four pairs. A strip of rows between the banks and the edge gives that logic room and
  # its wires the lower layers, which the banks block.
  # place_macro moves pins onto the M4 tracks, by up to a pitch either way, so the
  # banks start one pitch low to stay inside the core.
  set bank_y [expr {$margin + $core_height - $::outer_strip - $bank_height - $::m4_pitch}]
  foreach {left right} $banks {
    set x [expr {$margin + [lsearch $banks $left] / 2 * $pair_width}]
    place_macro -macro_name [$left getName] -location [list $x $bank_y] -orientation R180
    place_macro -macro_name [$right getName] -location [list [expr {$x + $bank_width + $bank_channel}] $bank_y] -orientation MX
  }

  # STAGING AND DESCRIPTORS
  # Both sit on the spine edge at the two corners, pins facing the sequencer between them.
  # The descriptor SRAMs stand apart by a small gap: an SRAM's lowest pin lies 48 nm above
  # its edge, too near for a wire beside the obstruction of an SRAM that abuts it.
  place_macro -macro_name [[lindex $staging 0] getName] -location [list $margin $margin] -orientation MY
  set master [[lindex $descriptors 0] getMaster]
  set x [expr {$margin + $core_width - [um [$master getWidth]]}]
  set y $margin
  foreach descriptor $descriptors {
    place_macro -macro_name [$descriptor getName] -location [list $x $y] -orientation R0
    set y [expr {$y + [um [$master getHeight]] + $::macro_stack_gap}]
  }
  foreach inst [concat $banks $descriptors $staging] {
    $inst setPlacementStatus FIRM
  }

  # ROWS AND TAPS
  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
  set taps [lsearch -all -inline -exact [lmap inst [$::block getInsts] { [$inst getMaster] getName }] $::tap_master]
  expr {[llength $taps] * [master_area [[ord::get_db] findMaster $::tap_master]]}
}

proc core_height_for {area} {
  expr {ceil($area / $::utilization / $::core_width / $::row_height) * $::row_height}
}

set core_height [core_height_for [expr {$cell_area + $macro_area}]]
set tap_area [draw_floorplan $core_height]
set final_height [core_height_for [expr {$cell_area + $macro_area + $tap_area}]]
if {$final_height != $core_height} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set tap_area [draw_floorplan $final_height]
}
# Macros lie inside the core and apart.
set core [$block getCoreArea]
set placed [concat $banks $descriptors $staging]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other [lrange $placed [expr {[lsearch $placed $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts [format "Outline: cells %.1f, taps %.1f, macros %.1f um2 in a core of %.3f x %.3f um" \
  $cell_area $tap_area $macro_area $core_width $final_height]

# FROZEN PINS
# The tile's abstract went to chip integration with release 1.1, so every signal pin
# stays where that hand-off put it, whatever the netlist does to placement. The table
# was written from that LEF. The pin placer had chosen the places within the regions
# of the settings: the spine ports between the corner SRAMs, the others on the outer edge.
set tech [[ord::get_db] getTech]
set table [open flow/pins.tsv]
set pin_count 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which is no port of agu_tile"
  }
  set layer [$tech findLayer $layer_name]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus PLACED
  incr pin_count
}
close $table
puts "Pins placed from the table: $pin_count"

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

report_design_area
save_stage 1_floorplan
