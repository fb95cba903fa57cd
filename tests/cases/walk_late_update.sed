/^  \/\/ BEAT POSITION$/i\
  logic [2:0] take_late;\
\
  always_ff @(posedge core_clk) take_late <= take;\

s/{1'b0, take};/{1'b0, take_late};/
