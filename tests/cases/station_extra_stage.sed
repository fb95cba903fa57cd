/^  \/\/ INGRESS, E2$/i\
  logic [7:0]   late_valid;\
  logic [63:0]  late_tag;\
  logic [511:0] late_data;\
\
  always_ff @(posedge core_clk) begin\
    late_valid <= in_valid;\
    late_tag <= in_tag;\
    late_data <= in_data;\
  end\

s/xin_valid <= in_valid;/xin_valid <= late_valid;/
s/xin_tag <= in_tag;/xin_tag <= late_tag;/
s/xin_data <= in_data;/xin_data <= late_data;/
