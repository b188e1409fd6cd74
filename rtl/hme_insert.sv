// Flat filter and insert stream. Each step becomes one beat with an entry
// per lane, valid for a position inside the CTU that is not flat (or any
// inside position with the filter off), and a step with no valid entry
// sends nothing. Beats pass a two-entry skid buffer whose output register
// loads in the same cycle as ins_ready takes the beat before.
module hme_insert (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         advance,

  // step from the column hash
  input  logic         step_valid,
  input  logic [5:0]   step_x,
  input  logic [4:0]   step_group,
  input  logic [2:0]   step_tag,
  input  logic         step_filter,
  input  logic [127:0] block_hash,
  input  logic [3:0]   flat,

  // insert stream
  output logic         ins_valid,
  output logic [191:0] ins_data,
  input  logic         ins_ready,
  output logic         ins_room,

  // events
  output logic [2:0]   ev_insert,
  output logic [2:0]   ev_flat
);

  logic [3:0]   in_ctu;
  logic [3:0]   keep;
  logic [3:0]   dropped;
  logic [191:0] beat;
  logic [31:0]  hash;
  logic         push;
  logic         pop;
  logic         out_valid;
  logic         out_free;
  logic         skid_valid;
  logic [191:0] skid_data;
  logic         skid_next;
  logic [2:0]   inserted;
  logic [2:0]   flat_count;

  // Entries
  // Lane k of group g holds y = 4g + k - 7, inside the CTU from group 2 on
  // (group 1 for lane 3) up to group 17 (group 16 for lane 3).
  assign in_ctu[0] = step_group > 5'd1;
  assign in_ctu[1] = step_group > 5'd1;
  assign in_ctu[2] = step_group > 5'd1;
  assign in_ctu[3] = (step_group != 5'd0) & (step_group != 5'd17);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = step_valid & in_ctu[lane] & ~(step_filter & flat[lane]);
      dropped[lane] = step_valid & in_ctu[lane] & step_filter & flat[lane];
      hash = block_hash[32 * lane +: 32];
      beat[48 * lane +: 48] = {keep[lane], step_tag, 6'({step_group, 2'd0} + 7'(lane) - 7'd7), step_x, hash[15:0], hash[31:16]};
    end
  end

  // Skid buffer
  // ins_valid is held low through a core reset, including the cycle before
  // the registers take it.
  assign ins_valid = out_valid & !core_rst;
  assign push = advance & (|keep);
  assign pop = ins_valid & ins_ready;
  assign out_free = ~out_valid | ins_ready;
  assign skid_next = out_free ? (skid_valid & push) : (skid_valid | push);
  assign ins_room = ~skid_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & (skid_valid | push)) begin
      ins_data <= skid_valid ? skid_data : beat;
    end
    if (push & ~(out_free & ~skid_valid)) begin
      skid_data <= beat;
    end
  end

  // Events
  always_comb begin
    inserted = '0;
    flat_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      inserted += {2'd0, ins_data[48 * lane + 47]};
      flat_count += {2'd0, dropped[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_insert <= '0;
      ev_flat <= '0;
    end else begin
      ev_insert <= pop ? inserted : 3'd0;
      ev_flat <= advance ? flat_count : 3'd0;
    end
  end

endmodule
