// ============================================================================
// metric_divider.sv - restoring division of 4096 M by 3EF
// ============================================================================

module metric_divider
  import ashtabula_pkg::*;
#(
  parameter int DIVISOR_W = PRODUCT_W + 2,
  parameter int TAG_W     = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [1:0]             start_copy,
  input  logic [MAGNITUDE_W-1:0] magnitude,
  input  logic [DIVISOR_W-1:0]   divisor,
  input  logic [TAG_W-1:0]       tag_in,
  output logic                   done,
  output logic [RHO_W:0]         quotient,
  output logic                   remainder_zero,
  output logic [TAG_W-1:0]       tag_out
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Step 0 in the cycle after start compares M with the divisor, and its bit
  // is the top quotient bit, set when the quotient is 4096 or more. Steps 1
  // to 12 give the 12 bits of floor(4096 M / D) and leave 4096 M - q D as
  // the remainder. Results are held from cycle LATENCY until the next start.
  // The remainder is loaded with M / 2 and M[0] is shifted in by step 0, so
  // every step doubles the remainder the same way.
  localparam int STEPS       = RHO_W + 1;
  localparam int LATENCY     = STEPS + 1;
  localparam int COUNT_W     = $clog2(LATENCY + 1);
  localparam int REMAINDER_W = DIVISOR_W + 1;

  logic [COUNT_W-1:0] count;
  logic               stepping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_W'(1);
    end else if (count == COUNT_W'(LATENCY)) begin
      count <= '0;
    end else if (count != '0) begin
      count <= count + COUNT_W'(1);
    end
  end

  assign stepping = (count != '0) && (count <= COUNT_W'(STEPS));
  assign done     = (count == COUNT_W'(LATENCY));

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic                 load_clk;
  logic [DIVISOR_W-1:0] divisor_q;

  clock_gate load_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    divisor_q <= divisor;
    tag_out   <= tag_in;
  end

  // ==========================================================================
  // Restoring step
  // ==========================================================================
  logic                   step_clk;
  logic [REMAINDER_W-1:0] remainder;
  logic                   low_bit;
  logic [REMAINDER_W-1:0] shifted;
  logic [REMAINDER_W:0]   difference;
  logic                   fits;

  assign shifted    = {remainder[REMAINDER_W-2:0], low_bit};
  assign difference = {1'b0, shifted} - {2'b00, divisor_q};
  assign fits       = ~difference[REMAINDER_W];

  clock_gate step_gate (
    .clk       (clk),
    .enable    (start | stepping),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // start_copy holds registered copies of start, one per remainder half
  localparam int HALF_W = (REMAINDER_W + 1) / 2;

  logic [REMAINDER_W-1:0] loaded;
  logic [REMAINDER_W-1:0] remainder_next;

  assign loaded = REMAINDER_W'(magnitude[MAGNITUDE_W-1:1]);

  for (genvar position = 0; position < REMAINDER_W; position++) begin : remainder_bits
    assign remainder_next[position] = start_copy[position/HALF_W] ? loaded[position]
                                    : fits                        ? difference[position]
                                    :                               shifted[position];
  end

  always_ff @(posedge step_clk) begin
    remainder <= remainder_next;
  end

  always_ff @(posedge step_clk) begin
    low_bit  <= start & magnitude[0];
    quotient <= {quotient[RHO_W-1:0], fits};
  end

  assign remainder_zero = (remainder == '0);

endmodule
