// Match extension: promotion of verified vectors and the match stream.
// A finished CTU is walked quadrant by quadrant. For each quad the four
// banks are read into a 4x4 array of vectors, and one compare array finds
// the vectors that all four blocks hold, giving P16 and the 8x8 entries. The
// same array then runs on the four P16 sets of a quadrant and on the four P32
// sets, and the last entry of each CTU is held back until it can be marked.
module hme_extend (
  input  logic         clk,
  input  logic         core_rst,
  // Scan enable only reaches the clock gates in the bank wrappers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         ext_ready,
  input  logic [2:0]   ext_ready_tag,
  input  logic [383:0] cand_count,

  output logic         cand_ren,
  output logic [6:0]   cand_raddr,
  // Bank words hold the vector in [27:0] only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cand_rdata0,
  input  logic [63:0]  cand_rdata1,
  input  logic [63:0]  cand_rdata2,
  input  logic [63:0]  cand_rdata3,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ext_done,
  output logic [2:0]   ext_done_tag,

  output logic         mat_valid,
  output logic [63:0]  mat_data,
  input  logic         mat_ready,

  output logic         ev_ctu,
  output logic         ev_match
);

  typedef enum logic [3:0] {
    IDLE,
    COUNT,
    READ,
    DRAIN,
    LOAD,
    COMPARE,
    FLAG,
    EMIT,
    FINISH
  } state_t;

  // Levels of the walk: quads, quadrants, the whole CTU
  localparam logic [1:0] LEVEL_QUAD = 2'd0;
  localparam logic [1:0] LEVEL_QUADRANT = 2'd1;
  localparam logic [1:0] LEVEL_CTU = 2'd2;

  // Entry: {empty, last, tag, size, block, vector}
  localparam int ENTRY_WIDTH = 41;

  // CTU order
  logic [1:0]  ready_flag;
  logic [2:0]  ready_tag [2];
  logic        slot;
  logic [2:0]  ctu_tag;

  // Walk
  state_t      state;
  logic [1:0]  level;
  logic [1:0]  quadrant;
  logic [1:0]  quad;
  logic [3:0]  quad_index;
  logic [2:0]  bank_count [4];
  logic [1:0]  read_index;
  logic        read_more;
  logic        read1_valid;
  logic [1:0]  read1_index;
  logic        read2_valid;
  logic [1:0]  read2_index;
  logic [27:0] read_vector [4];

  // Compare array: group 0 element i against group g element j
  logic [27:0] vector [4][4];
  logic        present [4][4];
  logic        equal [1:3][4][4];
  logic        in_all [4][4];
  logic [19:0] emit;
  logic [27:0] p16_vector [4][4];
  logic        p16_present [4][4];
  logic [27:0] p32_vector [4][4];
  logic        p32_present [4][4];

  // Entry selection
  logic        select_any;
  logic [27:0] select_vector;
  logic [5:0]  select_block;
  logic [1:0]  select_size;
  logic [19:0] select_clear;
  logic        push_ok;
  logic        push;
  logic        finish_push;

  // Held-back entry and match skid buffer
  logic                   pending_valid;
  logic [27:0]            pending_vector;
  logic [5:0]             pending_block;
  logic [1:0]             pending_size;
  logic                   skid_in_valid;
  logic [ENTRY_WIDTH-1:0] skid_in_entry;
  logic                   out_valid;
  logic [ENTRY_WIDTH-1:0] out_entry;
  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic                   out_load;
  logic                   taken;
  logic                   done_pulse;
  logic                   match_pulse;
  logic [2:0]             done_tag;

  // Ready CTUs, one per slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_rst) begin
        ready_flag[s] <= 1'b0;
      end else if (ext_ready & (ext_ready_tag[0] == s[0])) begin
        ready_flag[s] <= 1'b1;
      end else if (finish_push & (slot == s[0])) begin
        ready_flag[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ext_ready) begin
      ready_tag[ext_ready_tag[0]] <= ext_ready_tag;
    end
  end

  // Walk control
  assign quad_index = {quadrant[1], quad[1], quadrant[0], quad[0]};
  assign read_more = (read_index != 2'd3) & (bank_count[0] > 3'(read_index + 2'd1)
                   | bank_count[1] > 3'(read_index + 2'd1)
                   | bank_count[2] > 3'(read_index + 2'd1)
                   | bank_count[3] > 3'(read_index + 2'd1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      slot <= 1'b0;
      level <= LEVEL_QUAD;
      quadrant <= 2'd0;
      quad <= 2'd0;
      read_index <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          level <= LEVEL_QUAD;
          quadrant <= 2'd0;
          quad <= 2'd0;
          if (ready_flag[slot]) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          read_index <= 2'd0;
          state <= READ;
        end
        READ: begin
          read_index <= read_index + 2'd1;
          if (!read_more) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!read1_valid) begin
            state <= COMPARE;
          end
        end
        LOAD: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= FLAG;
        end
        FLAG: begin
          state <= EMIT;
        end
        EMIT: begin
          if (!select_any) begin
            if (level == LEVEL_CTU) begin
              state <= FINISH;
            end else if (level == LEVEL_QUADRANT) begin
              if (quadrant == 2'd3) begin
                level <= LEVEL_CTU;
                state <= LOAD;
              end else begin
                level <= LEVEL_QUAD;
                quadrant <= quadrant + 2'd1;
                quad <= 2'd0;
                state <= COUNT;
              end
            end else if (quad == 2'd3) begin
              level <= LEVEL_QUADRANT;
              state <= LOAD;
            end else begin
              quad <= quad + 2'd1;
              state <= COUNT;
            end
          end
        end
        FINISH: begin
          if (finish_push) begin
            slot <= !slot;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      ctu_tag <= ready_tag[slot];
    end
  end

  // Kept counts of the quad's four blocks
  always_ff @(posedge clk) begin
    if (state == COUNT) begin
      for (int k = 0; k < 4; k++) begin
        bank_count[k] <= cand_count[3 * {slot, quadrant[1], quad[1], k[1], quadrant[0], quad[0], k[0]} +: 3];
      end
    end
  end

  // Bank reads, data two cycles later
  assign cand_ren = (state == READ) & (bank_count[0] > 3'(read_index)
                  | bank_count[1] > 3'(read_index)
                  | bank_count[2] > 3'(read_index)
                  | bank_count[3] > 3'(read_index));
  assign cand_raddr = {slot, quad_index, read_index};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= cand_ren;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_index <= read_index;
    read2_index <= read1_index;
  end

  assign read_vector[0] = cand_rdata0[27:0];
  assign read_vector[1] = cand_rdata1[27:0];
  assign read_vector[2] = cand_rdata2[27:0];
  assign read_vector[3] = cand_rdata3[27:0];

  // Compare array inputs
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        if (state == LOAD) begin
          vector[g][j] <= (level == LEVEL_QUADRANT) ? p16_vector[g][j] : p32_vector[g][j];
        end else if (read2_valid & (read2_index == 2'(j))) begin
          vector[g][j] <= read_vector[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        if (state == LOAD) begin
          present[g][j] <= (level == LEVEL_QUADRANT) ? p16_present[g][j] : p32_present[g][j];
        end else if (state == READ) begin
          present[g][j] <= bank_count[g] > 3'(j);
        end
      end
    end
  end

  // Sibling compares, registered because each vector of group 0 fans out to
  // twelve comparators
  always_ff @(posedge clk) begin
    for (int g = 1; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          equal[g][i][j] <= present[0][i] & present[g][j] & (vector[0][i] == vector[g][j]);
        end
      end
    end
  end

  // Held by all four groups
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_all[0][i] = (equal[1][i][0] | equal[1][i][1] | equal[1][i][2] | equal[1][i][3])
                   & (equal[2][i][0] | equal[2][i][1] | equal[2][i][2] | equal[2][i][3])
                   & (equal[3][i][0] | equal[3][i][1] | equal[3][i][2] | equal[3][i][3]);
    end
    for (int g = 1; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        in_all[g][j] = (equal[g][0][j] & in_all[0][0])
                     | (equal[g][1][j] & in_all[0][1])
                     | (equal[g][2][j] & in_all[0][2])
                     | (equal[g][3][j] & in_all[0][3]);
      end
    end
  end

  // Entries to send: vectors not promoted, and at the top level P64 itself
  always_ff @(posedge clk) begin
    if (state == FLAG) begin
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 4; j++) begin
          emit[4 * g + j] <= present[g][j] & !in_all[g][j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        emit[16 + i] <= (level == LEVEL_CTU) & in_all[0][i];
      end
    end else if (push) begin
      emit <= emit & ~select_clear;
    end
  end

  // Promoted sets, taken from group 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((state == FLAG) & (level == LEVEL_QUAD)) begin
        p16_vector[quad][i] <= vector[0][i];
        p16_present[quad][i] <= in_all[0][i];
      end
      if ((state == FLAG) & (level == LEVEL_QUADRANT)) begin
        p32_vector[quadrant][i] <= vector[0][i];
        p32_present[quadrant][i] <= in_all[0][i];
      end
    end
  end

  // Lowest flagged entry
  always_comb begin
    select_any = emit != 20'd0;
    select_vector = vector[0][0];
    select_block = 6'd0;
    select_size = level;
    select_clear = 20'd0;
    for (int e = 19; e >= 0; e--) begin
      if (emit[e]) begin
        select_clear = 20'd1 << e;
        if (e >= 16) begin
          select_vector = vector[0][e % 4];
          select_block = 6'd0;
          select_size = 2'd3;
        end else begin
          select_vector = vector[e / 4][e % 4];
          select_size = level;
          if (level == LEVEL_QUAD) begin
            select_block = {quadrant[1], quad[1], 1'(e / 8), quadrant[0], quad[0], 1'(e / 4)};
          end else if (level == LEVEL_QUADRANT) begin
            select_block = {quadrant[1], 1'(e / 8), 1'b0, quadrant[0], 1'(e / 4), 1'b0};
          end else begin
            select_block = {1'(e / 8), 2'b00, 1'(e / 4), 2'b00};
          end
        end
      end
    end
  end

  // Hand-over to the skid buffer
  // Each new entry pushes the held one out unmarked. At the end of the CTU the
  // held entry leaves marked last, or the empty entry stands in for it.
  assign push_ok = !pending_valid | !skid_valid;
  assign push = (state == EMIT) & select_any & push_ok;
  assign finish_push = (state == FINISH) & !skid_valid;
  assign skid_in_valid = (push & pending_valid) | finish_push;

  always_comb begin
    if (finish_push & !pending_valid) begin
      skid_in_entry = {1'b1, 1'b1, ctu_tag, 36'd0};
    end else begin
      skid_in_entry = {1'b0, finish_push, ctu_tag, pending_size, pending_block, pending_vector};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
    end else if (push) begin
      pending_valid <= 1'b1;
    end else if (finish_push) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_vector <= select_vector;
      pending_block <= select_block;
      pending_size <= select_size;
    end
  end

  // Match skid buffer
  assign mat_valid = out_valid & !core_rst;
  assign taken = mat_valid & mat_ready;
  assign out_load = taken | !out_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | skid_in_valid;
      skid_valid <= 1'b0;
    end else if (skid_in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= skid_valid ? skid_entry : skid_in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_entry <= skid_in_entry;
    end
  end

  assign mat_data = {23'd0, out_entry};

  // Done and events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      done_pulse <= 1'b0;
      match_pulse <= 1'b0;
    end else begin
      done_pulse <= taken & out_entry[39];
      match_pulse <= taken & !out_entry[40];
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= out_entry[38:36];
  end

  assign ext_done = done_pulse;
  assign ext_done_tag = done_tag;
  assign ev_ctu = done_pulse;
  assign ev_match = match_pulse;

endmodule
