source flow/eco/settings.tcl
set corners {slow fast}
set ::clock_tree_built 1
source flow/group/stage.tcl
source flow/eco/eco.tcl

# The edit and hold stages refilled their gaps, so every row is closed again.
check_placement
global_connect

# OUTPUTS
# The DEF and database go out before extraction, which drops the router's patches.
save_stage 4_final
save_stage final
write_verilog [file join $result_dir final.v]

# TIMING
extract [file join $result_dir final.spef]
report_stage
report_hold_buffers
report_arrivals
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set violators [regexp -all -line {\(VIOLATED\)} $limits]
puts "Limit violations on the extracted wires: $violators"
if {$violators > 0} {
  error "$violators pins over their slew or capacitance limit"
}
