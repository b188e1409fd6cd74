// Column hash. For each step it reads the row hashes that leave the eight-row
// window and the running state of column x, then rolls the four new rows in
// with S = S * C + RH(new) - RH(leaving) * C^8, one lane after the other.
// Every constant multiply is split into two sums of at most six shifted
// terms, so each lane takes two stages of the chain. The new row hashes and
// the last lane's state are written back, and the four block hashes leave
// together with their flat flags and the lookup of lane 3.
module hme_col_hash (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         advance,
  output logic         mem_clk,

  // step at the memory reads
  input  logic         read_valid,
  input  logic [5:0]   read_x,
  input  logic [4:0]   read_group,

  // step at the lane outputs
  input  logic         step_valid,
  input  logic [5:0]   step_x,
  input  logic [4:0]   step_group,
  input  logic [2:0]   step_tag,
  input  logic         step_filter,
  input  logic         step_lookup,
  input  logic [127:0] row_hash,
  input  logic [3:0]   row_constant,
  input  logic [3:0]   row_identical,

  // row-hash buffer
  output logic         rh_ren,
  output logic [6:0]   rh_raddr,
  input  logic [127:0] rh_rdata,
  output logic         rh_wen,
  output logic [6:0]   rh_waddr,
  output logic [127:0] rh_wdata,

  // column state, x < 32 in bank 0
  output logic [1:0]   cs_ren,
  output logic [4:0]   cs_raddr,
  input  logic [91:0]  cs_rdata,
  output logic [1:0]   cs_wen,
  output logic [4:0]   cs_waddr,
  output logic [45:0]  cs_wdata,

  // to the insert unit
  output logic         out_valid,
  output logic [5:0]   out_x,
  output logic [4:0]   out_group,
  output logic [2:0]   out_tag,
  output logic         out_filter,
  output logic [127:0] block_hash,
  output logic [3:0]   flat,

  // lookups
  output logic         lk_valid,
  output logic [15:0]  lk_key,
  output logic [15:0]  lk_check,
  output logic [5:0]   lk_block,
  output logic [2:0]   lk_tag,
  output logic         lk_end,
  output logic [2:0]   lk_end_tag
);

  // C = 0x2C9277B5 has the signed digits +2^0 +2^2 -2^4 -2^6 -2^11 +2^15
  // +2^17 +2^20 +2^23 -2^26 -2^28 +2^30. The digits from 2^17 up act on
  // the low 15 bits only, and 2^11 and 2^15 join the lane's difference.
  function automatic logic [31:0] times_base_low(input logic [31:0] value);
    return value + (value << 2) - (value << 4) - (value << 6);
  endfunction

  function automatic logic [31:0] plus_base_middle(input logic [31:0] value, input logic [31:0] addend);
    return addend + (value << 15) - (value << 11);
  endfunction

  function automatic logic [14:0] times_base_high(input logic [14:0] value);
    return value + (value << 3) + (value << 6) - (value << 9) - (value << 11) + (value << 13);
  endfunction

  // C^8 = 0x4306E161 has the signed digits +2^0 -2^5 -2^7 +2^9 -2^13 -2^16
  // +2^19 -2^24 +2^26 +2^30. The row hash takes the first two digits away
  // from the leaving row in the same sum.
  function automatic logic [31:0] minus_pow8_first(input logic [31:0] value, input logic [31:0] fresh_hash);
    return fresh_hash + (value << 5) - value;
  endfunction

  function automatic logic [31:0] minus_pow8_middle(input logic [31:0] value);
    return (value << 7) + (value << 13) - (value << 9);
  endfunction

  function automatic logic [15:0] times_pow8_high(input logic [15:0] value);
    return (value << 3) + (value << 10) + (value << 14) - value - (value << 8);
  endfunction

  logic             pipe_clk;
  logic             read_done;
  logic [3:0]       leave_keep;
  logic [3:0][31:0] leaving;
  logic [3:0][31:0] first_part;
  logic [3:0][31:0] middle_part;
  logic [3:0][15:0] high_part;
  logic [3:0][31:0] difference;
  logic [45:0]      column;
  logic [31:0]      state [6:7];
  logic [6:0]       stored_constant;
  logic [6:0]       stored_identical;
  logic [3:0]       constant_run;
  logic [3:0]       identical_run;
  logic [3:0]       step_flat;
  logic             step_request;
  logic [3:0][31:0] product_low;
  logic [3:0][14:0] product_high;
  logic [3:0][31:0] word [8:15];
  logic [15:6]      valid;
  logic [5:0]       x [6:15];
  logic [4:0]       group [6:15];
  logic [2:0]       tag [6:15];
  logic [15:6]      filter;
  logic [15:6]      request;
  logic [3:0]       flat_held [6:15];
  logic [13:0]      flags [6:15];

  // The memory wrappers run on this gated clock too, so their registered
  // read data holds while the pipeline stalls and stays with the step that
  // read it.
  hme_cg u_pipe_cg (
    .clk  (clk),
    .en   (advance | core_rst),
    .se   (scan_en),
    .gclk (pipe_clk)
  );

  assign mem_clk = pipe_clk;

  // Memory access
  // Groups 0 and 1 have no leaving rows and group 0 has no column state, so
  // those reads are skipped and their terms are forced to zero.
  assign rh_ren = read_valid & (read_group > 5'd1);
  assign rh_raddr = {read_group[0], read_x};
  assign rh_wen = step_valid;
  assign rh_waddr = {step_group[0], step_x};
  assign rh_wdata = row_hash;

  assign cs_ren[0] = read_valid & (read_group != 5'd0) & ~read_x[5];
  assign cs_ren[1] = read_valid & (read_group != 5'd0) & read_x[5];
  assign cs_raddr = read_x[4:0];
  assign cs_wen[0] = valid[15] & ~x[15][5];
  assign cs_wen[1] = valid[15] & x[15][5];
  assign cs_waddr = x[15][4:0];
  assign cs_wdata = {flags[15], word[15][3]};

  // Stages 6 and 7: differences
  // The read strobe rides along to mask the read data, which keeps the group
  // decode off the multiply. Each lane has its own copy of the mask bit to
  // keep its fanout low.
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
      leave_keep <= '0;
    end else begin
      read_done <= rh_ren;
      leave_keep <= {4{read_done}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      leaving[lane] = rh_rdata[32 * lane +: 32] & {32{leave_keep[lane]}};
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      first_part[lane] <= minus_pow8_first(leaving[lane], row_hash[32 * lane +: 32]);
      middle_part[lane] <= minus_pow8_middle(leaving[lane]);
      high_part[lane] <= times_pow8_high(leaving[lane][15:0]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      difference[lane] <= first_part[lane] + middle_part[lane] - {high_part[lane], 16'd0};
    end
  end

  // Column state and flat flags
  // Stored bit j belongs to row 4g - 7 + j. Lane k needs constant rows
  // 4g + k - 7 to 4g + k and identical rows 4g + k - 6 to 4g + k.
  assign column = step_x[5] ? cs_rdata[91:46] : cs_rdata[45:0];
  assign stored_constant = column[38:32];
  assign stored_identical = column[45:39];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      constant_run[lane] = 1'b1;
      identical_run[lane] = 1'b1;
      for (int j = lane; j < 7; j++) begin
        constant_run[lane] &= stored_constant[j];
      end
      for (int j = lane + 1; j < 7; j++) begin
        identical_run[lane] &= stored_identical[j];
      end
      for (int k = 0; k <= lane; k++) begin
        constant_run[lane] &= row_constant[k];
        identical_run[lane] &= row_identical[k];
      end
      step_flat[lane] = constant_run[lane] | identical_run[lane];
    end
  end

  // Lane 3 holds the aligned blocks: y = 4g - 4 is a multiple of 8 in the
  // odd groups 1 to 15.
  assign step_request = step_lookup & step_group[0] & ~step_group[4] & (step_x[2:0] == 3'd0) & ~(step_flat[3] & step_filter);

  // The column state passes two registers before its multiply, so the bank
  // select and the group 0 decode stay off that stage.
  always_ff @(posedge pipe_clk) begin
    state[6] <= (step_group == 5'd0) ? 32'd0 : column[31:0];
    state[7] <= state[6];
  end

  // Stages 8 to 15: the rolling chain
  // Word k holds lane k's difference until lane k takes its turn, and its
  // block hash from then on. Lane k forms three partial sums in stage
  // 8 + 2k, one of them in its own word, and adds them in the stage after.
  always_ff @(posedge pipe_clk) begin
    product_low[0] <= times_base_low(state[7]);
    product_high[0] <= times_base_high(state[7][14:0]);
    word[8] <= {difference[3:1], plus_base_middle(state[7], difference[0])};
    word[9] <= {word[8][3:1], product_low[0] + {product_high[0], 17'd0} + word[8][0]};
    product_low[1] <= times_base_low(word[9][0]);
    product_high[1] <= times_base_high(word[9][0][14:0]);
    word[10] <= {word[9][3:2], plus_base_middle(word[9][0], word[9][1]), word[9][0]};
    word[11] <= {word[10][3:2], product_low[1] + {product_high[1], 17'd0} + word[10][1], word[10][0]};
    product_low[2] <= times_base_low(word[11][1]);
    product_high[2] <= times_base_high(word[11][1][14:0]);
    word[12] <= {word[11][3], plus_base_middle(word[11][1], word[11][2]), word[11][1:0]};
    word[13] <= {word[12][3], product_low[2] + {product_high[2], 17'd0} + word[12][2], word[12][1:0]};
    product_low[3] <= times_base_low(word[13][2]);
    product_high[3] <= times_base_high(word[13][2][14:0]);
    word[14] <= {plus_base_middle(word[13][2], word[13][3]), word[13][2:0]};
    word[15] <= {product_low[3] + {product_high[3], 17'd0} + word[14][3], word[14][2:0]};
  end

  // Step information
  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:6], step_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    x[6] <= step_x;
    group[6] <= step_group;
    tag[6] <= step_tag;
    filter[6] <= step_filter;
    request[6] <= step_request;
    flat_held[6] <= step_flat;
    flags[6] <= {row_identical, stored_identical[6:4], row_constant, stored_constant[6:4]};
    for (int stage = 7; stage <= 15; stage++) begin
      x[stage] <= x[stage - 1];
      group[stage] <= group[stage - 1];
      tag[stage] <= tag[stage - 1];
      filter[stage] <= filter[stage - 1];
      request[stage] <= request[stage - 1];
      flat_held[stage] <= flat_held[stage - 1];
      flags[stage] <= flags[stage - 1];
    end
  end

  // To the insert unit
  assign out_valid = valid[15];
  assign out_x = x[15];
  assign out_group = group[15];
  assign out_tag = tag[15];
  assign out_filter = filter[15];
  assign block_hash = word[15];
  assign flat = flat_held[15];

  // Lookups
  assign lk_valid = advance & valid[15] & request[15];
  assign lk_key = word[15][3][31:16];
  assign lk_check = word[15][3][15:0];
  assign lk_block = {group[15][3:1], x[15][5:3]};
  assign lk_tag = tag[15];
  assign lk_end = advance & valid[15] & (group[15] == 5'd17) & (x[15] == 6'd63);
  assign lk_end_tag = tag[15];

endmodule
