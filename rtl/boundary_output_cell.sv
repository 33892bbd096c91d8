// ==========================================================================
// boundary_output_cell.sv : boundary-scan cell of an output or enable
// ==========================================================================

module boundary_output_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic serial_in,
  input  logic functional,
  output logic serial_out,
  output logic pad_out
);

  logic update_q;

  // Capture and shift stage
  always_ff @(posedge tck) begin
    if (capture) begin
      serial_out <= functional;
    end else if (shift) begin
      serial_out <= serial_in;
    end
  end

  // Update stage, loaded on the falling edge in Update-DR
  always_ff @(negedge tck) begin
    if (update) begin
      update_q <= serial_out;
    end
  end

  boundary_mux u_mux (
    .functional (functional),
    .test       (update_q),
    .select     (extest),
    .pad_out    (pad_out)
  );

endmodule
