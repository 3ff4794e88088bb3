// Receive FIS parser, router and buffer writer of one link port.
module fis_rx
  import starling_pkg::slot_t, starling_pkg::SLOT_HOST_RX_MBOX, starling_pkg::SLOT_DRIVE_RX_MBOX, starling_pkg::SLOT_DISCARD, starling_pkg::SLOT_FW_DATA, starling_pkg::FIS_REG_H2D, starling_pkg::FIS_REG_D2H, starling_pkg::FIS_DMA_ACTIVATE, starling_pkg::FIS_DMA_SETUP, starling_pkg::FIS_DATA, starling_pkg::FIS_PIO_SETUP, starling_pkg::FIS_SET_DEVICE_BITS, starling_pkg::CMD_READ_FPDMA, starling_pkg::CMD_WRITE_FPDMA, starling_pkg::MSG_FIS, starling_pkg::MSG_DATA_START, starling_pkg::MSG_DATA_END;
  import link_pkg::RX_TAG_BITS, link_pkg::TAG_FULL, link_pkg::TAG_HALF, link_pkg::TAG_BROKEN, link_pkg::END_GOOD, link_pkg::END_LEFTOVER;
#(
  parameter int ROLE = 0   // 0 device role, 1 host role
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,       // drive port takes member frames
  input  logic                   fw_data,      // host Data FIS to the firmware slot

  // RECEIVE FIFO HEAD
  input  logic                   entry_valid,
  input  logic [RX_TAG_BITS-1:0] entry_tag,
  input  logic [63:0]            entry_data,
  output logic                   entry_pop,

  // MESSAGE CHANNEL
  output logic                   rx_msg_valid,
  input  logic                   rx_msg_ready,
  output logic [1:0]             rx_msg_kind,
  output logic [6:0][31:0]       rx_msg_dw,
  output logic [2:0]             rx_msg_ndw,
  output logic                   rx_msg_good,
  output logic [4:0]             rx_msg_sectors,

  // SLOT QUEUE
  input  logic                   slot_valid,
  input  logic [6:0]             slot_head,
  output logic                   slot_pop,
  output logic                   slot_flush,

  // BUFFER WRITES
  output logic                   write_valid,
  output logic [6:0]             write_slot,
  output logic [5:0]             write_word,
  output logic [63:0]            write_data,
  input  logic                   write_grant,

  // MAILBOX
  input  logic                   mbox_release,
  input  logic                   mbox_overflow_clear,
  output logic                   mbox_full,
  output logic                   mbox_overflow,
  output logic [2:0]             mbox_ndw,

  // TRANSMIT STATUS
  output logic                   status_valid,
  output logic                   status_good,

  // MEMBER ERRORS (host role)
  output logic [4:0]             member_error
);

  localparam slot_t MBOX_SLOT = (ROLE == 0) ? SLOT_HOST_RX_MBOX : SLOT_DRIVE_RX_MBOX;
  localparam int SLOT_WAIT = 32;   // cycles a sector waits for its slot

  typedef enum logic [2:0] {
    R_HEADER,
    R_DECIDE,
    R_DATA_START,
    R_DATA,
    R_DATA_END,
    R_MESSAGE,
    R_MAILBOX
  } state_t;

  typedef enum logic [1:0] {
    ROUTE_MESSAGE,
    ROUTE_FIRMWARE,
    ROUTE_DISCARD
  } route_t;

  state_t      state;
  route_t      data_route;
  logic [31:0] dw [7];
  logic [6:0]  dw_load;
  logic [3:0]  dw_count;          // 8 means longer than seven DWORDs
  logic        status_ok;
  logic        frame_error;
  logic        after_pio;         // a PIO Setup waits for its Data FIS
  logic [3:0]  pio_port;          // port-multiplier port of that PIO Setup
  logic        pio_data;          // the arriving Data FIS is that member's
  logic        mailbox_after;     // message first, then the mailbox

  logic        is_end;
  logic        leftover;
  logic [7:0]  fis_type;
  logic [7:0]  command;
  logic        is_data;

  logic [4:0]  sector_index;
  logic [5:0]  word_index;
  logic        slot_assigned;
  logic        slot_from_queue;
  slot_t       current_slot;
  logic [4:0]  slot_wait;
  logic        drop_rest;         // no slot came in time, the rest is dropped
  logic [4:0]  sectors_done;

  logic [1:0]  mbox_word;
  logic [2:0]  mbox_words;        // DWORD pairs, from the held count
  logic        mbox_loaded;
  logic        mbox_writing;
  logic [63:0] mbox_pair;

  logic        length_legal;
  logic        frame_good;
  logic        data_good;
  logic        route_message;
  logic        route_mailbox;
  logic        status_frame;
  logic        write_free;
  logic        payload_entry;
  logic        payload_ready;
  logic        payload_write;
  logic        payload_step;
  logic        request_free;
  logic        mbox_step;
  logic        want_slot;
  logic        take_slot;

  assign is_end = entry_tag[2] || entry_tag == TAG_BROKEN;
  assign leftover = entry_tag[2] && entry_tag[END_LEFTOVER];
  assign fis_type = dw[0][7:0];
  assign command = dw[0][23:16];
  assign is_data = entry_data[7:0] == FIS_DATA;
  assign pio_data = after_pio && entry_data[11:8] == pio_port;
  assign write_free = !write_valid;
  assign request_free = !write_valid || write_grant;

  // FRAME CHECKS
  always_comb begin
    case (fis_type)
      FIS_REG_H2D: length_legal = dw_count == 4'd5;
      FIS_REG_D2H: length_legal = dw_count == 4'd5;
      FIS_DMA_ACTIVATE: length_legal = dw_count == 4'd1;
      FIS_DMA_SETUP: length_legal = dw_count == 4'd7;
      FIS_PIO_SETUP: length_legal = dw_count == 4'd5;
      FIS_SET_DEVICE_BITS: length_legal = dw_count == 4'd2;
      8'h58: length_legal = dw_count == 4'd3;   // BIST Activate
      default: length_legal = dw_count != 4'd0 && dw_count <= 4'd7;
    endcase
  end

  assign status_frame = dw_count == 4'd0 && !frame_error;
  assign frame_good = status_ok && !frame_error && length_legal;
  assign data_good = status_ok && !frame_error && word_index == '0 && sector_index != '0
                     && sector_index <= 5'd16 && !drop_rest;

  // ROUTING
  always_comb begin
    route_message = 1'b0;
    route_mailbox = 1'b1;
    if (ROLE == 0) begin
      if (fis_type == FIS_REG_H2D && dw[0][15] && (command == CMD_READ_FPDMA || command == CMD_WRITE_FPDMA)) begin
        route_message = 1'b1;
        route_mailbox = 1'b0;
      end
    end else begin
      case (fis_type)
        FIS_DMA_SETUP: begin
          route_message = enable;
          route_mailbox = 1'b0;
        end
        FIS_DMA_ACTIVATE: begin
          route_message = enable;
          route_mailbox = !enable;
        end
        FIS_SET_DEVICE_BITS: begin
          route_message = enable;
          route_mailbox = dw[0][16];
        end
        // The command path sees every Register D2H, because it clears the member's BSY
        // also while the port is disabled.
        FIS_REG_D2H: begin
          route_message = 1'b1;
          route_mailbox = !enable || dw[0][16];
        end
        default: begin
          route_message = 1'b0;
          route_mailbox = 1'b1;
        end
      endcase
    end
  end

  // HEADER DWORDS
  // DWORD 0 and the odd DWORDs arrive in bits 31:0 of a row, the even ones in
  // bits 63:32, so each register has one source and its own clock gate.
  always_comb begin
    dw_load = '0;
    if (state == R_HEADER && entry_valid) begin
      if (entry_tag == TAG_HALF && dw_count == 4'd0) begin
        dw_load[0] = 1'b1;
      end
      if (entry_tag == TAG_FULL || leftover) begin
        for (int i = 1; i < 7; i += 2) begin
          dw_load[i] = dw_count == 4'(i);
        end
      end
      if (entry_tag == TAG_FULL) begin
        for (int i = 2; i < 7; i += 2) begin
          dw_load[i] = dw_count == 4'(i - 1);
        end
      end
    end
  end

  for (genvar i = 0; i < 7; i++) begin : gen_dw
    logic        dw_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (dw_load[i]),
      .test_enable(scan_en),
      .gated_clk  (dw_clk)
    );

    always_ff @(posedge dw_clk) begin
      value <= (i == 0 || i % 2 == 1) ? entry_data[31:0] : entry_data[63:32];
    end

    assign dw[i] = value;
  end

  // PAYLOAD
  // A payload row leaves the FIFO head when it moves into the write request
  // register, which happens while the register is empty or being granted.
  assign payload_entry = state == R_DATA && entry_valid && entry_tag == TAG_FULL;
  assign payload_ready = payload_entry && slot_assigned;
  assign payload_write = current_slot != SLOT_DISCARD;
  assign payload_step = payload_ready && (payload_write ? request_free : 1'b1);

  // The next sector's slot is taken as soon as the last one is done, ahead of
  // its data. A slot taken for a sector that never comes is dropped with the
  // rest of the queue at the end of the Data FIS.
  assign want_slot = state == R_DATA && !slot_assigned && data_route == ROUTE_MESSAGE && !drop_rest
                     && sector_index < 5'd16;
  assign take_slot = want_slot && slot_valid;
  assign slot_pop = take_slot;

  always_comb begin
    entry_pop = 1'b0;
    if (entry_valid) begin
      case (state)
        R_HEADER: entry_pop = 1'b1;
        R_DATA: entry_pop = entry_tag != TAG_FULL || payload_step;
        default: entry_pop = 1'b0;
      endcase
    end
  end

  // MESSAGE OUTPUTS
  assign rx_msg_dw = {dw[6], dw[5], dw[4], dw[3], dw[2], dw[1], dw[0]};
  assign rx_msg_valid = state == R_DATA_START || state == R_MESSAGE
                        || (state == R_DATA_END && data_route == ROUTE_MESSAGE && write_free);

  always_comb begin
    rx_msg_kind = MSG_FIS;
    rx_msg_ndw = dw_count[2:0];
    rx_msg_good = 1'b1;
    rx_msg_sectors = '0;
    if (state == R_DATA_START) begin
      rx_msg_kind = MSG_DATA_START;
      rx_msg_ndw = 3'd1;
    end else if (state == R_DATA_END) begin
      rx_msg_kind = MSG_DATA_END;
      rx_msg_ndw = 3'd1;
      rx_msg_good = data_good;
      rx_msg_sectors = sectors_done;
    end
  end

  assign slot_flush = state == R_DATA_END && rx_msg_valid && rx_msg_ready;
  assign status_valid = state == R_DECIDE && status_frame;
  assign status_good = status_ok;

  // A good Set Device Bits or Register D2H FIS with ERR names its member by
  // the port-multiplier field, whether the port is enabled or not.
  always_comb begin
    member_error = '0;
    if (ROLE == 1 && state == R_DECIDE && !status_frame && frame_good && dw[0][16]
        && (fis_type == FIS_SET_DEVICE_BITS || fis_type == FIS_REG_D2H) && dw[0][11:8] < 4'd5) begin
      member_error[dw[0][10:8]] = 1'b1;
    end
  end

  // PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= R_HEADER;
      data_route <= ROUTE_DISCARD;
      dw_count <= '0;
      status_ok <= 1'b0;
      frame_error <= 1'b0;
      after_pio <= 1'b0;
      pio_port <= '0;
      mailbox_after <= 1'b0;
      mbox_word <= '0;
      mbox_loaded <= 1'b0;
      mbox_full <= 1'b0;
      mbox_overflow <= 1'b0;
      mbox_ndw <= '0;
    end else begin
      if (mbox_release) begin
        mbox_full <= 1'b0;
      end
      if (mbox_overflow_clear) begin
        mbox_overflow <= 1'b0;
      end

      case (state)
        R_HEADER: begin
          if (entry_valid) begin
            // A Data FIS keeps the error flag until its end, so the flag is
            // cleared at every frame start rather than at the end of a header.
            if (dw_count == 4'd0) begin
              frame_error <= 1'b0;
            end
            if (entry_tag == TAG_HALF) begin
              if (dw_count != 4'd8) begin
                dw_count <= dw_count + 1'b1;
              end
              if (dw_count == 4'd0 && is_data) begin
                if (pio_data) begin
                  after_pio <= 1'b0;
                end
                if (ROLE == 0) begin
                  data_route <= fw_data ? ROUTE_FIRMWARE : ROUTE_MESSAGE;
                end else begin
                  data_route <= pio_data ? ROUTE_FIRMWARE : (enable ? ROUTE_MESSAGE : ROUTE_DISCARD);
                end
                if (ROLE == 0 ? !fw_data : (!pio_data && enable)) begin
                  state <= R_DATA_START;
                end else begin
                  state <= R_DATA;
                end
              end
            end
            if (entry_tag == TAG_FULL) begin
              dw_count <= (dw_count >= 4'd6) ? 4'd8 : dw_count + 4'd2;
            end
            if (is_end) begin
              if (leftover && dw_count != 4'd8) begin
                dw_count <= dw_count + 1'b1;
              end
              status_ok <= entry_tag[END_GOOD];
              frame_error <= entry_tag == TAG_BROKEN;
              state <= R_DECIDE;
            end
          end
        end

        R_DECIDE: begin
          state <= R_HEADER;
          dw_count <= '0;
          if (!status_frame) begin
            // Frames of other members can come between a PIO Setup and its
            // Data FIS, so only a good frame of the same member closes it.
            if (frame_good && (fis_type == FIS_PIO_SETUP || dw[0][11:8] == pio_port)) begin
              after_pio <= fis_type == FIS_PIO_SETUP;
              pio_port <= dw[0][11:8];
            end
            if (frame_good) begin
              mbox_word <= '0;
              mbox_loaded <= 1'b0;
              mailbox_after <= route_message && route_mailbox;
              if (route_message) begin
                state <= R_MESSAGE;
                dw_count <= dw_count;
              end else if (route_mailbox) begin
                if (mbox_full) begin
                  mbox_overflow <= 1'b1;
                end else begin
                  state <= R_MAILBOX;
                  dw_count <= dw_count;
                end
              end
            end
          end
        end

        R_MESSAGE: begin
          if (rx_msg_ready) begin
            state <= R_HEADER;
            dw_count <= '0;
            if (mailbox_after) begin
              if (mbox_full) begin
                mbox_overflow <= 1'b1;
              end else begin
                state <= R_MAILBOX;
                dw_count <= dw_count;
              end
            end
          end
        end

        R_MAILBOX: begin
          if (mbox_step) begin
            mbox_word <= mbox_word + 1'b1;
            if (3'(mbox_word) + 3'd1 == mbox_words) begin
              mbox_loaded <= 1'b1;
            end
          end
          if (mbox_loaded && write_free) begin
            mbox_full <= 1'b1;
            mbox_ndw <= dw_count[2:0];
            dw_count <= '0;
            state <= R_HEADER;
          end
        end

        R_DATA_START: begin
          if (rx_msg_ready) begin
            state <= R_DATA;
          end
        end

        R_DATA: begin
          if (entry_valid) begin
            if (entry_tag == TAG_HALF) begin
              frame_error <= 1'b1;
            end
            if (is_end) begin
              status_ok <= entry_tag[END_GOOD];
              frame_error <= frame_error || entry_tag == TAG_BROKEN || leftover;
              state <= R_DATA_END;
            end
          end
        end

        R_DATA_END: begin
          if (write_free) begin
            case (data_route)
              ROUTE_MESSAGE: begin
                if (rx_msg_ready) begin
                  state <= R_HEADER;
                  dw_count <= '0;
                end
              end
              ROUTE_FIRMWARE: begin
                state <= R_HEADER;
                dw_count <= '0;
                if (data_good) begin
                  if (mbox_full) begin
                    mbox_overflow <= 1'b1;
                  end else begin
                    state <= R_MAILBOX;
                    dw_count <= 4'd1;
                    mbox_word <= '0;
                    mbox_loaded <= 1'b0;
                  end
                end
              end
              default: begin
                state <= R_HEADER;
                dw_count <= '0;
              end
            endcase
          end
        end

        default: begin
          state <= R_HEADER;
        end
      endcase
    end
  end

  // SECTOR TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_index <= '0;
      word_index <= '0;
      slot_assigned <= 1'b0;
      slot_from_queue <= 1'b0;
      slot_wait <= '0;
      drop_rest <= 1'b0;
      sectors_done <= '0;
    end else if (state == R_HEADER) begin
      sector_index <= '0;
      word_index <= '0;
      slot_assigned <= 1'b0;
      slot_from_queue <= 1'b0;
      slot_wait <= '0;
      drop_rest <= 1'b0;
      sectors_done <= '0;
    end else if (state == R_DATA) begin
      if (!slot_assigned) begin
        if (take_slot) begin
          slot_assigned <= 1'b1;
          slot_from_queue <= 1'b1;
          slot_wait <= '0;
        end else if (want_slot) begin
          if (payload_entry) begin
            slot_wait <= slot_wait + 1'b1;
            if (slot_wait == 5'(SLOT_WAIT - 1)) begin
              drop_rest <= 1'b1;
            end
          end
        end else begin
          slot_assigned <= 1'b1;
          slot_from_queue <= 1'b0;
        end
      end else if (payload_step) begin
        word_index <= word_index + 1'b1;
        if (word_index == 6'd63) begin
          slot_assigned <= 1'b0;
          if (sector_index != 5'd31) begin
            sector_index <= sector_index + 1'b1;
          end
          if (slot_from_queue) begin
            sectors_done <= sectors_done + 1'b1;
          end
        end
      end
    end
  end

  // The slot of a sector loads through its own clock gate, in the cycle in
  // which the sector takes it.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (state == R_DATA && !slot_assigned && (take_slot || !want_slot)),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= SLOT_DISCARD;
    end else if (take_slot) begin
      current_slot <= slot_head;
    end else begin
      current_slot <= (data_route == ROUTE_FIRMWARE && sector_index == '0) ? SLOT_FW_DATA : SLOT_DISCARD;
    end
  end

  // BUFFER WRITE REQUEST
  // Valid, slot, word and data come straight from registers, so the buffer's
  // arbitration and data select start at flip-flops. A new word is loaded
  // while the register is empty or in the cycle its word is granted.
  assign mbox_writing = state == R_MAILBOX;
  assign mbox_words = 3'(({1'b0, dw_count[2:0]} + 4'd1) >> 1);
  assign mbox_step = mbox_writing && !mbox_loaded && request_free;

  // A FIS of an odd DWORD count leaves zero in the high half of its last word
  always_comb begin
    case (mbox_word)
      2'd0: mbox_pair = {dw[1], dw[0]};
      2'd1: mbox_pair = {dw[3], dw[2]};
      2'd2: mbox_pair = {dw[5], dw[4]};
      default: mbox_pair = {32'd0, dw[6]};
    endcase
    if ({mbox_word, 1'b1} >= dw_count[2:0]) begin
      mbox_pair[63:32] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if ((payload_step && payload_write) || mbox_step) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  // Slot, word and data sit behind one clock gate, so the late load enable
  // reaches one gate instead of 77 hold multiplexers.
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     ((payload_step && payload_write) || mbox_step),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= SLOT_DISCARD;
      write_word <= '0;
    end else if (mbox_writing) begin
      write_slot <= MBOX_SLOT;
      write_word <= {4'd0, mbox_word};
    end else begin
      write_slot <= current_slot;
      write_word <= word_index;
    end
  end

  always_ff @(posedge write_data_clk) begin
    write_data <= mbox_writing ? mbox_pair : entry_data;
  end

endmodule
