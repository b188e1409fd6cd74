// Lookup requests, response verification and candidate writes.
// Aligned positions wait in a request queue and leave through a skid buffer,
// and each request taken joins an in-order table with its check. Response
// beats are handled one per cycle against the oldest request, and a skipped
// request costs one more cycle on the same beat. Kept candidates go to the
// banks, and a CTU is handed to the extension once its last lookup has come
// and all its requests are retired.
module hme_lookup (
  input  logic         clk,
  input  logic         core_rst,
  // Scan enable only reaches the clock gates in the bank wrappers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         lk_valid,
  input  logic [15:0]  lk_key,
  input  logic [15:0]  lk_check,
  input  logic [5:0]   lk_block,
  input  logic [2:0]   lk_tag,
  input  logic         lk_end,
  input  logic [2:0]   lk_end_tag,
  output logic         lk_room,

  input  logic         ctu_start,
  // Only the slot bit of the start and done tags is needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ctu_start_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   slot_busy,

  output logic         req_valid,
  output logic [31:0]  req_data,
  input  logic         req_ready,

  input  logic         rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rsp_ready,

  output logic [3:0]   cand_wen,
  output logic [6:0]   cand_waddr,
  output logic [63:0]  cand_wdata,

  output logic         ext_ready,
  output logic [2:0]   ext_ready_tag,
  output logic [383:0] cand_count,
  input  logic         ext_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ext_done_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ev_request,
  output logic         ev_verified,
  output logic         err_extra,
  output logic         err_skip,
  output logic         err_stale,
  output logic         err_orphan,
  output logic         err_timeout
);

  // Queue and table entries: {tag, block, check, key} and {tag, block, check}
  localparam int QUEUE_DEPTH = 32;
  localparam int TABLE_DEPTH = 32;
  localparam int BEAT_WIDTH = 62;

  // Request queue
  logic [40:0] queue_entry [QUEUE_DEPTH];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [5:0]  queue_count;
  logic [5:0]  queue_count_next;
  logic        queue_pop;
  logic [40:0] queue_head;
  logic        room;

  // Request skid buffer
  logic        out_valid;
  logic [40:0] out_entry;
  logic        skid_valid;
  logic [40:0] skid_entry;
  logic        out_load;
  logic        taken;
  logic [5:0]  reserved;

  // Outstanding table
  logic        push;
  logic [24:0] push_entry;
  logic [24:0] table_entry [TABLE_DEPTH];
  logic [5:0]  table_count;
  logic        table_empty;
  logic [8:0]  head_id;
  logic [15:0] head_check;

  // Response path
  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat;
  logic                  hold0_valid;
  logic [BEAT_WIDTH-1:0] hold0;
  logic                  hold1_valid;
  logic [BEAT_WIDTH-1:0] hold1;
  logic                  handle_valid;
  logic [BEAT_WIDTH-1:0] handle;
  logic                  handle_free;
  logic                  ready_held;

  // Handling against the oldest request
  logic [13:0] beat_vx;
  logic [13:0] beat_vy;
  logic [27:0] beat_vector;
  logic [15:0] beat_check;
  logic [5:0]  beat_block;
  logic        beat_slot;
  logic [8:0]  beat_id;
  logic        beat_cand;
  logic        beat_last;
  logic [6:0]  beat_taken;
  logic [6:0]  requests_taken;
  logic [8:0]  distance;
  logic        at_head;
  logic        ahead;
  logic        behind;
  logic        none_left;
  logic        orphan;
  logic        check_match;
  logic        duplicate;
  logic        extra;
  logic        keep;
  logic        skip;
  logic        retire;
  logic [2:0]  seen_count;
  logic [2:0]  kept_count;
  logic [27:0] kept_vector [3];
  logic [12:0] silence;
  logic        expired;
  logic        timeout;

  // Candidate writes and counts
  logic        write_valid;
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [27:0] write_vector;
  logic [6:0]  count_index;
  logic [2:0]  count_value;
  logic [2:0]  kept [128];

  // CTU completion
  logic [6:0]  requests_in;
  logic [6:0]  requests_out;
  logic [1:0]  end_valid;
  logic [2:0]  end_tag [2];
  logic [6:0]  end_total [2];
  logic [6:0]  end_total_new;
  logic        end_done;
  logic        ready_pulse;
  logic [2:0]  ready_tag;

  // Events and errors
  logic        request_pulse;
  logic        verified_pulse;
  logic        extra_pulse;
  logic        skip_pulse;
  logic        stale_pulse;
  logic        orphan_pulse;
  logic        timeout_pulse;

  // Queue write
  always_ff @(posedge clk) begin
    if (lk_valid) begin
      queue_entry[queue_write] <= {lk_tag, lk_block, lk_check, lk_key};
    end
  end

  assign queue_head = queue_entry[queue_read];

  // Queue pointers and room
  // A request leaves the queue only while fewer than 32 are between the
  // queue and retirement, so the table can never overflow.
  assign queue_pop = (queue_count != 6'd0) & !skid_valid & !reserved[5];
  assign queue_count_next = queue_count + {5'd0, lk_valid} - {5'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_write <= 5'd0;
      queue_read <= 5'd0;
      queue_count <= 6'd0;
      room <= 1'b0;
    end else begin
      queue_write <= queue_write + {4'd0, lk_valid};
      queue_read <= queue_read + {4'd0, queue_pop};
      queue_count <= queue_count_next;
      room <= queue_count_next <= 6'(QUEUE_DEPTH - 16);
    end
  end

  assign lk_room = room;

  // Request skid buffer
  assign req_valid = out_valid & !core_rst;
  assign taken = req_valid & req_ready;
  assign out_load = taken | !out_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | queue_pop;
      skid_valid <= 1'b0;
    end else if (queue_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= skid_valid ? skid_entry : queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_entry <= queue_head;
    end
  end

  assign req_data = {7'd0, out_entry[40:32], out_entry[15:0]};

  // Requests between the queue and retirement
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserved <= 6'd0;
    end else begin
      reserved <= reserved + {5'd0, queue_pop} - {5'd0, retire};
    end
  end

  // Table push, one cycle after the request is taken
  always_ff @(posedge clk) begin
    if (core_rst) begin
      push <= 1'b0;
    end else begin
      push <= taken;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= out_entry[40:16];
  end

  assign request_pulse = push;

  // Outstanding table, oldest at entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (retire) begin
        if (push & (table_count == 6'(i + 1))) begin
          table_entry[i] <= push_entry;
        end else if (i < TABLE_DEPTH - 1) begin
          table_entry[i] <= table_entry[(i + 1) % TABLE_DEPTH];
        end
      end else if (push & (table_count == 6'(i))) begin
        table_entry[i] <= push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_count <= 6'd0;
    end else begin
      table_count <= table_count + {5'd0, push} - {5'd0, retire};
    end
  end

  assign table_empty = table_count == 6'd0;
  assign head_id = table_entry[0][24:16];
  assign head_check = table_entry[0][15:0];

  // Response port register
  assign rsp_ready = ready_held & !core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rsp_valid & rsp_ready;
    end
  end

  // Each beat carries the number of requests taken before it was accepted,
  // so a request taken while the beat waits is not outstanding for it.
  always_ff @(posedge clk) begin
    beat <= {requests_taken, rsp_data[54:0]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      requests_taken <= 7'd0;
    end else begin
      requests_taken <= requests_taken + {6'd0, taken};
    end
  end

  // rsp_ready drops for one cycle after each skip. At most two beats are then
  // still in flight behind the handled one, and they wait in the hold pair.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_held <= 1'b1;
    end else begin
      ready_held <= !skip;
    end
  end

  // Hold pair and handled beat
  assign handle_free = !handle_valid | !skip;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      handle_valid <= 1'b0;
      hold0_valid <= 1'b0;
      hold1_valid <= 1'b0;
    end else if (handle_free) begin
      handle_valid <= hold0_valid | beat_valid;
      hold0_valid <= hold0_valid & (hold1_valid | beat_valid);
      hold1_valid <= hold1_valid & beat_valid;
    end else begin
      hold0_valid <= hold0_valid | beat_valid;
      hold1_valid <= hold1_valid | (hold0_valid & beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (handle_free) begin
      handle <= hold0_valid ? hold0 : beat;
      hold0 <= hold1_valid ? hold1 : beat;
      hold1 <= beat;
    end else begin
      if (!hold0_valid) begin
        hold0 <= beat;
      end
      if (!hold1_valid) begin
        hold1 <= beat;
      end
    end
  end

  // Beat fields
  assign beat_vx = handle[13:0];
  assign beat_vy = handle[27:14];
  assign beat_vector = handle[27:0];
  assign beat_check = handle[43:28];
  assign beat_block = handle[49:44];
  assign beat_slot = handle[50];
  assign beat_id = handle[52:44];
  assign beat_cand = handle[53];
  assign beat_last = handle[54];
  assign beat_taken = handle[61:55];

  // Case of the beat
  assign distance = beat_id - head_id;
  assign none_left = beat_taken == requests_out;
  assign orphan = handle_valid & none_left;
  assign at_head = handle_valid & !none_left & (distance == 9'd0);
  assign behind = handle_valid & !none_left & distance[8];
  assign ahead = handle_valid & !none_left & !distance[8] & (distance != 9'd0);

  // Candidate checks
  assign check_match = beat_check == head_check;
  assign duplicate = ((kept_count > 3'd0) & (beat_vector == kept_vector[0]))
                   | ((kept_count > 3'd1) & (beat_vector == kept_vector[1]))
                   | ((kept_count > 3'd2) & (beat_vector == kept_vector[2]));
  assign extra = at_head & beat_cand & seen_count[2];
  assign keep = at_head & beat_cand & !seen_count[2] & check_match & !duplicate;

  // Retirement
  assign skip = ahead;
  assign retire = (at_head & beat_last) | ahead | expired;

  always_ff @(posedge clk) begin
    if (core_rst | retire) begin
      seen_count <= 3'd0;
      kept_count <= 3'd0;
    end else begin
      if (at_head & beat_cand & !seen_count[2]) begin
        seen_count <= seen_count + 3'd1;
      end
      if (keep) begin
        kept_count <= kept_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (keep & (kept_count == 3'(i))) begin
        kept_vector[i] <= beat_vector;
      end
    end
  end

  // Timeout
  // The count runs while the oldest request stays the oldest and restarts
  // only when a request is retired, so no stream of beats that retire
  // nothing can hold a request for ever. It stops at 4,096. A beat that
  // retires the oldest in that cycle was accepted in time, so it takes the
  // error flag from the timeout. Retirement itself takes the register-fed
  // expiry alone, which keeps the late beat compare off its path.
  assign expired = !table_empty & silence[12];
  assign timeout = expired & !(at_head & beat_last) & !ahead;

  always_ff @(posedge clk) begin
    if (core_rst | retire | table_empty) begin
      silence <= 13'd0;
    end else begin
      silence <= silence + {12'd0, !silence[12]};
    end
  end

  // Candidate write, bank {by[0], bx[0]}, address {slot, quad, index}
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_enable <= 4'd0;
    end else begin
      write_valid <= keep;
      write_enable <= keep ? 4'b0001 << {beat_block[3], beat_block[0]} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {beat_slot, beat_block[5:4], beat_block[2:1], kept_count[1:0]};
    write_vector <= {beat_vy, beat_vx};
    count_index <= {beat_slot, beat_block};
    count_value <= kept_count + 3'd1;
  end

  assign cand_wen = write_enable;
  assign cand_waddr = write_address;
  assign cand_wdata = {36'd0, write_vector};
  assign verified_pulse = write_valid;

  // Kept counts per slot and block, cleared when a CTU takes the slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (core_rst | (ctu_start & (ctu_start_tag[0] == i[6]))) begin
        kept[i] <= 3'd0;
      end else if (write_valid & (count_index == 7'(i))) begin
        kept[i] <= count_value;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      cand_count[3*i +: 3] = kept[i];
    end
  end

  // Slot ownership
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_rst) begin
        slot_busy[s] <= 1'b0;
      end else if (ctu_start & (ctu_start_tag[0] == s[0])) begin
        slot_busy[s] <= 1'b1;
      end else if (ext_done & (ext_done_tag[0] == s[0])) begin
        slot_busy[s] <= 1'b0;
      end
    end
  end

  // CTU completion
  // Requests are counted in at lk_valid and out at retirement. A CTU is ready
  // when the retired count reaches the count taken at its lk_end, which also
  // holds at once for a CTU with no requests.
  assign end_total_new = requests_in + {6'd0, lk_valid & (lk_tag == lk_end_tag)};
  assign end_done = end_valid[0] & (end_total[0] == requests_out);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      requests_in <= 7'd0;
      requests_out <= 7'd0;
      end_valid <= 2'b00;
    end else begin
      requests_in <= requests_in + {6'd0, lk_valid};
      requests_out <= requests_out + {6'd0, retire};
      if (end_done) begin
        end_valid <= {end_valid[1] & lk_end, end_valid[1] | lk_end};
      end else if (lk_end) begin
        end_valid <= {end_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_done) begin
      end_tag[0] <= end_valid[1] ? end_tag[1] : lk_end_tag;
      end_total[0] <= end_valid[1] ? end_total[1] : end_total_new;
      end_tag[1] <= lk_end_tag;
      end_total[1] <= end_total_new;
    end else if (lk_end) begin
      if (end_valid[0]) begin
        end_tag[1] <= lk_end_tag;
        end_total[1] <= end_total_new;
      end else begin
        end_tag[0] <= lk_end_tag;
        end_total[0] <= end_total_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_pulse <= 1'b0;
    end else begin
      ready_pulse <= end_done;
    end
  end

  always_ff @(posedge clk) begin
    ready_tag <= end_tag[0];
  end

  assign ext_ready = ready_pulse;
  assign ext_ready_tag = ready_tag;

  // Events and errors
  always_ff @(posedge clk) begin
    if (core_rst) begin
      extra_pulse <= 1'b0;
      skip_pulse <= 1'b0;
      stale_pulse <= 1'b0;
      orphan_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
    end else begin
      extra_pulse <= extra;
      skip_pulse <= skip;
      stale_pulse <= behind;
      orphan_pulse <= orphan;
      timeout_pulse <= timeout;
    end
  end

  assign ev_request = request_pulse;
  assign ev_verified = verified_pulse;
  assign err_extra = extra_pulse;
  assign err_skip = skip_pulse;
  assign err_stale = stale_pulse;
  assign err_orphan = orphan_pulse;
  assign err_timeout = timeout_pulse;

endmodule
