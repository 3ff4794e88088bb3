// Transmit FIS builder and buffer reader of one link port.
module fis_tx
  import starling_pkg::slot_t, starling_pkg::SLOT_HOST_TX_MBOX, starling_pkg::SLOT_DRIVE_TX_MBOX, starling_pkg::SLOT_FW_DATA;
  import starling_pkg::FIS_REG_H2D, starling_pkg::CMD_WRITE_PM;
#(
  parameter int ROLE = 0,          // 0 device role, 1 host role
  parameter int FREE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,        // both halves of the port are out of reset
  input  logic                 stop,         // port reset, no new frame is taken or started

  // COMMAND PATH
  input  logic                 tx_req_valid,
  input  logic                 tx_req_coming,  // a frame is chosen and will be requested (host role)
  output logic                 tx_req_ready,
  input  logic [6:0][31:0]     tx_req_dw,
  input  logic [2:0]           tx_req_ndw,
  input  logic [4:0]           tx_req_sectors,
  input  logic [6:0]           slot_head,
  input  logic [4:0]           slot_count,
  output logic                 slot_pop,
  output logic                 tx_done_valid,
  output logic                 tx_done_good,

  // FIRMWARE
  input  logic                 fw_tx_go,
  input  logic [2:0]           fw_tx_ndw,
  input  logic                 fw_tx_with_data,
  output logic                 fw_tx_busy,
  output logic                 fw_tx_done,
  output logic                 fw_tx_good,
  output logic                 reset_frame_valid,  // firmware's reset frame to a member (host role)
  output logic [2:0]           reset_frame_member,

  // TRANSMIT STATUS FRAME
  input  logic                 status_valid,
  input  logic                 status_good,

  // TRANSMIT FIFO
  input  logic [FREE_BITS-1:0] fifo_free,
  output logic                 fifo_push,
  output logic                 fifo_first,     // first row of a frame
  output logic                 fifo_half,
  output logic [63:0]          fifo_data,
  output logic                 frame_go,
  output logic                 frame_open,     // a started frame is still being fed
  output logic [4:0]           frame_sectors,  // frame length, held for the lclk half
  output logic [2:0]           frame_ndw,

  // BUFFER READS
  output logic                 read_valid,
  output logic [6:0]           read_slot,
  output logic [5:0]           read_word,
  input  logic                 read_grant,
  input  logic                 read_rsp_valid,
  input  logic [63:0]          read_rsp_data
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

  logic [1:0]  header_pair;       // command header DWORDs 2n and 2n+1
  logic        fetch_loaded;      // a run of reads from fetch_slot is under way
  logic        fetch_header;      // the run reads the mailbox header
  logic [4:0]  fetch_sectors;     // data sectors still to start
  slot_t       fetch_slot;
  logic [5:0]  fetch_word;
  logic [2:0]  header_rsp_left;   // only a firmware frame reads its header
  logic [2:0]  outstanding;
  logic        go_sent;
  logic        first_row;

  logic        take;
  logic        command_ok;
  logic        choose_firmware;
  logic        data_fis;
  logic        header_last;
  logic        header_push;
  logic [2:0]  header_words;
  logic        fetch_last;
  logic        request;
  logic        response;
  logic        all_pushed;
  logic        go_now;
  logic        fetch_start;       // a firmware frame starts with its header
  logic        fetch_next;        // the next data sector starts

  assign take = ready && !stop;
  assign command_ok = tx_req_valid;

  // In the host role a member frame that the command path has chosen goes ahead of a
  // firmware frame, and the command path chooses nothing while a firmware frame waits. So
  // no member frame chosen before a reset frame follows it on the lane.
  assign choose_firmware = fw_pending && (ROLE == 0 ? !command_ok || prefer_firmware
                                                    : !tx_req_valid && !tx_req_coming);
  assign data_fis = tx_req_sectors != '0;
  assign header_words = 3'(({1'b0, fw_ndw} + 4'd1) >> 1);

  // COMMAND HEADER
  assign header_last = data_fis || header_pair == 2'((tx_req_ndw - 3'd1) >> 1);
  assign header_push = state == T_HEADER && fifo_free != '0 && !stop;
  assign tx_req_ready = header_push && header_last;

  // FIFO WRITES
  // Read data that returns after a reset of this half is stale and dropped.
  // The second DWORD of a half row is never sent, so it is left as it comes.
  assign response = read_rsp_valid && state == T_FETCH;
  assign fifo_first = first_row;

  always_comb begin
    fifo_push = 1'b0;
    fifo_half = 1'b0;
    fifo_data = read_rsp_data;
    if (header_push) begin
      fifo_push = 1'b1;
      fifo_half = data_fis || {header_pair, 1'b1} == tx_req_ndw;
      case (header_pair)
        2'd0: fifo_data = {tx_req_dw[1], tx_req_dw[0]};
        2'd1: fifo_data = {tx_req_dw[3], tx_req_dw[2]};
        2'd2: fifo_data = {tx_req_dw[5], tx_req_dw[4]};
        default: fifo_data = {32'd0, tx_req_dw[6]};
      endcase
    end else if (response) begin
      fifo_push = 1'b1;
      fifo_half = header_rsp_left == 3'd1 && fw_ndw[0];
    end
  end

  // READ REQUESTS
  // Slot and word are registers that step when a read is granted, so they
  // hold the request without copies.
  assign read_slot = fetch_slot;
  assign read_word = fetch_word;
  assign fetch_last = fetch_header ? fetch_word[2:0] + 3'd1 == header_words : fetch_word == 6'd63;
  assign request = fetch_loaded && !read_valid && 32'(outstanding) < 32'(fifo_free);
  assign slot_pop = state == T_FETCH && !fetch_loaded && fetch_sectors != '0 && !from_firmware;
  assign all_pushed = !fetch_loaded && fetch_sectors == '0 && outstanding == '0;

  // The frame is announced once the FIFO is full or holds the whole frame, so
  // the lane never waits for a word it has started.
  assign go_now = state == T_FETCH && !go_sent && !stop && (fifo_free == '0 || all_pushed);

  // Once its start toggle is sent the lane runs the frame to its announced
  // length, so this half feeds it to the end before it takes a port reset.
  assign frame_open = (state == T_FETCH && go_sent) || frame_go;

  assign fetch_start = state == T_IDLE && take && choose_firmware;
  assign fetch_next = state == T_FETCH && !fetch_loaded && fetch_sectors != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_loaded <= 1'b0;
      fetch_header <= 1'b0;
      fetch_word <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(request) - 3'(response);
      if (request) begin
        read_valid <= 1'b1;
      end
      if (read_grant) begin
        read_valid <= 1'b0;
        fetch_word <= fetch_word + 1'b1;
        if (fetch_last) begin
          fetch_loaded <= 1'b0;
        end
      end

      if (fetch_start) begin
        fetch_loaded <= 1'b1;
        fetch_header <= 1'b1;
        fetch_word <= '0;
      end else if (fetch_next) begin
        fetch_loaded <= 1'b1;
        fetch_header <= 1'b0;
        fetch_word <= '0;
      end
    end
  end

  // The read slot loads through its own clock gate when a run of reads starts
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (fetch_start || fetch_next),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= '0;
    end else if (state == T_IDLE) begin
      fetch_slot <= MBOX_SLOT;
    end else begin
      fetch_slot <= from_firmware ? SLOT_FW_DATA : slot_head;
    end
  end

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
      header_pair <= '0;
      fetch_sectors <= '0;
      header_rsp_left <= '0;
      go_sent <= 1'b0;
      frame_go <= 1'b0;
      first_row <= 1'b0;
    end else begin
      tx_done_valid <= 1'b0;
      if (fifo_push) begin
        first_row <= 1'b0;
      end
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

      if (response && header_rsp_left != '0) begin
        header_rsp_left <= header_rsp_left - 1'b1;
      end

      case (state)
        T_IDLE: begin
          header_pair <= '0;
          go_sent <= 1'b0;
          first_row <= 1'b1;
          if (take && choose_firmware) begin
            from_firmware <= 1'b1;
            prefer_firmware <= 1'b0;
            fw_pending <= 1'b0;
            header_rsp_left <= header_words;
            fetch_sectors <= {4'd0, fw_with_data};
            state <= T_FETCH;
          end else if (take && command_ok) begin
            from_firmware <= 1'b0;
            prefer_firmware <= 1'b1;
            header_rsp_left <= '0;
            state <= data_fis ? T_SLOTS : T_HEADER;
          end
        end

        T_SLOTS: begin
          if (slot_count >= tx_req_sectors) begin
            state <= T_HEADER;
          end
        end

        T_HEADER: begin
          if (header_push) begin
            header_pair <= header_pair + 1'b1;
            if (header_last) begin
              fetch_sectors <= tx_req_sectors;
              state <= T_FETCH;
            end
          end
        end

        T_FETCH: begin
          if (!fetch_loaded && fetch_sectors != '0) begin
            fetch_sectors <= fetch_sectors - 1'b1;
          end
          if (go_sent && all_pushed) begin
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

  // MEMBER RESETS
  // Firmware resets a member with a Register H2D that has the C bit clear and SRST set, or
  // with a WRITE PORT MULTIPLIER to the control port that sets DET in the member's SControl
  // (a COMRESET, or the port taken offline). Either is reported once its header is read,
  // while no other frame can pass it.
  logic       control_fis;
  logic       scontrol_fis;
  logic [3:0] control_port;
  logic [3:0] device_port;
  logic       header_first;
  logic       header_second;
  logic       soft_reset;
  logic       scontrol_reset;

  assign header_first = ROLE == 1 && from_firmware && response && header_rsp_left == header_words;
  assign header_second = ROLE == 1 && from_firmware && response && header_rsp_left != '0
                         && header_rsp_left + 3'd1 == header_words;
  assign soft_reset = control_fis && read_rsp_data[58] && control_port < 4'd5;
  assign scontrol_reset = scontrol_fis && read_rsp_data[31:24] == 8'h00 && read_rsp_data[35:32] != 4'd0
                      && device_port < 4'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_fis <= 1'b0;
      scontrol_fis <= 1'b0;
      control_port <= '0;
      device_port <= '0;
      reset_frame_valid <= 1'b0;
      reset_frame_member <= '0;
    end else begin
      reset_frame_valid <= 1'b0;
      if (header_first) begin
        control_fis <= read_rsp_data[7:0] == FIS_REG_H2D && !read_rsp_data[15];
        scontrol_fis <= read_rsp_data[7:0] == FIS_REG_H2D && read_rsp_data[15]
                        && read_rsp_data[11:8] == 4'hF && read_rsp_data[23:16] == CMD_WRITE_PM
                        && read_rsp_data[31:24] == 8'h02;
        control_port <= read_rsp_data[11:8];
        device_port <= read_rsp_data[59:56];
      end
      if (header_second) begin
        reset_frame_valid <= fw_ndw == 3'd5 && (soft_reset || scontrol_reset);
        reset_frame_member <= control_fis ? control_port[2:0] : device_port[2:0];
      end
    end
  end

  // FRAME LENGTH
  // Loaded when a frame is chosen and read by the lclk half after the start
  // toggle, so it has no reset and survives a reset of this half. No frame is
  // taken during a port reset or before the lclk half has passed through it,
  // so the length stays put while a start toggle crosses.
  always_ff @(posedge clk) begin
    if (state == T_IDLE && take) begin
      if (choose_firmware) begin
        frame_sectors <= {4'd0, fw_with_data};
        frame_ndw <= fw_ndw;
      end else if (command_ok) begin
        frame_sectors <= tx_req_sectors;
        frame_ndw <= data_fis ? 3'd1 : tx_req_ndw;
      end
    end
  end

endmodule
