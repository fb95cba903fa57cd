s/^    end else if (commit) begin$/    end else begin/
