// Unit bench of the lock table against a per-row queue of entries.
`timescale 1ns/1ps
module lock_table_tb;

  localparam int ENTRIES = starling_pkg::LOCK_ENTRIES;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               ins_valid;
  logic               ins_ready;
  logic [5:0]         ins_tag;
  logic [43:0]        ins_row;
  logic [2:0]         ins_parity;
  logic [2:0]         ins_members;
  logic [4:0]         ins_first;
  logic [5:0]         ins_count;
  logic [7:0]         ins_offset;
  logic               ins_write;
  logic               ins_last;
  logic               order_space;
  logic               new_valid;
  logic [5:0]         new_entry;
  logic [5:0]         new_tag;
  logic [43:0]        new_row;
  logic [2:0]         new_parity;
  logic [2:0]         new_members;
  logic [4:0]         new_first;
  logic [5:0]         new_count;
  logic [7:0]         new_offset;
  logic               new_write;
  logic               new_last;
  logic               release_valid;
  logic [5:0]         release_entry;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_blocked;
  logic [7:0]         entries_used;
  logic [5:0]         row_entry = '0;
  logic [31:0]        row_key;

  int passed = 0;
  int failed = 0;

  always #4.3475 clk = ~clk;

  lock_table #(.LOCK_ENTRIES(ENTRIES)) dut (.*);

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // REFERENCE
  // Each row key keeps its entries in arrival order; only the head is unblocked.
  int          row_queue [longint][$];
  longint      entry_key [ENTRIES];
  bit          ref_valid [ENTRIES];
  bit          insert_pending = 1'b0;
  longint      pending_key;
  logic [76:0] pending_fields;
  int          same_cycle_hits = 0;
  int          full_cycles = 0;

  function automatic bit ref_blocked(input int e);
    return row_queue[entry_key[e]][0] != e;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // insert of the previous cycle, now that its entry is known
      if (insert_pending) begin
        check(new_valid, "new entry event missing");
        check(!ref_valid[new_entry], "insert into a valid entry");
        check({new_tag, new_row, new_parity, new_members, new_first, new_count, new_offset,
               new_write, new_last} == pending_fields, "descriptor pass-through");
        ref_valid[new_entry] = 1'b1;
        entry_key[new_entry] = pending_key;
        row_queue[pending_key].push_back(int'(new_entry));
        insert_pending = 1'b0;
      end else begin
        check(!new_valid, "unexpected new entry event");
      end

      // compare every entry
      for (int e = 0; e < ENTRIES; e++) begin
        check(entry_valid[e] == ref_valid[e], $sformatf("entry %0d valid", e));
        if (ref_valid[e]) begin
          check(entry_blocked[e] == ref_blocked(e), $sformatf("entry %0d blocked", e));
        end
      end

      // read port: the row of any valid entry, in the cycle of its address
      if (ref_valid[row_entry]) begin
        check(row_key == entry_key[row_entry][31:0], $sformatf("row read of entry %0d", row_entry));
      end

      check(entries_used == 8'($countones(entry_valid)), "entries in use");
      if (entries_used == 8'(ENTRIES)) begin
        full_cycles++;
        check(!ins_ready, "insert taken with no free entry");
      end

      // events of this cycle
      if (release_valid) begin
        longint key;
        key = entry_key[release_entry];
        check(row_queue[key][0] == int'(release_entry), "release of a blocked entry");
        void'(row_queue[key].pop_front());
        ref_valid[release_entry] = 1'b0;
        if (ins_valid && ins_ready && ins_row[31:0] == key[31:0]) begin
          same_cycle_hits++;
        end
      end
      if (ins_valid && ins_ready) begin
        insert_pending = 1'b1;
        pending_key = longint'(ins_row[31:0]);
        // the row's bits above 31 come back as one flag
        pending_fields = {ins_tag, 11'd0, ins_row[43:32] != 12'd0, ins_row[31:0], ins_parity,
                          ins_members, ins_first, ins_count, ins_offset, ins_write, ins_last};
      end
    end
  end

  // STIMULUS
  int mode = 0;

  always @(negedge clk) begin
    int used;
    int heads [$];
    used = 0;
    heads.delete();
    for (int e = 0; e < ENTRIES; e++) begin
      if (ref_valid[e]) begin
        used++;
        if (!ref_blocked(e)) begin
          heads.push_back(e);
        end
      end
    end

    row_entry = 6'($urandom_range(0, ENTRIES - 1));
    ins_valid = ($urandom_range(0, 9) < (mode == 0 ? 6 : 9));
    ins_row = {12'($urandom()), 32'($urandom_range(0, 5))};
    if ($urandom_range(0, 7) == 0) begin
      ins_row = {12'($urandom()), 32'($urandom())};
    end
    {ins_tag, ins_parity, ins_members, ins_first, ins_count, ins_offset, ins_write, ins_last} =
      {6'($urandom()), 3'($urandom()), 3'($urandom()), 5'($urandom()), 6'($urandom()),
       8'($urandom()), 1'($urandom()), 1'($urandom())};
    order_space = ($urandom_range(0, 15) != 0);

    release_valid = 1'b0;
    if (heads.size() != 0 && $urandom_range(0, 9) < (mode == 0 ? 6 : 2)) begin
      release_valid = 1'b1;
      release_entry = 6'(heads[$urandom_range(0, heads.size() - 1)]);
    end
  end

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      ref_valid[e] = 1'b0;
    end
    ins_valid = 1'b0;
    release_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) @(negedge clk);
    mode = 1;
    repeat (3000) @(negedge clk);
    mode = 0;
    repeat (3000) @(negedge clk);
    check(same_cycle_hits > 0, "release and insert of one row in the same cycle");
    check(full_cycles > 0, "table filled");
    $display("lock_table_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
