source flow/settings.tcl

set_thread_count $::env(FLOW_THREADS)
set result_dir $::env(FLOW_RESULTS)

# LIBRARIES
# A stage that sets corners before this file times and repairs at each of them.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

# CONSTRAINTS
# A warning while the SDC is read, such as a name that matches nothing, stops the stage.
# Behind the clock tree a stage sets ::clock_tree_built first, so that the port budgets
# count from the tree's mean arrival. The SDC then captures reports of the arrivals,
# which can't nest in the capture here, so it is read plainly, as checked before the tree.
proc read_constraints {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc $::env(FLOW_SDC)
    return
  }
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} [utl::teeStringEnd] message]} {
    error "constraints: $message"
  }
}
read_constraints
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {[info exists ::env(FLOW_INPUT)]} {
  set_layers
}

proc save_stage {name} {
  write_db [file join $::result_dir $name.odb]
  write_def [file join $::result_dir $name.def]
}

# Every endpoint timed, every port with its delay, every register clocked.
proc check_constraints {} {
  set report [file join $::result_dir constraints.rpt]
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "constraints: gaps listed in $report"
  }
}

# Cells added by repair join the supply nets too.
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName] [[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc report_stage {} {
  report_design_area
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# Insertion and skew at each corner.
proc report_clock_tree {} {
  foreach corner $::corners {
    puts "Clock tree at $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
    report_clock_skew -hold -scenes $corner
  }
}

# Hold buffers, by the name that timing repair gives them, against the area of the
# logic cells; taps and fillers are left out.
proc report_hold_buffers {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "Hold buffers: %d cells, %.1f um2, %.1f%% of %.1f um2 of cells" $count $hold_area $share $cell_area]
  if {$share >= $::hold_share_max} {
    error "hold buffers take [format %.1f $share]% of the cell area"
  }
}

# Setup and hold at the enable of every clock gate, each gate's worst path and the
# tightest in full.
proc report_clock_gates {} {
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set count [llength $enables]
  puts "Clock gate enables: $count"
  set late {}
  set early {}
  if {[info exists ::corners]} {
    set late {-scenes slow}
    set early {-scenes fast}
  }
  report_checks -to $enables -path_delay max {*}$late -format end -group_path_count $count -endpoint_path_count 1
  report_checks -to $enables -path_delay min {*}$early -format end -group_path_count $count -endpoint_path_count 1
  report_checks -to $enables -path_delay max {*}$late
  report_checks -to $enables -path_delay min {*}$early
}
