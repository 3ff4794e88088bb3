// Transmit lane that sends the rows of the transmit FIFO as 16-bit lane words.
module link_tx_lane (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  start_sectors,
  input  logic [2:0]  start_ndw,
  input  logic        head_valid,
  input  logic        head_first,    // the head row starts a frame
  input  logic        head_half,     // only bits 31:0 of the head row are sent
  input  logic [63:0] head,
  output logic        pop,
  output logic        lane_frame,
  output logic [15:0] lane_word,
  output logic        busy
);

  logic        starting;
  logic        running;
  logic [12:0] remaining;      // lane words still to send
  logic [1:0]  part;           // next word of the head row
  logic        row_done;
  logic        skip;

  // Rows left over from a frame that ran short of data are dropped between
  // frames, so they never shift the words of the next one or fill the FIFO
  // ahead of it.
  assign skip = !running && head_valid && !head_first;
  assign busy = starting || running;
  assign lane_frame = running;
  assign row_done = head_half ? part == 2'd1 : part == 2'd3;
  assign pop = skip || (running && head_valid && row_done);

  // A frame whose rows run short, after a reset of the clk half or a read
  // that waited too long, is finished at its announced length with zero words
  // in the gaps.
  assign lane_word = (running && head_valid) ? head[part*16 +: 16] : 16'h0000;

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      starting <= 1'b0;
      running <= 1'b0;
      remaining <= '0;
      part <= '0;
    end else begin
      if (start) begin
        starting <= 1'b1;
        remaining <= {start_sectors, 4'd0, start_ndw, 1'b0};
        part <= '0;
      end
      if (starting && head_valid && head_first) begin
        starting <= 1'b0;
        running <= 1'b1;
      end
      if (running) begin
        remaining <= remaining - 1'b1;
        if (remaining == 13'd1) begin
          running <= 1'b0;
        end
        if (head_valid) begin
          part <= row_done ? 2'd0 : part + 1'b1;
        end
      end
    end
  end

endmodule
