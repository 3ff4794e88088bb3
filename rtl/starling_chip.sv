// Chip top of Starling-RB: the pad ring around one core instance.
module starling_chip (
  input  wire  [15:0] host_rx_data,
  input  wire         host_rx_frame,
  output logic [15:0] host_tx_data,
  output logic        host_tx_frame,
  input  wire  [15:0] drive_rx_data,
  input  wire         drive_rx_frame,
  output logic [15:0] drive_tx_data,
  output logic        drive_tx_frame,
  input  wire         clk,
  input  wire         lclk,
  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output logic        spi_miso,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en
);

  // CORE SIDE OF THE PADS
  logic [15:0] core_host_rx_data;
  logic        core_host_rx_frame;
  logic [15:0] core_host_tx_data;
  logic        core_host_tx_frame;
  logic [15:0] core_drive_rx_data;
  logic        core_drive_rx_frame;
  logic [15:0] core_drive_tx_data;
  logic        core_drive_tx_frame;
  logic        core_clk;
  logic        core_lclk;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;

  // LINK DATA PADS
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_link_pads
    sg13g2_IOPadIn u_host_rx (
      .pad (host_rx_data[bit_index]),
      .p2c (core_host_rx_data[bit_index])
    );

    sg13g2_IOPadOut30mA u_host_tx (
      .pad (host_tx_data[bit_index]),
      .c2p (core_host_tx_data[bit_index])
    );

    sg13g2_IOPadIn u_drive_rx (
      .pad (drive_rx_data[bit_index]),
      .p2c (core_drive_rx_data[bit_index])
    );

    sg13g2_IOPadOut30mA u_drive_tx (
      .pad (drive_tx_data[bit_index]),
      .c2p (core_drive_tx_data[bit_index])
    );
  end

  // FRAME FLAG PADS
  sg13g2_IOPadIn u_pad_host_rx_frame (
    .pad (host_rx_frame),
    .p2c (core_host_rx_frame)
  );

  sg13g2_IOPadOut30mA u_pad_host_tx_frame (
    .pad (host_tx_frame),
    .c2p (core_host_tx_frame)
  );

  sg13g2_IOPadIn u_pad_drive_rx_frame (
    .pad (drive_rx_frame),
    .p2c (core_drive_rx_frame)
  );

  sg13g2_IOPadOut30mA u_pad_drive_tx_frame (
    .pad (drive_tx_frame),
    .c2p (core_drive_tx_frame)
  );

  // CLOCK, RESET, SPI AND TEST PADS
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_lclk (
    .pad (lclk),
    .p2c (core_lclk)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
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

  // SUPPLY PADS
  // Sides follow the pad order of the floorplan; at least one core pair per side.
  for (genvar index = 0; index < 5; index++) begin : gen_core_supply
    (* keep *) sg13g2_IOPadVdd u_vdd ();
    (* keep *) sg13g2_IOPadVss u_vss ();
  end

  for (genvar index = 0; index < 4; index++) begin : gen_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();
  end

  // CORE
  starling_core u_core (
    .host_rx_data   (core_host_rx_data),
    .host_rx_frame  (core_host_rx_frame),
    .host_tx_data   (core_host_tx_data),
    .host_tx_frame  (core_host_tx_frame),
    .drive_rx_data  (core_drive_rx_data),
    .drive_rx_frame (core_drive_rx_frame),
    .drive_tx_data  (core_drive_tx_data),
    .drive_tx_frame (core_drive_tx_frame),
    .clk            (core_clk),
    .lclk           (core_lclk),
    .spi_sck        (core_spi_sck),
    .spi_cs_n       (core_spi_cs_n),
    .spi_mosi       (core_spi_mosi),
    .spi_miso       (core_spi_miso),
    .rst_n          (core_rst_n),
    .test_mode      (core_test_mode),
    .scan_en        (core_scan_en)
  );

endmodule
