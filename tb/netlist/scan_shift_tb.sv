// ==========================================================================
// scan_shift_tb.sv : tester vector player for the scan netlist
// ==========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Tester cycle
  // --------------------------------------------------------------------------

  // One 50 ns cycle: inputs change with every clock low, outputs are
  // strobed before the pulse, the pulsed clocks are high from 12.5 to
  // 37.5 ns. Falling-edge registers so take the cycle's inputs too.
  localparam real PERIOD     = 50.0;
  localparam real STROBE     = 10.0;
  localparam real RISE       = 12.5;
  localparam real HIGH_PROBE = 25.0;
  localparam real FALL       = 37.5;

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
  // Vector player
  // --------------------------------------------------------------------------

  // Vector lines, one tester cycle each:
  //   C <pix_data> <scan_en> <rst_n> <test_mode> <pix_clk pulse> <clk pulse>
  //   J <tms> <tdi> <rst_n> <test_mode>
  //   D                                  snapshot of every net of the top
  // Response lines:
  //   C <res_data> <res_valid> <res_clk before> <res_clk high> <res_clk after>
  //   J <tdo>
  //   D <time in ps>
  integer     vectors;
  integer     responses;
  integer     fields;
  integer     count;
  string      vector_path;
  string      response_path;
  string      dump_path;
  logic [7:0] operation;
  logic [9:0] data_value;
  logic       enable_value;
  logic       reset_value;
  logic       mode_value;
  logic       pix_pulse;
  logic       clk_pulse;
  logic       tms_value;
  logic       tdi_value;
  logic [15:0] strobed_data;
  logic        strobed_valid;
  logic        clock_before;
  logic        clock_high;
  logic        clock_after;
  logic        strobed_tdo;

  initial begin
    clk       = 1'b0;
    pix_clk   = 1'b0;
    tck       = 1'b0;
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    pix_data  = 10'd0;
    pix_lval  = 1'b0;
    pix_fval  = 1'b0;
    res_ready = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;

    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("responses=%s", response_path)) begin
      $display("SCAN FAIL: +vectors= and +responses= are required");
      $finish;
    end
    vectors   = $fopen(vector_path, "r");
    responses = $fopen(response_path, "w");
    if (vectors == 0 || responses == 0) begin
      $display("SCAN FAIL: cannot open %s or %s", vector_path, response_path);
      $finish;
    end
    if ($value$plusargs("dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(1, dut);
      $dumpoff;
    end

    count = 0;
    while (!$feof(vectors)) begin
      fields = $fscanf(vectors, " %c", operation);
      if (fields != 1)
        break;
      count++;
      case (operation)
        "C": begin
          fields = $fscanf(vectors, "%b %b %b %b %b %b", data_value, enable_value, reset_value,
                           mode_value, pix_pulse, clk_pulse);
          if (fields != 6) begin
            $display("SCAN FAIL: vector %0d: bad C line", count);
            $finish;
          end
          pix_data  = data_value;
          scan_en   = enable_value;
          rst_n     = reset_value;
          test_mode = mode_value;
          #(STROBE);
          strobed_data  = res_data;
          strobed_valid = res_valid;
          clock_before  = res_clk;
          #(RISE - STROBE);
          clk     = clk_pulse;
          pix_clk = pix_pulse;
          #(HIGH_PROBE - RISE);
          clock_high = res_clk;
          #(FALL - HIGH_PROBE);
          clk     = 1'b0;
          pix_clk = 1'b0;
          #(PERIOD - FALL - 1.0);
          clock_after = res_clk;
          #1.0;
          $fdisplay(responses, "C %b %b %b %b %b", strobed_data, strobed_valid,
                    clock_before, clock_high, clock_after);
        end
        "J": begin
          fields = $fscanf(vectors, "%b %b %b %b", tms_value, tdi_value, reset_value, mode_value);
          if (fields != 4) begin
            $display("SCAN FAIL: vector %0d: bad J line", count);
            $finish;
          end
          tms       = tms_value;
          tdi       = tdi_value;
          rst_n     = reset_value;
          test_mode = mode_value;
          #(PERIOD / 2.0 - 5.0);
          strobed_tdo = tdo;
          #5.0;
          tck = 1'b1;
          #(PERIOD / 2.0);
          tck = 1'b0;
          $fdisplay(responses, "J %b", strobed_tdo);
        end
        "D": begin
          $dumpon;
          #1.0;
          $dumpoff;
          $fdisplay(responses, "D %0t", $time);
          #1.0;
        end
        default: begin
          $display("SCAN FAIL: vector %0d: unknown operation %c", count, operation);
          $finish;
        end
      endcase
    end

    $fdisplay(responses, "E %0d", count);
    $fclose(responses);
    $display("SCAN VECTORS %0d", count);
    $finish;
  end

endmodule
