// ==========================================================================
// prefix_node.sv : generate and propagate node of a loop tree
// ==========================================================================

module prefix_node #(
  parameter bit INVERTED  = 1'b0,
  parameter bit MERGE     = 1'b1,
  parameter bit PROPAGATE = 1'b1
) (
  input  logic generate_high,
  input  logic propagate_high,
  input  logic generate_low,
  input  logic propagate_low,
  output logic generate_out,
  output logic propagate_out
);

  // Kit cells keep the tree's depth through logic optimization, which takes
  // the macro read data to arrive with the registers. Each node inverts, so
  // a level of inverted inputs gives true outputs and the next level
  // inverted ones.
  if (!MERGE) begin : g_pass
    (* keep *)
    sg13g2_inv_1 u_generate (
      .A (generate_high),
      .Y (generate_out)
    );
  end else if (INVERTED) begin : g_restoring
    (* keep *)
    sg13g2_o21ai_1 u_generate (
      .A1 (propagate_high),
      .A2 (generate_low),
      .B1 (generate_high),
      .Y  (generate_out)
    );
  end else begin : g_inverting
    (* keep *)
    sg13g2_a21oi_1 u_generate (
      .A1 (propagate_high),
      .A2 (generate_low),
      .B1 (generate_high),
      .Y  (generate_out)
    );
  end

  if (MERGE && PROPAGATE && INVERTED) begin : g_propagate_restoring
    (* keep *)
    sg13g2_nor2_1 u_propagate (
      .A (propagate_high),
      .B (propagate_low),
      .Y (propagate_out)
    );
  end else if (MERGE && PROPAGATE) begin : g_propagate_inverting
    (* keep *)
    sg13g2_nand2_1 u_propagate (
      .A (propagate_high),
      .B (propagate_low),
      .Y (propagate_out)
    );
  end else begin : g_no_propagate
    assign propagate_out = 1'b0;
  end

endmodule
