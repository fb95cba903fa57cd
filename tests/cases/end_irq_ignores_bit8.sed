s/^      irq <= |(irq_enable_q & {exch_end, stat_err});/      irq <= |(irq_enable_q[7:0] \& stat_err) | exch_end;/
