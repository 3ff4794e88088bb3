// BIST side of an SRAM wrapper: macro BIST pins, access guard and read compare.
module sram_bist (
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROLLER SIDE
  input  logic                  bist_en,
  input  logic                  bist_write,
  input  logic                  bist_compare,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // WRAPPER SIDE
  input  logic [63:0]           read_data,      // A_DOUT as registered by the wrapper
  output logic                  bist_active,    // functional accesses must be held off
  output logic                  clock_enable,
  output logic                  pin_bist_en,
  output logic                  pin_men,
  output logic                  pin_wen,
  output logic                  pin_ren,
  output logic [63:0]           pin_din
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64 / GROUPS;

  logic              enable_q;
  logic              steady;
  logic              data_even_q;
  logic              data_odd_q;
  logic              compare_1_q;
  logic              compare_2_q;
  logic              compare_3_q;
  logic [1:0]        expect_1_q;
  logic [1:0]        expect_2_q;
  logic [GROUPS-1:0] group_mismatch;
  logic [GROUPS-1:0] group_fail_q;

  // ENABLE SEQUENCE
  // A_BIST_EN reaches the pin one cycle after enable_q, so a change is seen a
  // cycle early and both enables stay low on either side of it.
  assign steady = (bist_en == enable_q) && (enable_q == pin_bist_en);
  assign bist_active = bist_en || enable_q || pin_bist_en;
  assign clock_enable = enable_q || pin_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pin_bist_en <= 1'b0;
    end else begin
      enable_q <= bist_en;
      pin_bist_en <= enable_q;
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      data_even_q <= 1'b0;
      data_odd_q <= 1'b0;
    end else begin
      pin_men <= steady && bist_en && (bist_write || bist_compare);
      pin_wen <= bist_write;
      pin_ren <= bist_compare && !bist_write;
      data_even_q <= bist_pattern[0];
      data_odd_q <= bist_pattern[0] ^ bist_pattern[1];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : gen_din
    assign pin_din[2*i] = data_even_q;
    assign pin_din[2*i+1] = data_odd_q;
  end

  // COMPARE PIPELINE
  // The read data is registered two edges after the macro pins. The compare
  // then takes two more: each group of sixteen neighbouring bits is reduced
  // into its own flag register, and only the flags meet in the sticky fail bit.
  // The read register spans the macro's whole pin edge, so one reduction over
  // all 64 bits in a single cycle would be a long wire behind a wide gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_1_q <= 1'b0;
      compare_2_q <= 1'b0;
      compare_3_q <= 1'b0;
      expect_1_q <= 2'b00;
      expect_2_q <= 2'b00;
    end else begin
      compare_1_q <= pin_men && pin_ren;
      compare_2_q <= compare_1_q;
      compare_3_q <= compare_2_q;
      expect_1_q <= {data_odd_q, data_even_q};
      expect_2_q <= expect_1_q;
    end
  end

  // Each half of a group holds one value, so a reduction replaces a full compare.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [GROUP_BITS/2-1:0] even_bits;
    logic [GROUP_BITS/2-1:0] odd_bits;

    for (genvar i = 0; i < GROUP_BITS / 2; i++) begin : gen_split
      assign even_bits[i] = read_data[GROUP_BITS*g + 2*i];
      assign odd_bits[i] = read_data[GROUP_BITS*g + 2*i + 1];
    end

    assign group_mismatch[g] = (expect_2_q[0] ? !(&even_bits) : (|even_bits))
                            || (expect_2_q[1] ? !(&odd_bits) : (|odd_bits));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fail_q <= '0;
    end else begin
      group_fail_q <= group_mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_3_q && (|group_fail_q)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
