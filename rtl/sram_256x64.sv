// ==========================================================================
// sram_256x64.sv : 256x64 SRAM macro with BIST check and scan bypass
// ==========================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  output logic [63:0] read_data,
  output logic [63:0] bypass_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  output logic        bist_mismatch
);

  localparam int WIDTH      = 64;
  localparam int ADDR_WIDTH = 8;
  localparam int GROUPS     = WIDTH / 8;

  localparam logic [WIDTH-1:0] ODD_BITS = {(WIDTH / 2){2'b10}};
  localparam logic [WIDTH-1:0] ONES     = {WIDTH{1'b1}};

  // --------------------------------------------------------------------------
  // BIST access
  // --------------------------------------------------------------------------

  logic             bist_access;
  logic [WIDTH-1:0] bist_pattern;

  // Upper half of the shared sweep lies outside this macro
  assign bist_access = bist_men & ~bist_addr[8];

  assign bist_pattern = {WIDTH{bist_invert}} ^
                        ({WIDTH{bist_checker}} & (ODD_BITS ^ {WIDTH{bist_addr[0]}}));

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (ONES),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[ADDR_WIDTH-1:0]),
    .A_BIST_DIN  (bist_pattern),
    .A_BIST_BM   (ONES)
  );

  // --------------------------------------------------------------------------
  // BIST read check
  // --------------------------------------------------------------------------

  // The compare is split over two register stages so that the read data
  // path stays short, and every wrapper reports a mismatch two cycles after
  // the read data appears.
  logic              check_pending;
  logic              check_invert;
  logic              check_checker;
  logic              check_address0;
  logic [WIDTH-1:0]  check_expected;
  logic [WIDTH-1:0]  check_difference;
  logic [GROUPS-1:0] group_mismatch;

  assign check_expected = {WIDTH{check_invert}} ^
                          ({WIDTH{check_checker}} & (ODD_BITS ^ {WIDTH{check_address0}}));

  assign check_difference = macro_dout ^ check_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending  <= 1'b0;
      check_invert   <= 1'b0;
      check_checker  <= 1'b0;
      check_address0 <= 1'b0;
      group_mismatch <= '0;
      bist_mismatch  <= 1'b0;
    end else begin
      check_pending  <= bist_en & bist_access & bist_ren;
      check_invert   <= bist_invert;
      check_checker  <= bist_checker;
      check_address0 <= bist_addr[0];
      // Raw macro data is unknown in a scan capture, so the compare is held
      // off in scan modes and these registers capture 0, not X.
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= check_pending & ~scan_mode & (|check_difference[g*8 +: 8]);
      end
      bist_mismatch  <= |group_mismatch;
    end
  end

  // --------------------------------------------------------------------------
  // Scan bypass
  // --------------------------------------------------------------------------

  logic             bypass_clk;
  logic [WIDTH-1:0] bypass_d;
  logic [WIDTH-1:0] bypass_q;

  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (scan_mode),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bypass_d[i] = din[i] ^ addr[i % ADDR_WIDTH] ^ men ^ (ODD_BITS[i] ? ren : wen);
    end
  end

  always_ff @(posedge bypass_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q <= '0;
    end else begin
      bypass_q <= bypass_d;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign dout = scan_mode ? bypass_q : macro_dout;

  // The lane loops take both and fold the select into their first cells
  assign read_data   = macro_dout;
  assign bypass_data = bypass_q;

endmodule
