set corners {slow fast}
source flow/group/stage.tcl

set db [ord::get_db]

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# A clock buffer of the hand-built tree at x y (um, its centre), driven from a net.
# Its output net is named apart from it, since a net and an instance of one name
# read as a pin in SPEF.
proc clock_buffer {name master x y from} {
  set master [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set y [expr {round(($y - $::row_height / 2) / $::row_height) * round($::row_height * $::dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::hand_built $name
  return $net
}

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated as M5 rather than by the
# platform's clock figure, which is for the lower layers.
set_wire_rc -clock -layer M5

# DIVIDER PATH
# The divider's output reaches the test mux through an inverter, and perhaps a buffer
# of repair's, and also feeds the cfg_phase logic. Every other load on that path goes
# behind a buffer of its own, so that cfg_clk's edge does not wait on the data fanout,
# and the path's cells are sized up in the fastest threshold voltage, since the
# divider's clock-to-output delay is part of every cfg_clk register's insertion.
set cfg_buffer [$block findInst $cfg_clock_buffer]
set mux [[[[$cfg_buffer findITerm A] getNet] getFirstOutput] getInst]
set divider_inst [$block findInst $divider_register]
proc output_net {inst} {
  [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet
}

# The path runs through buffers and inverters only, found breadth first.
set paths [list [list $divider_inst]]
set path_cells {}
while {[llength $paths] && ![llength $path_cells]} {
  set longer {}
  foreach path $paths {
    foreach iterm [loads [output_net [lindex $path end]]] {
      set inst [$iterm getInst]
      if {$inst eq $mux} {
        set path_cells [concat $path [list $mux]]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [llength $path] < 8} {
        lappend longer [concat $path [list $inst]]
      }
    }
  }
  set paths $longer
}
if {![llength $path_cells]} {
  error "no path of buffers and inverters from [$divider_inst getName] to the test mux [$mux getName]"
}
set isolated 0
foreach inst [lrange $path_cells 0 end-1] next [lrange $path_cells 1 end] {
  set others [lmap iterm [loads [output_net $inst]] {
    if {[$iterm getInst] eq $next} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {[llength $others]} {
    insert_buffer -buffer_cell $divider_data_buffer -load_pins $others -buffer_name divider_data -net_name divider_data
    incr isolated [llength $others]
  }
}

# Repair's buffers on the path now drive only the next cell, and go.
set path_buffers [lmap inst $path_cells { if {![string match BUF* [[$inst getMaster] getName]]} continue; set inst }]
if {[llength $path_buffers]} {
  remove_buffers [get_cells [lmap inst $path_buffers { $inst getName }]]
}
set path_cells [lmap inst $path_cells { if {$inst in $path_buffers} continue; set inst }]

# Each cell of the path takes its set master and moves up beside the mux, in order.
set x [[$mux getBBox] xMin]
set y [[$mux getBBox] yMin]
foreach inst [lreverse [lrange $path_cells 0 end-1]] {
  regexp {^([A-Z]+[0-9]*[A-Z]*)x} [[$inst getMaster] getName] -> kind
  $inst swapMaster [$db findMaster [dict get $divider_path_masters $kind]]
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
}
$mux swapMaster [$db findMaster [dict get $divider_path_masters OA222]]
puts "Divider path: [join [lmap inst $path_cells { $inst getName }] { to }], $isolated data loads buffered off it,\
  [llength $path_buffers] buffers taken out"

# REGISTER GATES
# The gates come off their clocks here, and each goes back on a tap of its own.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    lappend gates [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# GATED REGISTERS
# Where the spine is full, the global placer spills cells over the tiles, and
# legalization takes them into the edge strips. A gated register there lay some
# 146 um off its gate's others, and the leaf buffer that reached it missed the slew
# limit. Three of the bridge's answer registers also sat 230 um west of the others,
# whose leaf came late enough after routing to miss hold on a scan link into them.
# Each register that far off goes back beside the others before the taps are set.
set moved 0
foreach entry $gates {
  set flops [lmap iterm [loads [[[lindex $entry 0] findITerm GCLK] getNet]] { $iterm getInst }]
  set xs [lsort -real [lmap inst $flops { lindex [center [$inst getBBox]] 0 }]]
  set ys [lsort -real [lmap inst $flops { lindex [center [$inst getBBox]] 1 }]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach inst $flops {
    lassign [center [$inst getBBox]] x y
    if {abs($x - $middle_x) > $gate_register_reach || abs($y - $middle_y) > $gate_leaf_span} {
      $inst setLocation [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
if {$moved} {
  detailed_placement
}
puts "Gated registers moved back beside their gates' others: $moved"

# SINKS
# Every pin on the port's net comes off it, to be hung on the hand-built tree: the
# tiles' clock pins, the divider and the mux's clock inputs, and the registers of the
# west bay and of each column's stretch of the spine.
set clock_net [[$block findBTerm $clock_port] getNet]
set tiles [tiles]
set columns [expr {$tile_count / 2}]
set tile_pins {}
set early_pins {}
set bay_pins {}
set spine_pins [lrepeat $columns {}]
set column_x {}
foreach entry [lrange $tiles 0 $columns-1] {
  lappend column_x [lindex [center [[[lindex $entry 1] findITerm $clock_port] getBBox]] 0]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_pins $iterm
  } elseif {$inst eq $mux || $inst eq $divider_inst} {
    lappend early_pins $iterm
  } else {
    set x [lindex [center [$inst getBBox]] 0]
    if {$x < $west_bay} {
      lappend bay_pins $iterm
    } else {
      set distances [lmap column_center $column_x { expr {abs($x - $column_center)} }]
      set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lset spine_pins $column [concat [lindex $spine_pins $column] [list $iterm]]
    }
  }
}
puts "Clock sinks: [llength $tile_pins] tiles, [llength $early_pins] divider and mux pins,\
  [llength $bay_pins] in the west bay, [join [lmap pins $spine_pins { llength $pins }] /] in the spine by column"

# TRUNK
# A buffer at the pin in the north strip drives the trunk down the channel between
# tiles 1 and 2 to the hub at the spine's centre. The channel has no rows, so the
# trunk has no repeater.
set hand_built {}
lassign [center [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]] pin_x pin_y
set spine_bottom [um [[[lindex $tiles $columns 1] getBBox] yMax]]
set spine_top [um [[[lindex $tiles 0 1] getBBox] yMin]]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set trunk_net [clock_buffer clkroot $clock_root_buffer $pin_x [expr {$pin_y - $edge_strip / 2}] $clock_net]
set hub_net [clock_buffer clkhub $clock_hub_buffer $pin_x $spine_y $trunk_net]

# The divider and the mux hang on the hub, ahead of the spine, since cfg_clk's
# registers see the divider's own delay on top of the tree. The cfg_phase logic that
# the divider also feeds then gets hold buffers behind it.
foreach iterm $early_pins {
  $iterm connect $hub_net
}

# SPINE
# The hub drives one buffer between columns 0 and 1 and one between 2 and 3, and each
# of these the buffers under its two columns' tile clock pins. A column buffer drives
# the clock pins of its north and south tiles and the tap of its stretch of the spine.
# Repeaters keep every stretch of wire within the set distance, and these nets keep
# to the upper layers.
proc repeaters {name from x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_repeater_distance - 1e-6)))}]
  for {set index 1} {$index < $count} {incr index} {
    set from [clock_buffer ${name}_$index $::clock_spine_buffer [expr {$x0 + ($x1 - $x0) * $index / $count}] $y $from]
  }
  return $from
}

proc clock_line {name from x0 x1 y} {
  clock_buffer $name $::clock_spine_buffer $x1 $y [repeaters $name $from $x0 $x1 $y]
}

set column_nets {}
for {set half 0} {$half < 2} {incr half} {
  set first [expr {2 * $half}]
  set x [expr {([lindex $column_x $first] + [lindex $column_x $first+1]) / 2}]
  set half_net [clock_line clkhalf$half $hub_net $pin_x $x $spine_y]
  foreach column [list $first [expr {$first + 1}]] {
    lappend column_nets [clock_line clkcolumn$column $half_net $x [lindex $column_x $column] $spine_y]
  }
}
foreach entry $tiles {
  lassign $entry index inst
  [$inst findITerm $clock_port] connect [lindex $column_nets [expr {$index % $columns}]]
}

# TAPS
# Each tap drives its registers through a tree of the tree builder's own. It lies in
# the middle of its registers, at the end of a line from its source.
proc tap {name from from_x pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [mean $xs]
  set net [clock_buffer $name $::clock_tap_buffer $x [mean $ys] [repeaters $name $from $from_x $x $::spine_y]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set taps {}
for {set column 0} {$column < $columns} {incr column} {
  dict set taps clkspine$column [tap clkspine$column [lindex $column_nets $column] [lindex $column_x $column] [lindex $spine_pins $column]]
}
dict set taps clkbay [tap clkbay [lindex $column_nets 0] [lindex $column_x 0] $bay_pins]

# The forwarded clock's port buffer comes off cfg_clk while the tree is built and goes
# onto the leaf nearest to it after, so that cfg_clk_out leaves with the registers'
# edge.
set cfg_net [[$cfg_buffer findITerm Y] getNet]
set forward_pins {}
set cfg_pins {}
foreach iterm [loads $cfg_net] {
  set outputs [lmap other [[$iterm getInst] getITerms] { if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue; $other getNet }]
  if {[llength $outputs] && [llength [[lindex $outputs 0] getBTerms]]} {
    lappend forward_pins $iterm
    $iterm disconnect
  } else {
    lappend cfg_pins $iterm
  }
}

# The cfg_clk registers of the west bay, the reset synchronizer, get a tap of their
# own. A buffer beside the divider's drives the lines to both taps.
set cfg_bay_pins [lmap iterm $cfg_pins { if {[lindex [center [[$iterm getInst] getBBox]] 0] >= $west_bay} continue; set iterm }]
set cfg_pins [lmap iterm $cfg_pins { if {$iterm in $cfg_bay_pins} continue; set iterm }]
lassign [center [$cfg_buffer getBBox]] cfg_x cfg_y
set cfg_start [clock_buffer clkcfgroot $clock_spine_buffer $cfg_x $cfg_y $cfg_net]
dict set taps clkcfg [tap clkcfg $cfg_start $cfg_x $cfg_pins]
if {[llength $cfg_bay_pins]} {
  dict set taps clkcfgbay [tap clkcfgbay $cfg_start $cfg_x $cfg_bay_pins]
}

# Each register gate gets a tap of its own, beside it at the centre of its flops,
# which drives only the gate. The tap is timed like the others, so the gated flops
# are balanced with the rest.
set gate_trees {}
set gate_index 0
foreach entry $gates {
  lassign $entry gate source
  set name clkgate$gate_index
  if {$source eq $cfg_net} {
    dict set taps $name [tap $name $cfg_start $cfg_x [list [$gate findITerm CLK]]]
  } else {
    set x [lindex [center [$gate getBBox]] 0]
    set distances [lmap column_center $column_x { expr {abs($x - $column_center)} }]
    set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    dict set taps $name [tap $name [lindex $column_nets $column] [lindex $column_x $column] [list [$gate findITerm CLK]]]
  }
  lappend gate_trees [[$gate findITerm GCLK] getNet]
  puts "Clock gate: [$gate getName] on the tap $name, [llength [loads [lindex $gate_trees end]]] flops"
  incr gate_index
}

set spine_nets [lmap name $hand_built { if {[dict exists $taps $name]} continue; format clknet_%s $name }]
source $::env(FLOW_LAYER_HOOK)
keep_to_layers $clock_spine_layers [get_nets $spine_nets]

# TREE
build_tap_trees [lmap net [dict values $taps] { $net getName }]
report_cts

# GATE LEAVES
# A gate's flops sit in groups along x under leaf buffers of their own, one level
# below the gate. A gate that drove its flops alone left 182 ps of slew at some of
# them at TT, against sign-off's 60 ps, and a tree of the builder's own below it took
# three levels for 48 flops, some 120 ps. A group also ends where the next flop lies
# too far along x: eleven flops spread over 311 um under one leaf left 164 ps of slew.
proc leaf_groups {sinks} {
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] > 0 && ([llength $group] == $::gate_leaf_flops ||
        [lindex $sink 1] - [lindex $group 0 1] > $::gate_leaf_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

set gate_index 0
foreach entry $gates net $gate_trees {
  set gate [lindex $entry 0]
  set sinks [lmap iterm [loads $net] { list $iterm [lindex [center [[$iterm getInst] getBBox]] 0] }]
  set sinks [lsort -real -index 1 $sinks]
  set groups [leaf_groups $sinks]
  set count [llength $groups]
  foreach group $groups {
    set pins {}
    set xs {}
    set ys {}
    foreach sink $group {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [insert_buffer -buffer_cell $clock_gate_leaf_buffer -load_pins $pins \
      -location [list [mean $xs] [mean $ys]] -buffer_name clkgate${gate_index}_leaf -net_name clkgate${gate_index}_leaf]
    lappend hand_built [get_name $buffer]
  }
  puts "Clock gate: [$gate getName], [llength $sinks] flops under $count leaf buffers"
  incr gate_index
}

# GATE DRIVE
# Each gate takes the narrowest drive that clocks its flops within a few ps of the
# earliest at the slow corner, since the gates stand among the AXI4-Lite and bridge
# logic, where routing is crowded.
set gate_masters {}
foreach cell [get_lib_cells */ICGx*_ASAP7_75t_R] {
  lappend gate_masters [$db findMaster [get_name $cell]]
}
foreach entry $gates net $gate_trees {
  set gate [lindex $entry 0]
  set pins {}
  foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
    lappend pins {*}[lmap leaf_iterm [loads [output_net [$iterm getInst]]] {
      get_pins [[$leaf_iterm getInst] getName]/[[$leaf_iterm getMTerm] getName]
    }]
  }
  set times {}
  foreach master [lsort -unique $gate_masters] {
    $gate swapMaster $master
    estimate_parasitics -placement
    lappend times [list $master [mean [lmap pin $pins { arrival $pin slow }]] [$master getWidth]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap item $times { lindex $item 1 }]]
  set chosen {}
  foreach item [lsort -integer -index 2 $times] {
    if {[lindex $item 1] <= $earliest + $gate_drive_slack} {
      set chosen $item
      break
    }
  }
  $gate swapMaster [lindex $chosen 0]
  puts [format "Clock gate: %s %s, its %d flops at %.1f ps at SS" [$gate getName] [[lindex $chosen 0] getName] \
    [llength $pins] [lindex $chosen 1]]
}

proc leaf_drivers {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set leaf 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set leaf 1
      } else {
        lappend stack [[lindex [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }] 0] getNet]
      }
    }
    if {$leaf} {
      lappend found [[$net getFirstOutput] getInst]
    }
  }
  return $found
}
foreach iterm $forward_pins {
  lassign [center [[$iterm getInst] getBBox]] x y
  set best {}
  foreach driver [leaf_drivers [dict get $taps clkcfg]] {
    lassign [center [$driver getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set leaf [lindex $best 1]
  $iterm connect [[lindex [lmap other [$leaf getITerms] { if {![$other isOutputSignal]} continue; set other }] 0] getNet]
  puts [format "Forwarded clock: %s on the leaf of %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] [lindex $best 0]]
}

# SHIFT CLOCK
# In shift the mux passes core_clk from its clock inputs and skips the divider's
# clock-to-output delay, so cfg_clk would come earlier than in the functional modes,
# whose hold the flow repairs. Delay buffers ahead of those inputs bring its edge to
# the time of the divider's.
estimate_parasitics -placement
set mux_clock [lmap iterm $early_pins { if {[$iterm getInst] ne $mux} continue; $iterm getMTerm }]
set mux_clock [lmap mterm $mux_clock { get_pins [$mux getName]/[$mterm getName] }]
set mux_divider [lmap iterm [loads [output_net [lindex $path_cells end-1]]] {
  if {[$iterm getInst] ne $mux} continue
  get_pins [$mux getName]/[[$iterm getMTerm] getName]
}]
set divider_time [arrival [lindex $mux_divider 0] slow]
set step $clock_delay_step
set late [arrival [lindex $mux_clock 0] slow]
while {$divider_time - $late >= $step / 2} {
  lassign [center [$mux getBBox]] x y
  set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $mux_clock -location [list $x $y] \
    -buffer_name shift_delay -net_name shift_delay]
  lappend hand_built [get_name $delay]
  estimate_parasitics -placement
  set earlier $late
  set late [arrival [lindex $mux_clock 0] slow]
  set step [expr {max($late - $earlier, 1.0)}]
}
puts [format "Shift clock: the mux's clock inputs at %.1f ps, its divider input at %.1f ps" $late $divider_time]

# TAP TIMING
# The hand-built tree keeps its cells and places through timing repair.
estimate_parasitics -placement
lappend hand_built {*}[time_taps [dict keys $taps] {estimate_parasitics -placement}]
set_dont_touch [get_cells $hand_built]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $hand_built] -filter "direction == input"]]
report_arrivals

# DIVIDER DATA
# The divider hangs on the hub, some 250 ps ahead of the spine's registers at the
# fast corner, and its data loads behind the divider_data buffers are clocked on the
# spine. Hold repair gave each of their 40 or so endpoints a chain of its own, over
# 400 buffers in R12. One line of delay buffers ahead of each divider_data buffer
# serves all its endpoints; setup has most of a cycle to spare on these paths.
proc hold_slack_through {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path through [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}

set divider_delays {}
foreach inst [get_cells divider_data*] {
  set output [get_pins [get_name $inst]/Y]
  set slack [hold_slack_through $output]
  set count 0
  while {$slack < $divider_hold_target} {
    if {$count >= $divider_delay_most} {
      error [format "%s still misses hold by %.1f ps after %d delay buffers" [get_name $inst] \
        [expr {$divider_hold_target - $slack}] $count]
    }
    lassign [center [[$block findInst [get_name $inst]] getBBox]] x y
    set delay [insert_buffer -buffer_cell $divider_delay_buffer -load_pins [get_pins [get_name $inst]/A] \
      -location [list $x $y] -buffer_name hold_divider -net_name hold_divider]
    lappend divider_delays [get_name $delay]
    incr count
    estimate_parasitics -placement
    set slack [hold_slack_through $output]
  }
  puts [format "Divider data %s: %d delay buffers, hold slack %.1f ps at the fast corner" [get_name $inst] $count $slack]
}
if {[llength $divider_delays]} {
  set_dont_touch [get_cells $divider_delays]
}

# PORT BUDGETS
# The budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# TIMING REPAIR
# Pins and logic stay as synthesized, for the equivalence checks.
repair_design
repair_timing -setup -setup_margin $group_setup_margin -skip_pin_swap
repair_hold $group_setup_margin $group_hold_margin
report_hold_buffers

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_stage
report_arrivals
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_clock_gates
save_stage 10_cts
