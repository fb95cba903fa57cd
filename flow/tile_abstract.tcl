source flow/group/settings.tcl

set database $::env(ABSTRACT_DB)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out

# LIBRARIES
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $database

# CONSTRAINTS
# The model is written from a copy of the functional constraints without
# set_driving_cell, which would count the clock port's driver into every arc.
set channel [open $::env(ABSTRACT_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
set sdc [file join $out agu_tile_func_undriven.sdc]
set channel [open $sdc w]
puts $channel "set tile_mode func"
puts $channel [join $kept \n]
close $channel

# The routed tile has its tree, so the clock is propagated and the model carries
# the insertion delay from the clock pin to every register and SRAM.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# PARASITICS
set spef [file join $out agu_tile_$corner.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
file delete $spef

# INSERTION
# The group balances its tree against these: the earliest and latest clock arrival,
# midway between early and late, at every register and SRAM, and at the ingress
# registers alone.
proc arrival_range {pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
set sinks [all_registers -clock_pins]
set ingress [get_pins -of_objects [get_cells -hierarchical u_ingress.*] -filter "is_register_clock"]
set channel [open [file join $out agu_tile_${corner}_latency.tcl] w]
puts $channel [list set tile_latency($corner) [arrival_range $sinks]]
puts $channel [list set tile_ingress_latency($corner) [arrival_range $ingress]]
close $channel

# VIEWS
write_timing_model -library_name agu_tile_$corner -cell_name agu_tile [file join $out agu_tile_$corner.lib]

# RESOLVED CONSTRAINTS
# The functional constraints for the hand-off, written once the model is out and
# the drivers are set again.
foreach line $drivers {
  uplevel #0 $line
}
write_sdc -no_timestamp [file join $out agu_tile_func_$corner.sdc]
if {$corner eq "SS"} {
  set lef [file join $out agu_tile.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # SUPPLY PIN SEGMENTS
  # The group's drop analysis puts a block's current at the middle of each of its
  # supply shapes. Given as whole 174 um straps, a tile's 93 mA all came in on the
  # column at the tile's middle, and the group read 2.46% where the same grid reads
  # 0.18% with the current along the straps. Each strap is therefore written as
  # segments one group M7 pitch long, which cover exactly the same metal.
  set supply_pin_segment [dict get $strap_m7 pitch]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set written {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {!$supply || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      lappend written $line
      continue
    }
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set start [expr {$horizontal ? $x1 : $y1}]
    set end [expr {$horizontal ? $x2 : $y2}]
    for {set from $start} {$from < $end - 1e-6} {set from [expr {$from + $supply_pin_segment}]} {
      set to [expr {min($from + $supply_pin_segment, $end)}]
      if {$horizontal} {
        lappend written [format "%sRECT %.3f %s %.3f %s ;" $indent $from $y1 $to $y2]
      } else {
        lappend written [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $from $x2 $to]
      }
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $written \n]
  close $channel
}
