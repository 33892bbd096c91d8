// ==========================================================================
// boundary_input_cell.sv : observe-only boundary-scan cell
// ==========================================================================

module boundary_input_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic serial_in,
  input  logic pin,
  output logic serial_out
);

  // The pin is only observed, so its functional path keeps its timing
  always_ff @(posedge tck) begin
    if (capture) begin
      serial_out <= pin;
    end else if (shift) begin
      serial_out <= serial_in;
    end
  end

endmodule
