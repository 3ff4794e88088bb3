`timescale 1ns/10ps

module mbist_tb;

  localparam realtime CLK_HALF = 4.3475ns;     // 115 MHz
  localparam realtime LCLK_HALF = 10ns;        // 50 MHz
  localparam realtime SPI_HALF = 50ns;         // 10 MHz
  localparam int MBIST_LIMIT = 25000;          // clk cycles, the specification's bound

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_MBIST_FAIL = 7'h04;

  logic        clk = 1'b0;
  logic        lclk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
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

  longint clk_cycles = 0;

  always @(posedge clk)
    clk_cycles++;

  int passed = 0;
  int failed = 0;

  function automatic void judge(bit ok, string what);
    if (ok) begin
      passed++;
      $display("mbist: pass  %s", what);
    end else begin
      failed++;
      $display("mbist: FAIL  %s", what);
    end
  endfunction

  // SPI MASTER
  // Mode 0, with data changed 20 ns after each rising edge and sampled on the next
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] answer);
    logic [47:0] bits;
    int count;
    bits = read ? {1'b1, address, 40'h0} : {1'b0, address, data, 8'h00};
    count = read ? 48 : 40;
    answer = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[47];
    #(SPI_HALF);
    for (int index = 0; index < count; index++) begin
      spi_sck = 1'b1;
      if (read && index >= 16)
        answer = {answer[30:0], spi_miso};
      #20ns;
      if (index + 1 < count)
        spi_mosi = bits[46 - index];
      #(SPI_HALF - 20ns);
      spi_sck = 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_transfer(1'b1, address, '0, value);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_transfer(1'b0, address, value, unused);
  endtask

  // STUCK BIT
  // One data output bit of one macro, numbered as in MBIST_FAIL.
  localparam int STUCK_BIT = 37;
  logic stuck_value;

  task automatic force_stuck_bit(int macro);
    case (macro)
      0: force dut.\u_core.u_buffer.gen_bank[0].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      1: force dut.\u_core.u_buffer.gen_bank[1].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      2: force dut.\u_core.u_buffer.gen_bank[2].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      3: force dut.\u_core.u_buffer.gen_bank[3].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      4: force dut.\u_core.u_buffer.gen_bank[4].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      5: force dut.\u_core.u_buffer.gen_bank[5].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      6: force dut.\u_core.u_buffer.gen_bank[6].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      7: force dut.\u_core.u_buffer.gen_bank[7].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      8: force dut.\u_core.u_buffer.gen_bank[8].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      9: force dut.\u_core.u_buffer.gen_bank[9].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      10: force dut.\u_core.u_buffer.gen_bank[10].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      11: force dut.\u_core.u_buffer.gen_bank[11].u_bank.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      12: force dut.\u_core.u_completion.u_ctx_host.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      13: force dut.\u_core.u_dispatch.u_ctx_member.u_macro .A_DOUT[STUCK_BIT] = stuck_value;
      default: $fatal(1, "mbist: no macro %0d", macro);
    endcase
  endtask

  initial begin
    string sdf;
    int fault_macro;
    int fault_value;
    logic [31:0] expected_fail;
    logic [31:0] value;
    longint start_cycle;
    longint run_cycles;
    int polls;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("sdf=%s", sdf))
      $fatal(1, "mbist: no register delay file given (+sdf=FILE)");
    $sdf_annotate(sdf, dut);
    if (!$value$plusargs("fault_macro=%d", fault_macro))
      fault_macro = -1;
    if (!$value$plusargs("fault_value=%d", fault_value))
      fault_value = 1;
    expected_fail = '0;
    if ($test$plusargs("expect_pass")) begin
      $display("mbist: expecting a pass whatever is forced");
    end else if (fault_macro >= 0) begin
      expected_fail[fault_macro] = 1'b1;
    end
    if (fault_macro >= 0) begin
      $display("mbist: data output bit %0d of macro %0d stuck at %0d", STUCK_BIT, fault_macro, fault_value);
      stuck_value = fault_value[0];
      force_stuck_bit(fault_macro);
    end

    // Chip reset, then 200 ns before the first transfer
    #20ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #200ns;

    spi_read(ADDR_ID, value);
    judge(value === 32'h5352_0001, $sformatf("ID reads %h", value));

    // Both ports in reset with their lanes stopped
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, value);
      polls++;
    end while (value[1:0] !== 2'b11 && polls < 100);
    judge(value[1:0] === 2'b11, $sformatf("both lanes stopped after %0d reads of STATUS (%h)", polls, value));
    spi_read(ADDR_CONTROL, value);
    judge(value[1:0] === 2'b11, $sformatf("both port resets set (CONTROL %h)", value));

    // Start, keeping both port resets
    spi_write(ADDR_CONTROL, 32'h0000_0023);
    start_cycle = clk_cycles;
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, value);
      polls++;
      if (polls == 1)
        judge(value[7] === 1'b0 && value[3] === 1'b1, $sformatf("start accepted and busy (STATUS %h)", value));
    end while (value[4] !== 1'b1 && clk_cycles - start_cycle < 2 * MBIST_LIMIT);
    run_cycles = clk_cycles - start_cycle;
    judge(value[4] === 1'b1 && value[3] === 1'b0,
          $sformatf("done seen %0d clk cycles after the start (STATUS %h)", run_cycles, value));
    judge(run_cycles <= MBIST_LIMIT, $sformatf("run within %0d clk cycles", MBIST_LIMIT));

    // Result
    judge(value[5] === (expected_fail == '0),
          $sformatf("STATUS pass bit %b, expected %b", value[5], expected_fail == '0));
    spi_read(ADDR_MBIST_FAIL, value);
    judge(value === expected_fail, $sformatf("MBIST_FAIL %h, expected %h", value, expected_fail));

    $display("mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("mbist: the result differs from the expected one");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "mbist: no result after 1 ms");
  end

endmodule
