// ==========================================================================
// sum_cell.sv : saturated sum bit of a loop adder
// ==========================================================================

module sum_cell (
  input  logic propagate_n,
  input  logic carry,
  input  logic overflow,
  output logic sum
);

  logic total;

  (* keep *)
  sg13g2_xnor2_1 u_total (
    .A (propagate_n),
    .B (carry),
    .Y (total)
  );

  (* keep *)
  sg13g2_or2_1 u_saturate (
    .A (total),
    .B (overflow),
    .X (sum)
  );

endmodule
