// ==========================================================================
// boundary_scan_tb.sv : boundary scan of the netlist through its pins
// ==========================================================================

`timescale 1ns/10ps

module boundary_scan_tb;

  localparam real TCK_PERIOD = 50.0;
  localparam real PIX_PERIOD = 20.0;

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

  // Register, codes and pins, written by boundary_sim.py from the BSDL
  `include "boundary_plan.svh"

  localparam int CODE_BITS = $clog2(LENGTH);
  localparam int PATTERNS  = 2 + 2 * CODE_BITS;

  logic [IR_LENGTH-1:0] ir_out;
  logic [255:0]         captured;
  logic [255:0]         stages;
  logic [255:0]         functional;
  logic [31:0]          idcode;
  int                   length;
  string                what;
  int                   res_clk_rises;
  logic                 last_res_clk;
  string                lengths;
  bit                   lengths_ok;

  // --------------------------------------------------------------------------
  // Core clocks
  // --------------------------------------------------------------------------

  real clk_period;
  bit  clocks_running;

  initial begin
    clk            = 1'b0;
    pix_clk        = 1'b0;
    clocks_running = 1'b0;
    if (!$value$plusargs("clk_ns=%f", clk_period))
      clk_period = 8.695;
    fork
      forever begin
        #(clk_period / 2.0);
        if (clocks_running)
          clk = ~clk;
      end
      forever begin
        #(PIX_PERIOD / 2.0);
        if (clocks_running)
          pix_clk = ~pix_clk;
      end
    join
  end

  task automatic stop_clocks();
    clocks_running = 1'b0;
    #(2 * clk_period);
    clk     = 1'b0;
    pix_clk = 1'b0;
    #(2 * clk_period);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures;

  task automatic check(input string label, input bit passed, input string detail);
    $display("BOUNDARY %s %s | %s", passed ? "PASS" : "FAIL", label, detail);
    if (!passed)
      failures++;
  endtask

  // The first mismatch of each group of comparisons and their counts
  int    mismatches [3];
  int    compared [3];
  string first_mismatch [3];

  task automatic start_group(input int group);
    mismatches[group]     = 0;
    compared[group]       = 0;
    first_mismatch[group] = "";
  endtask

  task automatic compare(input int group, input string what, input logic seen, input logic wanted);
    compared[group]++;
    if (seen !== wanted) begin
      if (mismatches[group] == 0)
        first_mismatch[group] = $sformatf("%s read %b, expected %b", what, seen, wanted);
      mismatches[group]++;
    end
  endtask

  task automatic end_group(input int group, input string label);
    if (mismatches[group] == 0)
      check(label, 1'b1, $sformatf("%0d comparisons", compared[group]));
    else
      check(label, 1'b0, $sformatf("%0d of %0d wrong, first %s", mismatches[group], compared[group],
                                   first_mismatch[group]));
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  // One TCK cycle: TMS and TDI set while TCK is low, TDO read just before
  // the rising edge, TCK low again at the end
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 4.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
    #(TCK_PERIOD / 4.0);
  endtask

  task automatic tck_move(input logic tms_value);
    logic ignored;
    tck_cycle(tms_value, 1'b1, ignored);
  endtask

  // Run-Test/Idle to Run-Test/Idle with an instruction, IR bits out
  task automatic ir_scan(input logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] out_bits);
    logic bit_out;
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < IR_LENGTH; i++) begin
      tck_cycle(i == IR_LENGTH - 1, code[i], bit_out);
      out_bits[i] = bit_out;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  task automatic load(input logic [IR_LENGTH-1:0] code);
    logic [IR_LENGTH-1:0] ignored;
    ir_scan(code, ignored);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Capture-DR, Shift-DR and
  // Update-DR, with bit i shifted in and out at shift cycle i. Each bit goes
  // through bit_out, because Icarus crashes on a bit of an output argument
  // passed on as an output.
  task automatic dr_scan(input int length, input logic [255:0] in_bits, output logic [255:0] out_bits);
    logic bit_out;
    out_bits = '0;
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, in_bits[i], bit_out);
      out_bits[i] = bit_out;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // Length of the selected data register: a 1 after a run of zeros, counted
  // until it reaches tdo
  task automatic dr_length(output int length);
    logic bit_out;
    length = -1;
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < 300; i++) begin
      tck_cycle(1'b0, i == 150, bit_out);
      if (i > 150 && bit_out === 1'b1 && length < 0)
        length = i - 150;
    end
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Pattern 0 is all zeros and pattern 1 all ones. Patterns 2k + 2 and
  // 2k + 3 give each cell bit k of its number and its complement, so that
  // every pair of cells differs in some pattern.
  function automatic logic code_bit(input int number, input int pattern);
    logic value;
    if (pattern < 2)
      value = pattern[0];
    else
      value = number[(pattern - 2) / 2] ^ pattern[0];
    return value;
  endfunction

  function automatic bit is_input(input int number);
    return role(number) == ROLE_INPUT || role(number) == ROLE_CLOCK;
  endfunction

  function automatic bit is_driver(input int number);
    return role(number) == ROLE_OUTPUT || role(number) == ROLE_TRISTATE;
  endfunction

  // A clock changes only while every other input is at rest, so that no
  // core cycle runs with scan_en high
  task automatic drive_inputs(input int pattern, input bit with_clocks);
    quiet_inputs();
    for (int number = 0; number < LENGTH; number++)
      if (with_clocks && role(number) == ROLE_CLOCK)
        drive_input(number, code_bit(number, pattern));
    #(TCK_PERIOD);
    for (int number = 0; number < LENGTH; number++)
      if (role(number) == ROLE_INPUT)
        drive_input(number, code_bit(number, pattern));
    #(TCK_PERIOD);
  endtask

  // Inputs at rest: SPI deselected, results accepted, no frame
  task automatic quiet_inputs();
    pix_data  = '0;
    pix_lval  = 1'b0;
    pix_fval  = 1'b0;
    res_ready = 1'b1;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b0;
    #(TCK_PERIOD);
  endtask

  // Pin of a driver cell as the update stages set it, z while disabled
  function automatic logic expected_pin(input int number, input logic [255:0] stages);
    if (role(number) == ROLE_TRISTATE && stages[control_of(number)] === disable_value(number))
      return 1'bz;
    return stages[number];
  endfunction

  task automatic compare_pins(input int group, input string what, input logic [255:0] stages);
    for (int number = 0; number < LENGTH; number++)
      if (is_driver(number))
        compare(group, $sformatf("%scell %0d (%s)", what, number, port_name(number)), pin_value(number),
                expected_pin(number, stages));
  endtask

  task automatic compare_functional(input int group);
    for (int number = 0; number < LENGTH; number++)
      if (is_driver(number))
        compare(group, $sformatf("cell %0d (%s)", number, port_name(number)), pin_value(number), functional[number]);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    tck       = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b1;
    rst_n     = 1'b0;
    test_mode = 1'b0;
    failures  = 0;
    quiet_inputs();

    // Power-up: rst_n low resets the TAP, then the compliance pattern
    clocks_running = 1'b1;
    #(4 * TCK_PERIOD);
    apply_compliance();
    #(4 * TCK_PERIOD);
    stop_clocks();

    // ------------------------------------------------------------------
    // Instruction register, IDCODE and BYPASS
    // ------------------------------------------------------------------

    tck_move(1'b0);
    dr_scan(32, '0, captured);
    idcode = captured[31:0];
    check("idcode after reset", idcode === IDCODE_VALUE, $sformatf("%h, BSDL %h", idcode, IDCODE_VALUE));
    check("tdo released", tdo === 1'bz, $sformatf("tdo %b in Run-Test/Idle", tdo));

    ir_scan(IR_IDCODE, ir_out);
    check("instruction capture", ir_out === IR_CAPTURE, $sformatf("%b, BSDL %b", ir_out, IR_CAPTURE));
    dr_scan(32, '0, captured);
    idcode = captured[31:0];
    check("idcode instruction", idcode === IDCODE_VALUE, $sformatf("%h, BSDL %h", idcode, IDCODE_VALUE));

    load({IR_LENGTH{1'b0}});
    dr_length(length);
    dr_scan(4, 256'b1011, captured);
    check("bypass 0000", length == 1 && captured[3:0] === 4'b0110,
          $sformatf("register of %0d bits, 1011 in gave %b", length, captured[3:0]));

    lengths    = "";
    lengths_ok = 1'b1;
    for (int index = 0; index < BYPASS_COUNT; index++) begin
      load(bypass_code(index));
      dr_length(length);
      lengths    = {lengths, $sformatf(" %b:%0d", bypass_code(index), length)};
      lengths_ok = lengths_ok && length == 1;
    end
    check("bypass codes", lengths_ok, $sformatf("code:bits%s", lengths));

    load(IR_IDCODE);
    dr_length(length);
    check("idcode length", length == IDCODE_LENGTH, $sformatf("%0d bits, BSDL %0d", length, IDCODE_LENGTH));
    load(IR_SAMPLE);
    dr_length(length);
    check("boundary length", length == LENGTH, $sformatf("%0d bits, BSDL %0d", length, LENGTH));

    // ------------------------------------------------------------------
    // SAMPLE/PRELOAD: inputs and their complements, outputs as they are
    // ------------------------------------------------------------------

    // Output and control cells take the core's values, which are on the
    // pins in SAMPLE
    start_group(0);
    start_group(1);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      drive_inputs(pattern, 1'b1);
      for (int number = 0; number < LENGTH; number++)
        if (is_driver(number))
          functional[number] = pin_value(number);
      dr_scan(LENGTH, '0, captured);
      for (int number = 0; number < LENGTH; number++) begin
        what = $sformatf("pattern %0d cell %0d (%s)", pattern, number, port_name(number));
        if (is_input(number))
          compare(0, what, captured[number], code_bit(number, pattern));
        else if (role(number) == ROLE_OUTPUT)
          compare(1, what, captured[number], functional[number]);
        else if (role(number) == ROLE_TRISTATE) begin
          compare(1, {what, " enable"}, captured[control_of(number)],
                  functional[number] === 1'bz ? disable_value(number) : ~disable_value(number));
          if (functional[number] !== 1'bz)
            compare(1, what, captured[number], functional[number]);
        end
      end
    end
    end_group(0, "sample inputs");
    end_group(1, "sample outputs");

    // ------------------------------------------------------------------
    // PRELOAD, then EXTEST through every pattern
    // ------------------------------------------------------------------

    // The core restarts from rst_n, and its pins give the functional values
    quiet_inputs();
    rst_n = 1'b0;
    clocks_running = 1'b1;
    #(4 * TCK_PERIOD);
    apply_compliance();
    #(4 * TCK_PERIOD);
    stop_clocks();
    for (int number = 0; number < LENGTH; number++)
      if (is_driver(number))
        functional[number] = pin_value(number);

    tck_move(1'b0);
    load(IR_PRELOAD);
    for (int number = 0; number < LENGTH; number++)
      stages[number] = role(number) == ROLE_CONTROL ? ~disable_value(number) : code_bit(number, 0);
    dr_scan(LENGTH, stages, captured);
    start_group(0);
    compare_functional(0);
    end_group(0, "preload keeps pins");

    load(IR_EXTEST);
    start_group(0);
    compare_pins(0, "", stages);
    end_group(0, "extest entry");

    // Patterns with every driver enabled, then three with every driver
    // disabled. Inputs other than clocks follow the same patterns.
    start_group(0);
    start_group(1);
    start_group(2);
    for (int pattern = 1; pattern < PATTERNS + 3; pattern++) begin
      for (int number = 0; number < LENGTH; number++)
        if (role(number) == ROLE_CONTROL)
          stages[number] = pattern < PATTERNS ? ~disable_value(number) : disable_value(number);
        else
          stages[number] = code_bit(number, pattern % PATTERNS);
      drive_inputs(pattern % PATTERNS, 1'b0);
      dr_scan(LENGTH, stages, captured);
      what = $sformatf("pattern %0d ", pattern);
      compare_pins(pattern < PATTERNS ? 0 : 1, what, stages);
      for (int number = 0; number < LENGTH; number++)
        if (role(number) == ROLE_INPUT)
          compare(2, $sformatf("%scell %0d (%s)", what, number, port_name(number)), captured[number],
                  code_bit(number, pattern % PATTERNS));
    end
    end_group(0, "extest outputs");
    end_group(1, "extest high impedance");
    end_group(2, "extest inputs");

    // ------------------------------------------------------------------
    // TAP reset in the middle of an EXTEST scan
    // ------------------------------------------------------------------

    // Every driver enabled and opposite to its functional value
    quiet_inputs();
    for (int number = 0; number < LENGTH; number++)
      if (role(number) == ROLE_CONTROL)
        stages[number] = ~disable_value(number);
      else if (is_driver(number))
        stages[number] = functional[number] === 1'b1 ? 1'b0 : 1'b1;
      else
        stages[number] = 1'b0;
    dr_scan(LENGTH, stages, captured);
    start_group(0);
    compare_pins(0, "", stages);
    end_group(0, "extest before reset");

    // Into Shift-DR, half the register, then exactly five cycles with TMS
    // high. TCK stays low after the fifth falling edge.
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < LENGTH / 2; i++)
      tck_move(1'b0);
    repeat (5)
      tck_move(1'b1);
    #(4 * TCK_PERIOD);
    start_group(0);
    compare_functional(0);
    compare(0, "tdo", tdo, 1'bz);
    end_group(0, "tap reset ends extest");

    // res_clk follows the core clock again
    clocks_running = 1'b1;
    @(posedge clk);
    res_clk_rises = 0;
    last_res_clk  = res_clk;
    repeat (32) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (res_clk === 1'b1 && last_res_clk === 1'b0)
        res_clk_rises++;
      last_res_clk = res_clk;
    end
    check("res_clk after reset", res_clk_rises == 16, $sformatf("%0d rises in 32 core cycles", res_clk_rises));
    start_group(0);
    for (int number = 0; number < LENGTH; number++)
      if (role(number) == ROLE_TRISTATE)
        compare(0, $sformatf("cell %0d (%s)", number, port_name(number)), pin_value(number), functional[number]);
    end_group(0, "tri-state pins after reset");

    tck_move(1'b0);
    dr_scan(32, '0, captured);
    idcode = captured[31:0];
    check("idcode after extest", idcode === IDCODE_VALUE, $sformatf("%h, BSDL %h", idcode, IDCODE_VALUE));

    $display("BOUNDARY CHECKS %0d FAILED", failures);
    $finish;
  end

endmodule
