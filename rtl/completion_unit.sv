// Host side of NCQ: takes queued commands, keeps per-tag state and reports completions.
module completion_unit
  import starling_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_rst_n,
  input  logic             host_reset,
  input  logic             scan_en,

  // HOST PORT RECEIVE MESSAGES
  input  logic             host_rx_msg_valid,
  output logic             host_rx_msg_ready,
  input  logic [1:0]       host_rx_msg_kind,
  input  logic [6:0][31:0] host_rx_msg_dw,
  input  logic [2:0]       host_rx_msg_ndw,
  input  logic             host_rx_msg_good,
  input  logic [4:0]       host_rx_msg_sectors,

  // HOST PORT TRANSMIT
  output logic             host_tx_req_valid,
  input  logic             host_tx_req_ready,
  output logic [6:0][31:0] host_tx_req_dw,
  output logic [2:0]       host_tx_req_ndw,
  output logic [4:0]       host_tx_req_sectors,
  input  logic             host_tx_done_valid,
  input  logic             host_tx_done_good,

  // HOST DATA FIS EVENTS TO THE DISPATCHER
  output logic             data_msg_valid,
  output logic             data_msg_end,      // 0 Data FIS header, 1 Data FIS end
  output logic             data_msg_good,
  output logic [4:0]       data_msg_sectors,

  // DATA PHASE FRAMES FROM THE DISPATCHER
  input  logic             phase_valid,
  output logic             phase_ready,
  input  logic [6:0][31:0] phase_dw,
  input  logic [2:0]       phase_ndw,
  input  logic [4:0]       phase_sectors,
  input  logic             phase_hold,
  output logic             phase_done_valid,
  output logic             phase_done_good,

  // COMMANDS TO THE MAPPER
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [5:0]       cmd_tag,           // generation bit and host tag
  output logic [47:0]      cmd_lba,
  output logic [8:0]       cmd_count,
  output logic             cmd_write,

  // ROW OPERATIONS
  input  logic             row_insert_valid,
  input  logic [5:0]       row_insert_tag,
  input  logic             row_insert_last,
  input  logic             row_end_valid,
  input  logic [5:0]       row_end_tag,
  input  logic             row_end_err,

  // STATUS
  output logic [31:0]      host_sactive,
  output logic [31:0]      host_tag_gen,

  // HOST-TAG CONTEXT BIST
  input  logic             ctx_bist_en,
  input  logic             ctx_bist_write,
  input  logic             ctx_bist_compare,
  input  logic [5:0]       ctx_bist_addr,
  input  logic [1:0]       ctx_bist_pattern,
  input  logic             ctx_bist_clear,
  output logic             ctx_bist_fail
);

  // PER-TAG STATE
  logic [31:0]     active_q;
  logic [31:0]     gen_q;
  logic [31:0]     error_q;         // a row of the running command failed
  logic [31:0]     done_good_q;     // completed, waiting for a Set Device Bits FIS
  logic [31:0]     done_error_q;
  logic [31:0]     duplicate_q;     // malformed command on a tag still outstanding
  logic [4:0]      rows_open_q [32];
  logic [31:0]     finished;

  // FRAME IN FLIGHT
  logic            sent_reply_q;
  logic            sent_error_q;    // error report for sent_tag_q
  logic            sent_duplicate_q;
  logic [4:0]      sent_tag_q;
  logic            sent_good_q;     // good Set Device Bits FIS naming every done_good_q tag
  logic [31:0]     sent_tag_hot;

  assign sent_tag_hot = 32'd1 << sent_tag_q;

  // COMMAND DECODE
  logic            fis_message;
  logic            is_command;
  logic [4:0]      new_tag;
  logic [15:0]     new_count;
  logic [47:0]     new_lba;
  logic [7:0]      count_minus_one;
  logic [37:0]     last_lba;
  logic            count_bad;
  logic            range_bad;
  logic            tag_busy;
  logic            accept_command;
  logic            store_command;
  logic [5:0]      reply_count_q;   // Register D2H FISes still to send

  assign fis_message = host_rx_msg_valid && (host_rx_msg_kind == MSG_FIS);
  assign is_command = host_rx_msg_good
                   && (host_rx_msg_ndw == 3'd5)
                   && (host_rx_msg_dw[0][7:0] == FIS_REG_H2D)
                   && host_rx_msg_dw[0][15]
                   && ((host_rx_msg_dw[0][23:16] == CMD_READ_FPDMA)
                    || (host_rx_msg_dw[0][23:16] == CMD_WRITE_FPDMA));
  assign new_tag = host_rx_msg_dw[3][7:3];
  assign new_count = {host_rx_msg_dw[2][31:24], host_rx_msg_dw[0][31:24]};
  assign new_lba = {host_rx_msg_dw[2][23:0], host_rx_msg_dw[1][23:0]};
  assign count_minus_one = 8'(new_count - 16'd1);
  assign count_bad = (new_count == 16'd0) || (new_count > 16'(MAX_HOST_SECTORS));

  // Rows are 32 bits wide, so with five members the last sector is 2^37 - 1. The member
  // count is not known here. With three or four members the last row ends lower, and a row
  // beyond it shows in the upper bits of the row that the mapper emits.
  assign last_lba = {1'b0, new_lba[36:0]} + 38'(count_minus_one);
  assign range_bad = (new_lba[47:37] != 11'd0) || last_lba[37];

  // A tag whose Set Device Bits FIS is on the lane may come back before the frame's status.
  assign tag_busy = active_q[new_tag]
                 || (done_good_q[new_tag] && !sent_good_q)
                 || (done_error_q[new_tag] && !(sent_error_q && (sent_tag_q == new_tag)));

  assign host_rx_msg_ready = host_reset || (host_rx_msg_kind != MSG_FIS) || (reply_count_q != 6'h3F);
  assign accept_command = fis_message && is_command && host_rx_msg_ready && !host_reset;
  assign store_command = accept_command && !tag_busy && !count_bad && !range_bad;

  // DATA FIS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_msg_valid <= 1'b0;
      data_msg_end <= 1'b0;
      data_msg_good <= 1'b0;
      data_msg_sectors <= '0;
    end else begin
      data_msg_valid <= host_rx_msg_valid && (host_rx_msg_kind != MSG_FIS) && !host_reset;
      data_msg_end <= (host_rx_msg_kind == MSG_DATA_END);
      data_msg_good <= host_rx_msg_good;
      data_msg_sectors <= host_rx_msg_sectors;
    end
  end

  // COMMAND QUEUE
  // The host-tag context memory is the queue itself: commands are written in arrival order
  // with their tag, and the word read at the head drives the mapper until it takes it. The
  // macro keeps its output between reads, and no read starts while a command waits.
  logic [5:0]      queue_head_q;
  logic [5:0]      queue_tail_q;
  logic            queue_empty;
  logic            fetch_start;
  logic [2:0]      fetch_pipe_q;
  logic            fetch_busy;
  logic            ctx_req;
  logic [5:0]      ctx_addr;
  logic [63:0]     ctx_wdata;
  logic [63:0]     ctx_rdata;

  assign queue_empty = (queue_head_q == queue_tail_q);
  assign fetch_busy = (fetch_pipe_q != 3'b000) || cmd_valid;
  assign fetch_start = !queue_empty && !fetch_busy && !store_command && !host_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
    end else if (host_reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
    end else begin
      if (store_command) begin
        queue_tail_q <= queue_tail_q + 6'd1;
      end
      if (fetch_start) begin
        queue_head_q <= queue_head_q + 6'd1;
      end
    end
  end

  // HOST-TAG CONTEXT
  assign ctx_req = store_command || fetch_start;
  assign ctx_addr = {1'b0, store_command ? queue_tail_q[4:0] : queue_head_q[4:0]};
  assign ctx_wdata = {gen_q[new_tag],
                      new_tag,
                      (host_rx_msg_dw[0][23:16] == CMD_WRITE_FPDMA),
                      new_count[8:0],
                      new_lba};

  sram_64x64 u_ctx_host (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_rst_n   (bist_rst_n),
    .req          (ctx_req),
    .write        (store_command),
    .addr         (ctx_addr),
    .wdata        (ctx_wdata),
    .rdata        (ctx_rdata),
    .bist_en      (ctx_bist_en),
    .bist_write   (ctx_bist_write),
    .bist_compare (ctx_bist_compare),
    .bist_addr    (ctx_bist_addr),
    .bist_pattern (ctx_bist_pattern),
    .bist_clear   (ctx_bist_clear),
    .bist_fail    (ctx_bist_fail)
  );

  // COMMAND TO THE MAPPER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe_q <= '0;
      cmd_valid <= 1'b0;
    end else if (host_reset) begin
      fetch_pipe_q <= '0;
      cmd_valid <= 1'b0;
    end else begin
      fetch_pipe_q <= {fetch_pipe_q[1:0], fetch_start};
      if (fetch_pipe_q[2]) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  assign cmd_tag = ctx_rdata[63:58];
  assign cmd_write = ctx_rdata[57];
  assign cmd_count = ctx_rdata[56:48];
  assign cmd_lba = ctx_rdata[47:0];

  // ROW COUNTS AND COMPLETION
  // A stored command counts one open row for its missing last row, and the insert of the last
  // row does not count, so the command is finished when its count returns to zero. A row event
  // whose generation bit differs belongs to a command dropped by a host port reset.
  logic            insert_current;
  logic            end_current;
  logic [31:0]     insert_hit;
  logic [31:0]     end_hit;

  assign insert_current = row_insert_valid && !row_insert_last
                       && (row_insert_tag[5] == gen_q[row_insert_tag[4:0]]);
  assign end_current = row_end_valid && (row_end_tag[5] == gen_q[row_end_tag[4:0]]);

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      insert_hit[t] = insert_current && (row_insert_tag[4:0] == 5'(t));
      end_hit[t] = end_current && (row_end_tag[4:0] == 5'(t));
      finished[t] = active_q[t] && (rows_open_q[t] == 5'd0) && !sent_good_q;
    end
  end

  // COMPLETION FRAMES
  // The DWORDs are formed from the reply flag or the tags in flight while the port reads the
  // frame. A good Set Device Bits FIS names every done_good_q tag, and no command finishes
  // until its status is back, so that mask holds still while it is in flight.
  typedef enum logic {
    SEND_IDLE,
    SEND_WAIT
  } send_state_t;

  send_state_t     send_state;
  logic            comp_valid;
  logic            comp_ready;
  logic [6:0][31:0] comp_dw;
  logic [2:0]      comp_ndw;
  logic            comp_done_valid;
  logic            comp_done_good;
  logic            single_pending;
  logic [31:0]     single_mask;
  logic [4:0]      single_tag;
  logic            status_good;
  logic            reply_sent_good;
  logic            good_sent;
  logic [31:0]     error_sent;
  logic [31:0]     duplicate_sent;

  // lowest pending error tag, errors before duplicates, one per frame
  assign single_pending = (done_error_q != 32'd0) || (duplicate_q != 32'd0);
  assign single_mask = (done_error_q != 32'd0) ? done_error_q : duplicate_q;

  always_comb begin
    single_tag = '0;
    for (int t = 31; t >= 0; t--) begin
      if (single_mask[t]) begin
        single_tag = 5'(t);
      end
    end
  end

  assign status_good = comp_done_valid && comp_done_good;
  assign reply_sent_good = status_good && sent_reply_q;
  assign good_sent = status_good && sent_good_q;
  assign error_sent = (status_good && sent_error_q) ? sent_tag_hot : 32'd0;
  assign duplicate_sent = (status_good && sent_duplicate_q) ? sent_tag_hot : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      comp_valid <= 1'b0;
      sent_reply_q <= 1'b0;
      sent_error_q <= 1'b0;
      sent_duplicate_q <= 1'b0;
      sent_tag_q <= '0;
      sent_good_q <= 1'b0;
    end else if (host_reset) begin
      send_state <= SEND_IDLE;
      comp_valid <= 1'b0;
      sent_reply_q <= 1'b0;
      sent_error_q <= 1'b0;
      sent_duplicate_q <= 1'b0;
      sent_good_q <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (!comp_valid) begin
            sent_reply_q <= 1'b0;
            sent_error_q <= 1'b0;
            sent_duplicate_q <= 1'b0;
            sent_good_q <= 1'b0;
            if (reply_count_q != 6'd0) begin
              comp_valid <= 1'b1;
              sent_reply_q <= 1'b1;
            end else if (single_pending) begin
              comp_valid <= 1'b1;
              sent_error_q <= (done_error_q != 32'd0);
              sent_duplicate_q <= (done_error_q == 32'd0);
              sent_tag_q <= single_tag;
            end else if (done_good_q != 32'd0) begin
              comp_valid <= 1'b1;
              sent_good_q <= 1'b1;
            end
          end else if (comp_ready) begin
            comp_valid <= 1'b0;
            send_state <= SEND_WAIT;
          end
        end

        SEND_WAIT: begin
          // A frame with bad status is sent again, because the host would otherwise wait forever.
          if (comp_done_valid) begin
            send_state <= SEND_IDLE;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // completion frame DWORDs
  always_comb begin
    comp_dw = '0;
    if (sent_reply_q) begin
      comp_ndw = 3'd5;
      comp_dw[0] = {8'h00, 8'h40, 8'h00, FIS_REG_D2H};
    end else begin
      comp_ndw = 3'd2;
      if (sent_error_q || sent_duplicate_q) begin
        comp_dw[0] = {8'h04, 8'h41, 8'h40, FIS_SET_DEVICE_BITS};
        comp_dw[1] = sent_tag_hot;
      end else begin
        comp_dw[0] = {8'h00, 8'h40, 8'h40, FIS_SET_DEVICE_BITS};
        comp_dw[1] = done_good_q;
      end
    end
  end

  // PER-TAG UPDATE
  logic [31:0]     command_hot;
  logic [31:0]     stored_hot;
  logic [31:0]     malformed_hot;
  logic [31:0]     duplicate_hot;

  assign command_hot = accept_command ? (32'd1 << new_tag) : 32'd0;
  assign duplicate_hot = tag_busy ? command_hot : 32'd0;
  assign malformed_hot = (!tag_busy && (count_bad || range_bad)) ? command_hot : 32'd0;
  assign stored_hot = store_command ? command_hot : 32'd0;

  // Row counts run through a 5-bit shift sequence (x^5 + x^3 + 1, XNOR feedback) instead of
  // binary, so a step either way is a shift. The sequence starts at zero and repeats after 31
  // steps, which is above the 17 rows that one command can span.
  localparam logic [4:0] ROWS_ONE = 5'b00001;

  // Each tag's count sits behind its own clock gate, which opens on a store or
  // on one row event alone. The counts need no reset, because only an active
  // tag's count is read.
  for (genvar t = 0; t < 32; t++) begin : gen_rows
    logic       rows_clk;
    logic [4:0] rows_up;
    logic [4:0] rows_down;
    logic [4:0] count_q;

    assign rows_up = {rows_open_q[t][3:0], rows_open_q[t][4] ~^ rows_open_q[t][2]};
    assign rows_down = {rows_open_q[t][0] ~^ rows_open_q[t][3], rows_open_q[t][4:1]};

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stored_hot[t] || (insert_hit[t] != end_hit[t])),
      .test_enable(scan_en),
      .gated_clk  (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      if (stored_hot[t]) begin
        count_q <= ROWS_ONE;
      end else if (insert_hit[t]) begin
        count_q <= rows_up;
      end else begin
        count_q <= rows_down;
      end
    end

    assign rows_open_q[t] = count_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
      gen_q <= '0;
      error_q <= '0;
      done_good_q <= '0;
      done_error_q <= '0;
      duplicate_q <= '0;
      reply_count_q <= '0;
    end else if (host_reset) begin
      gen_q <= gen_q ^ active_q;
      active_q <= '0;
      done_good_q <= '0;
      done_error_q <= '0;
      duplicate_q <= '0;
      reply_count_q <= '0;
    end else begin
      reply_count_q <= reply_count_q + 6'(accept_command) - 6'(reply_sent_good);
      active_q <= (active_q & ~finished) | stored_hot;
      error_q <= (error_q | (row_end_err ? end_hit : 32'd0)) & ~stored_hot;
      done_good_q <= (good_sent ? 32'd0 : done_good_q) | (finished & ~error_q);
      done_error_q <= (done_error_q & ~error_sent) | (finished & error_q) | malformed_hot;
      duplicate_q <= (duplicate_q & ~duplicate_sent) | duplicate_hot;
    end
  end

  assign host_sactive = active_q | done_good_q | done_error_q;
  assign host_tag_gen = gen_q;

  // TRANSMIT ARBITER
  host_tx_arbiter u_host_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_reset       (host_reset),
    .comp_valid       (comp_valid),
    .comp_ready       (comp_ready),
    .comp_dw          (comp_dw),
    .comp_ndw         (comp_ndw),
    .comp_done_valid  (comp_done_valid),
    .comp_done_good   (comp_done_good),
    .phase_valid      (phase_valid),
    .phase_ready      (phase_ready),
    .phase_dw         (phase_dw),
    .phase_ndw        (phase_ndw),
    .phase_sectors    (phase_sectors),
    .phase_hold       (phase_hold),
    .phase_done_valid (phase_done_valid),
    .phase_done_good  (phase_done_good),
    .tx_req_valid     (host_tx_req_valid),
    .tx_req_ready     (host_tx_req_ready),
    .tx_req_dw        (host_tx_req_dw),
    .tx_req_ndw       (host_tx_req_ndw),
    .tx_req_sectors   (host_tx_req_sectors),
    .tx_done_valid    (host_tx_done_valid),
    .tx_done_good     (host_tx_done_good)
  );

  // UNUSED FIELDS
  logic unused_fields;
  assign unused_fields = ^{host_rx_msg_dw[6:4], new_count[15:9]};

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n)
    (active_q & ((sent_good_q ? 32'd0 : done_good_q)
                 | (done_error_q & ~(sent_error_q ? sent_tag_hot : 32'd0)))) == 32'd0);

endmodule
