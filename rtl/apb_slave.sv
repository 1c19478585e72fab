// ============================================================================
// apb_slave.sv - APB3 slave and request side of the register crossing
// ============================================================================

module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic [11:0] paddr,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_port_enable,
  output logic        request_toggle,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata
);

  // ==========================================================================
  // Core status and acknowledge
  // ==========================================================================
  logic core_ready;
  logic acknowledge_seen;

  sync_2ff #(
    .WIDTH (1)
  ) core_status_sync (
    .clk (clk),
    .d   (core_port_enable),
    .q   (core_ready)
  );

  sync_2ff #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  // ==========================================================================
  // Address map
  // ==========================================================================
  // Word addresses 0x000 to 0x01C hold the control registers, 0x100 to 0x13C
  // the NCO frequency words.
  logic mapped;

  assign mapped = (paddr[1:0] == 2'b00) && ((paddr[11:5] == 7'h00) || (paddr[11:6] == 6'h04));

  // ==========================================================================
  // Access sequencing
  // ==========================================================================
  logic waiting;
  logic respond;
  logic in_sync;
  logic start_request;
  logic reject;
  logic complete;
  logic abort;

  assign in_sync       = (request_toggle == acknowledge_seen);
  assign start_request = psel && !respond && !waiting && core_ready && mapped && in_sync;
  assign reject        = psel && !respond && !waiting && (!core_ready || !mapped);
  assign complete      = waiting && core_ready && in_sync;
  assign abort         = waiting && !core_ready;

  // Request toggle
  // The toggle is held while the core is not ready. The register file copies
  // it while the core is in reset, so a request sent just before the reset
  // was seen here is dropped there and never performed after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // Held request
  always_ff @(posedge clk) begin
    if (start_request) begin
      request_word    <= paddr[11:2];
      request_write   <= pwrite;
      request_wdata   <= pwdata;
    end
  end

  // Response
  // An access starts in its first cycle with psel, so penable is not read.
  // The response register is set at the end of the setup cycle at the
  // earliest, which puts pready in an access cycle. An access that cannot
  // reach the core completes in its first access cycle with an error.
  logic        ready_register;
  logic        error_register;
  logic [31:0] rdata_register;

  assign respond = ready_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      ready_register <= 1'b0;
      error_register <= 1'b0;
      rdata_register <= '0;
    end else begin
      waiting        <= start_request || (waiting && !complete && !abort);
      ready_register <= reject || complete || abort;
      error_register <= reject || abort;
      rdata_register <= (complete && !request_write) ? acknowledge_rdata : 32'd0;
    end
  end

  // Port handshake
  assign pready  = ready_register && port_enable;
  assign pslverr = error_register && port_enable;
  assign prdata  = rdata_register;

endmodule
