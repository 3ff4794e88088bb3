// Unit testbench of link_port with lane companions, buffer and command path models.
`timescale 1ns/1ps
module link_port_tb;
  import starling_pkg::*;

  parameter int ROLE = 0;

  // Longest Data FIS whose slots are all handed ahead: a member command moves
  // at most one chunk part
  localparam int DATA_SECTORS = ROLE == 1 ? 8 : 16;
  localparam int DATA_WORDS = DATA_SECTORS * 256 + 2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic lclk = 1'b0;
  logic rst_n = 1'b1;
  logic port_reset = 1'b1;
  logic enable = 1'b0;
  logic fw_data = 1'b0;

  always #4.3475 clk = !clk;
  initial begin
    #3.1;
    forever #10 lclk = !lclk;
  end

  logic clk_rst_n;
  logic lclk_rst_n;

  reset_sync u_clk_rst (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(clk_rst_n));
  reset_sync u_lclk_rst (.clk(lclk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(lclk_rst_n));

  // DUT SIGNALS
  logic [15:0]      rx_data = '0;
  logic             rx_frame = 1'b0;
  logic [15:0]      tx_data;
  logic             tx_frame;
  logic             rx_msg_valid;
  logic             rx_msg_ready;
  logic [1:0]       rx_msg_kind;
  logic [6:0][31:0] rx_msg_dw;
  logic [2:0]       rx_msg_ndw;
  logic             rx_msg_good;
  logic [4:0]       rx_msg_sectors;
  logic             rx_slot_valid;
  logic             rx_slot_ready;
  logic [6:0]       rx_slot;
  logic             tx_req_valid = 1'b0;
  logic             tx_req_coming = 1'b0;   // stays low in the device role
  logic             tx_req_ready;
  logic [6:0][31:0] tx_req_dw = '0;
  logic [2:0]       tx_req_ndw = '0;
  logic [4:0]       tx_req_sectors = '0;
  logic             tx_slot_valid;
  logic             tx_slot_ready;
  logic [6:0]       tx_slot;
  logic             tx_done_valid;
  logic             tx_done_good;
  logic             fw_tx_go = 1'b0;
  logic [2:0]       fw_tx_ndw = '0;
  logic             fw_tx_with_data = 1'b0;
  logic             fw_tx_busy;
  logic             fw_tx_done;
  logic             fw_tx_good;
  logic             mbox_release = 1'b0;
  logic             mbox_overflow_clear = 1'b0;
  logic             mbox_full;
  logic             mbox_overflow;
  logic [2:0]       mbox_ndw;
  logic             lanes_stopped;
  logic [4:0]       member_error;
  logic             buf_write_valid;
  logic [6:0]       buf_write_slot;
  logic [5:0]       buf_write_word;
  logic [63:0]      buf_write_data;
  logic             buf_write_grant;
  logic             buf_read_valid;
  logic [6:0]       buf_read_slot;
  logic [5:0]       buf_read_word;
  logic             buf_read_grant;
  logic             buf_read_rsp_valid;
  logic [63:0]      buf_read_rsp_data;

  link_port #(.ROLE(ROLE)) dut (
    .clk(clk), .clk_rst_n(clk_rst_n), .lclk(lclk), .lclk_rst_n(lclk_rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .port_reset(port_reset), .enable(enable), .fw_data(fw_data),
    .rx_data(rx_data), .rx_frame(rx_frame), .tx_data(tx_data), .tx_frame(tx_frame),
    .rx_msg_valid(rx_msg_valid), .rx_msg_ready(rx_msg_ready), .rx_msg_kind(rx_msg_kind),
    .rx_msg_dw(rx_msg_dw), .rx_msg_ndw(rx_msg_ndw), .rx_msg_good(rx_msg_good), .rx_msg_sectors(rx_msg_sectors),
    .rx_slot_valid(rx_slot_valid), .rx_slot_ready(rx_slot_ready), .rx_slot(rx_slot),
    .tx_req_valid(tx_req_valid), .tx_req_coming(tx_req_coming), .tx_req_ready(tx_req_ready),
    .tx_req_dw(tx_req_dw), .tx_req_ndw(tx_req_ndw),
    .tx_req_sectors(tx_req_sectors), .tx_slot_valid(tx_slot_valid), .tx_slot_ready(tx_slot_ready), .tx_slot(tx_slot),
    .tx_done_valid(tx_done_valid), .tx_done_good(tx_done_good),
    .fw_tx_go(fw_tx_go), .fw_tx_ndw(fw_tx_ndw), .fw_tx_with_data(fw_tx_with_data),
    .fw_tx_busy(fw_tx_busy), .fw_tx_done(fw_tx_done), .fw_tx_good(fw_tx_good),
    .mbox_release(mbox_release), .mbox_overflow_clear(mbox_overflow_clear), .mbox_full(mbox_full),
    .mbox_overflow(mbox_overflow), .mbox_ndw(mbox_ndw), .lanes_stopped(lanes_stopped), .member_error(member_error),
    .buf_write_valid(buf_write_valid), .buf_write_slot(buf_write_slot), .buf_write_word(buf_write_word),
    .buf_write_data(buf_write_data), .buf_write_grant(buf_write_grant),
    .buf_read_valid(buf_read_valid), .buf_read_slot(buf_read_slot), .buf_read_word(buf_read_word),
    .buf_read_grant(buf_read_grant), .buf_read_rsp_valid(buf_read_rsp_valid), .buf_read_rsp_data(buf_read_rsp_data)
  );

  int errors = 0;
  int passed = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  function automatic bit check_failed(input bit bad);
    passed += int'(!bad);
    return bad;
  endfunction

  // BUFFER MODEL
  // Grants are random so that the port sees bank contention on both requesters.
  // With grant_wait set, one request in 64 of each requester waits exactly
  // that many cycles and the others are granted at once.
  logic [63:0] memory [96][64];
  int          grant_percent = 70;
  int          grant_wait = -1;
  int          write_age = 0;
  int          read_age = 0;
  int          write_grants = 0;
  int          read_grants = 0;
  logic        write_lucky;
  logic        read_lucky;
  logic        write_ready;
  logic        read_ready;
  logic [3:0]  read_pipe_valid;
  logic [63:0] read_pipe_data [4];

  always @(posedge clk) begin
    write_age <= (buf_write_valid && !buf_write_grant) ? write_age + 1 : 0;
    read_age <= (buf_read_valid && !buf_read_grant) ? read_age + 1 : 0;
    write_grants <= write_grants + int'(buf_write_grant);
    read_grants <= read_grants + int'(buf_read_grant);
    write_lucky <= ($urandom % 100) < grant_percent;
    read_lucky <= ($urandom % 100) < grant_percent;
  end

  assign write_ready = grant_wait < 0 ? write_lucky : (write_grants % 64 != 33 || write_age >= grant_wait);
  assign read_ready = grant_wait < 0 ? read_lucky : (read_grants % 64 != 33 || read_age >= grant_wait);
  assign buf_write_grant = buf_write_valid && write_ready;
  assign buf_read_grant = buf_read_valid && read_ready;

  always @(posedge clk) begin
    if (buf_write_grant) begin
      if (check_failed(buf_write_slot > 7'd95)) begin
        fail($sformatf("write to slot %0d", buf_write_slot));
      end else begin
        memory[buf_write_slot][buf_write_word] <= buf_write_data;
      end
    end
    read_pipe_valid <= {read_pipe_valid[2:0], buf_read_grant};
    read_pipe_data[0] <= buf_read_grant ? memory[buf_read_slot][buf_read_word] : 64'hx;
    for (int i = 1; i < 4; i++) begin
      read_pipe_data[i] <= read_pipe_data[i-1];
    end
  end

  initial begin
    read_pipe_valid = '0;
  end

  assign buf_read_rsp_valid = read_pipe_valid[3];
  assign buf_read_rsp_data = read_pipe_data[3];

  // RECEIVE LANE COMPANION
  typedef logic [15:0] word_queue_t [$];

  word_queue_t rx_frames [$];
  int          status_pending = 0;
  logic        status_bad_next = 1'b0;
  longint      rx_word_cycles = 0;
  longint      rx_last_word_time = 0;   // edge that samples the status word
  longint      rx_dword0_time = 0;      // edge that samples the second word
  logic        lane_pause = 1'b0;
  logic        rx_busy = 1'b0;

  task automatic drive_rx(input logic frame, input logic [15:0] word);
    @(posedge lclk);
    #2;
    rx_frame = frame;
    rx_data = word;
  endtask

  initial begin : rx_companion
    word_queue_t frame;
    forever begin
      if (status_pending > 0 && !lane_pause) begin
        status_pending--;
        drive_rx(1'b1, status_bad_next ? 16'h0002 : LINK_STATUS_GOOD);
        status_bad_next = 1'b0;
        drive_rx(1'b0, 16'h0000);
      end else if (rx_frames.size() > 0 && !lane_pause) begin
        rx_busy = 1'b1;
        frame = rx_frames.pop_front();
        foreach (frame[i]) begin
          drive_rx(1'b1, frame[i]);
          rx_word_cycles++;
          if (i == 1) begin
            rx_dword0_time = $time + 18;
          end
        end
        drive_rx(1'b0, 16'h0000);
        rx_last_word_time = $time - 2;
        rx_busy = 1'b0;
      end else if (!lane_pause) begin
        drive_rx(1'b0, 16'h0000);
      end else begin
        @(posedge lclk);
      end
    end
  end

  // EXPECTED RECEIVE MESSAGES
  typedef struct {
    logic [1:0]       kind;
    logic [6:0][31:0] dw;
    logic [2:0]       ndw;
    logic             good;
    logic [4:0]       sectors;
    int               payload_index;
  } message_t;

  message_t    expect_messages [$];
  logic [63:0] payloads [$][$];
  int          messages_seen = 0;
  int          data_ends_seen = 0;

  function automatic void add_dword(ref word_queue_t words, input logic [31:0] value);
    words.push_back(value[15:0]);
    words.push_back(value[31:16]);
  endfunction

  // A Data FIS of whole sectors with random payload; the expected messages follow the routing rules.
  task automatic queue_rx_data(input int sectors, input logic good_status, input logic to_message);
    word_queue_t words;
    logic [63:0] payload [$];
    logic [31:0] dw0;
    message_t    start_message;
    message_t    end_message;
    dw0 = {20'd0, 4'(ROLE * 3), FIS_DATA};
    add_dword(words, dw0);
    for (int i = 0; i < sectors * 64; i++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      payload.push_back(value);
      add_dword(words, value[31:0]);
      add_dword(words, value[63:32]);
    end
    words.push_back(good_status ? LINK_STATUS_GOOD : 16'h0004);
    if (to_message) begin
      start_message = '{kind: MSG_DATA_START, dw: '0, ndw: 3'd1, good: 1'b1, sectors: '0, payload_index: -1};
      start_message.dw[0] = dw0;
      end_message = '{kind: MSG_DATA_END, dw: '0, ndw: 3'd1, good: good_status, sectors: 5'(sectors), payload_index: payloads.size()};
      end_message.dw[0] = dw0;
      expect_messages.push_back(start_message);
      expect_messages.push_back(end_message);
    end
    payloads.push_back(payload);
    rx_frames.push_back(words);
  endtask

  task automatic queue_rx_fis(input logic [6:0][31:0] dw, input int ndw, input logic good_status, input logic to_message);
    word_queue_t words;
    message_t    message;
    for (int i = 0; i < ndw; i++) begin
      add_dword(words, dw[i]);
    end
    words.push_back(good_status ? LINK_STATUS_GOOD : 16'h0008);
    if (to_message && good_status) begin
      message = '{kind: MSG_FIS, dw: '0, ndw: 3'(ndw), good: 1'b1, sectors: '0, payload_index: -1};
      for (int i = 0; i < ndw; i++) begin
        message.dw[i] = dw[i];
      end
      expect_messages.push_back(message);
    end
    rx_frames.push_back(words);
  endtask

  // COMMAND PATH MODEL
  logic [6:0] rx_slot_queue [$];
  logic [6:0] slots_of_fis [$];
  logic [6:0] next_rx_slot = 7'd0;
  int         ready_percent = 60;
  int         ready_wait = -1;   // when set, each DATA_START waits exactly this long and the rest not at all
  int         slots_ahead = -1;  // when set, slots handed at each DATA_START, whatever the FIS carries
  int         message_age = 0;
  logic       message_lucky;

  always @(posedge clk) begin
    message_lucky <= ($urandom % 100) < ready_percent;
    message_age <= (rx_msg_valid && !rx_msg_ready) ? message_age + 1 : 0;
  end

  // DATA_END is taken only after every slot of the FIS has been pushed
  assign rx_msg_ready = (ready_wait < 0 ? message_lucky : (rx_msg_kind != MSG_DATA_START || message_age >= ready_wait))
                        && !(rx_msg_kind == MSG_DATA_END && rx_slot_queue.size() != 0);
  assign rx_slot_valid = rx_slot_queue.size() != 0;
  assign rx_slot = rx_slot_valid ? rx_slot_queue[0] : 7'd0;

  // The model samples at the clock edge and changes its queues 1 ns later, so
  // the port's gated slot registers never see a value of the same edge.
  always @(posedge clk) begin
    logic             slot_taken;
    logic             message_taken;
    logic [1:0]       kind;
    logic [6:0][31:0] dw;
    logic [2:0]       ndw;
    logic             good;
    logic [4:0]       sectors;
    slot_taken = rx_slot_valid && rx_slot_ready;
    message_taken = rx_msg_valid && rx_msg_ready;
    kind = rx_msg_kind;
    dw = rx_msg_dw;
    ndw = rx_msg_ndw;
    good = rx_msg_good;
    sectors = rx_msg_sectors;
    #1;
    if (slot_taken) begin
      void'(rx_slot_queue.pop_front());
    end
    if (message_taken) begin
      message_t expected;
      messages_seen++;
      if (check_failed(expect_messages.size() == 0)) begin
        fail($sformatf("unexpected message kind %0d dw0 %h", kind, dw[0]));
      end else begin
        expected = expect_messages.pop_front();
        if (check_failed(kind != expected.kind || dw[0] != expected.dw[0] || ndw != expected.ndw
            || good != expected.good)) begin
          fail($sformatf("message kind %0d dw0 %h ndw %0d good %0d, expected kind %0d dw0 %h ndw %0d good %0d",
                         kind, dw[0], ndw, good,
                         expected.kind, expected.dw[0], expected.ndw, expected.good));
        end
        for (int i = 1; i < 7; i++) begin
          if (check_failed(i < expected.ndw && kind == MSG_FIS && dw[i] != expected.dw[i])) begin
            fail($sformatf("message dw%0d %h expected %h", i, dw[i], expected.dw[i]));
          end
        end
        if (kind == MSG_DATA_START) begin
          int count;
          count = slots_ahead >= 0 ? slots_ahead : payloads[expect_messages[0].payload_index].size() / 64;
          slots_of_fis.delete();
          for (int i = 0; i < count; i++) begin
            rx_slot_queue.push_back(next_rx_slot);
            slots_of_fis.push_back(next_rx_slot);
            next_rx_slot = (next_rx_slot == 7'd39) ? 7'd0 : next_rx_slot + 1'b1;
          end
        end
        if (kind == MSG_DATA_END) begin
          data_ends_seen++;
          if (check_failed(sectors != expected.sectors && expected.good)) begin
            fail($sformatf("DATA_END sectors %0d expected %0d", sectors, expected.sectors));
          end
          if (expected.good) begin
            foreach (payloads[expected.payload_index][i]) begin
              if (check_failed(memory[slots_of_fis[i/64]][i%64] !== payloads[expected.payload_index][i])) begin
                fail($sformatf("sector %0d word %0d in slot %0d is %h expected %h", i/64, i%64,
                               slots_of_fis[i/64], memory[slots_of_fis[i/64]][i%64], payloads[expected.payload_index][i]));
                break;
              end
            end
          end
        end
      end
    end
  end

  // TRANSMIT SIDE MODEL
  word_queue_t expect_tx [$];
  logic [6:0]  tx_slot_queue [$];
  int          tx_frames_seen = 0;
  int          tx_done_count = 0;
  longint      tx_word_cycles = 0;
  longint      tx_request_time = 0;
  longint      tx_first_word_time = 0;
  logic        status_on_frame = 1'b1;
  logic        tx_length_only = 1'b0;   // a reset of the clk half ends the frame with zero words

  assign tx_slot_valid = tx_slot_queue.size() != 0;
  assign tx_slot = tx_slot_valid ? tx_slot_queue[0] : 7'd0;

  always @(posedge clk) begin
    logic slot_taken;
    slot_taken = tx_slot_valid && tx_slot_ready;
    if (tx_done_valid) begin
      tx_done_count++;
    end
    #1;
    if (slot_taken) begin
      void'(tx_slot_queue.pop_front());
    end
  end

  initial begin : tx_monitor
    word_queue_t words;
    word_queue_t expected;
    forever begin
      @(posedge lclk);
      if (tx_frame) begin
        if (words.size() == 0) begin
          tx_first_word_time = $time;
        end
        words.push_back(tx_data);
        tx_word_cycles++;
      end else if (words.size() != 0) begin
        tx_frames_seen++;
        if (check_failed(expect_tx.size() == 0)) begin
          fail($sformatf("unexpected transmit frame of %0d words", words.size()));
        end else begin
          expected = expect_tx.pop_front();
          if (check_failed(expected.size() != words.size())) begin
            fail($sformatf("transmit frame of %0d words, expected %0d", words.size(), expected.size()));
          end else begin
            foreach (words[i]) begin
              if (check_failed(words[i] !== expected[i] && !tx_length_only)) begin
                fail($sformatf("transmit word %0d is %h expected %h", i, words[i], expected[i]));
                break;
              end
            end
          end
        end
        words.delete();
        if (status_on_frame) begin
          status_pending++;
        end
      end
    end
  end

  task automatic send_tx_fis(input logic [6:0][31:0] dw, input int ndw);
    word_queue_t words;
    for (int i = 0; i < ndw; i++) begin
      add_dword(words, dw[i]);
    end
    expect_tx.push_back(words);
    @(posedge clk);
    #1;
    tx_req_valid = 1'b1;
    tx_req_dw = dw;
    tx_req_ndw = 3'(ndw);
    tx_req_sectors = '0;
    tx_request_time = $time;
    do @(posedge clk); while (!tx_req_ready);
    #1;
    tx_req_valid = 1'b0;
  endtask

  // With last_pause set, the last slot is handed that many cycles after the
  // port has taken all the others
  task automatic send_tx_data(input int sectors, input int first_slot, input int last_pause = -1);
    word_queue_t words;
    logic [31:0] dw0;
    logic [6:0][31:0] dw;
    dw0 = {20'd0, 4'(ROLE * 2), FIS_DATA};
    add_dword(words, dw0);
    for (int s = 0; s < sectors; s++) begin
      for (int w = 0; w < 64; w++) begin
        logic [63:0] value;
        value = {$urandom, $urandom};
        memory[first_slot + s][w] = value;
        add_dword(words, value[31:0]);
        add_dword(words, value[63:32]);
      end
      if (last_pause >= 0 && s == sectors - 1) begin
        while (tx_slot_queue.size() != 0) begin
          @(posedge clk);
        end
        repeat (last_pause) @(posedge clk);
        #2;
      end
      tx_slot_queue.push_back(7'(first_slot + s));
    end
    expect_tx.push_back(words);
    dw = '0;
    dw[0] = dw0;
    @(posedge clk);
    #1;
    tx_req_valid = 1'b1;
    tx_req_dw = dw;
    tx_req_ndw = 3'd1;
    tx_req_sectors = 5'(sectors);
    tx_request_time = $time;
    do @(posedge clk); while (!tx_req_ready);
    #1;
    tx_req_valid = 1'b0;
  endtask

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  // A header frame offered for at most limit clk edges, its words expected by the
  // caller. It gives the edge that took it, or 0, and drops tx_req_coming with the
  // request, as the dispatcher does.
  task automatic offer_tx_fis(input logic [6:0][31:0] dw, input int ndw, input int limit, output int taken);
    @(posedge clk);
    #1;
    tx_req_valid = 1'b1;
    tx_req_dw = dw;
    tx_req_ndw = 3'(ndw);
    tx_req_sectors = '0;
    taken = 0;
    for (int edge_count = 1; edge_count <= limit && taken == 0; edge_count++) begin
      @(posedge clk);
      if (tx_req_ready) begin
        taken = edge_count;
      end
    end
    #1;
    tx_req_valid = 1'b0;
    tx_req_coming = 1'b0;
  endtask

  // A firmware READ PORT MULTIPLIER in the drive transmit mailbox, which resets no member
  function automatic word_queue_t load_fw_frame();
    word_queue_t words;
    logic [4:0][31:0] dw;
    dw = '0;
    dw[0] = {8'h00, 8'hE4, 8'h8F, FIS_REG_H2D};
    dw[1] = 32'h0000_0002;
    memory[SLOT_DRIVE_TX_MBOX][0] = {dw[1], dw[0]};
    memory[SLOT_DRIVE_TX_MBOX][1] = {dw[3], dw[2]};
    memory[SLOT_DRIVE_TX_MBOX][2] = {32'h0, dw[4]};
    for (int i = 0; i < 5; i++) begin
      add_dword(words, dw[i]);
    end
    return words;
  endfunction

  task automatic fw_go(input int ndw);
    @(posedge clk);
    #1;
    fw_tx_go = 1'b1;
    fw_tx_ndw = 3'(ndw);
    fw_tx_with_data = 1'b0;
    @(posedge clk);
    #1;
    fw_tx_go = 1'b0;
  endtask

  task automatic wait_quiet(input int limit_us);
    longint start;
    start = $time;
    while ((rx_frames.size() != 0 || expect_messages.size() != 0 || expect_tx.size() != 0 || status_pending != 0
            || rx_busy || tx_frame || tx_req_valid) && ($time - start) < limit_us * 1000) begin
      wait_lclk(1);
    end
    if (check_failed(($time - start) >= limit_us * 1000)) begin
      fail($sformatf("not quiet: %0d frames, %0d messages, %0d transmit frames left",
                     rx_frames.size(), expect_messages.size(), expect_tx.size()));
    end
    wait_lclk(20);
  endtask

  task automatic release_port();
    @(posedge clk);
    #1;
    port_reset = 1'b0;
    if (ROLE == 1) begin
      enable = 1'b1;
    end
  endtask

  task automatic reset_port_until_stopped();
    int waited;
    @(posedge clk);
    #1;
    port_reset = 1'b1;
    enable = 1'b0;
    waited = 0;
    while (!lanes_stopped && waited < 4200) begin
      wait_lclk(1);
      waited++;
    end
    if (check_failed(!lanes_stopped)) begin
      fail("lanes not stopped 4,200 lclk cycles after a port reset");
    end
  endtask

  // PORT RESET AFTER A TAKEN FRAME
  // A header frame is taken and a Data FIS request follows at once. The port reset is sampled
  // first at the given clk edge after the one that took the frame, and the Data FIS request
  // stays offered until it is taken or for hold_cycles edges after that one. No status comes
  // back, so the lane may send the taken frame, whole and with its own words, or nothing.
  logic        taken_watch = 1'b0;
  word_queue_t taken_frames [$];

  initial begin : taken_monitor
    word_queue_t words;
    forever begin
      @(posedge lclk);
      if (tx_frame) begin
        words.push_back(tx_data);
      end else if (words.size() != 0) begin
        if (taken_watch) begin
          taken_frames.push_back(words);
        end
        words.delete();
      end
    end
  end

  task automatic reset_after_taken(input int delay, input int hold_cycles);
    logic [6:0][31:0] header;
    logic [6:0][31:0] data_header;
    word_queue_t      expected;
    int               ndw;
    int               waited;
    int               data_taken;
    string            name;
    header = '0;
    if (ROLE == 0) begin
      header[0] = {8'h00, 8'h40, 8'h40, FIS_SET_DEVICE_BITS};
      header[1] = 32'h1 << (delay + 4 * hold_cycles);
      ndw = 2;
      name = "Set Device Bits";
    end else begin
      header[0] = {8'h00, CMD_WRITE_FPDMA, 8'h82, FIS_REG_H2D};
      header[1] = {8'h40, 24'(delay * 8 + hold_cycles)};
      header[2] = 32'h0;
      header[3] = 32'(delay) << 3;
      header[4] = 32'h0;
      ndw = 5;
      name = "command FIS";
    end
    for (int i = 0; i < ndw; i++) begin
      add_dword(expected, header[i]);
    end
    data_header = '0;
    data_header[0] = {20'd0, 4'(ROLE * 2), FIS_DATA};
    for (int s = 0; s < DATA_SECTORS; s++) begin
      for (int w = 0; w < 64; w++) begin
        memory[48 + s][w] = {$urandom, $urandom};
      end
      tx_slot_queue.push_back(7'(48 + s));
    end

    // header taken, then the Data FIS offered at once
    status_on_frame = 1'b0;
    expect_tx.push_back(expected);
    taken_frames.delete();
    taken_watch = 1'b1;
    @(posedge clk);
    #1;
    tx_req_valid = 1'b1;
    tx_req_dw = header;
    tx_req_ndw = 3'(ndw);
    tx_req_sectors = '0;
    do @(posedge clk); while (!tx_req_ready);
    #1;
    tx_req_dw = data_header;
    tx_req_ndw = 3'd1;
    tx_req_sectors = 5'(DATA_SECTORS);
    data_taken = 0;
    for (int edge_count = 1; edge_count <= delay + hold_cycles; edge_count++) begin
      if (edge_count == delay) begin
        port_reset = 1'b1;
      end
      @(posedge clk);
      if (tx_req_ready) begin
        data_taken = edge_count;
        break;
      end
      #1;
    end
    #1;
    tx_req_valid = 1'b0;

    // lanes stopped, then every frame seen
    waited = 0;
    while (!lanes_stopped && waited < 4200) begin
      wait_lclk(1);
      waited++;
    end
    if (check_failed(!lanes_stopped)) begin
      fail($sformatf("reset %0d cycles after a %s was taken: lanes not stopped after 4,200 lclk cycles", delay, name));
    end
    wait_lclk(10);
    taken_watch = 1'b0;
    $display("  %0d frames sent, Data FIS request %s", taken_frames.size(),
             data_taken > 0 ? $sformatf("taken at edge %0d", data_taken) : "not taken");
    if (check_failed(taken_frames.size() > 1)) begin
      fail($sformatf("reset %0d cycles after a %s was taken (Data FIS offered for %0d cycles of the reset): %0d frames sent",
                     delay, name, hold_cycles, taken_frames.size()));
    end
    foreach (taken_frames[f]) begin
      if (check_failed(taken_frames[f].size() != expected.size() || taken_frames[f] != expected)) begin
        fail($sformatf("reset %0d cycles after a %s of %0d words was taken (Data FIS offered for %0d cycles of the reset): the lane sent a frame of %0d words beginning %h %h",
                       delay, name, expected.size(), hold_cycles, taken_frames[f].size(),
                       taken_frames[f][0], taken_frames[f][1]));
      end
    end

    // the port works again
    expect_tx.delete();
    tx_slot_queue.delete();
    status_on_frame = 1'b1;
    release_port();
    wait_lclk(10);
    send_tx_fis(header, ndw);
    send_tx_data(2, 48);
    wait_quiet(100);
  endtask

  // MEMBER ERRORS
  logic [4:0] member_errors_seen = '0;

  always @(posedge clk) begin
    member_errors_seen <= member_errors_seen | member_error;
  end

  // LATENCY AND OCCUPANCY
  logic   message_valid_q = 1'b0;
  longint fis_latency_min = 1000000;
  longint fis_latency_max = 0;
  longint start_latency_min = 1000000;
  longint start_latency_max = 0;
  int     rx_fill_max = 0;
  int     rx_slots_max = 0;
  int     tx_slots_max = 0;
  int     last_pauses [] = '{1, 5};
  int     reset_holds [] = '{0, 3, 20};
  longint rx_fill_time = 0;

  always @(posedge clk) begin
    message_valid_q <= rx_msg_valid;
    if (rx_msg_valid && !message_valid_q) begin
      if (rx_msg_kind == MSG_FIS) begin
        fis_latency_min = ($time - rx_last_word_time < fis_latency_min) ? $time - rx_last_word_time : fis_latency_min;
        fis_latency_max = ($time - rx_last_word_time > fis_latency_max) ? $time - rx_last_word_time : fis_latency_max;
      end
      if (rx_msg_kind == MSG_DATA_START) begin
        start_latency_min = ($time - rx_dword0_time < start_latency_min) ? $time - rx_dword0_time : start_latency_min;
        start_latency_max = ($time - rx_dword0_time > start_latency_max) ? $time - rx_dword0_time : start_latency_max;
      end
    end
    rx_slots_max <= int'(dut.rx_slot_count) > rx_slots_max ? int'(dut.rx_slot_count) : rx_slots_max;
    tx_slots_max <= int'(dut.tx_slot_count) > tx_slots_max ? int'(dut.tx_slot_count) : tx_slots_max;
    if (dut.port_ready && 8 - int'(dut.rx_free) > rx_fill_max) begin
      rx_fill_max = 8 - int'(dut.rx_free);
      rx_fill_time = $time;
    end
  end

  // SLOT READY CHECKS
  // A slot taken by a full queue would be dropped. Ready must also be low
  // from the second cycle of a port reset until the port is ready again.
  localparam int SLOT_DEPTH = ROLE == 1 ? 8 : 16;
  logic port_reset_q = 1'b1;
  int   ready_faults = 0;

  always @(posedge clk) begin
    if (clk_rst_n === 1'b1) begin
      if ((rx_slot_ready === 1'b1 && int'(dut.rx_slot_count) >= SLOT_DEPTH)
          || (tx_slot_ready === 1'b1 && int'(dut.tx_slot_count) >= SLOT_DEPTH)) begin
        ready_faults++;
        if (ready_faults <= 5) fail("slot ready with the queue full");
      end
      if (port_reset_q && (rx_slot_ready !== 1'b0 || tx_slot_ready !== 1'b0)) begin
        ready_faults++;
        if (ready_faults <= 5) fail("slot ready after a cycle of port reset");
      end
    end
    port_reset_q <= port_reset;
  end

  // TESTS
  logic [6:0][31:0] fis;
  logic             to_message;
  longint           stream_start;
  longint           stream_rx_words;
  longint           stream_tx_words;

  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("grant_percent=%d", grant_percent));
    void'($value$plusargs("ready_wait=%d", ready_wait));
    void'($value$plusargs("grant_wait=%d", grant_wait));
    $display("link_port_tb ROLE %0d, message ready %0d%%, buffer grant %0d%%, message wait %0d, grant wait %0d",
             ROLE, ready_percent, grant_percent, ready_wait, grant_wait);
    for (int s = 0; s < 96; s++) begin
      for (int w = 0; w < 64; w++) begin
        memory[s][w] = 64'd0;
      end
    end
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    wait_lclk(10);
    if (check_failed($isunknown({tx_data, tx_frame, rx_msg_valid, rx_msg_kind, rx_slot_ready, tx_req_ready, tx_slot_ready,
                    tx_done_valid, fw_tx_busy, fw_tx_done, mbox_full, mbox_overflow, lanes_stopped,
                    buf_write_valid, buf_write_slot, buf_write_word, buf_read_valid, buf_read_slot, buf_read_word}))) begin
      fail("control output unknown after reset");
    end
    release_port();
    wait_lclk(10);

    // Slot queues at their fullest. Every slot of the longest Data FIS is
    // handed before its request, and a one-sector Data FIS is handed as many
    // slots, as for a member whose Data FIS brings less than its read asked.
    // The Data FIS after it takes fresh slots, so a slot left in the queue
    // would receive its data.
    $display("%0t slot queues full", $time);
    begin
      int cycles;
      rx_slots_max = 0;
      tx_slots_max = 0;
      fork
        send_tx_data(DATA_SECTORS, 48);
      join_none
      #2;
      cycles = 0;
      while (tx_slot_queue.size() != 0 && cycles < 200) begin
        @(posedge clk);
        cycles++;
      end
      // The builder waits for every slot, so the port cannot go on
      if (check_failed(tx_slot_queue.size() != 0)) begin
        fail($sformatf("port took %0d of %0d transmit slots", DATA_SECTORS - tx_slot_queue.size(), DATA_SECTORS));
        $display("link_port_tb: %0d passed, %0d failed", passed, errors);
        $finish;
      end else if (check_failed(cycles > DATA_SECTORS + 1)) begin
        fail($sformatf("%0d transmit slots took %0d cycles", DATA_SECTORS, cycles));
      end
      wait_quiet(200);
      if (check_failed(tx_slots_max != DATA_SECTORS)) begin
        fail($sformatf("transmit slot queue held at most %0d slots, expected %0d", tx_slots_max, DATA_SECTORS));
      end

      slots_ahead = DATA_SECTORS;
      queue_rx_data(1, 1'b1, 1'b1);
      queue_rx_data(2, 1'b1, 1'b1);
      wait_quiet(200);
      slots_ahead = -1;
      if (check_failed(rx_slots_max < DATA_SECTORS - 1)) begin
        fail($sformatf("receive slot queue held at most %0d slots, expected %0d or more", rx_slots_max, DATA_SECTORS - 1));
      end
      $display("slot queues held at most %0d receive and %0d transmit slots", rx_slots_max, tx_slots_max);
    end

    // Last slot of the longest Data FIS after a pause, as when the
    // dispatcher reads the next member's context between chunks. The queue
    // must take it with one row free, or the builder waits for it for good.
    foreach (last_pauses[i]) begin
      int cycles;
      bit started;
      $display("%0t last transmit slot after %0d cycles", $time, last_pauses[i]);
      tx_slots_max = 0;
      started = 1'b0;
      fork
        begin
          send_tx_data(DATA_SECTORS, 48, last_pauses[i]);
          started = 1'b1;
        end
      join_none
      cycles = 0;
      while (!started && cycles < DATA_SECTORS + last_pauses[i] + 200) begin
        @(posedge clk);
        cycles++;
      end
      if (check_failed(!started)) begin
        fail($sformatf("after a pause of %0d cycles the port took %0d of %0d transmit slots and the Data FIS did not start",
                       last_pauses[i], tx_slots_max, DATA_SECTORS));
        $display("link_port_tb: %0d passed, %0d failed", passed, errors);
        $finish;
      end
      wait_quiet(200);
      if (check_failed(tx_slots_max != DATA_SECTORS)) begin
        fail($sformatf("transmit slot queue held at most %0d slots, expected %0d", tx_slots_max, DATA_SECTORS));
      end
    end

    // Stream at full lane rate both ways
    $display("%0t stream", $time);
    stream_start = $time;
    stream_rx_words = rx_word_cycles;
    stream_tx_words = tx_word_cycles;
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          queue_rx_data(i == 3 ? 1 : DATA_SECTORS, 1'b1, 1'b1);
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          send_tx_data(i == 2 ? 3 : DATA_SECTORS, 48 + (i % 2) * 16);
          while (expect_tx.size() != 0) begin
            wait_lclk(1);
          end
        end
      end
    join
    wait_quiet(400);
    $display("%0t stream done: receive %0d words, transmit %0d words in %0d lclk cycles",
             $time, rx_word_cycles - stream_rx_words, tx_word_cycles - stream_tx_words, ($time - stream_start) / 20);
    $display("transmit request to first lane word: %0d ns", tx_first_word_time - tx_request_time);

    // Non-data FIS routing
    $display("%0t routing", $time);
    fis = '0;
    if (ROLE == 0) begin
      fis[0] = {8'h00, CMD_READ_FPDMA, 8'h80, FIS_REG_H2D};
      fis[1] = 32'h0012_3456;
      fis[3] = 32'h0000_0008;
      queue_rx_fis(fis, 5, 1'b1, 1'b1);
      fis[0] = {8'h00, 8'hEC, 8'h80, FIS_REG_H2D};   // IDENTIFY to the mailbox
      queue_rx_fis(fis, 5, 1'b1, 1'b0);
    end else begin
      fis[0] = {8'h00, 8'h40, 8'h42, FIS_SET_DEVICE_BITS};
      fis[1] = 32'h0000_0005;
      queue_rx_fis(fis, 2, 1'b1, 1'b1);
      fis[0] = {8'h00, 8'h51, 8'h02, FIS_REG_D2H};   // ERR set: message and mailbox
      queue_rx_fis(fis, 5, 1'b1, 1'b1);
    end
    fis[0] = {8'h00, CMD_WRITE_FPDMA, 8'h80, ROLE == 0 ? FIS_REG_H2D : FIS_DMA_SETUP};
    queue_rx_fis(fis, 3, 1'b1, 1'b0);               // wrong length, dropped
    queue_rx_fis(fis, ROLE == 0 ? 5 : 7, 1'b0, 1'b0);   // bad status, dropped
    wait_quiet(50);
    if (check_failed(!mbox_full || mbox_ndw != 3'd5)) begin
      fail($sformatf("mailbox full %0d ndw %0d after a mailbox FIS", mbox_full, mbox_ndw));
    end
    if (check_failed(memory[ROLE == 0 ? 91 : 93][0][31:0] !== (ROLE == 0 ? {8'h00, 8'hEC, 8'h80, FIS_REG_H2D} : {8'h00, 8'h51, 8'h02, FIS_REG_D2H}))) begin
      fail($sformatf("mailbox word 0 is %h", memory[ROLE == 0 ? 91 : 93][0]));
    end

    // A second mailbox FIS finds the mailbox full
    fis = '0;
    fis[0] = {8'h00, 8'h00, 8'h00, 8'h58};
    queue_rx_fis(fis, 3, 1'b1, 1'b0);
    wait_quiet(50);
    if (check_failed(!mbox_overflow)) begin
      fail("no overflow on a full mailbox");
    end
    @(posedge clk);
    #1;
    mbox_release = 1'b1;
    mbox_overflow_clear = 1'b1;
    @(posedge clk);
    #1;
    mbox_release = 1'b0;
    mbox_overflow_clear = 1'b0;
    wait_lclk(2);
    if (check_failed(mbox_full || mbox_overflow)) begin
      fail("mailbox not released");
    end

    // Bad Data FIS
    $display("%0t bad data", $time);
    queue_rx_data(2, 1'b0, 1'b1);
    wait_quiet(50);

    // Transmit status bad
    fis = '0;
    fis[0] = {8'h00, 8'h40, 8'h00, ROLE == 0 ? FIS_REG_D2H : FIS_REG_H2D};
    status_bad_next = 1'b1;
    fork
      begin
        @(posedge tx_done_valid);
        if (check_failed(tx_done_good)) begin
          fail("bad transmit status reported good");
        end
      end
    join_none
    send_tx_fis(fis, 5);
    wait_quiet(50);
    $display("transmit request to first lane word for a 5-DWORD FIS: %0d ns", tx_first_word_time - tx_request_time);

    // Headers of every length, the seven DWORDs of a DMA Setup FIS included
    for (int ndw = 1; ndw <= 7; ndw++) begin
      fis = '0;
      fis[0] = {8'h00, 8'h00, 8'h00, ROLE == 0 ? FIS_DMA_SETUP : FIS_REG_H2D};
      for (int i = 1; i < 7; i++) begin
        fis[i] = {$urandom};
      end
      send_tx_fis(fis, ndw);
    end
    wait_quiet(50);

    // Firmware transmit from the mailbox slot, then a Data FIS from the firmware slot
    $display("%0t firmware transmit", $time);
    begin
      word_queue_t words;
      logic [6:0] tx_mbox;
      tx_mbox = ROLE == 0 ? SLOT_HOST_TX_MBOX : SLOT_DRIVE_TX_MBOX;
      memory[tx_mbox][0] = {32'h1111_2222, 24'h0040_00, FIS_PIO_SETUP};
      memory[tx_mbox][1] = {32'h3333_4444, 32'h5555_6666};
      memory[tx_mbox][2] = {32'hdead_beef, 32'h7777_8888};
      for (int i = 0; i < 5; i++) begin
        add_dword(words, i[0] ? memory[tx_mbox][i/2][63:32] : memory[tx_mbox][i/2][31:0]);
      end
      expect_tx.push_back(words);
      @(posedge clk);
      #1;
      fw_tx_go = 1'b1;
      fw_tx_ndw = 3'd5;
      fw_tx_with_data = 1'b0;
      @(posedge clk);
      #1;
      fw_tx_go = 1'b0;
      wait_quiet(50);
      if (check_failed(!fw_tx_done || !fw_tx_good || fw_tx_busy)) begin
        fail("firmware frame not done");
      end

      words.delete();
      memory[tx_mbox][0] = {32'h0, 32'h0000_0046};
      add_dword(words, 32'h0000_0046);
      for (int w = 0; w < 64; w++) begin
        memory[SLOT_FW_DATA][w] = {$urandom, $urandom};
        add_dword(words, memory[SLOT_FW_DATA][w][31:0]);
        add_dword(words, memory[SLOT_FW_DATA][w][63:32]);
      end
      expect_tx.push_back(words);
      @(posedge clk);
      #1;
      fw_tx_go = 1'b1;
      fw_tx_ndw = 3'd1;
      fw_tx_with_data = 1'b1;
      @(posedge clk);
      #1;
      fw_tx_go = 1'b0;
      wait_quiet(50);
      if (check_failed(!fw_tx_done || !fw_tx_good)) begin
        fail("firmware data frame not done");
      end
    end

    // Firmware data received into the firmware slot
    $display("%0t firmware receive", $time);
    if (ROLE == 0) begin
      fw_data = 1'b1;
    end else begin
      fis = '0;
      fis[0] = {8'h00, 8'h58, 4'h0, 4'(ROLE * 3), FIS_PIO_SETUP};   // port of the Data FIS below
      queue_rx_fis(fis, 5, 1'b1, 1'b0);
      wait_quiet(50);
      @(posedge clk);
      #1;
      mbox_release = 1'b1;
      @(posedge clk);
      #1;
      mbox_release = 1'b0;
    end
    queue_rx_data(1, 1'b1, 1'b0);
    wait_quiet(50);
    fw_data = 1'b0;
    if (check_failed(!mbox_full || mbox_ndw != 3'd1 || memory[ROLE == 0 ? 91 : 93][0][7:0] != FIS_DATA)) begin
      fail("firmware Data FIS not posted to the mailbox");
    end
    for (int w = 0; w < 64; w++) begin
      if (check_failed(memory[SLOT_FW_DATA][w] !== payloads[payloads.size() - 1][w])) begin
        fail($sformatf("firmware slot word %0d is %h", w, memory[SLOT_FW_DATA][w]));
        break;
      end
    end
    @(posedge clk);
    #1;
    mbox_release = 1'b1;
    @(posedge clk);
    #1;
    mbox_release = 1'b0;

    // Port reset in the middle of a received Data FIS. Its tail carries
    // Set Device Bits codes that must never be parsed as a header.
    $display("%0t reset during receive", $time);
    begin
      word_queue_t words;
      add_dword(words, {20'd0, 4'd0, FIS_DATA});
      for (int i = 0; i < 16 * 128; i++) begin
        add_dword(words, {24'h000000, FIS_SET_DEVICE_BITS});
      end
      words.push_back(LINK_STATUS_GOOD);
      rx_frames.push_back(words);
      expect_messages.push_back('{kind: MSG_DATA_START, dw: '{default: 32'd0, 0: {20'd0, 4'd0, FIS_DATA}},
                                  ndw: 3'd1, good: 1'b1, sectors: '0, payload_index: 0});
      wait (rx_frame);
      wait_lclk(300);
      // Released well inside the frame, shorter than the specified minimum, to
      // show that the tail is ignored even then
      @(posedge clk);
      #1;
      port_reset = 1'b1;
      enable = 1'b0;
      wait_lclk(40);
      expect_messages.delete();
      rx_slot_queue.delete();
      if (check_failed(lanes_stopped)) begin
        fail("lanes stopped while a receive frame is still running");
      end
      release_port();
      wait_lclk(100);
      if (check_failed(!rx_frame)) begin
        fail("frame ended before the reset released");
      end
      wait (!rx_frame);
      // The first frame right after the reset must be received
      fis = '0;
      fis[0] = ROLE == 0 ? {8'h00, CMD_WRITE_FPDMA, 8'h80, FIS_REG_H2D} : {8'h00, 8'h40, 8'h42, FIS_SET_DEVICE_BITS};
      queue_rx_fis(fis, ROLE == 0 ? 5 : 2, 1'b1, 1'b1);
      wait_quiet(100);
    end

    // The reset ends two DWORDs and a status word before the end of a frame, so
    // its tail would make a legal Set Device Bits FIS if the lane took it.
    $display("%0t reset ending just before a legal tail", $time);
    begin
      lane_pause = 1'b1;
      wait_lclk(4);
      @(posedge lclk);
      #2;
      rx_frame = 1'b1;
      for (int i = 0; i < 400; i++) begin
        rx_data = 16'(i);
        @(posedge lclk);
        #2;
        if (i == 100) begin
          port_reset = 1'b1;
          enable = 1'b0;
        end
        if (i == 150) begin
          release_port();
          break;
        end
      end
      @(negedge dut.held);
      #2;
      rx_data = {8'h00, FIS_SET_DEVICE_BITS};
      @(posedge lclk);
      #2;
      rx_data = 16'h0040;
      @(posedge lclk);
      #2;
      rx_data = 16'h0001;
      @(posedge lclk);
      #2;
      rx_data = 16'h0000;
      @(posedge lclk);
      #2;
      rx_data = LINK_STATUS_GOOD;
      @(posedge lclk);
      #2;
      rx_frame = 1'b0;
      rx_data = '0;
      lane_pause = 1'b0;
      wait_quiet(20);
      if (check_failed(mbox_full)) begin
        fail("the tail of a frame reached the mailbox");
      end
    end

    // A frame whose first word arrives in the first cycle after the lclk half
    // leaves reset, with the flag low in the cycle before
    $display("%0t first cycle after reset", $time);
    begin
      word_queue_t words;
      lane_pause = 1'b1;
      wait_lclk(4);
      reset_port_until_stopped();
      release_port();
      fis = '0;
      fis[0] = ROLE == 0 ? {8'h00, CMD_READ_FPDMA, 8'h88, FIS_REG_H2D} : {8'h00, 8'h40, 8'h42, FIS_SET_DEVICE_BITS};
      fis[1] = 32'h0000_0011;
      queue_rx_fis(fis, ROLE == 0 ? 5 : 2, 1'b1, 1'b1);
      words = rx_frames.pop_back();
      @(negedge dut.held);
      #2;
      foreach (words[i]) begin
        rx_frame = 1'b1;
        rx_data = words[i];
        @(posedge lclk);
        #2;
      end
      rx_frame = 1'b0;
      rx_data = '0;
      lane_pause = 1'b0;
      wait_quiet(50);
    end

    // Port reset in the middle of a transmitted Data FIS: the frame runs to its end
    $display("%0t reset during transmit", $time);
    begin
      longint frame_start;
      status_on_frame = 1'b0;
      tx_length_only = 1'b1;
      fork
        send_tx_data(DATA_SECTORS, 48);
      join_none
      wait (tx_frame);
      frame_start = $time;
      wait_lclk(ROLE == 1 ? 500 : 1000);
      fork
        begin
          // A receive frame that starts just before the transmit frame ends
          // must not delay the stopped lanes by its own length
          wait_lclk(ROLE == 1 ? 1500 : 3000);
          queue_rx_data(16, 1'b1, 1'b0);
        end
      join_none
      reset_port_until_stopped();
      if (check_failed($time - frame_start < DATA_WORDS * 20)) begin
        fail("lanes stopped before the transmit frame ended");
      end
      wait_lclk(10);
      expect_tx.delete();
      tx_slot_queue.delete();
      status_on_frame = 1'b1;
      tx_length_only = 1'b0;
      release_port();
      wait_lclk(10);
      fis = '0;
      fis[0] = {8'h00, 8'h40, 8'h00, ROLE == 0 ? FIS_REG_D2H : FIS_REG_H2D};
      send_tx_fis(fis, 5);
      send_tx_data(4, 64);
      queue_rx_data(4, 1'b1, 1'b1);
      wait_quiet(200);
    end

    // A reset shorter than the specified minimum, during a transmit frame: the
    // clk half restarts at once while the lclk half waits for the frame end, and
    // frames received in between never reach the command path.
    $display("%0t short reset during transmit", $time);
    begin
      status_on_frame = 1'b0;
      tx_length_only = 1'b1;
      fork
        send_tx_data(DATA_SECTORS, 48);
      join_none
      wait (tx_frame);
      wait_lclk(200);
      @(posedge clk);
      #1;
      port_reset = 1'b1;
      repeat (20) @(posedge clk);
      #1;
      port_reset = 1'b0;
      fis = '0;
      fis[0] = ROLE == 0 ? {8'h00, CMD_READ_FPDMA, 8'h80, FIS_REG_H2D} : {8'h00, 8'h40, 8'h42, FIS_SET_DEVICE_BITS};
      for (int i = 0; i < 4; i++) begin
        queue_rx_fis(fis, ROLE == 0 ? 5 : 2, 1'b1, 1'b0);
      end
      queue_rx_data(2, 1'b1, 1'b0);
      wait (!tx_frame);
      wait_lclk(2);
      expect_tx.delete();
      tx_slot_queue.delete();
      status_on_frame = 1'b1;
      tx_length_only = 1'b0;
      while (rx_frames.size() != 0 || rx_busy) begin
        wait_lclk(1);
      end
      wait_lclk(20);
      queue_rx_fis(fis, ROLE == 0 ? 5 : 2, 1'b1, 1'b1);
      send_tx_data(2, 48);
      wait_quiet(100);
    end

    // Reset with frames in flight on both lanes at once
    $display("%0t reset during both", $time);
    begin
      status_on_frame = 1'b0;
      tx_length_only = 1'b1;
      fork
        send_tx_data(8, 48);
      join_none
      queue_rx_data(8, 1'b1, 1'b1);
      wait (tx_frame && rx_frame);
      wait_lclk(37);
      reset_port_until_stopped();
      expect_messages.delete();
      rx_slot_queue.delete();
      expect_tx.delete();
      tx_slot_queue.delete();
      status_on_frame = 1'b1;
      tx_length_only = 1'b0;
      wait (!rx_frame);
      release_port();
      wait_lclk(4);
      queue_rx_data(2, 1'b1, 1'b1);
      send_tx_data(2, 48);
      wait_quiet(100);
    end

    // Port reset 1 to 10 clk cycles after a header frame is taken, with a Data FIS offered
    // behind it. The lclk half starts the taken frame about 4 to 8 cycles after it is taken,
    // so the sweep puts the reset on both sides of that start.
    for (int delay = 1; delay <= 10; delay++) begin
      foreach (reset_holds[h]) begin
        $display("%0t reset %0d cycles after a frame is taken, Data FIS offered %0d cycles more", $time, delay,
                 reset_holds[h]);
        reset_after_taken(delay, reset_holds[h]);
      end
    end

    if (ROLE == 1) begin
      // The Register D2H with ERR of the routing test came from port 2
      if (check_failed(member_errors_seen != 5'b00100)) begin
        fail($sformatf("member errors %b after the routing test", member_errors_seen));
      end

      // Disabled drive port drops member frames; a Set Device Bits with ERR
      // still reaches the mailbox and names its member
      $display("%0t disabled drive port", $time);
      enable = 1'b0;
      queue_rx_data(1, 1'b1, 1'b0);
      fis = '0;
      fis[0] = {8'h00, 8'h40, 8'h42, FIS_SET_DEVICE_BITS};
      queue_rx_fis(fis, 2, 1'b1, 1'b0);
      wait_quiet(50);
      if (check_failed(mbox_full)) begin
        fail("a Set Device Bits without ERR reached the mailbox");
      end
      fis[0] = {8'h00, 8'h41, 8'h04, FIS_SET_DEVICE_BITS};
      queue_rx_fis(fis, 2, 1'b1, 1'b0);
      wait_quiet(50);
      if (check_failed(!mbox_full || mbox_ndw != 3'd2 || memory[SLOT_DRIVE_RX_MBOX][0][31:0] !== fis[0])) begin
        fail("a Set Device Bits with ERR did not reach the mailbox");
      end
      if (check_failed(member_errors_seen != 5'b10100)) begin
        fail($sformatf("member errors %b after a Set Device Bits with ERR from port 4", member_errors_seen));
      end
      enable = 1'b1;

      // Register D2H with the port disabled: the command path clears the member's BSY
      // with it, and firmware reads it from the mailbox
      $display("%0t Register D2H on the disabled drive port", $time);
      @(posedge clk);
      #1;
      mbox_release = 1'b1;
      @(posedge clk);
      #1;
      mbox_release = 1'b0;
      enable = 1'b0;
      begin
        int seen;
        seen = messages_seen;
        fis = '0;
        fis[0] = {8'h00, 8'h50, 8'h01, FIS_REG_D2H};
        queue_rx_fis(fis, 5, 1'b1, 1'b1);
        wait_quiet(50);
        if (check_failed(messages_seen != seen + 1)) begin
          fail("a Register D2H on the disabled port did not reach the command path");
        end
        if (check_failed(!mbox_full || mbox_ndw != 3'd5 || memory[SLOT_DRIVE_RX_MBOX][0][31:0] !== fis[0])) begin
          fail("a Register D2H on the disabled port did not reach the mailbox");
        end
        expect_messages.delete();
        @(posedge clk);
        #1;
        mbox_release = 1'b1;
        @(posedge clk);
        #1;
        mbox_release = 1'b0;

        // with the port enabled, a D2H without ERR goes to the command path alone
        enable = 1'b1;
        seen = messages_seen;
        fis[0] = {8'h00, 8'h50, 8'h03, FIS_REG_D2H};
        queue_rx_fis(fis, 5, 1'b1, 1'b1);
        wait_quiet(50);
        if (check_failed(messages_seen != seen + 1 || mbox_full)) begin
          fail("a Register D2H without ERR on the enabled port went elsewhere than to the command path");
        end
        expect_messages.delete();
      end

      // The dispatcher requests frames only while the port is enabled, so the port
      // takes a request whatever enable says
      $display("%0t command request with the port disabled", $time);
      begin
        word_queue_t words;
        int taken;
        enable = 1'b0;
        fis = '0;
        fis[0] = {8'h00, CMD_READ_FPDMA, 8'h81, FIS_REG_H2D};
        fis[1] = 32'h4000_0010;
        fis[3] = 32'h0000_0018;
        for (int i = 0; i < 5; i++) begin
          add_dword(words, fis[i]);
        end
        expect_tx.push_back(words);
        offer_tx_fis(fis, 5, 100, taken);
        if (check_failed(taken == 0)) begin
          fail("a command request with enable clear was not taken in 100 clk cycles");
          expect_tx.delete();
        end
        wait_quiet(50);
        enable = 1'b1;
      end

      // A firmware frame waits while the dispatcher has a frame coming, and follows it
      $display("%0t firmware frame behind a frame coming", $time);
      begin
        word_queue_t words;
        int frames;
        int taken;
        bit started;
        fis = '0;
        fis[0] = {8'h00, CMD_WRITE_FPDMA, 8'h82, FIS_REG_H2D};
        fis[1] = 32'h4000_0020;
        fis[3] = 32'h0000_0028;
        for (int i = 0; i < 5; i++) begin
          add_dword(words, fis[i]);
        end
        expect_tx.push_back(words);
        expect_tx.push_back(load_fw_frame());
        frames = tx_frames_seen;
        @(posedge clk);
        #1;
        tx_req_coming = 1'b1;
        fw_go(5);
        started = 1'b0;
        for (int i = 0; i < 100; i++) begin
          wait_lclk(1);
          started = started || tx_frame;
        end
        if (check_failed(started || tx_frames_seen != frames || !fw_tx_busy)) begin
          fail("firmware frame sent while the command path had a frame coming");
        end
        offer_tx_fis(fis, 5, 100, taken);
        if (check_failed(taken == 0)) begin
          fail("the frame coming was not taken ahead of the waiting firmware frame");
        end
        wait_quiet(50);
        if (check_failed(!fw_tx_done || !fw_tx_good || fw_tx_busy)) begin
          fail("firmware frame not sent once the command path was clear");
        end
      end

      // A firmware frame that waits behind a Data FIS on the lane also lets a command
      // request that came after it go first
      $display("%0t firmware frame behind a waiting request", $time);
      begin
        word_queue_t words;
        int frames;
        int taken;
        frames = tx_frames_seen;
        fork
          send_tx_data(DATA_SECTORS, 48);
        join_none
        wait (tx_frame);
        fis = '0;
        fis[0] = {8'h00, CMD_READ_FPDMA, 8'h84, FIS_REG_H2D};
        fis[1] = 32'h4000_0030;
        fis[3] = 32'h0000_0010;
        for (int i = 0; i < 5; i++) begin
          add_dword(words, fis[i]);
        end
        expect_tx.push_back(words);
        expect_tx.push_back(load_fw_frame());
        fw_go(5);
        offer_tx_fis(fis, 5, DATA_WORDS * 5, taken);
        if (check_failed(taken == 0)) begin
          fail("command request not taken after the Data FIS");
        end else if (check_failed(tx_frames_seen != frames + 1 || !fw_tx_busy)) begin
          fail("firmware frame sent ahead of a command request that was waiting");
        end
        wait_quiet(100);
        if (check_failed(!fw_tx_done || !fw_tx_good || fw_tx_busy)) begin
          fail("firmware frame not sent once the command path was clear");
        end
      end
    end else if (check_failed(member_errors_seen != '0)) begin
      fail("member error from the host port");
    end

    if (check_failed(tx_done_count == 0)) begin
      fail("no transmit done seen");
    end
    $display("lane word to message: last word of a FIS to message %0d..%0d ns, second word of a Data FIS to DATA_START %0d..%0d ns",
             fis_latency_min, fis_latency_max, start_latency_min, start_latency_max);
    $display("receive FIFO fill at most %0d of 8", rx_fill_max);
    $display("messages %0d, data ends %0d, transmit frames %0d, errors %0d", messages_seen, data_ends_seen, tx_frames_seen, errors);
    $display("link_port_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

  initial begin : watchdog
    #20ms;
    $display("link_port_tb: %0d passed, %0d failed", passed, errors + 1);
    $error("watchdog");
    $finish;
  end

endmodule
