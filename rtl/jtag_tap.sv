// ==========================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with boundary, scan and BIST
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
  output logic               extest_select,
  output logic               bist_start_toggle,

  output logic               boundary_capture,
  output logic               boundary_shift,
  output logic               boundary_update,
  input  logic               boundary_tdo,

  input  logic               bist_done,
  input  logic               bist_pass,
  input  logic [NMACROS-1:0] bist_fail,
  input  logic [3:0]         bist_first_fail
);

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN        = 4'b0010;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_SAMPLE      = 4'b0101;
  localparam logic [3:0]  IR_EXTEST      = 4'b0110;
  localparam logic [3:0]  VERSION        = 4'h2;
  localparam logic [15:0] PART_NUMBER    = 16'hD0A0 + 16'(DIRECTIONS - 12);
  localparam logic [10:0] MANUFACTURER   = 11'h000;
  localparam logic [31:0] IDCODE_VALUE   = {VERSION, PART_NUMBER, MANUFACTURER, 1'b1};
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
  logic       boundary_selected;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and its decodes change on the falling edge in
  // Update-IR and Test-Logic-Reset, so that a TMS reset ends EXTEST half a
  // cycle after the state is entered even if TCK then stops. Each decode is
  // a register, because scan_select switches resets and the results clock
  // and extest_select switches the output pins.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction       <= IR_IDCODE;
      scan_select       <= 1'b0;
      extest_select     <= 1'b0;
      boundary_selected <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction       <= IR_IDCODE;
      scan_select       <= 1'b0;
      extest_select     <= 1'b0;
      boundary_selected <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction       <= ir_shift;
      scan_select       <= (ir_shift == IR_SCAN);
      extest_select     <= (ir_shift == IR_EXTEST);
      boundary_selected <= (ir_shift == IR_SAMPLE) || (ir_shift == IR_EXTEST);
    end
  end

  // BIST start, kept through a TMS reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_IR && ir_shift == IR_BIST_RUN) begin
      bist_start_toggle <= ~bist_start_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Boundary-scan register control
  // --------------------------------------------------------------------------

  assign boundary_capture = boundary_selected && (state == CAPTURE_DR);
  assign boundary_shift   = boundary_selected && (state == SHIFT_DR);
  assign boundary_update  = boundary_selected && (state == UPDATE_DR);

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
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (boundary_selected) begin
        tdo <= boundary_tdo;
      end else begin
        tdo <= dr_shift[0];
      end
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
