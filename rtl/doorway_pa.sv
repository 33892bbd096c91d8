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

  doorway_core #(
    .DIRECTIONS (DIRECTIONS)
  ) u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pix_clk         (core_pix_clk),
    .pix_data        (core_pix_data),
    .pix_lval        (core_pix_lval),
    .pix_fval        (core_pix_fval),
    .res_clk         (core_res_clk),
    .res_data        (core_res_data),
    .res_valid       (core_res_valid),
    .res_ready       (core_res_ready),
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .spi_miso_enable (core_spi_miso_enable),
    .irq             (core_irq),
    .tck             (core_tck),
    .tms             (core_tms),
    .tdi             (core_tdi),
    .tdo             (core_tdo),
    .tdo_enable      (core_tdo_enable),
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en)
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
    .c2p (core_res_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_res_data1 (
    .pad (res_data[1]),
    .c2p (core_res_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_res_data2 (
    .pad (res_data[2]),
    .c2p (core_res_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_res_data3 (
    .pad (res_data[3]),
    .c2p (core_res_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_res_data4 (
    .pad (res_data[4]),
    .c2p (core_res_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_res_data5 (
    .pad (res_data[5]),
    .c2p (core_res_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_res_data6 (
    .pad (res_data[6]),
    .c2p (core_res_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_res_data7 (
    .pad (res_data[7]),
    .c2p (core_res_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_res_clk (
    .pad (res_clk),
    .c2p (core_res_clk)
  );

  sg13g2_IOPadOut30mA u_pad_res_valid (
    .pad (res_valid),
    .c2p (core_res_valid)
  );

  sg13g2_IOPadIn u_pad_res_ready (
    .pad (res_ready),
    .p2c (core_res_ready)
  );

  sg13g2_IOPadOut30mA u_pad_res_data8 (
    .pad (res_data[8]),
    .c2p (core_res_data[8])
  );

  sg13g2_IOPadOut30mA u_pad_res_data9 (
    .pad (res_data[9]),
    .c2p (core_res_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_res_data10 (
    .pad (res_data[10]),
    .c2p (core_res_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_res_data11 (
    .pad (res_data[11]),
    .c2p (core_res_data[11])
  );

  sg13g2_IOPadOut30mA u_pad_res_data12 (
    .pad (res_data[12]),
    .c2p (core_res_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_res_data13 (
    .pad (res_data[13]),
    .c2p (core_res_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_res_data14 (
    .pad (res_data[14]),
    .c2p (core_res_data[14])
  );

  sg13g2_IOPadOut30mA u_pad_res_data15 (
    .pad (res_data[15]),
    .c2p (core_res_data[15])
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
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_enable)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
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
