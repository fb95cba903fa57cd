set corners {slow fast}
set ::clock_tree_built 1
source flow/stage.tcl

# FILL
# Plain fillers close every row. Decap cells carry M1 shapes of their own, which
# can break spacing to the routed wires.
filler_placement $filler_masters
check_placement
check_supplies

# OUTPUTS
# The DEF and database go out before extraction, which drops the router's patches.
save_stage 11_final
save_stage final
write_verilog [file join $result_dir final.v]

# TIMING
# One extraction serves both corners, since the kit has one set of rules.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $result_dir final.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage
report_hold_buffers
report_clock_tree
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_clock_gates
report_check_types -max_slew -max_capacitance -max_fanout -violators
