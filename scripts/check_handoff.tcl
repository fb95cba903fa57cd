set folder $::env(HANDOFF_DIR)
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : $folder}]
set expected $::env(HANDOFF_FILES)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set levels {agu_group agu_tile}
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# MANIFEST
# Exactly the expected files, each present and with the hash that the manifest gives.
set listed [dict create]
foreach line [split [string trim [read_file [file join $folder MANIFEST]]] \n] {
  if {[llength $line] != 3} {
    fault "manifest line not understood: $line"
    continue
  }
  lassign $line file hash target
  dict set listed $file $hash
}
foreach file $expected {
  set path [file join $folder $file]
  if {![dict exists $listed $file]} {
    fault "$file is not in the manifest"
  } elseif {![file isfile $path] || [file size $path] == 0} {
    fault "$file is missing or empty"
  } elseif {[lindex [exec sha256sum $path] 0] ne [dict get $listed $file]} {
    fault "$file differs from its hash in the manifest"
  }
}
foreach file [dict keys $listed] {
  if {$file ni $expected} {
    fault "$file is in the manifest but not expected"
  }
}
# A file left from an older hand-off, such as a model under its former name.
foreach path [glob -nocomplain -types f -directory $folder *] {
  set file [file tail $path]
  if {$file ne "MANIFEST" && $file ni $expected} {
    fault "$file is in the folder but not in the hand-off"
  }
}
puts "Manifest: [dict size $listed] files checked"

# EXPECTED PORTS
# Bit by bit, from the declarations at the head of each level's netlist.
proc netlist_ports {path} {
  set ports [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*wire\M} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $ports] == 0} {
    fault "no ports found in [file tail $path]"
  }
  return $ports
}

proc compare {what ports found} {
  set missing [lmap port [dict keys $ports] { if {[dict exists $found $port]} continue; set port }]
  set extra [lmap port [dict keys $found] { if {[dict exists $ports $port]} continue; set port }]
  set turned [lmap port [dict keys $found] {
    if {![dict exists $ports $port] || [dict get $found $port] eq [dict get $ports $port]} continue
    set port
  }]
  if {[llength $missing]} {
    fault "$what lacks [llength $missing] ports: [lrange [lsort $missing] 0 9]"
  }
  if {[llength $extra]} {
    fault "$what has [llength $extra] ports that the netlist lacks: [lrange [lsort $extra] 0 9]"
  }
  if {[llength $turned]} {
    fault "$what gives [llength $turned] ports another direction: [lrange [lsort $turned] 0 9]"
  }
  puts "$what: [dict size $found] ports"
}

foreach level $levels {
  set ports [netlist_ports [file join $folder $level.v]]

  # LIBERTY
  # Each mode's view at each corner must load, name its own library and carry
  # core_clk as a clock.
  foreach mode $modes {
    foreach corner $corners {
      set library ${level}_${mode}_$corner
      if {[catch { read_liberty [file join $views $library.lib] } message]} {
        fault "$library.lib does not load: $message"
        continue
      }
      set cell [get_lib_cells -quiet $library/$level]
      if {![llength $cell]} {
        fault "$library.lib has no cell $level in a library of that name"
        continue
      }
      set found [dict create]
      foreach pin [get_lib_pins -quiet $library/$level/*] {
        set direction [get_property $pin direction]
        if {$direction in {input output inout} && ![$pin is_bus]} {
          dict set found [get_name $pin] $direction
        }
      }
      compare $library.lib $ports $found
      set clock [get_lib_pins -quiet $library/$level/core_clk]
      if {![llength $clock] || ![get_property $clock is_clock]} {
        fault "$library.lib does not mark core_clk as a clock"
      }
    }
  }

  # LEF
  set found [dict create]
  set lef [read_file [file join $views $level.lef]]
  foreach {-> name direction use} [regexp -all -inline -line {^  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;} $lef] {
    if {$use ni {POWER GROUND}} {
      dict set found $name [string tolower $direction]
    }
  }
  compare $level.lef $ports $found
}

if {[llength $faults]} {
  puts "handoff check: [llength $faults] faults"
  exit 1
}
puts "handoff check: passed"
exit 0
