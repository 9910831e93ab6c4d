`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [63:0] noise;
  integer i;

  // random contents at start, so that a missing reset sweep shows
  initial begin
    noise = 64'h5DEECE66D1234567 ^ BITS;
    for (i = 0; i < WORD_DEPTH; i = i + 1) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 7);
      noise = noise ^ (noise << 17);
      mem[i] = noise >> (i % 7);
    end
    rd_out = {BITS{1'b1}};
  end

  // plain write; read data registered, old word on a write cycle
  always @(posedge clk) begin
    noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ 64'h1;
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // not held after an idle cycle
      rd_out <= ~noise;
    end
  end
endmodule
