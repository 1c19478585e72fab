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

  // Control copies, one flop for every 12 to 13 gate loads
  localparam int HALF_W         = (ROW_W + 1) / 2;
  localparam int OPERAND_GROUPS = 2;
  localparam int SELECT_COPIES  = 4;
  localparam int CLEAR_GROUP_W  = 12;
  localparam int CLEAR_COPIES   = 2 * ((ACCUMULATOR_W + CLEAR_GROUP_W - 1) / CLEAR_GROUP_W);
  localparam int SQUARE_COPIES  = 2;
  localparam int KEEP_GROUP_W   = 13;
  localparam int KEEP_COPIES    = (MAGNITUDE_W + KEEP_GROUP_W - 1) / KEEP_GROUP_W;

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
  // Wide selects and enables are registered copies taken from tap_next,
  // so they equal their tap decode in every cycle but the one after a reset
  // edge, when no result is in flight.
  logic [LATENCY:1] tap;
  logic [LATENCY:1] tap_next;

  assign tap_next = {tap[LATENCY-1:1], sums_valid_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else begin
      tap <= tap_next;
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
  // Each tree reads its own copy of both operands. Select copy
  // 2 part + half serves one half of one operand.
  logic [NUM_LAGS-1:0]                          lag_select_next;
  logic [SELECT_COPIES-1:0][NUM_LAGS-1:0]       lag_select;
  logic [1:0][LAG_W-1:0]                        operand_next;
  logic [OPERAND_GROUPS-1:0][1:0][LAG_W-1:0]    operand_copy;
  logic [LAG_W-1:0]                             operand_real;
  logic [LAG_W-1:0]                             operand_imag;
  logic [LAG_W-1:0]                             swapped_real;
  logic [LAG_W-1:0]                             swapped_imag;

  for (genvar lag = 0; lag < NUM_LAGS; lag++) begin : select_lag
    assign lag_select_next[lag] = tap_next[FIRST_SELECT+lag]
                                | tap_next[FIRST_SELECT+lag+3]
                                | tap_next[FIRST_SELECT+lag+6];
  end

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : select_copies
    (* keep *)
    always_ff @(posedge clk) begin
      lag_select[copy] <= lag_select_next;
    end
  end

  for (genvar part = 0; part < 2; part++) begin : operand_parts
    for (genvar position = 0; position < LAG_W; position++) begin : operand_bits
      localparam int COPY = 2 * part + position / HALF_W;
      assign operand_next[part][position] =
          (lag_select[COPY][0] & sums[part][position])
        | (lag_select[COPY][1] & sums[part+2][position])
        | (lag_select[COPY][2] & sums[part+4][position]);
    end
  end

  for (genvar group = 0; group < OPERAND_GROUPS; group++) begin : operand_copies
    (* keep *)
    always_ff @(posedge clk) begin
      operand_copy[group] <= operand_next;
    end
  end

  assign operand_real = operand_copy[0][0];
  assign operand_imag = operand_copy[0][1];
  assign swapped_real = operand_copy[1][0];
  assign swapped_imag = operand_copy[1][1];

  // ==========================================================================
  // Rotation rows
  // ==========================================================================
  // real = Sr wr + Si wi and imag = Si wr + Sr (-wi), each as 12 Booth rows
  // and one row holding the sign-extension constant and the +1 terms.
  // The low and high halves of a row take separate copies of the digit code
  function automatic logic [ACCUMULATOR_W-1:0] booth_row(input logic [LAG_W-1:0] multiplicand,
                                                         input logic [1:0][2:0] code,
                                                         input int digit);
    logic [ROW_W-1:0] extended;
    logic [ROW_W-1:0] doubled;
    logic [ROW_W-1:0] flipped;
    logic [2:0]       half_code;
    extended = {multiplicand[LAG_W-1], multiplicand};
    doubled  = {multiplicand, 1'b0};
    for (int position = 0; position < ROW_W; position++) begin
      half_code         = code[position/HALF_W];
      flipped[position] = ((half_code[0] & extended[position]) | (half_code[1] & doubled[position]))
                        ^ half_code[2];
    end
    return ACCUMULATOR_W'({~flipped[ROW_W-1], flipped[ROW_W-2:0]}) << (2 * digit);
  endfunction

  // Real factor codes serve a row in both trees, so they have a copy per
  // row half and tree; the others have a copy per row half.
  localparam int CODE_COPIES = 4;

  logic [ROTATIONS-1:0]                         rotation_next;
  logic [DIGITS-1:0][CODE_COPIES-1:0][2:0]      real_code;
  logic [1:0][DIGITS-1:0][1:0][2:0]             cross_code;
  logic [1:0][2*DIGITS-1:0]                     negation_next;
  logic [1:0][2*DIGITS-1:0]                     negation_total;
  logic [ROTATION_ROWS-1:0][ACCUMULATOR_W-1:0]  real_rows;
  logic [ROTATION_ROWS-1:0][ACCUMULATOR_W-1:0]  imag_rows;
  logic [ACCUMULATOR_W-1:0]                     real_sum;
  logic [ACCUMULATOR_W-1:0]                     real_carry;
  logic [ACCUMULATOR_W-1:0]                     imag_sum;
  logic [ACCUMULATOR_W-1:0]                     imag_carry;

  assign rotation_next = tap_next[FIRST_ROWS+ROTATIONS-1:FIRST_ROWS];

  // A field no rotation uses is a constant zero, with no flop
  for (genvar factor_operand = 0; factor_operand < 3; factor_operand++) begin : operand_digits
    localparam int COPIES = (factor_operand == REAL_FACTOR) ? CODE_COPIES : 2;
    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_controls
      for (genvar field = 0; field < 3; field++) begin : field_control
        localparam logic [ROTATIONS-1:0] MASK = digit_mask(factor_operand, digit, 2'(field));

        logic [COPIES-1:0] code;

        if (MASK == '0) begin : unused
          assign code = '0;
        end else begin : registered
          logic code_next;

          assign code_next = |(rotation_next & MASK);

          for (genvar copy = 0; copy < COPIES; copy++) begin : copies
            (* keep *)
            always_ff @(posedge clk) begin
              code[copy] <= code_next;
            end
          end
        end

        for (genvar copy = 0; copy < COPIES; copy++) begin : outputs
          if (factor_operand == REAL_FACTOR) begin : real_factor
            assign real_code[digit][copy][field] = code[copy];
          end else begin : cross_factor
            assign cross_code[factor_operand-1][digit][copy][field] = code[copy];
          end
        end
      end
    end
  end

  for (genvar position = 0; position < 2 * DIGITS; position++) begin : negation_bits
    localparam logic [ROTATIONS-1:0] REAL_MASK = negation_mask(IMAG_FACTOR, 4'(position));
    localparam logic [ROTATIONS-1:0] IMAG_MASK = negation_mask(NEGATED_IMAG, 4'(position));
    assign negation_next[0][position] = |(rotation_next & REAL_MASK);
    assign negation_next[1][position] = |(rotation_next & IMAG_MASK);
  end

  always_ff @(posedge clk) begin
    negation_total <= negation_next;
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_rows
    assign real_rows[2*digit]   = booth_row(operand_real, real_code[digit][1:0], digit);
    assign real_rows[2*digit+1] = booth_row(operand_imag, cross_code[IMAG_FACTOR-1][digit], digit);
    assign imag_rows[2*digit]   = booth_row(swapped_imag, real_code[digit][3:2], digit);
    assign imag_rows[2*digit+1] = booth_row(swapped_real, cross_code[NEGATED_IMAG-1][digit], digit);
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
  logic                     first_lag_next;
  logic [CLEAR_COPIES-1:0]  first_lag;
  logic [ACCUMULATOR_W-1:0] kept_real;
  logic [ACCUMULATOR_W-1:0] kept_imag;
  logic [ACCUMULATOR_W-1:0] combined_real;
  logic [ACCUMULATOR_W-1:0] combined_imag;

  assign first_lag_next = tap_next[FIRST_ROWS+1] | tap_next[FIRST_ROWS+4] | tap_next[FIRST_ROWS+7];

  for (genvar copy = 0; copy < CLEAR_COPIES; copy++) begin : clear_copies
    (* keep *)
    always_ff @(posedge clk) begin
      first_lag[copy] <= first_lag_next;
    end
  end

  for (genvar position = 0; position < ACCUMULATOR_W; position++) begin : kept_bits
    assign kept_real[position] = ~first_lag[2*(position/CLEAR_GROUP_W)] & combined_real[position];
    assign kept_imag[position] = ~first_lag[2*(position/CLEAR_GROUP_W)+1] & combined_imag[position];
  end

  always_ff @(posedge clk) begin
    combined_real <= kept_real + real_sum_q + real_carry_q;
    combined_imag <= kept_imag + imag_sum_q + imag_carry_q;
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================
  // C = combined >>> 10. The squarer takes the ones' complement Y of C and
  // its sign s, and adds s (2Y + 1) to Y^2, so no negation is needed.
  // The squarer operand is held twice, and each partial product takes one
  // bit from either copy, which halves the load on every bit.
  logic                                      square_load;
  logic                                      square_load_next;
  logic [2*SQUARE_COPIES-1:0]                square_load_copy;
  logic [COMBINED_W-1:0]                     bin_real;
  logic [COMBINED_W-1:0]                     bin_imag;
  logic [COMBINED_W-1:0]                     folded_real;
  logic [COMBINED_W-1:0]                     held_imag;
  logic [SQUARE_COPIES-1:0][COMBINED_W-1:0]  square_next;
  logic [SQUARE_COPIES-1:0][COMBINED_W-1:0]  square_operand;
  logic                                      held_clk;

  assign square_load      = tap[FIRST_SQUARE] | tap[FIRST_SQUARE+3] | tap[FIRST_SQUARE+6];
  assign square_load_next = tap_next[FIRST_SQUARE] | tap_next[FIRST_SQUARE+3] | tap_next[FIRST_SQUARE+6];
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

  assign folded_real = {bin_real[COMBINED_W-1],
                        bin_real[ABSOLUTE_W-1:0] ^ {ABSOLUTE_W{bin_real[COMBINED_W-1]}}};

  for (genvar copy = 0; copy < SQUARE_COPIES; copy++) begin : square_operands
    for (genvar position = 0; position < COMBINED_W; position++) begin : operand_bits
      localparam int LOAD = 2 * copy + position / HALF_W;
      assign square_next[copy][position] = square_load_copy[LOAD] ? folded_real[position]
                                                                   : held_imag[position];
    end

    for (genvar half = 0; half < 2; half++) begin : load_copies
      (* keep *)
      always_ff @(posedge clk) begin
        square_load_copy[2*copy+half] <= square_load_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      square_operand[copy] <= square_next[copy];
    end
  end

  // Rows i and i + 13 of the squarer do not overlap, so each row holds two.
  // Product i j takes bit i from copy (j - i) mod 2 and bit j from the other.
  function automatic logic [MAGNITUDE_W-1:0] square_row(input logic [ABSOLUTE_W-1:0] first,
                                                        input logic [ABSOLUTE_W-1:0] second,
                                                        input int position);
    logic [MAGNITUDE_W-1:0] row;
    row = '0;
    if (position < ABSOLUTE_W) begin
      row[2*position] = (position % 2 == 0) ? first[position] : second[position];
      for (int other = position + 1; other < ABSOLUTE_W; other++) begin
        if ((other - position) % 2 == 0) begin
          row[position+other+1] = first[position] & second[other];
        end else begin
          row[position+other+1] = second[position] & first[other];
        end
      end
    end
    return row;
  endfunction

  logic [1:0][ABSOLUTE_W-1:0]                  square_value;
  logic [1:0]                                  square_sign;
  logic [ABSOLUTE_W-1:0]                       sign_row;
  logic [SQUARE_ROWS-1:0][MAGNITUDE_W-1:0]     square_rows;
  logic [MAGNITUDE_W-1:0]                      square_sum;
  logic [MAGNITUDE_W-1:0]                      square_carry;

  for (genvar copy = 0; copy < SQUARE_COPIES; copy++) begin : square_parts
    assign square_sign[copy]  = square_operand[copy][COMBINED_W-1];
    assign square_value[copy] = square_operand[copy][ABSOLUTE_W-1:0];
  end

  for (genvar position = 0; position < ABSOLUTE_W; position++) begin : sign_bits
    assign sign_row[position] = square_value[1-position/HALF_W][position] & square_sign[position/HALF_W];
  end

  for (genvar pair = 0; pair < SQUARE_PAIRS; pair++) begin : square_pairs
    assign square_rows[pair] = square_row(square_value[0], square_value[1], pair)
                             | square_row(square_value[0], square_value[1], pair + SQUARE_PAIRS);
  end

  assign square_rows[SQUARE_PAIRS] = MAGNITUDE_W'({sign_row, square_sign[0]});

  assign tree_rows[SQUARE_TREE] = square_rows;
  assign square_sum             = tree_sum[SQUARE_TREE];
  assign square_carry           = tree_carry[SQUARE_TREE];

  logic [MAGNITUDE_W-1:0]  square_sum_q;
  logic [MAGNITUDE_W-1:0]  square_carry_q;
  logic                    second_square_next;
  logic [KEEP_COPIES-1:0]  second_square;
  logic [MAGNITUDE_W-1:0]  kept_magnitude;
  logic [MAGNITUDE_W-1:0]  magnitude;

  always_ff @(posedge clk) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
  end

  assign second_square_next = tap_next[FIRST_SQUARE+3] | tap_next[FIRST_SQUARE+6] | tap_next[FIRST_SQUARE+9];

  for (genvar copy = 0; copy < KEEP_COPIES; copy++) begin : accumulate_copies
    (* keep *)
    always_ff @(posedge clk) begin
      second_square[copy] <= second_square_next;
    end
  end

  for (genvar position = 0; position < MAGNITUDE_W; position++) begin : kept_square_bits
    assign kept_magnitude[position] = second_square[position/KEEP_GROUP_W] & magnitude[position];
  end

  always_ff @(posedge clk) begin
    magnitude <= kept_magnitude + square_sum_q + square_carry_q;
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
