// ==========================================================================
// loop_select.sv : two-input select cell of a macro loop
// ==========================================================================

module loop_select #(
  parameter bit STRONG = 1'b0
) (
  input  logic select,
  input  logic when_low,
  input  logic when_high,
  output logic out
);

  // A kit cell, so that the late input stays on the select pin. The strong
  // one drives a macro input across the lane.
  if (STRONG) begin : g_strong
    (* keep *)
    sg13g2_mux2_2 u_cell (
      .A0 (when_low),
      .A1 (when_high),
      .S  (select),
      .X  (out)
    );
  end else begin : g_normal
    (* keep *)
    sg13g2_mux2_1 u_cell (
      .A0 (when_low),
      .A1 (when_high),
      .S  (select),
      .X  (out)
    );
  end

endmodule
