// Unit bench for MBIST over the twelve banks and both context memories.
`timescale 1ns/1ps
module mbist_tb;
  import starling_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst_n = 1'b0;                 // datapath reset of the wrappers
  always #4.3475 clk = !clk;

  logic                    start = 1'b0;
  logic                    busy;
  logic                    done;
  logic [NUM_MACROS-1:0]   fail;
  logic                    bist_en;
  logic                    bist_write;
  logic                    bist_compare;
  logic                    ctx_write;
  logic                    ctx_compare;
  logic [8:0]              bist_addr;
  logic [1:0]              bist_pattern;
  logic                    bist_clear;
  logic [NUM_MACROS-1:0]   macro_fail;

  logic [NUM_REQ-1:0]        req_valid = '0;
  logic [NUM_REQ-1:0]        req_write = '0;
  logic [NUM_REQ-1:0][6:0]   req_slot = '0;
  logic [NUM_REQ-1:0][5:0]   req_word = '0;
  logic [NUM_REQ-1:0][63:0]  req_wdata = '0;
  logic [NUM_REQ-1:0]        grant;
  logic [NUM_REQ-1:0]        rsp_valid;
  logic [NUM_REQ-1:0][63:0]  rsp_rdata;
  logic [63:0]               rsp_xor;
  logic [6:0]                slots_free;
  logic                      alloc_grant;
  logic [6:0]                alloc_slot;
  logic [63:0]               ctx_host_rdata;
  logic [63:0]               ctx_member_rdata;

  mbist dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .mbist_start       (start),
    .mbist_busy        (busy),
    .mbist_done        (done),
    .mbist_fail        (fail),
    .mbist_en          (bist_en),
    .mbist_write       (bist_write),
    .mbist_compare     (bist_compare),
    .mbist_ctx_write   (ctx_write),
    .mbist_ctx_compare (ctx_compare),
    .mbist_addr        (bist_addr),
    .mbist_pattern     (bist_pattern),
    .mbist_clear       (bist_clear),
    .macro_fail        (macro_fail)
  );

  stripe_buffer u_buffer (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .bist_rst_n      (rst_n),
    .buf_req_valid   (req_valid),
    .buf_req_write   (req_write),
    .buf_req_slot    (req_slot),
    .buf_req_word    (req_word),
    .buf_req_wdata   (req_wdata),
    .buf_req_grant   (grant),
    .buf_rsp_valid   (rsp_valid),
    .buf_rsp_rdata   (rsp_rdata),
    .buf_rsp_xor     (rsp_xor),
    .alloc_valid     (1'b0),
    .alloc_exclude   (12'h000),
    .alloc_oldest    (1'b0),
    .alloc_grant     (alloc_grant),
    .alloc_slot      (alloc_slot),
    .free_valid      (1'b0),
    .free_slot       (7'd0),
    .slots_free      (slots_free),
    .mbist_busy      (busy),
    .mbist_en        (bist_en),
    .mbist_write     (bist_write),
    .mbist_compare   (bist_compare),
    .mbist_addr      (bist_addr),
    .mbist_pattern   (bist_pattern),
    .mbist_clear     (bist_clear),
    .mbist_bank_fail (macro_fail[11:0])
  );

  sram_64x64 u_ctx_host (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .bist_rst_n   (rst_n),
    .req          (1'b0),
    .write        (1'b0),
    .addr         (6'd0),
    .wdata        (64'd0),
    .rdata        (ctx_host_rdata),
    .bist_en      (bist_en),
    .bist_write   (ctx_write),
    .bist_compare (ctx_compare),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[12])
  );

  sram_64x64 u_ctx_member (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .bist_rst_n   (rst_n),
    .req          (1'b0),
    .write        (1'b0),
    .addr         (6'd0),
    .wdata        (64'd0),
    .rdata        (ctx_member_rdata),
    .bist_en      (bist_en),
    .bist_write   (ctx_write),
    .bist_compare (ctx_compare),
    .bist_addr    (bist_addr[5:0]),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[13])
  );

  int errors = 0;
  int passed = 0;

  function automatic bit check_failed(input bit bad);
    passed += int'(!bad);
    return bad;
  endfunction

  int cycle = 0;

  // MACRO PINS
  logic [NUM_MACROS-1:0] pin_bist_en;
  logic [NUM_MACROS-1:0] pin_enable;
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_pins
    assign pin_bist_en[b] = u_buffer.gen_bank[b].u_bank.u_macro.A_BIST_EN;
    assign pin_enable[b] = u_buffer.gen_bank[b].u_bank.u_macro.A_MEN
                        || u_buffer.gen_bank[b].u_bank.u_macro.A_BIST_MEN;
  end
  assign pin_bist_en[12] = u_ctx_host.u_macro.A_BIST_EN;
  assign pin_enable[12] = u_ctx_host.u_macro.A_MEN || u_ctx_host.u_macro.A_BIST_MEN;
  assign pin_bist_en[13] = u_ctx_member.u_macro.A_BIST_EN;
  assign pin_enable[13] = u_ctx_member.u_macro.A_MEN || u_ctx_member.u_macro.A_BIST_MEN;

  // ACCESS GUARD AND GRANTS
  logic [NUM_MACROS-1:0] bist_en_last = '0;
  logic [NUM_MACROS-1:0] enable_last = '0;
  int bist_accesses = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int m = 0; m < NUM_MACROS; m++) begin
        if (check_failed(pin_bist_en[m] != bist_en_last[m] && (enable_last[m] || pin_enable[m]))) begin
          $error("cycle %0d: macro %0d accessed next to an A_BIST_EN change", cycle, m);
          errors++;
        end
      end
      bist_en_last <= pin_bist_en;
      enable_last <= pin_enable;
      if (check_failed(busy && (grant != '0))) begin
        $error("cycle %0d: grant during MBIST", cycle);
        errors++;
      end
      if (u_buffer.gen_bank[0].u_bank.u_macro.A_BIST_MEN) bist_accesses++;
    end
  end

  task automatic run(input logic [NUM_MACROS-1:0] expected, input string name);
    int start_cycle;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycle;
    @(posedge clk);
    if (check_failed(!busy || done)) begin
      $error("%s: busy %b done %b after start", name, busy, done);
      errors++;
    end
    wait (done);
    $display("%s: %0d cycles, fail %b", name, cycle - start_cycle, fail);
    if (check_failed(cycle - start_cycle > 25000)) begin
      $error("%s: run longer than 25,000 cycles", name);
      errors++;
    end
    if (check_failed(fail !== expected)) begin
      $error("%s: fail %b, expected %b", name, fail, expected);
      errors++;
    end
  endtask

  // FUNCTIONAL ACCESS
  // Write and read back one word through the host ports, the requests being
  // offered from the first cycle in which MBIST is no longer busy.
  task automatic write_and_read(input int slot, input logic [63:0] data);
    req_valid[REQ_HOST_WR] <= 1'b1;
    req_slot[REQ_HOST_WR] <= 7'(slot);
    req_word[REQ_HOST_WR] <= 6'd17;
    req_wdata[REQ_HOST_WR] <= data;
    do @(negedge clk); while (!grant[REQ_HOST_WR]);
    @(posedge clk);
    req_valid[REQ_HOST_WR] <= 1'b0;
    req_valid[REQ_HOST_RD] <= 1'b1;
    req_slot[REQ_HOST_RD] <= 7'(slot);
    req_word[REQ_HOST_RD] <= 6'd17;
    do @(negedge clk); while (!grant[REQ_HOST_RD]);
    @(posedge clk);
    req_valid[REQ_HOST_RD] <= 1'b0;
    repeat (BUF_RD_LATENCY - 1) @(posedge clk);
    #1;
    if (check_failed(!rsp_valid[REQ_HOST_RD] || rsp_rdata[REQ_HOST_RD] !== data)) begin
      $error("functional read after MBIST: valid %b data %h", rsp_valid[REQ_HOST_RD], rsp_rdata[REQ_HOST_RD]);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    dp_rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Requests held during the run must wait for its end
    fork
      run('0, "clean run");
      begin
        repeat (5) @(posedge clk);
        write_and_read(40, 64'h0123_4567_89ab_cdef);
      end
    join
    if (check_failed(bist_accesses != 2 * 10 * 512)) begin
      $error("bank 0 saw %0d BIST accesses, expected %0d", bist_accesses, 2 * 10 * 512);
      errors++;
    end

    // Stuck data bit at the output of bank 7
    force u_buffer.gen_bank[7].u_bank.dout[13] = 1'b1;
    run(14'h0080, "bank 7 stuck bit");
    release u_buffer.gen_bank[7].u_bank.dout[13];

    // Stuck data bit at the output of the member context
    force u_ctx_member.dout[60] = 1'b0;
    run(14'h2000, "member context stuck bit");
    release u_ctx_member.dout[60];

    // One cell of bank 4 upset during the run
    fork
      run(14'h0010, "bank 4 upset cell");
      begin
        repeat (2000) @(posedge clk);
        u_buffer.gen_bank[4].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][9] =
          !u_buffer.gen_bank[4].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][9];
      end
    join

    // Last word of bank 2 upset after its last write, so that only the
    // final compare of the run sees it
    fork
      run(14'h0004, "bank 2 last read");
      begin
        wait (dut.state_q == dut.RUN && dut.background_q && dut.element_q == 3'd5 && dut.addr_q == 9'd400);
        u_buffer.gen_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][40] =
          !u_buffer.gen_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][40];
      end
    join

    // A datapath reset in the middle of the run must not disturb it
    fork
      run('0, "datapath reset during the run");
      begin
        repeat (3000) @(posedge clk);
        dp_rst_n <= 1'b0;
        repeat (500) @(posedge clk);
        dp_rst_n <= 1'b1;
      end
    join

    // Clean again, then functional traffic at once
    run('0, "second clean run");
    write_and_read(95, 64'hfedc_ba98_7654_3210);

    $display("mbist_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("mbist_tb: %0d passed, %0d failed", passed, errors + 1);
    $error("watchdog");
    $finish;
  end

endmodule
