# KIT
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set vt_flavors {L R SL}
set cell_lefs [lmap vt $vt_flavors { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set macro_lefs [lmap name $macro_masters { file join $platform_dir lef $name.lef }]
set macro_libs [lmap name $macro_masters { file join $platform_dir lib NLDM $name.lib }]
set cell_gds [lmap vt $vt_flavors { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_map [file join $platform_dir KLayout asap7.lyt]

proc corner_libs {corner} {
  set dir [file join $::platform_dir lib NLDM]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    # FF has a second, later SIMPLE_RVT file: the first date is the one the platform uses.
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob [file join $dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]] 0]
    }
    lappend libs [file join $dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  # Macros last: the first library sets the time unit.
  return [concat $libs $::macro_libs]
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# SYNTHESIS
# The weak xp cells and the scan flops and clock gates stay barred, as in the platform.
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop, latches) are barred
# too, so that every register can be swapped for an SDFH or SDFL after the floorplan.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
}
set slvt_share_max 0.28
set cells_planned 48000
set cells_ratio_max 1.5

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.54                     ;# keeps rails and SRAM straps off the die edge, so only M6 makes pins
set utilization 0.54
set utilization_tolerance 0.01          ;# row rounding and the tap count move it by less than 0.3 points
set m4_pitch 0.048
set bank_channel 10.0                   ;# pin edge to pin edge of a bank pair
set outer_strip 4.32                    ;# rows between the banks and the outer edge, for the read port
set macro_halo 1.0                      ;# rows cut this far from every macro
set macro_stack_gap 0.54                ;# between stacked SRAMs, for the wires to their edge pins
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set spine_side bottom
set outer_side top

# PINS
set pin_layer_hor M4
set pin_layer_ver M5
set spine_ports {xin_valid* xin_tag* xin_data* cfg_* stat_* core_clk core_rst_n scan_en}
set outer_ports {rd_* scan_in* scan_out*}

# POWER GRID
set supply_pin_layer M6
set rail_width 0.018
set strap_pitch 5.4
set macro_strap_pitch 2.7

# ROUTING
set tile_layers {M1 M6}
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set sram_clock_pin clk
set branch_share_distance 50.0          ;# um that each SRAM gate already on a branch counts for

# TIMING REPAIR
set setup_margin 15.0                   ;# ps, for the wires still to come
set hold_margin 10.0                    ;# ps, hold reads a few ps worse in the group's flat timing
set hold_share_max 10.0                 ;# percent of the cell area

# GLOBAL ROUTE
# Share of each layer's tracks kept back from global routing. M5 and M6 have no pin
# access and need less; the grid's straps are taken off them as blockages already.
# Over the banks M6 is the only horizontal layer, and the crossbar's broadcast nets
# cross the banks on it between the channels.
set grt_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10}

# FILL
set filler_masters [concat {*}[lmap vt $vt_flavors { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# PICTURE
set picture_width 600                   ;# pixels

# SCAN
# Each plain flop and the scan flop that replaces it, by drive; SDFH and SDFL have
# QN only, as their plain twins do, so data keeps its polarity and chains invert.
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_chains 6
set scan_no_end {*sync*}                ;# synchronizer stages never drive a scan output
