// ==========================================================================
// shape_accumulator.sv : particle records in projection and area banks
// ==========================================================================

module shape_accumulator #(
  parameter int DIRECTIONS = 12
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,
  input  logic                           scan_en,

  input  logic                           op_valid,
  output logic                           op_ready,
  input  logic [1:0]                     op_code,
  input  logic [7:0]                     op_label,
  input  logic [7:0]                     op_source,
  input  logic                           op_first,
  input  logic                           op_has_run,
  input  logic [16*DIRECTIONS-1:0]       op_pmin,
  input  logic [16*DIRECTIONS-1:0]       op_pmax,
  input  logic [12:0]                    op_area,
  input  logic [10:0]                    op_top,

  output logic                           record_valid,
  output logic [64*(DIRECTIONS/2+1)-1:0] record_data,

  output logic                           busy,

  input  logic                           bist_en,
  input  logic                           bist_men,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [8:0]                     bist_addr,
  input  logic                           bist_invert,
  input  logic                           bist_checker,
  output logic [DIRECTIONS/2:0]          bist_mismatch
);

  localparam int BANKS = DIRECTIONS / 2;

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_MERGE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_UPDATE_READ,
    PHASE_UPDATE_WRITE,
    PHASE_MERGE_SOURCE,
    PHASE_MERGE_DEST,
    PHASE_MERGE_WRITE,
    PHASE_RECORD_READ
  } phase_t;

  phase_t     phase;
  phase_t     next_phase;
  logic       record_fetch;
  logic       phase_last;
  logic       start;
  logic [7:0] current_label;
  logic       current_first;
  logic       current_has_run;

  logic       next_men;
  logic       next_wen;
  logic       next_ren;
  logic [7:0] next_addr;
  logic       next_take;
  logic       next_keep;
  logic       next_merge;
  logic       next_load;
  logic       next_capture;

  // The next command is chosen in the last cycle of the current one, while
  // it still waits in the projection output register. An update or merge
  // is taken in its first bank cycle, when its operands load into the lanes.
  // A read needs no operand and is taken at once, so that the command behind
  // it is visible for the next choice and a read costs exactly one cycle.
  // The projection unit writes the right run end one cycle after op_valid
  // rises, and the operands are never taken before that second cycle.
  assign phase_last = (phase == PHASE_IDLE)         |
                      (phase == PHASE_UPDATE_WRITE) |
                      (phase == PHASE_MERGE_WRITE)  |
                      (phase == PHASE_RECORD_READ);

  assign start    = phase_last & op_valid;
  assign op_ready = (phase == PHASE_UPDATE_READ) |
                    (phase == PHASE_MERGE_SOURCE) |
                    (start & op_code[1]);

  always_comb begin
    next_phase   = PHASE_IDLE;
    next_men     = 1'b0;
    next_wen     = 1'b0;
    next_ren     = 1'b0;
    next_addr    = current_label;
    next_take    = 1'b0;
    next_keep    = 1'b0;
    next_merge   = 1'b0;
    next_load    = 1'b0;
    next_capture = 1'b0;

    case (phase)
      PHASE_UPDATE_READ: begin
        next_phase = PHASE_UPDATE_WRITE;
        next_men   = 1'b1;
        next_wen   = 1'b1;
        next_take  = current_first;
      end
      PHASE_MERGE_SOURCE: begin
        next_phase   = PHASE_MERGE_DEST;
        next_men     = 1'b1;
        next_ren     = 1'b1;
        next_capture = 1'b1;
      end
      PHASE_MERGE_DEST: begin
        next_phase = PHASE_MERGE_WRITE;
        next_men   = 1'b1;
        next_wen   = 1'b1;
        next_keep  = ~current_has_run;
        next_merge = 1'b1;
      end
      default: begin
        next_capture = (phase == PHASE_RECORD_READ);
        if (op_valid) begin
          case (op_code)
            OP_UPDATE: begin
              // A first update ignores the stale record, so it reads nothing
              next_phase = PHASE_UPDATE_READ;
              next_men   = ~op_first;
              next_ren   = ~op_first;
              next_addr  = op_label;
              next_load  = 1'b1;
            end
            OP_MERGE: begin
              next_phase = PHASE_MERGE_SOURCE;
              next_men   = 1'b1;
              next_ren   = 1'b1;
              next_addr  = op_source;
              next_load  = 1'b1;
            end
            OP_READ: begin
              next_phase = PHASE_RECORD_READ;
              next_men   = 1'b1;
              next_ren   = 1'b1;
              next_addr  = op_label;
            end
            default: begin
              next_phase = PHASE_IDLE;
            end
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= PHASE_IDLE;
      current_label   <= '0;
      current_first   <= 1'b0;
      current_has_run <= 1'b0;
      record_fetch    <= 1'b0;
      record_valid    <= 1'b0;
    end else begin
      phase        <= next_phase;
      record_fetch <= (phase == PHASE_RECORD_READ);
      record_valid <= record_fetch;
      if (start) begin
        current_label   <= op_label;
        current_first   <= op_first;
        current_has_run <= op_has_run;
      end
    end
  end

  assign busy = op_valid | (phase != PHASE_IDLE) | record_fetch | record_valid;

  // --------------------------------------------------------------------------
  // Projection banks
  // --------------------------------------------------------------------------

  logic [63:0] bank_dout [BANKS+1];
  logic [63:0] bank_read [BANKS+1];
  logic [63:0] bank_bypass [BANKS+1];
  logic [63:0] bank_record [BANKS+1];

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] operand_in;

    assign operand_in = {op_pmax[16*(2*i+1) +: 16], op_pmin[16*(2*i+1) +: 16],
                         op_pmax[16*(2*i)   +: 16], op_pmin[16*(2*i)   +: 16]};

    projection_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .next_men     (next_men),
      .next_wen     (next_wen),
      .next_ren     (next_ren),
      .next_addr    (next_addr),
      .next_take    (next_take),
      .next_keep    (next_keep),
      .next_merge   (next_merge),
      .next_load    (next_load),
      .next_capture (next_capture),
      .operand_in   (operand_in),
      .bank_men     (men),
      .bank_wen     (wen),
      .bank_ren     (ren),
      .bank_addr    (addr),
      .bank_din     (din),
      .bank_dout    (bank_dout[i]),
      .scan_mode    (scan_mode),
      .bank_read    (bank_read[i]),
      .bank_bypass  (bank_bypass[i]),
      .record       (bank_record[i])
    );

    sram_256x64 u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .men           (men),
      .wen           (wen),
      .ren           (ren),
      .addr          (addr),
      .din           (din),
      .dout          (bank_dout[i]),
      .read_data     (bank_read[i]),
      .bypass_data   (bank_bypass[i]),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_invert   (bist_invert),
      .bist_checker  (bist_checker),
      .bist_mismatch (bist_mismatch[i])
    );
  end

  // --------------------------------------------------------------------------
  // Area bank
  // --------------------------------------------------------------------------

  logic        area_men;
  logic        area_wen;
  logic        area_ren;
  logic [7:0]  area_addr;
  logic [63:0] area_din;
  area_lane u_area_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .next_men       (next_men),
    .next_wen       (next_wen),
    .next_ren       (next_ren),
    .next_addr      (next_addr),
    .next_take      (next_take),
    .next_merge     (next_merge),
    .next_load      (next_load),
    .next_capture   (next_capture),
    .area_increment (op_area & {13{op_has_run}}),
    .run_increment  (op_has_run),
    .top_increment  (op_top & {11{op_has_run}}),
    .bank_men       (area_men),
    .bank_wen       (area_wen),
    .bank_ren       (area_ren),
    .bank_addr      (area_addr),
    .bank_din       (area_din),
    .bank_dout      (bank_dout[BANKS]),
    .scan_mode      (scan_mode),
    .bank_read      (bank_read[BANKS]),
    .bank_bypass    (bank_bypass[BANKS]),
    .record         (bank_record[BANKS])
  );

  sram_256x64 u_area_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .men           (area_men),
    .wen           (area_wen),
    .ren           (area_ren),
    .addr          (area_addr),
    .din           (area_din),
    .dout          (bank_dout[BANKS]),
    .read_data     (bank_read[BANKS]),
    .bypass_data   (bank_bypass[BANKS]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_mismatch (bist_mismatch[BANKS])
  );

  // --------------------------------------------------------------------------
  // Record read-out
  // --------------------------------------------------------------------------

  // Each lane takes the record raw into its source register, so the long
  // read-out wires start at registers and stay off the read data nets of
  // the lane loops. The record is valid two cycles after the read.
  always_comb begin
    for (int word = 0; word <= BANKS; word++) begin
      record_data[64*word +: 64] = bank_record[word];
    end
  end

endmodule
