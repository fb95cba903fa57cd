# Hold from the group's input ports at the fast corner, on the routed group, read
# in a session of its own with the corners that HOLD_CORNERS names: the fast one
# alone, as the sign-off command reads it, or slow and fast together, as the
# group's stages from the clock tree on read it when they repair and report.
# The input budgets count from a reference register's clock pin, whose arrival
# the two sessions may read differently.
set corners $::env(HOLD_CORNERS)
set ::clock_tree_built 1
source flow/group/stage.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

puts "hold corners: [join $corners {, }]"
set inputs [get_ports -quiet {xin_* sync_* rd*_req_*}]
if {[llength $inputs] == 0} {
  error "no input ports matched"
}
report_checks -path_delay min -scenes fast -from $inputs -format end -group_path_count 5 -digits 2

# The read-port input with the least hold in the group's whole sign-off run.
with_output_to_variable text {
  report_checks -path_delay min -scenes fast -through [get_pins u_tile2/rd_req_addr[0]] -digits 2
}
if {![regexp {([-0-9.]+)\s+[v^]\s+input external delay} $text -> launch] ||
    ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
  error "no hold path through u_tile2/rd_req_addr\[0\]"
}
puts "rd2_req_addr\[0\] into u_tile2: reference arrival $launch ps, hold slack $slack ps"
