// ==========================================================================
// projection_lane.sv : compare-select lane of one projection bank
// ==========================================================================

module projection_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        next_men,
  input  logic        next_wen,
  input  logic        next_ren,
  input  logic [7:0]  next_addr,
  input  logic        next_take,
  input  logic        next_keep,
  input  logic        next_merge,
  input  logic        next_load,
  input  logic        next_capture,
  input  logic [63:0] operand_in,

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

  // Every bank pin and every select of the lane is a register decided one
  // cycle ahead. The read data only ever reaches the bank's data input or,
  // unchanged, the source register. The registers are kept, because every
  // lane's copy has the same input and synthesis would otherwise leave one
  // copy to drive all banks.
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
  // Run and source registers
  // --------------------------------------------------------------------------

  // The run loads with the command. The source register takes the read
  // data raw, in the second cycle of a merge and in the cycle after a
  // record read, when it drives the read-out.
  logic [63:0] operand;
  logic [63:0] partner;
  logic        operand_clk;
  logic        partner_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_partner_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (partner_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= operand_in;
    end
  end

  always_ff @(posedge partner_clk or negedge rst_n) begin
    if (!rst_n) begin
      partner <= '0;
    end else begin
      partner <= bank_dout;
    end
  end

  assign record = partner;

  // --------------------------------------------------------------------------
  // Compare-select
  // --------------------------------------------------------------------------

  // Fields {max 2b+1, min 2b+1, max 2b, min 2b}. The candidate is the run,
  // or in a merge the combination of source record and run, and comes from
  // registers only, so it settles during the read access. The write cycle
  // then holds one compare of the candidate with the stored record and
  // the select into the bank.
  for (genvar field = 0; field < 4; field++) begin : g_field
    localparam bit MAXIMUM = (field % 2 == 1);

    logic        take;
    logic        keep;
    logic        merge;
    logic [15:0] read;
    logic [15:0] bypass;
    logic [15:0] stored;
    logic [15:0] run;
    logic [15:0] source;
    logic [15:0] candidate;
    logic [15:0] held;

    // Selects of this field, one copy a field
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take  <= 1'b0;
        keep  <= 1'b0;
        merge <= 1'b0;
      end else begin
        take  <= next_take;
        keep  <= next_keep;
        merge <= next_merge;
      end
    end

    assign read   = bank_read[16*field +: 16];
    assign bypass = bank_bypass[16*field +: 16];
    assign stored = scan_mode ? bypass : read;
    assign run    = operand[16*field +: 16];
    assign source = partner[16*field +: 16];

    // ------------------------------------------------------------------------
    // Run into source record, from registers
    // ------------------------------------------------------------------------

    logic [15:0] lower;
    logic [15:0] upper;

    assign lower = MAXIMUM ? source : run;
    assign upper = MAXIMUM ? run : source;

    // Signed lower < upper as a four-level tree of kit cells, one inverting
    // cell a level, so even levels hold the inverted terms. The registers
    // are clocked about 1.5 ns after the macro, and logic optimization
    // would otherwise build a ripple chain. The root is repeated, one copy
    // for every four bits of the candidate.
    logic [15:0] run_less  [4];
    logic [15:0] run_equal [4];
    logic [3:0]  run_not_less;
    logic [3:0]  take_source;

    assign run_less[0]  = {~lower[15], lower[14:0]} | ~{~upper[15], upper[14:0]};
    assign run_equal[0] = lower ^ upper;

    for (genvar level = 1; level <= 3; level++) begin : g_run_level
      for (genvar i = 0; i < 16; i++) begin : g_node
        if (i < (16 >> level)) begin : g_used
          prefix_node #(.INVERTED(level % 2 == 1), .PROPAGATE(i > 0)) u_node (
            .generate_high  (run_less[level-1][2*i+1]),
            .propagate_high (run_equal[level-1][2*i+1]),
            .generate_low   (run_less[level-1][2*i]),
            .propagate_low  (run_equal[level-1][2*i]),
            .generate_out   (run_less[level][i]),
            .propagate_out  (run_equal[level][i])
          );
        end else begin : g_unused
          assign run_less[level][i]  = 1'b0;
          assign run_equal[level][i] = 1'b0;
        end
      end
    end

    for (genvar copy = 0; copy < 4; copy++) begin : g_run_root
      prefix_node #(.INVERTED(1'b0), .PROPAGATE(1'b0)) u_node (
        .generate_high  (run_less[3][1]),
        .propagate_high (run_equal[3][1]),
        .generate_low   (run_less[3][0]),
        .propagate_low  (1'b0),
        .generate_out   (run_not_less[copy]),
        .propagate_out  ()
      );

      assign take_source[copy] = merge & (keep | run_not_less[copy]);
    end

    for (genvar i = 0; i < 16; i++) begin : g_candidate
      loop_select u_select (
        .select    (take_source[i / 4]),
        .when_low  (run[i]),
        .when_high (source[i]),
        .out       (candidate[i])
      );
    end

    // A first update writes the candidate over the stale record
    assign held = take ? candidate : stored;

    // ------------------------------------------------------------------------
    // Candidate into stored record, in the write cycle
    // ------------------------------------------------------------------------

    // The same tree in kit cells. Its first level takes the read data on the
    // select pin, with both outcomes worked out from registers, so the scan
    // bypass multiplexer is folded into it. The root is repeated, one copy
    // for every four select pins, so that no buffer tree follows it.
    logic [15:0] stored_low;
    logic [15:0] stored_high;
    logic [15:0] bottom_low;
    logic [15:0] bottom_high;
    logic [15:0] top_low;
    logic [15:0] top_high;
    logic [15:0] less_when_low;
    logic [15:0] less_when_high;
    logic [15:0] differ_when_low;
    logic [15:0] differ_when_high;

    assign stored_low  = scan_mode ? bypass : 16'h0000;
    assign stored_high = scan_mode ? bypass : 16'hFFFF;
    assign bottom_low  = MAXIMUM ? stored_low : candidate;
    assign bottom_high = MAXIMUM ? stored_high : candidate;
    assign top_low     = MAXIMUM ? candidate : stored_low;
    assign top_high    = MAXIMUM ? candidate : stored_high;

    assign less_when_low    = {~bottom_low[15], bottom_low[14:0]} | ~{~top_low[15], top_low[14:0]};
    assign less_when_high   = {~bottom_high[15], bottom_high[14:0]} | ~{~top_high[15], top_high[14:0]};
    assign differ_when_low  = bottom_low ^ top_low;
    assign differ_when_high = bottom_high ^ top_high;

    logic [15:0] write_less  [4];
    logic [15:0] write_equal [4];
    logic [3:0]  keep_stored;

    for (genvar i = 0; i < 16; i++) begin : g_input
      loop_select u_less (
        .select    (read[i]),
        .when_low  (less_when_low[i]),
        .when_high (less_when_high[i]),
        .out       (write_less[0][i])
      );

      // Bit 0 needs no equal term, since no lower bit follows it
      if (i > 0) begin : g_equal
        loop_select u_equal (
          .select    (read[i]),
          .when_low  (differ_when_low[i]),
          .when_high (differ_when_high[i]),
          .out       (write_equal[0][i])
        );
      end else begin : g_no_equal
        assign write_equal[0][i] = 1'b0;
      end
    end

    for (genvar level = 1; level <= 3; level++) begin : g_write_level
      for (genvar i = 0; i < 16; i++) begin : g_node
        if (i < (16 >> level)) begin : g_used
          prefix_node #(.INVERTED(level % 2 == 1), .PROPAGATE(i > 0)) u_node (
            .generate_high  (write_less[level-1][2*i+1]),
            .propagate_high (write_equal[level-1][2*i+1]),
            .generate_low   (write_less[level-1][2*i]),
            .propagate_low  (write_equal[level-1][2*i]),
            .generate_out   (write_less[level][i]),
            .propagate_out  (write_equal[level][i])
          );
        end else begin : g_unused
          assign write_less[level][i]  = 1'b0;
          assign write_equal[level][i] = 1'b0;
        end
      end
    end

    for (genvar copy = 0; copy < 4; copy++) begin : g_root
      prefix_node #(.INVERTED(1'b0), .PROPAGATE(1'b0)) u_node (
        .generate_high  (write_less[3][1]),
        .propagate_high (write_equal[3][1]),
        .generate_low   (write_less[3][0]),
        .propagate_low  (1'b0),
        .generate_out   (keep_stored[copy]),
        .propagate_out  ()
      );
    end

    for (genvar i = 0; i < 16; i++) begin : g_select
      loop_select #(.STRONG(1'b1)) u_select (
        .select    (keep_stored[i / 4]),
        .when_low  (candidate[i]),
        .when_high (held[i]),
        .out       (bank_din[16*field + i])
      );
    end
  end

endmodule
