`timescale 1ns/1ps

module vault_apb_driver (
  input  logic        apb_clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int timeout_cycles = 3000;
  bit busy = 0;
  int transfers = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // pready and the read data are taken at the falling edge, half a cycle before the edge that completes the transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output bit timed_out,
                          input bit at_edge = 1'b0);
    int waited;
    while (busy) @(posedge apb_clk);
    busy = 1'b1;
    if (!at_edge) @(posedge apb_clk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;
    @(posedge apb_clk);
    penable <= 1'b1;
    waited = 0;
    timed_out = 1'b0;
    forever begin
      @(negedge apb_clk);
      if (pready) break;
      waited++;
      if (waited > timeout_cycles) begin
        timed_out = 1'b1;
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge apb_clk);
    psel <= 1'b0;
    penable <= 1'b0;
    transfers++;
    busy = 1'b0;
  endtask

  // drive an access for a number of cycles and return how often pready was seen high
  task automatic probe(input logic [11:0] address, input int cycles, output int ready_seen);
    while (busy) @(posedge apb_clk);
    busy = 1'b1;
    @(posedge apb_clk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge apb_clk);
    penable <= 1'b1;
    ready_seen = 0;
    repeat (cycles) begin
      @(negedge apb_clk);
      if (pready) ready_seen++;
    end
    @(posedge apb_clk);
    psel <= 1'b0;
    penable <= 1'b0;
    busy = 1'b0;
  endtask

endmodule
