s/^      irq_enable_q <= '0;/      irq_enable_q[7:0] <= '0;/
