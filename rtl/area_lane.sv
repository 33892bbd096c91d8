// ==========================================================================
// area_lane.sv : saturating adder lane of the area bank
// ==========================================================================

module area_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        next_men,
  input  logic        next_wen,
  input  logic        next_ren,
  input  logic [7:0]  next_addr,
  input  logic        next_take,
  input  logic        next_merge,
  input  logic        next_load,
  input  logic        next_capture,
  input  logic [12:0] area_increment,
  input  logic        run_increment,
  input  logic [10:0] top_increment,

  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_din,
  input  logic [63:0] bank_dout,
  input  logic        scan_mode,
  input  logic [63:0] bank_read,
  input  logic [63:0] bank_bypass,
  output logic [63:0] record
);

  // --------------------------------------------------------------------------
  // Bank controls
  // --------------------------------------------------------------------------

  // The registers are kept, because every lane's copy has the same input
  // and synthesis would otherwise leave one copy to drive all banks. The
  // first-update and merge selects have one copy a field.
  localparam int FIELDS = 3;

  logic load;
  logic capture;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men  <= 1'b0;
      bank_wen  <= 1'b0;
      bank_ren  <= 1'b0;
      bank_addr <= '0;
      load      <= 1'b0;
      capture   <= 1'b0;
    end else begin
      bank_men  <= next_men;
      bank_wen  <= next_wen;
      bank_ren  <= next_ren;
      bank_addr <= next_addr;
      load      <= next_load;
      capture   <= next_capture;
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // Word {top[19:0], runs[19:0], area[23:0]}. The increments load with the
  // command. The source register takes the read data raw, in the second
  // cycle of a merge and in the cycle after a record read, when it drives
  // the read-out.
  logic [63:0] increment;
  logic [63:0] partner;
  logic        partner_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (load) begin
      increment <= {9'd0, top_increment, 19'd0, run_increment, 11'd0, area_increment};
    end
  end

  clock_gate u_partner_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (partner_clk)
  );

  always_ff @(posedge partner_clk or negedge rst_n) begin
    if (!rst_n) begin
      partner <= '0;
    end else begin
      partner <= bank_dout;
    end
  end

  assign record = partner;

  // --------------------------------------------------------------------------
  // Saturating sums
  // --------------------------------------------------------------------------

  // Only a merge adds the source register. The source and the run are
  // summed from registers during the read access, so the write cycle holds
  // a two-operand sum of the read data and that operand. Saturating the
  // operand first gives the same field, because no term is negative.
  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int LSB   = (field == 0) ? 0 : (field == 1) ? 24 : 44;
    localparam int WIDTH = (field == 0) ? 24 : 20;

    logic             take;
    logic             merge;
    logic [WIDTH-1:0] source;
    logic [WIDTH-1:0] operand;

    // Selects of this field, one copy a field
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take  <= 1'b0;
        merge <= 1'b0;
      end else begin
        take  <= next_take;
        merge <= next_merge;
      end
    end

    assign source = partner[LSB +: WIDTH] & {WIDTH{merge}};

    // The operand sum uses the loop's own tree, because the registers are
    // clocked about 1.5 ns after the macro and logic optimization would
    // give this sum a ripple chain
    saturating_adder #(.WIDTH(WIDTH)) u_operand (
      .scan_mode   (scan_mode),
      .clear       (1'b0),
      .read_data   (source),
      .bypass_data (source),
      .operand     (increment[LSB +: WIDTH]),
      .sum         (operand)
    );

    // A first update takes the stale record as zero
    saturating_adder #(.WIDTH(WIDTH)) u_adder (
      .scan_mode   (scan_mode),
      .clear       (take),
      .read_data   (bank_read[LSB +: WIDTH]),
      .bypass_data (bank_bypass[LSB +: WIDTH]),
      .operand     (operand),
      .sum         (bank_din[LSB +: WIDTH])
    );
  end

endmodule
