set db [ord::get_db]
set added {}

# QUERIES
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc master_kind {inst} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} kind
  return $kind
}

# The driving cell of a net, past the buffers that repair put in front of a pin.
proc logic_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    if {[master_kind $cell] ni {BUF HB1 HB2 HB3 HB4}} {
      return $cell
    }
    set net [pin_net $cell A]
  }
}

# The net that a chain of buffers repeats.
proc logic_net {net} {
  pin_net [logic_driver $net] Y
}

# The register at the end of a chain of buffers and inverters, with the number of
# inverters passed. Every flop drives QN, so an odd count carries the register's value.
proc source_register {net} {
  set inversions 0
  while {1} {
    set cell [[$net getFirstOutput] getInst]
    set kind [master_kind $cell]
    if {[string match SDF* $kind] || [string match DFF* $kind]} {
      return [list $cell $inversions]
    }
    if {$kind in {INV CKINVDC}} {
      incr inversions
    } elseif {$kind ni {BUF HB1 HB2 HB3 HB4}} {
      error "net [$net getName] comes from [$cell getName], not from a register"
    }
    set net [pin_net $cell A]
  }
}

# The true value of a register: an inverter that already hangs on its QN, or a new one.
proc true_net {register name} {
  set qn [pin_net $register QN]
  foreach iterm [$qn getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [master_kind $cell] eq "INV"} {
      return [pin_net $cell Y]
    }
  }
  set inverter [new_cell $::eco_inverter ${name}_true]
  connect $inverter A $qn
  set net [new_net ${name}_true]
  connect $inverter Y $net
  return $net
}

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} {
    error "ECO query: $what"
  }
}

# EDITS
proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $::eco_prefix$name]
  if {$cell eq "NULL"} {
    error "cannot create $::eco_prefix$name"
  }
  lappend ::added $cell
  return $cell
}

# Nets take a prefix of their own, since Verilog keeps cells and nets in one name space.
proc new_net {name} {
  odb::dbNet_create $::block ${::eco_prefix}net_$name
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A scan flop in the same clock, scan enable and stripe as its neighbour.
proc new_flop {name neighbour} {
  set flop [new_cell $::eco_flop $name]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop SE [pin_net $neighbour SE]
  connect $flop QN [new_net ${name}_n]
  return $flop
}

# The new flop takes the scan link into its neighbour: what fed the neighbour's
# scan input now feeds the new flop, whose output feeds the neighbour.
proc splice_scan {flop neighbour} {
  connect $flop SI [pin_net $neighbour SI]
  connect $neighbour SI [pin_net $flop QN]
}

# A new gate between a register's input pin and the net that fed it.
proc insert_before {register pin gate gate_pin name} {
  set old [pin_net $register $pin]
  connect $gate $gate_pin $old
  set net [new_net $name]
  connect $gate Y $net
  connect $register $pin $net
}

# PLACEMENT
# Each new cell goes into the nearest run of fillers that is wide enough, in a row
# near its aim. Only the fillers where it goes are removed, and the rest of the run
# is filled again.
proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Fillers by row, in order along it.
proc read_fillers {} {
  set ::row_sites {}
  set ::row_fillers {}
  foreach row [$::block getRows] {
    dict set ::row_sites [[$row getBBox] yMin] [[$row getSite] getWidth]
  }
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      lassign [$inst getLocation] x y
      dict lappend ::row_fillers $y [list $x $inst]
    }
  }
}

proc runs_in_row {y} {
  set runs {}
  set current {}
  set end -1
  foreach entry [lsort -integer -index 0 [dict get $::row_fillers $y]] {
    lassign $entry x filler
    if {$x != $end && [llength $current]} {
      lappend runs $current
      set current {}
    }
    lappend current $filler
    set end [[$filler getBBox] xMax]
  }
  if {[llength $current]} {
    lappend runs $current
  }
  return $runs
}

proc place_in_fillers {cell x y} {
  set width [[$cell getMaster] getWidth]
  set best ""
  set best_distance inf
  foreach row_y [dict keys $::row_fillers] {
    set dy [expr {abs([um $row_y] - $y)}]
    if {$dy > 5.0} {
      continue
    }
    foreach run [runs_in_row $row_y] {
      set start [[[lindex $run 0] getBBox] xMin]
      set stop [[[lindex $run end] getBBox] xMax]
      if {$stop - $start < $width} {
        continue
      }
      set at [expr {min(max(round($x * $::dbu) - $width / 2, $start), $stop - $width)}]
      set distance [expr {abs([um $at] + [um $width] / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row_y $run $at]
      }
    }
  }
  expect "a filler run for [$cell getName] near ($x, $y)" {$best ne ""}
  lassign $best row_y run at
  set site [dict get $::row_sites $row_y]
  set at [expr {$at - ($at - [[[lindex $run 0] getBBox] xMin]) % $site}]
  set orient [[lindex $run 0] getOrient]
  set kept {}
  foreach filler $run {
    set box [$filler getBBox]
    if {[$box xMax] > $at && [$box xMin] < $at + $width} {
      puts "ECO removes [$filler getName] for [$cell getName]"
      odb::dbInst_destroy $filler
    } else {
      lappend kept [list [$box xMin] $filler]
    }
  }
  dict set ::row_fillers $row_y $kept
  $cell setOrient $orient
  $cell setLocation $at $row_y
  $cell setPlacementStatus PLACED
  puts [format "ECO places %s at (%.3f, %.3f) %s, %.1f um from its aim" \
    [$cell getName] [um $at] [um $row_y] $orient $best_distance]
}


# ENDPOINTS
# The register inputs that a new cell reaches through logic, and the inputs of the
# new flops themselves.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [master_kind $inst]
}

proc eco_endpoints {} {
  set found {}
  set stack {}
  foreach cell [eco_cells] {
    if {[is_register $cell]} {
      foreach pin {D SI} {
        dict set found [$cell getName]/$pin 1
      }
    }
    lappend stack $cell
  }
  set seen {}
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set peer [$load getInst]
        if {![$load isInputSignal] || [$peer isBlock]} {
          continue
        }
        if {[is_register $peer]} {
          if {[[$load getMTerm] getName] in {D SI}} {
            dict set found [$peer getName]/[[$load getMTerm] getName] 1
          }
        } elseif {![dict exists $seen $peer]} {
          dict set seen $peer 1
          lappend stack $peer
        }
      }
    }
  }
  lsort [dict keys $found]
}

proc eco_cells {} {
  lmap inst [$::block getInsts] {
    if {![string match ${::eco_prefix}* [$inst getName]] || [is_filler $inst]} continue
    set inst
  }
}

# ROUTING
# Every net on a pin of an ECO cell gives up its wires and is routed again; all
# other wires stay as the release drew them and keep their tracks.
proc touched_nets {} {
  set touched {}
  foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_touched {touched stage} {
  foreach {layer adjustment} $::group_grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set congestion [file join $::result_dir ${stage}_congestion.rpt]
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "ECO global route overflow: $overflow gcell edges"
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, listed in $congestion"
  }

  set violations [file join $::result_dir ${stage}_drc.rpt]
  detailed_route -output_drc $violations -verbose 1
  set count 0
  if {[file exists $violations]} {
    set channel [open $violations]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "Router violations: $count"
  if {$count > 0} {
    error "$count router violations, listed in $violations"
  }
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
      error "net [$net getName] was not routed"
    }
  }
}

# PARASITICS
# As the group's final stage extracts them. Timing reads them back from the SPEF.
proc extract {spef} {
  foreach {layer resistance} $::supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
