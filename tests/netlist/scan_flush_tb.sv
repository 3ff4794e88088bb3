`timescale 1ns/10ps

module scan_flush_tb;

  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 50ns;     // 20 MHz shift on clk and lclk
  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int CHECKED_BITS = MARKER_BITS + PATTERN_BITS;

  logic        clk = 1'b0;
  logic        lclk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // STREAM
  // A marker that names the chain, then 0011 repeated.
  function automatic logic stream_bit(int chain, int index);
    logic [15:0] marker;
    marker = {8'hE2, 1'b0, 3'(chain), 4'hD};
    if (index < 0)
      return 1'bx;
    if (index < MARKER_BITS)
      return marker[MARKER_BITS - 1 - index];
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  function automatic int max_length();
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  task automatic drive_scan_in(int cycle);
    for (int chain = 0; chain < 8; chain++) begin
      if (chain < 4)
        host_rx_data[chain] = stream_bit(chain, cycle);
      else
        drive_rx_data[chain - 4] = stream_bit(chain, cycle);
    end
  endtask

  function automatic logic scan_out(int chain);
    return chain < 4 ? host_tx_data[chain] : drive_tx_data[chain - 4];
  endfunction

  // SHIFT
  logic observed [8][$];
  int   cycles;
  int   passed = 0;
  int   failed = 0;

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf))
      $sdf_annotate(sdf, dut);
    else
      $fatal(1, "scan_flush: no register delay file given (+sdf=FILE)");

    cycles = max_length() + CHECKED_BITS;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_scan_in(cycle);
      #(SHIFT_PERIOD / 2 - 1ns);
      for (int chain = 0; chain < 8; chain++)
        observed[chain].push_back(scan_out(chain));
      #1ns;
      clk = 1'b1;
      lclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      lclk = 1'b0;
    end

    // CHECK
    // Bit k of the stream must leave exactly CHAIN_LENGTH cycles after it
    // entered. The marker's first appearance gives the measured length.
    $display("%5s %9s %9s %s", "chain", "netlist", "measured", "result");
    for (int chain = 0; chain < 8; chain++) begin
      int length;
      int measured;
      int mismatches;
      length = CHAIN_LENGTH[chain];
      measured = -1;
      mismatches = 0;
      for (int start = 0; start + MARKER_BITS <= cycles && measured < 0; start++) begin
        bit found;
        found = 1'b1;
        for (int index = 0; index < MARKER_BITS; index++)
          if (observed[chain][start + index] !== (stream_bit(chain, index) ^ CHAIN_INVERTED[chain]))
            found = 1'b0;
        if (found)
          measured = start;
      end
      for (int index = 0; index < CHECKED_BITS; index++)
        if (observed[chain][length + index] !== (stream_bit(chain, index) ^ CHAIN_INVERTED[chain]))
          mismatches++;
      if (measured == length && mismatches == 0) begin
        passed++;
        $display("%5d %9d %9d pass", chain, length, measured);
      end else begin
        failed++;
        $display("%5d %9d %9d FAIL, %0d of %0d bits differ", chain, length, measured, mismatches, CHECKED_BITS);
      end
    end

    $display("scan_flush: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan_flush: %0d chains did not flush", failed);
    $finish;
  end

endmodule
