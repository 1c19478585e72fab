// ============================================================================
// lane_receiver.sv - marker detection and elastic buffer for one lane
// ============================================================================

module lane_receiver
  import ashtabula_pkg::*;
(
  input  logic                  lane_clk,
  input  logic                  lane_rst_n,
  input  logic [31:0]           lane_data,
  input  logic                  lane_ctrl,
  input  logic                  scan_en,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  search,
  input  logic                  read,
  output logic [32:0]           read_word,
  output logic                  not_empty,
  output logic                  full,
  output logic                  nearly_full,
  output logic                  stopped,
  output logic                  lane_in_reset
);

  localparam int DEPTH     = 16;
  localparam int NEARLY    = 14;
  localparam int POINTER_W = FIFO_PTR_W;
  localparam int ADDRESS_W = POINTER_W - 1;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // ==========================================================================
  // Lane clock domain
  // ==========================================================================

  // Lane reset
  logic       lane_rst_sync_n;
  logic       lane_port_enable;
  logic [0:0] lane_unit_rst_n;

  reset_sync lane_reset_sync (
    .clk         (lane_clk),
    .rst_async_n (lane_rst_n),
    .rst_sync_n  (lane_rst_sync_n)
  );

  reset_fanout #(
    .COPIES (1)
  ) lane_reset_fanout (
    .clk         (lane_clk),
    .rst_sync_n  (lane_rst_sync_n),
    .port_enable (lane_port_enable),
    .unit_rst_n  (lane_unit_rst_n)
  );

  // Core levels seen by the lane
  logic     search_lane;
  pointer_t read_gray;
  pointer_t read_gray_lane;

  sync_2ff #(
    .WIDTH (1)
  ) search_sync (
    .clk (lane_clk),
    .d   (search),
    .q   (search_lane)
  );

  sync_2ff #(
    .WIDTH (POINTER_W)
  ) read_pointer_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  // Marker compare on the port word
  // The compare works on the word before its capturing edge, so the first
  // word after the marker is written at its own edge.
  logic marker_seen;

  assign marker_seen = lane_ctrl && (lane_data == MARKER_CODE);

  // Write pointer and search handshake
  logic     receiving;
  logic     stopped_lane;
  logic     write_full;
  logic     write_enable;
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t write_next;

  assign write_full   = (write_gray == {~read_gray_lane[POINTER_W-1:POINTER_W-2], read_gray_lane[POINTER_W-3:0]});
  assign write_enable = receiving && lane_port_enable && !search_lane && !write_full;
  assign write_next   = write_binary + 1'b1;

  // Stopped rises one lane cycle after the pointer was cleared, so the core
  // never sees stopped ahead of the cleared pointer through the synchronizers.
  always_ff @(posedge lane_clk) begin
    if (!lane_unit_rst_n[0]) begin
      receiving    <= 1'b0;
      stopped_lane <= 1'b0;
      write_binary <= '0;
      write_gray   <= '0;
    end else if (search_lane) begin
      receiving    <= 1'b0;
      stopped_lane <= !receiving && (write_binary == '0);
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      stopped_lane <= 1'b0;
      if (!receiving && !stopped_lane && lane_port_enable && marker_seen) begin
        receiving <= 1'b1;
      end
      if (write_enable) begin
        write_binary <= write_next;
        write_gray   <= binary_to_gray(write_next);
      end
    end
  end

  // Buffer entries
  // Each entry has its own clock gate in place of a load enable on its 33
  // flops.
  logic [32:0] buffer [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry_word;

    clock_gate entry_clock_gate (
      .clk       (lane_clk),
      .enable    (write_enable && (write_binary[ADDRESS_W-1:0] == ADDRESS_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {lane_ctrl, lane_data};
    end

    assign buffer[entry] = entry_word;
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Lane levels seen by the core
  // The lane reset status is taken from the reset synchronizer itself, so the
  // core learns of a lane reset within three core cycles even when the lane
  // clock has stopped. The writes can still stop up to three core cycles
  // earlier, which lane_align allows for.
  pointer_t write_gray_core;
  logic     lane_active_core;

  sync_2ff #(
    .WIDTH (POINTER_W)
  ) write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_2ff #(
    .WIDTH (1)
  ) stopped_sync (
    .clk (core_clk),
    .d   (stopped_lane),
    .q   (stopped)
  );

  sync_2ff #(
    .WIDTH (1)
  ) lane_reset_status_sync (
    .clk (core_clk),
    .d   (lane_rst_sync_n),
    .q   (lane_active_core)
  );

  assign lane_in_reset = !lane_active_core;

  // Read pointer
  pointer_t read_binary;
  pointer_t read_next;

  assign read_next = read_binary + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || search) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_next;
      read_gray   <= binary_to_gray(read_next);
    end
  end

  // Buffer state seen by the core
  // Both are compared on the Gray codes, next to the synchronizer, because the
  // release decision takes them straight from its second flop. Full is level
  // 16, which has the two upper Gray bits inverted and the rest equal; a level
  // above 16 needs an underflow or a lane reset, and both end the alignment
  // first.
  assign not_empty = (write_gray_core != read_gray);
  assign full      = (write_gray_core == {~read_gray[POINTER_W-1:POINTER_W-2], read_gray[POINTER_W-3:0]});

  // Level while aligned
  // While the core reads once per word period, the lane's copy of the read
  // pointer is up to two reads behind the core's, so a lane whose buffer is
  // full stops writing at a level of 14 or 15 as the core sees it and never
  // reaches 16 there. nearly_full is a level of 14 or more, one cycle later,
  // and lane_align judges it while aligned, where a lane holds at most eight
  // words. A level above 16 needs an underflow, which ends the alignment too.
  pointer_t write_binary_core;
  pointer_t level;

  always_comb begin
    write_binary_core[POINTER_W-1] = write_gray_core[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      write_binary_core[bit_index] = write_binary_core[bit_index+1] ^ write_gray_core[bit_index];
    end
  end

  assign level = write_binary_core - read_binary;

  always_ff @(posedge core_clk) begin
    nearly_full <= (level >= pointer_t'(NEARLY));
  end

  // Aligned sample register
  // The lockstep read loads the word at the read pointer here, beside the
  // buffer, so that the read multiplexer stays local.
  always_ff @(posedge core_clk) begin
    if (read) begin
      read_word <= buffer[read_binary[ADDRESS_W-1:0]];
    end
  end

endmodule
