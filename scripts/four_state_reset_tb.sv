// ============================================================================
// four_state_reset_tb.sv - unknown control outputs after minimum resets
// ============================================================================

`timescale 1ns/1ps

module four_state_reset_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam realtime CORE_HALF    = 0.452;
  localparam realtime LANE_HALF    = 16.272;
  localparam realtime APB_HALF     = 5.0;
  localparam realtime APB_DRIVE    = 2.0;
  localparam realtime LANE_DRIVE   = 5.0;
  localparam realtime ASSERT_AT    = 150.0;
  localparam realtime RUN_AFTER    = 3000.0;
  localparam int      APB_MAX_WAIT = 64;

  localparam logic [31:0] MARKER_WORD = 32'h4D41_524B;
  localparam logic [31:0] IDLE_WORD   = 32'h4944_4C45;

  // Minimum reset lengths in ns, from the specification's reset section
  realtime core_reset_ns;
  realtime apb_reset_ns;
  realtime lane_reset_ns;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  lane_clk = 4'b0;
  logic [3:0]  lane_rst_n = 4'hF;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_ctrl;
  logic        frame_pulse = 1'b0;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b1;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  ashtabula dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_ctrl  (lane_ctrl[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_ctrl  (lane_ctrl[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_ctrl  (lane_ctrl[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_ctrl  (lane_ctrl[3]),
    .frame_pulse (frame_pulse),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The six clocks start at unrelated phases and run from time zero, so every
  // register has taken a few unknown values before the resets
  initial begin
    #0.137;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #1.311;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(2.9 + 7.3 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int      failures = 0;
  int      samples = 0;
  realtime check_from = 1.0e9;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FOUR-STATE FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check_outputs();
    samples++;
    if ($isunknown(rpt_valid)) fail($sformatf("rpt_valid is %b", rpt_valid));
    if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
    if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail($sformatf("rpt_data is %h while rpt_valid is 1", rpt_data));
  endtask

  // Report transfers
  int reports = 0;

  always @(posedge core_clk) begin
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      reports++;
    end
  end

  // Sampled at both edges of the core and APB clocks once every domain has
  // reached its first edge of normal operation
  always @(core_clk or apb_clk) begin
    if ($realtime >= check_from) begin
      check_outputs();
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Idles until the marker time, then one marker and zero samples
  realtime    marker_after = 1.0e9;
  realtime    marker_capture [4];
  logic [3:0] marker_sent = 4'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
    initial begin
      lane_data[lane] = IDLE_WORD;
      lane_ctrl[lane] = 1'b1;
      forever begin
        @(posedge lane_clk[lane]);
        #(LANE_DRIVE);
        if (marker_sent[lane]) begin
          lane_data[lane] = '0;
          lane_ctrl[lane] = 1'b0;
        end else if ($realtime >= marker_after) begin
          lane_data[lane] = MARKER_WORD;
          lane_ctrl[lane] = 1'b1;
          marker_sent[lane] = 1'b1;
          marker_capture[lane] = $realtime - LANE_DRIVE + 2 * LANE_HALF;
        end
      end
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================
  logic [31:0] read_data;

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_MAX_WAIT) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        break;
      end
    end
    read_data = apb_prdata;
    if (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
      fail($sformatf("APB read of %h returned %h", address, apb_prdata));
    end
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  realtime core_release;
  realtime apb_release;
  realtime lane_release;
  realtime last_release;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns) ||
        !$value$plusargs("apb_reset_ns=%f", apb_reset_ns) ||
        !$value$plusargs("lane_reset_ns=%f", lane_reset_ns)) begin
      $display("FOUR-STATE FAIL: reset lengths not given");
      $finish;
    end
    $display("reset lengths: core %0.3f ns, apb %0.3f ns, lane %0.3f ns", core_reset_ns, apb_reset_ns, lane_reset_ns);

    // All six resets fall together, and each rises after its minimum length
    #(ASSERT_AT);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = 4'h0;
    core_release = ASSERT_AT + core_reset_ns;
    apb_release  = ASSERT_AT + apb_reset_ns;
    lane_release = ASSERT_AT + lane_reset_ns;
    fork
      begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_reset_ns);
        apb_rst_n = 1'b1;
      end
      begin
        #(lane_reset_ns);
        lane_rst_n = 4'hF;
      end
    join

    // Every domain reaches edge 5 after its release (one more for recovery)
    last_release = core_release;
    if (apb_release > last_release) last_release = apb_release;
    if (lane_release > last_release) last_release = lane_release;
    check_from = core_release + 6 * 2 * CORE_HALF;
    if (apb_release + 6 * 2 * APB_HALF > check_from) check_from = apb_release + 6 * 2 * APB_HALF;
    if (lane_release + 6 * 2 * LANE_HALF > check_from) check_from = lane_release + 6 * 2 * LANE_HALF;
    #(check_from - $realtime);
    check_outputs();

    // Markers twelve lane periods after the last release, then a frame pulse
    // inside the release window of the last lane. Meanwhile a short search
    // window is set, which gives one report per beam, and every register is
    // read back once: none may return unknown bits.
    marker_after = last_release + 12 * 2 * LANE_HALF;
    fork
      begin
        apb_access(12'h014, 1'b1, 32'd2);
        apb_access(12'h018, 1'b1, 32'd8);
        apb_access(12'h000, 1'b0, '0);
        apb_access(12'h004, 1'b0, '0);
        apb_access(12'h008, 1'b0, '0);
        apb_access(12'h00C, 1'b0, '0);
        for (int address = 12'h010; address <= 12'h01C; address += 4) begin
          apb_access(12'(address), 1'b0, '0);
        end
        for (int beam = 0; beam < 16; beam++) begin
          apb_access(12'h100 + 12'(4 * beam), 1'b0, '0);
        end
      end
      begin
        realtime last_capture;
        wait (marker_sent == 4'hF);
        last_capture = marker_capture[0];
        for (int lane = 1; lane < 4; lane++) begin
          if (marker_capture[lane] > last_capture) last_capture = marker_capture[lane];
        end
        #(last_capture + 50.0 - $realtime);
        @(posedge core_clk);
        #0.2;
        frame_pulse = 1'b1;
        @(posedge core_clk);
        #0.2;
        frame_pulse = 1'b0;
      end
    join

    #(RUN_AFTER);
    apb_access(12'h008, 1'b0, '0);
    $display("STATUS at the end: %h (bit 0 aligned, bit 1 alignment error)", read_data);

    $display("%0d reports transferred", reports);
    $display("checked the outputs at %0d clock edges from %0.3f ns to %0.3f ns", samples, check_from, $realtime);
    if (failures == 0 && samples > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
