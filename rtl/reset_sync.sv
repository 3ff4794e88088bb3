// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  // Scan drives the reset straight from its pad so that it is controllable in
  // shift. The bypass is a kit cell so that synthesis cannot merge the raw
  // reset into the logic behind it, where it would bypass the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0(release_q),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_sync_n)
  );

endmodule
