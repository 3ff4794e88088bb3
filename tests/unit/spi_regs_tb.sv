// Unit testbench of spi_regs with an SPI master, port status and buffer models.
`timescale 1ns/1ps
module spi_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_clk;
  logic clk_rst_n;

  always #4.3475 clk = !clk;

  reset_sync u_clk_rst (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(clk_rst_n));
  clock_mux u_spi_clk_mux (.clk0(spi_sck), .clk1(clk), .select(1'b0), .clk_out(spi_clk));

  // DUT SIGNALS
  logic        host_reset;
  logic        drive_reset;
  logic        datapath_reset;
  logic        drive_enable;
  logic        host_fw_data;
  logic [2:0]  cfg_member_count;
  logic [4:0]  cfg_failed_members;
  logic [15:0] cfg_timeout;
  logic        mbist_start;
  logic        member_abort_valid;
  logic [2:0]  member_abort_member;
  logic [3:0]  member_abort_tag;
  logic        member_reset_done_valid;
  logic [4:0]  member_reset_done_mask;
  logic [4:0]  hw_failed_set = '0;
  logic [4:0]  member_error_set = '0;
  logic [4:0]  member_timeout_set = '0;
  logic        host_fw_tx_go;
  logic [2:0]  host_fw_tx_ndw;
  logic        host_fw_tx_with_data;
  logic        host_mbox_release;
  logic        host_mbox_overflow_clear;
  logic        drive_fw_tx_go;
  logic [2:0]  drive_fw_tx_ndw;
  logic        drive_fw_tx_with_data;
  logic        drive_mbox_release;
  logic        drive_mbox_overflow_clear;
  logic        host_lanes_stopped = 1'b0;
  logic        drive_lanes_stopped = 1'b0;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic [13:0] mbist_fail = '0;
  logic        buf_req_valid;
  logic        buf_req_write;
  logic [6:0]  buf_req_slot;
  logic [5:0]  buf_req_word;
  logic [63:0] buf_req_wdata;
  logic        buf_req_grant;
  logic        buf_rsp_valid;
  logic [63:0] buf_rsp_rdata;

  spi_regs dut (
    .clk(clk), .clk_rst_n(clk_rst_n), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .spi_clk(spi_clk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_reset(host_reset), .drive_reset(drive_reset), .datapath_reset(datapath_reset),
    .drive_enable(drive_enable), .host_fw_data(host_fw_data),
    .cfg_member_count(cfg_member_count), .cfg_failed_members(cfg_failed_members), .cfg_timeout(cfg_timeout),
    .mbist_start(mbist_start),
    .member_abort_valid(member_abort_valid), .member_abort_member(member_abort_member), .member_abort_tag(member_abort_tag),
    .member_reset_done_valid(member_reset_done_valid), .member_reset_done_mask(member_reset_done_mask),
    .hw_failed_set(hw_failed_set), .member_error_set(member_error_set), .member_timeout_set(member_timeout_set),
    .host_fw_tx_go(host_fw_tx_go), .host_fw_tx_ndw(host_fw_tx_ndw), .host_fw_tx_with_data(host_fw_tx_with_data),
    .host_mbox_release(host_mbox_release), .host_mbox_overflow_clear(host_mbox_overflow_clear),
    .host_lanes_stopped(host_lanes_stopped), .host_mbox_full(1'b1), .host_mbox_overflow(1'b0), .host_mbox_ndw(3'd5),
    .host_fw_tx_busy(1'b0), .host_fw_tx_done(1'b1), .host_fw_tx_good(1'b1),
    .drive_fw_tx_go(drive_fw_tx_go), .drive_fw_tx_ndw(drive_fw_tx_ndw), .drive_fw_tx_with_data(drive_fw_tx_with_data),
    .drive_mbox_release(drive_mbox_release), .drive_mbox_overflow_clear(drive_mbox_overflow_clear),
    .drive_lanes_stopped(drive_lanes_stopped), .drive_mbox_full(1'b0), .drive_mbox_overflow(1'b1), .drive_mbox_ndw(3'd2),
    .drive_fw_tx_busy(1'b1), .drive_fw_tx_done(1'b0), .drive_fw_tx_good(1'b0),
    .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .queue_lock_entries(8'd7), .queue_free_slots(8'd80), .queue_member_commands(7'd12), .host_sactive(32'h8000_0101),
    .buf_req_valid(buf_req_valid), .buf_req_write(buf_req_write), .buf_req_slot(buf_req_slot), .buf_req_word(buf_req_word),
    .buf_req_wdata(buf_req_wdata), .buf_req_grant(buf_req_grant), .buf_rsp_valid(buf_rsp_valid), .buf_rsp_rdata(buf_rsp_rdata)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // PORT MODEL
  // Lanes report stopped some time after their reset is set, as the ports do.
  always @(posedge clk) begin
    host_lanes_stopped <= host_reset;
    drive_lanes_stopped <= drive_reset;
  end

  // MBIST MODEL
  always @(posedge clk) begin
    if (mbist_start) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      fork
        begin
          repeat (4000) @(posedge clk);
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
        end
      join_none
    end
  end

  // BUFFER MODEL
  logic [63:0] memory [96][64];
  logic        grant_lucky;
  logic [3:0]  read_pipe_valid = '0;
  logic [63:0] read_pipe_data [4];

  always @(posedge clk) begin
    grant_lucky <= ($urandom % 100) < 50;
  end

  assign buf_req_grant = buf_req_valid && grant_lucky && !datapath_reset && !mbist_busy;

  always @(posedge clk) begin
    if (buf_req_grant && buf_req_write) begin
      memory[buf_req_slot][buf_req_word] <= buf_req_wdata;
    end
    read_pipe_valid <= {read_pipe_valid[2:0], buf_req_grant && !buf_req_write};
    read_pipe_data[0] <= memory[buf_req_slot][buf_req_word];
    for (int i = 1; i < 4; i++) begin
      read_pipe_data[i] <= read_pipe_data[i-1];
    end
  end

  assign buf_rsp_valid = read_pipe_valid[3];
  assign buf_rsp_rdata = read_pipe_data[3];

  // PULSE COUNTERS
  int release_pulses = 0;
  int go_pulses = 0;
  int abort_pulses = 0;
  int reset_done_pulses = 0;
  int mbist_pulses = 0;

  always @(posedge clk) begin
    release_pulses <= release_pulses + int'(host_mbox_release) + int'(drive_mbox_release);
    go_pulses <= go_pulses + int'(host_fw_tx_go) + int'(drive_fw_tx_go);
    abort_pulses <= abort_pulses + int'(member_abort_valid);
    reset_done_pulses <= reset_done_pulses + int'(member_reset_done_valid);
    mbist_pulses <= mbist_pulses + int'(mbist_start);
  end

  // COMMANDS SEEN BY THE CORE SIDE
  // A read makes two requests (the data and, at its full length, the side
  // effects) and a write one; anything more is a spurious toggle.
  int commands_expected = 0;
  int commands_seen = 0;

  always @(posedge clk) begin
    if (dut.command_valid) begin
      commands_seen++;
    end
  end

  // SPI MASTER, mode 0 at 10 MHz
  task automatic transfer(input logic read, input logic [6:0] address, input logic [31:0] data,
                          input int bits, output logic [31:0] result);
    logic [39:0] out;
    logic        early;
    out = {read, address, read ? 32'd0 : data};
    early = 1'b0;
    result = '0;
    // The master changes its outputs 40 ns after each rising edge, inside the
    // specified 45 ns, and samples spi_miso on the rising edge itself.
    spi_cs_n = 1'b0;
    spi_mosi = out[39];
    #60;
    for (int i = 0; i < bits; i++) begin
      spi_sck = 1'b1;
      if (i >= 16) begin
        result = {result[30:0], spi_miso};
        // Each read bit must be on the pin 45 ns after the edge that
        // launched it and stay until this edge
        if (read && spi_miso !== early) begin
          fail($sformatf("read bit %0d changed after 45 ns", i));
        end
      end else if (read && spi_miso !== 1'b0) begin
        fail($sformatf("miso %b during command or turnaround bit %0d", spi_miso, i));
      end
      #40;
      if (i == bits - 1) begin
        spi_cs_n = 1'b1;
      end else begin
        spi_mosi = (i + 1 < 40) ? out[38 - i] : 1'b0;
      end
      #5;
      early = spi_miso;
      #5;
      spi_sck = 1'b0;
      #50;
    end
    if (read) begin
      commands_expected += int'(bits >= 8) + int'(bits >= 48);
    end else begin
      commands_expected += int'(bits >= 40);
    end
    #100;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b0, address, data, 40, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    transfer(1'b1, address, 32'd0, 48, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  initial begin : main
    logic [31:0] data;
    logic [31:0] low;
    int          seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int s = 0; s < 96; s++) begin
      for (int w = 0; w < 64; w++) begin
        memory[s][w] = {$urandom, $urandom};
      end
    end

    // First transfer after reset, 200 ns after rst_n rises
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;
    if ($isunknown({spi_miso, host_reset, drive_reset, datapath_reset, drive_enable, host_fw_data, mbist_start,
                    member_abort_valid, member_reset_done_valid, host_fw_tx_go, drive_fw_tx_go, host_mbox_release,
                    drive_mbox_release, buf_req_valid, cfg_member_count})) begin
      fail("control output unknown after reset");
    end
    expect_register(7'h00, '1, 32'h5352_0001);
    expect_register(7'h01, '1, 32'h0000_0003);
    expect_register(7'h03, '1, 32'h0000_0003);
    if (!host_reset || !drive_reset || drive_enable) begin
      fail("reset state of the port resets");
    end

    // Status registers
    expect_register(7'h08, '1, 32'h0000_0051);
    expect_register(7'h0A, '1, 32'h0000_0022);
    expect_register(7'h09, '1, 32'h0006_0000);
    expect_register(7'h0B, '1, 32'h0001_0000);
    expect_register(7'h0E, '1, 32'h000C_5007);
    expect_register(7'h0F, '1, 32'h8000_0101);
    expect_register(7'h10, '1, 32'h0000_0000);

    // CONFIG
    write_register(7'h03, 32'h1234_0405);
    expect_register(7'h03, '1, 32'h1234_0405);
    write_register(7'h03, 32'h1234_0007);
    expect_register(7'h03, '1, 32'h1234_0005);
    @(posedge clk);
    #1;
    hw_failed_set = 5'b00010;
    @(posedge clk);
    #1;
    hw_failed_set = '0;
    expect_register(7'h03, '1, 32'h1234_0205);
    if (cfg_member_count != 3'd5 || cfg_timeout != 16'h1234 || cfg_failed_members != 5'b00010) begin
      fail("CONFIG outputs");
    end

    // Ports released, drive enabled
    write_register(7'h01, 32'h0000_0000);
    write_register(7'h01, 32'h0000_0018);
    expect_register(7'h01, '1, 32'h0000_0018);
    if (host_reset || drive_reset || !drive_enable || !host_fw_data) begin
      fail("CONTROL outputs after release");
    end

    // Datapath reset refused while the ports run
    write_register(7'h01, 32'h0000_001C);
    expect_register(7'h02, 32'h0000_0084, 32'h0000_0080);
    expect_register(7'h01, '1, 32'h0000_0018);

    // Drive reset clears drive_enable
    write_register(7'h01, 32'h0000_0003);
    expect_register(7'h01, '1, 32'h0000_0003);
    expect_register(7'h02, 32'h0000_0083, 32'h0000_0003);

    // Both special bits in one write are refused
    write_register(7'h01, 32'h0000_0027);
    expect_register(7'h02, 32'h0000_0084, 32'h0000_0080);
    if (mbist_pulses != 0) begin
      fail("MBIST started by a refused write");
    end

    // Datapath reset accepted; port resets held and the window busy
    write_register(7'h01, 32'h0000_0007);
    expect_register(7'h02, 32'h0000_00C4, 32'h0000_0044);
    write_register(7'h01, 32'h0000_0004);
    expect_register(7'h01, '1, 32'h0000_0007);
    write_register(7'h05, 32'h0000_1740);
    write_register(7'h06, 32'h1111_1111);
    write_register(7'h07, 32'h2222_2222);
    expect_register(7'h06, '1, 32'h0000_0000);
    if (memory[93][0] === 64'h2222_2222_1111_1111) begin
      fail("window wrote while busy");
    end
    write_register(7'h01, 32'h0000_0003);
    write_register(7'h01, 32'h0000_0000);
    expect_register(7'h01, '1, 32'h0000_0000);

    // MBIST start needs both port resets
    write_register(7'h01, 32'h0000_0020);
    expect_register(7'h02, 32'h0000_0088, 32'h0000_0080);
    write_register(7'h01, 32'h0000_0003);
    write_register(7'h01, 32'h0000_0023);
    expect_register(7'h02, 32'h0000_00F8, 32'h0000_0048);
    expect_register(7'h01, 32'h0000_0020, 32'h0000_0000);
    write_register(7'h01, 32'h0000_0000);
    expect_register(7'h01, '1, 32'h0000_0003);
    wait (mbist_done);
    expect_register(7'h02, 32'h0000_0038, 32'h0000_0030);
    mbist_fail = 14'h0004;
    expect_register(7'h02, 32'h0000_0038, 32'h0000_0010);
    expect_register(7'h04, '1, 32'h0000_0004);
    if (mbist_pulses != 1) begin
      fail($sformatf("%0d MBIST starts", mbist_pulses));
    end

    // Window: write two words, read them back with the auto-advance
    write_register(7'h05, 32'h0000_1740);   // slot 93 word 0
    write_register(7'h06, 32'hAAAA_0001);
    write_register(7'h07, 32'hBBBB_0002);
    write_register(7'h06, 32'hCCCC_0003);
    write_register(7'h07, 32'hDDDD_0004);
    expect_register(7'h05, '1, 32'h0000_1742);
    if (memory[93][0] !== 64'hBBBB_0002_AAAA_0001 || memory[93][1] !== 64'hDDDD_0004_CCCC_0003) begin
      fail("window writes");
    end
    write_register(7'h05, 32'h0000_1740);
    for (int w = 0; w < 3; w++) begin
      expect_register(7'h02, 32'h0000_0040, 32'h0000_0000);
      read_register(7'h06, low);
      read_register(7'h07, data);
      if ({data, low} !== memory[93][w]) begin
        fail($sformatf("window word %0d reads %h expected %h", w, {data, low}, memory[93][w]));
      end
    end
    expect_register(7'h05, '1, 32'h0000_1743);

    // A read cut short has no effect: WIN_DATA_HI does not advance
    transfer(1'b1, 7'h07, 32'd0, 30, data);
    expect_register(7'h05, '1, 32'h0000_1743);
    // A write cut short has no effect
    transfer(1'b0, 7'h03, 32'h0000_0004, 39, data);
    expect_register(7'h03, 32'h0000_0007, 32'h0000_0005);

    // MEMBER_EVENTS: set by hardware pulses, cleared by writing 1
    @(posedge clk);
    #1;
    member_error_set = 5'b00101;
    member_timeout_set = 5'b10000;
    @(posedge clk);
    #1;
    member_error_set = '0;
    member_timeout_set = '0;
    expect_register(7'h10, '1, 32'h0000_1005);
    write_register(7'h10, 32'h0000_0004);
    expect_register(7'h10, '1, 32'h0000_1001);
    write_register(7'h10, 32'h0000_1001);
    expect_register(7'h10, '1, 32'h0000_0000);

    // Mailbox and member pulses
    write_register(7'h08, 32'h0000_0003);
    write_register(7'h0A, 32'h0000_0001);
    write_register(7'h09, 32'h0000_010D);
    if (host_fw_tx_ndw != 3'd5 || !host_fw_tx_with_data) begin
      fail("HOST_TX fields");
    end
    write_register(7'h0B, 32'h0000_0005);
    write_register(7'h0C, 32'h0000_0147);
    if (member_abort_member != 3'd4 || member_abort_tag != 4'd7) begin
      fail("MEMBER_ABORT fields");
    end
    write_register(7'h0C, 32'h0000_0047);
    write_register(7'h0D, 32'h0000_0011);
    if (member_reset_done_mask != 5'h11) begin
      fail("MEMBER_RESET_DONE mask");
    end
    if (release_pulses != 2 || go_pulses != 1 || abort_pulses != 1 || reset_done_pulses != 1) begin
      fail($sformatf("pulses: release %0d go %0d abort %0d reset done %0d", release_pulses, go_pulses, abort_pulses, reset_done_pulses));
    end

    // Reset in the middle of a transfer, then the first transfer after it
    fork
      transfer(1'b0, 7'h03, 32'h0000_0004, 40, data);
      begin
        #1500;
        rst_n = 1'b0;
      end
    join
    commands_expected--;   // the write ended under reset
    #300;
    rst_n = 1'b1;
    #200;
    expect_register(7'h00, '1, 32'h5352_0001);
    expect_register(7'h03, '1, 32'h0000_0003);

    if (commands_seen != commands_expected) begin
      fail($sformatf("%0d commands reached the core side, %0d expected", commands_seen, commands_expected));
    end
    $display("commands %0d, errors %0d", commands_seen, errors);
    if (errors == 0) begin
      $display("PASS spi_regs_tb");
    end else begin
      $error("FAIL spi_regs_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $error("FAIL spi_regs_tb, watchdog");
    $finish;
  end

endmodule
