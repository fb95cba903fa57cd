source flow/group/settings.tcl

set corner $::env(ABSTRACT_CORNER)
set mode $::env(ABSTRACT_MODE)
set out $::env(ABSTRACT_OUT)
file mkdir $out
set_thread_count $::env(ABSTRACT_THREADS)

# LIBRARIES
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses above the group. The SRAMs sit
# inside the tiles, so the group reads the cell libraries and the tile's view of the
# same mode.
set cell_libs [lrange [corner_libs $corner] 0 end-[llength $macro_libs]]
foreach lib [concat $cell_libs [list $::env(ABSTRACT_TILE_LIB)]] {
  read_liberty $lib
}

# DESIGN
# The routed database holds the tile's abstract from the flow's own run.
read_db $::env(ABSTRACT_DB)
if {[[ord::get_db] findMaster $tile_master] eq "NULL"} {
  error "the database has no $tile_master master"
}
source [file join $platform_dir setRC.tcl]

# PARASITICS
# The same extraction as the final stage, with its resistance for M8 and M9.
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set spef [file join $out agu_group_$corner.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
# The mode's file is read beside a copy of the common file without set_driving_cell,
# which would count the clock port's driver into every arc. They are read after the
# parasitics, so that the port budgets count from the mean arrival on the extracted
# wires.
set sdc_dir [file join $out sdc]
file mkdir $sdc_dir
set channel [open $::env(ABSTRACT_SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open [file join $sdc_dir [file tail $::env(ABSTRACT_SDC)]] w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
file copy -force [file join [file dirname $::env(ABSTRACT_SDC)] agu_group_$mode.sdc] $sdc_dir

set ::clock_tree_built 1
read_sdc [file join $sdc_dir agu_group_$mode.sdc]
set_propagated_clock [all_clocks]

# SLACK
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK ARRIVALS
# The mean register arrivals that the port budgets count from, and the forwarded
# clock at its pin.
puts [format "mean arrival: core_clk %.1f ps, cfg_clk %.1f ps" \
  [mean_clock_arrival core_clk] [mean_clock_arrival cfg_clk]]
report_arrival -digits 1 [get_ports cfg_clk_out]

# VIEWS
write_timing_model -library_name agu_group_${mode}_$corner -cell_name agu_group \
  [file join $out agu_group_${mode}_$corner.lib]
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out agu_group.lef]
}

# RESOLVED CONSTRAINTS
# The hand-off's constraints are the timer's own, written once the model is out and
# the drivers are set again, so that they stand without the project's files.
foreach line $drivers {
  uplevel #0 $line
}
write_sdc -no_timestamp [file join $out agu_group_${mode}_$corner.sdc]
