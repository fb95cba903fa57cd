source flow/group/stage.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage
report_clock_gates
save_stage 9_place
