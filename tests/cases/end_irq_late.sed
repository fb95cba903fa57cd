s/^  logic        rst_q;/  logic        rst_q;\n  logic        sync_late_q;/
s/^    rst_q <= core_rst_n;/    rst_q <= core_rst_n;\n    sync_late_q <= sync_req;/
s/^      status_end <= rst_q && sync_req;/      status_end <= rst_q \&\& sync_late_q;/
