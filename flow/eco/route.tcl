source flow/eco/settings.tcl
set corners {slow fast}
set ::clock_tree_built 1
source flow/group/stage.tcl
source flow/eco/eco.tcl

set touched [touched_nets]
set new_nets [llength [lmap name [dict keys $touched] { if {![string match ${eco_prefix}* $name]} continue; set name }]]
puts "ECO nets to route: [dict size $touched], $new_nets of them new"
if {[dict size $touched] > 2 * $eco_planned_nets} {
  error "[dict size $touched] nets to route, against the [expr {2 * $eco_planned_nets}] that the ECO allows itself"
}
route_touched $touched 2_route

estimate_parasitics -global_routing
report_stage
save_stage 2_route
