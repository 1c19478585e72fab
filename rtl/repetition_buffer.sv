// ============================================================================
// repetition_buffer.sv - last four repetitions of every beam in SRAM
// ============================================================================

module repetition_buffer
  import ashtabula_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                release_pulse,
  input  logic                x_valid,
  input  logic [SAMPLE_W-1:0] x_i,
  input  logic [SAMPLE_W-1:0] x_q,
  input  logic [BEAM_W-1:0]   x_beam,
  input  logic [INDEX_W-1:0]  x_index,
  output logic                r_valid,
  output logic [BEAM_W-1:0]   r_beam,
  output logic [INDEX_W-1:0]  r_index,
  output logic [15:0]         r_x0,
  output logic [15:0]         r_x1,
  output logic [15:0]         r_x2,
  output logic [15:0]         r_x3,
  output logic [15:0]         r_x4
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Cycles after the beam-0 strobe of a sample period. Each group reads its
  // four macros before its first sample leaves and writes the gathered
  // word after its last sample has arrived. Group 0 arrives at cycles 0 to
  // 117 and group 1 at cycles 18 to 135.
  localparam int NUM_SLOTS      = 4;
  localparam int WORD_W         = 128;
  localparam int FIELD_W        = 16;
  localparam int IDLE_CYCLE     = PERIOD_CYCLES;
  localparam int READ_CYCLE_0   = 1;
  localparam int READ_CYCLE_1   = 19;
  localparam int WRITE_CYCLE_0  = 118;
  localparam int WRITE_CYCLE_1  = 136;
  localparam int COUNT_CYCLE    = WRITE_CYCLE_1;

  // The output strobe follows the input strobe by LATENCY cycles
  localparam int LATENCY        = 4;

  // ==========================================================================
  // Period position
  // ==========================================================================
  logic               period_start;
  logic [7:0]         period_cycle;
  logic [INDEX_W-1:0] period_index;
  logic [1:0]         period_slot;

  assign period_start = x_valid && x_beam == '0;
  assign period_slot  = period_index[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n || release_pulse) begin
      period_cycle <= 8'(IDLE_CYCLE);
    end else if (period_start) begin
      period_cycle <= 8'd1;
    end else if (period_cycle != 8'(IDLE_CYCLE)) begin
      period_cycle <= period_cycle + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      period_index <= x_index;
    end
  end

  // Repetitions completed since the release, up to four. Lag j is forced to
  // zero until j repetitions are complete, so memory from before the
  // release never leaves the unit.
  logic [2:0] repetition_count;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pulse) begin
      repetition_count <= '0;
    end else if (period_cycle == 8'(COUNT_CYCLE) && period_index[7:0] == 8'hFF
                 && repetition_count != 3'(NUM_SLOTS)) begin
      repetition_count <= repetition_count + 3'd1;
    end
  end

  // ==========================================================================
  // Input delay
  // ==========================================================================
  logic [LATENCY-1:1] stage_valid;
  logic [BEAM_W-1:0]  stage_beam   [1:LATENCY-1];
  logic [FIELD_W-1:0] stage_sample [1:LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], x_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beam[1]   <= x_beam;
    stage_sample[1] <= {x_i, x_q};
    for (int stage = 2; stage < LATENCY; stage++) begin
      stage_beam[stage]   <= stage_beam[stage - 1];
      stage_sample[stage] <= stage_sample[stage - 1];
    end
  end

  // ==========================================================================
  // Beam groups
  // ==========================================================================
  logic [WORD_W-1:0]  read_data  [NUM_GROUPS][NUM_SLOTS];
  logic [NUM_SLOTS:1] lag_valid  [NUM_GROUPS];
  logic [1:0]         read_slot  [NUM_GROUPS];
  logic [FIELD_W-1:0] lag_sample [NUM_GROUPS][1:NUM_SLOTS];

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : groups

    localparam int READ_CYCLE  = (group == 0) ? READ_CYCLE_0 : READ_CYCLE_1;
    localparam int WRITE_CYCLE = (group == 0) ? WRITE_CYCLE_0 : WRITE_CYCLE_1;

    logic              read_cycle;
    logic              write_cycle;
    logic              load_cycle;
    logic              arrive;
    logic              leave;
    logic              gather_clk;
    logic              read_clk;
    logic [WORD_W-1:0] gather;
    logic [WORD_W-1:0] read_register [NUM_SLOTS];

    assign read_cycle  = period_cycle == 8'(READ_CYCLE);
    assign write_cycle = period_cycle == 8'(WRITE_CYCLE);
    assign load_cycle  = period_cycle == 8'(READ_CYCLE + 1);
    assign arrive      = x_valid && x_beam[3] == 1'(group);
    assign leave       = stage_valid[LATENCY-1] && stage_beam[LATENCY-1][3] == 1'(group);

    // Gather in arrival order, so field p holds the p-th beam to arrive
    clock_gate gather_clock_gate (
      .clk       (clk),
      .enable    (arrive),
      .scan_en   (scan_en),
      .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather <= {x_i, x_q, gather[WORD_W-1:FIELD_W]};
    end

    // Macros
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : slots

      logic read_request;
      logic write_request;

      assign read_request  = read_cycle;
      assign write_request = write_cycle && period_slot == 2'(slot);

      sram_256x128 memory (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (read_request || write_request),
        .write      (write_request),
        .address    (period_index[7:0]),
        .write_data (gather),
        .read_data  (read_data[group][slot])
      );

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(read_request && write_request));
        end
      end

    end

    // Read registers, one per macro, shifted out one field per strobe
    clock_gate read_clock_gate (
      .clk       (clk),
      .enable    (load_cycle || leave),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (load_cycle) begin
          read_register[slot] <= read_data[group][slot];
        end else begin
          read_register[slot] <= {FIELD_W'(0), read_register[slot][WORD_W-1:FIELD_W]};
        end
      end
    end

    // The slot and the valid lags are taken with the load, before the count
    // can move on in this period.
    always_ff @(posedge clk) begin
      if (load_cycle) begin
        read_slot[group] <= period_slot;
        for (int lag = 1; lag <= NUM_SLOTS; lag++) begin
          lag_valid[group][lag] <= repetition_count >= 3'(lag);
        end
      end
    end

    // Lag j of this period sits in slot (s(n) - j) mod 4
    always_comb begin
      for (int lag = 1; lag <= NUM_SLOTS; lag++) begin
        if (lag_valid[group][lag]) begin
          lag_sample[group][lag] = read_register[2'(read_slot[group] - 2'(lag))][FIELD_W-1:0];
        end else begin
          lag_sample[group][lag] = '0;
        end
      end
    end

  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic output_group;

  assign output_group = stage_beam[LATENCY-1][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= stage_valid[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[LATENCY-1]) begin
      r_beam  <= stage_beam[LATENCY-1];
      r_index <= period_index;
      r_x0    <= stage_sample[LATENCY-1];
      r_x1    <= lag_sample[output_group][1];
      r_x2    <= lag_sample[output_group][2];
      r_x3    <= lag_sample[output_group][3];
      r_x4    <= lag_sample[output_group][4];
    end
  end

endmodule
