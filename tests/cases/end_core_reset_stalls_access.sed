s/^  logic        rst_q;/&\n  logic [31:0] settle_q;/
s/^    rst_q <= core_rst_n;/&\n    settle_q <= {settle_q[30:0], core_rst_n};/
s/^      core_ready <= core_rst_n && linked_next && (state_next == IDLE);/      core_ready <= core_rst_n \&\& (\&settle_q) \&\& linked_next \&\& (state_next == IDLE);/
