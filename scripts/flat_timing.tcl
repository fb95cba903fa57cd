source flow/group/settings.tcl

proc input {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode [input FLAT_MODE func]
set corner [input FLAT_CORNER SS]
set group_netlist [input FLAT_GROUP_NETLIST build/agu_group/final.v]
set group_spef [input FLAT_GROUP_SPEF build/agu_group/final.spef]
set tile_netlist [input FLAT_TILE_NETLIST build/agu_tile/final.v]
set tile_spef [input FLAT_TILE_SPEF build/agu_tile/final.spef]
set tile_count 8
set_thread_count [input FLAT_THREADS 8]

# INPUTS
# A missing or empty file stops the run before anything is read.
foreach file [list $group_netlist $group_spef $tile_netlist $tile_spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts stderr "flat timing: no input $file"
    exit 1
  }
}
if {$mode ni {func shift} || $corner ni {SS FF}} {
  puts stderr "flat timing: mode $mode at corner $corner is not one of func or shift at SS or FF"
  exit 1
}

# DESIGN
# One corner a session, as the sign-off reads it: with several loaded, generated
# clocks take latencies that mix the corners.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $group_netlist
link_design agu_group

# PARASITICS
# Each level's own extraction, the tiles' at each copy.
read_spef $group_spef
for {set index 0} {$index < $tile_count} {incr index} {
  read_spef -path u_tile$index $tile_spef
}

