// ============================================================================
// ashtabula.sv - PRACH detector slice top level
// ============================================================================

module ashtabula
  import ashtabula_pkg::*;
(
  // Core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Lanes
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [31:0] lane0_data,
  input  logic        lane0_ctrl,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [31:0] lane1_data,
  input  logic        lane1_ctrl,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [31:0] lane2_data,
  input  logic        lane2_ctrl,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [31:0] lane3_data,
  input  logic        lane3_ctrl,

  // Frame timing
  input  logic        frame_pulse,

  // Report
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // APB3
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched after placement, which drives scan_out and
  // reads scan_in.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Core and APB resets
  // ==========================================================================
  localparam int RESET_LANE        = 0;
  localparam int RESET_ALIGN       = NUM_LANES;
  localparam int RESET_PRECOMP     = NUM_LANES + 1;
  localparam int RESET_REPETITION  = NUM_LANES + 2;
  localparam int RESET_CORRELATOR  = NUM_LANES + 3;
  localparam int RESET_PEAK        = NUM_LANES + 4;
  localparam int RESET_QUEUE       = NUM_LANES + 5;
  localparam int RESET_REGISTERS   = NUM_LANES + 6;
  localparam int CORE_RESET_COPIES = NUM_LANES + 7;

  logic                         core_rst_sync_n;
  logic                         core_port_enable;
  logic [CORE_RESET_COPIES-1:0] core_unit_rst_n;
  logic                         apb_rst_sync_n;
  logic                         apb_port_enable;
  logic [0:0]                   apb_unit_rst_n;

  reset_sync core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  reset_fanout #(
    .COPIES (CORE_RESET_COPIES)
  ) core_reset_fanout (
    .clk         (core_clk),
    .rst_sync_n  (core_rst_sync_n),
    .port_enable (core_port_enable),
    .unit_rst_n  (core_unit_rst_n)
  );

  reset_sync apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .rst_sync_n  (apb_rst_sync_n)
  );

  reset_fanout #(
    .COPIES (1)
  ) apb_reset_fanout (
    .clk         (apb_clk),
    .rst_sync_n  (apb_rst_sync_n),
    .port_enable (apb_port_enable),
    .unit_rst_n  (apb_unit_rst_n)
  );

  // ==========================================================================
  // Lane receivers
  // ==========================================================================
  logic [NUM_LANES-1:0]                 lane_clk;
  logic [NUM_LANES-1:0]                 lane_rst_n;
  logic [NUM_LANES-1:0][31:0]           lane_data;
  logic [NUM_LANES-1:0]                 lane_ctrl;
  logic [NUM_LANES-1:0][32:0]           lane_word;
  logic [NUM_LANES-1:0]                 lane_not_empty;
  logic [NUM_LANES-1:0]                 lane_full;
  logic [NUM_LANES-1:0]                 lane_nearly_full;
  logic [NUM_LANES-1:0]                 lane_stopped;
  logic [NUM_LANES-1:0]                 lane_in_reset;
  logic                                 search;
  logic                                 lane_read;

  assign lane_clk   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_ctrl  = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    lane_receiver receiver (
      .lane_clk      (lane_clk[lane]),
      .lane_rst_n    (lane_rst_n[lane]),
      .lane_data     (lane_data[lane]),
      .lane_ctrl     (lane_ctrl[lane]),
      .scan_en       (scan_en),
      .core_clk      (core_clk),
      .core_rst_n    (core_unit_rst_n[RESET_LANE+lane]),
      .search        (search),
      .read          (lane_read),
      .read_word     (lane_word[lane]),
      .not_empty     (lane_not_empty[lane]),
      .full          (lane_full[lane]),
      .nearly_full   (lane_nearly_full[lane]),
      .stopped       (lane_stopped[lane]),
      .lane_in_reset (lane_in_reset[lane])
    );
  end

  // ==========================================================================
  // Lane alignment
  // ==========================================================================
  logic                release_pulse;
  logic                aligned;
  logic                align_error_event;
  logic                buffer_error_event;
  logic                smp_valid;
  logic [31:0]         smp_data;
  logic                smp_ctrl;
  logic [BEAM_W-1:0]   smp_beam;
  logic [INDEX_W-1:0]  smp_index;
  logic                window_latch;
  logic [INDEX_W-1:0]  window_base;

  lane_align alignment (
    .clk                (core_clk),
    .rst_n              (core_unit_rst_n[RESET_ALIGN]),
    .frame_pulse        (frame_pulse),
    .lane_not_empty     (lane_not_empty),
    .lane_full          (lane_full),
    .lane_nearly_full   (lane_nearly_full),
    .lane_stopped       (lane_stopped),
    .lane_in_reset      (lane_in_reset),
    .lane_word          (lane_word),
    .search             (search),
    .lane_read          (lane_read),
    .release_pulse      (release_pulse),
    .aligned            (aligned),
    .align_error_event  (align_error_event),
    .buffer_error_event (buffer_error_event),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .smp_ctrl           (smp_ctrl),
    .smp_beam           (smp_beam),
    .smp_index          (smp_index),
    .window_latch       (window_latch),
    .window_base        (window_base)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                   request_toggle;
  logic [9:0]             request_word;
  logic                   request_write;
  logic [31:0]            request_wdata;
  logic                   acknowledge_toggle;
  logic [31:0]            acknowledge_rdata;
  logic                   drop_event;
  logic [THRESHOLD_W-1:0] threshold;
  logic [DELAY_W-1:0]     window_start;
  logic [DELAY_W-1:0]     window_length;
  logic [3:0]             requant_shift;
  logic                   nco_write;
  logic [BEAM_W-1:0]      nco_beam;
  logic [31:0]            nco_wdata;
  logic [BEAM_W-1:0]      nco_read_beam;
  logic [31:0]            nco_rdata;

  apb_slave apb (
    .clk                (apb_clk),
    .rst_n              (apb_unit_rst_n[0]),
    .port_enable        (apb_port_enable),
    .paddr              (apb_paddr),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .core_port_enable   (core_port_enable),
    .request_toggle     (request_toggle),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata)
  );

  register_file registers (
    .clk                (core_clk),
    .rst_n              (core_unit_rst_n[RESET_REGISTERS]),
    .apb_port_enable    (apb_port_enable),
    .request_toggle     (request_toggle),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .aligned            (aligned),
    .align_error_event  (align_error_event),
    .buffer_error_event (buffer_error_event),
    .drop_event         (drop_event),
    .lane_in_reset      (lane_in_reset),
    .threshold          (threshold),
    .window_start       (window_start),
    .window_length      (window_length),
    .requant_shift      (requant_shift),
    .nco_write          (nco_write),
    .nco_beam           (nco_beam),
    .nco_wdata          (nco_wdata),
    .nco_read_beam      (nco_read_beam),
    .nco_rdata          (nco_rdata)
  );

  // ==========================================================================
  // Doppler pre-compensation
  // ==========================================================================
  logic                x_valid;
  logic [SAMPLE_W-1:0] x_i;
  logic [SAMPLE_W-1:0] x_q;
  logic [BEAM_W-1:0]   x_beam;
  logic [INDEX_W-1:0]  x_index;

  doppler_precomp precompensation (
    .clk           (core_clk),
    .rst_n         (core_unit_rst_n[RESET_PRECOMP]),
    .scan_en       (scan_en),
    .release_pulse (release_pulse),
    .aligned       (aligned),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ctrl      (smp_ctrl),
    .smp_beam      (smp_beam),
    .smp_index     (smp_index),
    .requant_shift (requant_shift),
    .nco_write     (nco_write),
    .nco_beam      (nco_beam),
    .nco_wdata     (nco_wdata),
    .nco_read_beam (nco_read_beam),
    .nco_rdata     (nco_rdata),
    .x_valid       (x_valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_beam        (x_beam),
    .x_index       (x_index)
  );

  // ==========================================================================
  // Repetition buffer
  // ==========================================================================
  logic                r_valid;
  logic [BEAM_W-1:0]   r_beam;
  logic [INDEX_W-1:0]  r_index;
  logic [15:0]         r_x0;
  logic [15:0]         r_x1;
  logic [15:0]         r_x2;
  logic [15:0]         r_x3;
  logic [15:0]         r_x4;

  repetition_buffer repetition (
    .clk           (core_clk),
    .rst_n         (core_unit_rst_n[RESET_REPETITION]),
    .scan_en       (scan_en),
    .release_pulse (release_pulse),
    .x_valid       (x_valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_beam        (x_beam),
    .x_index       (x_index),
    .r_valid       (r_valid),
    .r_beam        (r_beam),
    .r_index       (r_index),
    .r_x0          (r_x0),
    .r_x1          (r_x1),
    .r_x2          (r_x2),
    .r_x3          (r_x3),
    .r_x4          (r_x4)
  );

  // ==========================================================================
  // Lag correlator and combiner columns
  // ==========================================================================
  logic                p_valid;
  logic [BEAM_W-1:0]   p_beam;
  logic [INDEX_W-1:0]  p_index;
  logic                p_pass;
  logic [BIN_W-1:0]    p_bin;
  logic [RHO_W-1:0]    p_rho;
  logic [ENERGY_W-1:0] p_energy;

  lag_correlator correlator (
    .clk           (core_clk),
    .rst_n         (core_unit_rst_n[RESET_CORRELATOR]),
    .scan_en       (scan_en),
    .release_pulse (release_pulse),
    .r_valid       (r_valid),
    .r_beam        (r_beam),
    .r_index       (r_index),
    .r_x0          (r_x0),
    .r_x1          (r_x1),
    .r_x2          (r_x2),
    .r_x3          (r_x3),
    .r_x4          (r_x4),
    .threshold     (threshold),
    .p_valid       (p_valid),
    .p_beam        (p_beam),
    .p_index       (p_index),
    .p_pass        (p_pass),
    .p_bin         (p_bin),
    .p_rho         (p_rho),
    .p_energy      (p_energy)
  );

  // ==========================================================================
  // Peak tracker and report queue
  // ==========================================================================
  logic        report_valid;
  logic [63:0] report_word;

  peak_tracker peaks (
    .clk           (core_clk),
    .rst_n         (core_unit_rst_n[RESET_PEAK]),
    .scan_en       (scan_en),
    .release_pulse (release_pulse),
    .p_valid       (p_valid),
    .p_beam        (p_beam),
    .p_index       (p_index),
    .p_pass        (p_pass),
    .p_bin         (p_bin),
    .p_rho         (p_rho),
    .p_energy      (p_energy),
    .window_latch  (window_latch),
    .window_base   (window_base),
    .window_start  (window_start),
    .window_length (window_length),
    .report_valid  (report_valid),
    .report_word   (report_word)
  );

  report_queue reports (
    .clk          (core_clk),
    .rst_n        (core_unit_rst_n[RESET_QUEUE]),
    .port_enable  (core_port_enable),
    .scan_en      (scan_en),
    .report_valid (report_valid),
    .report_word  (report_word),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .drop_event   (drop_event)
  );

  // ==========================================================================
  // Spare cells
  // ==========================================================================
  for (genvar cluster = 0; cluster < SPARE_CLUSTERS; cluster++) begin : g_spare
    spare_cells spares (
      .clk (core_clk)
    );
  end

endmodule
