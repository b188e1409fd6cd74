// Window input and staging. Beats shift into a buffer that holds one group
// of four rows, and the sequencer copies a full group into the four lane
// rows when it starts that group. Each lane row then rotates by one sample
// per step, so the lanes always find s(x-1) to s(x+7) at fixed positions.
module hme_win_in (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // window stream
  input  logic         win_valid,
  input  logic         win_first,
  input  logic [63:0]  win_data,
  output logic         win_ready,

  // control and candidate slots
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic         cfg_filter,
  input  logic         cfg_lookup,
  input  logic [1:0]   slot_busy,
  output logic         ctu_start,
  output logic [2:0]   ctu_start_tag,
  output logic         err_frame,

  // sequencer
  output logic         group_full,
  output logic         window_filter,
  output logic         window_lookup,
  input  logic         stage_load,
  input  logic         stage_rotate,

  // lane samples
  output logic [255:0] lane_window,
  output logic [255:0] lane_above,
  output logic [31:0]  lane_behind
);

  logic                 accept;
  logic                 last_column;
  logic                 last_of_group;
  logic                 last_of_window;
  logic [3:0]           beat_column;
  logic [1:0]           beat_row;
  logic [4:0]           beat_group;
  logic                 window_start;
  logic [2:0]           window_tag;
  logic                 full_next;
  logic                 start_next;
  logic                 ready_next;
  logic                 ready_held;
  logic                 fill_clk;
  logic                 stage_clk;
  logic [2303:0]        fill;
  logic [3:0][575:0]    stage_row;
  logic [575:0]         above_source;
  logic [575:0]         above_row;

  assign win_ready = ready_held & !core_rst;
  assign accept = win_valid & win_ready;
  assign last_column = beat_column == 4'd8;
  assign last_of_group = last_column & (beat_row == 2'd3);
  assign last_of_window = last_of_group & (beat_group == 5'd17);

  // Beat position
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_column <= '0;
      beat_row <= '0;
      beat_group <= '0;
    end else if (accept) begin
      beat_column <= last_column ? 4'd0 : beat_column + 4'd1;
      if (last_column) begin
        beat_row <= beat_row + 2'd1;
      end
      if (last_of_group) begin
        beat_group <= last_of_window ? 5'd0 : beat_group + 5'd1;
      end
    end
  end

  // Window tag and control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_start <= 1'b1;
      window_tag <= '0;
      window_filter <= 1'b0;
      window_lookup <= 1'b0;
    end else if (accept) begin
      window_start <= last_of_window;
      if (window_start) begin
        window_tag <= window_tag + 3'd1;
        window_filter <= cfg_filter;
        window_lookup <= cfg_lookup;
      end
    end
  end

  // CTU start and framing
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctu_start <= 1'b0;
      ctu_start_tag <= '0;
      err_frame <= 1'b0;
    end else begin
      ctu_start <= accept & window_start;
      ctu_start_tag <= window_tag;
      err_frame <= accept & (win_first != window_start);
    end
  end

  // Ready
  // The ready register is computed a cycle ahead from the state that the
  // current cycle leaves, and the core reset holds win_ready low from the
  // cycle before the registers take it. A new window also needs its
  // candidate slot free, and window_tag already names that window here.
  assign full_next = (group_full & ~stage_load) | (accept & last_of_group);
  assign start_next = accept ? last_of_window : window_start;
  assign ready_next = cfg_valid & ~full_next & (~start_next | (cfg_enable & ~slot_busy[window_tag[0]]));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      group_full <= 1'b0;
      ready_held <= 1'b0;
    end else begin
      group_full <= full_next;
      ready_held <= ready_next;
    end
  end

  // Group buffer
  hme_cg u_fill_cg (
    .clk  (clk),
    .en   (accept | core_rst),
    .se   (scan_en),
    .gclk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill <= {win_data, fill[2303:64]};
  end

  // Lane rows
  // The previous group's last row is taken from lane 3 one rotation after
  // its last step, so it stays aligned with the new rows: s(x+i) of that
  // row sits at position 8 + i.
  hme_cg u_stage_cg (
    .clk  (clk),
    .en   (stage_load | stage_rotate | core_rst),
    .se   (scan_en),
    .gclk (stage_clk)
  );

  assign above_source = stage_load ? stage_row[3] : above_row;

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stage_load) begin
        stage_row[lane] <= fill[576 * lane +: 576];
      end else begin
        stage_row[lane] <= {stage_row[lane][7:0], stage_row[lane][575:8]};
      end
    end
    above_row <= {above_source[7:0], above_source[575:8]};
  end

  // Lane samples
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_window[64 * lane +: 64] = stage_row[lane][63:0];
      lane_behind[8 * lane +: 8] = stage_row[lane][575:568];
    end
    lane_above[63:0] = above_row[127:64];
    for (int lane = 1; lane < 4; lane++) begin
      lane_above[64 * lane +: 64] = stage_row[lane - 1][63:0];
    end
  end

endmodule
