// ============================================================================
// ashtabula_tb.sv - self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module ashtabula_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [31:0] MARKER_WORD    = 32'h4D41_524B;
  localparam logic [31:0] IDLE_WORD      = 32'h4944_4C45;
  localparam logic [31:0] EXPECTED_ID    = 32'h4153_4854;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFIG    = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_DROPS     = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_START     = 12'h014;
  localparam logic [11:0] ADDR_LENGTH    = 12'h018;
  localparam logic [11:0] ADDR_SHIFT     = 12'h01C;
  localparam logic [11:0] ADDR_NCO       = 12'h100;

  localparam int STATUS_ALIGNED          = 0;
  localparam int STATUS_ALIGN_ERROR      = 1;
  localparam int STATUS_BUFFER_ERROR     = 2;
  localparam int STATUS_DROPPED          = 3;

  localparam int MAX_WORDS               = 65536;
  localparam int MAX_REPORTS             = 16384;
  localparam int MAX_REGS                = 256;
  localparam int MAX_PULSES              = 4096;

  // Drive delays after the launching edge, inside each port's input budget
  localparam longint CORE_DRIVE_PS       = 200;
  localparam longint APB_DRIVE_PS        = 2000;
  localparam longint APB_PERIOD_PS       = 10000;
  localparam int     APB_MAX_WAITS       = 64;

  // Release timing. The pulse driven after core edge c is registered at edge
  // c+1 (edge 0) and the aligned sample loads two edges later. The lane latency runs from word 0 at the last lane's port
  // (t_M plus the input delay) to that load.
  localparam int     SAMPLE_EDGE_AFTER_DRIVE = 3;
  localparam longint LATENCY_LIMIT_PS        = 70530;

  // The ports do not show the aligned sample, so the lane latency above rests
  // on the release edge. The first report of a window, in slot 0, leaves 74
  // cycles after its read cycle, and must therefore come exactly 77 cycles
  // after the pulse.
  localparam int     REPORT_AFTER_READ       = 74;
  localparam longint FRAME_TO_REPORT_CYCLES  = SAMPLE_EDGE_AFTER_DRIVE + REPORT_AFTER_READ;

  // Frame timing: edge 0 comes 69.3 ns after the earliest launch F0 of the
  // last lane's word 0, and its t_M lies anywhere in the word after F0.
  localparam longint FRAME_AIM_PS            = 69300;

  // Window of edge 0 after t_M: from 35.36 ns (34.35 ns in RTL simulation)
  // to d + 68.72 ns
  localparam longint WINDOW_EARLIEST_PS      = 35360;
  localparam longint WINDOW_LATEST_PS        = 68720;

  // Reset lengths and first accepting cycles
  localparam int     CORE_RESET_CYCLES       = 32;
  localparam int     APB_RESET_CYCLES        = 2;
  localparam int     LANE_RESET_CYCLES       = 2;
  localparam int     CORE_FIRST_EDGE         = 4;
  localparam int     APB_FIRST_EDGE          = 6;
  localparam int     LANE_FIRST_MARKER_EDGE  = 9;
  localparam int     MARKER_QUIET_PERIODS    = 12;
  localparam longint APB_AFTER_CORE_PS       = 35000;
  localparam int     QUEUE_CAPACITY          = 128;
  localparam int     REGISTER_WAITS          = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_ctrl;
  logic        frame_pulse;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic        apb_clk;
  logic        apb_rst_n;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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
  // Run control and messages
  // ==========================================================================
  string  test_name;
  int     seed;
  int     error_count;
  int     check_count;
  longint deadline_ps;
  bit     verbose;

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] FAIL: %s", $realtime, message);
  endtask

  // Lines that are not failures avoid the words that mark a failure in a
  // log (error, fail, expect), so that the first such word is the fault.
  function automatic string plain(input string message);
    string text;
    string word;
    string swap;
    text = message;
    for (int pass = 0; pass < 3; pass++) begin
      word = (pass == 0) ? "error" : (pass == 1) ? "expect" : "fail";
      swap = (pass == 0) ? "err" : (pass == 1) ? "predict" : "miss";
      for (int i = 0; i + word.len() <= text.len(); i++)
        if (text.substr(i, i + word.len() - 1).tolower() == word)
          text = {text.substr(0, i - 1), swap, text.substr(i + word.len(), text.len() - 1)};
    end
    return text;
  endfunction

  task automatic pass_note(input string message);
    check_count++;
    $display("[%0t] ok: %s", $realtime, plain(message));
  endtask

  task automatic note(input string message);
    $display("[%0t] %s", $realtime, plain(message));
  endtask

  task automatic check(input bit condition, input string message);
    if (condition)
      pass_note(message);
    else
      fail(message);
  endtask

  task automatic finish_bench();
    $display("checks passed %0d, %s %0d", check_count, error_count == 0 ? "none missed" : "failures", error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Time and random numbers
  // ==========================================================================
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_ps(input longint delay_ps);
    if (delay_ps > 0)
      #(delay_ps * 1ps);
  endtask

  task automatic wait_until_ps(input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) * 1ps);
  endtask

  // xorshift64, seeded from +seed, so a run does not depend on $urandom
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(({32'h0, random_word()} * 64'd4294967296 + {32'h0, random_word()}) % span);
  endfunction

  // ==========================================================================
  // Core clock, frame timing and the report port
  // ==========================================================================
  longint core_period_ps;
  longint core_half_ps;
  longint core_cycle;
  longint core_rise_ps;
  longint core_first_rise_ps;

  function automatic longint core_edge_ps(input longint cycle);
    return core_first_rise_ps + (cycle - 1) * core_period_ps;
  endfunction

  task automatic run_core_clock();
    core_clk = 1'b0;
    forever begin
      wait_ps(core_half_ps);
      core_cycle = core_cycle + 1;
      core_rise_ps = now_ps();
      core_clk = 1'b1;
      wait_ps(core_half_ps);
      core_clk = 1'b0;
    end
  endtask

  task automatic wait_core_cycles(input longint count);
    repeat (count) @(posedge core_clk);
    wait_ps(CORE_DRIVE_PS);
  endtask

  // Frame-timing counter: pulses at fixed core cycles, never from lane data
  bit     frame_enable;
  longint frame_next_cycle;
  longint frame_interval_cycles;
  int     frame_pulses_left;
  int     frame_pulse_count;

  // Report sink
  int     ready_percent;          // chance of rpt_ready in a cycle
  bit     ready_hold_low;
  longint report_count;
  logic [63:0] report_word  [MAX_REPORTS];
  longint      report_cycle [MAX_REPORTS];
  logic [63:0] expected_report [MAX_REPORTS];
  int     expected_count;
  int     expected_base;          // index of the first report of the current check
  bit     compare_reports;
  int     report_errors;

  // Port checks on the report side
  bit     port_checks;
  longint core_reset_low_edges;   // core edges seen with core_rst_n low
  bit     core_reset_fell_since_edge;
  logic   last_valid;
  logic   last_ready;
  logic [63:0] last_data;
  int     allowed_transfer_edges; // edges after assertion at which a transfer may still complete

  function automatic string report_text(input logic [63:0] word);
    return $sformatf("beam %0d det %0d bin %0d delay %0d rho %0d exp %0d mant %0d spare %0h",
                     word[63:60], word[59], word[58:54], word[53:37], word[36:25],
                     word[24:19], word[18:9], word[8:0]);
  endfunction

  always @(negedge core_rst_n) core_reset_fell_since_edge = 1'b1;

  always @(posedge core_clk) begin
    logic sampled_valid;
    logic sampled_ready;
    logic [63:0] sampled_data;
    sampled_valid = rpt_valid;
    sampled_ready = rpt_ready;
    sampled_data  = rpt_data;

    // reset bookkeeping: count edges since core_rst_n fell
    if (!core_rst_n)
      core_reset_low_edges = core_reset_low_edges + 1;
    else
      core_reset_low_edges = 0;

    if (port_checks) begin
      if ($isunknown(sampled_valid))
        fail("rpt_valid is unknown");
      if (!core_rst_n && sampled_valid && core_reset_low_edges > allowed_transfer_edges)
        fail($sformatf("rpt_valid high %0d core edges into core reset", core_reset_low_edges));
      if (last_valid && !last_ready && !core_reset_fell_since_edge && core_rst_n) begin
        if (!sampled_valid)
          fail("rpt_valid fell without a transfer");
        else if (sampled_data !== last_data)
          fail("rpt_data changed while waiting for rpt_ready");
      end
    end

    if (sampled_valid === 1'b1 && sampled_ready === 1'b1) begin
      if (!core_rst_n && core_reset_low_edges > allowed_transfer_edges)
        fail("report transfer while core_rst_n is low");
      if (report_count < MAX_REPORTS) begin
        report_word[report_count]  = sampled_data;
        report_cycle[report_count] = core_cycle;
      end
      if (compare_reports) begin
        if (report_count - expected_base >= expected_count) begin
          report_errors++;
          if (report_errors <= 8)
            fail($sformatf("unexpected report %0d: %s", report_count - expected_base,
                           report_text(sampled_data)));
        end else if (sampled_data !== expected_report[report_count - expected_base]) begin
          report_errors++;
          if (report_errors <= 8)
            fail($sformatf("report %0d: expected %h (%s), seen %h (%s)",
                           report_count - expected_base,
                           expected_report[report_count - expected_base],
                           report_text(expected_report[report_count - expected_base]),
                           sampled_data, report_text(sampled_data)));
        end
      end
      report_count = report_count + 1;
    end

    last_valid = sampled_valid;
    last_ready = sampled_ready;
    last_data  = sampled_data;
    core_reset_fell_since_edge = 1'b0;

    // drive the core-domain inputs after the edge
    wait_ps(CORE_DRIVE_PS);
    if (frame_enable && core_cycle == frame_next_cycle) begin
      frame_pulse = 1'b1;
      frame_pulse_count++;
      frame_pulses_left--;
      frame_next_cycle = frame_next_cycle + frame_interval_cycles;
      if (frame_pulses_left <= 0)
        frame_enable = 1'b0;
    end else begin
      frame_pulse = 1'b0;
    end
    if (ready_hold_low)
      rpt_ready = 1'b0;
    else
      rpt_ready = (random_range(0, 99) < ready_percent);
  end

  // rpt_valid moves only at a core_clk edge
  always @(rpt_valid) begin
    if (port_checks && now_ps() != core_rise_ps)
      fail($sformatf("rpt_valid changed %0d ps after the core edge", now_ps() - core_rise_ps));
  end

  // ==========================================================================
  // Lane clocks and words
  // ==========================================================================
  longint lane_period_ps;
  longint lane_half_ps;
  longint lane_clock_ps     [4];  // each lane's own period, lane_period_ps unless a test moves it
  longint lane_next_rise_ps [4];
  longint lane_rise_ps      [4];
  longint lane_delay_ps     [4];
  longint lane_e0_ps        [4];  // edge that captures the marker, word 0 launches there
  int     lane_word_base    [4];  // word launched at lane_e0_ps once a period change has moved it
  bit     lane_armed        [4];
  int     lane_word_total;
  int     lane_word_first;        // case word of lane word 0, for the second session
  logic [32:0] lane_words   [4][MAX_WORDS];
  bit     lane_words_computed;    // words from long_window_word, too many to store

  function automatic logic [32:0] lane_word_at(input int lane, input longint edge_ps);
    longint offset;
    longint k;
    if (!lane_armed[lane])
      return {1'b1, IDLE_WORD};
    offset = edge_ps - lane_e0_ps[lane] + lane_clock_ps[lane];
    if (offset < 0)
      return {1'b1, IDLE_WORD};
    k = offset / lane_clock_ps[lane] - 1;
    if (k < 0)
      return {1'b1, MARKER_WORD};
    k = k + lane_word_base[lane];
    if (k < lane_word_total && lane_words_computed)
      return long_window_word(lane, int'(k));
    if (k < lane_word_total)
      return lane_words[lane][lane_word_first + k];
    return {1'b1, IDLE_WORD};
  endfunction

  task automatic drive_lane(input int lane, input logic [32:0] word);
    lane_ctrl[lane] = word[32];
    lane_data[lane] = word[31:0];
  endtask

  task automatic run_lane(input int lane);
    logic [32:0] word;
    longint edge_ps;
    longint half_ps;
    lane_clk[lane] = 1'b0;
    forever begin
      while (now_ps() < lane_next_rise_ps[lane])
        wait_ps(lane_next_rise_ps[lane] - now_ps());
      edge_ps = now_ps();
      half_ps = lane_clock_ps[lane] / 2;
      lane_rise_ps[lane] = edge_ps;
      lane_next_rise_ps[lane] = edge_ps + lane_clock_ps[lane];
      if (lane_armed[lane] && ((edge_ps - lane_e0_ps[lane]) % lane_clock_ps[lane]) != 0)
        fail($sformatf("lane %0d edge off its word grid", lane));
      word = lane_word_at(lane, edge_ps);
      lane_clk[lane] = 1'b1;
      if (lane_delay_ps[lane] < half_ps) begin
        wait_ps(lane_delay_ps[lane]);
        drive_lane(lane, word);
        wait_ps(half_ps - lane_delay_ps[lane]);
        lane_clk[lane] = 1'b0;
      end else begin
        wait_ps(half_ps);
        lane_clk[lane] = 1'b0;
        wait_ps(lane_delay_ps[lane] - half_ps);
        drive_lane(lane, word);
      end
    end
  endtask

  // A new period starts at the lane's next edge. An armed lane goes on with
  // the next word, one word per edge, on a grid of the new period.
  task automatic lane_set_period(input int lane, input longint period_ps);
    @(posedge lane_clk[lane]);
    if (lane_armed[lane]) begin
      lane_word_base[lane] += int'((lane_next_rise_ps[lane] - lane_e0_ps[lane]) / lane_clock_ps[lane]);
      lane_e0_ps[lane] = lane_next_rise_ps[lane];
    end
    lane_clock_ps[lane] = period_ps;
  endtask

  // Move a lane's edges onto the grid e0 + m * period, stretching at most one
  // low phase. This is how a CDR relock looks at the block's pin.
  task automatic lane_set_grid(input int lane, input longint e0_ps);
    longint earliest;
    longint rise;
    earliest = lane_next_rise_ps[lane];
    if (earliest < now_ps() + lane_half_ps)
      earliest = now_ps() + lane_half_ps;
    rise = e0_ps;
    if (rise < earliest)
      rise = rise + ((earliest - rise + lane_period_ps - 1) / lane_period_ps) * lane_period_ps;
    else
      rise = rise - ((rise - earliest) / lane_period_ps) * lane_period_ps;
    lane_next_rise_ps[lane] = rise;
  endtask

  // ==========================================================================
  // APB clock and master
  // ==========================================================================
  longint apb_cycle;
  longint apb_rise_ps;

  task automatic run_apb_clock(input longint offset_ps);
    apb_clk = 1'b0;
    wait_ps(offset_ps);
    forever begin
      apb_cycle = apb_cycle + 1;
      apb_rise_ps = now_ps();
      apb_clk = 1'b1;
      wait_ps(APB_PERIOD_PS / 2);
      apb_clk = 1'b0;
      wait_ps(APB_PERIOD_PS / 2);
    end
  endtask

  task automatic apb_idle_cycles(input int count);
    repeat (count) @(posedge apb_clk);
    wait_ps(APB_DRIVE_PS);
  endtask

  // Starts the setup phase at once, so call it between edges (every APB task
  // returns at an edge plus the drive delay).
  int apb_last_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : random_word();
    @(posedge apb_clk);
    wait_ps(APB_DRIVE_PS);
    apb_penable = 1'b1;
    waits = 0;
    rdata = 32'h0;
    error = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in an access to %h", address));
      waits++;
      if (waits > APB_MAX_WAITS) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_last_waits = waits;
    if (apb_pready === 1'b1 && $isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown in an access to %h", address));
    wait_ps(APB_DRIVE_PS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random_word() & 1;
    apb_paddr   = random_word();
    apb_pwdata  = random_word();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, address, 32'h0, rdata, error);
  endtask

  // Accesses that must complete without an error
  int register_waits_low;
  int register_waits_high;

  task automatic note_waits();
    if (apb_last_waits < register_waits_low)
      register_waits_low = apb_last_waits;
    if (apb_last_waits > register_waits_high)
      register_waits_high = apb_last_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic error;
    apb_write(address, wdata, error);
    if (error !== 1'b0)
      fail($sformatf("write %h to %h: PSLVERR", wdata, address));
    else
      shadow_update(address, wdata);
    note_waits();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_read(address, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h: PSLVERR", address));
    else if ($isunknown(rdata))
      fail($sformatf("read of %h: unknown bits %h", address, rdata));
    note_waits();
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, rdata, value, mask));
    else
      pass_note($sformatf("%s: register %h = %h", what, address, rdata & mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // ==========================================================================
  // Power-up reset
  // ==========================================================================
  task automatic reset_all(input longint length_ps);
    port_checks = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = 4'b0000;
    wait_ps(length_ps);
    // releases in a random order, at random points
    core_rst_n = 1'b1;
    wait_ps(random_range(0, 3000));
    apb_rst_n = 1'b1;
    wait_ps(random_range(0, 3000));
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b1;
      wait_ps(random_range(0, 5000));
    end
    last_reset_release_ps = now_ps();
    wait_core_cycles(8);
    core_reset_low_edges = 0;
    last_valid = 1'b0;
    port_checks = 1'b1;
  endtask

  // ==========================================================================
  // Test cases from the model
  // ==========================================================================
  logic [31:0] case_meta    [16];
  logic [43:0] case_regs    [MAX_REGS];
  logic [32:0] case_lane    [MAX_WORDS];
  logic [63:0] case_reports [MAX_REPORTS];
  int          case_words;
  int          case_interval;
  int          case_pulses;
  int          case_report_total;
  int          case_reg_total;
  int          case_sessions;
  int          case_first_words;      // words per lane of session 1
  int          case_first_reports;    // reports of session 1
  int          case_columns;
  int          case_start;
  int          case_length;
  string       case_name;

  function automatic bit case_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, "/meta.hex"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'h0;
    $readmemh({directory, "meta.hex"}, case_meta);
    case_words        = case_meta[0];
    case_interval     = case_meta[1];
    case_pulses       = case_meta[2];
    case_report_total = case_meta[3];
    case_sessions     = (case_meta[5] == 2) ? 2 : 1;
    case_first_words  = (case_sessions == 2) ? case_meta[6] : case_meta[0];
    case_first_reports = (case_sessions == 2) ? case_meta[7] : case_meta[3];
    case_columns      = case_meta[8];
    case_start        = case_meta[9];
    case_length       = case_meta[10];
    if (case_words <= 0 || case_words > MAX_WORDS || case_report_total > MAX_REPORTS || case_pulses > MAX_PULSES) begin
      fail($sformatf("case %s: meta.hex out of range (W %0d, R %0d, pulses %0d)",
                     name, case_words, case_report_total, case_pulses));
      case_words = 0;
      case_report_total = 0;
      return;
    end

    for (int i = 0; i < MAX_REGS; i++)
      case_regs[i] = {12'hFFF, 32'h0};
    $readmemh({directory, "regs.hex"}, case_regs);
    case_reg_total = 0;
    while (case_reg_total < MAX_REGS && case_regs[case_reg_total][43:32] != 12'hFFF)
      case_reg_total++;

    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < case_words; k++)
        case_lane[k] = {1'b1, IDLE_WORD};
      $readmemh({directory, $sformatf("lane%0d.hex", lane)}, case_lane, 0, case_words - 1);
      for (int k = 0; k < case_words; k++)
        lane_words[lane][k] = case_lane[k];
    end
    lane_word_total = case_first_words;
    lane_word_first = 0;

    for (int i = 0; i < case_report_total; i++)
      case_reports[i] = 64'h0;
    if (case_report_total > 0)
      $readmemh({directory, "reports.hex"}, case_reports, 0, case_report_total - 1);
    note($sformatf("case %s: %0d words per lane in %0d sessions, pulse every %0d sample periods, %0d pulses, %0d reports, %0d register writes",
                   name, case_words, case_sessions, case_interval, case_pulses, case_report_total, case_reg_total));
  endtask

  // Registers: every RW register back to 0, then the case's own writes
  task automatic program_case_registers();
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_START, 32'h0);
    reg_write(ADDR_LENGTH, 32'h0);
    reg_write(ADDR_SHIFT, 32'h0);
    for (int beam = 0; beam < 16; beam++)
      reg_write(ADDR_NCO + 12'(4 * beam), 32'h0);
    for (int i = 0; i < case_reg_total; i++)
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
  endtask

  // ==========================================================================
  // Link start
  // ==========================================================================
  // The frame timing decides edge 0 of the first pulse, and the lanes are
  // placed around it: the last lane's t_M lead_ps before edge 0, the others
  // up to four words ahead.
  longint link_pulse_cycle;       // core edge after which the first pulse is driven
  longint link_marker_ps [4];     // t_M of every lane
  int     link_last_lane;
  longint link_latency_ps;        // word 0 at the last lane's port to the aligned sample
  longint link_lead_ps;
  longint last_reset_release_ps;  // latest rise of any reset port

  task automatic plan_link(input longint pulse_cycle, input longint lead_ps,
                           input int last_lane, input longint ahead_ps [4],
                           input longint delay_ps [4]);
    longint edge_zero;
    edge_zero = core_edge_ps(pulse_cycle + 1);
    link_pulse_cycle = pulse_cycle;
    link_last_lane = last_lane;
    link_lead_ps = lead_ps;
    for (int lane = 0; lane < 4; lane++) begin
      link_marker_ps[lane] = edge_zero - lead_ps - ahead_ps[lane];
      lane_delay_ps[lane] = delay_ps[lane];
      lane_e0_ps[lane] = link_marker_ps[lane];
      lane_word_base[lane] = 0;
      lane_set_grid(lane, link_marker_ps[lane]);
      lane_armed[lane] = 1'b1;
    end
    link_latency_ps = core_edge_ps(pulse_cycle + SAMPLE_EDGE_AFTER_DRIVE)
                      - (link_marker_ps[last_lane] + delay_ps[last_lane]);
  endtask

  // Random lane phase, skew of 0 to max_ahead words, input delays drawn
  // between the two figures
  task automatic plan_random_link(input longint pulse_cycle, input int max_ahead_words,
                                  input longint delay_low_ps, input longint delay_high_ps);
    longint ahead [4];
    longint delay [4];
    longint phase;
    int last;
    last = int'(random_range(0, 3));
    phase = random_range(0, lane_period_ps - 1);
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = (lane == last) ? 0 : random_range(0, max_ahead_words * lane_period_ps);
      delay[lane] = random_range(delay_low_ps, delay_high_ps);
    end
    plan_link(pulse_cycle, FRAME_AIM_PS - phase, last, ahead, delay);
  endtask

  // The first pulse that leaves every marker at least 12 lane periods after
  // the last reset release and in the future
  function automatic longint first_free_pulse_cycle();
    longint earliest_marker;
    longint edge_zero;
    longint cycle;
    earliest_marker = last_reset_release_ps + MARKER_QUIET_PERIODS * lane_period_ps + 2000;
    if (earliest_marker < now_ps() + 2 * lane_period_ps)
      earliest_marker = now_ps() + 2 * lane_period_ps;
    // marker launch, four words ahead, a lead of up to d + 68.72 ns
    edge_zero = earliest_marker + lane_period_ps + 4 * lane_period_ps + 14000 + WINDOW_LATEST_PS;
    cycle = (edge_zero - core_first_rise_ps) / core_period_ps + 1;
    return cycle;
  endfunction

  task automatic start_frames(input longint first_cycle, input longint interval_cycles, input int count);
    frame_next_cycle = first_cycle;
    frame_interval_cycles = interval_cycles;
    frame_pulses_left = count;
    frame_pulse_count = 0;
    frame_enable = (count > 0);
  endtask

  task automatic stop_lanes();
    for (int lane = 0; lane < 4; lane++)
      lane_armed[lane] = 1'b0;
  endtask

  // ==========================================================================
  // Report bookkeeping
  // ==========================================================================
  task automatic expect_reports_from_case(input int first, input int count);
    expected_base = int'(report_count);
    expected_count = count;
    for (int i = 0; i < count; i++)
      expected_report[i] = case_reports[first + i];
    report_errors = 0;
    compare_reports = 1'b1;
  endtask

  task automatic expect_no_reports();
    expected_base = int'(report_count);
    expected_count = 0;
    report_errors = 0;
    compare_reports = 1'b1;
  endtask

  // Waits until every expected report has arrived, or until the deadline
  task automatic wait_reports(input longint last_cycle, input string what);
    while (report_count - expected_base < expected_count && core_cycle < last_cycle)
      @(posedge core_clk);
    wait_ps(CORE_DRIVE_PS);
    if (report_count - expected_base < expected_count)
      fail($sformatf("%s: %0d of %0d reports seen", what, report_count - expected_base, expected_count));
    else if (report_errors == 0)
      pass_note($sformatf("%s: %0d reports as expected", what, expected_count));
    else
      fail($sformatf("%s: %0d of %0d reports differ", what, report_errors, expected_count));
  endtask

  // Ends a comparison, checking that nothing more arrived
  task automatic close_reports(input string what);
    if (report_count - expected_base > expected_count)
      fail($sformatf("%s: %0d reports more than expected", what, report_count - expected_base - expected_count));
    compare_reports = 1'b0;
  endtask

  // ==========================================================================
  // Case run: registers, link start, frame pulses and every report checked
  // ==========================================================================
  int config_columns;

  // Last core cycle of a session: its data, or its last window when that
  // ends in idles, and room for the reports
  function automatic longint session_end_cycle();
    longint span;
    span = longint'(lane_word_total) * 36;
    if (longint'((case_pulses - 1) * case_interval + case_start + case_length) * 144 > span)
      span = longint'((case_pulses - 1) * case_interval + case_start + case_length) * 144;
    return link_pulse_cycle + 2 + span + 4000;
  endfunction

  // Session s of the loaded case from a link start planned by the caller
  task automatic play_session(input int session, input string what);
    lane_word_first = (session == 0) ? 0 : case_first_words;
    lane_word_total = (session == 0) ? case_first_words : case_words - case_first_words;
    if (session == 0)
      expect_reports_from_case(0, case_first_reports);
    else
      expect_reports_from_case(case_first_reports, case_report_total - case_first_reports);
    start_frames(link_pulse_cycle, longint'(case_interval) * 144, case_pulses);
    wait_reports(session_end_cycle(), what);
    wait_core_cycles(100);
    close_reports(what);
  endtask

  task automatic run_case(input string name, input int max_ahead_words,
                          input longint delay_low_ps, input longint delay_high_ps);
    logic [31:0] status;
    load_case(name);
    if (case_words == 0)
      return;
    if (case_columns != 0 && config_columns != 0 && case_columns != config_columns)
      fail($sformatf("case %s was computed for %0d columns, the design has %0d", name, case_columns, config_columns));
    program_case_registers();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    for (int session = 0; session < case_sessions; session++) begin
      // the second session follows all four lane resets together, nothing else
      if (session > 0)
        relink_lanes(1'b1);
      plan_random_link(first_free_pulse_cycle(), max_ahead_words, delay_low_ps, delay_high_ps);
      note($sformatf("case %s session %0d: last lane %0d, lead %0.3f ns, lane latency %0.3f ns, input delays %0d %0d %0d %0d ps",
                     name, session, link_last_lane, real'(link_lead_ps) / 1000.0, real'(link_latency_ps) / 1000.0,
                     lane_delay_ps[0], lane_delay_ps[1], lane_delay_ps[2], lane_delay_ps[3]));
      play_session(session, $sformatf("case %s session %0d", name, session));
    end
    read_status(status);
    check(status[3:0] === 4'b0001,
          $sformatf("case %s: STATUS %h after the case (aligned, no error)", name, status));
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    config_columns = value[3:0];
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic power_on();
    reset_all(lane_period_ps * 6);
    apb_idle_cycles(2);
    read_config();
  endtask

  task automatic test_workload();
    longint window_first;
    longint window_last;
    real cycles_per_hypothesis;
    power_on();
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID");
    run_case("workload", 4, 2000, 14000);
    // Throughput: the reports of a window come at its last hypothesis, and
    // window p ends p K sample indices after window 0. From the first report
    // of window 0 to the first report of the last window the block has
    // searched 16 beams times that index advance, each over every bin.
    if (case_pulses >= 2 && report_count - expected_base >= 16 * case_pulses && report_errors == 0) begin
      window_first = report_cycle[expected_base];
      window_last  = report_cycle[expected_base + 16 * (case_pulses - 1)];
      cycles_per_hypothesis = real'(window_last - window_first) /
                              real'(16 * (case_pulses - 1) * case_interval);
      $display("FIGURE hypothesis_cycles %0.3f", cycles_per_hypothesis);
      check(cycles_per_hypothesis <= 9.0,
            $sformatf("workload: %0.3f core cycles per hypothesis over %0d windows of %0d beams", cycles_per_hypothesis,
                      case_pulses, 16));
    end else begin
      fail("workload: too few windows, or wrong reports, to measure the throughput");
    end
  endtask

  task automatic test_cases();
    string list;
    string name;
    int position;
    // +test=CASE or +test=CASE-CASE: the model's cases, one after another
    list = test_name;
    power_on();
    // rpt_ready drops now and then, which the queue absorbs
    ready_percent = 75;
    position = 0;
    while (position < list.len()) begin
      int next;
      next = position;
      while (next < list.len() && list.getc(next) != "-")
        next++;
      name = list.substr(position, next - 1);
      position = next + 1;
      if (!case_exists(name)) begin
        fail($sformatf("case %s not found in tests/cases", name));
        continue;
      end
      relink_lanes();
      run_case(name, 4, 2000, 14000);
    end
  endtask

  // ==========================================================================
  // Quiet sessions: reports known without the model
  // ==========================================================================
  // Random samples up to index 249 and zeros after. x(n-256k) is forced to
  // zero below 256k, so every lag product is zero, no hypothesis passes and
  // every report carries its beam alone.
  function automatic logic [3:0] beam_at(input int position);
    return 4'(4 * (position % 4) + (position / 4) % 4);
  endfunction

  task automatic fill_quiet_words(input int words);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < words; k++)
        lane_words[lane][k] = (k < 4 * 250) ? {1'b0, random_word()} : 33'h0;
    lane_word_total = words;
    lane_word_first = 0;
  endtask

  task automatic expect_quiet_reports(input int windows);
    expected_base = int'(report_count);
    expected_count = 16 * windows;
    for (int i = 0; i < expected_count; i++)
      expected_report[i] = {beam_at(i % 16), 60'h0};
    report_errors = 0;
    compare_reports = 1'b1;
  endtask

  task automatic program_quiet_window(input int start, input int length);
    reg_write(ADDR_THRESHOLD, random_word() & 32'hFFF);
    reg_write(ADDR_START, start);
    reg_write(ADDR_LENGTH, length);
  endtask

  // One link start, then `windows` pulses `interval` sample periods apart.
  // Returns the core cycles from the first pulse to the first report.
  task automatic quiet_session(input string what, input int windows, input int interval,
                               input int start, input int length, output longint frame_latency);
    longint last_cycle;
    fill_quiet_words(4 * (interval * windows + start + length + 16));
    expect_quiet_reports(windows);
    start_frames(link_pulse_cycle, longint'(interval) * 144, windows);
    last_cycle = link_pulse_cycle + 2 + longint'(lane_word_total) * 36 + 3000;
    wait_reports(last_cycle, what);
    // the window's last hypothesis comes 144 cycles per sample index later
    frame_latency = (report_count > expected_base)
                    ? report_cycle[expected_base] - link_pulse_cycle - 144 * (start + length - 1) : -1;
    wait_core_cycles(100);
    close_reports(what);
  endtask

  // ==========================================================================
  // Short sessions with expected reports from the bench
  // ==========================================================================
  // Below sample index 512 only x(n-256) is unmasked, so S_2 = S_3 = 0 and
  // the block's numerics reduce to the sums below, which the bench forms
  // exactly. Every beam repeats its first 256 samples, turned by a quarter
  // turn per repetition (beam mod 4), except beams 0, 4, 8 and 12, which
  // carry noise. With Doppler, each beam's input also turns by its own
  // frequency, which its NCO word removes.
  localparam int SHORT_MAX     = 512;
  localparam int SHORT_REPORTS = 16 * 64;
  localparam real TWO_PI       = 6.283185307179586;

  int          short_start;
  int          short_length;
  int          short_threshold;
  int          short_shift;
  int          short_windows;
  int          short_interval;
  int          short_samples;
  logic [31:0] short_nco [16];
  logic signed [15:0] short_raw_i [16][SHORT_MAX];
  logic signed [15:0] short_raw_q [16][SHORT_MAX];
  logic signed [7:0]  short_i [16][SHORT_MAX];
  logic signed [7:0]  short_q [16][SHORT_MAX];
  logic [63:0] short_report [SHORT_REPORTS];
  int          short_detections;
  int          short_first_window;     // earlier windows have length 0

  function automatic logic [15:0] energy_code(input longint energy);
    int exponent;
    if (energy < 1024)
      return {6'd0, 10'(energy)};
    exponent = 0;
    while ((energy >> (exponent + 10)) != 0)
      exponent++;
    return {6'(exponent), 10'(energy >> exponent)};
  endfunction

  function automatic longint table_value(input real value);
    return longint'($floor(value + 0.5));
  endfunction

  // Pre-compensation, phases from 0 at the release
  task automatic short_precompensate();
    for (int beam = 0; beam < 16; beam++) begin
      logic [31:0] phase;
      phase = 32'h0;
      for (int n = 0; n < short_samples; n++) begin
        int angle;
        longint c;
        longint sn;
        longint y_i;
        longint y_q;
        longint z_i;
        longint z_q;
        int t;
        angle = phase[31:22];
        c = table_value(32767.0 * $cos(TWO_PI * angle / 1024.0));
        sn = table_value(32767.0 * $sin(TWO_PI * angle / 1024.0));
        y_i = longint'(short_raw_i[beam][n]) * c + longint'(short_raw_q[beam][n]) * sn;
        y_q = longint'(short_raw_q[beam][n]) * c - longint'(short_raw_i[beam][n]) * sn;
        t = 15 + short_shift;
        z_i = (y_i + (longint'(1) << (t - 1))) >>> t;
        z_q = (y_q + (longint'(1) << (t - 1))) >>> t;
        z_i = (z_i > 127) ? 127 : (z_i < -127) ? -127 : z_i;
        z_q = (z_q > 127) ? 127 : (z_q < -127) ? -127 : z_q;
        short_i[beam][n] = 8'(z_i);
        short_q[beam][n] = 8'(z_q);
        phase = phase + short_nco[beam];
      end
    end
  endtask

  // Peak of one beam over one window: {detected, bin, delay, rho, energy}
  task automatic short_peak(input int beam, input int window_start, input int bin_count,
                            input longint twiddle_r [32], input longint twiddle_i [32],
                            output logic [63:0] report);
    bit found;
    int peak_rho;
    int peak_bin;
    int peak_delay;
    longint peak_energy;
    found = 1'b0;
    peak_rho = 0;
    peak_bin = 0;
    peak_delay = 0;
    peak_energy = 0;
    for (int d = 0; d < short_length; d++) begin
      int n;
      longint sum_r;
      longint sum_i;
      longint near;
      longint far;
      longint best;
      int best_bin;
      longint product;
      n = window_start + d;
      sum_r = 0;
      sum_i = 0;
      near = 0;
      far = 0;
      for (int m = 256; m <= n; m++) begin
        if (m > n - 256) begin
          sum_r += short_i[beam][m] * short_i[beam][m - 256] + short_q[beam][m] * short_q[beam][m - 256];
          sum_i += short_q[beam][m] * short_i[beam][m - 256] - short_i[beam][m] * short_q[beam][m - 256];
        end
        far += short_i[beam][m - 256] * short_i[beam][m - 256] + short_q[beam][m - 256] * short_q[beam][m - 256];
      end
      for (int m = (n > 255 ? n - 255 : 0); m <= n; m++)
        near += short_i[beam][m] * short_i[beam][m] + short_q[beam][m] * short_q[beam][m];
      best = -1;
      best_bin = 0;
      for (int b = 0; b < bin_count; b++) begin
        longint rot_r;
        longint rot_i;
        longint magnitude;
        rot_r = (sum_r * twiddle_r[b] + sum_i * twiddle_i[b]) >>> 10;
        rot_i = (sum_i * twiddle_r[b] - sum_r * twiddle_i[b]) >>> 10;
        magnitude = rot_r * rot_r + rot_i * rot_i;
        if (magnitude > best) begin
          best = magnitude;
          best_bin = b;
        end
      end
      product = (3 * longint'(short_threshold) * near * far) >>> 12;
      if (best > product) begin
        int rho;
        rho = (near * far == 0) ? 0 : int'((4096 * best) / (3 * near * far));
        if (rho > 4095)
          rho = 4095;
        if (!found || rho > peak_rho) begin
          found = 1'b1;
          peak_rho = rho;
          peak_bin = best_bin;
          peak_delay = d;
          peak_energy = near;
        end
      end
    end
    if (found)
      report = {4'(beam), 1'b1, 5'(peak_bin), 17'(peak_delay), 12'(peak_rho), energy_code(peak_energy), 9'h0};
    else
      report = {4'(beam), 60'h0};
  endtask

  task automatic short_expected();
    int bin_count;
    longint twiddle_r [32];
    longint twiddle_i [32];
    bin_count = (config_columns >= 6 && config_columns <= 10) ? 3 * config_columns : 24;
    for (int m = 0; m < bin_count; m++) begin
      twiddle_r[m] = table_value(1024.0 * $cos(TWO_PI * m / bin_count));
      twiddle_i[m] = table_value(1024.0 * $sin(TWO_PI * m / bin_count));
    end
    short_precompensate();
    short_detections = 0;
    for (int window = short_first_window; window < short_windows; window++)
      for (int position = 0; position < 16; position++) begin
        logic [63:0] report;
        short_peak(beam_at(position), window * short_interval + short_start, bin_count, twiddle_r, twiddle_i, report);
        short_report[16 * (window - short_first_window) + position] = report;
        short_detections += report[59];
      end
  endtask

  // New data and settings, written to the registers. windows pulses come
  // interval sample periods apart, each window closing before the next pulse.
  task automatic short_prepare(input int windows, input int interval, input int start_low,
                               input int start_high, input bit doppler, input bit every_beam = 1'b0,
                               input int amplitude_low = 8, input int amplitude_high = 127,
                               input int threshold_high = 60);
    real frequency [16];
    short_windows = windows;
    short_interval = interval;
    short_first_window = 0;
    short_start = int'(random_range(start_low, start_high));
    short_length = int'(random_range(1, 4));
    if (windows > 1 && short_start + short_length + 1 > interval)
      short_length = 1;
    // rho of a repeated beam grows as (n - 255) / 768, so keep T below it
    short_threshold = int'(random_range(0, threshold_high));
    short_shift = doppler ? 8 : 0;
    short_samples = (windows - 1) * interval + short_start + short_length + 4;
    if (short_samples > SHORT_MAX)
      fail($sformatf("short session of %0d samples is past index 511", short_samples));
    for (int beam = 0; beam < 16; beam++) begin
      short_nco[beam] = doppler ? random_word() : 32'h0;
      // the input turns by the NCO's own quantized frequency
      frequency[beam] = real'(short_nco[beam]) / 4294967296.0;
    end
    for (int beam = 0; beam < 16; beam++) begin
      int amplitude;
      amplitude = int'(random_range(amplitude_low, amplitude_high));
      for (int n = 0; n < short_samples; n++) begin
        logic signed [7:0] value_i;
        logic signed [7:0] value_q;
        if (n < 256 || (beam % 4 == 0 && !every_beam)) begin
          value_i = 8'(random_range(-amplitude, amplitude));
          value_q = 8'(random_range(-amplitude, amplitude));
        end else begin
          case (beam % 4)
            0: begin value_i = short_i[beam][n - 256]; value_q = short_q[beam][n - 256]; end
            1: begin value_i = -short_q[beam][n - 256]; value_q = short_i[beam][n - 256]; end
            2: begin value_i = -short_i[beam][n - 256]; value_q = -short_q[beam][n - 256]; end
            default: begin value_i = short_q[beam][n - 256]; value_q = -short_i[beam][n - 256]; end
          endcase
          if (random_range(0, 7) == 0)
            value_i = 8'(value_i + 8'(random_range(-2, 2)));
        end
        if (value_i == -128)
          value_i = -127;
        if (value_q == -128)
          value_q = -127;
        // the pattern lives in short_i and short_q until the pre-compensation
        short_i[beam][n] = value_i;
        short_q[beam][n] = value_q;
        if (doppler) begin
          real angle;
          angle = TWO_PI * frequency[beam] * n;
          short_raw_i[beam][n] = 16'(table_value(180.0 * (value_i * $cos(angle) - value_q * $sin(angle))));
          short_raw_q[beam][n] = 16'(table_value(180.0 * (value_q * $cos(angle) + value_i * $sin(angle))));
        end else begin
          short_raw_i[beam][n] = 16'(value_i);
          short_raw_q[beam][n] = 16'(value_q);
        end
      end
    end
    // lane words: word k of lane N is beam 4N + k mod 4, sample k div 4
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 4 * short_samples; k++)
        lane_words[lane][k] = {1'b0, short_raw_i[4 * lane + k % 4][k / 4], short_raw_q[4 * lane + k % 4][k / 4]};
    lane_word_total = 4 * short_samples;
    lane_word_first = 0;
    short_expected();
    reg_write(ADDR_THRESHOLD, short_threshold);
    reg_write(ADDR_START, short_start);
    reg_write(ADDR_LENGTH, short_length);
    reg_write(ADDR_SHIFT, short_shift);
    for (int beam = 0; beam < 16; beam++)
      reg_write(ADDR_NCO + 12'(4 * beam), short_nco[beam]);
  endtask

  task automatic expect_short_reports();
    expected_base = int'(report_count);
    expected_count = 16 * (short_windows - short_first_window);
    for (int i = 0; i < expected_count; i++)
      expected_report[i] = short_report[i];
    report_errors = 0;
    compare_reports = 1'b1;
  endtask

  // One short session from a link start planned by the caller. Returns the
  // core cycles from the pulse to the first report, less 144 per sample
  // index of the window's last hypothesis.
  task automatic short_session(input string what, output longint frame_latency);
    expect_short_reports();
    start_frames(link_pulse_cycle, longint'(short_interval) * 144, short_windows);
    wait_reports(link_pulse_cycle + 2 + longint'(short_samples) * 144 + 3000,
                 $sformatf("%s (%0d windows at %0d+%0d, threshold %0d, %0d detections)", what, short_windows,
                           short_start, short_length, short_threshold, short_detections));
    frame_latency = (report_count > expected_base)
                    ? report_cycle[expected_base] - link_pulse_cycle - 144 * (short_start + short_length - 1) : -1;
    wait_core_cycles(100);
    close_reports(what);
  endtask

  // ==========================================================================
  // Reset ports
  // ==========================================================================
  // A reset port moves away from its own clock's edge, so that RTL and
  // zero-delay netlists agree on the edge that sees it.
  task automatic clear_of_edge(input longint rise_ps, input longint period_ps);
    longint phase;
    phase = (now_ps() - rise_ps) % period_ps;
    if (phase < 40 || phase > period_ps - 40)
      wait_ps(80);
  endtask

  task automatic set_core_reset(input logic level);
    clear_of_edge(core_rise_ps, core_period_ps);
    core_rst_n = level;
    if (level)
      last_reset_release_ps = now_ps();
  endtask

  task automatic set_apb_reset(input logic level);
    clear_of_edge(apb_rise_ps, APB_PERIOD_PS);
    apb_rst_n = level;
    if (level)
      last_reset_release_ps = now_ps();
  endtask

  task automatic set_lane_reset(input int lane, input logic level);
    clear_of_edge(lane_rise_ps[lane], lane_period_ps);
    lane_rst_n[lane] = level;
    if (level)
      last_reset_release_ps = now_ps();
  endtask

  // All six resets together, each released after its own minimum length
  task automatic reset_minimum_together();
    longint start;
    port_checks = 1'b0;
    stop_lanes();
    start = now_ps();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    wait_ps(APB_RESET_CYCLES * APB_PERIOD_PS + 100);
    set_apb_reset(1'b1);
    wait_until_ps(start + CORE_RESET_CYCLES * core_period_ps + 100);
    set_core_reset(1'b1);
    wait_until_ps(start + LANE_RESET_CYCLES * lane_period_ps + 100);
    for (int lane = 0; lane < 4; lane++)
      set_lane_reset(lane, 1'b1);
    wait_core_cycles(8);
    core_reset_low_edges = 0;
    last_valid = 1'b0;
    port_checks = 1'b1;
    apb_idle_cycles(4);
  endtask

  // Link restart: all four lane resets at their minimum length or longer,
  // the lanes idle until the next plan
  task automatic relink_lanes(input bit together = 1'b0);
    stop_lanes();
    if (together) begin
      lane_rst_n = 4'b0000;
      wait_ps(LANE_RESET_CYCLES * lane_period_ps + random_range(100, lane_period_ps));
      lane_rst_n = 4'b1111;
      last_reset_release_ps = now_ps();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_reset(lane, 1'b0);
        wait_ps(random_range(0, 2000));
      end
      wait_ps(LANE_RESET_CYCLES * lane_period_ps + random_range(100, lane_period_ps));
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_reset(lane, 1'b1);
        wait_ps(random_range(0, 2000));
      end
    end
    wait_core_cycles(1);
  endtask

  // ==========================================================================
  // Restart run
  // ==========================================================================
  longint restart_latency_max_ps;
  longint spread_max_cycles;

  task automatic note_spread(input string what, input longint latencies [32], input int count);
    longint low;
    longint high;
    low = latencies[0];
    high = latencies[0];
    for (int i = 1; i < count; i++) begin
      if (latencies[i] < low)
        low = latencies[i];
      if (latencies[i] > high)
        high = latencies[i];
    end
    if (high - low > spread_max_cycles)
      spread_max_cycles = high - low;
    check(high - low == 0 && low > 0,
          $sformatf("%s: frame pulse to first report %0d to %0d core cycles over %0d link starts",
                    what, low, high, count));
    check(low == FRAME_TO_REPORT_CYCLES && high == FRAME_TO_REPORT_CYCLES,
          $sformatf("%s: frame pulse to first report %0d to %0d core cycles, planned release gives %0d",
                    what, low, high, FRAME_TO_REPORT_CYCLES));
  endtask

  task automatic test_restart();
    string name;
    longint frame_latency [32];
    longint ahead [4];
    longint delay [4];
    longint phase;
    longint lead;
    int last;
    logic [31:0] status;
    real phase_ns [4];
    real skew_words [4];
    restart_latency_max_ps = 0;
    spread_max_cycles = 0;
    power_on();

    // Six link restarts, each checked through every report of a short
    // session, so that a lane taken at the wrong word shows in the reports
    for (int restart = 0; restart < 6; restart++) begin
      relink_lanes();
      reg_write(ADDR_STATUS, 32'h0000_000E);
      short_prepare(1, 1, 268, 300, restart >= 4);
      last = int'(random_range(0, 3));
      phase = random_range(0, lane_period_ps - 1);
      for (int lane = 0; lane < 4; lane++) begin
        ahead[lane] = (lane == last) ? 0 : random_range(0, 4 * lane_period_ps);
        delay[lane] = (restart % 2 == 0) ? 2000 : 14000;
      end
      if (restart == 5)
        ahead[(last + 1) % 4] = 4 * lane_period_ps;
      plan_link(first_free_pulse_cycle(), FRAME_AIM_PS - phase, last, ahead, delay);
      short_session($sformatf("restart %0d", restart), frame_latency[restart]);
      read_status(status);
      check(status[3:0] === 4'b0001,
            $sformatf("restart %0d: STATUS %h, last lane %0d, input delay %0d ps, lead %0.3f ns, lane latency %0.3f ns",
                      restart, status, last, delay[0], real'(link_lead_ps) / 1000.0, real'(link_latency_ps) / 1000.0));
      check(link_latency_ps <= LATENCY_LIMIT_PS,
            $sformatf("restart %0d: lane latency %0.3f ns within 70.53 ns", restart, real'(link_latency_ps) / 1000.0));

      // Restart row for the restart table. A lane's phase is its t_M after
      // the frame timing's F0, modulo one word.
      for (int lane = 0; lane < 4; lane++) begin
        phase_ns[lane] = real'(((phase - ahead[lane]) % lane_period_ps + lane_period_ps) % lane_period_ps) / 1000.0;
        skew_words[lane] = real'(ahead[lane]) / real'(lane_period_ps);
      end
      $display("RESTART %0d last_lane=%0d phase_ns=%0.3f,%0.3f,%0.3f,%0.3f skew_words=%0.3f,%0.3f,%0.3f,%0.3f input_delay_ps=%0d frame_to_sample_cycles=%0d lane_latency_ns=%0.3f limit_ns=%0.2f",
               restart, last, phase_ns[0], phase_ns[1], phase_ns[2], phase_ns[3],
               skew_words[0], skew_words[1], skew_words[2], skew_words[3],
               delay[last], frame_latency[restart], real'(link_latency_ps) / 1000.0,
               real'(LATENCY_LIMIT_PS) / 1000.0);
      if (link_latency_ps > restart_latency_max_ps)
        restart_latency_max_ps = link_latency_ps;
    end
    note_spread("restarts", frame_latency, 6);

    // Phase sweep of the last lane over one word, then both ends of the
    // window with a lane four words ahead
    program_quiet_window(2, 1);
    for (int point = 0; point < 15; point++) begin
      relink_lanes();
      reg_write(ADDR_STATUS, 32'h0000_000E);
      last = point % 4;
      for (int lane = 0; lane < 4; lane++) begin
        ahead[lane] = (lane == last) ? 0 : random_range(0, 4 * lane_period_ps);
        delay[lane] = (point % 3 == 0) ? 14000 : 2000;
      end
      if (point < 12) begin
        phase = (point * lane_period_ps) / 12 + random_range(0, lane_period_ps / 12 - 1);
        lead = FRAME_AIM_PS - phase;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          delay[lane] = (point == 14) ? 14000 : 2000;
        ahead[(last + 2) % 4] = 4 * lane_period_ps;
        if (point == 12)
          lead = WINDOW_EARLIEST_PS + 100;
        else
          lead = delay[last] + WINDOW_LATEST_PS - 100;
      end
      plan_link(first_free_pulse_cycle(), lead, last, ahead, delay);
      quiet_session($sformatf("sweep %0d, lead %0.3f ns, delay %0d ps", point, real'(lead) / 1000.0, delay[last]),
                    2, 6, 2, 1, frame_latency[point]);
      read_status(status);
      check(status[3:0] === 4'b0001,
            $sformatf("sweep %0d: STATUS %h, lane latency %0.3f ns", point, status, real'(link_latency_ps) / 1000.0));
      if (link_latency_ps > LATENCY_LIMIT_PS)
        fail($sformatf("sweep %0d: lane latency %0.3f ns over 70.53 ns", point, real'(link_latency_ps) / 1000.0));
    end
    note_spread("phase sweep", frame_latency, 15);

    $display("FIGURE lane_latency_ns %0.3f", real'(restart_latency_max_ps) / 1000.0);
    $display("FIGURE frame_latency_spread_cycles %0d", spread_max_cycles);
  endtask

  // ==========================================================================
  // Register shadow
  // ==========================================================================
  logic [31:0] shadow_threshold;
  logic [31:0] shadow_start;
  logic [31:0] shadow_length;
  logic [31:0] shadow_shift;
  logic [31:0] shadow_nco [16];

  task automatic shadow_update(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_THRESHOLD: shadow_threshold = value;
      ADDR_START:     shadow_start = value;
      ADDR_LENGTH:    shadow_length = value;
      ADDR_SHIFT:     shadow_shift = value;
      default:
        if (address >= ADDR_NCO && address < ADDR_NCO + 12'h040 && address[1:0] == 2'b00)
          shadow_nco[(address - ADDR_NCO) >> 2] = value;
    endcase
  endtask

  task automatic shadow_clear();
    shadow_threshold = 0;
    shadow_start = 0;
    shadow_length = 0;
    shadow_shift = 0;
    for (int beam = 0; beam < 16; beam++)
      shadow_nco[beam] = 0;
  endtask

  // Reads every RW register against the last values written, names those
  // that differ, then takes the read values so that one fault is told once
  task automatic check_shadow(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    string wrong_list;
    int wrong;
    wrong = 0;
    wrong_list = "";
    for (int index = 0; index < 20; index++) begin
      case (index)
        0: begin address = ADDR_THRESHOLD; expected = shadow_threshold & 32'hFFF; end
        1: begin address = ADDR_START; expected = shadow_start & 32'h1FFFF; end
        2: begin address = ADDR_LENGTH; expected = shadow_length & 32'h1FFFF; end
        3: begin address = ADDR_SHIFT; expected = shadow_shift & 32'hF; end
        default: begin address = ADDR_NCO + 12'(4 * (index - 4)); expected = shadow_nco[index - 4]; end
      endcase
      reg_read(address, value);
      if (value !== expected) begin
        wrong++;
        wrong_list = {wrong_list, $sformatf(" %h=%h(expected %h)", address, value, expected)};
        shadow_update(address, value);
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 20 RW registers differ from the last values written%s", what, wrong, wrong_list));
  endtask

  task automatic write_random_registers();
    shadow_threshold = random_word();
    shadow_start = random_word();
    shadow_length = random_word();
    shadow_shift = random_word();
    reg_write(ADDR_THRESHOLD, shadow_threshold);
    reg_write(ADDR_START, shadow_start);
    reg_write(ADDR_LENGTH, shadow_length);
    reg_write(ADDR_SHIFT, shadow_shift);
    for (int beam = 0; beam < 16; beam++) begin
      shadow_nco[beam] = random_word();
      reg_write(ADDR_NCO + 12'(4 * beam), shadow_nco[beam]);
    end
  endtask

  // ==========================================================================
  // Register accesses around a reset
  // ==========================================================================
  bit apb_abort;

  // An access that gives up when the bench resets the APB side under it
  task automatic apb_access_abortable(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output logic error, output bit completed);
    int waits;
    completed = 1'b0;
    rdata = 32'h0;
    error = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : random_word();
    @(posedge apb_clk);
    wait_ps(APB_DRIVE_PS);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_abort) begin
      @(posedge apb_clk);
      if (apb_abort)
        break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      apb_last_waits = waits;
      if (waits > APB_MAX_WAITS) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        break;
      end
    end
    wait_ps(APB_DRIVE_PS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Write then read back, checking for lost or phantom accesses
  task automatic write_read_pairs(input string what, input int pairs);
    logic [31:0] value;
    logic [31:0] readback;
    int wrong;
    wrong = 0;
    for (int i = 0; i < pairs; i++) begin
      value = random_word();
      reg_write(ADDR_THRESHOLD, value);
      shadow_threshold = value;
      reg_read(ADDR_THRESHOLD, readback);
      wrong += (readback !== (value & 32'hFFF));
      value = random_word();
      reg_write(ADDR_NCO + 12'h3C, value);
      shadow_nco[15] = value;
      reg_read(ADDR_NCO + 12'h3C, readback);
      wrong += (readback !== value);
    end
    check(wrong == 0, $sformatf("%s: %0d write and read pairs, %0d wrong", what, 2 * pairs, wrong));
  endtask

  // One reset of the given kind at its minimum length or a little more,
  // returning right after the release (APB edge plus the drive delay)
  longint reset_release_apb_cycle;

  task automatic reset_pulse(input int kind);
    if (kind == 0) begin
      set_core_reset(1'b0);
      wait_ps(CORE_RESET_CYCLES * core_period_ps + random_range(100, 3000));
      set_core_reset(1'b1);
    end else if (kind == 1) begin
      set_apb_reset(1'b0);
      apb_abort = 1'b1;
      wait_ps(APB_RESET_CYCLES * APB_PERIOD_PS + random_range(100, 3000));
    end else begin
      stop_lanes();
      clear_of_edge(core_rise_ps, core_period_ps);
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      lane_rst_n = 4'b0000;
      apb_abort = 1'b1;
      wait_ps(LANE_RESET_CYCLES * lane_period_ps + 200);
      core_rst_n = 1'b1;
      lane_rst_n = 4'b1111;
    end
    if (kind != 0) begin
      // release just after an APB edge, so the next access starts in the
      // first cycle after the release
      @(posedge apb_clk);
      wait_ps(APB_DRIVE_PS);
      apb_rst_n = 1'b1;
      reset_release_apb_cycle = apb_cycle;
    end
    last_reset_release_ps = now_ps();
  endtask

  // One reset during one access. kind: 0 core, 1 APB, 2 all six together.
  // The reset falls offset_ps after the setup phase starts.
  task automatic reset_during_access(input int kind, input bit write, input longint offset_ps,
                                     input int parity);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic error;
    bit completed;
    logic [31:0] readback;
    string what;
    what = $sformatf("%s reset %0d ps into a %s after %s accesses", kind == 0 ? "core" : kind == 1 ? "APB" : "every",
                     offset_ps, write ? "write" : "read", parity ? "odd" : "even");
    // even or odd number of accesses since the last reset
    for (int i = 0; i < parity; i++)
      expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID before the reset");
    old_value = shadow_nco[7];
    value = random_word();
    apb_abort = 1'b0;
    completed = 1'b0;
    error = 1'b0;
    if (offset_ps < 0) begin
      // the reset with the bus idle, after writes to every register
      write_random_registers();
      for (int i = 0; i < parity; i++)
        expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID before the reset");
      apb_abort = 1'b1;
      reset_pulse(kind);
      apb_abort = 1'b0;
    end else begin
      fork
        apb_access_abortable(write, ADDR_NCO + 12'h1C, value, rdata, error, completed);
        begin
          wait_ps(offset_ps);
          reset_pulse(kind);
        end
      join
      if (completed && kind == 0 && !error && !write && rdata !== old_value)
        fail($sformatf("%s: read returned %h", what, rdata));
      if (verbose)
        note($sformatf("%s: access %s, PSLVERR %b, %0d waits, word %h", what, completed ? "completed" : "abandoned",
                       error, apb_last_waits, value));
    end

    // access in the first APB cycle after the release
    if (kind == 1) begin
      longint release_cycle;
      release_cycle = reset_release_apb_cycle;
      apb_access(1'b0, 12'hFF0, 32'h0, rdata, error);
      check(error === 1'b1 && apb_cycle - release_cycle == APB_FIRST_EDGE,
            $sformatf("%s: first access after the release completes at APB edge %0d with PSLVERR %b",
                      what, apb_cycle - release_cycle, error));
    end else begin
      // PSLVERR until the release reaches the APB side, then performed
      logic write_error;
      apb_write(ADDR_THRESHOLD, 32'h0000_0ABC, write_error);
      apb_read(ADDR_THRESHOLD, readback, error);
      if (!error && !write_error && readback !== 32'hABC)
        fail($sformatf("%s: first write after the release completed without PSLVERR and was lost (THRESHOLD %h)",
                       what, readback));
      else if (!error && write_error && readback !== 32'h0)
        fail($sformatf("%s: first write after the release had PSLVERR and took effect (THRESHOLD %h)", what, readback));
      else
        pass_note($sformatf("%s: first accesses after the release, PSLVERR %b then %b, THRESHOLD %h",
                            what, write_error, error, readback));
      wait_ps(APB_AFTER_CORE_PS);
      // the register file was reset, THRESHOLD is whatever the first write left
      shadow_clear();
      if (!error)
        shadow_threshold = readback;
      else if (!write_error)
        shadow_threshold = 32'hABC;
    end

    // outcome of the interrupted access
    if (offset_ps < 0) begin
      check_shadow({what, ", every RW register"});
    end else if (kind == 1) begin
      reg_read(ADDR_NCO + 12'h1C, readback);
      if (write)
        check(readback === old_value || readback === value,
              $sformatf("%s: NCO_FREQ[7] %h is the old or the new word", what, readback));
      else
        check(readback === old_value, $sformatf("%s: NCO_FREQ[7] kept", what));
      shadow_nco[7] = readback;
    end else begin
      logic [31:0] nco_value;
      logic [31:0] start_value;
      reg_read(ADDR_NCO + 12'h1C, nco_value);
      reg_read(ADDR_START, start_value);
      check(nco_value === 32'h0 && start_value === 32'h0,
            $sformatf("%s: NCO_FREQ[7] %h and WINDOW_START %h at their reset values", what, nco_value, start_value));
      shadow_nco[7] = nco_value;
      shadow_start = start_value;
    end
    write_read_pairs(what, 1);
  endtask

  // Core reset swept across a read. The access must end with PSLVERR or
  // return the value from before the reset. Every value written has its top
  // bit set, because read data cleared by the reset would read 0 and pass for
  // a register still at its reset value.
  localparam longint READ_SWEEP_STEP_PS = 1500;
  localparam longint READ_SWEEP_SPAN_PS = 45000;

  int read_sweep_errors;
  int read_sweep_values;
  int read_sweep_wrong;

  task automatic core_reset_during_read(input logic [11:0] address, input logic [31:0] value,
                                        input longint offset_ps);
    logic [31:0] rdata;
    logic error;
    string name;
    name = (address == ADDR_ID) ? "ID" : (address == ADDR_THRESHOLD) ? "THRESHOLD"
           : $sformatf("NCO_FREQ[%0d]", (address - ADDR_NCO) >> 2);
    if (address != ADDR_ID)
      reg_write(address, value);
    apb_idle_cycles(1);
    fork
      apb_read(address, rdata, error);
      begin
        wait_ps(offset_ps);
        set_core_reset(1'b0);
        wait_ps(CORE_RESET_CYCLES * core_period_ps + 100);
        set_core_reset(1'b1);
      end
    join
    if (error === 1'b1)
      read_sweep_errors++;
    else if (rdata === value)
      read_sweep_values++;
    else begin
      read_sweep_wrong++;
      fail($sformatf("core reset %0d ps after the setup phase of a read of %s: PSLVERR %b, PRDATA %h, expected PSLVERR or %h",
                     offset_ps, name, error, rdata, value));
    end
    wait_ps(APB_AFTER_CORE_PS);
    apb_idle_cycles(1);
  endtask

  task automatic read_sweep();
    logic [11:0] nco_address;
    longint offset;
    read_sweep_errors = 0;
    read_sweep_values = 0;
    read_sweep_wrong = 0;
    for (longint point = 0; point * READ_SWEEP_STEP_PS <= READ_SWEEP_SPAN_PS; point++) begin
      offset = point * READ_SWEEP_STEP_PS + random_range(0, 999);
      nco_address = ADDR_NCO + 12'(4 * random_range(0, 15));
      core_reset_during_read(ADDR_ID, EXPECTED_ID, offset);
      core_reset_during_read(ADDR_THRESHOLD, 32'h800 | (random_word() & 32'h7FF), offset);
      core_reset_during_read(nco_address, 32'h8000_0000 | random_word(), offset);
    end
    check(read_sweep_wrong == 0,
          $sformatf("core reset 0 to %0d ns after the setup phase of reads of ID, THRESHOLD and NCO_FREQ: %0d with PSLVERR, %0d with the value from before the reset, %0d wrong",
                    READ_SWEEP_SPAN_PS / 1000 + 1, read_sweep_errors, read_sweep_values, read_sweep_wrong));
    shadow_clear();
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID after the read sweep");
    check_shadow("after the read sweep");
    write_read_pairs("after the read sweep", 2);
  endtask

  // ==========================================================================
  // Resets run
  // ==========================================================================
  // A session the bench can check without the model, left running
  task automatic start_quiet_traffic(input int windows, input int interval);
    // a new release needs the lanes searching
    relink_lanes();
    program_quiet_window(2, 1);
    fill_quiet_words(4 * (interval * windows + 64));
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    expect_quiet_reports(windows);
    start_frames(link_pulse_cycle, longint'(interval) * 144, windows);
  endtask

  // Reports seen since the check began must be the expected ones, in order
  task automatic check_report_prefix(input string what);
    int seen;
    seen = int'(report_count) - expected_base;
    compare_reports = 1'b0;
    check(report_errors == 0 && seen <= expected_count,
          $sformatf("%s: %0d reports before the cut, all as expected", what, seen));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] rdata;
    logic error;
    longint edge_one;
    longint latency;
    int lane;

    // ---- resets at their minimum length, together, from the power-up state
    reset_minimum_together();
    read_config();
    shadow_clear();
    check_shadow("power-up with every reset at its minimum length");
    expect_reg(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after power-up");

    // ---- core reset in each cycle of a report burst
    for (int cut = 0; cut < 8; cut++) begin
      longint rise_cycle;
      start_quiet_traffic(3, 6);
      ready_hold_low = 1'b1;
      while (frame_enable)
        @(posedge core_clk);
      wait_core_cycles(3 * 144);
      ready_hold_low = 1'b0;
      ready_percent = 100;
      @(posedge core_clk);
      rise_cycle = core_cycle;
      wait_core_cycles(cut + (cut > 5 ? 4 : 0));
      wait_ps(random_range(0, core_period_ps - 300));
      set_core_reset(1'b0);
      rise_cycle = core_cycle - rise_cycle;
      // the APB side learns of the reset through two flops
      apb_idle_cycles(3);
      apb_read(ADDR_STATUS, rdata, error);
      check(error === 1'b1 && apb_last_waits == 0,
            $sformatf("burst cut %0d: access during core reset answered at once with PSLVERR (%0d waits)",
                      cut, apb_last_waits));
      check_report_prefix($sformatf("burst cut %0d, core reset %0d cycles after rpt_ready rose", cut, rise_cycle));
      set_core_reset(1'b1);
      stop_lanes();
      expect_no_reports();
      wait_ps(APB_AFTER_CORE_PS);
      wait_core_cycles(200);
      close_reports($sformatf("burst cut %0d, after the release", cut));
    end
    shadow_clear();

    // ---- frame pulse in the first cycles after a core reset
    for (int edge_index = 3; edge_index <= 6; edge_index++) begin
      reg_write(ADDR_STATUS, 32'h0000_000E);
      @(posedge core_clk);
      wait_ps(300);
      set_core_reset(1'b0);
      wait_ps(CORE_RESET_CYCLES * core_period_ps + random_range(0, 400));
      set_core_reset(1'b1);
      // edge 1 is the first core edge after the release
      edge_one = core_cycle + 1;
      start_frames(edge_one + edge_index - 2, 144, 1);
      wait_ps(APB_AFTER_CORE_PS);
      wait_core_cycles(20);
      read_status(status);
      check(status[STATUS_ALIGN_ERROR] === (edge_index >= CORE_FIRST_EDGE),
            $sformatf("frame pulse at core edge %0d after the core reset: align_error %b", edge_index,
                      status[STATUS_ALIGN_ERROR]));
    end
    reg_write(ADDR_STATUS, 32'h0000_000E);

    // ---- register accesses with a reset in each cycle: core reset in
    //      steps of about two core cycles, APB reset in half APB cycles, all
    //      six together in a few places
    for (int kind = 0; kind < 3; kind++) begin
      for (int direction = 0; direction < 2; direction++) begin
        longint step;
        longint span;
        step = (kind == 0) ? 2 * core_period_ps : (kind == 1) ? APB_PERIOD_PS / 2 : 3 * APB_PERIOD_PS;
        span = (kind == 2) ? 6 * APB_PERIOD_PS : 9 * APB_PERIOD_PS;
        for (longint offset = 0; offset < span; offset += step)
          reset_during_access(kind, direction, offset + random_range(0, step - 1), int'(random_range(0, 1)));
      end
    end

    // ---- core reset swept across reads of ID and of written registers
    read_sweep();

    // ---- APB reset alone in mid-traffic: reports and registers untouched
    read_config();
    relink_lanes();
    short_prepare(1, 1, 268, 300, 1'b1);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    fork
      short_session("APB reset during traffic", latency);
      begin
        longint release_cycle;
        wait_core_cycles(link_pulse_cycle - core_cycle + random_range(2000, 30000));
        set_apb_reset(1'b0);
        wait_ps(APB_RESET_CYCLES * APB_PERIOD_PS + random_range(0, 5000));
        set_apb_reset(1'b1);
        wait_ps(APB_DRIVE_PS);
        release_cycle = apb_cycle;
        reg_read(ADDR_THRESHOLD, rdata);
        check(apb_cycle - release_cycle >= APB_FIRST_EDGE && rdata === short_threshold,
              $sformatf("APB reset in traffic: first access completes at APB edge %0d, THRESHOLD kept (%0d)",
                        apb_cycle - release_cycle, rdata));
      end
    join

    // ---- each lane reset alone at a random slot, then a restart with
    //      markers and no other reset
    for (lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_STATUS, 32'h0000_000E);
      stop_lanes();
      start_quiet_traffic(40, 6);
      wait_core_cycles(link_pulse_cycle - core_cycle + 144 * 6 + random_range(0, 144 * 6));
      // no pulse while the lanes search, so that align_error stays clear
      frame_enable = 1'b0;
      set_lane_reset(lane, 1'b0);
      wait_ps(LANE_RESET_CYCLES * lane_period_ps + random_range(0, 4 * lane_period_ps));
      read_status(status);
      check(status[7:4] === 4'(1 << lane) && status[STATUS_ALIGNED] === 1'b0,
            $sformatf("lane %0d reset in traffic: STATUS %h shows the lane in reset, not aligned", lane, status));
      set_lane_reset(lane, 1'b1);
      frame_enable = 1'b0;
      check_report_prefix($sformatf("lane %0d reset in traffic", lane));
      stop_lanes();
      wait_core_cycles(400);
      read_status(status);
      check(status[7:0] === 8'h00,
            $sformatf("lane %0d reset in traffic: no error flag on any lane (STATUS %h)", lane, status));
      if (lane < 3) begin
        plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
        quiet_session($sformatf("restart after lane %0d reset", lane), 2, 6, 2, 1, latency);
      end
    end
    // the last restart with reports of every beam, so delays and bins are checked
    short_prepare(1, 1, 268, 300, 1'b0);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    short_session("restart after lane 3 reset", latency);
    read_status(status);
    check(status[7:0] === 8'h01, $sformatf("restart after lane 3 reset: STATUS %h", status));

    // ---- markers around the first accepting lane edge after a lane reset
    program_quiet_window(2, 1);
    foreach (marker_edges[i]) begin
      int edge_index;
      longint ahead [4];
      longint delay [4];
      longint marker_rise;
      longint edge_zero;
      edge_index = marker_edges[i];
      lane = i % 4;
      reg_write(ADDR_STATUS, 32'h0000_000E);
      stop_lanes();
      wait_core_cycles(600);
      set_lane_reset(lane, 1'b0);
      wait_ps(LANE_RESET_CYCLES * lane_period_ps + random_range(100, lane_period_ps - 100));
      set_lane_reset(lane, 1'b1);
      // edge 1 is the first lane edge after the release
      marker_rise = lane_next_rise_ps[lane] + (edge_index - 1) * lane_period_ps;
      // The other lanes' markers come 12 periods after the release, so the
      // reset lane runs ahead of them by up to 4 words.
      for (int other = 0; other < 4; other++) begin
        ahead[other] = 0;
        delay[other] = 2000;
      end
      edge_zero = marker_rise + (MARKER_QUIET_PERIODS - 8) * lane_period_ps + FRAME_AIM_PS;
      begin
        longint kept_rise;
        kept_rise = lane_next_rise_ps[lane];
        plan_link((edge_zero - core_first_rise_ps) / core_period_ps, FRAME_AIM_PS - random_range(0, lane_period_ps - 1),
                  (lane + 1) % 4, ahead, delay);
        // the reset lane keeps its clock, with its marker captured at that edge
        lane_next_rise_ps[lane] = kept_rise;
        lane_e0_ps[lane] = marker_rise;
      end
      fill_quiet_words(4 * (6 * 2 + 64));
      if (edge_index >= LANE_FIRST_MARKER_EDGE)
        expect_quiet_reports(2);
      else
        expect_no_reports();
      start_frames(link_pulse_cycle, 6 * 144, 2);
      wait_core_cycles(link_pulse_cycle - core_cycle + 14 * 144);
      if (edge_index >= LANE_FIRST_MARKER_EDGE)
        wait_reports(core_cycle + 2000, $sformatf("lane %0d marker at edge %0d after its reset", lane, edge_index));
      wait_core_cycles(100);
      close_reports($sformatf("lane %0d marker at edge %0d", lane, edge_index));
      read_status(status);
      if (edge_index >= LANE_FIRST_MARKER_EDGE)
        check(status[3:0] === 4'b0001,
              $sformatf("lane %0d marker at lane edge %0d after its reset accepted (STATUS %h)", lane, edge_index, status));
      else
        check(status[STATUS_ALIGN_ERROR] === 1'b1 && status[STATUS_ALIGNED] === 1'b0,
              $sformatf("lane %0d marker at lane edge %0d after its reset ignored, the pulse gives align_error (STATUS %h)",
                        lane, edge_index, status));
    end
    stop_lanes();

    // ---- core reset alone in mid-traffic, then a restart
    reg_write(ADDR_STATUS, 32'h0000_000E);
    ready_percent = 60;
    start_quiet_traffic(8, 6);
    while (report_count - expected_base < 24 && frame_enable)
      @(posedge core_clk);
    wait_ps(random_range(100, 5 * core_period_ps));
    set_core_reset(1'b0);
    frame_enable = 1'b0;
    apb_idle_cycles(3);
    apb_read(ADDR_ID, rdata, error);
    check(error === 1'b1 && apb_last_waits == 0, "core reset in traffic: access answered at once with PSLVERR");
    wait_ps(CORE_RESET_CYCLES * core_period_ps + random_range(0, 20000));
    check_report_prefix("core reset in traffic");
    set_core_reset(1'b1);
    stop_lanes();
    ready_percent = 100;
    wait_ps(APB_AFTER_CORE_PS);
    shadow_clear();
    check_shadow("core reset in traffic");
    expect_reg(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after the core reset");
    expect_reg(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after the core reset");
    start_quiet_traffic(2, 6);
    wait_reports(link_pulse_cycle + 2 + 20 * 144 + 3000, "restart after a core reset in traffic");
    close_reports("restart after a core reset in traffic");
  endtask

  // Lane i mod 4 takes entry i, so every lane sees its last ignored edge (8)
  int marker_edges [12] = '{1, 2, 3, 4, 8, 9, 10, 7, 9, 8, 8, 8};

  // ==========================================================================
  // APB run
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] config_word;
    logic error;
    int min_waits;
    int max_waits;
    int bad;
    logic [11:0] unmapped [14] = '{12'h020, 12'h024, 12'h0FC, 12'h080, 12'h140, 12'h144, 12'h200, 12'h7FC,
                                   12'hFFC, 12'h001, 12'h002, 12'h013, 12'h102, 12'h13F};

    power_on();
    shadow_clear();

    // ---- reset values
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID reset value");
    reg_read(ADDR_CONFIG, config_word);
    check(config_word[3:0] >= 6 && config_word[3:0] <= 10 && config_word[12:8] == 3 * config_word[3:0]
          && (config_word & ~32'h0000_1F0F) == 0,
          $sformatf("CONFIG %h: %0d columns, %0d bin_count", config_word, config_word[3:0], config_word[12:8]));
    expect_reg(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    expect_reg(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT reset value");
    check_shadow("RW reset values");

    // ---- every RW register, its width and reserved bits
    min_waits = 1000;
    max_waits = 0;
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        shadow_threshold = 32'hFFFF_FFFF;
        shadow_start = 32'hFFFF_FFFF;
        shadow_length = 32'hFFFF_FFFF;
        shadow_shift = 32'hFFFF_FFFF;
        reg_write(ADDR_THRESHOLD, shadow_threshold);
        reg_write(ADDR_START, shadow_start);
        reg_write(ADDR_LENGTH, shadow_length);
        reg_write(ADDR_SHIFT, shadow_shift);
      end else begin
        write_random_registers();
      end
      if (apb_last_waits < min_waits)
        min_waits = apb_last_waits;
      if (apb_last_waits > max_waits)
        max_waits = apb_last_waits;
      check_shadow($sformatf("write and read back, round %0d", round));
    end
    note($sformatf("register accesses took %0d to %0d wait states", min_waits, max_waits));

    // ---- read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF1);
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID after a write");
    expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, config_word, "CONFIG after a write");
    expect_reg(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writes to its read-only bits");

    // ---- unmapped addresses: PSLVERR at once, no effect
    bad = 0;
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], random_word(), error);
      bad += (error !== 1'b1 || apb_last_waits != 0);
      apb_read(unmapped[i], rdata, error);
      bad += (error !== 1'b1 || apb_last_waits != 0);
    end
    check(bad == 0, $sformatf("%0d unmapped addresses answered with PSLVERR in the first access cycle", 2 * $size(unmapped)));
    check_shadow("after writes to unmapped addresses");

    // ---- PSLVERR during core reset, and registers back to 0 after it
    set_core_reset(1'b0);
    apb_idle_cycles(3);
    bad = 0;
    apb_read(ADDR_ID, rdata, error);
    bad += (error !== 1'b1 || apb_last_waits != 0);
    apb_write(ADDR_THRESHOLD, 32'h123, error);
    bad += (error !== 1'b1 || apb_last_waits != 0);
    wait_ps(CORE_RESET_CYCLES * core_period_ps);
    apb_read(ADDR_THRESHOLD, rdata, error);
    bad += (error !== 1'b1 || apb_last_waits != 0);
    check(bad == 0, "accesses during core reset answered with PSLVERR in the first access cycle");
    set_core_reset(1'b1);
    wait_ps(APB_AFTER_CORE_PS);
    shadow_clear();
    check_shadow("registers after a core reset");

    // ---- a core reset of the minimum length clears every register
    write_random_registers();
    set_core_reset(1'b0);
    wait_ps(CORE_RESET_CYCLES * core_period_ps + 100);
    set_core_reset(1'b1);
    wait_ps(APB_AFTER_CORE_PS);
    shadow_clear();
    check_shadow("registers after a core reset of 24 core cycles");

    // ---- each reset alone after an even and an odd number of accesses,
    //      with an access in the first APB cycle after the release
    for (int kind = 0; kind < 2; kind++)
      for (int parity = 0; parity < 2; parity++)
        for (int direction = 0; direction < 2; direction++)
          reset_during_access(kind, direction, -1000000, parity);

    // ---- align_error by a pulse with no lane armed, W1C
    start_frames(core_cycle + 3, 144, 1);
    wait_core_cycles(20);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h02, "pulse with no marker sets align_error");
    reg_write(ADDR_STATUS, 32'h0000_000D);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h02, "W1C of the other bits leaves align_error");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h00, "W1C clears align_error");

    // ---- buffer_error by an overflow and by an underflow, W1C
    buffer_error_check();

    // ---- W1C against a set: clears swept across a pulse. Once a clear comes
    //      after the pulse's set, every later clear must also win.
    begin
      bit previous;
      int changes;
      bit outcome;
      changes = 0;
      previous = 1'b1;
      for (int point = 0; point < 24; point++) begin
        longint pulse;
        reg_write(ADDR_STATUS, 32'h0000_0002);
        apb_idle_cycles(3);
        pulse = core_cycle + 10;
        start_frames(pulse, 144, 1);
        wait_ps(point * 800 - 6000 + random_range(0, 500));
        reg_write(ADDR_STATUS, 32'h0000_0002);
        wait_core_cycles(20);
        reg_read(ADDR_STATUS, status);
        outcome = status[STATUS_ALIGN_ERROR];
        if (outcome != previous)
          changes++;
        if (outcome == 1'b1 && previous == 1'b0)
          fail($sformatf("W1C sweep point %0d: flag set again by a clear that came later", point));
        previous = outcome;
      end
      check(changes == 1, $sformatf("W1C against set: the outcome changes once over the sweep (%0d)", changes));
    end
    reg_write(ADDR_STATUS, 32'h0000_000E);

    // ---- NCO writes while traffic runs: every write kept in its own beam
    start_quiet_traffic(6, 6);
    wait_core_cycles(link_pulse_cycle - core_cycle + 10);
    for (int i = 0; i < 24; i++) begin
      int beam;
      beam = int'(random_range(0, 15));
      shadow_nco[beam] = random_word();
      reg_write(ADDR_NCO + 12'(4 * beam), shadow_nco[beam]);
      apb_idle_cycles(int'(random_range(0, 3)));
    end
    check_shadow("NCO writes during traffic");
    wait_reports(link_pulse_cycle + 2 + 6 * 6 * 144 + 3000, "reports during NCO writes");
    close_reports("NCO writes during traffic");

    // ---- window registers changed while windows are open
    window_change_check();

    // ---- window base of pulses off the sample period
    window_phase_check();

    // ---- pulses that cut open windows
    window_cut_check();

    // ---- rho at a low signal level
    low_level_check();

    // ---- frequencies programmed before a lane reset still apply
    nco_after_lane_reset();

    check(register_waits_low == REGISTER_WAITS && register_waits_high == REGISTER_WAITS,
          $sformatf("every register access with the core running took %0d to %0d wait states", register_waits_low,
                    register_waits_high));
  endtask

  // Overflow: one lane's marker 20 words ahead fills its buffer before the
  // release, and the first read finds it full. Underflow: the last lane's
  // clock stops for three words while aligned.
  task automatic buffer_error_check();
    logic [31:0] status;
    longint ahead [4];
    longint delay [4];
    int last;
    relink_lanes();
    program_quiet_window(2, 1);
    fill_quiet_words(4 * 64);
    last = int'(random_range(0, 3));
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = (lane == last) ? 0 : random_range(0, 4 * lane_period_ps);
      delay[lane] = 2000;
    end
    ahead[(last + 1) % 4] = 20 * lane_period_ps;
    plan_link(first_free_pulse_cycle() + 16 * 36, FRAME_AIM_PS - random_range(0, lane_period_ps - 1), last, ahead, delay);
    expect_no_reports();
    start_frames(link_pulse_cycle, 144, 1);
    wait_core_cycles(link_pulse_cycle - core_cycle + 1000);
    close_reports("overflow at the release");
    read_status(status);
    // the overflow, while armed, sends the block back to search, so the pulse
    // that follows also sets align_error
    check(status[3:0] === 4'b0110,
          $sformatf("lane %0d 20 words ahead overflows before the pulse, STATUS %h", (last + 1) % 4, status));
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h02, "W1C clears buffer_error alone");
    reg_write(ADDR_STATUS, 32'h0000_0002);

    relink_lanes();
    program_quiet_window(2, 1);
    fill_quiet_words(4 * 6 * 8);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    expect_quiet_reports(6);
    start_frames(link_pulse_cycle, 6 * 144, 6);
    wait_core_cycles(link_pulse_cycle - core_cycle + 2 * 6 * 144 + random_range(0, 6 * 144));
    frame_enable = 1'b0;
    if (verbose) begin
      read_status(status);
      note($sformatf("underflow: STATUS %h before the lane clock stops", status));
    end
    @(negedge lane_clk[link_last_lane]);
    lane_next_rise_ps[link_last_lane] += 3 * lane_period_ps;
    wait_core_cycles(6 * 144);
    check_report_prefix("underflow in traffic");
    read_status(status);
    check(status[3:0] === 4'b0100,
          $sformatf("lane %0d clock held for three words: underflow, STATUS %h", link_last_lane, status));
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h00, "W1C clears buffer_error after the underflow");
  endtask

  // Windows of the pulses p = 0..4 with settings changed inside window 1, 2
  // and 3. A report of a quiet window comes at its last hypothesis, so the
  // report time against the pulse tells which settings a window used.
  task automatic window_change_check();
    longint interval;
    longint base_latency;
    longint latency;
    int seen [5];
    longint first_cycle [5];
    int starts [5] = '{2, 2, 4, 4, 3};
    int lengths [5] = '{3, 3, 2, 0, 1};
    relink_lanes();
    interval = 10;
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_START, starts[0]);
    reg_write(ADDR_LENGTH, lengths[0]);
    fill_quiet_words(4 * (interval * 5 + 64));
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    compare_reports = 1'b0;
    expected_base = int'(report_count);
    start_frames(link_pulse_cycle, interval * 144, 5);
    for (int pulse = 1; pulse < 5; pulse++) begin
      // one sample period after pulse p, inside its window
      wait_core_cycles(link_pulse_cycle + pulse * interval * 144 + 144 - core_cycle);
      if (pulse < 4) begin
        reg_write(ADDR_START, starts[pulse + 1]);
        reg_write(ADDR_LENGTH, lengths[pulse + 1]);
      end
    end
    wait_core_cycles(interval * 144 + 2000);
    for (int p = 0; p < 5; p++) begin
      seen[p] = 0;
      first_cycle[p] = -1;
    end
    for (int i = expected_base; i < report_count; i++) begin
      int p;
      p = int'((report_cycle[i] - link_pulse_cycle) / (interval * 144));
      if (p >= 0 && p < 5) begin
        if (seen[p] == 0)
          first_cycle[p] = report_cycle[i] - (link_pulse_cycle + p * interval * 144);
        if (report_word[i] !== {beam_at(seen[p] % 16), 60'h0})
          fail($sformatf("window change: report %0d of window %0d is %h", seen[p], p, report_word[i]));
        seen[p]++;
      end
    end
    base_latency = first_cycle[0] - (starts[0] + lengths[0] - 1) * 144;
    for (int p = 0; p < 5; p++) begin
      if (lengths[p] == 0)
        check(seen[p] == 0, $sformatf("window change: window %0d with length 0 gives no report (%0d)", p, seen[p]));
      else begin
        latency = first_cycle[p] - (starts[p] + lengths[p] - 1) * 144;
        check(seen[p] == 16 && latency == base_latency,
              $sformatf("window change: window %0d uses start %0d length %0d (%0d reports, offset %0d cycles)",
                        p, starts[p], lengths[p], seen[p], latency - base_latency));
      end
    end
  endtask

  // Pulses off the sample period. A window's base is the index of the first
  // read of a sample period after the registered pulse, and a read in the
  // pulse's own cycle does not count: a pulse up to 143 cycles early keeps
  // the nominal base, one that lands on the read or later takes the next.
  // Each window's first report, at its last hypothesis, tells its base.
  task automatic window_phase_check();
    localparam int PULSES = 6;
    longint interval;
    longint offset [PULSES];
    longint base [PULSES];
    longint pulse_cycle;
    longint latency;
    longint base_latency;
    int start;
    int length;
    relink_lanes();
    interval = 10;
    start = 3;
    length = 2;
    offset[0] = 0;
    offset[1] = -random_range(1, 142);
    offset[2] = 1;
    offset[3] = random_range(2, 100);
    offset[4] = 0;
    offset[5] = -143;
    for (int p = 0; p < PULSES; p++)
      base[p] = p * interval + (offset[p] > 0 ? 1 : 0);
    program_quiet_window(start, length);
    fill_quiet_words(4 * (int'(interval) * PULSES + 64));
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    expect_quiet_reports(PULSES);

    // one pulse at a time, each armed well before its cycle
    for (int p = 0; p < PULSES; p++) begin
      pulse_cycle = link_pulse_cycle + p * interval * 144 + offset[p];
      if (p > 0)
        wait_core_cycles(pulse_cycle - core_cycle - 20);
      start_frames(pulse_cycle, 0, 1);
    end
    wait_reports(link_pulse_cycle + (base[PULSES - 1] + start + length) * 144 + 3000, "pulses off the sample period");
    wait_core_cycles(100);
    close_reports("pulses off the sample period");

    if (report_count - expected_base >= 16 * PULSES) begin
      base_latency = report_cycle[expected_base] - link_pulse_cycle;
      for (int p = 1; p < PULSES; p++) begin
        latency = report_cycle[expected_base + 16 * p] - link_pulse_cycle - base[p] * 144;
        check(latency == base_latency,
              $sformatf("pulse %0d cycles off the period: window base %0d (report %0d cycles off)", offset[p],
                        base[p], latency - base_latency));
      end
    end
  endtask

  // Stream timing of the specification: the release cycle comes two cycles
  // after the pulse's own, makes the read of word 0 and reads again every
  // 36 cycles, and strobe i of sample index n reaches the peak tracker 68
  // cycles after its read, 9 i cycles into the sample period.
  function automatic longint tracker_cycle(input longint index, input int position);
    return link_pulse_cycle + 2 + 144 * index + 9 * position + 68;
  endfunction

  // Window base of a pulse driven after core edge pulse_cycle: the first
  // read with k mod 4 = 0 after the cycle of the registered pulse
  function automatic longint pulse_base(input longint pulse_cycle);
    if (pulse_cycle <= link_pulse_cycle)
      return 0;
    return (pulse_cycle - link_pulse_cycle + 143) / 144;
  endfunction

  // Pulses inside open windows. Each pulse after the first latches while the
  // window before it is still closing, from four cycles before to four after
  // strobe 7 of its last index reaches the peak tracker, one cycle apart over
  // the nine pulses, so the latch meets every cycle of a strobe slot. A beam
  // reports only when its report is written before the latch, and either way
  // when it is written in the latch cycle. The last window runs to its end.
  task automatic window_cut_check();
    localparam int CUTS = 9;
    longint pulse [CUTS + 1];
    longint latch [CUTS + 1];
    int     step [CUTS + 1];
    int     required [CUTS + 1];
    int     optional [CUTS + 1];
    int     next;
    logic [31:0] status;
    relink_lanes();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    program_quiet_window(2, 1);
    fill_quiet_words(4 * 64);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    compare_reports = 1'b0;
    expected_base = int'(report_count);

    // pulse cycles and the reports that each window must give
    pulse[0] = link_pulse_cycle;
    latch[0] = pulse[0] + 2;
    for (int w = 0; w <= CUTS; w++) begin
      longint last_index;
      last_index = pulse_base(pulse[w]) + 2;
      required[w] = 16;
      optional[w] = 0;
      step[w] = 0;
      if (w < CUTS) begin
        // the last step is 0, whose new window then runs to its end
        step[w] = (w + 5) % 9 - 4;
        latch[w + 1] = tracker_cycle(last_index, 7) + step[w];
        pulse[w + 1] = latch[w + 1] - 2;
        required[w] = 0;
        for (int position = 0; position < 16; position++) begin
          longint written;
          written = tracker_cycle(last_index, position) + 3;
          if (written < latch[w + 1])
            required[w]++;
          else if (written == latch[w + 1])
            optional[w]++;
        end
      end
    end

    // one pulse at a time, each armed well before its cycle
    for (int w = 0; w <= CUTS; w++) begin
      if (w > 0)
        wait_core_cycles(pulse[w] - core_cycle - 20);
      start_frames(pulse[w], 0, 1);
    end
    wait_core_cycles(tracker_cycle(pulse_base(pulse[CUTS]) + 2, 15) - core_cycle + 100);

    // A window's reports reach the port a few cycles after they are written,
    // and the next window's first hypothesis comes at least 356 cycles after
    // its latch, so 200 cycles after a latch divide the two.
    next = expected_base;
    for (int w = 0; w <= CUTS; w++) begin
      longint boundary;
      int seen;
      int wrong;
      boundary = (w < CUTS) ? latch[w + 1] + 200 : core_cycle + 1;
      seen = 0;
      wrong = 0;
      while (next < report_count && report_cycle[next] < boundary) begin
        if (report_word[next] !== {beam_at(seen % 16), 60'h0})
          wrong++;
        seen++;
        next++;
      end
      if (w < CUTS)
        check(wrong == 0 && seen >= required[w] && seen <= required[w] + optional[w],
              {$sformatf("window cut %0d, latch %0d cycles after strobe 7 of the last index: %0d reports in strobe order, %0d predicted",
                         w, step[w], seen, required[w]), optional[w] > 0 ? " or one more" : ""});
      else
        check(wrong == 0 && seen == 16,
              $sformatf("window after the last cut: %0d of 16 reports in strobe order", seen));
    end
    check(next == report_count, $sformatf("window cuts: %0d reports after the last window", report_count - next));
    read_status(status);
    check(status[3:0] === 4'b0001, $sformatf("window cuts: STATUS %h, aligned, no error", status));
  endtask

  // Normalization at a low signal level. Amplitudes of 1 and 2 just after
  // the first repetition keep 3EF between about 10^4 and 10^5, so a few tens
  // of units of M move rho by one, where a full-scale signal (3EF near 10^12)
  // leaves every low bit of M below rho's floor. A threshold of at most 4
  // lets most beams report their rho.
  task automatic low_level_check();
    logic [31:0] status;
    longint latency;
    relink_lanes();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    short_prepare(1, 1, 258, 262, 1'b0, 1'b0, 1, 2, 4);
    if (short_detections < 8)
      fail($sformatf("low signal level: %0d detections predicted, too few to check rho", short_detections));
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    short_session("low signal level", latency);
    read_status(status);
    check(status[3:0] === 4'b0001, $sformatf("low signal level: STATUS %h, aligned, no error", status));
  endtask

  // Program all 16 frequencies, reset lane 2 alone, restart: the reports of
  // a short session with Doppler on every beam must still come out right.
  task automatic nco_after_lane_reset();
    logic [31:0] status;
    longint latency;
    stop_lanes();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    short_prepare(1, 1, 268, 300, 1'b1);
    wait_core_cycles(300);
    set_lane_reset(2, 1'b0);
    wait_ps(LANE_RESET_CYCLES * lane_period_ps + random_range(0, lane_period_ps));
    set_lane_reset(2, 1'b1);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    short_session("frequencies programmed before a lane 2 reset", latency);
    read_status(status);
    check(status[3:0] === 4'b0001, $sformatf("NCO after lane reset: STATUS %h", status));
  endtask

  // ==========================================================================
  // Fast lane run
  // ==========================================================================
  // One lane's clock runs 25% fast from about 300 core cycles after the
  // release. It then gains one word on the lockstep reads every four word
  // periods and fills its buffer within about 60 word periods.
  localparam int LANE_FAST_LIMIT_PERIODS = 100;

  task automatic test_lane_fast();
    logic [31:0] status;
    longint change_ps;
    longint limit_ps;
    longint aligned_ps;
    longint latency;
    real ahead_words;
    int fast_lane;

    power_on();

    // ---- normal link start
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_START, 32'd2);
    reg_write(ADDR_LENGTH, 32'd1);
    reg_write(ADDR_SHIFT, 32'd1);
    reg_write(ADDR_STATUS, 32'h0000_000E);
    fill_quiet_words(4 * 64);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    expect_quiet_reports(1);
    start_frames(link_pulse_cycle, 144, 1);
    wait_core_cycles(link_pulse_cycle + 2 + 240 - core_cycle);
    expect_reg(ADDR_STATUS, 32'hFF, 32'h01, "aligned before the lane clock changes");

    // ---- one lane 25% fast, kept there
    fast_lane = int'(random_range(0, 3));
    ahead_words = real'(link_marker_ps[link_last_lane] - link_marker_ps[fast_lane]) / real'(lane_period_ps);
    lane_set_period(fast_lane, lane_period_ps * 4 / 5);
    change_ps = lane_e0_ps[fast_lane];
    limit_ps = change_ps + LANE_FAST_LIMIT_PERIODS * lane_period_ps;
    note($sformatf("lane %0d, %0.2f words ahead of the last lane (%0d), runs at %0d ps from %0.3f ns, %0d core cycles after the release",
                   fast_lane, ahead_words, link_last_lane, lane_clock_ps[fast_lane], real'(change_ps) / 1000.0,
                   (change_ps - core_edge_ps(link_pulse_cycle + 2)) / core_period_ps));

    // ---- poll STATUS until the overflow shows
    aligned_ps = -1;
    status = 32'h0;
    apb_idle_cycles(1);
    while (status[STATUS_BUFFER_ERROR] !== 1'b1 && now_ps() < limit_ps) begin
      read_status(status);
      if (status[STATUS_ALIGNED] === 1'b1)
        aligned_ps = now_ps();
    end
    if (status[STATUS_BUFFER_ERROR] !== 1'b1)
      fail($sformatf("lane %0d 25%% fast: no buffer_error within %0d word periods of the change, STATUS %h, aligned until %0.3f ns",
                     fast_lane, LANE_FAST_LIMIT_PERIODS, status, real'(aligned_ps) / 1000.0));
    else
      check(status[7:0] === 8'h04,
            $sformatf("lane %0d 25%% fast: STATUS %h %0.1f word periods after the change, last seen aligned %0.1f word periods after it",
                      fast_lane, status, real'(now_ps() - change_ps) / real'(lane_period_ps),
                      real'(aligned_ps - change_ps) / real'(lane_period_ps)));
    wait_reports(link_pulse_cycle + 2 + 3 * 144 + 3000, "window before the overflow");
    latency = (report_count > expected_base) ? report_cycle[expected_base] - link_pulse_cycle - 144 * 2 : -1;
    wait_core_cycles(100);
    close_reports("window before the overflow");
    check(latency == FRAME_TO_REPORT_CYCLES,
          $sformatf("first link start: frame pulse to first report %0d core cycles, planned release gives %0d",
                    latency, FRAME_TO_REPORT_CYCLES));

    // ---- lane back at its rate, flag cleared, a new link start
    lane_set_period(fast_lane, lane_period_ps);
    stop_lanes();
    apb_idle_cycles(1);
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_reg(ADDR_STATUS, 32'hFF, 32'h00, "W1C clears buffer_error, the block waits for new markers");
    short_prepare(1, 1, 256, 268, 1'b0);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    short_session("link start after the overflow", latency);
    read_status(status);
    check(status[7:0] === 8'h01, $sformatf("link start after the overflow: STATUS %h", status));
    check(latency == FRAME_TO_REPORT_CYCLES,
          $sformatf("link start after the overflow: frame pulse to first report %0d core cycles, planned release gives %0d",
                    latency, FRAME_TO_REPORT_CYCLES));
  endtask

  // ==========================================================================
  // Back-pressure run
  // ==========================================================================
  // A short session with a pulse every 8 sample periods. The windows of the
  // first 31 pulses have length 0, so that every report carries lag sums, and
  // every beam repeats, so that no two reports are alike.
  task automatic test_backpressure();
    logic [31:0] drops;
    logic [31:0] status;
    int kept;
    int lost;
    int wrong;
    int total;
    power_on();
    reg_write(ADDR_STATUS, 32'h0000_000E);
    short_prepare(63, 8, 2, 3, 1'b1, 1'b1);
    short_first_window = 31;
    short_expected();
    total = 16 * (short_windows - short_first_window);
    reg_write(ADDR_LENGTH, 32'h0);
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    compare_reports = 1'b0;
    expected_base = int'(report_count);
    ready_hold_low = 1'b1;
    start_frames(link_pulse_cycle, longint'(short_interval) * 144, short_windows);

    // the window length, written between pulses 30 and 31
    while (frame_pulse_count < 31)
      @(posedge core_clk);
    wait_core_cycles(20);
    reg_write(ADDR_LENGTH, short_length);

    // rpt_ready low until reports are dropped, then some more
    drops = 0;
    while (drops < 40 && frame_enable) begin
      apb_idle_cycles(40);
      reg_read(ADDR_DROPS, drops);
    end
    read_status(status);
    check(status[STATUS_DROPPED] === 1'b1 && drops > 0 && report_count == expected_base,
          $sformatf("queue full with rpt_ready low: STATUS %h, DROP_COUNT %0d, no transfer", status, drops));
    ready_hold_low = 1'b0;
    ready_percent = 100;
    wait_core_cycles(link_pulse_cycle + 2 + longint'(short_samples) * 144 + 3000 - core_cycle);
    reg_read(ADDR_DROPS, drops);

    // seen = expected with one run of drops after the queue's capacity
    kept = int'(report_count) - expected_base;
    lost = total - kept;
    check(lost == int'(drops), $sformatf("back-pressure: %0d of %0d reports seen, %0d lost, DROP_COUNT %0d",
                                         kept, total, lost, drops));
    wrong = 0;
    for (int i = 0; i < kept; i++) begin
      int source;
      source = (i < QUEUE_CAPACITY) ? i : i + lost;
      if (source >= total || report_word[expected_base + i] !== short_report[source]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("back-pressure: report %0d is %h, expected %h", i, report_word[expected_base + i],
                         source < total ? short_report[source] : 64'hx));
      end
    end
    // the reports on either side of the capacity must tell a gap of lost
    // reports from none
    for (int i = QUEUE_CAPACITY - 4; i < QUEUE_CAPACITY + 4; i++)
      if (lost > 0 && i + lost < total && short_report[i] === short_report[i + lost])
        fail($sformatf("back-pressure: predicted reports %0d and %0d are alike, the capacity check is blunt", i, i + lost));
    check(wrong == 0 && kept > QUEUE_CAPACITY,
          $sformatf("back-pressure: the first %0d reports kept in order, the rest after the drops (%0d wrong, %0d detections)",
                    QUEUE_CAPACITY, wrong, short_detections));

    // drop flag and count clear
    reg_write(ADDR_DROPS, 32'h0);
    expect_reg(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT cleared by a write");
    reg_write(ADDR_STATUS, 32'h0000_0008);
    expect_reg(ADDR_STATUS, 32'h0F, 32'h01, "report_dropped cleared by W1C, still aligned");
  endtask

  // ==========================================================================
  // Long window run
  // ==========================================================================
  // One window from sample index 2 over 65,600 samples, so that a delay uses
  // bit 16 of its field and the peaks fall at indices that set bits 12 to
  // 16. Seven beams carry a preamble of five repetitions, two carry low
  // noise and the rest are zero. No stored case reaches index 65,536, and
  // its lane words would not fit in lane_words, so the words are made on the
  // fly and the reports are predicted here over all three lags.
  localparam int LONG_START      = 2;
  localparam int LONG_LENGTH     = 65600;
  localparam int LONG_SAMPLES    = LONG_START + LONG_LENGTH + 16;
  localparam int LONG_REPEATS    = 5;
  localparam int LONG_NOISE_SPAN = 1021;

  // Planted beams: first sample before a random offset of up to 31, quarter
  // turns per repetition, and amplitude, where 0 is full scale. The first
  // plateau point comes 1023 samples after the first sample.
  int long_plant_beam      [7] = '{5, 13, 2, 8, 7, 11, 0};
  int long_plant_first     [7] = '{64520, 64540, 3300, 12000, 20000, 53000, 0};
  int long_plant_turns     [7] = '{0, 2, 1, 3, 1, 0, 2};
  int long_plant_amplitude [7] = '{0, 0, 0, 100, 40, 12, 0};
  int long_noise_beam      [2] = '{3, 14};

  int                 long_first     [16];    // -1 where no preamble is planted
  int                 long_turn      [16];
  bit                 long_noise     [16];
  logic signed [15:0] long_pattern_i [16][256];
  logic signed [15:0] long_pattern_q [16][256];
  logic signed [15:0] long_noise_i   [16][LONG_NOISE_SPAN];
  logic signed [15:0] long_noise_q   [16][LONG_NOISE_SPAN];
  int                 long_threshold;
  logic [63:0]        long_report    [16];

  // Lane input, 16-bit I and Q
  function automatic logic [31:0] long_input(input int beam, input int n);
    int offset;
    int turns;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic signed [15:0] swap;
    if (n < 0)
      return 32'h0;
    if (long_noise[beam])
      return {long_noise_i[beam][n % LONG_NOISE_SPAN], long_noise_q[beam][n % LONG_NOISE_SPAN]};
    offset = n - long_first[beam];
    if (long_first[beam] < 0 || offset < 0 || offset >= 256 * LONG_REPEATS)
      return 32'h0;
    value_i = long_pattern_i[beam][offset % 256];
    value_q = long_pattern_q[beam][offset % 256];
    turns = (long_turn[beam] * (offset / 256)) % 4;
    for (int turn = 0; turn < turns; turn++) begin
      swap = value_i;
      value_i = -value_q;
      value_q = swap;
    end
    return {value_i, value_q};
  endfunction

  // Word k of a lane carries beam 4N + k mod 4, sample k div 4
  function automatic logic [32:0] long_window_word(input int lane, input int k);
    return {1'b0, long_input(4 * lane + k % 4, k / 4)};
  endfunction

  // Pre-compensation with every frequency word at 0 and no shift: the angle
  // stays 0, so c = COS[0] = 32767, s = 0 and t = 15
  function automatic int long_requantize(input logic signed [15:0] value);
    longint z;
    z = (longint'(value) * 32767 + 16384) >>> 15;
    return (z > 127) ? 127 : (z < -127) ? -127 : int'(z);
  endfunction

  // Expected reports in strobe order
  task automatic long_window_expected();
    int bin_count;
    longint twiddle_r [32];
    longint twiddle_i [32];
    bin_count = (config_columns >= 6 && config_columns <= 10) ? 3 * config_columns : 24;
    for (int m = 0; m < bin_count; m++) begin
      twiddle_r[m] = table_value(1024.0 * $cos(TWO_PI * m / bin_count));
      twiddle_i[m] = table_value(1024.0 * $sin(TWO_PI * m / bin_count));
    end

    for (int position = 0; position < 16; position++) begin
      int beam;
      int x_i [5];
      int x_q [5];
      longint lag_r [4];
      longint lag_i [4];
      longint near;
      longint far;
      bit found;
      int peak_rho;
      int peak_bin;
      int peak_delay;
      longint peak_energy;
      beam = beam_at(position);
      for (int k = 1; k <= 3; k++) begin
        lag_r[k] = 0;
        lag_i[k] = 0;
      end
      near = 0;
      far = 0;
      found = 1'b0;
      peak_rho = 0;
      peak_bin = 0;
      peak_delay = 0;
      peak_energy = 0;

      for (int n = 0; n < LONG_START + LONG_LENGTH; n++) begin
        int d;
        longint best;
        int best_bin;

        // x(n - 256 j), zero before the release
        for (int j = 0; j <= 4; j++) begin
          logic [31:0] word;
          word = long_input(beam, n - 256 * j);
          x_i[j] = long_requantize(word[31:16]);
          x_q[j] = long_requantize(word[15:0]);
        end

        // sums
        for (int k = 1; k <= 3; k++) begin
          lag_r[k] += x_i[0] * x_i[k] + x_q[0] * x_q[k] - (x_i[1] * x_i[k + 1] + x_q[1] * x_q[k + 1]);
          lag_i[k] += x_q[0] * x_i[k] - x_i[0] * x_q[k] - (x_q[1] * x_i[k + 1] - x_i[1] * x_q[k + 1]);
        end
        near += x_i[0] * x_i[0] + x_q[0] * x_q[0] - x_i[1] * x_i[1] - x_q[1] * x_q[1];
        far  += x_i[1] * x_i[1] + x_q[1] * x_q[1] - x_i[4] * x_i[4] - x_q[4] * x_q[4];

        // zero lag sums give M = 0 in every bin, which never passes
        d = n - LONG_START;
        if (d < 0 || (lag_r[1] == 0 && lag_i[1] == 0 && lag_r[2] == 0 && lag_i[2] == 0
                      && lag_r[3] == 0 && lag_i[3] == 0))
          continue;

        // best bin, the lowest of equal magnitudes
        best = -1;
        best_bin = 0;
        for (int b = 0; b < bin_count; b++) begin
          longint sum_r;
          longint sum_i;
          longint magnitude;
          sum_r = 0;
          sum_i = 0;
          for (int k = 1; k <= 3; k++) begin
            int m;
            m = (b * k) % bin_count;
            sum_r += lag_r[k] * twiddle_r[m] + lag_i[k] * twiddle_i[m];
            sum_i += lag_i[k] * twiddle_r[m] - lag_r[k] * twiddle_i[m];
          end
          sum_r = sum_r >>> 10;
          sum_i = sum_i >>> 10;
          magnitude = sum_r * sum_r + sum_i * sum_i;
          if (magnitude > best) begin
            best = magnitude;
            best_bin = b;
          end
        end

        // pass, rho and peak
        if (4096 * best > longint'(long_threshold) * 3 * near * far) begin
          int rho;
          rho = (near * far == 0) ? 0 : int'((4096 * best) / (3 * near * far));
          if (rho > 4095)
            rho = 4095;
          if (!found || rho > peak_rho) begin
            found = 1'b1;
            peak_rho = rho;
            peak_bin = best_bin;
            peak_delay = d;
            peak_energy = near;
          end
        end
      end

      if (found)
        long_report[position] = {4'(beam), 1'b1, 5'(peak_bin), 17'(peak_delay), 12'(peak_rho),
                                 energy_code(peak_energy), 9'h0};
      else
        long_report[position] = {4'(beam), 60'h0};
    end
  endtask

  task automatic long_window_prepare();
    for (int beam = 0; beam < 16; beam++) begin
      long_first[beam] = -1;
      long_turn[beam] = 0;
      long_noise[beam] = 1'b0;
    end

    // preambles, +-32767 at full scale
    foreach (long_plant_beam[i]) begin
      int beam;
      int amplitude;
      beam = long_plant_beam[i];
      amplitude = long_plant_amplitude[i];
      long_first[beam] = long_plant_first[i] + int'(random_range(0, 31));
      long_turn[beam] = long_plant_turns[i];
      for (int s = 0; s < 256; s++) begin
        if (amplitude == 0) begin
          long_pattern_i[beam][s] = random_range(0, 1) ? 16'sd32767 : -16'sd32767;
          long_pattern_q[beam][s] = random_range(0, 1) ? 16'sd32767 : -16'sd32767;
        end else begin
          long_pattern_i[beam][s] = 16'(random_range(-amplitude, amplitude));
          long_pattern_q[beam][s] = 16'(random_range(-amplitude, amplitude));
        end
      end
    end

    // noise of period 1021
    foreach (long_noise_beam[i]) begin
      int beam;
      beam = long_noise_beam[i];
      long_noise[beam] = 1'b1;
      for (int s = 0; s < LONG_NOISE_SPAN; s++) begin
        long_noise_i[beam][s] = 16'(random_range(-3, 3));
        long_noise_q[beam][s] = 16'(random_range(-3, 3));
      end
    end

    long_threshold = int'(random_range(1024, 3072));
    long_window_expected();
  endtask

  function automatic string field_name(input int field);
    case (field)
      0:       return "beam";
      1:       return "detected";
      2:       return "bin";
      3:       return "delay";
      4:       return "rho";
      5:       return "exponent";
      6:       return "mantissa";
      default: return "spare";
    endcase
  endfunction

  function automatic int field_value(input logic [63:0] word, input int field);
    case (field)
      0:       return int'(word[63:60]);
      1:       return int'(word[59]);
      2:       return int'(word[58:54]);
      3:       return int'(word[53:37]);
      4:       return int'(word[36:25]);
      5:       return int'(word[24:19]);
      6:       return int'(word[18:9]);
      default: return int'(word[8:0]);
    endcase
  endfunction

  task automatic test_long_window();
    logic [31:0] status;
    logic [16:0] index_bits;
    longint last_cycle;
    int predicted_long;
    int seen_long;
    int matched;
    string planted;
    power_on();
    ready_percent = 75;
    long_window_prepare();

    // predicted peaks cover index bits 12 to 16
    index_bits = '0;
    predicted_long = 0;
    for (int i = 0; i < 16; i++)
      if (long_report[i][59]) begin
        index_bits |= 17'(long_report[i][53:37] + LONG_START);
        predicted_long += long_report[i][53];
      end
    check(index_bits[16:12] == 5'b11111 && predicted_long > 0,
          $sformatf("long window: predicted peaks set index bits 12 to 16 (%b), %0d delays above 65,535",
                    index_bits[16:12], predicted_long));

    // registers
    reg_write(ADDR_THRESHOLD, long_threshold);
    reg_write(ADDR_START, LONG_START);
    reg_write(ADDR_LENGTH, LONG_LENGTH);
    reg_write(ADDR_SHIFT, 32'h0);
    for (int beam = 0; beam < 16; beam++)
      reg_write(ADDR_NCO + 12'(4 * beam), 32'h0);
    reg_write(ADDR_STATUS, 32'h0000_000E);

    // link start and lane words
    lane_words_computed = 1'b1;
    lane_word_first = 0;
    lane_word_total = 4 * LONG_SAMPLES;
    plan_random_link(first_free_pulse_cycle(), 4, 2000, 14000);
    planted = "";
    foreach (long_plant_beam[i])
      planted = {planted, $sformatf(" %0d@%0d", long_plant_beam[i], long_first[long_plant_beam[i]])};
    note($sformatf("long window: start %0d, length %0d, threshold %0d, preambles (beam@first sample)%s, lane latency %0.3f ns",
                   LONG_START, LONG_LENGTH, long_threshold, planted, real'(link_latency_ps) / 1000.0));

    // The run outlasts the bench's time limit of 1.5 ms, so the watchdog's
    // limit moves to just past the window's last report.
    last_cycle = link_pulse_cycle + 2 + 144 * longint'(LONG_START + LONG_LENGTH) + 3000;
    deadline_ps = core_edge_ps(last_cycle + 20000);

    // one pulse, window base 0
    expected_base = int'(report_count);
    expected_count = 16;
    for (int i = 0; i < 16; i++)
      expected_report[i] = long_report[i];
    report_errors = 0;
    compare_reports = 1'b1;
    start_frames(link_pulse_cycle, 0, 1);
    wait_reports(last_cycle, "long window");
    wait_core_cycles(100);
    close_reports("long window");
    lane_words_computed = 1'b0;

    // every field of every report
    matched = 0;
    seen_long = 0;
    for (int i = 0; i < 16 && expected_base + i < report_count; i++) begin
      logic [63:0] seen;
      int wrong;
      seen = report_word[expected_base + i];
      wrong = 0;
      for (int field = 0; field < 8; field++)
        if (field_value(seen, field) != field_value(long_report[i], field)) begin
          wrong++;
          fail($sformatf("long window, beam %0d: %s %0d, model %0d", long_report[i][63:60], field_name(field),
                         field_value(seen, field), field_value(long_report[i], field)));
        end
      if (wrong == 0) begin
        matched++;
        seen_long += (seen[59] && seen[53]);
        pass_note($sformatf("long window, report %0d: %s", i, report_text(seen)));
      end
    end
    check(matched == 16 && seen_long > 0,
          $sformatf("long window: %0d of 16 reports equal the model in every field, %0d with a delay above 65,535",
                    matched, seen_long));

    // status after the window
    read_status(status);
    check(status[3:0] === 4'b0001, $sformatf("long window: STATUS %h after the window (aligned, no error)", status));
    expect_reg(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0, "long window: DROP_COUNT");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real period_ns;
    $timeformat(-9, 3, " ns", 12);
    error_count = 0;
    check_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    core_period_ps = 904;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      // The lane clock is exactly 36 core periods, so keep an even number of ps
      if (period_ns > 0.85 && period_ns < 0.95)
        core_period_ps = 2 * longint'(period_ns * 500.0 - 0.5);
      else
        note($sformatf("period_ns %f is not the core clock, 0.904 ns kept", period_ns));
    end
    core_half_ps = core_period_ps / 2;
    lane_period_ps = 36 * core_period_ps;
    lane_half_ps = lane_period_ps / 2;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    void'(random_word());
    note($sformatf("test %s seed %0d core period %0d ps lane period %0d ps", test_name, seed,
                   core_period_ps, lane_period_ps));

    // port and bench state
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    frame_pulse = 1'b0;
    rpt_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_cycle = 0;
    core_rise_ps = 0;
    core_first_rise_ps = core_half_ps;
    apb_cycle = 0;
    apb_rise_ps = 0;
    frame_enable = 1'b0;
    frame_next_cycle = 0;
    frame_interval_cycles = 0;
    frame_pulses_left = 0;
    frame_pulse_count = 0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    report_count = 0;
    expected_count = 0;
    expected_base = 0;
    compare_reports = 1'b0;
    report_errors = 0;
    port_checks = 1'b0;
    core_reset_low_edges = 0;
    core_reset_fell_since_edge = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = 64'h0;
    allowed_transfer_edges = 1;
    deadline_ps = 64'd1_500_000_000;
    lane_word_total = 0;
    lane_word_first = 0;
    lane_words_computed = 1'b0;
    last_reset_release_ps = 0;
    apb_abort = 1'b0;
    shadow_clear();
    config_columns = 0;
    register_waits_low = 1000;
    register_waits_high = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = IDLE_WORD;
      lane_ctrl[lane] = 1'b1;
      lane_armed[lane] = 1'b0;
      lane_delay_ps[lane] = 2000;
      lane_e0_ps[lane] = 0;
      lane_word_base[lane] = 0;
      lane_clock_ps[lane] = lane_period_ps;
      lane_rise_ps[lane] = 0;
      lane_next_rise_ps[lane] = random_range(1000, lane_period_ps);
    end

    fork
      run_core_clock();
      run_apb_clock(random_range(100, APB_PERIOD_PS - 100));
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join_none

    case (test_name)
      "workload": test_workload();
      "restart":  test_restart();
      "resets":   test_resets();
      "apb":      test_apb();
      "backpressure": test_backpressure();
      "lane-fast": test_lane_fast();
      "long-window": test_long_window();
      default:    test_cases();
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (now_ps() > deadline_ps) begin
        fail("watchdog: the run took too long");
        finish_bench();
      end
    end
  end

endmodule
