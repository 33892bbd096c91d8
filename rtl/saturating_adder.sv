// ==========================================================================
// saturating_adder.sv : read data plus operand, saturating, prefix tree
// ==========================================================================

module saturating_adder #(
  parameter int WIDTH = 24
) (
  input  logic             scan_mode,
  input  logic             clear,
  input  logic [WIDTH-1:0] read_data,
  input  logic [WIDTH-1:0] bypass_data,
  input  logic [WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum
);

  // WIDTH from 17 to 32 gives five levels, so the carries come out true
  localparam int LEVELS = $clog2(WIDTH);
  localparam int COPIES = (WIDTH + 3) / 4;

  // --------------------------------------------------------------------------
  // Register-side terms
  // --------------------------------------------------------------------------

  // The augend is the bypass register in scan modes, zero on a first update
  // and the macro's read data otherwise. Every term below comes from
  // registers and settles during the read access, so the read data meets
  // one cell before the tree.
  logic             live;
  logic [WIDTH-1:0] bypass_term;
  logic [WIDTH-1:0] live_generate;
  logic [WIDTH-1:0] bypass_generate;
  logic [WIDTH-1:0] propagate_when_low;
  logic [WIDTH-1:0] propagate_when_high;

  assign live                = ~scan_mode & ~clear;
  assign bypass_term         = bypass_data & {WIDTH{scan_mode & ~clear}};
  assign live_generate       = operand & {WIDTH{live}};
  assign bypass_generate     = operand & bypass_term;
  assign propagate_when_low  = ~(bypass_term ^ operand);
  assign propagate_when_high = ~((bypass_term | {WIDTH{live}}) ^ operand);

  // --------------------------------------------------------------------------
  // Kogge-Stone prefix tree
  // --------------------------------------------------------------------------

  // Level 0 is inverted, and every level inverts again
  logic [WIDTH-1:0] generate_level  [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_input
    prefix_node #(.INVERTED(1'b0), .PROPAGATE(1'b0)) u_generate (
      .generate_high  (bypass_generate[i]),
      .propagate_high (read_data[i]),
      .generate_low   (live_generate[i]),
      .propagate_low  (1'b0),
      .generate_out   (generate_level[0][i]),
      .propagate_out  ()
    );

    loop_select u_propagate (
      .select    (read_data[i]),
      .when_low  (propagate_when_low[i]),
      .when_high (propagate_when_high[i]),
      .out       (propagate_level[0][i])
    );
  end

  // The top bit's last node only gives the overflow, in copies below
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (level < LEVELS || i < WIDTH - 1) begin : g_used
        prefix_node #(
          .INVERTED  (level % 2 == 1),
          .MERGE     (i >= SPAN),
          .PROPAGATE (i >= 2 * SPAN)
        ) u_node (
          .generate_high  (generate_level[level-1][i]),
          .propagate_high (propagate_level[level-1][i]),
          .generate_low   (generate_level[level-1][(i >= SPAN) ? i - SPAN : 0]),
          .propagate_low  (propagate_level[level-1][(i >= SPAN) ? i - SPAN : 0]),
          .generate_out   (generate_level[level][i]),
          .propagate_out  (propagate_level[level][i])
        );
      end else begin : g_unused
        assign generate_level[level][i]  = 1'b0;
        assign propagate_level[level][i] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum and saturation
  // --------------------------------------------------------------------------

  // The overflow node is repeated, one copy for every four sum bits, so
  // that no buffer tree follows the carry out
  localparam int TOP  = WIDTH - 1;
  localparam int HALF = 1 << (LEVELS - 1);

  logic [COPIES-1:0] overflow;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_overflow
    prefix_node #(.INVERTED(LEVELS % 2 == 1), .PROPAGATE(1'b0)) u_node (
      .generate_high  (generate_level[LEVELS-1][TOP]),
      .propagate_high (propagate_level[LEVELS-1][TOP]),
      .generate_low   (generate_level[LEVELS-1][TOP-HALF]),
      .propagate_low  (1'b0),
      .generate_out   (overflow[copy]),
      .propagate_out  ()
    );
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_sum
    sum_cell u_sum (
      .propagate_n (propagate_level[0][i]),
      .carry       ((i == 0) ? 1'b0 : generate_level[LEVELS][(i == 0) ? 0 : i - 1]),
      .overflow    (overflow[i / 4]),
      .sum         (sum[i])
    );
  end

endmodule
