set corners {slow fast}
set ::clock_tree_built 1
source flow/stage.tcl

# GLOBAL ROUTE
# The router accepts an overflow that the tracks it keeps back could still take; the
# stage does not. The congestion report, written only when there is one, names the gcells.
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $result_dir 9_grt_congestion.rpt]

proc check_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global routing overflows, in the gcells listed in $report"
  }
}

file delete $congestion
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion

estimate_parasitics -global_routing
report_stage
report_clock_tree

# TIMING REPAIR
# Wires now follow their routes. Cells that repair adds or moves are routed again at
# the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
report_hold_buffers
detailed_placement
check_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must find nothing.
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

estimate_parasitics -global_routing
check_constraints
check_supplies
report_stage
report_clock_tree
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_clock_gates
save_stage 9_grt
