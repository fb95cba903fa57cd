s/^  logic \[8:0\]  irq_enable_q;/  logic [8:0]  irq_enable_q;\n  logic        end_enable_q;\n  always_ff @(posedge cfg_clk) end_enable_q <= irq_enable_q[8];/
s/^      irq <= |(irq_enable_q & {exch_end, stat_err});/      irq <= |(irq_enable_q[7:0] \& stat_err) | (end_enable_q \& exch_end);/
