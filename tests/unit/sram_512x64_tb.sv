// Unit bench for the bank wrapper: read latency, BIST enable guard and compare.
`timescale 1ns/1ps
module sram_512x64_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] write_word = '0;
  logic [63:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_compare = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [1:0]  bist_pattern = 2'b00;
  logic        bist_clear = 1'b0;
  logic        bist_fail;
  int          errors = 0;
  int          passed = 0;

  function automatic bit check_failed(input bit bad);
    passed += int'(!bad);
    return bad;
  endfunction

  int          reads_checked = 0;

  always #4.3475 clk = !clk;

  sram_512x64 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_rst_n   (rst_n),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (rdata),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_compare (bist_compare),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // WRITE WORD
  // The stripe buffer registers the word ahead of its crossbar, so it reaches
  // the wrapper one cycle after req and goes to A_DIN unregistered.
  always @(posedge clk) wdata <= write_word;

  // ACCESS GUARD
  // Sampled at the macro clock: no enable may be high at the edge before or
  // after the one at which A_BIST_EN changes.
  logic bist_en_pin_last = 1'b0;
  logic enable_pin_last = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_macro.A_BIST_EN != bist_en_pin_last) begin
        if (check_failed(enable_pin_last || dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN)) begin
          $error("access next to an A_BIST_EN change");
          errors++;
        end
      end
      bist_en_pin_last <= dut.u_macro.A_BIST_EN;
      enable_pin_last <= dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN;
    end
  end

  // READ CHECK
  // Every functional read must show its word exactly three cycles after req.
  logic [63:0] expect_q [3];
  logic        check_q [3];
  always @(posedge clk) begin
    check_q[0] <= req && !write;
    expect_q[0] <= word_of(addr);
    for (int i = 1; i < 3; i++) begin
      check_q[i] <= check_q[i-1];
      expect_q[i] <= expect_q[i-1];
    end
    if (check_q[2]) begin
      reads_checked++;
      if (check_failed(rdata !== expect_q[2])) begin
        $error("read data %h, expected %h", rdata, expect_q[2]);
        errors++;
      end
    end
  end

  task automatic access(input logic is_write, input logic [8:0] a, input logic [63:0] d);
    req <= 1'b1;
    write <= is_write;
    addr <= a;
    write_word <= d;
    @(posedge clk);
    req <= 1'b0;
  endtask

  task automatic bist_op(input logic is_write, input logic [8:0] a, input logic [1:0] p);
    bist_write <= is_write;
    bist_compare <= !is_write;
    bist_addr <= a;
    bist_pattern <= p;
    @(posedge clk);
    bist_write <= 1'b0;
    bist_compare <= 1'b0;
  endtask

  function automatic logic [63:0] word_of(input logic [8:0] a);
    return {a, 7'h55, a, 7'h2a, a, 7'h13, a, 7'h70};
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // FUNCTIONAL WRITE AND READ
    for (int a = 0; a < 16; a++) begin
      access(1'b1, 9'(a * 31), word_of(9'(a * 31)));
    end
    for (int a = 0; a < 16; a++) begin
      access(1'b0, 9'(a * 31), '0);
    end
    repeat (6) @(posedge clk);

    // BIST WRITE AND COMPARE
    bist_en <= 1'b1;
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    // Accesses offered at once are dropped by the guard and must do nothing.
    bist_op(1'b1, 9'd0, 2'b01);
    repeat (2) @(posedge clk);
    for (int a = 0; a < 8; a++) bist_op(1'b1, 9'(a), 2'b10);
    for (int a = 0; a < 8; a++) bist_op(1'b0, 9'(a), 2'b10);
    repeat (5) @(posedge clk);
    if (check_failed(bist_fail !== 1'b0)) begin
      $error("compare failed on good data");
      errors++;
    end

    bist_op(1'b0, 9'd3, 2'b11);
    repeat (5) @(posedge clk);
    if (check_failed(bist_fail !== 1'b1)) begin
      $error("compare missed a wrong pattern");
      errors++;
    end
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;

    // Stuck-at-0 data bit in the read path
    force dut.dout[37] = 1'b0;
    for (int a = 0; a < 8; a++) bist_op(1'b1, 9'(a), 2'b01);
    for (int a = 0; a < 8; a++) bist_op(1'b0, 9'(a), 2'b01);
    repeat (5) @(posedge clk);
    release dut.dout[37];
    if (check_failed(bist_fail !== 1'b1)) begin
      $error("stuck bit not flagged");
      errors++;
    end

    // BACK TO FUNCTIONAL
    bist_en <= 1'b0;
    repeat (3) @(posedge clk);
    access(1'b0, 9'd62, '0);
    repeat (3) @(posedge clk);
    repeat (2) @(posedge clk);

    if (check_failed(reads_checked != 17)) begin
      $error("%0d reads checked, expected 17", reads_checked);
      errors++;
    end
    $display("sram_512x64_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

endmodule
