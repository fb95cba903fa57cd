source flow/eco/settings.tcl
source flow/group/stage.tcl
source flow/eco/eco.tcl

set anchors {}

# EXCHANGE END
# status_end copies status_err[7]'s input gate, which loads its data when cfg_phase
# is high and holds otherwise. Its data is sync_req as the bridge's reset stage
# gates it, the input of the bridge's own sync_q.
set template [inst $end_template]
set gate [logic_driver [pin_net $template D]]
expect "status_err input gate is AO32" {[master_kind $gate] eq "AO32"}
set phase [pin_net $gate A2]
set phase_n [pin_net $gate B1]
expect "status_err gate takes cfg_phase on A2 and A3" {[pin_net $gate A3] eq $phase}
lassign [source_register $phase] register inversions
puts "phase from [$register getName] through $inversions inverters"
expect "A2 comes from the divider" {$register eq [inst $phase_register] && $inversions % 2 == 1}
lassign [source_register $phase_n] register inversions
puts "phase complement from [$register getName] through $inversions inverters"
expect "B1 is the divider's complement" {$register eq [inst $phase_register] && $inversions % 2 == 0}
set end_data [pin_net [logic_driver [pin_net [inst $end_source] D]] Y]
expect "sync_q loads the gated sync_req" {[master_kind [logic_driver $end_data]] eq "AND2"}

set end_flop [new_flop status_end $template]
set end_gate [new_cell [[$gate getMaster] getName] status_end_load]
set end_buffer [new_cell $eco_buffer status_end_data]
connect $end_buffer A $end_data
set net [new_net status_end_data]
connect $end_buffer Y $net
connect $end_gate A1 $net
connect $end_gate A2 $phase
connect $end_gate A3 $phase
connect $end_gate B1 $phase_n
connect $end_gate B2 [true_net $end_flop status_end]
set net [new_net status_end_d]
connect $end_gate Y $net
connect $end_flop D $net
splice_scan $end_flop $template
dict set anchors $end_flop [list $template]
dict set anchors $end_gate [list $end_flop]
dict set anchors $end_buffer [list [logic_driver $end_data] $end_gate]

# IRQ_ENABLE BIT 8
# The write enable is what every bit's input gate shares: A1 loads, A2 is the cfg
# reset, B2 holds. A3 takes the write data and B1 the bit itself.
set template [inst $enable_template]
set gate [logic_driver [pin_net $template D]]
expect "IRQ_ENABLE input gate is AO32" {[master_kind $gate] eq "AO32"}
foreach pin {A1 A2 B2} {
  set shared($pin) [pin_net $gate $pin]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set other [logic_driver [pin_net [inst [format $enable_bits $bit]] D]]
  foreach pin {A1 A2 B2} {
    expect "IRQ_ENABLE bit $bit shares $pin" {[pin_net $other $pin] eq $shared($pin)}
  }
}
lassign [source_register [pin_net $gate A3]] register inversions
expect "A3 is write data" {[string match {u_axi.wdata_q*} [$register getName]] && $inversions == 1}

set enable_flop [new_flop irq_enable_8 $template]
set enable_true [true_net $enable_flop irq_enable_8]
set enable_gate [new_cell [[$gate getMaster] getName] irq_enable_8_load]
foreach pin {A1 A2 B2} {
  connect $enable_gate $pin $shared($pin)
}
# Write data bit 8 sits at the east edge, some 175 um from IRQ_ENABLE, so a buffer
# beside its inverter drives the wire.
set data_buffer [new_cell $eco_buffer write_data_8]
connect $data_buffer A [true_net [inst $enable_data] write_data_8]
set net [new_net write_data_8]
connect $data_buffer Y $net
connect $enable_gate A3 $net
connect $enable_gate B1 $enable_true
set net [new_net irq_enable_8_d]
connect $enable_gate Y $net
connect $enable_flop D $net
splice_scan $enable_flop $template
dict set anchors $enable_flop [list $template]
dict set anchors $enable_gate [list $enable_flop]
dict set anchors $data_buffer [list [logic_driver [pin_net $data_buffer A]]]

