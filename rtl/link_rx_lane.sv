// Receive lane that writes 16-bit lane words into the rows of the receive FIFO.
module link_rx_lane
  import starling_pkg::LINK_STATUS_GOOD;
  import link_pkg::RX_TAG_BITS, link_pkg::TAG_FULL, link_pkg::TAG_HALF, link_pkg::TAG_MARK, link_pkg::TAG_BROKEN, link_pkg::TAG_END;
  import link_pkg::END_GOOD, link_pkg::END_LEFTOVER;
#(
  parameter int FREE_BITS = 4
) (
  input  logic                   lclk,
  input  logic                   rst_n,
  input  logic                   active,       // the lane is out of reset
  input  logic [15:0]            rx_data_q,
  input  logic                   rx_frame_q,
  input  logic [FREE_BITS-1:0]   fifo_free,
  output logic [3:0]             write_parts,
  output logic                   write_ahead,
  output logic                   push,
  output logic [RX_TAG_BITS-1:0] tag
);

  logic       marked;        // reset mark is in the FIFO
  logic       armed;         // frame flag seen low since the mark
  logic       accept;
  logic       in_frame;      // a word was taken in the last cycle
  logic       finish;        // the last word taken was the status word
  logic       status_good;   // the last word taken was 16'h0001
  logic [2:0] count;         // words written into the row being filled
  logic       dword0_done;
  logic       dropped;
  logic       row_full;
  logic       room_row;
  logic       room_next;
  logic       push_mark;
  logic       push_data;
  logic       push_end;
  logic       drop;
  logic       write;
  logic [1:0] row_words;     // FIS words in the last row of a frame

  assign accept = rx_frame_q && armed && marked;
  assign finish = in_frame && !accept;

  // The row being filled must be free before its first word is written. A
  // data row is pushed only when the row after it is free too, so the end of
  // a frame always finds a row.
  assign room_row = fifo_free != '0;
  assign room_next = fifo_free >= FREE_BITS'(2);

  // A row is pushed only when the next word arrives, because only then is it
  // known that its last word was not the status word.
  assign row_full = dword0_done ? count == 3'd4 : count == 3'd2;
  assign push_data = accept && !dropped && row_full && room_next;
  assign drop = accept && !dropped && (row_full ? !room_next : (count == '0 && !room_row));
  assign write = accept && !dropped && !drop;

  // The mark goes in the first cycle out of reset, and never while the lane
  // is held, when its state reads as a fresh start.
  assign push_mark = active && !marked && room_row;
  assign push_end = finish && room_row;
  assign push = push_mark || push_data || push_end;

  // FIFO WRITES
  assign write_ahead = push_data;

  always_comb begin
    write_parts = '0;
    if (write) begin
      write_parts[push_data ? 2'd0 : count[1:0]] = 1'b1;
    end
  end

  assign row_words = 2'(count - 3'd1);

  always_comb begin
    if (push_mark) begin
      tag = TAG_MARK;
    end else if (push_data) begin
      tag = dword0_done ? TAG_FULL : TAG_HALF;
    end else if (dropped || row_words[0]) begin
      tag = TAG_BROKEN;
    end else begin
      tag = TAG_END;
      tag[END_GOOD] = status_good;
      tag[END_LEFTOVER] = row_words[1];
    end
  end

  // FRAME TRACKING
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= 1'b0;
      armed <= 1'b0;
      in_frame <= 1'b0;
      status_good <= 1'b0;
    end else begin
      if (push_mark) begin
        marked <= 1'b1;
      end
      // The pad register keeps sampling through the reset, so a low flag seen in
      // the last reset cycle arms the lane for a frame in the first cycle after.
      if ((marked || push_mark) && !rx_frame_q) begin
        armed <= 1'b1;
      end
      in_frame <= accept;
      if (accept) begin
        status_good <= rx_data_q == LINK_STATUS_GOOD;
      end
    end
  end

  // ROW FILL
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      dword0_done <= 1'b0;
      dropped <= 1'b0;
    end else if (finish) begin
      count <= '0;
      dword0_done <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (drop) begin
        dropped <= 1'b1;
      end
      if (push_data) begin
        count <= 3'd1;
        dword0_done <= 1'b1;
      end else if (write) begin
        count <= count + 1'b1;
      end
    end
  end

endmodule
