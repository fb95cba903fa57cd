set corners {slow fast}
source flow/stage.tcl

set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated as M5, at 19 ohm/um
# against the platform's clock figure of 51.
set_wire_rc -clock -layer M5

# SRAM GATES
# Each SRAM is clocked through its own gate, and the gates come off the clock before
# the tree. Left on, they get leaves that the tree builder balances by its own
# estimate, which timed the SRAMs 40 to 50 ps after the registers that feed them, and
# their inputs then need hold buffers.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "SRAM [$inst getName]: its clock pin is not driven by a clock gate"
  }
  set gate [$driver getInst]
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $inst $gate]
}

# TREE
clock_tree_synthesis
report_cts

# SRAM GATES ON THE REGISTER TREE
# The SRAM's input hold rests on clocking it with the flops that launch its inputs.
# Each gate stands in for a leaf buffer of its own beside its SRAM's clock pin, on the
# branch that drives the nearest free leaf among those that clock the launching flops.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf of the free tree reaches the clock port through buffers and an even number
# of inverters; a leaf behind a register gate is left out.
proc free_leaf {driver} {
  set inverters 0
  while {1} {
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match *INV* $master]} {
      return 0
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    set upper [[[$driver findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} {
      return [expr {$inverters % 2 == 0}]
    }
    set driver [$upper getInst]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set flop_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $flop_pins] && [free_leaf $driver]} {
    lappend leaves [list $driver $flop_pins {*}[center [$driver getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  error "no register leaf on the free tree"
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  expr {$sum / [llength $pins]}
}

set dbu [$block getDbUnitsPerMicron]
set gate_masters {}
foreach cell [get_lib_cells */ICGx*_ASAP7_75t_R] {
  set master [[ord::get_db] findMaster [get_name $cell]]
  lappend gate_masters [list $master [$master getWidth]]
}
set gate_masters [lmap item [lsort -integer -index 1 [lsort -unique -index 0 $gate_masters]] { lindex $item 0 }]
set gated_branches {}
foreach pair $sram_gates {
  lassign $pair inst gate
  set clock_pin [$inst findITerm $sram_clock_pin]
  lassign [center [$clock_pin getBBox]] pin_x pin_y

  # LAUNCH LEAVES
  # The leaves that clock the registers launching the SRAM's inputs, found from the
  # netlist; any leaf of the free tree stands in if none of them is free.
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set launch_leaves {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    set driver [[[[$block findInst [get_full_name [get_cells -of_objects $start]]] \
      findITerm [get_property $start lib_pin_name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set launch_leaves [[$driver getInst] getName] 1
    }
  }
  # Each gate already on a branch counts as extra distance. Five gates and their
  # wires on one branch made its leaves, the address stage's among them, 45 ps later
  # than the rest at SS; with one gate to a branch, the last SRAM went 155 um away.
  set candidates [lmap leaf $leaves {
    if {![dict exists $launch_leaves [[lindex $leaf 0] getName]]} continue
    set leaf
  }]
  if {![llength $candidates]} {
    set candidates $leaves
  }
  set best {}
  foreach leaf $candidates {
    lassign $leaf driver flop_pins x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set branch_name [[[$driver findITerm A] getNet] getName]
    set shared [expr {[dict exists $gated_branches $branch_name] ? [dict get $gated_branches $branch_name] : 0}]
    set score [expr {$distance + $shared * $branch_share_distance * $dbu}]
    if {$best eq "" || $score < [lindex $best 3]} {
      set best [list $distance $driver $flop_pins $score]
    }
  }
  lassign $best distance driver flop_pins
  set branch [[$driver findITerm A] getNet]
  dict incr gated_branches [$branch getName]
  [$gate findITerm CLK] connect $branch
  set size [$gate getMaster]
  $gate setLocation [expr {$pin_x - [$size getWidth] / 2}] [expr {$pin_y - [$size getHeight] / 2}]
  $gate setPlacementStatus PLACED

  # GATE SIZE
  # The gate takes the smallest drive whose clock at the SRAM is no later than that at
  # the register leaf's flops at the slow corner, so that the SRAM's inputs keep their
  # hold; where none is, the one that comes nearest.
  set sram_pin [get_pins [$inst getName]/$sram_clock_pin]
  set chosen {}
  foreach master $gate_masters {
    $gate swapMaster $master
    estimate_parasitics -placement
    set late [get_property $sram_pin arrival_max_rise]
    set early [get_property $sram_pin arrival_min_rise]
    set leaf_late [mean_arrival $flop_pins arrival_max_rise]
    set leaf_early [mean_arrival $flop_pins arrival_min_rise]
    set behind [expr {$late - $leaf_late}]
    if {$chosen eq "" || ([lindex $chosen 1] > 0 && $behind < [lindex $chosen 1])} {
      set chosen [list $master $behind $late $early $leaf_late $leaf_early]
    }
  }
  lassign $chosen master behind late early leaf_late leaf_early
  $gate swapMaster $master
  puts [format "SRAM gate: %s %s on %s, beside %s at %.1f um, %d of %d leaves launch; clock %.1f ps at SS, %.1f at FF, leaf %.1f and %.1f" \
    [$gate getName] [$master getName] [$branch getName] [$driver getName] [expr {$distance / double($dbu)}] \
    [llength $candidates] [llength $leaves] $late $early $leaf_late $leaf_early]
}

# PORT BUDGETS
# The budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree
report_stage

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
report_hold_buffers

# DETAILED PLACEMENT
detailed_placement
check_placement

estimate_parasitics -placement
check_constraints
check_supplies
report_stage
report_clock_tree
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_clock_gates
save_stage 8_cts
