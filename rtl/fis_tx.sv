// Transmit FIS builder and buffer reader of one link port.
module fis_tx
  import starling_pkg::slot_t, starling_pkg::SLOT_HOST_TX_MBOX, starling_pkg::SLOT_DRIVE_TX_MBOX, starling_pkg::SLOT_FW_DATA;
  import link_pkg::TX_ENTRY_BITS;
#(
  parameter int ROLE = 0,          // 0 device role, 1 host role
  parameter int FREE_BITS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ready,        // both halves of the port are out of reset
  input  logic                     enable,       // drive port may send member frames

  // COMMAND PATH
  input  logic                     tx_req_valid,
  output logic                     tx_req_ready,
  input  logic [6:0][31:0]         tx_req_dw,
  input  logic [2:0]               tx_req_ndw,
  input  logic [4:0]               tx_req_sectors,
  input  logic [6:0]               slot_head,
  input  logic [4:0]               slot_count,
  output logic                     slot_pop,
  output logic                     tx_done_valid,
  output logic                     tx_done_good,

  // FIRMWARE
  input  logic                     fw_tx_go,
  input  logic [2:0]               fw_tx_ndw,
  input  logic                     fw_tx_with_data,
  output logic                     fw_tx_busy,
  output logic                     fw_tx_done,
  output logic                     fw_tx_good,

  // TRANSMIT STATUS FRAME
  input  logic                     status_valid,
  input  logic                     status_good,

  // TRANSMIT FIFO
  input  logic [FREE_BITS-1:0]     fifo_free,
  output logic                     fifo_push,
  output logic [TX_ENTRY_BITS-1:0] fifo_entry,
  output logic                     frame_go,
  output logic [11:0]              frame_dwords,

  // BUFFER READS
  output logic                     read_valid,
  output logic [6:0]               read_slot,
  output logic [5:0]               read_word,
  input  logic                     read_grant,
  input  logic                     read_rsp_valid,
  input  logic [63:0]              read_rsp_data
);

  localparam slot_t MBOX_SLOT = (ROLE == 0) ? SLOT_HOST_TX_MBOX : SLOT_DRIVE_TX_MBOX;

  typedef enum logic [2:0] {
    T_IDLE,
    T_SLOTS,
    T_HEADER,
    T_FETCH,
    T_STATUS
  } state_t;

  state_t      state;
  logic        from_firmware;
  logic        prefer_firmware;
  logic        fw_pending;
  logic [2:0]  fw_ndw;
  logic        fw_with_data;

  logic [2:0]  header_position;
  logic [2:0]  fetch_header_left;
  logic [4:0]  fetch_sectors_left;
  logic [5:0]  fetch_word;
  slot_t       fetch_slot;
  logic [2:0]  header_rsp_left;
  logic        header_odd;
  logic [2:0]  outstanding;
  logic [10:0] push_left;
  logic        go_sent;

  logic        command_ok;
  logic        choose_firmware;
  logic        data_fis;
  logic        header_last;
  logic        header_push;
  logic        issue;
  logic        more_to_fetch;
  logic [2:0]  header_words;
  slot_t       issue_slot;
  logic        rsp_half;
  logic        go_now;

  assign command_ok = tx_req_valid && (ROLE == 0 || enable);
  assign choose_firmware = fw_pending && (!command_ok || prefer_firmware);
  assign data_fis = tx_req_sectors != '0;
  assign header_words = 3'(({1'b0, fw_ndw} + 4'd1) >> 1);

  // COMMAND HEADER
  assign header_last = data_fis || (header_position + 3'd2 >= tx_req_ndw);
  assign header_push = state == T_HEADER && fifo_free != '0;
  assign tx_req_ready = header_push && header_last;

  // READ ISSUE
  assign more_to_fetch = fetch_header_left != '0 || fetch_sectors_left != '0;
  assign issue = state == T_FETCH && !read_valid && more_to_fetch
                 && {{(FREE_BITS-3){1'b0}}, outstanding} < fifo_free;
  assign issue_slot = (fetch_header_left != '0) ? MBOX_SLOT
                      : (fetch_word != '0) ? fetch_slot
                      : from_firmware ? SLOT_FW_DATA : slot_head;
  assign slot_pop = issue && fetch_header_left == '0 && fetch_word == '0 && !from_firmware;

  // FIFO WRITES
  assign rsp_half = header_rsp_left == 3'd1 && header_odd;

  always_comb begin
    fifo_push = 1'b0;
    fifo_entry = '0;
    if (header_push) begin
      fifo_push = 1'b1;
      if (data_fis) begin
        fifo_entry = {1'b1, 32'd0, tx_req_dw[0]};
      end else begin
        fifo_entry[64] = header_position + 3'd1 == tx_req_ndw;
        fifo_entry[31:0] = tx_req_dw[header_position];
        fifo_entry[63:32] = (header_position + 3'd1 < tx_req_ndw) ? tx_req_dw[header_position + 3'd1] : 32'd0;
      end
    end else if (read_rsp_valid) begin
      fifo_push = 1'b1;
      fifo_entry = {rsp_half, rsp_half ? {32'd0, read_rsp_data[31:0]} : read_rsp_data};
    end
  end

  // The frame is announced once the FIFO is full or holds the whole frame, so
  // the lane never waits for a word it has started.
  assign go_now = state == T_FETCH && !go_sent && (fifo_free == '0 || push_left == '0);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= T_IDLE;
      from_firmware <= 1'b0;
      prefer_firmware <= 1'b0;
      fw_pending <= 1'b0;
      fw_ndw <= '0;
      fw_with_data <= 1'b0;
      fw_tx_busy <= 1'b0;
      fw_tx_done <= 1'b0;
      fw_tx_good <= 1'b0;
      tx_done_valid <= 1'b0;
      tx_done_good <= 1'b0;
      header_position <= '0;
      fetch_header_left <= '0;
      fetch_sectors_left <= '0;
      header_rsp_left <= '0;
      header_odd <= 1'b0;
      push_left <= '0;
      go_sent <= 1'b0;
      frame_go <= 1'b0;
      frame_dwords <= '0;
    end else begin
      tx_done_valid <= 1'b0;
      frame_go <= go_now;
      if (go_now) begin
        go_sent <= 1'b1;
      end

      // Firmware request
      if (fw_tx_go && !fw_tx_busy) begin
        fw_tx_done <= 1'b0;
        fw_tx_good <= 1'b0;
        fw_ndw <= fw_tx_ndw;
        fw_with_data <= fw_tx_with_data;
        if (fw_tx_ndw == '0) begin
          fw_tx_done <= 1'b1;
        end else begin
          fw_tx_busy <= 1'b1;
          fw_pending <= 1'b1;
        end
      end

      case (state)
        T_IDLE: begin
          header_position <= '0;
          go_sent <= 1'b0;
          if (ready && choose_firmware) begin
            from_firmware <= 1'b1;
            prefer_firmware <= 1'b0;
            fw_pending <= 1'b0;
            fetch_header_left <= header_words;
            header_rsp_left <= header_words;
            header_odd <= fw_ndw[0];
            fetch_sectors_left <= {4'd0, fw_with_data};
            push_left <= {8'd0, header_words} + (fw_with_data ? 11'd64 : 11'd0);
            frame_dwords <= {9'd0, fw_ndw} + (fw_with_data ? 12'd128 : 12'd0);
            state <= T_FETCH;
          end else if (ready && command_ok) begin
            from_firmware <= 1'b0;
            prefer_firmware <= 1'b1;
            header_rsp_left <= '0;
            header_odd <= 1'b0;
            if (data_fis) begin
              push_left <= {tx_req_sectors, 6'd0};
              frame_dwords <= {tx_req_sectors, 7'd0} + 12'd1;
              state <= T_SLOTS;
            end else begin
              push_left <= '0;
              frame_dwords <= {9'd0, tx_req_ndw};
              state <= T_HEADER;
            end
          end
        end

        T_SLOTS: begin
          if (slot_count >= tx_req_sectors) begin
            state <= T_HEADER;
          end
        end

        T_HEADER: begin
          if (header_push) begin
            header_position <= header_position + 3'd2;
            if (header_last) begin
              fetch_header_left <= '0;
              fetch_sectors_left <= tx_req_sectors;
              state <= T_FETCH;
            end
          end
        end

        T_FETCH: begin
          if (issue && fetch_header_left != '0) begin
            fetch_header_left <= fetch_header_left - 1'b1;
          end else if (issue && fetch_word == 6'd63) begin
            fetch_sectors_left <= fetch_sectors_left - 1'b1;
          end
          if (read_rsp_valid) begin
            push_left <= push_left - 1'b1;
            if (header_rsp_left != '0) begin
              header_rsp_left <= header_rsp_left - 1'b1;
            end
          end
          if (go_sent && push_left == '0) begin
            state <= T_STATUS;
          end
        end

        T_STATUS: begin
          if (status_valid) begin
            state <= T_IDLE;
            if (from_firmware) begin
              fw_tx_busy <= 1'b0;
              fw_tx_done <= 1'b1;
              fw_tx_good <= status_good;
            end else begin
              tx_done_valid <= 1'b1;
              tx_done_good <= status_good;
            end
          end
        end

        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  // READ REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
      fetch_word <= '0;
      fetch_slot <= '0;
      outstanding <= '0;
    end else begin
      if (read_grant) begin
        read_valid <= 1'b0;
      end
      if (issue) begin
        read_valid <= 1'b1;
        read_slot <= issue_slot;
        if (fetch_header_left != '0) begin
          read_word <= 6'(header_words - fetch_header_left);
        end else begin
          read_word <= fetch_word;
          fetch_word <= fetch_word + 1'b1;
          fetch_slot <= issue_slot;
        end
      end
      outstanding <= outstanding + 3'(issue) - 3'(read_rsp_valid);
      if (state == T_IDLE) begin
        fetch_word <= '0;
      end
    end
  end

endmodule
