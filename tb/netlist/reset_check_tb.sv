// ==========================================================================
// reset_check_tb.sv : four-state reset check of the netlist
// ==========================================================================

`timescale 1ns/10ps

module reset_check_tb;

  localparam real TCK_PERIOD   = 50.0;
  localparam real PIX_PERIOD   = 20.0;
  localparam int  SPI_HALF     = 10;
  localparam int  WATCH_CYCLES = 64;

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
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period;
  bit  tck_running;

  initial begin
    clk         = 1'b0;
    pix_clk     = 1'b0;
    tck         = 1'b0;
    tck_running = 1'b1;
    if (!$value$plusargs("clk_ns=%f", clk_period))
      clk_period = 8.695;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
      forever begin
        #(TCK_PERIOD / 2.0);
        if (tck_running)
          tck = ~tck;
      end
    join
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures;

  task automatic check(input string label, input bit passed, input string detail);
    $display("RESET %s %s | %s", passed ? "PASS" : "FAIL", label, detail);
    if (!passed)
      failures++;
  endtask

  function automatic bit known(input logic [15:0] value);
    return !$isunknown(value);
  endfunction

  // Every output either driven to 0/1 or, for the tristate pads, released
  int bad_samples;
  string first_bad;

  task automatic sample_outputs(input bit in_reset);
    string problem;
    problem = "";
    if (!known(res_data))
      problem = $sformatf("res_data %b", res_data);
    else if (res_valid !== 1'b0)
      problem = $sformatf("res_valid %b", res_valid);
    else if (irq !== 1'b0)
      problem = $sformatf("irq %b", irq);
    else if (spi_miso !== 1'bz)
      problem = $sformatf("spi_miso %b with spi_cs_n high", spi_miso);
    else if (tdo !== 1'bz)
      problem = $sformatf("tdo %b outside Shift-IR and Shift-DR", tdo);
    else if (in_reset ? (res_clk !== 1'b0) : !known({15'd0, res_clk}))
      problem = $sformatf("res_clk %b", res_clk);
    if (problem != "") begin
      if (bad_samples == 0)
        first_bad = $sformatf("%s at %0.1f ns", problem, $realtime);
      bad_samples++;
    end
  endtask

  task automatic watch(input string phase, input bit in_reset, input int cycles);
    string detail;
    bad_samples = 0;
    first_bad   = "";
    repeat (cycles) begin
      @(posedge clk);
      #(clk_period / 4.0);
      sample_outputs(in_reset);
      @(negedge clk);
      #(clk_period / 4.0);
      sample_outputs(in_reset);
    end
    if (bad_samples == 0)
      detail = $sformatf("%0d samples", 2 * cycles);
    else
      detail = $sformatf("%0d bad samples, first %s", bad_samples, first_bad);
    check(phase, bad_samples == 0, detail);
  endtask

  // --------------------------------------------------------------------------
  // JTAG and SPI
  // --------------------------------------------------------------------------

  logic [31:0] idcode;
  int          tdo_driven;

  // TMS and TDI change 1 ns after the falling edge of the free-running TCK,
  // and TDO is strobed at the following falling edge
  task automatic tap_step(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    #1.0;
    tms = tms_value;
  endtask

  task automatic tap_idcode();
    logic bit_out;
    tap_step(1'b0, bit_out);
    tap_step(1'b1, bit_out);
    tap_step(1'b0, bit_out);
    tap_step(1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, bit_out);
      if (i > 0)
        idcode[i - 1] = bit_out;
    end
    tap_step(1'b1, bit_out);
    idcode[31] = bit_out;
    tap_step(1'b0, bit_out);
    tap_step(1'b0, bit_out);
  endtask

  logic [31:0] spi_value;
  logic [7:0]  spi_command_bits;

  task automatic spi_read(input logic [6:0] address);
    logic [39:0] frame;
    frame    = {1'b1, address, 32'd0};
    spi_cs_n = 1'b0;
    repeat (SPI_HALF) @(posedge clk);
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      repeat (SPI_HALF) @(posedge clk);
      if (i >= 32)
        spi_command_bits[i - 32] = spi_miso;
      else
        spi_value[i] = spi_miso;
      spi_sclk = 1'b1;
      repeat (SPI_HALF) @(posedge clk);
      spi_sclk = 1'b0;
    end
    repeat (SPI_HALF) @(posedge clk);
    spi_cs_n = 1'b1;
    repeat (2 * SPI_HALF) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] expected_id;
  logic [31:0] expected_idcode;
  int          res_clk_rises;
  logic        last_res_clk;

  initial begin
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
    tms       = 1'b0;
    tdi       = 1'b0;
    failures  = 0;
    if (!$value$plusargs("id=%h", expected_id) || !$value$plusargs("idcode=%h", expected_idcode)) begin
      $display("RESET FAIL: +id= and +idcode= are required");
      $finish;
    end

    // rst_n low for four TCK periods, every clock running from unknown
    // state. TMS stays low, so only rst_n can bring the TAP to a known state.
    #(4 * TCK_PERIOD);
    watch("during rst_n", 1'b1, 8);

    @(negedge clk);
    rst_n = 1'b1;
    watch("after rst_n", 1'b0, WATCH_CYCLES);

    // res_clk is clk / 2 once out of reset
    res_clk_rises = 0;
    last_res_clk  = res_clk;
    repeat (32) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (res_clk === 1'b1 && last_res_clk === 1'b0)
        res_clk_rises++;
      last_res_clk = res_clk;
    end
    check("res_clk toggles", res_clk_rises == 16, $sformatf("%0d rises in 32 core cycles", res_clk_rises));

    // TAP left in Test-Logic-Reset by rst_n, then in Run-Test/Idle: a DR
    // scan gives IDCODE
    tap_idcode();
    check("tap idcode", idcode === expected_idcode, $sformatf("%h, expected %h", idcode, expected_idcode));
    watch("tdo after idcode", 1'b0, 8);

    // SPI after the reset: a read of ID drives spi_miso, then releases it
    spi_read(7'h00);
    check("spi command byte", spi_command_bits === 8'h00, $sformatf("%b", spi_command_bits));
    check("spi id", spi_value === expected_id, $sformatf("%h, expected %h", spi_value, expected_id));
    watch("after spi read", 1'b0, 8);

    $display("RESET CHECKS %0d FAILED", failures);
    $finish;
  end

endmodule
