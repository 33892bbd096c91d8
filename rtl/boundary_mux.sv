// ==========================================================================
// boundary_mux.sv : output pin multiplexer of a boundary cell
// ==========================================================================

module boundary_mux (
  input  logic functional,
  input  logic test,
  input  logic select,
  output logic pad_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (select),
    .X  (pad_out)
  );

endmodule
