s/^  logic \[8:0\]  irq_enable_q;/  logic [9:0]  irq_enable_q;/
s/answer_rdata = write_q ? '0 : {23'b0, irq_enable_q};/answer_rdata = write_q ? '0 : {22'b0, irq_enable_q};/
s/irq_enable_q <= wdata_q\[8:0\];/irq_enable_q <= wdata_q[9:0];/
s/irq <= |(irq_enable_q & {exch_end, stat_err});/irq <= |(irq_enable_q \& {1'b0, exch_end, stat_err});/
