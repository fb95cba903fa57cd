set corners {fast}
set ::clock_tree_built 1
source flow/group/stage.tcl

# INPUT HOLD
# With both corners loaded, a port budget's reference register arrives some 12 ps
# later at FF than with the fast corner alone (R16), so the two-corner repair saw
# the inputs' hold that much better than sign-off does. This session loads the fast
# corner alone and repairs hold at every end that misses it. Setup is not timed
# here, so the later stages time and repair it at both corners again.
estimate_parasitics -placement
report_stage
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 10
repair_hold $group_setup_margin $group_hold_margin
report_hold_buffers

detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_stage
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 5
save_stage 10_hold
