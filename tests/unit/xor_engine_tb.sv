// Unit bench for the XOR engine on the stripe buffer: four sources, refused banks, job queue.
`timescale 1ns/1ps
module xor_engine_tb;
  import starling_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.3475 clk = !clk;

  logic [NUM_REQ-1:0]        req_valid;
  logic [NUM_REQ-1:0]        req_write;
  logic [NUM_REQ-1:0][6:0]   req_slot;
  logic [NUM_REQ-1:0][5:0]   req_word;
  logic [NUM_REQ-1:0][63:0]  req_wdata;
  logic [NUM_REQ-1:0]        grant;
  logic [NUM_REQ-1:0]        rsp_valid;
  logic [NUM_REQ-1:0][63:0]  rsp_rdata;
  logic [63:0]               rsp_xor;
  logic [6:0]                slots_free;
  logic                      alloc_grant;
  logic [6:0]                alloc_slot;
  logic [11:0]               bank_fail;

  // Link and SPI requesters driven by the bench
  logic [4:0]                link_valid = '0;
  logic [4:0]                link_write = '0;
  logic [4:0][6:0]           link_slot = '0;
  logic [4:0][5:0]           link_word = '0;
  logic [4:0][63:0]          link_wdata = '0;

  logic                      job_valid = 1'b0;
  logic                      job_ready;
  logic [2:0]                job_nsrc = '0;
  logic [3:0][6:0]           job_src = '0;
  logic [6:0]                job_dst = '0;
  logic [5:0]                job_id = '0;
  logic                      done_valid;
  logic [5:0]                done_id;
  logic [3:0]                rd_valid;
  logic [3:0][6:0]           rd_slot;
  logic [5:0]                rd_word;
  logic                      wr_valid;
  logic [6:0]                wr_slot;
  logic [5:0]                wr_word;
  logic [63:0]               wr_wdata;

  always_comb begin
    for (int r = 0; r < REQ_XOR_RD0; r++) begin
      req_valid[r] = link_valid[r];
      req_write[r] = link_write[r];
      req_slot[r] = link_slot[r];
      req_word[r] = link_word[r];
      req_wdata[r] = link_wdata[r];
    end
    for (int k = 0; k < 4; k++) begin
      req_valid[REQ_XOR_RD0 + k] = rd_valid[k];
      req_write[REQ_XOR_RD0 + k] = 1'b0;
      req_slot[REQ_XOR_RD0 + k] = rd_slot[k];
      req_word[REQ_XOR_RD0 + k] = rd_word;
      req_wdata[REQ_XOR_RD0 + k] = '0;
    end
    req_valid[REQ_XOR_WR] = wr_valid;
    req_write[REQ_XOR_WR] = 1'b1;
    req_slot[REQ_XOR_WR] = wr_slot;
    req_word[REQ_XOR_WR] = wr_word;
    req_wdata[REQ_XOR_WR] = wr_wdata;
  end

  stripe_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .mbist_busy      (1'b0),
    .mbist_en        (1'b0),
    .mbist_write     (1'b0),
    .mbist_compare   (1'b0),
    .mbist_addr      (9'd0),
    .mbist_pattern   (2'b00),
    .mbist_clear     (1'b0),
    .mbist_bank_fail (bank_fail)
  );

  xor_engine dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .xor_job_valid  (job_valid),
    .xor_job_ready  (job_ready),
    .xor_job_nsrc   (job_nsrc),
    .xor_job_src    (job_src),
    .xor_job_dst    (job_dst),
    .xor_job_id     (job_id),
    .xor_done_valid (done_valid),
    .xor_done_id    (done_id),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_word        (rd_word),
    .rd_grant       (grant[REQ_XOR_WR-1:REQ_XOR_RD0]),
    .rd_rsp_valid   (rsp_valid[REQ_XOR_WR-1:REQ_XOR_RD0]),
    .rd_rsp_xor     (rsp_xor),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_word        (wr_word),
    .wr_wdata       (wr_wdata),
    .wr_grant       (grant[REQ_XOR_WR])
  );

  int errors = 0;
  int passed = 0;

  function automatic bit check_failed(input bit bad);
    passed += int'(!bad);
    return bad;
  endfunction

  int cycle = 0;
  int read_refused = 0;
  int write_refused = 0;
  int read_grant_cycle [64];
  int first_latency = -1;
  logic [63:0] memory [NUM_SLOTS * WORDS_PER_SLOT];
  int done_order [$];

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (|rd_valid && !(|(grant[REQ_XOR_WR-1:REQ_XOR_RD0]))) read_refused++;
      if (wr_valid && !grant[REQ_XOR_WR]) write_refused++;
      if (check_failed((grant[REQ_XOR_WR-1:REQ_XOR_RD0] & rd_valid) != '0
          && (grant[REQ_XOR_WR-1:REQ_XOR_RD0] & rd_valid) != rd_valid)) begin
        $error("cycle %0d: source reads granted apart", cycle);
        errors++;
      end
      if (|(grant[REQ_XOR_WR-1:REQ_XOR_RD0] & rd_valid) && dut.queue_q[dut.read_index].id == 6'd1) begin
        read_grant_cycle[rd_word] = cycle;
      end
      if (grant[REQ_XOR_WR] && dut.queue_q[dut.write_job_q].id == 6'd1 && wr_word == 6'd0) begin
        first_latency = cycle - read_grant_cycle[0];
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        if (grant[r] && req_write[r]) memory[req_slot[r] * WORDS_PER_SLOT + req_word[r]] = req_wdata[r];
      end
      if (done_valid) done_order.push_back(done_id);
    end
  end

  // LINK ACCESS
  task automatic link_access(input int r, input logic is_write, input int slot, input int word,
                             input logic [63:0] data);
    link_valid[r] <= 1'b1;
    link_write[r] <= is_write;
    link_slot[r] <= 7'(slot);
    link_word[r] <= 6'(word);
    link_wdata[r] <= data;
    do @(negedge clk); while (!grant[r]);
    @(posedge clk);
    link_valid[r] <= 1'b0;
  endtask

  task automatic submit(input int id, input int nsrc, input int s0, input int s1, input int s2,
                        input int s3, input int dst);
    job_valid <= 1'b1;
    job_id <= 6'(id);
    job_nsrc <= 3'(nsrc);
    job_src <= {7'(s3), 7'(s2), 7'(s1), 7'(s0)};
    job_dst <= 7'(dst);
    do @(negedge clk); while (!job_ready);
    @(posedge clk);
    job_valid <= 1'b0;
  endtask

  task automatic check_sector(input int nsrc, input int s0, input int s1, input int s2,
                              input int s3, input int dst);
    int src [4];
    src = '{s0, s1, s2, s3};
    for (int w = 0; w < WORDS_PER_SLOT; w++) begin
      logic [63:0] expected;
      expected = '0;
      for (int k = 0; k < nsrc; k++) expected ^= memory[src[k] * WORDS_PER_SLOT + w];
      if (check_failed(memory[dst * WORDS_PER_SLOT + w] !== expected)) begin
        $error("slot %0d word %0d: %h, expected %h", dst, w, memory[dst * WORDS_PER_SLOT + w], expected);
        errors++;
      end
    end
  endtask

  initial begin
    int start_cycle;
    int busy_cycles;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // SOURCES
    // Slots 9, 25, 41, 57 (banks 1, 3, 5, 7) and 66, 82 (banks 8, 10)
    foreach (memory[i]) memory[i] = 'x;
    for (int w = 0; w < WORDS_PER_SLOT; w++) begin
      link_access(REQ_HOST_WR, 1'b1, 9, w, {$urandom, $urandom});
      link_access(REQ_HOST_WR, 1'b1, 25, w, {$urandom, $urandom});
      link_access(REQ_HOST_WR, 1'b1, 41, w, {$urandom, $urandom});
      link_access(REQ_HOST_WR, 1'b1, 57, w, {$urandom, $urandom});
      link_access(REQ_HOST_WR, 1'b1, 66, w, {$urandom, $urandom});
      link_access(REQ_HOST_WR, 1'b1, 82, w, {$urandom, $urandom});
    end
    repeat (4) @(posedge clk);

    // JOB 1, FOUR SOURCES, NO CONTENTION
    start_cycle = cycle;
    submit(1, 4, 9, 25, 41, 57, 72);
    wait (done_valid);
    @(posedge clk);
    busy_cycles = cycle - start_cycle;
    if (check_failed(first_latency != 6)) begin
      $error("read grant to write grant %0d cycles, expected 6", first_latency);
      errors++;
    end
    $display("job 1: %0d cycles from submit to done, read grant to write grant %0d", busy_cycles, first_latency);
    if (check_failed(read_refused != 0 || write_refused != 0)) begin
      $error("refusals without contention");
      errors++;
    end
    check_sector(4, 9, 25, 41, 57, 72);

    // JOB 2, FOUR SOURCES, REFUSED BANKS IN MID-JOB
    // The host read port takes source bank 3 for 20 cycles, then the drive
    // write port takes the target bank 9 for 30 cycles.
    fork
      submit(2, 4, 9, 25, 41, 57, 73);
      begin
        repeat (20) @(posedge clk);
        for (int i = 0; i < 20; i++) link_access(REQ_HOST_RD, 1'b0, 26, i, '0);
        repeat (7) @(posedge clk);
        for (int i = 0; i < 30; i++) link_access(REQ_DRIVE_WR, 1'b1, 79, i, {$urandom, $urandom});
        for (int i = 0; i < 10; i++) begin
          link_access(REQ_HOST_RD, 1'b0, 10, i, '0);
          link_access(REQ_DRIVE_WR, 1'b1, 78, i, {$urandom, $urandom});
        end
      end
    join
    wait (done_valid);
    @(posedge clk);
    $display("job 2: %0d read cycles refused, %0d write cycles refused", read_refused, write_refused);
    if (check_failed(read_refused < 20 || write_refused < 30)) begin
      $error("contention did not reach the engine");
      errors++;
    end
    check_sector(4, 9, 25, 41, 57, 73);

    // QUEUE OF TWO, BACK TO BACK
    // Job 4 reads the target of job 3, so its reads must see job 3's writes.
    start_cycle = cycle;
    submit(3, 2, 66, 82, 0, 0, 74);
    submit(4, 3, 74, 9, 25, 0, 88);
    submit(5, 1, 41, 0, 0, 0, 76);
    wait (done_order.size() == 5);
    @(posedge clk);
    busy_cycles = cycle - start_cycle;
    $display("jobs 3 to 5: %0d cycles for three sectors", busy_cycles);
    // Nine cycles of pipeline with the read request register, and up to
    // eight more, one for each credit, while job 4 reads the bank that job 3
    // is still writing.
    if (check_failed(busy_cycles > 3 * 64 + 17)) begin
      $error("back-to-back jobs too slow");
      errors++;
    end
    check_sector(2, 66, 82, 0, 0, 74);
    check_sector(3, 74, 9, 25, 0, 88);
    check_sector(1, 41, 0, 0, 0, 76);
    if (check_failed(done_order != '{1, 2, 3, 4, 5})) begin
      $error("done order %p", done_order);
      errors++;
    end
    if (check_failed(dut.credits_used_q != 0 || dut.skid_count_q != 0)) begin
      $error("engine not idle at the end");
      errors++;
    end

    $display("xor_engine_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("xor_engine_tb: %0d passed, %0d failed", passed, errors + 1);
    $error("watchdog");
    $finish;
  end

endmodule
