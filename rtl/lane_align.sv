// ============================================================================
// lane_align.sv - release register, lockstep read and slot sequencing
// ============================================================================

module lane_align
  import ashtabula_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    frame_pulse,
  input  logic [NUM_LANES-1:0]                    lane_not_empty,
  input  logic [NUM_LANES-1:0]                    lane_full,
  input  logic [NUM_LANES-1:0]                    lane_nearly_full,
  input  logic [NUM_LANES-1:0]                    lane_stopped,
  input  logic [NUM_LANES-1:0]                    lane_in_reset,
  input  logic [NUM_LANES-1:0][32:0]              lane_word,
  output logic                                    search,
  output logic                                    lane_read,
  output logic                                    release_pulse,
  output logic                                    aligned,
  output logic                                    align_error_event,
  output logic                                    buffer_error_event,
  output logic                                    smp_valid,
  output logic [31:0]                             smp_data,
  output logic                                    smp_ctrl,
  output logic [BEAM_W-1:0]                       smp_beam,
  output logic [INDEX_W-1:0]                      smp_index,
  output logic                                    window_latch,
  output logic [INDEX_W-1:0]                      window_base
);

  localparam int SLOT_W  = $clog2(SLOT_CYCLES);
  localparam int LANE_W  = $clog2(NUM_LANES);
  localparam int COUNT_W = INDEX_W + LANE_W;

  localparam int ERROR_HOLD   = 4;
  localparam int ISSUE_CYCLE  = 3;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    ARMED   = 2'd1,
    ALIGNED = 2'd2
  } align_state_t;

  // ==========================================================================
  // Lane status
  // ==========================================================================
  logic all_stopped;
  logic any_in_reset;
  logic any_empty;
  logic any_full;
  logic any_nearly_full;

  assign all_stopped  = &lane_stopped;
  assign any_in_reset = |lane_in_reset;
  assign any_empty    = !(&lane_not_empty);
  assign any_full     = |lane_full;
  assign any_nearly_full = |lane_nearly_full;

  // ==========================================================================
  // Frame pulse and state
  // ==========================================================================
  align_state_t state;
  align_state_t state_next;
  logic         frame_registered;
  logic         release_ready;
  logic         read_due;
  logic         underflow;
  logic         align_error_next;
  logic         buffer_error_next;
  logic [SLOT_W-1:0] slot_cycle;
  logic [LANE_W-1:0] slot;

  // The port is registered here first and nowhere else.
  always_ff @(posedge clk) begin
    frame_registered <= frame_pulse;
  end

  assign release_ready = !any_in_reset && !any_empty && !any_full;
  assign read_due      = (state == ALIGNED) && (slot == LANE_W'(NUM_LANES - 1)) && (slot_cycle == SLOT_W'(SLOT_CYCLES - 1));
  assign underflow     = lane_read && any_empty;

  always_comb begin
    state_next        = state;
    align_error_next  = 1'b0;
    buffer_error_next = 1'b0;
    case (state)
      SEARCH: begin
        align_error_next = frame_registered;
        if (all_stopped && !any_in_reset) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (frame_registered && release_ready) begin
          state_next = ALIGNED;
        end else if (frame_registered || any_in_reset || any_full) begin
          state_next = SEARCH;
        end
        align_error_next  = frame_registered && !release_ready;
        buffer_error_next = any_full;
      end
      ALIGNED: begin
        if (any_in_reset || any_full || any_nearly_full || underflow) begin
          state_next = SEARCH;
        end
        buffer_error_next = any_full || any_nearly_full || underflow;
      end
      default: begin
        state_next = SEARCH;
      end
    endcase
  end

  // Release and lockstep read
  // The release register fires one cycle after the registered pulse, and its
  // read is the first of the lockstep reads (word period 0).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= SEARCH;
      search             <= 1'b1;
      aligned            <= 1'b0;
      release_pulse      <= 1'b0;
      lane_read          <= 1'b0;
      window_latch       <= 1'b0;
      align_error_event  <= 1'b0;
    end else begin
      state              <= state_next;
      search             <= (state_next == SEARCH);
      aligned            <= (state_next == ALIGNED);
      release_pulse      <= (state == ARMED) && (state_next == ALIGNED);
      lane_read          <= ((state == ARMED) || read_due) && (state_next == ALIGNED);
      window_latch       <= frame_registered && (state_next == ALIGNED);
      align_error_event  <= align_error_next;
    end
  end

  // Buffer error report
  // A lane reset stops the lane's writes up to three core cycles before its
  // status crosses, so a buffer error is reported ERROR_HOLD cycles late and
  // dropped when a lane reset shows meanwhile.
  logic [ERROR_HOLD-1:0] error_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || any_in_reset) begin
      error_pending      <= '0;
      buffer_error_event <= 1'b0;
    end else begin
      error_pending      <= {error_pending[ERROR_HOLD-2:0], buffer_error_next};
      buffer_error_event <= error_pending[ERROR_HOLD-1];
    end
  end

  // ==========================================================================
  // Slot sequencing
  // ==========================================================================
  // The read cycle has slot 0 and slot_cycle 0. The aligned sample registers
  // in the receivers load at its end, and the words reach the centre
  // ISSUE_CYCLE cycles after the read. Lane N's word is issued in the cycle
  // with slot N and slot_cycle ISSUE_CYCLE.
  logic [COUNT_W-1:0] word_count;
  logic               issue_cycle;
  logic               issue;

  assign issue_cycle = (slot_cycle == SLOT_W'(ISSUE_CYCLE));
  assign issue       = (state == ALIGNED) && (state_next == ALIGNED) && issue_cycle;

  // The counters follow the registered state, which keeps the lane status
  // wires from the north edge off them; after a drop they run one cycle more.
  always_ff @(posedge clk) begin
    if (state != ALIGNED) begin
      slot_cycle <= '0;
      slot       <= '0;
    end else if (slot_cycle == SLOT_W'(SLOT_CYCLES - 1)) begin
      slot_cycle <= '0;
      slot       <= slot + 1'b1;
    end else begin
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != ALIGNED) begin
      word_count <= '0;
    end else if (lane_read) begin
      word_count <= word_count + 1'b1;
    end
  end

  // Carry to the centre
  // Each receiver holds its word for a whole word period. A carry register
  // takes it next to its receiver, and a gated register passes it on only in
  // its lane's issue slot, so the centre ORs four words and no slot select
  // travels out to the lanes and back within one cycle.
  logic [NUM_LANES-1:0][32:0] carry_word;
  logic [NUM_LANES-1:0][32:0] gated_word;
  logic [NUM_LANES-1:0]       lane_select;
  logic [32:0]                issue_word;

  always_ff @(posedge clk) begin
    carry_word <= lane_word;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_carry
    always_ff @(posedge clk) begin
      lane_select[lane] <= (slot == LANE_W'(lane)) && (slot_cycle == SLOT_W'(ISSUE_CYCLE - 2));
    end

    always_ff @(posedge clk) begin
      gated_word[lane] <= lane_select[lane] ? carry_word[lane] : 33'd0;
    end
  end

  always_comb begin
    issue_word = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      issue_word = issue_word | gated_word[lane];
    end
  end

  // Sample issue
  // A control word is issued as a zero sample with smp_ctrl set. The sample
  // fields load in every issue cycle and only smp_valid waits for the state,
  // which keeps the lane status off their load enable.
  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      smp_data <= issue_word[32] ? 32'd0 : issue_word[31:0];
      smp_ctrl <= issue_word[32];
    end
  end

  // Sample strobe, beam and index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= issue;
    end
  end

  // The word period's beam and index are taken at the read, which comes after
  // the last issue of the period before.
  always_ff @(posedge clk) begin
    if (lane_read) begin
      smp_beam[LANE_W-1:0] <= word_count[LANE_W-1:0];
      smp_index            <= word_count[COUNT_W-1:LANE_W];
    end
    if (issue_cycle) begin
      smp_beam[BEAM_W-1:LANE_W] <= slot;
    end
  end

  // ==========================================================================
  // Window base
  // ==========================================================================
  // The base is the sample index of the first read with word_count mod 4 = 0
  // that comes after the cycle of the registered pulse. A read in that cycle
  // itself does not count.
  logic [INDEX_W-1:0] period_index;
  logic               round_up;

  assign period_index = word_count[COUNT_W-1:LANE_W];
  assign round_up     = lane_read || (word_count[LANE_W-1:0] != '0);

  always_ff @(posedge clk) begin
    if (state == ARMED) begin
      window_base <= '0;
    end else if (frame_registered) begin
      window_base <= round_up ? period_index + 1'b1 : period_index;
    end
  end

endmodule
