// ==========================================================================
// doorway_pa_tb.sv : self-checking top-level testbench of doorway-pa
// ==========================================================================

`timescale 1ns/1ps

// Chip under test and its case folder
`ifdef DOORWAY_PA_D16
  `define DOORWAY_CHIP  doorway_pa_d16
  `define DOORWAY_CASES "tests/cases/d16/"
`else
  `define DOORWAY_CHIP  doorway_pa
  `define DOORWAY_CASES "tests/cases/"
`endif

module doorway_pa_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          SCRIPT_DEPTH       = 4096;
  localparam int          PIXEL_DEPTH        = 1 << 20;
  localparam int          RECORD_DEPTH       = 1 << 18;
  localparam int          HIST_BINS          = 512;
  localparam int          HIST_SIZE          = 128;
  localparam int          HIST_DEPTH         = HIST_BINS * 32;
  localparam int          MAX_ERRORS         = 8;

  localparam real         DEFAULT_CLK_NS     = 8.695;
  localparam real         TCK_PERIOD_NS      = 50.0;
  localparam real         PIX_PHASE_NS       = 1.37;
  localparam int          DEFAULT_PIX_PS     = 20000;
  localparam int          DEFAULT_LAUNCH_PS  = 2000;
  localparam int          MAX_LAUNCH_PS      = 4000;

  // limits in core cycles
  localparam int          POWER_ON_CYCLES    = 16;
  localparam int          SOFT_RESET_CYCLES  = 16;
  localparam int          IDLE_LIMIT         = 100000;
  localparam int          FIGURE_LIMIT       = 200000;
  localparam int          BIST_LENGTH        = 10240;
  localparam int          BIST_SLACK         = 16;
  localparam int          BIST_LIMIT         = 60000;

  localparam logic [3:0]  IDCODE_VERSION     = 4'h2;
  localparam logic [15:0] IDCODE_PART_BASE   = 16'hD0A0;
  localparam logic [23:0] ID_PREFIX          = 24'hD0A501;

  // register addresses
  localparam logic [6:0]  REG_ID             = 7'h00;
  localparam logic [6:0]  REG_CONTROL        = 7'h01;
  localparam logic [6:0]  REG_STATUS         = 7'h04;
  localparam logic [6:0]  REG_PARTICLES      = 7'h07;
  localparam logic [6:0]  REG_HIST_ADDR      = 7'h0A;
  localparam logic [6:0]  REG_HIST_DATA      = 7'h0B;

  localparam int          CONTROL_SOFT_RESET = 2;
  localparam int          STATUS_CORE_BUSY   = 8;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE          = 4'b0001;
  localparam logic [3:0]  IR_SCAN            = 4'b0010;
  localparam logic [3:0]  IR_BIST_RUN        = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS     = 4'b0100;
  localparam logic [3:0]  IR_SAMPLE          = 4'b0101;
  localparam logic [3:0]  IR_EXTEST          = 4'b0110;
  localparam logic [3:0]  IR_BYPASS          = 4'b1111;
  localparam logic [3:0]  IR_UNUSED          = 4'b0000;

  // boundary-scan register, cell 0 next to tdo
  localparam int          BSR_LENGTH         = 40;
  localparam logic [39:0] INPUT_CELLS        = 40'hFF_F801_00E3;
  localparam logic [39:0] OUTPUT_CELLS       = 40'h00_07FE_FF0C;
  localparam int          MISO_CELL          = 3;
  localparam int          MISO_ENABLE_CELL   = 4;
  localparam int          RES_VALID_CELL     = 17;
  localparam int          RES_CLK_CELL       = 18;
  localparam logic [39:0] LENGTH_MARK        = 40'hC3_5A96_1E0F;
  localparam real         PIN_WINDOW_NS      = 0.1;
  localparam real         INPUT_SETUP        = 0.45;

  // script opcodes
  localparam logic [7:0]  OP_SPI_WRITE         = 8'h01;
  localparam logic [7:0]  OP_SPI_READ_EXPECT   = 8'h02;
  localparam logic [7:0]  OP_SPI_READ_MASK     = 8'h03;
  localparam logic [7:0]  OP_SPI_READ_BITS     = 8'h04;
  localparam logic [7:0]  OP_SEND_PIXELS       = 8'h10;
  localparam logic [7:0]  OP_SEND_PIXELS_BG    = 8'h11;
  localparam logic [7:0]  OP_WAIT_PIXELS       = 8'h12;
  localparam logic [7:0]  OP_PIX_PERIOD        = 8'h13;
  localparam logic [7:0]  OP_WAIT_CYCLES       = 8'h20;
  localparam logic [7:0]  OP_WAIT_IDLE         = 8'h21;
  localparam logic [7:0]  OP_WAIT_IRQ          = 8'h22;
  localparam logic [7:0]  OP_CHECK_IRQ         = 8'h23;
  localparam logic [7:0]  OP_CHECK_RECORDS     = 8'h30;
  localparam logic [7:0]  OP_CHECK_RECORDS_SUB = 8'h31;
  localparam logic [7:0]  OP_CHECK_HIST        = 8'h32;
  localparam logic [7:0]  OP_CHECK_NO_RECORD   = 8'h33;
  localparam logic [7:0]  OP_CHECK_HIST_SPARSE = 8'h34;
  localparam logic [7:0]  OP_RESET_PIN         = 8'h40;
  localparam logic [7:0]  OP_TAP_RESET         = 8'h41;
  localparam logic [7:0]  OP_TAP_IDCODE        = 8'h42;
  localparam logic [7:0]  OP_BIST              = 8'h43;
  localparam logic [7:0]  OP_TAP_PAUSE         = 8'h44;
  localparam logic [7:0]  OP_TAP_SCAN          = 8'h45;
  localparam logic [7:0]  OP_BIST_CLEAR        = 8'h46;
  localparam logic [7:0]  OP_BOUNDARY_SAMPLE   = 8'h47;
  localparam logic [7:0]  OP_BOUNDARY_EXTEST   = 8'h48;
  localparam logic [7:0]  OP_BOUNDARY_RESET    = 8'h49;
  localparam logic [7:0]  OP_RES_READY         = 8'h50;
  localparam logic [7:0]  OP_FIGURE_START      = 8'h60;
  localparam logic [7:0]  OP_FIGURE_END        = 8'h61;
  localparam logic [7:0]  OP_WINDOW            = 8'h62;
  localparam logic [7:0]  OP_END               = 8'hFF;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        pix_clk;
  logic [9:0]  pix_data;
  logic        pix_lval;
  logic        pix_fval;
  wire         res_clk;
  wire  [15:0] res_data;
  wire         res_valid;
  logic        res_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        tck;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        test_mode;
  logic        scan_en;

  // Weak keepers on the three-state outputs. Flipping a keeper and reading
  // the pin back tells a released pin from a driven one.
  logic        miso_keeper;
  logic        tdo_keeper;

  assign (weak0, weak1) spi_miso = miso_keeper;
  assign (weak0, weak1) tdo      = tdo_keeper;

  `DOORWAY_CHIP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_clk   (pix_clk),
    .pix_data  (pix_data),
    .pix_lval  (pix_lval),
    .pix_fval  (pix_fval),
    .res_clk   (res_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       case_name;
  real         clk_period_ns;
  real         spi_period_ns;
  int          pix_period_ps;
  int          pix_launch_ps;

  int          errors;
  int          step_number;
  string       step_name;

  int unsigned cycle;

  int          case_directions;
  int          directions;
  int          record_length;
  int          macro_count;
  logic [31:0] idcode_value;

  int          pixel_next;
  int          pixel_remaining;
  realtime     spi_released_at;
  logic [3:0]  ir_model;
  logic        tap_in_reset;
  logic        clocks_held;
  logic        boundary_active;

  logic [15:0] partial_record [$];
  logic [15:0] received_words [$];
  int          received_records;
  int          consumed_records;
  int          expected_next;
  int          hist_next;

  logic        ready_level;
  logic        ready_random;
  logic [15:0] ready_lfsr;
  logic        hold_pending;
  logic [15:0] held_data;
  logic        core_reset_pending;

  int          res_clock_ratio;
  logic        res_rise_seen;
  realtime     res_rise_at;
  int unsigned res_clock_periods;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // Pixel, record and histogram words are one bit wider than their data.
  // Unloaded entries keep that bit set, which gives each file's length.
  logic [63:0] script_memory [SCRIPT_DEPTH];
  logic [32:0] pixel_memory  [PIXEL_DEPTH];
  logic [16:0] record_memory [RECORD_DEPTH];
  logic [32:0] hist_memory   [HIST_DEPTH];

  int          script_length;
  int          pixel_words;
  int          record_words;
  int          hist_words;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL step %0d (%s): %s", step_number, step_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // A timeout leaves the design in an unknown state, so the run ends there.
  // The caller is parked because $finish only takes effect at the end of
  // the time step.
  task automatic fatal(input string message);
    errors++;
    $display("BENCH FAIL step %0d (%s): %s", step_number, step_name, message);
    $display("BENCH FAIL: stopped after %0d errors", errors);
    $finish;
    wait (1'b0);
  endtask

  function automatic string op_name(input logic [7:0] opcode);
    case (opcode)
      OP_SPI_WRITE:         return "SPI_WRITE";
      OP_SPI_READ_EXPECT:   return "SPI_READ_EXPECT";
      OP_SPI_READ_MASK:     return "SPI_READ_MASK";
      OP_SPI_READ_BITS:     return "SPI_READ_BITS";
      OP_SEND_PIXELS:       return "SEND_PIXELS";
      OP_SEND_PIXELS_BG:    return "SEND_PIXELS_BG";
      OP_WAIT_PIXELS:       return "WAIT_PIXELS";
      OP_PIX_PERIOD:        return "PIX_PERIOD";
      OP_WAIT_CYCLES:       return "WAIT_CYCLES";
      OP_WAIT_IDLE:         return "WAIT_IDLE";
      OP_WAIT_IRQ:          return "WAIT_IRQ";
      OP_CHECK_IRQ:         return "CHECK_IRQ";
      OP_CHECK_RECORDS:     return "CHECK_RECORDS";
      OP_CHECK_RECORDS_SUB: return "CHECK_RECORDS_SUB";
      OP_CHECK_HIST:        return "CHECK_HIST";
      OP_CHECK_NO_RECORD:   return "CHECK_NO_RECORD";
      OP_CHECK_HIST_SPARSE: return "CHECK_HIST_SPARSE";
      OP_RESET_PIN:         return "RESET_PIN";
      OP_TAP_RESET:         return "TAP_RESET";
      OP_TAP_IDCODE:        return "TAP_IDCODE";
      OP_BIST:              return "BIST";
      OP_TAP_PAUSE:         return "TAP_PAUSE";
      OP_TAP_SCAN:          return "TAP_SCAN";
      OP_BIST_CLEAR:        return "BIST_CLEAR";
      OP_BOUNDARY_SAMPLE:   return "BOUNDARY_SAMPLE";
      OP_BOUNDARY_EXTEST:   return "BOUNDARY_EXTEST";
      OP_BOUNDARY_RESET:    return "BOUNDARY_RESET";
      OP_RES_READY:         return "RES_READY";
      OP_FIGURE_START:      return "FIGURE_START";
      OP_FIGURE_END:        return "FIGURE_END";
      OP_WINDOW:            return "WINDOW";
      OP_END:               return "END";
      default:              return $sformatf("op 0x%02h", opcode);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks stop low while held, so that the boundary-scan steps can
  // drive them as a board would
  task automatic run_core_clock();
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
      wait (!clocks_held);
    end
  endtask

  // A new period applies from the next rising edge
  task automatic run_pixel_clock();
    #(PIX_PHASE_NS);
    forever begin
      wait (!clocks_held);
      pix_clk = 1'b1;
      #(pix_period_ps / 2000.0) pix_clk = 1'b0;
      #(pix_period_ps / 2000.0);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Results clock
  // --------------------------------------------------------------------------

  // res_clk is clk divided by res_clock_ratio: 2, or 1 while the TAP holds
  // SCAN in test mode, and 0 turns the check off. Each reset starts the
  // measurement again.
  function automatic logic near(input real value, input real expected);
    return value > 0.99 * expected && value < 1.01 * expected;
  endfunction

  always @(negedge rst_n) res_rise_seen = 1'b0;

  always @(posedge res_clk) begin
    real period;
    if (rst_n === 1'b1 && res_clock_ratio > 0) begin
      if (res_rise_seen) begin
        period = $realtime - res_rise_at;
        if (!near(period, res_clock_ratio * clk_period_ns))
          fail($sformatf("res_clk period %.3f ns, expected %0d clk periods", period, res_clock_ratio));
        res_clock_periods++;
      end
      res_rise_seen = 1'b1;
      res_rise_at   = $realtime;
    end
    else
      res_rise_seen = 1'b0;
  end

  always @(negedge res_clk) begin
    real high;
    if (rst_n === 1'b1 && res_clock_ratio > 0 && res_rise_seen) begin
      high = $realtime - res_rise_at;
      if (!near(high, res_clock_ratio * clk_period_ns / 2.0))
        fail($sformatf("res_clk high for %.3f ns, expected %0d half clk periods", high, res_clock_ratio));
    end
  end

  // res_clk rests low from the third core clock of an rst_n pulse on
  int unsigned reset_low_cycles;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_low_cycles <= reset_low_cycles + 1;
    else
      reset_low_cycles <= 0;
    if (rst_n === 1'b0 && reset_low_cycles >= 3 && res_clock_ratio == 2 && res_clk !== 1'b0)
      fail("res_clk not low during rst_n");
  end

  // The multiplexer switches on a TCK edge, so the caller turns the check off
  // before a switch. Enough periods must follow at the new ratio.
  task automatic expect_res_clock(input int ratio);
    int unsigned periods;
    res_clock_ratio = 0;
    repeat (4) @(posedge clk);
    res_rise_seen   = 1'b0;
    res_clock_ratio = ratio;
    periods         = res_clock_periods;
    repeat (16) @(posedge clk);
    if (res_clock_periods - periods < 16 / ratio - 2)
      fail($sformatf("res_clk made %0d periods in 16 clk periods, expected %0d",
                     res_clock_periods - periods, 16 / ratio));
  endtask

  // --------------------------------------------------------------------------
  // Camera
  // --------------------------------------------------------------------------

  // Even pixel and framing after the rising edge, odd pixel after the
  // falling edge. Between streams the pins hold their last values.
  task automatic run_camera();
    logic [32:0] word;
    forever begin
      @(posedge pix_clk);
      if (pixel_remaining > 0) begin
        word = pixel_memory[pixel_next];
        pixel_next++;
        #(pix_launch_ps / 1000.0);
        pix_fval = word[31];
        pix_lval = word[30];
        pix_data = word[25:16];
        @(negedge pix_clk);
        #(pix_launch_ps / 1000.0);
        pix_data = word[9:0];
        pixel_remaining--;
      end
    end
  endtask

  task automatic start_pixels(input int count);
    if (pixel_remaining != 0)
      fail("pixel stream still running");
    wait (pixel_remaining == 0);
    if (pixel_next + count > pixel_words)
      fatal($sformatf("pixels.hex holds %0d words, %0d requested from word %0d",
                      pixel_words, count, pixel_next));
    pixel_remaining = count;
  endtask

  // --------------------------------------------------------------------------
  // SPI host
  // --------------------------------------------------------------------------

  task automatic probe_miso(output logic released);
    logic low_read;
    logic high_read;
    miso_keeper = 1'b0;
    #0.01;
    low_read    = spi_miso;
    miso_keeper = 1'b1;
    #0.01;
    high_read   = spi_miso;
    released    = (low_read === 1'b0) && (high_read === 1'b1);
  endtask

  // Mode 0 at the fastest SCLK (8 core cycles high, 8 low). MOSI changes and
  // MISO is sampled at 45% of the period after each falling edge, the last
  // moment the interface allows for either.
  task automatic spi_transfer(input  logic [7:0]  command,
                              input  logic [31:0] data_out,
                              output logic [39:0] frame_in);
    logic [39:0] frame_out;
    logic        released;
    realtime     gap_end;

    frame_out = {command, data_out};

    // Chip select gap
    gap_end = spi_released_at + 8.0 * clk_period_ns;
    if ($realtime < gap_end)
      #(gap_end - $realtime);
    else begin
      @(posedge clk);
      #(0.3 * clk_period_ns);
    end

    probe_miso(released);
    if (!released)
      fail("spi_miso driven while spi_cs_n is high");

    // Frame
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      #(0.45 * spi_period_ns);
      frame_in[39 - bit_index] = spi_miso;
      spi_mosi = frame_out[39 - bit_index];
      #(0.05 * spi_period_ns);
      spi_sclk = 1'b1;
      #(0.5 * spi_period_ns);
      spi_sclk = 1'b0;
    end
    #(0.5 * spi_period_ns);
    spi_cs_n        = 1'b1;
    spi_released_at = $realtime;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [39:0] frame_in;
    spi_transfer({1'b1, address}, 32'h0, frame_in);
    if (frame_in[39:32] !== 8'h00)
      fail($sformatf("spi_miso not 0 in the command byte of a read of 0x%02h: %b",
                     address, frame_in[39:32]));
    value = frame_in[31:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [39:0] frame_in;
    logic        soft_reset;
    soft_reset = (address == REG_CONTROL) && value[CONTROL_SOFT_RESET];
    if (soft_reset)
      core_reset_pending = 1'b1;
    spi_transfer({1'b0, address}, value, frame_in);
    if (soft_reset)
      fork
        finish_soft_reset();
      join_none
  endtask

  // --------------------------------------------------------------------------
  // JTAG host
  // --------------------------------------------------------------------------

  task automatic probe_tdo(output logic released);
    logic low_read;
    logic high_read;
    tdo_keeper = 1'b0;
    #0.01;
    low_read   = tdo;
    tdo_keeper = 1'b1;
    #0.01;
    high_read  = tdo;
    released   = (low_read === 1'b0) && (high_read === 1'b1);
  endtask

  // One TCK period. TCK stops low between operations. TMS and TDI change
  // 1 ns after the falling edge, and TDO is strobed at the falling edge
  // after the one that launched it.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS / 2.0 - 1.0);
    tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
    tdo_value = tdo;
    tck = 1'b0;
    #1;
  endtask

  task automatic tap_idle_step();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Leaves the TAP in Run-Test/Idle
  task automatic tap_align();
    logic released;
    probe_tdo(released);
    if (!released)
      fail("tdo driven outside Shift-IR and Shift-DR");
    if (tap_in_reset)
      tap_idle_step();
    tap_in_reset = 1'b0;
  endtask

  // tap_step with the pins taken around the rising edge and just before the
  // falling edge. With drive set, the input pins take the input cells of
  // inputs 45% of a period before the rising edge.
  task automatic tap_step_pins(input  logic        tms_value,
                               input  logic        tdi_value,
                               input  logic        drive,
                               input  logic [39:0] inputs,
                               output logic [39:0] before_rise,
                               output logic [39:0] after_rise,
                               output logic [39:0] before_fall);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD_NS * (0.5 - INPUT_SETUP) - 1.0);
    if (drive)
      drive_input_cells(inputs);
    #(TCK_PERIOD_NS * INPUT_SETUP - PIN_WINDOW_NS);
    before_rise = pin_cells();
    #(PIN_WINDOW_NS);
    tck = 1'b1;
    #(PIN_WINDOW_NS);
    after_rise = pin_cells();
    #(TCK_PERIOD_NS / 2.0 - PIN_WINDOW_NS);
    before_fall = pin_cells();
    tck = 1'b0;
    #1;
  endtask

  // From Run-Test/Idle or an Update state, ends in Update-IR, with the pins
  // just before the falling edge there
  task automatic tap_shift_ir_pins(input logic [3:0] instruction, output logic [39:0] before_update);
    logic        unused;
    logic [3:0]  captured;
    logic [39:0] ignored;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], captured[i]);
    tap_step_pins(1'b1, 1'b0, 1'b0, '0, ignored, ignored, before_update);
    ir_model = instruction;
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic [39:0] unused;
    tap_shift_ir_pins(instruction, unused);
  endtask

  // From Run-Test/Idle or an Update state, ends in Run-Test/Idle
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    tap_shift_ir(instruction);
    tap_idle_step();
  endtask

  task automatic tap_reset();
    logic unused;
    logic released;
    tap_align();
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_idle_step();
    ir_model     = IR_IDCODE;
    tap_in_reset = 1'b0;
    probe_tdo(released);
    if (!released)
      fail("tdo driven in Run-Test/Idle after a TAP reset");
  endtask

  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [63:0] shifted;
    tap_load_ir(instruction);
    tap_shift_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] !== {8'hA5, 1'b0})
      fail($sformatf("instruction %b: bypass shifted %b, expected %b",
                     instruction, shifted[8:0], {8'hA5, 1'b0}));
  endtask

  task automatic tap_idcode();
    logic [63:0] shifted;
    logic        released;
    tap_align();
    if (ir_model != IR_IDCODE)
      tap_load_ir(IR_IDCODE);
    tap_shift_dr(32, 64'h0, shifted);
    $display("IDCODE read 0x%08h", shifted[31:0]);
    if (shifted[31:0] !== idcode_value)
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", shifted[31:0], idcode_value));
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(IR_UNUSED);
    probe_tdo(released);
    if (!released)
      fail("tdo driven in Run-Test/Idle");
  endtask

  // BIST_RUN, then BIST_STATUS polled on bit 0 alone. Each poll is the
  // shortest loop through Capture-DR (Update, Select, Capture, Shift, Exit1).
  task automatic tap_bist();
    logic [63:0] status;
    logic        done;
    logic        unused;
    logic        released;
    int unsigned start_cycle;
    int unsigned done_cycle;
    int          polls;
    int          bist_cycles;
    int          status_length;
    int          upper_bound;

    tap_align();
    tap_shift_ir(IR_BIST_RUN);
    start_cycle = cycle;
    tap_shift_ir(IR_BIST_STATUS);

    polls = 0;
    done  = 1'b0;
    while (!done) begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, done);
      done_cycle = cycle;
      tap_step(1'b1, 1'b0, unused);
      polls++;
      if (polls == 1 && done === 1'b1)
        fail("BIST_STATUS shows done at the first capture after BIST_RUN");
      if (done_cycle - start_cycle > BIST_LIMIT)
        fatal($sformatf("BIST not done %0d cycles after BIST_RUN", BIST_LIMIT));
    end

    status_length = 6 + macro_count;
    tap_shift_dr(status_length, 64'h0, status);
    if (status[0] !== 1'b1)
      fail("BIST_STATUS done low after done was seen");
    if (status[1] !== 1'b1)
      fail($sformatf("BIST failed: status 0x%0h", status & ((64'h1 << status_length) - 1)));
    for (int i = 0; i < macro_count; i++)
      if (status[2 + i] !== 1'b0)
        fail($sformatf("BIST fail flag set for macro %0d", i));
    if (status[2 + macro_count +: 4] !== 4'hF)
      fail($sformatf("BIST first_fail %0d, expected 15", status[2 + macro_count +: 4]));

    bist_cycles = done_cycle - start_cycle;
    upper_bound = BIST_LENGTH + BIST_SLACK + $rtoi(14.0 * TCK_PERIOD_NS / clk_period_ns);
    if (bist_cycles < BIST_LENGTH)
      fail($sformatf("BIST done after %0d cycles, shorter than the March C- sweep of %0d",
                     bist_cycles, BIST_LENGTH));
    if (bist_cycles > upper_bound)
      fail($sformatf("BIST done after %0d cycles, more than %0d", bist_cycles, upper_bound));
    $display("BIST done after %0d polls", polls);
    $display("FIGURE bist_cycles %0d", bist_cycles);

    probe_tdo(released);
    if (!released)
      fail("tdo driven in Run-Test/Idle after BIST_STATUS");
  endtask

  // TMS high or low for one step outside a shift state, with TDI high so that
  // a wrong shift would show in the data
  task automatic tap_pause_step(input logic tms_value, input string state_name);
    logic unused;
    logic released;
    tap_step(tms_value, 1'b1, unused);
    probe_tdo(released);
    if (!released)
      fail($sformatf("tdo driven in %s", state_name));
  endtask

  // Scans of no length, then IR and DR scans that stop half way in Pause and
  // return through Exit2, once to Shift and once to Update
  task automatic tap_pause();
    logic        unused;
    logic [3:0]  captured;
    logic [31:0] shifted;
    logic [63:0] read_back;

    tap_align();
    tap_load_ir(IR_BYPASS);

    // Capture-IR straight to Exit1-IR updates the captured 0001, which is IDCODE
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_pause_step(1'b1, "Exit1-IR");
    tap_pause_step(1'b1, "Update-IR");
    tap_pause_step(1'b1, "Select-DR-Scan");
    tap_pause_step(1'b0, "Capture-DR");
    tap_pause_step(1'b1, "Exit1-DR");
    tap_pause_step(1'b1, "Update-DR");
    tap_idle_step();
    tap_shift_dr(32, 64'h0, read_back);
    if (read_back[31:0] !== idcode_value)
      fail($sformatf("IDCODE 0x%08h after an IR scan of no length, expected 0x%08h",
                     read_back[31:0], idcode_value));
    tap_load_ir(IR_BYPASS);

    // IDCODE through Pause-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, IR_IDCODE[0], captured[0]);
    tap_step(1'b1, IR_IDCODE[1], captured[1]);
    tap_pause_step(1'b0, "Pause-IR");
    tap_pause_step(1'b0, "Pause-IR");
    tap_pause_step(1'b1, "Exit2-IR");
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, IR_IDCODE[2], captured[2]);
    tap_step(1'b1, IR_IDCODE[3], captured[3]);
    tap_pause_step(1'b0, "Pause-IR");
    tap_pause_step(1'b1, "Exit2-IR");
    tap_pause_step(1'b1, "Update-IR");
    tap_idle_step();
    ir_model = IR_IDCODE;
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b through Pause-IR, expected 0001", captured));

    // IDCODE register through Pause-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, shifted[i]);
    tap_pause_step(1'b0, "Pause-DR");
    tap_pause_step(1'b0, "Pause-DR");
    tap_pause_step(1'b1, "Exit2-DR");
    tap_step(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++)
      tap_step(i == 31, 1'b0, shifted[i]);
    tap_pause_step(1'b0, "Pause-DR");
    tap_pause_step(1'b1, "Exit2-DR");
    tap_pause_step(1'b1, "Update-DR");
    tap_idle_step();
    if (shifted !== idcode_value)
      fail($sformatf("IDCODE 0x%08h through Pause-DR, expected 0x%08h", shifted, idcode_value));
  endtask

  // SCAN in test mode replaces the results clock by clk. rst_n keeps the
  // selection, a TAP reset ends it.
  task automatic tap_scan();
    logic [63:0] shifted;

    tap_align();
    res_clock_ratio = 0;
    test_mode       = 1'b1;
    tap_load_ir(IR_SCAN);
    expect_res_clock(1);

    tap_shift_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] !== {8'hA5, 1'b0})
      fail($sformatf("SCAN: bypass shifted %b, expected %b", shifted[8:0], {8'hA5, 1'b0}));

    pulse_reset(20);
    expect_res_clock(1);

    res_clock_ratio = 0;
    tap_reset();
    expect_res_clock(2);
    test_mode = 1'b0;
    expect_res_clock(2);
  endtask

  // rst_n clears the BIST result also in test mode, where the TAP keeps its
  // state. The capture follows the reset at once, before the TAP's done
  // synchronizer has seen it, so done is not checked.
  task automatic tap_bist_clear();
    logic [63:0] status;
    logic        unused;
    int          status_length;

    tap_align();
    if (ir_model != IR_BIST_STATUS)
      tap_load_ir(IR_BIST_STATUS);
    test_mode = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    pulse_reset(20);

    status_length = 6 + macro_count;
    status        = '0;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < status_length; i++)
      tap_step(i == status_length - 1, 1'b0, status[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    test_mode = 1'b0;

    if (status[1] !== 1'b0)
      fail("BIST_STATUS pass still set after rst_n");
    for (int i = 0; i < macro_count; i++)
      if (status[2 + i] !== 1'b0)
        fail($sformatf("BIST fail flag %0d set after rst_n", i));
    if (status[2 + macro_count +: 4] !== 4'hF)
      fail($sformatf("BIST first_fail %0d after rst_n, expected 15", status[2 + macro_count +: 4]));
  endtask

  // --------------------------------------------------------------------------
  // Boundary scan
  // --------------------------------------------------------------------------

  // Pins around one scan of the boundary-scan register. The spi_miso enable
  // shows only when the keeper is flipped, which is done just before and
  // just after the capture step.
  typedef struct packed {
    logic [39:0] before_capture;
    logic [39:0] after_capture;
    logic        released_before;
    logic        released_after;
    logic [39:0] before_update;
    logic [39:0] after_update;
    logic [39:0] strobe;
  } boundary_pins_t;

  function automatic string cell_name(input int position);
    if (position == 39)
      return "pix_fval";
    if (position == 38)
      return "pix_lval";
    if (position >= 33)
      return $sformatf("pix_data[%0d]", 37 - position);
    if (position == 32)
      return "pix_clk";
    if (position >= 27)
      return $sformatf("pix_data[%0d]", 36 - position);
    if (position >= 19)
      return $sformatf("res_data[%0d]", 26 - position);
    if (position >= 8 && position <= 15)
      return $sformatf("res_data[%0d]", 23 - position);
    case (position)
      18:      return "res_clk";
      17:      return "res_valid";
      16:      return "res_ready";
      7:       return "spi_sclk";
      6:       return "spi_cs_n";
      5:       return "spi_mosi";
      4:       return "spi_miso enable";
      3:       return "spi_miso";
      2:       return "irq";
      1:       return "scan_en";
      default: return "clk";
    endcase
  endfunction

  // The pins in cell order. A released spi_miso reads its keeper, and the
  // enable cell reads 0.
  function automatic logic [39:0] pin_cells();
    logic [39:0] cells;
    cells[39] = pix_fval;
    cells[38] = pix_lval;
    for (int k = 0; k < 5; k++)
      cells[37 - k] = pix_data[k];
    cells[32] = pix_clk;
    for (int k = 5; k < 10; k++)
      cells[36 - k] = pix_data[k];
    for (int k = 0; k < 8; k++)
      cells[26 - k] = res_data[k];
    cells[18] = res_clk;
    cells[17] = res_valid;
    cells[16] = res_ready;
    for (int k = 8; k < 16; k++)
      cells[23 - k] = res_data[k];
    cells[7]  = spi_sclk;
    cells[6]  = spi_cs_n;
    cells[5]  = spi_mosi;
    cells[4]  = 1'b0;
    cells[3]  = spi_miso;
    cells[2]  = irq;
    cells[1]  = scan_en;
    cells[0]  = clk;
    return cells;
  endfunction

  function automatic void drive_input_cells(input logic [39:0] cells);
    pix_fval = cells[39];
    pix_lval = cells[38];
    for (int k = 0; k < 5; k++)
      pix_data[k] = cells[37 - k];
    pix_clk = cells[32];
    for (int k = 5; k < 10; k++)
      pix_data[k] = cells[36 - k];
    res_ready = cells[16];
    spi_sclk  = cells[7];
    spi_cs_n  = cells[6];
    spi_mosi  = cells[5];
    scan_en   = cells[1];
    clk       = cells[0];
  endfunction

  // Alternating patterns tell neighbouring cells apart
  function automatic logic [39:0] fixed_pattern(input logic [39:0] mask, input int index);
    case (index % 4)
      0:       return mask & 40'h55_5555_5555;
      1:       return mask & 40'hAA_AAAA_AAAA;
      2:       return '0;
      default: return mask;
    endcase
  endfunction

  // Walking one, then walking zero, over the cells of mask, then the fixed
  // patterns
  function automatic logic [39:0] walk_pattern(input logic [39:0] mask, input int index);
    logic [39:0] pattern;
    int          count;
    int          seen;
    count = $countones(mask);
    if (index >= 2 * count)
      return fixed_pattern(mask, index - 2 * count);
    pattern = (index < count) ? '0 : mask;
    seen    = 0;
    for (int position = 0; position < BSR_LENGTH; position++)
      if (mask[position]) begin
        if (seen == index % count)
          pattern[position] = (index < count);
        seen++;
      end
    return pattern;
  endfunction

  // The 20 output cells walk with spi_miso driven (cell 4 at 1). The fixed
  // patterns that follow release spi_miso at 0 and at 1, then drive it.
  function automatic logic [39:0] output_pattern(input int index);
    logic [39:0] pattern;
    int          count;
    count   = $countones(OUTPUT_CELLS);
    pattern = walk_pattern(OUTPUT_CELLS, index);
    pattern[MISO_ENABLE_CELL] = (index < 2 * count) || ((index - 2 * count) % 4 >= 2);
    return pattern;
  endfunction

  // Every output pin away from the value it shows now, with spi_miso
  // switched between released and driven
  function automatic logic [39:0] opposite_outputs(input logic [39:0] pins, input logic released);
    logic [39:0] pattern;
    pattern                   = ~pins & OUTPUT_CELLS;
    pattern[MISO_ENABLE_CELL] = released;
    pattern[MISO_CELL]        = 1'b0;
    return pattern;
  endfunction

  // From Run-Test/Idle or an Update state to Run-Test/Idle. The pins are
  // taken around the rising edge in Capture-DR, on either side of the
  // falling edge in Update-DR, and at the strobe one falling edge later.
  task automatic boundary_scan(input  int             length,
                               input  logic [79:0]    data_in,
                               input  logic           drive,
                               input  logic [39:0]    inputs,
                               output logic [79:0]    data_out,
                               output boundary_pins_t pins);
    logic        unused;
    logic [39:0] ignored;
    logic [39:0] before_rise;
    logic [39:0] after_rise;
    logic [39:0] before_fall;
    logic        released_before;
    logic        released_after;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    probe_miso(released_before);
    tap_step_pins(1'b0, 1'b0, drive, inputs, before_rise, after_rise, ignored);
    probe_miso(released_after);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    pins.before_capture  = before_rise;
    pins.after_capture   = after_rise;
    pins.released_before = released_before;
    pins.released_after  = released_after;
    tap_step_pins(1'b1, 1'b0, 1'b0, '0, ignored, ignored, before_fall);
    pins.before_update = before_fall;
    tap_step_pins(1'b0, 1'b0, 1'b0, '0, before_rise, ignored, before_fall);
    pins.after_update = before_rise;
    pins.strobe       = before_fall;
  endtask

  // Every captured bit equals its pin just before or just after the
  // capture edge, because the sample is asynchronous to the core. The
  // spi_miso cells are judged only where both probes agree, and the output
  // cell only while the pin is driven.
  function automatic void check_sample(input string label, input logic [39:0] captured,
                                       input boundary_pins_t pins);
    for (int position = 0; position < BSR_LENGTH; position++) begin
      if (position == MISO_CELL || position == MISO_ENABLE_CELL)
        continue;
      if (captured[position] !== pins.before_capture[position]
          && captured[position] !== pins.after_capture[position])
        fail($sformatf("%s: cell %0d (%s) captured %b, pin %b before the edge and %b after",
                       label, position, cell_name(position), captured[position],
                       pins.before_capture[position], pins.after_capture[position]));
    end
    if (pins.released_before != pins.released_after)
      return;
    if (captured[MISO_ENABLE_CELL] !== !pins.released_before)
      fail($sformatf("%s: cell 4 (spi_miso enable) captured %b with spi_miso %s", label,
                     captured[MISO_ENABLE_CELL], pins.released_before ? "released" : "driven"));
    else if (!pins.released_before && captured[MISO_CELL] !== pins.before_capture[MISO_CELL]
             && captured[MISO_CELL] !== pins.after_capture[MISO_CELL])
      fail($sformatf("%s: cell 3 (spi_miso) captured %b, pin %b before the edge and %b after",
                     label, captured[MISO_CELL], pins.before_capture[MISO_CELL],
                     pins.after_capture[MISO_CELL]));
  endfunction

  function automatic void check_inputs(input string label, input logic [39:0] captured,
                                       input logic [39:0] driven);
    for (int position = 0; position < BSR_LENGTH; position++)
      if (INPUT_CELLS[position] && captured[position] !== driven[position])
        fail($sformatf("%s: cell %0d (%s) captured %b, driven %b", label, position, cell_name(position),
                       captured[position], driven[position]));
  endfunction

  // Output pins against the update stages. A released spi_miso reads the
  // keeper, which rests high.
  function automatic void check_output_pins(input string label, input logic [39:0] pattern,
                                            input logic [39:0] pins);
    logic miso_level;
    for (int position = 0; position < BSR_LENGTH; position++)
      if (OUTPUT_CELLS[position] && position != MISO_CELL && pins[position] !== pattern[position])
        fail($sformatf("%s: %s is %b, expected %b from cell %0d", label, cell_name(position), pins[position],
                       pattern[position], position));
    miso_level = pattern[MISO_ENABLE_CELL] ? pattern[MISO_CELL] : 1'b1;
    if (pins[MISO_CELL] !== miso_level)
      fail($sformatf("%s: spi_miso reads %b, expected %b from cells 4 and 3", label, pins[MISO_CELL],
                     miso_level));
  endfunction

  task automatic check_miso_drive(input string label, input logic [39:0] pattern);
    logic released;
    probe_miso(released);
    if (released === pattern[MISO_ENABLE_CELL])
      fail($sformatf("%s: spi_miso %s with cell 4 at %b", label, released ? "released" : "driven",
                     pattern[MISO_ENABLE_CELL]));
  endtask

  // Both clocks stop low at the end of their current period
  task automatic hold_clocks();
    clocks_held = 1'b1;
    #(2.0 * clk_period_ns + 2.0 * pix_period_ps / 1000.0);
    if (clk !== 1'b0 || pix_clk !== 1'b0)
      fatal("clk and pix_clk did not stop low");
  endtask

  task automatic release_pins();
    clk         = 1'b0;
    pix_clk     = 1'b0;
    pix_data    = 10'h0;
    pix_lval    = 1'b0;
    pix_fval    = 1'b0;
    res_ready   = ready_level;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    scan_en     = 1'b0;
    clocks_held = 1'b0;
  endtask

  task automatic wait_res_valid(input string reason);
    int unsigned start_cycle;
    start_cycle = cycle;
    while (res_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle - start_cycle > IDLE_LIMIT)
        fatal($sformatf("res_valid not seen within %0d cycles %s", IDLE_LIMIT, reason));
    end
  endtask

  // SAMPLE on the running chip while records are sent. The first scan is
  // 80 bits long and must return its first 40 bits after exactly 40 cells.
  // Every scan preloads a pattern that would drive each output pin, which
  // SAMPLE/PRELOAD and the BYPASS codes must keep off the pins.
  task automatic boundary_sample(input int captures);
    logic [79:0]    shifted;
    logic [31:0]    identity;
    logic [39:0]    driving;
    logic [3:0]     code;
    logic           released;
    int             valid_captures;
    boundary_pins_t pins;

    driving = OUTPUT_CELLS;
    driving[MISO_ENABLE_CELL] = 1'b1;
    tap_align();
    tap_load_ir(IR_SAMPLE);

    // Results bus moving, each scan started while a record is sent
    valid_captures = 0;
    for (int i = 0; i < captures; i++) begin
      wait_res_valid("for SAMPLE");
      if (i == 0) begin
        boundary_scan(2 * BSR_LENGTH, {driving, LENGTH_MARK}, 1'b0, '0, shifted, pins);
        if (shifted[79:40] !== LENGTH_MARK)
          fail($sformatf("SAMPLE/PRELOAD: bits 40 to 79 shifted out 0x%010h, expected 0x%010h",
                         shifted[79:40], LENGTH_MARK));
      end
      else
        boundary_scan(BSR_LENGTH, {40'h0, driving}, 1'b0, '0, shifted, pins);
      check_sample($sformatf("SAMPLE %0d", i), shifted[39:0], pins);
      if (shifted[RES_VALID_CELL] === 1'b1)
        valid_captures++;
    end
    $display("SAMPLE: %0d captures, %0d with res_valid high", captures, valid_captures);
    if (valid_captures == 0)
      fail("res_valid low at every SAMPLE capture");

    // spi_miso driven
    fork
      spi_read(REG_ID, identity);
      begin
        wait (spi_cs_n === 1'b0);
        #(20.0 * TCK_PERIOD_NS);
        boundary_scan(BSR_LENGTH, {40'h0, driving}, 1'b0, '0, shifted, pins);
      end
    join
    if (identity !== {ID_PREFIX, 8'(directions)})
      fail($sformatf("ID register read 0x%08h during SAMPLE", identity));
    if (pins.released_before || pins.released_after)
      fail("spi_miso released around the SAMPLE capture in an SPI read");
    check_sample("SAMPLE in an SPI read", shifted[39:0], pins);

    // The preload reaches no pin. spi_miso is released within the chip
    // select gap.
    #(8.0 * clk_period_ns);
    probe_miso(released);
    if (!released)
      fail("spi_miso driven after a preload under SAMPLE/PRELOAD");
    expect_res_clock(2);

    // 0000 and the other unused codes
    for (int value = 0; value < 16; value++) begin
      if (value >= 1 && value <= 6)
        continue;
      code = 4'(value);
      tap_check_bypass(code);
      probe_miso(released);
      if (!released)
        fail($sformatf("instruction %b: spi_miso driven", code));
      if (code == IR_UNUSED)
        expect_res_clock(2);
    end
    expect_res_clock(2);
  endtask

  // EXTEST with the core clocks held, as on a board. Input patterns are
  // captured under SAMPLE/PRELOAD first. Each EXTEST scan then captures a
  // walking input pattern and updates a walking output pattern, which must
  // reach the pins at the falling edge in Update-DR and not before. rst_n
  // must leave EXTEST alone in test mode and end it at once otherwise.
  task automatic boundary_extest(input int reset_cycles);
    logic [79:0]    shifted;
    logic [63:0]    read_back;
    logic [39:0]    functional;
    logic [39:0]    previous;
    logic [39:0]    outputs;
    logic [39:0]    inputs;
    logic [39:0]    before_update;
    logic [39:0]    driving;
    logic           released;
    string          label;
    boundary_pins_t pins;

    tap_align();
    if (pixel_remaining != 0)
      fatal("camera stream running at EXTEST");
    res_clock_ratio = 0;
    hold_clocks();
    boundary_active = 1'b1;

    // Inputs under SAMPLE/PRELOAD
    tap_load_ir(IR_SAMPLE);
    for (int i = 0; i < 4; i++) begin
      inputs = fixed_pattern(INPUT_CELLS, i);
      boundary_scan(BSR_LENGTH, 80'h0, 1'b1, inputs, shifted, pins);
      label = $sformatf("SAMPLE inputs %0d", i);
      check_inputs(label, shifted[39:0], inputs);
      check_sample(label, shifted[39:0], pins);
    end

    // Preload
    functional = pin_cells();
    probe_miso(released);
    previous = opposite_outputs(functional, released);
    boundary_scan(BSR_LENGTH, {40'h0, previous}, 1'b0, '0, shifted, pins);
    check_sample("SAMPLE before EXTEST", shifted[39:0], pins);

    // EXTEST drives the preload from the falling edge in Update-IR
    tap_shift_ir_pins(IR_EXTEST, before_update);
    for (int position = 0; position < BSR_LENGTH; position++)
      if (OUTPUT_CELLS[position] && before_update[position] !== functional[position])
        fail($sformatf("EXTEST: %s changed before the falling edge in Update-IR", cell_name(position)));
    check_output_pins("EXTEST entry after the falling edge in Update-IR", previous, pin_cells());
    check_miso_drive("EXTEST entry after the falling edge in Update-IR", previous);
    tap_idle_step();
    check_output_pins("EXTEST entry", previous, pin_cells());

    // Walking patterns
    for (int i = 0; i < 44; i++) begin
      outputs = output_pattern(i);
      inputs  = walk_pattern(INPUT_CELLS, i);
      label   = $sformatf("EXTEST %0d", i);
      boundary_scan(BSR_LENGTH, {40'h0, outputs}, 1'b1, inputs, shifted, pins);
      check_inputs(label, shifted[39:0], inputs);
      check_output_pins({label, " before the falling edge in Update-DR"}, previous, pins.before_update);
      check_output_pins({label, " after the falling edge in Update-DR"}, outputs, pins.after_update);
      check_output_pins(label, outputs, pins.strobe);
      check_miso_drive(label, outputs);
      previous = outputs;
    end

    // Length, leaving every output pin at 1
    driving = OUTPUT_CELLS;
    driving[MISO_ENABLE_CELL] = 1'b1;
    boundary_scan(2 * BSR_LENGTH, {driving, LENGTH_MARK}, 1'b0, '0, shifted, pins);
    if (shifted[79:40] !== LENGTH_MARK)
      fail($sformatf("EXTEST: bits 40 to 79 shifted out 0x%010h, expected 0x%010h",
                     shifted[79:40], LENGTH_MARK));
    check_output_pins("EXTEST length scan", driving, pins.strobe);

    // rst_n in test mode keeps EXTEST, and a scan still updates the pins
    test_mode = 1'b1;
    #(TCK_PERIOD_NS);
    rst_n = 1'b0;
    discard_partial_record();
    #(TCK_PERIOD_NS);
    check_output_pins("rst_n low with test_mode 1", driving, pin_cells());
    check_miso_drive("rst_n low with test_mode 1", driving);
    rst_n = 1'b1;
    #(TCK_PERIOD_NS);
    test_mode = 1'b0;
    outputs   = output_pattern(2 * $countones(OUTPUT_CELLS));
    boundary_scan(BSR_LENGTH, {40'h0, outputs}, 1'b1, INPUT_CELLS, shifted, pins);
    check_inputs("EXTEST after rst_n in test mode", shifted[39:0], INPUT_CELLS);
    check_output_pins("EXTEST after rst_n in test mode", outputs, pins.strobe);
    boundary_scan(BSR_LENGTH, {40'h0, driving}, 1'b0, '0, shifted, pins);
    check_output_pins("EXTEST before rst_n", driving, pins.strobe);

    // rst_n with test_mode 0 returns the pins at once
    rst_n = 1'b0;
    #(PIN_WINDOW_NS);
    probe_miso(released);
    if (!released)
      fail("spi_miso still driven by EXTEST once rst_n is low");
    if (res_valid !== 1'b0)
      fail($sformatf("res_valid %b once rst_n is low in EXTEST", res_valid));
    probe_tdo(released);
    if (!released)
      fail("tdo driven once rst_n is low in EXTEST");
    boundary_active = 1'b0;
    release_pins();
    res_clock_ratio = 2;
    pulse_reset(reset_cycles);

    // IDCODE selected
    tap_align();
    tap_shift_dr(32, 64'h0, read_back);
    if (read_back[31:0] !== idcode_value)
      fail($sformatf("IDCODE 0x%08h after rst_n in EXTEST, expected 0x%08h", read_back[31:0], idcode_value));
  endtask

  // TAP reset by TMS from the middle of an EXTEST scan, with a record waiting
  // behind res_ready low. TCK stops low after the fifth cycle. Its falling
  // edge in Test-Logic-Reset must return the pins to the core, which then
  // sends the waiting word at the next res_clk edge.
  task automatic boundary_tap_reset();
    logic [79:0]    shifted;
    logic [63:0]    read_back;
    logic [39:0]    driving;
    logic [39:0]    before_reset;
    logic [15:0]    waiting;
    logic           irq_level;
    logic           released;
    logic           unused;
    logic           edge_seen;
    logic           valid_at_edge;
    logic           ready_at_edge;
    logic [15:0]    data_at_edge;
    boundary_pins_t pins;

    tap_align();
    wait_res_valid("with res_ready low");
    if (res_ready !== 1'b0)
      fatal("res_ready high at the EXTEST reset step");
    waiting   = res_data;
    irq_level = irq;
    probe_miso(released);
    driving = opposite_outputs(pin_cells(), released);
    driving[RES_CLK_CELL] = 1'b0;

    tap_load_ir(IR_SAMPLE);
    boundary_scan(BSR_LENGTH, {40'h0, driving}, 1'b0, '0, shifted, pins);
    check_sample("SAMPLE with a record waiting", shifted[39:0], pins);
    res_clock_ratio = 0;
    boundary_active = 1'b1;
    tap_load_ir(IR_EXTEST);
    check_output_pins("EXTEST with a record waiting", driving, pin_cells());
    check_miso_drive("EXTEST with a record waiting", driving);

    // Shift-DR with 39 bits of the same pattern
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < BSR_LENGTH - 1; i++)
      tap_step(1'b0, driving[i], unused);

    // Exit1-DR with the last bit, Update-DR, Select-DR-Scan, Select-IR-Scan
    // and Test-Logic-Reset
    tap_step(1'b1, driving[BSR_LENGTH - 1], unused);
    repeat (3) tap_step(1'b1, 1'b0, unused);
    tms = 1'b1;
    #(TCK_PERIOD_NS / 2.0 - 1.0);
    tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0 - PIN_WINDOW_NS);
    before_reset = pin_cells();
    check_output_pins("Test-Logic-Reset before the falling edge", driving, before_reset);
    #(PIN_WINDOW_NS);
    tck = 1'b0;

    // TCK stays low from here
    #(PIN_WINDOW_NS);
    if (res_valid !== 1'b1 || res_data !== waiting)
      fail($sformatf("Test-Logic-Reset: res_valid %b res_data 0x%04h, expected 1 and 0x%04h",
                     res_valid, res_data, waiting));
    if (irq !== irq_level)
      fail($sformatf("Test-Logic-Reset: irq %b, expected %b", irq, irq_level));
    probe_miso(released);
    if (!released)
      fail("Test-Logic-Reset: spi_miso still driven");
    boundary_active = 1'b0;
    ready_level     = 1'b1;
    res_ready       = 1'b1;
    edge_seen       = 1'b0;
    fork
      begin
        @(result_sample);
        edge_seen     = 1'b1;
        valid_at_edge = result_sample.res_valid;
        ready_at_edge = result_sample.res_ready;
        data_at_edge  = result_sample.res_data;
      end
    join_none
    #(3.0 * clk_period_ns);
    if (!edge_seen)
      fail("no res_clk edge within 3 core cycles of the TAP reset");
    else if (valid_at_edge !== 1'b1 || ready_at_edge !== 1'b1 || data_at_edge !== waiting)
      fail($sformatf("first res_clk edge: res_valid %b res_ready %b res_data 0x%04h, expected a transfer of 0x%04h",
                     valid_at_edge, ready_at_edge, data_at_edge, waiting));
    ir_model     = IR_IDCODE;
    tap_in_reset = 1'b1;
    expect_res_clock(2);

    // IDCODE selected
    tap_align();
    tap_shift_dr(32, 64'h0, read_back);
    if (read_back[31:0] !== idcode_value)
      fail($sformatf("IDCODE 0x%08h after the TAP reset in EXTEST, expected 0x%08h", read_back[31:0],
                     idcode_value));
  endtask

  // --------------------------------------------------------------------------
  // Results receiver
  // --------------------------------------------------------------------------

  clocking result_sample @(posedge res_clk);
    input res_data;
    input res_valid;
    input res_ready;
  endclocking

  function automatic void discard_partial_record();
    partial_record.delete();
    hold_pending = 1'b0;
  endfunction

  // Off while the boundary-scan steps own res_ready and the output pins
  always @(result_sample) begin
    if (rst_n === 1'b1 && !boundary_active) begin

      // Data held while stalled
      if (hold_pending && !core_reset_pending) begin
        if (result_sample.res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        else if (result_sample.res_data !== held_data)
          fail($sformatf("res_data changed from 0x%04h to 0x%04h while res_ready was low",
                         held_data, result_sample.res_data));
      end
      hold_pending = (result_sample.res_valid === 1'b1) && (result_sample.res_ready === 1'b0);
      held_data    = result_sample.res_data;

      // Transfer
      if (result_sample.res_valid === 1'b1 && result_sample.res_ready === 1'b1) begin
        partial_record.push_back(result_sample.res_data);
        if (partial_record.size() == record_length) begin
          foreach (partial_record[i])
            received_words.push_back(partial_record[i]);
          partial_record.delete();
          received_records++;
        end
      end
    end

    // Ready changes half a core cycle after the edge
    @(clk);
    ready_lfsr = {1'b0, ready_lfsr[15:1]} ^ (ready_lfsr[0] ? 16'hB400 : 16'h0000);
    if (!boundary_active)
      res_ready = ready_random ? ready_lfsr[0] : ready_level;
  end

  // The write lands a few core cycles after the 40th SCLK edge, so the
  // partial record is dropped once the reset has certainly acted
  task automatic finish_soft_reset();
    repeat (SOFT_RESET_CYCLES) @(negedge clk);
    if (res_valid !== 1'b0)
      fail("res_valid high after soft_reset");
    discard_partial_record();
    core_reset_pending = 1'b0;
  endtask

  task automatic pulse_reset(input int low_cycles);
    logic released;
    discard_partial_record();
    rst_n = 1'b0;
    for (int i = 0; i < low_cycles; i++) begin
      @(negedge clk);
      if (i >= 2 && res_valid !== 1'b0)
        fail("res_valid high during rst_n");
      if (i == 2) begin
        probe_miso(released);
        if (!released)
          fail("spi_miso driven during rst_n");
        probe_tdo(released);
        if (!released)
          fail("tdo driven during rst_n");
      end
    end
    #(0.3 * clk_period_ns);
    discard_partial_record();
    rst_n = 1'b1;

    // In test mode rst_n leaves the TAP alone
    if (test_mode !== 1'b1) begin
      ir_model     = IR_IDCODE;
      tap_in_reset = 1'b1;
    end

    // The release counts as the end of a transaction, so the first chip
    // select follows it after the 8-cycle gap
    spi_released_at = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // Record and histogram checks
  // --------------------------------------------------------------------------

  function automatic int first_difference(input int expected_record, input int received_record);
    int expected_base;
    int received_base;
    expected_base = expected_record * record_length;
    received_base = received_record * record_length;
    for (int i = 0; i < record_length; i++)
      if (received_words[received_base + i] !== record_memory[expected_base + i][15:0])
        return i;
    return -1;
  endfunction

  task automatic check_expected_available(input int count);
    if ((expected_next + count) * record_length > record_words)
      fatal($sformatf("records.hex holds %0d records, %0d needed",
                      record_words / record_length, expected_next + count));
  endtask

  task automatic check_records(input int count);
    int difference;
    int transfer;
    check_expected_available(count);
    for (int r = 0; r < count; r++) begin
      if (consumed_records >= received_records) begin
        fail($sformatf("record %0d not received: %0d of %0d arrived",
                       expected_next + r, received_records - consumed_records + r, count));
        break;
      end
      difference = first_difference(expected_next + r, consumed_records);
      if (difference >= 0) begin
        transfer = consumed_records * record_length + difference;
        fail($sformatf("record %0d word %0d half %0d: got 0x%04h, expected 0x%04h",
                       expected_next + r, difference / 4, difference % 4, received_words[transfer],
                       record_memory[(expected_next + r) * record_length + difference][15:0]));
      end
      consumed_records++;
    end
    expected_next += count;
  endtask

  task automatic check_records_subsequence(input int count);
    int search;
    int arrived;
    check_expected_available(count);
    search  = expected_next;
    arrived = received_records - consumed_records;
    while (consumed_records < received_records) begin
      while (search < expected_next + count && first_difference(search, consumed_records) >= 0)
        search++;
      if (search == expected_next + count) begin
        fail($sformatf("received record %0d is not among expected records %0d to %0d in order",
                       consumed_records, expected_next, expected_next + count - 1));
        consumed_records = received_records;
      end
      else begin
        search++;
        consumed_records++;
      end
    end
    $display("records %0d to %0d: %0d of %0d arrived", expected_next, expected_next + count - 1,
             arrived, count);
    expected_next += count;
  endtask

  task automatic check_no_record();
    if (received_records > consumed_records || partial_record.size() > 0)
      fail($sformatf("%0d records and %0d transfers arrived beyond those checked",
                     received_records - consumed_records, partial_record.size()));
  endtask

  task automatic check_hist();
    logic [31:0] value;
    logic [31:0] expected;
    int          base;
    int          mismatches;
    base = hist_next * HIST_BINS;
    if (base + HIST_BINS > hist_words)
      fatal($sformatf("hist.hex holds %0d blocks, block %0d needed", hist_words / HIST_BINS, hist_next));
    mismatches = 0;
    spi_write(REG_HIST_ADDR, 32'h0);
    for (int bin = 0; bin < HIST_BINS; bin++) begin
      spi_read(REG_HIST_DATA, value);
      expected = hist_memory[base + bin][31:0];
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  bin %0d: got %0d, expected %0d", bin, value, expected);
      end
    end
    if (mismatches > 0)
      fail($sformatf("histogram block %0d: %0d of %0d bins differ", hist_next, mismatches, HIST_BINS));
    hist_next++;
  endtask

  // Only the bins expected non-zero are read. Every binned particle adds
  // exactly one count to each histogram and counts never fall, so bins read
  // that sum to PARTICLES leave every unread bin at zero.
  task automatic check_hist_sparse();
    logic [31:0] particles;
    logic [31:0] value;
    logic [31:0] expected;
    longint      sums [4];
    int          base;
    int          next_address;
    int          reads;
    int          mismatches;
    base = hist_next * HIST_BINS;
    if (base + HIST_BINS > hist_words)
      fatal($sformatf("hist.hex holds %0d blocks, block %0d needed", hist_words / HIST_BINS, hist_next));
    spi_read(REG_PARTICLES, particles);
    if ($isunknown(particles))
      fail($sformatf("PARTICLES read %b", particles));
    foreach (sums[i])
      sums[i] = 0;
    next_address = -1;
    reads        = 0;
    mismatches   = 0;
    for (int bin = 0; bin < HIST_BINS; bin++) begin
      if (hist_memory[base + bin][31:0] == 32'h0)
        continue;

      // A single zero bin is read through, which costs the same as a HIST_ADDR write
      if (next_address >= 0 && bin == next_address + 1) begin
        spi_read(REG_HIST_DATA, value);
        reads++;
        sums[next_address / HIST_SIZE] += value;
        if (value !== 32'h0) begin
          mismatches++;
          if (mismatches <= 4)
            $display("  bin %0d: got %0d, expected 0", next_address, value);
        end
        next_address++;
      end
      if (bin != next_address)
        spi_write(REG_HIST_ADDR, bin);

      spi_read(REG_HIST_DATA, value);
      reads++;
      expected = hist_memory[base + bin][31:0];
      sums[bin / HIST_SIZE] += value;
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  bin %0d: got %0d, expected %0d", bin, value, expected);
      end
      next_address = bin + 1;
    end
    if (mismatches > 0)
      fail($sformatf("histogram block %0d: %0d of %0d bins read differ", hist_next, mismatches, reads));
    foreach (sums[i])
      if (sums[i] != longint'(particles))
        fail($sformatf("histogram %0d: bins read sum to %0d, PARTICLES is %0d", i, sums[i], particles));
    hist_next++;
  endtask

  // --------------------------------------------------------------------------
  // Waits and figures
  // --------------------------------------------------------------------------

  task automatic wait_irq(input longint limit_cycles, output logic seen);
    longint deadline;
    deadline = longint'(cycle) + limit_cycles;
    seen     = (irq === 1'b1);
    while (!seen && longint'(cycle) < deadline) begin
      @(negedge clk);
      seen = (irq === 1'b1);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int unsigned start_cycle;
    start_cycle = cycle;
    forever begin
      spi_read(REG_STATUS, status);
      if (status[STATUS_CORE_BUSY] === 1'b0)
        break;
      if (cycle - start_cycle > IDLE_LIMIT)
        fatal($sformatf("CORE_BUSY still set %0d cycles later (STATUS 0x%08h)", IDLE_LIMIT, status));
    end
  endtask

  int unsigned figure_start [256];
  int unsigned figure_span  [256];
  longint      figure_runs  [256];
  logic        figure_ended [256];

  // A figure spans from its start step to the rise of irq, which the
  // script enables for the one STATUS bit that ends the measured work
  task automatic figure_end(input int id, input longint runs);
    logic   seen;
    longint limit;
    int     first;
    real    per_run;

    limit = FIGURE_LIMIT + longint'($rtoi(pixel_remaining * (pix_period_ps / 1000.0) / clk_period_ns));
    wait_irq(limit, seen);
    if (!seen)
      fatal($sformatf("irq not seen within %0d cycles", limit));
    figure_span[id]  = cycle - figure_start[id];
    figure_runs[id]  = runs;
    figure_ended[id] = 1'b1;
    $display("figure %0d: %0d runs in %0d cycles", id, runs, figure_span[id]);

    if (id == 2 || id == 4) begin
      first = id - 1;
      if (!figure_ended[first])
        fail($sformatf("figure %0d ended before figure %0d", id, first));
      else if (runs == figure_runs[first])
        fail("both figures of a pair have the same run count");
      else begin
        per_run = (real'(figure_span[id]) - real'(figure_span[first])) / real'(runs - figure_runs[first]);
        if (id == 2)
          $display("FIGURE run_cycles %.3f", per_run);
        else
          $display("FIGURE merge_run_cycles %.3f", per_run);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Loading and watchdog
  // --------------------------------------------------------------------------

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {`DOORWAY_CASES, case_name, "/"};

    if (!file_exists({folder, "script.hex"}))
      fatal({"no case file ", folder, "script.hex"});
    foreach (script_memory[i])
      script_memory[i] = '0;
    $readmemh({folder, "script.hex"}, script_memory);

    foreach (pixel_memory[i])
      pixel_memory[i] = 33'h1_0000_0000;
    if (file_exists({folder, "pixels.hex"}))
      $readmemh({folder, "pixels.hex"}, pixel_memory);
    pixel_words = 0;
    while (pixel_words < PIXEL_DEPTH && !pixel_memory[pixel_words][32])
      pixel_words++;

    foreach (record_memory[i])
      record_memory[i] = 17'h1_0000;
    if (file_exists({folder, "records.hex"}))
      $readmemh({folder, "records.hex"}, record_memory);
    record_words = 0;
    while (record_words < RECORD_DEPTH && !record_memory[record_words][16])
      record_words++;

    foreach (hist_memory[i])
      hist_memory[i] = 33'h1_0000_0000;
    if (file_exists({folder, "hist.hex"}))
      $readmemh({folder, "hist.hex"}, hist_memory);
    hist_words = 0;
    while (hist_words < HIST_DEPTH && !hist_memory[hist_words][32])
      hist_words++;

    script_length = 0;
    while (script_length < SCRIPT_DEPTH && script_memory[script_length][63:56] != OP_END)
      script_length++;
    if (script_length == SCRIPT_DEPTH)
      fatal("script.hex has no END step");
    case_directions = script_directions();

    $display("case %s: %0d steps, %0d pixel words, %0d record transfers, %0d histogram bins",
             case_name, script_length, pixel_words, record_words, hist_words);
  endtask

  // The generator puts a read of ID before every other SPI step, so the
  // case names the DIRECTIONS that its records and histograms are made for
  function automatic int script_directions();
    logic [7:0] opcode;
    for (int i = 0; i < script_length; i++) begin
      opcode = script_memory[i][63:56];
      if (opcode == OP_SPI_READ_EXPECT && script_memory[i][38:32] == REG_ID
          && script_memory[i][31:8] == ID_PREFIX)
        return int'(script_memory[i][7:0]);
      if (opcode inside {OP_SPI_WRITE, OP_SPI_READ_EXPECT, OP_SPI_READ_BITS})
        break;
    end
    return 0;
  endfunction

  // Each step is given its longest legal duration, so the limit follows the
  // script and holds however the RTL is built
  function automatic real script_budget_ns();
    real         budget;
    real         pix_ns;
    real         spi_ns;
    real         boundary_ns;
    logic [7:0]  opcode;
    logic [31:0] argument;
    budget      = 0.0;
    pix_ns      = DEFAULT_PIX_PS / 1000.0;
    spi_ns      = 42.0 * spi_period_ns;
    boundary_ns = 4000.0 * TCK_PERIOD_NS;
    for (int i = 0; i < script_length; i++) begin
      opcode   = script_memory[i][63:56];
      argument = script_memory[i][31:0];
      case (opcode)
        OP_SPI_WRITE, OP_SPI_READ_EXPECT, OP_SPI_READ_BITS: budget += spi_ns;
        OP_SEND_PIXELS, OP_SEND_PIXELS_BG:                  budget += real'(argument) * pix_ns;
        OP_PIX_PERIOD:                                      pix_ns  = real'(argument) / 1000.0;
        OP_WAIT_CYCLES, OP_WAIT_IRQ, OP_RESET_PIN:          budget += real'(argument) * clk_period_ns;
        OP_WAIT_IDLE:                                       budget += (IDLE_LIMIT + 1000) * clk_period_ns;
        OP_CHECK_HIST, OP_CHECK_HIST_SPARSE:                budget += (HIST_BINS + 4) * spi_ns;
        OP_TAP_RESET, OP_TAP_IDCODE:                        budget += 200.0 * TCK_PERIOD_NS;
        OP_BIST:                                            budget += BIST_LIMIT * clk_period_ns;
        OP_TAP_PAUSE, OP_TAP_SCAN, OP_BIST_CLEAR:           budget += 400.0 * TCK_PERIOD_NS;
        OP_BOUNDARY_SAMPLE, OP_BOUNDARY_RESET:              budget += (IDLE_LIMIT + 1000) * clk_period_ns + boundary_ns;
        OP_BOUNDARY_EXTEST:                                 budget += real'(argument) * clk_period_ns + boundary_ns;
        OP_FIGURE_END:                                      budget += FIGURE_LIMIT * clk_period_ns;
        default:                                            budget += 10.0 * clk_period_ns;
      endcase
    end
    return 1.25 * budget + 100000.0;
  endfunction

  task automatic run_watchdog(input real limit_ns);
    #(limit_ns);
    fatal($sformatf("watchdog: run longer than %0.0f ns", limit_ns));
  endtask

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  task automatic run_step(input logic [63:0] step);
    logic [7:0]  opcode;
    logic [6:0]  address;
    logic [31:0] argument;
    logic [31:0] value;
    logic [15:0] mask;
    logic        seen;
    int          launch;

    opcode   = step[63:56];
    address  = step[38:32];
    argument = step[31:0];

    case (opcode)

      OP_SPI_WRITE:
        spi_write(address, argument);

      OP_SPI_READ_EXPECT: begin
        spi_read(address, value);
        if (value !== argument)
          fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, value, argument));
      end

      OP_SPI_READ_BITS: begin
        spi_read(address, value);
        mask = argument[31:16];
        if ((value[15:0] & mask) !== (argument[15:0] & mask))
          fail($sformatf("register 0x%02h read 0x%08h, expected 0x%04h under mask 0x%04h",
                         address, value, argument[15:0], mask));
      end

      OP_SEND_PIXELS: begin
        start_pixels(argument);
        wait (pixel_remaining == 0);
      end

      OP_SEND_PIXELS_BG:
        start_pixels(argument);

      OP_WAIT_PIXELS:
        wait (pixel_remaining == 0);

      OP_PIX_PERIOD: begin
        launch = (step[47:32] == 16'h0) ? DEFAULT_LAUNCH_PS : int'(step[47:32]);
        if (launch > MAX_LAUNCH_PS || 2 * launch >= int'(argument))
          fatal($sformatf("launch delay %0d ps does not fit a %0d ps pixel clock", launch, argument));
        pix_period_ps = argument;
        pix_launch_ps = launch;
      end

      OP_WAIT_CYCLES:
        repeat (argument) @(posedge clk);

      OP_WAIT_IDLE:
        wait_idle();

      OP_WAIT_IRQ: begin
        wait_irq(argument, seen);
        if (!seen)
          fatal($sformatf("irq not seen within %0d cycles", argument));
      end

      OP_CHECK_IRQ: begin
        @(negedge clk);
        if (irq !== argument[0])
          fail($sformatf("irq is %b, expected %b", irq, argument[0]));
      end

      OP_CHECK_RECORDS:
        check_records(argument);

      OP_CHECK_RECORDS_SUB:
        check_records_subsequence(argument);

      OP_CHECK_HIST:
        check_hist();

      OP_CHECK_HIST_SPARSE:
        check_hist_sparse();

      OP_CHECK_NO_RECORD:
        check_no_record();

      OP_RESET_PIN:
        pulse_reset(argument);

      OP_TAP_RESET:
        tap_reset();

      OP_TAP_IDCODE:
        tap_idcode();

      OP_BIST:
        tap_bist();

      OP_TAP_PAUSE:
        tap_pause();

      OP_TAP_SCAN:
        tap_scan();

      OP_BIST_CLEAR:
        tap_bist_clear();

      OP_BOUNDARY_SAMPLE:
        boundary_sample(argument);

      OP_BOUNDARY_EXTEST:
        boundary_extest(argument);

      OP_BOUNDARY_RESET:
        boundary_tap_reset();

      OP_RES_READY: begin
        ready_level  = argument[0];
        ready_random = argument[1];
      end

      OP_FIGURE_START:
        figure_start[argument[7:0]] = cycle;

      OP_FIGURE_END:
        figure_end(step[7:0], longint'(step[39:8]));

      // Power window of sign-off
      OP_WINDOW:
        if (argument[0])
          $display("FIGURE window_end_ns %0d", longint'($realtime));
        else
          $display("FIGURE window_start_ns %0d", longint'($realtime));

      OP_SPI_READ_MASK:
        fatal("op 0x03 is reserved, SPI_READ_BITS replaces it");

      default:
        fatal($sformatf("unknown op 0x%02h", opcode));

    endcase
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] identity;

    // Pins idle
    clk         = 1'b0;
    rst_n       = 1'b0;
    pix_clk     = 1'b0;
    pix_data    = 10'h0;
    pix_lval    = 1'b0;
    pix_fval    = 1'b0;
    res_ready   = 1'b1;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    tck         = 1'b0;
    tms         = 1'b0;
    tdi         = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    miso_keeper = 1'b1;
    tdo_keeper  = 1'b1;

    // Bench state
    cycle              = 0;
    errors             = 0;
    step_number        = -1;
    step_name          = "setup";
    pixel_next         = 0;
    pixel_remaining    = 0;
    spi_released_at    = 0.0;
    ir_model           = IR_IDCODE;
    tap_in_reset       = 1'b1;
    clocks_held        = 1'b0;
    boundary_active    = 1'b0;
    received_records   = 0;
    consumed_records   = 0;
    expected_next      = 0;
    hist_next          = 0;
    ready_level        = 1'b1;
    ready_random       = 1'b0;
    ready_lfsr         = 16'h9C3B;
    hold_pending       = 1'b0;
    held_data          = 16'h0;
    core_reset_pending = 1'b0;
    res_clock_ratio    = 0;
    res_rise_seen      = 1'b0;
    res_rise_at        = 0.0;
    res_clock_periods  = 0;
    pix_period_ps      = DEFAULT_PIX_PS;
    pix_launch_ps      = DEFAULT_LAUNCH_PS;
    case_directions    = 0;
    directions         = 0;
    record_length      = 0;
    macro_count        = 0;
    idcode_value       = 'x;
    foreach (figure_ended[i])
      figure_ended[i] = 1'b0;

    // Plusargs
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = DEFAULT_CLK_NS;
    spi_period_ns = 16.0 * clk_period_ns;
    if (!$value$plusargs("test=%s", case_name))
      fatal("no +test=<case> given");

    load_case();
    if (case_directions == 0)
      fatal("the first SPI step of the script is not a read of ID");
    record_length = 4 * (case_directions / 2 + 1);
    macro_count   = case_directions / 2 + 5;

    fork
      run_core_clock();
      run_pixel_clock();
      run_camera();
      run_watchdog(script_budget_ns());
    join_none

    // Power-on reset
    pulse_reset(POWER_ON_CYCLES);
    res_clock_ratio = 2;

    // Size from the ID register
    step_name = "identity";
    spi_read(REG_ID, identity);
    if (identity[31:8] !== ID_PREFIX)
      fatal($sformatf("ID register 0x%08h", identity));
    directions    = identity[7:0];
    record_length = 4 * (directions / 2 + 1);
    macro_count   = directions / 2 + 5;
    idcode_value  = {IDCODE_VERSION, IDCODE_PART_BASE + 16'(directions - 12), 11'h000, 1'b1};
    if (directions % 2 != 0 || directions < 12 || directions > 18)
      fatal($sformatf("ID register reports DIRECTIONS %0d, not an even value from 12 to 18", directions));
    if (directions != case_directions)
      fatal($sformatf("ID register reports DIRECTIONS %0d, case %s is made for %0d",
                      directions, case_name, case_directions));
    if (record_words % record_length != 0)
      fatal($sformatf("records.hex holds %0d transfers, not a multiple of the %0d-transfer record",
                      record_words, record_length));
    $display("DIRECTIONS %0d: records of %0d transfers, BIST_STATUS of %0d bits, IDCODE 0x%08h",
             directions, record_length, 6 + macro_count, idcode_value);

    // Script
    for (step_number = 0; step_number < script_length; step_number++) begin
      step_name = op_name(script_memory[step_number][63:56]);
      run_step(script_memory[step_number]);
    end

    step_name = "END";
    if (res_clock_periods == 0)
      fail("no res_clk period measured");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`undef DOORWAY_CHIP
`undef DOORWAY_CASES
