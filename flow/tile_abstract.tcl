source flow/settings.tcl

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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out agu_tile.lef]
}
