s/^      irq <= |(irq_enable_q & {exch_end, stat_err});/      irq <= |{exch_end, stat_err};/
