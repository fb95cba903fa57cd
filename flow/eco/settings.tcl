source flow/group/settings.tcl

# NAMES
# Every cell and net that the ECO adds starts with this prefix.
set eco_prefix eco1_

# REGISTERS
# The new bits copy the slices of their neighbours: the exchange end copies
# status_err[7] in the bridge's core half, and IRQ_ENABLE bit 8 copies bit 7.
set end_template {u_bridge_core.status_err[7]$_DFFE_PP_}
set end_source {u_bridge_core.sync_q$_DFF_P_}
set enable_template {u_axi.irq_enable_q[7]$_DFFE_PP_}
set enable_bits {u_axi.irq_enable_q[%d]$_DFFE_PP_}
set enable_data {u_axi.wdata_q[8]$_DFFE_PP_}
set read_template {u_axi.axi_rdata[7]$_DFFE_PP_}
set read_bits {u_axi.axi_rdata[%d]$_DFFE_PP_}
set read_target {u_axi.axi_rdata[8]$_DFFE_PP_}
set irq_register {u_axi.irq$_DFF_P_}
set phase_register {u_clock_div.divide_q$_DFF_P_}

# CELLS
set eco_flop SDFHx1_ASAP7_75t_R
set eco_inverter INVx1_ASAP7_75t_R
set eco_and_or AO31x2_ASAP7_75t_R
set eco_nor NOR3x1_ASAP7_75t_R
set eco_or OR2x2_ASAP7_75t_R
# Two inputs come from far away: sync_q's input sits some 340 um west of status_err,
# and write data bit 8 some 175 um east of IRQ_ENABLE. Each wire gets a buffer.
set eco_buffer BUFx6f_ASAP7_75t_R

# The ECO plans 11 cells without fillers: two flops, the two input gates that copy
# their neighbours', two inverters for the flops' true outputs, the two buffers on
# the far inputs, the AND-OR into bit 8 of the read data, and a NOR and an OR into
# the irq register's input. Write data bit 8 already has an inverter on its output.
set eco_planned_cells 11

# The ECO estimates 32 nets to route: the 11 it adds, and 21 of the release that
# gain or lose a pin (cfg_phase and its complement, two clock leaves, two scan
# enables, the two scan links it splits, the exchange end's data, the IRQ_ENABLE
# load, hold and reset, write data bit 8, the two read selects, the inputs that
# fed bit 8 of the read data and irq, and irq's reset).
set eco_planned_nets 32

# HOLD
# Judged on extracted wires at the fast corner alone, against the group's margin.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffers_most 4             ;# ahead of one pin
