// SATA transport-layer port between one link companion and the core.
module link_port
  import link_pkg::RX_TAG_BITS, link_pkg::TAG_MARK;
#(
  parameter int ROLE = 0   // 0 device role (host port), 1 host role (drive port)
) (
  input  logic               clk,
  input  logic               clk_rst_n,
  input  logic               lclk,
  input  logic               lclk_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               port_reset,        // soft reset from the register file
  input  logic               enable,            // member frames allowed (host role)
  input  logic               fw_data,           // Data FIS to the firmware slot (device role)

  // LANES
  input  logic [15:0]        rx_data,
  input  logic               rx_frame,
  output logic [15:0]        tx_data,
  output logic               tx_frame,

  // RECEIVE MESSAGES
  output logic               rx_msg_valid,
  input  logic               rx_msg_ready,
  output logic [1:0]         rx_msg_kind,
  output logic [6:0][31:0]   rx_msg_dw,
  output logic [2:0]         rx_msg_ndw,
  output logic               rx_msg_good,
  output logic [4:0]         rx_msg_sectors,
  input  logic               rx_slot_valid,
  output logic               rx_slot_ready,
  input  logic [6:0]         rx_slot,

  // TRANSMIT REQUESTS
  input  logic               tx_req_valid,
  input  logic               tx_req_coming,     // a frame is chosen, its request follows (host role)
  output logic               tx_req_ready,
  input  logic [6:0][31:0]   tx_req_dw,
  input  logic [2:0]         tx_req_ndw,
  input  logic [4:0]         tx_req_sectors,
  input  logic               tx_slot_valid,
  output logic               tx_slot_ready,
  input  logic [6:0]         tx_slot,
  output logic               tx_done_valid,
  output logic               tx_done_good,

  // FIRMWARE MAILBOX
  input  logic               fw_tx_go,
  input  logic [2:0]         fw_tx_ndw,
  input  logic               fw_tx_with_data,
  output logic               fw_tx_busy,
  output logic               fw_tx_done,
  output logic               fw_tx_good,
  output logic               reset_frame_valid,  // firmware's reset frame to a member (host role)
  output logic [2:0]         reset_frame_member,
  input  logic               mbox_release,
  input  logic               mbox_overflow_clear,
  output logic               mbox_full,
  output logic               mbox_overflow,
  output logic [2:0]         mbox_ndw,
  output logic               lanes_stopped,
  output logic [4:0]         member_error,      // ERR from a member (host role)

  // BUFFER WRITE REQUESTER
  output logic               buf_write_valid,
  output logic [6:0]         buf_write_slot,
  output logic [5:0]         buf_write_word,
  output logic [63:0]        buf_write_data,
  input  logic               buf_write_grant,

  // BUFFER READ REQUESTER
  output logic               buf_read_valid,
  output logic [6:0]         buf_read_slot,
  output logic [5:0]         buf_read_word,
  input  logic               buf_read_grant,
  input  logic               buf_read_rsp_valid,
  input  logic [63:0]        buf_read_rsp_data
);

  // FIFO DEPTHS
  // A receive row holds four lane words, 80 ns or 9.2 clk cycles of a frame.
  // The lanes have no flow control inside a frame, so the receive FIFO takes
  // every parser stall. A pushed row reaches the parser after about 26 ns,
  // and a popped row shows in lclk again after about 45 ns, so with eight
  // rows the parser can hold a row at the head for 7 x 80 - 71 = 489 ns,
  // about 56 clk cycles, before a word is lost. That covers the 32-cycle slot
  // wait at the start of a Data FIS, which four rows (19 cycles) would not.
  localparam int RX_ADDR_BITS = 3;
  // The transmit FIFO is refilled through a loop of about 120 ns: the read
  // pointer into clk (26 ns), the request register (9 ns), the bank latency
  // and push (44 ns) and the write pointer into lclk (40 ns). The lane sends
  // a row in 80 ns, so four rows started full keep it fed while a read waits
  // up to 3 x 80 - 120 = 120 ns, about 13 clk cycles, for its grant.
  localparam int TX_ADDR_BITS = 2;
  // A host Data FIS can have 16 slots handed ahead. A member command moves
  // at most 8 sectors, and the dispatcher hands a drive Data FIS its slots
  // only into an empty queue, so the drive port needs 8.
  localparam int SLOT_ADDR_BITS = (ROLE == 1) ? 3 : 4;

  // PAD REGISTERS
  logic [15:0] rx_data_q;
  logic        rx_frame_q;
  logic [15:0] tx_data_q;
  logic        tx_frame_q;

  // LCLK HALF
  logic        reset_lclk;
  logic        held;               // lclk half in reset
  logic        held_long;
  logic        pending;            // reset waits for the end of a transmit frame
  logic        stopped;            // held and the receive frame flag seen low
  logic        rx_low_seen;
  logic        lane_rst_n;
  logic        go_synced;
  logic        go_seen;
  logic        go_edge;
  logic        tx_start;
  logic        tx_busy;
  logic        lane_frame;
  logic [15:0] lane_word;

  // CLK HALF
  logic        core_rst_n;
  logic        tx_rst_n;
  logic        tx_reset;           // transmit builder and its slot queue in reset
  logic        tx_reset_wait;      // port reset waits for a started frame to be fed
  logic        frame_open;
  logic        held_synced;
  logic        stopped_synced;
  logic        wait_lclk;
  logic        port_ready;
  logic        rx_synced;
  logic        go_toggle;
  logic        frame_go;
  logic [4:0]  frame_sectors;
  logic [2:0]  frame_ndw;

  // FIFOS
  logic [3:0]             rx_write_parts;
  logic                   rx_write_ahead;
  logic                   rx_push;
  logic [RX_TAG_BITS-1:0] rx_push_tag;
  logic [RX_ADDR_BITS:0]  rx_free;
  logic                   rx_head_valid;
  logic [RX_TAG_BITS-1:0] rx_head_tag;
  logic [63:0]            rx_head;
  logic                   rx_pop;
  logic                   rx_is_mark;
  logic                   gate_pop;
  logic                   parser_valid;
  logic                   parser_pop;
  logic                   tx_push;
  logic                   tx_push_first;
  logic                   tx_push_half;
  logic [63:0]            tx_push_data;
  logic [TX_ADDR_BITS:0]  tx_free;
  logic                   tx_head_valid;
  logic                   tx_head_first;
  logic                   tx_head_half;
  logic [63:0]            tx_head;
  logic                   tx_pop;

  // SLOT QUEUES
  logic                    rx_slot_full;
  logic                    rx_slot_next_full;
  logic [SLOT_ADDR_BITS:0] rx_slot_count;
  logic [6:0]              rx_slot_head;
  logic                    rx_slot_pop;
  logic                    rx_slot_flush;
  logic                    tx_slot_full;
  logic                    tx_slot_next_full;
  logic [6:0]              tx_slot_head;
  logic [SLOT_ADDR_BITS:0] tx_slot_count;
  logic                    tx_slot_pop;

  logic        status_valid;
  logic        status_good;

  // PAD REGISTERS
  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      rx_data_q <= '0;
      rx_frame_q <= 1'b0;
      tx_data_q <= '0;
      tx_frame_q <= 1'b0;
    end else begin
      rx_data_q <= rx_data;
      rx_frame_q <= rx_frame;
      tx_data_q <= lane_word;
      tx_frame_q <= lane_frame;
    end
  end

  assign tx_data = tx_data_q;
  assign tx_frame = tx_frame_q;

  // LCLK HALF RESET
  sync_2ff #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk  (lclk),
    .rst_n(lclk_rst_n),
    .d    (port_reset),
    .q    (reset_lclk)
  );

  // A port reset that arrives during a transmit frame is kept pending until the
  // frame ends, so the lane never cuts a frame short. The hold comes one cycle
  // after the request and never drops a start. The clk half can send a start
  // toggle one clk cycle after the port reset, which may then arrive one lclk
  // cycle after the request, and it feeds that frame to its end.
  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      held <= 1'b1;
      held_long <= 1'b0;
      pending <= 1'b0;
    end else if (held) begin
      pending <= 1'b0;
      held_long <= 1'b1;
      if (!reset_lclk && held_long) begin
        held <= 1'b0;
        held_long <= 1'b0;
      end
    end else begin
      if (reset_lclk) begin
        pending <= 1'b1;
      end
      if (pending && !tx_busy && !go_edge) begin
        held <= 1'b1;
        pending <= 1'b0;
      end
    end
  end

  // The low receive flag counts from the reset request, not from the hold, so a
  // receive frame that outlasts the transmit frame does not add its length.
  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      rx_low_seen <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (!reset_lclk && !held && !pending) begin
        rx_low_seen <= 1'b0;
      end else if (!rx_frame_q) begin
        rx_low_seen <= 1'b1;
      end
      stopped <= held && (rx_low_seen || !rx_frame_q);
    end
  end

  // Scan controls every lclk flip-flop from the pad reset
  assign lane_rst_n = test_mode ? lclk_rst_n : (lclk_rst_n && !held);

  // FRAME START HANDSHAKE
  // The frame length is held in the transmit builder until the next frame,
  // long after the lclk half has read it.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      go_toggle <= 1'b0;
    end else if (frame_go) begin
      go_toggle <= !go_toggle;
    end
  end

  sync_2ff u_go_sync (
    .clk  (lclk),
    .rst_n(lclk_rst_n),
    .d    (go_toggle),
    .q    (go_synced)
  );

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      go_seen <= 1'b0;
    end else begin
      go_seen <= go_synced;
    end
  end

  assign go_edge = go_synced ^ go_seen;
  assign tx_start = go_edge && !held && !tx_busy;

  // LANES
  link_rx_lane #(.FREE_BITS(RX_ADDR_BITS + 1)) u_rx_lane (
    .lclk       (lclk),
    .rst_n      (lane_rst_n),
    .active     (!held),
    .rx_data_q  (rx_data_q),
    .rx_frame_q (rx_frame_q),
    .fifo_free  (rx_free),
    .write_parts(rx_write_parts),
    .write_ahead(rx_write_ahead),
    .push       (rx_push),
    .tag        (rx_push_tag)
  );

  link_tx_lane u_tx_lane (
    .lclk         (lclk),
    .rst_n        (lane_rst_n),
    .start        (tx_start),
    .start_sectors(frame_sectors),
    .start_ndw    (frame_ndw),
    .head_valid   (tx_head_valid),
    .head_first   (tx_head_first),
    .head_half    (tx_head_half),
    .head         (tx_head),
    .pop          (tx_pop),
    .lane_frame   (lane_frame),
    .lane_word    (lane_word),
    .busy         (tx_busy)
  );

  // FIFOS
  async_fifo #(.PART_BITS(16), .PARTS(4), .TAG_BITS(RX_TAG_BITS), .ADDR_BITS(RX_ADDR_BITS)) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (lclk),
    .wr_rst_n (lclk_rst_n),
    .wr_parts (rx_write_parts),
    .wr_ahead (rx_write_ahead),
    .wr_data  (rx_data_q),
    .wr_push  (rx_push),
    .wr_tag   (rx_push_tag),
    .wr_free  (rx_free),
    .rd_clk   (clk),
    .rd_rst_n (clk_rst_n),
    .rd_pop   (rx_pop),
    .rd_flush (1'b0),
    .rd_valid (rx_head_valid),
    .rd_tag   (rx_head_tag),
    .rd_data  (rx_head)
  );

  async_fifo #(.PART_BITS(64), .PARTS(1), .TAG_BITS(2), .ADDR_BITS(TX_ADDR_BITS)) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (clk_rst_n),
    .wr_parts (tx_push),
    .wr_ahead (1'b0),
    .wr_data  (tx_push_data),
    .wr_push  (tx_push),
    .wr_tag   ({tx_push_first, tx_push_half}),
    .wr_free  (tx_free),
    .rd_clk   (lclk),
    .rd_rst_n (lclk_rst_n),
    .rd_pop   (tx_pop),
    .rd_flush (held),
    .rd_valid (tx_head_valid),
    .rd_tag   ({tx_head_first, tx_head_half}),
    .rd_data  (tx_head)
  );

  // CLK HALF RESET
  assign core_rst_n = test_mode ? clk_rst_n : (clk_rst_n && !port_reset);
  assign tx_rst_n = test_mode ? clk_rst_n : (clk_rst_n && !tx_reset);

  // The transmit builder takes a port reset only between frames. A frame
  // whose start toggle is sent is fed to its end first, since the lane sends
  // it whole, and a short reset is remembered until then. A held lclk half
  // has ended the frame already, after an underrun, so it is fed no further.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tx_reset <= 1'b1;
      tx_reset_wait <= 1'b0;
    end else if (frame_open && !held_synced) begin
      if (port_reset) begin
        tx_reset_wait <= 1'b1;
      end
    end else begin
      tx_reset <= port_reset || tx_reset_wait;
      tx_reset_wait <= 1'b0;
    end
  end

  sync_2ff #(.RESET_VALUE(1'b1)) u_held_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (held),
    .q    (held_synced)
  );

  sync_2ff u_stopped_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (stopped),
    .q    (stopped_synced)
  );

  // After a reset of the clk half the port waits until the lclk half has been
  // held and released again, which may be a whole transmit frame later.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      wait_lclk <= 1'b0;
      port_ready <= 1'b0;
      lanes_stopped <= 1'b0;
    end else begin
      if (held_synced) begin
        wait_lclk <= 1'b0;
      end else if (port_reset) begin
        wait_lclk <= 1'b1;
      end
      port_ready <= !port_reset && !wait_lclk && !held_synced;
      lanes_stopped <= port_reset && !wait_lclk && stopped_synced && !rx_synced && !rx_head_valid;
    end
  end

  // RECEIVE GATE
  // Entries older than the lane's reset mark are dropped, so nothing received
  // before a port reset reaches the parser.
  assign rx_is_mark = rx_head_tag == TAG_MARK;
  assign gate_pop = rx_head_valid && (!rx_synced || rx_is_mark);
  assign parser_valid = rx_head_valid && rx_synced && !rx_is_mark;
  assign rx_pop = gate_pop || parser_pop;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_synced <= 1'b0;
    end else if (port_reset) begin
      rx_synced <= 1'b0;
    end else if (rx_head_valid && rx_is_mark) begin
      rx_synced <= 1'b1;
    end
  end

  // SLOT QUEUES
  // Ready is a register, so the command path sees no queue pointers behind
  // it. It is loaded with the queue's fullness after this cycle's push, pop
  // and flush, because a compare of the present count stops a queue one row
  // short after a pause.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_slot_ready <= 1'b0;
      tx_slot_ready <= 1'b0;
    end else begin
      rx_slot_ready <= !port_reset && !wait_lclk && !held_synced && !rx_slot_next_full;
      tx_slot_ready <= !port_reset && !wait_lclk && !held_synced && !tx_slot_next_full;
    end
  end

  sync_fifo #(.WIDTH(7), .ADDR_BITS(SLOT_ADDR_BITS)) u_rx_slots (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .flush    (rx_slot_flush),
    .push     (rx_slot_valid && rx_slot_ready),
    .push_data(rx_slot),
    .pop      (rx_slot_pop),
    .full     (rx_slot_full),
    .next_full(rx_slot_next_full),
    .head     (rx_slot_head),
    .count    (rx_slot_count)
  );

  sync_fifo #(.WIDTH(7), .ADDR_BITS(SLOT_ADDR_BITS)) u_tx_slots (
    .clk      (clk),
    .rst_n    (tx_rst_n),
    .scan_en  (scan_en),
    .flush    (1'b0),
    .push     (tx_slot_valid && tx_slot_ready),
    .push_data(tx_slot),
    .pop      (tx_slot_pop),
    .full     (tx_slot_full),
    .next_full(tx_slot_next_full),
    .head     (tx_slot_head),
    .count    (tx_slot_count)
  );

  // FIS ENGINES
  fis_rx #(.ROLE(ROLE)) u_fis_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .fw_data            (fw_data),
    .entry_valid        (parser_valid),
    .entry_tag          (rx_head_tag),
    .entry_data         (rx_head),
    .entry_pop          (parser_pop),
    .rx_msg_valid       (rx_msg_valid),
    .rx_msg_ready       (rx_msg_ready),
    .rx_msg_kind        (rx_msg_kind),
    .rx_msg_dw          (rx_msg_dw),
    .rx_msg_ndw         (rx_msg_ndw),
    .rx_msg_good        (rx_msg_good),
    .rx_msg_sectors     (rx_msg_sectors),
    .slot_valid         (rx_slot_count != '0),
    .slot_head          (rx_slot_head),
    .slot_pop           (rx_slot_pop),
    .slot_flush         (rx_slot_flush),
    .write_valid        (buf_write_valid),
    .write_slot         (buf_write_slot),
    .write_word         (buf_write_word),
    .write_data         (buf_write_data),
    .write_grant        (buf_write_grant),
    .mbox_release       (mbox_release),
    .mbox_overflow_clear(mbox_overflow_clear),
    .mbox_full          (mbox_full),
    .mbox_overflow      (mbox_overflow),
    .mbox_ndw           (mbox_ndw),
    .status_valid       (status_valid),
    .status_good        (status_good),
    .member_error       (member_error)
  );

  fis_tx #(.ROLE(ROLE), .FREE_BITS(TX_ADDR_BITS + 1)) u_fis_tx (
    .clk            (clk),
    .rst_n          (tx_rst_n),
    .scan_en        (scan_en),
    .ready          (port_ready),
    .stop           (port_reset),
    .tx_req_valid   (tx_req_valid),
    .tx_req_coming  (tx_req_coming),
    .tx_req_ready   (tx_req_ready),
    .tx_req_dw      (tx_req_dw),
    .tx_req_ndw     (tx_req_ndw),
    .tx_req_sectors (tx_req_sectors),
    .slot_head      (tx_slot_head),
    .slot_count     (5'(tx_slot_count)),
    .slot_pop       (tx_slot_pop),
    .tx_done_valid  (tx_done_valid),
    .tx_done_good   (tx_done_good),
    .fw_tx_go       (fw_tx_go),
    .fw_tx_ndw      (fw_tx_ndw),
    .fw_tx_with_data(fw_tx_with_data),
    .fw_tx_busy     (fw_tx_busy),
    .fw_tx_done     (fw_tx_done),
    .fw_tx_good     (fw_tx_good),
    .reset_frame_valid  (reset_frame_valid),
    .reset_frame_member (reset_frame_member),
    .status_valid   (status_valid),
    .status_good    (status_good),
    .fifo_free      (tx_free),
    .fifo_push      (tx_push),
    .fifo_first     (tx_push_first),
    .fifo_half      (tx_push_half),
    .fifo_data      (tx_push_data),
    .frame_go       (frame_go),
    .frame_open     (frame_open),
    .frame_sectors  (frame_sectors),
    .frame_ndw      (frame_ndw),
    .read_valid     (buf_read_valid),
    .read_slot      (buf_read_slot),
    .read_word      (buf_read_word),
    .read_grant     (buf_read_grant),
    .read_rsp_valid (buf_read_rsp_valid),
    .read_rsp_data  (buf_read_rsp_data)
  );

endmodule
