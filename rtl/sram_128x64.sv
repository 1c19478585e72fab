// ============================================================================
// sram_128x64.sv - gated-clock wrapper of the 128x64 macro
// ============================================================================

module sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clk;

  // The macro is clocked only in a cycle that reads or writes, because it
  // draws clock power on every edge, selected or not.
  clock_gate macro_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
