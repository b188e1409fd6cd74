// 32x46 register file: macro, strobe-gated clocks and registered read data
module hme_rf_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic        rclk;
  logic        wclk;
  logic [45:0] macro_rdata;
  logic        read_done;

  // Each macro clock pin is gated by its own strobe, because the macro
  // charges its clock energy on every edge whether it is selected or not.
  hme_cg u_rclk_gate (
    .clk  (clk),
    .en   (ren),
    .se   (scan_en),
    .gclk (rclk)
  );

  hme_cg u_wclk_gate (
    .clk  (clk),
    .en   (wen),
    .se   (scan_en),
    .gclk (wclk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_done <= ren;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
