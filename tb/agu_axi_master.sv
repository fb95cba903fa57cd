`timescale 1ns/1ps

module agu_axi_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // KNOBS
  int unsigned response_ready_percent = 100;
  int unsigned data_lag = 0;          // cycles from the start to wvalid
  int unsigned address_lag = 0;       // cycles from the start to awvalid
  int unsigned timeout_cycles = 4000;
  bit          ready_after_abort = 0;  // bready or rready stays high after a reset aborts the access
  int unsigned errors = 0;
  logic [31:0] random_state = 32'h1234_5678;

  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit response_ready();
    return (next_random() % 100) < response_ready_percent;
  endfunction

  // Outputs change on the falling edge, so the slave always samples values that are half a cycle old.

  // WRITE
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit handshake;
    int unsigned waited;
    int unsigned lag;

    while (write_busy) @(posedge clk);
    write_busy = 1;
    aborted = 0;
    response = 2'b11;
    while (!rst_n) @(posedge clk);

    @(negedge clk);
    address_done = 0;
    data_done = 0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (address_lag == 0);
    wvalid = (data_lag == 0);
    lag = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1;
      end else begin
        if (awvalid && awready) address_done = 1;
        if (wvalid && wready) data_done = 1;
      end
      lag++;
      waited++;
      if (!aborted && waited > timeout_cycles) begin
        $display("ERROR: axi write 0x%04h not accepted in %0d cycles at %0t", address, timeout_cycles, $time);
        errors++;
        aborted = 1;
      end
      @(negedge clk);
      if (aborted) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        break;
      end
      if (address_done) awvalid = 1'b0;
      else if (lag >= address_lag) awvalid = 1'b1;
      if (data_done) wvalid = 1'b0;
      else if (lag >= data_lag) wvalid = 1'b1;
    end

    if (!aborted) begin
      bready = response_ready();
      waited = 0;
      handshake = 0;
      while (!handshake && !aborted) begin
        @(posedge clk);
        if (!rst_n) begin
          aborted = 1;
        end else if (bvalid && bready) begin
          response = bresp;
          handshake = 1;
        end
        waited++;
        if (!handshake && !aborted && waited > timeout_cycles) begin
          $display("ERROR: axi write 0x%04h got no response in %0d cycles at %0t", address, timeout_cycles, $time);
          errors++;
          aborted = 1;
        end
        @(negedge clk);
        bready = handshake ? 1'b0 : aborted ? ready_after_abort : response_ready();
      end
    end
    write_busy = 0;
  endtask

  // READ
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    bit address_done;
    bit handshake;
    int unsigned waited;

    while (read_busy) @(posedge clk);
    read_busy = 1;
    aborted = 0;
    response = 2'b11;
    data = '0;
    while (!rst_n) @(posedge clk);

    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    address_done = 0;
    waited = 0;
    while (!address_done && !aborted) begin
      @(posedge clk);
      if (!rst_n) aborted = 1;
      else if (arvalid && arready) address_done = 1;
      waited++;
      if (!address_done && !aborted && waited > timeout_cycles) begin
        $display("ERROR: axi read 0x%04h not accepted in %0d cycles at %0t", address, timeout_cycles, $time);
        errors++;
        aborted = 1;
      end
      @(negedge clk);
      if (address_done || aborted) arvalid = 1'b0;
    end

    if (!aborted) begin
      rready = response_ready();
      waited = 0;
      handshake = 0;
      while (!handshake && !aborted) begin
        @(posedge clk);
        if (!rst_n) begin
          aborted = 1;
        end else if (rvalid && rready) begin
          data = rdata;
          response = rresp;
          handshake = 1;
        end
        waited++;
        if (!handshake && !aborted && waited > timeout_cycles) begin
          $display("ERROR: axi read 0x%04h got no response in %0d cycles at %0t", address, timeout_cycles, $time);
          errors++;
          aborted = 1;
        end
        @(negedge clk);
        rready = handshake ? 1'b0 : aborted ? ready_after_abort : response_ready();
      end
    end
    read_busy = 0;
  endtask

endmodule
