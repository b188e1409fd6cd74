// Step sequencer. A group starts as soon as the staging holds all of it and
// the group before has issued its last step, and it then issues one step per
// advance, x = 0 to 63. Each step carries a valid bit and its position down
// a short pipeline to the lanes and the column hash. The whole hashing
// pipeline moves only in cycles where the registered advance enable is high.
module hme_seq (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,

  // staging
  input  logic       group_full,
  input  logic       window_filter,
  input  logic       window_lookup,
  output logic       stage_load,
  output logic       stage_rotate,

  // output room
  input  logic       ins_room,
  input  logic       lk_room,
  output logic       advance,

  // row-hash loop
  output logic       loop_step,
  output logic       loop_first,

  // step at the memory reads
  output logic       read_valid,
  output logic [5:0] read_x,
  output logic [4:0] read_group,

  // step at the lane outputs
  output logic       step_valid,
  output logic [5:0] step_x,
  output logic [4:0] step_group,
  output logic [2:0] step_tag,
  output logic       step_filter,
  output logic       step_lookup
);

  logic            pipe_clk;
  logic            last_step;
  logic            last_group;
  logic            start_group;
  logic [5:0]      valid;
  logic [5:0]      issue_x;
  logic [4:0]      issue_group;
  logic [2:0]      issue_tag;
  logic            issue_filter;
  logic            issue_lookup;
  logic [5:1][5:0] x;
  logic [5:1][4:0] group;
  logic [5:1][2:0] tag;
  logic [5:1]      filter;
  logic [5:1]      lookup;

  // Advance enable
  // The insert skid buffer reports room when it will hold at most one beat
  // at the start of the next cycle, whatever ins_ready does then.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      advance <= 1'b0;
    end else begin
      advance <= ins_room & lk_room;
    end
  end

  hme_cg u_pipe_cg (
    .clk  (clk),
    .en   (advance | core_rst),
    .se   (scan_en),
    .gclk (pipe_clk)
  );

  // Step issue
  assign last_step = issue_x == 6'd63;
  assign last_group = issue_group == 5'd17;
  assign start_group = group_full & (~valid[0] | last_step);
  assign stage_load = advance & start_group;
  assign stage_rotate = advance & valid[0] & ~last_step;

  // Counters start at the last group of tag 7, so the first group after a
  // reset is group 0 of tag 0.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      valid <= '0;
      issue_x <= '0;
      issue_group <= 5'd17;
      issue_tag <= 3'd7;
      issue_filter <= 1'b0;
      issue_lookup <= 1'b0;
    end else begin
      valid <= {valid[4:0], start_group | (valid[0] & ~last_step)};
      if (start_group) begin
        issue_x <= '0;
        issue_group <= last_group ? 5'd0 : issue_group + 5'd1;
        if (last_group) begin
          issue_tag <= issue_tag + 3'd1;
          issue_filter <= window_filter;
          issue_lookup <= window_lookup;
        end
      end else if (valid[0]) begin
        issue_x <= issue_x + 6'd1;
      end
    end
  end

  // Step pipeline
  always_ff @(posedge pipe_clk) begin
    x <= {x[4:1], issue_x};
    group <= {group[4:1], issue_group};
    tag <= {tag[4:1], issue_tag};
    filter <= {filter[4:1], issue_filter};
    lookup <= {lookup[4:1], issue_lookup};
  end

  assign read_valid = valid[3];
  assign read_x = x[3];
  assign read_group = group[3];

  assign loop_step = advance & valid[4];
  assign loop_first = x[4] == 6'd0;

  assign step_valid = valid[5];
  assign step_x = x[5];
  assign step_group = group[5];
  assign step_tag = tag[5];
  assign step_filter = filter[5];
  assign step_lookup = lookup[5];

endmodule
