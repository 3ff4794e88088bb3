// Merges completion and data-phase frames onto the host port's transmit channel.
module host_tx_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             host_reset,

  // COMPLETION FRAMES
  input  logic             comp_valid,
  output logic             comp_ready,
  input  logic [6:0][31:0] comp_dw,
  input  logic [2:0]       comp_ndw,
  output logic             comp_done_valid,
  output logic             comp_done_good,

  // DATA PHASE FRAMES
  input  logic             phase_valid,
  output logic             phase_ready,
  input  logic [6:0][31:0] phase_dw,
  input  logic [2:0]       phase_ndw,
  input  logic [4:0]       phase_sectors,
  input  logic             phase_hold,       // more frames of this read phase follow
  output logic             phase_done_valid,
  output logic             phase_done_good,

  // HOST PORT
  output logic             tx_req_valid,
  input  logic             tx_req_ready,
  output logic [6:0][31:0] tx_req_dw,
  output logic [2:0]       tx_req_ndw,
  output logic [4:0]       tx_req_sectors,
  input  logic             tx_done_valid,
  input  logic             tx_done_good
);

  logic offered_q;    // a frame is offered to the port
  logic owner_q;      // source of the offered frame, 1 for a data phase
  logic held_q;       // a read phase owns the channel between its frames
  logic lane_owner_q; // source of the frame on the lane
  logic offer_comp;
  logic offer_phase;
  logic taken;
  logic unused_fields;

  // SOURCE CHOICE
  // Completion frames win at a frame boundary, so a tag's Register D2H always leaves before
  // the DMA Setup of its first data phase.
  assign offer_comp = !offered_q && comp_valid && !held_q && !host_reset;
  assign offer_phase = !offered_q && phase_valid && !offer_comp && !host_reset;
  assign taken = offered_q && tx_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
      owner_q <= 1'b0;
      held_q <= 1'b0;
    end else if (host_reset) begin
      offered_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      if (offer_comp || offer_phase) begin
        offered_q <= 1'b1;
        owner_q <= offer_phase;
      end else if (taken) begin
        offered_q <= 1'b0;
      end
      if (taken && owner_q) begin
        held_q <= phase_hold;
      end
    end
  end

  // FRAME TO THE PORT
  // The header is not copied. The port takes it over several cycles and raises tx_req_ready
  // with the last DWORD, and each source holds its frame until it sees its ready.
  // From the data phase source only the fields that a DMA Setup or Data FIS carries on this
  // port are taken (type and flags, tag, and the sector-aligned offset and count of up to
  // 128 KiB). Its other bits are reserved and go out as zero.
  always_comb begin
    tx_req_dw = '0;
    if (owner_q) begin
      tx_req_dw[0][15:0] = phase_dw[0][15:0];
      tx_req_dw[1][4:0] = phase_dw[1][4:0];
      tx_req_dw[4][16:9] = phase_dw[4][16:9];
      tx_req_dw[5][16:9] = phase_dw[5][16:9];
    end else begin
      tx_req_dw[4:0] = comp_dw[4:0];
    end
  end

  assign tx_req_valid = offered_q;
  assign tx_req_ndw = owner_q ? phase_ndw : comp_ndw;
  assign tx_req_sectors = owner_q ? phase_sectors : 5'd0;
  assign comp_ready = taken && !owner_q;
  assign phase_ready = taken && owner_q;

  // STATUS ROUTING
  // The port keeps one frame outstanding, so a status always belongs to the last frame taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_owner_q <= 1'b0;
    end else if (taken) begin
      lane_owner_q <= owner_q;
    end
  end

  // Both sources read one registered status bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_done_valid <= 1'b0;
      phase_done_valid <= 1'b0;
      phase_done_good <= 1'b0;
    end else begin
      comp_done_valid <= tx_done_valid && !lane_owner_q && !host_reset;
      phase_done_valid <= tx_done_valid && lane_owner_q && !host_reset;
      phase_done_good <= tx_done_good;
    end
  end

  assign comp_done_good = phase_done_good;

  // UNUSED FIELDS
  assign unused_fields = ^{comp_dw[6:5], phase_dw[6], phase_dw[5][31:17], phase_dw[5][8:0],
                           phase_dw[4][31:17], phase_dw[4][8:0], phase_dw[3:2],
                           phase_dw[1][31:5], phase_dw[0][31:16]};

endmodule
