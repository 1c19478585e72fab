// ============================================================================
// combiner_column.sv - three Doppler bins, magnitude and max chain
// ============================================================================

module combiner_column
  import ashtabula_pkg::*;
  import twiddle_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             sums_valid_in,
  input  logic [2*NUM_LAGS-1:0][LAG_W-1:0] sums_in,
  output logic                             sums_valid_out,
  output logic [2*NUM_LAGS-1:0][LAG_W-1:0] sums_out,
  input  logic [MAGNITUDE_W-1:0]           best_magnitude_in,
  input  logic [BIN_W-1:0]                 best_bin_in,
  output logic                             best_valid_out,
  output logic [MAGNITUDE_W-1:0]           best_magnitude_out,
  output logic [BIN_W-1:0]                 best_bin_out
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Cycles after sums_valid_in. Rotation p (bin p div 3, lag p mod 3 + 1)
  // selects its lag sum in cycle p + 1, forms its rows in cycle p + 2 and
  // is accumulated in cycle p + 3. Bin i is squared in cycles 3i + 7 and
  // 3i + 8 and ranked in cycle 3i + 10, and the chain compare is in cycle 17.
  // Every unit is free again 9 cycles after it starts, so hypotheses can
  // follow each other every 9 cycles.
  localparam int ROTATIONS      = 3 * NUM_LAGS;
  localparam int FIRST_SELECT   = 1;
  localparam int FIRST_ROWS     = 2;
  localparam int FIRST_SQUARE   = 6;
  localparam int FIRST_RANK     = 10;
  localparam int CHAIN_COMPARE  = 17;
  localparam int LATENCY        = CHAIN_COMPARE + 1;

  localparam int FIRST_BIN      = 3 * COLUMN;
  localparam int POSITION       = (COLUMN < WEST_COLUMNS) ? COLUMN : COLUMN - WEST_COLUMNS;
  localparam bit COMPLEMENTED   = (POSITION % 2) == 1;
  localparam int DIGITS         = TWIDDLE_W / 2;
  localparam int ACCUMULATOR_W  = COMBINED_W + 10;
  localparam int ROW_W          = LAG_W + 1;
  localparam int ROTATION_ROWS  = 2 * DIGITS + 1;
  localparam int ABSOLUTE_W = COMBINED_W - 1;
  localparam int SQUARE_PAIRS   = (ABSOLUTE_W + 1) / 2;
  localparam int SQUARE_ROWS    = SQUARE_PAIRS + 1;

  // Carry-save trees: real rotation, imag rotation, square
  localparam int TREES          = 3;
  localparam int SQUARE_TREE    = 2;
  localparam int TREE_W         = MAGNITUDE_W;

  // Twiddle operands of the Booth digits
  localparam int REAL_FACTOR    = 0;
  localparam int IMAG_FACTOR    = 1;
  localparam int NEGATED_IMAG   = 2;

  // ==========================================================================
  // Twiddle digits
  // ==========================================================================
  // Rotation p of this column multiplies by the conjugate of W_m with
  // m = (b k) mod NUM_BINS. The twiddles are constants, so their radix-4
  // Booth digits are decoded here at elaboration, and each digit control in
  // the datapath is an OR of the cycle taps of the rotations that need it.
  function automatic logic [TWIDDLE_W-1:0] factor(input int rotation, input int operand);
    int                      bin;
    int                      lag;
    logic [2*TWIDDLE_W-1:0]  pair;
    logic [TWIDDLE_W-1:0]    value;
    bin  = FIRST_BIN + rotation / NUM_LAGS;
    lag  = rotation % NUM_LAGS + 1;
    pair = twiddle(NUM_BINS, (bin * lag) % NUM_BINS);
    case (operand)
      REAL_FACTOR: value = pair[2*TWIDDLE_W-1:TWIDDLE_W];
      IMAG_FACTOR: value = pair[TWIDDLE_W-1:0];
      default:     value = TWIDDLE_W'(0) - pair[TWIDDLE_W-1:0];
    endcase
    return value;
  endfunction

  // Returns {negative, two, one} of digit d
  function automatic logic [2:0] booth_digit(input logic [TWIDDLE_W-1:0] value, input int digit);
    logic high;
    logic middle;
    logic low;
    high   = value[2*digit+1];
    middle = value[2*digit];
    low    = (digit == 0) ? 1'b0 : value[2*digit-1];
    return {high & ~(middle & low),
            (high & ~middle & ~low) | (~high & middle & low),
            middle ^ low};
  endfunction

  function automatic logic [ROTATIONS-1:0] digit_mask(input int operand, input int digit,
                                                      input logic [1:0] field);
    logic [ROTATIONS-1:0] mask;
    logic [2:0]           code;
    for (int rotation = 0; rotation < ROTATIONS; rotation++) begin
      code           = booth_digit(factor(rotation, operand), digit);
      mask[rotation] = code[field];
    end
    return mask;
  endfunction

  // Sum of the +1 terms of the negative digits of two multiplications
  function automatic logic [ROTATIONS-1:0] negation_mask(input int second_operand,
                                                         input logic [3:0] position);
    logic [ROTATIONS-1:0] mask;
    logic [2*DIGITS-1:0]  total;
    logic [2:0]           first_code;
    logic [2:0]           second_code;
    for (int rotation = 0; rotation < ROTATIONS; rotation++) begin
      total = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        first_code  = booth_digit(factor(rotation, REAL_FACTOR), digit);
        second_code = booth_digit(factor(rotation, second_operand), digit);
        total       = total + ((2*DIGITS)'(first_code) >> 2 << (2 * digit))
                            + ((2*DIGITS)'(second_code) >> 2 << (2 * digit));
      end
      mask[rotation] = total[position];
    end
    return mask;
  endfunction

  // Sign-extension constant of the Booth rows of two multiplications
  function automatic logic [ACCUMULATOR_W-1:0] booth_constant();
    logic [ACCUMULATOR_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (ACCUMULATOR_W'(2) << (ROW_W - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [ACCUMULATOR_W-1:0] BOOTH_CONSTANT = booth_constant();

  // ==========================================================================
  // Cycle taps
  // ==========================================================================
  logic [LATENCY:1] tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else begin
      tap <= {tap[LATENCY-1:1], sums_valid_in};
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================
  // The register drives the complement of what it holds, which is the QN
  // output of the library flops, so a hop needs no inverter. Columns at odd
  // positions from the centre therefore receive complemented lag sums.
  logic                             sums_clk;
  logic [2*NUM_LAGS-1:0][LAG_W-1:0] sums_held;
  logic [2*NUM_LAGS-1:0][LAG_W-1:0] sums;

  clock_gate sums_gate (
    .clk       (clk),
    .enable    (sums_valid_in),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums_held <= sums_in;
  end

  assign sums_out = ~sums_held;
  assign sums     = COMPLEMENTED ? ~sums_held : sums_held;

  assign sums_valid_out = tap[1];

  // ==========================================================================
  // Lag sum select
  // ==========================================================================
  logic [NUM_LAGS-1:0] lag_select;
  logic [LAG_W-1:0]    operand_real;
  logic [LAG_W-1:0]    operand_imag;

  for (genvar lag = 0; lag < NUM_LAGS; lag++) begin : select_lag
    assign lag_select[lag] = tap[FIRST_SELECT+lag] | tap[FIRST_SELECT+lag+3] | tap[FIRST_SELECT+lag+6];
  end

  always_ff @(posedge clk) begin
    operand_real <= ({LAG_W{lag_select[0]}} & sums[0])
                  | ({LAG_W{lag_select[1]}} & sums[2])
                  | ({LAG_W{lag_select[2]}} & sums[4]);
    operand_imag <= ({LAG_W{lag_select[0]}} & sums[1])
                  | ({LAG_W{lag_select[1]}} & sums[3])
                  | ({LAG_W{lag_select[2]}} & sums[5]);
  end

  // ==========================================================================
  // Rotation rows
  // ==========================================================================
  // real = Sr wr + Si wi and imag = Si wr + Sr (-wi), each as 12 Booth rows
  // and one row holding the sign-extension constant and the +1 terms.
  function automatic logic [ACCUMULATOR_W-1:0] booth_row(input logic [LAG_W-1:0] multiplicand,
                                                         input logic [2:0] code,
                                                         input int digit);
    logic [ROW_W-1:0] selected;
    logic [ROW_W-1:0] flipped;
    selected = ({ROW_W{code[0]}} & {multiplicand[LAG_W-1], multiplicand})
             | ({ROW_W{code[1]}} & {multiplicand, 1'b0});
    flipped  = selected ^ {ROW_W{code[2]}};
    return ACCUMULATOR_W'({~flipped[ROW_W-1], flipped[ROW_W-2:0]}) << (2 * digit);
  endfunction

  logic [ROTATIONS-1:0]                         rotation_phase;
  logic [2:0][DIGITS-1:0][2:0]                  digit_code;
  logic [1:0][2*DIGITS-1:0]                     negation_total;
  logic [ROTATION_ROWS-1:0][ACCUMULATOR_W-1:0]  real_rows;
  logic [ROTATION_ROWS-1:0][ACCUMULATOR_W-1:0]  imag_rows;
  logic [ACCUMULATOR_W-1:0]                     real_sum;
  logic [ACCUMULATOR_W-1:0]                     real_carry;
  logic [ACCUMULATOR_W-1:0]                     imag_sum;
  logic [ACCUMULATOR_W-1:0]                     imag_carry;

  assign rotation_phase = tap[FIRST_ROWS+ROTATIONS-1:FIRST_ROWS];

  for (genvar operand = 0; operand < 3; operand++) begin : operand_digits
    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_controls
      for (genvar field = 0; field < 3; field++) begin : field_control
        localparam logic [ROTATIONS-1:0] MASK = digit_mask(operand, digit, 2'(field));
        assign digit_code[operand][digit][field] = |(rotation_phase & MASK);
      end
    end
  end

  for (genvar position = 0; position < 2 * DIGITS; position++) begin : negation_bits
    localparam logic [ROTATIONS-1:0] REAL_MASK = negation_mask(IMAG_FACTOR, 4'(position));
    localparam logic [ROTATIONS-1:0] IMAG_MASK = negation_mask(NEGATED_IMAG, 4'(position));
    assign negation_total[0][position] = |(rotation_phase & REAL_MASK);
    assign negation_total[1][position] = |(rotation_phase & IMAG_MASK);
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_rows
    assign real_rows[2*digit]   = booth_row(operand_real, digit_code[REAL_FACTOR][digit], digit);
    assign real_rows[2*digit+1] = booth_row(operand_imag, digit_code[IMAG_FACTOR][digit], digit);
    assign imag_rows[2*digit]   = booth_row(operand_imag, digit_code[REAL_FACTOR][digit], digit);
    assign imag_rows[2*digit+1] = booth_row(operand_real, digit_code[NEGATED_IMAG][digit], digit);
  end

  assign real_rows[2*DIGITS] = BOOTH_CONSTANT | ACCUMULATOR_W'(negation_total[0]);
  assign imag_rows[2*DIGITS] = BOOTH_CONSTANT | ACCUMULATOR_W'(negation_total[1]);

  logic [TREES-1:0][SQUARE_ROWS-1:0][TREE_W-1:0] tree_rows;
  logic [TREES-1:0][TREE_W-1:0]                  tree_sum;
  logic [TREES-1:0][TREE_W-1:0]                  tree_carry;

  for (genvar row = 0; row < ROTATION_ROWS; row++) begin : rotation_inputs
    assign tree_rows[0][row] = TREE_W'(real_rows[row]);
    assign tree_rows[1][row] = TREE_W'(imag_rows[row]);
  end

  assign real_sum   = tree_sum[0][ACCUMULATOR_W-1:0];
  assign real_carry = tree_carry[0][ACCUMULATOR_W-1:0];
  assign imag_sum   = tree_sum[1][ACCUMULATOR_W-1:0];
  assign imag_carry = tree_carry[1][ACCUMULATOR_W-1:0];

  logic [ACCUMULATOR_W-1:0] real_sum_q;
  logic [ACCUMULATOR_W-1:0] real_carry_q;
  logic [ACCUMULATOR_W-1:0] imag_sum_q;
  logic [ACCUMULATOR_W-1:0] imag_carry_q;

  always_ff @(posedge clk) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // ==========================================================================
  // Sum over lags
  // ==========================================================================
  logic                     first_lag;
  logic [ACCUMULATOR_W-1:0] combined_real;
  logic [ACCUMULATOR_W-1:0] combined_imag;

  assign first_lag = tap[FIRST_ROWS+1] | tap[FIRST_ROWS+4] | tap[FIRST_ROWS+7];

  always_ff @(posedge clk) begin
    combined_real <= (first_lag ? '0 : combined_real) + real_sum_q + real_carry_q;
    combined_imag <= (first_lag ? '0 : combined_imag) + imag_sum_q + imag_carry_q;
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================
  // C = combined >>> 10. The squarer takes the ones' complement Y of C and
  // its sign s, and adds s (2Y + 1) to Y^2, so no negation is needed.
  logic                      square_load;
  logic [COMBINED_W-1:0]     bin_real;
  logic [COMBINED_W-1:0]     bin_imag;
  logic [COMBINED_W-1:0]     held_imag;
  logic [COMBINED_W-1:0]     square_operand;
  logic                      held_clk;

  assign square_load = tap[FIRST_SQUARE] | tap[FIRST_SQUARE+3] | tap[FIRST_SQUARE+6];
  assign bin_real    = combined_real[ACCUMULATOR_W-1:10];
  assign bin_imag    = combined_imag[ACCUMULATOR_W-1:10];

  clock_gate held_gate (
    .clk       (clk),
    .enable    (square_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_imag <= {bin_imag[COMBINED_W-1],
                  bin_imag[ABSOLUTE_W-1:0] ^ {ABSOLUTE_W{bin_imag[COMBINED_W-1]}}};
  end

  always_ff @(posedge clk) begin
    if (square_load) begin
      square_operand <= {bin_real[COMBINED_W-1],
                         bin_real[ABSOLUTE_W-1:0] ^ {ABSOLUTE_W{bin_real[COMBINED_W-1]}}};
    end else begin
      square_operand <= held_imag;
    end
  end

  // Rows i and i + 13 of the squarer do not overlap, so each row holds two
  function automatic logic [MAGNITUDE_W-1:0] square_row(input logic [ABSOLUTE_W-1:0] value,
                                                        input int position);
    logic [MAGNITUDE_W-1:0] row;
    row = '0;
    if (position < ABSOLUTE_W) begin
      row[2*position] = value[position];
      for (int other = position + 1; other < ABSOLUTE_W; other++) begin
        row[position+other+1] = value[position] & value[other];
      end
    end
    return row;
  endfunction

  logic [ABSOLUTE_W-1:0]                   square_value;
  logic                                        square_sign;
  logic [SQUARE_ROWS-1:0][MAGNITUDE_W-1:0]     square_rows;
  logic [MAGNITUDE_W-1:0]                      square_sum;
  logic [MAGNITUDE_W-1:0]                      square_carry;

  assign square_sign  = square_operand[COMBINED_W-1];
  assign square_value = square_operand[ABSOLUTE_W-1:0];

  for (genvar pair = 0; pair < SQUARE_PAIRS; pair++) begin : square_pairs
    assign square_rows[pair] = square_row(square_value, pair)
                             | square_row(square_value, pair + SQUARE_PAIRS);
  end

  assign square_rows[SQUARE_PAIRS] =
    MAGNITUDE_W'({square_value & {ABSOLUTE_W{square_sign}}, square_sign});

  assign tree_rows[SQUARE_TREE] = square_rows;
  assign square_sum             = tree_sum[SQUARE_TREE];
  assign square_carry           = tree_carry[SQUARE_TREE];

  logic [MAGNITUDE_W-1:0] square_sum_q;
  logic [MAGNITUDE_W-1:0] square_carry_q;
  logic                   second_square;
  logic [MAGNITUDE_W-1:0] magnitude;

  always_ff @(posedge clk) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
  end

  assign second_square = tap[FIRST_SQUARE+3] | tap[FIRST_SQUARE+6] | tap[FIRST_SQUARE+9];

  always_ff @(posedge clk) begin
    magnitude <= (second_square ? magnitude : '0) + square_sum_q + square_carry_q;
  end

  // ==========================================================================
  // Carry-save trees
  // ==========================================================================
  // Each level adds its rows three at a time from the top, so rows of equal
  // weight are listed next to each other. The trees stay inside this module
  // because synthesis drops the adders on the many constant-zero bits of the
  // Booth and squarer rows only when it sees where the rows come from. The
  // rotation trees use the low ACCUMULATOR_W bits, and the adders above
  // them are removed as unloaded.
  function automatic int rows_after(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    for (int step = 0; step < rows; step++) begin
      if (rows_after(rows, step) > 2) begin
        levels = step + 1;
      end
    end
    return levels;
  endfunction

  for (genvar tree = 0; tree < TREES; tree++) begin : trees
    localparam int ROWS   = (tree == SQUARE_TREE) ? SQUARE_ROWS : ROTATION_ROWS;
    localparam int LEVELS = level_count(ROWS);

    for (genvar level = 0; level <= LEVELS; level++) begin : stage
      localparam int COUNT = rows_after(ROWS, level);

      logic [COUNT-1:0][TREE_W-1:0] row;

      if (level == 0) begin : inputs
        assign row = tree_rows[tree][COUNT-1:0];
      end else begin : compress
        localparam int PREVIOUS = rows_after(ROWS, level - 1);
        localparam int GROUPS   = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [TREE_W-1:0] a;
          logic [TREE_W-1:0] b;
          logic [TREE_W-1:0] c;
          logic [TREE_W-2:0] majority;

          assign a        = stage[level-1].row[3*group];
          assign b        = stage[level-1].row[3*group+1];
          assign c        = stage[level-1].row[3*group+2];
          assign majority = (a[TREE_W-2:0] & b[TREE_W-2:0])
                          | (a[TREE_W-2:0] & c[TREE_W-2:0])
                          | (b[TREE_W-2:0] & c[TREE_W-2:0]);

          assign row[2*group]   = a ^ b ^ c;
          assign row[2*group+1] = {majority, 1'b0};
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
          assign row[2*GROUPS+rest] = stage[level-1].row[3*GROUPS+rest];
        end
      end
    end

    assign tree_sum[tree]   = stage[LEVELS].row[0];
    assign tree_carry[tree] = stage[LEVELS].row[1];
  end

  // ==========================================================================
  // Best of three bins
  // ==========================================================================
  // Bins are ranked in increasing order and a later bin replaces the best
  // only when strictly larger, which gives ties to the lowest bin.
  logic                   rank_later;
  logic                   best_enable;
  logic                   best_clk;
  logic [MAGNITUDE_W-1:0] best_magnitude;
  logic [1:0]             best_index;

  assign rank_later  = tap[FIRST_RANK+3] | tap[FIRST_RANK+6];
  assign best_enable = tap[FIRST_RANK] | (rank_later & (magnitude > best_magnitude));

  clock_gate best_gate (
    .clk       (clk),
    .enable    (best_enable),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_magnitude <= magnitude;
    best_index     <= {tap[FIRST_RANK+6], tap[FIRST_RANK+3]};
  end

  // ==========================================================================
  // Max chain
  // ==========================================================================
  // The inner neighbour holds the lower bins, so it keeps a tie.
  logic chain_clk;
  logic local_wins;

  assign local_wins = best_magnitude > best_magnitude_in;

  clock_gate chain_gate (
    .clk       (clk),
    .enable    (tap[CHAIN_COMPARE]),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (local_wins) begin
      best_magnitude_out <= best_magnitude;
      best_bin_out       <= BIN_W'(FIRST_BIN) + BIN_W'(best_index);
    end else begin
      best_magnitude_out <= best_magnitude_in;
      best_bin_out       <= best_bin_in;
    end
  end

  assign best_valid_out = tap[LATENCY];

endmodule
