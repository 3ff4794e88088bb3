// Transmit lane gearbox from FIFO entries to 16-bit lane words.
module link_tx_lane
  import link_pkg::TX_ENTRY_BITS;
(
  input  logic                     lclk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [11:0]              start_dwords,
  input  logic                     head_valid,
  input  logic [TX_ENTRY_BITS-1:0] head,
  output logic                     pop,
  output logic                     lane_frame,
  output logic [15:0]              lane_word,
  output logic                     busy
);

  logic        priming;
  logic        running;
  logic [12:0] remaining;      // lane words still to send
  logic [63:0] gear_data;
  logic [2:0]  gear_left;      // lane words held in gear_data
  logic        has_word;
  logic [2:0]  left_after;
  logic [12:0] remaining_after;
  logic        need_more;

  assign has_word = gear_left != '0;
  assign left_after = (running && has_word) ? gear_left - 1'b1 : gear_left;
  assign remaining_after = running ? remaining - 1'b1 : remaining;
  assign need_more = remaining_after > {10'd0, left_after};
  assign pop = (priming || running) && left_after == '0 && need_more && head_valid;

  assign busy = priming || running;
  assign lane_frame = running;

  // An empty gear inside a frame only follows a reset of the clk half, and the
  // frame is then finished with zero words at its announced length.
  assign lane_word = (running && has_word) ? gear_data[15:0] : 16'h0000;

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      running <= 1'b0;
      remaining <= '0;
    end else begin
      if (start) begin
        priming <= 1'b1;
        remaining <= {start_dwords, 1'b0};
      end
      if (priming) begin
        priming <= 1'b0;
        running <= 1'b1;
      end
      if (running) begin
        remaining <= remaining_after;
        if (remaining_after == '0) begin
          running <= 1'b0;
        end
      end
    end
  end

  // GEAR
  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      gear_data <= '0;
      gear_left <= '0;
    end else if (start) begin
      gear_left <= '0;
    end else if (pop) begin
      gear_data <= head[63:0];
      gear_left <= head[64] ? 3'd2 : 3'd4;
    end else if (running && has_word) begin
      gear_data <= {16'h0000, gear_data[63:16]};
      gear_left <= left_after;
    end
  end

endmodule
