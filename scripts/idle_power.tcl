source flow/group/settings.tcl

proc input {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {message} {
  puts stderr "idle power: $message"
  exit 1
}

set level [input IDLE_LEVEL tile]
if {$level ni {tile group}} {
  stop "level $level is not tile or group"
}
set top [dict get {tile agu_tile group agu_group} $level]
set vcd [input IDLE_VCD build/power/$level/idle.vcd]
set scope [input IDLE_SCOPE idle_${level}_tb/dut]
set tile_netlist [input IDLE_TILE_NETLIST build/agu_tile/final.v]
set tile_spef [input IDLE_TILE_SPEF build/agu_tile/final.spef]
set group_netlist [input IDLE_GROUP_NETLIST build/agu_group/final.v]
set group_spef [input IDLE_GROUP_SPEF build/agu_group/final.spef]
set result [input IDLE_RESULT build/power/$level/idle_power.json]
set_thread_count [input IDLE_THREADS 2]

# INPUTS
set files [list $vcd $tile_netlist $tile_spef]
if {$level eq "group"} {
  lappend files $group_netlist $group_spef
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "no input $file, or it is empty"
  }
}

# DUMP
# The window runs from the dump's first time to its $dumpoff, or to its last time
# without one. core_clk's edges in the window are counted here, before the dump is
# read, so that a dump whose clock stands still fails by name.
set channel [open $vcd r]
set stack {}
set clock_id ""
set step ""
set header ""
while {[gets $channel line] >= 0} {
  append header " $line"
  if {![string match {*$end*} $line]} {
    continue
  }
  # Identifiers may hold any printable character, braces and quotes included.
  set words [regexp -all -inline {\S+} $header]
  set header ""
  switch -- [lindex $words 0] {
    {$timescale} {
      set step [join [lrange $words 1 end-1] ""]
    }
    {$scope} {
      lappend stack [lindex $words 2]
    }
    {$upscope} {
      set stack [lrange $stack 0 end-1]
    }
    {$var} {
      if {[join $stack /] eq $scope && [lindex $words 4] eq "core_clk" && [lindex $words 2] == 1} {
        set clock_id [lindex $words 3]
      }
    }
    {$enddefinitions} {
      break
    }
  }
}
if {![regexp {^([0-9]+)(s|ms|us|ns|ps|fs)$} $step -> step_count step_unit]} {
  close $channel
  stop "$vcd has no time scale that can be read (\"$step\")"
}
set step_ns [expr {$step_count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $step_unit]}]
if {$clock_id eq ""} {
  close $channel
  stop "$vcd has no core_clk in scope $scope"
}

set begin ""
set end ""
set time ""
set clock_value ""
set clock_edges 0
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    #* {
      set time [string range $line 1 end]
      if {$begin eq ""} {
        set begin $time
      }
    }
    {$dumpoff*} {
      set end $time
      break
    }
    {[01xzXZ]*} {
      if {[string trimright [string range $line 1 end]] eq $clock_id} {
        set value [string index $line 0]
        if {$clock_value in {0 1} && $value in {0 1} && $value ne $clock_value} {
          incr clock_edges
        }
        set clock_value $value
      }
    }
  }
}
close $channel
if {$end eq ""} {
  set end $time
}
if {$begin eq "" || $end <= $begin} {
  stop "$vcd holds no window of time"
}
set window_ns [expr {($end - $begin) * $step_ns}]

# DESIGN
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_verilog $tile_netlist
if {$level eq "group"} {
  read_verilog $group_netlist
}
link_design $top

# PARASITICS
if {$level eq "group"} {
  read_spef $group_spef
  for {set index 0} {$index < $tile_count} {incr index} {
    read_spef -path u_tile$index $tile_spef
  }
} else {
  read_spef $tile_spef
}

# CONSTRAINTS
# The functional clocks, as the sign-off reads them, give the period and find the
# clock network.
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
set_propagated_clock [all_clocks]

# CLOCK IN THE DUMP
# The dump's core_clk edges must give the constraints' period to within 1%.
set period_tolerance 0.01
set window_cycles_min 100
set period_ns [expr {[get_property [get_clocks core_clk] period] / [sta::time_sta_ui 1e-9]}]
set cycles [expr {$window_ns / $period_ns}]
if {$clock_edges == 0} {
  stop [format "core_clk does not toggle in %s from %.3f to %.3f ns" $vcd [expr {$begin * $step_ns}] \
    [expr {$end * $step_ns}]]
}
set dump_period [expr {2.0 * $window_ns / $clock_edges}]
if {abs($dump_period - $period_ns) > $period_tolerance * $period_ns} {
  stop [format "core_clk toggles %d times in %.3f ns of %s, a period of %.4f ns against %.4f ns" \
    $clock_edges $window_ns $vcd $dump_period $period_ns]
}
if {$cycles < $window_cycles_min} {
  stop [format "the window of %s holds %.1f core_clk cycles, fewer than %d" $vcd $cycles $window_cycles_min]
}

