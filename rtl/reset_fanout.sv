// ============================================================================
// reset_fanout.sv - port enable and per-unit reset copies
// ============================================================================

module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  output logic              port_enable,
  output logic [COPIES-1:0] unit_rst_n
);

  // Stage 1 gates the port handshakes, so they drop at the first edge after
  // the reset asserts. Stage 2 resets the units one edge later.
  always_ff @(posedge clk) begin
    port_enable <= rst_sync_n;
  end

  // Each copy is a flop of its own so that placement can put it beside its
  // unit. The keep attribute stops synthesis from merging the equal copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[copy] <= port_enable;
    end
  end

endmodule
