s/^  logic        offset_unused;/&\n  logic [3:0]  hold_q;/
s/^  \/\/ HANDSHAKE$/  \/\/ HOLD AFTER RESET\n  always_ff @(posedge cfg_clk) begin\n    if (!cfg_rst_n)\n      hold_q <= exch_end ? 4'd15 : 4'd0;\n    else if (hold_q != 4'd0)\n      hold_q <= hold_q - 4'd1;\n  end\n\n&/
s/if (fwd_ready && axi_awvalid && axi_wvalid) begin/if (fwd_ready \&\& hold_q == 4'd0 \&\& axi_awvalid \&\& axi_wvalid) begin/
s/end else if (fwd_ready && axi_arvalid) begin/end else if (fwd_ready \&\& hold_q == 4'd0 \&\& axi_arvalid) begin/
