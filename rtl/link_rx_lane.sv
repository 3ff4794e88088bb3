// Receive lane gearbox from 16-bit lane words to FIFO entries.
module link_rx_lane
  import link_pkg::RX_ENTRY_BITS, link_pkg::ENTRY_FULL, link_pkg::ENTRY_HALF, link_pkg::ENTRY_END, link_pkg::ENTRY_MARK;
  import link_pkg::END_ODD, link_pkg::END_DROPPED, link_pkg::END_LEFTOVER;
#(
  parameter int FREE_BITS = 5
) (
  input  logic                     lclk,
  input  logic                     rst_n,
  input  logic                     active,       // the lane is out of reset
  input  logic [15:0]              rx_data_q,
  input  logic                     rx_frame_q,
  input  logic [FREE_BITS-1:0]     fifo_free,
  output logic                     push,
  output logic [RX_ENTRY_BITS-1:0] entry
);

  logic        marked;        // reset mark is in the FIFO
  logic        armed;         // frame flag seen low since the mark
  logic        accept;
  logic [15:0] word_q;
  logic        word_valid_q;
  logic        confirm;       // word_q is a FIS word
  logic        finish;        // word_q is the status word
  logic [47:0] gather;
  logic [1:0]  gather_count;
  logic        dword0_done;
  logic        dropped;
  logic        room_data;
  logic        room_end;
  logic        push_mark;
  logic        push_half;
  logic        push_full;
  logic        push_end;
  logic        data_ready;

  assign accept = rx_frame_q && armed && marked;
  assign confirm = word_valid_q && accept;
  assign finish = word_valid_q && !accept;

  // One entry is always kept for the end of a frame that has started
  assign room_data = fifo_free >= FREE_BITS'(2);
  assign room_end = fifo_free != '0;

  assign data_ready = confirm && (!dword0_done ? gather_count == 2'd1 : gather_count == 2'd3);
  // The mark goes in the first cycle out of reset, and never while the lane
  // is held, when its state reads as a fresh start.
  assign push_mark = active && !marked && room_end;
  assign push_half = data_ready && !dword0_done && room_data && !dropped;
  assign push_full = data_ready && dword0_done && room_data && !dropped;
  assign push_end = finish && room_end;
  assign push = push_mark || push_half || push_full || push_end;

  // ENTRY
  always_comb begin
    entry = '0;
    if (push_mark) begin
      entry[65:64] = ENTRY_MARK;
    end else if (push_half) begin
      entry[65:64] = ENTRY_HALF;
      entry[31:0] = {word_q, gather[15:0]};
    end else if (push_full) begin
      entry[65:64] = ENTRY_FULL;
      entry[63:0] = {word_q, gather};
    end else begin
      entry[65:64] = ENTRY_END;
      entry[15:0] = word_q;
      entry[END_ODD] = gather_count[0];
      entry[END_DROPPED] = dropped;
      entry[END_LEFTOVER] = dword0_done && gather_count[1];
      entry[63:32] = gather[31:0];
    end
  end

  // FRAME TRACKING
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= 1'b0;
      armed <= 1'b0;
      word_valid_q <= 1'b0;
      word_q <= '0;
    end else begin
      if (push_mark) begin
        marked <= 1'b1;
      end
      // The pad register keeps sampling through the reset, so a low flag seen in
      // the last reset cycle arms the lane for a frame in the first cycle after.
      if ((marked || push_mark) && !rx_frame_q) begin
        armed <= 1'b1;
      end
      word_valid_q <= accept;
      if (accept) begin
        word_q <= rx_data_q;
      end
    end
  end

  // GATHER
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      gather <= '0;
      gather_count <= '0;
      dword0_done <= 1'b0;
      dropped <= 1'b0;
    end else if (finish) begin
      gather_count <= '0;
      dword0_done <= 1'b0;
      dropped <= 1'b0;
    end else if (confirm) begin
      if (data_ready && !room_data) begin
        dropped <= 1'b1;
      end
      if (data_ready) begin
        gather_count <= '0;
        dword0_done <= 1'b1;
      end else begin
        gather[gather_count*16 +: 16] <= word_q;
        gather_count <= gather_count + 1'b1;
      end
    end
  end

endmodule
