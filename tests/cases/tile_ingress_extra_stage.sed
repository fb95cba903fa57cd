/^);$/a\
\
  logic [7:0]   late_valid;\
  logic [63:0]  late_tag;\
  logic [511:0] late_data;\
\
  always_ff @(posedge core_clk) begin\
    late_valid <= xin_valid;\
    late_tag <= xin_tag;\
    late_data <= xin_data;\
  end
s/in_valid <= xin_valid;/in_valid <= late_valid;/
s/in_tag  <= xin_tag;/in_tag  <= late_tag;/
s/in_data <= xin_data;/in_data <= late_data;/
