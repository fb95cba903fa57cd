set group_mode shift
source [file join [file dirname [info script]] agu_group.sdc]

# scan_mode holds the test mux on core_clk, so the divider's input can no longer reach
# the mux output. The mux's inferred clock gating check against core_clk is false,
# and it would fail hold by half a shift period.
set_disable_inferred_clock_gating $cfg_mux
