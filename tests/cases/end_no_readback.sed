s/answer_rdata = write_q ? '0 : {23'b0, irq_enable_q};/answer_rdata = write_q ? '0 : {24'b0, irq_enable_q[7:0]};/
