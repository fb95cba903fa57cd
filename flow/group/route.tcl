set corners {slow fast}
set ::clock_tree_built 1
source flow/group/stage.tcl

# DETAILED ROUTE
set violations [file join $result_dir 12_route_drc.rpt]
detailed_route -output_drc $violations -verbose 1
set count 0
if {[file exists $violations]} {
  set channel [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Router violations: $count"
if {$count > 0} {
  error "$count router violations, listed in $violations"
}

estimate_parasitics -global_routing
report_stage
save_stage 12_route
