// One hash lane. The initial hash of a group and the addend
// A = s(x+7) - s(x-1) * B^8 are built from the staged samples over four
// stages outside the loop. The loop register then takes RH + (RH << 5) + A
// on every valid step, or the initial hash at x = 0. The lane also flags a
// row that is constant over s(x..x+7) and one identical there to the row
// above.
module hme_row_hash (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        loop_step,
  input  logic        loop_first,
  input  logic [63:0] window,
  input  logic [63:0] above,
  input  logic [7:0]  behind,
  output logic [31:0] row_hash,
  output logic        row_constant,
  output logic        row_identical
);

  logic             pipe_clk;
  logic             loop_clk;
  logic [7:0][13:0] sample;
  logic [6:0]       neighbour_equal;
  logic [3:0][13:0] pair;
  logic [1:0][23:0] quad;
  logic [31:0]      half;
  logic [23:0]      quad_tail;
  logic [31:0]      initial_hash;
  logic [1:0][7:0]  behind_held;
  logic [1:0][7:0]  ahead_held;
  logic [31:0]      addend_low;
  logic [13:0]      addend_high;
  logic [31:0]      addend;
  logic [31:0]      low_term;
  logic [13:0]      high_term;
  logic [5:1]       constant;
  logic [5:1]       identical;

  hme_cg u_pipe_cg (
    .clk  (clk),
    .en   (advance | core_rst),
    .se   (scan_en),
    .gclk (pipe_clk)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sample[i] = {6'd0, window[8 * i +: 8]};
    end
    for (int i = 0; i < 7; i++) begin
      neighbour_equal[i] = window[8 * i +: 8] == window[8 * i + 8 +: 8];
    end
  end

  // Initial hash
  // RH(0) = ((s0 * 33 + s1) * 33^2 + s2 * 33 + s3) * 33^4 + ..., with
  // 33^2 = 1089 = 2^10 + 2^6 + 1, so every stage adds four terms at most.
  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 4; i++) begin
      pair[i] <= (sample[2 * i] << 5) + sample[2 * i] + sample[2 * i + 1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 2; i++) begin
      quad[i] <= ({10'd0, pair[2 * i]} << 10) + ({10'd0, pair[2 * i]} << 6) + {10'd0, pair[2 * i]} + {10'd0, pair[2 * i + 1]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    half <= ({8'd0, quad[0]} << 10) + ({8'd0, quad[0]} << 6) + {8'd0, quad[0]};
    quad_tail <= quad[1];
  end

  always_ff @(posedge pipe_clk) begin
    initial_hash <= (half << 10) + (half << 6) + half + {8'd0, quad_tail};
  end

  // Addend
  // B^8 = 0x747C7101 has the signed digits +2^0 +2^8 -2^12 +2^15 -2^18
  // +2^23 +2^26 -2^28 +2^31. The product is split at bit 18 into two sums
  // of five terms, and the upper one is kept to 14 bits.
  always_ff @(posedge pipe_clk) begin
    behind_held <= {behind_held[0], behind};
    ahead_held <= {ahead_held[0], window[63:56]};
  end

  assign low_term = {24'd0, behind_held[1]};
  assign high_term = {6'd0, behind_held[1]};

  always_ff @(posedge pipe_clk) begin
    addend_low <= {24'd0, ahead_held[1]} - low_term - (low_term << 8) + (low_term << 12) - (low_term << 15);
    addend_high <= high_term - (high_term << 5) - (high_term << 8) + (high_term << 10) - (high_term << 13);
  end

  always_ff @(posedge pipe_clk) begin
    addend <= addend_low + {addend_high, 18'd0};
  end

  // Rolling loop
  // The loop has its own gate so that an empty step leaves it untouched.
  hme_cg u_loop_cg (
    .clk  (clk),
    .en   (loop_step),
    .se   (scan_en),
    .gclk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    row_hash <= loop_first ? initial_hash : row_hash + {row_hash[26:0], 5'd0} + addend;
  end

  // Flags
  always_ff @(posedge pipe_clk) begin
    constant <= {constant[4:1], &neighbour_equal};
    identical <= {identical[4:1], window == above};
  end

  assign row_constant = constant[5];
  assign row_identical = identical[5];

endmodule
