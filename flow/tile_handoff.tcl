source flow/group/settings.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
file mkdir $out
set_thread_count $::env(VIEWS_THREADS)

# LIBRARIES
# One corner a session, as in the group's flow.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source [file join $platform_dir setRC.tcl]

# PARASITICS
set spef [file join $out agu_tile_$corner.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
# The mode's file is read beside a copy of the common file without set_driving_cell,
# which would count the clock port's driver into every arc of the model.
set sdc_dir [file join $out sdc]
file mkdir $sdc_dir
set channel [open constraints/agu_tile.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open [file join $sdc_dir agu_tile.sdc] w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
file copy -force constraints/agu_tile_$mode.sdc $sdc_dir

set ::clock_tree_built 1
read_sdc [file join $sdc_dir agu_tile_$mode.sdc]
set_propagated_clock [all_clocks]

# SLACK
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEW
write_timing_model -library_name agu_tile_${mode}_$corner -cell_name agu_tile \
  [file join $out agu_tile_${mode}_$corner.lib]

# RESOLVED CONSTRAINTS
# Written once the model is out and the drivers are set again.
foreach line $drivers {
  uplevel #0 $line
}
write_sdc -no_timestamp [file join $out agu_tile_${mode}_$corner.sdc]
