// ============================================================================
// peak_tracker.sv - per-beam peak over the search window and reports
// ============================================================================

module peak_tracker
  import ashtabula_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                release_pulse,
  input  logic                p_valid,
  input  logic [BEAM_W-1:0]   p_beam,
  input  logic [INDEX_W-1:0]  p_index,
  input  logic                p_pass,
  input  logic [BIN_W-1:0]    p_bin,
  input  logic [RHO_W-1:0]    p_rho,
  input  logic [ENERGY_W-1:0] p_energy,
  input  logic                window_latch,
  input  logic [INDEX_W-1:0]  window_base,
  input  logic [DELAY_W-1:0]  window_start,
  input  logic [DELAY_W-1:0]  window_length,
  output logic                report_valid,
  output logic [63:0]         report_word
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Stage 1 takes the offset into the window, stage 2 compares it with the
  // length and packs the energy, stage 3 updates the ring and writes the
  // report, which leaves LATENCY cycles after the input strobe.
  localparam int LATENCY    = 3;
  localparam int EXPONENT_W = 6;
  localparam int MANTISSA_W = 10;

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [INDEX_W-1:0] window_first;
  logic [DELAY_W-1:0] window_size;

  always_ff @(posedge clk) begin
    if (window_latch) begin
      window_first <= window_base + INDEX_W'(window_start);
      window_size  <= window_length;
    end
  end

  // ==========================================================================
  // Stage 1: offset
  // ==========================================================================
  // A hypothesis that meets a latch on its way through was judged against
  // the old window, which the latch discards, so it is marked stale.
  logic [LATENCY-1:1]  stage_valid;
  logic                stage1_stale;
  logic [BEAM_W-1:0]   stage1_beam;
  logic                stage1_pass;
  logic [BIN_W-1:0]    stage1_bin;
  logic [RHO_W-1:0]    stage1_rho;
  logic [ENERGY_W-1:0] stage1_energy;
  logic [INDEX_W-1:0]  stage1_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], p_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      stage1_stale  <= window_latch;
      stage1_beam   <= p_beam;
      stage1_pass   <= p_pass;
      stage1_bin    <= p_bin;
      stage1_rho    <= p_rho;
      stage1_energy <= p_energy;
      stage1_offset <= p_index - window_first;
    end
  end

  // ==========================================================================
  // Stage 2: window compare and energy format
  // ==========================================================================
  logic                  in_window;
  logic                  window_end;
  logic [EXPONENT_W-1:0] exponent;
  logic [MANTISSA_W-1:0] mantissa;

  assign in_window  = stage1_offset < INDEX_W'(window_size);
  assign window_end = window_size != '0 && stage1_offset == INDEX_W'(window_size - DELAY_W'(1));

  // E below 1024 is kept as it is, larger E keeps its top ten bits
  always_comb begin
    exponent = '0;
    for (int bit_index = MANTISSA_W; bit_index < ENERGY_W; bit_index++) begin
      if (stage1_energy[bit_index]) begin
        exponent = EXPONENT_W'(bit_index - MANTISSA_W + 1);
      end
    end
    mantissa = MANTISSA_W'(stage1_energy >> exponent);
  end

  logic                  stage2_stale;
  logic                  stage2_hit;
  logic                  stage2_end;
  logic [BEAM_W-1:0]     stage2_beam;
  logic [BIN_W-1:0]      stage2_bin;
  logic [RHO_W-1:0]      stage2_rho;
  logic [DELAY_W-1:0]    stage2_delay;
  logic [EXPONENT_W-1:0] stage2_exponent;
  logic [MANTISSA_W-1:0] stage2_mantissa;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      stage2_stale    <= stage1_stale || window_latch;
      stage2_hit      <= stage1_pass && in_window;
      stage2_end      <= window_end;
      stage2_beam     <= stage1_beam;
      stage2_bin      <= stage1_bin;
      stage2_rho      <= stage1_rho;
      stage2_delay    <= stage1_offset[DELAY_W-1:0];
      stage2_exponent <= exponent;
      stage2_mantissa <= mantissa;
    end
  end

  // ==========================================================================
  // Stage 3: peak ring
  // ==========================================================================
  typedef struct packed {
    logic                  open;
    logic                  detected;
    logic [BIN_W-1:0]      bin;
    logic [DELAY_W-1:0]    delay;
    logic [RHO_W-1:0]      rho;
    logic [EXPONENT_W-1:0] exponent;
    logic [MANTISSA_W-1:0] mantissa;
  } peak_t;

  peak_t      peak [NUM_BEAMS];
  peak_t      head;
  peak_t      merged;
  logic       update;
  logic       better;
  logic       report;
  logic       ring_clk;
  logic [4:0] fresh_count;
  logic       fresh_open;

  // A latch, a release or a reset does not clear the ring. For the next 16
  // strobes, one for each beam, the head reads as a cleared peak instead,
  // with its window open after a latch and closed otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n || window_latch || release_pulse) begin
      fresh_count <= '0;
    end else if (stage_valid[2] && fresh_count != 5'(NUM_BEAMS)) begin
      fresh_count <= fresh_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_open <= 1'b0;
    end else if (window_latch) begin
      fresh_open <= 1'b1;
    end else if (release_pulse) begin
      fresh_open <= 1'b0;
    end
  end

  always_comb begin
    if (fresh_count == 5'(NUM_BEAMS)) begin
      head = peak[0];
    end else begin
      head      = '0;
      head.open = fresh_open;
    end
  end

  assign update = stage_valid[2] && !stage2_stale && head.open;
  assign better = update && stage2_hit && (!head.detected || stage2_rho > head.rho);
  assign report = update && stage2_end;

  // A tie keeps the earlier hypothesis, so a plateau reports its first point
  always_comb begin
    merged = head;
    if (better) begin
      merged.detected = 1'b1;
      merged.bin      = stage2_bin;
      merged.delay    = stage2_delay;
      merged.rho      = stage2_rho;
      merged.exponent = stage2_exponent;
      merged.mantissa = stage2_mantissa;
    end
    if (report) begin
      merged.open = 1'b0;
    end
  end

  clock_gate ring_clock_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // Odd stages hold the complement. The library flops have only an
  // inverting output, so a plain shift would cost an inverter per bit.
  always_ff @(posedge ring_clk) begin
    for (int stage = 0; stage < NUM_BEAMS - 1; stage++) begin
      peak[stage] <= ~peak[stage + 1];
    end
    peak[NUM_BEAMS - 1] <= ~merged;
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report && !window_latch && !release_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      report_word <= {stage2_beam, merged.detected, merged.bin, merged.delay, merged.rho,
                      merged.exponent, merged.mantissa, 9'd0};
    end
  end

endmodule
