// Output register of a slot queue channel, full rate, with a flush for port resets.
module slot_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [6:0] in_slot,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [6:0] out_slot
);

  assign in_ready = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      out_valid <= 1'b1;
      out_slot <= in_slot;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