# CONSTRAINTS
# The group's constraints of the mode, with the budgets counted from the mean arrival
# of every register, the tiles' included.
set ::clock_tree_built 1
read_sdc constraints/agu_group_$mode.sdc
set extra_sdc [input FLAT_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# SLACK
# Setup at the slow corner, hold at both.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set missed {}
foreach kind $checks {
  set failing [llength [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  with_output_to_variable worst { report_worst_slack -$kind -digits 1 }
  with_output_to_variable total { report_tns -$kind -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> worst
  regexp {(-?[0-9.]+)\s*$} [string trim $total] -> total
  puts [format "%s %s %s: WNS %s ps, TNS %s ps, %d endpoints failing" \
    $mode $corner [dict get {max setup min hold} $kind] $worst $total $failing]
  if {$failing > 0} {
    lappend missed [dict get {max setup min hold} $kind]
  }
}
foreach kind $checks {
  report_checks -path_delay $kind -group_path_count 3 -format end -digits 1
}

# CLOCK ARRIVALS
# The clock pin of every register and SRAM, midway between early and late. Each
# tile's registers and each SRAM are listed, and core_clk's skew takes in every
# register of the block with the port registers. The divider makes cfg_clk and is
# no sink of the tree.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\((core_clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  list $clock [expr {($early + $late) / 2}]
}

proc spread {name times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "  %-40s %6d  %6.1f  %6.1f  %6.1f  %6.1f" $name [llength $times] $least \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
}

set times [dict create]
foreach pin [all_registers -clock_pins] {
  set found [arrival $pin]
  set cell [get_cells -of_objects $pin]
  if {![llength $found] || [get_full_name $cell] eq $divider_register} {
    continue
  }
  lassign $found clock time
  if {[regexp {^u_tile(\d+)/} [get_full_name $pin] -> index]} {
    dict lappend times "tile $index $clock" $time
    if {[string match fakeram* [get_property $cell ref_name]]} {
      dict lappend times "sram [get_full_name $cell]" $time
    }
  } else {
    set part [expr {[regexp {^u_(ingress|sync)\.} [get_full_name $pin]] ? "ingress bay" : "group"}]
    dict lappend times "$part $clock" $time
    if {$clock eq "core_clk"} {
      dict lappend times "group registers core_clk" $time
    }
  }
  dict lappend times "all $clock" $time
}

# Each station against the ingress registers of its north and south tiles.
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set columns [expr {$tile_count / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set ingress {}
  foreach index [list $column [expr {$column + $columns}]] {
    foreach pin [get_pins -of_objects [get_cells u_tile$index/u_ingress.*] -filter "is_register_clock"] {
      lappend ingress [lindex [arrival $pin] 1]
    }
  }
  set station [lmap pin [get_pins -of_objects [get_cells u_station$column.*] -filter "is_register_clock"] {
    lindex [arrival $pin] 1
  }]
  puts [format "%s %s station %d: %.1f ps after its tiles' ingress registers (%.1f against %.1f)" $mode $corner \
    $column [expr {[mean_of $station] - [mean_of $ingress]}] [mean_of $station] [mean_of $ingress]]
}

# STATION TO TILE
# The E2 to E3 transfer of each tile, from its column's station to the tile's ingress
# registers, with both ends' clock arrivals. Tiles 0 to 3 stand in R0, 4 to 7 in MX.
proc worst_slack_between {kind from to} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    error "no $kind path from the station to [get_full_name [lindex $to 0]]"
  }
  get_property [lindex $paths 0] slack
}

puts "$mode $corner station to tile (ps): tile, orientation, setup, hold, station clock, ingress clock, offset"
for {set index 0} {$index < $tile_count} {incr index} {
  set column [expr {$index % $columns}]
  set station_cells [get_cells u_station$column.*]
  set ingress_cells [get_cells u_tile$index/u_ingress.*]
  set station [lmap pin [get_pins -of_objects $station_cells -filter "is_register_clock"] { lindex [arrival $pin] 1 }]
  set ingress [lmap pin [get_pins -of_objects $ingress_cells -filter "is_register_clock"] { lindex [arrival $pin] 1 }]
  set setup [expr {$corner eq "SS" ? [format %.1f [worst_slack_between max $station_cells $ingress_cells]] : "-"}]
  set hold [format %.1f [worst_slack_between min $station_cells $ingress_cells]]
  puts [format "  tile %d  %-3s  %7s  %7s  %7.1f  %7.1f  %6.1f" $index [expr {$index < $columns ? "R0" : "MX"}] \
    $setup $hold [mean_of $station] [mean_of $ingress] [expr {[mean_of $station] - [mean_of $ingress]}]]
}

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF, with the levels that each
# passes through: group, or the tile by its index.
proc level_of {pin} {
  expr {[regexp {^u_tile(\d+)/} [get_full_name $pin] -> index] ? "tile $index" : "group"}
}

proc path_line {path} {
  set levels {}
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set level [level_of $pin]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
    set owner [get_cells -quiet -of_objects $pin]
    if {[llength $owner]} {
      set name [get_full_name $owner]
      if {[lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
  }
  format "%7.1f  %s -> %s, %d cells, %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $cells] - 1}] [join $levels " to "]
}

set worst_kind [expr {$corner eq "SS" ? "max" : "min"}]
set worst [find_timing_paths -path_delay $worst_kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
puts "$mode $corner five worst [dict get {max setup min hold} $worst_kind] paths (ps): slack, start -> end, cells, levels"
foreach path [lrange $worst 0 4] {
  puts "  [path_line $path]"
}

puts "$mode $corner clock arrivals (ps): count, least, mean, most, spread"
foreach key [lsort -dictionary [dict keys $times]] {
  spread $key [dict get $times $key]
}

set core [dict get $times "all core_clk"]
set own [dict get $times "group registers core_clk"]
set bay [dict get $times "ingress bay core_clk"]
set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
set least [tcl::mathfunc::min {*}$core]
set most [tcl::mathfunc::max {*}$core]
puts [format "%s %s core_clk: insertion %.1f to %.1f, skew %.1f with the port registers, which lie %.1f to %.1f from the group's mean %.1f" \
  $mode $corner $least $most [expr {$most - $least}] \
  [expr {[tcl::mathfunc::min {*}$bay] - $mean}] [expr {[tcl::mathfunc::max {*}$bay] - $mean}] $mean]

# VERDICT
if {[llength $missed]} {
  puts "flat timing: $mode $corner fails [join $missed { and }]"
  exit 1
}
puts "flat timing: $mode $corner met"
exit 0
