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

  logic held_q;       // a read phase owns the channel between its frames
  logic owner_q;      // source of the frame in the output register
  logic lane_owner_q; // source of the frame on the lane
  logic take_comp;
  logic take_phase;
  logic load;

  // SOURCE CHOICE
  // Completion frames win at a frame boundary, so a tag's Register D2H always leaves before
  // the DMA Setup of its first data phase.
  assign load = !tx_req_valid || tx_req_ready;
  assign take_comp = load && comp_valid && !held_q && !host_reset;
  assign take_phase = load && phase_valid && !take_comp && !host_reset;
  assign comp_ready = take_comp;
  assign phase_ready = take_phase;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_req_valid <= 1'b0;
      tx_req_dw <= '0;
      tx_req_ndw <= '0;
      tx_req_sectors <= '0;
      owner_q <= 1'b0;
      held_q <= 1'b0;
    end else if (host_reset) begin
      tx_req_valid <= 1'b0;
      held_q <= 1'b0;
    end else begin
      if (take_comp) begin
        tx_req_valid <= 1'b1;
        tx_req_dw <= comp_dw;
        tx_req_ndw <= comp_ndw;
        tx_req_sectors <= '0;
        owner_q <= 1'b0;
      end else if (take_phase) begin
        tx_req_valid <= 1'b1;
        tx_req_dw <= phase_dw;
        tx_req_ndw <= phase_ndw;
        tx_req_sectors <= phase_sectors;
        owner_q <= 1'b1;
        held_q <= phase_hold;
      end else if (tx_req_ready) begin
        tx_req_valid <= 1'b0;
      end
    end
  end

  // STATUS ROUTING
  // The port keeps one frame outstanding, so a status always belongs to the last frame taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_owner_q <= 1'b0;
    end else if (tx_req_valid && tx_req_ready) begin
      lane_owner_q <= owner_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_done_valid <= 1'b0;
      comp_done_good <= 1'b0;
      phase_done_valid <= 1'b0;
      phase_done_good <= 1'b0;
    end else begin
      comp_done_valid <= tx_done_valid && !lane_owner_q && !host_reset;
      comp_done_good <= tx_done_good;
      phase_done_valid <= tx_done_valid && lane_owner_q && !host_reset;
      phase_done_good <= tx_done_good;
    end
  end

endmodule
