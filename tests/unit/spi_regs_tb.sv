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
  int passed = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic check(input bit good, input string text);
    if (good) begin
      passed++;
    end else begin
      fail(text);
    end
  endtask

  // A check made every cycle reports only the first cycle of each failing
  // stretch, and counts every cycle.
  task automatic check_cycle(input bit good, inout bit failing, input string text);
    if (good) begin
      passed++;
    end else if (failing) begin
      errors++;
    end else begin
      fail(text);
    end
    failing = !good;
  endtask

  // PORT MODEL
  // Lanes report stopped some time after their reset is set, as the ports do.
  // A bench case can keep a port's lanes reported running under its reset.
  logic host_lanes_running = 1'b0;
  logic drive_lanes_running = 1'b0;

  always @(posedge clk) begin
    host_lanes_stopped <= host_reset && !host_lanes_running;
    drive_lanes_stopped <= drive_reset && !drive_lanes_running;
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

  // CONFIG MODEL
  // CONFIG and STATUS.refused are predicted for every clk cycle from the
  // command that the register file takes and the port state beside it.
  logic [2:0]  model_count = 3'd3;
  logic [4:0]  model_failed = '0;
  logic [15:0] model_timeout = '0;
  logic        model_refused = 1'b0;
  logic        datapath_reset_last = 1'b0;
  int          cycle = 0;
  int          config_cycle = -2;
  int          config_last_reset_cycle = 0;
  int          config_first_cycle_after = 0;
  int          config_with_chip_failure = 0;
  bit          config_failing = 1'b0;

  always @(posedge clk or negedge clk_rst_n) begin
    logic [31:0] data;
    logic        config_write;
    logic        idle;
    logic        refuse;
    if (!clk_rst_n) begin
      model_count <= 3'd3;
      model_failed <= '0;
      model_timeout <= '0;
      model_refused <= 1'b0;
      datapath_reset_last <= 1'b0;
    end else begin
      check_cycle(cfg_member_count === model_count && cfg_failed_members === model_failed
                  && cfg_timeout === model_timeout, config_failing,
                  $sformatf("cycle %0d: CONFIG outputs count %0d failed %b timeout %h, expected %0d %b %h", cycle,
                            cfg_member_count, cfg_failed_members, cfg_timeout, model_count, model_failed, model_timeout));
      if (model_refused) begin
        check(dut.refused === 1'b1, $sformatf("cycle %0d: STATUS.refused clear after a refused CONFIG write", cycle));
      end

      data = dut.command_data;
      config_write = dut.command_valid && dut.command_kind == 2'd2 && dut.command_address == 7'h03;
      idle = datapath_reset && host_reset && drive_reset && host_lanes_stopped && drive_lanes_stopped;
      refuse = data[2:0] < 3'd3 || data[2:0] > 3'd5 || (data[2:0] != model_count && !idle);
      model_failed <= model_failed | hw_failed_set;
      model_refused <= config_write && refuse;
      if (config_write && !refuse) begin
        model_count <= data[2:0];
        model_failed <= (idle ? data[12:8] : model_failed | data[12:8]) | hw_failed_set;
        model_timeout <= data[31:16];
      end

      // Where the bench placed its CONFIG writes
      if (config_write) begin
        config_cycle = cycle;
        config_first_cycle_after += int'(!datapath_reset && datapath_reset_last);
        config_with_chip_failure += int'(hw_failed_set != '0);
      end
      if (dut.command_valid && dut.command_kind == 2'd2 && dut.command_address == 7'h01 && datapath_reset && !data[2]) begin
        config_last_reset_cycle += int'(config_cycle == cycle - 1);
      end
      datapath_reset_last <= datapath_reset;
    end
    cycle++;
  end

  // PORT RESETS HELD
  // From the cycle after a CONTROL write starts the datapath reset or MBIST
  // until either ends, both port resets stay set.
  bit ports_failing = 1'b0;

  always @(posedge clk) begin
    if (clk_rst_n && (datapath_reset || mbist_start || mbist_busy)) begin
      check_cycle(host_reset && drive_reset, ports_failing,
                  $sformatf("cycle %0d: port reset clear under the datapath reset or MBIST", cycle));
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
        if (read) begin
          check(spi_miso === early, $sformatf("read bit %0d changed after 45 ns", i));
        end
      end else if (read) begin
        check(spi_miso === 1'b0, $sformatf("miso %b during command or turnaround bit %0d", spi_miso, i));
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

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string label = "");
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%sregister %02h reads %h, expected %h under mask %h", label == "" ? "" : {label, ": "},
                    address, data, value, mask));
  endtask

  // WRITES IN ADJACENT CYCLES
  // SPI transfers lie microseconds apart, so two writes in adjacent clk
  // cycles are driven into the request side of the handshake instead. Each
  // word follows its toggle by two cycles, the delay of the synchronizer, and
  // the two toggles leave the handshake where the SPI side holds it.
  logic        inject_toggle;
  logic [6:0]  inject_address;
  logic [31:0] inject_data;

  task automatic write_adjacent(input logic [6:0] first_address, input logic [31:0] first_data,
                                input logic [6:0] second_address, input logic [31:0] second_data);
    @(posedge clk);
    #1;
    inject_toggle = !dut.request_toggle;
    inject_address = first_address;
    inject_data = first_data;
    force dut.request_kind = 2'd2;
    force dut.request_address = inject_address;
    force dut.request_data = inject_data;
    force dut.request_toggle = inject_toggle;
    @(posedge clk);
    #1;
    inject_toggle = !inject_toggle;
    repeat (2) @(posedge clk);
    #1;
    inject_address = second_address;
    inject_data = second_data;
    repeat (2) @(posedge clk);
    #1;
    release dut.request_kind;
    release dut.request_address;
    release dut.request_data;
    release dut.request_toggle;
    commands_expected += 2;
    repeat (4) @(posedge clk);
  endtask

  // A CONFIG write with failed bits set by the chip in the cycle that the
  // register file takes the write.
  task automatic write_config_with_chip_failure(input logic [31:0] data, input logic [4:0] failed);
    fork
      write_register(7'h03, data);
      begin
        do begin
          @(posedge clk);
          #1;
        end while (!(dut.command_valid && dut.command_kind == 2'd2 && dut.command_address == 7'h03));
        hw_failed_set = failed;
        @(posedge clk);
        #1;
        hw_failed_set = '0;
      end
    join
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
    check(!$isunknown({spi_miso, host_reset, drive_reset, datapath_reset, drive_enable, host_fw_data, mbist_start,
                       member_abort_valid, member_reset_done_valid, host_fw_tx_go, drive_fw_tx_go, host_mbox_release,
                       drive_mbox_release, buf_req_valid, cfg_member_count}), "control output unknown after reset");
    expect_register(7'h00, '1, 32'h5352_0001);
    expect_register(7'h01, '1, 32'h0000_0003);
    expect_register(7'h03, '1, 32'h0000_0003);
    check(host_reset && drive_reset && !drive_enable, "reset state of the port resets");

    // Status registers
    expect_register(7'h08, '1, 32'h0000_0051);
    expect_register(7'h0A, '1, 32'h0000_0022);
    expect_register(7'h09, '1, 32'h0006_0000);
    expect_register(7'h0B, '1, 32'h0001_0000);
    expect_register(7'h0E, '1, 32'h000C_5007);
    expect_register(7'h0F, '1, 32'h8000_0101);
    expect_register(7'h10, '1, 32'h0000_0000);

    // CONFIG OUTSIDE THE DATAPATH RESET
    // Ports stopped, no datapath reset: a new count is refused as a whole, a
    // write that keeps the count is served and only adds failed bits.
    write_register(7'h03, 32'h1234_0405);
    expect_register(7'h03, '1, 32'h0000_0003, "new count without the datapath reset");
    expect_register(7'h02, 32'h0000_0087, 32'h0000_0083, "STATUS after a refused count");
    write_register(7'h03, 32'h1234_0203);
    expect_register(7'h03, '1, 32'h1234_0203, "write keeping the count");
    expect_register(7'h02, 32'h0000_0080, 32'h0000_0080, "refused kept by a served CONFIG write");
    write_register(7'h03, 32'h1234_0803);
    write_register(7'h03, 32'h1234_0003);
    expect_register(7'h03, '1, 32'h1234_0A03, "failed bits only added outside the datapath reset");
    write_config_with_chip_failure(32'h1234_0003, 5'b10000);
    expect_register(7'h03, '1, 32'h1234_1A03, "chip's failed bit in the cycle of a CONFIG write, ports stopped");

    // CONFIG INSIDE THE DATAPATH RESET
    // The write that starts the datapath reset leaves its port bits clear.
    write_register(7'h01, 32'h0000_0004);
    expect_register(7'h01, '1, 32'h0000_0007, "CONTROL write starting the datapath reset");
    expect_register(7'h02, 32'h0000_00C7, 32'h0000_0047, "STATUS in the datapath reset");
    for (int count = 0; count < 8; count++) begin
      if (count >= 3 && count <= 5) begin
        continue;
      end
      write_register(7'h03, {16'h5678, 3'd0, 5'b00001, 5'd0, 3'(count)});
      expect_register(7'h02, 32'h0000_0080, 32'h0000_0080, $sformatf("STATUS.refused after count %0d", count));
      expect_register(7'h03, '1, 32'h1234_1A03, $sformatf("CONFIG after count %0d", count));
      write_register(7'h01, 32'h0000_0007);
    end

    // A port whose lanes still run makes STATUS[2:0] other than 111b
    host_lanes_running = 1'b1;
    write_register(7'h03, 32'h5678_0104);
    expect_register(7'h03, '1, 32'h1234_1A03, "new count with the host lanes running");
    host_lanes_running = 1'b0;
    drive_lanes_running = 1'b1;
    write_register(7'h03, 32'h5678_0104);
    expect_register(7'h03, '1, 32'h1234_1A03, "new count with the drive lanes running");
    drive_lanes_running = 1'b0;
    write_register(7'h01, 32'h0000_0007);

    write_register(7'h03, 32'h5678_0104);
    expect_register(7'h03, '1, 32'h5678_0104, "new count and failed bits inside the datapath reset");
    expect_register(7'h02, 32'h0000_0087, 32'h0000_0007, "STATUS after a count inside the datapath reset");
    write_config_with_chip_failure(32'h5678_0004, 5'b01000);
    expect_register(7'h03, '1, 32'h5678_0804, "chip's failed bit in the cycle of a CONFIG write inside the datapath reset");
    check(config_with_chip_failure == 2, $sformatf("%0d CONFIG writes met a chip failure in their cycle, 2 placed",
                                                   config_with_chip_failure));

    // END OF THE DATAPATH RESET, CYCLE BY CYCLE
    // A count written in the reset's last cycle is taken, one written in the
    // first cycle after it is refused.
    write_adjacent(7'h03, 32'h5678_0005, 7'h01, 32'h0000_0003);
    check(config_last_reset_cycle == 1, "CONFIG write not placed in the last cycle of the datapath reset");
    expect_register(7'h03, '1, 32'h5678_0005, "count in the last cycle of the datapath reset");
    expect_register(7'h02, 32'h0000_0087, 32'h0000_0003, "STATUS after the datapath reset");
    write_register(7'h01, 32'h0000_0007);
    write_adjacent(7'h01, 32'h0000_0003, 7'h03, 32'h5678_0003);
    check(config_first_cycle_after == 1, "CONFIG write not placed in the first cycle after the datapath reset");
    expect_register(7'h03, '1, 32'h5678_0005, "count in the first cycle after the datapath reset");
    expect_register(7'h02, 32'h0000_0087, 32'h0000_0083, "STATUS after a count in the first cycle after the reset");

    // Ports released, drive enabled
    write_register(7'h01, 32'h0000_0000);
    write_register(7'h01, 32'h0000_0018);
    expect_register(7'h01, '1, 32'h0000_0018);
    check(!host_reset && !drive_reset && drive_enable && host_fw_data, "CONTROL outputs after release");

    // CONFIG WHILE THE DATAPATH RUNS
    // The chip fails member 1, then firmware writes back a value read before
    // that with a new timeout, while the chip fails member 2 in the same cycle.
    @(posedge clk);
    #1;
    hw_failed_set = 5'b00010;
    @(posedge clk);
    #1;
    hw_failed_set = '0;
    expect_register(7'h03, '1, 32'h5678_0205, "failed bit set by the chip");
    write_config_with_chip_failure(32'h9ABC_0005, 5'b00100);
    expect_register(7'h03, '1, 32'h9ABC_0605, "chip's failed bits across a CONFIG write while running");
    write_register(7'h03, 32'h9ABC_0003);
    expect_register(7'h03, '1, 32'h9ABC_0605, "new count while running");
    check(config_with_chip_failure == 3, "CONFIG write not placed in the cycle of the chip's failure");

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
    check(mbist_pulses == 0, "MBIST started by a refused write");

    // Datapath reset accepted; port resets held and the window busy
    write_register(7'h01, 32'h0000_0007);
    expect_register(7'h02, 32'h0000_00C4, 32'h0000_0044);
    write_register(7'h01, 32'h0000_0004);
    expect_register(7'h01, '1, 32'h0000_0007);
    write_register(7'h05, 32'h0000_1740);
    write_register(7'h06, 32'h1111_1111);
    write_register(7'h07, 32'h2222_2222);
    expect_register(7'h06, '1, 32'h0000_0000);
    check(memory[93][0] !== 64'h2222_2222_1111_1111, "window wrote while busy");
    write_register(7'h01, 32'h0000_0003);
    write_register(7'h01, 32'h0000_0000);
    expect_register(7'h01, '1, 32'h0000_0000);

    // MBIST start needs both port resets
    write_register(7'h01, 32'h0000_0020);
    expect_register(7'h02, 32'h0000_0088, 32'h0000_0080);
    write_register(7'h01, 32'h0000_0003);
    write_register(7'h01, 32'h0000_0020);
    expect_register(7'h02, 32'h0000_00F8, 32'h0000_0048);
    expect_register(7'h01, '1, 32'h0000_0003, "CONTROL write starting MBIST");
    write_register(7'h01, 32'h0000_0000);
    expect_register(7'h01, '1, 32'h0000_0003);
    wait (mbist_done);
    expect_register(7'h02, 32'h0000_0038, 32'h0000_0030);
    mbist_fail = 14'h0004;
    expect_register(7'h02, 32'h0000_0038, 32'h0000_0010);
    expect_register(7'h04, '1, 32'h0000_0004);
    check(mbist_pulses == 1, $sformatf("%0d MBIST starts", mbist_pulses));

    // Window: write two words, read them back with the auto-advance
    write_register(7'h05, 32'h0000_1740);   // slot 93 word 0
    write_register(7'h06, 32'hAAAA_0001);
    write_register(7'h07, 32'hBBBB_0002);
    write_register(7'h06, 32'hCCCC_0003);
    write_register(7'h07, 32'hDDDD_0004);
    expect_register(7'h05, '1, 32'h0000_1742);
    check(memory[93][0] === 64'hBBBB_0002_AAAA_0001 && memory[93][1] === 64'hDDDD_0004_CCCC_0003, "window writes");
    write_register(7'h05, 32'h0000_1740);
    for (int w = 0; w < 3; w++) begin
      expect_register(7'h02, 32'h0000_0040, 32'h0000_0000);
      read_register(7'h06, low);
      read_register(7'h07, data);
      check({data, low} === memory[93][w], $sformatf("window word %0d reads %h expected %h", w, {data, low}, memory[93][w]));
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
    check(host_fw_tx_ndw == 3'd5 && host_fw_tx_with_data, "HOST_TX fields");
    write_register(7'h0B, 32'h0000_0005);
    write_register(7'h0C, 32'h0000_0147);
    check(member_abort_member == 3'd4 && member_abort_tag == 4'd7, "MEMBER_ABORT fields");
    write_register(7'h0C, 32'h0000_0047);
    write_register(7'h0D, 32'h0000_0011);
    check(member_reset_done_mask == 5'h11, "MEMBER_RESET_DONE mask");
    check(release_pulses == 2 && go_pulses == 1 && abort_pulses == 1 && reset_done_pulses == 1,
          $sformatf("pulses: release %0d go %0d abort %0d reset done %0d", release_pulses, go_pulses, abort_pulses,
                    reset_done_pulses));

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

    check(commands_seen == commands_expected, $sformatf("%0d commands reached the core side, %0d expected", commands_seen, commands_expected));
    $display("commands %0d, errors %0d", commands_seen, errors);
    $display("spi_regs_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

  initial begin : watchdog
    #2ms;
    $display("spi_regs_tb: %0d passed, %0d failed", passed, errors + 1);
    $error("watchdog");
    $finish;
  end

endmodule
