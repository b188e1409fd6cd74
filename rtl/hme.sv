// Laugharne-HME hash block-matching engine
module hme #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // window input
  input  logic         win_valid,
  input  logic         win_first,
  input  logic [63:0]  win_data,
  output logic         win_ready,

  // insert stream
  output logic         ins_valid,
  output logic [191:0] ins_data,
  input  logic         ins_ready,

  // lookup request
  output logic         req_valid,
  output logic [31:0]  req_data,
  input  logic         req_ready,

  // lookup response
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  output logic         rsp_ready,

  // match stream
  output logic         mat_valid,
  output logic [63:0]  mat_data,
  input  logic         mat_ready,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