# READ DATA BIT 8
# Bit 7 of the read data takes IRQ_ENABLE[7] through the B term of an AO33 whose
# other two inputs select a read of IRQ_ENABLE. Bit 8 gets the same term, ORed into
# its input, which reads 0 during such a read.
set gate [logic_driver [pin_net [inst $read_template] D]]
set read_gate ""
foreach cell [concat [list $gate] [lmap iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} continue
  logic_driver [$iterm getNet]
}]] {
  if {[master_kind $cell] eq "AO33"} {
    set read_gate $cell
  }
}
expect "bit 7 of the read data has an AO33" {$read_gate ne ""}
lassign [source_register [pin_net $read_gate B3]] register inversions
puts "bit 7 of the read data takes [$read_gate getName] B3 from [$register getName] through $inversions inverters"
expect "the AO33 takes IRQ_ENABLE bit 7 on B3" {$register eq [inst $enable_template] && $inversions == 1}
set select [list [pin_net $read_gate B1] [pin_net $read_gate B2]]
set select_logic [lmap net $select { logic_net $net }]
for {set bit 0} {$bit < 7} {incr bit} {
  set nets {}
  set cone [logic_driver [pin_net [inst [format $read_bits $bit]] D]]
  foreach iterm [$cone getITerms] {
    if {[$iterm isInputSignal]} {
      set cell [logic_driver [$iterm getNet]]
      foreach pin {B1 B2} {
        if {[$cell findITerm $pin] ne "NULL"} {
          lappend nets [logic_net [pin_net $cell $pin]]
        }
      }
    }
  }
  expect "read data bit $bit shares the IRQ_ENABLE select" \
    {[lsearch -exact $nets [lindex $select_logic 0]] >= 0 && [lsearch -exact $nets [lindex $select_logic 1]] >= 0}
}

set read_gate_new [new_cell $eco_and_or read_data_8]
connect $read_gate_new A1 [lindex $select 0]
connect $read_gate_new A2 [lindex $select 1]
connect $read_gate_new A3 $enable_true
insert_before [inst $read_target] D $read_gate_new B read_data_8_d
dict set anchors $read_gate_new [list [inst $read_target]]

# IRQ
# irq's input gate is an AOI21 whose B input is the cfg reset, high in reset. The new
# term is high only out of reset, with bit 8 and the exchange end both set.
set irq [inst $irq_register]
set gate [logic_driver [pin_net $irq D]]
expect "irq's input gate is AOI21" {[master_kind $gate] eq "AOI21"}
set reset [pin_net $gate B]
set inverter [[$reset getFirstOutput] getInst]
expect "irq's reset is IRQ_ENABLE's reset, inverted" \
  {[master_kind $inverter] eq "INV" && [pin_net $inverter A] eq $shared(A2)}

set term [new_cell $eco_nor irq_end_term]
connect $term A [pin_net $enable_flop QN]
connect $term B [pin_net $end_flop QN]
connect $term C $reset
set net [new_net irq_end_term]
connect $term Y $net
# The OR goes ahead of the hold buffers on irq's input, so that the new term takes
# the same hold delay as the tiles' error terms: both come from core_clk registers
# that change only at falling edges of cfg_clk.
set join [new_cell $eco_or irq_end]
connect $join B $net
set first [lindex [[pin_net $gate Y] getITerms] 0]
foreach iterm [[pin_net $gate Y] getITerms] {
  if {[$iterm isInputSignal]} {
    set first $iterm
  }
}
expect "irq's input gate drives one hold buffer" \
  {[llength [[pin_net $gate Y] getITerms]] == 2 && [string match hold* [[$first getInst] getName]]}
insert_before [$first getInst] A $join A irq_d
dict set anchors $term [list $irq]
dict set anchors $join [list $irq]

puts "ECO cells: [llength $added], [join [lmap cell $added { $cell getName }] {, }]"
expect "cells added as planned" {[llength $added] == $eco_planned_cells}

# PLACEMENT
# A flop goes beside the register whose slice it copies, a gate beside the register
# it feeds, the buffer halfway along its wire, and an inverter beside the flop whose
# output it takes.
proc anchors_centre {cell} {
  if {[dict exists $::anchors $cell]} {
    set peers [dict get $::anchors $cell]
  } else {
    set peers [list [[[$cell findITerm A] getNet] getFirstOutput]]
    set peers [list [[lindex $peers 0] getInst]]
  }
  set xs {}
  set ys {}
  foreach peer $peers {
    expect "[$peer getName] is placed before [$cell getName]" {[$peer getPlacementStatus] ne "NONE"}
    lassign [center [$peer getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  list [mean $xs] [mean $ys]
}

read_fillers
foreach cell $added {
  place_in_fillers $cell {*}[anchors_centre $cell]
}

# Gaps that the removed fillers leave get fillers of the ECO's own names.
filler_placement -prefix ${eco_prefix}FILL_ $filler_masters
check_placement
global_connect

save_stage 1_edit