# CLOCK NETWORK
# The buffers, inverters and clock gates that carry a clock, registers and SRAMs
# aside. The clocks are then removed, because the power engine prices a pin that a
# clock reaches at the clock's own rate whatever the dump says, which would hide every
# gated branch. Every pin, the clock network's too, then takes its activity from the
# dump, and the clock network's power is summed from its instances.
# The kit's integrated clock gates hold a latch, so the library makes them
# sequential and the power report counts them with the registers. They are kept
# apart here so that their power can be moved from Sequential to Clock.
set clock_cells {}
set clock_gates {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" || [get_property $instance is_macro]} {
    continue
  }
  set gate [get_property $instance is_clock_gate]
  if {[get_property $instance is_sequential] && !$gate} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      if {$gate} {
        lappend clock_gates $instance
      } else {
        lappend clock_cells $instance
      }
      break
    }
  }
}
if {[llength $clock_cells] == 0} {
  stop "no cell of the clock network was found"
}
delete_clock [all_clocks]
if {[llength [all_clocks]] > 0} {
  stop "the clocks could not be removed before the dump is read"
}

# ACTIVITY
# The dump stops at its $dumpoff, where every signal turns unknown, so the last step is
# left out. Each net's value goes to every pin on it.
with_output_to_variable text {
  read_vcd -scope $scope -nets -begin_time $begin -end_time [expr {$end - 1}] $vcd
}
puts [string trim $text]
if {[regexp -line {^.*STA-145[0-3].*$} $text warning]} {
  stop "reading $vcd: $warning"
}

# Pins whose activity the dump does not give fall back to the default activity, which
# is far above idle, so nearly every pin must take its own from the dump.
set annotated_min 99.0
with_output_to_variable text { report_activity_annotation }
puts [string trim $text]
set pins 0
set from_dump 0
foreach line [split [string trim $text] \n] {
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    stop "unparsed line of the activity annotation: $line"
  }
  incr pins $count
  if {$source eq "vcd"} {
    set from_dump $count
  }
}
if {$pins == 0} {
  stop "the activity annotation counts no pins"
}
set annotated [expr {100.0 * $from_dump / $pins}]
if {$annotated < $annotated_min} {
  stop [format "%d of %d pins (%.2f%%) take their activity from %s, under %.1f%%" \
    $from_dump $pins $annotated $vcd $annotated_min]
}

# POWER
# The groups are those of the power report: Sequential is the registers with their
# own clock pins, Macro the SRAMs, whose clock energy comes with them, Combinational
# the other cells and Pad the pads. With no clock left in the session the report's
# Clock row is empty, so Clock is the clock network found above, with the wires it
# drives. Its buffers and inverters are taken out of Combinational and its clock
# gates out of Sequential.
with_output_to_variable text { report_power -digits 4 }
puts $text
set groups {Sequential Combinational Clock Macro Pad Total}
set number {([-+0-9.eE]+)}
foreach group $groups {
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number\\s" $text -> internal switching leakage total]} {
    stop "the power report has no $group row"
  }
  foreach kind {internal switching leakage total} {
    dict set power $group $kind [expr {[set $kind] * 1e3}]
  }
}
if {[dict get $power Clock total] != 0.0} {
  stop "the power report prices a clock network, though no clock is left"
}
set kinds {internal switching leakage total}
foreach kind $kinds {
  dict set power Clock $kind 0.0
}
foreach {group instances} [list Combinational $clock_cells Sequential $clock_gates] {
  foreach kind $kinds {
    set sum($kind) 0.0
  }
  foreach instance $instances {
    foreach kind $kinds value [sta::instance_power $instance [sta::cmd_scene]] {
      set sum($kind) [expr {$sum($kind) + $value * 1e3}]
    }
  }
  foreach kind $kinds {
    dict set power $group $kind [expr {[dict get $power $group $kind] - $sum($kind)}]
    dict set power Clock $kind [expr {[dict get $power Clock $kind] + $sum($kind)}]
  }
  puts [format "clock network: %d cells from %s, %.4f mW" [llength $instances] $group $sum(total)]
  if {[dict get $power $group total] < 0.0} {
    stop [format "%s is left at %.4f mW once its clock network cells are taken out" $group \
      [dict get $power $group total]]
  }
}

# RESULT
proc milliwatts {group kind} {
  format %.3f [dict get $::power $group $kind]
}

set line [format "idle power %s: total %s mW, clock %s, sequential %s, combinational %s, macro %s, pad %s,\
  leakage %s mW, window %.3f-%.3f ns, annotated %d of %d pins" \
  $top [milliwatts Total total] [milliwatts Clock total] [milliwatts Sequential total] \
  [milliwatts Combinational total] [milliwatts Macro total] [milliwatts Pad total] [milliwatts Total leakage] \
  [expr {$begin * $step_ns}] [expr {$end * $step_ns}] $from_dump $pins]

set names {Clock clock_network Sequential register Combinational combinational Macro macro Pad pad Total total}
set entries {}
foreach {group name} $names {
  lappend entries [format {    "%s": {"internal": %s, "switching": %s, "leakage": %s, "total": %s}} $name \
    [milliwatts $group internal] [milliwatts $group switching] [milliwatts $group leakage] [milliwatts $group total]]
}
file mkdir [file dirname $result]
set channel [open $result.new w]
puts $channel "{"
puts $channel "  \"top\": \"$top\","
puts $channel "  \"corner\": \"TT\","
puts $channel "  \"unit\": \"mW\","
puts $channel [format {  "window_ns": [%.3f, %.3f],} [expr {$begin * $step_ns}] [expr {$end * $step_ns}]]
puts $channel "  \"core_clk_edges\": $clock_edges,"
puts $channel "  \"pins\": $pins,"
puts $channel "  \"pins_annotated\": $from_dump,"
puts $channel "  \"power\": {"
puts $channel [join $entries ",\n"]
puts $channel "  }"
puts $channel "}"
close $channel
file rename -force $result.new $result

puts $line
exit 0
