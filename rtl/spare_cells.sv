// ============================================================================
// spare_cells.sv - one cluster of spare cells for metal fixes
// ============================================================================

// Every input is tied low through a tie cell of the cluster and every
// output is left open, so that a later fix can take a cell by changing
// metal only. The flops are clocked by the core clock and join the scan
// chains like every other flop.
module spare_cells (
  input  logic clk
);

  logic [3:0] tie_low;

  // Tie cells
  (* keep *) TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low[0]));
  (* keep *) TIELOx1_ASAP7_75t_R tie_1 (.L(tie_low[1]));
  (* keep *) TIELOx1_ASAP7_75t_R tie_2 (.L(tie_low[2]));
  (* keep *) TIELOx1_ASAP7_75t_R tie_3 (.L(tie_low[3]));

  // Inverters
  (* keep *) INVx2_ASAP7_75t_R inverter_0 (.A(tie_low[0]), .Y());
  (* keep *) INVx2_ASAP7_75t_R inverter_1 (.A(tie_low[0]), .Y());
  (* keep *) INVx2_ASAP7_75t_R inverter_2 (.A(tie_low[0]), .Y());
  (* keep *) INVx2_ASAP7_75t_R inverter_3 (.A(tie_low[0]), .Y());

  // Buffers
  (* keep *) BUFx2_ASAP7_75t_R buffer_0 (.A(tie_low[0]), .Y());
  (* keep *) BUFx2_ASAP7_75t_R buffer_1 (.A(tie_low[0]), .Y());
  (* keep *) BUFx2_ASAP7_75t_R buffer_2 (.A(tie_low[0]), .Y());
  (* keep *) BUFx4_ASAP7_75t_R strong_buffer_0 (.A(tie_low[0]), .Y());

  // NAND2
  (* keep *) NAND2x1_ASAP7_75t_R nand_0 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NAND2x1_ASAP7_75t_R nand_1 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NAND2x1_ASAP7_75t_R nand_2 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NAND2x1_ASAP7_75t_R nand_3 (.A(tie_low[1]), .B(tie_low[1]), .Y());

  // NOR2
  (* keep *) NOR2x1_ASAP7_75t_R nor_0 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NOR2x1_ASAP7_75t_R nor_1 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NOR2x1_ASAP7_75t_R nor_2 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) NOR2x1_ASAP7_75t_R nor_3 (.A(tie_low[1]), .B(tie_low[1]), .Y());

  // AOI21 and OAI21
  (* keep *) AOI21x1_ASAP7_75t_R aoi_0 (.A1(tie_low[2]), .A2(tie_low[2]), .B(tie_low[2]), .Y());
  (* keep *) AOI21x1_ASAP7_75t_R aoi_1 (.A1(tie_low[2]), .A2(tie_low[2]), .B(tie_low[2]), .Y());
  (* keep *) OAI21x1_ASAP7_75t_R oai_0 (.A1(tie_low[2]), .A2(tie_low[2]), .B(tie_low[2]), .Y());
  (* keep *) OAI21x1_ASAP7_75t_R oai_1 (.A1(tie_low[2]), .A2(tie_low[2]), .B(tie_low[2]), .Y());

  // XOR2
  (* keep *) XOR2x1_ASAP7_75t_R xor_0 (.A(tie_low[2]), .B(tie_low[2]), .Y());
  (* keep *) XOR2x1_ASAP7_75t_R xor_1 (.A(tie_low[2]), .B(tie_low[2]), .Y());

  // AO22 for multiplexers, which the library lacks
  (* keep *) AO22x1_ASAP7_75t_R and_or_0 (.A1(tie_low[3]), .A2(tie_low[3]), .B1(tie_low[3]), .B2(tie_low[3]), .Y());
  (* keep *) AO22x1_ASAP7_75t_R and_or_1 (.A1(tie_low[3]), .A2(tie_low[3]), .B1(tie_low[3]), .B2(tie_low[3]), .Y());

  // Flops, scan flops after the flow's swap
  (* keep *) DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(tie_low[3]), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(tie_low[3]), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(tie_low[3]), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(tie_low[3]), .QN());

endmodule
