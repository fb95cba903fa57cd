source /opt/signoff/sdc.tcl

# MODE
# The flow reads this file alone, as group_mode flow: functional timing with scan_en
# left free, so that the shift paths get hold repair too. The sign-off modes set group_mode.
if {![info exists group_mode]} {
  set group_mode flow
}
set shift [expr {$group_mode eq "shift"}]

# TEST MODE
# scan_mode is static: low in every functional mode, high in shift, where it
# turns the divider's output mux over to core_clk.
set_case_analysis $shift [get_ports scan_mode]

# SCAN ENABLE
if {$group_mode eq "func"} {
  # Functional mode holds the scan muxes on their data inputs.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # Shift mode holds the scan muxes on their scan inputs.
  set_case_analysis 1 [get_ports scan_en]
}

# CORE CLOCK
create_clock -name core_clk -period [expr {$shift ? 10000 : 1000}] [get_ports core_clk]

# CONFIGURATION CLOCK
set cfg_buffer [get_cells -hierarchical *u_cfg_clk_buf]
set cfg_root [get_pins -of_objects $cfg_buffer -filter "direction == output"]
# The test mux ahead of the buffer, which the shift mode's constraints name.
set cfg_mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
  [get_pins -of_objects $cfg_buffer -filter "direction == input"]] -filter "direction == output"]]
set divider [get_cells -hierarchical *u_clock_div.divide_q*]
# cfg_clk starts at the buffer behind the divider and its test mux, since the tree
# builder fails on a clock defined at the divider's own output. In shift the mux
# passes core_clk itself.
create_generated_clock -name cfg_clk -source [get_ports core_clk] \
  -divide_by [expr {$shift ? 1 : 2}] $cfg_root

# Outside shift scan_mode holds the mux on the divider, and its output follows the
# divider alone. The timer would still trace core_clk through the mux's clock inputs,
# those on the divider's own clock net, and take cfg_clk's early edges from there.
if {!$shift} {
  set divider_clock [get_full_name [get_nets -of_objects [get_pins -of_objects $divider -filter "is_register_clock"]]]
  set mux_output [get_property [get_pins -of_objects $cfg_mux -filter "direction == output"] lib_pin_name]
  foreach pin [get_pins -of_objects $cfg_mux -filter "direction == input"] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $divider_clock} {
      # Outside shift, core_clk reaches cfg_clk through the divider only.
      set_disable_timing -from [get_property $pin lib_pin_name] -to $mux_output $cfg_mux
    }
  }
  # For the same reason the mux's inferred clock gating check, of the divider against
  # core_clk, is false outside shift too. The flow clocks the mux's core_clk inputs as
  # late as the divider's output, so that cfg_clk keeps its time in shift.
  set_disable_inferred_clock_gating $cfg_mux
}

# FORWARDED CLOCK
# The AXI4-Lite master is clocked by this copy of cfg_clk at the east pin.
create_generated_clock -name cfg_clk_out -source $cfg_root -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only and carry twice the derate. They sit inside
# the tiles, so this applies only where the tiles are read flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
set resets [get_ports {core_rst_n cfg_rst_n}]
# Both resets are asynchronous and meet their synchronizers beside the west edge.
# A bound of 800 ps keeps each synchronizer's first stage and clear pins within one
# core cycle of the pin. The clear reaches the logic behind it untimed, as any
# asynchronous assertion does, and each register takes it at its next edge.
set_max_delay 800 -ignore_clock_latency -from $resets
# The synchronizers absorb any arrival, so the reset pins get no hold check.
set_false_path -hold -from $resets

# PORT BUDGETS
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
# The AXI4-Lite ports count from the forwarded clock's edge at its pin, where the
# master sees it, so the delay of the forwarding path is part of every budget.
set forwarded [at_mean_arrival cfg_clk_out]

set ingress [get_ports {xin_valid[*] xin_tag[*] xin_data[*]}]
set sync [get_ports sync_req]
set read_in [get_ports {rd?_req_valid rd?_req_addr[*] rd?_rsp_ready}]
set read_out [get_ports {rd?_req_ready rd?_rsp_valid rd?_rsp_data[*]}]
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [concat [get_ports -filter "direction == output" axi_*] [get_ports irq]]

# Chain 3 is the group's cfg_clk chain, the rest shift on core_clk.
set core_chains {}
for {set chain 0} {$chain < 52} {incr chain} {
  if {$chain != 3} {
    lappend core_chains $chain
  }
}
set scan_in_core [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set scan_out_core [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set scan_in_cfg [get_ports {scan_in[3]}]
set scan_out_cfg [get_ports {scan_out[3]}]
set scan_enable [get_ports scan_en]

set core_in [concat $ingress $read_in $scan_in_core]
set core_out [concat $sync $read_out $scan_out_core]

if {$shift} {
  set_input_delay {*}$core -max 4000 $core_in
  set_input_delay {*}$core -min 0 $core_in
  set_output_delay {*}$core -max 4000 $core_out
  set_output_delay {*}$core -min 0 $core_out
  set_input_delay {*}$cfg -max 4000 $scan_in_cfg
  set_input_delay {*}$cfg -min 0 $scan_in_cfg
  set_output_delay {*}$cfg -max 4000 $scan_out_cfg
  set_output_delay {*}$cfg -min 0 $scan_out_cfg
  set_input_delay {*}$forwarded -max 4000 $axi_in
  set_input_delay {*}$forwarded -min 0 $axi_in
  set_output_delay {*}$forwarded -max 4000 $axi_out
  set_output_delay {*}$forwarded -min 0 $axi_out
} else {
  set_input_delay {*}$core -max 650 $ingress
  set_input_delay {*}$core -min 0 $ingress
  set_output_delay {*}$core -max 650 $sync
  set_output_delay {*}$core -min 0 $sync
  set_input_delay {*}$core -max 450 $read_in
  set_input_delay {*}$core -min 0 $read_in
  set_output_delay {*}$core -max 450 $read_out
  set_output_delay {*}$core -min 0 $read_out
  set_input_delay {*}$forwarded -max 1000 $axi_in
  set_input_delay {*}$forwarded -min 0 $axi_in
  set_output_delay {*}$forwarded -max 1000 $axi_out
  set_output_delay {*}$forwarded -min 0 $axi_out
  # The scan ports take the read ports' budget, since the tiles' chains cross the
  # same edge strips to reach their pins.
  set_input_delay {*}$core -max 450 [concat $scan_in_core $scan_enable]
  set_input_delay {*}$core -min 0 [concat $scan_in_core $scan_enable]
  set_output_delay {*}$core -max 450 $scan_out_core
  set_output_delay {*}$core -min 0 $scan_out_core
  set_input_delay {*}$cfg -max 450 $scan_in_cfg
  set_input_delay {*}$cfg -min 0 $scan_in_cfg
  set_output_delay {*}$cfg -max 450 $scan_out_cfg
  set_output_delay {*}$cfg -min 0 $scan_out_cfg
}

# SHIFT ENABLE IN THE FLOW
if {$group_mode eq "flow"} {
  # scan_en only switches between shift bursts, whose clock is 10 ns, and both
  # sign-off modes hold it constant. The flow gives its paths ten cycles of the
  # capturing clock, so that repair spends no buffers on a 1 ns tree to every flop.
  set_multicycle_path -setup 10 -from $scan_enable
  set_multicycle_path -hold 9 -end -from $scan_enable
}
