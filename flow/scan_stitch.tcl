source flow/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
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

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# CHAINS BY LOCATION
# The flops are dealt into vertical stripes of equal count, left to right, and each
# stripe goes to the chain whose scan_in pin comes next from the left. Each chain runs
# down the left half of its stripe and back up the right half, so that both of its ends
# lie at the outer edge beside its ports. Within a half it snakes across bands.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports [list $chain [pin_x "scan_in\[$chain\]"]]
}
set stripe_chains [lmap port [lsort -real -index 1 $ports] { lindex $port 0 }]
set band [expr {4 * 0.270 * $dbu}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set first [expr {$index * $count / $scan_chains}]
  set last [expr {($index + 1) * $count / $scan_chains - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set halves [list [lrange $stripe 0 $middle-1] [lrange $stripe $middle end]]
  set order {}
  foreach half $halves direction {down up} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      set key [expr {$direction eq "down" ? -$row : $row}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $key $across $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  # No chain may end on a synchronizer stage: a scan output there would load a stage
  # that must drive only the next one.
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [matches_any [[lindex $order $tail] getName] $scan_no_end]} {
    incr tail -1
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  dict set chains [lindex $stripe_chains $index] $order
}

# STITCH
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# SCAN PORTS
# The scan ports keep their places from the pin table (flow/pins.tsv), a pair above
# each stripe.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set xs [lmap inst [dict get $chains $chain] { lindex [center $inst] 0 }]
  puts [format "Scan ports of chain %d at x %.3f and %.3f um, its flops from x %.3f to %.3f um" $chain \
    [expr {[pin_x "scan_in\[$chain\]"] / $dbu}] [expr {[pin_x "scan_out\[$chain\]"] / $dbu}] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
}

save_stage 5_stitch
