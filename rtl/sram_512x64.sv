// Stripe buffer bank: a 512x64 macro with registered controls, gated clock and BIST port.
module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,

  // FUNCTIONAL PORT
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,          // one cycle after req, straight to A_DIN
  output logic [63:0] rdata,          // three cycles after req

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_compare,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] dout;
  logic        macro_clk;
  logic        bist_active;
  logic        bist_clock_enable;
  logic        bist_pin_en;
  logic        bist_pin_men;
  logic        bist_pin_wen;
  logic        bist_pin_ren;
  logic [63:0] bist_pin_din;

  // FUNCTIONAL PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req && !bist_active;
      wen_q <= write;
      ren_q <= !write;
    end
  end

  // ADDRESS REGISTER
  // One register drives the address pins of both macro ports. MBIST holds
  // off functional accesses while it runs, so the address follows the
  // controller whenever it is enabled. The register is on the BIST reset
  // because a datapath reset may be set while MBIST runs.
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= bist_en ? bist_addr : addr;
    end
  end

  // READ REGISTER
  // Kept on the BIST reset because the BIST compare reads it too.
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // MACRO CLOCK
  // Only the macro sits behind this gate, so it needs no scan enable. The tree
  // clocks its output about 0.8 ns ahead of the pin registers for hold.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (men_q || bist_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // BIST
  sram_bist u_bist (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_compare (bist_compare),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .read_data    (rdata),
    .bist_active  (bist_active),
    .clock_enable (bist_clock_enable),
    .pin_bist_en  (bist_pin_en),
    .pin_men      (bist_pin_men),
    .pin_wen      (bist_pin_wen),
    .pin_ren      (bist_pin_ren),
    .pin_din      (bist_pin_din)
  );

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_pin_en),
    .A_BIST_MEN  (bist_pin_men),
    .A_BIST_WEN  (bist_pin_wen),
    .A_BIST_REN  (bist_pin_ren),
    .A_BIST_ADDR (addr_q),
    .A_BIST_DIN  (bist_pin_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
