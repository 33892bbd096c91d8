// ==========================================================================
// doorway_core.sv : core logic of the particle analyzer
// ==========================================================================

module doorway_core #(
  parameter int DIRECTIONS = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_clk,
  input  logic [9:0]  pix_data,
  input  logic        pix_lval,
  input  logic        pix_fval,

  output logic        res_clk,
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        irq,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,

  output logic        boundary_capture,
  output logic        boundary_shift,
  output logic        boundary_update,
  output logic        extest_select,
  input  logic        boundary_tdo,

  input  logic        test_mode,
  input  logic        scan_en
);

  localparam int NBANKS       = DIRECTIONS / 2;
  localparam int NMACROS      = DIRECTIONS / 2 + 5;
  localparam int RECORD_BITS  = 64 * (NBANKS + 1);
  localparam int SCAN_CHAINS  = 10;

  // --------------------------------------------------------------------------
  // Clocks, resets and scan mode
  // --------------------------------------------------------------------------

  logic scan_select;
  logic scan_mode;
  logic rst_n_config;
  logic core_rst_n;
  logic pix_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic res_clk_div;
  logic res_rst_n;
  logic cam_reset;
  logic soft_reset_pulse;

  clock_reset u_clocks (
    .clk              (clk),
    .rst_n_pad        (rst_n),
    .test_mode        (test_mode),
    .scan_select      (scan_select),
    .pix_clk          (pix_clk),
    .cam_reset        (cam_reset),
    .soft_reset_pulse (soft_reset_pulse),
    .scan_mode        (scan_mode),
    .rst_n_config     (rst_n_config),
    .rst_n            (core_rst_n),
    .pix_rst_n        (pix_rst_n),
    .fifo_wr_rst_n    (fifo_wr_rst_n),
    .fifo_rd_rst_n    (fifo_rd_rst_n),
    .res_clk_div      (res_clk_div),
    .res_rst_n        (res_rst_n)
  );

  // --------------------------------------------------------------------------
  // Memory BIST bus
  // --------------------------------------------------------------------------

  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic               bist_invert;
  logic               bist_checker;
  logic [NMACROS-1:0] bist_mismatch;
  logic [2:0]         labeler_mismatch;
  logic [NBANKS:0]    accumulator_mismatch;
  logic               statistics_mismatch;

  // Macro index order: projection banks, area bank, eq_table,
  // line_runs_a, line_runs_b, hist_store
  assign bist_mismatch = {statistics_mismatch, labeler_mismatch, accumulator_mismatch};

  // --------------------------------------------------------------------------
  // Camera capture and run FIFO
  // --------------------------------------------------------------------------

  logic        settings_request;
  logic        settings_acknowledge;
  logic [9:0]  settings_threshold;
  logic        settings_polarity;
  logic        settings_enable;
  logic        fifo_wr_valid;
  logic [27:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_rd_valid;
  logic [27:0] fifo_rd_data;
  logic        fifo_rd_ready;

  camera_capture u_capture (
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .scan_mode            (scan_mode),
    .fifo_wr_rst_n        (fifo_wr_rst_n),
    .pix_data             (pix_data),
    .pix_lval             (pix_lval),
    .pix_fval             (pix_fval),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .settings_threshold   (settings_threshold),
    .settings_polarity    (settings_polarity),
    .settings_enable      (settings_enable),
    .wr_valid             (fifo_wr_valid),
    .wr_data              (fifo_wr_data),
    .wr_full              (fifo_wr_full)
  );

  run_fifo u_fifo (
    .wr_clk   (pix_clk),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_valid (fifo_wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_ready (fifo_rd_ready),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data)
  );

  // --------------------------------------------------------------------------
  // Labeler
  // --------------------------------------------------------------------------

  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_label;
  logic [7:0]  cmd_source;
  logic        cmd_first;
  logic        cmd_has_run;
  logic [12:0] cmd_ql;
  logic [12:0] cmd_qr;
  logic [11:0] cmd_line;
  logic [10:0] cmd_top;
  logic        stats_ready;
  logic        read_issued;
  logic        free_low;
  logic        discarding;
  logic        frame_done_pulse;
  logic        fifo_overflow_pulse;
  logic        label_overflow_pulse;
  logic        line_overflow_pulse;
  logic        labeler_busy;

  run_labeler u_labeler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .frame_abort          (cam_reset),
    .fifo_valid           (fifo_rd_valid),
    .fifo_data            (fifo_rd_data),
    .fifo_ready           (fifo_rd_ready),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_op               (cmd_op),
    .cmd_label            (cmd_label),
    .cmd_source           (cmd_source),
    .cmd_first            (cmd_first),
    .cmd_has_run          (cmd_has_run),
    .cmd_ql               (cmd_ql),
    .cmd_qr               (cmd_qr),
    .cmd_line             (cmd_line),
    .cmd_top              (cmd_top),
    .stats_ready          (stats_ready),
    .read_issued          (read_issued),
    .free_low             (free_low),
    .discarding           (discarding),
    .frame_done_pulse     (frame_done_pulse),
    .fifo_overflow_pulse  (fifo_overflow_pulse),
    .label_overflow_pulse (label_overflow_pulse),
    .line_overflow_pulse  (line_overflow_pulse),
    .busy                 (labeler_busy),
    .bist_en              (bist_en),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_invert          (bist_invert),
    .bist_checker         (bist_checker),
    .bist_mismatch        (labeler_mismatch)
  );

  // --------------------------------------------------------------------------
  // Projection and accumulation
  // --------------------------------------------------------------------------

  logic                      op_valid;
  logic                      op_ready;
  logic [1:0]                op_code;
  logic [7:0]                op_label;
  logic [7:0]                op_source;
  logic                      op_first;
  logic                      op_has_run;
  logic [16*DIRECTIONS-1:0]  op_pmin;
  logic [16*DIRECTIONS-1:0]  op_pmax;
  logic [12:0]               op_area;
  logic [10:0]               op_top;
  logic                      record_valid;
  logic [RECORD_BITS-1:0]    record_data;
  logic                      projection_busy;
  logic                      accumulator_busy;

  projection_unit #(
    .DIRECTIONS (DIRECTIONS)
  ) u_projection (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_label   (cmd_label),
    .cmd_source  (cmd_source),
    .cmd_first   (cmd_first),
    .cmd_has_run (cmd_has_run),
    .cmd_ql      (cmd_ql),
    .cmd_qr      (cmd_qr),
    .cmd_line    (cmd_line),
    .cmd_top     (cmd_top),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_code     (op_code),
    .op_label    (op_label),
    .op_source   (op_source),
    .op_first    (op_first),
    .op_has_run  (op_has_run),
    .op_pmin     (op_pmin),
    .op_pmax     (op_pmax),
    .op_area     (op_area),
    .op_top      (op_top),
    .busy        (projection_busy)
  );

  shape_accumulator #(
    .DIRECTIONS (DIRECTIONS)
  ) u_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_code       (op_code),
    .op_label      (op_label),
    .op_source     (op_source),
    .op_first      (op_first),
    .op_has_run    (op_has_run),
    .op_pmin       (op_pmin),
    .op_pmax       (op_pmax),
    .op_area       (op_area),
    .op_top        (op_top),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .busy          (accumulator_busy),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_mismatch (accumulator_mismatch)
  );

  // --------------------------------------------------------------------------
  // Statistics and results port
  // --------------------------------------------------------------------------

  logic        buffer_free;
  logic        buffer_load;
  logic        buffer_drop_pulse;
  logic [3:0]  feret_shift;
  logic [3:0]  width_shift;
  logic [4:0]  area_shift;
  logic        hist_clear_pulse;
  logic        hist_addr_write;
  logic [8:0]  hist_addr_value;
  logic        hist_data_read;
  logic [8:0]  hist_addr;
  logic [31:0] hist_data;
  logic        hist_busy;
  logic        statistics_busy;
  logic [31:0] particles;
  logic [31:0] records_dropped;
  logic [31:0] records_sent;
  logic [15:0] res_data_q;
  logic        output_busy;

  feret_statistics #(
    .DIRECTIONS (DIRECTIONS)
  ) u_statistics (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .stats_ready       (stats_ready),
    .read_issued       (read_issued),
    .free_low          (free_low),
    .discarding        (discarding),
    .buffer_free       (buffer_free),
    .buffer_load       (buffer_load),
    .buffer_drop_pulse (buffer_drop_pulse),
    .feret_shift       (feret_shift),
    .width_shift       (width_shift),
    .area_shift        (area_shift),
    .hist_clear_pulse  (hist_clear_pulse),
    .hist_addr_write   (hist_addr_write),
    .hist_addr_value   (hist_addr_value),
    .hist_data_read    (hist_data_read),
    .hist_addr         (hist_addr),
    .hist_data         (hist_data),
    .hist_busy         (hist_busy),
    .busy              (statistics_busy),
    .particles         (particles),
    .records_dropped   (records_dropped),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_mismatch     (statistics_mismatch)
  );

  result_output #(
    .DIRECTIONS (DIRECTIONS)
  ) u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .res_clk_div  (res_clk_div),
    .res_rst_n    (res_rst_n),
    .buffer_load  (buffer_load),
    .record_data  (record_data),
    .buffer_free  (buffer_free),
    .res_data_q   (res_data_q),
    .res_valid_q  (res_valid),
    .res_ready    (res_ready),
    .records_sent (records_sent),
    .busy         (output_busy)
  );

  assign res_clk = res_clk_div;

  // Scan outputs on the low results bits
  scan_out_mux u_scan_out [SCAN_CHAINS-1:0] (
    .functional (res_data_q[SCAN_CHAINS-1:0]),
    .select     (scan_mode),
    .pad_out    (res_data[SCAN_CHAINS-1:0])
  );

  assign res_data[15:SCAN_CHAINS] = res_data_q[15:SCAN_CHAINS];

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic       core_busy;

  assign core_busy = fifo_rd_valid | labeler_busy | projection_busy | op_valid |
                     accumulator_busy | statistics_busy | output_busy;

  // Configuration is kept through soft_reset
  spi_config #(
    .DIRECTIONS (DIRECTIONS)
  ) u_spi (
    .clk                  (clk),
    .rst_n                (rst_n_config),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .spi_miso_enable      (spi_miso_enable),
    .cam_reset            (cam_reset),
    .soft_reset_pulse     (soft_reset_pulse),
    .hist_clear_pulse     (hist_clear_pulse),
    .feret_shift          (feret_shift),
    .width_shift          (width_shift),
    .area_shift           (area_shift),
    .frame_done_pulse     (frame_done_pulse),
    .fifo_overflow_pulse  (fifo_overflow_pulse),
    .label_overflow_pulse (label_overflow_pulse),
    .line_overflow_pulse  (line_overflow_pulse),
    .record_dropped_pulse (buffer_drop_pulse),
    .core_busy            (core_busy),
    .hist_busy            (hist_busy),
    .particles            (particles),
    .records_sent         (records_sent),
    .records_dropped      (records_dropped),
    .hist_addr_write      (hist_addr_write),
    .hist_addr_value      (hist_addr_value),
    .hist_data_read       (hist_data_read),
    .hist_addr            (hist_addr),
    .hist_data            (hist_data),
    .irq                  (irq),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .settings_threshold   (settings_threshold),
    .settings_polarity    (settings_polarity),
    .settings_enable      (settings_enable)
  );

  // --------------------------------------------------------------------------
  // Test access
  // --------------------------------------------------------------------------

  logic               tap_rst_n;
  logic               bist_start_toggle;
  logic               bist_done;
  logic               bist_pass;
  logic [NMACROS-1:0] bist_fail;
  logic [3:0]         bist_first_fail;

  // The TAP keeps its instruction through a reset taken in test mode
  assign tap_rst_n = rst_n | test_mode;

  // BIST results are kept through soft_reset
  mbist_controller #(
    .DIRECTIONS (DIRECTIONS)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n_config),
    .start_toggle  (bist_start_toggle),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_mismatch (bist_mismatch),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .first_fail    (bist_first_fail)
  );

  jtag_tap #(
    .DIRECTIONS (DIRECTIONS)
  ) u_tap (
    .tck               (tck),
    .trst_n            (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_enable        (tdo_enable),
    .scan_select       (scan_select),
    .extest_select     (extest_select),
    .boundary_capture  (boundary_capture),
    .boundary_shift    (boundary_shift),
    .boundary_update   (boundary_update),
    .boundary_tdo      (boundary_tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .bist_first_fail   (bist_first_fail)
  );

endmodule
