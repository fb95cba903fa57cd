// Simulation model of the kit's fakeram_256x64 macro, read-first, for the testbenches.
package agu_bank_write_pkg;

  typedef struct {
    realtime     at;
    int          tile;             // -1 in a tile's own bench
    int          bank;
    logic [7:0]  row;
    logic [63:0] data;
    bit          known;            // enables and pins free of x and z
    string       path;
  } bank_write_t;

  bit          enabled = 0;        // set by a bench that drains the queue
  bank_write_t writes[$];

endpackage

module fakeram_256x64 (
  output logic [63:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [63:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // BENCH PROBE
  // Writes are queued for the benches, which match them to elements. Tile and
  // bank come from the instance path (u_tileK and u_bankB), which the netlists
  // keep inside their escaped names.
  int    tile = -1;
  int    bank = -1;
  string path;

  function automatic int digit_after(string text, string name);
    int found;
    found = -1;
    for (int i = 0; i + name.len() < text.len(); i++) begin
      if (text.substr(i, i + name.len() - 1) == name && text[i + name.len()] inside {["0":"9"]})
        found = text[i + name.len()] - "0";
    end
    return found;
  endfunction

  initial begin
    path = $sformatf("%m");
    tile = digit_after(path, "u_tile");
    bank = digit_after(path, "u_bank");
  end

  always @(posedge clk) begin
    if (agu_bank_write_pkg::enabled && ce_in !== 1'b0 && we_in !== 1'b0) begin
      agu_bank_write_pkg::writes.push_back('{$realtime, tile, bank, addr_in, wd_in,
                                             !$isunknown({ce_in, we_in, addr_in, wd_in}), path});
    end
  end

endmodule
