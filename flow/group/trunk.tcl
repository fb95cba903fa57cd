source flow/group/stage.tcl

set db [ord::get_db]
set buffer_master [$db findMaster $trunk_buffer]
set columns [expr {$tile_count / 2}]
set every_column {}
for {set column 0} {$column < $columns} {incr column} {
  lappend every_column $column
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Column of a station cell, or of the station registers that a gate feeds.
proc station_column {inst} {
  if {[regexp {^u_station(\d+)\.} [$inst getName] -> column]} {
    return $column
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads [$iterm getNet]] {
      if {[regexp {^u_station(\d+)\.} [[$load getInst] getName] -> column]} {
        lappend found $column
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    return -1
  }
  return $found
}

# TRUNK
# Each ingress register drives the four stations as a chain along the spine: a
# buffer at station k takes the bit on to station k+1, so no wire runs past a
# station and each segment is one column pitch long.
set chains 0
set odd {}
foreach inst [$block getInsts] {
  if {![string match u_ingress.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  # The register's own inverter restores the polarity, and the trunk starts behind it.
  set first [loads $net]
  if {[llength $first] == 1 && [string match INV* [[[[lindex $first 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $first 0] getInst] findITerm Y] getNet]
  }

  set by_column [dict create]
  foreach iterm [loads $net] {
    dict lappend by_column [station_column [$iterm getInst]] $iterm
  }
  if {[lsort -integer [dict keys $by_column]] ne $every_column} {
    lappend odd [$inst getName]
    continue
  }

  for {set column 1} {$column < $columns} {incr column} {
    set name trunk${column}_$chains
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$block findRegion station[expr {$column - 1}]] addInst $buffer
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block trunknet${column}_$chains]
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $by_column $column] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr chains
}
if {[llength $odd]} {
  error "ingress registers that do not feed one station a column: [join [lrange $odd 0 9] {, }]"
}
puts "Trunk: $chains chains, [expr {$chains * ($columns - 1)}] buffers"

# LAYERS
# The trunk and the drops from the stations to the tiles run on M4 to M7.
set trunk_nets [get_nets -of_objects [get_pins -of_objects [get_cells trunk*]]]
set drop_nets [get_nets -of_objects [get_pins {u_tile*/xin_*}]]
source $::env(FLOW_LAYER_HOOK)
keep_to_layers $trunk_layers [concat $trunk_nets $drop_nets]

# Repair leaves the repeaters and the segments that they drive as they are. Left
# free, it sizes the repeaters down for area and then splits most segments with
# buffers of its own, about 3,000 in all, to win back slack that the trunk never
# lacked. The first segment stays free, so that the register's driver can grow.
set_dont_touch [get_cells trunk*]
set_dont_touch [get_nets -of_objects [get_pins trunk*/Y]]

report_design_area
save_stage 3_trunk
