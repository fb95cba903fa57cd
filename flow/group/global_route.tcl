set corners {slow fast}
set ::clock_tree_built 1
source flow/group/stage.tcl

# GLOBAL ROUTE
# An overflow stops the stage; the congestion report then names the gcells. The router
# goes on past an overflow into the tracks that the adjustments keep back, so the
# report is read here.
proc check_overflow {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "Global route overflow: $count gcell edges"
  if {$count > 0} {
    error "global route overflows on $count gcell edges, listed in $report"
  }
}

foreach {layer adjustment} $group_grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $result_dir 11_grt_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion

estimate_parasitics -global_routing
report_stage
report_arrivals

# SPINE TRACKS
set crossing [dict create]
lassign [spine_cut] cut bottom top
set guides [file join $result_dir 11_grt.guide]
write_guides $guides
set channel [open $guides]
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net [lindex $fields 0]
  } elseif {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    if {[um $x0] < $cut && [um $x1] > $cut && [um $y1] > $bottom && [um $y0] < $top} {
      dict set crossing $layer $net 1
    }
  }
}
close $channel
report_spine_tracks "global routes" $crossing

# TIMING REPAIR
# Wires now follow their routes, and the taps are timed again on them. Cells that
# repair adds or moves are routed again at the end of the session. Setup repair only
# grows cells and adds buffers here: left free, it also shrinks and swaps cells all
# over the block, hold buffers among them.
global_route -start_incremental
time_taps [clock_taps] {estimate_parasitics -global_routing}
report_arrivals

# The trunk's segments are a column pitch long, and where their detailed routes detour
# in the crowded east of the spine their edges came out up to 140 ps over the limit.
# Repair may buffer them here, with a margin on every slew limit, and then leaves
# them alone again.
set trunk_nets [lmap inst [$block getInsts] {
  if {![string match trunk* [$inst getName]]} continue
  [$inst findITerm Y] getNet
}]
foreach net $trunk_nets {
  $net setDoNotTouch 0
}
repair_design -slew_margin $trunk_slew_margin
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# The detailed routes of the trunk may run only a little longer than the shortest.
source $::env(FLOW_LAYER_HOOK)
foreach net $trunk_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set shortest [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  keep_short [get_nets [$net getName]] [format %.1f [expr {$shortest * $trunk_detour_max}]]
}
repair_timing -setup -setup_margin $group_route_setup_margin -skip_pin_swap -skip_buffer_removal \
  -skip_size_down -skip_vt_swap
repair_hold $group_route_setup_margin $group_hold_margin
report_hold_buffers
detailed_placement
check_placement
global_connect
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
report_stage
report_arrivals
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
save_stage 11_grt
