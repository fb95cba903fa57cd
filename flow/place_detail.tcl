source flow/stage.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
check_constraints
check_supplies
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_clock_gates
save_stage 7_place
write_verilog [file join $result_dir 7_place.v]
