s/^  logic        rst_q;/&\n  logic [31:0] stall_q;/
s/^    rst_q <= core_rst_n;/&\n    stall_q <= {stall_q[30:0], core_rst_n};/
s/^      core_ready <= core_rst_n && settle_q\[2\] && linked_next && (state_next == IDLE);/      core_ready <= core_rst_n \&\& settle_q[2] \&\& (\&stall_q) \&\& linked_next \&\& (state_next == IDLE);/
