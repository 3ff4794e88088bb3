`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime CLK_HALF = 4.3475ns;     // 115 MHz
  localparam realtime LCLK_HALF = 10ns;        // 50 MHz
  localparam realtime RESET_LENGTH = 100ns;    // the specification's minimum
  localparam realtime WATCH_TIME = 10us;

  logic        clk = 1'b0;
  logic        lclk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] host_rx_data = '0;
  logic        host_rx_frame = 1'b0;
  logic [15:0] drive_rx_data = '0;
  logic        drive_rx_frame = 1'b0;
  wire  [15:0] host_tx_data;
  wire         host_tx_frame;
  wire  [15:0] drive_tx_data;
  wire         drive_tx_frame;
  wire         spi_miso;

  starling_chip dut (.*);

  always #(CLK_HALF) clk = !clk;

  initial begin
    #3.1ns;
    forever #(LCLK_HALF) lclk = !lclk;
  end

  // REPORTS
  int log_file;
  int first_pads = 0;

  function automatic void note_pad(string name, inout int unknown);
    unknown++;
    if (first_pads < 10)
      $display("reset_x: output pad %s unknown at %0t", name, $time);
    first_pads++;
  endfunction

  string stage;

  function automatic void note_register(string name, bit has_reset, inout int unknown_reset,
                                        inout int unknown_plain);
    if (has_reset) begin
      if (stage == "during" && unknown_reset < 20)
        $display("reset_x: register %s is unknown at the end of reset", name);
      unknown_reset++;
    end else begin
      unknown_plain++;
    end
    $fdisplay(log_file, "%s %0d %s", stage, has_reset, name);
  endfunction

  `include "registers.svh"

  // OUTPUTS
  // Checked on every clk edge from the release of rst_n on.
  bit watching = 1'b0;
  int unknown_pads = 0;
  int unknown_ports = 0;
  int checks = 0;

  always @(posedge clk) begin
    if (watching) begin
      checks++;
      check_output_pads(unknown_pads);
      if ($isunknown({host_tx_data, host_tx_frame, drive_tx_data, drive_tx_frame, spi_miso})) begin
        if (unknown_ports < 10)
          $display("reset_x: output port unknown at %0t: host %b %h drive %b %h miso %b", $time,
                   host_tx_frame, host_tx_data, drive_tx_frame, drive_tx_data, spi_miso);
        unknown_ports++;
      end
    end
  end

  initial begin
    string sdf;
    string list;
    int during_reset;
    int during_plain;
    int after_reset;
    int after_plain;
    int failed;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("sdf=%s", sdf))
      $fatal(1, "reset_x: no register delay file given (+sdf=FILE)");
    if (!$value$plusargs("unknown_list=%s", list))
      $fatal(1, "reset_x: no output list given (+unknown_list=FILE)");
    $sdf_annotate(sdf, dut);
    log_file = $fopen(list, "w");

    // Reset from an unknown start, clocks running
    #20ns;
    rst_n = 1'b0;
    #(RESET_LENGTH - 0.1ns);
    stage = "during";
    during_reset = 0;
    during_plain = 0;
    check_registers(during_reset, during_plain);
    #0.1ns;
    rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_TIME);
    watching = 1'b0;

    // A register with a reset may take unknown data once released (a memory
    // read register, say), so only the count is given.
    stage = "after";
    after_reset = 0;
    after_plain = 0;
    check_registers(after_reset, after_plain);
    $fclose(log_file);

    failed = 0;
    $display("reset_x: %0d output pads and all output ports checked on %0d clk edges", OUTPUT_PAD_COUNT, checks);
    $display("reset_x: %0d pad checks and %0d port checks found an unknown value", unknown_pads, unknown_ports);
    $display("reset_x: %0d registers, %0d with a reset in the RTL", REGISTER_COUNT, REGISTERS_WITH_RESET);
    $display("reset_x: unknown at the end of reset: %0d with a reset, %0d without", during_reset, during_plain);
    $display("reset_x: unknown %0.0f us after reset: %0d with a reset, %0d without", WATCH_TIME / 1us, after_reset, after_plain);
    failed += (unknown_pads != 0) + (unknown_ports != 0) + (during_reset != 0);
    $display("reset_x: %0d passed, %0d failed", 3 - failed, failed);
    if (failed != 0)
      $error("reset_x: unknown values after reset");
    $finish;
  end

endmodule
