s/^      irq <= |(irq_enable_q & {exch_end, stat_err});/      irq <= irq_enable_q[8] ? exch_end : |(irq_enable_q[7:0] \& stat_err);/
