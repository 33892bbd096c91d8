// ==========================================================================
// doorway_pa.sv : chip top with pad ring and core
// ==========================================================================

// The 16-direction derivative is the same chip under its own name, so
// that both can stand in one library
`ifdef DOORWAY_PA_D16
module doorway_pa_d16 #(
  parameter int DIRECTIONS = 16
) (
`else
module doorway_pa #(
  parameter int DIRECTIONS = 12
) (
`endif
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pix_clk,
  input  wire [9:0]  pix_data,
  input  wire        pix_lval,
  input  wire        pix_fval,
  output wire        res_clk,
  output wire [15:0] res_data,
  output wire        res_valid,
  input  wire        res_ready,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        test_mode,
  input  wire        scan_en
);

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        core_pix_clk;
  logic [9:0]  core_pix_data;
  logic        core_pix_lval;
  logic        core_pix_fval;
  logic        core_res_clk;
  logic [15:0] core_res_data;
  logic        core_res_valid;
  logic        core_res_ready;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_enable;
  logic        core_irq;
  logic        core_tck;
  logic        core_tms;
  logic        core_tdi;
  logic        core_tdo;
  logic        core_tdo_enable;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        boundary_capture;
  logic        boundary_shift;
  logic        boundary_update;
  logic        extest_select;
  logic        boundary_tdo;

  doorway_core #(
    .DIRECTIONS (DIRECTIONS)
  ) u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .pix_clk          (core_pix_clk),
    .pix_data         (core_pix_data),
    .pix_lval         (core_pix_lval),
    .pix_fval         (core_pix_fval),
    .res_clk          (core_res_clk),
    .res_data         (core_res_data),
    .res_valid        (core_res_valid),
    .res_ready        (core_res_ready),
    .spi_sclk         (core_spi_sclk),
    .spi_cs_n         (core_spi_cs_n),
    .spi_mosi         (core_spi_mosi),
    .spi_miso         (core_spi_miso),
    .spi_miso_enable  (core_spi_miso_enable),
    .irq              (core_irq),
    .tck              (core_tck),
    .tms              (core_tms),
    .tdi              (core_tdi),
    .tdo              (core_tdo),
    .tdo_enable       (core_tdo_enable),
    .boundary_capture (boundary_capture),
    .boundary_shift   (boundary_shift),
    .boundary_update  (boundary_update),
    .extest_select    (extest_select),
    .boundary_tdo     (boundary_tdo),
    .test_mode        (core_test_mode),
    .scan_en          (core_scan_en)
  );

  // --------------------------------------------------------------------------
  // Boundary-scan register
  // --------------------------------------------------------------------------

  // The register runs from tdi around the ring in pad order: down the west
  // edge, along the south edge west to east, up the east edge and back
  // along the north edge to tdo. Cell 39 is next to tdi and cell 0 next to
  // tdo. rst_n and test_mode are compliance-enable pins and have no cell.
  logic [39:0] boundary_chain;
  logic [15:0] pin_res_data;
  logic        pin_res_clk;
  logic        pin_res_valid;
  logic        pin_spi_miso;
  logic        pin_spi_miso_enable;
  logic        pin_irq;

  assign boundary_tdo = boundary_chain[0];

  // South edge, west to east

  boundary_input_cell u_bsr_pix_fval (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (core_tdi),
    .pin        (core_pix_fval),
    .serial_out (boundary_chain[39])
  );

  boundary_input_cell u_bsr_pix_lval (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[39]),
    .pin        (core_pix_lval),
    .serial_out (boundary_chain[38])
  );

  boundary_input_cell u_bsr_pix_data0 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[38]),
    .pin        (core_pix_data[0]),
    .serial_out (boundary_chain[37])
  );

  boundary_input_cell u_bsr_pix_data1 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[37]),
    .pin        (core_pix_data[1]),
    .serial_out (boundary_chain[36])
  );

  boundary_input_cell u_bsr_pix_data2 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[36]),
    .pin        (core_pix_data[2]),
    .serial_out (boundary_chain[35])
  );

  boundary_input_cell u_bsr_pix_data3 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[35]),
    .pin        (core_pix_data[3]),
    .serial_out (boundary_chain[34])
  );

  boundary_input_cell u_bsr_pix_data4 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[34]),
    .pin        (core_pix_data[4]),
    .serial_out (boundary_chain[33])
  );

  boundary_input_cell u_bsr_pix_clk (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[33]),
    .pin        (core_pix_clk),
    .serial_out (boundary_chain[32])
  );

  boundary_input_cell u_bsr_pix_data5 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[32]),
    .pin        (core_pix_data[5]),
    .serial_out (boundary_chain[31])
  );

  boundary_input_cell u_bsr_pix_data6 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[31]),
    .pin        (core_pix_data[6]),
    .serial_out (boundary_chain[30])
  );

  boundary_input_cell u_bsr_pix_data7 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[30]),
    .pin        (core_pix_data[7]),
    .serial_out (boundary_chain[29])
  );

  boundary_input_cell u_bsr_pix_data8 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[29]),
    .pin        (core_pix_data[8]),
    .serial_out (boundary_chain[28])
  );

  boundary_input_cell u_bsr_pix_data9 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[28]),
    .pin        (core_pix_data[9]),
    .serial_out (boundary_chain[27])
  );

  boundary_output_cell u_bsr_res_data0 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[27]),
    .functional (core_res_data[0]),
    .serial_out (boundary_chain[26]),
    .pad_out    (pin_res_data[0])
  );

  boundary_output_cell u_bsr_res_data1 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[26]),
    .functional (core_res_data[1]),
    .serial_out (boundary_chain[25]),
    .pad_out    (pin_res_data[1])
  );

  boundary_output_cell u_bsr_res_data2 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[25]),
    .functional (core_res_data[2]),
    .serial_out (boundary_chain[24]),
    .pad_out    (pin_res_data[2])
  );

  boundary_output_cell u_bsr_res_data3 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[24]),
    .functional (core_res_data[3]),
    .serial_out (boundary_chain[23]),
    .pad_out    (pin_res_data[3])
  );

  boundary_output_cell u_bsr_res_data4 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[23]),
    .functional (core_res_data[4]),
    .serial_out (boundary_chain[22]),
    .pad_out    (pin_res_data[4])
  );

  boundary_output_cell u_bsr_res_data5 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[22]),
    .functional (core_res_data[5]),
    .serial_out (boundary_chain[21]),
    .pad_out    (pin_res_data[5])
  );

  boundary_output_cell u_bsr_res_data6 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[21]),
    .functional (core_res_data[6]),
    .serial_out (boundary_chain[20]),
    .pad_out    (pin_res_data[6])
  );

  boundary_output_cell u_bsr_res_data7 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[20]),
    .functional (core_res_data[7]),
    .serial_out (boundary_chain[19]),
    .pad_out    (pin_res_data[7])
  );

  boundary_output_cell u_bsr_res_clk (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[19]),
    .functional (core_res_clk),
    .serial_out (boundary_chain[18]),
    .pad_out    (pin_res_clk)
  );

  boundary_output_cell u_bsr_res_valid (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[18]),
    .functional (core_res_valid),
    .serial_out (boundary_chain[17]),
    .pad_out    (pin_res_valid)
  );

  boundary_input_cell u_bsr_res_ready (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[17]),
    .pin        (core_res_ready),
    .serial_out (boundary_chain[16])
  );

  boundary_output_cell u_bsr_res_data8 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[16]),
    .functional (core_res_data[8]),
    .serial_out (boundary_chain[15]),
    .pad_out    (pin_res_data[8])
  );

  boundary_output_cell u_bsr_res_data9 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[15]),
    .functional (core_res_data[9]),
    .serial_out (boundary_chain[14]),
    .pad_out    (pin_res_data[9])
  );

  boundary_output_cell u_bsr_res_data10 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[14]),
    .functional (core_res_data[10]),
    .serial_out (boundary_chain[13]),
    .pad_out    (pin_res_data[10])
  );

  boundary_output_cell u_bsr_res_data11 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[13]),
    .functional (core_res_data[11]),
    .serial_out (boundary_chain[12]),
    .pad_out    (pin_res_data[11])
  );

  boundary_output_cell u_bsr_res_data12 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[12]),
    .functional (core_res_data[12]),
    .serial_out (boundary_chain[11]),
    .pad_out    (pin_res_data[12])
  );

  boundary_output_cell u_bsr_res_data13 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[11]),
    .functional (core_res_data[13]),
    .serial_out (boundary_chain[10]),
    .pad_out    (pin_res_data[13])
  );

  boundary_output_cell u_bsr_res_data14 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[10]),
    .functional (core_res_data[14]),
    .serial_out (boundary_chain[9]),
    .pad_out    (pin_res_data[14])
  );

  boundary_output_cell u_bsr_res_data15 (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[9]),
    .functional (core_res_data[15]),
    .serial_out (boundary_chain[8]),
    .pad_out    (pin_res_data[15])
  );

  // East edge, south to north

  boundary_input_cell u_bsr_spi_sclk (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[8]),
    .pin        (core_spi_sclk),
    .serial_out (boundary_chain[7])
  );

  boundary_input_cell u_bsr_spi_cs_n (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[7]),
    .pin        (core_spi_cs_n),
    .serial_out (boundary_chain[6])
  );

  boundary_input_cell u_bsr_spi_mosi (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[6]),
    .pin        (core_spi_mosi),
    .serial_out (boundary_chain[5])
  );

  boundary_output_cell u_bsr_spi_miso_enable (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[5]),
    .functional (core_spi_miso_enable),
    .serial_out (boundary_chain[4]),
    .pad_out    (pin_spi_miso_enable)
  );

  boundary_output_cell u_bsr_spi_miso (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[4]),
    .functional (core_spi_miso),
    .serial_out (boundary_chain[3]),
    .pad_out    (pin_spi_miso)
  );

  boundary_output_cell u_bsr_irq (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .update     (boundary_update),
    .extest     (extest_select),
    .serial_in  (boundary_chain[3]),
    .functional (core_irq),
    .serial_out (boundary_chain[2]),
    .pad_out    (pin_irq)
  );

  // North edge, east to west

  boundary_input_cell u_bsr_scan_en (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[2]),
    .pin        (core_scan_en),
    .serial_out (boundary_chain[1])
  );

  boundary_input_cell u_bsr_clk (
    .tck        (core_tck),
    .capture    (boundary_capture),
    .shift      (boundary_shift),
    .serial_in  (boundary_chain[1]),
    .pin        (core_clk),
    .serial_out (boundary_chain[0])
  );

  // Pad supply pins are joined by the flow's global connections

  // --------------------------------------------------------------------------
  // South edge, west to east
  // --------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_pix_fval (
    .pad (pix_fval),
    .p2c (core_pix_fval)
  );

  sg13g2_IOPadIn u_pad_pix_lval (
    .pad (pix_lval),
    .p2c (core_pix_lval)
  );

  sg13g2_IOPadIn u_pad_pix_data0 (
    .pad (pix_data[0]),
    .p2c (core_pix_data[0])
  );

  sg13g2_IOPadIn u_pad_pix_data1 (
    .pad (pix_data[1]),
    .p2c (core_pix_data[1])
  );

  sg13g2_IOPadIn u_pad_pix_data2 (
    .pad (pix_data[2]),
    .p2c (core_pix_data[2])
  );

  sg13g2_IOPadIn u_pad_pix_data3 (
    .pad (pix_data[3]),
    .p2c (core_pix_data[3])
  );

  sg13g2_IOPadIn u_pad_pix_data4 (
    .pad (pix_data[4]),
    .p2c (core_pix_data[4])
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk),
    .p2c (core_pix_clk)
  );

  sg13g2_IOPadIn u_pad_pix_data5 (
    .pad (pix_data[5]),
    .p2c (core_pix_data[5])
  );

  sg13g2_IOPadIn u_pad_pix_data6 (
    .pad (pix_data[6]),
    .p2c (core_pix_data[6])
  );

  sg13g2_IOPadIn u_pad_pix_data7 (
    .pad (pix_data[7]),
    .p2c (core_pix_data[7])
  );

  sg13g2_IOPadIn u_pad_pix_data8 (
    .pad (pix_data[8]),
    .p2c (core_pix_data[8])
  );

  sg13g2_IOPadIn u_pad_pix_data9 (
    .pad (pix_data[9]),
    .p2c (core_pix_data[9])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss1 ();

  sg13g2_IOPadOut30mA u_pad_res_data0 (
    .pad (res_data[0]),
    .c2p (pin_res_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_res_data1 (
    .pad (res_data[1]),
    .c2p (pin_res_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_res_data2 (
    .pad (res_data[2]),
    .c2p (pin_res_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_res_data3 (
    .pad (res_data[3]),
    .c2p (pin_res_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_res_data4 (
    .pad (res_data[4]),
    .c2p (pin_res_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_res_data5 (
    .pad (res_data[5]),
    .c2p (pin_res_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_res_data6 (
    .pad (res_data[6]),
    .c2p (pin_res_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_res_data7 (
    .pad (res_data[7]),
    .c2p (pin_res_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_res_clk (
    .pad (res_clk),
    .c2p (pin_res_clk)
  );

  sg13g2_IOPadOut30mA u_pad_res_valid (
    .pad (res_valid),
    .c2p (pin_res_valid)
  );

  sg13g2_IOPadIn u_pad_res_ready (
    .pad (res_ready),
    .p2c (core_res_ready)
  );

  sg13g2_IOPadOut30mA u_pad_res_data8 (
    .pad (res_data[8]),
    .c2p (pin_res_data[8])
  );

  sg13g2_IOPadOut30mA u_pad_res_data9 (
    .pad (res_data[9]),
    .c2p (pin_res_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_res_data10 (
    .pad (res_data[10]),
    .c2p (pin_res_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_res_data11 (
    .pad (res_data[11]),
    .c2p (pin_res_data[11])
  );

  sg13g2_IOPadOut30mA u_pad_res_data12 (
    .pad (res_data[12]),
    .c2p (pin_res_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_res_data13 (
    .pad (res_data[13]),
    .c2p (pin_res_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_res_data14 (
    .pad (res_data[14]),
    .c2p (pin_res_data[14])
  );

  sg13g2_IOPadOut30mA u_pad_res_data15 (
    .pad (res_data[15]),
    .c2p (pin_res_data[15])
  );

  // --------------------------------------------------------------------------
  // North edge, west to east
  // --------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd0 ();

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (core_tck)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (core_tms)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (core_tdi)
  );

  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad    (tdo),
    .c2p    (core_tdo),
    .c2p_en (core_tdo_enable)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  // --------------------------------------------------------------------------
  // East edge, south to north
  // --------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (pin_spi_miso),
    .c2p_en (pin_spi_miso_enable)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (pin_irq)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  // --------------------------------------------------------------------------
  // West edge, south to north
  // --------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss0 ();

endmodule
