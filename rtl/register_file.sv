// ============================================================================
// register_file.sv - core-side registers and acknowledge of the crossing
// ============================================================================

module register_file
  import ashtabula_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_port_enable,
  input  logic                   request_toggle,
  input  logic [9:0]             request_word,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge_toggle,
  output logic [31:0]            acknowledge_rdata,
  input  logic                   aligned,
  input  logic                   align_error_event,
  input  logic                   buffer_error_event,
  input  logic                   drop_event,
  input  logic [NUM_LANES-1:0]   lane_in_reset,
  output logic [THRESHOLD_W-1:0] threshold,
  output logic [DELAY_W-1:0]     window_start,
  output logic [DELAY_W-1:0]     window_length,
  output logic [3:0]             requant_shift,
  output logic                   nco_write,
  output logic [BEAM_W-1:0]      nco_beam,
  output logic [31:0]            nco_wdata,
  output logic [BEAM_W-1:0]      nco_read_beam,
  input  logic [31:0]            nco_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CONFIG_WORD        = 10'h001;
  localparam logic [9:0] STATUS_WORD        = 10'h002;
  localparam logic [9:0] DROP_COUNT_WORD    = 10'h003;
  localparam logic [9:0] THRESHOLD_WORD     = 10'h004;
  localparam logic [9:0] WINDOW_START_WORD  = 10'h005;
  localparam logic [9:0] WINDOW_LENGTH_WORD = 10'h006;
  localparam logic [9:0] REQUANT_SHIFT_WORD = 10'h007;

  localparam int DROP_COUNT_W = 16;

  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(NUM_BINS), 4'd0, 4'(NUM_COLUMNS)};

  // ==========================================================================
  // APB status and request
  // ==========================================================================
  logic apb_ready;
  logic request_seen;

  sync_2ff #(
    .WIDTH (1)
  ) apb_status_sync (
    .clk (clk),
    .d   (apb_port_enable),
    .q   (apb_ready)
  );

  sync_2ff #(
    .WIDTH (1)
  ) request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Access pipeline
  // Capture the held request, decode and write, then return the read data
  // with the acknowledge toggle.
  logic        command_valid;
  logic        execute_valid;
  logic        new_request;
  logic [9:0]  command_word;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_nco;

  assign new_request = apb_ready && (request_seen != acknowledge_toggle) && !command_valid && !execute_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      command_valid <= new_request;
      execute_valid <= command_valid;
    end
  end

  // The NCO read beam is set at the capture, two edges ahead of the read
  // data, which allows for a registered NCO read port.
  always_ff @(posedge clk) begin
    if (new_request) begin
      command_word  <= request_word;
      command_write <= request_write;
      command_wdata <= request_wdata;
      nco_read_beam <= request_word[BEAM_W-1:0];
    end
  end

  assign command_nco = (command_word[9:4] == 6'h04);

  // Acknowledge toggle
  // While either side is in reset the toggle copies the synchronized request
  // instead of taking a fixed value. Both sides then agree at the release
  // without a round trip, and a request still pending is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || !apb_ready) begin
      acknowledge_toggle <= request_seen;
    end else if (execute_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic write_status;
  logic write_drop_count;
  logic write_threshold;
  logic write_window_start;
  logic write_window_length;
  logic write_requant_shift;

  assign write_status        = command_valid && command_write && (command_word == STATUS_WORD);
  assign write_drop_count    = command_valid && command_write && (command_word == DROP_COUNT_WORD);
  assign write_threshold     = command_valid && command_write && (command_word == THRESHOLD_WORD);
  assign write_window_start  = command_valid && command_write && (command_word == WINDOW_START_WORD);
  assign write_window_length = command_valid && command_write && (command_word == WINDOW_LENGTH_WORD);
  assign write_requant_shift = command_valid && command_write && (command_word == REQUANT_SHIFT_WORD);

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold     <= '0;
      window_start  <= '0;
      window_length <= '0;
      requant_shift <= '0;
    end else begin
      if (write_threshold) begin
        threshold <= command_wdata[THRESHOLD_W-1:0];
      end
      if (write_window_start) begin
        window_start <= command_wdata[DELAY_W-1:0];
      end
      if (write_window_length) begin
        window_length <= command_wdata[DELAY_W-1:0];
      end
      if (write_requant_shift) begin
        requant_shift <= command_wdata[3:0];
      end
    end
  end

  // Sticky flags
  // An event in the cycle of a clearing write keeps its flag set.
  logic align_error;
  logic buffer_error;
  logic report_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error    <= 1'b0;
      buffer_error   <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      align_error    <= (align_error && !(write_status && command_wdata[1])) || align_error_event;
      buffer_error   <= (buffer_error && !(write_status && command_wdata[2])) || buffer_error_event;
      report_dropped <= (report_dropped && !(write_status && command_wdata[3])) || drop_event;
    end
  end

  // Drop count
  // A drop in the cycle of a clearing write is counted after the clear.
  logic [DROP_COUNT_W-1:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_drop_count) begin
      drop_count <= DROP_COUNT_W'(drop_event);
    end else if (drop_event && (drop_count != '1)) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // NCO frequency words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_write <= 1'b0;
    end else begin
      nco_write <= command_valid && command_write && command_nco;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      nco_beam  <= command_word[BEAM_W-1:0];
      nco_wdata <= command_wdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] local_rdata;
  logic        read_nco;
  logic        read_returns;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      read_nco     <= command_nco;
      read_returns <= !command_write;
      case (command_word)
        ID_WORD:            local_rdata <= BLOCK_ID;
        CONFIG_WORD:        local_rdata <= CONFIG_VALUE;
        STATUS_WORD:        local_rdata <= {24'd0, lane_in_reset, report_dropped, buffer_error, align_error, aligned};
        DROP_COUNT_WORD:    local_rdata <= {16'd0, drop_count};
        THRESHOLD_WORD:     local_rdata <= {20'd0, threshold};
        WINDOW_START_WORD:  local_rdata <= {15'd0, window_start};
        WINDOW_LENGTH_WORD: local_rdata <= {15'd0, window_length};
        REQUANT_SHIFT_WORD: local_rdata <= {28'd0, requant_shift};
        default:            local_rdata <= 32'd0;
      endcase
    end
  end

  // The read data is held from the acknowledge until the next access ends,
  // so the APB side can take it after the acknowledge has crossed. It has no
  // reset: a core reset that follows the acknowledge leaves the word that the
  // APB side is about to take, and that side reads it only after an
  // acknowledge. A request dropped by the reset gets its acknowledge from the
  // reset's copy of the toggle at edge 3 after the assertion, two core edges
  // after port_enable falls, so the APB side sees the core not ready no later
  // and ends that access with PSLVERR.
  always_ff @(posedge clk) begin
    if (execute_valid) begin
      acknowledge_rdata <= !read_returns ? 32'd0 : read_nco ? nco_rdata : local_rdata;
    end
  end

endmodule
