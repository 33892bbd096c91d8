// ==========================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with scan and BIST instructions
// ==========================================================================

module jtag_tap #(
  parameter int DIRECTIONS = 12,
  parameter int NMACROS    = DIRECTIONS / 2 + 5
) (
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,
  output logic               tdo_enable,

  output logic               scan_select,
  output logic               bist_start_toggle,

  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [NMACROS-1:0] bist_fail,
  input  logic [3:0]         bist_first_fail
);

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN        = 4'b0010;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [15:0] PART_NUMBER    = 16'hD0A0 + 16'(DIRECTIONS - 12);
  localparam logic [31:0] IDCODE_VALUE   = {4'h1, PART_NUMBER, 11'h000, 1'b1};
  localparam int          STATUS_BITS    = NMACROS + 6;

  // --------------------------------------------------------------------------
  // TAP state machine
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Decoded into a register, because scan_select switches resets and the
  // results clock and must not glitch while the instruction changes
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_select <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_select <= 1'b0;
    end else if (state == UPDATE_IR) begin
      scan_select <= (ir_shift == IR_SCAN);
    end
  end

  // BIST start, kept through a TMS reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_IR && ir_shift == IR_BIST_RUN) begin
      bist_start_toggle <= ~bist_start_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // BIST status capture
  // --------------------------------------------------------------------------

  // Only done is synchronized. The other result bits are stable from one
  // core cycle before done rises until the next start, so they are taken
  // only once the synchronized done is seen.
  logic                   done_sync;
  logic [STATUS_BITS-1:0] status_value;

  sync_cell u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign status_value = done_sync ? {bist_first_fail, bist_fail, bist_pass, 1'b1}
                                  : {4'd15, {NMACROS{1'b0}}, 1'b0, 1'b0};

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // IDCODE, BIST_STATUS and BYPASS share one shift register, entered at the
  // top bit of the selected register and read at bit 0.
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE:      dr_shifted = {tdi, dr_shift[31:1]};
      IR_BIST_STATUS: dr_shifted = {{(32 - STATUS_BITS){1'b0}}, tdi, dr_shift[STATUS_BITS-1:1]};
      default:        dr_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift <= {{(32 - STATUS_BITS){1'b0}}, status_value};
        default:        dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo        <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo        <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
