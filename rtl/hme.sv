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
  // The chains are stitched after placement, so scan_in has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic             rst_n_synced;
  logic             rst_stage;
  logic             core_rst;
  logic             fab_rst;

  // configuration and events
  logic             cfg_valid;
  logic             cfg_enable;
  logic             cfg_filter;
  logic             cfg_lookup;
  logic [2:0]       ev_insert;
  logic [2:0]       ev_flat;
  logic             ev_request;
  logic             ev_verified;
  logic             ev_ctu;
  logic             ev_match;
  logic             err_frame;
  logic             err_extra;
  logic             err_skip;
  logic             err_stale;
  logic             err_orphan;
  logic             err_timeout;
  logic             core_busy;
  logic [2:0]       ctrl_value;
  logic             ctrl_send;
  logic             ctrl_pending;
  logic             stat_core_ready;
  logic             stat_core_busy;
  logic [5:0]       err_set;
  logic [31:0]      cnt_ctus;
  logic [31:0]      cnt_inserts;
  logic [31:0]      cnt_flats;
  logic [31:0]      cnt_requests;
  logic [31:0]      cnt_verified;
  logic [31:0]      cnt_matches;

  // staging and sequencer
  logic             ctu_start;
  logic [2:0]       ctu_start_tag;
  logic [1:0]       slot_busy;
  logic             group_full;
  logic             window_filter;
  logic             window_lookup;
  logic             stage_load;
  logic             stage_rotate;
  logic [255:0]     lane_window;
  logic [255:0]     lane_above;
  logic [31:0]      lane_behind;
  logic             advance;
  logic             loop_step;
  logic             loop_first;
  logic             read_valid;
  logic [5:0]       read_x;
  logic [4:0]       read_group;
  logic             step_valid;
  logic [5:0]       step_x;
  logic [4:0]       step_group;
  logic [2:0]       step_tag;
  logic             step_filter;
  logic             step_lookup;

  // lanes
  logic [LANES*32-1:0] row_hash;
  logic [LANES-1:0]    row_constant;
  logic [LANES-1:0]    row_identical;

  // column hash and its memories
  logic             mem_clk;
  logic             rh_ren;
  logic [6:0]       rh_raddr;
  logic [127:0]     rh_rdata;
  logic             rh_wen;
  logic [6:0]       rh_waddr;
  logic [127:0]     rh_wdata;
  logic [1:0]       cs_ren;
  logic [4:0]       cs_raddr;
  logic [91:0]      cs_rdata;
  logic [1:0]       cs_wen;
  logic [4:0]       cs_waddr;
  logic [45:0]      cs_wdata;
  logic             hashed_valid;
  logic [5:0]       hashed_x;
  logic [4:0]       hashed_group;
  logic [2:0]       hashed_tag;
  logic             hashed_filter;
  logic [127:0]     block_hash;
  logic [3:0]       flat;
  logic             ins_room;

  // lookup
  logic             lk_valid;
  logic [15:0]      lk_key;
  logic [15:0]      lk_check;
  logic [5:0]       lk_block;
  logic [2:0]       lk_tag;
  logic             lk_end;
  logic [2:0]       lk_end_tag;
  logic             lk_room;

  // candidate banks and extension
  logic [3:0]       cand_wen;
  logic [6:0]       cand_waddr;
  logic [63:0]      cand_wdata;
  logic             cand_ren;
  logic [6:0]       cand_raddr;
  logic [63:0]      cand_rdata0;
  logic [63:0]      cand_rdata1;
  logic [63:0]      cand_rdata2;
  logic [63:0]      cand_rdata3;
  logic             ext_ready;
  logic [2:0]       ext_ready_tag;
  logic [383:0]     cand_count;
  logic             ext_done;
  logic [2:0]       ext_done_tag;

  // Core reset
  hme_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_stage <= ~rst_n_synced;
    core_rst <= rst_stage;
  end

  assign fab_rst = ~hresetn;
  assign core_busy = |slot_busy;

  // Scan outputs
  assign scan_out = '0;

  // Window input and sequencer
  hme_win_in u_win (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_data      (win_data),
    .win_ready     (win_ready),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_filter    (cfg_filter),
    .cfg_lookup    (cfg_lookup),
    .slot_busy     (slot_busy),
    .ctu_start     (ctu_start),
    .ctu_start_tag (ctu_start_tag),
    .err_frame     (err_frame),
    .group_full    (group_full),
    .window_filter (window_filter),
    .window_lookup (window_lookup),
    .stage_load    (stage_load),
    .stage_rotate  (stage_rotate),
    .lane_window   (lane_window),
    .lane_above    (lane_above),
    .lane_behind   (lane_behind)
  );

  hme_seq u_seq (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .group_full    (group_full),
    .window_filter (window_filter),
    .window_lookup (window_lookup),
    .stage_load    (stage_load),
    .stage_rotate  (stage_rotate),
    .ins_room      (ins_room),
    .lk_room       (lk_room),
    .advance       (advance),
    .loop_step     (loop_step),
    .loop_first    (loop_first),
    .read_valid    (read_valid),
    .read_x        (read_x),
    .read_group    (read_group),
    .step_valid    (step_valid),
    .step_x        (step_x),
    .step_group    (step_group),
    .step_tag      (step_tag),
    .step_filter   (step_filter),
    .step_lookup   (step_lookup)
  );

  // Row-hash lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    hme_row_hash u_row (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .loop_step     (loop_step),
      .loop_first    (loop_first),
      .window        (lane_window[64 * lane +: 64]),
      .above         (lane_above[64 * lane +: 64]),
      .behind        (lane_behind[8 * lane +: 8]),
      .row_hash      (row_hash[32 * lane +: 32]),
      .row_constant  (row_constant[lane]),
      .row_identical (row_identical[lane])
    );
  end

  // Column hash
  hme_col_hash u_col (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .mem_clk       (mem_clk),
    .read_valid    (read_valid),
    .read_x        (read_x),
    .read_group    (read_group),
    .step_valid    (step_valid),
    .step_x        (step_x),
    .step_group    (step_group),
    .step_tag      (step_tag),
    .step_filter   (step_filter),
    .step_lookup   (step_lookup),
    .row_hash      (row_hash),
    .row_constant  (row_constant),
    .row_identical (row_identical),
    .rh_ren        (rh_ren),
    .rh_raddr      (rh_raddr),
    .rh_rdata      (rh_rdata),
    .rh_wen        (rh_wen),
    .rh_waddr      (rh_waddr),
    .rh_wdata      (rh_wdata),
    .cs_ren        (cs_ren),
    .cs_raddr      (cs_raddr),
    .cs_rdata      (cs_rdata),
    .cs_wen        (cs_wen),
    .cs_waddr      (cs_waddr),
    .cs_wdata      (cs_wdata),
    .out_valid     (hashed_valid),
    .out_x         (hashed_x),
    .out_group     (hashed_group),
    .out_tag       (hashed_tag),
    .out_filter    (hashed_filter),
    .block_hash    (block_hash),
    .flat          (flat),
    .lk_valid      (lk_valid),
    .lk_key        (lk_key),
    .lk_check      (lk_check),
    .lk_block      (lk_block),
    .lk_tag        (lk_tag),
    .lk_end        (lk_end),
    .lk_end_tag    (lk_end_tag)
  );

  // Row-hash buffer, lanes 0 and 1 then lanes 2 and 3
  // The hashing memories run on the column hash's gated clock, so a stall
  // holds their registered read data along with the rest of the pipeline.
  hme_rf_128x64 u_rhbuf0 (
    .clk     (mem_clk),
    .scan_en (scan_en),
    .ren     (rh_ren),
    .raddr   (rh_raddr),
    .rdata   (rh_rdata[63:0]),
    .wen     (rh_wen),
    .waddr   (rh_waddr),
    .wdata   (rh_wdata[63:0])
  );

  hme_rf_128x64 u_rhbuf1 (
    .clk     (mem_clk),
    .scan_en (scan_en),
    .ren     (rh_ren),
    .raddr   (rh_raddr),
    .rdata   (rh_rdata[127:64]),
    .wen     (rh_wen),
    .waddr   (rh_waddr),
    .wdata   (rh_wdata[127:64])
  );

  // Column state, x below 32 then the rest
  hme_rf_32x46 u_colst0 (
    .clk     (mem_clk),
    .scan_en (scan_en),
    .ren     (cs_ren[0]),
    .raddr   (cs_raddr),
    .rdata   (cs_rdata[45:0]),
    .wen     (cs_wen[0]),
    .waddr   (cs_waddr),
    .wdata   (cs_wdata)
  );

  hme_rf_32x46 u_colst1 (
    .clk     (mem_clk),
    .scan_en (scan_en),
    .ren     (cs_ren[1]),
    .raddr   (cs_raddr),
    .rdata   (cs_rdata[91:46]),
    .wen     (cs_wen[1]),
    .waddr   (cs_waddr),
    .wdata   (cs_wdata)
  );

  // Flat filter and insert stream
  hme_insert u_ins (
    .clk         (clk),
    .core_rst    (core_rst),
    .advance     (advance),
    .step_valid  (hashed_valid),
    .step_x      (hashed_x),
    .step_group  (hashed_group),
    .step_tag    (hashed_tag),
    .step_filter (hashed_filter),
    .block_hash  (block_hash),
    .flat        (flat),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .ins_ready   (ins_ready),
    .ins_room    (ins_room),
    .ev_insert   (ev_insert),
    .ev_flat     (ev_flat)
  );

  // Lookup and verify
  hme_lookup u_lookup (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_key        (lk_key),
    .lk_check      (lk_check),
    .lk_block      (lk_block),
    .lk_tag        (lk_tag),
    .lk_end        (lk_end),
    .lk_end_tag    (lk_end_tag),
    .lk_room       (lk_room),
    .ctu_start     (ctu_start),
    .ctu_start_tag (ctu_start_tag),
    .slot_busy     (slot_busy),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .cand_wen      (cand_wen),
    .cand_waddr    (cand_waddr),
    .cand_wdata    (cand_wdata),
    .ext_ready     (ext_ready),
    .ext_ready_tag (ext_ready_tag),
    .cand_count    (cand_count),
    .ext_done      (ext_done),
    .ext_done_tag  (ext_done_tag),
    .ev_request    (ev_request),
    .ev_verified   (ev_verified),
    .err_extra     (err_extra),
    .err_skip      (err_skip),
    .err_stale     (err_stale),
    .err_orphan    (err_orphan),
    .err_timeout   (err_timeout)
  );

  // Candidate banks, one per quad position
  hme_rf_128x64 u_cand0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (cand_ren),
    .raddr   (cand_raddr),
    .rdata   (cand_rdata0),
    .wen     (cand_wen[0]),
    .waddr   (cand_waddr),
    .wdata   (cand_wdata)
  );

  hme_rf_128x64 u_cand1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (cand_ren),
    .raddr   (cand_raddr),
    .rdata   (cand_rdata1),
    .wen     (cand_wen[1]),
    .waddr   (cand_waddr),
    .wdata   (cand_wdata)
  );

  hme_rf_128x64 u_cand2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (cand_ren),
    .raddr   (cand_raddr),
    .rdata   (cand_rdata2),
    .wen     (cand_wen[2]),
    .waddr   (cand_waddr),
    .wdata   (cand_wdata)
  );

  hme_rf_128x64 u_cand3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (cand_ren),
    .raddr   (cand_raddr),
    .rdata   (cand_rdata3),
    .wen     (cand_wen[3]),
    .waddr   (cand_waddr),
    .wdata   (cand_wdata)
  );

  // Match extension
  hme_extend u_extend (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .ext_ready     (ext_ready),
    .ext_ready_tag (ext_ready_tag),
    .cand_count    (cand_count),
    .cand_ren      (cand_ren),
    .cand_raddr    (cand_raddr),
    .cand_rdata0   (cand_rdata0),
    .cand_rdata1   (cand_rdata1),
    .cand_rdata2   (cand_rdata2),
    .cand_rdata3   (cand_rdata3),
    .ext_done      (ext_done),
    .ext_done_tag  (ext_done_tag),
    .mat_valid     (mat_valid),
    .mat_data      (mat_data),
    .mat_ready     (mat_ready),
    .ev_ctu        (ev_ctu),
    .ev_match      (ev_match)
  );

  // Registers and clock crossing
  hme_regs u_regs (
    .hclk            (hclk),
    .fab_rst         (fab_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ctrl_value      (ctrl_value),
    .ctrl_send       (ctrl_send),
    .ctrl_pending    (ctrl_pending),
    .stat_core_ready (stat_core_ready),
    .stat_core_busy  (stat_core_busy),
    .err_set         (err_set),
    .cnt_ctus        (cnt_ctus),
    .cnt_inserts     (cnt_inserts),
    .cnt_flats       (cnt_flats),
    .cnt_requests    (cnt_requests),
    .cnt_verified    (cnt_verified),
    .cnt_matches     (cnt_matches)
  );

  hme_cdc u_cdc (
    .clk             (clk),
    .core_rst        (core_rst),
    .hclk            (hclk),
    .fab_rst         (fab_rst),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_filter      (cfg_filter),
    .cfg_lookup      (cfg_lookup),
    .ev_insert       (ev_insert),
    .ev_flat         (ev_flat),
    .ev_request      (ev_request),
    .ev_verified     (ev_verified),
    .ev_ctu          (ev_ctu),
    .ev_match        (ev_match),
    .err_frame       (err_frame),
    .err_extra       (err_extra),
    .err_skip        (err_skip),
    .err_stale       (err_stale),
    .err_orphan      (err_orphan),
    .err_timeout     (err_timeout),
    .core_busy       (core_busy),
    .ctrl_value      (ctrl_value),
    .ctrl_send       (ctrl_send),
    .ctrl_pending    (ctrl_pending),
    .stat_core_ready (stat_core_ready),
    .stat_core_busy  (stat_core_busy),
    .err_set         (err_set),
    .cnt_ctus        (cnt_ctus),
    .cnt_inserts     (cnt_inserts),
    .cnt_flats       (cnt_flats),
    .cnt_requests    (cnt_requests),
    .cnt_verified    (cnt_verified),
    .cnt_matches     (cnt_matches)
  );

endmodule
