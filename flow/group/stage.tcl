source flow/group/settings.tcl

set_thread_count $::env(FLOW_THREADS)
set result_dir $::env(FLOW_RESULTS)

# LIBRARIES
# A stage that sets corners before this file times and repairs at each of them, with
# the tile's view of the same corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    set view [file join $::env(FLOW_TILE_VIEWS) agu_tile_[dict get $tile_corners $corner].lib]
    foreach lib [concat [set group_${corner}_libs] [list $view]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $group_slow_libs [list $::env(FLOW_TILE_LIB)]] {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $::env(FLOW_TILE_LEF)]] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design agu_group
}
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
source $::env(FLOW_OPTIONS_HOOK)

proc set_layers {} {
  set_routing_layers -signal [join $::group_signal_layers -] -clock [join $::group_clock_layers -]
}
if {[info exists ::env(FLOW_INPUT)]} {
  set_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc center {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Tiles by the index at the end of their instance name, 0 to 7.
proc tiles {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index in its name"
      }
      lappend found [list $index $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap entry $found { lindex $entry 0 }]
  for {set index 0} {$index < $::tile_count} {incr index} {
    lappend expected $index
  }
  if {$indices ne $expected} {
    error "expected tiles 0 to [expr {$::tile_count - 1}], found $indices"
  }
  return $found
}

proc save_stage {name} {
  write_db [file join $::result_dir $name.odb]
  write_def [file join $::result_dir $name.def]
}

proc report_stage {} {
  report_design_area
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# Hold buffers, by the name that timing repair gives them, against the area of the
# group's own cells; taps, fillers and the tiles are left out.
proc report_hold_buffers {} {
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "Hold buffers: %d cells, %.1f um2, %.1f%% of %.1f um2 of cells" $count $hold_area $share $cell_area]
  if {$share >= $::group_hold_share_max} {
    error "hold buffers take [format %.1f $share]% of the cell area"
  }
}

# CLOCK ARRIVALS
# Midway between early and late, as the sign-off counts them.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\((core_clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc tile_arrival {index corner} {
  arrival [get_pins u_tile$index/$::clock_port] $corner
}

proc summary {name times} {
  puts [format "  %-14s %5d  %6.1f  %6.1f  %6.1f" $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Arrivals by part of the block at each corner. A tile's registers and SRAMs count by
# its clock pin and the earliest and latest insertion that its view records. The skew of core_clk takes
# in every register and SRAM of the block, the tiles' and the port registers included.
if {[info exists corners]} {
  foreach view [dict values $tile_corners] {
    source [file join $::env(FLOW_TILE_VIEWS) agu_tile_${view}_latency.tcl]
  }
}

proc report_arrivals {} {
  foreach corner $::corners {
    set view [dict get $::tile_corners $corner]
    puts "Clock arrivals at $corner, midway between early and late (ps): count, least, mean, most"
    set sinks {}
    set ingress {}
    foreach entry [tiles] {
      set at [tile_arrival [lindex $entry 0] $corner]
      lappend sinks {*}[lmap value $::tile_latency($view) { expr {$at + $value} }]
      lappend ingress {*}[lmap value $::tile_ingress_latency($view) { expr {$at + $value} }]
    }
    summary "tile sinks" $sinks
    summary "tile ingress" $ingress
    set core $sinks
    set own {}
    foreach {name pattern} $::arrival_groups {
      set times [lmap pin [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock"] { arrival $pin $corner }]
      summary $name $times
      if {$name ne "cfg_clk"} {
        lappend core {*}$times
        lappend own {*}$times
      }
    }
    set early [tcl::mathfunc::min {*}$core]
    set late [tcl::mathfunc::max {*}$core]
    puts [format "  core_clk: insertion %.1f to %.1f, skew %.1f, the group's own registers' mean %.1f" \
      $early $late [expr {$late - $early}] [mean $own]]
  }
}

# CLOCK TAPS
# Each station is clocked at a set offset from the ingress registers of its two tiles.
# The west bay comes earlier: its registers take the xin ports, whose hold counts from
# the mean arrival early-derated against their own clock late-derated, so each
# picosecond later costs hold buffers on 584 bits. cfg_clk aims at the stations' time
# where it can.
# A tap that is early gets buffers ahead of it, one at a time, until it is within
# half a buffer of its time; one that is late by as much loses one of them. A second
# round mends what the changes on the shared nets moved in the first.
proc tap_targets {} {
  set ingress_latency [mean $::tile_ingress_latency([dict get $::tile_corners slow])]
  set columns [expr {$::tile_count / 2}]
  set ingress {}
  set targets {}
  for {set column 0} {$column < $columns} {incr column} {
    set tile_pins [list [tile_arrival $column slow] [tile_arrival [expr {$column + $columns}] slow]]
    lappend ingress [expr {[mean $tile_pins] + $ingress_latency}]
    dict set targets clkspine$column [expr {[lindex $ingress end] + $::station_offset}]
  }
  set stations [mean [dict values $targets]]
  dict set targets clkbay [expr {[mean $ingress] + $::bay_offset}]
  dict set targets clkcfg $stations
  # The divider's delay keeps the main cfg_clk tap later than the stations, and the
  # west bay's few cfg_clk registers follow it there.
  set cfg_registers [mean [lmap pin [tap_sample clkcfg] { arrival $pin slow }]]
  dict set targets clkcfgbay [expr {max($stations, $cfg_registers)}]
  # The flops behind a register gate, of either clock, join the stations.
  foreach tap [clock_taps] {
    if {[string match clkgate* $tap]} {
      dict set targets $tap $stations
    }
  }
  return $targets
}

proc clock_taps {} {
  lmap inst [$::block getInsts] {
    if {![regexp {^(clkspine\d+|clkbay|clkcfg|clkcfgbay|clkgate\d+)$} [$inst getName]]} continue
    $inst getName
  }
}

# Registers below a tap, about fifty of them.
proc tap_sample {tap} {
  set sinks {}
  set stack [list [get_nets -of_objects [get_pins $tap/Y]]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
      } else {
        lappend stack {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      }
    }
  }
  set step [expr {max(1, [llength $sinks] / 50)}]
  set index 0
  lmap pin [lsort $sinks] { if {[incr index] % $step} continue; set pin }
}

# The delay buffers ahead of a tap, nearest the tap first.
proc tap_delays {tap} {
  set found {}
  set inst [$::block findInst $tap]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${tap}_delay* [[$driver getInst] getName]]} {
      return $found
    }
    set inst [$driver getInst]
    lappend found $inst
  }
}

