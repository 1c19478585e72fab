// ============================================================================
// sync_2ff.sv - two-flop synchronizer for levels and Gray counts
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // The first stage feeds the second and nothing else, and neither stage has
  // a reset, so that no gate sits on the metastable node.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
