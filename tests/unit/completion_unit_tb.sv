// Unit bench of the completion unit with models of the host port, mapper and dispatcher.
`timescale 1ns/1ps
module completion_unit_tb;
  import starling_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             host_reset = 1'b0;
  logic             host_rx_msg_valid;
  logic             host_rx_msg_ready;
  logic [1:0]       host_rx_msg_kind;
  logic [6:0][31:0] host_rx_msg_dw;
  logic [2:0]       host_rx_msg_ndw;
  logic             host_rx_msg_good;
  logic [4:0]       host_rx_msg_sectors;
  logic             host_tx_req_valid;
  logic             host_tx_req_ready;
  logic [6:0][31:0] host_tx_req_dw;
  logic [2:0]       host_tx_req_ndw;
  logic [4:0]       host_tx_req_sectors;
  logic             host_tx_done_valid;
  logic             host_tx_done_good;
  logic             data_msg_valid;
  logic             data_msg_end;
  logic             data_msg_good;
  logic [4:0]       data_msg_sectors;
  logic             phase_valid;
  logic             phase_ready;
  logic [6:0][31:0] phase_dw;
  logic [2:0]       phase_ndw;
  logic [4:0]       phase_sectors;
  logic             phase_hold;
  logic             phase_done_valid;
  logic             phase_done_good;
  logic             cmd_valid;
  logic             cmd_ready;
  logic [5:0]       cmd_tag;
  logic [47:0]      cmd_lba;
  logic [8:0]       cmd_count;
  logic             cmd_write;
  logic             row_insert_valid;
  logic [5:0]       row_insert_tag;
  logic             row_insert_last;
  logic             row_end_valid;
  logic [5:0]       row_end_tag;
  logic             row_end_err;
  logic [31:0]      host_sactive;
  logic [31:0]      host_tag_gen;
  logic             ctx_bist_fail;

  int passed = 0;
  int failed = 0;

  always #4.3475 clk = ~clk;

  completion_unit dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_rst_n       (rst_n),
    .scan_en          (1'b0),
    .ctx_bist_en      (1'b0),
    .ctx_bist_write   (1'b0),
    .ctx_bist_compare (1'b0),
    .ctx_bist_addr    (6'd0),
    .ctx_bist_pattern (2'd0),
    .ctx_bist_clear   (1'b0),
    .*
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // BENCH VIEW OF EACH TAG
  typedef enum int {FREE, RUNNING, DONE_GOOD, DONE_ERROR} tag_state_t;

  tag_state_t tag_state [32];
  int         rows_left [32];
  bit         row_error [32];
  int         duplicates [32];
  int         commands_sent = 0;
  int         replies_seen = 0;
  int         command_index [32];   // arrival number of the tag's current command
  int         reported = 0;
  int         expected_reports = 0;

  typedef struct {
    logic [4:0]  tag;
    logic [47:0] lba;
    logic [8:0]  count;
    logic        write;
  } command_t;

  command_t mapper_expect [$];

  // HOST COMMANDS
  // With five members and 32-bit rows the last host sector is 2^37 - 1.
  function automatic bit beyond_last_row(input logic [47:0] lba, input int count);
    return (longint'(lba) + longint'(count) - 1) >= (longint'(1) << 37);
  endfunction

  task automatic send_fis(input logic [6:0][31:0] dw, input logic [2:0] ndw, input logic [1:0] kind,
                          input logic good, input logic [4:0] sectors);
    @(negedge clk);
    host_rx_msg_valid = 1'b1;
    host_rx_msg_kind = kind;
    host_rx_msg_dw = dw;
    host_rx_msg_ndw = ndw;
    host_rx_msg_good = good;
    host_rx_msg_sectors = sectors;
    @(posedge clk);
    while (!host_rx_msg_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    host_rx_msg_valid = 1'b0;
  endtask

  task automatic send_command(input int tag, input int count, input logic write, input logic [47:0] lba);
    logic [6:0][31:0] dw;
    dw = '0;
    dw[0] = {count[7:0], (write ? CMD_WRITE_FPDMA : CMD_READ_FPDMA), 8'h80, FIS_REG_H2D};
    dw[1] = {8'h40, lba[23:0]};
    dw[2] = {count[15:8], lba[47:24]};
    dw[3] = {24'd0, 5'(tag), 3'd0};
    if (tag_state[tag] != FREE) begin
      duplicates[tag]++;
      expected_reports++;
    end else if (count == 0 || count > 256 || beyond_last_row(lba, count)) begin
      tag_state[tag] = DONE_ERROR;
      expected_reports++;
    end else begin
      tag_state[tag] = RUNNING;
      rows_left[tag] = -1;
      row_error[tag] = 1'b0;
      mapper_expect.push_back('{5'(tag), lba, 9'(count), write});
      expected_reports++;
    end
    command_index[tag] = commands_sent;
    commands_sent++;
    send_fis(dw, 3'd5, MSG_FIS, 1'b1, 5'd0);
  endtask

  // MAPPER AND DISPATCHER MODEL
  typedef struct {
    int         due;
    logic [5:0] tag;
    bit         is_end;
    bit         last;
    bit         err;
  } row_event_t;

  row_event_t row_events [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      command_t want;
      int rows;
      check(mapper_expect.size() != 0, "command to mapper with none expected");
      if (mapper_expect.size() != 0) begin
        want = mapper_expect.pop_front();
        check(cmd_tag[4:0] == want.tag && cmd_lba == want.lba && cmd_count == want.count
              && cmd_write == want.write, $sformatf("command to mapper differs for tag %0d", want.tag));
        check(cmd_tag[5] == host_tag_gen[cmd_tag[4:0]], "generation bit of command");
      end
      rows = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 17) : $urandom_range(1, 5);
      rows_left[cmd_tag[4:0]] = rows;
      for (int r = 0; r < rows; r++) begin
        bit err;
        err = ($urandom_range(0, 19) == 0);
        if (err) begin
          row_error[cmd_tag[4:0]] = 1'b1;
        end
        row_events.push_back('{cycle + 2 + r * 3, cmd_tag, 1'b0, (r == rows - 1), 1'b0});
        row_events.push_back('{cycle + 20 + r * 3 + $urandom_range(0, 400), cmd_tag, 1'b1, 1'b0, err});
      end
    end
  end

  // one insert and one end per cycle at most
  always @(negedge clk) begin
    row_insert_valid = 1'b0;
    row_end_valid = 1'b0;
    for (int i = 0; i < row_events.size(); i++) begin
      if (row_events[i].due <= cycle) begin
        if (!row_events[i].is_end && !row_insert_valid) begin
          row_insert_valid = 1'b1;
          row_insert_tag = row_events[i].tag;
          row_insert_last = row_events[i].last;
          row_events.delete(i);
          i--;
        end else if (row_events[i].is_end && !row_end_valid && row_events[i].due + 3 <= cycle) begin
          row_end_valid = 1'b1;
          row_end_tag = row_events[i].tag;
          row_end_err = row_events[i].err;
          row_events.delete(i);
          i--;
        end
      end
    end
  end

  // row ends seen by the bench's tag view
  always @(posedge clk) begin
    if (row_end_valid && row_end_tag[5] == host_tag_gen[row_end_tag[4:0]]
        && tag_state[row_end_tag[4:0]] == RUNNING) begin
      rows_left[row_end_tag[4:0]]--;
      if (rows_left[row_end_tag[4:0]] == 0) begin
        tag_state[row_end_tag[4:0]] = row_error[row_end_tag[4:0]] ? DONE_ERROR : DONE_GOOD;
      end
    end
  end

  always @(posedge clk) begin
    cmd_ready <= ($urandom_range(0, 2) != 0);
  end

  // DATA PHASE FRAMES
  bit phase_open = 1'b0;

  initial begin
    phase_valid = 1'b0;
    phase_dw = '0;
    phase_ndw = 3'd7;
    phase_sectors = '0;
    phase_hold = 1'b0;
    forever begin
      repeat ($urandom_range(50, 300)) @(negedge clk);
      for (int f = 0; f < 3; f++) begin
        phase_valid = 1'b1;
        phase_dw[0] = {24'd0, (f == 0) ? FIS_DMA_SETUP : FIS_DATA};
        phase_sectors = (f == 0) ? 5'd0 : 5'd8;
        phase_hold = (f != 2);
        @(posedge clk);
        while (!phase_ready) begin
          @(posedge clk);
        end
        @(negedge clk);
        phase_valid = 1'b0;
      end
    end
  end

  // HOST PORT TRANSMIT MODEL
  logic [6:0][31:0] lane_dw;
  bit               lane_busy = 1'b0;
  int               lane_due;

  always @(posedge clk) begin
    host_tx_done_valid <= 1'b0;
    host_tx_req_ready <= !lane_busy && ($urandom_range(0, 3) != 0) && !host_reset
                      && !(host_tx_req_valid && host_tx_req_ready);
    if (host_reset) begin
      lane_busy = 1'b0;
      phase_open = 1'b0;
    end else if (host_tx_req_valid && host_tx_req_ready && !lane_busy) begin
      lane_busy = 1'b1;
      lane_dw = host_tx_req_dw;
      lane_due = cycle + $urandom_range(4, 30);
      if (host_tx_req_dw[0][7:0] == FIS_REG_D2H || host_tx_req_dw[0][7:0] == FIS_SET_DEVICE_BITS) begin
        check(!phase_open, "completion frame inside a read data phase");
      end else begin
        phase_open = (host_tx_req_dw[0][7:0] != FIS_DATA) || (host_tx_req_sectors == 5'd8 && phase_open);
      end
    end else if (lane_busy && cycle >= lane_due) begin
      bit good;
      good = ($urandom_range(0, 9) != 0);
      lane_busy = 1'b0;
      host_tx_done_valid <= 1'b1;
      host_tx_done_good <= good;
      if (good) begin
        delivered(lane_dw);
      end
    end
  end

  // tracks the last Data FIS of a phase from the hold flags
  always @(posedge clk) begin
    if (phase_valid && phase_ready && !phase_hold) begin
      phase_open = 1'b0;
    end
  end

  // DELIVERED FRAMES
  task automatic delivered(input logic [6:0][31:0] dw);
    if (dw[0][7:0] == FIS_REG_D2H) begin
      check(dw[0] == 32'h0040_0034, "Register D2H contents");
      replies_seen++;
    end else if (dw[0][7:0] == FIS_SET_DEVICE_BITS) begin
      if (dw[0][16]) begin
        check(dw[0] == 32'h0441_40A1 && $countones(dw[1]) == 1, "error Set Device Bits contents");
        for (int t = 0; t < 32; t++) begin
          if (dw[1][t]) begin
            check(replies_seen > command_index[t], "Set Device Bits before its Register D2H");
            if (duplicates[t] != 0) begin
              duplicates[t]--;
            end else begin
              check(tag_state[t] == DONE_ERROR, $sformatf("error report for tag %0d not ended in error", t));
              tag_state[t] = FREE;
            end
            reported++;
          end
        end
      end else begin
        check(dw[0] == 32'h0040_40A1 && dw[1] != 0, "good Set Device Bits contents");
        for (int t = 0; t < 32; t++) begin
          if (dw[1][t]) begin
            check(replies_seen > command_index[t], "Set Device Bits before its Register D2H");
            check(tag_state[t] == DONE_GOOD, $sformatf("good report for tag %0d not ended well", t));
            tag_state[t] = FREE;
            reported++;
          end
        end
      end
    end
  endtask

  // DATA FIS EVENTS
  int data_events = 0;

  always @(posedge clk) begin
    if (data_msg_valid) begin
      check(data_msg_end && data_msg_good && data_msg_sectors == 5'd3, "forwarded Data FIS event");
      data_events++;
    end
  end

  // TEST SEQUENCE
  int range_errors = 0;

  task automatic run_commands(input int number);
    for (int i = 0; i < number; i++) begin
      int tag;
      int count;
      int pick;
      logic [47:0] lba;
      pick = $urandom_range(0, 19);
      tag = $urandom_range(0, 31);
      for (int k = 0; k < 32 && tag_state[tag] != FREE; k++) begin
        tag = (tag + 1) % 32;
      end
      if (pick == 0) begin
        for (int k = 0; k < 32; k++) begin
          if (tag_state[k] == RUNNING && rows_left[k] > 1 && duplicates[k] == 0) begin
            tag = k;
          end
        end
      end
      if (tag_state[tag] != FREE && !(pick == 0 && tag_state[tag] == RUNNING && rows_left[tag] > 1 && duplicates[tag] == 0)) begin
        repeat (20) @(negedge clk);
        continue;
      end
      count = $urandom_range(1, 256);
      if (pick == 1) begin
        count = 0;
      end
      if (pick == 2) begin
        count = $urandom_range(257, 65535);
      end
      lba = {11'd0, 5'($urandom()), 32'($urandom())};
      if (pick == 3) begin
        lba = 48'h20_0000_0000 - 48'($urandom_range(1, 300));
      end
      if (pick == 4) begin
        lba = {11'($urandom_range(1, 2047)), 5'($urandom()), 32'($urandom())};
      end
      if (beyond_last_row(lba, count)) begin
        range_errors++;
      end
      send_command(tag, count, 1'($urandom_range(0, 1)), lba);
      if (i % 9 == 0) begin
        send_fis('0, 3'd0, MSG_DATA_END, 1'b1, 5'd3);
      end
      repeat ($urandom_range(0, 30)) @(negedge clk);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((reported != expected_reports || host_sactive != 0) && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    check(reported == expected_reports, $sformatf("reports %0d of %0d", reported, expected_reports));
    for (int t = 0; t < 32; t++) begin
      if (tag_state[t] != FREE || duplicates[t] != 0) begin
        $display("tag %0d state %0d duplicates %0d rows %0d", t, tag_state[t], duplicates[t], rows_left[t]);
      end
    end
    check(host_sactive == 0, "tags left outstanding");
  endtask

  initial begin
    host_rx_msg_valid = 1'b0;
    host_rx_msg_kind = '0;
    host_rx_msg_dw = '0;
    host_rx_msg_ndw = '0;
    host_rx_msg_good = 1'b0;
    host_rx_msg_sectors = '0;
    row_insert_valid = 1'b0;
    row_insert_tag = '0;
    row_insert_last = 1'b0;
    row_end_valid = 1'b0;
    row_end_tag = '0;
    row_end_err = 1'b0;
    for (int t = 0; t < 32; t++) begin
      tag_state[t] = FREE;
      duplicates[t] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_commands(300);
    drain();

    // host port reset with commands in flight, then reuse of the same tags
    run_commands(20);
    repeat (30) @(negedge clk);
    host_reset = 1'b1;
    repeat (5) @(negedge clk);
    host_reset = 1'b0;
    for (int t = 0; t < 32; t++) begin
      tag_state[t] = FREE;
      duplicates[t] = 0;
    end
    mapper_expect.delete();
    commands_sent = 0;
    replies_seen = 0;
    reported = 0;
    expected_reports = 0;
    run_commands(150);
    drain();
    check(data_events > 0, "Data FIS events forwarded");
    check(range_errors > 0, "commands beyond the last row");

    $display("completion_unit_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
