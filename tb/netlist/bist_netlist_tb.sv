// ==========================================================================
// bist_netlist_tb.sv : memory BIST through the TAP on the netlist
// ==========================================================================

`timescale 1ns/10ps

module bist_netlist_tb;

  localparam real         TCK_PERIOD     = 50.0;
  localparam real         PIX_PERIOD     = 20.0;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam int          BIST_LIMIT     = 60000;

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

  `NETSIM_CHIP dut (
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
  // Fault control, read by the macro wrappers
  // --------------------------------------------------------------------------

  integer fault_macro   = -1;
  integer fault_address = 0;
  integer fault_bit     = 0;
  integer fault_value   = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real         clk_period;
  int unsigned cycle;

  initial begin
    clk     = 1'b0;
    pix_clk = 1'b0;
    cycle   = 0;
    if (!$value$plusargs("clk_ns=%f", clk_period))
      clk_period = 8.695;
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
        if (clk)
          cycle++;
      end
      forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
    join
  end

  // --------------------------------------------------------------------------
  // JTAG host
  // --------------------------------------------------------------------------

  // TMS and TDI change 1 ns after the falling edge of TCK, and TDO is
  // strobed at the falling edge after the one that launched it
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2.0 - 1.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tdo_value = tdo;
    tck = 1'b0;
    #1.0;
  endtask

  // From Run-Test/Idle, ends in Update-IR; returns the Capture-IR bits
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
  endtask

  // From Run-Test/Idle or Update-IR, ends in Run-Test/Idle
  task automatic tap_shift_dr(input int length, output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Each line of the run list: <macro or -1> <address> <bit> <value>.
  // Every run prints one result line for the script to judge:
  //   BIST RUN <n> FAULT <macro> POLLS <n> FIRST <done bit> CYCLES <n> STATUS <64 bits, MSB first>
  integer      runs;
  integer      fields;
  integer      run;
  integer      macros;
  string       run_path;
  logic [3:0]  captured;
  logic [63:0] shifted;
  logic [63:0] status;
  logic        done;
  logic        first_done;
  logic        unused;
  int unsigned start_cycle;
  int unsigned done_cycle;
  int          polls;

  initial begin
    tck       = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    pix_data  = 10'd0;
    pix_lval  = 1'b0;
    pix_fval  = 1'b0;
    res_ready = 1'b1;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;

    if (!$value$plusargs("runs=%s", run_path) || !$value$plusargs("macros=%d", macros)) begin
      $display("BIST FAIL: +runs= and +macros= are required");
      $finish;
    end
    runs = $fopen(run_path, "r");
    if (runs == 0) begin
      $display("BIST FAIL: cannot open %s", run_path);
      $finish;
    end

    // Functional reset, TAP reset, IDCODE
    repeat (8) @(posedge clk);
    #1.0 rst_n = 1'b1;
    repeat (16) @(posedge clk);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_dr(32, shifted);
    $display("BIST IDCODE %08h", shifted[31:0]);

    run = 0;
    while (!$feof(runs)) begin
      fields = $fscanf(runs, "%d %d %d %d", fault_macro, fault_address, fault_bit, fault_value);
      if (fields != 4)
        break;

      tap_shift_ir(IR_BIST_RUN, captured);
      start_cycle = cycle;
      tap_step(1'b0, 1'b0, unused);
      tap_shift_ir(IR_BIST_STATUS, captured);

      // Poll done through the shortest Capture-DR loop
      polls = 0;
      done  = 1'b0;
      while (done !== 1'b1) begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, done);
        done_cycle = cycle;
        tap_step(1'b1, 1'b0, unused);
        if (polls == 0)
          first_done = done;
        polls++;
        if (done_cycle - start_cycle > BIST_LIMIT) begin
          $display("BIST RUN %0d FAULT %0d TIMEOUT after %0d cycles", run, fault_macro, done_cycle - start_cycle);
          $finish;
        end
      end
      tap_step(1'b0, 1'b0, unused);
      tap_shift_dr(6 + macros, status);
      $display("BIST RUN %0d FAULT %0d POLLS %0d FIRST %b CYCLES %0d STATUS %b", run, fault_macro,
               polls, first_done, done_cycle - start_cycle, status);
      run++;
    end

    $display("BIST RUNS %0d", run);
    $finish;
  end

endmodule
