// Unit bench for the stripe buffer: crossbar priority and latency, allocator rules.
`timescale 1ns/1ps
module stripe_buffer_tb;
  import starling_pkg::*;

  localparam int ORDER [NUM_REQ] = '{REQ_HOST_WR, REQ_DRIVE_WR, REQ_HOST_RD, REQ_DRIVE_RD,
                                     REQ_SPI, REQ_XOR_RD0, REQ_XOR_RD0 + 1, REQ_XOR_RD0 + 2,
                                     REQ_XOR_RD0 + 3, REQ_XOR_WR};
  localparam int XOR_RD_LATENCY = BUF_RD_LATENCY + 1;   // street register on the combined word

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.3475 clk = !clk;

  logic [NUM_REQ-1:0]        req_valid = '0;
  logic [NUM_REQ-1:0]        req_write = '0;
  logic [NUM_REQ-1:0][6:0]   req_slot = '0;
  logic [NUM_REQ-1:0][5:0]   req_word = '0;
  logic [NUM_REQ-1:0][63:0]  req_wdata = '0;
  logic [NUM_REQ-1:0]        grant;
  logic [NUM_REQ-1:0]        rsp_valid;
  logic [NUM_REQ-1:0][63:0]  rsp_rdata;
  logic [63:0]               rsp_xor;
  logic                      alloc_valid = 1'b0;
  logic [11:0]               alloc_exclude = '0;
  logic                      alloc_oldest = 1'b0;
  logic                      alloc_grant;
  logic [6:0]                alloc_slot;
  logic                      free_valid = 1'b0;
  logic [6:0]                free_slot = '0;
  logic [6:0]                slots_free;
  logic                      mbist_busy = 1'b0;
  logic [11:0]               bank_fail;

  stripe_buffer dut (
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
    .alloc_valid     (alloc_valid),
    .alloc_exclude   (alloc_exclude),
    .alloc_oldest    (alloc_oldest),
    .alloc_grant     (alloc_grant),
    .alloc_slot      (alloc_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .slots_free      (slots_free),
    .mbist_busy      (mbist_busy),
    .mbist_en        (1'b0),
    .mbist_write     (1'b0),
    .mbist_compare   (1'b0),
    .mbist_addr      (9'd0),
    .mbist_pattern   (2'b00),
    .mbist_clear     (1'b0),
    .mbist_bank_fail (bank_fail)
  );

  int errors = 0;
  int passed = 0;

  function automatic bit check_failed(input bit bad);
    passed += int'(!bad);
    return bad;
  endfunction

  int cycle = 0;
  int grants_seen [NUM_REQ];
  int reads_checked = 0;
  int refused_seen = 0;
  logic traffic = 1'b0;
  logic [63:0] memory [128 * WORDS_PER_SLOT];
  logic [63:0] expect_data [NUM_REQ][$];
  int          expect_cycle [NUM_REQ][$];
  logic [63:0] expect_xor [$];
  int          expect_xor_cycle [$];

  function automatic logic writes(input int r);
    return (r == REQ_HOST_WR) || (r == REQ_DRIVE_WR) || (r == REQ_XOR_WR)
        || ((r == REQ_SPI) && req_write[REQ_SPI]);
  endfunction

  function automatic logic reads(input int r);
    return (r == REQ_HOST_RD) || (r == REQ_DRIVE_RD) || (r >= REQ_XOR_RD0 && r < REQ_XOR_WR)
        || ((r == REQ_SPI) && !req_write[REQ_SPI]);
  endfunction

  // NEW REQUESTS
  // Link and SPI slots are drawn from banks 0 to 5 so that requests meet
  // often. XOR source lane k uses bank k, k + 4 or k + 8, as distinct banks.
  task automatic new_request(input int r);
    req_valid[r] <= ($urandom_range(0, 1) != 0);
    if (r >= REQ_XOR_RD0 && r < REQ_XOR_WR) begin
      req_slot[r] <= 7'(((r - REQ_XOR_RD0) + 4 * $urandom_range(0, 2)) * 8 + $urandom_range(0, 7));
    end else if (r == REQ_XOR_WR) begin
      req_slot[r] <= 7'($urandom_range(0, 95));
    end else begin
      req_slot[r] <= 7'($urandom_range(0, 47));
    end
    req_word[r] <= 6'($urandom_range(0, 63));
    req_wdata[r] <= {$urandom, $urandom};
    if (r == REQ_SPI) req_write[r] <= $urandom_range(0, 1);
  endtask

  // CROSSBAR MODEL
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      logic [15:0] bank_taken;
      logic        xor_all;
      logic        xor_any;
      bank_taken = '0;
      xor_all = 1'b1;
      xor_any = 1'b0;

      for (int p = 0; p < NUM_REQ; p++) begin
        int r;
        int b;
        logic expected;
        r = ORDER[p];
        b = req_slot[r][6:3];
        expected = req_valid[r] && !bank_taken[b] && !mbist_busy;
        if (req_valid[r]) bank_taken[b] = 1'b1;
        if (r >= REQ_XOR_RD0 && r < REQ_XOR_WR) begin
          if (req_valid[r]) begin
            xor_any = 1'b1;
            if (!expected) xor_all = 1'b0;
          end
        end else if (check_failed(grant[r] !== expected)) begin
          $error("cycle %0d: requester %0d grant %b, expected %b", cycle, r, grant[r], expected);
          errors++;
        end
      end

      for (int k = 0; k < 4; k++) begin
        int r;
        r = REQ_XOR_RD0 + k;
        if (check_failed(grant[r] !== (req_valid[r] && xor_all && !mbist_busy))) begin
          $error("cycle %0d: XOR read %0d grant %b outside the joint rule", cycle, k, grant[r]);
          errors++;
        end
      end
      if (xor_any && !xor_all) refused_seen++;

      // Reads see every write granted before them. The XOR source reads of
      // one cycle come back as one combined word.
      begin
        logic [63:0] combined;
        logic        any_xor;
        combined = '0;
        any_xor = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (grant[r]) begin
            int index;
            index = req_slot[r] * WORDS_PER_SLOT + req_word[r];
            grants_seen[r]++;
            if (writes(r)) begin
              memory[index] = req_wdata[r];
            end else begin
              if (r >= REQ_XOR_RD0 && r < REQ_XOR_WR) begin
                combined ^= memory[index];
                any_xor = 1'b1;
                expect_cycle[r].push_back(cycle + XOR_RD_LATENCY);
              end else begin
                expect_data[r].push_back(memory[index]);
                expect_cycle[r].push_back(cycle + BUF_RD_LATENCY);
              end
            end
          end
        end
        if (any_xor) begin
          expect_xor.push_back(combined);
          expect_xor_cycle.push_back(cycle + XOR_RD_LATENCY);
        end
      end

      // Responses exactly BUF_RD_LATENCY cycles after the grant, and the
      // combined XOR word one cycle later
      for (int r = 0; r < NUM_REQ; r++) begin
        logic due;
        due = (expect_cycle[r].size() > 0) && (expect_cycle[r][0] == cycle);
        if (check_failed(rsp_valid[r] !== due)) begin
          $error("cycle %0d: requester %0d response valid %b, expected %b", cycle, r, rsp_valid[r], due);
          errors++;
        end
        if (due) begin
          if (r < REQ_XOR_RD0 || r == REQ_XOR_WR) begin
            if (check_failed(rsp_rdata[r] !== expect_data[r][0])) begin
              $error("cycle %0d: requester %0d read %h, expected %h", cycle, r, rsp_rdata[r], expect_data[r][0]);
              errors++;
            end
            void'(expect_data[r].pop_front());
          end
          reads_checked++;
          void'(expect_cycle[r].pop_front());
        end
        if (check_failed((!due || (r >= REQ_XOR_RD0 && r < REQ_XOR_WR)) && rsp_rdata[r] !== '0)) begin
          $error("cycle %0d: requester %0d response word not zero while idle", cycle, r);
          errors++;
        end
      end

      begin
        logic due;
        due = (expect_xor_cycle.size() > 0) && (expect_xor_cycle[0] == cycle);
        if (due) begin
          if (check_failed(rsp_xor !== expect_xor[0])) begin
            $error("cycle %0d: combined XOR read %h, expected %h", cycle, rsp_xor, expect_xor[0]);
            errors++;
          end
          void'(expect_xor.pop_front());
          void'(expect_xor_cycle.pop_front());
        end else if (check_failed(rsp_xor !== '0)) begin
          $error("cycle %0d: combined XOR word not zero while idle", cycle);
          errors++;
        end
      end

      if (traffic) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (grant[r] || !req_valid[r]) new_request(r);
        end
      end
    end
  end

  // ALLOCATOR CHECKS
  task automatic allocate(input logic oldest, input logic [11:0] exclude,
                          input logic expect_grant, input int expect_slot);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_oldest = oldest;
    alloc_exclude = exclude;
    #1;
    if (check_failed(alloc_grant !== expect_grant || (expect_grant && expect_slot >= 0 && alloc_slot !== 7'(expect_slot)))) begin
      $error("allocate (oldest %b, free %0d): grant %b slot %0d, expected %b slot %0d",
             oldest, slots_free, alloc_grant, alloc_slot, expect_grant, expect_slot);
      errors++;
    end
    @(posedge clk);
    #1;
    alloc_valid = 1'b0;
  endtask

  task automatic release_slot(input int slot);
    @(negedge clk);
    free_valid = 1'b1;
    free_slot = 7'(slot);
    @(posedge clk);
    #1;
    free_valid = 1'b0;
  endtask

  task automatic expect_free(input int count);
    if (check_failed(slots_free !== 7'(count))) begin
      $error("slots_free %0d, expected %0d", slots_free, count);
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < 128 * WORDS_PER_SLOT; i++) memory[i] = 'x;
    repeat (3) @(posedge clk);

    // Nothing is granted during reset
    req_valid <= '1;
    repeat (2) @(posedge clk);
    #1;
    if (check_failed(grant !== '0)) begin
      $error("grant during reset");
      errors++;
    end
    req_valid <= '0;

    // PRELOAD
    // Write every word of banks 0 to 7 through the host write port so that
    // later reads have known data.
    rst_n <= 1'b1;
    @(posedge clk);
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WORDS_PER_SLOT; w++) begin
        req_valid[REQ_HOST_WR] <= 1'b1;
        req_slot[REQ_HOST_WR] <= 7'(s);
        req_word[REQ_HOST_WR] <= 6'(w);
        req_wdata[REQ_HOST_WR] <= {$urandom, $urandom};
        @(posedge clk);
      end
    end
    req_valid[REQ_HOST_WR] <= 1'b0;
    repeat (6) @(posedge clk);

    // RANDOM TRAFFIC
    @(negedge clk);
    traffic = 1'b1;
    repeat (3000) @(posedge clk);

    // MBIST busy stops every grant
    mbist_busy <= 1'b1;
    repeat (50) @(posedge clk);
    mbist_busy <= 1'b0;
    repeat (1000) @(posedge clk);
    @(negedge clk);
    traffic = 1'b0;
    req_valid = '0;
    repeat (8) @(posedge clk);

    for (int r = 0; r < NUM_REQ; r++) begin
      if (check_failed(grants_seen[r] == 0)) begin
        $error("requester %0d never granted", r);
        errors++;
      end
    end
    if (check_failed(refused_seen == 0)) begin
      $error("no XOR read was refused, joint rule untested");
      errors++;
    end

    // Slots beyond 95 are granted at once and read as zero
    req_valid[REQ_SPI] <= 1'b1;
    req_write[REQ_SPI] <= 1'b0;
    req_slot[REQ_SPI] <= SLOT_DISCARD;
    req_word[REQ_SPI] <= 6'd5;
    memory[SLOT_DISCARD * WORDS_PER_SLOT + 5] = '0;
    @(posedge clk);
    req_valid[REQ_SPI] <= 1'b0;
    repeat (8) @(posedge clk);

    // ALLOCATOR
    expect_free(ROW_OP_SLOTS);
    allocate(1'b0, 12'h000, 1'b1, 0);
    allocate(1'b0, 12'h001, 1'b1, 8);
    allocate(1'b0, 12'h003, 1'b1, 16);
    // Banks 0 to 2 now hold one slot less, so the fullest bank is 3
    allocate(1'b0, 12'h000, 1'b1, 24);
    allocate(1'b0, 12'h7f0, 1'b1, 1);
    expect_free(ROW_OP_SLOTS - 5);
    // Bank 11 holds only slots 88 to 90
    allocate(1'b0, 12'h7ff, 1'b1, 88);
    allocate(1'b0, 12'h7ff, 1'b1, 89);
    allocate(1'b0, 12'h7ff, 1'b1, 90);
    allocate(1'b0, 12'h7ff, 1'b0, 0);
    allocate(1'b1, 12'hfff, 1'b0, 0);
    expect_free(ROW_OP_SLOTS - 8);

    // Fill down to the reserve
    for (int i = ROW_OP_SLOTS - 8; i > OLDEST_RESERVE; i--) begin
      allocate(1'b0, 12'h000, 1'b1, -1);
    end
    expect_free(OLDEST_RESERVE);
    allocate(1'b0, 12'h000, 1'b0, 0);
    allocate(1'b1, 12'h000, 1'b1, -1);
    expect_free(OLDEST_RESERVE - 1);

    // A free above the reserve lets a younger request in again
    release_slot(8);
    release_slot(16);
    expect_free(OLDEST_RESERVE + 1);
    allocate(1'b0, 12'h000, 1'b1, 8);
    expect_free(OLDEST_RESERVE);

    // Double frees and reserved slots do not count
    release_slot(16);
    release_slot(16);
    release_slot(SLOT_FW_DATA);
    release_slot(SLOT_DISCARD);
    expect_free(OLDEST_RESERVE);

    // The oldest may take every slot
    for (int i = OLDEST_RESERVE; i > 0; i--) begin
      allocate(1'b1, 12'h000, 1'b1, -1);
    end
    expect_free(0);
    allocate(1'b1, 12'h000, 1'b0, 0);

    // Datapath reset frees everything
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    expect_free(ROW_OP_SLOTS);
    allocate(1'b0, 12'h000, 1'b1, 0);

    $display("%0d reads checked, grants per requester %p", reads_checked, grants_seen);
    $display("stripe_buffer_tb: %0d passed, %0d failed", passed, errors);
    $finish;
  end

endmodule
