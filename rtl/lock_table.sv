// Stripe row locks with one-cycle lookup and insert and a waiter chain per row.
module lock_table #(
  parameter int LOCK_ENTRIES = starling_pkg::LOCK_ENTRIES,
  parameter int INDEX_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ROW OPERATIONS FROM THE MAPPER
  input  logic                    ins_valid,
  output logic                    ins_ready,
  input  logic [5:0]              ins_tag,
  input  logic [43:0]             ins_row,       // bits above 31 flag a row past the last
  input  logic [2:0]              ins_parity,
  input  logic [2:0]              ins_members,
  input  logic [4:0]              ins_first,
  input  logic [5:0]              ins_count,
  input  logic [7:0]              ins_offset,
  input  logic                    ins_write,
  input  logic                    ins_last,
  input  logic                    order_space,   // the dispatcher can take one more entry

  // NEW ENTRY
  output logic                    new_valid,
  output logic [INDEX_BITS-1:0]   new_entry,
  output logic [5:0]              new_tag,
  output logic [43:0]             new_row,
  output logic [2:0]              new_parity,
  output logic [2:0]              new_members,
  output logic [4:0]              new_first,
  output logic [5:0]              new_count,
  output logic [7:0]              new_offset,
  output logic                    new_write,
  output logic                    new_last,

  // RELEASE BY THE DISPATCHER
  input  logic                    release_valid,
  input  logic [INDEX_BITS-1:0]   release_entry,

  // ENTRY STATE
  output logic [LOCK_ENTRIES-1:0] entry_valid,
  output logic [LOCK_ENTRIES-1:0] entry_blocked,
  output logic [7:0]              entries_used,

  // ROW READ
  input  logic [INDEX_BITS-1:0]   row_entry,
  output logic [31:0]             row_key
);

  localparam int POINTER_BITS = $clog2(LOCK_ENTRIES);

  // Packed, because each entry is written on its own gated clock, which a memory cannot model.
  logic [LOCK_ENTRIES-1:0][31:0] key_q;
  logic [LOCK_ENTRIES-1:0] valid_q;
  logic [LOCK_ENTRIES-1:0] blocked_q;
  logic [LOCK_ENTRIES-1:0] tail_q;       // youngest entry of its row
  logic [POINTER_BITS-1:0] next_q [LOCK_ENTRIES];
  logic [LOCK_ENTRIES-1:0] free_q;       // one-hot free entry, precomputed
  logic                    free_any_q;

  logic                    insert;
  logic [LOCK_ENTRIES-1:0] release_hot;
  logic [LOCK_ENTRIES-1:0] hit;
  logic                    hit_any;
  logic                    hit_released;
  logic                    release_has_next;
  logic [POINTER_BITS-1:0] release_next;
  logic [LOCK_ENTRIES-1:0] wake;
  logic [LOCK_ENTRIES-1:0] valid_next;
  logic [LOCK_ENTRIES-1:0] free_next;
  logic [POINTER_BITS-1:0] free_index;
  logic [31:0]             ins_key;

  assign ins_key = ins_row[31:0];

  assign ins_ready = free_any_q && order_space;
  assign insert = ins_valid && ins_ready;

  // LOOKUP
  // A tail is always valid, and only the tail of a row's chain can match, so at most one hit
  // bit is set.
  always_comb begin
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      release_hot[e] = release_valid && (release_entry == INDEX_BITS'(e));
      hit[e] = tail_q[e] && (key_q[e] == ins_key);
    end
  end

  assign hit_any = |hit;
  assign hit_released = |(hit & release_hot);

  // WAITER RELEASE
  // A valid entry that is not the tail of its row has a successor. One entry ends per cycle,
  // so its pointer is selected once and decoded.
  assign release_has_next = |(release_hot & ~tail_q);

  always_comb begin
    release_next = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (release_hot[e]) begin
        release_next = release_next | next_q[e];
      end
    end
    for (int w = 0; w < LOCK_ENTRIES; w++) begin
      wake[w] = release_has_next && (release_next == POINTER_BITS'(w));
    end
  end

  always_comb begin
    free_index = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (free_q[e]) begin
        free_index = free_index | POINTER_BITS'(e);
      end
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      blocked_q <= '0;
      tail_q <= '0;
    end else begin
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        if (release_hot[e]) begin
          valid_q[e] <= 1'b0;
          tail_q[e] <= 1'b0;
        end
        if (wake[e]) begin
          blocked_q[e] <= 1'b0;
        end
        if (insert && hit[e] && !release_hot[e]) begin
          tail_q[e] <= 1'b0;
        end
        if (insert && free_q[e]) begin
          valid_q[e] <= 1'b1;
          tail_q[e] <= 1'b1;
          // The owner that ends in this same cycle leaves the new entry unblocked.
          blocked_q[e] <= hit_any && !hit_released;
        end
      end
    end
  end

  // Keys and pointers are read only while their entry is valid, so they have no reset and
  // load without the insert condition. A free entry takes every incoming row, and a tail takes
  // the free index until a waiter is chained to it.
  for (genvar g = 0; g < LOCK_ENTRIES; g++) begin : gen_key
    logic key_clk;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (free_q[g]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q[g] <= ins_key;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (tail_q[e]) begin
        next_q[e] <= free_index;
      end
    end
  end

  // FREE ENTRY FOR THE NEXT CYCLE
  assign valid_next = (valid_q & ~release_hot) | (insert ? free_q : '0);

  always_comb begin
    free_next = '0;
    for (int e = LOCK_ENTRIES - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        free_next = '0;
        free_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= LOCK_ENTRIES'(1);
      free_any_q <= 1'b1;
    end else begin
      free_q <= free_next;
      free_any_q <= |free_next;
    end
  end

  // EVENTS AND STATE OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      entries_used <= '0;
    end else begin
      new_valid <= insert;
      entries_used <= entries_used + 8'(insert) - 8'(release_valid);
    end
  end

  // The descriptor is taken in every cycle and is read only with new_valid. Of the row bits
  // above 31 only whether any is set is kept.
  logic        new_beyond;
  logic [31:0] new_key;

  assign new_row = {11'd0, new_beyond, new_key};

  always_ff @(posedge clk) begin
    new_entry <= INDEX_BITS'(free_index);
    new_tag <= ins_tag;
    new_beyond <= (ins_row[43:32] != 12'd0);
    new_key <= ins_key;
    new_parity <= ins_parity;
    new_members <= ins_members;
    new_first <= ins_first;
    new_count <= ins_count;
    new_offset <= ins_offset;
    new_write <= ins_write;
    new_last <= ins_last;
  end

  assign entry_valid = valid_q;
  assign entry_blocked = blocked_q;

  // ROW READ PORT
  always_comb begin
    row_key = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      if (row_entry == INDEX_BITS'(e)) begin
        row_key = row_key | key_q[e];
      end
    end
  end

  // INVARIANTS
  for (genvar a = 0; a < LOCK_ENTRIES; a++) begin : gen_check
    for (genvar b = a + 1; b < LOCK_ENTRIES; b++) begin : gen_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(valid_q[a] && valid_q[b] && !blocked_q[a] && !blocked_q[b] && (key_q[a] == key_q[b])))
        else $error("two unblocked lock entries hold one row");
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> ((release_hot & valid_q & ~blocked_q) != '0));

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit));

  assert property (@(posedge clk) disable iff (!rst_n) (tail_q & ~valid_q) == '0);

endmodule
