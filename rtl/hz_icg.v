module hz_icg (
  input  wire clk,
  input  wire enable,
  output wire gated_clk
);

  // the scan swap moves SE to scan_en at the floorplan
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
