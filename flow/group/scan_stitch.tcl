source flow/group/stage.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# Flops in the order of a chain that leaves the west edge along the lower half of
# their stripe and comes back along the upper half, so that both ends lie at the
# west. Within a half it snakes up and down across narrow columns.
proc out_and_back {flops} {
  set column_width [expr {round(4.0 * $::dbu)}]
  set by_y [lsort -integer -index 2 $flops]
  set middle [expr {[llength $by_y] / 2}]
  set order {}
  foreach half [list [lrange $by_y 0 $middle-1] [lrange $by_y $middle end]] direction {east west} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set column [expr {$x / $column_width}]
      set key [expr {$direction eq "east" ? $column : -$column}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $key $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# SCAN FLOPS BY CLOCK
# A flop is on cfg_clk when its clock pin hangs on the divider's clock buffer,
# directly or behind a clock gate.
set cfg_net [[[$block findInst u_clock_div.u_cfg_clk_buf] findITerm Y] getNet]
set core_net [[$block findBTerm $clock_port] getNet]
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [list $inst {*}[center $inst]]
  set clock [[$inst findITerm CLK] getNet]
  set driver [$clock getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set clock [[[$driver getInst] findITerm CLK] getNet]
  }
  if {$clock eq $cfg_net} {
    lappend cfg_flops $flop
  } elseif {$clock eq $core_net} {
    lappend core_flops $flop
  } else {
    error "[$inst getName] is clocked by [$clock getName], neither core_clk nor cfg_clk"
  }
}

# CHAINS BY LOCATION
# The core_clk flops are dealt into horizontal stripes of equal count, bottom to
# top, one chain each; the cfg_clk flops make a chain of their own.
set core_chains [expr {$group_chains - 1}]
set count [llength $core_flops]
set by_y [lsort -integer -index 2 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [out_and_back [lrange $by_y $first $last]]
}
set chains [linsert $chains $cfg_chain [out_and_back $cfg_flops]]

# STITCH
for {set chain 0} {$chain < $group_chains} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output is tied low in the netlist; its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  $scan_out connect $previous
  odb::dbNet_destroy $tied
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  puts "Scan chain $chain: [llength $order] flops on $clock, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# SCAN PORTS
# The scan ports keep the places of the frozen pin table (flow/group/pins.tsv), and
# each chain runs from its first flop to its scan_in pin and from its last to its
# scan_out pin.
for {set chain 0} {$chain < $group_chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    puts [format "Scan port %s at y %.3f um" $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

save_stage 7_stitch
