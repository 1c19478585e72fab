// ============================================================================
// scan_shift_tb.sv - pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;

  localparam realtime HALF_PERIOD = 5.0;
  localparam int      MAX_REPORTS = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // The tester drives one 100 MHz test clock into all six clock ports and
  // holds every functional input
  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [63:0]       rpt_data;
  wire               rpt_valid;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  ashtabula dut (
    .core_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .lane0_clk   (scan_clk),
    .lane0_rst_n (1'b1),
    .lane0_data  (32'd0),
    .lane0_ctrl  (1'b0),
    .lane1_clk   (scan_clk),
    .lane1_rst_n (1'b1),
    .lane1_data  (32'd0),
    .lane1_ctrl  (1'b0),
    .lane2_clk   (scan_clk),
    .lane2_rst_n (1'b1),
    .lane2_data  (32'd0),
    .lane2_ctrl  (1'b0),
    .lane3_clk   (scan_clk),
    .lane3_rst_n (1'b1),
    .lane3_data  (32'd0),
    .lane3_ctrl  (1'b0),
    .frame_pulse (1'b0),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .apb_clk     (scan_clk),
    .apb_rst_n   (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A different pseudo-random sequence on every chain, so that a chain that
  // shows another chain's sequence is told apart from a broken one
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // ==========================================================================
  // Expected chains
  // ==========================================================================
  int length [CHAINS];
  int inverted [CHAINS];
  int errors [CHAINS];
  int agree [CHAINS][CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL: no polarity given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      for (int source = 0; source < CHAINS; source++) begin
        agree[chain][source] = 0;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bit j enters the first flop at edge j and leaves the last flop of a chain
  // of L flops after edge j+L-1, so it is seen before edge j+L
  int cycles;
  int failures;

  initial begin
    #1;
    cycles = 2 * longest + 16;
    failures = 0;
    $display("shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF_PERIOD - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) continue;
        expected = pattern(chain, cycle - length[chain]) ^ inverted[chain][0];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= MAX_REPORTS) begin
            $display("SCAN-SHIFT FAIL: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        for (int source = 0; source < CHAINS; source++) begin
          if (scan_out[chain] === (pattern(source, cycle - length[chain]) ^ inverted[chain][0])) begin
            agree[chain][source]++;
          end
        end
      end

      #1.0;
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end

    // Result per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits through, scan_out %0s", chain, length[chain],
                 cycles - length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        failures++;
        $display("SCAN-SHIFT FAIL: chain %0d: %0d of %0d bits wrong", chain, errors[chain], cycles - length[chain]);
        for (int source = 0; source < CHAINS; source++) begin
          if (source != chain && agree[chain][source] == cycles - length[chain]) begin
            $display("SCAN-SHIFT FAIL: chain %0d: scan_out[%0d] carries the sequence of scan_in[%0d]", chain, chain, source);
          end
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
