source flow/eco/settings.tcl

# One corner a session: setup at the slow corner, hold at the fast one.
set corners [list $::env(ECO_CORNER)]
set ::clock_tree_built 1
source flow/group/stage.tcl
source flow/eco/eco.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set check [expr {$::env(ECO_CORNER) eq "slow" ? "max" : "min"}]

# PATHS THROUGH THE ECO
# The worst path through each new cell, and the worst into each ECO endpoint.
foreach cell [eco_cells] {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
      set path [lindex [find_timing_paths -path_delay $check -through $pin -group_path_count 1] 0]
      if {$path eq ""} {
        error "no $check path through [get_full_name $pin]"
      }
      puts [format "ECO path %s through %-28s from %-44s to %-44s %8.1f ps" $check [get_full_name $pin] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
set worst inf
foreach pin [eco_endpoints] {
  set slack [get_property [get_pins $pin] slack_$check]
  set worst [expr {min($worst, $slack)}]
  puts [format "ECO endpoint %s %-44s %8.1f ps" $check $pin $slack]
}
puts [format "ECO worst %s slack: %.1f ps" $check $worst]
if {$worst < 0} {
  error "an ECO endpoint misses $check timing by [format %.1f [expr {-$worst}]] ps"
}
report_worst_slack -$check
