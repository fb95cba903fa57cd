source flow/eco/settings.tcl

# The fast corner alone: with both corners loaded, the group's sessions read a
# reference clock pin 11.9 ps late at FF, which hides hold misses.
set corners {fast}
set ::clock_tree_built 1
source flow/group/stage.tcl
source flow/eco/eco.tcl

proc hold_slack {pin} {
  get_property [get_pins $pin] slack_min
}

proc report_endpoints {endpoints} {
  foreach pin $endpoints {
    puts [format "ECO hold at FF: %-40s %8.1f ps" $pin [hold_slack $pin]]
  }
}

extract [file join $result_dir 3_hold.spef]
set endpoints [eco_endpoints]
puts "ECO endpoints: [llength $endpoints]"
report_endpoints $endpoints

# REPAIR
# An endpoint under the group's hold margin gets delay buffers ahead of its pin, one
# at a time, each in fillers beside the pin. Only the ECO's endpoints are repaired.
set inserted 0
foreach pin $endpoints {
  set rounds 0
  while {[hold_slack $pin] < $group_hold_margin} {
    if {[incr rounds] > $eco_hold_buffers_most} {
      error "$pin still misses hold by [format %.1f [expr {$group_hold_margin - [hold_slack $pin]}]] ps after $eco_hold_buffers_most buffers"
    }
    lassign [split $pin /] name pin_name
    set register [inst $name]
    set buffer [new_cell $eco_hold_buffer hold_[incr inserted]]
    insert_before $register $pin_name $buffer A hold_[set inserted]
    read_fillers
    place_in_fillers $buffer {*}[center [$register getBBox]]
    filler_placement -prefix ${eco_prefix}FILL_ $filler_masters
    check_placement
    global_connect
    route_touched [touched_nets] 3_hold
    extract [file join $result_dir 3_hold.spef]
  }
}
puts "ECO hold buffers: $inserted"
if {$inserted} {
  report_endpoints $endpoints
}

report_stage
save_stage 3_hold
