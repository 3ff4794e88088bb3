// Per-column plan of one row operation: buffer lists, member reads and writes, XOR jobs.
module row_plan (
  input  logic        clk,
  input  logic [2:0]  members,
  input  logic [2:0]  parity,
  input  logic [4:0]  first,
  input  logic [5:0]  count,
  input  logic        write,
  input  logic [2:0]  around,         // member that is not read, 7 for none
  input  logic [4:0]  failed,

  // bit m*8+k is member m at sector offset k, one cycle after the inputs
  output logic [39:0] old_need,       // slot in the member's old list
  output logic [39:0] old_read,       // read from the member
  output logic [39:0] new_need,       // fresh slot in the member's new list
  output logic [39:0] new_alias,      // new list takes the old list's slot
  output logic [39:0] new_write,      // written to the member
  output logic [39:0] parity_old,     // parity job source from the old list
  output logic [39:0] parity_new,     // parity job source from the new list
  output logic [7:0]  rebuild_col,    // job rebuilding the around member's old data
  output logic [7:0]  parity_col,     // job computing new parity
  output logic        unrecoverable,
  output logic [4:0]  list_old,
  output logic [4:0]  list_new
);

  logic [4:0]  present;
  logic [4:0]  touched [8];
  logic [4:0]  touched_in [8];
  logic [2:0]  data_index [5];
  logic [2:0]  members_q;
  logic [2:0]  parity_q;
  logic        write_q;
  logic [2:0]  around_q;
  logic [4:0]  failed_q;
  logic [3:0]  written_count [8];
  logic [4:0]  failed_in;
  logic [2:0]  failed_count;
  logic        touches_failed;
  logic        around_data;
  logic        parity_failed;
  logic [7:0]  any_col;
  logic [7:0]  parity_span;
  logic [2:0]  span_low;
  logic [2:0]  span_high;

  // LAYOUT
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      logic [3:0] offset;
      offset = 4'(m) + 4'd15 - {1'b0, parity};
      if (offset[3]) begin
        offset = offset + {1'b0, members};
      end
      data_index[m] = offset[2:0];
    end
  end

  // TOUCHED SECTORS
  // The sector compares take half the planner's depth, so they are registered.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 5; m++) begin
        logic [5:0] sector;
        sector = {data_index[m], 3'(k)};
        touched_in[k][m] = (3'(m) < members) && (3'(m) != parity)
                        && (sector >= {1'b0, first}) && (sector < {1'b0, first} + count);
      end
    end
  end

  always_ff @(posedge clk) begin
    touched <= touched_in;
    members_q <= members;
    parity_q <= parity;
    write_q <= write;
    around_q <= around;
    failed_q <= failed;
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      present[m] = (3'(m) < members_q);
    end
  end

  assign failed_in = failed_q & present;
  assign parity_failed = failed_in[parity_q];
  assign around_data = (around_q != 3'd7) && (around_q != parity_q);

  always_comb begin
    failed_count = '0;
    for (int m = 0; m < 5; m++) begin
      failed_count = failed_count + 3'(failed_in[m]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      written_count[k] = '0;
      for (int m = 0; m < 5; m++) begin
        written_count[k] = written_count[k] + 4'(touched[k][m]);
      end
      any_col[k] = (touched[k] != 5'd0);
    end
  end

  always_comb begin
    touches_failed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      touches_failed = touches_failed || ((touched[k] & failed_in) != 5'd0);
    end
  end

  assign unrecoverable = (failed_count >= 3'd2) && (write_q || touches_failed);

  // PARITY WRITE SPAN
  // A write that crosses a chunk boundary with fewer than eight sectors touches the
  // offsets at both ends of the chunk. The parity write covers the whole span, and
  // the offsets in the gap write back the old parity.
  always_comb begin
    span_low = 3'd7;
    span_high = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (any_col[k]) begin
        span_low = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (any_col[k]) begin
        span_high = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      parity_span[k] = (any_col != 8'd0) && (3'(k) >= span_low) && (3'(k) <= span_high);
    end
  end

  // PLAN PER SECTOR OFFSET
  always_comb begin
    old_need = '0;
    old_read = '0;
    new_need = '0;
    new_alias = '0;
    new_write = '0;
    parity_old = '0;
    parity_new = '0;
    rebuild_col = '0;
    parity_col = '0;

    for (int k = 0; k < 8; k++) begin
      logic       around_touched;
      logic       single;
      logic [2:0] single_member;

      around_touched = around_data && touched[k][around_q];
      single = (written_count[k] == 4'd1);
      single_member = 3'd0;
      for (int m = 0; m < 5; m++) begin
        if (touched[k][m]) begin
          single_member = 3'(m);
        end
      end

      if (unrecoverable) begin
        // nothing moves
      end else if (!write_q) begin
        // reads, rebuilding the around member's chunk from all others
        for (int m = 0; m < 5; m++) begin
          if (present[m] && (around_touched || (touched[k][m] && 3'(m) != around_q))) begin
            old_need[m*8 + k] = 1'b1;
            old_read[m*8 + k] = (3'(m) != around_q);
          end
        end
        rebuild_col[k] = around_touched;
      end else if (any_col[k]) begin
        for (int m = 0; m < 5; m++) begin
          if (touched[k][m]) begin
            new_write[m*8 + k] = !failed_in[m];
          end
        end

        if (parity_failed) begin
          // data only
          for (int m = 0; m < 5; m++) begin
            if (touched[k][m]) begin
              new_need[m*8 + k] = 1'b1;
            end
          end
        end else if (single && around_q != single_member && around_q != parity_q) begin
          // read-modify-write
          new_need[single_member*8 + k] = 1'b1;
          old_need[single_member*8 + k] = 1'b1;
          old_read[single_member*8 + k] = 1'b1;
          old_need[parity_q*8 + k] = 1'b1;
          old_read[parity_q*8 + k] = 1'b1;
          new_need[parity_q*8 + k] = 1'b1;
          new_write[parity_q*8 + k] = 1'b1;
          parity_old[single_member*8 + k] = 1'b1;
          parity_new[single_member*8 + k] = 1'b1;
          parity_old[parity_q*8 + k] = 1'b1;
          parity_col[k] = 1'b1;
        end else if (around_data && !touched[k][around_q]) begin
          // The around member is unwritten here and two or more chunks are: rebuild its
          // old data first, then take the host data into the old slots.
          for (int m = 0; m < 5; m++) begin
            if (present[m]) begin
              old_need[m*8 + k] = 1'b1;
              old_read[m*8 + k] = (3'(m) != around_q);
              if (touched[k][m] || 3'(m) == parity_q) begin
                new_alias[m*8 + k] = 1'b1;
              end
              if (3'(m) != parity_q) begin
                parity_old[m*8 + k] = !touched[k][m];
                parity_new[m*8 + k] = touched[k][m];
              end
            end
          end
          new_write[parity_q*8 + k] = 1'b1;
          rebuild_col[k] = 1'b1;
          parity_col[k] = 1'b1;
        end else begin
          // full stripe or reconstruct-write
          for (int m = 0; m < 5; m++) begin
            if (present[m] && 3'(m) != parity_q) begin
              if (touched[k][m]) begin
                new_need[m*8 + k] = 1'b1;
                parity_new[m*8 + k] = 1'b1;
              end else begin
                old_need[m*8 + k] = 1'b1;
                old_read[m*8 + k] = 1'b1;
                parity_old[m*8 + k] = 1'b1;
              end
            end
          end
          new_need[parity_q*8 + k] = 1'b1;
          new_write[parity_q*8 + k] = 1'b1;
          parity_col[k] = 1'b1;
        end
      end else if (parity_span[k] && !parity_failed) begin
        // gap offset inside the parity span
        if (around_q != parity_q) begin
          old_need[parity_q*8 + k] = 1'b1;
          old_read[parity_q*8 + k] = 1'b1;
          new_alias[parity_q*8 + k] = 1'b1;
        end else begin
          for (int m = 0; m < 5; m++) begin
            if (present[m] && 3'(m) != parity_q) begin
              old_need[m*8 + k] = 1'b1;
              old_read[m*8 + k] = 1'b1;
              parity_old[m*8 + k] = 1'b1;
            end
          end
          new_need[parity_q*8 + k] = 1'b1;
          parity_col[k] = 1'b1;
        end
        new_write[parity_q*8 + k] = 1'b1;
      end
    end
  end

  // SIZES
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      list_old[m] = (old_need[m*8 +: 8] != 8'd0);
      list_new[m] = ((new_need[m*8 +: 8] | new_alias[m*8 +: 8] | new_write[m*8 +: 8]) != 8'd0);
    end
  end

endmodule
