source flow/settings.tcl

# SYNTHESIS
# The two domain reset synchronizers clear at once, so they need the kit's only flop
# with an asynchronous reset. They stay off the scan chains, so the missing scan
# twin does not matter, and no other register of the group has an asynchronous reset.
set dont_use_cells [lsearch -all -inline -not $dont_use_cells DFFASRHQN*]

# PARTITION
# The SRAMs sit inside the tiles, so the group reads the cell libraries alone.
set tile_master agu_tile
set tile_count 8
set group_slow_libs [lrange $slow_libs 0 end-[llength $macro_libs]]
set group_fast_libs [lrange $fast_libs 0 end-[llength $macro_libs]]
set tile_corners {slow SS fast FF}

# FLOORPLAN
# The east bay takes the west bay's width, so the channel between tiles 1 and 2
# lies on the die's centre line, under the core_clk pin.
set west_bay 15.0                       ;# ingress port registers beside their pins
set edge_strip 4.0                      ;# read-port and tile scan buffers
set spine_height 45.0
set column_channel 4.0
set tile_halo 1.0                       ;# rows cut this far from every tile
set row_min_width 12.0
# Tile origins sit on a common multiple of the site width and the M5 pitch, so the
# tiles' pins on M5 land on the group's tracks in both orientations.
set tile_step_x 0.432
set tile_step_y $row_height

# REGIONS
# The ingress registers, the sync merge and the reset synchronizers keep to the
# west bay beside their pins, each station to the stretch of the spine under its
# tiles' spine pins, and the divider to the spine's centre under the clock trunk.
set ingress_cells {u_ingress.* u_sync.* u_core_reset_sync.* u_cfg_reset_sync.* u_core_reset_div_sync.* u_cfg_reset_core_sync.*}
set station_cells {u_station%d.*}
set divider_cells {u_clock_div.*}
set divider_width 10.0

# TRUNK
# Each repeater drives a column pitch of wire. At x4 and x6 some of its edges came
# out over the 320 ps limit at the slow corner in the sign-off's extraction.
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_layers {M4 M7}
set trunk_slew_margin 50                ;# percent of each slew limit, on global routes
set trunk_detour_max 1.1                ;# a segment's wire against its pins' half perimeter

# PINS
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5 M7}
set ingress_ports {xin_valid* xin_tag* xin_data*}
set ingress_pin_height 135.0            ;# west edge centred on the spine
set west_ports {sync_req core_rst_n cfg_rst_n scan_en scan_mode}
set west_chains {0 1 2 3}
set east_ports {axi_* irq cfg_clk_out}
set clock_port core_clk
set tile_chains 6
set tile_first_chain 4

# POWER GRID
# Cut pitches keep the stacked vias above M6 inside the deck's spacing rules.
set grid_top_layer M9
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
# M8 and M9 carry only the supply. At a 21.6 um pitch the drop with each tile drawing
# its own run's power was 3.5%, most of it along M8 to the tiles' middles, so they
# stand at half that pitch.
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 4.0}

# CLOCK TREE
# The hand-built part of the tree and the divider path take the fastest threshold
# voltage: they are few cells, shared by many registers.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_hub_buffer BUFx24_ASAP7_75t_SL
set clock_spine_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx4f_ASAP7_75t_R
set clock_repeater_distance 150.0       ;# um of wire at most between buffers of the hand-built tree
set clock_spine_layers {M6 M7}
set clock_delay_step 25.0               ;# ps at the slow corner, until a buffer is measured
set clock_delay_most 12                 ;# delay buffers ahead of one tap
set gate_drive_slack 5.0                ;# ps at the slow corner that a narrower clock gate may cost
set gate_leaf_flops 12                  ;# flops at most on a leaf buffer below a register gate
set gate_leaf_span 60.0                 ;# um along x at most from a leaf buffer's first flop
set gate_register_reach 120.0           ;# um along x at most from the middle of a gate's flops
set clock_gate_leaf_buffer BUFx8_ASAP7_75t_SL
# The stations sit in the plan's window around their tiles' ingress registers, so
# that the group's own mean arrival, which the port budgets count from, comes no later
# than the block's. The taps are timed on global routes, which read the stations'
# branch some 15 ps later than the extracted layout does, so they aim that much late.
# The bay leads the group's mean by some 33 ps at the slow corner, inside the 50 ps
# that the port registers may lie from it.
set station_offset 15.0                 ;# ps after the tiles' ingress registers
set bay_offset -27.0                    ;# ps after the tiles' ingress registers
set cfg_clock_buffer u_clock_div.u_cfg_clk_buf
set divider_register {u_clock_div.divide_q$_DFF_P_}
set divider_data_buffer BUFx4f_ASAP7_75t_R
set divider_delay_buffer BUFx2_ASAP7_75t_R
set divider_hold_target 15.0            ;# ps at the fast corner, the hold margin and 5 ps for routing
set divider_delay_most 30
set divider_path_masters {
  DFFHQN DFFHQNx3_ASAP7_75t_SL
  INV INVx4_ASAP7_75t_SL
  OA222 OA222x2_ASAP7_75t_SL
}
set arrival_groups {
  stations u_station*
  "ingress bay" {u_ingress.* u_sync.*}
  resets {u_core_reset_sync.* u_core_reset_div_sync.* u_cfg_reset_core_sync.*}
  bridge u_bridge_core.*
  cfg_clk {u_axi.* u_bridge_cfg.* u_cfg_reset_sync.*}
}

# TIMING REPAIR
set group_setup_margin 15.0             ;# ps, for the wires still to come
set group_hold_margin 15.0              ;# ps, hold reads a few ps worse on extracted wires
# On global routes a setup margin only grows cells of paths that meet, hold buffers
# among them, and hold repair then adds some 2,000 buffers back.
set group_route_setup_margin 0.0
# The specification's 10% holds at each level; scripts/targets.py judges it.
set group_hold_share_max 10.0           ;# percent of the group's own cell area

# ROUTING
set group_signal_layers {M2 M7}
set group_clock_layers {M4 M7}
set spine_layers {M4 M6}                ;# the rebroadcast's layers along the spine
# Share of each layer's tracks kept back from global routing, as in the tile, with M7
# over the tiles as free as M6.
set group_grt_adjustments {M2 0.15 M3 0.25 M4 0.10 M5 0.15 M6 0.05 M7 0.10}

# PLACEMENT
set group_place_density 0.60

# FINAL
# M8 and M9 carry the supply alone. The platform gives them no resistance, which
# stops the supply analysis, so they take the extraction rules' values.
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
# Chains 0 to 2 shift on core_clk and chain 3 on cfg_clk. The divider and the reset
# synchronizers stay plain flops off the chains.
set group_chains 4
set cfg_chain 3
set scan_exclude {u_clock_div.* u_core_reset_sync.* u_cfg_reset_sync.* u_core_reset_div_sync.* u_cfg_reset_core_sync.*}
