// ============================================================================
// lag_correlator.sv - lag sums, combiner columns, merge and rho
// ============================================================================

module lag_correlator
  import ashtabula_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   release_pulse,
  input  logic                   r_valid,
  input  logic [BEAM_W-1:0]      r_beam,
  input  logic [INDEX_W-1:0]     r_index,
  input  logic [15:0]            r_x0,
  input  logic [15:0]            r_x1,
  input  logic [15:0]            r_x2,
  input  logic [15:0]            r_x3,
  input  logic [15:0]            r_x4,
  input  logic [THRESHOLD_W-1:0] threshold,
  output logic                   p_valid,
  output logic [BEAM_W-1:0]      p_beam,
  output logic [INDEX_W-1:0]     p_index,
  output logic                   p_pass,
  output logic [BIN_W-1:0]       p_bin,
  output logic [RHO_W-1:0]       p_rho,
  output logic [ENERGY_W-1:0]    p_energy
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Cycles after r_valid. Step s (0 to 7) selects its operands in cycle
  // s + 1, forms its products and reads its ring head in cycle s + 2, and
  // writes the ring of quantity s at the end of cycle s + 3, in the order
  // S1 real, S1 imag, S2 real, S2 imag, S3 real, S3 imag, E, F. The side
  // registers carry beam, index, E and 3EF to the merge, each loaded at
  // most 9 cycles after the one before it. The merge (cycle 31 to 33 for
  // 6 to 10 columns) must fall while side_held holds, cycles 28 to 36.
  // p_valid follows r_valid by LATENCY = 43 + WEST_COLUMNS cycles.
  localparam int QUANTITIES      = 2 * NUM_LAGS + 2;
  localparam int FIRST_STEP      = 1;
  localparam int FIRST_PRODUCT   = FIRST_STEP + 1;
  localparam int FIRST_UPDATE    = FIRST_PRODUCT + 1;
  localparam int BROADCAST       = FIRST_UPDATE + 2 * NUM_LAGS;
  localparam int IDENTITY_LATCH  = SLOT_CYCLES;
  localparam int ENERGY_LATCH    = FIRST_UPDATE + QUANTITIES - 1;
  localparam int FIRST_DIGIT     = ENERGY_LATCH + 1;
  localparam int DIGIT_W         = 4;
  localparam int DIGIT_CYCLES    = (FAR_ENERGY_W + DIGIT_W - 1) / DIGIT_W;
  localparam int SIDE_LATCH      = FIRST_DIGIT + DIGIT_CYCLES;
  localparam int DIVISOR_LATCH   = SIDE_LATCH + 1;
  localparam int DIVISOR_HOLD    = SIDE_LATCH + SLOT_CYCLES;
  localparam int COLUMN_LATENCY  = 18;
  localparam int RETURN_STAGES   = 2;
  localparam int MERGE           = BROADCAST + WEST_COLUMNS - 1 + COLUMN_LATENCY + RETURN_STAGES;
  localparam int DIVIDER_LATENCY = RHO_W + 2;
  localparam int LATENCY         = MERGE + DIVIDER_LATENCY + 1;

  localparam int RING_DEPTH      = NUM_BEAMS;
  localparam int PRODUCT_TERM_W  = 2 * SAMPLE_W;
  localparam int UPDATE_W        = FAR_ENERGY_W;
  localparam int HEAD_HALF_W     = UPDATE_W / 2;
  localparam int DIVISOR_W       = PRODUCT_W + 2;
  localparam int LOW_PRODUCT_W   = DIGIT_W * DIGIT_CYCLES;
  localparam int HIGH_PRODUCT_W  = ENERGY_W + 2 + 1;
  localparam int EAST_RETURN     = RETURN_STAGES + WEST_COLUMNS - EAST_COLUMNS;

  // ==========================================================================
  // Strobe delay line
  // ==========================================================================
  // Wide selects and enables are registered copies taken from strobe_next,
  // so they equal their strobe decode in every cycle but the one after a
  // reset edge, when no hypothesis is in flight.
  logic [DIVISOR_HOLD:1] strobe;
  logic [DIVISOR_HOLD:1] strobe_next;

  assign strobe_next = {strobe[DIVISOR_HOLD-1:1], r_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= strobe_next;
    end
  end

  // ==========================================================================
  // Input capture
  // ==========================================================================
  // Stale ring stages are ignored rather than cleared: the first 16
  // hypotheses after the release, one for each beam, read zero heads. This
  // gives the same sums as a cleared ring without a clear term on each of
  // the 3,200 ring flops.
  logic [4:0]            fill_count;
  logic                  capture_clk;
  logic [15:0]           sample [5];
  logic [1:0]            fresh;
  logic [BEAM_W-1:0]     captured_beam;
  logic [INDEX_W-1:0]    captured_index;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pulse) begin
      fill_count <= '0;
    end else if (r_valid && !fill_count[4]) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  clock_gate capture_gate (
    .clk       (clk),
    .enable    (r_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sample[0]      <= r_x0;
    sample[1]      <= r_x1;
    sample[2]      <= r_x2;
    sample[3]      <= r_x3;
    sample[4]      <= r_x4;
    captured_beam  <= r_beam;
    captured_index <= r_index;
  end

  // One copy for each half of the head
  for (genvar copy = 0; copy < 2; copy++) begin : fresh_copies
    (* keep *)
    always_ff @(posedge capture_clk) begin
      fresh[copy] <= ~fill_count[4];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  // Every quantity is P0 + P1 - P2 - P3 of four 8x8 products:
  //   S_k real  x0i xki + x0q xkq - x1i x(k+1)i - x1q x(k+1)q
  //   S_k imag  x0q xki + x1i x(k+1)q - x0i xkq - x1q x(k+1)i
  //   E         x0i x0i + x0q x0q - x1i x1i - x1q x1q
  //   F         x1i x1i + x1q x1q - x4i x4i - x4q x4q
  // The operand selects have one step copy per product and side, which
  // is a copy for every eight selected bits.
  localparam int STEP_COPIES = 2;

  logic [2:0]                       step_next;
  logic [3:0][STEP_COPIES-1:0][2:0] step;
  logic [4:0][SAMPLE_W-1:0]         sample_i;
  logic [4:0][SAMPLE_W-1:0]         sample_q;
  logic signed [SAMPLE_W-1:0]       left [4];
  logic signed [SAMPLE_W-1:0]       right [4];
  logic signed [SAMPLE_W-1:0]       left_q [4];
  logic signed [SAMPLE_W-1:0]       right_q [4];
  logic signed [PRODUCT_TERM_W-1:0] product [4];

  for (genvar delay = 0; delay < 5; delay++) begin : sample_parts
    assign sample_i[delay] = sample[delay][15:8];
    assign sample_q[delay] = sample[delay][7:0];
  end

  assign step_next[0] = strobe_next[FIRST_STEP+1] | strobe_next[FIRST_STEP+3]
                      | strobe_next[FIRST_STEP+5] | strobe_next[FIRST_STEP+7];
  assign step_next[1] = strobe_next[FIRST_STEP+2] | strobe_next[FIRST_STEP+3]
                      | strobe_next[FIRST_STEP+6] | strobe_next[FIRST_STEP+7];
  assign step_next[2] = strobe_next[FIRST_STEP+4] | strobe_next[FIRST_STEP+5]
                      | strobe_next[FIRST_STEP+6] | strobe_next[FIRST_STEP+7];

  for (genvar term = 0; term < 4; term++) begin : step_copies
    for (genvar side = 0; side < STEP_COPIES; side++) begin : sides
      (* keep *)
      always_ff @(posedge clk) begin
        step[term][side] <= step_next;
      end
    end
  end

  // Left (side 0) or right (side 1) operand of one product in one step
  function automatic logic [SAMPLE_W-1:0] step_operand(input logic [2:0] step_value,
                                                       input logic [4:0][SAMPLE_W-1:0] in_i,
                                                       input logic [4:0][SAMPLE_W-1:0] in_q,
                                                       input int term,
                                                       input int side);
    logic [2:0]                near_lag;
    logic [2:0]                far_lag;
    logic [3:0][SAMPLE_W-1:0]  left_value;
    logic [3:0][SAMPLE_W-1:0]  right_value;
    near_lag = {1'b0, step_value[2:1]} + 3'd1;
    far_lag  = {1'b0, step_value[2:1]} + 3'd2;
    case (step_value)
      3'd0, 3'd2, 3'd4: begin
        left_value[0]  = in_i[0];
        right_value[0] = in_i[near_lag];
        left_value[1]  = in_q[0];
        right_value[1] = in_q[near_lag];
        left_value[2]  = in_i[1];
        right_value[2] = in_i[far_lag];
        left_value[3]  = in_q[1];
        right_value[3] = in_q[far_lag];
      end
      3'd1, 3'd3, 3'd5: begin
        left_value[0]  = in_q[0];
        right_value[0] = in_i[near_lag];
        left_value[1]  = in_i[1];
        right_value[1] = in_q[far_lag];
        left_value[2]  = in_i[0];
        right_value[2] = in_q[near_lag];
        left_value[3]  = in_q[1];
        right_value[3] = in_i[far_lag];
      end
      3'd6: begin
        left_value[0]  = in_i[0];
        right_value[0] = in_i[0];
        left_value[1]  = in_q[0];
        right_value[1] = in_q[0];
        left_value[2]  = in_i[1];
        right_value[2] = in_i[1];
        left_value[3]  = in_q[1];
        right_value[3] = in_q[1];
      end
      default: begin
        left_value[0]  = in_i[1];
        right_value[0] = in_i[1];
        left_value[1]  = in_q[1];
        right_value[1] = in_q[1];
        left_value[2]  = in_i[4];
        right_value[2] = in_i[4];
        left_value[3]  = in_q[4];
        right_value[3] = in_q[4];
      end
    endcase
    return (side == 0) ? left_value[term] : right_value[term];
  endfunction

  for (genvar term = 0; term < 4; term++) begin : operand_select
    assign left[term]  = step_operand(step[term][0], sample_i, sample_q, term, 0);
    assign right[term] = step_operand(step[term][1], sample_i, sample_q, term, 1);
  end

  // Element by element, which Icarus needs for unpacked arrays
  always_ff @(posedge clk) begin
    for (int term = 0; term < 4; term++) begin
      left_q[term]  <= left[term];
      right_q[term] <= right[term];
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 4; term++) begin
      product[term] <= left_q[term] * right_q[term];
    end
  end

  // ==========================================================================
  // Running sums
  // ==========================================================================
  // Per-beam rings of 16 stages: stage 0 is the head, which belongs to the
  // beam being updated, and the new sum enters at stage 15. Each ring is
  // clocked only in the cycle of its own update. Every shift inverts, so
  // each stage loads the QN output of the flop before it with no inverter
  // (the library flops have no Q). The head, 15 shifts from the tail, holds
  // the complement of its sum.
  logic [QUANTITIES-1:0]                             head_select_next;
  logic [1:0][QUANTITIES-1:0]                        head_select;
  logic [QUANTITIES-1:0]                             update;
  logic [UPDATE_W-1:0]                               head;
  logic [UPDATE_W-1:0]                               head_q;
  logic [UPDATE_W-1:0]                               updated;
  logic [2*NUM_LAGS-1:0][LAG_W-1:0]                  lag_head;
  logic [2*NUM_LAGS-1:0][LAG_W-1:0]                  lag_newest;
  logic [RING_DEPTH-1:0][ENERGY_W-1:0]               energy_ring;
  logic [RING_DEPTH-1:0][FAR_ENERGY_W-1:0]           far_ring;
  logic [QUANTITIES-1:0]                             ring_clk;

  assign head_select_next = strobe_next[FIRST_PRODUCT+QUANTITIES-1:FIRST_PRODUCT];
  assign update           = strobe[FIRST_UPDATE+QUANTITIES-1:FIRST_UPDATE];

  // One select copy for each half of the head
  for (genvar copy = 0; copy < 2; copy++) begin : head_select_copies
    (* keep *)
    always_ff @(posedge clk) begin
      head_select[copy] <= head_select_next;
    end
  end

  // Lag sums are sign-extended and E zero-extended to the head width
  for (genvar position = 0; position < UPDATE_W; position++) begin : head_bits
    localparam int HALF    = position / HEAD_HALF_W;
    localparam int LAG_BIT = (position < LAG_W) ? position : LAG_W - 1;

    logic [QUANTITIES-1:0] candidate;

    for (genvar quantity = 0; quantity < 2 * NUM_LAGS; quantity++) begin : lag_bits
      assign candidate[quantity] = ~lag_head[quantity][LAG_BIT];
    end

    if (position < ENERGY_W) begin : energy_bit
      assign candidate[2*NUM_LAGS] = ~energy_ring[0][position];
    end else begin : energy_extension
      assign candidate[2*NUM_LAGS] = 1'b0;
    end

    assign candidate[2*NUM_LAGS+1] = ~far_ring[0][position];
    assign head[position]          = ~fresh[HALF] & |(head_select[HALF] & candidate);
  end

  always_ff @(posedge clk) begin
    head_q <= head;
  end

  assign updated = head_q
                 + UPDATE_W'(product[0])
                 + UPDATE_W'(product[1])
                 - UPDATE_W'(product[2])
                 - UPDATE_W'(product[3]);

  for (genvar quantity = 0; quantity < QUANTITIES; quantity++) begin : ring_gates
    clock_gate ring_gate (
      .clk       (clk),
      .enable    (update[quantity]),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[quantity])
    );
  end

  for (genvar quantity = 0; quantity < 2 * NUM_LAGS; quantity++) begin : lag_rings
    logic [RING_DEPTH-1:0][LAG_W-1:0] ring;

    always_ff @(posedge ring_clk[quantity]) begin
      ring <= {updated[LAG_W-1:0], ~ring[RING_DEPTH-1:1]};
    end

    assign lag_head[quantity]   = ring[0];
    assign lag_newest[quantity] = ring[RING_DEPTH-1];
  end

  always_ff @(posedge ring_clk[2*NUM_LAGS]) begin
    energy_ring <= {updated[ENERGY_W-1:0], ~energy_ring[RING_DEPTH-1:1]};
  end

  always_ff @(posedge ring_clk[2*NUM_LAGS+1]) begin
    far_ring <= {updated, ~far_ring[RING_DEPTH-1:1]};
  end

  // ==========================================================================
  // Divisor 3EF
  // ==========================================================================
  // 3E times F, one 4-bit digit of F per cycle from the low end, while F(n)
  // stays at the tail of its ring. Each digit product is registered before
  // it is accumulated.
  logic                        identity_clk;
  logic                        energy_clk;
  logic [BEAM_W-1:0]           hypothesis_beam;
  logic [INDEX_W-1:0]          hypothesis_index;
  logic [ENERGY_W-1:0]         energy;
  logic [ENERGY_W+1:0]         three_energy;
  logic [ENERGY_W-1:0]         newest_energy;
  logic [FAR_ENERGY_W-1:0]     newest_far;

  assign newest_energy = energy_ring[RING_DEPTH-1];
  assign newest_far    = far_ring[RING_DEPTH-1];

  clock_gate identity_gate (
    .clk       (clk),
    .enable    (strobe[IDENTITY_LATCH]),
    .scan_en   (scan_en),
    .gated_clk (identity_clk)
  );

  always_ff @(posedge identity_clk) begin
    hypothesis_beam  <= captured_beam;
    hypothesis_index <= captured_index;
  end

  clock_gate energy_gate (
    .clk       (clk),
    .enable    (strobe[ENERGY_LATCH]),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy       <= newest_energy;
    three_energy <= (ENERGY_W+2)'(newest_energy) + {1'b0, newest_energy, 1'b0};
  end

  localparam int DIGIT_PRODUCT_W = ENERGY_W + 2 + DIGIT_W;

  logic [DIGIT_CYCLES-1:0]       digit_phase;
  logic [DIGIT_CYCLES-1:0]       accumulate_phase;
  logic [DIGIT_W-1:0]            digit;
  logic [LOW_PRODUCT_W-1:0]      far_digits;
  logic                          digit_clk;
  logic                          accumulate_clk;
  logic [DIGIT_PRODUCT_W-1:0]    digit_product;
  logic [HIGH_PRODUCT_W-1:0]     product_high;
  logic [LOW_PRODUCT_W-1:0]      product_low;
  logic [HIGH_PRODUCT_W+DIGIT_W-1:0] partial;

  assign digit_phase      = strobe[FIRST_DIGIT+DIGIT_CYCLES-1:FIRST_DIGIT];
  assign accumulate_phase = strobe[FIRST_DIGIT+DIGIT_CYCLES:FIRST_DIGIT+1];
  assign far_digits       = LOW_PRODUCT_W'(newest_far);

  always_comb begin
    digit = '0;
    for (int position = 0; position < DIGIT_CYCLES; position++) begin
      digit = digit | ({DIGIT_W{digit_phase[position]}} & far_digits[DIGIT_W*position +: DIGIT_W]);
    end
  end

  clock_gate digit_gate (
    .clk       (clk),
    .enable    (|digit_phase),
    .scan_en   (scan_en),
    .gated_clk (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit_product <= DIGIT_PRODUCT_W'(three_energy) * DIGIT_PRODUCT_W'(digit);
  end

  // The first accumulation clears the high part; one clear copy per half
  localparam int CLEAR_HALF_W = (HIGH_PRODUCT_W + 1) / 2;

  logic [1:0]                    first_accumulate;
  logic [HIGH_PRODUCT_W-1:0]     kept_high;

  for (genvar copy = 0; copy < 2; copy++) begin : accumulate_copies
    (* keep *)
    always_ff @(posedge clk) begin
      first_accumulate[copy] <= strobe_next[FIRST_DIGIT+1];
    end
  end

  for (genvar position = 0; position < HIGH_PRODUCT_W; position++) begin : kept_high_bits
    assign kept_high[position] = ~first_accumulate[position/CLEAR_HALF_W] & product_high[position];
  end

  assign partial = (HIGH_PRODUCT_W+DIGIT_W)'(kept_high) + (HIGH_PRODUCT_W+DIGIT_W)'(digit_product);

  clock_gate accumulate_gate (
    .clk       (clk),
    .enable    (|accumulate_phase),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    product_high <= partial[HIGH_PRODUCT_W+DIGIT_W-1:DIGIT_W];
    product_low  <= {partial[DIGIT_W-1:0], product_low[LOW_PRODUCT_W-1:DIGIT_W]};
  end

  // ==========================================================================
  // Side registers
  // ==========================================================================
  localparam int IDENTITY_W = BEAM_W + INDEX_W + ENERGY_W + 1;
  localparam int SIDE_W     = IDENTITY_W + DIVISOR_W;

  logic                  side_clk;
  logic                  divisor_clk;
  logic                  hold_clk;
  logic [IDENTITY_W-1:0] side_identity;
  logic [DIVISOR_W-1:0]  side_divisor;
  logic [SIDE_W-1:0]     side_held;
  logic                  divisor_zero;

  assign divisor_zero = (energy == '0) || (newest_far == '0);

  clock_gate side_gate (
    .clk       (clk),
    .enable    (strobe[SIDE_LATCH]),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  clock_gate divisor_gate (
    .clk       (clk),
    .enable    (strobe[DIVISOR_LATCH]),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  clock_gate hold_gate (
    .clk       (clk),
    .enable    (strobe[DIVISOR_HOLD]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge side_clk) begin
    side_identity <= {hypothesis_beam, hypothesis_index, energy, divisor_zero};
  end

  always_ff @(posedge divisor_clk) begin
    side_divisor <= {product_high[DIVISOR_W-LOW_PRODUCT_W-1:0], product_low};
  end

  // side_held keeps the complement, so both of its hops use the QN outputs
  always_ff @(posedge hold_clk) begin
    side_held <= ~{side_identity, side_divisor};
  end

  // ==========================================================================
  // Combiner columns
  // ==========================================================================
  // West columns 0 to WEST_COLUMNS-1 and east columns WEST_COLUMNS to
  // NUM_COLUMNS-1, each side numbered from the centre outward, so the bins
  // rise outward on both sides. The lag sums reach columns at odd positions
  // from the centre complemented.
  logic [2*NUM_LAGS-1:0][LAG_W-1:0] broadcast_sums;
  logic                             broadcast_valid;

  assign broadcast_sums  = lag_newest;
  assign broadcast_valid = strobe[BROADCAST];

  logic                             column_sums_valid [NUM_COLUMNS];
  logic [2*NUM_LAGS-1:0][LAG_W-1:0] column_sums       [NUM_COLUMNS];
  logic                             column_best_valid [NUM_COLUMNS];
  logic [MAGNITUDE_W-1:0]           column_magnitude  [NUM_COLUMNS];
  logic [BIN_W-1:0]                 column_bin        [NUM_COLUMNS];

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : columns
    logic                             sums_valid_in;
    logic [2*NUM_LAGS-1:0][LAG_W-1:0] sums_in;
    logic [MAGNITUDE_W-1:0]           magnitude_in;
    logic [BIN_W-1:0]                 bin_in;

    if (column == 0 || column == WEST_COLUMNS) begin : innermost
      assign sums_valid_in = broadcast_valid;
      assign sums_in       = broadcast_sums;
      assign magnitude_in  = '0;
      assign bin_in        = '0;
    end else begin : outer
      assign sums_valid_in = column_sums_valid[column-1];
      assign sums_in       = column_sums[column-1];
      assign magnitude_in  = column_magnitude[column-1];
      assign bin_in        = column_bin[column-1];
    end

    combiner_column #(
      .COLUMN (column)
    ) combiner (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .sums_valid_in      (sums_valid_in),
      .sums_in            (sums_in),
      .sums_valid_out     (column_sums_valid[column]),
      .sums_out           (column_sums[column]),
      .best_magnitude_in  (magnitude_in),
      .best_bin_in        (bin_in),
      .best_valid_out     (column_best_valid[column]),
      .best_magnitude_out (column_magnitude[column]),
      .best_bin_out       (column_bin[column])
    );
  end

  // ==========================================================================
  // Return path
  // ==========================================================================
  // Both sides return over registers at the bank edges. With an odd column
  // count the east side is one column shorter and gets one more stage.
  // Every stage after the first loads the complement of the stage before,
  // which is the QN output of its flops.
  localparam int RESULT_W = MAGNITUDE_W + BIN_W;

  logic [RETURN_STAGES:0]           west_valid;
  logic [RETURN_STAGES:0][RESULT_W-1:0] west_result;
  logic [EAST_RETURN:0]             east_valid;
  logic [EAST_RETURN:0][RESULT_W-1:0] east_result;

  assign west_valid[0]  = column_best_valid[WEST_COLUMNS-1];
  assign west_result[0] = {column_magnitude[WEST_COLUMNS-1], column_bin[WEST_COLUMNS-1]};
  assign east_valid[0]  = column_best_valid[NUM_COLUMNS-1];
  assign east_result[0] = {column_magnitude[NUM_COLUMNS-1], column_bin[NUM_COLUMNS-1]};

  for (genvar stage = 1; stage <= RETURN_STAGES; stage++) begin : west_return
    logic                stage_clk;
    logic                valid;
    logic [RESULT_W-1:0] result;

    clock_gate stage_gate (
      .clk       (clk),
      .enable    (west_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (stage == 1) begin : first
      always_ff @(posedge stage_clk) begin
        result <= west_result[stage-1];
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        result <= ~west_result[stage-1];
      end
    end

    assign west_result[stage] = result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= west_valid[stage-1];
      end
    end

    assign west_valid[stage] = valid;
  end

  for (genvar stage = 1; stage <= EAST_RETURN; stage++) begin : east_return
    logic                stage_clk;
    logic                valid;
    logic [RESULT_W-1:0] result;

    clock_gate stage_gate (
      .clk       (clk),
      .enable    (east_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (stage == 1) begin : first
      always_ff @(posedge stage_clk) begin
        result <= east_result[stage-1];
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        result <= ~east_result[stage-1];
      end
    end

    assign east_result[stage] = result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= east_valid[stage-1];
      end
    end

    assign east_valid[stage] = valid;
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  // The west side holds the lower bins, so it keeps a tie.
  logic [RESULT_W-1:0]    west_returned;
  logic [RESULT_W-1:0]    east_returned;
  logic [MAGNITUDE_W-1:0] west_magnitude;
  logic [MAGNITUDE_W-1:0] east_magnitude;
  logic [MAGNITUDE_W-1:0] merged_magnitude;
  logic [BIN_W-1:0]       merged_bin;
  logic                   merge_valid;

  assign west_returned    = (RETURN_STAGES % 2 == 0) ? ~west_result[RETURN_STAGES] : west_result[RETURN_STAGES];
  assign east_returned    = (EAST_RETURN % 2 == 0) ? ~east_result[EAST_RETURN] : east_result[EAST_RETURN];
  assign west_magnitude   = west_returned[RESULT_W-1:BIN_W];
  assign east_magnitude   = east_returned[RESULT_W-1:BIN_W];
  assign merge_valid      = west_valid[RETURN_STAGES];

  merge_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    west_valid[RETURN_STAGES] == east_valid[EAST_RETURN]);

  always_comb begin
    if (east_magnitude > west_magnitude) begin
      merged_magnitude = east_magnitude;
      merged_bin       = east_returned[BIN_W-1:0];
    end else begin
      merged_magnitude = west_magnitude;
      merged_bin       = west_returned[BIN_W-1:0];
    end
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================
  // One division takes 15 cycles, so two dividers take turns. A hypothesis
  // passes when 4096 M > T 3EF, which is exactly M > floor(3 T E F / 4096),
  // so the quotient and remainder decide it without forming TEF:
  // q >= 4096, or q > T, or q = T with a nonzero remainder.
  localparam int TAG_W = BEAM_W + INDEX_W + ENERGY_W + 1 + BIN_W;

  logic                   divider_turn;
  logic [1:0]             divider_start;
  logic [1:0]             divider_done;
  logic [RHO_W:0]         divider_quotient  [2];
  logic [1:0]             divider_exact;
  logic [TAG_W-1:0]       divider_tag       [2];
  logic [DIVISOR_W-1:0]   held_divisor;
  logic [TAG_W-1:0]       held_tag;

  assign held_divisor = ~side_held[DIVISOR_W-1:0];
  assign held_tag     = {~side_held[SIDE_W-1:DIVISOR_W], merged_bin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_turn <= 1'b0;
    end else if (merge_valid) begin
      divider_turn <= ~divider_turn;
    end
  end

  assign divider_start[0] = merge_valid & ~divider_turn;
  assign divider_start[1] = merge_valid & divider_turn;

  // Registered copies of the starts for the remainder loads, from the
  // valid and turn that the next cycle will hold
  logic                 merge_valid_next;
  logic                 turn_next;
  logic [1:0][1:0]      start_copy;

  assign merge_valid_next = rst_n & west_valid[RETURN_STAGES-1];
  assign turn_next        = merge_valid ? ~divider_turn : divider_turn;

  for (genvar unit = 0; unit < 2; unit++) begin : start_copies
    for (genvar copy = 0; copy < 2; copy++) begin : halves
      (* keep *)
      always_ff @(posedge clk) begin
        start_copy[unit][copy] <= merge_valid_next & (turn_next == 1'(unit));
      end
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : dividers
    metric_divider #(
      .DIVISOR_W (DIVISOR_W),
      .TAG_W     (TAG_W)
    ) divider (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (divider_start[unit]),
      .start_copy     (start_copy[unit]),
      .magnitude      (merged_magnitude),
      .divisor        (held_divisor),
      .tag_in         (held_tag),
      .done           (divider_done[unit]),
      .quotient       (divider_quotient[unit]),
      .remainder_zero (divider_exact[unit]),
      .tag_out        (divider_tag[unit])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic                   finished;
  logic [RHO_W:0]         quotient;
  logic                   exact;
  logic [TAG_W-1:0]       tag;
  logic                   zero_divisor;
  logic                   over_range;
  logic [RHO_W-1:0]       fraction;
  logic                   passes;
  logic                   output_clk;

  assign finished     = |divider_done;
  assign quotient     = divider_done[1] ? divider_quotient[1] : divider_quotient[0];
  assign exact        = divider_done[1] ? divider_exact[1] : divider_exact[0];
  assign tag          = divider_done[1] ? divider_tag[1] : divider_tag[0];
  assign zero_divisor = tag[BIN_W];
  assign over_range   = quotient[RHO_W];
  assign fraction     = quotient[RHO_W-1:0];

  assign passes = ~zero_divisor
                & (over_range
                   | (fraction > threshold)
                   | ((fraction == threshold) & ~exact));

  clock_gate output_gate (
    .clk       (clk),
    .enable    (finished),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    p_beam   <= tag[TAG_W-1:TAG_W-BEAM_W];
    p_index  <= tag[TAG_W-BEAM_W-1:ENERGY_W+1+BIN_W];
    p_energy <= tag[ENERGY_W+BIN_W:BIN_W+1];
    p_bin    <= tag[BIN_W-1:0];
    p_pass   <= passes;
    if (zero_divisor) begin
      p_rho <= '0;
    end else if (over_range) begin
      p_rho <= '1;
    end else begin
      p_rho <= fraction;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= finished;
    end
  end

  /* verilator lint_off TICKCOUNT */
  fixed_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !p_valid || $past(r_valid, LATENCY));
  /* verilator lint_on TICKCOUNT */

endmodule