# The taps and their delay buffers stay out of repair's reach, except while they are
# timed.
proc set_untouched {insts value} {
  foreach inst $insts {
    $inst setDoNotTouch $value
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        [$iterm getNet] setDoNotTouch $value
      }
    }
  }
}

# Times the taps, with the given command for the parasitics after each change, and
# returns the delay buffers that it adds.
proc time_taps {taps estimate} {
  set below {}
  foreach tap $taps {
    set input [get_pins $tap/A]
    dict set below $tap [expr {[mean [lmap pin [tap_sample $tap] { arrival $pin slow }]] - [arrival $input slow]}]
  }
  set added {}
  for {set round 0} {$round < 2} {incr round} {
    set targets [tap_targets]
    foreach tap $taps {
      set target [dict get $targets $tap]
      set late [expr {[arrival [get_pins $tap/A] slow] + [dict get $below $tap]}]
      set step $::clock_delay_step
      set delays [tap_delays $tap]
      set_untouched [concat [list [$::block findInst $tap]] $delays] 0
      while {$target - $late >= $step / 2 || ($late - $target >= $step / 2 && [llength $delays])} {
        if {$target > $late} {
          if {[llength $delays] >= $::clock_delay_most} {
            error "tap $tap still [format %.1f [expr {$target - $late}]] ps early after [llength $delays] delay buffers"
          }
          set head [expr {[llength $delays] ? [lindex $delays end] : [$::block findInst $tap]}]
          lassign [center [[$::block findInst $tap] getBBox]] x y
          set delay [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins [$head getName]/A] \
            -location [list $x $y] -buffer_name ${tap}_delay -net_name ${tap}_delay]
          lappend added [get_name $delay]
        } else {
          remove_buffers [get_cells [[lindex $delays end] getName]]
        }
        set delays [tap_delays $tap]
        eval $estimate
        set earlier $late
        set late [expr {[arrival [get_pins $tap/A] slow] + [dict get $below $tap]}]
        set step [expr {max(abs($late - $earlier), 1.0)}]
        if {($target - $late) * ($target - $earlier) < 0} {
          break
        }
      }
      set_untouched [concat [list [$::block findInst $tap]] $delays] 1
      if {$round} {
        puts [format "Tap %s: registers at %.1f ps, target %.1f ps, %d delay buffers" $tap $late $target [llength $delays]]
      }
    }
  }
  return $added
}

# SPINE TRACKS
# The rebroadcast crosses the spine just east of column 0 on M4 and M6. Each net that
# spans the cut there on a layer, by its guides or its wires, takes a track of it.
proc spine_cut {} {
  set tiles [tiles]
  set columns [expr {$::tile_count / 2}]
  list [expr {[um [[[lindex $tiles 0 1] getBBox] xMax]] + $::column_channel / 2}] \
    [um [[[lindex $tiles $columns 1] getBBox] yMax]] [um [[[lindex $tiles 0 1] getBBox] yMin]]
}

proc report_spine_tracks {what crossing} {
  lassign [spine_cut] cut bottom top
  set tech [[ord::get_db] getTech]
  puts [format "Spine tracks by the %s at x %.1f um, over %.1f um of spine:" $what $cut [expr {$top - $bottom}]]
  foreach layer $::spine_layers {
    set used [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    set tracks [expr {int(($top - $bottom) / [um [[$tech findLayer $layer] getPitch]])}]
    puts [format "  %s: %d nets on %d tracks, %.0f%%" $layer $used $tracks [expr {100.0 * $used / $tracks}]]
  }
}

proc routed_spine_tracks {} {
  lassign [spine_cut] cut bottom top
  set crossing [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $::spine_layers && [um [$shape xMin]] < $cut && [um [$shape xMax]] > $cut
          && [um [$shape yMax]] > $bottom && [um [$shape yMin]] < $top} {
        dict set crossing $layer [$net getName] 1
      }
    }
  }
  report_spine_tracks "routed wires" $crossing
}

# Setup and hold at the enable of every clock gate of the group, each gate's worst
# path and the tightest in full.
proc report_clock_gates {} {
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set count [llength $enables]
  puts "Clock gate enables: $count"
  set late {}
  set early {}
  if {[info exists ::corners]} {
    set late {-scenes slow}
    set early {-scenes fast}
  }
  report_checks -to $enables -path_delay max {*}$late -format end -group_path_count $count -endpoint_path_count 1
  report_checks -to $enables -path_delay min {*}$early -format end -group_path_count $count -endpoint_path_count 1
  report_checks -to $enables -path_delay max {*}$late
  report_checks -to $enables -path_delay min {*}$early
}
