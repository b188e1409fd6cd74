// Clock gate: the kit's integrated clock gate, with its test enable on scan_en
module hme_cg (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (se),
    .GCLK (gclk)
  );

endmodule
