// AHB-Lite subordinate and register file on hclk
module hme_regs (
  input  logic        hclk,
  input  logic        fab_rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Only htrans[1] and the low six bits of write data are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [2:0]  ctrl_value,
  output logic        ctrl_send,
  input  logic        ctrl_pending,

  input  logic        stat_core_ready,
  input  logic        stat_core_busy,
  input  logic [5:0]  err_set,
  input  logic [31:0] cnt_ctus,
  input  logic [31:0] cnt_inserts,
  input  logic [31:0] cnt_flats,
  input  logic [31:0] cnt_requests,
  input  logic [31:0] cnt_verified,
  input  logic [31:0] cnt_matches
);

  localparam logic [31:0] ID_VALUE = 32'h484D0104;
  localparam logic [2:0]  CTRL_RESET = 3'b110;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_ERR = 4'd3;
  localparam logic [3:0] INDEX_CTUS = 4'd4;
  localparam logic [3:0] INDEX_INSERTS = 4'd5;
  localparam logic [3:0] INDEX_FLATS = 4'd6;
  localparam logic [3:0] INDEX_REQUESTS = 4'd7;
  localparam logic [3:0] INDEX_VERIFIED = 4'd8;
  localparam logic [3:0] INDEX_MATCHES = 4'd9;

  logic        transfer;
  logic        mapped;
  logic        writable;
  logic        refused;
  logic        read_phase;
  logic        write_ctrl;
  logic        write_err;
  logic        error_first;
  logic        error_second;
  logic [3:0]  read_index;
  logic        send_after;
  logic [2:0]  ctrl;
  logic [5:0]  err;
  logic [5:0]  err_clear;
  logic [31:0] read_value;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & !fab_rst;
  assign mapped = (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] <= 10'd9) & (ahb_hsize == 3'd2);
  assign writable = (ahb_haddr[5:2] == INDEX_CTRL) | (ahb_haddr[5:2] == INDEX_ERR);
  assign refused = !mapped | (ahb_hwrite & !writable);

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      read_phase <= 1'b0;
      write_ctrl <= 1'b0;
      write_err <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      read_phase <= transfer & !refused & !ahb_hwrite;
      write_ctrl <= transfer & !refused & ahb_hwrite & (ahb_haddr[5:2] == INDEX_CTRL);
      write_err <= transfer & !refused & ahb_hwrite & (ahb_haddr[5:2] == INDEX_ERR);
      error_first <= transfer & refused;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    read_index <= ahb_haddr[5:2];
  end

  // Control register
  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      ctrl <= CTRL_RESET;
    end else if (write_ctrl) begin
      ctrl <= ahb_hwdata[2:0];
    end
  end

  // The send flag is held set through the reset, so ctrl_send also pulses in
  // the first cycle after fab_rst falls and the reset value of CTRL is sent.
  always_ff @(posedge hclk) begin
    send_after <= fab_rst | write_ctrl;
  end

  assign ctrl_value = ctrl;
  assign ctrl_send = send_after & !fab_rst;

  // Error register, set wins over clear
  assign err_clear = write_err ? ahb_hwdata[5:0] : 6'd0;

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      err <= 6'd0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // Read data
  always_comb begin
    case (read_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value = {29'd0, ctrl};
      INDEX_STATUS: read_value = {29'd0, stat_core_busy, stat_core_ready, ctrl_pending | send_after};
      INDEX_ERR: read_value = {26'd0, err};
      INDEX_CTUS: read_value = cnt_ctus;
      INDEX_INSERTS: read_value = cnt_inserts;
      INDEX_FLATS: read_value = cnt_flats;
      INDEX_REQUESTS: read_value = cnt_requests;
      INDEX_VERIFIED: read_value = cnt_verified;
      INDEX_MATCHES: read_value = cnt_matches;
      default: read_value = 32'd0;
    endcase
  end

  // Response
  // The outputs come from registers alone, so that hresetn has no path
  // straight to a port. They are quiet from the first hclk edge of a reset.
  assign ahb_hrdata = read_phase ? read_value : 32'd0;
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

endmodule
