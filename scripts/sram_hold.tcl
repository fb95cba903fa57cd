source flow/settings.tcl

# One corner a session, with the routed tile's own parasitics.
set corner $::env(SRAM_HOLD_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(SRAM_HOLD_DB)
read_spef $::env(SRAM_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/agu_tile_func.sdc
set_propagated_clock [all_clocks]

# HOLD AT THE SRAM INPUTS
set srams [get_cells -filter "ref_name =~ fakeram*"]
if {![llength $srams]} {
  error "no SRAM in the layout"
}
set pins [get_pins -of_objects $srams -filter "direction == input"]
puts "SRAM input pins at $corner: [llength $pins]"
report_checks -path_delay min -to $pins -format end -group_path_count 5
foreach sram $srams {
  set paths [find_timing_paths -path_delay min -to [get_pins -of_objects $sram -filter "direction == input"] \
    -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path into [get_full_name $sram]"
  }
  puts [format "sram hold %s: %.1f ps at %s" [get_full_name $sram] [get_property [lindex $paths 0] slack] $corner]
}

# Inputs whose driver is a hold buffer of timing repair.
set buffered 0
foreach pin $pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] && [string match hold* [get_full_name [get_cells -of_objects $driver]]]} {
    incr buffered
  }
}
puts "SRAM inputs driven by a hold buffer: $buffered of [llength $pins]"
