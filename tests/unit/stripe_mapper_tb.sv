// Unit bench of the stripe mapper against the data layout rules.
`timescale 1ns/1ps
module stripe_mapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  cfg_member_count;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [5:0]  cmd_tag;
  logic [47:0] cmd_lba;
  logic [8:0]  cmd_count;
  logic        cmd_write;
  logic        op_valid;
  logic        op_ready;
  logic [5:0]  op_tag;
  logic [43:0] op_row;
  logic [2:0]  op_parity;
  logic [2:0]  op_members;
  logic [4:0]  op_first;
  logic [5:0]  op_count;
  logic [7:0]  op_offset;
  logic        op_write;
  logic        op_last;

  int passed = 0;
  int failed = 0;

  always #4.3475 clk = ~clk;

  stripe_mapper dut (.*);

  // EXPECTED ROW OPERATIONS
  typedef struct {
    logic [5:0]  tag;
    logic [43:0] row;
    logic [2:0]  parity;
    logic [4:0]  first;
    logic [5:0]  count;
    logic [7:0]  offset;
    logic        write;
    logic        last;
  } op_t;

  op_t expected [$];

  task automatic predict(input int members, input logic [5:0] tag, input logic [47:0] lba,
                         input int count, input logic write);
    longint unsigned sector;
    longint unsigned chunk;
    longint unsigned row;
    int data_chunks;
    int first;
    int left;
    int done;
    op_t op;
    data_chunks = members - 1;
    sector = lba;
    left = count;
    done = 0;
    while (left > 0) begin
      chunk = sector / 8;
      row = chunk / data_chunks;
      first = int'((chunk % data_chunks) * 8 + sector % 8);
      op.tag = tag;
      // rows past the last 32-bit row are flagged by bit 32
      op.row = (row >> 32) != 0 ? {11'd0, 1'b1, row[31:0]} : row[43:0];
      op.parity = 3'(data_chunks - int'(row % members));
      op.first = 5'(first);
      op.count = 6'((left < data_chunks * 8 - first) ? left : data_chunks * 8 - first);
      op.offset = 8'(done);
      op.write = write;
      left = left - int'(op.count);
      done = done + int'(op.count);
      sector = sector + op.count;
      op.last = (left == 0);
      expected.push_back(op);
    end
  endtask

  // CHECKER
  always @(posedge clk) begin
    if (rst_n && op_valid && op_ready) begin
      op_t want;
      if (expected.size() == 0) begin
        $error("row operation with nothing expected");
        failed++;
      end else begin
        want = expected.pop_front();
        if (op_tag !== want.tag || op_row !== want.row || op_parity !== want.parity ||
            op_first !== want.first || op_count !== want.count || op_offset !== want.offset ||
            op_write !== want.write || op_last !== want.last) begin
          $error("row %0d: got tag %0d row %0d parity %0d first %0d count %0d offset %0d last %0d, want row %0d parity %0d first %0d count %0d offset %0d last %0d",
                 op_row, op_tag, op_row, op_parity, op_first, op_count, op_offset, op_last,
                 want.row, want.parity, want.first, want.count, want.offset, want.last);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // RANDOM STALLS
  always @(posedge clk) begin
    op_ready <= ($urandom_range(0, 3) != 0);
  end

  // COMMANDS
  task automatic send(input int members, input logic [47:0] lba, input int count);
    logic [5:0] tag;
    logic write;
    tag = 6'($urandom_range(0, 63));
    write = 1'($urandom_range(0, 1));
    @(negedge clk);
    cfg_member_count = 3'(members);
    while (!cmd_ready) begin
      @(negedge clk);
    end
    predict(members, tag, lba, count, write);
    cmd_valid = 1'b1;
    cmd_tag = tag;
    cmd_lba = lba;
    cmd_count = 9'(count);
    cmd_write = write;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_tag = '0;
    cmd_lba = '0;
    cmd_count = '0;
    cmd_write = 1'b0;
    cfg_member_count = 3'd3;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // corner cases
    for (int members = 3; members <= 5; members++) begin
      send(members, 48'd0, 1);
      send(members, 48'd7, 2);
      send(members, 48'd0, 256);
      send(members, 48'hFFFF_FFFF_FF00, 256);
      send(members, 48'd13, 8 * (members - 1));
      send(members, 48'h8000_0000_0005, 37);
      send(members, 48'(8 * (members - 1) - 1), 1 + 8 * (members - 1));
      send(members, 48'((longint'(1) << 32) * 8 * (members - 1) - 20), 60);
    end

    // random commands
    for (int i = 0; i < 400; i++) begin
      logic [47:0] lba;
      lba = {16'($urandom()), 32'($urandom())};
      if (i % 3 == 0) begin
        lba = 48'($urandom_range(0, 4096));
      end
      send($urandom_range(3, 5), lba, $urandom_range(1, 256));
    end

    while (expected.size() != 0 || !cmd_ready) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (failed != 0) begin
      $error("stripe mapper bench failed");
    end
    $display("stripe_mapper_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
